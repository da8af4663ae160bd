# Spare cells of one stage database against the level's spare list, in the router.
#
#   SPARES_LIST      the level's spare list (spares.tsv in its reports folder)
#   SPARES_DATABASE  a stage's .odb, or a DEF read with SPARES_LEFS
#   SPARES_STAGE     3_place, 4_cts, 5_route or 6_final; flops are built with the clock
#                    tree, so at 3_place their sites must be held free instead
#   SPARES_RESULT    optional output: the counts by kind, one tab-separated line
#   SPARES_USED      optional, on a metal-only ECO: its list of used spares (instance, kind,
#                    master, group, drives), which are checked as connected instead
#   SPARES_REMAINING optional, with SPARES_USED: the ECO's own spare list, which must be
#                    the spare list less the used spares
#   SPARES_EDITS     optional, with SPARES_USED: the ECO's edit list (lines 'connect
#                    INSTANCE PIN NET'), which gives each used spare's pins their nets
#
# Fails when a listed spare is missing, has another master, lies elsewhere, is not
# dont_touch, has an input off its group's tie-low net or an output on a net, when a
# tie-low net reaches anything but its group, when a spare is not listed, or when a
# row site lies farther than 30 um from a group. A used spare fails instead when an
# input is open or not driven once, when every input or a flop's clock is still on its
# tie-low net, or when its outputs drive other nets or loads than its row says. With
# the edit list, each input of a used spare must be on the net that the list gives it,
# and an input that the list leaves out on its group's tie-low net.

foreach name {SPARES_LIST SPARES_DATABASE SPARES_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SPARES FAIL: $name is not set"
    exit 1
  }
}
set stage $::env(SPARES_STAGE)
if {$stage ni {3_place 4_cts 5_route 6_final}} {
  puts "SPARES FAIL: no stage $stage"
  exit 1
}

# spare list
set entries {}
if {[catch {open $::env(SPARES_LIST)} channel]} {
  puts "SPARES FAIL: $::env(SPARES_LIST) cannot be read"
  exit 1
}
set header [gets $channel]
if {$header ne "instance\tkind\tmaster\tx\ty\tgroup"} {
  puts "SPARES FAIL: $::env(SPARES_LIST) has no spare list header"
  exit 1
}
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] ||
      ![string is double -strict [lindex $fields 4]] || ![string is integer -strict [lindex $fields 5]]} {
    puts "SPARES FAIL: line $number of $::env(SPARES_LIST) is not a spare entry: $line"
    exit 1
  }
  lappend entries $fields
}
close $channel
if {[llength $entries] == 0} {
  puts "SPARES FAIL: $::env(SPARES_LIST) lists no spare"
  exit 1
}

# used spares of an ECO, by name: kind, master, group and each output's net and loads
proc read_list {file header} {
  if {[catch {open $file} channel]} {
    puts "SPARES FAIL: $file cannot be read"
    exit 1
  }
  if {[gets $channel] ne $header} {
    puts "SPARES FAIL: $file has no header '[string map [list \t { }] $header]'"
    exit 1
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}
set used [dict create]
set using [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
if {$using} {
  foreach row [read_list $::env(SPARES_USED) "instance\tkind\tmaster\tgroup\tdrives"] {
    if {[llength $row] != 5} {
      puts "SPARES FAIL: $::env(SPARES_USED) holds a line that is no used spare: [join $row { }]"
      exit 1
    }
    lassign $row name kind master group drives
    set outputs [dict create]
    foreach output [split $drives] {
      if {![regexp {^([^=]+)=([^:]+):(.*)$} $output -> pin net loads]} {
        puts "SPARES FAIL: $::env(SPARES_USED) gives $name an output '$output' that is not PIN=NET:LOADS"
        exit 1
      }
      dict set outputs $pin [list $net [lsort [split $loads ,]]]
    }
    dict set used $name [list $kind $master $group $outputs]
  }
}

# the edit list: {instance {pin net}} of the spares it connects
set edits [dict create]
set editing [expr {$using && [info exists ::env(SPARES_EDITS)] && $::env(SPARES_EDITS) ne ""}]
if {$editing} {
  if {[catch {open $::env(SPARES_EDITS)} channel]} {
    puts "SPARES FAIL: $::env(SPARES_EDITS) cannot be read"
    exit 1
  }
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> instance pin net]} {
      puts "SPARES FAIL: line $number of $::env(SPARES_EDITS) is no 'connect INSTANCE PIN NET': $line"
      exit 1
    }
    if {[dict exists $edits $instance $pin]} {
      puts "SPARES FAIL: $::env(SPARES_EDITS) connects $instance/$pin twice"
      exit 1
    }
    dict set edits $instance $pin $net
  }
  close $channel
  if {![dict size $edits]} {
    puts "SPARES FAIL: $::env(SPARES_EDITS) holds no edit"
    exit 1
  }
  dict for {name row} $used {
    if {![dict exists $edits $name]} {
      puts "SPARES FAIL: the edit list connects no pin of used spare $name"
      exit 1
    }
  }
}

