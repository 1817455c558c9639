Run clean_e: the release build of the routed clock balance
==========================================================

Run clean_e was meant as the release run of release 1.1: one ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of the release
commit, with the locked limits beside it as a checkout has them. It did
not complete, and release 1.1 has no run of its own (README, Status).

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - stage
     - time (UTC)
     - result
   * - clone of a9024c7, ``make signoff`` started
     - 19:19
     -
   * - synthesis to detailed placement
     - 19:19 to 19:31
     - synthesis 58 s, global placement 4 min 54 s
   * - clock tree stage
     - to 19:45
     - 14 min; the macros' clock pins hung on tree nets 24.6 to 124.2 um
       from their drivers, each branch over 30 um with its repeater 4 um
       from the tap; clk_core leaves 416.8 to 488.7 ps at SS on the
       stage's own scale after 843 pad cells; 8,924 hold buffers
   * - global routing
     - to 20:06
     - 21 min, overflow 5 (M2 1, M5 3, M6 1)
   * - detailed routing
     - to 21:00
     - 53 min, stopped after its 40 passes with 1 violation
   * - ECO on the routed database
     - to 21:55
     - the clock balance (99 edits, below), 1,149 hold buffers, 1,176
       cells added, resized or moved, 9,986 nets routed again in 2,902 s
       to 0 violations
   * - final report
     - 21:56 to 22:05
     - threshold swaps, then the hold ECO's routing stopped on DRT-1231
       (``u_response.port_data_q[56]$_DFF_P_/SI`` without an access point),
       and the target failed

The stop at DRT-1231 came from the routing of the hold ECO's 105 delay
cells. flow/eco_routes.tcl was changed to start that routing again after
such a stop, with the wired signal nets of the stopped pin's cell and of
the nets across it routed again (commit fb16ce2). The clone was brought to
fb16ce2, the failed final report's log was moved aside, and ``make
signoff`` was started again at 22:11; only the final report was left to
run. The routing stopped on the same pin again, the retry freed 7 nets,
and the second routing's passes then stayed at 3,515 violations (1,819
shorts, most with kept wires) from the 30th pass on. It was stopped at
22:40 in its 39th pass. The routing's second start ran in the same
openroad session as the stopped one, which may have kept the first
routing's state; a start in a session of its own was not tried. So the
build has no final database, no sign-off and no hand-off.

The measures below are of its routed and filled database
(``6_1_fill.odb``, before the final report's ECOs) with the extraction
that the final report wrote for it (``6_1_vt_swap.spef``). The final
report's swaps and delay cells do not touch the clock tree.

Clock targets
-------------

scripts/check_targets.tcl with those two files:

.. code-block:: text

   FAIL clk_core skew: 95.4 ps over 10945 registers (limit 80)
   FAIL clk_core insertion: 277.1 to 372.5 ps, mean 328.2 (window 270 to 350), latest u_mirror.hold_q[449]$_DFF_P_/CLK, earliest u_lookup.s3_data_q[203]$_DFF_P_/CLK
   PASS clk_xbar skew: 46.4 ps over 1645 registers (limit 80)
   PASS clk_xbar insertion: 278.8 to 325.1 ps, mean 302.4 (window 270 to 350)
   PASS port registers: 2400 registers, worst +25.1 ps from their domain's mean (limit 30)
   PASS SLVT share: 8.6% (5843 of 68234 cells, limit 32%)
   PASS scan chains: 24 chains of 524 to 525 flops
   5 passed, 2 failed, 0 skipped

flow/clock_arrivals.tcl on the same files:

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - sinks
     - corner
     - earliest to latest
     - late 1st, 50th and 99th percentile
   * - clk_core registers (10,937)
     - SS
     - 277.1 to 372.5 ps
     - 304.2, 325.5, 365.5 ps
   * - clk_core macro clock pins (8)
     - SS
     - 278.2 (tag SRAM) to 331.8 ps (bitmap 0 read clock)
     -
   * - clk_xbar registers (1,645)
     - SS
     - 278.8 to 325.1 ps
     - 294.9, 301.6, 322.5 ps
   * - clk_core registers
     - FF
     - 187.3 to 272.3 ps
     - 204.4, 217.8, 264.9 ps
   * - clk_core macro clock pins
     - FF
     - 183.8 to 223.6 ps
     -
   * - clk_xbar registers
     - FF
     - 175.8 to 202.9 ps
     - 182.9, 187.1, 202.7 ps

Every macro clock pin, clk_xbar and the port registers came inside their
limits, and no register came before 277.1 ps. 545 clk_core registers came
after 350 ps: 447 of the mirror's hold gate group, 49 of the lookup's S1
row group and 49 free registers.

The balance on the routed database read clk_core at 280.4 to 418.6 ps and
clk_xbar at 273.5 to 316.2 ps. Its plan took out 4 delay cells of the
tree builder and 42 leaf pads, moved 35 branches and 1 leaf, padded 11
leaves and moved the line buffer's low half, the tag SRAM and the mirror's
low half (99 edits). It left 23 leaves outside its band, the S1 row group
at up to 349.6 ps among them, since its taps took two moved cells at most.

The mirror's hold gate group is the largest miss. The plan moved nine of
its branches onto the upper nets of the group's own tree (two of them onto
``clknet_0_u_mirror.hold_clk``, the net of the root buffer below the gate) and predicted the
group at 295.7 to 326.5 ps; routed, 447 of its 608 registers came after
350 ps. Timed as check_targets times them, on the routed database before
the ECO and on this one, the gate itself moved most:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mirror hold gate group (512 registers read)
     - before the ECO
     - after it
   * - arrival at the gate's clock input (slew)
     - 202.2 ps (99.1 ps)
     - 225.2 ps (169.9 ps)
   * - arrival at the gate's output
     - 231.4 ps
     - 257.6 ps
   * - median arrival at the leaf buffers' inputs
     - 319.4 ps
     - 330.0 ps
   * - registers, late, earliest to latest (median)
     - 331.4 to 418.6 ps (345.9)
     - 338.6 to 372.5 ps (358.4)

