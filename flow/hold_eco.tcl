# hold cells on the routed, filled and extracted database; flow/final_eco.tcl
# sources it after the threshold swaps, with each corner's extracted
# parasitics read. Each round:
# - lists the endpoints whose hold slack at FF is under HOLD_ECO_MARGIN ps;
# - puts a delay cell in front of each such load pin, the smallest of the
#   list below that brings the endpoint to the margin on the timer's
#   figures, as long as setup at SS on that pin keeps HOLD_ECO_SETUP_KEEP ps;
# - legalizes with every other cell locked, so that only the new cells move;
# - takes the wires off the nets whose pins changed, the nets of the cells
#   beside a new cell in its row and the nets whose M1 or M2 wires cross a
#   new cell, and gives them guides by an incremental global routing;
# - routes: with every other net still wired, the router's first passes
#   route only the nets without wires;
# - fills, extracts in a process of its own, and reads the new parasitics.
# The rounds end when no endpoint is under the margin, or after three.

set ::hold_eco_margin [expr { [info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 5.0 }]
set ::hold_eco_setup_keep [expr { [info exists ::env(HOLD_ECO_SETUP_KEEP)] ? $::env(HOLD_ECO_SETUP_KEEP) : 100.0 }]
# slowest first within a size; the stage picks the first that reaches the margin
set ::hold_eco_cells {
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set ::hold_eco_dir [file dirname [file normalize [info script]]]
source [file join $::hold_eco_dir eco_routes.tcl]

proc hold_eco_slack { pin min_max corner } {
  set worst 1e9
  foreach path_end [find_timing_paths -to $pin -path_delay $min_max -corner $corner \
    -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [$path_end slack] * 1e12) }]
  }
  return $worst
}

# load pins whose hold slack at FF is under the margin, with their slack
proc hold_eco_endpoints { margin } {
  set rows [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [expr { [$path_end slack] * 1e12 }]
    if { ![dict exists $rows $name] || [dict get $rows $name] > $slack } {
      dict set rows $name $slack
    }
  }
  return $rows
}

