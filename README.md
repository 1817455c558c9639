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

The level is not signed off. The latest complete build, run clean_d (commit 29f1a89), passes the sign-off command, but its `make signoff` fails on the clock tree targets that scripts/check_targets.tcl measures. Release 1.0 (doc/release_notes.rst) is the earlier run clean_b. The changes since clean_d (Since run clean_d, below) have not yet been through a complete build.

![Routed layout](runs/selayar_pme_layout.png)

The picture is the final database of run clean_d, drawn by flow/images.tcl
and scaled to 652 pixels with ImageMagick: the macro field in the south,
the tag and descriptor SRAMs with the two bitmap register files in the
south-west, the line buffer pair and, 4.27 um above it, the mirror pair
around their 29.2 um channel in the south-east, the response port
register band just above the mirror pair, and the bus stage columns at
one and two thirds of the width.

## Status

The whole `signoff run` on the final database of run clean_d ends
SIGNOFF PASS (runs/route_eco.rst): 27 checks pass, slack among them,
with setup at +14.8 ps at SS and hold at +4.5 ps at FF, the worst over
func, shift and capture; lock, frozen, antenna, rebuilt, levels, faults
and record are not applicable. Run clean_d is `make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone of commit 29f1a89,
whose stages up to the ECO on the routed database had run as `make
route` in that clone at c5071a5 (the flow files of those stages are the
same at both commits; twelve threads; the routed database is bit for bit
that of this build folder's runs eco_vt and eco_hold). A first `make
signoff` there, at ee4e8d2, passed every slack item but failed the
pending row for slack, under which nothing failed any more; the row was
removed (29f1a89) and the target run again. The project's
scripts that `make signoff` runs after the sign-off: the scan shift
passes through all 24 chains of the final netlist, the four-state run
passes (14 of 14), and scripts/check_targets.tcl fails on the clock tree
(clk_core skew 154.0 ps, insertion 253.5 to 407.4 ps, clk_xbar insertion
from 268.7 ps) while port registers, SLVT share and chains pass. The
target therefore fails, on the clock tree targets that signoff/pending
lists (targets_final). In the clone, which has no copy of the locked
limits beside it, the lock check had nothing to compare (N/A); in this
checkout it passes (run eco_hold).

### Since run clean_d

- The clock controller's capture sequencer is held idle while `test_mode`
  is low (synchronized to the PLL clock), so its clock output is known from
  the rise of `test_mode` (design review DR-32). The controller bench on
  the RTL and on a synthesized netlist passes 2,391 checks, and cuts
  bursts by `test_mode` in 32 placements.
- The specification states the rule that the RTL applies to the copy
  candidate, the reference model checks it, and mutant 27 is caught
  (runs/mutants.rst): 28 of 30 over all modules.
- The ECO on the routed database begins with a clock balance that times
  the routed database as scripts/check_targets.tcl does
  (flow/clock_balance.tcl, runs/tree_routed.rst). It takes out delay
  cells, moves late branches to earlier taps, pads early leaves and moves
  or pads the macros' clock buffers. Hold cells on the global routes are
  left to that ECO (GRT_ECO_HOLD = 0).
- Run balance_d ran that ECO on a copy of clean_d's routed database
  (commit 159c529). On its result scripts/check_targets.tcl reads clk_core
  at 272.4 to 355.2 ps with 82.9 ps of skew (clean_d: 253.5 to 407.4 ps,
  154.0 ps), and clk_xbar (292.7 to 330.3 ps), every macro clock pin and
  every port register inside their limits (runs/tree_routed.rst). The
  lookup's S1 row group stayed late. With clock gates moved as well
  (082a639, run balance_d2) that group came inside, but a macro buffer
  moved onto a tree net gave that net a long route and 142 free registers
  and two port registers came late (clk_core 270.3 to 389.2 ps). A macro
  buffer moved that far now gets a repeater of its own at the tap
  (8e5bbdd), which has not yet been routed.
- Run tree_a, the first build of the new controller RTL through these
  stages (this build folder), was stopped in detailed routing, which had
  spent over 40 minutes in one pass on a last violation; detailed routing
  now stops after 40 passes.

The run before clean_d on the same routed database, eco_hold (commit 4802554,
before the hold ECO timed the data inputs against clk_scan), ended
SIGNOFF OPEN on three response port registers that missed hold in shift
at FF by up to 0.67 ps.

The ECO on the detailed-routed database is a stage of `make`, ahead of
the fill cells (flow/route_eco.tcl). It extracts the routed database in an
openroad process of its own, since an extraction in the stage's session
rewrote the wires, runs a clock step on the routed arrivals, repairs slew,
setup and hold on the routed parasitics, moves new hold cells beside their
loads, legalizes, and routes the whole block again; it fails while router
violations remain. The final report then begins with the ECOs of
flow/final_eco.tcl on the routed, filled and extracted database: threshold
swaps (cells on setup misses to SLVT, cells on hold misses one flavour
slower, which moves no pin or wire), then delay cells where hold at FF is
still under 5 ps (flow/hold_eco.tcl). Those go in at the load pins, only
the new cells move, and only the nets that they change are routed: the
router's first passes leave every net that keeps its wires alone, once
the wired nets' guides and the clock tree's non-default rule are held off
for that routing. The endpoint search adds the shift mode's input
delays against clk_scan to the flow's constraints. In run clean_d the
whole reroute of the earlier stage left setup at -64.4 ps at SS and hold
at -16.0 ps at FF; 217 swaps to SLVT took setup to +14.8 ps at
sign-off, and 33 delay cells with 317 nets routed in 21 minutes (0
violations) took hold at FF to +4.5 ps.

RTL freeze: the RTL is frozen from commit 606a91f. It last changed in
commit 6c71199, for the timing of the egress data select (design review,
DR-22). A later RTL change needs a reason from a report, a review or a
failing test.

Figures are from run clean_d unless the row says otherwise (its
sign-off at 29f1a89, runs/route_eco.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| cells at first synthesis | about 50,000 | 52,514 (COPY_CHANNELS 8); 52,278 in clean_c | synth_8ch, 46d5bf2 |
| copy rate | at most 4.0 cycles a line | 3.829 | signoff bench |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | both over their bars (3 of 3 and 2 of 2 items); 28 of 30 and 19 of 20 caught, survivors 26, 28 and 105, equivalent (runs/mutants.rst) | signoff coverage; signoff mutants on the working tree of 278648e (run mutants_278648e) |
| setup | 0 ps at SS | +14.8 ps at SS (+134.4 at TT, +188.7 at FF; shift +315.3 at SS); -64.4 ps before the threshold swaps | signoff slack |
| hold | 0 ps at SS and FF | +4.5 ps at FF (shift), +5.5 ps at FF in func and capture, +10.9 at TT, +14.3 at SS; -16.0 ps at FF before the delay cells | signoff slack |
| global route overflow | 0 | 0 | clean_d, global route |
| detailed route, DRC | no violations | 0 router violations (20 passes of the ECO's whole reroute, 7 of the hold cells' routing); DRC 3 of 3 items | signoff routing, drc |
| starting utilization | 52% | 51.9% (59.8% at the end) | floorplan check, signoff figures |
| outline | north-south 1.25 x east-west, die at most 34,400 um2 | 165.73 x 207.17 um, 34,335 um2 | signoff figures |
| scan chains | 24, lengths within 5%, shift through each | 24 of 524 to 525 flops, one lockup latch; all 24 shift on the final netlist | scan_shift_sim, check_targets |
| SLVT share | at most 32% of cells | 8.7% (6,001 of 68,896 cells) | check_targets |
| insertion delay | 270 to 350 ps from the clock pin | clk_core 253.5 to 407.4 ps (mean 333.1), clk_xbar 268.7 to 305.3 ps | check_targets |
| skew | at most 80 ps a domain | clk_core 154.0 ps, clk_xbar 36.5 ps | check_targets |
| port registers | within 30 ps of the domain mean | 2,400 registers, worst +24.7 ps; sign-off passes | check_targets, signoff clocks |
| clock pin slew | at most 60 ps at TT (sign-off) | passes (36.9 ps) | signoff clocks |
| slew | at most 320 ps | passes at every corner | signoff electrical |
| static IR drop | at most 3% | 2.76% (19.3 mV) | signoff ir |
| power | (figure) | 88.1 mW on the workload window at TT | signoff power |

Closed: specification and review table, both protocol models (`make
model`, rerun on this machine for the release), the clock controller
testbench on the RTL and on the final netlist's controller cells, the
top-level testbench with its reference model, coverage and mutants over
their bars, the four-state run from reset, the floorplan and outline, LVS,
routing with 0 router violations, equivalence, DRC, gate simulation of the
final netlist, power and static IR drop, setup and hold at every corner
and mode (SIGNOFF PASS, run clean_d), slew, the sign-off's clock checks,
the port register window, the scan shift of every chain on the final
netlist, the figure record (written by run clean_d's sign-off), the
hand-off views with `make handoff` (written from run clean_d), and CI
(9 of 9 on b0bcc60).

Open (signoff/pending):
- Clock tree (targets_final): clk_core skew 154.0 ps against 80 and
  insertion 253.5 to 407.4 ps against 270 to 350, the SRAM clock pins at
  both ends; clk_xbar's earliest register 1.3 ps before the window (run
  clean_d). Six
  attempts have missed: SLVT gates and multiplexer with root padding, gate
  cloning, clock wires estimated at the platform's values (route_e,
  clean_a), the tree balance after the tree (clean_b), the leaf
  equalization of clean_c (runs/tree_pad.rst), and the routed-database
  clock step, which brought every port register within 30 ps of the mean
  (runs/route_eco.rst). Placement estimates of the clock arrivals follow
  the routed ones with about 11 ps of deviation per register whatever
  clock wire values they use, so the tree stage cannot balance to the
  routed skew.
- The ECO on the detailed-routed database ahead of the fill cells routes
  the whole block again (about 45 minutes): with every net's guides and
  wires kept, the router assigned tracks to every net and stopped on
  DRT-1231 (run route_eco_ca). The whole reroute moves the timing of nets
  that the stage did not change, which the final report's ECOs recover.
  The hold ECO of the final report routes only the nets that it changes,
  with the wired nets' guides and the non-default rule held off
  (runs/route_eco.rst). The earlier stage can now do the same
  (ROUTE_ECO_REROUTE = changed, with the routing steps shared in
  flow/eco_routes.tcl), but that mode has not been run at its scale.
- No release run yet: one `make signoff` of the release commit in a clean
  clone with the locked limits beside it.
- `make signoff` in run clean_d ran in a clean clone, but in two steps
  and at two commits: `make route` at c5071a5 (stopped once and resumed),
  then `make signoff` at 29f1a89 after the clone was brought there (the
  flow files up to the routed-database ECO are the same at both). The
  target itself fails, on scripts/check_targets.tcl (clock tree, above).
- The Icarus run of the clock controller bench on run clean_d's final
  netlist fails one check, an unknown clock output from 28 to 32 ns after
  power-up (runs/exit_criteria.rst). The RTL now holds the sequencer idle
  while `test_mode` is low, and the bench passes on a synthesized netlist
  of it; no final netlist of it has been built through the flow yet.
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
run clean_d's final database (scripts at commit 29f1a89).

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
steps passed and failed. On b0bcc60 it passed 9 of 9 in 1,161 s on three
threads in a clean clone beside a detailed routing on twelve (run
ci_b0bcc60); the run before it, on 13bde6f, failed the place step on two
unconstrained endpoints, the D pins of the controllers' new test_mode
synchronizers. On ee4e8d2 it passed 9 of 9 in 30 minutes on
three threads beside a routing on twelve (1,777 s, run ci_ee4e8d2). On
commit 7dff4f8 it passed 9 of 9 in 15 minutes
(900 s) in a clean clone on eight threads, beside a tree stage on twelve
(run ci_7dff4f8): the function checks took 202 s and the flow through
detailed placement 798 s, beside them, then the early sign-off 92 s; on
9bcb1d6, beside a whole sign-off on twelve threads, it took 25 minutes
(1,481 s, run ci_9bcb1d6). On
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
