proc fail {words} {
  puts "FAIL $words"
  exit 1
}

foreach name {COUPLING_DATABASE COUPLING_OUTPUT COUPLING_LIBS COUPLING_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(COUPLING_DATABASE)
set output $::env(COUPLING_OUTPUT)
set rules $::env(COUPLING_RULES)
foreach path [concat $::env(COUPLING_LIBS) [list $database $rules]] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
file mkdir $output
foreach old [glob -nocomplain -directory $output *.tsv couplings_*.txt design.txt] {
  file delete $old
}

# views and database
foreach library $::env(COUPLING_LIBS) {
  read_liberty $library
}
if {[catch {read_db $database} message]} {
  fail "the database $database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "the database $database holds no design"
}

# extraction
# -pairs keeps every coupling by its pair of nets for the report below. The flow's own
# extraction folds part of them into ground, so its SPEF cannot serve here.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules -pairs -for_timing} message]} {
  fail "extraction failed: $message"
}
sta::redirect_file_begin $output/design.txt
set failed [catch {report_net_couplings} message]
sta::redirect_file_end
if {$failed} {
  fail "the coupling report failed: $message"
}
set channel [open $output/design.txt]
set text [read $channel]
close $channel
if {![regexp {Wires have ([0-9]+\.[0-9]+) fF, coupled ([0-9]+\.[0-9]+), unnamed ([0-9]+\.[0-9]+)} $text -> wires coupled unnamed]} {
  fail "the design's coupling sums cannot be parsed from $output/design.txt"
}
if {$wires <= 0 || $coupled <= 0} {
  fail "the extraction found no coupled wire (wires $wires fF, coupled $coupled fF), so the database is not routed"
}
puts "design: wires $wires fF, coupled $coupled fF, unnamed $unnamed fF"

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver {net} {
  set driver "-"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  return $driver
}

proc is_reset_cell {inst} {
  regexp {^u_\w*reset_(sync|pipe)\.} [$inst getName]
}

proc library_cell {inst} {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  if {$cell eq ""} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no Liberty view"
  }
  return $cell
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::repeaters($master)]} {
    set cell [library_cell $inst]
    set ::repeaters($master) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  return $::repeaters($master)
}

# clock pins of a master, from its Liberty view
proc clock_pins {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::clock_pins($master)]} {
    set ::clock_pins($master) {}
    foreach port [get_lib_pins -of_objects [library_cell $inst]] {
      if {[get_property $port is_clock]} {
        lappend ::clock_pins($master) [get_property $port name]
      }
    }
  }
  return $::clock_pins($master)
}

# pins with an asynchronous set or clear arc to the output, from the Liberty view
proc async_pins {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::async_pins($master)]} {
    set pins {}
    if {![[$inst getMaster] isBlock]} {
      foreach edge [get_timing_edges -of_objects [library_cell $inst]] {
        if {[$edge role] eq "Reg Set/Clr"} {
          lappend pins [get_full_name [$edge from]]
        }
      }
    }
    set ::async_pins($master) [lsort -unique $pins]
  }
  return $::async_pins($master)
}

proc drives_reset_cell {inst} {
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_reset_cell [$iterm getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc is_sram {master} {
  regexp {^fake(ram|regfile)_} $master
}

set groups [dict create]
foreach group {reset async_reset lane_inputs lane_clocks sram_inputs sram_clocks} {
  dict set groups $group [dict create]
}

# $group's load pin on a net
proc add_load {group iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return
  }
  set name [$net getName]
  set loads {}
  if {[dict exists $::groups $group $name]} {
    set loads [dict get $::groups $group $name]
  }
  dict set ::groups $group $name [linsert $loads end [pin_name $iterm]]
}

proc has_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# reset tree
# Every net reached forward from the reset ports through buffers, inverters, the cells of
# the reset synchronizers and the reset pipe, and any gate that drives one of those cells
# (the synchronizers' scan mux). The trace stops at every other cell.
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^rst_} [$bterm getName]]} {
    if {[$bterm getNet] eq "NULL"} {
      fail "the port [$bterm getName] is unconnected"
    }
    lappend queue [$bterm getNet]
  }
}
if {[llength $queue] == 0} {
  fail "the design has no reset port"
}
array set seen {}
array set stops {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  dict set groups reset [$net getName] {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    add_load reset $iterm
    set inst [$iterm getInst]
    if {[is_reset_cell $inst] || (![[$inst getMaster] isBlock] && ([is_repeater $inst] || [drives_reset_cell $inst]))} {
      lappend queue {*}[output_nets $inst]
    } else {
      incr stops([[$inst getMaster] getName])
    }
  }
}
set reset_ends 0
foreach master [array names stops] {
  incr reset_ends $stops($master)
}
puts "reset tree: [dict size [dict get $groups reset]] nets, ending at $reset_ends pins, [join [lmap master [lsort [array names stops]] {expr {"$master $stops($master)"}}] {, }]"

