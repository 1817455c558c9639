Clock trees balanced on the routed database
===========================================

Run clean_d passed the whole sign-off but missed the clock targets that
scripts/check_targets.tcl measures on its final database: clk_core's skew
was 154.0 ps against 80, its sinks were clocked 253.5 to 407.4 ps after the
port against a window of 270 to 350 ps, and clk_xbar's earliest register
came at 268.7 ps. This record reads where those arrivals came from and
describes the balance on the routed database that replaces the tree
stage's estimates as the judge.

Where clean_d's arrivals came from
----------------------------------

All figures in this section come from one stand-alone read of clean_d's
final database and extraction at SS, timed as check_targets times them
(clocks from their ports, no derating, scan enable low).

Late and early arrival on one pin. check_targets takes the latest sink by
its late arrival and the earliest by its early one. On the same pin the
early arrival ran 13.1 to 20.4 ps ahead of the late one (1st to 99th
percentile of the registers, median 17.5 ps). About 4 ps come from the
controller's multiplexer, whose AO22 arcs depend on the state of its other
inputs (43.2 ps of late slew at its output against 29.7 ps early), and the
rest from the clock buffers' pin capacitance range (1.72 to 2.34 fF at a
BUFx16f input), about 0.5 ps a stage over the 15 stages of a path. The
window therefore leaves about 62 ps for the late arrivals of a domain.

The groups. Each gated group stayed inside the window on its own, while the
free registers behind the controller's burst gate spread over 94 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - group
     - registers
     - earliest (early)
     - median (late)
     - latest (late)
   * - free registers of clk_core
     - 3,533
     - 298.3 ps
     - 332.2 ps
     - 392.5 ps
   * - mirror hold gate
     - 512
     - 300.5 ps
     - 331.6 ps
     - 376.2 ps
   * - lookup S1 and S2 gates
     - 608 each
     - 280.3 and 273.6 ps
     - 313.3 and 320.9 ps
     - 343.0 and 339.2 ps
   * - the other 14 gates of clk_core
     - 164 to 608
     - 291.9 to 323.2 ps
     - 327.2 to 343.9 ps
     - 337.7 to 353.6 ps
   * - clk_xbar
     - 1,645
     - 268.7 ps
     - 296.4 ps
     - 305.3 ps

The latest register (``u_lookup.s3_destination_q[0]``, 392.5 ps) is
clocked through the following parts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - arrival at its end
     - its own delay
   * - port to the burst gate, the gate
     - 23.8 ps
     - 23.8 ps
   * - wire from the gate at the north edge to the multiplexer near the core's centre (71.4 ps of slew at its end)
     - 42.8 ps
     - 19.0 ps
   * - the multiplexer
     - 76.4 ps
     - 33.6 ps
   * - four delay buffers that the tree builder put ahead of the free registers
     - 149.8 ps
     - 73.4 ps
   * - the free tree's root buffers and its first three levels
     - 231.7 ps
     - 81.9 ps
   * - second-level trunk net ``clknet_2_0_0_core_clk_regs`` to the fourth-level buffer (98.3 ps of slew)
     - 258.9 ps
     - 27.2 ps
   * - fourth and fifth levels
     - 313.9 ps
     - 55.0 ps
   * - leaf repeater of the tree stage and its wires
     - 368.6 ps
     - 54.7 ps
   * - leaf buffer and its wire
     - 392.5 ps
     - 23.9 ps

The earliest register (``u_lookup.s2_header_q[85]``, 273.6 ps early) went
through the same controller, three buffers to the S2 gate, the gate, and
three levels below it. Its last trunk wire, from
``clkbuf_2_3_0_u_lookup.s2_clk`` to the leaf 80 um away (Manhattan), took
19.2 ps early on a trunk net of 157 um of wire for its 13 loads.

