# spare gates for metal-only changes, and the sites of the spare flops, which
# placement blockages hold free until the clock tree is built (spare_flops.tcl)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents, in placement order along the lower row; RVT like most of the netlists' cells.
# The kit has no 2:1 mux with a layout, so an AO22 stands in for it
set spare_vt R
set spare_gates {
  tielo TIELOx1 1 nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 and2 AND2x2 1 or2 OR2x2 1
  xor2 XOR2x1 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 buf BUFx4f 1 mux AO22x1 1
}
set spare_flop [$db findMaster SDFHx1_ASAP7_75t_$spare_vt]
set gate_width 0
foreach {kind cell count} $spare_gates {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spare cell ${cell}_ASAP7_75t_$spare_vt is not in the libraries"
  }
  incr gate_width [expr {$count * [$master getWidth]}]
}
set flop_width [expr {2 * [$spare_flop getWidth]}]
set group_width [expr {max($gate_width, $flop_width)}]

# grid: a square grid of pitch p leaves no point farther than p / sqrt(2) from a
# node. With 2 um of the 30 um reach kept for legalisation, p = 28 x sqrt(2) = 39.6 um.
# Nodes that fall farther than a quarter pitch from a free pair of rows (inside a
# lane or an SRAM) are dropped, and every row site then still farther than 28 um
# from a group gets a group of its own, farthest first. The log gives the count and
# the largest distance
set reach [expr {30.0 - 2.0}]
set pitch [expr {round($reach * sqrt(2.0) * $dbu)}]
set reach [expr {$reach * $dbu}]

