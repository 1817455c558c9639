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

This is release 1.0 (doc/release_notes.rst). The level is not signed off.

![Routed layout](runs/selayar_pme_layout.png)

The picture is the routed database of run clean_c (a clean build of
commit c6fc8d9), drawn by flow/images.tcl and scaled to
652 pixels with ImageMagick: the macro field in the south, the tag and
descriptor SRAMs with the two bitmap register files in the south-west, the
line buffer pair and, 4.27 um above it, the mirror pair around their
29.2 um channel in the south-east, the response port register band just
above the mirror pair, and the bus stage columns at one and two thirds of
the width.

## Status

The level is not signed off. The whole `signoff run` of `make signoff` on
the routed database of run clean_c, a clean build of commit c6fc8d9, ends
SIGNOFF FAIL (runs/clean_c.rst): 23 checks pass; routing fails only
because its pending row from clean_b had nothing left to cover (the row
is removed), the figure record fails because runs/signoff.csv still holds
clean_b's figures, and slack, clocks and electrical are open. Setup misses by 172.2 ps at SS on 55
endpoints, all response port inputs behind the hold cells of the ECO on
the global routes; hold misses by 12.3 ps at FF on 58 endpoints at the
same registers; 34 scan-enable pins of the response band are over the
slew limit by up to 37.4 ps. The detailed router ended with 0 violations,
and LVS, equivalence, DRC, gate simulation on the final netlist,
power, static IR drop, bench, coverage and mutants pass. The clock tree
misses its skew and window (clk_core skew 156.1 ps, insertion 253.0 to
409.1 ps). The level builds from a clean clone
to GDS and through the sign-off with `make signoff NUM_CORES=12` in
5 h 15 min (18,888 s, run clean_c, before the routed-database ECO was a
stage of make; that stage adds about 2 h 20 min), and the target exits
non-zero while misses stand. With the stage in make, a build from a clean
clone at the head of main has not been run; it stops at the stage if the
router leaves violations, as run route_eco_cj may.

The ECO on the detailed-routed database (flow/route_eco.tcl) is now a
stage of `make`, ahead of the fill cells (flow/config.mk). It extracts the
routed database, runs a clock step on the routed arrivals (leaf delay
cells out behind late leaves, port registers 30 ps off the domain mean
moved to nearer leaves), repairs slew, setup and hold, moves new hold
cells beside their loads, legalizes, and routes the whole block again
along the kept and new guides; it fails while router violations remain.
On clean_c's routed database (run route_eco_cg) its routing ended with 0
router violations after 2 h 10 min, but the stage then extracted the
routed database to report it, which dropped the router's patch wires, and
the sign-off of that database, stopped 46 minutes in, failed routing, DRC
and LVS; it also showed 86 slew misses behind hold cells that
legalization had put on free sites in the macro field, and setup at SS
of -91.8 ps. The stage no longer extracts after routing and now moves new
hold cells beside their loads; that version (run route_eco_cj) reached
setup -0.9 ps at SS and hold +10.0 ps at FF on estimates after
legalization, and its routing then stood at 3 violations from about its
25th pass to its 49th, all M2 spacing against the east edge of the
descriptor SRAM; it had not ended when these figures were written, and
has not been signed off (runs/route_eco.rst).

RTL freeze: the RTL is frozen from commit 606a91f. It last changed in
commit 6c71199, for the timing of the egress data select (design review,
DR-22). A later RTL change needs a reason from a report, a review or a
failing test.

