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

The stage is therefore not part of ``make`` yet (flow/config.mk does not
set ``PRE_FILLCELL_TCL``), and its test block's failures above stand.
