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

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# driver and the group's pins of a net, for naming the worst nets
proc pins {net group} {
  set driver "-"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver "[pin_name $iterm] ([$master getName])"
    } elseif {[$iterm getIoType] eq "INPUT" && ($group eq "reset" ||
        ($group eq "lane_inputs" && [$master getName] eq "dss_lane") ||
        ($group eq "sram_inputs" && [regexp {^fake(ram|regfile)_} [$master getName]]))} {
      lappend loads [pin_name $iterm]
    }
  }
  set loads [lsort $loads]
  if {[llength $loads] > 4} {
    set loads [linsert [lrange $loads 0 3] end "and [expr {[llength $loads] - 4}] more"]
  }
  return [list $driver [join $loads {, }]]
}

proc is_reset_cell {inst} {
  regexp {^u_(core_reset_sync|ring_reset_sync|reset_pipe)\.} [$inst getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::repeaters($master)]} {
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    set ::repeaters($master) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  return $::repeaters($master)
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

# reset tree
# Every net reached forward from the reset ports through buffers, inverters, the cells of
# the reset synchronizers and the reset pipe, and any gate that drives one of those cells
# (the synchronizers' scan mux). The trace stops at every other cell.
set reset_nets {}
set queue {}
foreach port {rst_core_n rst_ring_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the port $port is missing or unconnected"
  }
  lappend queue [$bterm getNet]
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
  lappend reset_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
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
puts "reset: [llength $reset_nets] nets, ending at $reset_ends pins, [join [lmap master [lsort [array names stops]] {expr {"$master $stops($master)"}}] {, }]"

# block inputs
set lane_nets {}
set sram_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dss_lane"} {
    lappend lane_nets {*}[lmap net [input_nets $inst] {$net getName}]
  } elseif {[regexp {^fake(ram|regfile)_} $master]} {
    lappend sram_nets {*}[lmap net [input_nets $inst] {$net getName}]
  }
}
set groups [dict create reset [lsort -unique $reset_nets] lane_inputs [lsort -unique $lane_nets] \
  sram_inputs [lsort -unique $sram_nets]]

# coupling per group
set corner [sta::cmd_corner]
dict for {group names} $groups {
  if {[llength $names] == 0} {
    fail "the group $group holds no net"
  }
  set nets [lmap name $names {get_nets $name}]
  set report $output/couplings_$group.txt
  sta::redirect_file_begin $report
  set failed [catch {report_net_couplings $nets} message]
  sta::redirect_file_end
  if {$failed} {
    fail "the coupling report of $group failed: $message"
  }

  set rows {}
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
      lappend rows [list $current $coupling $total [expr {$coupling / $total}] $unnamed]
    } elseif {[regexp {^Net (\S+): .*couplings not known} $line -> name]} {
      fail "$report: the couplings of $name are not known (line $number), so it has no extracted wire"
    } elseif {$current ne "" && [regexp {^  \S+ [0-9]+\.[0-9]+$} $line]} {
      continue
    } else {
      fail "$report: line $number cannot be parsed: $line"
    }
  }
  close $channel
  if {[llength $rows] != [llength $names]} {
    fail "$report: [llength $rows] nets reported of [llength $names] asked for"
  }

  set rows [lsort -real -decreasing -index 3 $rows]
  set channel [open $output/$group.tsv w]
  set places [open $output/$group.pins.tsv w]
  puts $channel "net\tcoupling_ff\ttotal_ff\tshare"
  puts $places "net\tdriver\tloads"
  set unnamed_sum 0
  foreach row $rows {
    lassign $row name coupling total share unnamed
    puts $channel [format "%s\t%.4f\t%.4f\t%.4f" $name $coupling $total $share]
    puts $places [join [concat [list $name] [pins [$block findNet $name] $group]] \t]
    set unnamed_sum [expr {$unnamed_sum + $unnamed}]
  }
  close $channel
  close $places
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
