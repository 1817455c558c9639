proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc track_below { position offset pitch } {
  return [expr { $offset + floor(($position - $offset) / $pitch + 1e-6) * $pitch }]
}

# spreads pins evenly between two coordinates, each on a track.
proc spread { pins low high offset pitch } {
  set count [llength $pins]
  set first [expr { ceil(($low - $offset) / $pitch - 1e-6) }]
  set last [expr { floor(($high - $offset) / $pitch + 1e-6) }]
  if { $last - $first + 1 < $count } {
    utl::error FLW 911 "$count pins do not fit between $low and $high um"
  }
  set places {}
  set i 0
  foreach pin $pins {
    set track [expr { $count > 1 ? round($first + double($i) * ($last - $first) / ($count - 1)) : $first }]
    lappend places $pin [expr { $offset + $track * $pitch }]
    incr i
  }
  return $places
}

proc place_side { places side } {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]
  # the location is the pin's centre, so it stands half its depth inside the edge
  set depth 0.2
  set inset [expr { $depth / 2 }]
  foreach {pin position} $places {
    switch $side {
      west { place_pin -pin_name $pin -layer M4 -location [list $inset $position] -pin_size [list $depth 0.024] }
      east { place_pin -pin_name $pin -layer M4 -location [list [expr { $die_x1 - $inset }] $position] -pin_size [list $depth 0.024] }
      south { place_pin -pin_name $pin -layer M5 -location [list $position $inset] -pin_size [list 0.024 $depth] }
      north { place_pin -pin_name $pin -layer M5 -location [list $position [expr { $die_y1 - $inset }]] -pin_size [list 0.024 $depth] }
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# M4 tracks carry the west and east pins, M5 tracks the north and south pins
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_offset [ord::dbu_to_microns [lindex [$m4_grid getGridY] 0]]
set m4_pitch [ord::dbu_to_microns [expr { [lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0] }]]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_offset [ord::dbu_to_microns [lindex [$m5_grid getGridX] 0]]
set m5_pitch [ord::dbu_to_microns [expr { [lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0] }]]

# bus: bit i at the same height on both edges, two M4 tracks apart, bit 319 on top
set bus_top [track_below [expr { $core_y1 - 0.5 }] $m4_offset $m4_pitch]
set bus_width 320
set bus_places_in {}
set bus_places_out {}
for { set i 0 } { $i < $bus_width } { incr i } {
  set y [expr { $bus_top - ($bus_width - 1 - $i) * 2 * $m4_pitch }]
  lappend bus_places_in "bus_in_flit\[$i\]" $y
  lappend bus_places_out "bus_out_flit\[$i\]" $y
}
place_side $bus_places_in west
place_side $bus_places_out east
set bus_bottom [expr { $bus_top - ($bus_width - 1) * 2 * $m4_pitch }]

# request ports: over the request and copy bands, from the macro field to the bus band
set macro_top $core_y0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set macro_top [expr { max($macro_top, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  }
}
set request_low [expr { $macro_top + 2.0 }]
set request_high [expr { $bus_bottom - 2.0 }]

set ingress [concat req_in_valid req_in_ready [lreverse [bus_bits req_in_header 96]] \
  [lreverse [bus_bits req_in_data 512]]]
set egress [concat req_out_valid req_out_ready [lreverse [bus_bits req_out_header 96]] \
  [lreverse [bus_bits req_out_data 512]]]
place_side [spread [lreverse $ingress] $request_low $request_high $m4_offset $m4_pitch] west
place_side [spread [lreverse $egress] $request_low $request_high $m4_offset $m4_pitch] east

# response ports: on the south edge under the line buffer pair, each data
# half under its macro and the header and handshake under the shared channel
# (find_macro and macro_box come from floorplan.tcl, run earlier in this step)
set line_lo [find_macro {^u_copy[./]u_line_ram_lo[./]u_ram$}]
set line_hi [find_macro {^u_copy[./]u_line_ram_hi[./]u_ram$}]
lassign [macro_box $line_lo] lo_x0 - lo_x1
lassign [macro_box $line_hi] hi_x0 - hi_x1
set data_bits [bus_bits rsp_in_data 512]
place_side [spread [lrange $data_bits 0 255] [expr { $lo_x0 + 1.0 }] [expr { $lo_x1 - 1.0 }] \
  $m5_offset $m5_pitch] south
place_side [spread [concat rsp_in_valid rsp_in_ready [bus_bits rsp_in_header 48]] \
  [expr { $lo_x1 + 1.0 }] [expr { $hi_x0 - 1.0 }] $m5_offset $m5_pitch] south
place_side [spread [lrange $data_bits 256 511] [expr { $hi_x0 + 1.0 }] [expr { $hi_x1 - 1.0 }] \
  $m5_offset $m5_pitch] south

# north: clocks and resets at the centre above the clock controllers, test
# control beside them, and each scan chain's input and output side by side
set centre [expr { ($core_x0 + $core_x1) / 2 }]
set control [list engine_id\[1\] test_capture_xbar test_capture_pulses\[1\] test_scan_enable \
  rst_xbar_n clk_xbar clk_scan clk_core rst_core_n test_mode test_capture_pulses\[0\] engine_id\[0\]]
set control_half [expr { [llength $control] * 0.5 }]
place_side [spread $control [expr { $centre - $control_half }] [expr { $centre + $control_half }] \
  $m5_offset $m5_pitch] north

set chains 24
set scan_low [expr { $core_x0 + 1.0 }]
set scan_high [expr { $core_x1 - 1.0 }]
set slice [expr { ($scan_high - $scan_low) / $chains }]
set scan_places {}
for { set i 0 } { $i < $chains } { incr i } {
  set x [expr { $scan_low + ($i + 0.5) * $slice }]
  if { abs($x - $centre) < $control_half + 1.0 } {
    set x [expr { $x < $centre ? $centre - $control_half - 1.0 : $centre + $control_half + 1.0 }]
  }
  set x [track_below $x $m5_offset $m5_pitch]
  lappend scan_places "test_scan_in\[$i\]" [expr { $x - 4 * $m5_pitch }] \
    "test_scan_out\[$i\]" [expr { $x + 4 * $m5_pitch }]
}
place_side $scan_places north

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} && [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 912 "pins left unplaced: [lrange $unplaced 0 9]"
}
