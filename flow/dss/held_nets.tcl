# lane clock spines and the reset synchronizers' asynchronous reset nets, once
# the rest is globally routed and repaired: each is routed alone on M5 and M6,
# then held as special wires with shields of the supply net beside it. The router
# draws no shields and moves routed wires of any kind, FIXED ones too, to make
# way, but routes around special wires and leaves special nets as they are.
# held_nets_restore.tcl makes them ordinary routed nets again after detailed
# routing, from the wiring kept here.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# held nets
set held {}
foreach net [$block getNets] {
  set driver [driver_inst $net]
  if {$driver ne "" && [string match spine_* [$driver getName]]} {
    lappend held $net
  }
}
set spine_count [llength $held]

# the reset pins' nets back to the reset ports, through buffers and inverters
foreach inst [$block getInsts] {
  if {![regexp {^u_(core|ring)_reset_sync\.} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "RESETN" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      if {$net ni $held} {
        lappend held $net
      }
      set driver [driver_inst $net]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
if {$spine_count == 0 || [llength $held] == $spine_count} {
  utl::error FLW 960 "held nets: $spine_count spine nets and [expr {[llength $held] - $spine_count}] reset nets"
}
puts "held nets: $spine_count spine nets, [expr {[llength $held] - $spine_count}] reset nets"

# A held net from a buffer of the reset path whose loads all lie within
# HELD_MIN_RUN of it, such as a hold buffer beside a synchronizer, has more of
# its capacitance in the via stacks at its ends, among unshielded neighbours,
# than in its run. The buffer moves that far towards its own driver, so that
# the shielded run sets the net's share; the net before it is held too.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set min_run [expr {round($::env(HELD_MIN_RUN) * [$block getDbUnitsPerMicron])}]
set async_min_run [expr {round($::env(HELD_ASYNC_MIN_RUN) * [$block getDbUnitsPerMicron])}]
proc held_reach {net driver} {
  lassign [pin_xy [$driver findITerm Y]] x0 y0
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] x1 y1
      set reach [expr {max($reach, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
  }
  return $reach
}
# A net into the synchronizers' reset pins is judged at a lower share, and its
# pin stacks alone gave 2 fF of coupling, so it needs the longer run
# HELD_ASYNC_MIN_RUN; its buffer may be a reset port's input buffer, which then
# moves towards the port's pin.
proc async_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESETN SETN}} {
      return 1
    }
  }
  return 0
}
proc source_xy {input_net} {
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  foreach bterm [$input_net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
# The short held nets' buffers: each is put beyond its loads by the run,
# first on the side of its own driver and, where the legalizer cannot keep it
# there (an SRAM beside a synchronizer), on the other sides in turn.
set short {}
foreach net $held {
  set driver [driver_inst $net]
  if {$driver eq "" || [string match spine_* [$driver getName]] ||
      ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  set source [source_xy $input_net]
  set run [expr {[async_loads $net] ? $async_min_run : $min_run}]
  if {[held_reach $net $driver] >= $run || $source eq ""} {
    continue
  }
  lappend short [list $net $driver $source $run]
}
set moved_short 0
foreach entry $short {
  lassign $entry net driver source run
  lassign $source xs ys
  set count 0
  set x_sum 0
  set y_sum 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    }
  }
  set xl [expr {$x_sum / $count}]
  set yl [expr {$y_sum / $count}]
  set sides {}
  # a fifth more than the run, for the pins' places inside the cells
  set target [expr {round(1.2 * $run)}]
  foreach way {{-1 0} {1 0} {0 -1} {0 1}} {
    set x [expr {$xl + [lindex $way 0] * $target}]
    set y [expr {$yl + [lindex $way 1] * $target}]
    lappend sides [list [expr {abs($xs - $x) + abs($ys - $y)}] $x $y]
  }
  lassign [$driver getLocation] x_old y_old
  set placed 0
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side distance x y
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    detailed_placement
    if {[held_reach $net $driver] >= $run} {
      set placed 1
      break
    }
    $driver setLocation $x_old $y_old
    detailed_placement
  }
  if {!$placed} {
    utl::error FLW 969 "held nets: [$net getName] from [$driver getName] could not be given a run of [expr {$run / $dbu}] um"
  }
  incr moved_short
}
check_placement
foreach net $held {
  set driver [driver_inst $net]
  if {$driver ne "" && ![string match spine_* [$driver getName]] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    puts "held nets: [$net getName] from [$driver getName] reaches [format %.1f [expr {double([held_reach $net $driver]) / [$block getDbUnitsPerMicron]}]] um"
  }
}
puts "held nets: $moved_short buffers moved to give their held nets a run of $::env(HELD_MIN_RUN) um, $::env(HELD_ASYNC_MIN_RUN) um into reset pins"