Figures are from run clean_c unless the row says otherwise
(runs/clean_c.rst), `make signoff NUM_CORES=12` in a clean clone of commit
c6fc8d9. The flow at the head of main differs from that run's in the
routed-database ECO stage, which `make` now runs after the detailed
routing and whose result has not been signed off; scripts/check_targets.tcl
now finds the port registers through scripts/port_registers.tcl, with the
same result on clean_c's database, and the bench has one more check, on
the edge at which `rsp_in_ready` returns after a reset (runs/mutants.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 52,514 (COPY_CHANNELS 8); 52,278 in clean_c | synth_8ch, 46d5bf2 |
| copy rate | at most 4.0 cycles a line | 3.829 | signoff bench |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | both over their bars (3 of 3 and 2 of 2 items); 27 of 30 and 19 of 20 caught, survivors 26, 28, 105 (equivalent) and 27 (runs/mutants.rst) | signoff coverage; signoff mutants on the tree of a6da68d (run mutants_a6da68d) |
| setup | 0 ps at SS | -172.2 ps at SS, 55 endpoints, `rsp_in_data[168]` to `u_response.port_data_q[168]` | signoff slack |
| hold | 0 ps at SS and FF | -12.3 ps at FF, 58 endpoints (48 in shift, 3 at SS), `rsp_in_data[408]` to `u_response.port_data_q[408]` | signoff slack |
| global route overflow | 0 | 0 | clean_c |
| detailed route, DRC | no violations | 0 router violations after 18 passes; DRC 3 of 3 items | signoff routing, drc |
| starting utilization | 52% | 51.9% (60% at the end) | clean_c floorplan |
| outline | north-south 1.25 x east-west, die at most 34,400 um2 | 165.73 x 207.17 um, 34,335 um2 | signoff figures |
| scan chains | 24, lengths within 5%, shift through each | 24 of 524 to 525 flops, one lockup latch; all 24 shift on the final netlist | scan_shift_sim, check_targets |
| SLVT share | at most 32% of cells | 8.6% (5,843 of 67,815 cells) | check_targets |
| insertion delay | 270 to 350 ps from the clock pin | clk_core 253.0 to 409.1 ps (mean 333.9), clk_xbar 268.2 to 305.5 ps | check_targets |
| skew | at most 80 ps a domain | clk_core 156.1 ps, clk_xbar 37.2 ps | check_targets |
| port registers | within 30 ps of the domain mean | up to +54.7 ps, 217 of 2,400 outside; sign-off 54.1 ps against its 50 ps (2 registers) | check_targets, signoff clocks |
| clock pin slew | at most 60 ps at TT (sign-off) | passes | signoff clocks |
| slew | at most 320 ps | 34 pins over at SS (25 at TT, 33 at FF), worst `u_response.copy_data_q[160]/SE` 357.4 ps, all scan-enable pins of the response band | signoff electrical |
| static IR drop | at most 3% | 2.76% (VSS, 19.3 mV), VDD 2.13% | signoff ir |
| power | (figure) | 88.1 mW on the workload window at TT | signoff power |

Closed: specification and review table, both protocol models (`make
model`, rerun on this machine for the release), the clock controller
testbench on the RTL and on the final netlist's controller cells, the
top-level testbench with its reference model, coverage and mutants over
their bars, the four-state run from reset, the floorplan and outline, LVS,
routing with 0 router violations, equivalence, DRC, gate simulation of the
final netlist, power and static IR drop, the scan shift of every chain on the final netlist, the hand-off
views with `make handoff`, and `make signoff` from a clean clone with its
wall time.

Open (signoff/pending):
- Setup at SS: -172.2 ps on 55 endpoints, all response port inputs. The
  ECO on the global routes reached +10.6 ps, then put in 1,425 hold cells
  (3,500 in clean_b), up to six a bit, for the response port registers,
  which are clocked later than the inputs' reference register at FF; after
  routing those cells cost more than their estimate (runs/clean_c.rst).
  Hold at FF: -12.3 ps on 58 endpoints at the same registers.
- Clock tree: clk_core skew 156.1 ps (clean_b 204.1) and insertion 253.0
  to 409.1 ps, clk_xbar from 268.2 ps, port registers up to +54.7 ps from
  the domain mean, 217 of 2,400 outside 30 ps (sign-off: 2 over its 50 ps,
  +54.1 ps at SS, against 280 in clean_b). Four attempts before this release
  missed the skew and window: SLVT gates and multiplexer with root
  padding, gate cloning, clock wires estimated at the platform's values
  (route_e, clean_a), and the tree balance after the tree (clean_b). The
  fifth, leaf equalization (runs/tree_pad.rst), is the tree of clean_c:
  35 repeaters on late leaves' long wires and 892 delay cells ahead of
  early leaves, with 8,327 hold cells at the tree stage against 11,492.
- Slew: 34 scan-enable pins of the response band over 320 ps at SS, worst
  357.4 ps, on net11323 (81 loads behind one BUFx10 of the placement's
  repair). The ECO on the routed database removed every slew violation on
  estimates (runs/route_eco.rst).
- Figure record: runs/signoff.csv holds clean_b's figures, and clean_c's
  cell area, setup and wire length lie outside their bands; no
  `signoff run --record` has been made on clean_c's database.
- The ECO on the detailed-routed database is a stage of make with a
  whole detailed reroute (about 2 h 20 min on 12 to 14 threads). Routing
  only the changed nets did not end clean: modes that kept wires as
  normal nets broke them in the router, and the held mode (kept nets as
  special wires) stayed at 27 to 54 violations from its 18th to its 41st
  pass on clean_c's database. The whole reroute ended with 0 router
  violations (run route_eco_cg), but that run's database lost its patch
  wires to an extraction after routing, and it missed setup at SS by
  91.8 ps, partly on egress nets that the stage had not changed but the
  reroute gave other wires. The corrected stage (run route_eco_cj) stood
  at 3 router violations, M2 spacing on the descriptor SRAM's east edge,
  from about its 25th pass to its 49th; it had not ended, and has not been
  signed off (runs/route_eco.rst).
- Clock tree balance: placement estimates of the clock arrivals follow the
  routed ones with about 11 ps of deviation per register whatever clock
  wire values they use (runs/tree_pad.rst), so the tree stage cannot
  balance to the routed skew; the routed-database clock step is the
  attempt that reads the routed arrivals, and it is not routed yet.
- Mutant 27 survives. It holds channel 2's first-pass reads behind a
  mirror write of the same page, and the RTL already holds every channel's
  first-pass read while such a write is in S3, a rule that the
  specification states only for re-copy reads. No check can separate the
  mutant from the design until the specification gives the first-pass
  rule (runs/mutants.rst).
- The Icarus run of the clock controller bench on the final netlist fails
  one check, an unknown clock output from 28 to 32 ns after power-up
  (runs/exit_criteria.rst).
- The size rule sets COPY_CHANNELS to 8, the value nearest 50,000 cells
  (66,824 at 16). The workload therefore migrates 8 pages at a time, not
  the 16 that the exit criterion names (runs/first_synthesis.rst).
- The descriptor SRAM's read bits 39:0 (source, written but read by no
  logic) and 127:80 (zero) drive nothing, which the resizer reports as 88
  single-pin nets (RSZ-0104).

