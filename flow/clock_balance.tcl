# routed clock balance
# Run in an openroad process of its own by flow/route_eco.tcl. It times the
# routed database on its extraction as scripts/check_targets.tcl does (slow
# corner, clocks from their ports, no derating, scan enable low) and writes
# the clock edits that bring each domain's registers and macro clock pins
# into the insertion window. The edits are predicted from the routed
# arrivals at the tree's own pins, so no net is estimated here.
source [file join [file dirname [file normalize [info script]]] clock_cells.tcl]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_BALANCE_ODB)
set block [ord::get_db_block]
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_xbar -period 800 [get_ports clk_xbar]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_scan_enable]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_BALANCE_SPEF)
est::set_parasitics_src placement
sta::worst_slack_cmd max

# band
# Each register and macro clock pin must be clocked 270 to 350 ps after its
# port. The band keeps 8 ps inside the low end and 12 ps inside the high end
# for the reroute that follows: the latest register by its late arrival,
# the earliest by its early one, which runs 13 to 20 ps ahead of the late
# one on the same pin (run clean_d). In run balance_d3, with 8 ps at the
# high end, the reroute took five leaves that the plan had put at 342 ps or
# less up to 350.7 ps, while the earliest register stayed at 286.7 ps.
set band_low 278.0
set band_high 338.0
# A moved cell joins a tap within these distances. The macros sit at the
# core's edges, where the nearest tree buffers were 40 to 58 um away at the
# tree stage (run clean_d).
set leaf_reach 30.0
set macro_reach 45.0
set wire_delay_per_micron 0.3
set pad_master BUFx4_ASAP7_75t_SL
set root_pad_master BUFx4_ASAP7_75t_L

# pins by their database names, which keep the escapes that the timer's
# patterns drop
proc late { pin } {
  return [expr { [get_property [get_pins [string map {\\ ""} $pin]] arrival_max_rise] }]
}
proc early { pin } {
  return [expr { [get_property [get_pins [string map {\\ ""} $pin]] arrival_min_rise] }]
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc driver_of { net } {
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return ""
  }
  return [[$net getFirstOutput] getInst]
}
proc net_loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
# a clock cell's input: a buffer's A, a clock gate's CLK
proc clock_input { inst } {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# arrival at a cell's input after the branch moves above it
proc input_time { inst side } {
  upvar #0 inst_shift inst_shift
  set pin [pin_name [clock_input $inst]]
  set time [expr { $side == "late" ? [late $pin] : [early $pin] }]
  if { [dict exists $inst_shift [$inst getName]] } {
    set time [expr { $time + [lindex [dict get $inst_shift [$inst getName]] [expr { $side == "late" ? 0 : 1 }]] }]
  }
  return $time
}
proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# a net's group is the first cell above it that is not a clock buffer
proc clock_group { net } {
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# sinks by the net that clocks them
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [regexp {^u_occ_(core|xbar)[./]} $name] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict lappend sinks [$net getName] [list [pin_name $iterm] [get_name $clocks] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [[[$iterm getInst] getMaster] isBlock]]
}

proc domain_range { sinks } {
  set range [dict create]
  dict for {net entries} $sinks {
    foreach entry $entries {
      lassign $entry - clock late early
      if { ![dict exists $range $clock] } {
        dict set range $clock [list $early $late]
      }
      lassign [dict get $range $clock] low high
      dict set range $clock [list [expr { min($low, $early) }] [expr { max($high, $late) }]]
    }
  }
  return $range
}
dict for {clock range} [domain_range $sinks] {
  puts [format "clock_balance: %s routed, %.1f to %.1f ps" $clock {*}$range]
}

# delays of the cells that the edits add, from those already in the tree
set pad_late {}
set pad_early {}
set root_pad_late {}
set root_pad_early {}
foreach inst [$block getInsts] {
  if { [regexp {^clkleaf_pad_} [$inst getName]] } {
    lappend pad_late [expr { [late [$inst getName]/Y] - [late [$inst getName]/A] }]
    lappend pad_early [expr { [early [$inst getName]/Y] - [early [$inst getName]/A] }]
  } elseif { [regexp {\.u_root_pad_} [$inst getName]] } {
    lappend root_pad_late [expr { [late [$inst getName]/Y] - [late [$inst getName]/A] }]
    lappend root_pad_early [expr { [early [$inst getName]/Y] - [early [$inst getName]/A] }]
  }
}
set pad_step_late [median $pad_late]
set pad_step_early [median $pad_early]
set root_step_late [expr { [llength $root_pad_late] ? [median $root_pad_late] : 18.0 }]
set root_step_early [expr { [llength $root_pad_early] ? [median $root_pad_early] : 17.0 }]
puts [format "clock_balance: leaf pad %.1f ps late, %.1f early; root pad %.1f late, %.1f early" \
  $pad_step_late $pad_step_early $root_step_late $root_step_early]

set plan [open $::env(CLOCK_BALANCE_PLAN) w]
set edits 0
proc edit { command } {
  upvar #0 plan plan edits edits
  puts $plan $command
  incr edits
}

# root pads
# A domain whose earliest sink is early while its latest has room gets
# buffers at its multiplexer output, which move every sink alike.
set shift [dict create]
dict for {clock range} [domain_range $sinks] {
  lassign $range low high
  set count 0
  while { $low < $band_low && $high + $root_step_late <= $band_high - 10.0 && $count < 3 } {
    set low [expr { $low + $root_step_early }]
    set high [expr { $high + $root_step_late }]
    incr count
  }
  dict set shift $clock [list [expr { $count * $root_step_late }] [expr { $count * $root_step_early }]]
  set controller [expr { $clock == "clk_core" ? "u_occ_core" : "u_occ_xbar" }]
  set mux [$block findInst $controller.u_clock_mux.u_mux]
  for { set index 0 } { $index < $count } { incr index } {
    set loads {}
    foreach iterm [[[$mux getFirstOutput] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [pin_name $iterm]
      }
    }
    edit [list clock_insert_before $loads $root_pad_master $controller.u_balance_pad_$index {*}[location $mux]]
  }
  if { $count } {
    puts [format "clock_balance: %s, %d root pads" $clock $count]
  }
}

# tree nets that a leaf or a macro buffer can move to: nets of strong
# buffers, with their group, driver location and routed driver arrivals
set taps [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^BUFx1[26]} [[$inst getMaster] getName]] || [regexp {^clkbuf_macro_} [$inst getName]] } {
    continue
  }
  set group [clock_group $net]
  dict lappend taps $group [list [$net getName] [$inst getName] {*}[location $inst] \
    [late [$inst getName]/Y] [early [$inst getName]/Y]]
}
set tap_use [dict create]

