# the ECO on the detailed-routed database; flow/config.mk sources it as
# PRE_FILLCELL_TCL, ahead of the fill cells

source [file join [file dirname [file normalize [info script]]] eco_routes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_3_route_eco.spef

proc worst_slack { corner min_max } {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
    set slack [expr { [$path slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "route_eco: no $min_max path at the $corner corner"
  }
  return $worst
}

proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    puts [format "route_eco: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "route_eco: %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# master, location and orientation of every instance, and the pins of every
# signal net
proc layout_state { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# the route guides of every signal net: layer, via layer, box, congestion
# and terminal flags
proc guide_state { block } {
  set guides [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set guides [$net getName] [net_guides $net]
    }
  }
  return $guides
}

# routed parasitics
# extract_parasitics rewrites every wire of the database that it reads: it
# drops the router's patch wires and joins paths, and a detailed routing
# after it broke kept nets (DRT-0206, pin not visited, on a small test
# block). The extraction therefore reads 5_2_route.odb in an openroad
# process of its own, and this session only reads its SPEF. The rules give
# one extraction, which each corner reads with its own Liberty.
set start [clock seconds]
set ::env(ROUTE_ECO_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(ROUTE_ECO_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_splash -no_init -exit \
  [file join [file dirname [file normalize [info script]]] route_eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "route_eco: extraction took [expr { [clock seconds] - $start }] s"
eco_report "routed"

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
lassign [layout_state $block] cells_before nets_before

# The global router's incremental mode starts before the repairs, so that
# it learns of every changed net through the database's callbacks (without
# it, the first pin swap stopped the tool in the router's callback, seen on
# a small routed test block). With the database's routes loaded, a repair
# that buffers a net rebuilds it from its global route, and that stopped
# where a route no longer reached every pin (RSZ-0074, same block), so
# setup is repaired by sizing and pin swaps only. The nets that the repairs
# change are estimated from their Steiner trees; the other nets keep their
# extracted parasitics.
set guides_before [guide_state $block]
grt::set_allow_congestion 1
global_route -start_incremental
est::set_parasitics_src placement

# clock balance on the routed parasitics
# The tree stage equalizes the leaves on placement parasitics. On run
# clean_d's routes clk_core's registers then spread from 273.6 to 392.5 ps
# at SS and its macros from 253.5 to 407.4 ps, mostly behind trunk nets
# that the router had led around the macros. flow/clock_balance.tcl reads
# this database and its extraction in a process of its own and times them
# as scripts/check_targets.tcl does, without the derating and the ports'
# driving cells of this session's constraints. Its edits (late branches
# moved to earlier taps, pads taken out of late leaves and added to early
# ones, macro buffers moved or padded) are applied here, and every net
# whose pins change is rerouted below. Then:
# - a port register still more than 30 ps from the mean moves to the
#   nearest leaf net of the same tree, within 25 um, whose registers are all
#   within 20 ps of the mean and which drives fewer than 20 pins.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts port_registers.tcl]

source /opt/signoff/sdc.tcl

# latest slow-corner arrival of a rising functional clock at a pin, in ps
proc pin_time { name } {
  set latest 0.0
  dict for {key time} [::clock_arrival::edges [lindex [[get_pins $name] vertices] 0] rise max] {
    lassign $key clock corner edge
    if { $corner == "slow" && $edge == "rise" && $clock != "clk_scan" && $time * 1e12 > $latest } {
      set latest [expr { $time * 1e12 }]
    }
  }
  return $latest
}

# latest slow-corner arrival of the rising functional clock at each register's
# clock pin, in ps, with its clock; the controllers' own registers left out
proc clock_domain_arrivals { { extra {} } } {
  set scan_enable [get_ports -quiet test_scan_enable]
  if { $scan_enable != "" } {
    set_case_analysis 0 $scan_enable
  }
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach name $extra {
    dict set arrivals $name [list "" [pin_time $name]]
  }
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if { [regexp {^u_occ_} $name] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if { $corner != "slow" || $edge != "rise" || $clock == "clk_scan" } {
        continue
      }
      set time [expr { $time * 1e12 }]
      if { ![dict exists $arrivals $name] || [lindex [dict get $arrivals $name] 1] < $time } {
        dict set arrivals $name [list $clock $time]
      }
    }
  }
  if { $scan_enable != "" } {
    unset_case_analysis $scan_enable
  }
  return $arrivals
}

proc clock_means { arrivals } {
  set sums [dict create]
  dict for {name entry} $arrivals {
    lassign $entry clock time
    if { $clock == "" } {
      continue
    }
    dict incr sums "$clock,n"
    dict set sums $clock [expr { [dict exists $sums $clock] ? [dict get $sums $clock] + $time : $time }]
  }
  set means [dict create]
  dict for {key sum} $sums {
    if { ![string match "*,n" $key] } {
      dict set means $key [expr { $sum / [dict get $sums "$key,n"] }]
    }
  }
  return $means
}

# registers' clock pins below a clock net, through clock buffers
proc clock_pins_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      lappend pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
    } elseif { [regexp {^(clk|delaybuf)} [$inst getName]] && [$inst getFirstOutput] != "NULL" } {
      set below [[$inst getFirstOutput] getNet]
      if { $below != "NULL" } {
        lappend pins {*}[clock_pins_below $below]
      }
    }
  }
  return $pins
}

proc move_loads { from to } {
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# The nets changed here are estimated from their Steiner trees at the
# platform's clock wire values (51.4 ohm and 0.145 fF a micron), while the
# routed clock trunks of run clean_c ran a third each on M4 and M5 and the
# rest mostly on M2 and M3, at about half that resistance; estimated at the
# platform's values, the trunks that lost a delay cell came out about 20 ps
# later than routed. The clock wire values are set here to the mean of the
# routed trunks' layers, weighted by length.
proc routed_clock_wire_rc { block } {
  set corner [sta::cmd_scene]
  set length 0.0
  set resistance 0.0
  set capacitance 0.0
  foreach net [$block getNets] {
    if { ![regexp {^clknet_[0-9]|^clkleaf_|^clkbuf_regs|^delaybuf} [$net getName]]
         || [regexp {^clknet_leaf_} [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin [$net getWire]
    while { [$path_itr getNextPath $path] } {
      while { [$path_itr getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [$shape getTechLayer]
        set box [$shape getBox]
        set run [expr { max([$box dx], [$box dy]) }]
        set length [expr { $length + $run }]
        set resistance [expr { $resistance + $run * [est::layer_resistance $layer $corner] }]
        set capacitance [expr { $capacitance + $run * [est::layer_capacitance $layer $corner] }]
      }
    }
  }
  if { $length == 0.0 } {
    error "route_eco: no routed clock trunk wire"
  }
  # per metre, from the estimator's SI values, to kohm and fF a micron
  return [list [expr { $resistance / $length * 1e-9 }] [expr { $capacitance / $length * 1e9 }] \
            [expr { $length / [ord::microns_to_dbu 1.0] }]]
}
lassign [routed_clock_wire_rc $block] clock_r clock_c clock_length
puts [format "route_eco: routed clock trunks, %.0f um: %.4f kohm and %.4f fF a micron; platform %.4f and %.4f" \
  $clock_length $clock_r $clock_c [expr { [est::wire_clk_resistance [sta::cmd_scene]] * 1e-9 }] \
  [expr { [est::wire_clk_capacitance [sta::cmd_scene]] * 1e9 }]]
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c

source [file join [file dirname [file normalize [info script]]] clock_cells.tcl]
set start [clock seconds]
set ::env(CLOCK_BALANCE_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(CLOCK_BALANCE_SPEF) $spef
set ::env(CLOCK_BALANCE_PLAN) $::env(RESULTS_DIR)/5_3_clock_balance.tcl
exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [file normalize [info script]]] clock_balance.tcl] >@ stdout 2>@ stderr
source $::env(CLOCK_BALANCE_PLAN)
puts "route_eco: clock balance took [expr { [clock seconds] - $start }] s"


set arrivals [clock_domain_arrivals]
set means [clock_means $arrivals]
set leaves [dict create]
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName]] && [$net getFirstOutput] != "NULL" } {
    set pins [clock_pins_below $net]
    set times {}
    foreach pin $pins {
      if { [dict exists $arrivals $pin] } {
        lappend times [lindex [dict get $arrivals $pin] 1]
      }
    }
    lassign [[$net getFirstOutput] getAvgXY] - x y
    dict set leaves [$net getName] [list $x $y [llength [$net getITerms]] $times]
  }
}
set reach [ord::microns_to_dbu 25.0]
set moved 0
set unmoved {}
foreach name [port_registers $block] {
  set pin "[string map {\\ ""} $name]/CLK"
  if { ![dict exists $arrivals $pin] } {
    continue
  }
  lassign [dict get $arrivals $pin] clock time
  set mean [dict get $means $clock]
  if { abs($time - $mean) <= 30.0 } {
    continue
  }
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] - tree] } {
    lappend unmoved [format "%s %+.1f ps on %s" $name [expr { $time - $mean }] [$net getName]]
    continue
  }
  lassign [$iterm getAvgXY] - x y
  set best ""
  dict for {leaf entry} $leaves {
    lassign $entry leaf_x leaf_y loads times
    if { $leaf == [$net getName] || ![string match "*_$tree" $leaf] || $loads >= 20 || [llength $times] == 0 } {
      continue
    }
    if { [tcl::mathfunc::max {*}$times] > $mean + 20.0 || [tcl::mathfunc::min {*}$times] < $mean - 20.0 } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance <= $reach && ($best == "" || $distance < [lindex $best 0]) } {
      set best [list $distance $leaf]
    }
  }
  if { $best == "" } {
    lappend unmoved [format "%s %+.1f ps on %s" $name [expr { $time - $mean }] [$net getName]]
    continue
  }
  set target [$block findNet [lindex $best 1]]
  $iterm disconnect
  $iterm connect $target
  dict set leaves [lindex $best 1] [lreplace [dict get $leaves [lindex $best 1]] 2 2 \
    [expr { [lindex [dict get $leaves [lindex $best 1]] 2] + 1 }]]
  incr moved
}
puts "route_eco: $moved port registers moved to nearer leaves; [llength $unmoved] left outside 30 ps of the mean: [lrange $unmoved 0 9]"
set arrivals [clock_domain_arrivals]
set means [clock_means $arrivals]
dict for {clock mean} $means {
  set far 0
  set ports 0
  foreach name [port_registers $block] {
    set pin "[string map {\\ ""} $name]/CLK"
    if { [dict exists $arrivals $pin] && [lindex [dict get $arrivals $pin] 0] == $clock } {
      if { abs([lindex [dict get $arrivals $pin] 1] - $mean) > 30.0 } {
        incr far
      }
      incr ports
    }
  }
  puts [format "route_eco: %s mean %.1f ps at SS on estimates for the changed clock nets; %d of %d port registers outside 30 ps" \
    $clock $mean $far $ports]
}

