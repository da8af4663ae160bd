# a buffer before one scan flop's scan enable, as the repair would put it on a leaf of the scan_en tree
foreach lib $::env(FAULT_LIBS) {
  read_liberty $lib
}
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set load ""
foreach inst [$block getInsts] {
  if {[string match tree_0_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        set load [get_pins [[$iterm getInst] getName]/SE]
        break
      }
    }
  }
  if {$load ne ""} {
    break
  }
}
if {$load eq ""} {
  puts "FAIL no scan flop below a leaf of the scan_en tree"
  exit 1
}
# the flow keeps the tree dont_touch, which the fault lifts on this leaf only
unset_dont_touch [get_nets -of_objects $load]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name fault_buffer -net_name fault_net
write_db $::env(FAULT_OUTPUT)
puts "fault: a buffer before [get_full_name $load]"
