# one corner of the lane's timing view, with its LEF; each corner has a session
# of its own, since a second corner's libraries would lend the first its
# clock-to-output

read_db $::env(DATABASE)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# the driving cells belong to the top, and would count into every arc of the view
set source [open $::env(SDC)]
set constraints [open [file rootname $::env(LIBERTY)].sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# the routed lane with its tree; the top's arrival at the pins is the top's own
# business, so the pins' source latency is taken out of the view
set ::clock_tree_built 1
read_sdc [file rootname $::env(LIBERTY)].sdc

# one view serves both modes, so scan_mode is freed and the scan ports keep
# their arcs; the level above holds it constant in each mode
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(SPEF)

write_timing_model $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
