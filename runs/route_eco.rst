ECO on the detailed-routed database
===================================

flow/route_eco.tcl is the ECO on the routed database. It runs ahead of
the fill cells, in the stage that reads 5_2_route.odb. It extracts the
routed parasitics, repairs slew and capacitance, setup and hold on them,
legalizes the new and resized cells with every other cell locked, and
routes the changed nets again. It was first tried on a small routed block,
the platform's gcd design on ASAP7 (441 nets at 85% utilization, about a
minute a try), to find which commands hold up on a routed database with
this version of OpenROAD.

Repairs on a routed database
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - order of commands
     - result on the small block
   * - repairs with no incremental global routing started
     - the first pin swap of the setup repair stopped the tool inside the
       global router's database callback (signal 11 in
       ``grt::GlobalRouter::addDirtyNet``), and with pin swaps left out the
       first rebuffer stopped in ``getPinGridPositions``
   * - ``global_route -start_incremental``, then the repairs
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_311_/Y' and net 'net43'``, from the setup repair's buffering moves,
       with the parasitics source set to placement, global routing or
       detailed routing alike
   * - ``global_route -start_incremental``, parasitics source placement,
       setup repair with ``-sequence sizeup,swap``, hold repair
     - runs: setup sized and swapped, 11 hold cells went in, hold at SS
       from -11.6 to +10.1 ps on the estimates

So the stage starts the incremental global routing first, repairs setup by
sizing and pin swaps only, and lets the hold repair insert its buffers.

Routing only the changed nets
-----------------------------

``detailed_route`` routes every net that has route guides, whether it has
wires or not. On the routed block with nothing changed it ran track
assignment and the search and repair over all 441 nets again (39 s,
against 76 s for the first routing). The stage therefore takes the guides
off every net that keeps its wires (``ROUTE_ECO_REROUTE = changed``), so
that only the nets without wires are routed. The nets routed again are
those whose pins changed, those of each added, resized or moved cell, those
of the cells within 1 um of a changed cell in its row, those with M1 or M2
wires over a changed cell, and those whose wires the incremental global
routing dropped (58 of 441 on the block).

On the small block this did not end clean. With 270 of the 441 nets to
route, the router's first pass left 1,683 violations, and it then stopped
with ``[ERROR DRT-0206] checkConnectivity error`` on four to six nets, for
example ``Error: _207_ 2 pin not visited #guides = 29``. The same nets
broke with every variant tried: kept nets with and without their guides
(``ROUTE_ECO_REROUTE = all`` keeps them, and the router then starts from
the kept wires), the nets whose guides the incremental global routing had
moved rerouted along the new guides or along their old ones, and a full
global routing after the repairs. A plain ``detailed_route`` on the
unchanged routed block ended with 0 violations, so the breaks follow from
the repairs. The same block laid out at 45% utilization broke the same way
on five or six nets. Why those nets lose their pins was not found; the
wires of the broken nets were the same before and after the incremental
global routing.

With ``ROUTE_ECO_REROUTE = full`` every signal net loses its wires after
the incremental global routing and the router routes the whole block along
the guides. On the block at 45% that ended with 0 violations in 105 s
(against 69 s for its first routing), setup and hold as after the repairs.
On the level it would cost a whole detailed routing, which took 3 h 6 min
in run clean_b, and it was not run there.

On the level
------------

The stage ran on run clean_b's routed database (5_2_route.odb, one router
violation left) as flow variant r, with ``ROUTE_ECO_REROUTE = changed``
and four threads, from about 16:20 UTC beside clean_b's final stages and
sign-off. Its lines:

.. code-block:: text

   route_eco: extraction took 105 s
   route_eco: routed, slow corner: setup -226.2 ps, hold 4.7 ps
   route_eco: routed, fast corner: setup 148.0 ps, hold -15.4 ps
   route_eco: routed: 6 slew and 0 capacitance violations
   [INFO RSZ-0094] Found 111 endpoints with setup violations.
   [INFO RSZ-0046] Found 750 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 87 hold buffers.
   route_eco: after the repairs, on estimates for the changed nets, slow corner: setup 10.0 ps, hold 13.1 ps
   route_eco: after the repairs, on estimates for the changed nets, fast corner: setup 202.5 ps, hold 10.0 ps
   route_eco: after the repairs, on estimates for the changed nets: 5 slew and 0 capacitance violations
   route_eco: 1036 cells added, resized or moved
   route_eco: 8777 nets to reroute: 2004 changed, 6023 beside changed cells, 750 crossing them
   route_eco: the incremental global routing moved the guides of 653 kept nets and left 211 more without wires; 9641 nets are routed

On the extracted parasitics of the unchanged nets, sizing and pin swaps
took setup at SS from -226.2 to +10.0 ps and 87 hold cells took hold at
FF from -15.4 to +10.0 ps. Those figures rest on Steiner estimates for the
2,004 changed nets. The router assigned tracks to the 9,641 nets and stood at 10% of its
first pass with no violation when the kernel's out-of-memory killer ended
it at 17:04 UTC (``Out of memory: Killed process ... (openroad.bin)
anon-rss:28387964kB``), with clean_b's sign-off running beside it. Whether
the
routing ends clean on the level, and the slack after extraction, are not
known.

Second try on the level: kept nets keep their wires and guides
---------------------------------------------------------------

Run route_eco_all ran the same stage at c6fc8d9 on the same database of
run clean_b as flow variant re, with ``ROUTE_ECO_REROUTE = all`` and eight
threads, from 00:41 UTC on 2026-12-26 beside the synthesis and placement
of another run. The repairs gave the same lines as above (extraction 161 s,
setup +10.0 ps and hold +10.0 ps on the estimates, 1,036 cells and 9,641
nets). The router then took the guides of every net: pin access took
7 min 53 s, it read 785,011 guides, and track assignment placed 330,260
vertical and 248,989 horizontal wires, that is, all nets again. Ten
minutes into its first pass it reported 1,102,298 violations at 30% of
the pass, with a resident size of 36.4 GB, and it was stopped there. The
figures fit a router that routes every net with guides again and meets
the kept wires as obstacles, as on the small block; the router's source
was not read to confirm it. This mode does not route only the changed
nets on this version.

