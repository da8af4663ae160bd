source [file join [file dirname [info script]] check_floorplan_scan.tcl]

set misses 0
proc judge {ok item words} {
  global misses
  if {$ok} {
    puts "ok    $item: $words"
  } else {
    incr misses
    puts "MISS  $item: $words"
  }
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box {object} {
  if {[catch {$object xMin}]} {
    set object [$object getBBox]
  }
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# the edge of the die that a pin touches
proc pin_side {bterm} {
  lassign [box $bterm] x0 y0 x1 y1
  lassign [box [$::block getDieArea]] die_x0 die_y0 die_x1 die_y1
  if {$y1 == $die_y1} {
    return north
  } elseif {$y0 == $die_y0} {
    return south
  } elseif {$x0 == $die_x0} {
    return west
  } elseif {$x1 == $die_x1} {
    return east
  }
  return inside
}

# the macro edge that holds its signal pins, as placed
proc macro_pin_side {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [llength [[$iterm getMTerm] getMPins]]} {
      lappend pins [box $iterm]
    }
  }
  if {![llength $pins]} {
    return none
  }
  set px0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set py0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set px1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set py1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set distances [list [expr {$px0 - $x0}] west [expr {$x1 - $px1}] east [expr {$py0 - $y0}] south [expr {$y1 - $py1}] north]
  return [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
}

# free distance in front of a macro's pin edge, up to the core edge or the next macro
proc room_in_front {inst side} {
  lassign [box $inst] x0 y0 x1 y1
  lassign [box [$::block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  switch $side {
    east {set room [expr {$core_x1 - $x1}]}
    west {set room [expr {$x0 - $core_x0}]}
    north {set room [expr {$core_y1 - $y1}]}
    south {set room [expr {$y0 - $core_y0}]}
    default {return 0}
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] ox0 oy0 ox1 oy1
    set across [expr {$side in {east west} ? ($oy0 < $y1 && $y0 < $oy1) : ($ox0 < $x1 && $x0 < $ox1)}]
    if {!$across} {
      continue
    }
    switch $side {
      east {if {$ox0 >= $x1} {set room [expr {min($room, $ox0 - $x1)}]}}
      west {if {$ox1 <= $x0} {set room [expr {min($room, $x0 - $ox1)}]}}
      north {if {$oy0 >= $y1} {set room [expr {min($room, $oy0 - $y1)}]}}
      south {if {$oy1 <= $y0} {set room [expr {min($room, $y0 - $oy1)}]}}
    }
  }
  return [um $room]
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# design
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL $::env(CHECK_LEVEL): the layout could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set def [file tail $::env(CHECK_DEF)]
puts "floorplan and scan targets of $level, from $::env(CHECK_DEF) and $::env(CHECK_CONFIG)"
if {$level ne $::env(CHECK_LEVEL)} {
  puts "FAIL $::env(CHECK_LEVEL): the DEF holds $level"
  exit 1
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# the specification's targets
if {$level eq "dss_lane"} {
  set top_layer M6
  set chain_count 8
} else {
  set top_layer M7
  set chain_count 36
}
set chain_limit 2500
set slvt_limit 32.0
set channel_limit 12.0

if {[catch {

  # routing layers
  set setting $::env(CHECK_MAX_ROUTING_LAYER)
  judge [expr {$setting eq $top_layer}] "routing layers" \
    "the flow's MAX_ROUTING_LAYER is $setting, the specification's top layer is $top_layer"
  set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend unplaced [$bterm getName]
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $limit_level} {
          lappend high "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  judge [expr {![llength $high]}] "pin layers" \
    [expr {[llength $high] ? "[llength $high] pins above $top_layer: [some $high]" : "no pin above $top_layer"}]
  judge [expr {![llength $unplaced]}] "pins placed" \
    [expr {[llength $unplaced] ? "[llength $unplaced] pins have no shape: [some $unplaced]" : "every signal pin has a shape"}]

  # keep-outs: each macro's box grown by its halo, else by the flow's row halo
  set keepouts {}
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
      lassign [box $halo] hx0 hy0 hx1 hy1
      lappend keepouts [list [$macro getName] [list [expr {$x0 - $hx0}] [expr {$y0 - $hy0}] [expr {$x1 + $hx1}] [expr {$y1 + $hy1}]]]
    } else {
      set halo_x [expr {round($::env(CHECK_HALO_X) * $dbu)}]
      set halo_y [expr {round($::env(CHECK_HALO_Y) * $dbu)}]
      lappend keepouts [list [$macro getName] [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [list "placement blockage" [box $blockage]]
    }
  }
  set intruders {}
  set cell_area 0.0
  set slvt 0
  set logic 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_box [box $inst]
    foreach keepout $keepouts {
      if {[overlaps $cell_box [lindex $keepout 1]]} {
        lappend intruders "[$inst getName] in [lindex $keepout 0]"
        break
      }
    }
    if {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {![is_physical $master]} {
      incr logic
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  judge [expr {![llength $intruders]}] "keep-outs" [expr {[llength $intruders] ? \
    "[llength $intruders] cells inside a macro halo or placement blockage: [some $intruders]" : \
    "no cell inside the halo of [llength $macros] macros or a placement blockage"}]

  # threshold voltage mix
  set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
  judge [expr {$logic > 0 && $share <= $slvt_limit}] "SLVT share" \
    [format "%.1f%% of %d cells (%d SLVT), limit %.0f%%" $share $logic $slvt $slvt_limit]

  source [file join [file dirname [info script]] check_floorplan_$level.tcl]

  # scan chains
  set chained [dict create]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend ports $index
    }
  }
  set ports [lsort -integer $ports]
  judge [expr {[llength $ports] == $chain_count}] "scan ports" \
    "[llength $ports] scan_in ports, the specification's count is $chain_count"
  set chains [dict create]
  foreach index $ports {
    set chain [trace_chain $block $index]
    dict set chains $index $chain
    foreach element [dict get $chain elements] {
      dict set chained [lindex $element 1] 1
    }
  }
  foreach index [chain_indices] {
    if {![dict exists $chains $index]} {
      judge 0 "chain $index" "scan_in\[$index\] is missing"
      continue
    }
    set chain [dict get $chains $index]
    set elements [dict get $chain elements]
    set error [dict get $chain error]
    if {$error eq "" && [llength [info commands check_chain_route]] && [check_chain_route $index $elements]} {
      continue
    }
    lassign [chain_facts $elements] flops unlocked
    set latches [llength [lsearch -all -index 0 $elements latch]]
    set last [last_flop $elements]
    set words "$flops flops, $latches lockup latches"
    if {$error ne ""} {
      judge 0 "chain $index" "$words so far, $error"
      continue
    }
    set problems {}
    if {$flops == 0 || $flops > $chain_limit} {
      lappend problems "the specification allows 1 to $chain_limit flops"
    }
    if {[llength $unlocked]} {
      lappend problems "it changes clock tree with no lockup latch from [some $unlocked]"
    }
    if {$last ne "NULL" && [string match *stage1* [$last getName]]} {
      lappend problems "it ends on a synchronizer's first stage"
    }
    set last_name [expr {$last eq "NULL" ? "none" : [$last getName]}]
    judge [expr {![llength $problems]}] "chain $index" \
      "$words from scan_in\[$index\] to scan_out\[$index\], last flop $last_name[join [linsert $problems 0 {}] {; }]"
    if {[llength [info commands check_chain_domain]]} {
      check_chain_domain $index $elements
    }
  }

  # every flop on a chain, but for the reset synchronizers' asynchronous ones and
  # the spare flops of the level's spare list
  set spares [dict create]
  set channel [open $::env(CHECK_SPARES)]
  if {[gets $channel] ne "instance\tkind\tmaster\tx\ty\tgroup"} {
    error "$::env(CHECK_SPARES) has no spare list header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$::env(CHECK_SPARES) holds a line that is no spare entry: $line"
    }
    if {[lindex $fields 1] eq "flop"} {
      dict set spares [lindex $fields 0] 1
    }
  }
  close $channel
  set loose {}
  set exempt 0
  set spare_count 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master] || [dict exists $chained $inst]} {
      continue
    }
    if {[dict exists $spares [$inst getName]]} {
      incr spare_count
      continue
    }
    if {$level ne "dss_lane" && [is_asynchronous $master]} {
      incr exempt
      continue
    }
    lappend loose [$inst getName]
  }
  set words [expr {[llength $loose] ? "[llength $loose] flops on no chain: [some $loose]" : "every flop is on a chain"}]
  if {$exempt} {
    append words ", but for $exempt with an asynchronous reset, which have no scan twin"
  }
  append words ", $spare_count spare flops of [file tail $::env(CHECK_SPARES)] exempted"
  judge [expr {![llength $loose]}] "flops chained" $words

} message]} {
  puts "FAIL $level: the check stopped: $message"
  exit 1
}

if {$misses} {
  puts "FAIL $level: $misses floorplan or scan targets missed"
  exit 1
}
puts "PASS $level: floorplan and scan targets met"
exit 0
