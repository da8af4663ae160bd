# tie cells of asynchronous set and clear pins beside their pins

# The synchronizers sit in the packed clock root region, where legalization
# left ties up to 7.5 um from their set pins with most of their wire coupled.
# Each tie cell that holds an asynchronous pin is moved to abut that pin's cell
# and held there while detailed placement moves the cells it lands on.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc async_pin {iterm} {
  set cell [get_lib_cells -of_objects [sta::db_inst_to_sta [$iterm getInst]]]
  if {$cell eq ""} {
    return 0
  }
  foreach edge [get_timing_edges -of_objects $cell] {
    if {[$edge role] eq "Reg Set/Clr" && [get_full_name [$edge from]] eq [[$iterm getMTerm] getName]} {
      return 1
    }
  }
  return 0
}

proc fixed_overlap {block x_low y_low x_high y_high} {
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      return 1
    }
  }
  return 0
}

set ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    continue
  }
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [async_pin $iterm]} {
      set pin $iterm
      break
    }
  }
  if {$pin eq ""} {
    continue
  }

  # on the flop's row, west of it or else east, clear of fixed cells such as taps
  set flop [$pin getInst]
  set box [$flop getBBox]
  set width [[$inst getMaster] getWidth]
  set x ""
  foreach spot [list [expr {[$box xMin] - $width}] [$box xMax]] {
    if {$spot >= [$core xMin] && $spot + $width <= [$core xMax] &&
        ![fixed_overlap $block $spot [$box yMin] [expr {$spot + $width}] [$box yMax]]} {
      set x $spot
      break
    }
  }
  if {$x eq ""} {
    continue
  }
  $inst setOrient [$flop getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend ties $inst
}
detailed_placement
foreach inst $ties {
  $inst setPlacementStatus PLACED
}
puts "reset ties: [llength $ties] tie cells moved beside their asynchronous pins"