The run with ``ROUTE_ECO_REROUTE = changed`` was started again on the same
database at c6fc8d9 as the same variant (run route_eco_changed, eight
threads, 01:18 UTC). The same repairs and the same 9,641 nets went to the
router, which read 181,974 guides this time. It reported 1,104,357
violations at 30% of its first pass and the same at 40%, at 35.8 GB, and
it was stopped 46 minutes in. The router's markers in that pass name 44
nets, none of them among the nets to reroute: the kept nets, which lost
only their guides, are what the router breaks.

Kept nets held as special wires
-------------------------------

The router takes the wires of special nets as fixed and routes no special
net. With ``ROUTE_ECO_REROUTE = held`` the stage therefore turns each kept
net into a special net for the routing: each of its wire shapes becomes a
special wire box of the same layer and size (vias at the same origin),
its wire is detached from it and kept in the block, and its guides are
cleared. After the routing, each held net loses the special boxes, is a
signal net again, and gets its wire back. Run on the small block
(platform gcd design, the same repairs: 18 cells changed, 270 nets
routed, 182 nets held with 1,547 shapes), the router ended its passes with
77, 9, 10 and 0 violations, and then stopped with signal 11 in
``dbITerm::setAccessPoint``, where it writes its pin access points back to
the database. Two other tries of the same round: with
``-no_pin_access`` the router stopped on ``[ERROR DRT-0218] Guide is not
connected to design`` for every rerouted net; with the kept nets not
made special it ended with 0 violations, but it then need not treat
their wires as fixed, so that mode was not taken. With the access points
of the earlier routing taken out of the database before the router
starts (2,157 on the block), the held round ended with 0 violations in
89 s and the stage completed: every one of the 442 signal nets of two or
more pins has a wire, no signal net is left special, and timing after
extraction was within 1.6 ps of the estimates (hold at SS +9.7 ps against
+10.1). The stage's default mode stays ``changed`` until the held mode
has routed the level.

On the level, the held mode ran at 024fb15 on run clean_b's routed
database as flow variant rh (run route_eco_held_cb, three threads, from
02:07 UTC), beside the detailed routing of another run. The repairs gave
the same lines as above; 66,245 kept nets were held with 1,203,283 shapes,
and 27,074 access points were taken out. Pin access took most of the
first 40 minutes on three threads; the router then stood at 10% of its
first pass with no violation, at 18.0 GB, when the kernel's out-of-memory
killer ended it (peak 20.4 GB; the route beside it held 28 to 30 GB).
Whether the held mode routes the level clean is not known yet.

