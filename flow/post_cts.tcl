source /opt/signoff/sdc.tcl

proc tree_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
         && ![regexp {^clkbuf_macro_} [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# latest slow-corner clock arrival of the registers on each leaf net, in ps
proc leaf_arrivals { } {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if { $net == "NULL" } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if { $corner != "slow" || $edge != "rise" || $clock == "clk_scan" } {
        continue
      }
      set name [get_full_name $net]
      set time [expr { $time * 1e12 }]
      if { ![dict exists $found $name] || [dict get $found $name] < $time } {
        dict set found $name $time
      }
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_scan_enable]
set arrivals [leaf_arrivals]
unset_case_analysis [get_ports test_scan_enable]

# every net of the buffered tree below a net, with its driver
proc tree_nets { net } {
  set found {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set next {}
    foreach parent $frontier {
      foreach buffer [tree_buffers $parent] {
        set child [[$buffer getFirstOutput] getNet]
        if { $child != "NULL" } {
          lappend found [list $child $buffer]
          lappend next $child
        }
      }
    }
    set frontier $next
  }
  return $found
}

# slow-corner arrival of the rising clock at a pin, in ps
proc pin_arrival { pin_name { update 1 } } {
  if { $update } {
    sta::worst_slack_cmd max
  }
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if { $corner == "slow" && $edge == "rise" && $clock != "clk_scan" } {
      set time [expr { $time * 1e12 }]
      if { $latest == "" || $time > $latest } {
        set latest $time
      }
    }
  }
  return $latest
}

# sram clock pins
# Each pin gets a clock buffer of its own, placed 2 um out from the pin in
# the channel. The buffer's input is tried on the nearest tree nets, at
# every level of the tree, and stays on the one that clocks the pin nearest
# a target 45 ps ahead of the middle of its tree's register arrivals. Every
# fakeram input needs 50 ps of hold, and an early macro clock gives it from
# the skew instead of from three or four hold buffers an input in the pin
# channels, which overflowed global routing. Joined to the nearest leaf, the
# tag macro came 150 ps before the register files (run cts_8ch).
# Hung on the tree net without a buffer, the 25 fF pin sat at the end of a
# 72 um branch, and after routing the line buffer macro's clock came 204 ps
# later than on placement parasitics and broke the hold of its inputs by
# 133 ps (run route_e). The buffer leaves only its own input on the branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
source [file join [file dirname [file normalize [info script]]] clock_cells.tcl]

# The macros' clock pins count in the domain's skew and insertion window,
# so the lead is kept to 45 ps on placement parasitics, which run about 13 ps
# less ahead of the registers once routed (run clean_d). The branches that
# the routes make longer are balanced on the routed database
# (flow/clock_balance.tcl): on clean_d's routes a 49.7 um branch from a
# second-level trunk net ran 227 um of wire around the macros and clocked
# the line buffer's low half 91 ps after its high half. Trials that kept the
# macros to nets within 25 um found only leaf nets near the bitmap macros,
# which clocked them 130 ps after the target.
set macro_lead 45.0
set macro_branches {}
set macro_clock_count 0
set_case_analysis 0 [get_ports test_scan_enable]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst clock_net_[[$iterm getMTerm] getName]]
    if { $property == "NULL" || [$iterm getNet] != "NULL" } {
      continue
    }
    set net_name [$property getValue]
    set nets [tree_nets [$block findNet $net_name]]
    set times {}
    foreach entry $nets {
      set name [[lindex $entry 0] getName]
      if { [dict exists $arrivals $name] } {
        lappend times [dict get $arrivals $name]
      }
    }
    if { ![llength $times] } {
      utl::error FLW 931 "no register leaf of the $net_name tree for [$inst getName]"
    }
    set times [lsort -real $times]
    set middle [lindex $times [expr { [llength $times] / 2 }]]
    set target [expr { $middle - $macro_lead }]

    # the pin's buffer, on the channel side of the pin edge
    lassign [$iterm getAvgXY] - pin_x pin_y
    set macro_box [$inst getBBox]
    set macro_buffer [odb::dbInst_create $block $macro_clock_cell clkbuf_macro_$macro_clock_count]
    set stub [odb::dbNet_create $block clknet_macro_$macro_clock_count]
    incr macro_clock_count
    $stub setSigType CLOCK
    [$macro_buffer findITerm Y] connect $stub
    $iterm connect $stub
    set buffer_width [$macro_clock_cell getWidth]
    if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
      set buffer_x [expr { [$macro_box xMin] - 2 * $dbu - $buffer_width }]
    } else {
      set buffer_x [expr { [$macro_box xMax] + 2 * $dbu }]
    }
    $macro_buffer setLocation $buffer_x [expr { $pin_y - [$macro_clock_cell getHeight] / 2 }]
    $macro_buffer setPlacementStatus PLACED
    set buffer_input [$macro_buffer findITerm A]
    set pin_x [expr { $buffer_x + $buffer_width / 2 }]

    # rank the nets by their driver's arrival plus about 0.3 ps a micron of
    # wire and 15 ps of buffer to the pin, and time the best few on the pin
    # itself; a long branch off the trunk costs 3 ps a 10 um in the choice,
    # since route_e's routed branches ran far slower than their estimate
    set candidates {}
    sta::worst_slack_cmd max
    foreach entry $nets {
      lassign $entry net buffer
      lassign [$buffer getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      set driver [pin_arrival "[$buffer getName]/[[[$buffer getFirstOutput] getMTerm] getName]" 0]
      if { $driver == "" } {
        continue
      }
      set guess [expr { $driver + 15.0 + 0.3 * [ord::dbu_to_microns $distance] }]
      set score [expr { abs($guess - $target) + 0.3 * [ord::dbu_to_microns $distance] }]
      lappend candidates [list $score $distance $net]
    }
    set candidates [lsort -real -index 0 $candidates]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set best ""
    set tried 0
    foreach candidate $candidates {
      lassign $candidate - distance net
      if { $tried >= 4 } {
        break
      }
      $buffer_input connect $net
      estimate_parasitics -placement
      set arrival [pin_arrival $pin_name]
      $buffer_input disconnect
      incr tried
      if { $arrival == "" } {
        continue
      }
      set offset [expr { abs($arrival - $target) + 0.3 * [ord::dbu_to_microns $distance] }]
      if { $best == "" || $offset < $best } {
        set best $offset
        set chosen $net
        set chosen_arrival $arrival
        set chosen_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 932 "no tree net clocks $pin_name"
    }
    $buffer_input connect $chosen
    # A branch of clean_b ran 58 um from its driver to a macro's buffer and
    # broke the slew limit at that buffer's input (410.7 ps at SS), so a
    # branch over 30 um gets a repeater half way.
    if { [ord::dbu_to_microns $chosen_distance] > 30.0 } {
      lappend macro_branches [list $macro_buffer $chosen $chosen_distance]
    }
    puts [format "post_cts: %s by [$macro_buffer getName] on %s, %.1f um from its driver, %.1f ps against a target of %.1f ps (%d nets tried)" \
      $pin_name [$chosen getName] [ord::dbu_to_microns $chosen_distance] $chosen_arrival $target $tried]
  }
}
# A branch of clean_b ran 58 um from its driver to a macro's buffer and
# broke the slew limit at that buffer's input (410.7 ps at SS), so a branch
# over 30 um gets a repeater. The repeater stands 4 um from the tree net's
# driver, so that the long wire hangs on a net of its own: with it half
# way, clean_d's second-level trunk net carried a 24 um leg to it, was
# routed with 227 um of wire around the macros, and clocked the line
# buffer's low half 91 ps after its high half (runs/tree_routed.rst). The
# routed clock balance gives a moved macro buffer its repeater at the tap
# for the same reason. The repeaters go in once every macro has its net:
# made inside the loop above, by insert_buffer or in the database, they
# left the estimator inconsistent at the next macro's trial (EST-0104).
foreach branch $macro_branches {
  lassign $branch macro_buffer chosen distance
  set buffer_input [$macro_buffer findITerm A]
  lassign [[$chosen getFirstOutput] getAvgXY] - driver_x driver_y
  lassign [$buffer_input getAvgXY] - buffer_x buffer_y
  set share [expr { 4.0 / [ord::dbu_to_microns $distance] }]
  clock_cell_before [list $buffer_input] $macro_clock_cell [$macro_buffer getName]_repeater \
    [expr { round($driver_x + $share * ($buffer_x - $driver_x)) }] \
    [expr { round($driver_y + $share * ($buffer_y - $driver_y)) }]
  puts [format "post_cts: repeater 4 um from the tap of the %.1f um branch to [$macro_buffer getName]" \
    [ord::dbu_to_microns $distance]]
}
unset_case_analysis [get_ports test_scan_enable]

