# timing repair on the routed database against the coupled parasitics: setup at the
# slow corner with every coupling doubled, hold at the fast corner without coupling

foreach name {REPAIR_INPUT REPAIR_OUTPUT REPAIR_SDC REPAIR_SLOW_LIBS REPAIR_FAST_LIBS REPAIR_SLOW_SPEF
  REPAIR_FAST_SPEF REPAIR_REFERENCE REPAIR_CHECK_HOLD REPAIR_CHECK_SETUP REPAIR_CHECK_NEAR REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN REPAIR_PORT_HOLD_MARGIN REPAIR_FINISH_CELLS REPAIR_FINISH_SETUP_FLOOR REPAIR_CHECK_HOLD_NEAR REPAIR_SETUP_CELLS
  REPAIR_DRC REPAIR_RC REPAIR_LAYERS ROUTER_HOOKS} {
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
# Timing with coupling reads one corner a session, and so does sign-off. The port budgets'
# reference registers that each corner names on this database are pinned here, the slow one for
# the -max budgets and the fast one for the -min budgets, since with both corners loaded the
# budgets named other registers and the lane's port paths read hold 4 ps better than the check.
source $::env(REPAIR_REFERENCE)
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

# the check's readings of this database: hold at the fast corner without coupling, setup at the
# slow corner with the couplings doubled, for every endpoint near the margin, in each view read
# (the top's on the lanes' views and flat); an endpoint keeps its worst reading and that
# reading's startpoint, and the lanes' own endpoints of the flat view are left to the lanes
proc check_readings {files kind} {
  set readings {}
  foreach file $files {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      lassign $fields check endpoint slack start
      if {$check ne $kind || [regexp {^u_lane\d+/} $endpoint]} {
        continue
      }
      if {![dict exists $readings $endpoint] || $slack < [lindex [dict get $readings $endpoint] 0]} {
        dict set readings $endpoint [list $slack $start]
      }
    }
    close $channel
  }
  return $readings
}
foreach {name reading} [check_readings $::env(REPAIR_CHECK_HOLD) hold] {
  lassign $reading check_hold($name) hold_start($name)
}
foreach {name reading} [check_readings $::env(REPAIR_CHECK_SETUP) setup] {
  set check_setup($name) [lindex $reading 0]
}
foreach name [array names check_hold] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 966 "coupled repair: the check's endpoint $name is not in the design"
  }
  set start_hold($name) [get_property $pin slack_min]
  set start_setup($name) [get_property $pin slack_max]
}
foreach name [array names check_setup] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 966 "coupled repair: the check's endpoint $name is not in the design"
  }
  set setup_own($name) [get_property $pin slack_max]
  set setup_hold_own($name) [get_property $pin slack_min]
}
puts "coupled repair: [array size check_hold] endpoints within $::env(REPAIR_CHECK_HOLD_NEAR) ps of hold and\
  [array size check_setup] within $::env(REPAIR_CHECK_NEAR) ps of setup in the check"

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

# endpoints that timing with coupling reads short of setup
# On ports this timer credits the reference register's clock path, which the check does not, so
# that it can pass a path that the check fails: a lane output read -0.5 ps in the check after the
# hold repair after the tree had made its port buffer a delay cell. Each endpoint that the check
# reads under the setup floor, counted from the check's reading and this timer's change since,
# has the buffers on its path sized up, from the endpoint back, to the first of the setup cells
# that brings it to the floor with its hold, read the same way, at its margin. A buffer so sized
# is held until the round ends, so that no hold repair sizes it down again.
set setup_held {}
proc setup_finish {when} {
  global check_setup setup_own setup_hold_own check_hold start_hold setup_held
  set block [ord::get_db_block]
  set floor $::env(REPAIR_FINISH_SETUP_FLOOR)
  set sized 0
  set short {}
  foreach name [array names check_setup] {
    set pin [get_pins -quiet $name]
    set port 0
    if {$pin eq ""} {
      set pin [get_ports $name]
      set port 1
    }
    set setup [expr {$check_setup($name) + [get_property $pin slack_max] - $setup_own($name)}]
    if {$setup >= $floor} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set from_port [expr {$port || [get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""}]
    set margin [expr {$from_port ? $::env(REPAIR_PORT_HOLD_MARGIN) : $::env(REPAIR_HOLD_MARGIN)}]
    set buffers {}
    foreach point [get_property $path points] {
      set step [get_property $point pin]
      if {[get_ports -quiet [get_full_name $step]] ne ""} {
        continue
      }
      set inst [$block findInst [get_name [get_cells -of_objects $step]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $buffers $inst] >= 0} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells -of_objects $step]]
      if {[get_property $cell is_buffer]} {
        set buffers [linsert $buffers 0 $inst]
      }
    }
    foreach inst $buffers {
      set original [[$inst getMaster] getName]
      set best $original
      set best_setup $setup
      foreach cell $::env(REPAIR_SETUP_CELLS) {
        replace_cell [$inst getName] $cell
        set trial [expr {$check_setup($name) + [get_property $pin slack_max] - $setup_own($name)}]
        if {[info exists check_hold($name)]} {
          set hold [expr {$check_hold($name) + [get_property $pin slack_min] - $start_hold($name)}]
        } else {
          set hold [expr {$::env(REPAIR_CHECK_HOLD_NEAR) + [get_property $pin slack_min] - $setup_hold_own($name)}]
        }
        if {$hold >= $margin && $trial > $best_setup} {
          set best $cell
          set best_setup $trial
        }
        if {$hold >= $margin && $trial >= $floor} {
          break
        }
      }
      replace_cell [$inst getName] $best
      if {$best ne $original} {
        incr sized
        $inst setDoNotTouch 1
        lappend setup_held $inst
        puts "coupled repair: $name setup [format %.1f $setup] ps, [$inst getName] $original to $best, [format %.1f $best_setup] ps"
        set setup $best_setup
      }
      if {$setup >= $floor} {
        break
      }
    }
    if {$setup < $floor} {
      lappend short $name
    }
  }
  puts "coupled repair, $when: $sized buffers sized up for setup, [llength $short] endpoints left short: $short"
}
setup_finish "setup finishing"
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing -hold -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
slack_line "after hold repair"