# keep-outs: macros and blocks (the rows already stop at their halos), hard
# placement blockages, and at the top a band around the lanes' clock spines, whose
# runs follow the strip's lower edge SPINE_CHANNEL_OFFSET above the lanes' pins
set keepouts {}
set lane_top ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![string match fake* [$master getName]]} {
    set lane_top [expr {$lane_top eq "" ? [$box yMax] : max($lane_top, [$box yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
if {$lane_top ne "" && [info exists ::env(SPINE_CHANNEL_OFFSET)]} {
  set channel_y [expr {$lane_top + round($::env(SPINE_CHANNEL_OFFSET) * $dbu)}]
  set band [expr {round(5.0 * $dbu)}]
  lappend keepouts [list [$core xMin] [expr {$channel_y - $band}] [$core xMax] [expr {$channel_y + $band}]]
}

# rows by height, and the fixed cells (taps) in each
set row_height 0
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict lappend rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $rows]]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# free spans of a pair of rows, as x intervals
proc spare_pair_spans {y} {
  upvar #0 spare_state state
  if {[dict exists $state spans $y]} {
    return [dict get $state spans $y]
  }
  set top [expr {$y + [dict get $state row_height]}]
  set rows [dict get $state rows]
  if {![dict exists $rows $top]} {
    dict set state spans $y {}
    return {}
  }
  set spans {}
  foreach lower [dict get $rows $y] {
    foreach upper [dict get $rows $top] {
      set from [expr {max([lindex $lower 0], [lindex $upper 0])}]
      set to [expr {min([lindex $lower 1], [lindex $upper 1])}]
      if {$to > $from} {
        lappend spans [list $from $to]
      }
    }
  }
  set cuts {}
  set y_to [expr {$y + 2 * [dict get $state row_height]}]
  foreach box [dict get $state keepouts] {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y_to && $y1 > $y} {
      lappend cuts [list $x0 $x1]
    }
  }
  foreach row_y [list $y $top] {
    if {[dict exists $state fixed $row_y]} {
      lappend cuts {*}[dict get $state fixed $row_y]
    }
  }
  foreach cut $cuts {
    lassign $cut cut_from cut_to
    set kept {}
    foreach span $spans {
      lassign $span from to
      if {$cut_to <= $from || $cut_from >= $to} {
        lappend kept $span
        continue
      }
      if {$cut_from > $from} {
        lappend kept [list $from $cut_from]
      }
      if {$cut_to < $to} {
        lappend kept [list $cut_to $to]
      }
    }
    set spans $kept
  }
  dict set state spans $y $spans
  return $spans
}

# the free group place nearest a point: {x y distance}, x on the site grid
proc spare_nearest {x y} {
  upvar #0 spare_state state
  set width [dict get $state width]
  set site [dict get $state site_width]
  set origin [dict get $state origin]
  set best {}
  set best_distance 1e30
  foreach row_y [dict get $state row_ys] {
    set dy [expr {abs($row_y + [dict get $state row_height] - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach span [spare_pair_spans $row_y] {
      lassign $span from to
      set from [expr {$origin + int(ceil(double($from - $origin) / $site)) * $site}]
      set last [expr {$to - $width}]
      if {$last < $from} {
        continue
      }
      set left [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
      set left [expr {min(max($left, $from), $origin + int(floor(double($last - $origin) / $site)) * $site)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $row_y $distance]
      }
    }
  }
  return $best
}

set ::spare_state [dict create rows $rows row_ys $row_ys fixed $fixed keepouts $keepouts spans {} \
  row_height $row_height site_width $site_width width $group_width origin [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 0]]

# grid nodes, centred on the core
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set lines [expr {int(ceil(double($core_height) / $pitch))}]
set groups {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
    set place [spare_nearest $x $y]
    if {$place eq "" || [lindex $place 2] > $pitch / 4.0} {
      continue
    }
    lassign $place left row_y
    lappend groups [list $left $row_y [expr {$left + $group_width / 2.0}] [expr {$row_y + $row_height}]]
  }
}

# row sites still beyond the reach get groups of their own, farthest first
set samples {}
foreach row_y $row_ys {
  foreach segment [dict get $rows $row_y] {
    lassign $segment from to
    for {set x $from} {$x < $to} {incr x [expr {40 * $site_width}]} {
      lappend samples [list $x [expr {$row_y + $row_height / 2}]]
    }
    lappend samples [list $to [expr {$row_y + $row_height / 2}]]
  }
}
proc spare_farthest {samples groups} {
  set worst 0.0
  set worst_sample {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e30
    foreach group $groups {
      set nearest [expr {min($nearest, hypot([lindex $group 2] - $x, [lindex $group 3] - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  return [list $worst {*}$worst_sample]
}
set grid_groups [llength $groups]
for {set round 0} {$round < 40} {incr round} {
  lassign [spare_farthest $samples $groups] worst x y
  if {$worst <= $reach} {
    break
  }
  set place [spare_nearest $x $y]
  if {$place eq ""} {
    break
  }
  lassign $place left row_y
  set centre_x [expr {$left + $group_width / 2.0}]
  set centre_y [expr {$row_y + $row_height}]
  set clash 0
  foreach group $groups {
    if {hypot([lindex $group 2] - $centre_x, [lindex $group 3] - $centre_y) < 2 * $group_width} {
      set clash 1
    }
  }
  if {$clash} {
    break
  }
  lappend groups [list $left $row_y $centre_x $centre_y]
}
lassign [spare_farthest $samples $groups] worst
puts [format "spare cells: %d groups, %d from the %.1f um grid, farthest row site %.1f um from a group" \
  [llength $groups] $grid_groups [expr {$pitch / double($dbu)}] [expr {$worst / $dbu}]]
if {$worst > 30.0 * $dbu} {
  utl::error FLW 961 [format "a row site lies %.1f um from the nearest spare group" [expr {$worst / $dbu}]]
}

# a row's orientation at a height
proc spare_orient {y} {
  upvar #0 spare_state state
  return [lindex [lindex [dict get $state rows $y] 0] 2]
}

# gates along the lower row, tied to the group's tie-low cell; flop sites on the row above
set list [open $::env(REPORTS_DIR)/spares_place.tsv w]
puts $list "instance\tkind\tmaster\tx\ty\tgroup"
set index 0
foreach group $groups {
  lassign $group left row_y
  set tie_net [odb::dbNet_create $block spare_${index}_tie]
  set x $left
  foreach {kind cell count} $spare_gates {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    for {set number 0} {$number < $count} {incr number} {
      set name spare_${index}_${kind}_$number
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$kind ne "tielo" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setOrient [spare_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set_dont_touch [get_cells $name]
      puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" $name $kind [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] $index]
      incr x [$master getWidth]
    }
  }
  set_dont_touch [get_nets spare_${index}_tie]

  set flop_y [expr {$row_y + $row_height}]
  for {set number 0} {$number < 2} {incr number} {
    set flop_x [expr {$left + $number * [$spare_flop getWidth]}]
    odb::dbBlockage_create $block $flop_x $flop_y [expr {$flop_x + [$spare_flop getWidth]}] [expr {$flop_y + $row_height}]
    puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%d" spare_${index}_flop_$number flop [$spare_flop getName] \
      [expr {double($flop_x) / $dbu}] [expr {double($flop_y) / $dbu}] $index]
  }
  incr index
}
close $list

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set spare_area [expr {$spare_area / $dbu / $dbu + [llength $groups] * double($flop_width) * $row_height / $dbu / $dbu}]
puts [format "spare cells: %.1f um2 in %d groups of %.2f um2, flops included" $spare_area [llength $groups] \
  [expr {$spare_area / max(1, [llength $groups])}]]