The router led the trunk nets around the macros. ``clknet_2_0_0_core_clk_regs``
drives four fourth-level buffers 15 to 27 um away and the repeater of the
line buffer's low half 24 um away, and was routed with 227 um of wire
(M4 49.8 um, M5 127.1, M6 46.3) and 75 vias. Its loads saw 86 to 131 ps of
slew, and the repeater 283.6 ps, after 90.3 ps of wire. The tree stage had
hung the line buffer's low half on that second-level net 49.7 um from its
driver, so it was clocked at 407.4 ps, 91 ps after the high half (316.2 ps),
which hangs on the other second-level net. On placement parasitics the two
halves were 2.3 ps apart.

The tree stage and check_targets read different scales. Per register, the
routed late arrival was 38.0 ps earlier than the tree stage's placement
estimate with a standard deviation of 9.9 ps for clk_core, and 16.6 ps
earlier than the global routes' estimate with a deviation of 6.3 ps. The
stage's padding brings the early leaves up to the 90th percentile of its
own estimate, so it cannot see a branch that the router makes long.

The balance on the routed database
----------------------------------

flow/clock_balance.tcl runs at the head of the ECO on the detailed-routed
database (flow/route_eco.tcl), in an openroad process of its own that
reads the routed database and its extraction with the slow Liberty only
and times them as check_targets does. It aims every register and macro
clock pin at 278 to 342 ps (late arrival at most 342, early at least 278),
8 ps inside the window at both ends for the reroute that follows. Its
edits are predicted from the routed arrivals at the tree's own pins, a
moved cell's new wire counted at 0.3 ps a micron, and written as a list of
database edits (5_3_clock_balance.tcl in the results) that the ECO applies
before its repairs. In order:

1. Root pads go in at a controller's multiplexer output where a whole domain
   is early and has room.
2. The tree builder's delay buffers and the controllers' root pads come out,
   largest branch first, where the whole branch is later than 327 ps and its
   earliest sink stays at 278 ps or later.
3. A clock buffer whose branch is late moves to another net of the same
   gated group whose driver is within 30 um and that brings the branch
   nearest 327 ps inside the band, largest branches first. A net takes two
   moved cells at most, and never one from the branch that moves.
4. A late leaf loses the tree stage's pad cells above it, nearest first, and
   then moves as in 3. An early leaf gets pad cells ahead of its buffer.
5. A macro clock pin outside 282 to 322 ps moves its buffer to a net within
   45 um that clocks it nearest 288 ps early (the repeater of a long branch
   comes out), or gets pad cells when no net is in reach.

On clean_d's routed database (5_2_route.odb of that build, with the ECO's
own extraction) it planned 4 delay buffers out, 40 branch moves, 7 pads
out, 2 leaf moves, 2 leaves and 2 macros padded, and 4 macro moves, 65
edits in all, and predicted every sink inside the band but six S1 row
leaves at up to 343.6 ps.

Run balance_d: the ECO ahead of the fill cells on clean_d's routed database
---------------------------------------------------------------------------

Run balance_d ran the stage that holds the ECO on the routed database
(``do-5_3_fillcell`` of the flow, commit 159c529, fourteen threads) on a
copy of run clean_d's routed database, so that the balance could be judged
on a routing while this build's own routing (run tree_a) was not yet
done. The balance planned the 65 edits given above. The ECO then moved one
port register, inserted 794 and then 56 hold buffers (1,017 endpoints),
and routed the whole block again: 11,957 nets, 2,123 s, 0 violations.
The final stages (threshold swaps and the hold ECO) were not run on it.

scripts/check_targets.tcl on its result (5_3_fillcell.odb) with that
database's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - run clean_d (final database)
     - run balance_d
   * - clk_core skew
     - 154.0 ps
     - 82.9 ps (limit 80)
   * - clk_core insertion, SS
     - 253.5 to 407.4 ps
     - 272.4 to 355.2 ps, mean 318.6
   * - clk_core macro clock pins, SS
     - 253.5 to 407.4 ps
     - 275.1 to 318.5 ps
   * - clk_xbar skew
     - 36.5 ps
     - 37.6 ps
   * - clk_xbar insertion, SS
     - 268.7 to 305.3 ps
     - 292.7 to 330.3 ps, mean 320.1
   * - port registers, worst offset from the mean
     - +24.7 ps
     - +22.7 ps
   * - clk_core and clk_xbar, FF, earliest to latest sink
     - 169.5 to 296.9 ps and 166.8 to 190.2 ps
     - 183.9 to 238.5 ps and 180.5 to 203.5 ps

