# timing repair on the routed database against the coupled parasitics: setup at the
# slow corner with every coupling doubled, hold at the fast corner without coupling

foreach name {REPAIR_INPUT REPAIR_OUTPUT REPAIR_SDC REPAIR_SLOW_LIBS REPAIR_FAST_LIBS REPAIR_SLOW_SPEF
  REPAIR_FAST_SPEF REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN REPAIR_DRC REPAIR_RC REPAIR_LAYERS ROUTER_HOOKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "coupled repair: $name is not set"
  }
}
source $::env(ROUTER_HOOKS)

# corners and design
define_corners slow fast
foreach lib $::env(REPAIR_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPAIR_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_INPUT)
# the level's functional constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(REPAIR_RC)
if {[info exists ::env(DONT_USE)]} {
  set_dont_use $::env(DONT_USE)
}
set_routing_layers -signal $::env(REPAIR_LAYERS)
set_global_routing_layer_adjustment $::env(REPAIR_LAYERS) 0.15

# coupled parasitics
read_spef -corner slow $::env(REPAIR_SLOW_SPEF)
read_spef -corner fast $::env(REPAIR_FAST_SPEF)

proc slack_line {when} {
  puts "coupled repair, $when:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

set block [ord::get_db_block]
slack_line before

# fillers
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
remove_fillers

# the layout as routed: each cell's master and placement status, and each net's pins with
# their cells' masters and places, so that only nets whose pins changed lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
array set masters {}
array set statuses {}
foreach inst [$block getInsts] {
  set masters([$inst getName]) [[$inst getMaster] getName]
  set statuses([$inst getName]) [$inst getPlacementStatus]
}
array set routed_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set routed_pins([$net getName]) [net_pins $net]
}

# dont_touch nets (spare ties, the top's held nets) must keep their wires
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count] [[$wire getBBox] xMin] [[$wire getBBox] yMin] \
    [[$wire getBBox] xMax] [[$wire getBBox] yMax]]
}
# the planned scan_en tree is dont_touch only against repair, and its wires may move
proc planned_tree_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match tree_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
array set held_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net isDoNotTouch] && ![planned_tree_net $net]} {
    set held_wires([$net getName]) [wire_print $net]
  }
}

# The feed repeaters are dont_touch so that no repair removes them, and their
# BUFx2 drive set the limit of the reset pipe's long paths to the lanes with the
# couplings doubled (-179 ps). Here they may be resized, with buffer removal off.
set repeaters {}
foreach inst [$block getInsts] {
  if {[string match feed_repeater* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend repeaters [$inst getName]
  }
}
set setup_options {}
if {[llength $repeaters] > 0} {
  unset_dont_touch [get_cells $repeaters]
  lappend setup_options -skip_buffer_removal
}

# repair
global_route -start_incremental
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  {*}$setup_options {*}[router_hook routed_repair]
slack_line "after setup repair"
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
slack_line "after hold repair"
if {[llength $repeaters] > 0} {
  set_dont_touch [get_cells $repeaters]
  puts "coupled repair: [llength $repeaters] feed repeaters open to resizing"
}

# placement of the new and resized cells
# Every other cell is locked while the legalizer runs, so that only the changed cells move,
# and is given its own status again afterwards.
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists masters($name)]} {
    incr added
  } elseif {$masters($name) ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {$statuses($name) eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "coupled repair: $added cells added, $changed resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists statuses($name)] && [$inst getPlacementStatus] ne $statuses($name)} {
    $inst setPlacementStatus $statuses($name)
  }
}
check_placement

# wires of the changed nets
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists routed_pins($name)] && $routed_pins($name) eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "coupled repair: wires of $destroyed nets removed"

# The router moves routed wires of any kind to make way, dont_touch ones too, but routes
# around special wires and leaves special nets as they are: the dont_touch nets stand as
# special wires while it runs (flow/wire_path.tcl), and are routed nets again afterwards.
source [file join [file dirname [info script]] wire_path.tcl]
set held_for_route {}
foreach name [array names held_wires] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    hold_wires $net
    lappend held_for_route $net
  }
}

# routing
global_route -end_incremental
detailed_route -output_drc $::env(REPAIR_DRC) -verbose 1
foreach net $held_for_route {
  release_wires $net
}
puts "coupled repair: [llength $held_for_route] dont_touch nets held as special wires while routing"

# fill and supplies
if {[llength $fillers] > 0} {
  filler_placement $fillers
}
global_connect
check_placement

set moved 0
foreach name [array names held_wires] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_print $net] ne $held_wires($name)} {
    puts "coupled repair: the wires of dont_touch net $name changed"
    incr moved
  }
}
puts "coupled repair: [array size held_wires] dont_touch nets, $moved with changed wires"

set violations 0
if {[file exists $::env(REPAIR_DRC)]} {
  set file [open $::env(REPAIR_DRC)]
  set violations [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}
puts "coupled repair: $violations router violations"
if {![design_is_routed]} {
  utl::error FLW 961 "coupled repair: the design has unrouted nets"
}
if {$violations > 0 || $moved > 0} {
  utl::error FLW 962 "coupled repair: $violations router violations, $moved dont_touch nets rerouted"
}
write_db $::env(REPAIR_OUTPUT)
