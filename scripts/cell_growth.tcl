set lines {}
set failures {}

proc say {{line ""}} {
  lappend ::lines $line
  puts $line
}

proc fail {words} {
  lappend ::failures $words
}

proc write_table {} {
  foreach words $::failures {
    say "FAIL $words"
  }
  if {[llength $::failures] == 0} {
    say "PASS every cell of the database is accounted for"
  }
  set file [open $::env(CELL_GROWTH_TABLE) w]
  puts $file [join $::lines \n]
  close $file
}

proc stop {words} {
  fail $words
  write_table
  exit 1
}

foreach name {CELL_GROWTH_DATABASE CELL_GROWTH_NETLIST CELL_GROWTH_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set database $::env(CELL_GROWTH_DATABASE)
set netlist $::env(CELL_GROWTH_NETLIST)

# database
if {![file readable $database]} {
  stop "the database $database cannot be read"
}
if {[catch {read_db $database} message]} {
  stop "the database $database cannot be read: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "the database $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc family {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  regsub {x(p?[0-9]+)[a-z0-9]*$} $base {} base
  return $base
}

# the logic function of a cell: the clock inverters (CKINVDC) are inverters,
# which repair may size a kept inverter to
proc function {master_name} {
  set base [family $master_name]
  if {$base eq "CKINVDC"} {
    return INV
  }
  return $base
}

proc is_register {master_name} {
  regexp {^(DFF|SDF|DLL|DHL|ICG)} [family $master_name]
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc unescape {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# synthesized netlist: one flat module, every line a declaration, a cell or one of its pins
if {![file readable $netlist]} {
  stop "the netlist $netlist cannot be read"
}
set synthesized [dict create]
set synthesized_blocks [dict create]
set statements 0
set modules {}
set unparsed {}
set unknown [dict create]
set state outside
set number 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  incr number
  if {$state eq "comment"} {
    if {[string first "*/" $line] >= 0} {
      set state outside
    }
    continue
  }
  if {$state in {header pins}} {
    if {[regexp {\)\s*;\s*$} $line]} {
      set state outside
    }
    continue
  }
  if {[regexp {^\s*(//.*)?$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*/\*} $line]} {
    set state comment
    continue
  }
  if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
    lappend modules $module
    if {![regexp {\)\s*;\s*$} $line]} {
      set state header
    }
    continue
  }
  if {[regexp {^\s*((input|output|inout|wire|reg|assign)\s.*;|endmodule)\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master_name name rest]} {
    regsub {^\\} $name {} name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      dict lappend unknown $master_name $number
    } elseif {[$master isBlock]} {
      dict set synthesized_blocks $name $master_name
    } else {
      incr statements
      dict set synthesized $name $master_name
    }
    if {![regexp {\)\s*;\s*$} $rest]} {
      set state pins
    }
    continue
  }
  lappend unparsed $number
}
close $file
if {$state ne "outside"} {
  fail "the netlist ends inside a statement ($state)"
}
dict for {master_name numbers} $unknown {
  fail "[llength $numbers] netlist cells of $master_name, first at line [lindex $numbers 0], which no library of the database holds"
}
if {[llength $unparsed] > 0} {
  fail "[llength $unparsed] netlist lines not understood, first at line [lindex $unparsed 0]"
}
if {[llength $modules] != 1} {
  fail "the netlist holds [llength $modules] modules ([join $modules {, }]), not one flat module"
} elseif {[lindex $modules 0] ne [$block getName]} {
  fail "the netlist is of [lindex $modules 0], the database of [$block getName]"
}
if {$statements == 0} {
  stop "the netlist $netlist holds no standard cells"
}

# added cells are named by the step that placed them; tie cells by their loads
set kinds {
  {setup and design repair} {rebuffer split clone load_slew max_length wire remap}
  hold {hold}
  {clock tree} {clkbuf_leaf clkbuf_sram clkbuf clkload clkdelay spine_delay spine tree_delay}
  scan {scan_lockup scan_gate scan_in_buffer scan_out_buffer}
  {port buffers} {input output port_buffer}
  {planned trees} {tree}
  {feed repeaters} {feed_repeater}
  {spare cells} {spare}
}
set patterns {
  rebuffer {^rebuffer\d+$} split {^split\d+$} clone {^clone\d+$} load_slew {^load_slew\d+$}
  max_length {^max_length\d+$} wire {^wire\d+$} remap {^remap\d+$} hold {^hold\d+$}
  clkbuf_leaf {^clkbuf_leaf_\d+_} clkbuf_sram {^clkbuf_sram_\d+$} clkbuf {^clkbuf_\d+_}
  clkload {^clkload\d+$} clkdelay {^clkdelay_\S+_\d+$}
  spine_delay {^spine_delay_\d+_\d+$} spine {^spine_\d+_(root|trunk|branch_\d+)$} tree_delay {^tree_delay_\d+$}
  scan_lockup {^scan_lockup_\d+$} scan_gate {^scan_gate_\d+$}
  scan_in_buffer {^scan_in_buffer_\d+$} scan_out_buffer {^scan_out_buffer_\d+$}
  input {^input\d+$} output {^output\d+$} port_buffer {^port_buffer_\d+$}
  tree {^tree_(\d+|port)_\d+_} feed_repeater {^feed_repeater\d+$}
  spare {^spare_\d+_[a-z0-9]+_\d+$}
}

proc classify {name master} {
  if {[regexp [dict get $::patterns spare] $name]} {
    return [list {spare cells} spare]
  }
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return [list {tie cells} [family [$master getName]]]
  }
  foreach {kind prefixes} $::kinds {
    foreach prefix $prefixes {
      if {[regexp [dict get $::patterns $prefix] $name]} {
        return [list $kind $prefix]
      }
    }
  }
  regexp {^[^0-9.\[/]*} $name prefix
  if {$prefix eq ""} {
    set prefix "(no prefix)"
  }
  return [list other $prefix]
}

proc add_to {table key cell_area} {
  upvar $table counts
  if {![dict exists $counts $key]} {
    dict set counts $key {0 0.0}
  }
  lassign [dict get $counts $key] count total
  dict set counts $key [list [incr count] [expr {$total + $cell_area}]]
}

# database cells against the netlist
set added [dict create]
set added_by_kind [dict create]
set physical [dict create]
set kept [dict create]
set final 0
set final_area 0.0
set final_registers 0
set spare_flops 0
set resized 0
set swapped 0
set changed {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend blocks [unescape [$inst getName]]
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    switch -glob $master_name {
      TAPCELL* {set group taps}
      DECAP* {set group decap}
      FILLER* {set group fill}
      default {set group [family $master_name]}
    }
    add_to physical $group [area $master]
    continue
  }
  incr final
  set final_area [expr {$final_area + [area $master]}]
  set name [unescape [$inst getName]]
  if {[is_register $master_name]} {
    incr final_registers
    if {[regexp [dict get $patterns spare] $name]} {
      incr spare_flops
    }
  }
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    dict set kept $name 1
    if {$before eq $master_name} {
      continue
    }
    incr resized
    if {[family $before] eq "DFFHQN" && [family $master_name] eq "SDFH"} {
      incr swapped
    } elseif {[function $before] ne [function $master_name]} {
      lappend changed "$name ($before to $master_name)"
    }
    continue
  }
  set kind [classify $name $master]
  dict set added [$inst getName] $kind
  add_to added_by_kind $kind [area $master]
}