# the held nets' cells keep their size and place, since the wires end on their pins
foreach net $held {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      set_dont_touch [get_cells [$inst getName]]
      $inst setPlacementStatus FIRM
    }
  }
}

# every signal net is special while the held nets are routed, one at a time,
# so that the router leaves the others open and routes each held net around
# those held before it and their shields
set specials {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  $net setSpecial
  lappend specials $net
}
set signal_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set_routing_layers -signal $::env(HELD_LAYERS) -clock $::env(HELD_LAYERS)

# the router's own settings for these routes (ROUTER_HOOKS)
if {![info exists ::env(ROUTER_HOOKS)]} {
  utl::error FLW 964 "ROUTER_HOOKS names no file of router settings"
}
source $::env(ROUTER_HOOKS)
router_hook held_routes_begin

# each held net's wiring is kept in a property as the path that built it
# (flow/wire_path.tcl), and its shapes become special wires
source $::env(FLOW_DIR)/wire_path.tcl

# shapes by kind: 0 of a block, a pin or an obstruction, 1 of the shield net,
# 2 of a held net, 3 of the other supply net, 4 a track kept free beside a run
proc shape_kind {net shield_net} {
  if {$net == $shield_net} {
    return 1
  }
  return [expr {[$net getSigType] in {POWER GROUND} ? 3 : 2}]
}

proc layer_boxes {block layer_name shield_net} {
  set boxes {}
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [shape_kind $net $shield_net]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [shape_kind $net $shield_net]]
          lappend boxes $box
          if {$net == $shield_net} {
            lappend straps $box
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set found 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer_name} {
        set found 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq $layer_name} {
            set found 1
          }
        }
      }
    }
    if {$found} {
      set bbox [$inst getBBox]
      lappend boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] 0]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  return [list $boxes $straps]
}

# the free stretches of [low, high] along a run, with the given boxes cut out
proc free_stretches {low high cuts} {
  set stretches [list [list $low $high]]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    set next {}
    foreach stretch $stretches {
      lassign $stretch from to
      if {$cut_high <= $from || $cut_low >= $to} {
        lappend next $stretch
        continue
      }
      if {$cut_low > $from} {
        lappend next [list $from $cut_low]
      }
      if {$cut_high < $to} {
        lappend next [list $cut_high $to]
      }
    }
    set stretches $next
  }
  return $stretches
}

# the shapes that a shield keeps clear of, by layer, and the shield net's
# straps that its vias land on
set shield_net [$block findNet $::env(SHIELD_NET)]
set shield_layers {M5 M6}
set shield_via [$tech findVia VIA56]
set minimum_run [expr {round($::env(SHIELD_MIN_LENGTH) * $dbu)}]
# how far the via's pad on the strap reaches across the shield's run
foreach box [$shield_via getBoxes] {
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name eq "M5"} {
    dict set pad_reach M5 [expr {max(abs([$box yMin]), abs([$box yMax]))}]
  } elseif {$layer_name eq "M6"} {
    dict set pad_reach M6 [expr {max(abs([$box xMin]), abs([$box xMax]))}]
  }
}
foreach layer_name $shield_layers {
  lassign [layer_boxes $block $layer_name $shield_net] boxes straps
  dict set layer_obstacles $layer_name $boxes
  dict set strap_boxes $layer_name $straps
  dict set supply_boxes $layer_name {}
}
foreach net [list $shield_net [$block findNet VDD]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $shield_layers} {
        dict lappend supply_boxes [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set shield_swire [odb::dbSWire_create $shield_net ROUTED]

# a held run's place across and along its layer
proc run_geometry {block layer box} {
  lassign $box x_low y_low x_high y_high
  set track_grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list 1 $x_low $x_high $y_low $y_high [$track_grid getGridY]]
  }
  return [list 0 $y_low $y_high $x_low $x_high [$track_grid getGridX]]
}