# controller registers back on the raw clock
# Each controller's registers get one clock buffer of their own on the raw
# clock net, placed at their centre, so that a built tree stands between
# the clock port and every register; hung on the port's net directly, they
# failed the sign-off's tree check (signoff run on route_e).
set controller_registers [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_net_CLK]
  if { $property == "NULL" || [$inst isBlock] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { [$iterm getNet] == "NULL" } {
    dict lappend controller_registers [$property getValue] $iterm
  }
}
set controller_clock_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set controller_clock_count 0
dict for {net_name iterms} $controller_registers {
  set buffer [odb::dbInst_create $block $controller_clock_cell clkbuf_controller_$controller_clock_count]
  set buffer_net [odb::dbNet_create $block clknet_controller_$controller_clock_count]
  incr controller_clock_count
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $buffer_net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm connect $buffer_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
  puts "post_cts: [llength $iterms] controller registers on [$buffer getName] from $net_name"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# earliest and latest register clock arrival of a domain at the slow
# corner, in ps; the controllers' own registers run on the raw clock
proc domain_arrivals { clock } {
  sta::worst_slack_cmd max
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock_pins] {
    if { [regexp {^u_occ_} [get_full_name $pin]] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key name corner edge
        if { $name != $clock || $corner != "slow" || $edge != "rise" } {
          continue
        }
        set time [expr { $time * 1e12 }]
        if { $side == "min" && ($earliest == "" || $time < $earliest) } {
          set earliest $time
        }
        if { $side == "max" && ($latest == "" || $time > $latest) } {
          set latest $time
        }
      }
    }
  }
  return [list $earliest $latest]
}

