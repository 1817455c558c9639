Run clean_a: make signoff from a clean clone
=============================================

Command, in a fresh ``git clone`` of the repository under /var/cache on this
machine: ``make signoff NUM_CORES=8``. The clone was made at commit 738c7fa
and fast-forwarded to a293b9f while synthesis ran; the two differ only in
flow/eco.tcl, which the run first reads at detailed routing. So the run is
a clean build of a293b9f.

Wall time: 10,550 s (2 h 56 min) from 05:33:40 to 08:29:30 UTC, of which
the flow took 2 h 28 min to GDS and ``make signoff``'s own steps the rest.
Detailed routing was held for 23 minutes (06:16 to 06:39) while another
run's detailed routing freed 28 GB of memory, so a run alone takes about
2 h 33 min. The target ended with exit 2, since the sign-off and the target
check report misses.

Flow, from the run's logs
-------------------------

- Synthesis 52,506 cells. Placement 55.5% utilization.
- Clock tree, clock wires estimated at the platform's correlated values:
  each SRAM clock pin's buffer joined 1.3 to 26.9 ps from its target;
  clk_core arrivals 298.0 to 472.8 ps and clk_xbar 263.7 to 347.8 ps at SS
  on placement parasitics; 9,626 hold cells, 8,198 of them in 6,034 chains
  moved beside the one cell that each feeds; setup +32.1 ps, hold -1.2 ps.
- Global routing: 0 overflow, 936,297 um, 12 minutes.
- ECO on the global routes: 689 buffers on 296 nets for slew and
  capacitance (setup at SS -293.8 to -126.5 ps), then 285 hold cells with
  no endpoint short of setup room: setup -150.2 ps at SS, hold +7.2 ps at
  SS and -2.3 ps at FF.
- Detailed routing: 33,898 violations after the first iteration, 0 at the
  end; 1 h 40 min with the hold, peak 32.5 GB at eight threads.
- 66,361 placed cells, cell area 9,480.5 um2, 805,038 um of wire.

Sign-off
--------

