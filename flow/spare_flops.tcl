# spare flops, built now that the clock tree stands, into the sites held for them
# since global placement. Each is dont_touch at once, since the repair that follows
# would otherwise remove or resize it, and fixed, since the legalisation of the
# lane spines' buffers moved one beside the clk_core pin by 16 um
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set held [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict set held [list [$box xMin] [$box yMin]] $blockage
}

set channel [open $::env(REPORTS_DIR)/spares_place.tsv]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name kind master_name x y group
  if {$kind ne "flop"} {
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {![dict exists $held [list $x $y]]} {
    utl::error FLW 962 "no site is held for $name"
  }
  odb::dbBlockage_destroy [dict get $held [list $x $y]]
  set tie_net [$block findNet spare_${group}_tie]
  if {$tie_net eq "NULL"} {
    utl::error FLW 963 "$name has no tie-low net spare_${group}_tie"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  # the tie-low net is dont_touch, which refuses new connections
  unset_dont_touch [get_nets spare_${group}_tie]
  foreach pin {CLK D SI SE} {
    [$inst findITerm $pin] connect $tie_net
  }
  set_dont_touch [get_nets spare_${group}_tie]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells $name]
  incr count
}
close $channel
puts "spare cells: $count flops in their held sites"
