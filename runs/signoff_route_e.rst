Whole sign-off run on route_e
=============================

Database: run route_e (commit 2a61746), ``build/flow/results/asap7/selayar_pme/base/6_final.odb``
and ``6_final.gds``. Command, on this machine with the database in place:
``signoff run signoff/selayar_pme.toml -j 8 --record --out build/signoff_full``
(signoff 1.6d, 30 minutes). The run wrote ``runs/signoff.csv``.

The pending list at that time named every layout, timing and deck check,
because none had run on this database. For 16 checks the tool's only
failure is "nothing fails under the pending row ... remove the row": their
items all pass, and the row is the failure. Those lines and the notes are
left out below; the rest are the tool's own lines, cut at 220 characters,
with the pending reason replaced by ``[open]``.

What the run shows, and what the next flow run changes:

- gatesim on the final netlist, power and IR: the bench's check that
  ``test_scan_out`` is low outside test mode fails at the first cycle,
  since the stitched chains drive the scan outputs. The stitch now gates
  each scan output with ``test_mode``.
- routing: the 2 M4 spacing violations where the mirror macros stand on the
  line buffer macros. The floorplan now leaves 4.27 um between the pairs.
- slack: setup -837.8 ps at SS on ``rsp_in_data[196]`` (the HB1xp67 hold
  cell at the pin drives the 100 um wire), hold -130.5 ps at FF into the
  line buffer macro (its clock pin on a trunk net arrived 204 ps late).
  Input hold cells now move beside their register, each SRAM clock pin has
  a buffer of its own, and a hold ECO runs on the global routes.
- clocks: the controllers' registers hang on the clock ports with no tree
  between; port registers ``u_response.port_header_q`` arrive up to 143 ps
  after the mean; 5 clock pins have up to 182.5 ps of slew at TT.
- electrical: slew and capacitance at the HB1xp67 cells that drive the
  response wires.