# root padding
# Each domain's registers must be clocked 270 to 350 ps after its pin at SS.
# The clk_xbar tree is short, so buffers are added at the multiplexer output
# inside its controller until the arrivals sit in the middle of that window.
set window_middle 310.0
set pad_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports test_scan_enable]
foreach clock {clk_core clk_xbar} {
  set controller [expr { $clock == "clk_core" ? "u_occ_core" : "u_occ_xbar" }]
  set mux [$block findInst $controller.u_clock_mux.u_mux]
  lassign [domain_arrivals $clock] earliest latest
  puts [format "post_cts: %s arrivals %.1f to %.1f ps before padding" $clock $earliest $latest]
  set step 0.0
  set count 0
  while { $window_middle - ($earliest + $latest) / 2 > $step / 2 && $count < 20 } {
    set root [[$mux getFirstOutput] getNet]
    lassign [$mux getLocation] x y
    insert_buffer -net [$root getName] -buffer_cell $pad_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $controller.u_root_pad_$count -net_name $controller.root_pad_$count
    set before [expr { ($earliest + $latest) / 2 }]
    lassign [domain_arrivals $clock] earliest latest
    set step [expr { ($earliest + $latest) / 2 - $before }]
    incr count
  }
  puts [format "post_cts: %s arrivals %.1f to %.1f ps after %d pad buffers" $clock $earliest $latest $count]
}