The held mode was then run at 024fb15 on run clean_c's routed database
(0 router violations; runs/clean_c.rst) as flow variant ce (run
route_eco_clean_c, eight threads at the lowest scheduling priority, from
04:26 UTC, beside clean_c's final report and sign-off). Its lines:

.. code-block:: text

   route_eco: extraction took 170 s
   route_eco: routed, slow corner: setup -163.7 ps, hold -11.9 ps
   route_eco: routed, fast corner: setup 166.1 ps, hold -16.2 ps
   route_eco: routed: 34 slew and 0 capacitance violations
   route_eco: after the repairs, on estimates for the changed nets, slow corner: setup 10.7 ps, hold 16.2 ps
   route_eco: after the repairs, on estimates for the changed nets, fast corner: setup 196.7 ps, hold 10.0 ps
   route_eco: after the repairs, on estimates for the changed nets: 0 slew and 0 capacitance violations
   route_eco: 967 cells added, resized or moved
   route_eco: 8445 nets to reroute: 1918 changed, 5835 beside changed cells, 692 crossing them
   route_eco: the incremental global routing moved the guides of 41 kept nets and left 113 more without wires; 8599 nets are routed
   route_eco: 62926 kept nets held as special wires, 1135627 shapes
   route_eco: 27026 access points of the earlier routing taken out

The repairs took the final report's -163.7 ps at SS to +10.7 ps on
estimates and removed the 34 slew misses, which are the scan-enable pins
that the sign-off names. The router then reported 4,690 violations at 30% of
its first pass and 8,724 at 60%, and the kernel's out-of-memory killer
ended it 35 min 41 s in, at 30.5 GB, while the sign-off ran beside it. The
held mode needs about as much memory on the level as a whole detailed
routing, so it has to run alone; its routed slack and violations are not
known.

The held mode alone
-------------------

The same round was run again on clean_c's routed database as variant ce,
alone on the machine (run route_eco_ce2, 14 threads, from 07:06 UTC, at
024fb15's route_eco.tcl). The repairs gave the lines above. Pin access
over the whole block took 6 min; the router's passes then left:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 7
     - 12
     - 17
     - 22
     - 27
     - 32
     - 33
     - 36
     - 39
     - 41
   * - violations
     - 19,532
     - 4,741
     - 3,651
     - 378
     - 110
     - 86
     - 42
     - 42
     - 35
     - 53
     - 32
     - 27
     - 51

at up to 34.3 GB. The first pass took 16 min and later passes 2 to 15
min; 159,663 um of wire was routed for the changed nets (clean_c's whole
routing: 848,940 um). From pass 18 on the count stayed between 27 and 54
and did not fall further; the passes that the router labels "stubborn
tiles" ran one worker for most of their time. The whole routing of
clean_c, from its global routes, went from 33,197 violations to 398 in
four passes and to 0 in 18 (runs/clean_c.rst). The held round was left
running to see where it ends, and was stopped 4 h 26 min in, during pass
42, to give its memory to a sign-off run; its markers are not known,
since the router writes them only at its end. The router can move only the routed nets of the round, so a
violation against a held wire that no routed net can get round stays;
which nets and shapes the remaining violations involve was not read.

Clock leaves on the routed parasitics
-------------------------------------

run clean_c's sign-off failed its port register check on two registers
(``u_ingress.ready_q`` and ``u_ingress.port_valid_q``, +54.1 ps from the
clk_core mean at SS against 50 ps), and check_targets found 217 port
registers more than 30 ps after the domain mean. Read on clean_c's routed
database (6_final.odb with 6_final.spef, both clocks on their ports, scan
enable held at 0, slow libraries), all 217 are late, from +34.0 to
+54.7 ps, on about 24 leaf nets. All but one of those leaves sit behind one leaf delay
cell (``clkleaf_pad_*``, a BUFx4 of 24 to 33 ps) that the tree stage put
ahead of them because they were early on placement parasitics, and the
last, clknet_leaf_5_core_clk_regs with the two ingress registers, sits at
the far end of a 46 ps repeater on a branch that runs 76 um west from its
level-5 buffer. Over the whole domain, 708 of 10,945 registers were more
than 30 ps after the mean and 126 more than 30 ps before it.

The routed clock wires also differ from what the tree was built on. The
clock trunks ran about 14,800 um: 33% on M4, 33% on M5, 19% on M3, 13% on
M2; the leaf nets ran 15,397 um, 53% on M3 and 43% on M2. Weighted by length
with the platform's layer values, the trunks come to 0.0262 kohm and
0.176 fF a micron, while the platform's clock wire values, which the
tree stage's estimates use, are 0.0514 and 0.145.

flow/route_eco.tcl (commits 6a5da11, d8b8383) therefore starts with a clock step on the
routed parasitics, before the repairs:

* each leaf delay cell comes out, nearest the leaves first, when the
  latest register below it, less half the cell's delay, still comes after
  the domain mean; its loads move to its input net;
* a port register still more than 30 ps from the mean moves to the
  nearest leaf net of its own tree within 25 um whose registers are all
  within 20 ps of the mean and which drives fewer than 20 pins;
* the clock wire values are set to the routed trunks' mean first, so that
  the nets that change are estimated like routed trunks.

A model of the first rule on the routed arrivals (each removed cell's
delay taken off every register below it) gave 55 cells out, the domain
mean from 333.9 to 332.1 ps, 216 registers more than 30 ps after it
instead of 708, 85 before it instead of 126, and of the 217 port
registers only the two ingress ones still outside. In a stand-alone
session on the same database with the platform's clock wire values, the
trunks that lost a cell were estimated about 20 ps later than routed;
with the routed trunk values the estimate after the removals came within
+0.8 ps of the routed arrivals less the removed delays on average (-13.9
to +6.4 ps over 787 registers), and the mean came to 332.1 ps.

In the stage's own timing (the flow's constraints, both corners) every
clock arrival runs about 36 ps later than in that stand-alone session,
which the step does not depend on, since it compares arrivals with their
own mean. Run route_eco_cf (variant cf, clean_c's routed database, the
stage as committed at d8b8383, 14 threads) was stopped before its
detailed routing, when the held round above showed that it would not end
clean soon; up to there it gave:

.. code-block:: text

   route_eco: routed clock trunks, 14780 um: 0.0262 kohm and 0.1759 fF a micron; platform 0.0514 and 0.1445
   route_eco: 57 of 892 leaf delay cells taken out
   route_eco: 2 port registers moved to nearer leaves; 0 left outside 30 ps of the mean:
   route_eco: clk_core mean 368.6 ps at SS on estimates for the changed clock nets; 0 of 1760 port registers outside 30 ps
   route_eco: clk_xbar mean 330.5 ps at SS on estimates for the changed clock nets; 0 of 640 port registers outside 30 ps
   route_eco: after the repairs, on estimates for the changed nets, slow corner: setup 10.2 ps, hold 16.2 ps
   route_eco: after the repairs, on estimates for the changed nets, fast corner: setup 180.9 ps, hold 10.0 ps
   route_eco: after the repairs, on estimates for the changed nets: 0 slew and 0 capacitance violations
   route_eco: 1107 cells added, resized or moved
   route_eco: 9485 nets to reroute: 2210 changed, 6506 beside changed cells, 769 crossing them

Dry runs on the same database (variant cx, ``ROUTE_ECO_DRY_RUN=1``,
which stops after the repairs) found three faults of earlier versions: a
register name with brackets did not match between the database and the
timer, so only 28 cells were looked at; each cell's delay was read after
the scan-enable case analysis had been lifted and before the timing was
updated, so it came to 0 ps and 495 cells came out; and with a 15 ps
window for the leaf that a port register may move to, no leaf was found
for the two ingress registers in the stage's timing, so the window is now
20 ps. The 495-cell dry run still repaired to +10.2 ps of setup at SS and
+10.0 ps of hold at FF on estimates.

The same model, with one more rule that was not written into the stage, a
BUFx4 of about 22 ps put ahead of each leaf whose latest register plus
half that still comes before the mean, adds 128 cells and puts the
registers at 318.6 to 395.0 ps (1st to 99th percentile 321.2 to 384.5),
with 0 registers more than 30 ps before the mean and 215 more than 30 ps
after it. Those are on the west leaves behind the 46 ps repeater, which
have no delay cell to take out, and the macros' clocks (265.3 to
409.1 ps) lie outside that range, so even then the domain's skew would
not come under 80 ps.

A second held round for the nets that the router's markers name was
tried on the small block, with every 40th net named to force it: the
router stopped on ``[ERROR DRT-0218] Guide is not connected to design``
for three to six of those nets, with their guides from before the first
round, and with the nets of their cells added. It was not kept; the stage
ends with an error when its round leaves violations.

