set block [ord::get_db_block]
set db [ord::get_db]
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL" || [$test_mode_port getNet] eq "NULL"} {
  error "scan_stitch: the port test_mode has no net"
}
set test_mode_net [$test_mode_port getNet]

proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc scan_clock_domain {net} {
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists ::scan_domain($key)]} {
      set domain $::scan_domain($key)
      break
    }
    lappend visited $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [$net get1stBTerm]
      set domain [expr {$bterm eq "NULL" ? "" : "port [$bterm getName]"}]
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_occ_(core|xbar)[./]} [$inst getName] -> which]} {
      set domain clk_$which
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [scan_single_input $inst]
    }
    set domain ""
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  foreach key $visited {
    set ::scan_domain($key) $domain
  }
  return $domain
}

# units are {members x y count}; a synchronizer pair is one unit
proc scan_partition {units sizes} {
  if {[llength $sizes] == 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $units]

  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 $half-1]
  set second_sizes [lrange $sizes $half end]
  set target [tcl::mathop::+ {*}$first_sizes]
  set taken 0
  set i 0
  while {$taken < $target} {
    incr taken [lindex $sorted $i 3]
    incr i
  }
  set excess [expr {$taken - $target}]
  lset first_sizes end [expr {[lindex $first_sizes end] + $excess}]
  lset second_sizes 0 [expr {[lindex $second_sizes 0] - $excess}]
  return [concat [scan_partition [lrange $sorted 0 $i-1] $first_sizes] \
            [scan_partition [lrange $sorted $i end] $second_sizes]]
}

# an even number of columns, so that a segment starts and ends at its north side
proc scan_serpentine {units} {
  set count [tcl::mathop::+ 0 {*}[lmap unit $units {lindex $unit 3}]]
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt($count * $width / $height) / 2.0))}]
  set columns [expr {min($columns, max(1, [llength $units]))}]

  set sorted [lsort -real -index 1 $units]
  set per_column [expr {double([llength $sorted]) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {round($column * $per_column)}]
    set last [expr {round(($column + 1) * $per_column) - 1}]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach unit [lsort -real $direction -index 2 [lrange $sorted $first $last]] {
      lappend order {*}[lindex $unit 0]
    }
  }
  return $order
}

proc scan_even_sizes {total parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {($total * ($i + 1)) / $parts - ($total * $i) / $parts}]
  }
  return $sizes
}

proc scan_vt {inst} {
  regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# scan ports
set chains 0
while {[$block findBTerm "test_scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan_stitch: the design has no test_scan_in port"
}

# scan flops and their domains
set flops {}
set unplaced 0
set foreign {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "scan_stitch: [$inst getName] is not a rising-edge scan flop"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk_core clk_xbar}} {
    lappend foreign "[$inst getName] ($domain)"
  }
  set flop_domain($inst) $domain
  lappend flops $inst
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed; source this after global placement"
}
if {[llength $foreign] > 0} {
  error "scan_stitch: no clock controller found behind [llength $foreign] scan flops: [lrange $foreign 0 9]"
}

# synchronizer first stages
# a first stage is chained straight into its own second stage, so it feeds
# nothing else in the scan path and never ends a chain
set partner [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![string match *stage1* $name] || [regexp {^u_bus_pipe[./]} $name]} {
    continue
  }
  set first_stage($inst) 1
  set frontier [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
          lappend found $load
        } elseif {[scan_single_input $load] ne "" && [$load getFirstOutput] ne "NULL"} {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] == 1 && $flop_domain([lindex $found 0]) eq $flop_domain($inst)
      && ![dict exists $partner [lindex $found 0]]} {
    dict set partner $inst [lindex $found 0]
    dict set partner [lindex $found 0] $inst
    set second_stage([lindex $found 0]) 1
  }
}

