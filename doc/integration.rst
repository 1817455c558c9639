Selayar-PME integration notes
=============================

Selayar-PME is placed once in each quadrant of the switch, four times in
all, between the quadrant's ingress and its crossbar port. The ``engine_id``
strap gives each instance its quadrant number. The block is a rectangle of
165.73 um east-west by 207.17 um north-south, with the request and bus pins on the west and east edges, the
response pins on the south edge, and clocks, resets, test and strap pins on
the north edge. The ports, packets and registers are given in the
Selayar-PME interface document, and the sizes and budgets in the Selayar-PME
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - pin
     - rate
     - source
     - use
   * - ``clk_core``
     - 1.0 GHz
     - switch core PLL
     - the engine and all CXL.mem ports
   * - ``clk_xbar``
     - 1.25 GHz
     - crossbar PLL, asynchronous to clk_core
     - the bus pass-through and the configuration tap
   * - ``clk_scan``
     - 100 MHz at most
     - chip test controller
     - scan shift only

Each PLL clock passes a clock controller inside the block before its tree.
The insertion delay, measured at SS from the clock pin with the controller
included, is at most 350 ps at the latest register and at least 270 ps at
the earliest, in each domain, to match the quadrant's other blocks. The
quadrant balances its trees to the block's clock pins as it does for those
blocks. The bus output budget of 360 ps assumes the neighbour's clk_xbar
registers are clocked within that same window.

In the sign-off constraints a clock generated inside the block keeps its
source's name as a prefix (for example ``clk_core_gated``). The constraints
are written for three modes, func, shift and capture.

Resets
------

``rst_core_n`` and ``rst_xbar_n`` are asynchronous and active low. Each must
be held low for at least 20 ns with both PLL clocks running, and the two may
be asserted in any order or together. Release is synchronized inside the
block. In test mode the synchronizers are bypassed and the tester drives
reset directly.

While ``rst_core_n`` is in effect, ``req_in_ready`` and ``rsp_in_ready`` are
low and ``req_out_valid`` is low. A request that the block was offering on
egress when the reset came is withdrawn without a transfer, and the crossbar
must accept that. The bus pass-through has no reset and carries each flit
with its two-cycle latency through either reset.

A clk_core reset drops all redirects and all migrations in progress, and
leaves ingress closed. After it, software must:

1. INSTALL each page that it has redirected, by a COMMITTED status or by
   INSTALL, and has not released,
2. MIGRATE again each page that was migrating and has no COMMITTED status,
   which is safe because the source holds all writes until the flip,
3. set HOST_ENABLE with a WRITE_REG of 1 to ``CONTROL``.

Commands wait in the configuration FIFO until the table sweep, 64 cycles
after release, has ended. Packets that arrive while the reset holds the FIFO
are dropped, and the DROPPED status that comes with the next accepted packet
counts them. The copies start when the response drain, 1,024 cycles after
release, has ended. The COMMITTED status of a page leaves the block ahead of
any host request to its destination, and no host request of a page without
a COMMITTED status has gone to its destination.

A clk_xbar reset loses the commands waiting in the configuration FIFO,
without a status. The table and the registers are unchanged. Software sends
again each command for which it has no status, since such a command was not
run.

Bus pass-through
----------------

The bus passes through two clk_xbar register stages. Stage 1
(``u_bus_pipe.stage1_q[319:0]``) loads ``bus_in_flit``, and stage 2
(``u_bus_pipe.stage2_q[319:0]``) loads stage 1 and drives ``bus_out_flit``.
They stand at one third and two thirds of the core width, each flop at the
height of its bit's pins. A flit that stage 1 takes at clk_xbar edge n
moves into stage 2 at edge n+1, and the register beyond the east edge takes
it at edge n+2. The block thus adds exactly two clk_xbar cycles (1.6 ns).
The stages have no reset and no load enable, and the bus has no ready
signal. The block never holds or drops a flit, and the configuration tap
only reads stage 1.