# slew and capacitance
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "route_eco: design repair took [expr { [clock seconds] - $start }] s"

# setup, then hold
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence sizeup,swap -verbose
puts "route_eco: setup repair took [expr { [clock seconds] - $start }] s"
set start [clock seconds]
repair_timing -hold -hold_margin 10 -verbose
puts "route_eco: hold repair took [expr { [clock seconds] - $start }] s"
eco_report "after the repairs, on estimates for the changed nets"

# estimates again for the nets of every cell that is new, resized or moved
proc estimate_changed_nets { block cells_before } {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [dict get $cells_before $name] == \
           [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [get_nets [string map {\\ ""} $name]]
  }
  # the timer keeps its delays until told that the parasitics changed
  sta::delays_invalid
  return [dict size $nets]
}

# Hold cells beside their loads (ROUTE_ECO_HOLD_AT_LOAD = 1). On run
# clean_c's routed database the hold repair put the cells of 43 response
# port inputs, whose wires cross the macro field from the south edge to the
# response band at y = 103 to 110 um, where legalization then found free
# sites only at x = 128 um, y = 51 to 55 um, up to 30 um off their paths;
# after the whole reroute each of those HB1xp67 cells drove 20 to 25 fF,
# with slews up to 537 ps at SS (run route_eco_cg). Placement estimates
# gave such a net 13.3 fF where the routing gave 22.5. With the option, each
# new hold cell more than 10 um from its one load is moved onto that load,
# so that legalization sets it beside the load and the long wire keeps its
# driver, and the repairs run again on the new estimates, up to four
# rounds, until no new hold cell is far from its load.
proc hold_cells_to_loads { block cells_before } {
  set far [ord::microns_to_dbu 10.0]
  set moves 0
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set moved_now 0
    foreach inst [$block getInsts] {
      if { [dict exists $cells_before [$inst getName]] || [[$inst getMaster] getName] != "HB1xp67_ASAP7_75t_R" } {
        continue
      }
      set out [$inst getFirstOutput]
      if { $out == "NULL" || [$out getNet] == "NULL" } {
        continue
      }
      set loads {}
      foreach iterm [[$out getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads [$iterm getInst]
        }
      }
      if { [llength $loads] != 1 } {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [[lindex $loads 0] getLocation] load_x load_y
      if { abs($x - $load_x) + abs($y - $load_y) > $far } {
        $inst setLocation $load_x $load_y
        incr moved_now
      }
    }
    incr moves $moved_now
    if { $moved_now == 0 } {
      break
    }
  }
  return $moves
}
if { [info exists ::env(ROUTE_ECO_HOLD_AT_LOAD)] && $::env(ROUTE_ECO_HOLD_AT_LOAD) } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set moves [hold_cells_to_loads $block $cells_before]
    puts "route_eco: round $round, $moves moves of new hold cells onto their loads"
    if { $moves == 0 } {
      break
    }
    puts "route_eco: [estimate_changed_nets $block $cells_before] nets estimated again"
    eco_report "round $round, after the hold cells moved, on estimates"
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence sizeup,swap
    repair_timing -hold -hold_margin 10
    eco_report "round $round, after the repairs, on estimates"
  }
}

