# Selayar-PME

Selayar-PME is the page migration engine of one quadrant of a CXL
memory-pooling switch. Every CXL.mem request from switch ingress passes a
redirect lookup and leaves on the egress port to the crossbar. While hosts
keep using a page, the engine copies it from its source device to its
destination device, tracks host writes that race the copy, mirrors writes
to lines already copied, and flips the page's redirect once the destination
is complete. A 320-bit crossbar bus passes through the block in two clk_xbar
stages and carries its configuration packets.

The block is one flat level, `selayar_pme`, on ASAP7 at 1.0 GHz (SS), with
eight SRAM macros, built with OpenROAD-flow-scripts and the project's own
Tcl hooks. The specification is in doc/ (specification, interface,
integration notes, design review).

![Globally routed layout](runs/selayar_pme_layout.png)

The picture is the globally routed database of run grt_e (commit 2a61746),
drawn by flow/images.tcl and scaled to 652 pixels with ImageMagick: the macro field in the south, the
tag and descriptor SRAMs with the two bitmap register files in the
south-west, the line buffer and mirror pairs around their 29.2 um channel
in the south-east, the response register band just above the mirror pair,
and the bus stage columns at one and two thirds of the width.

## Status

The design is not signed off. The RTL is frozen, the testbench reaches
100% of lines and branches, and the full-size level has been through the
whole flow to GDS on the current floorplan (run route_e, 2 DRC violations
left). The scan shift simulation and the target check have run on its
final database. The whole `signoff run` on it has not run yet, so every
layout, timing and deck check stands open in signoff/pending. The flow's
own final report reads setup -821.8 ps and hold -133.3 ps, caused by hold
delay cells placed at the response input pins (runs/route_e.rst).

RTL freeze: the RTL is frozen from commit 606a91f. It last changed in commit
46d5bf2, and CI runs coverage from the freeze on. A later RTL change needs
a reason from a report, a review or a failing test.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 52,514 (COPY_CHANNELS 8) | synth_8ch, 46d5bf2 |
| copy rate | at most 4.0 cycles a line | 3.829 | bench workload, 46d5bf2 |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, e0ffcd0 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff mutants, e0ffcd0 |
| setup, SS | 0 ps | +106.5 ps at placement (place_a); +17.0 ps after the tree on placement parasitics (cts_f); -821.8 ps in the flow's final report (route_e) | place_a, cts_f, route_e, 2a61746 |
| hold, SS and FF | 0 ps | +7.9 ps after the tree with 6,930 HB1 hold cells (cts_f); -133.3 ps in the flow's final report (route_e) | cts_f, route_e, 2a61746 |
| global route overflow | 0 | 69 tracks, over the west pair macros, left to the detailed router | grt_e, 2a61746 |
| detailed route | no violations | 2 M4 spacing violations where each mirror macro abuts its line buffer macro, 0 antenna violations | route_e, 2a61746 |
| starting utilization | 52% | 52.1% (55.5% placed) | place_b, ce13e3f |
| outline | north-south 1.25 x east-west | 165.73 x 207.17 um die (1.250) | place_b, ce13e3f |
| scan chains | 24, lengths within 5%, shift through each | 24 of 523 to 524 flops, one lockup latch; all 24 shift on the final netlist | route_e, 2a61746 |
| SLVT share | at most 32% of cells | 9.6% (6,035 of 62,921 cells) | route_e, 2a61746 |
| insertion delay | 270 to 350 ps from the clock pin | clk_core 250.5 to 462.8 ps, clk_xbar 263.1 to 298.7 ps | route_e, 2a61746 |
| skew | at most 80 ps a domain | clk_core 212.2 ps, clk_xbar 35.6 ps | route_e, 2a61746 |
| port registers | within 30 ps of the domain mean | worst +26.4 ps over 1,444 registers | route_e, 2a61746 |
| static IR drop | at most 3% a rail | not measured (the signoff run on the routed grid has not run) | |

Closed: specification and review table, both protocol models (`make
model`), the clock controller testbench, the top-level testbench with its
reference model (12 runs) with coverage and mutants over their bars, the
four-state run from reset, the floorplan and the flow through detailed
placement, and the clock tree with setup and hold met on placement
parasitics.

Open:
- The whole `signoff run` on the final database of route_e, with power
  and IR drop, and the hand-off views (runs/route_e.rst).
- Setup and hold after routing: the hold cells for the response inputs
  stand at the pins and drive the 100 um wire to the response register
  band. No ECO stage exists yet for the last violations.
- The mirror pair stands directly on the line buffer pair, and the bottom
  pin of each mirror macro (rdata[0]) breaks M4 spacing to the macro below.
  The floorplan needs a gap between the pairs. The IR feed points are generated from the power
  grid by scripts/power_sources.tcl.
- `make signoff` from a clean checkout has no recorded wall time: it was
  started three times and stopped each time by a fix to the global route
  stage.
- The clk_core tree spreads from 250.5 to 462.8 ps (skew 212.2 ps)
  against a 270 to 350 ps window: the controller's gate and multiplexer
  take about 110 ps, and the tree builder pads every branch to its deepest
  gated group (runs/channel_and_tree.rst). The clk_xbar tree starts at
  263.1 ps, 7 ps early.
- Global routing leaves 69 tracks of overflow over the west pair macros,
  and the stage's own repair and antenna repair are skipped
  (runs/route_e.rst).
- The response port register is placed in a band north of the mirror pair
  rather than against its edge (doc/specification.rst, floorplan).
- The egress share check of the backpressure run measures nothing (its
  window opens after the copies end); the channels run checks that rule
  instead.
- The size rule sets COPY_CHANNELS to 8, the value nearest 50,000 cells
  (66,824 at 16). The workload therefore migrates 8 pages at a time, not
  the 16 that the exit criterion names (runs/first_synthesis.rst).

## Tests

The landing checks run with

    make ci

which `.ci/run` calls. It runs `signoff run` on lock, design, bench,
mutants and coverage, the clock controller testbench, the four-state run,
the flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan check on the placed database and once on a damaged
copy, and `signoff run --early` on the placed database. Its last line
counts the steps passed and failed. On commit fa5f5fd it passed 7 of 7 in
29 minutes on four threads, beside other runs.

`make signoff` builds the level from the sources to GDS, then runs the
whole `signoff run` and the project's own scripts: the scan shift
simulation through every chain of the final netlist
(scripts/scan_shift_sim.py), the targets that `signoff` does not measure
(scripts/check_targets.tcl) and the four-state run. Any failure fails the
target. The level is flat, so there is no hierarchy timing script. Other
targets: `make model` runs both Murphi models (outside CI), `make place`,
`make cts`, `make route`, `make final` run the flow into build/flow, and
`make handoff` writes the hand-off views.

## Tools

The project needs the installed `signoff` command (the sign-off), and
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. `make model` needs rumur, from
Debian's package of that name.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioural models of the three SRAM macros, with the kit's pin names |
| tb/ | top-level testbench and reference model, clock controller testbench |
| model/ | Murphi models of the messages and of the request pipeline |
| constraints/ | SDC for func, shift and capture, and the flow SDC |
| flow/ | ORFS configuration and hooks: floorplan, pins, fixed cells, power grid, scan, clock tree, routing |
| scripts/ | CI driver, scan shift simulation, floorplan and target checks, IR feed points |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |
| doc/ | specification, interface, integration notes, design review |
| tests/ | test inputs and the clock controller test script |
