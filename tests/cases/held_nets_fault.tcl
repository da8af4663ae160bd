# the held-net step on a copy of a clock-tree database, with one fault put in
# before it runs: FAULT is no_held, unwired, short_run or violation
foreach library $::env(FAULT_LIBS) {
  read_liberty $library
}
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

switch -- $::env(FAULT) {
  no_held {
    # the lane's database, which holds no spine and no reset synchronizer
  }
  unwired {
    # spine_0_root_y keeps only its driver, so its route draws no wire
    set net [$block findNet spine_0_root_y]
    if {$net eq "NULL"} {
      puts "FAIL spine_0_root_y is not in the database"
      exit 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
      }
    }
    puts "fault: spine_0_root_y left with its driver alone"
  }
  short_run {
    # a buffer beside u_core_reset_sync's flops drives their RESETN pins, and the case
    # asks for a run longer than the die
    set loads {}
    foreach inst [$block getInsts] {
      if {[string match u_core_reset_sync.* [$inst getName]] && [$inst findITerm RESETN] ne "NULL"} {
        lappend loads [$inst findITerm RESETN]
      }
    }
    if {$loads eq ""} {
      puts "FAIL no RESETN pin of u_core_reset_sync in the database"
      exit 1
    }
    set net [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] fault_short_buffer]
    set output [odb::dbNet_create $block fault_short_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    detailed_placement
    puts "fault: fault_short_buffer beside u_core_reset_sync's flops, and a run of $::env(HELD_MIN_RUN) um asked for"
  }
  violation {
    # a VDD wire over u_lane0's clk_core pin shorts the pin that a spine branch ends on
    set lane [$block findInst u_lane0]
    if {$lane eq "NULL"} {
      puts "FAIL u_lane0 is not in the database"
      exit 1
    }
    lassign [[$lane findITerm clk_core] getAvgXY] found x y
    set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {$y - 200}] \
      [expr {$x + 12}] [expr {$y + 200}] STRIPE
    puts "fault: a VDD wire over u_lane0/clk_core"
  }
  default {
    puts "FAIL no fault $::env(FAULT)"
    exit 1
  }
}

source $::env(FLOW_DIR)/dss/held_nets.tcl
