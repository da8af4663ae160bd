# block pins: tile and density ports north with the core clock between the tile
# halves, slot streams south under their lanes, the rest on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc bus_bits {block name} {
  set bits {}
  foreach port [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$port getName] -> index]} {
      lappend bits [list $index [$port getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spread pins evenly along x (north and south, on M5) or y (west, on M4), in microns
proc spread_pins {pins edge from to height} {
  set count [llength $pins]
  set step [expr {($to - $from) / max(1, $count)}]
  set position 0
  foreach pin $pins {
    set along [expr {$from + ($position + 0.5) * $step}]
    switch $edge {
      north {place_pin -pin_name $pin -layer M5 -location [list $along $height] -force_to_die_boundary}
      south {place_pin -pin_name $pin -layer M5 -location [list $along 0] -force_to_die_boundary}
      west {place_pin -pin_name $pin -layer M4 -location [list 0 $along] -force_to_die_boundary}
    }
    incr position
  }
}

# north: tile port either side of clk_core, density port east of it
set tile_data [bus_bits $block tile_data]
set centre [expr {$width / 2}]
spread_pins [list tile_valid tile_sof tile_ready {*}[lrange $tile_data 0 127]] north \
  [expr {0.30 * $width}] [expr {$centre - 1}] $height
spread_pins clk_core north [expr {$centre - 1}] [expr {$centre + 1}] $height
spread_pins [lrange $tile_data 128 end] north [expr {$centre + 1}] [expr {0.70 * $width}] $height
spread_pins [list dens_valid dens_sof dens_sol dens_ready {*}[bus_bits $block dens_data]] north \
  [expr {0.72 * $width}] [expr {0.82 * $width}] $height

# south: each lane's slot word under that lane, as the lane's own pins lie
set lane_width [expr {[[[ord::get_db] findMaster dss_lane] getWidth] / double($dbu)}]
set slot_data [bus_bits $block slot_data]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_left [expr {$::env(LANE_X) + $lane * $::env(LANE_PITCH)}]
  set pins [list slot_valid\[$lane\] slot_start\[$lane\] {*}[lrange $slot_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]]
  spread_pins $pins south [expr {$lane_left + 0.15 * $lane_width}] [expr {$lane_left + 0.85 * $lane_width}] 0
}

# west, from the top: strobe, resets, ring, scan
set west [list shot_strobe shot_ready rst_core_n rst_ring_n clk_ring ring_in_valid {*}[bus_bits $block ring_in_data] \
  ring_out_valid {*}[bus_bits $block ring_out_data]]
spread_pins $west west [expr {0.70 * $height}] [expr {0.95 * $height}] 0
# scan: the lanes' chains lowest, nearest the lane row, the far lanes' first,
# since their functional paths cross the whole die to this edge
set scan_in [bus_bits $block scan_in]
set scan_out [bus_bits $block scan_out]
set west {}
foreach lane {3 2 1 0} {
  lappend west {*}[lrange $scan_out [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    {*}[lrange $scan_in [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}
lappend west {*}[lrange $scan_out 32 end] {*}[lrange $scan_in 32 end] scan_mode scan_en
spread_pins $west west [expr {0.40 * $height}] [expr {0.68 * $height}] 0
