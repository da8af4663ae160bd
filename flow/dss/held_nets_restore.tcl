# held nets (held_nets.tcl) become ordinary routed nets again, with the wiring
# kept in their property, once detailed routing is done: the placement check
# of the filler step takes their special wires on M3 over a cell for a blocked
# site. Their shields stay as wires of the supply net, and the obstructions
# that kept the tracks between free go

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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
  set property [odb::dbStringProperty_find $net held_blockages]
  if {$property ne "NULL"} {
    foreach blockage [$property getValue] {
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $blockage} {
          odb::dbObstruction_destroy $obstruction
          break
        }
      }
    }
    odb::dbProperty_destroy $property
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

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set pending ""
  foreach step $path {
    set kind [lindex $step 0]
    if {$pending ne ""} {
      if {$kind eq "rule"} {
        lassign $step kind rule layer
        $encoder {*}$pending [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        set pending ""
        continue
      }
      $encoder {*}$pending
      set pending ""
    }
    switch -- $kind {
      path {
        lassign $step kind layer type
        set pending [list newPath [$tech findLayer $layer] $type]
      }
      junction {
        lassign $step kind layer type junction
        set pending [list newPath [dict get $ids $junction] $type]
      }
      short {
        lassign $step kind layer type junction
        set pending [list newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type]
      }
      virtual {
        lassign $step kind layer type junction
        set pending [list newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type]
      }
      point {
        lassign $step kind x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step kind x y extension id
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $step kind name id
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $step kind name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      rule {
        utl::error FLW 965 "held nets: a rule outside a path on [$net getName]"
      }
    }
  }
  $encoder end
  incr restored
}
puts "held nets: $restored restored as routed nets"