## Hand-off

    make handoff HANDOFF_RESULTS=<results folder of the run> HANDOFF_DIR=<folder>

writes the GDS, the LEF abstract, the Liberty models at SS and FF, the
netlist, SPEF, the stand-alone SDC of func, shift and capture, the pin order
table and a manifest (doc/integration.rst, Hand-off views). Without
HANDOFF_RESULTS it builds the checkout's own final database first. The
committed handoff/ folder holds the SDC and pin table that it wrote from
run clean_c's database (scripts at commit 9962eeb).

## Tests

The landing checks run with

    make ci

which `.ci/run` calls. It runs `signoff run` on lock, design, bench,
mutants and coverage, the clock controller testbench and the four-state
run, while the flow through global placement runs beside them in the
background (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply). Then come the
floorplan check on the placed database and once on a damaged copy, the pin
order check on the placed database and once with two bus pins exchanged,
and `signoff run --early` on the placed database. Its last line counts the
steps passed and failed. On commit 7dff4f8 it passed 9 of 9 in 15 minutes
(900 s) in a clean clone on eight threads, beside a tree stage on twelve
(run ci_7dff4f8): the function checks took 202 s and the flow through
detailed placement 798 s, beside them, then the early sign-off 92 s. On
an earlier machine the same steps had taken 37 to 41 minutes (runs
ci_cb3ca9b and ci_d8b8383), mostly in global placement, which took
5.5 minutes here.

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
