# gatesyn script for one level; make passes the design through the environment

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first (their units count), macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

set rtl_options [list -top $top -unit_per_file]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# registers stay as written so that the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay even where their enable is constant
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the stages folder guides the equivalence check
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_netlist $netlist
