Selayar-PME release notes
=========================

Release 1.1
-----------

Release 1.1 is not released. Its release run, run clean_e (``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of commit a9024c7
with the locked limits beside it, as a checkout has them), stopped in its
final report when the routing of the hold ECO's delay cells met DRT-1231,
and the routing's restart did not converge (runs/clean_e.rst). Release
1.1 therefore has no final database, no sign-off and no hand-off views,
and the level is not signed off.

The latest complete build is run clean_d (commit 29f1a89). The README's
table, the measured figures of the integration notes and the committed
hand-off SDC and pin table are all its own. Its sign-off command passes,
but its ``make signoff`` fails on the clock tree targets that
scripts/check_targets.tcl measures (clk_core skew 154.0 ps, insertion
253.5 to 407.4 ps), and it was built in two steps at two commits in a
clone without the locked limits beside it.

On run clean_e's routed and filled database, before the final report's
ECOs, scripts/check_targets.tcl read clk_core at 277.1 to 372.5 ps with
95.4 ps of skew, and every macro clock pin, clk_xbar (278.8 to 325.1 ps)
and the port registers (+25.1 ps) inside their limits; setup at SS missed
by -224.8 ps on nine response data inputs.

Changes since release 1.0, in commit a9024c7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock controller holds its capture sequencer idle while
  ``test_mode`` is low, synchronized to the PLL clock, so its clock output
  is known from the rise of ``test_mode`` (design review DR-32). The
  specification and the integration notes give the minimum low time of
  ``test_mode``, four PLL cycles.
* The specification states the rule that the RTL applies to the copy
  candidate, and the reference model checks it (DR-33).
* The ECO on the detailed-routed database is a stage of the flow, ahead of
  the fill cells (flow/route_eco.tcl). It begins with a clock balance that
  times the routed database as scripts/check_targets.tcl does
  (flow/clock_balance.tcl, DR-23 to DR-26 and DR-34), repairs slew, setup
  and hold on the routed parasitics, and routes the whole block again.
* The final report begins with threshold swaps and delay cells for hold on
  the routed, filled and extracted database (flow/final_eco.tcl,
  flow/hold_eco.tcl).
* The tree stage aims the macro clock pins 45 ps ahead of their tree's
  median leaf and puts a long macro branch's repeater at its tap.
* ``make signoff`` also reports the tag SRAM's read and compare at SS
  (flow/tag_path.tcl) and the hold cells by kind (flow/hold_cells.tcl).
  ``make clock-arrivals`` reports each domain's earliest and latest clock
  arrival at SS and FF.
* The hand-off SDC and pin table headers name the run and the commit.

Open before release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

* A release run to its end: one ``make signoff`` of the release commit in
  a clean clone, then ``make handoff RUN_NAME=...`` from its database.
* The clock tree targets (signoff/pending, targets_final). The routed
  clock balance's best figure is run balance_d's on a copy of clean_d's
  routed database: clk_core skew 82.9 ps, insertion 272.4 to 355.2 ps.
  Its plan takes the arrivals of the loads that stay on a net that it
  changes as unchanged, while the reroute draws that net again.
* The routed ECO's incremental global routing can detour a net far beyond
  its estimate (a 105 um response input run drawn with up to 432.5 um in
  clean_e), and the ECO does not time its global routes.
* The final hold ECO's routing restart after DRT-1231 runs in the same
  session as the stopped routing, and did not converge there.
* The SRAM views are typical-only, so every figure on a macro path is an
  estimate.
* COPY_CHANNELS is 8, so the engine migrates eight pages at a time.

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

From a checkout of the release::

   make signoff NUM_CORES=12
   make handoff RUN_NAME=<name of the run>

The first builds the level from the sources to GDS and runs the whole
sign-off and the project's scripts. The second writes the views into
``build/handoff`` with a manifest. ``make handoff HANDOFF_RESULTS=DIR``
writes them from the results folder of an earlier run without building.

Release 1.0
-----------

Release 1.0 is the first hand-off of the page migration engine to the
switch top level. It holds the RTL, the constraints of the func, shift and
capture modes, the flow that builds the level to GDS, and the scripts that
write the hand-off views from the routed database. The figures below come
from run clean_b, a ``make signoff`` of the release's flow in a clean clone
(runs/clean_b.rst) at commit 45aab10, whose flow this release keeps.

The level is not signed off. The sign-off ends SIGNOFF FAIL, with one router violation,
and slack, clocks, electrical and the figure record open. The misses stand
in signoff/pending with their figures, and the README lists them.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - RTL
     - frozen at commit 606a91f, with one later change (DR-22 of the design
       review, commit 6c71199) that registers the lookup's write classes
       for the egress data select
   * - function
     - bench 16 of 16 runs, coverage and mutants over their bars, both
       Murphi models (rerun for the release), the clock controller testbench on the RTL and on the
       final netlist's controller cells, the four-state run from reset
   * - layout
     - 165.73 x 207.17 um, 51.9% starting utilization, LVS, DRC,
       equivalence, gate simulation, power (87.5 mW on the workload) and
       static IR drop (2.76%) pass; setup -237.4 ps at SS, hold -15.4 ps
       at FF, clk_core skew 204.1 ps, one router violation
   * - hand-off views
     - ``make handoff`` writes the GDS, the LEF abstract, Liberty models at
       SS and FF, the netlist, SPEF, the stand-alone SDC of the three
       modes and the pin order table (Selayar-PME integration notes,
       Hand-off views)

Changes since run clean_a
~~~~~~~~~~~~~~~~~~~~~~~~~

* The lookup's S3 registers the mirror and dirty write classes from the
  next state of its flags, so the egress data select of about 600 bits no
  longer waits on their decode. Setup at SS on the global routes went from
  -293.8 ps (clean_a) to +11.1 ps after the setup repair (clean_b).
* The outline is fixed at 165.73 x 207.17 um, so a netlist change moves no
  edge.
* After the clock tree, each clock gate and leaf is joined to the tree net
  that brings its registers nearest the domain median. On the routed
  database this made clk_core's skew worse (113.5 to 204.1 ps).
* The ECO on the global routes repairs setup, and aims the slew repair a
  quarter below the limit.
* The hand-off views are written by ``make handoff``. The Liberty models
  have arcs on every clocked port.

Known limitations
~~~~~~~~~~~~~~~~~

* The level is not signed off (README, Status).
* The response port registers are clocked late through one 100 ps stage of
  the clk_core tree, so their inputs need hold cells that cost setup, and
  the port register and skew targets are missed.
* The Liberty models hold neither the on-chip variation derates nor the
  clock uncertainty, and their clock-to-output arcs are the latest arrival,
  so hold at the top taken from the FF model is optimistic by about 20 ps.
* The SRAM views are typical-only, so every figure on a macro path is an
  estimate.
* The ECO on the detailed-routed database is not a stage of the flow.
* COPY_CHANNELS is 8, so the engine migrates eight pages at a time.

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

From a checkout of the release::

   make signoff NUM_CORES=8
   make handoff NUM_CORES=4

The first builds the level from the sources to GDS and runs the whole
sign-off and the project's scripts. The second writes the views into
``build/handoff`` with a manifest. ``make handoff HANDOFF_RESULTS=DIR``
writes them from the results folder of an earlier run without building.