# layout
# DEF holds no dont_touch, so that is checked on databases alone
set database $::env(SPARES_DATABASE)
set from_def [string match *.def $database]
if {$from_def} {
  puts "spares: $database is a DEF, which does not record dont_touch"
}
if {[catch {
  if {$from_def} {
    foreach lef $::env(SPARES_LEFS) {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  puts "SPARES FAIL: $database cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set faults {}
proc fault {text} {
  lappend ::faults $text
  if {[llength $::faults] <= 20} {
    puts "SPARES FAULT: $text"
  }
}

# used spares against the spare list, and the ECO's own list against both
set spare_rows [dict create]
foreach entry $entries {
  dict set spare_rows [lindex $entry 0] $entry
}
dict for {name row} $used {
  if {![dict exists $spare_rows $name]} {
    fault "used spare $name is not in the spare list"
    continue
  }
  lassign [dict get $spare_rows $name] - kind master x y group
  if {[lrange $row 0 2] ne [list $kind $master $group]} {
    fault "used spare $name is [join [lrange $row 0 2] { }] in the used list and $kind $master $group in the spare list"
  }
}
if {$using && [info exists ::env(SPARES_REMAINING)] && $::env(SPARES_REMAINING) ne ""} {
  set remaining [dict create]
  foreach row [read_list $::env(SPARES_REMAINING) "instance\tkind\tmaster\tx\ty\tgroup"] {
    dict set remaining [lindex $row 0] $row
  }
  dict for {name entry} $spare_rows {
    if {[dict exists $used $name] && [dict exists $remaining $name]} {
      fault "used spare $name is still in [file tail $::env(SPARES_REMAINING)]"
    } elseif {![dict exists $used $name] && ![dict exists $remaining $name]} {
      fault "unused spare $name is missing from [file tail $::env(SPARES_REMAINING)]"
    } elseif {[dict exists $remaining $name] && [dict get $remaining $name] ne $entry} {
      fault "$name differs between [file tail $::env(SPARES_REMAINING)] and the spare list"
    }
  }
  dict for {name row} $remaining {
    if {![dict exists $spare_rows $name]} {
      fault "[file tail $::env(SPARES_REMAINING)] names $name, which the spare list does not"
    }
  }
  puts "spares: [dict size $remaining] of [llength $entries] remain in [file tail $::env(SPARES_REMAINING)]"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a used spare: every input driven once, not all of them left on the tie-low net (a
# flop's clock never), each output on its listed net with its listed loads alone, and
# with the edit list, each input on the net it gives or, left out, on the tie-low net
proc check_used {inst tie outputs} {
  set name [$inst getName]
  set connected [expr {[dict exists $::edits $name] ? [dict get $::edits $name] : {}}]
  set inputs 0
  set tied 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      incr inputs
      if {$net eq "NULL"} {
        fault "$name/$pin of a used spare is open"
        continue
      }
      set drivers 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          incr drivers
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        fault "$name/$pin of a used spare is on [$net getName], which has $drivers drivers"
      }
      if {[$net getName] eq $tie} {
        incr tied
        if {$pin eq "CLK"} {
          fault "the clock $name/CLK of a used spare flop is still on $tie"
        }
      }
      if {$::editing} {
        set wanted [expr {[dict exists $connected $pin] ? [dict get $connected $pin] : $tie}]
        if {[$net getName] ne $wanted} {
          fault "$name/$pin of a used spare is on [$net getName], where the edit list [expr {[dict exists $connected $pin] ? "gives $wanted" : "leaves it on $tie"}]"
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      set listed [expr {[dict exists $outputs $pin] ? [dict get $outputs $pin] : "open"}]
      set found open
      if {$net ne "NULL"} {
        set loads {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend loads [pin_name $other]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [$bterm getName]
        }
        set found [list [$net getName] [lsort $loads]]
      }
      if {$found ne $listed} {
        fault "$name/$pin drives [expr {$found eq "open" ? "nothing" : "[lindex $found 0] ([llength [lindex $found 1]] loads)"}], where the used list gives [expr {$listed eq "open" ? "nothing" : "[lindex $listed 0] ([llength [lindex $listed 1]] loads)"}]"
      }
    }
  }
  if {$tied == $inputs} {
    fault "every input of used spare $name is still on $tie"
  }
}

set held [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict set held [list [$box xMin] [$box yMin]] 1
}

# each listed spare
set listed [dict create]
set members [dict create]
set counts [dict create]
set area 0.0
set centres [dict create]
foreach entry $entries {
  lassign $entry name kind master x y group
  dict set listed $name 1
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  if {$kind eq "flop" && $stage eq "3_place"} {
    if {![dict exists $held [list $x $y]]} {
      fault "the site of $name is not held at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name ($kind) is removed"
    continue
  }
  dict lappend members $group $inst
  dict lappend centres $group [list $x $y]
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name is resized from $master to [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {$inst_x != $x || $inst_y != $y} {
    fault [format "%s is moved from (%.3f, %.3f) to (%.3f, %.3f)" $name [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}]]
  }
  if {!$from_def && ![$inst isDoNotTouch]} {
    fault "$name is not dont_touch"
  }
  set tie spare_${group}_tie
  if {[dict exists $used $name]} {
    check_used $inst $tie [lindex [dict get $used $name] 3]
    dict incr counts $kind
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$kind eq "tielo" && [$iterm isOutputSignal]} {
      if {$net_name ne $tie} {
        fault "$name/$pin drives $net_name, not $tie"
      }
    } elseif {[$iterm isInputSignal] && $net_name ne $tie} {
      fault "$name/$pin is connected to $net_name, not $tie"
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      fault "$name/$pin is connected to $net_name"
    }
  }
  dict incr counts $kind
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}

# each group's tie-low net reaches its own spares alone
dict for {group insts} $members {
  set net [$block findNet spare_${group}_tie]
  if {$net eq "NULL"} {
    fault "group $group has no tie-low net spare_${group}_tie"
    continue
  }
  foreach bterm [$net getBTerms] {
    fault "spare_${group}_tie reaches port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $insts [$iterm getInst]] < 0} {
      fault "spare_${group}_tie reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# spares the list does not know
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fault "[$inst getName] is not in the spare list"
  }
}

# reach: every row site within 30 um of a group's centre
set group_centres {}
dict for {group places} $centres {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  lappend group_centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set farthest 0.0
set farthest_site {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set step [expr {40 * [[$row getSite] getWidth]}]
  for {set x [$box xMin]} {$x <= [$box xMax] + $step - 1} {incr x $step} {
    set x [expr {min($x, [$box xMax])}]
    set nearest 1e30
    foreach centre $group_centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_site [list $x $y]
    }
  }
}
set farthest [expr {$farthest / $dbu}]
if {$farthest > 30.0} {
  fault [format "the row site at (%.1f, %.1f) lies %.1f um from the nearest spare group" \
    [expr {[lindex $farthest_site 0] / $dbu}] [expr {[lindex $farthest_site 1] / $dbu}] $farthest]
}

# area: the spares' share of the cells, and the utilization with them, as the
# cells' area over the core's less the macros'
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set groups [llength $group_centres]
set kinds {}
foreach kind {flop nand2 nor2 inv and2 or2 xor2 aoi22 oai22 buf mux tielo} {
  lappend kinds "$kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]"
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "spares $stage: $total in $groups groups: [join $kinds {, }]"
puts [format "spares $stage: %.1f um2, %.2f%% of %.1f um2 of cells; farthest row site %.1f um from a group" \
  $area [expr {100.0 * $area / $cell_area}] $cell_area $farthest]
puts [format "utilization $stage: %.1f%% with the spares (%.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]

if {[info exists ::env(SPARES_RESULT)] && $::env(SPARES_RESULT) ne ""} {
  set channel [open $::env(SPARES_RESULT) w]
  puts $channel [join [list $stage $total $groups {*}[lmap item $kinds {lindex $item 1}] [format %.1f $area] \
    [format %.1f $farthest] [llength $faults]] \t]
  close $channel
}
if {[llength $faults]} {
  puts "SPARES FAIL $stage: [llength $faults] faults in $database"
  exit 1
}
if {$using} {
  puts "SPARES PASS $stage: [llength $entries] listed spares in place, [dict size $used] of them connected as the used list[expr {$editing ? { and the edit list give} : { gives}}] and the rest tied low and unconnected"
} else {
  puts "SPARES PASS $stage: [llength $entries] listed spares in place, tied low and unconnected"
}
exit 0
