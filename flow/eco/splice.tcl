# The wiring of route.tcl put into the edited database: the changed nets lose
# the wires they had and take the routed ones, and no other net is touched.

foreach name {SPLICE_INPUT SPLICE_NETS SPLICE_WIRES SPLICE_OUTPUT SPLICE_DRC FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 992 "eco splice: $name is not set"
  }
}

read_db $::env(SPLICE_INPUT)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/wire_path.tcl

set expected {}
set channel [open $::env(SPLICE_NETS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name change
  if {$change ne "removed"} {
    lappend expected $name
  }
}
close $channel

set spliced {}
set channel [open $::env(SPLICE_WIRES)]
while {[gets $channel line] >= 0} {
  lassign $line name path
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 993 "eco splice: no net $name in $::env(SPLICE_INPUT)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  wire_from_path $net $path
  lappend spliced $name
}
close $channel
if {[lsort $spliced] ne [lsort $expected]} {
  utl::error FLW 994 "eco splice: the wiring file holds [lsort $spliced], the changed nets are [lsort $expected]"
}

# the whole layout again: no open or dead end, and no violation of the router's rules
set faults [check_wiring -verbose]
detailed_route -check_only -output_drc $::env(SPLICE_DRC)
set channel [open $::env(SPLICE_DRC)]
set violations [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "eco splice: [llength $spliced] nets spliced, $faults wiring faults, $violations router violations"
if {$faults > 0 || $violations > 0 || ![design_is_routed]} {
  utl::error FLW 995 "eco splice: the layout is not routed cleanly after the splice"
}
write_db $::env(SPLICE_OUTPUT)
