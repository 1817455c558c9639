# sourced as PRE_FILLCELL_TCL of a flow variant; not yet a stage of make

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

# The rules give one extraction, which each corner reads with its own
# Liberty.
proc read_routed_parasitics { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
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
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      lappend entries [list [[$guide getLayer] getName] \
        [expr { $via_layer == "NULL" ? "" : [$via_layer getName] }] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] [lsort $entries]
  }
  return $guides
}

# gives a net back the guides that guide_state recorded
proc restore_guides { net entries } {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach entry $entries {
    lassign $entry layer via_layer x_min y_min x_max y_max congested to_term
    set via [expr { $via_layer == "" ? "NULL" : [$tech findLayer $via_layer] }]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via \
      [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
  }
}

proc add_cell_nets { reroute_name inst } {
  upvar $reroute_name reroute
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}

# Holds a kept net for the router: its wires become special wires of the
# same shapes, which the router takes as fixed, and the net becomes special.
# The detached wire stays in the block and is given back by release_net.
proc hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr { [$box xMin] - [$via_box xMin] }] \
          [expr { [$box yMin] - [$via_box yMin] }] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $net $wire $count]
}

# gives a held net its wire back and takes the special wires off
proc release_net { held } {
  lassign $held net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# routed parasitics
define_process_corner -ext_model_index 0 X
set start [clock seconds]
read_routed_parasitics $spef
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
set bin [ord::microns_to_dbu 5.0]
set cell_bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
    for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
      dict lappend cell_bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set lower_layers {M1 M2}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [dict exists $reroute [$net getName]] } {
    continue
  }
  set crossing 0
  $path_itr begin $wire
  while { !$crossing && [$path_itr getNextPath $path] } {
    while { !$crossing && [$path_itr getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni $lower_layers } {
        continue
      }
      set box [$shape getBox]
      set x_min [$box xMin]
      set y_min [$box yMin]
      set x_max [$box xMax]
      set y_max [$box yMax]
      for { set i [expr { $x_min / $bin }] } { !$crossing && $i <= $x_max / $bin } { incr i } {
        for { set j [expr { $y_min / $bin }] } { !$crossing && $j <= $y_max / $bin } { incr j } {
          if { ![dict exists $cell_bins $i,$j] } {
            continue
          }
          foreach cell [dict get $cell_bins $i,$j] {
            lassign $cell cx_min cy_min cx_max cy_max
            if { $x_min < $cx_max && $x_max > $cx_min && $y_min < $cy_max && $y_max > $cy_min } {
              set crossing 1
              break
            }
          }
        }
      }
    }
  }
  if { $crossing } {
    dict set reroute [$net getName] 1
  }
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

# The detailed router routes every net that has route guides, whatever its
# wires: on a routed test block with nothing changed it ran track assignment
# and the search and repair over all nets again. With ROUTE_ECO_REROUTE set
# to changed, each net that keeps its wires loses its guides here, so that
# only the rerouted nets are routed; set to all, every net keeps its guides
# and the router starts from the kept wires.
set reroute_mode [expr { [info exists ::env(ROUTE_ECO_REROUTE)] ? $::env(ROUTE_ECO_REROUTE) : "changed" }]
set moved_guides 0
set unwired 0
set held {}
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
  if { $reroute_mode == "changed" } {
    $net clearGuides
  } elseif { $reroute_mode == "held" } {
    lappend held [hold_net $net]
  } elseif { $reroute_mode == "full" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route_eco: the incremental global routing moved the guides of $moved_guides kept nets\
  and left $unwired more without wires; [dict size $reroute] nets are routed"
puts "route_eco: reroute $reroute_mode"
if { $reroute_mode == "held" } {
  set shapes 0
  foreach entry $held {
    incr shapes [lindex $entry 2]
  }
  puts "route_eco: [llength $held] kept nets held as special wires, $shapes shapes"
}

# detailed routing
# With held nets, the router stopped with signal 11 in
# dbITerm::setAccessPoint while it wrote its access points back (small test
# block); with the access points of the earlier routing taken out of the
# database first, it ended clean. The router computes them again.
if { $reroute_mode == "held" } {
  set access_points 0
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr access_points
  }
  puts "route_eco: $access_points access points of the earlier routing taken out"
}
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "route_eco: detailed routing took [expr { [clock seconds] - $start }] s"
set violations [detailed_route_num_drvs]
foreach entry $held {
  release_net $entry
}
puts "route_eco: router violations $violations"
if { $violations > 0 } {
  error "route_eco: detailed routing left $violations violations"
}

read_routed_parasitics $spef
eco_report "after the ECO"
