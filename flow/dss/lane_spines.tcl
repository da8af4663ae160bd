# clock spines to the lanes' pins, built after the top's tree: one for each clock
# that the lanes take, from beside its source down to the strip's south edge
# above the lanes, then one branch to each pair of neighbouring lanes, whose two
# pins are equally far from it. The spines are matched to each other, and the top's trees
# are delayed until their registers lie the lanes' inner latency behind the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_cell [[ord::get_db] findMaster $::env(SPINE_CELL)]
set ::spine_cells {}

proc spine_buffer {master name input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::spine_cells $name
  return $output
}

# a delay cell in front of the given loads of a net, beside the first of them
proc delay_loads {net loads name} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach load $loads {
    $load disconnect
  }
  set delayed [spine_buffer [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)] $name $net \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach load $loads {
    $load connect $delayed
  }
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# lane pins by the net they came from
set groups [dict create]
foreach entry $::block_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend groups $net_name "$inst_name/$pin"
}

# clock gates that feed a spine take the clock port's net itself: the tree's root
# buffer, which the builder put ahead of them, cost the spine about 35 ps
dict for {net_name pins} $groups {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set clock_input [[$iterm getInst] findITerm CLK]
    set net [$clock_input getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] > 0 && $net != [$clock_input getNet]} {
      $clock_input disconnect
      $clock_input connect $net
      puts "clock spines: [[$iterm getInst] getName] clocked from [$net getName]"
    }
  }
}

# spines: start beside the source, trunk to the strip's edge above the pins,
# one branch buffer between each pair of pins
set spine_roots [dict create]
set index 0
dict for {net_name pins} $groups {
  set net [$block findNet $net_name]
  set places {}
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    lappend places [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set places [lsort -real -index 1 $places]
  set channel_y [expr {[lindex $places 0 2] + $::env(SPINE_CHANNEL_OFFSET)}]
  set centre_x [expr {([lindex $places 0 1] + [lindex $places end 1]) / 2.0}]

  if {[llength [$net getBTerms]] > 0} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  set root [spine_buffer $spine_cell spine_${index}_root $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]]
  set trunk [spine_buffer $spine_cell spine_${index}_trunk $root $centre_x $channel_y]
  dict set spine_roots $net_name [[$block findInst spine_${index}_root] findITerm A]
  for {set first 0} {$first < [llength $places]} {incr first 2} {
    set pair [lrange $places $first [expr {$first + 1}]]
    set branch_x [expr {([lindex $pair 0 1] + [lindex $pair end 1]) / 2.0}]
    set branch [spine_buffer $spine_cell spine_${index}_branch_$first $trunk $branch_x $channel_y]
    foreach place $pair {
      [$block findITerm [lindex $place 0]] connect $branch
    }
  }
  incr index
}

# pins of all spines matched by delay cells in front of the earlier spines' roots
proc group_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

estimate_parasitics -placement
for {set round 0} {$round < 24} {incr round} {
  set arrivals [dict map {net_name pins} $groups {group_arrival $pins}]
  puts "clock spines: [join [lmap {net_name arrival} $arrivals {format {%s %.1f} $net_name $arrival}] {, }] ps"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set padded 0
  dict for {net_name arrival} $arrivals {
    if {$latest - $arrival > 12.0} {
      delay_loads [$block findNet $net_name] [list [dict get $spine_roots $net_name]] spine_delay_${round}_[incr padded]
      dict set spine_roots $net_name [[$block findInst spine_delay_${round}_$padded] findITerm A]
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# the top's trees: the registers of each clock are delayed at the tree's root
# until their mean arrival lies within half a delay cell of the pins' arrival
# plus the lanes' inner latency
set register_target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + $::env(LANE_INNER_LATENCY)}]
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match spine_* [$inst getName]] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc top_register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || [lmap item [get_property $pin clocks] {get_name $item}] ne [get_name $clock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / max(1, $count)}]
}

set delays 0
foreach clock_name $::env(TOP_BALANCED_CLOCKS) {
  set clock [get_clocks $clock_name]
  set net_name [get_full_name [get_nets -of_objects [lindex [get_property $clock sources] 0]]]
  for {set round 0} {$round < 24} {incr round} {
    set mean [top_register_mean $clock]
    puts "clock spines: registers of $clock_name at [format %.1f $mean] ps, aim [format %.1f $register_target] ps"
    set loads [tree_loads [$block findNet $net_name]]
    if {$register_target - $mean < 12.0 || [llength $loads] == 0} {
      break
    }
    delay_loads [$block findNet $net_name] $loads tree_delay_[incr delays]
    estimate_parasitics -placement
  }
}

foreach name $::spine_cells {
  set_dont_touch [get_cells $name]
}
puts "clock spines: [llength $::spine_cells] cells"
