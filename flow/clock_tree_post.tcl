set block [ord::get_db_block]

# leaf nets of a tree: nets below the given one, through the tree's buffers and
# inverter pairs, that clock registers; each with its driver's place
proc clock_leaf_nets {net} {
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
        incr registers
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + [regexp {INV} $master]}]]
          }
        }
      }
    }
    if {$registers > 0 && $inversions % 2 == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
      }
    }
  }
  return $leaves
}

# sram clock pins: each gets a leaf of its own, a copy of the nearest register
# leaf's buffer on the same parent net, placed at the pin. Hung on the leaf net
# itself, the pin's long branch made it 90 ps later than the registers
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    utl::error FLW 930 "clock net $net_name of $inst_name/$pin is gone after the tree"
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [clock_leaf_nets $net] {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 931 "no register leaf below $net_name for $inst_name/$pin"
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  set leaf [odb::dbNet_create $block clknet_sram_$count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin on clkbuf_sram_$count, beside [$leaf_buffer getName]"
  incr count
}

# clocks that enter on pins of their own and meet at crossings (the lane's
# clk_core and clk_half) end with the same mean latency: the earlier tree gets
# buffers at its pin until it lies within 12 ps, about half a buffer, of the latest
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

if {[info exists ::env(CLOCK_BALANCE)] && [llength $::env(CLOCK_BALANCE)] > 1} {
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 8} {incr round} {
    set means [lmap clock $::env(CLOCK_BALANCE) {mean_register_arrival $clock}]
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    puts "clock tree: mean arrivals [join [lmap clock $::env(CLOCK_BALANCE) mean $means {format {%s %.1f} $clock $mean}] {, }] ps"
    if {$latest - $earliest < 12.0} {
      break
    }
    set clock [lindex $::env(CLOCK_BALANCE) [lsearch -exact $means $earliest]]
    set port_net [$block findNet $clock]
    set load [lindex [lmap iterm [$port_net getITerms] {$iterm getInst}] 0]
    lassign [$load getLocation] x y
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $clock -buffer_name clkdelay_${clock}_$round \
      -net_name clknet_delay_${clock}_$round -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
  }
}
# hardened blocks' clock pins, held back while the tree was built
if {[llength $::block_clock_pins] > 0} {
  source $::env(BLOCK_CLOCK_TCL)
}
source $::env(FLOW_DIR)/spare_flops.tcl
detailed_placement
source $::env(FLOW_DIR)/spare_list.tcl
spare_list $::env(REPORTS_DIR)/spares.tsv $::env(REPORTS_DIR)/spares_place.tsv

# trunks: double width and spacing on every tree net that clocks no register or
# macro, and on the lanes' spines
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set trunk 1
  set spine 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set spine [string match spine_* [$inst getName]]
    } elseif {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk || $spine} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets at double width and spacing"

# from here on the constraints count with the built tree: the lane's pin
# latencies and the budgets against the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(FLOW_DIR)/shift_enable.tcl
# a level's own additions for hold repair, which the later steps read from
# the constraints written with this step (the top's scan port hold)
if {[info exists ::env(HOLD_CONSTRAINTS_TCL)]} {
  source $::env(HOLD_CONSTRAINTS_TCL)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/slack_table.tcl
slack_table $::env(REPORTS_DIR)/4_cts_slack_before_repair.txt
# the router's own options for this repair, if any (ROUTER_HOOKS)
set repair_options {}
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)
  set repair_options [router_hook clock_tree_repair]
}
# delay cells, which the platform's dont_use list bars with the other xp cells,
# serve the hold repair here (HOLD_DELAY_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper {*}$repair_options
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_table $::env(REPORTS_DIR)/4_cts_slack.txt
report_clock_latency
report_clock_skew
report_clock_skew -hold
