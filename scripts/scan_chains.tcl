proc scan_chain_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# whether a net carries the port test_mode, directly or through buffers
proc scan_chain_is_test_mode {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set input [scan_chain_single_input $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# the other input of a two-input AND, which passes the chain when it is
# test_mode: the gate that holds each scan output low outside test mode
proc scan_chain_test_mode_gate {inst iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && $other ne $iterm} {
      return [scan_chain_is_test_mode [$other getNet]]
    }
  }
  return 0
}

# scan inputs, lockup latch inputs and scan-out ports reached from a net
# through buffers, inverters and the scan output gates, each with the
# inverters passed
proc scan_chain_next {net} {
  set found {}
  set frontier [list $net 0]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach {net inversions} $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match test_scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $cell]} {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
          }
        } elseif {[string match DLL* $cell]} {
          if {$pin eq "D"} {
            lappend found [list lockup $inst $inversions]
          }
        } elseif {([regexp {^(BUF|HB|INV)} $cell] && [scan_chain_single_input $inst] ne "")
                  || [scan_chain_test_mode_gate $inst $iterm]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] [expr {$inversions + [string match INV* $cell]}]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# one dict per chain: port, flops, lockups, inversions, last, error
proc scan_chain_trace {block} {
  set chains {}
  for {set port 0} {[set scan_in [$block findBTerm "test_scan_in\[$port\]"]] ne "NULL"} {incr port} {
    set chain [dict create port $port flops 0 lockups 0 inversions 0 last "" error ""]
    set net [$scan_in getNet]
    set steps 0
    while {1} {
      if {$net eq "NULL"} {
        dict set chain error "broken after [dict get $chain flops] flops (no net)"
        break
      }
      set next [scan_chain_next $net]
      if {[llength $next] != 1} {
        dict set chain error "[llength $next] scan loads after [dict get $chain flops] flops"
        break
      }
      lassign [lindex $next 0] kind object inversions
      dict incr chain inversions $inversions
      if {$kind eq "port"} {
        if {[$object getName] ne "test_scan_out\[$port\]"} {
          dict set chain error "ends on [$object getName]"
        }
        break
      }
      if {[incr steps] > 100000} {
        dict set chain error "loops"
        break
      }
      if {$kind eq "lockup"} {
        dict incr chain lockups
        set net [[$object findITerm Q] getNet]
      } else {
        dict incr chain flops
        dict incr chain inversions
        dict set chain last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
    }
    lappend chains $chain
  }
  return $chains
}

proc scan_chain_first_stage {name} {
  return [expr {[string match *stage1* $name] && ![regexp {^u_bus_pipe[./]} $name]}]
}
