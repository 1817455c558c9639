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

The level is not signed off. The latest complete build, run clean_d (commit 29f1a89), passes the sign-off command, but its `make signoff` fails on the clock tree targets that scripts/check_targets.tcl measures; the figures below are its own unless a line names another run. The release build of the changes since (run clean_e, commit a9024c7; Since run clean_d, below) stopped in its final report, so release 1.1 has no run of its own and no hand-off (doc/release_notes.rst). Release 1.0 is the earlier run clean_b.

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
  the rise of `test_mode` (design review DR-32). The controller bench
  passes 2,391 checks on the RTL, on a synthesized netlist and, in both
  Icarus and Verilator, on the routed netlist of run clean_e
  (runs/clean_e.rst).
- The specification states the rule that the RTL applies to the copy
  candidate, the reference model checks it, and mutant 27 is caught
  (runs/mutants.rst): 28 of 30 over all modules.
- The ECO on the routed database begins with a clock balance that times
  the routed database as scripts/check_targets.tcl does
  (flow/clock_balance.tcl, runs/tree_routed.rst). It takes out delay
  cells, moves late branches and clock gates to earlier taps, pads early
  leaves and moves or pads the macros' clock buffers, a macro moved beyond
  30 um with a repeater of its own at the tap. The tree stage puts a long
  macro branch's repeater at its tap. Hold cells on the global routes are
  left to that ECO (GRT_ECO_HOLD = 0). Three attempts with it missed the
  clock targets (signoff/pending, targets_final):

  | run | database | clk_core skew | clk_core insertion, SS | clk_xbar, SS | port registers |
  |---|---|---|---|---|---|
  | balance_d (159c529) | copy of clean_d's routed database | 82.9 ps | 272.4 to 355.2 ps | 292.7 to 330.3 ps | +22.7 ps |
  | balance_d3 (c0e782f) | the same | 95.3 ps | 255.4 to 350.7 ps | 292.9 to 330.5 ps | +24.8 ps |
  | clean_e (a9024c7) | its own routed and filled database | 95.4 ps | 277.1 to 372.5 ps | 278.8 to 325.1 ps | +25.1 ps |

  In balance_d3 the plan timed a short macro move with a repeater that it
  did not get (the mirror's high half at 255.4 ps). In clean_e every macro
  clock pin (278.2 to 331.8 ps), clk_xbar and the port registers came
  inside, and 545 registers came after 350 ps, 447 of them in the mirror's
  hold gate group: the plan moved the ingress port gate off the net that
  also clocks the mirror's hold gate 81 um away, the reroute drew that net
  again, and the hold gate's clock came 23 ps later with 70 ps more slew,
  which the plan had taken as unchanged. Macro input hold cells fell from
  117 (clean_d) to 11.
- Run clean_e, the release build (`make signoff` in a clean clone of
  a9024c7 with the locked limits beside it), stopped in the final report:
  the routing of the hold ECO's 105 delay cells met DRT-1231 (a pin
  without an access point). The routing now starts again after such a
  stop (fb16ce2), but in the same session its second start stayed at
  3,515 violations and the run was stopped. On its routed and filled
  database setup misses by -224.8 ps at SS, after 20 swaps to SLVT, on
  nine response data inputs. The routed ECO's hold repair put cells on
  them beside their registers, its incremental global routing led the
  105 um runs from the south edge past the response band and back, and
  the reroute drew them with 2.3 to 4.2 times their half-perimeter (up to
  432.5 um and 184 vias); the ECO times its changed nets on placement
  estimates, which do not see that (runs/clean_e.rst).
- Changed-net routing in the routed ECO (ROUTE_ECO_REROUTE = changed) was
  run once at its scale (run balance_d4, 11,130 nets): two whole-block
  passes left 42,909 and 2,522 violations, and the third stopped on
  DRT-1231 at an unchanged pin. The stage keeps the whole reroute
  (runs/route_eco.rst).
- `make signoff` also reports the tag SRAM's read and compare at SS
  (flow/tag_path.tcl; +159.0 ps out of it in clean_e, +131.2 in clean_d)
  and the hold cells by kind (flow/hold_cells.tcl). `make clock-arrivals`
  reports each domain's earliest and latest arrival at SS and FF
  (flow/clock_arrivals.tcl), from which the integration notes take their
  figures.
