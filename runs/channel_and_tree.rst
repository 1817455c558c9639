Pair channel, response register and clock tree
==============================================

These runs followed the overflow of run grt_8ch and the hold repair that
stopped at its buffer limit in run cts_8ch. Each tree run started from the
same placement of its floorplan; the ``ctsd`` to ``ctsf`` runs were made as
flow variants beside the main build. Arrival ranges are the flow's own
(``post_cts``), with the early and late derates of 5% on each end, so they
read wider than the target check does.

Response register and SLVT clock cells (run a)
----------------------------------------------

The response port register was fixed in a band of 24 rows north of the
mirror pair, each flop above its pin, to take the 512 pin wires out of the
south end of the line buffer channel. The controllers' gates and
multiplexers, the functional clock gates and the tree buffers moved to SLVT.
Placement then met clk_core by 106 ps. The tree still reached 526 ps::

   post_cts: clk_core arrivals 321.3 to 526.5 ps before padding
   [INFO RSZ-0046] Found 13560 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16902 hold buffers.

Global routing of that database was stopped at iteration 15 with 9,916
tracks of overflow, most of it in and beside the 20 um pair channel. Nets
of hold buffers made up most of the congested gcells' nets (42,806 of
them), followed by the mirror and line buffer read data and the response
pins.

Hold and the macro clocks
-------------------------

A timing report of the tree before repair showed where hold failed at FF
with no margin: 2,065 D pins, mostly port input registers (ingress 512,
response 501, bus stage 1 320), and 2,005 scan inputs. At the flow's 20 ps
margin nearly every scan link fails, since an SI pin fed straight from the
previous QN has only the clock-to-output to spare. The flops alone spread
from 351 to 440 ps; the SRAM clock pins, hung on the nearest leaf, made the
extremes.

Three changes followed. The SRAM clock pins are now tried on the nearest
tree nets at every level and kept where the timer puts them 60 ps ahead of
the middle of the register arrivals, so that the fakeram inputs' 50 ps of
hold comes from skew instead of buffers in the channels. The hold margin is
10 ps. The smallest delay cell (HB1xp67) is freed for hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core arrivals (ps)
     - hold endpoints
     - hold cells
     - setup after repair (ps)
   * - a
     - response band, SLVT, 20 ps margin
     - 321.3 to 526.5
     - 13,560
     - 16,902
     -
   * - ctsd
     - early macro clocks, 10 ps margin, HB1 to HB4 freed
     - 319.1 to 524.0
     - 4,860
     - about 2,300
     - -48.8
   * - b
     - as ctsd, on the wider pair channel
     - 276.6 to 448.3
     - 4,253
     - 2,712
     - -49.3 (TNS -2,384)
   * - ctse
     - as b with HB1 only, gates cloned per 150 registers
     - 266.7 to 463.8
     - 4,779
     - 8,239
     - -0.1
   * - ctsf
     - as b with HB1 only
     - 276.6 to 448.3
     - 4,253
     - 6,930
     - +17.0

The larger delay cells broke setup: on ``rsp_in_data[67]`` one HB4xp67 added
260 ps at SS to a port path with 550 ps of input delay. Cloning each
functional gate for every 150 registers, to shorten the deepest gated
subtree, widened the arrivals instead and was dropped. The flow now builds
the ``ctsf`` tree; hold ends at +7.9 ps and setup at +17.0 ps after the
tree.

Pair channel (run b)
--------------------

The lookup channel was narrowed to 16 um, the narrowest with tapped rows,
and the pair channel widened from 20 to 29.2 um. With the tree of run b,
global routing overflowed by 1,413 tracks at iteration 5, 477 at 10, 93 at
15 and 78 at 20, almost all horizontal, over the west line buffer and
mirror macros (x 95 to 105 um), where M6 is the only horizontal layer.
The run was stopped there. Global routing now continues with its last
overflow (``-allow_congestion``) and leaves it to the detailed router.

Not measured here: the target check and the layout checks, which wait for
the routed database.
