# the obstructions that kept the track between each held run and its shields
# free (held_nets.tcl) go once no stage routes again; the routed database keeps
# them through the route eco and the coupled repair

set block [ord::get_db_block]
set removed 0
set missing 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net held_blockages]
  if {$property eq "NULL"} {
    continue
  }
  foreach blockage [$property getValue] {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $blockage} {
        odb::dbObstruction_destroy $obstruction
        set found 1
        incr removed
        break
      }
    }
    if {!$found} {
      incr missing
    }
  }
  odb::dbProperty_destroy $property
}
if {$missing > 0} {
  utl::error FLW 966 "held nets: $missing obstructions beside held runs were not found"
}
puts "held nets: $removed obstructions beside held runs removed"