# best tap near a cell for a wanted arrival at its input
# each candidate's arrival is its driver's plus a wire of the Manhattan
# distance; a net takes two moved cells at most. A candidate farther than
# far_limit also gets the far_late and far_early delays, which the macros
# use for the repeater that such a move brings.
proc best_tap { group x y own_net wanted_late lowest_early highest_late offset_late offset_early reach
                { far_limit "" } { far_late 0.0 } { far_early 0.0 } } {
  upvar #0 taps taps tap_use tap_use wire_delay_per_micron per_micron
  set best ""
  if { ![dict exists $taps $group] } {
    return ""
  }
  upvar #0 inst_shift inst_shift excluded excluded removed removed
  foreach tap [dict get $taps $group] {
    lassign $tap net driver tap_x tap_y tap_late tap_early
    if { [dict exists $excluded $driver] || [dict exists $removed $driver] } {
      continue
    }
    if { [dict exists $inst_shift $driver] } {
      lassign [dict get $inst_shift $driver] shift_late shift_early
      set tap_late [expr { $tap_late + $shift_late }]
      set tap_early [expr { $tap_early + $shift_early }]
    }
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $net == $own_net || $distance > $reach
         || ([dict exists $tap_use $net] && [dict get $tap_use $net] >= 2) } {
      continue
    }
    set new_late [expr { $tap_late + $per_micron * $distance + $offset_late }]
    set new_early [expr { $tap_early + $per_micron * $distance + $offset_early }]
    if { $far_limit != "" && $distance > $far_limit } {
      set new_late [expr { $new_late + $far_late }]
      set new_early [expr { $new_early + $far_early }]
    }
    if { $new_late > $highest_late || $new_early < $lowest_early } {
      continue
    }
    set score [expr { abs($new_late - $wanted_late) }]
    if { $best == "" || $score < [lindex $best 0] } {
      set best [list $score $net $new_late $new_early]
    }
  }
  return $best
}

