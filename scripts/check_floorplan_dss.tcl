proc chain_indices {} {
  set indices {}
  for {set index 0} {$index < 36} {incr index} {
    lappend indices $index
  }
  return $indices
}

# chains 8l to 8l+7 pass through lane l alone
proc check_chain_route {index elements} {
  if {$index >= 32} {
    return 0
  }
  set expected "u_lane[expr {$index / 8}]/scan_in\[[expr {$index % 8}]\]"
  set through [lmap element $elements {
    lassign $element kind object
    expr {$kind eq "block" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}
  }]
  judge [expr {$through eq [list $expected]}] "chain $index" \
    "from scan_in\[$index\] through [join $through {, }] to scan_out\[$index\], the specification's route is through $expected"
  return 1
}

# chains 32 to 34 hold the core-rooted flops of the top, and 35 the ring domain
proc check_chain_domain {index elements} {
  set wanted [expr {$index == 35 ? "clk_ring" : "clk_core"}]
  set others {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      set root [clock_source $inst 1]
      if {$root ne $wanted} {
        lappend others "[$inst getName] ($root)"
      }
    } elseif {$kind eq "block"} {
      lappend others "[[$inst getInst] getName]"
    }
  }
  judge [expr {![llength $others]}] "chain $index clock" [expr {[llength $others] ? \
    "[llength $others] elements not rooted at $wanted: [some $others]" : "every flop rooted at $wanted"}]
}

# outline
set width [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
set aspect [expr {$width / $height}]
judge [expr {abs($aspect / 2.0 - 1.0) <= 0.02}] "outline" \
  [format "%.3f x %.3f um, aspect %.4f, the specification's is 2:1 within 2%%" $width $height $aspect]

# lanes in a row on the south edge, u_lane0 at the west
set lanes {}
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    judge 0 "lanes" "u_lane$lane is missing"
  } else {
    lappend lanes $inst
  }
}
if {[llength $lanes] == 4} {
  set bottoms [lsort -unique [lmap lane $lanes {lindex [box $lane] 1}]]
  set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {lindex [box $lane] 3}]]
  set band [um [expr {[lindex $bottoms 0] - $die_y0}]]
  judge [expr {[llength $bottoms] == 1 && $band <= $channel_limit}] "lane row" \
    [format "%d row(s), %.3f um above the die's south edge" [llength $bottoms] $band]
  set gaps {}
  set ordered 1
  for {set lane 0} {$lane < 3} {incr lane} {
    set west [box [lindex $lanes $lane]]
    set east [box [lindex $lanes [expr {$lane + 1}]]]
    set gap [um [expr {[lindex $east 0] - [lindex $west 2]}]]
    lappend gaps [format %.3f $gap]
    if {$gap < 0} {
      set ordered 0
    }
  }
  judge $ordered "lane order" "u_lane0 to u_lane3 run west to east"
  judge [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit}] "lane channels" \
    "[join $gaps {, }] um between neighbouring lanes, limit $channel_limit um"

  # the strip begins where the top's own cells begin north of the lanes
  set strip_bottom $die_y1
  foreach inst $cells {
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 >= $lane_top && $y0 < $strip_bottom && ![is_physical [$inst getMaster]]} {
      foreach lane $lanes {
        lassign [box $lane] lane_x0 lane_y0 lane_x1 lane_y1
        if {$x0 < $lane_x1 && $lane_x0 < $x1} {
          set strip_bottom $y0
          break
        }
      }
    }
  }
  set lowest_ram $die_y1
  foreach macro $macros {
    if {$macro ni $lanes} {
      set lowest_ram [expr {min($lowest_ram, [lindex [box $macro] 1])}]
    }
  }
  judge [expr {[um [expr {$strip_bottom - $lane_top}]] <= $channel_limit}] "channel to the strip" [format \
    "the strip's cells begin %.3f um above the lanes (limit %.0f um), its lowest SRAM %.3f um above them" \
    [um [expr {$strip_bottom - $lane_top}]] $channel_limit [um [expr {$lowest_ram - $lane_top}]]]
}