Crossbar and device assumptions
-------------------------------

The engine's correctness rests on these properties of the switch around it.

* The crossbar and the devices keep the order of requests to one line, from
  the egress pins to the device's memory. The engine waits for no write
  completion.
* Every request to a pooled device's pages passes the engine of that
  device's quadrant. No other path reaches those pages.
* Write completions for the engine's writes (copy writes and mirror writes,
  requester 0xF0 plus ``engine_id``) are not returned to the block.
* Responses to copy reads come back on the response port with the read's tag
  and requester, in any order. Responses to host requests do not use this
  port, and anything else that arrives there is discarded.
* The device round trip, from the egress pins to the response pins, is 250
  clk_core cycles in the workload on which the copy rate is measured.
* The longest round trip of the crossbar and a device is at most 1,000
  clk_core cycles, counting the time a response waits on ``rsp_in_ready``.
  The 1,024-cycle response drain after a clk_core reset depends on it.
* Status packets (opcode 0xF, requester 0xF0 plus ``engine_id``) are
  delivered to the software that configures the engines.
* Hosts use requester ids 0x00 to 0xEF.
* Software keeps at most eight commands without a status for each engine,
  and the configuration FIFO cannot overflow. The bus has no backpressure.
* Software does not migrate to a page that hosts use or that is in any
  engine's table.

Pins
----

The west and east edges carry their pins on M4, and the north and south
edges on M5. The order below is the order along each edge, and the pin table
of the hand-off gives each position.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - order
   * - west, top to bottom
     - ``bus_in_flit[319]`` to ``bus_in_flit[0]``, then ``req_in_valid``, ``req_in_ready``, ``req_in_data[511]`` to ``req_in_data[0]``, ``req_in_header[95]`` to ``req_in_header[0]``
   * - east, top to bottom
     - ``bus_out_flit[319]`` to ``bus_out_flit[0]``, then ``req_out_valid``, ``req_out_ready``, ``req_out_data[511]`` to ``req_out_data[0]``, ``req_out_header[95]`` to ``req_out_header[0]``
   * - south, west to east
     - ``rsp_in_valid``, ``rsp_in_ready``, ``rsp_in_header[0]`` to ``rsp_in_header[47]``, ``rsp_in_data[0]`` to ``rsp_in_data[511]``
   * - north, west to east
     - ``test_scan_in[0]`` to ``test_scan_in[23]``, ``test_mode``, ``test_scan_enable``, ``test_capture_pulses[0]``, ``test_capture_pulses[1]``, ``test_capture_xbar``, ``rst_core_n``, ``clk_core``, ``clk_scan``, ``clk_xbar``, ``rst_xbar_n``, ``engine_id[0]``, ``engine_id[1]``, ``test_scan_out[0]`` to ``test_scan_out[23]``

``bus_in_flit[i]`` and ``bus_out_flit[i]`` sit at the same height, so the
two crossbar ports that the bus joins see the same bit order on both sides
of the block. The bus pins are two M4 tracks (0.096 um) apart, with bit 319
at the top, and occupy the top 30.7 um of each edge. Each request pin on the
west edge has its counterpart on the east edge at the same height.

Port budgets
------------

Each clocked port has the maximum delay outside the block below and a
minimum of 0 ps, counted from the mean clock arrival at the registers of
its clock at each corner (Hand-off views, Constraints). The budgets are
derived in the Selayar-PME specification, Budgets, under Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - ports
     - clock and modes
     - budget (ps)
   * - ``req_in_*``
     - clk_core, func and capture
     - input 400, output 500 (``req_in_ready``)
   * - ``req_out_*``
     - clk_core, func and capture
     - input 400 (``req_out_ready``), output 500
   * - ``rsp_in_*``
     - clk_core, func and capture
     - input 550, output 500 (``rsp_in_ready``)
   * - ``bus_in_flit``, ``bus_out_flit``
     - clk_xbar, func and capture
     - input 440, output 360
   * - the ports above, ``test_scan_in``, ``test_scan_out``
     - clk_scan, shift
     - input 4,000, output 4,000
   * - ``test_scan_in``, ``test_scan_out``
     - none, func and capture
     - bound of 800 (the outputs in capture, constant low in func)
   * - ``rst_core_n``, ``rst_xbar_n``, ``test_capture_pulses``, ``test_capture_xbar``, ``engine_id``
     - none, every mode
     - bound of 800

