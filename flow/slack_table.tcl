# worst and total slack of each clock's endpoints, setup and hold, in ps;
# one table for all corners together, or for the one corner named
proc slack_table {file {corner ""}} {
  set scope [expr {$corner == "" ? {} : [list -corner $corner]}]
  set report [open $file w]
  puts $report "clock\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing"
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set row [list $clock]
    foreach delay {max min} {
      set worst 1e30
      foreach path [find_timing_paths {*}$scope -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
      }
      set failing [find_timing_paths {*}$scope -path_delay $delay -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.01]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [$path slack]}]
      }
      lappend row [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $total]] [llength $failing]
    }
    puts $report [join $row \t]
  }
  close $report
  puts "slack by clock[expr {$corner == "" ? "" : " at $corner"}]:"
  puts [exec cat $file]
}