# synthesized cells that are gone
set removed_by_kind [dict create]
set synthesized_area 0.0
set synthesized_registers 0
set kept_registers 0
dict for {name master_name} $synthesized {
  set master [$db findMaster $master_name]
  set synthesized_area [expr {$synthesized_area + [area $master]}]
  if {[is_register $master_name]} {
    incr synthesized_registers
    if {[dict exists $kept $name]} {
      incr kept_registers
    }
  }
  if {[dict exists $kept $name]} {
    continue
  }
  switch -regexp [family $master_name] {
    {^(BUF|HB)} {set kind buffers}
    {^(INV|CKINV)} {set kind inverters}
    {^TIE} {set kind {tie cells}}
    {^(DFF|SDF|DLL|DHL|ICG)} {set kind registers}
    default {set kind {logic gates}}
  }
  add_to removed_by_kind $kind [area $master]
}

say "cell growth of [$block getName]"
say "database: $database"
say "netlist:  $netlist"
say

# added cells by kind
set row_format "%-26s %-18s %8s %12s"
say [format $row_format kind prefix cells "area (um2)"]
set added_count 0
set added_area 0.0
set other_rows {}
foreach kind {{setup and design repair} hold {clock tree} scan {port buffers} {planned trees} {feed repeaters} {spare cells} {tie cells} other} {
  set rows {}
  dict for {key value} $added_by_kind {
    if {[lindex $key 0] eq $kind} {
      lappend rows [list [lindex $key 1] {*}$value]
    }
  }
  set kind_count 0
  set kind_area 0.0
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row prefix count total
    say [format $row_format $kind $prefix $count [format %.2f $total]]
    incr kind_count $count
    set kind_area [expr {$kind_area + $total}]
  }
  if {[llength $rows] == 0} {
    say [format $row_format $kind "(none)" 0 0.00]
  } elseif {[llength $rows] > 1} {
    say [format $row_format $kind "all" $kind_count [format %.2f $kind_area]]
  }
  if {$kind eq "other"} {
    set other_rows $rows
  }
  incr added_count $kind_count
  set added_area [expr {$added_area + $kind_area}]
}
say [format $row_format "added" "" $added_count [format %.2f $added_area]]
say

