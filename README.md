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

![Routed layout](runs/selayar_pme_layout.png)

The picture is the routed database of run clean_a (a clean build of commit
a293b9f), drawn by flow/images.tcl and scaled to 652 pixels with
ImageMagick: the macro field in the south, the tag and descriptor SRAMs
with the two bitmap register files in the south-west, the line buffer pair
and, 4.27 um above it, the mirror pair around their 29.2 um channel in the
south-east, the response port register band just above the mirror pair,
and the bus stage columns at one and two thirds of the width.

## Status

The design is not signed off: the whole `signoff run` on the routed
database of run clean_a ends SIGNOFF OPEN, with 25 checks passed and
slack, clocks and electrical open on the pending list (setup -235.7 ps at
SS, hold -13.1 ps at FF, port register skew 59.1 ps, clock pin slew
101.3 ps, 123 slew pins). DRC, LVS, routing (0 violations), equivalence,
gate simulation on the final netlist, power and static IR drop pass. The
level builds from a clean clone to GDS and through the sign-off with
`make signoff` in 2 h 56 min (run clean_a, commit a293b9f;
runs/clean_a.rst); the target exits non-zero while misses stand. The RTL is frozen and the testbench reaches 100% of
lines and branches.

RTL freeze: the RTL is frozen from commit 606a91f. It last changed in commit
46d5bf2, and CI runs coverage from the freeze on. A later RTL change needs
a reason from a report, a review or a failing test.

Figures are from run clean_a unless the row says otherwise; the sign-off
figures are from `signoff run` with the configuration of commit 23adbff
on clean_a's database.

| target | specification | measured | run, commit |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 52,514 (COPY_CHANNELS 8) | synth_8ch, 46d5bf2 |
| copy rate | at most 4.0 cycles a line | 3.829 | bench workload, clean_a |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage, clean_a |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | signoff mutants, clean_a |
| setup | 0 ps at SS | -235.7 ps at SS (516 endpoints, egress data select), +71.6 ps at TT, +161.5 ps at FF | signoff slack, clean_a |
| hold | 0 ps at SS and FF | +4.4 ps at SS, -13.1 ps at FF (bus inputs to stage 1), shift -8.6 ps at FF | signoff slack, clean_a |
| global route overflow | 0 | 0 | clean_a, a293b9f |
| detailed route, DRC | no violations | 0 router violations, DRC 0 | signoff routing and drc, clean_a |
| starting utilization | 52% | 52.1% (55.5% placed) | CI place, eb4403e |
| outline | north-south 1.25 x east-west | 165.73 x 207.17 um die (1.250) | CI place, eb4403e |
| scan chains | 24, lengths within 5%, shift through each | 24 of 523 to 524 flops, one lockup latch; all 24 shift on the final netlist | clean_a, 23adbff scripts |
| SLVT share | at most 32% of cells | 9.1% (6,065 of 66,361 cells) | clean_a |
| insertion delay | 270 to 350 ps from the clock pin | clk_core 266.0 to 379.5 ps, clk_xbar 258.7 to 303.8 ps | clean_a, check_targets |
| skew | at most 80 ps a domain | clk_core 113.5 ps, clk_xbar 45.2 ps | clean_a, check_targets |
| port registers | within 30 ps of the domain mean | up to +60.4 ps (23 response header registers); sign-off 59.1 ps against its 50 ps | clean_a |
| clock pin slew | at most 60 ps at TT (sign-off) | 101.3 ps, 3 pins | signoff clocks, clean_a |
| static IR drop | at most 3% | 2.75% (19.2 mV), fed at the M9 strap crossings | signoff ir, clean_a |
| power | (figure) | 86.3 mW on the workload window, macros 50.0 mW | signoff power, clean_a |

Closed: specification and review table, both protocol models (`make
model`), the clock controller testbench, the top-level testbench with its
reference model (12 runs) with coverage and mutants over their bars, the
four-state run from reset, the floorplan, routing with no violations, DRC,
LVS, equivalence, gate simulation of the final netlist, power and IR drop,
the scan shift of every chain on the final netlist, and `make signoff`
from a clean clone with its wall time.

Open (signoff/pending):
- Setup at SS: -235.7 ps on 516 endpoints, worst u_lookup.s3_copy_write_q
  to u_egress.out_data_q[10] through the buffer tree of the egress data
  select. The ECO repairs slew and hold on the global routes but does no
  setup repair.
- Hold at FF: -13.1 ps on 103 bus input bits into bus stage 1, and -8.6 ps
  on 43 scan inputs in shift.
- The timing ECO runs on the global routes, before detailed routing. On a
  routed database, `detailed_route` after one inserted cell ran track
  assignment over all nets again, a full reroute of 40 minutes or more, so
  no ECO stage runs on the detailed-routed database.
- Slew: 123 pins over their limit at SS (worst 425.3 ps against 320), on
  wires over the macro field.
- clk_core: skew 113.5 ps against 80, latest register 379.5 ps against
  350 (route_e: 212.2 ps and 462.8 ps). Tried: SLVT gates and mux with
  root padding, gate cloning (dropped, wider), and clock wires estimated at
  the platform's correlated 51 ohm/um (this run). The controller's gate
  and multiplexer take about 110 ps and the tree builder pads every branch
  to its deepest gated group. clk_xbar starts at 258.7 ps, 11.3 ps early.
- Port registers: the response header register sits 59 to 60 ps after the
  clk_core mean (spec 30 ps, sign-off 50 ps), and 3 clock pins have up to
  101.3 ps of slew at TT.
- Hand-off views: flow/abstract.tcl, run on clean_a's database, writes the
  LEF (2,484 pins) and a Liberty model for SS and FF, but OpenSTA's
  write_timing_model gives setup and hold arcs only to the three
  test_capture inputs and none to the data ports, so the Liberty view is
  not fit for integration. The cause was not examined. `make handoff` as a
  whole was not run on clean_a.
- The response port register is placed in a band north of the mirror pair
  rather than against its edge (doc/specification.rst, floorplan).
- The egress share check of the backpressure run measures nothing (its
  window opens after the copies end); the channels run checks that rule
  instead.
- The size rule sets COPY_CHANNELS to 8, the value nearest 50,000 cells
  (66,824 at 16). The workload therefore migrates 8 pages at a time, not
  the 16 that the exit criterion names (runs/first_synthesis.rst).
- The descriptor SRAM's read bits 39:0 (source, written but read by no
  logic) and 127:80 (zero) drive nothing, which the resizer reports as 88
  single-pin nets (RSZ-0104).

## Tests

The landing checks run with

    make ci

which `.ci/run` calls. It runs `signoff run` on lock, design, bench,
mutants and coverage, the clock controller testbench, the four-state run,
the flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan check on the placed database and once on a damaged
copy, and `signoff run --early` on the placed database. Its last line
counts the steps passed and failed. On commit da1bfb3 it passed 7 of 7 in
26 minutes on four threads in a clean clone, beside other runs.

`make signoff` builds the level from the sources to GDS, then runs the
whole `signoff run` and the project's own scripts: the scan shift
simulation through every chain of the final netlist
(scripts/scan_shift_sim.py), the targets that `signoff` does not measure
(scripts/check_targets.tcl) and the four-state run. Any failure fails the
target. `signoff run signoff/selayar_pme.toml -D variant=NAME` judges the
results of another flow variant in build/flow. The level is flat, so there is no hierarchy timing script. Other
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