# leaf equalization
# The tree builder's last H-tree level drives its leaf buffers over star
# nets of up to 120 um (clean_b's placement: clknet_5_0__leaf_core_clk_regs,
# six leaves over 118.8 um), and the leaves at their far ends came up to
# 83 ps after their driver; together with the padding that the builder puts
# ahead of whole gated groups, clk_core's leaves spread from 320 to 477 ps
# at SS on placement parasitics. The tree balance of run clean_b moved
# leaves and gates to other tree nets by timed trial, which drew clock nets
# of up to 389 um on the global routes and widened the routed skew from
# 113.5 to 204.1 ps, so nothing here moves a load to another net:
# - a leaf more than 10 ps after its domain's target that sits behind more
#   than 30 ps of wire gets a repeater half way along that wire;
# - a leaf more than 6 ps before the target gets delay cells ahead of its
#   leaf buffer, one a pass, each where the leaf is still short by more
#   than 60% of the step that its last cell gave;
# - registers hung directly on a trunk net are padded together behind one
#   cell at their centre, since a cell ahead of the trunk's driver would
#   delay every leaf below it.
# The target is the 90th percentile of the domain's leaf arrivals at SS, so
# that the few late leaves set no target for the rest. On clean_b's
# placement this took clk_core's leaves from 320.3-476.5 ps to
# 394.8-456.6 ps at SS and from 231-363 ps to 270-335 ps at FF with 29
# repeaters and 974 cells (trial tPR, runs/tree_pad.rst).
# The macros keep the early clock given above, and the controllers' own
# registers their raw clock.
proc leaf_times { } {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [regexp {^u_occ_} [get_full_name $pin]] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL" } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if { $edge != "rise" || $clock == "clk_scan" } {
        continue
      }
      set entry [list [[$iterm getNet] getName] $clock $corner]
      set time [expr { $time * 1e12 }]
      if { ![dict exists $found $entry] || [dict get $found $entry] < $time } {
        dict set found $entry $time
      }
    }
  }
  return $found
}

proc percentile { values fraction } {
  set values [lsort -real $values]
  return [lindex $values [expr { int(([llength $values] - 1) * $fraction) }]]
}

proc times_of { times clock corner } {
  set values {}
  dict for {entry time} $times {
    if { [lindex $entry 1] == $clock && [lindex $entry 2] == $corner } {
      lappend values $time
    }
  }
  return $values
}

set leaf_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set leaf_repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_target_fraction 0.9
set leaf_late_tolerance 10.0
set leaf_early_tolerance 6.0
set leaf_wire_limit 30.0
set_case_analysis 0 [get_ports test_scan_enable]
estimate_parasitics -placement
set times [leaf_times]
set leaf_targets [dict create]
set repeater_count 0
foreach clock {clk_core clk_xbar} {
  set slow [times_of $times $clock slow]
  set fast [times_of $times $clock fast]
  set target [percentile $slow $leaf_target_fraction]
  dict set leaf_targets $clock $target
  puts [format "post_cts: %s, %d leaf nets, %.1f to %.1f ps at SS and %.1f to %.1f ps at FF, target %.1f ps at SS" \
    $clock [llength $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $target]
  dict for {entry time} $times {
    lassign $entry name leaf_clock corner
    if { $leaf_clock != $clock || $corner != "slow" || $time <= $target + $leaf_late_tolerance } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$leaf getMaster] getName]] } {
      continue
    }
    set input [$leaf findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set wire [expr { [pin_arrival "[$leaf getName]/A" 0]
                     - [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 0] }]
    if { $wire < $leaf_wire_limit } {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$input getAvgXY] - leaf_x leaf_y
    clock_cell_before [list $input] $leaf_repeater_master clkleaf_repeater_$repeater_count \
      [expr { ($driver_x + $leaf_x) / 2 }] [expr { ($driver_y + $leaf_y) / 2 }]
    incr repeater_count
  }
}
puts "post_cts: $repeater_count repeaters half way along long leaf wires"
estimate_parasitics -placement