# branches
# A buffer whose whole branch is late moves to a nearer tree net that is
# clocked earlier, largest branches first, so that one move mends a late
# trunk (run clean_d: a second-level net ran 227 um of wire around the
# macros and clocked the 16 leaves below one of its branches 40 to 60 ps
# after the domain's median). The gates' groups move with the branch above
# them; a tap is never inside the branch that moves.
proc branch_of { inst } {
  set buffers {}
  set pins {}
  set frontier [list $inst]
  while { [llength $frontier] } {
    set next {}
    foreach cell $frontier {
      set output [$cell getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      foreach iterm [net_loads_of [$output getNet]] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if { [$master isBlock] || ([$master isSequential] && ![regexp {^ICG} [$master getName]]) } {
          lappend pins [pin_name $iterm]
        } elseif { [regexp {^(BUF|ICG)} [$master getName]] } {
          lappend buffers [$load getName]
          lappend next $load
        }
      }
    }
    set frontier $next
  }
  return [list $buffers $pins]
}
set sink_time [dict create]
dict for {net_name entries} $sinks {
  foreach entry $entries {
    lassign $entry name clock late early
    lassign [dict get $shift $clock] shift_late shift_early
    dict set sink_time $name [list [expr { $late + $shift_late }] [expr { $early + $shift_early }]]
  }
}
set inst_shift [dict create]
set excluded [dict create]
set branches {}
# The functional clock gates head branches too, so that a whole gated group
# can move to an earlier net of the tree above its gate (run balance_d: the
# S1 row group, 164 registers behind one gate, stayed 5 ps over the window
# with no tap inside its own tree). The controllers' burst gates are the
# roots of their domains and stay.
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  set master [[$inst getMaster] getName]
  if { [regexp {^ICG} $master] && ![regexp {^u_occ_} [$inst getName]] && $output != "NULL" && [$output getNet] != "NULL" } {
  } elseif { ![regexp {^BUF} $master] || [regexp {^(clkbuf_macro_|clkleaf_pad_)} [$inst getName]]
       || $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
    continue
  }
  lassign [branch_of $inst] buffers pins
  set timed {}
  foreach pin $pins {
    if { [dict exists $sink_time $pin] } {
      lappend timed $pin
    }
  }
  if { [llength $timed] } {
    lappend branches [list [llength $timed] $inst $buffers $timed]
  }
}
proc branch_range { pins } {
  upvar #0 sink_time sink_time
  set branch_late ""
  set branch_early ""
  foreach pin $pins {
    lassign [dict get $sink_time $pin] late early
    if { $branch_late == "" || $late > $branch_late } {
      set branch_late $late
    }
    if { $branch_early == "" || $early < $branch_early } {
      set branch_early $early
    }
  }
  return [list $branch_early $branch_late]
}
proc shift_branch { inst buffers pins delta_late delta_early } {
  upvar #0 sink_time sink_time inst_shift inst_shift
  foreach pin $pins {
    lassign [dict get $sink_time $pin] late early
    dict set sink_time $pin [list [expr { $late + $delta_late }] [expr { $early + $delta_early }]]
  }
  foreach buffer [concat [list [$inst getName]] $buffers] {
    lassign [expr { [dict exists $inst_shift $buffer] ? [dict get $inst_shift $buffer] : {0.0 0.0} }] shift_late shift_early
    dict set inst_shift $buffer [list [expr { $shift_late + $delta_late }] [expr { $shift_early + $delta_early }]]
  }
}

# delay cells of the tree builder and the root pads
# A delay cell whose whole branch is later than wanted comes out, largest
# branch first, as long as its earliest sink stays in the band; the leaves
# that then fall early are padded below.
set removed [dict create]
set delay_removed 0
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  lassign $branch - inst buffers pins
  if { ![regexp {^delaybuf_|\.u_root_pad_} [$inst getName]] } {
    continue
  }
  lassign [branch_range $pins] branch_early branch_late
  set step_late [expr { [late [$inst getName]/Y] - [late [$inst getName]/A] }]
  set step_early [expr { [early [$inst getName]/Y] - [early [$inst getName]/A] }]
  if { $branch_late <= $band_high - 15.0 || $branch_early - $step_early < $band_low } {
    continue
  }
  edit [list clock_remove_cell [$inst getName]]
  dict set removed [$inst getName] 1
  shift_branch $inst $buffers $pins [expr { -$step_late }] [expr { -$step_early }]
  incr delay_removed
  puts [format "clock_balance: delay cell %s out, %d sinks from %.1f-%.1f to %.1f-%.1f ps" [$inst getName] \
    [llength $pins] $branch_early $branch_late [expr { $branch_early - $step_early }] [expr { $branch_late - $step_late }]]
}

