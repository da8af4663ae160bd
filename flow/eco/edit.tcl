# netlist part of the functional eco: the plan's cones and new registers are
# copied into the routed top under new names, the changed registers are moved
# onto them, and the logic left without loads is removed

read_db $::env(ECO_START)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_fail {message} {
  puts "FAIL $message"
  exit 1
}

# start cells, for the later steps and the records
set file [open $reports/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
}
close $file
set touched [dict create]

# new registers, as scan twins of the synthesized flops
set created [dict create]
set net_map [dict create]
set net_count 0
proc new_net {} {
  global block net_count
  incr net_count
  return [odb::dbNet_create $block eco_net_$net_count]
}

foreach register $eco_new_registers {
  lassign $register name cell pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
    eco_fail "new register $name is a $cell, which has no scan twin"
  }
  if {[$block findInst [db_name $name]] != "NULL"} {
    eco_fail "new register $name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  dict set created $name $inst
  set output [new_net]
  [$inst findITerm QN] connect $output
  dict set net_map [dict get $pins QN] $output
}

set gate_count 0
foreach gate $eco_cone {
  lassign $gate name cell pins
  set master [$db findMaster $cell]
  if {$master == "NULL"} {
    eco_fail "no master $cell for $name"
  }
  incr gate_count
  dict set created $name [odb::dbInst_create $block $master eco_cell_$gate_count]
}

# nets read at the cones' edge: register and block outputs keep their nets;
# an input port is read after the buffers at the port
set leaf_map [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  dict set leaf_map $net [list $kind $name $pin]
}

proc buffered_port_net {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc mapped_net {net} {
  global block net_map leaf_map created touched
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {[regexp {^\d+'b[01]$} $net]} {
    eco_fail "constant $net in a cone"
  }
  if {[dict exists $leaf_map $net]} {
    lassign [dict get $leaf_map $net] kind name pin
    if {$kind == "port"} {
      set port [$block findBTerm $name]
      if {$port == "NULL" || [$port getNet] == "NULL"} {
        eco_fail "port $name is missing"
      }
      set found [buffered_port_net [$port getNet]]
    } else {
      set inst [$block findInst [db_name $name]]
      if {$inst == "NULL"} {
        eco_fail "cell $name of the cone's edge is missing"
      }
      set iterm [$inst findITerm $pin]
      set found [$iterm getNet]
      if {$found == "NULL"} {
        set found [new_net]
        $iterm connect $found
      }
    }
    dict set touched [$found getName] 1
    dict set net_map $net $found
    return $found
  }
  set found [new_net]
  dict set net_map $net $found
  return $found
}

# connections of the copied cells and the new registers' data input
foreach gate [concat $eco_cone $eco_new_registers] {
  lassign $gate name cell pins
  set inst [dict get $created $name]
  foreach {pin net} $pins {
    if {$pin in {CLK QN}} {
      continue
    }
    [$inst findITerm $pin] connect [mapped_net $net]
  }
}

# changed registers move onto the copied cones
set old_nets {}
foreach change $eco_changed {
  lassign $change endpoint net
  if {![regexp {^(.*)/(\w+)$} $endpoint -> name pin] || [string match port:* $endpoint]} {
    eco_fail "endpoint $endpoint is not a register pin"
  }
  set inst [$block findInst [db_name $name]]
  if {$inst == "NULL"} {
    eco_fail "changed register $name is missing"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [mapped_net $net]
  if {$old != "NULL"} {
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
  }
}

# logic without loads: combinational cells whose every output drives nothing
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver == "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {![$master isCore] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set busy 1
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched $input 1
    lappend pending $input
  }
}
set touched_names {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] != "NULL"} {
    lappend touched_names $name
  }
}

# records: cells removed and added, and start nets whose pins changed
set file [open $reports/removed_cells.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $file [join $entry \t]
}
close $file
set file [open $reports/added_cells.txt w]
dict for {name inst} $created {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
set file [open $reports/touched_nets.txt w]
puts $file [join [lsort $touched_names] \n]
close $file
puts "eco edit: [dict size $created] cells added ([llength $eco_new_registers] registers), [llength $removed] removed, [llength $touched_names] start nets touched"

write_db $::env(ECO_OUTPUT)
