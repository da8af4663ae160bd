proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc number {value} {
  return [format %.1f $value]
}

set corner [setting CORNER]
set report_dir [setting REPORT_DIR]
file mkdir $report_dir

# lane pin target
# The lane is timed alone with the top's arrival at its clock pins as source latency, early and
# late, and the top must deliver the middle of that window.
set channel [open [setting LANE_SDC]]
set lane_constraints [read $channel]
close $channel
if {![regexp -- {set_clock_latency -source -early ([0-9.]+)} $lane_constraints -> pin_early] ||
    ![regexp -- {set_clock_latency -source -late ([0-9.]+)} $lane_constraints -> pin_late]} {
  error "[setting LANE_SDC] sets no source latency on the lane's clock pins"
}

# limits, ps
set limits [dict create \
  insertion_top_clk_core 380 insertion_top_clk_half 450 insertion_top_clk_quarter 450 \
  insertion_lane_clk_core 650 insertion_lane_clk_half 765 \
  skew_top 60 skew_lane 120 lane_pin_offset 30 lane_pin_window 15 \
  lane_pin_target [expr {($pin_early + $pin_late) / 2.0}]]
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach {name value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $name]} {
      error "CLOCK_LIMITS names $name, which is no limit of this report"
    }
    dict set limits $name $value
  }
}
set ratio_clocks {clk_core clk_half clk_quarter}
set misses {}

proc miss {text} {
  lappend ::misses $text
}

# flat design
foreach library [setting TIMING_LIBS] {
  read_liberty $library
}
if {[llength [get_lib_cells -quiet */dss_lane]] > 0} {
  error "a Liberty view of dss_lane is loaded, so the lanes would not be timed flat"
}
read_verilog [setting LANE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design dss

set lanes {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq "dss_lane"} {
    if {[$instance is_leaf]} {
      error "[get_full_name $instance] is linked to a leaf cell, not to the lane's netlist"
    }
    lappend lanes [get_full_name $instance]
  }
}
if {[llength $lanes] == 0} {
  error "the top holds no dss_lane instance"
}

read_spef [setting TOP_SPEF]
foreach lane $lanes {
  read_spef -path $lane [setting LANE_SPEF]
}

set ::clock_tree_built 1
read_sdc [setting TOP_SDC]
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

proc level_of {name} {
  foreach lane $::lanes {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  return top
}

# {clock {early late}} of each clock's rising source edge at the pin, whichever way the pin switches
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] end]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [ps [$path arrival]]
        if {![dict exists $found $clock]} {
          dict set found $clock [list {} {}]
        }
        lassign [dict get $found $clock] early late
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
        dict set found $clock [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

proc nominal {times} {
  lassign $times early late
  return [expr {($early + $late) / 2.0}]
}

# arrivals
# The clock arrivals below are read from the timing graph, which is filled only by a timing update.
sta::worst_slack -max

# clock pins of the block
# Latency counts from the port, after the input driver that the constraints model, so the port's
# own arrival is taken at the loads of its net. A divided clock starts at its gate's master's port.
proc net_load_arrivals {net clock} {
  set early {}
  set late {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![$load is_leaf]} continue
    set arrivals [clock_arrivals $load]
    if {![dict exists $arrivals $clock]} continue
    lassign [dict get $arrivals $clock] load_early load_late
    if {$early eq "" || $load_early < $early} {
      set early $load_early
    }
    if {$late eq "" || $load_late > $late} {
      set late $load_late
    }
  }
  if {$early eq ""} {
    error "$clock reaches no load of [get_full_name $net]"
  }
  return [list $early $late]
}

proc root_port {clock} {
  set source [lindex [get_property $clock sources] 0]
  if {[$source is_top_level_port]} {
    return [get_full_name $source]
  }
  foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
    foreach master [dict keys [clock_arrivals $input]] {
      return [root_port [get_clocks $master]]
    }
  }
  error "no clock reaches the gate of [get_name $clock]"
}