# memories of the strip
proc macros_of {master_name} {
  lmap macro $::macros {expr {[[$macro getMaster] getName] eq $master_name ? $macro : [continue]}}
}
set tile_rams [macros_of fakeram_256x128]
set east_rams [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
judge [expr {[llength $tile_rams] == 4 && [llength $east_rams] == 10}] "strip SRAMs" \
  "[llength $tile_rams] tile SRAMs and [llength $east_rams] line buffer and factor SRAMs, the specification's are 4 and 10"
if {[llength $tile_rams]} {
  set tops [lsort -unique [lmap macro $tile_rams {lindex [box $macro] 3}]]
  set gap [um [expr {$core_y1 - [lindex $tops end]}]]
  judge [expr {[llength $tops] == 1 && $gap <= $::env(CHECK_HALO_Y)}] "tile SRAM row" \
    [format "%d row(s), %.3f um below the core's north edge, within the %s um halo" [llength $tops] $gap $::env(CHECK_HALO_Y)]
  set tile_east [tcl::mathfunc::max {*}[lmap macro $tile_rams {lindex [box $macro] 2}]]
  set west_of [lmap macro $east_rams {expr {[lindex [box $macro] 0] < $tile_east ? [$macro getName] : [continue]}}]
  judge [expr {![llength $west_of]}] "line buffers and factor SRAMs" [expr {[llength $west_of] ? \
    "[llength $west_of] not east of the tile SRAMs: [some $west_of]" : "all east of the tile SRAMs"}]
}
set room_limit [expr {2 * max($::env(CHECK_HALO_X), $::env(CHECK_HALO_Y))}]
set blind {}
foreach macro [concat $tile_rams $east_rams] {
  set side [macro_pin_side $macro]
  set room [room_in_front $macro $side]
  if {$room < $room_limit} {
    lappend blind [format "%s %s, pins %s with %.2f um of room" [$macro getName] [$macro getOrient] $side $room]
  }
}
judge [expr {![llength $blind]}] "SRAM orientation" [expr {[llength $blind] ? \
  "[llength $blind] SRAMs face their pins to less than $room_limit um: [some $blind]" : \
  "every strip SRAM faces its pins to at least $room_limit um of room"}]

# pin sides: tile and density ports and clk_core north, slot streams south under
# their lanes, strobe, ring, resets and scan west
set wrong {}
set counts [dict create]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(tile_|dens_|clk_core$)} $name]} {
    set wanted north
  } elseif {[regexp {^slot_} $name]} {
    set wanted south
  } elseif {[regexp {^(shot_|ring_|rst_|scan_|clk_ring$)} $name]} {
    set wanted west
  } else {
    lappend wrong "$name has no side in the specification"
    continue
  }
  set side [pin_side $bterm]
  lassign [box $bterm] x0 y0 x1 y1
  if {$side ne $wanted} {
    lappend wrong "$name on the $side edge"
    continue
  }
  dict incr counts $side
  if {$name eq "clk_core" && abs(($x0 + $x1) / 2.0 - $centre) > $channel_limit / 2 * $dbu} {
    lappend wrong [format "clk_core %.3f um from the centre" [um [expr {($x0 + $x1) / 2.0 - $centre}]]]
  }
  if {[regexp {^slot_(valid|start)\[(\d+)\]$} $name -> kind lane] || \
      ([regexp {^slot_data\[(\d+)\]$} $name -> bit] && [set lane [expr {$bit / 64}]] >= 0)} {
    set inst [$block findInst u_lane$lane]
    if {$inst ne "NULL"} {
      lassign [box $inst] lane_x0 lane_y0 lane_x1 lane_y1
      if {$x0 < $lane_x0 || $x1 > $lane_x1} {
        lappend wrong "$name outside the x range of u_lane$lane"
      }
    }
  }
}
judge [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? \
  "[llength $wrong] pins off their place: [some $wrong]" : \
  "[dict get $counts north] north with clk_core at the centre, [dict get $counts south] south under their lanes, [dict get $counts west] west"}]

# every third M7 track kept free by routing obstructions across the die, and by the grid's straps
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
set half_width [expr {[$m7 getWidth] / 2}]
lassign [expr {$vertical ? [list $die_y0 $die_y1] : [list $die_x0 $die_x1]}] along_start along_end
proc across_and_along {bbox} {
  lassign [box $bbox] x0 y0 x1 y1
  expr {$::vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}
}
set cover [dict create]
foreach obstruction [$block getObstructions] {
  set bbox [$obstruction getBBox]
  if {[$bbox getTechLayer] ne $m7} {
    continue
  }
  lassign [across_and_along $bbox] across0 across1 along0 along1
  set position [expr {max(0, [lsearch -integer -sorted -bisect $tracks [expr {$across0 + $half_width}]])}]
  for {} {$position < [llength $tracks]} {incr position} {
    set track [lindex $tracks $position]
    if {$track + $half_width > $across1} {
      break
    }
    if {$track - $half_width >= $across0} {
      dict lappend cover $position [list $along0 $along1]
    }
  }
}
set phases {0 0 0}
set partial 0
dict for {position intervals} $cover {
  set reach $along_start
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    if {$from <= $reach} {
      set reach [expr {max($reach, $to)}]
    }
  }
  if {$reach >= $along_end} {
    lset phases [expr {$position % 3}] [expr {[lindex $phases [expr {$position % 3}]] + 1}]
  } else {
    incr partial
  }
}
set total [llength $tracks]
set kept [tcl::mathfunc::max {*}$phases]
set phase [lsearch $phases $kept]
set needed [expr {($total - $phase + 2) / 3}]
set stray [expr {[tcl::mathop::+ {*}$phases] - $kept + $partial}]
judge [expr {$kept > 0 && $kept == $needed && $stray == 0}] "M7 reservation" \
  "$kept of $total M7 tracks blocked across the die, every third from track $phase needs $needed; $stray other tracks blocked in part or whole"

set crossing {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m7} {
        continue
      }
      lassign [across_and_along $wire] across0 across1
      set position [expr {max(0, [lsearch -integer -sorted -bisect $tracks [expr {$across0 - $half_width}]])}]
      for {} {$position < [llength $tracks]} {incr position} {
        set track [lindex $tracks $position]
        if {$track - $half_width >= $across1} {
          break
        }
        if {$position % 3 == $phase && $track + $half_width > $across0} {
          lappend crossing "[$net getName] on track $position"
          break
        }
      }
    }
  }
}
judge [expr {![llength $crossing]}] "M7 straps" [expr {[llength $crossing] ? \
  "[llength $crossing] supply straps lie on reserved tracks: [some $crossing]" : "no supply strap on a reserved track"}]
