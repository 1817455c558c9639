Run g: the fixes after the whole sign-off run on route_e
========================================================

Run g took route_e's synthesis through the floorplan, placement, the
clock tree, global routing and the ECO, to see the fixes of commit
4d1d880 before a clean build. It ran in ``build/flow`` as a flow variant of its own
(``make do-floorplan do-place do-cts FLOW_VARIANT=...``, then
``do-route``), on six threads beside other runs. The stages read the
project's files as they stood when each stage started: the floorplan,
placement and clock tree those of 4d1d880, the detailed routing stage the
ECO of a293b9f.

Read from the logs in that variant's log folder:

- Floorplan: the mirror pair stands 4.27 um above the line buffer pair.
  The [power] feed points that scripts/power_sources.tcl writes from this
  floorplan are the same as before.
- Scan: 24 chains of 523 to 524 flops, one lockup latch, each scan output
  behind an AND2 with ``test_mode``.
- Clock tree, with clock wires estimated on M5: each SRAM clock pin has its
  own buffer, joined by timed trial 0.1 to 22.1 ps from its target. The
  clk_core registers arrive from 267.4 to 421.8 ps at SS on placement
  parasitics. Hold repair put in 6,878 cells; 2,035 of those at input
  ports were moved beside the cell that they feed. Setup after repair was
  -3,321.8 ps: the flow constraints timed ``test_mode`` through the new
  scan output gates against the scan output delay, a path that no
  sign-off mode has. The flow constraints now cut it (commit 1081151).
  Hold after repair: -2.15 ps.
- Global routing: 0 overflow (route_e: 69), 920,257 um, 16 minutes.
- ECO on the global routes (commit a293b9f): slew and capacitance repair
  on 241 nets with 534 buffers in 27 s, setup at SS -157.7 to -91.8 ps;
  then 6,818 hold cells, hold at FF -110.5 to -82.7 ps with 20 endpoints
  short of setup room, and setup at SS down to -206.4 ps. The clock wires'
  M5 estimate in the tree stage had left the clock arrivals on global
  routes far from those that the hold repair had seen.
- Detailed routing: 51,338 violations after the first iteration and
  23,063 after the second (route_e: 24,104 and 2,910), 28 GB at six
  threads. It was stopped there, since the clean build needed the memory.

The clean build clean_a (commit 1081151 and later) estimates clock wires at the
platform's correlated values, and its ECO needed 285 hold cells instead of
6,818.
