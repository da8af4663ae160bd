# slot SRAMs in a row along the south edge, above a band for the shot sequencer
# and output register; the outer two sit flush with the core edge, and every
# macro turns its pin edge towards the middle, where the read mux sits

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
  utl::error FLW 910 "expected four slot SRAMs, found [llength $macros]"
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set gap [expr {($core_right - $core_left - 4 * $macro_width) / 4.0}]

# 40 rows of sequencer band; a multiple of the 48 nm M4 pitch keeps the SRAM pins on track
set band 10.8
set y [expr {round(($core_bottom + $band) / 0.048) * 0.048}]

set places [list \
  [list $core_left MY] \
  [list [expr {$core_left + $macro_width + $gap}] MY] \
  [list [expr {$core_right - 2 * $macro_width - $gap}] R0] \
  [list [expr {$core_right - $macro_width}] R0]]

source $::env(FLOW_DIR)/strap_clearance.tcl

# sites to move by, nearest first, up to one strap pitch either way
set steps {0}
for {set step 1} {$step <= 100} {incr step} {
  lappend steps -$step $step
}

foreach inst $macros place $places {
  lassign $place x orientation
  set x [strap_clear_x $x $macro_width $orientation $steps $core_left $core_left $core_right]
  puts "slot sram [$inst getName] at x = $x"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
