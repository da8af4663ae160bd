# stitch the scan flops into chains by location; SCAN_CHAINS holds groups of
# {first scan_in index, number of chains, clock ports whose flops they take}

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a flop, through buffers and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [scan_net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    utl::error FLW 902 "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# remove buffers and tie cells that drive nothing any more
proc scan_remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dangling $input
  }
}

proc scan_place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# serpentine order: horizontal strips of equal count, alternate directions
proc scan_serpentine {flops strips} {
  set by_y [lsort -real -index 2 $flops]
  set per_strip [expr {int(ceil(double([llength $by_y]) / $strips))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $by_y [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    if {$strip % 2 == 0} {
      lappend ordered {*}[lsort -real -index 1 $part]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 1 $part]
    }
  }
  return $ordered
}

# each clock segment of a chain runs out along the lower half of its strip and
# back along the upper half, so that the chain ends where it started, near the scan ports
proc scan_u_turn {flops} {
  set segments {}
  set segment {}
  set tree ""
  foreach flop $flops {
    if {[lindex $flop 3] != $tree && [llength $segment] > 0} {
      lappend segments $segment
      set segment {}
    }
    set tree [lindex $flop 3]
    lappend segment $flop
  }
  lappend segments $segment
  set ordered {}
  foreach segment $segments {
    set by_y [lsort -real -index 2 $segment]
    set half [expr {[llength $by_y] / 2}]
    lappend ordered {*}[lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    lappend ordered {*}[lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  }
  return $ordered
}

# each chain's head and tail pass an AND with scan_mode, so that in use the
# chains are constant at the scan ports and the ports' long wires are not timed
set ::scan_mode_net [scan_port_net $block scan_mode]
set ::scan_gate_count 0
proc scan_gate {block net x y} {
  set gate [odb::dbInst_create $block [[$block getDb] findMaster AND2x2_ASAP7_75t_R] scan_gate_$::scan_gate_count]
  set gated [odb::dbNet_create $block scan_gate_${::scan_gate_count}_y]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_mode_net
  [$gate findITerm Y] connect $gated
  scan_place_near $gate $x $y
  incr ::scan_gate_count
  return $gated
}

set avoid_end [expr {[info exists ::env(SCAN_AVOID_END)] ? $::env(SCAN_AVOID_END) : ""}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_file [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tcell\tclock"

# scan flops by the clock port and clock net that reach them
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [scan_clock_root $clock_net]
  lassign [$inst getLocation] x y
  dict lappend flops_by_root $root [list $inst $x $y [$clock_net getName]]
}

set lockup_count 0
foreach {first_index chain_count roots} $::env(SCAN_CHAINS) {
  set group {}
  foreach root $roots {
    if {[dict exists $flops_by_root $root]} {
      lappend group {*}[dict get $flops_by_root $root]
      dict unset flops_by_root $root
    }
  }
  set total [llength $group]
  if {$total == 0} {
    utl::error FLW 903 "no scan flops on clocks $roots"
  }

  # one clock net after another, largest first, each in serpentine order
  set by_tree [dict create]
  foreach flop $group {
    dict lappend by_tree [lindex $flop 3] $flop
  }
  set sizes {}
  dict for {tree members} $by_tree {
    lappend sizes [list [llength $members] $tree]
  }
  set sequence {}
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set members [dict get $by_tree [lindex $size 1]]
    set strips [expr {max(1, round(double($chain_count) * [llength $members] / $total))}]
    lappend sequence {*}[scan_serpentine $members $strips]
  }

  set length [expr {int(ceil(double($total) / $chain_count))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_index + $chain}]
    set members [scan_u_turn [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]

    # a chain must not end on a synchronizer's first stage
    set last [lindex $members end]
    foreach pattern $avoid_end {
      if {[string match $pattern [[lindex $last 0] getName]]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
        break
      }
    }

    # the input port gets its own buffer at the port, ahead of the gate
    set in_port [scan_port_net $block scan_in\[$index\]]
    lassign [[$block findBTerm scan_in\[$index\]] getFirstPinLocation] found x y
    set in_net [odb::dbNet_create $block scan_in_${index}_buffered]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
    [$buffer findITerm A] connect $in_port
    [$buffer findITerm Y] connect $in_net
    scan_place_near $buffer $x $y
    lassign [[lindex $members 0 0] getLocation] x y
    set source [scan_gate $block $in_net $x $y]
    set source_tree ""
    set source_clock NULL
    set lockups 0
    set position 0
    foreach flop $members {
      lassign $flop inst x y tree
      if {$source_tree != "" && $tree != $source_tree} {
        # lockup latch, open while the launching clock is low, where the chain changes clock tree
        regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$lockup_count]
        set latch_out [odb::dbNet_create $block scan_lockup_${lockup_count}_q]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect $source_clock
        [$latch findITerm Q] connect $latch_out
        # placed SCAN_LOCKUP_SHARE of the way from the last flop of the old tree to the next
        # flop (1, beside the next flop, where it is not set); nearer the last flop the
        # half-cycle path into the latch, timed with the launching clock's own uncertainty,
        # gets less of the distance and the path out of it more
        set share [expr {[info exists ::env(SCAN_LOCKUP_SHARE)] ? $::env(SCAN_LOCKUP_SHARE) : 1.0}]
        lassign $source_xy last_x last_y
        scan_place_near $latch [expr {$last_x + round($share * ($x - $last_x))}] \
          [expr {$last_y + round($share * ($y - $last_y))}]
        set source $latch_out
        incr lockup_count
        incr lockups
      }
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source == "NULL"} {
        set source [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm QN] connect $source
      }
      set source_tree $tree
      set source_clock [[$inst findITerm CLK] getNet]
      set source_xy [list $x $y]
      puts $order_file "$index\t$position\t[$inst getName]\t$tree"
      incr position
    }

    # the output port gets its own buffer, since flop outputs may already drive ports
    set port [$block findBTerm scan_out\[$index\]]
    set old_net [$port getNet]
    if {$old_net != "NULL"} {
      $port disconnect
      scan_remove_dangling $old_net
    }
    lassign [[lindex $members end 0] getLocation] x y
    set out_net [odb::dbNet_create $block scan_out_${index}_buffered]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm A] connect [scan_gate $block $source $x $y]
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    scan_place_near $buffer $x $y

    puts $report "chain $index: [llength $members] flops, $lockups lockup latches, first [[lindex $members 0 0] getName], last [[lindex $members end 0] getName]"
  }
}

puts "scan stitch: $::scan_gate_count chain ends gated by scan_mode"

if {[dict size $flops_by_root] > 0} {
  utl::error FLW 904 "scan flops on clocks [dict keys $flops_by_root] belong to no chain group"
}
close $order_file
close $report
puts "scan stitch: $lockup_count lockup latches"
