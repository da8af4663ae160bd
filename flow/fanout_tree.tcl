# planned buffer trees for the widest signal nets, after global placement and
# before the placement's repair: at the top scan_en, which reaches 5,435 scan
# flops and the four lanes. Each net's loads are cut into groups of at most
# TREE_FANOUT by repeated halving across the longer side of their bounding
# box, each group gets a buffer at its centre, and the buffers are grouped
# again the same way up to the driver. Repair then finds the net within its
# limits and leaves it, where it would otherwise chain buffers along it.
#
#   TREE_MIN_LOADS  nets with more loads than this get a tree
#   TREE_FANOUT     loads of each buffer of the tree
#   TREE_LEAF_CELL, TREE_CELL  the leaves' and the upper levels' buffers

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

# split a list of points into groups of at most $size, halving across the
# longer side each time
proc tree_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  # halves whose sizes are whole multiples of the group size where possible
  set groups_needed [expr {([llength $points] + $size - 1) / $size}]
  set cut [expr {(($groups_needed + 1) / 2) * $size}]
  if {$cut >= [llength $points]} {
    set cut [expr {[llength $points] / 2}]
  }
  return [concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [tree_groups [lrange $sorted $cut end] $size]]
}

proc tree_build {net fanout leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [tree_point $iterm]
    }
  }
  set level 0
  set buffers 0
  set points $loads
  while {[llength $points] > $fanout} {
    set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
    set master [$db findMaster $cell]
    if {$master == "NULL"} {
      utl::error FLW 940 "no buffer cell $cell for the planned tree of $name"
    }
    set next {}
    set index 0
    foreach group [tree_groups $points $fanout] {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set base "tree_${level}_${index}_[regsub -all {[^A-Za-z0-9_]} $name _]"
      set buffer [odb::dbInst_create $block $master $base]
      set out [odb::dbNet_create $block "${base}_net"]
      foreach point $group {
        set load [lindex $point 2]
        $load disconnect
        $load connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set points $next
    incr level
  }
  puts "planned tree: $name, [llength $loads] loads, $buffers buffers on $level levels"
  return $buffers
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
set total 0
foreach net $wide {
  incr total [tree_build $net $::env(TREE_FANOUT) $::env(TREE_LEAF_CELL) $::env(TREE_CELL)]
}
puts "planned trees: [llength $wide] nets of over $min_loads loads, $total buffers"