The full reroute in make
------------------------

flow/config.mk now sets ``PRE_FILLCELL_TCL`` to the stage with
``ROUTE_ECO_REROUTE = full``: every signal net loses its wires after the
incremental global routing, kept nets keep their guides (those whose guides
that routing moved get their old ones back), and the router routes the
whole block. The small block had ended clean that way (above).

Run route_eco_cg
~~~~~~~~~~~~~~~~

The stage ran so on clean_c's routed database as variant cg, alone on the
machine on 12 threads, from 13:40 to 16:03 UTC, at the script of commit
7b446a8 with the router's markers written every fifth pass. Its lines:

.. code-block:: text

   route_eco: routed, slow corner: setup -163.7 ps, hold -11.9 ps
   route_eco: routed, fast corner: setup 166.1 ps, hold -16.2 ps
   route_eco: routed: 34 slew and 0 capacitance violations
   route_eco: 57 of 892 leaf delay cells taken out
   route_eco: 2 port registers moved to nearer leaves; 0 left outside 30 ps of the mean:
   route_eco: after the repairs, on estimates for the changed nets, slow corner: setup 10.2 ps, hold 16.2 ps
   route_eco: after the repairs, on estimates for the changed nets, fast corner: setup 180.9 ps, hold 10.0 ps
   route_eco: after the repairs, on estimates for the changed nets: 0 slew and 0 capacitance violations
   route_eco: 1107 cells added, resized or moved
   route_eco: 9485 nets to reroute: 2210 changed, 6506 beside changed cells, 769 crossing them
   route_eco: the incremental global routing moved the guides of 135 kept nets and left 113 more without wires; 9733 nets are routed
   route_eco: reroute full
   route_eco: detailed routing took 7771 s
   route_eco: router violations 0
   route_eco: after the ECO, slow corner: setup -86.3 ps, hold 14.1 ps
   route_eco: after the ECO, fast corner: setup 186.2 ps, hold -11.5 ps
   route_eco: after the ECO: 86 slew and 0 capacitance violations