set removed_count 0
set removed_area 0.0
foreach kind {buffers inverters {tie cells} registers {logic gates}} {
  if {[dict exists $removed_by_kind $kind]} {
    lassign [dict get $removed_by_kind $kind] count total
    say [format $row_format "removed" $kind $count [format %.2f $total]]
    incr removed_count $count
    set removed_area [expr {$removed_area + $total}]
  }
}
say [format $row_format "removed" "all" $removed_count [format %.2f $removed_area]]
say

say [format $row_format "synthesized" "" $statements [format %.2f $synthesized_area]]
say [format $row_format "kept" "" [dict size $kept] ""]
say [format $row_format "kept" "other master" $resized ""]
say [format $row_format "kept" "scan swap" $swapped ""]
say [format $row_format "final" "" $final [format %.2f $final_area]]
say [format "%-26s %-18s %8.1f%%" "growth" "" [expr {100.0 * ($final - $statements) / $statements}]]
say

dict for {group value} $physical {
  lassign $value count total
  say [format $row_format "physical, not counted" $group $count [format %.2f $total]]
}
say [format $row_format "blocks" "" [llength $blocks] ""]
say

# reconciliation
set balance [expr {$statements - $removed_count + $added_count}]
say "logic cells: $statements synthesized - $removed_count removed + $added_count added = $balance, database $final"
if {$balance != $final} {
  fail "logic cells do not reconcile: $statements - $removed_count + $added_count = $balance, database $final"
}
if {$statements != [dict size $synthesized]} {
  fail "the netlist repeats [expr {$statements - [dict size $synthesized]}] cell names"
}