A bound is a ``set_max_delay`` that ignores clock latency and has no hold
check. ``test_mode`` and ``test_scan_enable`` are held by case analysis in
each mode, and the flow's constraints bound them at 800 ps as well. Every
input is driven by a BUFx2_ASAP7_75t_R and every output carries 5 fF.

Power
-----

The block's supply pins are its VDD and VSS straps on M8, running east to
west across the whole block. The quadrant's M9 straps, running north to
south, connect to them at each crossing. The block's static IR analysis
feeds both nets only at those crossings, with the M9 straps taken as VDD and
VSS pairs every 40 um across the block's width, the first 20 um from the
west edge. The quadrant must place its M9 straps over the block at that
pitch or closer. The block holds its drop to 3% of the supply, which is its
share, and the quadrant's drop down to the M9 straps adds to it.

Measured on the final layout
----------------------------

The figures below are those of run clean_d (``make signoff`` in a clean
clone of commit 29f1a89), the latest run built through the final stages,
read by flow/clock_arrivals.tcl (``make clock-arrivals``) and the
sign-off. The later build of the current RTL and flow, run clean_e,
stopped before its final stages; on its routed database clk_core's
registers read 277.1 to 372.5 ps at SS and 187.3 to 272.3 ps at FF, its
macro clock pins 278.2 to 331.8 ps at SS, and clk_xbar's registers 278.8
to 325.1 ps at SS (run record, Run clean_e).
Its sign-off command passes, but its clock trees miss the insertion and
skew targets, so the quadrant must balance to the arrivals measured here,
not to the window of the specification. Insertion runs from the clock pin
through the controller to every register and macro clock pin but the
controllers' own, timed on the final extraction with no derating and scan
enable low; the earliest sink is taken by its early arrival and the latest
by its late one. Power is measured in func over the throughput window of
the workload run (Selayar-PME specification, Verification), and the
static IR drop with the feed given under Power. The SRAM views are
typical-only (Hand-off views), so figures on macro paths and the macros'
power are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 16 18

   * - figure
     - corner
     - value
     - specification
     - run
   * - clk_core registers, earliest and latest
     - SS
     - 273.6 to 392.4 ps
     - 270 to 350 ps
     - clean_d
   * - clk_core macro clock pins, earliest and latest
     - SS
     - 253.5 to 407.4 ps
     - 270 to 350 ps
     - clean_d
   * - clk_core registers, earliest and latest
     - FF
     - 191.9 to 279.7 ps
     -
     - clean_d
   * - clk_core macro clock pins, earliest and latest
     - FF
     - 169.5 to 296.9 ps
     -
     - clean_d
   * - clk_xbar registers, earliest and latest
     - SS
     - 268.7 to 305.3 ps
     - 270 to 350 ps
     - clean_d
   * - clk_xbar registers, earliest and latest
     - FF
     - 166.8 to 190.2 ps
     -
     - clean_d
   * - power on the workload window, macros included
     - TT
     - 88.1 mW
     -
     - clean_d
   * - static IR drop, worst of VDD and VSS
     - TT
     - 2.76% (VSS, 19.3 mV)
     - at most 3%
     - clean_d

Hand-off views
--------------

