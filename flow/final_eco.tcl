# threshold swaps on the routed and filled database, ahead of the final
# views; flow/config.mk sources it as PRE_FINAL_REPORT_TCL
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# routed parasitics
# extract_parasitics rewrites the wires of the database that it reads, so
# it runs on 6_1_fill.odb in a process of its own (flow/route_eco.tcl).
set spef $::env(RESULTS_DIR)/6_1_vt_swap.spef
set ::env(ROUTE_ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ROUTE_ECO_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_splash -no_init -exit \
  [file join [file dirname [file normalize [info script]]] route_eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc worst_slack { corner min_max } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
    set worst [expr { min($worst, [$path slack] * 1e12) }]
  }
  return $worst
}

proc vt_report { label } {
  puts [format "final_eco: %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew violations" $label \
    [worst_slack slow max] [worst_slack fast min] [sta::max_slew_violation_count]]
}

proc box_of { mterm } {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The flavours of one cell share their layout but for the implants, so a
# swap leaves every pin and wire in place. A twin is taken only if its size
# and pin boxes equal the cell's own.
proc vt_twin { master flavor } {
  global twins
  set name [$master getName]
  if { [info exists twins($name,$flavor)] } {
    return $twins($name,$flavor)
  }
  set twin NULL
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem own] && $own != $flavor } {
    set candidate [[ord::get_db] findMaster $stem$flavor]
    if { $candidate != "NULL" && [$candidate getWidth] == [$master getWidth] \
      && [$candidate getHeight] == [$master getHeight] } {
      set twin $candidate
      foreach mterm [$master getMTerms] {
        set other [$candidate findMTerm [$mterm getName]]
        if { $other == "NULL" || [box_of $other] != [box_of $mterm] } {
          set twin NULL
          break
        }
      }
    }
  }
  set twins($name,$flavor) $twin
  return $twin
}

# cells of a path's data part: the path's pins run from the endpoint back,
# and the launching register's clock pin ends the data part
proc data_cells { path_end } {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set name [get_full_name [$pin instance]]
    if { $name ni $cells } {
      lappend cells $name
    }
    if { [get_property $pin is_register_clock] } {
      break
    }
  }
  return $cells
}

proc swap_cell { inst master } {
  set old [$inst getMaster]
  $inst swapMaster $master
  return $old
}

vt_report "routed"

# setup: cells on missing paths at SS go to the fastest flavour
proc setup_swaps { label } {
set block [ord::get_db_block]
set swapped 0
for { set round 1 } { $round <= 10 } { incr round } {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
    foreach name [data_cells $path_end] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set twin [vt_twin [$inst getMaster] SL]
    if { $twin != "NULL" } {
      swap_cell $inst $twin
      incr changed
    }
  }
  incr swapped $changed
  vt_report "$label, setup round $round, $changed cells to SLVT"
  if { $changed == 0 } {
    break
  }
}
return $swapped
}
set swapped [setup_swaps "routed"]

# hold: cells on missing paths at FF go one flavour slower, kept only where
# setup at SS stays as it was
set setup_floor [expr { min(0.0, [worst_slack slow max]) }]
set slowed 0
for { set round 1 } { $round <= 3 && [worst_slack fast min] < 0 } { incr round } {
  set before $slowed
  # the timer frees its paths at the next query, so the cells are listed first
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1] {
    foreach name [data_cells $path_end] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set master [$inst getMaster]
    if { ![regexp {_(R|L|SL)$} [$master getName] -> own] } {
      continue
    }
    set flavor [dict get {SL L L R R ""} $own]
    if { $flavor == "" } {
      continue
    }
    set twin [vt_twin $master $flavor]
    if { $twin == "NULL" } {
      continue
    }
    swap_cell $inst $twin
    if { [worst_slack slow max] < $setup_floor } {
      swap_cell $inst $master
    } else {
      incr slowed
    }
  }
  vt_report "hold round $round, [expr { $slowed - $before }] cells one flavour slower"
  if { $slowed == $before } {
    break
  }
}
puts "final_eco: $swapped swaps to SLVT for setup, $slowed slower swaps for hold"

# delay cells where hold at FF still misses, then the setup swaps again on
# the parasitics extracted after them
source [file join [file dirname [file normalize [info script]]] hold_eco.tcl]
if { $::hold_eco_total > 0 } {
  set again [setup_swaps "after the hold cells"]
  puts "final_eco: $again more swaps to SLVT for setup after the hold cells"
}