proc hold_eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# one round; returns the number of cells added
proc hold_eco_round { round } {
  global hold_eco_margin hold_eco_setup_keep hold_eco_cells hold_eco_dir
  # (the flow sources this file inside a procedure, so these are set as ::)
  set block [ord::get_db_block]
  set endpoints [hold_eco_endpoints $hold_eco_margin]
  puts "hold_eco: round $round, [dict size $endpoints] endpoints under $hold_eco_margin ps at FF"
  if { [dict size $endpoints] == 0 } {
    return 0
  }

  set pins_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [hold_eco_net_pins $net]
    }
  }
  set guides_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set guides_before [$net getName] [net_guides $net]
    }
  }

  # the final stage's environment has no FILL_CELLS: the fill goes back
  # with the masters that it had
  set fill_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" && [$master getName] ni $fill_masters } {
      lappend fill_masters [$master getName]
    }
  }
  remove_fillers
  grt::set_allow_congestion 1
  global_route -start_incremental

  set added {}
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      puts "hold_eco: $name is a port or unknown, left alone"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      error "hold_eco: no instance pin $name in the database"
    }
    set setup_before [hold_eco_slack $pin max slow]
    set index [llength $added]
    set cell_name hold_eco_${round}_$index
    set net_name hold_eco_net_${round}_$index
    lassign [[$iterm getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      # a memory's pin: the cell goes on the pin's own box
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    insert_buffer -buffer_cell [lindex $hold_eco_cells 0] -load_pins $pin \
      -buffer_name $cell_name -net_name $net_name -location $location
    # the command may number the names that it is given: the new cell is
    # the driver of the load pin's new net
    set inst NULL
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set inst [$other getInst]
      }
    }
    if { $inst == "NULL" || [[$inst getMaster] getName] != [lindex $hold_eco_cells 0] } {
      error "hold_eco: no new delay cell drives $name"
    }
    set chosen ""
    foreach master_name $hold_eco_cells {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      set hold [hold_eco_slack $pin min fast]
      set setup [hold_eco_slack $pin max slow]
      if { $setup < min($hold_eco_setup_keep, $setup_before) } {
        break
      }
      set chosen $master_name
      if { $hold >= $hold_eco_margin } {
        break
      }
    }
    if { $chosen == "" } {
      set chosen [lindex $hold_eco_cells 0]
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "hold_eco: %s %s before %.1f ps, now hold %.1f ps at FF, setup %.1f ps at SS (was %.1f)" \
      $name $chosen $slack [hold_eco_slack $pin min fast] [hold_eco_slack $pin max slow] $setup_before]
    lappend added $inst
  }

  # legalization: only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && $inst ni $added } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets to route again
  set reroute [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [hold_eco_net_pins $net] } {
      dict set reroute $name 1
    }
  }
  set changed_nets [dict size $reroute]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reach [ord::microns_to_dbu 1.0]
  # clock nets keep their wires unless they cross a new cell
  foreach inst $added {
    set box [$inst getBBox]
    foreach neighbour [dict get $rows [$box yMin]] {
      lassign $neighbour x_min x_max other
      if { $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach } {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK"
               && [$net getNonDefaultRule] == "NULL" } {
            dict set reroute [$net getName] 1
          }
        }
      }
    }
  }
  set neighbour_nets [expr { [dict size $reroute] - $changed_nets }]
  foreach name [crossing_nets $block $added $reroute] {
    dict set reroute $name 1
  }
  set crossing_nets [expr { [dict size $reroute] - $changed_nets - $neighbour_nets }]
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold_eco: round $round, [llength $added] cells, [dict size $reroute] nets to route:\
    $changed_nets changed, $neighbour_nets beside new cells, $crossing_nets crossing them"

  global_route -end_incremental
  # kept nets keep their wires and their guides
  set restored 0
  set unwired {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [dict exists $reroute $name] } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      lappend unwired $name
      continue
    }
    if { [dict exists $guides_before $name] && [dict get $guides_before $name] != [net_guides $net] } {
      restore_guides $net [dict get $guides_before $name]
      incr restored
    }
  }
  puts "hold_eco: the incremental global routing changed the guides of $restored wired nets,\
    which got theirs back; [llength $unwired] other nets without wires are routed too"

  set start [clock seconds]
  set violations [route_unwired_nets $block $::env(REPORTS_DIR)/6_hold_eco_drc_$round.rpt hold_eco]
  puts "hold_eco: round $round, detailed routing took [expr { [clock seconds] - $start }] s,\
    $violations violations"
  if { $violations > 0 } {
    error "hold_eco: detailed routing left $violations violations"
  }
  filler_placement $fill_masters
  global_connect

  # extraction in a process of its own, as in flow/route_eco.tcl
  set odb $::env(RESULTS_DIR)/6_1_hold_eco.odb
  set spef $::env(RESULTS_DIR)/6_1_hold_eco.spef
  write_db $odb
  set ::env(ROUTE_ECO_ODB) $odb
  set ::env(ROUTE_ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit \
    [file join $hold_eco_dir route_eco_extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return [llength $added]
}

# The flow's constraints time the data inputs against their PLL clocks,
# and the shift mode against clk_scan, whose arrival at a port register
# differs from theirs: after the first version of this ECO (run eco_hold),
# sign-off missed hold in shift at FF by up to 0.7 ps on three response port
# registers that the flow's timing had at +5.6 to +6.2 ps. For the ECO the
# clocked data inputs also get the shift mode's input delays against
# clk_scan (constraints/selayar_pme_shift.sdc), which stay for the rest of
# the final report: an input delay with a reference pin cannot be unset.
# On eco_hold's final database they put 10 response port registers under
# 5 ps, the worst at +0.04 ps. test_scan_in has them in the flow's
# constraints already.
source /opt/signoff/sdc.tcl
set ::hold_eco_scan_inputs [get_ports {req_in_valid req_in_header* req_in_data* req_out_ready
  rsp_in_valid rsp_in_header* rsp_in_data* bus_in_flit*}]
set hold_eco_scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$hold_eco_scan_clock -max 4000 -add_delay $::hold_eco_scan_inputs
set_input_delay {*}$hold_eco_scan_clock -min 0 -add_delay $::hold_eco_scan_inputs
puts "hold_eco: clk_scan input delays on [llength $::hold_eco_scan_inputs] data inputs, $hold_eco_scan_clock"

set ::hold_eco_total 0
set_dont_use $::env(DONT_USE_CELLS)
foreach master_name $::hold_eco_cells {
  unset_dont_use [get_lib_cells */$master_name]
}
for { set round 1 } { $round <= 3 } { incr round } {
  set count [hold_eco_round $round]
  incr ::hold_eco_total $count
  if { $count == 0 } {
    break
  }
  vt_report "hold cells, round $round"
}
puts "hold_eco: $::hold_eco_total delay cells added"
