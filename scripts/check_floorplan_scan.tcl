proc is_repeater {master} {
  regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc is_latch {master} {
  regexp {^(DHL|DLL)} [$master getName]
}

proc is_scan_flop {master} {
  expr {[is_flop $master] && [$master findMTerm SI] ne "NULL"}
}

proc is_asynchronous {master} {
  foreach pin {RESETN SETN RESET SET} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [first_pin $inst output]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

# the first cell behind a clock pin that is not a buffer or inverter, or the port;
# with through_gates, the port behind any clock gates as well
proc clock_source {inst through_gates} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "inst"} {
      return none
    }
    set master [$driver getMaster]
    if {[is_repeater $master]} {
      set net [[first_pin $driver input] getNet]
    } elseif {$through_gates && [$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# true when a net comes from the scan_mode port through buffers and inverters
proc from_scan_mode {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$driver eq "scan_mode"}]
    }
    if {$kind ne "inst" || ![is_repeater [$driver getMaster]]} {
      return 0
    }
    set net [[first_pin $driver input] getNet]
  }
  return 0
}

# scan elements and scan ports that a net reaches through buffers, inverters
# and the chain ends' AND gates with scan_mode
proc scan_successors {start} {
  set found {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm]
        }
      } elseif {$pin eq "SI" && [is_scan_flop $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [is_latch $master]} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $master]} {
        lappend queue [output_net $inst]
      } elseif {[regexp {^AND2} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && $other ne $iterm && [from_scan_mode [$other getNet]]} {
            lappend queue [output_net $inst]
          }
        }
      }
    }
  }
  return $found
}

# follows scan_in[index] to scan_out[index]; returns a dict with the chain's
# elements ({flop INST}, {latch INST} or {block ITERM}) and an error, empty if none
proc trace_chain {block index} {
  set result [dict create elements {} error ""]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    dict set result error "scan_in\[$index\] is missing or unconnected"
    return $result
  }
  set net [$port getNet]
  set elements {}
  set visited [dict create]
  set last "scan_in\[$index\]"
  while 1 {
    set next [scan_successors $net]
    set ports [lsearch -all -inline -index 0 $next port]
    set steps [lsearch -all -inline -not -index 0 $next port]
    if {[llength $steps] == 0} {
      if {$ports eq [list [list port "scan_out\[$index\]"]]} {
        break
      }
      if {[llength $ports] == 0} {
        dict set result error "ends at $last without reaching scan_out\[$index\]"
      } else {
        dict set result error "reaches [join [lmap item $ports {lindex $item 1}] {, }] after $last"
      }
      break
    }
    if {[llength $steps] > 1 || [llength $ports] > 0} {
      dict set result error "branches after $last"
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend elements [list block $object]
      set last "[$inst getName]/$pin"
      set out [$inst findITerm [string map {scan_in scan_out} $pin]]
      if {$out eq "NULL" || [dict exists $visited $out]} {
        dict set result error "no way out of $last"
        break
      }
      dict set visited $out 1
      set net [$out getNet]
      continue
    }
    if {[dict exists $visited $object]} {
      dict set result error "loops back to [$object getName]"
      break
    }
    dict set visited $object 1
    lappend elements [list $kind $object]
    set last [$object getName]
    set net [output_net $object]
  }
  dict set result elements $elements
  return $result
}

# count of flops, and the places where the chain changes clock tree with no lockup latch between
proc chain_facts {elements} {
  set flops 0
  set unlocked {}
  set tree ""
  set previous ""
  set latched 0
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      set latched 1
      continue
    }
    if {$kind ne "flop"} {
      continue
    }
    incr flops
    set source [clock_source $inst 0]
    if {$tree ne "" && $source ne $tree && !$latched} {
      lappend unlocked "[$previous getName] ($tree) to [$inst getName] ($source)"
    }
    set tree $source
    set previous $inst
    set latched 0
  }
  return [list $flops $unlocked]
}

proc last_flop {elements} {
  for {set position [expr {[llength $elements] - 1}]} {$position >= 0} {incr position -1} {
    lassign [lindex $elements $position] kind inst
    if {$kind eq "flop"} {
      return $inst
    }
  }
  return NULL
}