``make handoff`` writes the views of one routed database into one folder,
``build/handoff`` unless ``HANDOFF_DIR`` names another. By default the
database is the checkout's own final result, which make builds first.
``HANDOFF_RESULTS`` names the results folder of an earlier run instead, and
then nothing is rebuilt::

   make handoff HANDOFF_RESULTS=$PWD/build/flow/results/asap7/selayar_pme/clean_a

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``selayar_pme.gds``
     - the final layout, with the SRAM macros referenced by the kit's names
   * - ``selayar_pme.lef``
     - the outline, the signal pins on M4 (west and east) and M5 (north and south), VDD and VSS as their M8 straps, and obstructions on M1 to M7 over the whole outline
   * - ``selayar_pme_SS.lib``, ``selayar_pme_FF.lib``
     - an interface timing model of functional mode, one for each corner
   * - ``selayar_pme.v``
     - the netlist after scan insertion and layout, with the eight macros as instances of the kit's fakeram cells
   * - ``selayar_pme_SS.spef``, ``selayar_pme_FF.spef``
     - the extracted parasitics. The kit has one set of extraction rules, so both are the same extraction.
   * - ``selayar_pme_func.sdc``, ``selayar_pme_shift.sdc``, ``selayar_pme_capture.sdc``
     - stand-alone constraints of each mode, as committed in ``handoff/``
   * - ``selayar_pme_pins.csv``
     - every signal pin in order along its edge, as committed in ``handoff/``
   * - ``scan_chains.txt``, ``scan_chain_order.txt``
     - for each chain its length, inversions, lockup latches and domains, and its flops in order
   * - ``manifest.txt``
     - each view with its size and source, the database, and the commit of the scripts

The fakeram views are typical-only, so each timing figure on the macros is
an estimate, derated by 10%.

Timing models
~~~~~~~~~~~~~

The models are written by OpenSTA's ``write_timing_model`` from the func
constraints, without the input driver, in one session for each corner.
Every clocked input has setup and hold arcs, and every clocked output a
clock-to-output arc, against ``clk_core`` or ``clk_xbar``. The static inputs
carry the setup arcs of their ``set_max_delay`` bounds. Both clock pins
carry their insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the minimum being set by the clock
controllers' own registers. ``rsp_in_header[47:24]`` drive nothing inside
the block and have no arcs.

A model holds neither the 5% on-chip variation derates nor the clock
uncertainty, which the top level applies itself. Its clock-to-output arc is
the latest arrival at that corner, so hold at the top, taken from the FF
model, is optimistic by the spread between the earliest and latest
arrival at an output (about 20 ps at FF on the outputs compared).

The kit's clock gate cells pass the rising clock edge only through their
default arc. When case analysis holds the controllers' burst gates open,
OpenSTA disables that arc, and no register behind a controller sees a
rising edge. The hand-off sessions therefore read copies of the sequential
libraries in which the gate's falling arc has no condition, the same
correction that the sign-off command makes. Without it a model has setup
and hold arcs only on the capture burst inputs.

Constraints
~~~~~~~~~~~

The project's constraints count each port delay from the mean clock
arrival at the registers, which a procedure of the sign-off command finds
on the layout. ``scripts/handoff_sdc.tcl`` evaluates the constraints of each
mode on the routed database with SS and FF loaded, and writes
``handoff/selayar_pme_MODE.sdc``. Every command is written with its objects
listed by name, every exception under the comment that gives its reason in
the project's constraints, and every port delay against the register
(``-reference_pin``) whose clock arrival is nearest the mean at both
corners. The head of each file states the mean arrivals. The files need
no procedure of the sign-off command, and they end with
``set_propagated_clock``. ``make handoff`` reads each one back in a fresh
session and fails unless the timer then holds the same constraints as from
the project's own files.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - mode
     - ``test_mode``, ``test_scan_enable``
     - clocks timed
   * - func
     - 0, 0
     - ``clk_core`` 1.000 ns and ``clk_xbar`` 0.800 ns
   * - shift
     - 1, 1
     - ``clk_scan`` 10.0 ns at every register, and the PLL clocks at the controllers' own registers
   * - capture
     - 1, 0
     - ``clk_core`` 1.000 ns and ``clk_xbar`` 0.800 ns

