# Timing ECO on the globally routed database.
# Sourced by the detailed routing stage after it has read 5_1_grt.odb
# (flow/detail_route.tcl), so that the changes are in the routed database
# and the stage runs again only when 5_1_grt.odb or this file changes. The
# stage sources it inside a procedure, so its variables are local and its
# procedures take theirs as arguments.
#
# The tree stage repairs slew, capacitance and hold on placement
# parasitics. After routing, the wires over the macro field, the clock
# arrivals and the short data paths move: 712 pins missed their slew limit
# and hold missed by up to 53 ps at SS (signoff run on route_e). On the
# global routes' parasitics the ECO first repairs slew and capacitance,
# then gives each endpoint that misses hold at either corner HB1xp67 delay
# cells in front of its pin, as many as its hold needs and as its setup
# slack allows. The new cells are legalized and their nets routed
# incrementally before detailed routing.
#
# The ECO was first written for the detailed-routed database. On route_e's
# routed database, detailed_route after one inserted cell ran track
# assignment over all 550,000 wires again, a full reroute of 40 minutes or
# more, so the ECO stands before detailed routing instead.

set eco_cell HB1xp67_ASAP7_75t_R
# delay of one HB1xp67 with a short wire, in ps, at the fast and the slow
# corner: the low end of what the tree stage's cells show, so that the
# count errs on the side of one cell more
set cell_delay [dict create fast 11.0 slow 22.0]
# setup cost of one cell at the slow corner, in ps, with derate and the
# wire that legalization adds; at 30 ps the ECO on route_e's global routes
# took setup from -93.1 ps to -172.4 ps
set setup_cost 40.0
set hold_margin 5.0
set setup_margin 10.0
# paths from input ports lost another 11 ps of hold from the global routes
# to the routed database (bus_in_flit at FF, run clean_a), so they get
# more margin
set port_hold_margin 20.0

proc worst_slack { corner min_max } {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1]
  if { ![llength $paths] } {
    error "eco: no $min_max path at the $corner corner"
  }
  set worst ""
  foreach path $paths {
    set slack [expr { [$path slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc eco_report { label } {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  report_tns -max
  report_tns -min
}

# hold misses by endpoint pin: the worst slack over both corners less its
# margin, and the corner that gives it
proc hold_misses { hold_margin port_hold_margin } {
  set misses [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr { $port_hold_margin * 1e-12 }]] {
      set pin [get_full_name [$path pin]]
      set start [sta::get_property $path startpoint]
      set margin [expr { [$start is_top_level_port] ? $port_hold_margin : $hold_margin }]
      set slack [expr { [$path slack] * 1e12 - $margin }]
      if { $slack >= 0 } {
        continue
      }
      if { ![dict exists $misses $pin] || [lindex [dict get $misses $pin] 0] > $slack } {
        dict set misses $pin [list $slack $corner]
      }
    }
  }
  return $misses
}

# worst setup slack at an endpoint (pin or port) at the slow corner, in ps
proc setup_slack { endpoint } {
  set paths [find_timing_paths -path_delay max -corner slow -to $endpoint]
  if { ![llength $paths] } {
    return 1e6
  }
  return [expr { [[lindex $paths 0] slack] * 1e12 }]
}

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
eco_report "global routes"

set grt_command [expr { [info commands ::global_route_stock] ne "" ? "::global_route_stock" : "::global_route" }]
$grt_command -start_incremental

# slew and capacitance on the global routes
# The tree stage repairs them on placement parasitics. Wires that cross
# the macro field on M5 to M7 came out several times longer than their
# estimate, and 712 pins missed their slew limit at SS after routing
# (signoff run on route_e): one BUFx2 drove 74 fF over the mirror pair.
# With no margin, 123 pins still missed at SS after routing, up to 425 ps
# against 320 (run clean_a), so the repair aims a quarter below the limit.
set start [clock seconds]
repair_design -slew_margin 25 -cap_margin 20 -verbose
puts "eco: slew and capacitance repair took [expr { [clock seconds] - $start }] s"
estimate_parasitics -global_routing
eco_report "after the slew and capacitance repair"

# setup on the global routes
# The tree stage repairs setup on placement parasitics; the wires to the
# egress column then cost another 330 ps (run clean_a).
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
puts "eco: setup repair took [expr { [clock seconds] - $start }] s"
estimate_parasitics -global_routing
eco_report "after the setup repair"

# hold cells
# With the routed clock balance (flow/clock_balance.tcl) the clock arrivals
# move after detailed routing, and hold is repaired on the balanced tree by
# the ECO ahead of the fill cells, so these cells are left out unless
# GRT_ECO_HOLD is 1. Cells sized here on the global routes of an unbalanced
# tree numbered 4,431, against 1,425 in run clean_d.
if { [info exists ::env(GRT_ECO_HOLD)] && $::env(GRT_ECO_HOLD) } {
  # the platform bars the delay cells; the hold cells of this ECO are HB1xp67
  unset_dont_use [get_lib_cells */$eco_cell]
  set block [ord::get_db_block]
  set eco_master [[ord::get_db] findMaster $eco_cell]
  set inserted 0
  set short_of_setup 0
  set eco_index 0
  dict for {pin entry} [hold_misses $hold_margin $port_hold_margin] {
    lassign $entry slack corner
    # the endpoint is a cell's input pin or an output port
    set endpoint [get_pins -quiet $pin]
    if { $endpoint != "" } {
      set load [sta::sta_to_db_pin $endpoint]
      lassign [$load getAvgXY] - x y
    } else {
      set endpoint [get_ports -quiet $pin]
      set load [$block findBTerm $pin]
      if { $endpoint == "" || $load == "NULL" } {
        error "eco: the hold endpoint $pin is neither a pin nor a port"
      }
      set box [[lindex [$load getBPins] 0] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set needed [expr { int(ceil(-$slack / [dict get $cell_delay $corner])) }]
    set room [expr { int(floor(([setup_slack $endpoint] - $setup_margin) / $setup_cost)) }]
    set count [expr { min($needed, max($room, 0)) }]
    if { $count < $needed } {
      incr short_of_setup
      puts [format "eco: %s misses hold and its margin by %.1f ps (%s); setup leaves room for %d of %d cells" \
        $pin [expr { -$slack }] $corner $count $needed]
    }
    # the cells go in by odb, since insert_buffer's own legalizer has no
    # placement grid in this stage and stopped on a division by zero
    for { set i 0 } { $i < $count } { incr i } {
      set net [$load getNet]
      set cell [odb::dbInst_create $block $eco_master eco_hold_$eco_index]
      set cell_net [odb::dbNet_create $block eco_hold_net_$eco_index]
      $load disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $cell_net
      $load connect $cell_net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr eco_index
      incr inserted
    }
  }
  puts "eco: $inserted hold cells inserted; $short_of_setup endpoints short of setup room"
} else {
  puts "eco: hold left to the ECO on the routed database"
}

detailed_placement
check_placement -verbose
$grt_command -end_incremental -allow_congestion
estimate_parasitics -global_routing
eco_report "after the ECO"