set pad_count 0
set steps [dict create]
set last [dict create]
for { set pass 1 } { $pass <= 8 } { incr pass } {
  set times [leaf_times]
  set added 0
  dict for {entry time} $times {
    lassign $entry name clock corner
    if { $corner != "slow" } {
      continue
    }
    if { [dict exists $last $name] } {
      dict set steps $name [expr { $time - [dict get $last $name] }]
      dict unset last $name
    }
    set step [expr { [dict exists $steps $name] ? max(5.0, [dict get $steps $name]) : 20.0 }]
    if { [dict get $leaf_targets $clock] - $time < max($leaf_early_tolerance, 0.6 * $step) } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    set registers {}
    set trunk 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]] } {
        lappend registers $iterm
      } else {
        set trunk 1
      }
    }
    if { $trunk } {
      if { ![llength $registers] } {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      clock_cell_before $registers $leaf_pad_master clkleaf_pad_$pad_count \
        [expr { $sum_x / [llength $registers] }] [expr { $sum_y / [llength $registers] }]
      set new_net [[lindex $registers 0] getNet]
      dict set last [$new_net getName] $time
    } elseif { [regexp {^BUF} [[$leaf getMaster] getName]] } {
      lassign [$leaf getLocation] x y
      clock_cell_before [list [$leaf findITerm A]] $leaf_pad_master clkleaf_pad_$pad_count $x $y
      dict set last $name $time
    } else {
      continue
    }
    incr pad_count
    incr added
  }
  estimate_parasitics -placement
  puts "post_cts: leaf padding pass $pass, $added cells"
  if { !$added } {
    break
  }
}
set times [leaf_times]
foreach clock {clk_core clk_xbar} {
  foreach corner {slow fast} {
    set values [times_of $times $clock $corner]
    puts [format "post_cts: %s leaves at %s after %d pad cells: %.1f to %.1f ps" $clock $corner $pad_count \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
unset_case_analysis [get_ports test_scan_enable]

# arrival range of each gated group and of the free registers
# a leaf net's group is the first cell above it that is not a clock buffer:
# a functional clock gate, or the controller's multiplexer for free registers
proc clock_group { net } {
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "(port)"
}
set groups [dict create]
set db_nets [dict create]
foreach net [$block getNets] {
  dict set db_nets [string map {\\ ""} [$net getName]] $net
}
set_case_analysis 0 [get_ports test_scan_enable]
dict for {name time} [leaf_arrivals] {
  set group [clock_group [dict get $db_nets $name]]
  if { [dict exists $groups $group] } {
    lassign [dict get $groups $group] low high count
    dict set groups $group [list [expr { min($low, $time) }] [expr { max($high, $time) }] [incr count]]
  } else {
    dict set groups $group [list $time $time 1]
  }
}
dict for {group range} $groups {
  puts [format "post_cts: leaves of %-40s %4d, latest register %.1f to %.1f ps" $group \
    [lindex $range 2] [lindex $range 0] [lindex $range 1]]
}
unset_case_analysis [get_ports test_scan_enable]

# port delays count from the mean arrival at the port registers, which the
# constraints take from the built tree, so they are read again here and the
# repair that the flow skipped after the tree runs against them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup
# The platform bars every *xp* cell, the delay cells among them. Every scan
# link from QN straight to SI needs a little hold delay, and one delay cell
# gives it with less area than a chain of buffers, so the smallest is freed
# for hold repair here. The larger ones add over 250 ps at SS and broke the
# setup of the response port bits (run cts_d). Repair can still stop at its buffer limit (RSZ-0060);
# the database is then kept so that the misses can be read.
unset_dont_use [get_lib_cells */HB1xp67_*]
if { [catch { repair_timing_helper -hold -max_buffer_percent 30 } message] } {
  puts "post_cts: hold repair stopped: $message"
}

# hold cells beside their loads
# Hold repair puts its cells at the driver of the net. A response input then
# ran from an HB1xp67 at the south edge over 100 um of wire to its register
# north of the mirror pair, and missed setup by 838 ps after routing; 260
# HB1xp67 cells drove wires over their slew limit (signoff run on route_e).
# Each chain of hold cells that ends on a single load is moved beside that
# load, so that the original driver takes the long wire and the hold delay
# sits by the register.
proc is_hold_cell { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc net_loads { net } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
set moved_chains 0
set moved_cells 0
foreach inst [$block getInsts] {
  if { ![is_hold_cell $inst] } {
    continue
  }
  # a chain starts where the input net does not come from a hold cell that
  # feeds only this one
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if { $driver != "NULL" && [is_hold_cell [$driver getInst]] && [llength [net_loads $input_net]] == 1 } {
    continue
  }
  set chain [list $inst]
  set end_net [[$inst getFirstOutput] getNet]
  while { 1 } {
    set loads [net_loads $end_net]
    if { [llength $loads] != 1 || ![is_hold_cell [[lindex $loads 0] getInst]] } {
      break
    }
    set next [[lindex $loads 0] getInst]
    lappend chain $next
    set end_net [[$next getFirstOutput] getNet]
  }
  set loads [net_loads $end_net]
  if { [llength $loads] != 1 } {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] - load_x load_y
  foreach cell $chain {
    $cell setLocation $load_x $load_y
    incr moved_cells
  }
  incr moved_chains
}
puts "post_cts: $moved_cells hold cells of $moved_chains chains moved beside the one cell that each chain feeds"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