The reference pins lie inside the block, so these files time the block on
its netlist and SPEF, with the correction of the clock gate libraries
described above. At the top level the Liberty models stand for the block.

Pin order
~~~~~~~~~

``scripts/pin_order.tcl`` writes ``handoff/selayar_pme_pins.csv`` from the
database: each signal pin with its edge, its place along the edge (west and
east from the top, north and south from the west), its layer and the
centre of its shape in micrometres. The supply pins are the M8 straps in
the LEF. The script fails unless ``bus_in_flit[i]`` on the west edge and
``bus_out_flit[i]`` on the east edge sit at the same height for all 320
bits. ``tests/cases/pin_order_swap.tcl`` writes a copy of a database with
two bus pins exchanged, on which it fails.

Scan
----

The block has 24 scan chains from ``test_scan_in[i]`` to
``test_scan_out[i]``, each about 540 flops long, the longest at most 5%
longer than the shortest. Each scan flop is an SDFH cell, which has only a
QN output. A chain inverts at each flop, and a chain of odd length delivers
its input inverted. A chain that crosses between the clock domains does so
through a lockup latch. The clock controllers' registers and the reset
synchronizers are not scanned, and the SRAM macros have no test logic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - tester action
   * - enter test mode
     - with both PLL clocks running and ``test_mode`` low for at least four cycles of each, raise ``test_mode`` and ``test_scan_enable``
   * - shift
     - ``test_mode`` 1, ``test_scan_enable`` 1, ``clk_scan`` at up to 100 MHz. The tester takes 4.0 ns of the 10 ns period on the scan inputs and 4.0 ns on the outputs.
   * - enter capture
     - hold ``clk_scan`` low, lower ``test_scan_enable``, and keep it low for at least 20 ns
   * - capture
     - the controller selected by ``test_capture_xbar`` gives ``test_capture_pulses`` plus one pulses of its PLL clock, after a synchronizer and a settle wait of eight PLL cycles. The other domain gets no pulse.
   * - leave capture
     - with ``clk_scan`` still low, raise ``test_scan_enable`` and shift again

The PLL clocks must run whenever a capture is expected. A PLL clock may stop
while ``test_scan_enable`` is high, and runs from at least four of its cycles
before ``test_scan_enable`` falls until its burst has ended. ``test_mode``,
``test_capture_pulses`` and ``test_capture_xbar`` are held steady through a
whole pattern. ``test_capture_pulses`` and ``test_capture_xbar`` change only
while ``test_scan_enable`` is high. The 20 ns of low scan enable covers the
synchronizer, the settle wait and four pulses of the slower clk_core with
room to spare.

The controllers have no reset. While ``test_mode`` is low, each holds its
capture sequencer idle with its gate closed to bursts, and it takes four
cycles of its PLL clock to get there, so ``test_mode`` must be low for at
least 4.0 ns before test mode starts and whenever it is lowered in a
pattern. A capture cut short by lowering ``test_mode`` gives no more than
its programmed pulses, and the next burst needs a new rise and fall of
``test_scan_enable``.

Chains
~~~~~~

After global placement ``flow/scan_stitch.tcl`` cuts each domain's scan
flops into groups of the chain lengths by halving their spread along its
longer side. It orders each group in an even number of north-south columns,
so that a chain starts and ends at its north side, and gives the scan
inputs to the chains in west to east order of their first flops.

The clk_xbar flops fill whole chains if both domains, each divided evenly,
give lengths within 5%, and then no chain has a lockup latch. Otherwise
every chain takes an even share, and the clk_xbar flops left over from
whole chains begin one chain that continues into clk_core. Its latch,
``scan_lockup_i_0`` on chain i, is the only one. It sits between the last
clk_xbar flop and the first clk_core flop, at the place of that clk_xbar
flop and on its clock net. Run clean_a has one such latch. Its chain number
follows the placement, and the scripts do not fix it.

