# planned buffer trees for the widest signal nets, after global placement and
# before the placement's repair: at the top scan_en, which reaches 5,435 scan
# flops and the four lanes. Each net's loads are cut into groups of at most
# TREE_FANOUT and TREE_LEAF_SPAN by repeated halving across the longer side of
# their bounding box, each group gets a buffer at its centre, and the buffers are grouped
# again by TREE_UPPER_FANOUT up to a single buffer. A port-driven net then
# reaches that buffer through repeaters at most TREE_HOP um apart, the first
# at the port. Every buffer is sized for its own load, so that the repair finds
# the net within its limits and adds no buffer to it.
#
#   TREE_MIN_LOADS     nets with more loads than this get a tree
#   TREE_FANOUT        loads of each leaf
#   TREE_UPPER_FANOUT  loads of each buffer above the leaves
#   TREE_HOP           longest hop from the port, um
#   TREE_LEAF_SPAN     widest leaf group, width and height together, um
#   TREE_CELLS         the buffers to size with, weakest first
#   TREE_LIMIT_SHARE   share of the slow corner's slew and capacitance limits
#                      that a tree net may use

set block [ord::get_db_block]
set db [ord::get_db]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each load as {x y object}, objects being iterms or the inputs of new buffers
proc tree_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y $iterm]
}

# split a list of points into groups of at most $size whose bounding box is at
# most $span wide and tall together, halving across the longer side each time
proc tree_groups {points size span} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && ($width + $height <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # halves whose sizes are whole multiples of the group size where possible
  set groups_needed [expr {([llength $points] + $size - 1) / $size}]
  set cut [expr {(($groups_needed + 1) / 2) * $size}]
  if {$cut >= [llength $points]} {
    set cut [expr {[llength $points] / 2}]
  }
  return [concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [tree_groups [lrange $sorted $cut end] $size $span]]
}

# one tree buffer at x y, driving the given loads from the net
proc tree_buffer {net name master loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the tree's buffers, top first
proc tree_build {net fanout upper_fanout hop span master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$net getName]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [tree_point $iterm]
    }
  }
  set levels {}
  set level 0
  set points $loads
  while {[llength $points] > ($level == 0 ? $fanout : 1)} {
    # the span bounds only the leaves, so that the levels above still meet in one buffer
    set size [expr {$level == 0 ? $fanout : $upper_fanout}]
    set group_span [expr {$level == 0 ? $span * $dbu : 1e12}]
    set next {}
    set buffers {}
    set index 0
    foreach group [tree_groups $points $size $group_span] {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set buffer [tree_buffer $net "tree_${level}_${index}_$tag" $master [lmap point $group {lindex $point 2}] $x $y]
      lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
      lappend buffers $buffer
      incr index
    }
    set levels [linsert $levels 0 $buffers]
    set points $next
    incr level
  }

  # repeaters from the port to the top of the tree
  set port [lindex [$net getBTerms] 0]
  if {$port ne "" && [llength $points] == 1} {
    lassign [lindex $points 0] x1 y1 top
    lassign [$port getFirstPinLocation] found x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set hops [expr {int(ceil(double($length) / ($hop * $dbu)))}]
    set chain {}
    for {set index [expr {$hops - 1}]} {$index >= 0} {incr index -1} {
      set share [expr {double($index) / $hops}]
      set buffer [tree_buffer $net "tree_port_${index}_$tag" $master [list $top] \
        [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
      set top [$buffer findITerm A]
      set chain [linsert $chain 0 $buffer]
    }
    set levels [concat [lmap buffer $chain {list $buffer}] $levels]
  }
  set count [llength [concat {*}$levels]]
  puts "planned tree: $name, [llength $loads] loads, $count buffers on [llength $levels] levels"
  return $levels
}

# each cell's output limits in the slow corner's Liberty, as
# {max_capacitance fF, max_transition ps}
proc tree_limits {cells} {
  set limits [dict create]
  foreach path $::env(SLOW_LIB_FILES) {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach cell $cells {
      set start [string first "cell ($cell)" $text]
      if {$start < 0 || [dict exists $limits $cell]} {
        continue
      }
      regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> transition
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      if {[regexp -indices {pin\s*\(\s*"?Y"?\s*\)} $body pin]} {
        set body [string range $body [lindex $pin 1] end]
        if {[regexp {max_capacitance\s*:\s*([0-9.]+)} $body -> capacitance]} {
          regexp {max_transition\s*:\s*([0-9.]+)} $body -> transition
          dict set limits $cell [list $capacitance $transition]
        }
      }
    }
  }
  foreach cell $cells {
    if {![dict exists $limits $cell]} {
      utl::error FLW 941 "no output limits for $cell in the slow corner's Liberty"
    }
  }
  return $limits
}

# a buffer's net against the share of its cell's limits: {fits capacitance slew}
proc tree_check {buffer} {
  set db_net [[$buffer findITerm Y] getNet]
  set net [get_nets [$db_net getName]]
  set slew [get_property [get_pins [$buffer getName]/Y] slew_max]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  set capacitance [expr {[$net capacitance [sta::cmd_corner] max] * 1e15}]
  lassign [dict get $::tree_limits [[$buffer getMaster] getName]] max_capacitance max_transition
  set share $::env(TREE_LIMIT_SHARE)
  set fits [expr {$capacitance <= $share * $max_capacitance && $slew <= $share * $max_transition}]
  return [list $fits $capacitance $slew]
}

# each buffer of a level gets the weakest cell that keeps its net within the
# share of the limits, read with the slow corner's tables on the placement's wire
# estimate. A change of cell drops the estimate of the nets at the cell, so the
# whole level tries each cell in turn with one estimate a try.
proc tree_size {buffers} {
  set open $buffers
  set sized {}
  foreach cell $::env(TREE_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    foreach buffer $open {
      $buffer swapMaster $master
    }
    estimate_parasitics -placement
    set still {}
    foreach buffer $open {
      lassign [tree_check $buffer] fits capacitance slew
      if {$fits} {
        lappend sized [list $buffer $cell $capacitance $slew]
      } else {
        lappend still $buffer
      }
    }
    set open $still
    if {[llength $open] == 0} {
      break
    }
  }
  foreach buffer $open {
    lassign [tree_check $buffer] fits capacitance slew
    utl::warn FLW 942 "[$buffer getName]: no cell of TREE_CELLS keeps [format %.1f $capacitance] fF and [format %.0f $slew] ps within the limits"
    lappend sized [list $buffer [[$buffer getMaster] getName] $capacitance $slew]
  }
  return $sized
}

set min_loads $::env(TREE_MIN_LOADS)
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND RESET}} {
    continue
  }
  if {[$net isSpecial] || [$net getITermCount] <= $min_loads} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver == "NULL" && [llength [$net getBTerms]] == 0} {
    continue
  }
  # nets that clock registers are left to the clock tree
  set clocks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
      set clocks 1
      break
    }
  }
  if {!$clocks} {
    lappend wide $net
  }
}

