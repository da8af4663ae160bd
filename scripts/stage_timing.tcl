# Worst setup and hold slack of one stage database at one corner, for the
# figures by stage (scripts/stage_figures.sh). One session reads one corner's
# libraries, so that a divided clock's latency is that corner's own.
#
#   STAGE_DATABASE  the stage's .odb
#   STAGE_SDC       the constraints the flow wrote beside it
#   STAGE_LIBS      the corner's Liberty files, macros and blocks among them
#   STAGE_WIRES     none, placement, global_route or the path of a SPEF file
#   STAGE_LAYERS    the level's signal layers, for global_route (M2-M7)
#   STAGE_RESULT    output: one line of tab-separated figures
#
# The line also counts the repair buffers on the scan_en tree: buffers and
# inverters that are not tree_* cells of the planned tree and take their input
# from a net reached from the scan_en port through buffers and inverters.
#
# A missing input, an unread file or a stage with no timed endpoint is a
# failure (exit 1), never an empty figure.

foreach name {STAGE_DATABASE STAGE_SDC STAGE_LIBS STAGE_WIRES STAGE_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(STAGE_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    puts "FAIL $lib cannot be read: $message"
    exit 1
  }
}
if {[catch {read_db $::env(STAGE_DATABASE)} message]} {
  puts "FAIL $::env(STAGE_DATABASE) cannot be read: $message"
  exit 1
}
# the flow's constraints name the slow library's driving cells; a session of
# another corner takes the same cells from its own library
set file [open $::env(STAGE_SDC)]
set text [read $file]
close $file
regsub -all -- {-library\s+\S+} $text {} text
set sdc [file join [pwd] [file tail $::env(STAGE_RESULT)].sdc]
set file [open $sdc w]
puts $file $text
close $file
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $::env(STAGE_SDC) cannot be read: $message"
  exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl

set wires $::env(STAGE_WIRES)
if {$wires eq "none"} {
  # the floorplan: cells not yet placed, so no wires
} elseif {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires eq "global_route"} {
  # the flow's own global routing settings, then the routes' parasitics
  if {![info exists ::env(STAGE_LAYERS)]} {
    puts "FAIL STAGE_LAYERS is not set"
    exit 1
  }
  set_global_routing_layer_adjustment $::env(STAGE_LAYERS) 0.15
  set_routing_layers -signal $::env(STAGE_LAYERS)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {[file readable $wires]} {
  read_spef $wires
} else {
  puts "FAIL wires '$wires' are neither none, placement, global_route nor a readable SPEF file"
  exit 1
}

# a lockup latch's D borrows time and reads zero setup slack; what it borrows
# is timed on the path that leaves it, so latch inputs are left out of setup
proc latch_input {path} {
  set cell [get_cells -of_objects [$path pin]]
  regexp {^(DLL|DHL)} [get_property $cell ref_name]
}

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL no timed path for $delay"
    exit 1
  }
  set worst 1e30
  foreach path $paths {
    if {$delay eq "max" && [latch_input $path]} {
      continue
    }
    set worst [expr {min($worst, [$path slack])}]
  }
  if {$worst == 1e30} {
    puts "FAIL no timed path for $delay but latch inputs"
    exit 1
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

proc failing {delay} {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.01]
}

proc repeater {inst} {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc scan_enable_repair {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL the port scan_en is missing or unconnected"
    exit 1
  }
  set queue [list [$port getNet]]
  set seen [dict create]
  set repair {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![repeater $inst]} {
        continue
      }
      if {![string match tree_* [$inst getName]]} {
        lappend repair [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[llength $repair] > 0} {
    puts "scan_en tree: [llength $repair] repair buffers, [join [lrange [lsort $repair] 0 9] {, }]"
  }
  return [llength $repair]
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set block [ord::get_db_block]
set file [open $::env(STAGE_RESULT) w]
puts $file "setup_ps\t[worst max]\tsetup_failing\t[failing max]\thold_ps\t[worst min]\thold_failing\t[failing min]\tscan_en_repair\t[scan_enable_repair]"
close $file
puts "PASS [exec cat $::env(STAGE_RESULT)]"