The repairs added 23 buffers for slew, resized 50 cells and swapped pins
on 3 for setup, and inserted 731 hold cells. The router's passes left
32,465, 6,186, 5,195, 305, 97, 61, 36, 33, 33, 3, 2, 2 and 0 violations
(clean_c's own routing: 33,197, 6,852, 5,717, 398, 132 ... 0 after 18),
in 2 h 10 min; the stage took 2 h 22 min at up to 35.5 GB.

The final stages and ``signoff run -D variant=cg -j 12`` followed. The
sign-off was stopped 46 minutes in, once the items below had shown that
the database was broken; it wrote no record and gave no verdict:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 101.637 um, ...
   OPEN  electrical   4 of 19 items passed
           fail slew/func/SS: 86 pins over; worst input1376/A 0.5372 ns (at most 0.32), hold20762/Y 0.5339 ns
           fail capacitance/func/SS: 1 pins over; worst hold20762/Y 23.06 fF (at most 23.04)
   OPEN  slack        58 of 63 items passed
           fail setup/func/SS: -0.091795 ns (at least 0), rsp_in_data[427] to u_response.port_data_q[427]$_DFF_P_/D; 55 of 26895 endpoints miss, by 1.671 ns in all
           fail hold/func/FF: -0.01153 ns (at least 0), u_mirror.hold_q[157]$_DFF_P_/QN to u_mirror.hold_q[213]$_DFF_P_/SI; 8 of 26856 endpoints miss
   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 16690 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 1657 ..., rule/M2.S.6: 303 ..., rule/V1.S.3: 11, rule/M4.S.2: 2
   FAIL  routing      4 of 19 items passed
           fail rules/Min_Area/M2: 20277 ..., rules/Corner_Spacing/M3: 5352, M4: 2208, M2: 828, M5: 257 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Passed up to then: lock, placement, size, structure, grid, design,
bench, coverage, crossings, equivalence, parasitics, corners, macros,
power, gate simulation, IR drop, rtl and mutants.

Two causes were read from these.

1. The stage extracted the routed database after its detailed routing, to
   report its routed timing, and the fill cell stage then wrote that
   database. Extraction drops the router's patch wires, so the database
   lost every minimum-area patch; the routing and DRC failures are of
   that kind. The stage no longer extracts after routing; the final report
   extracts in a session of its own. Whether the 14 wires missing from
   the GDS, which the GDS merge reported as 15 paths "joined because of
   short-edged begin or end segments" on M2 (none in clean_c's merge),
   have the same cause is not known.
2. The 86 slew misses are 45 hold cell outputs and the 41 input buffers
   that they drive. The 43 hold cells behind them are new and all
   HB1xp67: each sits between a response port on the south edge (y = 0)
   and its input buffer in the response band (y = 103 to 110 um), at
   x = 127.6 to 129.1 um and y = 50.8 to 55.1 um, where the macro field
   has free sites, up to 30 um west of the straight path. The worst drives
   23.1 fF over 77 um with a 534 ps slew and takes 277 ps. Placement
   estimates give that net 13.3 fF in the same place (slew 321 ps, slack
   +12.2 ps), so no estimate in the stage could see it; with the cell
   moved onto its load the estimate gives the net 0.02 fF and the path
   +150.2 ps at SS. The stage's report after the repairs also came before
   legalization, and the timer keeps its delays after a net's estimate
   changes until ``sta::delays_invalid``. The setup misses are the same
   response port inputs, and ``u_egress.out_data_q[145]`` (-71.6 ps) and
   ``[189]`` (-63.3 ps), on nets that the stage did not change: the whole
   reroute gave them other wires than clean_c's routing had. The
   ``[145]`` path starts at ``u_response.copy_valid_q``, clocked at
   364.1 ps at SS, and ends at a register clocked at 303.1 ps, so 61 ps
   of its miss is clock skew; on the way, four buffers of the placement's
   repair fan the valid bit out to 119 loads, and a NAND2x1 drives
   13.9 fF with a 240 ps slew (160 ps).

Changes from those, in flow/route_eco.tcl: no extraction after the
routing; the nets of every changed cell are estimated again after
legalization, the delays invalidated, and the timing reported there (the
dry run now stops after that report); and, with
``ROUTE_ECO_HOLD_AT_LOAD = 1``, which flow/config.mk sets, each new hold
cell more than 10 um from its one load is moved onto that load before
legalization, and the repairs run again on the new estimates until no new
hold cell is far from its load (at most four rounds).

Run route_eco_cj
~~~~~~~~~~~~~~~~

The changed stage started on clean_c's routed database as variant cj at
17:03 UTC, alone on 14 threads. Its lines up to the routing:

.. code-block:: text

   route_eco: after the repairs, on estimates for the changed nets, slow corner: setup 10.2 ps, hold 16.2 ps
   route_eco: after the repairs, on estimates for the changed nets, fast corner: setup 180.9 ps, hold 10.0 ps
   route_eco: round 1, 338 moves of new hold cells onto their loads
   route_eco: round 1, after the hold cells moved, on estimates, fast corner: setup 180.9 ps, hold -15.4 ps
   route_eco: round 1, after the repairs, on estimates, slow corner: setup 10.2 ps, hold 16.2 ps
   route_eco: round 1, after the repairs, on estimates, fast corner: setup 180.9 ps, hold 10.0 ps
   route_eco: round 2, 6 moves of new hold cells onto their loads
   route_eco: round 3, 0 moves of new hold cells onto their loads
   route_eco: after legalization, on estimates for the changed nets, slow corner: setup -0.9 ps, hold 16.2 ps
   route_eco: after legalization, on estimates for the changed nets, fast corner: setup 180.9 ps, hold 10.0 ps
   route_eco: after legalization, on estimates for the changed nets: 0 slew and 0 capacitance violations
   route_eco: 1152 cells added, resized or moved
   route_eco: 10324 nets to reroute: 2255 changed, 7255 beside changed cells, 814 crossing them

Moving the hold cells cost 25.4 ps of hold at FF on estimates, which the
second hold repair (45 more cells) took back; legalization cost 11.1 ps
of setup at SS on estimates.

The router's passes left 31,766, 5,965, 4,928, 232, 40, 21 and 21
violations, then 4 and, from about the 25th pass, 3; at 19:21 UTC it had
begun its 49th pass with 3. The markers that it wrote every fifth pass
name the descriptor SRAM in each: at passes 10 to 30 spacing on M2
between ``u_lookup.u_desc_ram.u_ram`` and the nets ``net10154``,
``net10157`` and ``u_mirror.rdata_lo[190]``, and at passes 35 and 40
three of them:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_lookup.u_desc_ram.u_ram net:net10157
           bbox = (51.2870, 70.6140) - (51.3020, 70.6320) on Layer M2
   violation type: Metal Spacing
           srcs: inst:u_lookup.u_desc_ram.u_ram net:u_mirror.rdata_lo\[190\]
           bbox = (51.2870, 52.2900) - (51.3020, 52.3080) on Layer M2
   violation type: Metal Spacing
           srcs: inst:u_lookup.u_desc_ram.u_ram net:u_mirror.rdata_lo\[190\]
           bbox = (51.2870, 61.3980) - (51.3020, 61.4160) on Layer M2

All three lie 15 nm wide on the macro's east edge at x = 51.29 um, where
a wire on M2 runs too close to the macro's shapes, and the router does
not move a macro. Run cg's whole reroute of almost the same nets had
none. The run was still routing when the session's landing time came; if
it does not end at 0 the stage stops with its error and writes no
database. A blockage on M2 along the macros' edges, or those nets' guides
kept off the edge, are the next things to try; neither was run.

The extraction broke the kept wires
-----------------------------------

Every mode that kept wires failed after the stage's own extraction, so
the extraction was tried alone on the platform's gcd design on ASAP7
(routed by the stock flow, 441 nets, two threads). ``write_def`` before
and after ``extract_parasitics`` in one session differ on almost every
net: the extraction rewrites each wire as joined paths and drops the
router's patch rectangles (``NEW M2 ( 3069 3825 ) RECT ( -23 -9 0 9 )``).

.. list-table::
   :header-rows: 1

   * - trial on the routed gcd block
     - violations after the first pass
     - end
   * - ``detailed_route`` with nothing changed
     - 4
     - 0 in 23 s
   * - the same after ``extract_parasitics`` in that session
     - 5,699
     - (not needed further)
   * - 39 hold cells (``repair_timing -hold -hold_margin 60``), their 78
       nets without wires, every other net with its wires and guides,
       extraction in the same session
     - 2,983
     - ``DRT-0206`` checkConnectivity, ``pin not visited`` on 17 nets
   * - the same, extraction in an openroad process of its own that reads
       5_2_route.odb and writes the SPEF
     - 48
     - 0 in 39 s

So the breaks that the earlier modes met on the small block came from the
extraction, not from the router. flow/route_eco.tcl now runs the
extraction in a process of its own (flow/route_eco_extract.tcl) and reads
its SPEF for each corner. The ``changed`` and ``held`` modes, which worked
round the broken wires, are gone.

Two more trials on the small block, with the separate extraction, showed
what the router does with kept wires. A detailed routing of the unchanged
block left 4 violations after its first pass, against 63 in the stock
flow's own first routing, which fits a router that routes every net again
along the same guides and finds nearly the same wires. With the guides of
the 240 kept nets cleared, so that only the 78 changed nets and those that
the global router dropped had guides, the router left 49, 11 and then 5 to
24 violations and ended its 64 passes with 21 (1,284 s on one thread).
It leaves the wires of nets without guides as they are, and it did not
clear the violations against them.

Run route_eco_ca
~~~~~~~~~~~~~~~~

The stage with the separate extraction and ``ROUTE_ECO_REROUTE = all``
(every net keeps its wires and guides) ran on the routed database of this
session's build in an empty build folder (stages through detailed routing
at 91bb63b, whose flow up to there is that of clean_c; identical figures:
8,327 hold cells at the tree, 1,425 in the ECO on the global routes,
33,197 violations after the first routing pass and 0 at the end, in
50 min 47 s on twelve threads). Its lines up to the routing were those
of run route_eco_cj (extraction 54 s, the same repairs and moves, 1,152
cells and 10,567 nets). The router then assigned tracks to all nets
again (309,541 vertical and 230,250 horizontal wires), left 31,478
violations after its first pass (31,766 in cj's whole reroute) and 2,553
after its second, and stopped at the start of its third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lookup.s2_data_q\[153\]$_DFF_P_/D does not have access point
   Error: fillcell.tcl, 16 DRT-1231

The flop and its net were not among those that the stage changed. The
stage took 27 min and wrote nothing. With kept wires the router still
routes every net again, so ``all`` saves nothing over ``full`` on this
version, and it meets pins without access points. The default is
``full`` again; no mode that routes only the changed nets has ended clean
on the level.

Run eco_full
~~~~~~~~~~~~

The same database then went through the stage with ``ROUTE_ECO_REROUTE =
full`` on twelve threads, the count of the project's clean builds, and on
through the final stages (``make finish``). The lines up to the routing
were again those of run route_eco_cj. The router's passes left 32,381,
6,117, 4,994, 158, 16, 5, 5, then 2 for eleven passes, and 0 at the
twentieth, in 2,620 s; the stage took 50 min 53 s at up to 35.5 GB.

``signoff run signoff/selayar_pme.toml -j 12 --record`` on its final
database (28 min) passed 25 checks, among them LVS, routing, DRC,
equivalence and gate simulation. Electrical and clocks passed every item;
they and the record failed only on their pending rows, which covered
nothing any more. Slack stayed open:

.. code-block:: text

   fail setup/func/SS: -0.06435 ns (at least 0), u_response.copy_valid_q$_SDFF_PN0_/QN to u_egress.out_data_q[235]$_DFF_P_/D; 32 of 26895 endpoints miss, by 0.8219 ns in all
   fail hold/func/FF: -0.016028 ns (at least 0), u_mirror.hold_q[157]$_DFF_P_/QN to u_mirror.hold_q[213]$_DFF_P_/SI; 13 of 26856 endpoints miss, by 0.08889 ns in all
   fail hold/func/TT: -0.002308 ns (at least 0), the same path; 1 endpoint

.. list-table::
   :header-rows: 1

   * - figure
     - clean_c
     - eco_full
   * - setup at SS
     - -172.2 ps, 55 endpoints
     - -64.4 ps, 32 endpoints
   * - hold at FF
     - -12.3 ps, 58 endpoints
     - -16.0 ps, 13 endpoints
   * - slew pins over 320 ps at SS
     - 34
     - 0
   * - port registers over 50 ps (sign-off)
     - 2
     - 0
   * - port registers over 30 ps (check_targets)
     - 217
     - 0 (worst +24.7 ps)
   * - clk_core skew (check_targets)
     - 156.1 ps
     - 153.9 ps

The setup misses are the egress paths that run route_eco_cg also lost to
its whole reroute, on nets that the stage does not change: the worst
starts at ``u_response.copy_valid_q`` and passes four buffers of the
placement's repair and three OA and NAND cells of RVT. The hold misses
are flop-to-flop scan links and memory-write paths whose launch and
capture clocks lie about 75 ps apart at FF (211.2 and 286.1 ps for the
worst, which has no cell between QN and SI); the stage's hold repair had
left them 10 ps of margin on estimates before the reroute gave them other
wires.

Threshold swaps before the final views
--------------------------------------

Every cell flavour of the kit has the same layout apart from its
implants, so a swap between RVT, LVT and SLVT moves no pin and no wire
and needs no routing. flow/final_eco.tcl runs as the final report's
first hook, on the routed and filled database: it extracts 6_1_fill.odb
in a process of its own, moves every cell on the data part of a setup
miss at SS to SLVT (each master's twin is taken only where its size and
pin boxes equal its own), repeats that until no miss is left or no cell
can move, and then moves cells on hold misses at FF one flavour slower,
keeping each such swap only where setup at SS stays met. A trial on run
eco_full's database gave:

.. code-block:: text

   final_eco: routed: setup -64.4 ps at SS, hold -16.0 ps at FF, 0 slew violations
   final_eco: setup round 1, 217 cells to SLVT: setup 2.7 ps at SS, hold -16.0 ps at FF, 0 slew violations
   final_eco: hold round 1, 5 cells one flavour slower: setup 2.7 ps at SS, hold -16.0 ps at FF, 0 slew violations

The hold misses stay: the worst has no cell between the two flops to
slow down, and the others need more delay than a slower flavour gives.
Two faults of the first trials were fixed on the way: the path's pins run
from the endpoint back, so the first version walked into the clock tree,
and a path list from the timer is freed by its next query, which crashed
the tool in ``sta::Path::vertex`` when a hold swap was checked inside the
loop over those paths.

Run eco_vt
~~~~~~~~~~

The final stages ran again on run eco_full's routed database with
flow/final_eco.tcl as the final report's first hook (commit 9bcb1d6,
twelve threads, 9 min), with the same 217 swaps to SLVT and 5 to slower
flavours as in the trial. ``signoff run signoff/selayar_pme.toml -j 12
--record`` on its final database (32 min) ended:

.. code-block:: text

   OPEN  slack        57 of 63 items passed
           fail hold/func/FF: -0.016028 ns (at least 0), u_mirror.hold_q[157]$_DFF_P_/QN to u_mirror.hold_q[213]$_DFF_P_/SI; 11 of 26856 endpoints miss, by 0.06675 ns in all
           fail hold/shift/FF: -0.016028 ns (at least 0), the same path; 17 of 26890 endpoints miss, by 0.0745 ns in all
           fail hold/func/TT: -0.002308 ns (at least 0), the same path; 1 of 26856 endpoints miss
   PASS  clocks       21 of 21 items passed
   SIGNOFF OPEN selayar_pme (not signed off): 27 passed; open: slack

Setup came to +13.8 ps at SS in func and capture (+2.7 ps in the
flow's own timing before the final extraction), and hold at SS to
+14.7 ps. The figure record was written by this run. The project's
scripts on the same database: the scan shift passed all 24 chains, the
four-state run passed, and scripts/check_targets.tcl failed on clk_core
skew (153.9 ps), clk_core insertion (253.4 to 407.3 ps) and clk_xbar
insertion (268.7 to 305.2 ps), with port registers (worst +24.7 ps), SLVT
share (8.7%) and chains passing.

Delay cells for hold on the routed database
-------------------------------------------

Run eco_vt's hold misses need more delay than a slower flavour gives,
so flow/hold_eco.tcl, which flow/final_eco.tcl sources after the
threshold swaps, puts delay cells in on the routed, filled and extracted
database and routes only what they change. Each round lists the
endpoints whose hold slack at FF is under ``HOLD_ECO_MARGIN`` (5 ps),
puts the smallest of HB1xp67 to HB4xp67 (RVT) in front of each such load
pin that brings the endpoint to the margin on the timer's figures, as long
as setup at SS on that pin keeps 100 ps, legalizes with every other cell
locked, takes the wires off the nets whose pins changed, the nets of
non-clock cells within 1 um of a new cell in its row and the nets whose
M1 or M2 wires cross a new cell, gives them guides by an incremental
global routing, and routes. It then fills, extracts in a process of its
own and reads the new parasitics; the setup swaps run once more after it.

The trials ran on run eco_vt's final database (``make flow-run`` with a
driver script that loads 6_final.odb, reads its SPEF for each corner and
sources the file; twelve threads). The router's first three passes skip
every net that still has wires and route only those without (the
incremental rip-up mode that it takes when any net comes with routing).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - trial
     - setting
     - result
   * - hold_eco_a
     - margin 10 ps; every net keeps its guides
     - 127 endpoints, 127 cells, 1,352 nets routed again; the track
       assignment covered all nets (309,913 vertical wires), the first
       pass left 5,809 violations and the second about 2,900; stopped
       during the second pass
   * - hold_eco_b
     - margin 5 ps; the wired nets lose their guides for the routing and
       get them back after it
     - 23 cells, 196 nets; track assignment over 1,962 vertical wires;
       1,986, 287, 230 violations, then 179 from the fifth pass on, all
       spacing between the supply rails and pin vias of the 57 clock nets
       that carry the tree's non-default rule (double spacing), spread
       over the whole block and none beside a new cell; stopped at the
       ninth pass
   * - hold_eco_c
     - as b; the non-default rule taken off every net for the routing and
       put back after it; clock nets kept out of the neighbour rule
     - 23 cells, 193 nets (46 changed, 113 beside new cells, 34 crossing
       them); 1,800, 114, 50, 13, 12, 12, 0 violations in 1,039 s; hold at
       FF from -16.0 to +5.5 ps and setup at SS from +2.7 to +2.5 ps in
       the flow's timing on the new extraction; a second round found no
       endpoint under 5 ps; 20 min in all