set port_arrival {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {[$source is_top_level_port]} {
    dict set port_arrival [get_full_name $source] [nominal [net_load_arrivals [[$source term] net] [get_name $clock]]]
  }
}
set root_arrival {}
foreach clock [all_clocks] {
  dict set root_arrival [get_name $clock] [dict get $port_arrival [root_port $clock]]
}

# spare flops
# Their clocks are tied low. Each level's spare list names them, the lane's under each lane.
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
set spares [dict merge [spare_flops [setting TOP_SPARES] {{}}] \
  [spare_flops [setting LANE_SPARES] [lmap lane $lanes {string cat $lane /}]]]

# sinks: register clock pins and the SRAMs' clock pins
# Clock gates pass the clock on and are no sinks, and spare flops are left out.
set sink_pins {}
set exempted 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $spares [get_full_name [$pin instance]]]} {
    incr exempted
    if {[dict size [clock_arrivals $pin]] > 0} {
      miss "spare flop [get_full_name $pin] is clocked, so the spare list is older than the layout"
    }
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sink_pins $pin
  }
}
puts "clock report: $exempted spare flops exempted of [dict size $spares] listed"
if {$exempted != [dict size $spares]} {
  error "[expr {[dict size $spares] - $exempted}] spare flops of the spare lists are not registers of the design"
}
set memories {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [get_property $instance is_memory]} {
    lappend memories $instance
  }
}
foreach instance $memories {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sink_pins $pin
    }
  }
}

set latency {}
set sink_level {}
set unclocked {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set arrivals [clock_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    lappend unclocked $name
    continue
  }
  dict set sink_level $name [level_of $name]
  dict for {clock times} $arrivals {
    set start [dict get $root_arrival $clock]
    lassign $times early late
    dict set latency $name $clock [list [expr {$early - $start}] [expr {$late - $start}] [expr {[nominal $times] - $start}]]
  }
}
foreach name $unclocked {
  miss "$name is reached by no clock"
}
if {[dict size $latency] == 0} {
  error "no register is clocked"
}

# lane clock pins
# The arrival at a lane's pin is taken at the first cells inside the lane.
set lane_pin {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_name $pin]
    if {[string first {[} $port] >= 0} continue
    set net [get_nets -quiet $lane/$port]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![$load is_leaf]} continue
      dict for {clock times} [clock_arrivals $load] {
        if {[lsearch $ratio_clocks $clock] < 0} continue
        set times [net_load_arrivals $net $clock]
        dict set lane_pin $lane $clock [list $port [expr {[nominal $times] - [dict get $root_arrival $clock]}]]
      }
      break
    }
  }
  foreach clock {clk_core clk_half} {
    if {![dict exists $lane_pin $lane $clock]} {
      error "$clock reaches no clock pin of $lane"
    }
  }
}

# pairs
# Every register pair joined by a timed path between two ratios, and every pair of one clock whose
# registers sit in different levels. The startpoints are taken from each endpoint's fan-in.
set pairs {}
foreach launch $ratio_clocks {
  foreach capture $ratio_clocks {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_check]} continue
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      if {![dict exists $latency $capture_pin $capture]} continue
      set capture_level [dict get $sink_level $capture_pin]
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat -trace_arcs enabled] {
        set start_pin [get_full_name $start]
        if {![dict exists $latency $start_pin $launch]} continue
        set start_level [dict get $sink_level $start_pin]
        if {$launch eq $capture && $start_level eq $capture_level} continue
        dict set pairs [list $start_pin $capture_pin] [list $launch $capture [expr {$launch eq $capture ? "boundary" : "crossing"}]]
      }
    }
  }
}

