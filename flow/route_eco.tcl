# router violations left at the end of the flow's detailed route
# A further detailed route starts from the routed wires and reworks only the
# regions around its markers, so every clean net keeps its wiring.

read_db $::env(ECO_INPUT)

proc violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
  return $count
}

set before [violations $::env(ECO_DRC_BEFORE)]
puts "route eco: $before router violations before"
if {$before > 0} {
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
  set after [violations $::env(ECO_DRC)]
} else {
  close [open $::env(ECO_DRC) w]
  set after 0
}
puts "route eco: $after router violations after"

if {![design_is_routed]} {
  utl::error FLW 930 "the design has unrouted nets after the route eco"
}
write_db $::env(ECO_OUTPUT)
