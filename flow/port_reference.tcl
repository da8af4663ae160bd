# the port budgets' reference registers as a single corner names them, for the coupled repair,
# and the netlist for the readings of timing with coupling that guide it

foreach name {REFERENCE_INPUT REFERENCE_SDC REFERENCE_LIBS REFERENCE_SPEF REFERENCE_SIDE REFERENCE_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 963 "port reference: $name is not set"
  }
}

foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_db $::env(REFERENCE_INPUT)
if {[info exists ::env(REFERENCE_NETLIST)]} {
  write_verilog $::env(REFERENCE_NETLIST)
}
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)

set side $::env(REFERENCE_SIDE)
set channel [open $::env(REFERENCE_OUTPUT) w]
set named 0
foreach key [lsort [array names ::port_budget_edge *,$side]] {
  set clock [lindex [split $key ,] 0]
  set edge $::port_budget_edge($key)
  if {[llength $edge] != 4} {
    utl::error FLW 964 "port reference: the budgets of $clock name no register"
  }
  set label [string map {\[ \\[ \] \\]} [get_full_name [lindex $edge 3]]]
  puts $channel [list set ::port_reference($clock,$side) $label]
  puts "port reference: $clock $side at [get_full_name [lindex $edge 3]]"
  incr named
}
close $channel
if {$named == 0} {
  utl::error FLW 965 "port reference: the constraints name no reference register"
}
