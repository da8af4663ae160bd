# the spare list of a stage: every spare cell where detailed placement left it,
# after which each is held in place. Flops not yet built keep the sites that
# the list of the placement stage gives them
proc spare_list {file {planned ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] $kind [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] $group]
    $inst setPlacementStatus FIRM
  }
  # unbuilt flops keep their planned sites; built cells report how far they moved
  set largest 0.0
  if {$planned ne ""} {
    set channel [open $planned]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      set inst [$block findInst [lindex $fields 0]]
      if {$inst eq "NULL"} {
        if {[lindex $fields 1] eq "flop"} {
          lappend rows $fields
        }
        continue
      }
      lassign [$inst getLocation] x y
      set largest [expr {max($largest, abs($x / double($dbu) - [lindex $fields 3]) + abs($y / double($dbu) - [lindex $fields 4]))}]
    }
    close $channel
    puts [format "spare cells: largest move by detailed placement %.2f um" $largest]
  }
  set rows [lsort -command {apply {{a b} {
    expr {[lindex $a 5] != [lindex $b 5] ? [lindex $a 5] - [lindex $b 5] : [string compare [lindex $a 0] [lindex $b 0]]}
  }}} $rows]
  set channel [open $file.new w]
  puts $channel "instance\tkind\tmaster\tx\ty\tgroup"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $file.new $file
  puts "spare cells: [llength $rows] listed in $file"
}
