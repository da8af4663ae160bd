proc chain_indices {} {
  return {0 1 2 3 4 5 6 7}
}

# utilization, counted as standard cells, taps and macros over the core
set macro_area 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - 63.0) <= 3.0}] "utilization" [format \
  "%.1f%% in %s, placed and repaired for placement, before the clock tree and timing repair add cells; target 63 +/- 3%%" \
  $utilization $def]

# slot SRAMs: one row along the south edge of the core, pin edges towards the read mux in the middle
judge [expr {[llength $macros] == 4}] "slot SRAMs" "[llength $macros] macros, the specification's count is 4"
set rows [lsort -unique [lmap macro $macros {lindex [box $macro] 1}]]
set core_middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2.0}]
if {[llength $macros]} {
  set bottom [lindex $rows 0]
  set height [[[lindex $macros 0] getMaster] getHeight]
  set centre [expr {$bottom + $height / 2.0}]
  judge [expr {[llength $rows] == 1 && $bottom - $core_y0 < $height && $centre < $core_middle_y}] "slot SRAM row" \
    [format "%d row(s), %.2f um above the core's south edge, centre %.2f um below the core's middle" \
      [llength $rows] [um [expr {$bottom - $core_y0}]] [um [expr {$core_middle_y - $centre}]]]
}
set room_limit [expr {2 * max($::env(CHECK_HALO_X), $::env(CHECK_HALO_Y))}]
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  set side [macro_pin_side $macro]
  set room [room_in_front $macro $side]
  switch $side {
    east {set inward [expr {($x0 + $x1) / 2.0 < $core_middle_x}]}
    west {set inward [expr {($x0 + $x1) / 2.0 > $core_middle_x}]}
    north {set inward [expr {($y0 + $y1) / 2.0 < $core_middle_y}]}
    south {set inward [expr {($y0 + $y1) / 2.0 > $core_middle_y}]}
    default {set inward 0}
  }
  judge [expr {$inward && $room >= $room_limit}] "orientation [$macro getName]" [format \
    "%s, pins on the %s edge, %s the core's middle, %.2f um of room in front (at least %.1f)" \
    [$macro getOrient] $side [expr {$inward ? "towards" : "away from"}] $room $room_limit]
}

# pin sides: the slot stream south, everything else north
set wrong {}
set counts [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  set name [$bterm getName]
  set wanted [expr {[regexp {^slot_(valid|start|data\[\d+\])$} $name] ? "south" : "north"}]
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend wrong "$name on the $side edge"
  } else {
    dict incr counts $side
  }
}
judge [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? \
  "[llength $wrong] pins off their side: [some $wrong]" : \
  "[dict get $counts north] pins north, [dict get $counts south] slot pins south"}]
