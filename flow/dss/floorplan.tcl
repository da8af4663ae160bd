# macros of the top: lanes along the south edge, the tile buffer against the
# north edge at the centre, line buffers and factor store east of it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set channel 12.0

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$master getDb] getDbuPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# on the site grid across, moved east where an M5 strap would crowd the pins,
# so that no channel shrinks; on the M4 pitch upwards so that left-edge pins
# meet their tracks
source $::env(FLOW_DIR)/strap_clearance.tcl
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set steps {}
for {set step 0} {$step <= 100} {incr step} {
  lappend steps $step
}

proc put_macro {inst x y orientation} {
  lassign [macro_size $inst] width
  set x [strap_clear_x $x $width $orientation $::steps $::core_left $::core_left $::core_right]
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [list $x $y]
}

# lanes, u_lane0 at the west end
foreach lane {0 1 2 3} {
  set inst [$block findInst u_lane$lane]
  if {$inst == "NULL"} {
    utl::error FLW 920 "lane u_lane$lane is missing"
  }
  place_macro -macro_name u_lane$lane \
    -location [list [expr {$::env(LANE_X) + $lane * $::env(LANE_PITCH)}] $::env(LANE_Y)] -orientation R0 -exact
}

# soft blockages over the channels between lanes, which carry no logic of their own
lassign [macro_size [$block findInst u_lane0]] lane_width lane_height
for {set lane 0} {$lane < 3} {incr lane} {
  set left [expr {$::env(LANE_X) + $lane * $::env(LANE_PITCH) + $lane_width}]
  create_blockage -soft -region [list $left $::env(LANE_Y) [expr {$left + $::env(LANE_PITCH) - $lane_width}] \
    [expr {$::env(LANE_Y) + $lane_height}]]
}

# tile buffer: two mirrored pairs, pins facing inwards; the back-to-back
# channel between the pairs lies under clk_core and holds the clock root.
# The two SRAMs that take the same write word face one channel, so that each
# write word runs to one channel only; paired the other way, both words ran
# to both channels and overflowed M6 over the inner SRAMs.
proc write_word_pairs {rams} {
  set words [dict create]
  foreach inst $rams {
    set net [[$inst findITerm {wd_in[0]}] getNet]
    if {$net == "NULL"} {
      utl::error FLW 921 "[$inst getName] has no write data on wd_in\[0\]"
    }
    dict lappend words [$net getName] $inst
  }
  if {[dict size $words] != 2} {
    utl::error FLW 922 "tile SRAMs take [dict size $words] write words, not two"
  }
  return [concat {*}[dict values $words]]
}
set tile_rams [write_word_pairs [macros_of $block fakeram_256x128]]
puts "tile buffer: [lmap inst $tile_rams {$inst getName}] from west to east"
lassign [macro_size [lindex $tile_rams 0]] ram_width ram_height
set group_width [expr {4 * $ram_width + 3 * $channel}]
set x [expr {$die_width / 2 - $group_width / 2}]
set y [expr {$core_top - $ram_height}]
set tile_x {}
foreach inst $tile_rams orientation {MY R0 MY R0} {
  lassign [put_macro $inst $x $y $orientation] placed_x placed_y
  lappend tile_x $placed_x
  set x [expr {$placed_x + $ram_width + $channel}]
}
set tile_bottom $placed_y
set tile_right [expr {$x - $channel}]

set clock_left [expr {[lindex $tile_x 1] + $ram_width}]
set clock_right [lindex $tile_x 2]
set clock_box [list $clock_left [expr {$core_top - 16}] $clock_right $core_top]
create_blockage -soft -region [list $clock_left $tile_bottom $clock_right [lindex $clock_box 1]]

# clock divider and reset pipeline in a region right under the clk_core pin
set region [odb::dbRegion_create $block clock_root]
odb::dbBox_create $region {*}[lmap value $clock_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region clock_root]
foreach inst [$block getInsts] {
  if {[string match u_clock_divider.* [$inst getName]]} {
    $group addInst $inst
  }
}

# line buffers in two rows of four, then the factor store, all facing in pairs
set line_rams [macros_of $block fakeregfile_128x64]
lassign [macro_size [lindex $line_rams 0]] line_width line_height
foreach row {0 1} {
  set x [expr {$tile_right + $channel}]
  set y [expr {$core_top - $line_height - $row * ($line_height + $channel)}]
  foreach inst [lrange $line_rams [expr {4 * $row}] [expr {4 * $row + 3}]] orientation {MY R0 MY R0} {
    lassign [put_macro $inst $x $y $orientation] placed_x placed_y
    set x [expr {$placed_x + $line_width + $channel}]
  }
}
set factor_rams [macros_of $block fakeregfile_64x64]
lassign [macro_size [lindex $factor_rams 0]] factor_width factor_height
set y [expr {$core_top - $factor_height}]
foreach inst $factor_rams orientation {MY R0} {
  lassign [put_macro $inst $x $y $orientation] placed_x placed_y
  set x [expr {$placed_x + $factor_width + $channel}]
}

# every third M7 track stays empty for the chip's rasterizer buses overhead
set m7 [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $m7]
lassign [$track_grid getGridX] first second
set pitch [expr {$second - $first}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set track $first} {$track < [$die xMax]} {incr track [expr {3 * $pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {$track - $half_width}] [$die yMin] \
    [expr {$track + $half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved for the chip"
