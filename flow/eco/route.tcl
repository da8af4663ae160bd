# The changed nets of a metal-only edit, routed in a scratch session read from
# the edited design's DEF (a session on the .odb stops when its nets are made
# special). The router moves routed wires of any kind to make way, FIXED ones
# too, but routes around special wires and leaves special nets alone, so every
# other net stands as special wires of its own shapes while the changed nets
# are routed. Their wiring goes to a file for splice.tcl.

foreach name {ROUTE_LEFS ROUTE_DEF ROUTE_NETS ROUTE_LAYERS ROUTE_WIRES ROUTE_DRC ROUTER_HOOKS FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 988 "eco route: $name is not set"
  }
}

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/wire_path.tcl

# changed nets
set changed [dict create]
set channel [open $::env(ROUTE_NETS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name change
  if {$change eq "removed"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 989 "eco route: the changed net $name is not in $::env(ROUTE_DEF)"
  }
  dict set changed $name $net
}
close $channel
if {[dict size $changed] == 0} {
  utl::error FLW 990 "eco route: $::env(ROUTE_NETS) names no net to route"
}

# held nets: a net's wire becomes special wires of the same shapes
proc hold_shapes {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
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
  odb::dbWire_destroy [$net getWire]
}

set start [clock milliseconds]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_shapes $net
  }
  $net setSpecial
  incr held
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "eco route: %d nets held as special wires in %.1f s" $held $seconds]

# route
source $::env(ROUTER_HOOKS)
router_hook held_routes_begin
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route
detailed_route -output_drc $::env(ROUTE_DRC) -no_timing -verbose 1
router_hook held_routes_end

set channel [open $::env(ROUTE_DRC)]
set violations [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set faults [check_wiring -verbose]
puts "eco route: $violations router violations, [llength $unrouted] changed nets without wire, $faults wiring faults"
if {$violations > 0 || [llength $unrouted] > 0 || $faults > 0 || ![design_is_routed]} {
  utl::error FLW 991 "eco route: the changed nets are not routed cleanly[expr {[llength $unrouted] ? ": [join $unrouted {, }] without wire" : ""}]"
}

# the changed nets' wiring
set channel [open $::env(ROUTE_WIRES) w]
dict for {name net} $changed {
  puts $channel [list $name [wire_path [$net getWire]]]
}
close $channel
puts "eco route: [dict size $changed] nets routed, wiring in $::env(ROUTE_WIRES)"
