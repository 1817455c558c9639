# hold cells of a database by kind; run with
#   HOLD_ODB=<odb> openroad -exit flow/hold_cells.tcl
# (make hold-cells runs it on the final database; make signoff calls it)
# A hold cell is one that a hold repair made: hold<N> (the repairs of the
# tree stage and of the ECO on the routed database), eco_hold_<N> (the ECO
# on the global routes, flow/eco.tcl) and hold_eco_<N> (the final hold
# ECO, flow/hold_eco.tcl). Each chain of hold
# cells is followed down to the pins it feeds and up to the pin that drives
# it, and counted under the first kind that matches:
#   scan link     it feeds a scan input (SI) and nothing else
#   macro input   it feeds an SRAM macro's input
#   port input    it is driven from an input port, or its input buffer
#   other         the rest: register to register data paths
# It is a report, not a pass/fail check; it fails only when it cannot read
# the database or finds no hold cell.
if { ![info exists ::env(HOLD_ODB)] } {
  puts stderr "hold_cells: HOLD_ODB is not set"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set pattern {^(hold|eco_hold_|hold_eco_)[0-9]+$}

proc is_hold { inst } {
  return [regexp $::pattern [$inst getName]]
}
proc cell_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc cell_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the chain heads: hold cells whose input net is not driven by a hold cell
set heads {}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set net [cell_input_net $inst]
  set driver_is_hold 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [is_hold [$iterm getInst]] } {
        set driver_is_hold 1
      }
    }
  }
  if { !$driver_is_hold } {
    lappend heads $inst
  }
}
if { $total == 0 } {
  puts stderr "hold_cells: no hold cell in $::env(HOLD_ODB)"
  exit 1
}

set kinds {"scan link" "macro input" "port input" "other"}
foreach kind $kinds {
  set cells($kind) 0
  set chains($kind) 0
}
set counted 0
set macro_cells [dict create]
foreach head $heads {
  # down the tree of hold cells from the head
  set members {}
  set sinks {}
  set queue [list $head]
  while { [llength $queue] } {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $inst
    set net [cell_output_net $inst]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_hold $load] } {
        lappend queue $load
      } else {
        lappend sinks $iterm
      }
    }
  }
  # up to the driver
  set from_port 0
  set net [cell_input_net $head]
  if { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      set from_port 1
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        if { [regexp {^input[0-9]+$} [$driver getName]] } {
          set from_port 1
        }
      }
    }
  }
  set scan 1
  set macro 0
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      if { !$macro } {
        dict incr macro_cells [[$iterm getInst] getName] [llength $members]
      }
      set macro 1
    }
    if { [[$iterm getMTerm] getName] != "SI" } {
      set scan 0
    }
  }
  if { ![llength $sinks] } {
    set scan 0
  }
  if { $scan } {
    set kind "scan link"
  } elseif { $macro } {
    set kind "macro input"
  } elseif { $from_port } {
    set kind "port input"
  } else {
    set kind "other"
  }
  incr cells($kind) [llength $members]
  incr chains($kind)
  incr counted [llength $members]
}
if { $counted != $total } {
  puts stderr "hold_cells: $counted of $total hold cells are in a chain"
  exit 1
}
puts [format "hold_cells: %d hold cells in %d chains" $total [llength $heads]]
foreach kind $kinds {
  puts [format "hold_cells: %-12s %6d cells in %5d chains" $kind $cells($kind) $chains($kind)]
}
# the macro input cells by SRAM, each chain under the first SRAM it feeds
dict for {name count} $macro_cells {
  puts [format "hold_cells: macro input %-32s %5d cells" $name $count]
}
