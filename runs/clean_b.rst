Run clean_b: make signoff from a clean clone
============================================

Command, in a fresh ``git clone`` of the repository under /var/cache on this
machine: ``make signoff NUM_CORES=8``. The clone was made at commit 8314d9c
and fast-forwarded to 45aab10 during detailed routing. The two differ in
scripts/run_ci.sh and signoff/pending only, which the flow does not read,
so the run is a clean build of 45aab10. It started at 11:03 UTC, beside the
CI runs of 8314d9c and a57deab on four threads and the small ECO trials of
runs/route_eco.rst.

Wall time: 23,179 s (6 h 26 min) from 11:03 to 17:29 UTC: the flow to GDS
in 5 h 26 min, of which detailed routing took 3 h 6 min, and ``make
signoff``'s own steps the rest. The target ended with exit 2, since the
sign-off and the target check report misses.

Flow, from the run's logs
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - stage
     - wall time
     - result
   * - synthesis
     - 2 min
     - 52,278 cells, 16,705 um2 (clean_a 52,506)
   * - floorplan and placement
     - 25 min
     - 56% utilization after detailed placement; 24 chains of 524 to 525
       flops, one lockup latch
   * - clock tree
     - 34 min
     - clk_core arrivals 267.4 to 478.6 ps at SS on placement parasitics
       before the balance, 329.5 to 464.4 ps after its three rounds
       (spread 158.3 to 135.0 ps); clk_xbar 269.3 to 347.5 ps after six
       root pad buffers; 11,492 hold buffers (clean_a 9,626), 9,509 of them
       moved beside the one cell that each chain feeds; setup +8.1 ps,
       hold -4.2 ps
   * - global routing
     - 56 min
     - 39 min in the router's 30 congestion iterations, ending with an
       overflow of 3 (clean_a 0) at x = 67 um, y = 50 to 54 um, between
       the mirror read data and the response port nets; 1,008,474 um
       (clean_a 936,297)
   * - ECO on the global routes
     - 9 min
     - see below
   * - detailed routing
     - 3 h 6 min
     - 42,862 violations after the first pass, 11,223 after the second and
       9,634 after the third, each of these 33 to 55 minutes; 270 after
       the sixth and 1 at the end of the 64 passes, a metal spacing on M3
       between ``net23491`` and a pin of ``u_lookup.u_tag_ram.u_ram`` at
       (22.905, 49.543) um (clean_a: 33,898 after the first pass and 0
       after 1 h 17 min in all); peak 30.6 GB
   * - fill and final report
     - 14 min
     - 60% utilization; setup -226.2 ps at SS in the final report, worst
       ``rsp_in_data[434]`` to ``u_response.port_data_q[434]``

The ECO on the global routes, from its log:

.. code-block:: text

   eco: global routes, slow corner: setup -351.4 ps, hold -91.1 ps
   eco: global routes, fast corner: setup 113.8 ps, hold -107.9 ps
   eco: after the slew and capacitance repair, slow corner: setup -35.1 ps, hold -91.1 ps
   eco: after the setup repair, slow corner: setup 11.1 ps, hold -91.1 ps
   eco: 3500 hold cells inserted; 233 endpoints short of setup room
   eco: after the ECO, slow corner: setup -157.5 ps, hold 1.1 ps
   eco: after the ECO, fast corner: setup 190.5 ps, hold -23.0 ps

Setup
-----

The lookup change of commit 6c71199 and the setup repair on the global
routes did what they were for. In clean_a the same ECO ended at -150.2 ps
at SS after -126.5 ps from the slew repair, with the egress data select
from ``u_lookup.s3_copy_write_q`` the worst group. Here setup after the
slew repair was -35.1 ps and after the setup repair +11.1 ps.

Hold at the response port
-------------------------

Hold then cost the setup back. 233 of the endpoints that missed hold at the
global routes were short of setup room for the cells they needed, all of
them ``u_response.port_data_q`` (220) and ``u_response.port_header_q``
(13), the registers behind ``rsp_in_data`` and ``rsp_in_header``. They
missed hold at FF by up to 56.3 ps beyond their 20 ps port margin, for
example::

   eco: u_response.port_data_q[274]$_DFF_P_/D misses hold and its margin by 56.3 ps (fast); setup leaves room for 5 of 6 cells

An input's delays are counted from a reference register whose clock
arrival is nearest the domain's mean at both corners, so a port register
that is clocked later than that reference loses hold by the difference. A
timing report of the run's 5_1_grt.odb on the global routes
(``report_checks`` to ``u_response.port_data_q[274]``, the worst bit above)
shows why:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - clock arrival
     - SS
     - FF
     - SS to FF
   * - reference register ``u_egress.skid_data_q[101]``
     - 368.1 ps
     - 209.3 ps
     - 0.57
   * - port register ``u_response.port_data_q[274]``
     - 392.6 ps
     - 323.8 ps
     - 0.82
   * - of that, the one stage ``clkbuf_4_7_0_core_clk_regs``
     - 100.0 ps
     - 100.6 ps
     - 1.0

