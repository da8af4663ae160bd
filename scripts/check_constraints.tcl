# usage, from the repository root:
#   tclsh scripts/check_constraints.tcl [-build FOLDER] [-netlist LEVEL NETLIST] [-work FOLDER] [LEVEL.MODE.sdc ...]
# a level's synthesized netlist is FOLDER/LEVEL/synth.v unless -netlist names another, and the
# results go into FOLDER/constraints_check unless -work names another

# inside the timer
if {[info commands read_sdc] ne ""} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)

  # read as sign-off reads it, with the clock tree taken as built
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "SDC-ERROR $message"
    exit 1
  }
  write_sdc -no_timestamp -digits 4 $::env(CHECK_OUT)

  # the cell behind each generated clock's pin
  set facts [open $::env(CHECK_OUT).cells w]
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      set name [get_full_name $pin]
      set instance [string range $name 0 [expr {[string last / $name] - 1}]]
      if {$instance ne ""} {
        puts $facts [list [get_name $clock] $name [get_property [get_cells $instance] ref_name]]
      }
    }
  }
  close $facts
  exit 0
}

# specification
set hold_uncertainty 8
set between_ratios 22
set ratio_clocks {clk_core clk_half clk_quarter}
set clocks {
  dss.func {clk_core {740.7 22} clk_half {1481.4 44} clk_quarter {2962.8 89} clk_ring {5000 150}}
  dss.scan {clk_core {10000 300} clk_ring {10000 300}}
  dss_lane.func {clk_core {740.7 22} clk_half {1481.4 44}}
  dss_lane.scan {clk_core {10000 300} clk_half {10000 300}}
}
set pin_latency_levels {dss_lane}
set gates {
  dss.func {clk_half {u_half_gate {1 2 5}} clk_quarter {u_quarter_gate {1 2 9}}}
}

