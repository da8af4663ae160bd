proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting LEVEL]
set report_dir [setting REPORT_DIR]
set bound [setting TOTAL_BOUND_PERCENT]
set worst_count 5
file mkdir $report_dir
file delete $report_dir/capacitance.txt $report_dir/capacitance.tsv

# design
foreach library [setting TIMING_LIBS] {
  read_liberty $library
}
if {$level eq "dss"} {
  read_liberty [setting LANE_LIBERTY]
} elseif {$level ne "dss_lane"} {
  error "LEVEL is dss or dss_lane, not $level"
}
read_verilog [setting NETLIST]
link_design $level
set scene [sta::cmd_scene]
set nets [get_nets *]
if {[llength $nets] == 0} {
  error "$level has no nets"
}

# wire capacitance of every net as the timer takes it, in fF
proc wire_capacitances {} {
  set caps {}
  foreach net $::nets {
    dict set caps [get_full_name $net] [expr {[$net wire_capacitance $::scene max] * 1e15}]
  }
  return $caps
}

proc total {caps} {
  set sum 0.0
  foreach value [dict values $caps] {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# the same nets in two readings, within rounding of the file's six digits
proc compare {name expected actual} {
  set differ 0
  dict for {net value} $expected {
    set other [dict get $actual $net]
    if {abs($other - $value) > 1e-4 + 1e-4 * abs($value)} {
      if {[incr differ] <= 3} {
        puts "$name: $net has [format %.4f $other] fF, expected [format %.4f $value] fF"
      }
    }
  }
  if {$differ > 0} {
    error "$name: $differ nets differ"
  }
}

# readings
read_spef [setting FLOW_SPEF]
set flow [wire_capacitances]
read_spef -coupling_reduction_factor 0 [setting FLOW_SPEF]
set flow_ground [wire_capacitances]
read_spef [setting COUPLED_SPEF]
set coupled [wire_capacitances]
read_spef -coupling_reduction_factor 0 [setting COUPLED_SPEF]
set coupled_ground [wire_capacitances]

# the scaled copies that the timing reads
# The timer takes no coupling factor but 0 and 1, so the copies are written by a script, and
# each must hold exactly the ground part plus the factor times the coupling.
read_spef [setting UNCOUPLED_SPEF]
compare "uncoupled copy" $coupled_ground [wire_capacitances]
read_spef [setting DOUBLED_SPEF]
set doubled {}
dict for {net value} $coupled {
  dict set doubled $net [expr {2 * $value - [dict get $coupled_ground $net]}]
}
compare "doubled copy" $doubled [wire_capacitances]

# totals and per-net ratios
set flow_total [total $flow]
set coupled_total [total $coupled]
set flow_coupling [expr {$flow_total - [total $flow_ground]}]
set coupled_coupling [expr {$coupled_total - [total $coupled_ground]}]
if {$flow_total <= 0 || $coupled_coupling <= 0} {
  error "no wire in the flow's parasitics or no coupling in the extraction"
}
set difference [expr {100.0 * ($coupled_total - $flow_total) / $flow_total}]

set ratios {}
set missing {}
dict for {net value} $flow {
  set other [dict get $coupled $net]
  if {$value > 0} {
    lappend ratios [list $net [expr {$other / $value}] $value $other]
  } elseif {$other > 0} {
    lappend missing $net
  }
}
set ratios [lsort -real -index 1 $ratios]

set lines {}
lappend lines "wire capacitance of $level, flow parasitics against the coupled extraction"
lappend lines "  flow: [file normalize [setting FLOW_SPEF]]"
lappend lines "  coupled: [file normalize [setting COUPLED_SPEF]]"
lappend lines [format "flow: wire %.1f fF, coupling %.1f fF (%.1f%%)" $flow_total $flow_coupling \
  [expr {100.0 * $flow_coupling / $flow_total}]]
lappend lines [format "coupled: wire %.1f fF, coupling %.1f fF (%.1f%%)" $coupled_total $coupled_coupling \
  [expr {100.0 * $coupled_coupling / $coupled_total}]]
lappend lines [format "totals differ by %+.4f%%, bound %s%%" $difference $bound]
lappend lines "nets with wire in the extraction only: [llength $missing]"
lappend lines "lowest ratios, coupled over flow:"
foreach row [lrange $ratios 0 [expr {$worst_count - 1}]] {
  lappend lines [format "  %.5f  %s (%.4f fF, %.4f fF)" [lindex $row 1] [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
lappend lines "highest ratios, coupled over flow:"
foreach row [lreverse [lrange $ratios end-[expr {$worst_count - 1}] end]] {
  lappend lines [format "  %.5f  %s (%.4f fF, %.4f fF)" [lindex $row 1] [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
lappend lines "scaled copies: the ground part plus 0 and 2 times the coupling, net by net"

set passed [expr {abs($difference) <= $bound && [llength $missing] == 0}]
lappend lines "coupled capacitance: [expr {$passed ? "totals within the bound" : "FAIL, totals or nets differ"}]"
puts [join $lines \n]
set channel [open $report_dir/capacitance.txt w]
puts $channel [join $lines \n]
close $channel

set channel [open $report_dir/capacitance.tsv w]
puts $channel [join {level flow_wire_ff flow_coupling_ff coupled_wire_ff coupled_coupling_ff difference_percent lowest_ratio highest_ratio} \t]
puts $channel [join [list $level [format %.1f $flow_total] [format %.1f $flow_coupling] [format %.1f $coupled_total] \
  [format %.1f $coupled_coupling] [format %.4f $difference] [format %.5f [lindex $ratios 0 1]] \
  [format %.5f [lindex $ratios end 1]]] \t]
close $channel
exit [expr {!$passed}]
