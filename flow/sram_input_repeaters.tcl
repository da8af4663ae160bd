# repeaters at the SRAMs' inputs on nets that spread wide
# A net into an SRAM gathers coupling over all its branches, not only the leg to the SRAM. A
# repair buffer that feeds one SRAM's read address and the repeaters on to the others made a net
# of 69 um half perimeter at the top, 13 fF of coupling at a share of 0.53, and a lane's hold
# buffer far from a slot SRAM's data pin one of 54 um. A net whose pins lie more than
# SRAM_REPEATER_RUN apart in half perimeter gets one repeater at the centre of its SRAM input
# pins, which takes them over, so that the net into the SRAMs stays short. The repeaters are
# dont_touch, like the feed repeaters, whose name they share.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set run [expr {$::env(SRAM_REPEATER_RUN) * $dbu}]
set cell $::env(REPEATER_CELL)
if {[get_lib_cells $cell] eq ""} {
  utl::error FLW 967 "SRAM input repeaters: no repeater cell $cell"
}

proc sram_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]] || ![$iterm isInputSignal]} {
    return 0
  }
  set port [sta::Pin_liberty_port [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  expr {$port eq "NULL" || !([get_property $port is_clock] || [get_property $port is_register_clock])}
}

proc sram_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

set wide {}
set spread_out 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set srams {}
  set others 0
  set x_min {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$x_min eq ""} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    if {[sram_input $iterm]} {
      lappend srams $iterm
    } elseif {[$iterm isInputSignal]} {
      incr others
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$x_min eq ""} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {[llength $srams] == 0 || $x_min eq ""} {
    continue
  }
  if {($x_max - $x_min) + ($y_max - $y_min) <= $run} {
    continue
  }
  # constants need no repeater, and a repeater that feeds only SRAMs has done its work
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ([string match TIE* [[$driver getMaster] getName]] ||
      ([string match feed_repeater* [$driver getName]] && $others == 0))} {
    continue
  }
  # SRAM pins that lie wide apart themselves are left to the feed repeaters
  set spread [sram_spread $srams]
  if {$spread > $run} {
    incr spread_out
    continue
  }
  lappend wide [list $net $srams]
}

set added {}
foreach entry $wide {
  lassign $entry net srams
  set x_sum 0.0
  set y_sum 0.0
  set loads {}
  foreach iterm $srams {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set x [expr {$x_sum / [llength $srams] / $dbu}]
  set y [expr {$y_sum / [llength $srams] / $dbu}]
  lappend added [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name feed_repeater \
    -net_name feed_repeater_net -location [list $x $y]]
}
foreach repeater $added {
  set_dont_touch $repeater
}
puts "SRAM input repeaters: [llength $added] nets into the SRAMs wider than $::env(SRAM_REPEATER_RUN) um, $spread_out left whose SRAM pins lie farther apart"
