# Macro pins on M4 need free M5 over and in front of their edge: with a strap
# pair 1.1 um in front of one slot SRAM's pins, or right over them, the router
# left 200 to 600 spacing faults on the pin wires. The grid centres each VSS
# and VDD pair on its offset, so a pair spans 0.06 um before it to 0.252 um
# after; a little more is kept on both sides.
proc strap_in_band {from to origin} {
  set pitch $::env(STRAP_PITCH)
  set first [expr {$origin + $::env(STRAP_OFFSET) - 0.1}]
  set width 0.45
  set k [expr {int(floor(($from - $first - $width) / $pitch))}]
  for {} {$first + $k * $pitch < $to} {incr k} {
    set left [expr {$first + $k * $pitch}]
    if {$left + $width > $from} {
      return 1
    }
  }
  return 0
}

# whether an M5 track crosses the span of a pin; the SRAMs' pins are 24 nm
# squares at 48 nm pitch, and where each sits under a track the router reaches
# them by vias, which collide: one line buffer so placed kept 700 faults
proc track_in_pin {from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [lindex [$block findTrackGrid [[ord::get_db_tech] findLayer M5]] 0]
  lassign [$grid getGridX] first second
  set origin [expr {$first / double($dbu)}]
  set pitch [expr {($second - $first) / double($dbu)}]
  set k [expr {ceil(($from - $origin) / $pitch - 1e-6)}]
  return [expr {$origin + $k * $pitch <= $to + 1e-6}]
}

# nearest place on the site grid, by the given steps of one site, where no strap
# pair stands within 1 um behind the pin edge or 2.5 um in front of it and no
# track crosses the pins; pins are on the left edge, or on the right one when
# the macro is mirrored (MY); the grid starts at the core's left edge (origin),
# and low and high bound the macro
proc strap_clear_x {x width orientation steps origin low high} {
  foreach step $steps {
    set candidate [expr {(round($x / 0.054) + $step) * 0.054}]
    if {$candidate < $low - 0.001 || $candidate + $width > $high + 0.001} {
      continue
    }
    if {$orientation == "MY"} {
      set edge [expr {$candidate + $width}]
      set band [list [expr {$edge - 1.0}] [expr {$edge + 2.5}]]
      set pin [list [expr {$edge - 0.024}] $edge]
    } else {
      set band [list [expr {$candidate - 2.5}] [expr {$candidate + 1.0}]]
      set pin [list $candidate [expr {$candidate + 0.024}]]
    }
    if {![strap_in_band {*}$band $origin] && ![track_in_pin {*}$pin]} {
      return $candidate
    }
  }
  utl::error FLW 940 "no place clear of the M5 straps near x = $x"
}
