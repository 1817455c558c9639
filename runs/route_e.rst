Route and final stage on the ctsf tree
======================================

The tree database of run ctsf (6,930 HB1xp67 hold cells, setup +17.0 ps and
hold +7.9 ps on placement parasitics) was routed on the wider pair channel.
Three attempts were needed to get through the global route stage.

Global route
------------

Each attempt ran 30 congestion iterations, in 26 to 28 minutes, and ended
with the same overflow::

   M2   602958   251329   41.68%   1 / 0 /  6
   M4   649621   289670   44.59%   1 / 0 / 10
   M6   563030   126756   22.51%   1 / 0 / 53
   Total                 36.56%   3 / 0 / 69

All of it lies in single gcells over the west line buffer and mirror
macros, where M6 is the only horizontal layer. The flow passes
``-allow_congestion`` and leaves the 69 tracks to the detailed router.

.. list-table::
   :header-rows: 1

   * - run
     - what stopped it
     - fix
   * - grt_c, first
     - the stage's repair_design took 1,255 s and the incremental reroute after it ran over 20 minutes; stopped by hand
     - repair after global routing skipped (SKIP_INCREMENTAL_REPAIR); timing was met after the tree
   * - grt_c, second
     - the incremental reroute around power recovery is called without ``-allow_congestion``: ``[ERROR GRT-0116]``
     - every global_route call of the stage gets the flag (flow/global_route.tcl)
   * - grt_c, third
     - after the antenna repair (no diode cell on ASAP7, 0 violations) ``[ERROR EST-0005] Run global_route before estimating parasitics``
     - the stage's empty incremental reroutes and its antenna repair are skipped; antennas are repaired after detailed routing, with congestion allowed there too
   * - grt_e
     - passed, 5_1_grt.odb written, design area 19,032 um2 (58%)
     -

Detailed route
--------------

Detailed routing ran on 14 threads in 43 minutes (peak 31 GB). The first
pass left 15,596 violations, the second 2,405 and the third 1,895; from
the stubborn-tile passes on, 2 remained to the end::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 831437 um.
   [INFO ANT-0002] Found 0 net violations.
   Design area 19032 um^2 58% utilization.

Both are M4 spacing at the pin ``rdata[0]`` of each mirror macro, which
stands on the edge that abuts the line buffer macro below it
(y = 49.536 um)::

   violation type: Metal Spacing
     srcs: inst:u_copy.u_line_ram_hi.u_ram net:u_mirror.rdata_hi\[0\]
     bbox = (130.4780, 49.5360) - (130.5140, 49.5840) on Layer M4

The pairs are stacked with no gap, so the bottom pin of each mirror macro
has no legal spacing to the line buffer macro's obstruction. The floorplan
needs a gap between the two pairs; this is a floorplan fault, not one for
the router.

Final stage
-----------

Fill, the final report and GDS followed in 8 minutes (6_final.gds written).
The flow's final report, with its own extraction, reads::

   finish__timing__setup__ws   -821.765
   finish__timing__setup__tns  -19022.4
   finish__timing__hold__ws    -133.297
   finish__timing__hold__tns   -38723.9

The worst setup path is a response input. Hold repair after the tree put an
HB1xp67 delay cell at the pin, and after routing that cell drives the
100 um wire up to the response register band::

   rsp_in_data[196] (in)                      58.64   965.68
   hold13900/Y (HB1xp67_ASAP7_75t_R)  73.88 fF 650.93  1616.61
   input1119/A (BUFx2_ASAP7_75t_L)            335.57  1952.18
   -821.77   slack (VIOLATED)

The hold delay for those inputs belongs beside the register, not at the
pin. No ECO has been run.

The project's scripts on the final database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift simulation
     - 24 passed, 0 failed (532 bits through each chain of 523 to 524 flops)
   * - target check, clk_core
     - skew 212.2 ps (limit 80), insertion 250.5 to 462.8 ps, mean 313.6 (window 270 to 350): fail
   * - target check, clk_xbar
     - skew 35.6 ps: pass; insertion 263.1 to 298.7 ps: fail at the early end
   * - target check, port registers
     - worst +26.4 ps from the domain mean over 1,444 registers (limit 30): pass
   * - target check, SLVT share and chains
     - 9.6% of 62,921 cells; 24 chains of 523 to 524 flops: pass

Not run: the whole ``signoff run`` on this database. ``make signoff`` from a
clean checkout was started three times and stopped each time by the global
route fixes above, so its wall time is not yet recorded.