set branch_moves 0
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  lassign $branch - inst buffers pins
  if { [dict exists $removed [$inst getName]] } {
    continue
  }
  lassign [branch_range $pins] branch_early branch_late
  if { $branch_late <= $band_high } {
    continue
  }
  set input_late [input_time $inst late]
  set input_early [input_time $inst early]
  set excluded [dict create [$inst getName] 1]
  foreach buffer $buffers {
    dict set excluded $buffer 1
  }
  lassign [location $inst] x y
  set input_iterm [clock_input $inst]
  set best [best_tap [clock_group [$input_iterm getNet]] $x $y [[$input_iterm getNet] getName] \
    [expr { $band_high - 15.0 }] $band_low $band_high \
    [expr { $branch_late - $input_late }] [expr { $branch_early - $input_early }] $leaf_reach]
  set excluded [dict create]
  if { $best == "" } {
    continue
  }
  lassign $best - tap new_late new_early
  set delta_late [expr { $new_late - $branch_late }]
  set delta_early [expr { $new_early - $branch_early }]
  edit [list clock_move_input [$inst getName] [[$input_iterm getMTerm] getName] $tap]
  dict incr tap_use $tap
  incr branch_moves
  shift_branch $inst $buffers $pins $delta_late $delta_early
  puts [format "clock_balance: branch of %s, %d sinks, moved to %s: %.1f-%.1f to %.1f-%.1f ps" \
    [$inst getName] [llength $pins] $tap $branch_early $branch_late $new_early $new_late]
}
puts "clock_balance: $delay_removed delay cells out, $branch_moves branches moved"