The 179 violations of hold_eco_b are the router's reading of wires that
it drew itself under the non-default rule, which it judges again with the
rule's double spacing at the pin vias; the deck's spacing rules do not
change with a routing rule. The same kind of stop was met on the small
test block, where the router ended at 21 violations against kept wires.

The 23 cells of hold_eco_c: 15 on the mirror register's scan links
(HB1xp67 to HB3xp67), 4 on write-data pins of the low line memory, 3 on
scan links elsewhere and 1 on a response port register's D pin.

Run eco_hold
~~~~~~~~~~~~

The final stages ran again on the routed database of run eco_vt's build
folder with flow/hold_eco.tcl in the final report (commit 4802554; ``make
do-finish``, then ``make final`` for the GDS; twelve threads). The first
attempt stopped after the routing, since the final stage's environment
has no FILL_CELLS; the file now fills with the masters that the removed
fill had. The second gave the same lines as trial hold_eco_c: the same
217 and 5 swaps, the same 23 cells and 193 nets, 0 violations after 7
passes (1,199 s), hold at FF +5.5 ps and setup at SS +2.5 ps in the
flow's timing, no further swap to SLVT; the final report took 24 min.
A detailed routing of another build on twelve threads was held stopped
while this routing ran, so that the two did not share the memory.

``signoff run signoff/selayar_pme.toml -j 4 --record`` on its final
database (68 min, beside that detailed routing and the ECO stage after it)
ended:

.. code-block:: text

   OPEN  slack        62 of 63 items passed
           fail hold/shift/FF: -0.00067 ns (at least 0), rsp_in_data[360] to u_response.port_data_q[360]$_DFF_P_/D; 3 of 26890 endpoints miss, by 0.00107 ns in all
   SIGNOFF OPEN selayar_pme (not signed off): 27 passed; open: slack

