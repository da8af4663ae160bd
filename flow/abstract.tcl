# one corner of the lane's timing view, with its LEF; each corner has a session
# of its own, since a second corner's libraries would lend the first its
# clock-to-output

read_db $::env(DATABASE)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# the driving cells belong to the top, and would count into every arc of the view
set source [open $::env(SDC)]
set constraints [open [file rootname $::env(LIBERTY)].sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# the routed lane with its tree; the top's arrival at the pins is the top's own
# business, so the pins' source latency is taken out of the view
set ::clock_tree_built 1
read_sdc [file rootname $::env(LIBERTY)].sdc

# one view serves both modes, so scan_mode is freed and the scan ports keep
# their arcs; the level above holds it constant in each mode
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(SPEF)

write_timing_model $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# The abstract covers each used layer whole, which would close the M7 tracks that the floorplan
# reserves for the chip. The M7 cover is split so that each reserved track keeps a channel as
# wide as the track pitch less half a wire on each side: a chip wire on the track then stands
# a legal spacing from the cover, and the block's shapes on the next tracks stay covered.
if {[info exists ::env(LEF)] && [info exists ::env(FREE_TRACK_LAYER)]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(FREE_TRACK_LAYER)]
  set micron [$block getDbUnitsPerMicron]
  lassign [[$block findTrackGrid $layer] getGridX] first second
  set pitch [expr {$second - $first}]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]

  set centres {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $centres] == 0} {
    error "abstract: no reserved track on [$layer getName]"
  }

  set rects {}
  set left [$die xMin]
  foreach centre [lsort -integer $centres] {
    set right [expr {$centre - $pitch + $half_width}]
    if {$right > $left} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $micron}] \
        [expr {double([$die yMin]) / $micron}] [expr {double($right) / $micron}] [expr {double([$die yMax]) / $micron}]]
    }
    set left [expr {$centre + $pitch - $half_width}]
  }
  if {$left < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $micron}] \
      [expr {double([$die yMin]) / $micron}] [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
  }

  set channel [open $::env(LEF)]
  set text [read $channel]
  close $channel
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" [$layer getName] \
    [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
  set whole [string map {.0\  \  .0\; \;} $whole]
  set start [string first $whole $text]
  if {$start < 0} {
    error "abstract: the whole-outline cover of [$layer getName] was not found in $::env(LEF)"
  }
  set opened "    LAYER [$layer getName] ;\n[join $rects \n]\n"
  set text [string replace $text $start [expr {$start + [string length $whole] - 1}] $opened]
  set channel [open $::env(LEF) w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: [llength $centres] reserved [$layer getName] tracks left open in the cover"
}