set build build
set netlists {}
set work {}
set sdc_files {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-build"} {
    incr index
    set build [lindex $argv $index]
  } elseif {$word eq "-netlist"} {
    dict set netlists [lindex $argv $index+1] [lindex $argv $index+2]
    incr index 2
  } elseif {$word eq "-work"} {
    incr index
    set work [lindex $argv $index]
  } else {
    lappend sdc_files $word
  }
}
if {![llength $sdc_files]} {
  set sdc_files [lsort [glob constraints/*.sdc]]
}

set passed 0
set failed 0
proc judge {sdc item ok words} {
  global passed failed
  if {$ok} {
    incr passed
  } else {
    incr failed
    puts "FAIL $sdc: $item: $words"
  }
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

# kit libraries in ps and fF first, so that the timer keeps their units
proc libraries {netlist} {
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set libs {}
  foreach vt {RVT LVT SLVT} suffix {R L SL} {
    if {$vt eq "RVT" || [regexp "_ASAP7_75t_$suffix\\M" $text]} {
      foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
      }
      lappend libs {*}[glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libs $platform/$macro.lib
  }
  return $libs
}

if {$work eq ""} {
  set work [file join $build constraints_check]
}
file mkdir $work

foreach sdc $sdc_files {
  set name [file tail $sdc]
  lassign [split $name .] level mode
  set case $level.$mode
  if {![dict exists $clocks $case]} {
    judge $sdc name 0 "names no known level and mode (LEVEL.MODE...sdc)"
    continue
  }
  set netlist [expr {[dict exists $netlists $level] ? [dict get $netlists $level] : [file join $build $level synth.v]}]
  if {![file exists $netlist]} {
    judge $sdc netlist 0 "$netlist is missing, so the SDC can't be read"
    continue
  }

  # the timer reads the SDC on the level's synthesized netlist and writes it back in normal form
  set out [file join $work [file rootname $name].sdc]
  file delete -force $out $out.cells
  set ::env(CHECK_LIBS) [libraries $netlist]
  set ::env(CHECK_NETLIST) $netlist
  set ::env(CHECK_TOP) $level
  set ::env(CHECK_SDC) $sdc
  set ::env(CHECK_OUT) $out
  set status [catch {exec sta -no_init -no_splash -exit [info script] 2>@1} log]
  set channel [open $out.log w]
  puts $channel $log
  close $channel
  if {$status || ![file exists $out]} {
    set reason [lindex [regexp -line -inline {^SDC-ERROR (.*)$} $log] 1]
    if {$reason eq ""} {
      set reason "see $out.log"
    }
    judge $sdc read 0 "the timer could not read it: $reason"
    continue
  }
  set unmatched {}
  foreach line [split $log \n] {
    if {[string match Warning* $line] && [string first [file tail $sdc] $line] >= 0} {
      lappend unmatched $line
    }
  }
  judge $sdc warnings [expr {![llength $unmatched]}] [join $unmatched "; "]

  # the SDC in normal form
  set channel [open $out]
  set lines [split [read $channel] \n]
  close $channel
  set periods {}
  set waveforms {}
  set generated {}
  set own {}
  set between {}
  set placeholders {}
  set source_latency {}
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{([^\}]*)\})?} $line -> clock period waveform]} {
      dict set periods $clock $period
      dict set waveforms $clock $waveform
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-edges \{([^\}]*)\} \[get_pins \{([^\}]*)\}\]} $line -> clock edges pins]} {
      dict set generated $clock [list $edges $pins [regexp -inline {\-master_clock \[get_clocks \{(\S+)\}\]} $line]]
    } elseif {[regexp {^create_generated_clock -name (\S+)} $line -> clock]} {
      dict set generated $clock [list {} {} {}]
    } elseif {[regexp {^set_clock_uncertainty(?: -(setup|hold))? (\S+) (\S+)$} $line -> kind value clock]} {
      foreach side [expr {$kind eq "" ? {setup hold} : $kind}] {
        dict set own $clock $side $value
      }
    } elseif {[regexp {^set_clock_uncertainty -(?:rise_|fall_)?from \[get_clocks \{(\S+)\}\] -(?:rise_|fall_)?to \[get_clocks \{(\S+)\}\]\s+(?:-(setup|hold) )?(\S+)$} $line -> from to kind value]} {
      foreach side [expr {$kind eq "" ? {setup hold} : $kind}] {
        dict lappend between "$from $to $side" $value
      }
    } elseif {[regexp {^set_clock_latency -source -(early|late) (\S+) \[get_clocks \{(\S+)\}\]} $line -> side value clock]} {
      dict set source_latency $clock $side $value
    } elseif {[regexp {^set_clock_latency} $line]} {
      lappend placeholders $line
    }
  }

  # clocks and their own uncertainty
  set specified [dict get $clocks $case]
  dict for {clock figures} $specified {
    lassign $figures period setup
    set present [expr {[dict exists $periods $clock] || [dict exists $generated $clock]}]
    judge $sdc "$clock defined" $present "no clock of that name"
    if {!$present} {
      continue
    }
    if {[dict exists $periods $clock]} {
      set given [dict get $periods $clock]
      judge $sdc "$clock period" [near $given $period] "$given ps, specified $period ps"
      set waveform [dict get $waveforms $clock]
      judge $sdc "$clock phase" [expr {$waveform eq "" || [near [lindex $waveform 0] 0]}] "rises at [lindex $waveform 0] ps, not with clk_core"
    }
    foreach side {setup hold} wanted [list $setup $hold_uncertainty] {
      if {[dict exists $own $clock $side]} {
        set given [dict get $own $clock $side]
        judge $sdc "$clock own $side uncertainty" [near $given $wanted] "$given ps, specified $wanted ps"
      } else {
        judge $sdc "$clock own $side uncertainty" 0 "not set, specified $wanted ps"
      }
    }
  }

  # between ratios, in both directions and for every pair of edges
  if {$mode eq "func"} {
    set ratios {}
    foreach clock $ratio_clocks {
      if {[dict exists $specified $clock]} {
        lappend ratios $clock
      }
    }
    foreach from $ratios {
      foreach to $ratios {
        if {$from eq $to} {
          continue
        }
        foreach side {setup hold} wanted [list $between_ratios $hold_uncertainty] {
          set key "$from $to $side"
          set values [expr {[dict exists $between $key] ? [dict get $between $key] : {}}]
          set ok [expr {[llength $values] == 4}]
          foreach value $values {
            set ok [expr {$ok && [near $value $wanted]}]
          }
          judge $sdc "$from to $to $side uncertainty" $ok "[expr {[llength $values] ? [lsort -unique $values] : {none}}] ps for the four edge pairs, specified $wanted ps"
        }
      }
    }
  }

  # generated clocks on the clock-gate outputs
  if {[dict exists $gates $case]} {
    set cells {}
    if {[file exists $out.cells]} {
      set channel [open $out.cells]
      foreach row [split [string trim [read $channel]] \n] {
        dict set cells [lindex $row 1] [lindex $row 2]
      }
      close $channel
    }
    dict for {clock gate} [dict get $gates $case] {
      lassign $gate instance edges
      if {![dict exists $generated $clock]} {
        judge $sdc "$clock on its gate" 0 "not a generated clock"
        continue
      }
      lassign [dict get $generated $clock] given_edges pin master
      set cell [expr {[dict exists $cells $pin] ? [dict get $cells $pin] : ""}]
      set on_gate [expr {[string match *$instance* $pin] && [string match */GCLK $pin] && [string match ICG* $cell]}]
      judge $sdc "$clock on its gate" $on_gate "created on '$pin' ($cell), not on the GCLK pin of the $instance clock gate"
      judge $sdc "$clock master" [expr {[lindex $master 1] eq "clk_core"}] "master '[lindex $master 1]', not clk_core"
      judge $sdc "$clock edges" [expr {$given_edges eq $edges}] "-edges {$given_edges}, the gate's pattern is {$edges}"
    }
  }

  # the lane's pins carry the top's variation and pin-to-pin skew as one early and late spread
  if {$level in $pin_latency_levels} {
    set spreads {}
    foreach clock [dict keys $specified] {
      if {[dict exists $source_latency $clock early] && [dict exists $source_latency $clock late]} {
        lappend spreads [list [dict get $source_latency $clock early] [dict get $source_latency $clock late]]
      } else {
        lappend spreads {}
      }
    }
    set first [lindex $spreads 0]
    set ok [expr {[llength $first] == 2 && [lindex $first 1] > [lindex $first 0] && [llength [lsort -unique $spreads]] == 1}]
    judge $sdc "pin latency spread" $ok "early and late source latency of [dict keys $specified]: $spreads, where every clock pin needs the same spread"
  }

  # clocks are propagated at sign-off, so no network latency may stand in for the tree
  judge $sdc "latency placeholders" [expr {![llength $placeholders]}] [join $placeholders "; "]
}

puts "constraints: $passed passed, $failed failed"
exit [expr {$failed > 0}]