proc across_and_along {horizontal box} {
  lassign $box x_low y_low x_high y_high
  if {$horizontal} {
    return [list $y_low $y_high $x_low $x_high]
  }
  return [list $x_low $x_high $y_low $y_high]
}

# the grid's straps stop at the lanes' halo, so runs along the lanes' north
# edge are kept above it, where a shield finds straps to join; the lanes' pins
# are reached on M5 through this band
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set lane_band [odb::dbObstruction_create $block [$tech findLayer M6] [$core xMin] $lane_top \
  [$core xMax] [expr {$lane_top + round($::env(HELD_LANE_CLEARANCE) * $dbu)}]]

# the shield net's straps also stop short of the core's north and south edges,
# so runs keep HELD_EDGE_CLEARANCE inside them, where a shield on the outer
# side still finds straps to join
set die [$block getDieArea]
set edge_clearance [expr {round($::env(HELD_EDGE_CLEARANCE) * $dbu)}]
set edge_bands [list \
  [odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [expr {[$core yMax] - $edge_clearance}] \
    [$die xMax] [$die yMax]] \
  [odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [$die yMin] \
    [$die xMax] [expr {[$core yMin] + $edge_clearance}]]]

# shield vias stand apart by more than the cut spacing, also where two shields
# run on neighbouring tracks
set via_points {}
set via_clearance [expr {round(0.1 * $dbu)}]
set runs {}
set pieces 0
set vias 0
set violations 0
foreach net $held {
  $net clearSpecial
  global_route -allow_congestion
  set report $::env(REPORTS_DIR)/5_held_route_drc.rpt
  detailed_route -output_drc $report -verbose 0
  set channel [open $report]
  set count [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
  if {$count > 0} {
    file rename -force $report $::env(REPORTS_DIR)/5_held_route_drc_[$net getName].rpt
    puts "held nets: [$net getName] routed with $count violations"
    incr violations $count
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 963 "held nets: [$net getName] has no wire after its route"
  }

  # the path goes into a property, the shapes into special wires
  odb::dbStringProperty_create $net held_route [wire_path $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set net_runs {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set sbox [odb::dbSBox_create $swire [$shape getVia] $x $y NONE]
      } else {
        set sbox [odb::dbSBox_create $swire $via $x $y NONE]
      }
      foreach box [$sbox getViaBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in $shield_layers} {
          dict lappend layer_obstacles $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2]
        }
      }
    } else {
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      if {[$layer getName] in $shield_layers} {
        dict lappend layer_obstacles [$layer getName] [concat $box 2]
        lappend net_runs [list [$layer getName] $box]
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set blockages {}

  # shields: a wire of the shield net on each side of every run on M5 and M6,
  # on the second track out, and a routing obstruction on the track between,
  # so that no other wire fits there. On the next track the shields added 30 ps
  # to the spines' delay to the lane pins, which the lanes' constraints take
  # at 190 ps; a run takes five tracks. A shield keeps twice the least spacing
  # from other nets' shapes, for the end-of-line and corner rules, two spacings
  # more at its ends, the least spacing from free tracks, and overlaps wires of
  # its own net on its track. Vias join it to the straps of its net that it
  # crosses on the other layer
  foreach run $net_runs {
    lassign $run layer_name box
    set layer [$tech findLayer $layer_name]
    lassign [run_geometry $block $layer $box] horizontal run_low run_high across_low across_high grid
    set width [$layer getWidth]
    if {$run_high - $run_low < $minimum_run || $across_high - $across_low > 2 * $width} {
      continue
    }
    set spacing [$layer getSpacing]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set centre [expr {($across_low + $across_high) / 2}]
    set offset [expr {($across_high - $across_low) / 2 + 2 * $spacing + $width / 2}]
    set offset [expr {int(ceil(double($offset) / $pitch)) * $pitch}]
    set other_layer [expr {$layer_name eq "M5" ? "M6" : "M5"}]
    lappend runs [list [$net getName] $layer_name $box $offset]
    foreach side {-1 1} {
      set shield_centre [expr {$centre + $side * $offset}]
      set band_low [expr {$shield_centre - $width / 2}]
      set band_high [expr {$shield_centre + $width / 2}]
      set cuts {}
      foreach obstacle [dict get $layer_obstacles $layer_name] {
        lassign [across_and_along $horizontal $obstacle] o_across_low o_across_high o_run_low o_run_high
        set kind [lindex $obstacle 4]
        if {$kind == 1 && $o_across_high > $band_low && $o_across_low < $band_high} {
          continue
        }
        # a wide strap wants the spacing table's wider figure
        set keep [expr {$kind in {1 4} ? $spacing : max(2 * $spacing,
          [$layer getSpacing [expr {$o_across_high - $o_across_low}] [expr {$o_run_high - $o_run_low}]])}]
        if {$o_across_high + $keep > $band_low && $o_across_low - $keep < $band_high} {
          lappend cuts [list [expr {$o_run_low - $keep - 2 * $spacing}] [expr {$o_run_high + $keep + 2 * $spacing}]]
        }
      }
      foreach stretch [free_stretches $run_low $run_high $cuts] {
        lassign $stretch from to
        # A shield of an earlier run on this track may end just short of this one, which
        # the shields' own overlap rule lets through; the two ends then break the
        # end-of-line rules, so this piece keeps four spacings from it.
        foreach obstacle [dict get $layer_obstacles $layer_name] {
          lassign [across_and_along $horizontal $obstacle] o_across_low o_across_high o_run_low o_run_high
          if {[lindex $obstacle 4] != 1 || $o_across_high <= $band_low || $o_across_low >= $band_high} {
            continue
          }
          if {$o_run_high < $from && $from - $o_run_high < 4 * $spacing} {
            set from [expr {$o_run_high + 4 * $spacing}]
          }
          if {$o_run_low > $to && $o_run_low - $to < 4 * $spacing} {
            set to [expr {$o_run_low - 4 * $spacing}]
          }
        }
        if {$to - $from < $minimum_run} {
          continue
        }
        # a run two tracks from an earlier one shares the shield between them,
        # whose vias already stand where this shield's would; the track next to
        # this run must still be kept free
        set crossings {}
        set shared {}
        foreach strap [dict get $strap_boxes $other_layer] {
          lassign [across_and_along $horizontal $strap] span_low span_high place_low place_high
          if {$span_low > $shield_centre - [dict get $pad_reach $other_layer] ||
              $span_high < $shield_centre + [dict get $pad_reach $other_layer]} {
            continue
          }
          set at [expr {($place_low + $place_high) / 2}]
          if {$at - 4 * $spacing < $from || $at + 4 * $spacing > $to} {
            continue
          }
          if {$horizontal} {
            set point [list $at $shield_centre]
          } else {
            set point [list $shield_centre $at]
          }
          set crowded 0
          foreach placed $via_points {
            if {$placed eq $point} {
              set crowded 2
              break
            }
            if {abs([lindex $placed 0] - [lindex $point 0]) < $via_clearance &&
                abs([lindex $placed 1] - [lindex $point 1]) < $via_clearance} {
              set crowded 1
            }
          }
          if {$crowded == 0} {
            lappend crossings $at
          } elseif {$crowded == 2} {
            lappend shared $at
          }
        }
        if {[llength $crossings] == 0 && [llength $shared] == 0} {
          continue
        }
        if {$horizontal} {
          set shield_box [list $from $band_low $to $band_high]
        } else {
          set shield_box [list $band_low $from $band_high $to]
        }
        odb::dbSBox_create $shield_swire $layer {*}$shield_box STRIPE
        dict lappend layer_obstacles $layer_name [concat $shield_box 1]
        set track [expr {$shield_centre - $side * $pitch}]
        if {$horizontal} {
          set gap_box [list $from [expr {$track - $width / 2}] $to [expr {$track + $width / 2}]]
        } else {
          set gap_box [list [expr {$track - $width / 2}] $from [expr {$track + $width / 2}] $to]
        }
        odb::dbObstruction_create $block $layer {*}$gap_box
        lappend blockages [concat $layer_name $gap_box]
        dict lappend layer_obstacles $layer_name [concat $gap_box 4]
        dict lappend supply_boxes $layer_name $shield_box
        incr pieces
        foreach at $crossings {
          if {$horizontal} {
            lappend via_points [list $at $shield_centre]
          } else {
            lappend via_points [list $shield_centre $at]
          }
          if {$horizontal} {
            odb::dbSBox_create $shield_swire $shield_via $at $shield_centre STRIPE
          } else {
            odb::dbSBox_create $shield_swire $shield_via $shield_centre $at STRIPE
          }
          incr vias
        }
      }
    }
  }
  odb::dbStringProperty_create $net held_blockages $blockages
}

foreach net $specials {
  if {$net ni $held} {
    $net clearSpecial
  }
}
odb::dbObstruction_destroy $lane_band
foreach band $edge_bands {
  odb::dbObstruction_destroy $band
}
router_hook held_routes_end
$block setMinRoutingLayer [lindex $signal_layers 0]
$block setMaxRoutingLayer [lindex $signal_layers 1]
$block setMinLayerForClock [lindex $clock_layers 0]
$block setMaxLayerForClock [lindex $clock_layers 1]
if {$violations > 0} {
  utl::error FLW 961 "held nets: $violations router violations in their own routes"
}

# guides for every other net again, around the held wires and their shields
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_held.rpt

# shielded length of each net's runs on either side: along the run, where a
# supply wire (a shield or a strap) lies so close that no other wire fits
# between, even beside a wide strap
set lengths [dict create]
set run_rows {}
foreach run $runs {
  lassign $run name layer_name box offset
  set layer [$tech findLayer $layer_name]
  lassign [run_geometry $block $layer $box] horizontal run_low run_high across_low across_high
  dict incr lengths "$name run" [expr {$run_high - $run_low}]
  set reach [expr {$offset + 2 * [$layer getSpacing]}]
  foreach side {-1 1} window [list [list [expr {$across_low - $reach}] $across_low] \
      [list $across_high [expr {$across_high + $reach}]]] {
    lassign $window window_low window_high
    set covers {}
    foreach supply [dict get $supply_boxes $layer_name] {
      lassign [across_and_along $horizontal $supply] s_across_low s_across_high s_run_low s_run_high
      if {$s_across_high > $window_low && $s_across_low < $window_high} {
        lappend covers [list $s_run_low $s_run_high]
      }
    }
    set open 0
    foreach stretch [free_stretches $run_low $run_high $covers] {
      incr open [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
    }
    dict incr lengths "$name $side" [expr {$run_high - $run_low - $open}]
    lappend run_rows [format "%-24s %s %9.3f %9.3f %9.3f %2d %8.1f" $name $layer_name \
      [expr {double($across_low + $across_high) / 2 / $dbu}] [expr {double($run_low) / $dbu}] \
      [expr {double($run_high) / $dbu}] $side [expr {double($run_high - $run_low - $open) / $dbu}]]
  }
}
set channel [open $::env(REPORTS_DIR)/held_nets.txt w]
puts $channel [format "%-24s %8s %10s %10s" net run_um side_a_um side_b_um]
foreach net $held {
  set name [$net getName]
  set figures [lmap key [list "$name run" "$name -1" "$name 1"] {
    expr {[dict exists $lengths $key] ? double([dict get $lengths $key]) / $dbu : 0.0}
  }]
  puts $channel [format "%-24s %8.1f %10.1f %10.1f" $name {*}$figures]
}
puts $channel "\nruns: net, layer, place across, from, to (um), side, shielded length (um)"
puts $channel [join $run_rows \n]
close $channel
puts "held nets: [llength $runs] runs shielded by $pieces wires of $::env(SHIELD_NET) with $vias vias to its straps"