# endpoints that timing with coupling reads short of the hold margin
# Their slack is taken from that check, and each change from this timer's own reading. An
# endpoint that the repair itself leaves short is added with this timer's reading. Each
# endpoint that the hold repair leaves short gets one buffer in front of it, the fastest of the
# candidates that meets the margin and keeps setup at the floor. A path from or to a port keeps
# the ports' own margin, since flat timing reads it against the level above rather than the
# budget.
set finished 0
set unfinished {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(REPAIR_HOLD_MARGIN) -group_path_count 1000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![info exists check_hold($name)]} {
    set hold_start($name) [get_full_name [get_property $path startpoint]]
    set start_hold($name) [get_property $pin slack_min]
    set start_setup($name) [get_property $pin slack_max]
    set check_hold($name) $start_hold($name)
    set check_setup($name) $start_setup($name)
  }
}
foreach name [array names check_hold] {
  set pin [get_pins -quiet $name]
  set port 0
  if {$pin eq ""} {
    set pin [get_ports $name]
    set port 1
  }
  set margin $::env(REPAIR_HOLD_MARGIN)
  if {$port || [get_ports -quiet $hold_start($name)] ne ""} {
    set margin $::env(REPAIR_PORT_HOLD_MARGIN)
  }
  set hold [expr {$check_hold($name) + [get_property $pin slack_min] - $start_hold($name)}]
  if {$hold >= $margin} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    lappend unfinished $name
    continue
  }
  set setup_start [expr {[info exists check_setup($name)] ? $check_setup($name) : $::env(REPAIR_CHECK_NEAR)}]
  set kept ""
  foreach cell $::env(REPAIR_FINISH_CELLS) {
    if {$port} {
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -buffer_name hold_finish \
        -net_name hold_finish_net]
    } else {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_finish -net_name hold_finish_net]
    }
    set hold [expr {$check_hold($name) + [get_property $pin slack_min] - $start_hold($name)}]
    set setup [expr {$setup_start + [get_property $pin slack_max] - $start_setup($name)}]
    if {$hold >= $margin && $setup >= $::env(REPAIR_FINISH_SETUP_FLOOR)} {
      set kept $cell
      break
    }
    remove_buffers [get_full_name $buffer]
  }
  if {$kept eq ""} {
    lappend unfinished $name
  } else {
    incr finished
    puts "coupled repair: $name finished with $kept, checked hold [format %.1f $hold] ps, setup [format %.1f $setup] ps"
  }
}
puts "coupled repair: $finished endpoints finished with a buffer, [llength $unfinished] left short: $unfinished"
slack_line "after the finishing buffers"

# slew and capacitance after the hold repair
# The hold repair sizes drivers down for delay, and took one across 163 um of a lane's scan
# output to a slew of 0.37 ns at the slow corner, over the 0.32 ns limit.
repair_design -slew_margin 5
slack_line "after the design repair"

# hold once more, with buffers only
# The design repair's larger drivers, and a finishing buffer that takes a load off a net
# shared with another endpoint, can leave hold short again; sizing down is kept out here
# so that no slew limit is broken afresh.
repair_timing -hold -skip_size_down -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
slack_line "after the second hold repair"
setup_finish "setup finishing after the hold repairs"
foreach inst $setup_held {
  $inst setDoNotTouch 0
}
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