``make signoff``'s ``signoff run`` used a293b9f's configuration. It failed
two items that commit eb4403e mends without touching the layout: two func
exceptions on the scan outputs matched no path once the scan outputs were
gated, and the target check's chain trace stopped at the gates. The
whole run was repeated on the same database with eb4403e's configuration
(``signoff run signoff/selayar_pme.toml -D variant=clean_a -j 6 --record``,
38 minutes, beside other runs). Its lines, with the pending reasons cut to
``[open]`` and the lines "nothing fails under the pending row" left out
(gatesim, routing, power and ir: their items all passed, and the pending
rows of route_e's run were the only failures):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  crossings    10 of 10 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  bench        16 of 16 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 473 s
   OPEN  electrical   10 of 19 items passed, 500 s
   PASS  parasitics   3 of 3 items passed, 501 s
   PASS  corners      14 of 14 items passed, 502 s
   OPEN  slack        54 of 63 items passed, 502 s
   PASS  macros       15 of 15 items passed, 711 s
   FAIL  power        4 of 5 items passed, 757 s
   FAIL  ir           2 of 3 items passed, 878 s
   FAIL  routing      5 of 6 items passed, 931 s
   FAIL  gatesim      24 of 25 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  rtl          6 of 6 items passed, 1269 s
   PASS  mutants      2 of 2 items passed, 1369 s
   OPEN  clocks       12 of 21 items passed, 2295 s
   PASS  constrained  26 of 26 items passed, 2295 s
   PASS  exceptions   3 of 3 items passed, 2296 s
   PASS  sdc          33 of 33 items passed, 2297 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL selayar_pme (not signed off): 21 passed; failed: gatesim, routing, power, ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

           fail slew/func/SS: 123 pins over; worst place8903/A 0.4253 ns (at most 0.32), _49236_/A 0.4252 ns (at most 0.32)
           fail slew/func/TT: 9 pins over; worst _49175_/A 0.3812 ns (at most 0.32), _51094_/B2 0.3802 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst _49175_/A 0.3696 ns (at most 0.32), _51094_/B2 0.3686 ns (at most 0.32)
           fail slew/shift/SS: 123 pins over; worst place8903/A 0.4253 ns (at most 0.32), _49236_/A 0.4252 ns (at most 0.32)
           fail slew/shift/TT: 9 pins over; worst _49175_/A 0.3812 ns (at most 0.32), _51094_/B2 0.3802 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst _49175_/A 0.3696 ns (at most 0.32), _51094_/B2 0.3686 ns (at most 0.32)
           fail slew/capture/SS: 123 pins over; worst place8903/A 0.4253 ns (at most 0.32), _49236_/A 0.4252 ns (at most 0.32)
           fail slew/capture/TT: 9 pins over; worst _49175_/A 0.3812 ns (at most 0.32), _51094_/B2 0.3802 ns (at most 0.32)
           fail slew/capture/FF: 5 pins over; worst _49175_/A 0.3696 ns (at most 0.32), _51094_/B2 0.3686 ns (at most 0.32)
           fail setup/func/SS: -0.23573 ns (at least 0), u_lookup.s3_copy_write_q$_DFFE_PP_/QN to u_egress.out_data_q[10]$_DFF_P_/D; 516 of 26891 endpoints miss, by 15.2 ns in all
           fail hold/func/TT: -0.000679 ns (at least 0), bus_in_flit[72] to u_bus_pipe.stage1_q[72]$_DFF_P_/D; 2 of 26852 endpoints miss, by 0.000692 ns in all
           fail hold/func/FF: -0.013121 ns (at least 0), bus_in_flit[173] to u_bus_pipe.stage1_q[173]$_DFF_P_/D; 103 of 26852 endpoints miss, by 0.39 ns in all
           fail hold/shift/SS: -0.007472 ns (at least 0), test_scan_in[20] to u_bus_pipe.stage2_q[288]$_DFF_P_/SI; 2 of 26886 endpoints miss, by 0.01169 ns in all
           fail hold/shift/TT: -0.008486 ns (at least 0), test_scan_in[20] to u_bus_pipe.stage2_q[288]$_DFF_P_/SI; 3 of 26886 endpoints miss, by 0.01579 ns in all
           fail hold/shift/FF: -0.008642 ns (at least 0), test_scan_in[8] to u_copy.gen_channel[4].u_channel.target_q[3]$_DFFE_PP_/SI; 43 of 26886 endpoints miss, by 0.1294 ns in all
           fail setup/capture/SS: -0.23573 ns (at least 0), u_lookup.s3_copy_write_q$_DFFE_PP_/QN to u_egress.out_data_q[10]$_DFF_P_/D; 516 of 26891 endpoints miss, by 15.2 ns in all
           fail hold/capture/TT: -0.000679 ns (at least 0), bus_in_flit[72] to u_bus_pipe.stage1_q[72]$_DFF_P_/D; 2 of 26852 endpoints miss, by 0.000692 ns in all
           fail hold/capture/FF: -0.013121 ns (at least 0), bus_in_flit[173] to u_bus_pipe.stage1_q[173]$_DFF_P_/D; 103 of 26852 endpoints miss, by 0.39 ns in all
           fail port_skew/func/SS/clk_core: 0.059083 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.3874, mean 0.3283; 23 of 1760 port registers over
           fail slew/func/TT: 101.33 ps (at most 60), u_response.copy_data_q[175]$_DFF_P_/CLK; 3 of 12602 pins over
           fail port_skew/func/TT/clk_core: 0.054372 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.3086, mean 0.2542; 23 of 1760 port registers over
           fail port_skew/func/FF/clk_core: 0.05273 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.2684, mean 0.2156; 23 of 1760 port registers over
           fail slew/shift/TT: 101.33 ps (at most 60), u_response.copy_data_q[175]$_DFF_P_/CLK; 3 of 12602 pins over
           fail port_skew/capture/SS/clk_core: 0.059083 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.3874, mean 0.3283; 23 of 1760 port registers over
           fail slew/capture/TT: 101.33 ps (at most 60), u_response.copy_data_q[175]$_DFF_P_/CLK; 3 of 12602 pins over
           fail port_skew/capture/TT/clk_core: 0.054372 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.3086, mean 0.2542; 23 of 1760 port registers over
           fail port_skew/capture/FF/clk_core: 0.05273 ns (at most 0.05), u_response.port_header_q[20]$_DFF_P_/CLK at 0.2684, mean 0.2156; 23 of 1760 port registers over

Figures from the report (report.json): power 86.3 mW on the workload's
window (macros 50.0, clock 14.5, leakage 1.2); static IR drop 2.75%
(19.2 mV, limit 3%); DRC 0 (47,589 markers of rules that stock blocks
break too, not judged); router violations 0; setup at SS -235.7 ps,
at TT +71.6 ps, at FF +161.5 ps; hold at SS +4.4 ps, TT -0.7 ps, FF
-13.1 ps (func), shift -8.6 ps at FF; port skew 60.1 ps; clock pin slew
101.3 ps.

Project scripts on the same database (commit 23adbff):

- scripts/scan_shift_sim.py: 24 of 24 chains shift 532 bits through 523 to
  524 flops on the final netlist.
- scripts/check_targets.tcl: clk_core skew 113.5 ps (limit 80), insertion
  266.0 to 379.5 ps (window 270 to 350); clk_xbar skew 45.2 ps, insertion
  258.7 to 303.8 ps; port registers up to +60.4 ps (limit 30, 23 of 2,400,
  all u_response.port_header_q); SLVT 9.1%; 24 chains of 523 to 524.
- tests/run_four_state.sh: 14 of 14.

Against route_e: routing violations 2 to 0, setup at SS -837.8 to
-235.7 ps, hold at FF -130.5 to -13.1 ps, slew misses at SS 750 to 123,
clk_core skew 212.2 to 113.5 ps, latest clk_core register 462.8 to 379.5
ps, port skew 143 to 59 ps, clock pin slew 182.5 to 101.3 ps.

Sign-off with the pending list of this run
------------------------------------------

With signoff/pending rewritten for this run (commit 23adbff), the whole
run was repeated on the same database
(``signoff run signoff/selayar_pme.toml -D variant=clean_a -j 12 --record``,
24 minutes); it wrote runs/signoff.csv. Its lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  crossings    10 of 10 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  macros       15 of 15 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 219 s
   OPEN  electrical   10 of 19 items passed, 220 s
   OPEN  slack        54 of 63 items passed, 221 s
   PASS  corners      14 of 14 items passed, 221 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  routing      5 of 5 items passed, 617 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 680 s
   PASS  rtl          6 of 6 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 770 s
   OPEN  clocks       12 of 21 items passed, 1445 s
   PASS  exceptions   3 of 3 items passed, 1445 s
   PASS  constrained  26 of 26 items passed, 1445 s
   PASS  sdc          33 of 33 items passed, 1448 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN selayar_pme (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