Every macro, every port register and clk_xbar came inside, and clk_core's
registers came to 1st to 99th percentile 296.2 to 345.6 ps (median
318.7). The latest were 95 registers of the lookup's S1 row group and 32
of its S3 group, up to 355.2 ps. The plan had left six S1 row leaves at up
to 343.6 ps, since that group's gate had no tap in reach inside its own
tree, and the reroute added about 12 ps to them. The balance now moves the
functional clock gates as branch heads too, and on clean_d's routed
database its plan then moves the S1 row and merge gates to earlier nets of
the tree above them and leaves no sink outside the band (45 edits, commit
082a639).

Run balance_d2: the same with the clock gate moves
--------------------------------------------------

Run balance_d2 repeated balance_d at commit 082a639 (45 clock edits, the
S1 row and merge gates among them; 815 hold buffers; 11,328 nets routed
again in 2,026 s to 0 violations). check_targets on its result:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run balance_d
     - run balance_d2
   * - clk_core skew
     - 82.9 ps
     - 118.9 ps
   * - clk_core insertion, SS
     - 272.4 to 355.2 ps
     - 270.3 to 389.2 ps (1st to 99th percentile 296.1 to 373.9)
   * - macro clock pins, SS
     - 275.1 to 318.5 ps
     - 275.4 to 316.8 ps
   * - clk_xbar insertion, SS
     - 292.7 to 330.3 ps
     - 293.4 to 330.1 ps
   * - port registers
     - +22.7 ps
     - +70.0 ps (two ingress registers)

The S1 row and S3 groups came inside, but 142 free registers did not. In
both runs the balance moved the line buffer's low half onto
``clknet_5_2__leaf_core_clk_regs``, 45 to 90 um from the macro, and the
branch ``clkbuf_5_2__f_core_clk_regs`` onto a second-level net. In
balance_d2 the router led that net around the macros: the wire from its
driver to ``clkleaf_repeater_1`` took 65.6 ps with 208.4 ps of slew, so
every leaf below it, the two ingress port registers among them, was
clocked about 35 ps later than planned. A macro buffer moved onto a tree
net puts its long wire on that net, which delays the net's other loads as
well. A macro buffer moved more than 30 um now gets a repeater of its own
at the tap, so that the long wire hangs only on the macro's branch, and
every macro candidate is timed with that repeater's delay. On clean_d's
routed database the plan then puts the line buffer's low half on
``delaynet_5_clk_core`` behind one repeater and pads the descriptor SRAM
instead of moving it (44 edits, replayed on that database without error).
That plan has not been routed.

Run balance_d3: the macro repeater
----------------------------------