The gate hangs 81 um from its driver on ``clknet_leaf_3_core_clk``, whose
other loads were a delay buffer and the ingress port gate. The plan moved
the ingress port gate to another net and took the hold gate's arrival as
unchanged, but the reroute drew the net again, and the gate's clock input
came 23 ps later with 70 ps more slew although the net's capacitance fell
from 38.0 to 34.5 fF. The moves inside the group added about 10 ps more at
the leaf buffers. The plan predicts neither a moved net's new route for the
loads that stay on it, nor the load that moves add to a tap; on clean_d's
tree it was within about 9 ps (run balance_d3).

Timing
------

The final report's first step timed the routed and filled database on
its extraction: setup -261.1 ps at SS and hold -12.3 ps at FF. Twenty
swaps to SLVT took setup to -224.8 ps, and 21 slower swaps took hold to
-7.4 ps; a second round found no further swap. Nine clk_core endpoints
failed setup at SS on that database, all response data inputs
(``u_response.port_data_q``), from -5.6 to -253.1 ps. In the two next
worst (bits 461 and 432, -144.9 and -75.9 ps) the port's own net carried
53.7 and 49.3 fF to its hold cell (337.5 and 285.6 ps). The worst,
``rsp_in_data[202]`` to ``u_response.port_data_q[202]``, at -253.1 ps: its
register stands in the response band at (93.0, 105.6) um; the ECO's
design repair put a buffer (``wire21113``, BUFx6f) beside the port's hold
cell at (102.9, 31.3) um, and the router then drew the 83 um between that
buffer and the input buffer ``input1127`` with 432.5 um of wire (M2 151.1,
M3 148.5, M4 28.1, M5 104.8) and 184 vias, 491.9 ps at SS. The ECO's
timing before its reroute was on estimates (setup +19.6 ps at SS); the
reroute is not timed before the final report. No check of the routed
length of the nets that the ECO reroutes exists yet.

The nine failing inputs share one shape. Each has a net of about 105 um
between the south edge and the response band (half-perimeter 60.2 to
110.9 um), either the port's own net to a hold cell beside the register or
a buffer's net after a hold cell beside the port, and the reroute drew
each such net with 2.3 to 4.2 times its half-perimeter (245.5 to 432.5 um,
88 to 184 vias); the other nets of those paths are within 0.3 um of theirs.
On the routed database before the ECO, ``rsp_in_data[461]`` ran 105.5 um
with 6 vias straight to its input buffer beside the register. The ECO's
hold repair put a cell (``hold21278``) on it, moved beside the register,
and the net was then drawn with 315.9 um and 138 vias. The detour was
already in the route guides: those of ``net21112`` (83 um
of half-perimeter, 74 um of it north-south) span 92.9 by 160.2 um, and
those of ``rsp_in_data[461]`` and ``rsp_in_data[407]`` 49.0 by 145.9 and
30.2 by 143.6 um, so the ECO's incremental global routing led them past
the response band and back. The ECO times its changed nets on placement
estimates, which do not see a global route's detour. The nets and guides
were read from the database with a short OpenROAD Python script that is
not part of the project.

The tag SRAM's read and compare (flow/tag_path.tcl) kept +159.0 ps out of
the SRAM and +176.2 ps into it at SS.

Hold cells
----------

flow/hold_cells.tcl on ``6_1_fill.odb`` (before the final report's 105
delay cells):

.. code-block:: text

   hold_cells: 10073 hold cells in 6469 chains
   hold_cells: scan link      3853 cells in  2812 chains
   hold_cells: macro input      11 cells in    10 chains
   hold_cells: port input     3817 cells in  1893 chains
   hold_cells: other          2392 cells in  1754 chains
   hold_cells: macro input u_dirty.u_bitmap_ram0.u_ram          9 cells
   hold_cells: macro input u_lookup.u_desc_ram.u_ram            1 cells
   hold_cells: macro input u_mirror.u_data_ram_lo.u_ram         1 cells

Against clean_d's final database, the macro inputs fell from 117 to 11
cells, since no macro is clocked after its launching registers any more,
the port inputs from 4,309 to 3,817 and the register-to-register cells
from 2,800 to 2,392; the scan links rose from 3,608 to 3,853.

Clock controller
----------------

tests/run_occ_tb.sh on a netlist written from ``6_1_fill.odb``
(``write_verilog`` without fill, decap and tap cells; the final report
changes no controller cell) passed 2,391 checks with 0 failures in both
Icarus and Verilator, with 101 functional entries and no glitch. The
Icarus miss of clean_d's final netlist (an unknown clock output after
power-up) does not occur with the controller of DR-32.

What the run leaves open
------------------------

- A release run: one ``make signoff`` of the release commit in a clean
  clone, to its end.
- The hold ECO's routing at 105 cells: its restart after DRT-1231 in the
  same session did not converge.
- The routed ECO's reroute can lengthen a net far beyond its estimate; it
  is not timed before the final report.
- The clock balance's plan, which takes the arrival of the loads that stay
  on a net that it changes as unchanged, while the reroute draws that net
  again (the mirror's hold gate 23 ps later).