# leaves
# A late leaf first loses the pad cells ahead of it, then moves its buffer
# to a nearer tree net that is clocked earlier; an early leaf gets pad cells
# ahead of its buffer, one for each pad delay that it is short.
set wanted_late [expr { $band_high - 15.0 }]
set pad_count 0
set counts [dict create removed 0 moved 0 padded 0 pads 0 unmended 0]
set unmended {}
dict for {net_name entries} $sinks {
  set registers {}
  set leaf_late ""
  set leaf_early ""
  foreach entry $entries {
    lassign $entry name clock - - macro
    if { $macro } {
      continue
    }
    lappend registers $name
    lassign [dict get $sink_time $name] late early
    if { $leaf_late == "" || $late > $leaf_late } {
      set leaf_late $late
    }
    if { $leaf_early == "" || $early < $leaf_early } {
      set leaf_early $early
    }
  }
  if { ![llength $registers] || ($leaf_late <= $band_high && $leaf_early >= $band_low) } {
    continue
  }
  set net [$block findNet $net_name]
  set leaf [driver_of $net]
  if { $leaf == "" } {
    puts "clock_balance: $net_name has no driver"
    continue
  }
  set leaf_name [$leaf getName]
  # a pad that clocks registers itself comes out first
  if { $leaf_late > $band_high && [regexp {^clkleaf_pad_} $leaf_name] } {
    set step_late [expr { [late $leaf_name/Y] - [late $leaf_name/A] }]
    set step_early [expr { [early $leaf_name/Y] - [early $leaf_name/A] }]
    if { $leaf_early - $step_early >= $band_low } {
      edit [list clock_remove_cell $leaf_name]
      dict incr counts removed
      set leaf_late [expr { $leaf_late - $step_late }]
      set leaf_early [expr { $leaf_early - $step_early }]
    }
  }
  if { $leaf_late > $band_high && [regexp {^BUF} [[$leaf getMaster] getName]] } {
    # pads ahead of the leaf, nearest first
    set original_late $leaf_late
    set original_early $leaf_early
    set input_net [[$leaf findITerm A] getNet]
    set above [driver_of $input_net]
    while { $leaf_late > $band_high && $above != "" && [regexp {^clkleaf_pad_} [$above getName]]
            && [llength [net_loads_of $input_net]] == 1 } {
      set step_late [expr { [late [$above getName]/Y] - [late [$above getName]/A] }]
      set step_early [expr { [early [$above getName]/Y] - [early [$above getName]/A] }]
      if { $leaf_early - $step_early < $band_low } {
        break
      }
      edit [list clock_remove_cell [$above getName]]
      dict incr counts removed
      set leaf_late [expr { $leaf_late - $step_late }]
      set leaf_early [expr { $leaf_early - $step_early }]
      set input_net [[$above findITerm A] getNet]
      set above [driver_of $input_net]
    }
    if { $leaf_late > $band_high && ![regexp {^clkleaf_pad_} $leaf_name] } {
      # move the leaf buffer, or the pad that now heads it; the leaf buffer's
      # own input arrival still counts the pads taken out above it
      set head $leaf
      set offset_late [expr { $original_late - [input_time $leaf late] }]
      set offset_early [expr { $original_early - [input_time $leaf early] }]
      if { $above != "" && [regexp {^clkleaf_pad_} [$above getName]] } {
        set head $above
        set offset_late [expr { $leaf_late - [input_time $above late] }]
        set offset_early [expr { $leaf_early - [input_time $above early] }]
      }
      lassign [location $head] x y
      set clock [lindex [lindex $entries 0] 1]
      lassign [dict get $shift $clock] shift_late shift_early
      set best [best_tap [clock_group $net] $x $y [[[$head findITerm A] getNet] getName] $wanted_late \
        $band_low $band_high $offset_late $offset_early $leaf_reach]
      if { $best != "" } {
        lassign $best - tap leaf_late leaf_early
        edit [list clock_move_input [$head getName] A $tap]
        dict incr tap_use $tap
        dict incr counts moved
      }
    }
  }
  if { $leaf_early < $band_low && $leaf_late <= $band_high } {
    set pads 0
    while { $leaf_early + $pad_step_early * $pads < $band_low
            && $leaf_late + $pad_step_late * ($pads + 1) <= $band_high && $pads < 4 } {
      incr pads
    }
    if { $pads } {
      set iterms {}
      if { [regexp {^BUF} [[$leaf getMaster] getName]] && [llength [net_loads_of $net]] == [llength $registers] } {
        set iterms [list [pin_name [$leaf findITerm A]]]
        lassign [location $leaf] x y
      } else {
        # registers hung on a trunk net or a gate output: one cell at their centre
        set sum_x 0.0
        set sum_y 0.0
        foreach register $registers {
          regexp {^(.*)/([^/]+)$} $register - inst_name mterm
          lassign [location [$block findInst $inst_name]] register_x register_y
          set sum_x [expr { $sum_x + $register_x }]
          set sum_y [expr { $sum_y + $register_y }]
          lappend iterms $register
        }
        set x [expr { $sum_x / [llength $registers] }]
        set y [expr { $sum_y / [llength $registers] }]
      }
      for { set index 0 } { $index < $pads } { incr index } {
        set name clkbal_pad_$pad_count
        edit [list clock_insert_before $iterms $pad_master $name $x $y]
        set iterms [list $name/A]
        incr pad_count
      }
      dict incr counts padded
      dict incr counts pads $pads
      set leaf_late [expr { $leaf_late + $pads * $pad_step_late }]
      set leaf_early [expr { $leaf_early + $pads * $pad_step_early }]
    }
  }
  if { $leaf_late > $band_high || $leaf_early < $band_low } {
    dict incr counts unmended
    lappend unmended [format "%s %.1f to %.1f" $net_name $leaf_early $leaf_late]
  }
}

