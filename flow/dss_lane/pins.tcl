# lane pins: the feed from the top enters on the north edge, the slot stream
# leaves on the south edge under the sequencer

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

# spread pins evenly over a stretch of one edge, given as shares of its width
proc spread_pins {pins width y from to} {
  set count [llength $pins]
  set start [expr {$from * $width}]
  set step [expr {($to - $from) * $width / max(1, $count)}]
  set position 0
  foreach pin $pins {
    set x [expr {$start + ($position + 0.5) * $step}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    incr position
  }
}

# north: test and control at the west end, coverage either side of the clocks
set north [list scan_mode scan_en {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out] rst_n]
spread_pins $north $width $height 0.03 0.14
set north [list cov_valid cov_first cov_pass cov_skip cov_hold {*}[lrange [bus_bits $block cov_data] 0 63]]
spread_pins $north $width $height 0.14 0.48
spread_pins {clk_half clk_core} $width $height 0.49 0.51
spread_pins [lrange [bus_bits $block cov_data] 64 end] $width $height 0.52 0.82
set north [list fac_valid {*}[bus_bits $block fac_index] {*}[bus_bits $block fac_data]]
spread_pins $north $width $height 0.82 0.92
spread_pins {cfg_mirror cfg_blank shot_strobe shot_ready stat_underrun} $width $height 0.92 0.97

# south: the slot word in bit order under the output register
spread_pins [list slot_valid slot_start {*}[bus_bits $block slot_data]] $width 0 0.15 0.85