# the two ports of an SRAM on different ratios
# The write clock is taken as the launch and the read clock, which has arcs to the data outputs, as
# the capture.
proc drives_output {pin} {
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[get_property [$edge to_pin] direction] eq "output"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

foreach instance $memories {
  set writes {}
  set reads {}
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    set pin [get_full_name $input]
    if {![dict exists $latency $pin]} continue
    foreach clock [dict keys [dict get $latency $pin]] {
      if {[lsearch $ratio_clocks $clock] < 0} continue
      if {[drives_output $input]} {
        lappend reads $pin $clock
      } else {
        lappend writes $pin $clock
      }
    }
  }
  foreach {write write_clock} $writes {
    foreach {read read_clock} $reads {
      if {$write_clock ne $read_clock} {
        dict set pairs [list $write $read] [list $write_clock $read_clock sram]
      }
    }
  }
}

# report
set summary {}
proc say {{line ""}} {
  lappend ::summary $line
  puts $line
}

proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%-${width}s " $value]
  }
  say [string trimright $line]
}

proc dated {path} {
  return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

say "clock report, $corner corner, flat"
foreach input {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF TOP_SDC LANE_SDC} {
  say "  [string tolower $input]: [dated [setting $input]]"
}
say "  lanes: [join $lanes {, }]"
say "  latencies in ps from each clock's port, the mean of early and late arrival"
say

say "clock ports, with the input driver's delay that every latency leaves out"
row {12 10 10} {clock port driver}
foreach clock [lsort [dict keys $root_arrival]] {
  row {12 10 10} [list $clock [root_port [get_clocks $clock]] [number [dict get $root_arrival $clock]]]
}
say

# insertion delay
set levels(top) top
set levels(lanes) $lanes
say "insertion delay"
row {12 6 6 8 8 8 6} {clock level sinks min max ceiling}
foreach clock [lsort [dict keys $root_arrival]] {
  foreach group {top lanes} {
    set values {}
    set latest {}
    dict for {pin clocks} $latency {
      if {![dict exists $clocks $clock] || [lsearch $levels($group) [dict get $sink_level $pin]] < 0} continue
      set value [lindex [dict get $clocks $clock] 2]
      lappend values $value
      if {$latest eq "" || $value > [lindex $latest 1]} {
        set latest [list $pin $value]
      }
    }
    if {[llength $values] == 0} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set key insertion_[string trimright $group s]_$clock
    set ceiling [expr {[dict exists $limits $key] ? [dict get $limits $key] : "-"}]
    row {12 6 6 8 8 8 6} [list $clock $group [llength $values] [number $low] [number $high] $ceiling]
    if {$ceiling ne "-" && $high > $ceiling} {
      miss "insertion of $clock in $group: [number $high] ps at [lindex $latest 0], over $ceiling by [number [expr {$high - $ceiling}]]"
    }
  }
}
say

say "insertion delay in each lane from its own pins"
row {12 10 10 8 8 8} {clock lane pin arrival min max}
foreach clock {clk_core clk_half} {
  foreach lane $lanes {
    lassign [dict get $lane_pin $lane $clock] port pin_latency
    set values {}
    dict for {pin clocks} $latency {
      if {[dict exists $clocks $clock] && [dict get $sink_level $pin] eq $lane} {
        lappend values [expr {[lindex [dict get $clocks $clock] 2] - $pin_latency}]
      }
    }
    row {12 10 10 8 8 8} [list $clock $lane $port [number $pin_latency] [number [tcl::mathfunc::min {*}$values]] [number [tcl::mathfunc::max {*}$values]]]
  }
}
say

# lane pins
# The lane's constraints hold one window for both corners, which the top's tree can meet only at
# the slow corner, so the target is held there alone.
set offset_limit [dict get $limits lane_pin_offset]
set target [dict get $limits lane_pin_target]
set window [dict get $limits lane_pin_window]
say "lane clock pins"
row {10 10 10 10 6} {lane clk_core clk_half offset limit}
foreach lane $lanes {
  set core [lindex [dict get $lane_pin $lane clk_core] 1]
  set half [lindex [dict get $lane_pin $lane clk_half] 1]
  set offset [expr {abs($core - $half)}]
  row {10 10 10 10 6} [list $lane [number $core] [number $half] [number $offset] $offset_limit]
  if {$offset > $offset_limit} {
    miss "pins of $lane: clk_core at [number $core] ps and clk_half at [number $half] ps differ by [number $offset], over $offset_limit by [number [expr {$offset - $offset_limit}]]"
  }
  if {$corner eq "slow"} {
    foreach clock {clk_core clk_half} value [list $core $half] {
      if {abs($value - $target) > $window} {
        miss "$clock pin of $lane at [number $value] ps, outside [number $target] +- $window by [number [expr {abs($value - $target) - $window}]]"
      }
    }
  }
}
if {$corner eq "slow"} {
  say "pins held to [number $target] +- $window ps, the middle of the lane's source latency"
}
say

# skew within the top's domains
set skew_top [dict get $limits skew_top]
say "skew within each domain of the top"
row {12 6 8 6} {clock sinks spread limit}
foreach clock [lsort [dict keys $root_arrival]] {
  set earliest {}
  set latest {}
  set count 0
  dict for {pin clocks} $latency {
    if {![dict exists $clocks $clock] || [dict get $sink_level $pin] ne "top"} continue
    incr count
    set value [lindex [dict get $clocks $clock] 2]
    if {$earliest eq "" || $value < [lindex $earliest 1]} {
      set earliest [list $pin $value]
    }
    if {$latest eq "" || $value > [lindex $latest 1]} {
      set latest [list $pin $value]
    }
  }
  if {$count == 0} continue
  set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  row {12 6 8 6} [list $clock $count [number $spread] $skew_top]
  if {$spread > $skew_top} {
    miss "skew of $clock in the top: [number $spread] ps from [lindex $earliest 0] ([number [lindex $earliest 1]]) to [lindex $latest 0] ([number [lindex $latest 1]]), over $skew_top by [number [expr {$spread - $skew_top}]]"
  }
}
say

# listed flops
# CLOCK_LISTED_FLOPS names flops, one a line, whose clock pins are reported one by one against
# the earliest and latest sink of their clock in their level, such as spare flops put to use
if {[info exists ::env(CLOCK_LISTED_FLOPS)] && $::env(CLOCK_LISTED_FLOPS) ne ""} {
  set channel [open $::env(CLOCK_LISTED_FLOPS)]
  set listed_flops [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  if {[llength $listed_flops] == 0} {
    error "$::env(CLOCK_LISTED_FLOPS) names no flop"
  }
  say "listed flops, each against its clock's sinks in its level"
  row {30 12 8 8 8 8 6} {pin clock level latency min max bound}
  foreach flop $listed_flops {
    set found 0
    foreach pin [get_pins -quiet $flop/*] {
      set name [get_full_name $pin]
      if {![dict exists $latency $name]} continue
      set level [dict get $sink_level $name]
      set bound [dict get $limits [expr {$level eq "top" ? "skew_top" : "skew_lane"}]]
      dict for {clock times} [dict get $latency $name] {
        set found 1
        set value [lindex $times 2]
        set values {}
        dict for {other clocks} $latency {
          if {[dict exists $clocks $clock] && [dict get $sink_level $other] eq $level} {
            lappend values [lindex [dict get $clocks $clock] 2]
          }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        row {30 12 8 8 8 8 6} [list $name $clock $level [number $value] [number $low] [number $high] $bound]
        if {$value - $low > $bound || $high - $value > $bound} {
          miss "listed flop $name at [number $value] ps lies more than $bound ps from the $clock sinks of $level ([number $low] to [number $high])"
        }
      }
    }
    if {!$found} {
      set reason [expr {[get_cells -quiet $flop] eq "" ? "is not in the design" : "has no clocked pin"}]
      row {30 12 8 8 8 8 6} [list $flop - - - - - -]
      miss "listed flop $flop $reason"
    }
  }
  say
}

# pairs
set skew_lane [dict get $limits skew_lane]
set records {}
dict for {key value} $pairs {
  lassign $key first second
  lassign $value first_clock second_clock kind
  set first_level [dict get $sink_level $first]
  set second_level [dict get $sink_level $second]
  set first_time [lindex [dict get $latency $first $first_clock] 2]
  set second_time [lindex [dict get $latency $second $second_clock] 2]
  set difference [expr {$second_time - $first_time}]
  set limit [expr {$first_level eq "top" && $second_level eq "top" ? $skew_top : $skew_lane}]
  if {$first_level eq $second_level} {
    set place [expr {$first_level eq "top" ? "top" : "lane"}]
  } else {
    set place boundary
  }
  lappend records [list [expr {abs($difference) - $limit}] $kind $first_clock $first $first_level $first_time \
    $second_clock $second $second_level $second_time $difference $limit $place]
}
set records [lsort -real -decreasing -index 0 $records]

set pair_file $report_dir/clock_pairs.tsv
set channel [open $pair_file w]
puts $channel [join {kind launch_clock launch_pin launch_level launch_ps capture_clock capture_pin capture_level capture_ps difference_ps limit_ps} \t]
foreach record $records {
  lassign $record margin kind first_clock first first_level first_time second_clock second second_level second_time difference limit
  puts $channel [join [list $kind $first_clock $first $first_level [number $first_time] $second_clock $second $second_level [number $second_time] [number $difference] $limit] \t]
}
close $channel

set groups {}
foreach record $records {
  lassign $record margin kind first_clock first first_level first_time second_clock second second_level second_time difference limit place
  set group [list $kind $first_clock $second_clock $place]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 0 $limit]
  }
  lassign [dict get $groups $group] count worst failing
  incr count
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {$margin > 0} {
    incr failing
    miss "$kind pair $first_clock $first ($first_level, [number $first_time]) to $second_clock $second ($second_level, [number $second_time]): [number $difference] ps, over $limit by [number $margin]"
  }
  dict set groups $group [list $count $worst $failing $limit]
}

set crossing_count 0
foreach record $records {
  if {[lindex $record 1] ne "boundary"} {
    incr crossing_count
  }
}
if {$crossing_count == 0} {
  error "no register pair between ratios was found"
}

say "register pairs, capture arrival less launch arrival"
row {9 12 12 9 6 9 6 6} {kind launch capture where pairs worst limit misses}
foreach group [lsort [dict keys $groups]] {
  lassign $group kind first_clock second_clock place
  lassign [dict get $groups $group] count worst failing limit
  row {9 12 12 9 6 9 6 6} [list $kind $first_clock $second_clock $place $count [number $worst] $limit $failing]
}
say "$crossing_count pairs between ratios (SRAM ports included), [expr {[llength $records] - $crossing_count}] pairs of one clock across the lane boundary"
say "all pairs: $pair_file"
say

say "worst pairs"
foreach record [lrange $records 0 9] {
  lassign $record margin kind first_clock first first_level first_time second_clock second second_level second_time difference limit
  say "  [number $difference] ps (limit $limit): $first_clock $first at [number $first_time] to $second_clock $second at [number $second_time]"
}
say

set sink_file $report_dir/clock_sinks.tsv
set channel [open $sink_file w]
puts $channel [join {pin level clock early_ps late_ps mean_ps} \t]
foreach pin [lsort [dict keys $latency]] {
  dict for {clock times} [dict get $latency $pin] {
    puts $channel [join [list $pin [dict get $sink_level $pin] $clock {*}[lmap time $times { number $time }]] \t]
  }
}
close $channel
say "all sinks: $sink_file"
say

if {[llength $misses] > 0} {
  foreach text $misses {
    say "MISS $text"
  }
  say "clock report: [llength $misses] misses"
} else {
  say "clock report: every bound met"
}
set channel [open $report_dir/clock_report.txt w]
puts $channel [join $summary \n]
close $channel
exit [expr {[llength $misses] > 0}]
