# equivalence of one level's last netlist with its RTL: gatesyn writes the
# reference, eqcheck proves the netlist against it; make passes the level
# through the environment, and only eqcheck's exit 0 passes

set level $::env(EQUIV_LEVEL)
set folder $::env(EQUIV_FOLDER)
set inputs $folder/inputs

# eqcheck refuses paths through symbolic links and inputs in its own folder
file delete -force $folder
file mkdir $inputs

proc run {log args} {
  puts "equiv: [lindex $args 0] [lrange $args 1 3] ..."
  if {[catch {exec {*}$args >& $log} message]} {
    puts [exec tail -20 $log]
    error "[lindex $args 0] failed: see $log"
  }
}

# libraries, unpacked for the checker
set libraries {}
foreach lib [concat $::env(EQUIV_CELL_LIBS) $::env(EQUIV_MACRO_LIBS)] {
  set name [file tail [file rootname [regsub {\.gz$} $lib {}]]].lib
  if {[string match *.gz $lib]} {
    exec gzip -dc $lib > $inputs/$name
  } else {
    file copy $lib $inputs/$name
  }
  lappend libraries inputs/$name
}

# reference: the RTL as word-level cells, without the scan outputs, which the
# RTL ties low and the stitched netlist drives from its chains
set reference [list gatesyn ref --top $level -o $inputs/reference.v --findings $inputs/findings.txt \
  --remove-port scan_out]
foreach lib [concat $::env(EQUIV_CELL_LIBS) $::env(EQUIV_MACRO_LIBS)] {
  lappend reference --lib $lib
}
foreach box $::env(EQUIV_BLACKBOXES) {
  lappend reference --blackbox $box
}
run $folder/reference.log {*}$reference {*}$::env(EQUIV_RTL)

# the netlist, with scan_out made an inner net
proc inner_scan_out {from to} {
  set source [open $from]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $line -> range]} {
      set line "  wire ${range}scan_out;"
    }
    lappend lines $line
  }
  set text [join $lines \n]
  set header_end [string first ");" $text]
  set ports [lmap port [split [string range $text 0 [expr {$header_end - 1}]] ,] {
    if {[string trim $port] eq "scan_out"} continue
    set port
  }]
  set netlist [open $to w]
  puts $netlist "[join $ports ,][string range $text $header_end end]"
  close $netlist
}
inner_scan_out $::env(EQUIV_NETLIST) $inputs/netlist.v

# Against a golden netlist (EQUIV_GOLDEN) the check runs gate to gate without the stages of
# synthesis: an ECO's netlist against the resynthesized RTL, whose own check runs apart
set golden [expr {[info exists ::env(EQUIV_GOLDEN)] ? $::env(EQUIV_GOLDEN) : ""}]
if {$golden ne ""} {
  inner_scan_out $golden $inputs/golden.v
}

# the stages of synthesis guide the search; they name the black boxes without
# defining them, so each gets the boxes' ports from the reference
if {$golden eq ""} {
  file copy $::env(EQUIV_STAGES) $inputs/stages
}
if {$golden eq "" && [llength $::env(EQUIV_BLACKBOXES)] > 0} {
  set boxes [open $inputs/reference.v.boxes]
  set box_text [read $boxes]
  close $boxes
  foreach stage [glob $inputs/stages/*.v] {
    set file [open $stage]
    set text [read $file]
    close $file
    set file [open $stage w]
    puts $file $box_text
    puts -nonewline $file $text
    close $file
  }
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
if {$golden eq ""} {
  puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
} else {
  puts $job "  - \['inputs/golden.v', 'inputs/reference.v.boxes'\]"
}
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: $level"
puts $job "verilog_design2_top: $level"
puts $job "liberty_files: \[[join [lmap lib $libraries {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: [expr {$golden eq "" ? "true" : "false"}]"
puts $job "clock: \[[join $::env(EQUIV_CLOCKS) {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$golden eq ""} {
  puts $job "hints: \['inputs/stages'\]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $job "report_json: report.json"
close $job

cd $folder
set status [catch {exec eqcheck --config job.yaml >& equiv.log} message options]
puts [exec tail -12 equiv.log]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equiv: $level not proved (eqcheck exit $code)"
  exit 1
}
puts "equiv: $level proved equivalent"