The rows come from the chain record of run clean_b (``scan_chains.txt`` in
the hand-off), which placement writes and later stages keep. The length
counts a chain's scan flops, each of which inverts, and the last column
names the lockup latch and the flop that it follows, or is empty.

.. list-table:: chains
   :header-rows: 1
   :widths: 10 22 22 16 30

   * - chain
     - scan input
     - scan output
     - length (flops)
     - lockup latch
   * - 0
     - ``test_scan_in[0]``
     - ``test_scan_out[0]``
     - 524
     - 
   * - 1
     - ``test_scan_in[1]``
     - ``test_scan_out[1]``
     - 524
     - 
   * - 2
     - ``test_scan_in[2]``
     - ``test_scan_out[2]``
     - 524
     - 
   * - 3
     - ``test_scan_in[3]``
     - ``test_scan_out[3]``
     - 524
     - 
   * - 4
     - ``test_scan_in[4]``
     - ``test_scan_out[4]``
     - 524
     - 
   * - 5
     - ``test_scan_in[5]``
     - ``test_scan_out[5]``
     - 524
     - 
   * - 6
     - ``test_scan_in[6]``
     - ``test_scan_out[6]``
     - 524
     - 
   * - 7
     - ``test_scan_in[7]``
     - ``test_scan_out[7]``
     - 524
     - 
   * - 8
     - ``test_scan_in[8]``
     - ``test_scan_out[8]``
     - 524
     - 
   * - 9
     - ``test_scan_in[9]``
     - ``test_scan_out[9]``
     - 524
     - 
   * - 10
     - ``test_scan_in[10]``
     - ``test_scan_out[10]``
     - 524
     - 
   * - 11
     - ``test_scan_in[11]``
     - ``test_scan_out[11]``
     - 524
     - 
   * - 12
     - ``test_scan_in[12]``
     - ``test_scan_out[12]``
     - 524
     - 
   * - 13
     - ``test_scan_in[13]``
     - ``test_scan_out[13]``
     - 524
     - 
   * - 14
     - ``test_scan_in[14]``
     - ``test_scan_out[14]``
     - 524
     - 
   * - 15
     - ``test_scan_in[15]``
     - ``test_scan_out[15]``
     - 524
     - 
   * - 16
     - ``test_scan_in[16]``
     - ``test_scan_out[16]``
     - 524
     - 
   * - 17
     - ``test_scan_in[17]``
     - ``test_scan_out[17]``
     - 524
     - 
   * - 18
     - ``test_scan_in[18]``
     - ``test_scan_out[18]``
     - 525
     - ``scan_lockup_18_0`` after flop 69, from clk_xbar into clk_core
   * - 19
     - ``test_scan_in[19]``
     - ``test_scan_out[19]``
     - 524
     - 
   * - 20
     - ``test_scan_in[20]``
     - ``test_scan_out[20]``
     - 524
     - 
   * - 21
     - ``test_scan_in[21]``
     - ``test_scan_out[21]``
     - 524
     - 
   * - 22
     - ``test_scan_in[22]``
     - ``test_scan_out[22]``
     - 524
     - 
   * - 23
     - ``test_scan_in[23]``
     - ``test_scan_out[23]``
     - 524
     - 

Not run
-------

These were not run for this hand-off.

* The clock controller testbench with cell delays. Its netlist runs use the
  routed cells without delays (run record Exit criteria 2 and 3, and the
  egress share check).
* The workload with more than eight pages copying at once, since
  ``COPY_CHANNELS`` is 8 (the same record).
* A release run of the current flow to its end. Run clean_e, a build of
  commit a9024c7, stopped in its final report, so these notes keep run
  clean_d's figures (run record, Run clean_e).