.. code-block:: text

   signoff 1.6d: selayar_pme (block, asap7); logs in /var/cache/selayar_pme/build/signoff_full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 19 s
   FAIL  placement    4 of 5 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   FAIL  structure    7 of 8 items passed, 41 s
   FAIL  grid         7 of 8 items passed, 50 s
   PASS  design       14 of 14 items passed, 59 s
   FAIL  crossings    10 of 11 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 190 s
   FAIL  equiv        6 of 7 items passed, 195 s
   FAIL  lvs          7 of 8 items passed, 218 s
   FAIL  parasitics   3 of 4 items passed, 271 s
   OPEN  electrical   0 of 19 items passed, 271 s
           fail slew/func/SS: 750 pins over; worst input1119/A 1.978 ns (at most 0.32), hold13900/Y 1.767 ns (at most 0.32) [open]
           fail capacitance/func/SS: 57 pins over; worst hold13900/Y 73.88 fF (at most 23.04), hold14086/Y 63.07 fF (at most 23.04) [open]
           fail slew/func/TT: 355 pins over; worst input1119/A 1.417 ns (at most 0.32), input1156/A 1.265 ns (at most 0.32) [open]
           fail capacitance/func/TT: 57 pins over; worst hold13900/Y 73.91 fF (at most 23.04), hold14086/Y 63.1 fF (at most 23.04) [open]
           fail slew/func/FF: 267 pins over; worst input1119/A 1.15 ns (at most 0.32), _46579_/A 1.085 ns (at most 0.32) [open]
           fail capacitance/func/FF: 57 pins over; worst hold13900/Y 73.95 fF (at most 23.04), hold14086/Y 63.14 fF (at most 23.04) [open]
           fail slew/shift/SS: 750 pins over; worst input1119/A 1.978 ns (at most 0.32), hold13900/Y 1.767 ns (at most 0.32) [open]
           fail capacitance/shift/SS: 57 pins over; worst hold13900/Y 73.88 fF (at most 23.04), hold14086/Y 63.07 fF (at most 23.04) [open]
           fail slew/shift/TT: 355 pins over; worst input1119/A 1.417 ns (at most 0.32), input1156/A 1.265 ns (at most 0.32) [open]
           fail capacitance/shift/TT: 57 pins over; worst hold13900/Y 73.91 fF (at most 23.04), hold14086/Y 63.1 fF (at most 23.04) [open]
           fail slew/shift/FF: 267 pins over; worst input1119/A 1.15 ns (at most 0.32), _46579_/A 1.085 ns (at most 0.32) [open]
           fail capacitance/shift/FF: 57 pins over; worst hold13900/Y 73.95 fF (at most 23.04), hold14086/Y 63.14 fF (at most 23.04) [open]
           and 7 more in report.json
   OPEN  slack        48 of 63 items passed, 272 s
           fail setup/func/SS: -0.83781 ns (at least 0), rsp_in_data[196] to u_response.port_data_q[196]$_DFF_P_/D; 191 of 26891 endpoints miss, by 20.16 ns in all [open]
           fail hold/func/SS: -0.053142 ns (at least 0), u_response.port_data_q[170]$_DFF_P_/QN to u_response.copy_data_q[170]$_DFF_P_/D; 65 of 26852 endpoints miss, by 1.159 ns in all [open]
           fail setup/func/TT: -0.40999 ns (at least 0), rsp_in_data[196] to u_response.port_data_q[196]$_DFF_P_/D; 21 of 26891 endpoints miss, by 2.249 ns in all [open]
           fail hold/func/TT: -0.099233 ns (at least 0), u_response.copy_data_q[188]$_DFF_P_/QN to u_copy.u_line_ram_lo.u_ram/wd_in[188]; 457 of 26852 endpoints miss, by 14 ns in all [open]
           fail setup/func/FF: -0.23689 ns (at least 0), rsp_in_data[196] to u_response.port_data_q[196]$_DFF_P_/D; 7 of 26891 endpoints miss, by 0.6486 ns in all [open]
           fail hold/func/FF: -0.13054 ns (at least 0), u_response.copy_data_q[147]$_DFF_P_/QN to u_copy.u_line_ram_lo.u_ram/wd_in[147]; 782 of 26852 endpoints miss, by 36.3 ns in all [open]
           fail hold/shift/SS: -0.053142 ns (at least 0), u_response.port_data_q[170]$_DFF_P_/QN to u_response.copy_data_q[170]$_DFF_P_/D; 60 of 26886 endpoints miss, by 1.124 ns in all [open]
           fail hold/shift/TT: -0.099233 ns (at least 0), u_response.copy_data_q[188]$_DFF_P_/QN to u_copy.u_line_ram_lo.u_ram/wd_in[188]; 455 of 26886 endpoints miss, by 13.96 ns in all [open]
           fail hold/shift/FF: -0.13054 ns (at least 0), u_response.copy_data_q[147]$_DFF_P_/QN to u_copy.u_line_ram_lo.u_ram/wd_in[147]; 754 of 26886 endpoints miss, by 36.19 ns in all [open]
           fail setup/capture/SS: -0.83781 ns (at least 0), rsp_in_data[196] to u_response.port_data_q[196]$_DFF_P_/D; 191 of 26891 endpoints miss, by 20.16 ns in all [open]
           fail hold/capture/SS: -0.053142 ns (at least 0), u_response.port_data_q[170]$_DFF_P_/QN to u_response.copy_data_q[170]$_DFF_P_/D; 65 of 26852 endpoints miss, by 1.159 ns in all [open]
           fail setup/capture/TT: -0.40999 ns (at least 0), rsp_in_data[196] to u_response.port_data_q[196]$_DFF_P_/D; 21 of 26891 endpoints miss, by 2.249 ns in all [open]
           and 3 more in report.json
   FAIL  corners      14 of 15 items passed, 272 s
   FAIL  macros       15 of 16 items passed, 280 s
   PASS  bench        16 of 16 items passed, 355 s
   OPEN  power        0 of 1 items passed, 462 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/activity/run.log [open]
   OPEN  ir           0 of 1 items passed, 462 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/activity/run.log [open]
   OPEN  gatesim      12 of 24 items passed, 1087 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=workl...
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=direc...
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=resets....
           fail final/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=config....
           fail final/test=passthrough: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=pa...
           fail final/test=backpressure: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=b...
           fail final/test=channels: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=chann...
           fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=scan.seed...
           fail final/test=random,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=...
           fail final/test=random,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=...
           fail final/test=random,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=...
           fail final/test=random,seed=5: fails from seed1, seed2, seed3, ones: BENCH FAIL: 41 errors, after: ERROR cycle 1: test_scan_out is not low; see /var/cache/selayar_pme/build/signoff_full/gatesim/final/run.test=...
   FAIL  drc          3 of 4 items passed, 1098 s
   OPEN  routing      4 of 5 items passed, 1138 s
           fail rules/Metal_Spacing/M4: 2 in /var/cache/selayar_pme/build/signoff_full/routing/violations.txt: inst:u_copy.u_line_ram_hi.u_ram and u_mirror.rdata_hi[0] at 130.496 49.560 um, inst:u_copy.u_line_ram_lo.u_ra...
   FAIL  rtl          6 of 7 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 1298 s
   OPEN  clocks       9 of 21 items passed, 1799 s
           fail tree/func: clk_core, clk_xbar: drives 11 registers with no tree between [open]
           fail port_skew/func/SS/clk_core: 0.14305 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.4868, mean 0.3437; 20 of 1760 port registers over [open]
           fail slew/func/TT: 182.53 ps (at most 60), u_lookup.s2_header_q[82]$_DFF_P_/CLK; 5 of 12602 pins over [open]
           fail port_skew/func/TT/clk_core: 0.13812 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.4026, mean 0.2645; 20 of 1760 port registers over [open]
           fail port_skew/func/FF/clk_core: 0.13742 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.3609, mean 0.2235; 20 of 1760 port registers over [open]
           fail tree/shift: clk_core, clk_xbar: drives 11 registers with no tree between [open]
           fail slew/shift/TT: 182.53 ps (at most 60), u_lookup.s2_header_q[82]$_DFF_P_/CLK; 5 of 12602 pins over [open]
           fail tree/capture: clk_core, clk_xbar: drives 11 registers with no tree between [open]
           fail port_skew/capture/SS/clk_core: 0.14305 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.4868, mean 0.3437; 20 of 1760 port registers over [open]
           fail slew/capture/TT: 182.53 ps (at most 60), u_lookup.s2_header_q[82]$_DFF_P_/CLK; 5 of 12602 pins over [open]
           fail port_skew/capture/TT/clk_core: 0.13812 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.4026, mean 0.2645; 20 of 1760 port registers over [open]
           fail port_skew/capture/FF/clk_core: 0.13742 ns (at most 0.05), u_response.port_header_q[1]$_DFF_P_/CLK at 0.3609, mean 0.2235; 20 of 1760 port registers over [open]
   FAIL  constrained  26 of 27 items passed, 1799 s
   FAIL  exceptions   3 of 4 items passed, 1799 s
   FAIL  sdc          33 of 34 items passed, 1801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   figures: bench_copy_cycles_per_line=3.829 synth_cells=52506 die_area_um2=34335 core_area_um2=32652 cell_area_um2=9172.1 wire_length_um=8.3144e+05 period_ns=1 setup_slack_ns=-0.83781 hold_slack_ns=-0.13054 timed_endpoi...
   SIGNOFF FAIL selayar_pme (not signed off): 7 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid, antenna, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, rout...
