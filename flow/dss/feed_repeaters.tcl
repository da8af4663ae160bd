# repeaters on the long feed nets into the lanes and SRAMs, and on the long
# nets of the reset tree

# The coupling on the lane feed nets lies on their east-west runs along the
# strip and the channel, where bus bits run side by side, at up to 0.245 fF per
# um in the coupling record. Nets into the SRAMs run beside each other north and
# south as well, along the macro channels, and gathered as much per um there in
# the coupling screen. A data net whose driver lies more than REPEATER_RUN from
# a lane input pin east or west, or from an SRAM input pin counted along both
# legs, is cut into equal pieces of at most that run, so that no piece gathers
# 10 fF. The same holds for the reset tree behind the synchronizers, whose pipe
# registers sit beside the lanes' reset pins and whose buffers the repair spreads
# along the strip. This runs after global placement and again before global
# routing, for drivers that moved in between. The repeaters are dont_touch,
# because the repair removes unprotected buffers.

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

proc is_repeater {inst} {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_reset_pipe {inst} {
  regexp {^u_\w*reset_(sync|pipe)\.} [$inst getName]
}

# a gate into the reset pipe, such as the synchronizers' scan mux
proc drives_reset_pipe {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_reset_pipe [$iterm getInst]]} {
        return 1
      }
    }
  }
  return 0
}

# the long pins, each with its driver and the legs' order: east-west first,
# except into an SRAM, whose pins face a channel across the run
set long_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set sram [string match fake* [$master getName]]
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
    set length [expr {abs($x1 - $x0) + ($sram ? abs($y1 - $y0) : 0)}]
    if {$length > $run} {
      lappend long_pins [list $iterm $x0 $y0 $x1 $y1 $length $sram]
    }
  }
}
set feed_count [llength $long_pins]
set held_loads {}

# a point the given distance along two legs from one place to another
proc leg_point {x0 y0 x1 y1 along north_first} {
  set east_step [expr {$x1 > $x0 ? 1 : -1}]
  set north_step [expr {$y1 > $y0 ? 1 : -1}]
  if {$north_first} {
    set first [expr {abs($y1 - $y0)}]
    if {$along <= $first} {
      return [list $x0 [expr {$y0 + $north_step * $along}]]
    }
    return [list [expr {$x0 + $east_step * ($along - $first)}] $y1]
  }
  set first [expr {abs($x1 - $x0)}]
  if {$along <= $first} {
    return [list [expr {$x0 + $east_step * $along}] $y0]
  }
  return [list $x1 [expr {$y0 + $north_step * ($along - $first)}]]
}

proc place_repeater {cell dbu loads x y} {
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name feed_repeater \
    -net_name feed_repeater_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# feed repeaters along two legs, one at the driver and one at the pin, so that
# none lands inside a lane or an SRAM
set repeaters {}
foreach entry $long_pins {
  lassign $entry iterm x0 y0 x1 y1 length north_first
  set pieces [expr {int(ceil(double($length) / $run))}]
  set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set along [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) * $piece / $pieces}]
    lassign [leg_point $x0 $y0 $x1 $y1 $along $north_first] x y
    set repeater [place_repeater $cell $dbu $load $x $y]
    lappend repeaters $repeater
    set load [get_pins [get_full_name $repeater]/A]
  }
}
set feed_repeaters [llength $repeaters]

# the reset tree from the synchronizers' outputs on, through the reset pipe's
# registers, the gates into them and the buffers and inverters between them;
# the nets ahead of the synchronizers are held and shielded after global
# routing instead
proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![clock_pin $iterm] &&
        ([is_reset_pipe $inst] || [is_repeater $inst] || [drives_reset_pipe $inst])} {
      lappend loads $iterm
    }
  }
  return $loads
}

set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_\w*reset_sync\.} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set traced [dict create]
set reset_nets {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $traced [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  dict set traced [$net getName] 1
  lappend reset_nets $net
  foreach iterm [reset_loads $net] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# The loads of a reset net that lie more than REPEATER_RUN from its driver are
# taken by side, east and west, and each side's get a repeater that run
# towards their centre, or at it where that is nearer; the repeater's own net is
# looked at again. Where the loads lie both ways and the two reaches add up to
# more than the run, each side gets half of it: a reset pipe register with
# repeaters 36 um west and 43 um east drove 85 um of wire and 10.5 fF of
# coupling at a share of 0.65. Chains per pin would leave the driver with one repeater
# every way and a net of twice the run. Every load counts here, the gates that
# take the reset as well as the tree's own cells, since a net that ends on
# gates far from its buffer gathers as much coupling as one that goes on.
proc far_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && ![clock_pin $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set long_nets 0
set rounds 0
while {[llength $reset_nets] > 0 && $rounds < 10000} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  incr rounds
  set driver [feed_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign $driver driver_name driver_master x0 y0
  # a driver with loads both ways carries both legs on its net, so that each side then gets
  # half the run
  set reach [dict create east 0 west 0]
  foreach iterm [far_loads $net] {
    lassign [$iterm getAvgXY] found x1 y1
    set side [expr {$x1 >= $x0 ? "east" : "west"}]
    dict set reach $side [expr {max([dict get $reach $side], abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  set limit $run
  if {[dict get $reach east] > 0 && [dict get $reach west] > 0 &&
      [dict get $reach east] + [dict get $reach west] > $run} {
    set limit [expr {$run / 2}]
  }
  set sides [dict create]
  foreach iterm [far_loads $net] {
    lassign [$iterm getAvgXY] found x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
      dict lappend sides [expr {$x1 >= $x0 ? "east" : "west"}] [list $iterm $x1 $y1]
    }
  }
  if {[dict size $sides] > 0} {
    incr long_nets
  }
  foreach side [dict keys $sides] {
    set far [dict get $sides $side]
    set x_sum 0.0
    set y_sum 0.0
    set loads {}
    foreach entry $far {
      lassign $entry iterm x1 y1
      set x_sum [expr {$x_sum + $x1}]
      set y_sum [expr {$y_sum + $y1}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      # a repeater of the first pass may be the load; it is held again below
      if {[[$iterm getInst] isDoNotTouch]} {
        unset_dont_touch [get_cells [[$iterm getInst] getName]]
        lappend held_loads [$iterm getInst]
      }
    }
    set centre_x [expr {round($x_sum / [llength $far])}]
    set centre_y [expr {round($y_sum / [llength $far])}]
    set along [expr {min($limit, abs($centre_x - $x0) + abs($centre_y - $y0))}]
    lassign [leg_point $x0 $y0 $centre_x $centre_y $along 0] x y
    set repeater [place_repeater $cell $dbu $loads $x $y]
    lappend repeaters $repeater
    lappend reset_nets [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  }
}
if {[llength $reset_nets] > 0} {
  utl::error FLW 966 "feed repeaters: [llength $reset_nets] reset nets left after $rounds rounds"
}

# held only once all are in, since no buffer can go before a dont_touch load
foreach repeater $repeaters {
  set_dont_touch $repeater
}
foreach inst $held_loads {
  set_dont_touch [get_cells [$inst getName]]
}
puts "feed repeaters: $feed_count lane and SRAM input pins over $::env(REPEATER_RUN) um from their driver, $feed_repeaters repeaters; $long_nets reset tree nets with loads beyond it, [expr {[llength $repeaters] - $feed_repeaters}] repeaters"

# the SRAMs' inputs on nets that spread wide, past the legs counted here
source $::env(FLOW_DIR)/sram_input_repeaters.tcl