The port register comes 24.5 ps after the reference at SS but 114.5 ps
after it at FF, because one stage of its branch takes 100 ps at both
corners. A stage whose delay does not shrink at FF is a wire's RC, so that
buffer drives a long clock wire into the response band. The input's hold
at FF then misses by 36.4 ps even with the tree stage's hold cell in the
path, and the fix by delay cells costs the setup that the lookup change had
won. The next tree must drive that branch with repeaters, so that its
registers track the reference at both corners. The 3,500 ECO cells and the
11,492 of the tree stage come to about 15,000 hold cells, a fifth of the
instances, and the detailed router's slow passes follow from that density
around the mirror pair and the response band.

Sign-off
--------

``make signoff``'s ``signoff run`` used 45aab10's configuration. Its lines,
with the failing items cut to their first words:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    10 of 10 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 682 s
   PASS  parasitics   3 of 3 items passed, 709 s
   OPEN  electrical   10 of 19 items passed, 710 s
           fail slew/func/SS: 6 pins over; worst clkbuf_macro_1/A 0.4107 ns (at most 0.32)
   PASS  corners      14 of 14 items passed, 714 s
   OPEN  slack        58 of 63 items passed, 714 s
           fail setup/func/SS: -0.23736 ns (at least 0), rsp_in_data[434] to u_response.port_data_q[434]$_DFF_P_/D; 126 of 26895 endpoints miss
           fail hold/func/FF: -0.015445 ns (at least 0), u_response.copy_data_q[64]$_DFF_P_/QN to u_copy.u_line_ram_lo.u_ram/wd_in[64]; 54 of 26856 endpoints miss
   PASS  bench        16 of 16 items passed, 939 s
   PASS  macros       15 of 15 items passed, 1124 s
   PASS  power        4 of 4 items passed, 1399 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 1929 s
   FAIL  routing      4 of 5 items passed, 2178 s
           fail rules/Metal_Spacing/M3: 1 ... inst:u_lookup.u_tag_ram.u_ram and net23491 at 22.905 49.543 um
   PASS  drc          3 of 3 items passed, 2308 s
   PASS  rtl          6 of 6 items passed, 2462 s
   PASS  mutants      2 of 2 items passed, 2503 s
   OPEN  clocks       15 of 21 items passed, 3170 s
           fail port_skew/func/SS/clk_core: 0.089973 ns (at most 0.05), u_response.port_data_q[404]$_DFF_P_/CLK at 0.4214, mean 0.3314; 280 of 1760 port registers over
   PASS  constrained  26 of 26 items passed, 3170 s
   PASS  exceptions   3 of 3 items passed, 3170 s
   PASS  sdc          33 of 33 items passed, 3175 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL selayar_pme (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical, record

The lock check found no lock beside the clone under /var/cache; the clone's
signoff/ copy of the limits is the one that ``signoff lock`` compares in
the repository. Its figures: power 87.541 mW, cell area 9,826.6 um2, wire
length 878,950 um, die 34,335 um2, synthesis 52,270 cells, bench 3.829
cycles a line, 32 pages migrated and committed, 253 host reads after a
commit.

The project's scripts, from the same target:

.. code-block:: text

   24 passed, 0 failed                       (scan shift, every chain on 6_final.v)
   FAIL clk_core skew: 204.1 ps over 10945 registers (limit 80), parasitics from 6_final.spef
   FAIL clk_core insertion: 230.3 to 434.4 ps, mean 322.0 (window 270 to 350)
   PASS clk_xbar skew: 34.2 ps over 1645 registers (limit 80), parasitics from 6_final.spef
   FAIL clk_xbar insertion: 264.4 to 298.6 ps, mean 288.6 (window 270 to 350)
   FAIL port registers: 2400 registers, worst +91.0 ps from their domain's mean (limit 30); 518 outside
   PASS SLVT share: 6.8% (4904 of 72319 cells, limit 32%)
   PASS scan chains: 24 chains of 524 to 525 flops
   14 passed, 0 failed                       (four-state run)

The tree balance made the routed clk_core skew worse than clean_a's 113.5
ps. It judged the leaves on placement parasitics, where one 100 ps stage
into the response band was already there, and its median target lay near
the top of the window. It counts as the fourth attempt at the tree that
has missed the skew and the window.

Not read or not run
-------------------

``make signoff`` made no ``signoff run --record`` on this database, so
runs/signoff.csv kept clean_a's figures until the record run below. The hand-off views were written
from this database by ``make handoff`` at 45aab10 with this record not yet
committed, and again from the release commit 41ddb07 in 13.5 minutes on
eight threads (manifest: ``scripts at commit 41ddb07``), which wrote the
committed handoff/ files unchanged. The ECO on the routed
database (runs/route_eco.rst) was not completed on it.

Figure record
-------------

``signoff run signoff/selayar_pme.toml -D variant=cb --record -j 4`` on
this run's results (variant ``cb`` names the same results folder) wrote
runs/signoff.csv with this database's 19 figures, among them cell area
9,826.58 um2, wire length 878,949 um, power 87.541 mW, setup -0.237365 ns,
hold -0.015445 ns and the three bench figures that clean_a's record lacked.
Its verdict was SIGNOFF FAIL with 24 checks passed, routing failing as above,
slack, clocks and electrical open, and record failing only because the
pending row for the record had nothing left to cover; that row is removed
with the new file.
