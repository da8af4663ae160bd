# held nets (held_nets.tcl) become ordinary routed nets again, with the wiring
# kept in their property, once detailed routing is done: the placement check
# of the filler step takes their special wires on M3 over a cell for a blocked
# site. Their shields stay as wires of the supply net. The obstructions that
# keep the tracks between free stay until the final stage (held_blockages.tcl),
# so that the route eco and the coupled repair, which route changed nets again,
# keep those tracks free as well

source $::env(FLOW_DIR)/wire_path.tcl
set block [ord::get_db_block]
set restored 0
foreach net [$block getNets] {
  set property [odb::dbStringProperty_find $net held_route]
  if {$property eq "NULL"} {
    continue
  }
  set path [$property getValue]
  odb::dbProperty_destroy $property
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] eq "FIRM"} {
      [$iterm getInst] setPlacementStatus PLACED
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }

  wire_from_path $net $path
  incr restored
}
puts "held nets: $restored restored as routed nets"
