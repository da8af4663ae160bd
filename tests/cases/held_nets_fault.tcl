# the held-net step on a copy of a clock-tree database, with one fault put in
# before it runs: FAULT is no_held, unwired or violation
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
