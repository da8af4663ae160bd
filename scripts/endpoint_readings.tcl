# The design, constraints and checks are exactly those of the flat timing script, which is
# sourced with its exit held back, so that each reading equals the one of timing with coupling.
rename exit flat_timing_exit
proc exit {{status 0}} {}
source [file join [file dirname [info script]] flat_timing.tcl]
rename exit {}
rename flat_timing_exit exit

set endpoints [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : ""}]
set near [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 50}]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 1 1 1 0 0 0
sta::set_report_path_digits 2

# reference pins of the port budgets
# at_mean_arrival picks the register nearest the mean clock arrival of the session, so the
# flat view (with the lanes' registers) and the abstract view can pick different ones.
set channel [open $report_dir/reference.tsv w]
puts $channel [join {clock reference_pin latency_ps mean_ps registers} \t]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set latency [dict get [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1] $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  puts $channel [join [list $clock $label [number [expr {[lindex $latency 1] * 1e12}]] \
    [number [expr {[lindex $means 1] * 1e12}]] [dict size $pins]] \t]
}
close $channel

# endpoints near or under zero
set channel [open $report_dir/near.tsv w]
puts $channel [join {check endpoint slack_ps startpoint} \t]
foreach check {setup hold} side {max min} {
  foreach end [find_timing_paths -path_delay $side -slack_max $near -group_path_count 100000 -endpoint_path_count 1] {
    set start [[$end path] start_path]
    puts $channel [join [list $check [get_full_name [$end pin]] [number [sta::time_sta_ui [$end slack]]] [get_full_name [$start pin]]] \t]
  }
}
close $channel

# named endpoints
# Each line gives the slack, the data arrival, the capture clock's latency at the register and
# the launch side's latency, which for a port is that of its reference pin.
set channel [open $report_dir/endpoints.tsv w]
puts $channel [join {endpoint check slack_ps arrival_ps required_ps capture_latency_ps launch_latency_ps startpoint} \t]
set nets_channel [open $report_dir/path_nets.tsv w]
puts $nets_channel [join {endpoint check part net} \t]
set paths_channel [open $report_dir/endpoint_paths.txt w]
# The lane view names a lane's endpoints without their instance, and has no top endpoint.
foreach name $endpoints {
  if {$view eq "lane"} {
    if {![regexp {^u_lane\d+/(.*)$} $name -> name]} continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "no endpoint pin $name in the $view view"
  }
  foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "$name has no $check path"
    }
    set end [lindex $ends 0]
    set path [$end path]
    set start [$path start_path]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    # the launch latency is read at the launching register's clock pin or, for a port, at the
    # reference pin of its delay
    set launch_pin ""
    foreach step [$path pins] {
      if {[sta::is_clock $step]} {
        set launch_pin $step
      }
    }
    if {$launch_pin eq "" && [[$start pin] is_top_level_port]} {
      foreach key [array names ::clock_arrival::chosen [path_clock $start],*] {
        set launch_pin $::clock_arrival::chosen($key)
      }
    }
    set launch 0.0
    if {$launch_pin ne ""} {
      set times [::clock_arrival::edges [lindex [$launch_pin vertices] 0] rise $side]
      set launch [expr {[lindex [dict values $times] 0] * 1e12}]
    }
    puts $channel [join [list $name $check [number [sta::time_sta_ui [$end slack]]] \
      [number [sta::time_sta_ui [$end data_arrival_time]]] [number [sta::time_sta_ui [$end data_required_time]]] \
      [number $capture] [number $launch] [get_full_name [$start pin]]] \t]

    # nets of the data path and the capture clock path, for their coupling
    set clock_path [$end target_clk_path]
    foreach {part walk} [list data $path capture $clock_path] {
      if {$walk eq "NULL"} continue
      foreach step [$walk pins] {
        set kind $part
        if {$part eq "data" && [sta::is_clock $step]} {
          set kind launch
        }
        set net [$step net]
        if {$net eq "NULL" && [$step is_top_level_port]} {
          set net [[$step term] net]
        }
        if {$net ne "NULL" && [$step is_driver]} {
          puts $nets_channel [join [list $name $check $kind [get_full_name $net]] \t]
        }
      }
    }

    sta::redirect_string_begin
    sta::report_path_end $end
    puts $paths_channel "$name $check\n[sta::redirect_string_end]"
  }
}
close $channel
close $nets_channel

# worst paths through named nets
set channel [open $report_dir/through.tsv w]
puts $channel [join {net check slack_ps endpoint startpoint} \t]
foreach name [expr {[info exists ::env(THROUGH_NETS)] ? $::env(THROUGH_NETS) : ""}] {
  if {$view eq "lane"} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name in the $view view"
  }
  foreach check {setup hold} side {max min} {
    foreach end [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set start [[$end path] start_path]
      puts $channel [join [list $name $check [number [sta::time_sta_ui [$end slack]]] \
        [get_full_name [$end pin]] [get_full_name [$start pin]]] \t]
      sta::redirect_string_begin
      sta::report_path_end $end
      puts $paths_channel "through $name $check\n[sta::redirect_string_end]"
    }
  }
}
close $channel
close $paths_channel
puts "endpoint readings: [llength $endpoints] endpoints in $report_dir"
