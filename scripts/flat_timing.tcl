proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc number {value} {
  return [format %.1f $value]
}

set mode [setting MODE]
set corner [setting CORNER]
set view [setting VIEW]
set report_dir [setting REPORT_DIR]
set path_count 3
file mkdir $report_dir

# design
# The flat view reads each lane's netlist and parasitics in place of its Liberty abstract. The
# abstract view is the top alone, as its own sign-off times it, and the lane view is the lane
# alone with its own constraints.
foreach library [setting TIMING_LIBS] {
  read_liberty $library
}
if {$view eq "lane"} {
  read_verilog [setting LANE_NETLIST]
  link_design dss_lane
  read_spef [setting LANE_SPEF]
  set constraints [setting LANE_SDC]
} else {
  if {$view eq "flat"} {
    if {[llength [get_lib_cells -quiet */dss_lane]] > 0} {
      error "a Liberty view of dss_lane is loaded, so the lanes would not be timed flat"
    }
    read_verilog [setting LANE_NETLIST]
  } elseif {$view eq "abstract"} {
    read_liberty [setting LANE_LIBERTY]
  } else {
    error "VIEW is flat, abstract or lane, not $view"
  }
  read_verilog [setting TOP_NETLIST]
  link_design dss

  set lanes {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] ne "dss_lane"} continue
    if {[$instance is_leaf] != ($view eq "abstract")} {
      error "[get_full_name $instance] is not linked to the lane's [expr {$view eq "flat" ? "netlist" : "abstract"}]"
    }
    lappend lanes [get_full_name $instance]
  }
  if {[llength $lanes] == 0} {
    error "the top holds no dss_lane instance"
  }

  read_spef [setting TOP_SPEF]
  if {$view eq "flat"} {
    foreach lane $lanes {
      read_spef -path $lane [setting LANE_SPEF]
    }
  }
  set constraints [setting TOP_SDC]
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# parasitics
# Outputs that drive nothing have no net in the parasitics, so only drivers with loads count.
proc has_loads {pin} {
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [has_loads $pin]} {
    incr unannotated
    puts "no parasitics: $name"
  }
}
if {$unannotated > 0} {
  error "$unannotated loaded drivers have no parasitics"
}

proc rising_clocks {pin} {
  set clocks {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        if {[regexp {^\d+ \S+ [\^v]max (\S+) \^ \(clock (?:prop|ideal)\)} [[$paths next] tag] -> clock]} {
          lappend clocks $clock
        }
      }
      $paths finish
    }
  }
  return [lsort -unique $clocks]
}

proc clock_gates {} {
  set gates {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] < 2} continue
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend gates $instance
        break
      }
    }
  }
  return $gates
}

proc is_buffer {instance} {
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1 &&
    [[[lindex $outputs 0] liberty_port] function] eq [get_name [[lindex $inputs 0] liberty_port]]}]
}

# repair also carries a signal through pairs of inverters
proc is_inverter {instance} {
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  set outputs [get_pins -of_objects $instance -filter "direction == output"]
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1 &&
    [[[lindex $outputs 0] liberty_port] function] eq "![get_name [[lindex $inputs 0] liberty_port]]"}]
}

# the loads behind a net's buffers and inverters, each with the number of
# inverters before it, modulo 2
proc buffer_tree_loads {net {inverted 0}} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![$pin is_leaf]} continue
    set instance [$pin instance]
    if {[is_buffer $instance] || [is_inverter $instance]} {
      set next [expr {($inverted + [is_inverter $instance]) % 2}]
      lappend found {*}[buffer_tree_loads [[lindex [get_pins -of_objects $instance -filter "direction == output"] 0] net] $next]
    } else {
      lappend found [list $pin $inverted]
    }
  }
  return $found
}

proc source_port {pin} {
  set net [$pin net]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[$candidate is_leaf]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach port [get_ports -quiet [get_full_name $net]] {
        return [get_full_name $port]
      }
      return ""
    }
    set instance [$driver instance]
    if {![is_buffer $instance] && ![is_inverter $instance]} {
      return ""
    }
    set net [[lindex [get_pins -of_objects $instance -filter "direction == input"] 0] net]
  }
  return ""
}

# arrivals
# The clock arrivals below are read from the timing graph, which is filled only by a timing update.
sta::worst_slack -max

# clock gates held open
# OpenSTA passes no rising edge through a clock gate whose enable is held at 1 by case analysis,
# which would leave every register behind the gate untimed in scan. The constant is therefore
# moved from the port onto the other cells that its tree of buffers and inverters reaches,
# inverted behind an odd number of inverters.
set gates [clock_gates]
set held_ports {}
foreach gate $gates {
  set clock_in {}
  set enables {}
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      set clock_in $input
    } else {
      lappend enables $input
    }
  }
  set output [lindex [get_pins -of_objects $gate -filter "direction == output"] 0]
  if {$clock_in eq "" || [llength [rising_clocks $clock_in]] == 0 || [llength [rising_clocks $output]] > 0} continue
  foreach enable $enables {
    if {[sta::pin_sim_logic_value $enable] ne "1"} continue
    set port [source_port $enable]
    if {$port eq ""} {
      error "[get_full_name $enable] is held at 1 by logic that no port case analysis explains"
    }
    if {[lsearch $held_ports $port] < 0} {
      lappend held_ports $port
    }
  }
}
foreach port $held_ports {
  set port_pin [[sta::top_instance] find_pin $port]
  set value [sta::pin_case_logic_value $port_pin]
  unset_case_analysis [get_ports $port]
  foreach entry [buffer_tree_loads [[$port_pin term] net]] {
    lassign $entry load inverted
    if {[lsearch $gates [$load instance]] < 0} {
      set_case_analysis [expr {$inverted ? 1 - $value : $value}] $load
    }
  }
  puts "case analysis of $port moved onto its loads, off the clock gates"
}

