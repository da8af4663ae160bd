# a net's routed wiring as the list of steps that built it, and the wiring
# built again from such a list: held routes keep their wiring in a property
# while they stand as special wires, which the router routes around and leaves
# as they are

proc wire_path {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        lappend path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend path [list junction [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue] [$decoder getJunctionId]]
      }
      2 {
        lappend path [list short [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue] [$decoder getJunctionId]]
      }
      3 {
        lappend path [list virtual [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue] [$decoder getJunctionId]]
      }
      4 {
        lappend path [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend path [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend path [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend path [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        lappend path [list rect {*}[$decoder getRect]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend path [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend path [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend path [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 962 "wire path: wire opcode $opcode is not known"
      }
    }
  }
  return $path
}

proc wire_from_path {net path} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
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
        utl::error FLW 965 "wire path: a rule outside a path on [$net getName]"
      }
    }
  }
  $encoder end
}

# a routed net held for a route of other nets: its path goes into the
# held_route property and its shapes into special wires
proc hold_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 967 "wire path: [$net getName] has no wire to hold"
  }
  odb::dbStringProperty_create $net held_route [wire_path $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# a held net as an ordinary routed net again, from its property
proc release_wires {net} {
  set property [odb::dbStringProperty_find $net held_route]
  if {$property eq "NULL"} {
    utl::error FLW 968 "wire path: [$net getName] holds no path"
  }
  set path [$property getValue]
  odb::dbProperty_destroy $property
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  wire_from_path $net $path
}