# block inputs, clocks and asynchronous pins
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dss_lane"} {
    set prefix lane
  } elseif {[is_sram $master]} {
    set prefix sram
  } elseif {![has_signal $inst]} {
    continue
  } else {
    set async [async_pins $inst]
    if {[regexp {^u_\w*reset_sync\.} [$inst getName]] && [get_property [library_cell $inst] is_sequential]} {
      incr synchronizer_flops
      if {[llength $async] == 0} {
        fail "the reset synchronizer's flop [$inst getName] ($master) has no asynchronous reset pin"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $async} {
        if {[$iterm getNet] eq "NULL"} {
          fail "the asynchronous pin [pin_name $iterm] is unconnected"
        }
        add_load async_reset $iterm
      }
    }
    continue
  }
  set clocks [clock_pins $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    add_load ${prefix}_inputs $iterm
    if {[[$iterm getMTerm] getName] in $clocks} {
      add_load ${prefix}_clocks $iterm
    }
  }
}
puts "reset synchronizers: $synchronizer_flops flops"

# coupling per group
# Each group's tables are written even when it holds no net, and the check decides
# whether the level must have one.
set corner [sta::cmd_corner]
dict for {group members} $groups {
  set names [lsort [dict keys $members]]
  set report $output/couplings_$group.txt
  set rows {}
  if {[llength $names] > 0} {
    set nets [lmap name $names {get_nets $name}]
    sta::redirect_file_begin $report
    set failed [catch {report_net_couplings $nets} message]
    sta::redirect_file_end
    if {$failed} {
      fail "the coupling report of $group failed: $message"
    }

    set current ""
    set number 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^Net (\S+): ([0-9]+\.[0-9]+) fF, coupled ([0-9]+\.[0-9]+), unnamed ([0-9]+\.[0-9]+)$} $line -> current wire coupling unnamed]} {
        if {[info exists found($group,$current)]} {
          fail "$report: $current is reported twice (line $number)"
        }
        set found($group,$current) 1
        if {[[$block findNet $current] getWire] eq "NULL" || $wire <= 0} {
          fail "$report: $current is not routed (line $number)"
        }
        set net [get_nets $current]
        set timer_wire [expr {[$net wire_capacitance $corner max] * 1e15}]
        if {abs($timer_wire - $wire) > 0.01 + 0.001 * $wire} {
          fail "$report: $current has $wire fF of wire in the report and $timer_wire fF in the timer"
        }
        set total [expr {[$net capacitance $corner max] * 1e15}]
        if {$total <= 0} {
          fail "$report: $current has no load"
        }
        set neighbours($current) {}
        lappend rows [list $current $coupling $total [expr {$coupling / $total}] $unnamed]
      } elseif {[regexp {^Net (\S+): .*couplings not known} $line -> name]} {
        fail "$report: the couplings of $name are not known (line $number), so it has no extracted wire"
      } elseif {$current ne "" && [regexp {^  (\S+) ([0-9]+\.[0-9]+)$} $line -> neighbour value]} {
        lappend neighbours($current) [list $neighbour $value]
      } else {
        fail "$report: line $number cannot be parsed: $line"
      }
    }
    close $channel
    if {[llength $rows] != [llength $names]} {
      fail "$report: [llength $rows] nets reported of [llength $names] asked for"
    }
  }

  set rows [lsort -real -decreasing -index 3 $rows]
  set channel [open $output/$group.tsv w]
  set places [open $output/$group.pins.tsv w]
  set aggressors [open $output/$group.aggressors.tsv w]
  puts $channel "net\tcoupling_ff\ttotal_ff\tshare"
  puts $places "net\tdriver\tloads"
  puts $aggressors "net\taggressors"
  set unnamed_sum 0
  foreach row $rows {
    lassign $row name coupling total share unnamed
    puts $channel [format "%s\t%.4f\t%.4f\t%.4f" $name $coupling $total $share]
    set loads [lsort -unique [dict get $members $name]]
    if {[llength $loads] > 4} {
      set loads [linsert [lrange $loads 0 3] end "and [expr {[llength $loads] - 4}] more"]
    }
    puts $places [join [list $name [driver [$block findNet $name]] [join $loads {, }]] \t]
    set worst [lrange [lsort -real -decreasing -index 1 $neighbours($name)] 0 2]
    puts $aggressors "$name\t[join [lmap pair $worst {format "%s %.2f" {*}$pair}] {, }]"
    set unnamed_sum [expr {$unnamed_sum + $unnamed}]
  }
  close $channel
  close $places
  close $aggressors
  if {[llength $rows] == 0} {
    puts "$group: 0 nets"
    continue
  }
  set shares [lsort -real [lmap row $rows {lindex $row 3}]]
  set count [llength $shares]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $shares $middle]
  } else {
    set median [expr {([lindex $shares $middle-1] + [lindex $shares $middle]) / 2.0}]
  }
  puts [format "%s: %d nets, median share %.3f, worst %.3f (%s), unnamed %.1f fF" $group $count $median \
    [lindex $shares end] [lindex $rows 0 0] $unnamed_sum]
}
puts "coupling: tables written to $output"
