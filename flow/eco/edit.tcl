# metal-only edit of a routed database: pins change nets as the edit list says,
# no cell is added, removed, moved or resized. Each line of the list is
#   connect INSTANCE PIN NET    (the net is made if it does not exist)
#   disconnect INSTANCE PIN

foreach name {EDIT_START EDIT_LIST EDIT_OUTPUT EDIT_SPARES EDIT_USED_SPARES EDIT_CHANGED_NETS EDIT_REMAINING_SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "eco edit: $name is not set"
  }
}

read_db $::env(EDIT_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# spare list of the start database
set channel [open $::env(EDIT_SPARES)]
set header [gets $channel]
if {$header ne "instance\tkind\tmaster\tx\ty\tgroup"} {
  utl::error FLW 996 "eco edit: $::env(EDIT_SPARES) is no spare list"
}
set spares [dict create]
while {[gets $channel line] >= 0} {
  dict set spares [lindex [split $line \t] 0] [split $line \t]
}
close $channel

# edit list
set channel [open $::env(EDIT_LIST)]
set edits {}
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  if {!(($verb eq "connect" && [llength $words] == 4) || ($verb eq "disconnect" && [llength $words] == 3))} {
    utl::error FLW 981 "eco edit: line $number of $::env(EDIT_LIST) is neither connect INSTANCE PIN NET nor disconnect INSTANCE PIN"
  }
  lappend edits $words
}
close $channel
if {[llength $edits] == 0} {
  utl::error FLW 982 "eco edit: $::env(EDIT_LIST) holds no edit"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the edits, with dont_touch lifted for each change alone, since the spares
# and their tie nets carry it
set changed [dict create]
set created {}
foreach edit $edits {
  lassign $edit verb inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "eco edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    utl::error FLW 984 "eco edit: $inst_name has no signal pin $pin"
  }
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
    dict lappend changed [$old getName] "-[pin_name $iterm]"
  }
  if {$verb eq "connect"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend created $net_name
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    dict lappend changed $net_name "+[pin_name $iterm]"
  }
  $inst setDoNotTouch $inst_touch
}

# each changed net needs one driver and a load, and a net left without pins is removed
set removed {}
dict for {name pins} $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend removed $name
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 985 "eco edit: $name has $drivers drivers and $loads loads after the edit"
  }
}

# used spares, whose inputs must all be driven by the edit or still by the
# group's tie cell
set used {}
foreach name [lsort [dict keys $spares]] {
  set inst [$block findInst $name]
  set touched 0
  foreach iterm [$inst getITerms] {
    dict for {net_name pins} $changed {
      if {[lsearch -exact $pins "+[pin_name $iterm]"] >= 0} {
        set touched 1
      }
    }
  }
  if {!$touched} {
    continue
  }
  lassign [dict get $spares $name] instance kind master x y group
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      utl::error FLW 986 "eco edit: [pin_name $iterm] of a used spare is left open"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [pin_name $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
      }
      lappend outputs "[[$iterm getMTerm] getName]=[$net getName]:[join $loads ,]"
    }
  }
  lappend used [list $name $kind $master $group [join $outputs { }]]
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 987 "eco edit: the cell count moved from $cells_before to [llength [$block getInsts]]"
}

# lists
set channel [open $::env(EDIT_USED_SPARES) w]
puts $channel "instance\tkind\tmaster\tgroup\tdrives"
foreach row $used {
  puts $channel [join $row \t]
}
close $channel

set channel [open $::env(EDIT_CHANGED_NETS) w]
puts $channel "net\tchange\tpins"
dict for {name pins} $changed {
  if {$name in $removed} {
    set change removed
  } elseif {$name in $created} {
    set change created
  } else {
    set change edited
  }
  puts $channel "$name\t$change\t[join $pins { }]"
}
close $channel

set used_names [lmap row $used {lindex $row 0}]
set channel [open $::env(EDIT_REMAINING_SPARES) w]
puts $channel $header
foreach name [dict keys $spares] {
  if {$name ni $used_names} {
    puts $channel [join [dict get $spares $name] \t]
  }
}
close $channel

write_db $::env(EDIT_OUTPUT)
puts "eco edit: [llength $edits] edits, [dict size $changed] nets changed ([llength $created] made, [llength $removed] removed), [llength $used] spares used"