foreach cell $::env(TREE_CELLS) {
  if {[$db findMaster $cell] == "NULL"} {
    utl::error FLW 940 "no buffer cell $cell for the planned trees"
  }
}
set ::tree_limits [tree_limits $::env(TREE_CELLS)]
set middle [$db findMaster [lindex $::env(TREE_CELLS) [expr {[llength $::env(TREE_CELLS)] / 2}]]]

set trees {}
foreach net $wide {
  lappend trees [list $net [tree_build $net $::env(TREE_FANOUT) $::env(TREE_UPPER_FANOUT) $::env(TREE_HOP) \
    $::env(TREE_LEAF_SPAN) $middle]]
}

# sizing: the inputs that the flow frees later (FLOW_FREE_INPUTS) are held at 0
# by the functional constraints, and a held net has no slew, so they are freed
# for the sizing and held again after it. Two passes from the top down, because
# a level's load changes with the cells chosen below it
set total 0
foreach tree $trees {
  lassign $tree net levels
  set held {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::env(FLOW_FREE_INPUTS)} {
      set port [get_ports [$bterm getName]]
      lappend held $port
      unset_case_analysis $port
    }
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    array unset cells
    set worst_capacitance 0
    set worst_slew 0
    foreach level $levels {
      foreach result [tree_size $level] {
        lassign $result buffer cell capacitance slew
        incr cells($cell)
        set worst_capacitance [expr {max($worst_capacitance, $capacitance)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
    }
  }
  foreach port $held {
    set_case_analysis 0 $port
  }
  set buffers [llength [concat {*}$levels]]
  incr total $buffers

  # the sized tree is kept as built: once one path fails, the placement's repair
  # sizes every cell together and at the first trial of release 2.0 it put 221
  # buffers on this tree, so its buffers and nets are dont_touch
  set_dont_touch [get_nets [$net getName]]
  foreach buffer [concat {*}$levels] {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  puts [format "planned tree: %s sized, %s, worst %.1f fF and %.0f ps" [$net getName] \
    [join [lmap cell [lsort [array names cells]] {expr {"$cells($cell) $cell"}}] {, }] $worst_capacitance $worst_slew]
}
puts "planned trees: [llength $wide] nets of over $min_loads loads, $total buffers"
