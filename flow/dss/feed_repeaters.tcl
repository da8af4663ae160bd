# repeaters on the long feed nets into the lanes and SRAMs

# The coupling on these nets lies on their east-west runs along the strip and
# the channel, where bus bits run side by side, at up to 0.245 fF per um in the
# coupling record. A data net whose driver lies more than REPEATER_RUN east or
# west of a lane or SRAM input pin is cut into equal pieces of at most that
# run, so that no piece gathers 10 fF. This runs after global placement and
# again before global routing, for drivers that moved in between. The
# repeaters are dont_touch, because the repair removes unprotected buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set run [expr {$::env(REPEATER_RUN) * $dbu}]
set cell $::env(REPEATER_CELL)
if {[get_lib_cells $cell] eq ""} {
  utl::error FLW 960 "no repeater cell $cell"
}

proc feed_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list [$bterm getName] port $x $y]
  }
  return {}
}

proc clock_pin {iterm} {
  set port [sta::Pin_liberty_port [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  expr {$port ne "NULL" && ([get_property $port is_clock] || [get_property $port is_register_clock])}
}

# the long pins, each with its driver
set long_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [clock_pin $iterm]} {
      continue
    }
    set driver [feed_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign $driver driver_name driver_master x0 y0
    # the planned scan_en tree has its own sizing, and constants need no repeater
    if {[string match tree_* $driver_name] || [string match TIE* $driver_master]} {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    if {abs($x1 - $x0) > $run} {
      lappend long_pins [list $iterm $x0 $y0 $x1 $y1]
    }
  }
}

# repeaters along an east-west leg at the driver's row and a north-south leg at
# the pin, so that none lands inside a lane or an SRAM
set repeaters {}
foreach entry $long_pins {
  lassign $entry iterm x0 y0 x1 y1
  set east [expr {abs($x1 - $x0)}]
  set north [expr {abs($y1 - $y0)}]
  set pieces [expr {int(ceil(double($east) / $run))}]
  set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set along [expr {double($east + $north) * $piece / $pieces}]
    if {$along <= $east} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $east)}]
    }
    set repeater [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name feed_repeater \
      -net_name feed_repeater_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
    set load [get_pins [get_full_name $repeater]/A]
    lappend repeaters $repeater
  }
}

# held only once all are in, since no buffer can go before a dont_touch load
foreach repeater $repeaters {
  set_dont_touch $repeater
}
puts "feed repeaters: [llength $long_pins] lane and SRAM input pins over $::env(REPEATER_RUN) um east or west of their driver, [llength $repeaters] repeaters"