# the flow removes no register and adds none but lockup latches and spare flops
set lockups 0
if {[dict exists $added_by_kind {scan scan_lockup}]} {
  set lockups [lindex [dict get $added_by_kind {scan scan_lockup}] 0]
}
say "registers: $synthesized_registers synthesized, $kept_registers kept, $lockups lockup latches and $spare_flops spare flops added, database $final_registers"
if {$kept_registers != $synthesized_registers} {
  fail "[expr {$synthesized_registers - $kept_registers}] synthesized registers are not in the database"
}
if {$synthesized_registers + $lockups + $spare_flops != $final_registers} {
  fail "registers do not reconcile: $synthesized_registers synthesized + $lockups lockup latches + $spare_flops spare flops, database $final_registers"
}
if {[llength $changed] > 0} {
  fail "[llength $changed] kept cells changed function, first [lindex $changed 0]"
}
set missing_blocks {}
foreach name [dict keys $synthesized_blocks] {
  if {$name ni $blocks} {
    lappend missing_blocks $name
  }
}
say "blocks: [dict size $synthesized_blocks] synthesized, [llength $blocks] in the database"
if {[llength $missing_blocks] > 0 || [llength $blocks] != [dict size $synthesized_blocks]} {
  fail "blocks differ: [llength $blocks] in the database, [dict size $synthesized_blocks] synthesized, [llength $missing_blocks] of those missing"
}
if {[llength $other_rows] > 0} {
  say "added cells of no known kind: [llength $other_rows] prefixes, listed as other"
}
say

# repair buffers by the synthesized net that they carry: the walk runs up
# through added buffers and inverters to the first original driver or port
proc single_input {master} {
  if {![dict exists $::single $master]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    dict set ::single $master [expr {$inputs == 1 && $outputs == 1}]
  }
  dict get $::single $master
}
set single [dict create]

proc added_buffer {inst} {
  expr {[dict exists $::added [$inst getName]] && [single_input [$inst getMaster]]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list pin "[unescape [$inst getName]]/[[$iterm getMTerm] getName]" $inst]
    }
  }
  return [list none "(undriven)" NULL]
}

proc source_net {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    lassign [net_driver $net] kind driver inst
    if {$kind ne "pin" || ![added_buffer $inst] || [input_net $inst] eq "NULL"} {
      return [list $net $driver]
    }
    set net [input_net $inst]
  }
  return [list $net "(loop)"]
}

# loads behind the added buffers of a net, as synthesis had them on it
proc sinks {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[added_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      } else {
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
  }
  return $count
}

set by_source [dict create]
set by_driver [dict create]
set walked 0
set repair_cells 0
foreach {name kind} $added {
  if {[lindex $kind 0] ne "setup and design repair"} {
    continue
  }
  incr repair_cells
  set inst [$block findInst $name]
  if {![single_input [$inst getMaster]] || [input_net $inst] eq "NULL"} {
    continue
  }
  incr walked
  lassign [source_net [input_net $inst]] net driver
  lassign [net_driver $net] driver_kind driver_name driver_inst
  if {$driver_inst eq "NULL"} {
    dict incr by_driver "($driver_kind)"
  } elseif {[[$driver_inst getMaster] isBlock]} {
    dict incr by_driver [[$driver_inst getMaster] getName]
  } else {
    dict incr by_driver [family [[$driver_inst getMaster] getName]]
  }
  set key [unescape [$net getName]]
  if {[dict exists $by_source $key]} {
    dict set by_source $key count [expr {[dict get $by_source $key count] + 1}]
  } else {
    dict set by_source $key [dict create count 1 driver $driver net $net]
  }
}

set single_buffered 0
dict for {key value} $by_source {
  if {[dict get $value count] == 1} {
    incr single_buffered
  }
}
say "setup and design repair: $walked of $repair_cells cells are buffers or inverters, on [dict size $by_source] source nets, $single_buffered of them with one"
set net_format "%4s %8s %8s  %-50s %s"
say [format $net_format rank buffers sinks net driver]
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $by_source {list $key [dict get $value count]}]]
set rank 0
foreach entry [lrange $ranked 0 14] {
  lassign $entry key count
  set value [dict get $by_source $key]
  say [format $net_format [incr rank] $count [sinks [dict get $value net]] $key [dict get $value driver]]
}
say

say [format "%-26s %8s" "source driver" buffers]
foreach {driver count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_driver] 0 19] {
  say [format "%-26s %8s" $driver $count]
}
say

write_table
if {[llength $failures] > 0} {
  exit 1
}