# spare flops, with their clock tied low, from each level's spare list; in the
# flat view the lane's own under each lane instance
proc spare_flops {file prefixes} {
  set names {}
  set channel [open $file]
  if {[gets $channel] ne "instance\tkind\tmaster\tx\ty\tgroup"} {
    error "$file has no spare list header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$file holds a line that is no spare entry: $line"
    }
    if {[lindex $fields 1] eq "flop"} {
      foreach prefix $prefixes {
        dict set names $prefix[lindex $fields 0] 1
      }
    }
  }
  close $channel
  return $names
}
if {$view eq "lane"} {
  set spares [spare_flops [setting LANE_SPARES] {{}}]
} else {
  set spares [spare_flops [setting TOP_SPARES] {{}}]
}
if {$view eq "flat"} {
  set spares [dict merge $spares [spare_flops [setting LANE_SPARES] [lmap lane $lanes {string cat $lane /}]]]
}

# every register but the spares takes a clock edge
sta::worst_slack -max
set unclocked 0
set exempted 0
set clocked_spares {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $spares [get_full_name [$pin instance]]]} {
    incr exempted
    if {[llength [rising_clocks $pin]] > 0} {
      lappend clocked_spares [get_full_name $pin]
    }
    continue
  }
  if {[llength [rising_clocks $pin]] == 0} {
    incr unclocked
    if {$unclocked <= 10} {
      puts "no clock edge: [get_full_name $pin]"
    }
  }
}
puts "spare flops exempted from the clock check: $exempted of [dict size $spares] listed"
if {$exempted != [dict size $spares]} {
  error "[expr {[dict size $spares] - $exempted}] spare flops of the spare lists are not registers of the design"
}
# a spare flop put to use takes a clock, and a spare list that still names it is older than the layout
if {[llength $clocked_spares] > 0} {
  error "[llength $clocked_spares] spare flops of the spare lists take a clock edge: [join [lrange $clocked_spares 0 4] {, }]"
}
if {$unclocked > 0} {
  error "$unclocked register clock pins take no clock edge, so their paths are not timed"
}

# figures
set summary {}
proc say {{line ""}} {
  lappend ::summary $line
  puts $line
}

proc dated {path} {
  return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

proc path_clock {path} {
  if {[regexp {^\d+ \S+ [\^v](?:min|max) (\S+) } [$path tag] -> clock] && $clock ne "NULL"} {
    return $clock
  }
  return none
}

say "flat timing, $mode mode, $corner corner, $view"
set inputs [dict get {
  flat {TOP_NETLIST TOP_SPEF TOP_SDC LANE_NETLIST LANE_SPEF}
  abstract {TOP_NETLIST TOP_SPEF TOP_SDC LANE_LIBERTY}
  lane {LANE_NETLIST LANE_SPEF LANE_SDC}
} $view]
foreach input $inputs {
  say "  [string tolower $input]: [dated [setting $input]]"
}
say

set figures [list $mode $corner $view]
set path_file $report_dir/paths.txt
sta::set_report_path_format full_clock_expanded
set channel [open $path_file w]
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  say "$check: worst slack [number $worst] ps, total negative slack [number $total] ps, violating endpoints $failing"
  lappend figures [number $worst] [number $total] $failing

  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count -endpoint_path_count 1]
  set ends [lrange [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $ends] 0 [expr {$path_count - 1}]]
  foreach end $ends {
    set path [$end path]
    set start [$path start_path]
    say "  [number [sta::time_sta_ui [$end slack]]] ps  [get_full_name [$start pin]] ([path_clock $start]) to [get_full_name [$end pin]] ([get_name [$end target_clk]])"
    # with_output_to_variable runs its body in a scope of its own, where $end is unknown
    sta::redirect_string_begin
    sta::report_path_end $end
    puts $channel [sta::redirect_string_end]
  }
  if {$worst < 0} {
    lappend negative $check
  }
}
close $channel
say "paths: $path_file"

set channel [open $report_dir/figures.tsv w]
puts $channel [join {mode corner view setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing} \t]
puts $channel [join $figures \t]
close $channel

if {[info exists negative]} {
  say "flat timing: negative [join $negative { and }] slack"
} else {
  say "flat timing: no negative slack"
}
set channel [open $report_dir/flat_timing.txt w]
puts $channel [join $summary \n]
close $channel
exit [info exists negative]
