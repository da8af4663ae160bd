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