set units(clk_core) {}
set units(clk_xbar) {}
foreach inst $flops {
  if {[info exists second_stage($inst)]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  lappend units($flop_domain($inst)) [list $members $x $y [llength $members]]
}

# chain plan
# clk_xbar flops fill whole chains when both domains then split within 5%,
# otherwise the remainder shares one chain with clk_core behind a lockup latch
set core_count [llength $flops]
set xbar_count 0
foreach unit $units(clk_xbar) {
  incr xbar_count [lindex $unit 3]
}
incr core_count -$xbar_count
set total [expr {$core_count + $xbar_count}]
set xbar_chains [expr {min($chains - 1, max(1, round(double($xbar_count) * $chains / $total)))}]
set xbar_sizes [scan_even_sizes $xbar_count $xbar_chains]
set core_sizes [scan_even_sizes $core_count [expr {$chains - $xbar_chains}]]
set mixed 0
set all_sizes [concat $xbar_sizes $core_sizes]
if {$xbar_count == 0} {
  set xbar_chains 0
  set xbar_sizes {}
  set core_sizes [scan_even_sizes $core_count $chains]
} elseif {[tcl::mathfunc::max {*}$all_sizes] > 1.05 * [tcl::mathfunc::min {*}$all_sizes]} {
  set sizes [scan_even_sizes $total $chains]
  set xbar_chains 0
  set remainder $xbar_count
  while {$remainder >= [lindex $sizes $xbar_chains]} {
    incr remainder -[lindex $sizes $xbar_chains]
    incr xbar_chains
  }
  set xbar_sizes [lrange $sizes 0 $xbar_chains-1]
  set core_sizes [lrange $sizes $xbar_chains end]
  if {$remainder > 0} {
    set mixed 1
    lappend xbar_sizes $remainder
    lset core_sizes end [expr {[lindex $core_sizes end] - $remainder}]
  }
}

set segments {}
if {$xbar_count > 0} {
  foreach group [scan_partition $units(clk_xbar) $xbar_sizes] {
    lappend segments [list clk_xbar [scan_serpentine $group]]
  }
}
set core_segments {}
foreach group [scan_partition $units(clk_core) $core_sizes] {
  lappend core_segments [list clk_core [scan_serpentine $group]]
}
set plan {}
if {$mixed} {
  foreach segment [lrange $segments 0 end-1] {
    lappend plan [list $segment]
  }
  foreach segment [lrange $core_segments 0 end-1] {
    lappend plan [list $segment]
  }
  lappend plan [list [lindex $segments end] [lindex $core_segments end]]
} else {
  foreach segment [concat $segments $core_segments] {
    lappend plan [list $segment]
  }
}

# ports by position
# chains sorted by the x of their first flop meet the scan inputs sorted by x
set anchors {}
foreach chain $plan {
  set first [lindex $chain 0 1 0]
  lappend anchors [list [llength $anchors] [[$first getBBox] xMin]]
}
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  set bterm [$block findBTerm "test_scan_in\[$i\]"]
  set x $i
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set x [lindex [$bterm getFirstPinLocation] 1]
  }
  lappend ports [list $i $x]
}
set port_of {}
foreach anchor [lsort -real -index 1 $anchors] port [lsort -real -index 1 $ports] {
  dict set port_of [lindex $anchor 0] [lindex $port 0]
}

# stitch
set record {}
set order_lines {}
set lockups 0
foreach chain $plan chain_index [lsort -integer [dict keys $port_of]] {
  set port [dict get $port_of $chain_index]
  set scan_in [$block findBTerm "test_scan_in\[$port\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "test_scan_in\[$port\]"]
    $scan_in connect $previous_net
  }
  set members [lindex $chain end 1]
  if {[info exists first_stage([lindex $members end])] && ![dict exists $partner [lindex $members end]]} {
    lset chain end 1 [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set previous_inst ""
  set length 0
  set chain_lockups 0
  foreach segment $chain {
    lassign $segment domain members
    if {$previous_inst ne ""} {
      set vt [scan_vt $previous_inst]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_${port}_$chain_lockups"]
      set latch_q [odb::dbNet_create $block "scan_lockup_${port}_${chain_lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_q
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend order_lines [list $port $length [$latch getName] lockup]
      set previous_net $latch_q
      incr chain_lockups
    }
    foreach member $members {
      set si [$member findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$member findITerm QN] getNet]
      set previous_inst $member
      incr length
      lappend order_lines [list $port $length [$member getName] $domain]
    }
  }
  incr lockups $chain_lockups
  if {[info exists first_stage($previous_inst)]} {
    error "scan_stitch: chain $port would end on the synchronizer stage [$previous_inst getName]"
  }

  # scan output
  # the RTL ties test_scan_out low: an existing output buffer is moved onto
  # the last flop, or the tie cell is removed and a buffer added
  set scan_out [$block findBTerm "test_scan_out\[$port\]"]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "test_scan_out\[$port\]"]
    $scan_out connect $out_net
  }
  set buffer ""
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
  } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set tie_net $out_net
    $driver disconnect
  } elseif {$driver eq "NULL"} {
    set tie_net "NULL"
  } else {
    error "scan_stitch: test_scan_out\[$port\] is driven by [[$driver getInst] getName]"
  }
  if {$tie_net ne "NULL" && $tie_net ne $out_net} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [$tie_net getBTermCount] == 0} {
      set tie_driver [$tie_net getFirstOutput]
      if {$tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie_driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  } elseif {$tie_net eq $out_net} {
    set tie [$driver getInst]
    if {[$tie getFirstOutput] ne "NULL" && [[$tie getFirstOutput] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[scan_vt $previous_inst]] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
  }

  # scan output gate
  # The interface holds test_scan_out low outside test mode. Without a gate
  # the last flop of each chain showed its functional value on the port, and
  # the workload failed on the final netlist at its first cycle (signoff
  # power run on route_e). An AND2 with test_mode stands before the output
  # buffer.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$port"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$port"]
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated_net
  $buffer_input connect $gated_net
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  lappend record [list $port $length $length $chain_lockups \
    [join [lsort -unique [lmap segment $chain {lindex $segment 0}]] ,]]
}

# loose ends
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan_stitch: [$inst getName] was left out of every chain"
  }
}

# chain record
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set out [open $results_dir/scan_chains.txt w]
puts $out "chain length inversions lockups domains"
foreach line [lsort -integer -index 0 $record] {
  puts $out [join $line " "]
}
close $out
set out [open $results_dir/scan_chain_order.txt w]
foreach line $order_lines {
  puts $out [join [string map {\\ ""} $line] " "]
}
close $out

set lengths [lmap line $record {lindex $line 1}]
puts "scan_stitch: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $xbar_count on clk_xbar, $lockups lockup latches (scan_chains.txt)"
