# clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
# 51 ohm/um, which would make the builder pad the tree for wires it never draws
set_wire_rc -clock -layer M5

# sram clock pins leave their nets while the tree is built; otherwise the builder
# gives the macros a tree of their own, clocked well before the registers
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {clk rclk wclk} || $net == "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] sram clock pins held back"

# the clock pins of hardened blocks leave their nets too, and get spines of
# their own after the tree (lane_spines.tcl): the builder balances registers,
# not pins, and left a lane's two clock pins up to 50 ps apart
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} {
      continue
    }
    lappend ::block_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::block_clock_pins] block clock pins held back"
