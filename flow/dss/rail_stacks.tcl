# Straps for rails that the grid leaves with fewer than two via stacks of a supply.
# Rows are cut at the macros' halos. Where a row piece between two SRAMs is narrow, a strap pair
# of the pitch can straddle its end, and the supply whose strap falls outside feeds the whole
# piece from one stack. Each such supply gets one more strap in the piece, at the end away from its stack,
# kept a spacing from the other straps and clear of the SRAMs' spans and pin bands.
proc rail_stack_straps {extra_offsets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set pitch $::env(STRAP_PITCH)
  set width 0.12
  set space 0.15
  set pair 0.192
  # the straps of the pitch and the extra pairs, as spans per supply
  set spans [dict create VSS {} VDD {}]
  set offsets {}
  for {set x [expr {$core_left + $::env(STRAP_OFFSET)}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
    lappend offsets $x
  }
  foreach offset $extra_offsets {
    lappend offsets [expr {$core_left + $offset}]
  }
  foreach x $offsets {
    dict lappend spans VSS [list [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
    dict lappend spans VDD [list [expr {$x + $pair - $width / 2}] [expr {$x + $pair + $width / 2}]]
  }
  # SRAM spans with a band for their pins
  set macro_spans {}
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fake* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend macro_spans [list [expr {[$box xMin] / double($dbu) - 1.1}] [expr {[$box xMax] / double($dbu) + 1.1}]]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # row pieces between two SRAMs, by their span; the channels between the lanes carry no
  # logic, and a strap there crossed the lanes' clock spines above them
  proc beside_sram {x y boxes side} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set edge [expr {$side eq "west" ? $x1 : $x0}]
      if {$y >= $y0 && $y <= $y1 && abs($x - $edge) <= 2500} {
        return 1
      }
    }
    return 0
  }
  set pieces [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[beside_sram [$box xMin] $y $macro_boxes west] && [beside_sram [$box xMax] $y $macro_boxes east]} {
      dict incr pieces [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set added {}
  dict for {piece rows} $pieces {
    lassign $piece left right
    foreach supply {VSS VDD} {
      set inside {}
      foreach span [dict get $spans $supply] {
        if {[lindex $span 0] >= $left && [lindex $span 1] <= $right} {
          lappend inside [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        }
      }
      if {[llength $inside] >= 2} {
        continue
      }
      # the end away from the one stack, or the left end if there is none
      if {[llength $inside] == 1 && [lindex $inside 0] - $left < $right - [lindex $inside 0]} {
        set candidates {}
        for {set x [expr {$right - 0.1 - $width / 2}]} {$x > $left + $width} {set x [expr {$x - 0.024}]} {
          lappend candidates $x
        }
      } else {
        set candidates {}
        for {set x [expr {$left + 0.1 + $width / 2}]} {$x < $right - $width} {set x [expr {$x + 0.024}]} {
          lappend candidates $x
        }
      }
      set chosen ""
      foreach x $candidates {
        set free 1
        foreach other {VSS VDD} {
          foreach span [dict get $spans $other] {
            if {$x + $width / 2 + $space > [lindex $span 0] && $x - $width / 2 - $space < [lindex $span 1]} {
              set free 0
              break
            }
          }
          if {!$free} break
        }
        foreach span $macro_spans {
          if {$x + $width / 2 > [lindex $span 0] && $x - $width / 2 < [lindex $span 1]} {
            set free 0
            break
          }
        }
        if {$free} {
          set chosen $x
          break
        }
      }
      if {$chosen eq ""} {
        puts "rail stacks: no place for a $supply strap in the rows from $left to $right"
        continue
      }
      dict lappend spans $supply [list [expr {$chosen - $width / 2}] [expr {$chosen + $width / 2}]]
      lappend added [list $supply [format %.3f [expr {$chosen - $core_left}]] $left $right $rows [llength $inside]]
    }
  }
  return $added
}