Hold in func and capture came to +3.9 ps at FF, +15.2 at TT and +25.8
at SS; in shift to +10.9 ps at TT. Setup came to +14.0 ps at SS. The
three misses are response port registers (port_data_q[360], [347] and
[370]) behind their input ports. The shift mode gives every clocked data
input an input delay against clk_scan at its mean register arrival; the
flow's constraints time those inputs against clk_core only, and read the
three at +5.6 to +6.2 ps, so the ECO's 5 ps margin left them out. The
file now adds the shift mode's clk_scan input delays to the clocked data
inputs before its endpoint search (they cannot be taken off again, since
the port already has an input delay with a reference pin, and stay for
the rest of the final report). On eco_hold's database that puts 10
response port registers under 5 ps, the worst at +0.04 ps.

The project's scripts on eco_hold's final database: the scan shift
simulation passed all 24 chains, the four-state run passed (14 of 14); scripts/check_targets.tcl gave clk_core skew 154.0 ps
and insertion 253.5 to 407.5 ps (fail), clk_xbar skew 36.5 ps (pass) and
insertion 268.7 to 305.3 ps (fail), port registers worst +24.7 ps, SLVT
share 8.7% (6,001 of 68,886 cells) and the chains (pass).

Run clean_d
~~~~~~~~~~~

A build in a clean clone on twelve threads: ``make route`` at commit
c5071a5, stopped once during the tree stage so that a trial had the
memory, and resumed; its detailed routing was held stopped for ten
minutes while run eco_hold's routing ran. Its routed database
(5_route.odb, after the ECO on the routed database) is bit for bit that of
the build folder of runs eco_vt and eco_hold (the same MD5), with the same
router figures (33,197 then 0 violations in the first routing, 32,381 then
0 in the ECO's whole reroute). The clone was then brought to ee4e8d2,
whose flow files for those stages are the same, and ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` ran the final stages and the
sign-off. The final report's ECOs, with the shift mode's input delays in
the hold ECO's endpoint search:

.. code-block:: text

   final_eco: routed: setup -64.4 ps at SS, hold -16.0 ps at FF, 0 slew violations
   final_eco: 217 swaps to SLVT for setup, 5 slower swaps for hold
   hold_eco: round 1, 33 endpoints under 5.0 ps at FF
   hold_eco: round 1, 33 cells, 317 nets to route: 66 changed, 206 beside new cells, 45 crossing them
   hold_eco: round 1, detailed routing took 1285 s, 0 violations
   final_eco: hold cells, round 1: setup 2.5 ps at SS, hold 5.2 ps at FF, 0 slew violations
   hold_eco: round 2, 0 endpoints under 5.0 ps at FF

The 33 cells: the 23 of run eco_hold and 10 more on response port
registers (port_data_q[360], [347], [370] among them, at +0.1 to +0.8 ps
in the ECO's timing before the cells, +11.9 to +12.2 ps after them). The
router's passes left 2,432, 170, 76, 19, 17, 17 and 0 violations. The
final report took 23 min.

In that sign-off every slack item passed, and the check failed only on
the pending row for slack, under which nothing failed any more:

.. code-block:: text

   FAIL  slack        63 of 64 items passed
           fail pending/*: nothing fails under the pending row selayar_pme:slack: remove the row

The row was removed (29f1a89), the clone brought to that commit, and
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` run again on the same
final database; the first one was stopped after its mutants check.

The second ``make signoff`` (clone at 29f1a89; the GDS merge ran again,
the final database was up to date; sign-off 33 min on twelve threads)
ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   SIGNOFF PASS selayar_pme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup came to +14.8 ps at SS (func and capture), hold to +4.5 ps at FF
(shift) and +5.5 ps at FF in func and capture. The lock check was N/A
in the clone, which has no copy of the locked limits beside it; it
passed in this checkout (run eco_hold). The figure record was written by
this run. The project's scripts that the target runs after it: the scan
shift passed all 24 chains, scripts/check_targets.tcl failed on clk_core
skew (154.0 ps), clk_core insertion (253.5 to 407.4 ps) and clk_xbar
insertion (268.7 to 305.3 ps) with port registers (worst +24.7 ps), SLVT
share (8.7%, 6,001 of 68,896 cells) and chains passing, and the
four-state run passed (14 of 14); so the target exited with an error.

Run balance_d4: changed-net routing at the ECO's scale
------------------------------------------------------

Run balance_d4 ran the stage at commit a9024c7 on a copy of run clean_d's
routed database as balance_d3 did, with ROUTE_ECO_REROUTE = changed and
ten threads: the 11,130 nets of the changed cells, their row neighbours,
the nets crossing them and the nets whose guides the incremental global
routing moved were routed, and the 60,549 other wired nets were held
without guides (the non-default rule taken off 56 of them). The clock
balance planned 86 edits, and the repairs added 849 hold buffers as in
balance_d3.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - detailed routing
     - run balance_d3 (whole reroute)
     - run balance_d4 (changed nets)
   * - nets routed
     - 11,616 listed, every signal net rerouted
     - 11,130
   * - first pass
     - whole block
     - 42,909 violations, about 8 minutes
   * - second pass
     -
     - 2,522 violations, 8 minutes
   * - end
     - 0 violations after 2,168 s
     - stopped in the third pass with DRT-1231 (pin
       ``u_ingress.skid_data_q[474]$_DFF_P_/D`` without an access point,
       on a net that the stage had not changed), 29 minutes into the stage

The router's first passes cover the whole block whatever the number of
nets to route, so at 11,000 changed nets they take as long as those of a
whole reroute, and the held wires then block the pin access of unchanged
neighbours. The hold ECO of the final report, with 33 cells and 317 nets,
is far below that scale. The stage therefore keeps the whole reroute
(ROUTE_ECO_REROUTE = full), and its loss of setup on nets that it did not
change stays with the final report's threshold swaps. The retry that
destroys the stopped pin's nets and routes again was not tried, since
each retry would cost another pass over the whole block.
