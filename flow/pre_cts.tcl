# clock wires are estimated at the platform's clock wire values (51 ohm/um,
# from its correlation with routed designs). Estimated on M5 (19 ohm/um)
# instead, the tree builder left long branches: after routing, one leaf
# buffer's input wire took 175 ps and one register's clock pin had 182 ps
# of slew at TT (signoff run on route_e).

# sram clock pins
# The tree builder gives the macros a tree of their own, balanced apart from
# the flops. Their clock pins are taken off the clock net here and joined to
# the register tree after it is built (post_cts.tcl).
# Each pin keeps its net's name in a property, so that a later session on
# a saved database can rejoin it.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
      continue
    }
    odb::dbStringProperty_create $inst clock_net_[[$iterm getMTerm] getName] [$net getName]
    $iterm disconnect
    puts "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
}

# controller registers
# The controllers' own registers run on the raw clock pin and only drive the
# burst gate enable. Left on the net, they are balanced against the whole
# domain tree and get over 600 ps of delay buffers, so they are taken off
# for the tree build and put back on the raw net afterwards.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^u_occ_(core|xbar)\.} [$inst getName]] || ![[$inst getMaster] isSequential]
       || [regexp {^ICG} [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  odb::dbStringProperty_create $inst clock_net_CLK [$net getName]
  $iterm disconnect
}

# clock gates and multiplexers
# The controllers' burst gates and multiplexers stand ahead of the whole
# tree, and each functional gate drives several hundred flops, so all are
# taken to a strong SLVT size. At LVT the gate and the multiplexer took
# 54 ps each, a third of the insertion budget (run cts_8ch).
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "ICGx1_ASAP7_75t_R" } {
    replace_cell [$inst getName] ICGx5_ASAP7_75t_SL
  } elseif { [regexp {^u_occ_(core|xbar)\.u_clock_mux\.u_mux$} [$inst getName]] } {
    replace_cell [$inst getName] AO22x2_ASAP7_75t_SL
  }
}