# macro clock pins
# Each macro buffer moves to the tap nearest the wanted arrival, at the low
# end of the band, so that the macro inputs keep some hold from the skew;
# the repeater of a long branch goes with the move.
# A macro buffer moved more than 30 um gets a repeater of its own at the
# tap, so that the long wire hangs only on the macro's branch: in run
# balance_d2 a macro buffer moved onto a tree net 45 to 90 um away gave that
# net a route around the macros and clocked its other leaves 35 ps late.
# A candidate beyond 30 um is timed with the repeater's delay, a BUFx12 at
# SS; in run balance_d3 every candidate was, and a macro moved 30 um or less,
# which gets no repeater, came 28 ps earlier than predicted (255.4 ps).
set macro_wanted_early [expr { $band_low + 10.0 }]
set macro_repeater_limit 30.0
set macro_repeater_late 18.0
set macro_repeater_early 17.0
set macro_repeater_count 0
dict for {net_name entries} $sinks {
  foreach entry $entries {
    lassign $entry name clock - - macro
    if { !$macro } {
      continue
    }
    lassign [dict get $sink_time $name] late early
    if { $early >= $band_low + 4.0 && $late <= $band_high - 20.0 } {
      puts [format "clock_balance: %s stays at %.1f to %.1f ps" $name $early $late]
      continue
    }
    set buffer [[[$block findNet $net_name] getFirstOutput] getInst]
    set buffer_input [pin_name [$buffer findITerm A]]
    set above [driver_of [[$buffer findITerm A] getNet]]
    set offset_late [expr { $late - [input_time $buffer late] }]
    set offset_early [expr { $early - [input_time $buffer early] }]
    lassign [location $buffer] x y
    set best [best_tap [clock_group [$block findNet $net_name]] $x $y "" \
      [expr { $macro_wanted_early + ($late - $early) }] $band_low [expr { $band_high - 20.0 }] \
      $offset_late $offset_early $macro_reach $macro_repeater_limit $macro_repeater_late $macro_repeater_early]
    if { $best == "" && $late > $band_high - 20.0 } {
      # a late macro with no tap in reach takes the best within twice the reach
      set best [best_tap [clock_group [$block findNet $net_name]] $x $y "" \
        [expr { $macro_wanted_early + ($late - $early) }] $band_low [expr { $band_high - 20.0 }] \
        $offset_late $offset_early [expr { 2.0 * $macro_reach }] \
        $macro_repeater_limit $macro_repeater_late $macro_repeater_early]
    }
    if { $best == "" && $early < $band_low } {
      # no tap in reach: pad cells ahead of the macro's buffer
      set pads 0
      while { $early + $pad_step_early * $pads < $band_low && $late + $pad_step_late * ($pads + 1) <= $band_high } {
        incr pads
      }
      set iterms [list $buffer_input]
      lassign [location $buffer] x y
      for { set index 0 } { $index < $pads } { incr index } {
        set pad_name clkbal_pad_$pad_count
        edit [list clock_insert_before $iterms $pad_master $pad_name $x $y]
        set iterms [list $pad_name/A]
        incr pad_count
      }
      set early [expr { $early + $pads * $pad_step_early }]
      set late [expr { $late + $pads * $pad_step_late }]
      puts [format "clock_balance: %s padded with %d cells to %.1f to %.1f ps" $name $pads $early $late]
      if { $early < $band_low } {
        dict incr counts unmended
      }
      continue
    }
    if { $best == "" } {
      puts [format "clock_balance: %s left at %.1f to %.1f ps, no tap in reach" $name $early $late]
      dict incr counts unmended
      continue
    }
    lassign $best - tap new_late new_early
    edit [list clock_move_input [$buffer getName] A $tap]
    dict incr tap_use $tap
    if { $above != "" && [regexp {^clkbuf_macro_\d+_repeater$} [$above getName]] } {
      edit [list clock_remove_cell [$above getName]]
    }
    set tap_driver [[[$block findNet $tap] getFirstOutput] getInst]
    lassign [location $tap_driver] tap_x tap_y
    if { abs($tap_x - $x) + abs($tap_y - $y) > $macro_repeater_limit } {
      edit [list clock_insert_before [list [pin_name [$buffer findITerm A]]] BUFx12_ASAP7_75t_SL \
        clkbal_macro_$macro_repeater_count $tap_x $tap_y]
      incr macro_repeater_count
    }
    puts [format "clock_balance: %s from %.1f-%.1f to %.1f-%.1f ps on %s" $name $early $late $new_early $new_late $tap]
  }
}
close $plan
puts "clock_balance: [dict get $counts removed] pads out, [dict get $counts moved] leaves moved,\
  [dict get $counts padded] leaves padded with [dict get $counts pads] cells, $edits edits;\
  [dict get $counts unmended] leaves or macros left outside: [lrange $unmended 0 9]"