# legalization
# Every cell that the repairs left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "route_eco: [estimate_changed_nets $block $cells_before] nets of changed cells estimated after legalization"
eco_report "after legalization, on estimates for the changed nets"
if { [info exists ::env(ROUTE_ECO_DRY_RUN)] && $::env(ROUTE_ECO_DRY_RUN) } {
  # for trials: the stage ends here and writes nothing
  error "route_eco: dry run, stopped after legalization"
}

# nets to reroute
# The router keeps the wires of every net that has them and routes only the
# nets without, so each net whose pins changed, and each net of a cell that
# was added, resized or moved, loses its wires here.
lassign [layout_state $block] cells_after nets_after
set changed {}
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $state } {
    lappend changed [$block findInst $name]
  }
}
set reroute [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set reroute $name 1
  }
}
foreach inst $changed {
  add_cell_nets reroute $inst
}
set changed_nets [dict size $reroute]

# A pin beside a changed cell can lose its access point, and the router then
# stops on it (DRT-1231) although its net is unchanged. The nets of each
# cell within a micron of a changed cell in its row are rerouted as well.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [ord::microns_to_dbu 1.0]
foreach inst $changed {
  set box [$inst getBBox]
  foreach neighbour [dict get $rows [$box yMin]] {
    lassign $neighbour x_min x_max other
    if { $x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach } {
      add_cell_nets reroute $other
    }
  }
}
set neighbour_nets [expr { [dict size $reroute] - $changed_nets }]

