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

The picture is the routed database of run clean_b (a clean build of the
release's flow at commit 45aab10), drawn by flow/images.tcl and scaled to
652 pixels with ImageMagick: the macro field in the south, the tag and
descriptor SRAMs with the two bitmap register files in the south-west, the
line buffer pair and, 4.27 um above it, the mirror pair around their
29.2 um channel in the south-east, the response port register band just
above the mirror pair, and the bus stage columns at one and two thirds of
the width.

## Status

The level is not signed off. The whole `signoff run` on the routed
database of run clean_b ends SIGNOFF FAIL (runs/clean_b.rst): 23 checks
pass, routing fails on one violation, and slack, clocks, electrical and
the figure record are open. The record has since been renewed from the same
database by `signoff run --record` (runs/clean_b.rst, Figure record). Setup
misses by 237.4 ps at SS on the response
port inputs, where the hold cells of the ECO cost the setup that the
lookup change had won. The clock tree misses its skew and window. One
router violation remains at a pin of the tag SRAM. LVS, equivalence, DRC,
gate simulation on the final netlist, power, static IR drop, bench,
coverage and mutants pass. The level builds from a clean clone to GDS and
through the sign-off with `make signoff` in 6 h 26 min (23,179 s, run
clean_b), and the target exits non-zero while misses stand.

RTL freeze: the RTL is frozen from commit 606a91f. It last changed in
commit 6c71199, for the timing of the egress data select (design review,
DR-22). A later RTL change needs a reason from a report, a review or a
failing test.

Figures are from run clean_b unless the row says otherwise
(runs/clean_b.rst), `make signoff NUM_CORES=8` in a clean clone of commit
45aab10. The flow at the head of main differs from that run's in the
clock tree stage (flow/post_cts.tcl, leaf equalization in place of the tree
balance), which has been run only through global routing
(runs/tree_pad.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 52,514 (COPY_CHANNELS 8); 52,270 in clean_b | synth_8ch, 46d5bf2 |
| copy rate | at most 4.0 cycles a line | 3.829 | signoff bench |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | both over their bars (3 of 3 and 2 of 2 items) | signoff coverage, mutants |
| setup | 0 ps at SS | -237.4 ps at SS, 126 endpoints, `rsp_in_data[434]` to `u_response.port_data_q[434]` | signoff slack |
| hold | 0 ps at SS and FF | -15.4 ps at FF, 54 endpoints (41 in shift), `u_response.copy_data_q[64]` to the line buffer SRAM | signoff slack |
| global route overflow | 0 | 3 | clean_b |
| detailed route, DRC | no violations | 1 router violation (M3 spacing at a tag SRAM pin); DRC 3 of 3 items | signoff routing, drc |
| starting utilization | 52% | 51.9% (60% at the end) | clean_b floorplan |
| outline | north-south 1.25 x east-west, die at most 34,400 um2 | 165.73 x 207.17 um, 34,335 um2 | signoff figures |
| scan chains | 24, lengths within 5%, shift through each | 24 of 524 to 525 flops, one lockup latch; all 24 shift on the final netlist | scan_shift_sim, check_targets |
| SLVT share | at most 32% of cells | 6.8% (4,904 of 72,319 cells) | check_targets |
| insertion delay | 270 to 350 ps from the clock pin | clk_core 230.3 to 434.4 ps, clk_xbar 264.4 to 298.6 ps | check_targets |
| skew | at most 80 ps a domain | clk_core 204.1 ps, clk_xbar 34.2 ps | check_targets |
| port registers | within 30 ps of the domain mean | up to +91.0 ps, 518 of 2,400 outside; sign-off 90.0 ps against its 50 ps (280 registers) | check_targets, signoff clocks |
| clock pin slew | at most 60 ps at TT (sign-off) | passes | signoff clocks |
| slew | at most 320 ps | 6 pins over at SS, worst `clkbuf_macro_1/A` 410.7 ps, all on clock buffer inputs | signoff electrical |
| static IR drop | at most 3% | 2.76% (VSS, 19.3 mV), VDD 2.13% | signoff ir |
| power | (figure) | 87.5 mW on the workload window at TT | signoff power |

Closed: specification and review table, both protocol models (`make
model`, rerun on this machine for the release), the clock controller
testbench on the RTL and on the final netlist's controller cells, the
top-level testbench with its reference model, coverage and mutants over
their bars, the four-state run from reset, the floorplan and outline, LVS,
equivalence, DRC, gate simulation of the final netlist, power and static IR
drop, the scan shift of every chain on the final netlist, the hand-off
views with `make handoff`, and `make signoff` from a clean clone with its
wall time.

Open (signoff/pending):
- Setup at SS: -237.4 ps on 126 endpoints, all response port inputs. The
  ECO on the global routes reached +11.1 ps, then put in 3,500 hold cells
  for the response port registers, which are clocked up to 114 ps after the
  reference register at FF on the global routes, through one 100 ps stage
  of the tree
  (runs/clean_b.rst). Hold at FF: -15.4 ps on 54 endpoints.
- Clock tree: clk_core skew 204.1 ps and insertion 230.3 to 434.4 ps,
  clk_xbar from 264.4 ps, port registers up to +91.0 ps. Four attempts
  have missed the skew and window: SLVT gates and multiplexer with root
  padding, gate cloning, clock wires estimated at the platform's values
  (route_e, clean_a), and the tree balance after the tree (clean_b, which
  made clk_core's routed skew worse, 113.5 to 204.1 ps). The controller
  takes about 110 ps and one branch into the response band takes a 100 ps
  stage that does not shrink at FF. A fifth attempt, leaf equalization
  (repeaters on late leaves' long wires, delay cells ahead of early
  leaves, no load moved to another net), replaces the tree balance in the
  flow's tree stage since this release. On clean_b's placement, with the
  stage as committed (run tree1), it spread clk_core's registers over
  93.2 ps at SS and 69.3 ps at FF on the global routes, against 198.3 and
  171.3 ps for clean_b's tree there, with 3,165 fewer hold cells and setup
  at -230.2 ps before the ECO against -351.4 ps (runs/tree_pad.rst). It has
  not been routed or signed off, and the equalized tree is later than the
  window.
- Routing: one M3 spacing violation at a pin of the tag SRAM.
- Slew: 6 clock buffer inputs over 320 ps at SS, worst 410.7 ps.
- The ECO on the detailed-routed database is not a stage of make.
  flow/route_eco.tcl repaired clean_b's routed database to +10.0 ps of
  setup on estimates, and its routing of the changed nets was ended by the
  out-of-memory killer; on a small block that routing broke kept nets
  (runs/route_eco.rst).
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
run clean_b's database.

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
steps passed and failed. On commit a57deab it passed 9 of 9 in 37 minutes
in a clean clone on four threads, beside a full build on eight; the flow
through placement took 32 of them.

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