Run balance_d3 repeated balance_d at commit c0e782f, with a macro buffer
moved more than 30 um given a repeater of its own at the tap (44 clock
edits: 4 delay cells out, 26 branch moves, 1 leaf pad out, 2 leaves moved,
2 leaves padded, the line buffer's low half and the mirror's high half
moved, three macros padded; 849 hold buffers; 11,616 nets routed again in
2,168 s to 0 violations; fourteen threads). check_targets on its result
(5_3_fillcell.odb with its own extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run balance_d
     - run balance_d3
   * - clk_core skew
     - 82.9 ps
     - 95.3 ps (limit 80)
   * - clk_core insertion, SS
     - 272.4 to 355.2 ps
     - 255.4 to 350.7 ps, mean 317.5
   * - clk_core registers, SS
     - 286.1 to 355.2 ps, 214 after 342 ps
     - 286.7 to 350.7 ps (1st to 99th percentile 296.2 to 339.7), 38 after 342 ps and 5 after 350 ps
   * - macro clock pins, SS (early to late)
     - 275.1 to 318.5 ps
     - 255.4 to 318.5 ps; the mirror's high half 255.4 to 268.2 ps, the line buffer's low half 289.8 to 302.5 ps
   * - clk_xbar insertion, SS
     - 292.7 to 330.3 ps
     - 292.9 to 330.5 ps
   * - port registers
     - +22.7 ps
     - +24.8 ps

The repeater took the line buffer's low half from 395.3 to 409.1 ps on
the routed database to 289.8 to 302.5 ps, and no tree net was lengthened.
Two causes remain, both in the plan:

- The mirror's high half moved onto ``clknet_4_7_0_core_clk_regs``, less
  than 30 um from its buffer, so no repeater went in, but the plan had
  timed every macro candidate with the repeater's delay (18 ps late, 17
  early). It came 28 ps earlier than predicted (255.4 against 283.2 ps
  early). A macro candidate now counts the repeater only beyond 30 um
  (commit a9024c7); on clean_d's routed database the plan then moves the
  mirror's high half onto ``clknet_5_14__leaf_core_clk_regs`` at a
  predicted 284.0 to 296.9 ps.
- The reroute took five leaves (38 registers, 24 of them behind the
  mirror's hold gate) from at most 342 ps in the plan to up to 350.7 ps.
  The band's high end is now 338 ps (commit a9024c7). On clean_d's routed
  database the plan then has 86 edits (31 branch moves, 39 early leaves
  padded with one cell each) and leaves one S3 leaf at up to 340.1 ps.

The tag SRAM's one-cycle read and compare (flow/tag_path.tcl, worst setup
at SS on each database and its own extraction, before the final stages):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - out of the tag SRAM
     - into the tag SRAM
   * - clean_d, final database
     - +131.2 ps (tag SRAM clocked at 299.1 ps late)
     - +177.6 ps
   * - balance_d
     - +83.2 ps (344.2 ps)
     - +248.6 ps
   * - balance_d2
     - +62.7 ps (346.0 ps)
     - +217.6 ps
   * - balance_d3
     - +70.0 ps (349.1 ps)
     - +270.2 ps

The clock arrival in brackets is the tag SRAM's launch clock as that report
times it (the flow's constraints with their derating), which is not
check_targets' figure. Each balance moved the tag SRAM later, toward the
window, and took 48 to 68 ps from the read and compare, which kept at
least +62.7 ps.

Hold cells by kind
------------------

flow/hold_cells.tcl (``make hold-cells``; ``make signoff`` runs it too)
follows each chain of hold cells on a database (``hold<N>`` of the tree
stage's and the routed ECO's repairs, ``eco_hold_<N>`` of the ECO on the
global routes, ``hold_eco_<N>`` of the final hold ECO) to the pins it feeds and the pin that drives it. On run
clean_d's final database:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - kind
     - cells
     - chains
     - cause
   * - scan links (a chain that feeds only scan inputs)
     - 3,608
     - 2,547
     - a scan link runs from one register's output to the next register's
       scan input with no logic between, so its hold is the clock skew
       between the two plus the flop's hold time, so a link takes cells
       wherever its capturing register is clocked later than its launching
       one by more than the clock-to-output delay less the hold time
   * - macro inputs
     - 117
     - 52
     - all on the line buffer's low half, whose clock came 91 ps after its
       high half and after the registers that launch into it
   * - port inputs
     - 4,309
     - 2,045
     - the interface's input delays have a minimum of 0 ps against the
       clock at the port, while the capturing registers are clocked 270 to
       350 ps later inside the block, so each input needs about the
       insertion delay less the register's path in delay
   * - other (register to register)
     - 2,800
     - 1,861
     - short paths between leaves of different arrival, the S1 row and
       free groups of the lookup among them