# Wires of other nets that cross a changed cell on M1 or M2 would short its
# pins, and the router may not move a kept wire in its first three passes,
# which each cover the whole block. Those nets are rerouted too.
foreach name [crossing_nets $block $changed $reroute] {
  dict set reroute $name 1
}
set crossing_nets [expr { [dict size $reroute] - $changed_nets - $neighbour_nets }]

foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set stream [open $::env(REPORTS_DIR)/5_3_route_eco_nets.txt w]
puts $stream [join [lsort [dict keys $reroute]] "\n"]
close $stream
set stream [open $::env(REPORTS_DIR)/5_3_route_eco_cells.txt w]
foreach inst $changed {
  puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $stream
puts "route_eco: [llength $changed] cells added, resized or moved"
puts "route_eco: [dict size $reroute] nets to reroute: $changed_nets changed,\
  $neighbour_nets beside changed cells, $crossing_nets crossing them"

global_route -end_incremental

# The detailed router routes every net that has route guides again, wires
# or not. With the kept wires in place (ROUTE_ECO_REROUTE = all) its track
# assignment still covered every net, its first pass left 31,478
# violations, as many as a whole reroute, and its third pass stopped with
# DRT-1231 (a pin without access point) on a net that the stage had not
# changed. With full, the default, every signal net loses its wires and
# the router routes the whole block along the kept and the new guides.
# With changed, the nets that keep their wires are held without guides and
# without the non-default rule while the others are routed, as the hold ECO
# of the final report routes its cells.
set reroute_mode [expr { [info exists ::env(ROUTE_ECO_REROUTE)] ? $::env(ROUTE_ECO_REROUTE) : "full" }]
if { $reroute_mode ni {all full changed} } {
  error "route_eco: ROUTE_ECO_REROUTE is $reroute_mode, not all, full or changed"
}
set moved_guides 0
set unwired 0
set guides_after [guide_state $block]
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $reroute $name] } {
    continue
  }
  if { [dict exists $guides_before $name] && [dict get $guides_before $name] != [dict get $guides_after $name] } {
    incr moved_guides
    restore_guides $net [dict get $guides_before $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute $name 1
    continue
  }
  # the incremental global routing also drops the wires of nets that it
  # reroutes (63 of 441 nets on the test block); those keep their new guides
  if { [$net getWire] == "NULL" } {
    incr unwired
    dict set reroute $name 1
    continue
  }
  if { $reroute_mode == "full" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: the incremental global routing moved the guides of $moved_guides kept nets\
  and left $unwired more without wires; [dict size $reroute] nets are routed"
puts "route_eco: reroute $reroute_mode"

# detailed routing
set start [clock seconds]
# markers every fifth pass (5_3_route_eco_drc.rpt-5, -10, ...), so that a
# round that stops converging can be read before it ends
if { $reroute_mode == "changed" } {
  set violations [route_unwired_nets $block $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt route_eco]
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1
  set violations [detailed_route_num_drvs]
}
puts "route_eco: detailed routing took [expr { [clock seconds] - $start }] s"
puts "route_eco: router violations $violations"
if { $violations > 0 } {
  error "route_eco: detailed routing left $violations violations"
}
# No extraction here: it would rewrite the wires of the database that the
# fill cells and the final stages read (run route_eco_cg lost its patch
# wires that way). The final report extracts in a session of its own.