- Detailed routing stops after 40 passes.
- The top-level testbench holds every host request and mirror write to
  the egress wait bound of nine cycles with room, in each of its twelve
  runs, with fixed allowances for the stalls that the port does not show
  (runs/egress_fairness.rst). `signoff run --only design,bench` passed with
  it on the RTL (design 14 of 14, bench 16 of 16); the full sign-off and
  the gate-level runs have not run with it. Those runs found four
  statements missing or wrong in the documents (design review DR-38 to
  DR-41). The interface and the specification now state DR-38, DR-40 and
  DR-41; DR-39, the bound for a write released by a return to COPYING,
  is open.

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

RTL freeze: the RTL is frozen from commit 606a91f. It changed in commit
6c71199, for the timing of the egress data select (design review, DR-22),
and last in commit e4914c8, for the clock controller's state from the rise
of test_mode, after the Icarus run of the controller bench on the final
netlist failed (DR-32); run clean_d's RTL is from before that change. A
later RTL change needs a reason from a report, a review or a failing
test.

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
hand-off views with `make handoff` (written from run clean_d), the clock
controller bench on a routed netlist of the current RTL in Icarus and
Verilator (run clean_e), and CI (9 of 9 on acbf438).

Open (signoff/pending):
- Clock tree (targets_final): in run clean_d clk_core skew 154.0 ps
  against 80 and insertion 253.5 to 407.4 ps against 270 to 350, the SRAM
  clock pins at both ends, and clk_xbar's earliest register 1.3 ps before
  the window. Six attempts at the tree stage missed: SLVT gates and
  multiplexer with root padding, gate cloning, clock wires estimated at
  the platform's values (route_e, clean_a), the tree balance after the
  tree (clean_b), the leaf equalization of clean_c (runs/tree_pad.rst), and
  the routed-database clock step (runs/route_eco.rst). Three attempts of
  the routed clock balance missed too (Since run clean_d, above); the best
  figure is run balance_d's, clk_core skew 82.9 ps and insertion 272.4 to
  355.2 ps. What limits it: the balance's plan takes the arrivals of the
  loads that stay on a changed net, and of a tap, as routed before its
  moves, and the reroute after the plan draws those nets again (the
  mirror's hold gate 23 ps later in clean_e, up to about 9 ps a leaf in
  balance_d3).
- Release run (release_run): run clean_e stopped in the final report, on
  DRT-1231 in the hold ECO's routing, and the routing's restart in the
  same session did not converge. Its routed database also misses setup
  at SS by -224.8 ps on nine response data inputs, whose 105 um runs the
  routed ECO's incremental global routing detoured (up to 432.5 um of
  wire once routed); the ECO does not time its global routes. Run clean_d, the
  latest complete build, ran `make route` at c5071a5 and `make signoff`
  at 29f1a89 in one clone without the locked limits beside it, so it is
  no release run either.
- The ECO on the detailed-routed database routes the whole block again
  (about 45 to 50 minutes). Changed-net routing at its scale did not end
  (run balance_d4, runs/route_eco.rst).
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
run clean_d's final database (`make handoff RUN_NAME=clean_d`; their
headers name the run and the commit of the scripts).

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
steps passed and failed. On acbf438, which changes the interface and specification only, it passed 9 of 9 in a clean clone on eight threads alone on the machine, in 1,112 s (function 242 s beside the flow through placement 988 s, then the early sign-off 110 s; run ci_acbf438). On ece03b8, with the testbench's egress wait check, it passed 9 of 9 in a clean clone on three threads beside a detailed routing on twelve, in 1,779 s (function 546 s, early sign-off 404 s; run ci_ece03b8). On 6042889 it passed 9 of 9 in a clean clone on three threads alone on the machine (function 307 s beside the flow through placement 716 s, then the early sign-off 207 s; run ci_6042889); the later commits change records, documents and script comments only. On a9024c7 it passed 9 of 9 in a clean clone on three threads, beside a routed ECO on ten and a placement on twelve (function 302 s beside the flow through placement 732 s, then the early sign-off 209 s; run ci_a9024c7). On b0bcc60 it passed 9 of 9 in 1,161 s on three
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
(scripts/check_targets.tcl) and the four-state run, then two reports, the
tag SRAM's read and compare (`make tag-path`) and the hold cells by kind
(`make hold-cells`). Any failure fails the target, a report that cannot
be made included. `signoff run signoff/selayar_pme.toml -D variant=NAME` judges the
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
