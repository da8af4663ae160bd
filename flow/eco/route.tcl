# routing part of the functional eco: only the nets of new cells and the start
# nets whose pins changed lose their wires and are routed again; the fill is
# placed again in the sites left free

read_db $::env(ECO_INPUT)

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set start [dict create]
foreach name [read_lines $reports/start_cells.txt] {
  dict set start $name 1
}
set nets [dict create]
foreach name [read_lines $reports/touched_nets.txt] {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    dict set nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}

source $::env(FLOW_DIR)/global_route_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set rerouted {}
foreach net [dict keys $nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # a pin taken off and put back marks the net for the incremental router
  set iterm [lindex [$net getITerms] 0]
  if {$iterm != ""} {
    $iterm disconnect
    $iterm connect $net
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set file [open $reports/rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
puts "eco route: [llength $rerouted] nets routed again"

detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
set file [open $reports/eco_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "eco route: $violations router violations"
if {$violations > 0 || ![design_is_routed]} {
  puts "FAIL the eco's routing is not clean"
  exit 1
}

filler_placement [read_lines $reports/fill_masters.txt]
global_connect
write_db $::env(ECO_OUTPUT)
