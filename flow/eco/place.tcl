# placement part of the functional eco: the new cells go to free sites beside
# the cells they connect to, with every start cell locked; the new registers
# take the clock net and scan chain place of the nearest flop of their clock,
# and only the new and touched nets are repaired

foreach corner $::env(CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# the constraints as the flow read them after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(FLOW_DIR)/shift_enable.tcl
if {[info exists ::env(HOLD_CONSTRAINTS_TCL)]} {
  source $::env(HOLD_CONSTRAINTS_TCL)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
source $::env(ECO_PLAN)
foreach register $eco_new_registers {
  lassign $register name cell pins
  set eco_clock_ports([string map {[ \\[ ] \\]} $name]) [dict get $pins CLK]
}

proc eco_fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# start and new cells
set start [dict create]
foreach name [read_lines $reports/start_cells.txt] {
  dict set start $name 1
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco place: [llength $added] new cells"

# targets: each new cell is drawn to the nets it shares, each net weighted by
# one over its other pins, the start cells and ports staying where they are
set position [dict create]
proc pin_xy {iterm} {
  global position
  set inst [$iterm getInst]
  if {[dict exists $position $inst]} {
    return [dict get $position $inst]
  }
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[dict exists $start [[$other getInst] getName]]} {
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
}
if {$count == 0} {
  eco_fail "the new cells connect to no start cell"
}
foreach inst $added {
  dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set total_x 0.0
    set total_y 0.0
    set total_weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst} {
          lappend others [pin_xy $other]
        }
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        if {$found} {
          lappend others [list $x $y]
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set weight [expr {1.0 / [llength $others]}]
      foreach xy $others {
        lassign $xy x y
        set total_x [expr {$total_x + $weight * $x}]
        set total_y [expr {$total_y + $weight * $y}]
        set total_weight [expr {$total_weight + $weight}]
      }
    }
    if {$total_weight > 0} {
      dict set position $inst [list [expr {$total_x / $total_weight}] [expr {$total_y / $total_weight}]]
    }
  }
}

# free sites: the fill is taken out and placed again after routing
set fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    dict set fill_masters [$master getName] 1
    odb::dbInst_destroy $inst
  }
}
set file [open $reports/fill_masters.txt w]
puts $file [join [dict keys $fill_masters] \n]
close $file

# legal places for the new cells only
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses $inst]
  }
}
check_placement -verbose

# clock and scan: each new register takes the clock net, scan enable and
# chain place of the nearest start flop on the same clock port, and is
# stitched in right after it, so that no chain changes clock tree there
set chains {}
foreach line [lrange [read_lines $::env(ECO_CHAINS)] 1 end] {
  lappend chains [split $line \t]
}
set file [open $reports/new_registers.txt w]
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_port $eco_clock_ports([$inst getName])
  if {[$block findBTerm $clock_port] == "NULL"} {
    eco_fail "[$inst getName] is clocked by $clock_port, which is no port"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach entry $chains {
    lassign $entry chain order name tree
    if {$tree != $clock_port} {
      continue
    }
    set flop [$block findInst $name]
    if {$flop == "NULL"} {
      eco_fail "chain flop $name is missing"
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
      set best_entry $entry
    }
  }
  if {$best == ""} {
    eco_fail "no chain flop on $clock_port for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]

  # the scan input that the nearest flop fed moves to the new register
  set scan_out [[$best findITerm QN] getNet]
  set successor NULL
  foreach iterm [$scan_out getITerms] {
    set pin [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    if {$pin == "SI" || ($pin == "D" && [string match scan_lockup_* $name]) || ($pin == "A" && [string match scan_gate_* $name])} {
      if {$successor != "NULL"} {
        eco_fail "[$best getName] feeds two scan inputs"
      }
      set successor $iterm
    }
  }
  if {$successor == "NULL"} {
    eco_fail "[$best getName] feeds no scan input"
  }
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_out

  set index [lsearch -exact $chains $best_entry]
  lassign $best_entry chain order name tree
  set chains [linsert $chains [expr {$index + 1}] [list $chain 0 [$inst getName] $tree]]
  puts $file "[$inst getName]\t$clock_port\t[[[$inst findITerm CLK] getNet] getName]\tafter [$best getName]\tchain $chain\t[format %.1f [expr {$best_distance / 1000.0}]] um"
}
close $file

# the chain order with the new registers
set file [open $reports/scan_chains.tsv w]
puts $file "chain\tposition\tcell\tclock"
set previous ""
foreach entry $chains {
  lassign $entry chain - name tree
  if {$chain != $previous} {
    set position 0
    set previous $chain
  }
  puts $file "$chain\t$position\t$name\t$tree"
  incr position
}
close $file

# repair of the new and touched nets only: every other net and every start
# cell is left as it is
set touched [dict create]
foreach name [read_lines $reports/touched_nets.txt] {
  dict set touched $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  } elseif {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  } elseif {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/slack_table.tcl
slack_table $reports/eco_place_slack_before_repair.txt
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses $inst]
  }
}
check_placement -verbose
estimate_parasitics -placement
slack_table $reports/eco_place_slack.txt

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
write_db $::env(ECO_OUTPUT)

# constraints for the later steps, so that exceptions by pattern take in the new registers
write_sdc $::env(ECO_SDC_OUTPUT)
