Selayar-PME specification
=========================

Selayar-PME is the page migration engine of one quadrant of a CXL
memory-pooling switch. Every CXL.mem request from switch ingress passes a
redirect lookup and leaves on the egress port to the crossbar. While hosts
keep using a 4 KB page, the engine copies it line by line from its source
device to its destination device, tracks the host writes that race the copy,
mirrors writes to lines already copied, and flips the page's redirect once
the destination holds the whole page. The switch carries four engines, and
``engine_id`` tells each one which configuration packets to take.

The block is one flat hardened level, ``selayar_pme``, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). It holds about 50,000 instances and eight SRAM macros.
``COPY_CHANNELS`` is 16 (8 to 24 are accepted). What is seen at the ports,
the packet formats, the registers and the outcome where requests meet are
given in the Selayar-PME interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit
     - module (instance)
     - contents
   * - ingress
     - ``pme_ingress`` (``u_ingress``)
     - port register and one skid entry behind the registered ``req_in_ready``
   * - redirect lookup
     - ``pme_lookup`` (``u_lookup``)
     - tag SRAM, four-way compare, row forwarding, descriptor SRAM, write classification, header rewrite, the only tag writer
   * - copy engine
     - ``pme_copy_engine``, ``pme_copy_channel`` (``u_copy``)
     - ``COPY_CHANNELS`` channels, 64 read slots, line buffer
   * - dirty tracker
     - ``pme_dirty_tracker`` (``u_dirty``)
     - a 64-bit line bitmap per table entry
   * - write mirror
     - ``pme_write_mirror`` (``u_mirror``)
     - 64-entry ordered queue of host writes bound for destinations, and its holding register
   * - commit controller
     - ``pme_commit`` (``u_commit``)
     - clean check, flip, write hold, forced finish
   * - egress
     - ``pme_egress`` (``u_egress``)
     - arbiter and two-entry egress queue
   * - response
     - ``pme_response`` (``u_response``)
     - response port register, slot match, response register
   * - configuration
     - ``pme_config_tap`` (``u_tap``), ``pme_cdc_fifo`` (``u_cfg_fifo``), ``pme_csr`` (``u_csr``), ``pme_status`` (``u_status``)
     - packet decode on clk_xbar, crossing, command execution, registers, status packets
   * - pass-through
     - ``pme_bus_pipe`` (``u_bus_pipe``)
     - two clk_xbar register stages on all 320 bits
   * - clocking
     - ``pme_occ`` (``u_occ_core``, ``u_occ_xbar``), ``pme_reset_sync`` (``u_rst_core``, ``u_rst_xbar``)
     - clock controllers and reset synchronizers

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - macro instance
     - macro
     - words x bits
     - contents
   * - ``u_lookup/u_tag_ram``
     - fakeram7_64x256
     - 64 x 256
     - the four 64-bit tag entries of one set
   * - ``u_lookup/u_desc_ram``
     - fakeram_256x128
     - 256 x 128
     - one descriptor per entry, address {set, way}
   * - ``u_copy/u_line_ram_lo``, ``u_copy/u_line_ram_hi``
     - fakeram7_64x256
     - 64 x 256 each
     - line data of the 64 read slots, bits 255:0 and 511:256
   * - ``u_dirty/u_bitmap_ram0``, ``u_dirty/u_bitmap_ram1``
     - fakeregfile_128x64
     - 128 x 64 each
     - line bitmaps of entries 0 to 127 and 128 to 255
   * - ``u_mirror/u_data_ram_lo``, ``u_mirror/u_data_ram_hi``
     - fakeram7_64x256
     - 64 x 256 each
     - data of the 64 mirror queue entries

The macros sit behind wrappers (``pme_sram_64x256``, ``pme_sram_256x128``,
``pme_rf_128x64``) whose macro instance is ``u_ram``. The single-port macros
do one read or one write a cycle, and each unit arbitrates the port of its
macro. A read result is valid in the cycle after the read. In that cycle the
mirror data is captured into a holding register, and so are the tag row and
the descriptor when their stage waits. The line buffer has no holding
register, and a parked line is read again in each cycle in which egress
refuses its copy write. No stall relies on a macro holding its output.

Request pipeline
----------------

A host request passes five register stages and, without contention, drives
the egress pins five cycles after it was accepted at ingress. Cycle 0 is the
cycle in which ``req_in_valid`` and ``req_in_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - edge
     - stage
     - work done in the cycle that ends at this edge
   * - 1
     - S0
     - The ingress port register captures header and data from the pins.
   * - 2
     - S1
     - The request at the head of the ingress buffer moves into S1, and the tag SRAM reads row ``page[5:0]`` with its address.
   * - 3
     - S2
     - The four ways of the row are compared with the request's key, and a row that the lookup writes in this cycle replaces the SRAM output. S2 captures the hit, the way, the entry state and the channel.
   * - 4
     - S3
     - For a REDIRECTED hit, the descriptor SRAM reads entry {set, way} with the address from S2. S3 captures the READ_PENDING and COPIED bits of the request's line from the channel of a hit.
   * - 5
     - egress queue
     - The arbiter grants the request in S3. The header of a REDIRECTED request is rewritten from the descriptor, a write to a COPYING page takes its class from the line state in S3, and the request enters the head register of the egress queue, which drives the pins.

The tag read, the four-way compare and the bypass of a row being written fit
one clk_core cycle from the tag macro's clock pin to S2. Each macro is read
once per request. When S2 cannot take the request, S1 captures the row into
its holding register in the cycle after the read and compares it from there.
While a request waits in S3, the line state in S3 follows the copy reads and
copy writes of its line that enter the egress queue, so the class is the one
of the cycle in which the write enters the queue. S3 keeps the two classes
(mirror and dirty) in registers of their own, loaded from the next state of
the request's flags, because the egress select of about 600 data bits waits
on them and the decode after the flags missed setup after routing.

The ingress buffer is the port register and one skid entry. Its head is the
skid entry when that holds a request, and the port register otherwise. The
port register loads the pins in every cycle in which ``req_in_ready`` is
high. A stall at the egress queue holds S3, then S2, S1 and the ingress
buffer in turn. ``req_in_ready`` is registered. It is high while HOST_ENABLE
is set and the table sweep after a clk_core reset has ended, except in a
cycle that begins with the skid entry full and the port register either full
or open to the pins in the cycle before.

The tag macro has no write mask, so a way update is a read of the row, a
merge and a write of the whole row. ``pme_lookup`` does this as one locked
operation, and the commit controller and the configuration path send it way
updates instead of writing themselves. An update is accepted in a cycle in
which none is in progress and the table sweep has ended, and the commit
controller's update goes first when both wait. The row is read in the cycle
after acceptance, merged in the next cycle and written in the third. The
update takes the tag port in its read and write cycles, and no request moves
into S1 in those cycles. In the merge cycle a request can move into S1 and
read the old row, and forwarding gives it the written row in the next cycle.
A refused command reads the row and writes nothing. An accepted MIGRATE or
INSTALL writes its descriptor in the cycle of its tag write, and a REDIRECTED
request in S2 waits during that cycle. After a clk_core reset the sweep takes
the tag port for 64 cycles.

A row that the lookup writes is forwarded into S1 and S2 when they hold a
request of the same set. Whether a stage takes the row is decided at the
edge before the write, from the request that the stage will hold in the
write cycle. In that cycle S1 compares the written row in place of the SRAM
output, and S2 compares it again and captures the new result at the write
edge. A request in S1 or S2 never carries a stale state or tag, however long
it stalls. A request that leaves S2 at the write edge keeps the result that
it had, and S3 and the egress queue are not updated. The commit and
migration rules below wait for those requests.

A host write whose S2 result is a hit on a COMMITTING entry stays in S2.
Requests behind it wait in order. S1 takes one more request if it is empty,
and the ingress buffer fills. S3 and the egress queue keep draining. The
hold is decided in each cycle from the S2 result, which the flip replaces at
its write edge, so the write leaves S2 at the end of the cycle after the
flip, with the new state. Reads are never held.

Redirect table
--------------

The table has 64 sets of four ways. The set of a request is ``page[5:0]``,
and its key is ``{device, page}``. A tag entry is 64 bits, and way w of a
row sits in bits 64w+63 to 64w.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - tag entry field
   * - 33:0
     - tag, ``{device, page[35:6]}``
   * - 35:34
     - state: 0 FREE, 1 COPYING, 2 COMMITTING, 3 REDIRECTED
   * - 40:36
     - channel bound to the entry (COPYING and COMMITTING)
   * - 63:41
     - zero

The descriptor of entry {set, way} is written once, when a MIGRATE or an
INSTALL is accepted, and holds the addresses that the header rewrite and the
mirror writes use. The tag entry alone decides whether a request is
redirected.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - descriptor field
   * - 3:0
     - source device
   * - 39:4
     - source page
   * - 43:40
     - destination device
   * - 79:44
     - destination page
   * - 127:80
     - zero

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - from
     - to
     - event
   * - FREE
     - COPYING
     - MIGRATE accepted. The descriptor is written, the entry's bitmap word is cleared and the channel starts.
   * - FREE
     - REDIRECTED
     - INSTALL accepted. The descriptor is written and no line is copied.
   * - COPYING
     - COMMITTING
     - the channel's page is clean, or the channel starts its forced finish
   * - COMMITTING
     - REDIRECTED
     - the recheck finds the page clean and the COMMITTED status packet has entered the egress queue (the flip)
   * - COMMITTING
     - COPYING
     - the recheck finds the page dirty after a normal commit mark
   * - REDIRECTED
     - FREE
     - RELEASE accepted
   * - any
     - FREE
     - the sweep after a clk_core reset

A MIGRATE or an INSTALL reads the row of its page's set, checks it as the
interface document gives, and takes the lowest-numbered FREE way. The engine
does not check destination pages. Software must not migrate to a page that
hosts use or that is itself in a table.

Copying a page
--------------

A channel is bound to one entry from its MIGRATE to its flip, and its clock
gate is closed while it is idle. It keeps, in flops, the entry number, the
source and destination addresses, two bits a line (READ_PENDING and
COPIED) and the number of its page's mirror writes still queued. The dirty
bits stay in the bitmap macros.

Copy reads use 64 read slots shared by all channels. One channel with a
copy read ready is chosen round-robin as the candidate, one cycle ahead of
its grant. A read takes the lowest-numbered free slot in the cycle it enters
the egress queue and carries the slot number as its tag. Copy reads enter
the egress queue at most every other cycle, so that their responses return
spaced and each copy write leaves a free egress cycle for the next read. No
copy read enters during the response drain after a clk_core reset, or in the
cycle in which a migration start clears its bitmap word. A line has at most
one copy read out.

The next candidate is chosen at the edge at which the current one's read
enters the egress queue, from the channels after it in round-robin order.
If no channel has a read ready then, the choice is made at the first edge
at which one has. A channel is passed over at an edge if, in the cycle
before it, S3 holds a host write to its page that will be mirrored. This
holds in the first pass as well as in a re-copy pass, so the channel's
next read goes after that write. A first-pass candidate keeps its turn
when such a write reaches S3 after the choice. A re-copy candidate is
dropped instead (see Re-copy passes), and the next channel is chosen at
the edge at which the write enters the egress queue.

A response passes the response port register, where it is matched against
the read slots, and then the response register, which holds the line, its
slot, and the channel and line number that the slot table gives for the
slot. The copy write goes from the response register straight into the
egress queue if egress grants it in that cycle. Otherwise the line is parked
in the line buffer at its slot. The slot is freed at the edge at which its
copy write enters the egress queue, and a new copy read can take it in the
next cycle. At that same edge the line's READ_PENDING clears and COPIED
sets.

Parked lines are sent one at a time, lowest-numbered slot first. The
read-back looks up the slot's channel and line through the read port of the
slot table, which it shares with the response port register, so it waits
for a cycle with no response in the port register. It then reads the line
buffer in each cycle until its copy write is granted. The copy write in the
response register goes ahead of a parked line, and parking takes the line
buffer port ahead of a read-back. The response register therefore never
waits, and ``rsp_in_ready`` is low only in reset.

The first pass reads lines 0 to 63 in order. Its reads do not write the
dirty bitmap, since no bit of a line can be set before the line's first
read, and only a re-copy read clears a bit. The first pass is held until
the request that was in S3 after the edge at which the MIGRATE's tag row
was written, if there was one, has entered the egress queue. Requests that
were already in the egress queue leave ahead of the first copy read,
because the queue keeps its order. A host write that was already past S2
would otherwise leave after the copy read of its line, unclassified, and be
lost at commit.

Host writes during a copy
-------------------------

A host write to a COPYING page is classified when it enters the egress
queue, in the same arbiter cycle that moves line states, so classification
and copy order agree on egress order. READ_PENDING is tested first.

* A write to a READ_PENDING line goes to the source and sets the line's
  dirty bit, and the line is copied again.
* A write to a line that is COPIED and not READ_PENDING goes to the source
  and is pushed into the write mirror with its destination address. The
  mirror writes leave egress in push order.
* A write to a line not yet read goes to the source only. The copy read,
  which leaves later, returns its data.

The write mirror holds up to 64 writes in its data macros, in push order,
and the write at its head in a holding register, which is its egress source.
An entry leaves the macros when its data is read into the holding register.
The head entry is read in the cycle in which the held write is granted, or
in the first cycle in which the holding register is empty and not being
loaded, but not before the second cycle after its push. The register holds
it from the second cycle after the read, so a mirror write enters the egress
queue at most every other cycle. The tag of a mirror write is 0x100 plus its
macro entry. A channel's count of queued mirror writes rises one cycle after
a push and falls at the edge at which a mirror write of its page enters the
egress queue.

A write that needs a mirror push waits in S3 while the mirror macros are
full, and while they hold entries but the holding register is empty and not
being loaded. A write that sets a dirty bit waits in S3 for one cycle when a
migration start clears its bitmap word in the same cycle. In those cycles
the write does not request egress. Everything behind a waiting write in the
request pipeline waits too.

Re-copy passes
~~~~~~~~~~~~~~

The first pass ends when the channel sees every line COPIED, two cycles
after its last copy write entered the egress queue. From then on, whenever
none of its lines is READ_PENDING, the channel reads its bitmap word. A word
with a bit set starts a re-copy pass at the lowest set line. After each
re-copy read enters the egress queue, the channel reads the word again from
the line above it, and the pass ends when no set bit remains above the last
line re-copied. A re-copy read waits until its line is not READ_PENDING, the
page has no queued mirror write, and no mirror write of the page is in S3 or
was pushed in the cycle before. It sets READ_PENDING and clears the line's
dirty bit as it enters the egress queue. A line cannot have two copy writes
in flight, and a mirror write cannot land after a newer copy. A zero word
with no queued mirror write of the page asks the commit controller for a
commit. A zero word with mirror writes still queued is read again once the
page's count is zero, and it does not count as a pass.

Forced finish
~~~~~~~~~~~~~

A page written faster than it can be copied would stay dirty, and a page
whose mirror writes keep arriving would not commit. A channel starts its
forced finish in two cases.

* A bitmap read at the start of a pass finds a set bit after the channel
  has started ``RECOPY_LIMIT`` passes. The channel asks for the mark and
  starts the pass only when the entry is COMMITTING and every request that
  read the row before the mark has left egress.
* Its timer, which counts cycles from the end of the first pass, reaches
  ``COPY_TIMEOUT`` while the channel is not waiting for a normal commit. The
  channel asks for the mark two cycles later and goes on with any pass in
  progress.

The mark holds the page's host writes as in a commit. The channel re-copies
the lines still set in its bitmap word, with no limit on passes, and waits
for the page's mirror writes to drain. It then asks for its final commit.
Since no new write reaches the page, the page becomes clean and the commit
completes. A forced finish does not return the page to COPYING.

A migration ends at most ``COPY_TIMEOUT`` plus two cycles after its first
pass, plus the forced finish, which is one re-copy of at most 64 lines and
the drain of the page's mirror writes, plus any wait for the commit
controller. Host requests queued behind a held write wait for the whole
forced finish. The two registers should be set to make forced finishes
rare.

Commit
------

The commit controller handles one page at a time and takes the channels
that ask in round-robin order.

1. A channel whose page is clean asks for a commit, and the controller
   sends the lookup a way update that marks the entry COMMITTING. From the
   mark's write edge, a host write to the page in S2 is held there.
2. The requests that read the tag row before the mark are the one in S3
   after the mark's write edge and each request that is in the egress queue
   or enters it in the mark's write cycle. The controller waits until all of
   them have left egress.
3. In the next cycle it reads the page's bitmap word, ahead of any channel's
   read, and three cycles later it checks that the word is zero and that
   the channel has no READ_PENDING line and no queued mirror write. A
   write that was past S2 at the mark may have dirtied a line or pushed a
   mirror write.
4. If the page is dirty, a second way update returns the entry to COPYING,
   and the channel goes back to its bitmap reads. The held write is
   released in the cycle after that update's write and is classified as
   usual.
5. If the page is clean, the COMMITTED status packet is loaded into the
   status unit. When it enters the egress queue, the controller sends the
   way update that writes the entry as REDIRECTED (the flip). The held write
   is released in the cycle after the flip, rewritten to the destination.
   The channel becomes idle at the flip, and ``COMMIT_COUNT`` counts the
   commit.

A forced finish takes steps 1 and 2 when the channel asks for the mark, and
the controller is then free for other channels. The final commit starts at
step 3. If it finds the page dirty, the entry stays COMMITTING and the
channel goes back to its bitmap reads.

The COMMITTED status enters the egress queue before the flip and leaves the
block ahead of any host request to the destination. If a clk_core reset
removes it from the queue, no host request has gone to the destination yet,
and the
source still holds the page. Software can then migrate the page again.

Until the flip, host writes go to the source. All copy writes and mirror
writes of the page have entered the egress queue before the flip, and the
crossbar and the devices keep the order of requests to one line. A read
redirected after the flip therefore finds the whole page at the destination.
The engine waits for no write completion.

Egress arbiter
--------------

The egress queue is its head register, which drives the pins, and one more
entry. The queue has room in a cycle that begins with that entry empty, and
one request can enter it in each such cycle. The sources rank in this order:

1. copy write, from the response register or from the line buffer,
2. copy read,
3. host request from S3, with its classification,
4. mirror write, from the mirror's holding register,
5. status packet, from the status unit.

An eight-cycle frame counter advances in each cycle in which the queue has
room. Frame positions 1 to 4 belong to the copy read, host, mirror and
status sources, and position 0 to the copy write, which ranks first anyway.
The owner takes its position when it was waiting in the cycle before and
was not granted in it. In that position's cycle no other source is granted,
and the cycle is left unused if the owner has stopped waiting. In every
other cycle the highest-ranked waiting source is granted. While the queue
has no room the frame holds its position, and the owner is chosen again at
each edge. A source that waits through nine consecutive cycles with room
is granted at least once, and none starves.

``req_out_ready`` is the one input that is not registered. It drives only
the load enables of the two-entry egress queue, because a registered ready
could not stop the head register in the cycle that the crossbar refuses a
transfer, and a copy write whose slot was already freed would be lost.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - traffic in the sustained workload
     - share of egress
     - source of the figure
   * - host requests
     - 1/3
     - one host request on a third of the cycles
   * - copy reads
     - 1/4
     - one line per four cycles
   * - copy writes
     - 1/4
     - one per copy read
   * - mirror writes, re-copies, status
     - 1/6
     - what is left

A slot is used once in 254 cycles at the 250-cycle device round trip (see
Copy rate), so the 64 slots limit copies to 128 transfers in 254 cycles,
0.50 of egress, and host requests keep about half of egress whatever the
host load. A shorter round trip lets copies take more, and host requests
then keep their frame position, one cycle in eight. The share left for
mirror writes and re-copies is set by the workload's mix of writes to
migrating pages.

Response port
-------------

A response is taken as copy data when its opcode is 0x3, its requester is
0xF0 plus ``engine_id``, its tag is a slot number (tag bits 11:6 zero), that
slot has a copy read out without a response yet, and the response drain has
ended. Any other response is accepted, discarded and counted in
``DISCARD_COUNT``, including a second response for one slot. Responses may
return in any order.

For the first 1,024 cycles after a clk_core reset, all responses are
accepted, discarded and counted, and no copy read is issued. Responses to
reads issued before the reset, which no slot remembers, are drained this
way. The drain is long enough when each response reaches ``rsp_in`` within
1,000 cycles after its read left egress, or is already waiting there when
the reset is released. Bit 1 of ``ENGINE_STATUS`` is set when the drain
ends.

Configuration and status
------------------------

The configuration tap reads the flit after the first bus stage, on clk_xbar.
A flit for this engine is decoded and registered, and in the next cycle the
109-bit command word (arguments 84:0, sequence, command, and the number of
packets dropped before it, saturating at 255) is written into the
eight-entry crossing FIFO. The FIFO uses Gray-coded pointers through
``pme_sync`` and flop storage written on clk_xbar. The bus cannot be
stalled, so a packet that finds the FIFO full is dropped and counted, and
the count rides with the next packet written.

On clk_core, ``pme_csr`` executes one command at a time, in FIFO order, and
takes none before the table sweep that follows a clk_core reset has ended.
It takes the next command once the status of the previous one has been
loaded into the status unit. A MIGRATE is checked for its channel before
the lookup is asked. A command that changes the table sends its way update
to the lookup, and its status is made in the update's write cycle. A
register write takes effect when the command executes. When a command
arrives with a nonzero drop count, a DROPPED status with that count is made
first, and the command's own status follows it directly. The counters wrap
to zero, and the interface document gives when they include an event.

The status unit holds one packet, which is the lowest-ranked egress source,
and loads a new one in a cycle in which it is empty, so a status packet
enters the egress queue at most every other cycle. When a COMMITTED status
and a command's status both wait, the COMMITTED status is loaded first,
except directly after a DROPPED status. The unit numbers its packets in
their tags so that software can see when one is missing.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - rate
     - domain
   * - clk_core
     - 1.0 GHz
     - the whole engine, all CXL.mem ports, the read side of the configuration FIFO
   * - clk_xbar
     - 1.25 GHz
     - the bus pass-through stages, the configuration tap, the write side of the configuration FIFO
   * - clk_scan
     - 100 MHz
     - both domains in scan shift only

Each PLL clock enters through a clock controller, ``pme_occ``
(``u_occ_core`` and ``u_occ_xbar``), placed with the reset synchronizers at
the north centre under the clock pins. A controller holds a 2:1 clock
multiplexer (``pme_clock_mux``) between the PLL clock and clk_scan, and a
burst clock gate on the PLL side. The multiplexer select is ``test_mode``
and ``test_scan_enable``, taken straight from the ports. The burst gate is a
separate ICGx1 (``u_burst_gate``) with its SE pin tied low, and its enable
is ``not test_mode or burst active``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - mode
     - test_mode
     - test_scan_enable
     - domain clocks
   * - func
     - 0
     - 0
     - PLL clocks through the open burst gates, clk_core 1.000 ns and clk_xbar 0.800 ns
   * - shift
     - 1
     - 1
     - clk_scan at 10.0 ns through both multiplexers. The PLL clocks reach only the controllers' registers.
   * - capture
     - 1
     - 0
     - one burst of ``test_capture_pulses`` plus one PLL pulses, on the domain that ``test_capture_xbar`` selects

In capture, the controller carries the fall of ``test_scan_enable`` into its
PLL domain through a ``pme_sync``. Its sequencer stays in ARMED while the
synchronized scan enable is high, and enters SETTLE at the first PLL edge
after it falls. After a settle time of eight PLL cycles, which lets the scan
enable net become quiet everywhere, the sequencer enters BURST and opens the
gate for exactly the programmed number of pulses, one to four, if its domain
is the selected one, and then enters DONE. The gate stays closed in DONE
until ``test_scan_enable`` rises, which returns the sequencer to ARMED. The
tester holds clk_scan low whenever ``test_scan_enable`` changes, and the
burst gate is closed then. The multiplexer thus switches only between two
quiet inputs. The controllers' registers run on the raw PLL clocks and are
not scanned.

The controller has no reset, because a block reset that the tester can
pulse during capture would restart or cut a burst. Instead a second
``pme_sync`` carries ``test_mode`` into the PLL domain, and while the
synchronized copy is low the sequencer is held in DONE with the burst flag
low and both counters at zero. The PLL clocks run in func, so the sequencer
is known before ``test_mode`` rises. It then stays in DONE, and the first
burst follows the first rise and fall of ``test_scan_enable``. The gate
enable falls cleanly at the rise of ``test_mode`` because the burst flag is
already low.

If ``test_mode`` falls during a capture, the burst gate opens at once and
the controller passes its PLL clock as in func. The sequencer reaches DONE
at the fourth PLL edge after the fall, counting the sampling edge, the two
synchronizer flops and the sequencer register. ``test_mode`` must therefore
stay low for at least four PLL cycles, 4.0 ns for both controllers. After
that a rise of ``test_mode`` gives no pulse until ``test_scan_enable`` has
risen and fallen again. After a shorter low time the rest of the
interrupted sequence may still run once ``test_mode`` is high, and never
gives more than the programmed count.

Only one domain pulses in a burst, so no path between clk_core and clk_xbar
is captured at speed. The capture constraints say so beside those paths and
keep the functional ``set_max_delay`` bound with ``set_false_path -hold``,
with no full false path or clock group between the two clocks. Each
crossing, and each static or asynchronous input (resets, test control,
``engine_id``), is bounded by ``set_max_delay`` of at most 0.8 ns.

Functional clock gates are ``pme_clock_gate`` (ICGx1) with SE on
``test_scan_enable`` and are open in shift. Each copy channel has one,
enabled while the channel is bound and while the domain is in reset, to let
a reset reach the flops of an idle channel. The wide stage registers load
through gates instead of enable multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gate instance
     - registers and enable
   * - ``u_copy/gen_channel[i].u_gate``
     - channel i, while bound, starting or in reset
   * - ``u_ingress/u_port_gate``
     - ingress port register, while ``req_in_ready`` is high
   * - ``u_ingress/u_skid_gate``
     - ingress skid entry, when it takes the port register's request
   * - ``u_lookup/u_s1_gate``
     - S1 header and data, when a request moves into S1
   * - ``u_lookup/u_s1_row_gate``
     - S1 holding register, in the cycle after the read or in a forwarded write while S1 stalls
   * - ``u_lookup/u_s2_gate``
     - S2 header and data, when a request moves into S2
   * - ``u_lookup/u_s3_gate``
     - S3 header and data, when a request moves into S3
   * - ``u_lookup/u_merge_gate``
     - merged tag row of a way update, in its merge cycle
   * - ``u_egress/u_out_gate``
     - egress head register, when it can load
   * - ``u_egress/u_skid_gate``
     - second egress entry, when a request enters while the head is refused
   * - ``u_mirror/u_hold_gate``
     - mirror holding register, in the cycle after a macro read

Both trees are built by the tree builder from the controllers at the north
centre with SLVT BUFx12 and BUFx16f buffers, and their wires are estimated
at the platform's clock wire values. The flow disconnects the SRAM clock
pins before the tree is built and connects them to the register tree
afterwards, so that macros and flops are balanced together. After the build
the flow equalizes the leaves without moving any load to another net: a late
leaf behind a long wire gets a repeater half way along it, and an early leaf
gets delay cells ahead of its leaf buffer until it comes within a few
picoseconds of the domain's target, the 90th percentile of its leaf
arrivals at SS.

Resets
------

Each domain has an active-low reset, ``rst_core_n`` and ``rst_xbar_n``. A
reset is asserted asynchronously at its synchronizer (``pme_reset_sync``),
released through the synchronizer's two flops, and spread to the logic
through one pipeline register in each region. Scan flops have no
asynchronous reset, so the logic resets synchronously. In test mode the
synchronizers are bypassed and the tester drives reset directly.

While the logic behind a port is in reset, ``req_in_ready`` and
``rsp_in_ready`` are low and ``req_out_valid`` is low. A request that was
waiting in the egress queue is withdrawn without a transfer.

clk_core reset
~~~~~~~~~~~~~~

A clk_core reset clears the engine, all registers and the status sequence
number, and empties the configuration FIFO on both sides. The SRAMs keep
their contents. After release the lookup writes FREE into all 64 tag rows,
one a cycle, and ``ENGINE_STATUS`` bit 0 is set when it is done. This drops
all entries, redirects included. ``CONTROL`` is zero, and ingress stays
closed after the sweep until software sets HOST_ENABLE. Meanwhile software
installs the redirects again with INSTALL and starts the interrupted
migrations again with MIGRATE. The response drain of 1,024 cycles starts at
release, and a MIGRATE accepted during the drain starts copying when the
drain ends.

clk_xbar reset
~~~~~~~~~~~~~~

A clk_xbar reset clears the configuration tap and its drop count and empties
the configuration FIFO on both sides. The commands in the FIFO are lost
without a status, and a command that has no status was not executed. The
engine, its table and its registers are unchanged. The pass-through stages
have no reset, and ``bus_out_flit`` keeps carrying ``bus_in_flit`` two
clk_xbar cycles later, unchanged, through either reset.

Configuration FIFO in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side is held in reset by the clk_core reset and by the clk_xbar
reset carried into clk_core through a ``pme_sync``. The write side is held
in reset by the read side's reset carried back into clk_xbar through a
``pme_sync``. The read side has thus stopped before the write pointer moves,
and it cannot take the pointer's step back to zero for a new entry. While
the write side is in reset the FIFO reports full to the configuration tap,
and a packet decoded then is dropped and counted. The tap is reset by the
clk_xbar reset only, so during a clk_core reset it goes on decoding, and the
DROPPED status after the reset reports the packets that it lost. Both
resets together behave as each alone.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until the last register that it clears has been
cleared, because the handshakes that carry it are themselves reset. A
crossing through ``pme_sync`` is counted as three edges of the receiving
clock, the sampling edge and the two flops. The longest chain is a clk_xbar
reset alone, which ends when the cleared write pointer has reached the read
side.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step of a clk_xbar reset
     - worst time
   * - carried into clk_core through ``pme_sync``
     - 3.0 ns
   * - FIFO read-side reset register, after which the read side is in reset
     - 1.0 ns
   * - read side's reset carried into clk_xbar through ``pme_sync``
     - 2.4 ns
   * - write-side reset register, then the write pointer cleared
     - 1.6 ns
   * - cleared write pointer carried into clk_core through ``pme_sync``
     - 3.0 ns
   * - total
     - 11.0 ns

The configuration tap is cleared 1.6 ns after a clk_xbar reset is asserted
(its region register and the clearing edge). A clk_core reset alone clears
the engine in 2.0 ns (the region register and the clearing edge, at which an
idle channel's clock gate is already open) and the configuration FIFO in 8.0
ns (its read-side register, then the last three steps above). Each reset
must be held low for at least 20 ns (20 clk_core and 25 clk_xbar cycles)
with both clocks running. That is 1.8 times the longest chain, which leaves
room for a register that layout may add to each region's reset
distribution. The 64-cycle sweep follows the release and is not part of the
minimum length.

Scan
----

The block has 24 scan chains of about 540 flops each, and the longest is at
most 5% longer than the shortest. The RTL declares ``test_scan_in`` and
``test_scan_out`` with the outputs tied low. After the floorplan an odb
script swaps the scanned flops for SDFHx cells, and after global placement
the chains are stitched by location. SDFH has only a QN output, and a chain
inverts at each flop. A value shifted through a chain of odd length leaves
inverted.

Where a chain passes from one domain to the other it goes through a DLLx1
lockup latch clocked by the launching domain. DLLx1 is open while its clock
is low, and a bit launched at a rising edge reaches the next domain half a
cycle later. The clk_xbar flops (about 1,650, an estimate) fill three whole
chains and share a fourth, which crosses once. No chain ends on the first
stage of a synchronizer. The unscanned flops are the controllers' registers,
including their synchronizers, and the reset synchronizers' flops, which
have an asynchronous reset.

The stitch puts an AND2 with ``test_mode`` before each ``test_scan_out``
buffer, so the scan outputs stay low outside test mode in the final
netlist as in the RTL.

Floorplan
---------

The floorplan follows the data flow. The request path and the bus both run
west to east, and they get separate horizontal bands that do not cross. The
band heights are first estimates. They are resized from each unit's cell
area after the first synthesis so that no region exceeds about 60% cell
density after scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - region
     - place
     - contents
   * - bus band
     - north, full width, 31 um
     - both bus stages, the configuration tap and FIFO write side, and at the centre the clock controllers and reset synchronizers
   * - request band
     - below it, 54 um
     - the ingress column against the west edge, the lookup stages and header rewrite, and a 25 um column against the east edge with the arbiter and egress queue
   * - copy band
     - below it, 30 um
     - copy channels, slot table, commit controller, dirty tracker control, mirror queue addresses. It widens into the middle of the macro field.
   * - macro field
     - south, 100 um
     - lookup and dirty tracker macros in the west, line buffer and mirror macros in the east

Each macro has its pins on one long edge. A facing pair puts two macros pin
edge to pin edge, one of them mirrored, around a shared channel. Each pin
edge faces the logic that drives it across a channel of at least 15 um, and
none faces the die edge or another macro's back. The kit's fakeram obstructs
M1 to M4, so wires cross the macros on M5 to M7. Each fakeram input needs
about 50 ps of hold at each corner, and the channels leave room for the hold
buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - macros
     - placement
   * - tag and descriptor SRAMs
     - west, the tag SRAM mirrored with its pins east, the descriptor SRAM beside it with its pins west, around a 16 um lookup channel. Together 66 um wide.
   * - bitmap register files
     - a facing pair around a 15 um channel under the tag SRAM, 31.7 um wide. With the tag SRAM it stacks to 80.4 um.
   * - line buffer pair
     - east, at the south edge, two 64x256 around a 29.2 um channel that holds the line buffer's write and read paths. 95.7 um wide.
   * - mirror pair
     - east, above the line buffer pair, built the same way

The west and east groups fill the 161.7 um core width with no channel
between them, the descriptor SRAM backing onto the line buffer pair. The
mirror pair stands two row halos and one row (4.27 um) above the line
buffer pair, so the two east pairs stack to 97.9 um of the 100 um field.
Stacked edge on edge, the lowest pin of each mirror macro met the highest
pin of the line buffer macro below it, and detailed routing left an M4
spacing violation at each.

The bus pins sit at the top of the west and east edges, bit i at the same
height on both edges. Bus stage 1 is placed by script in a column at one
third of the width and stage 2 at two thirds, each flop at its bit's height,
which splits the wire into three equal parts within the bus port budgets.
The request pins spread over the request and copy bands on both edges, and
the response pins sit on the south edge under the line buffer pair. The
integration notes give the pin order.

The lookup channel is held to 16 um, the narrowest channel whose rows get
taps, and the pair channel takes the rest of the core width, 29.2 um. At
20 um the pair channel overflowed global routing, because it carries the
pins of four macros, the hold buffers at their inputs, and both read paths
to egress.

The response port register is the one port register that does not sit
against its edge. Placed at its pins, it filled the south end of the line
buffer channel, where the 512 pin wires, the register and both macros'
data met, and global routing overflowed by 770 tracks. Its data flops are
therefore placed by script in a band of 24 rows just north of the mirror
pair, each above its own pin, so that the pin wires run straight north over
both pairs on M5 and M7. The wire is about 100 um long, well inside the
450 ps that the response input delay leaves.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and M7 and M8 straps, and the block's supply pins are its M8 straps.
Each macro connects through a macro grid from M5.

Budgets
-------

Figures marked as estimates are recomputed from the first synthesis, and
again from the first placement where a placed database changes them. The
fakeram views are typical-only, so timing on them is an estimate, derated by
10%. The tag read path is timed with a 240 ps clock-to-output (218 ps in the
view) and 55 ps of setup and hold.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um2)
   * - cells, 50,000 instances (estimate)
     - 9,500
   * - five fakeram7_64x256, 33.25 x 46.8 um
     - 7,781
   * - one fakeram_256x128, 16.72 x 84.0 um
     - 1,404
   * - two fakeregfile_128x64, 8.36 x 33.6 um
     - 562
   * - cells and macros
     - 19,247
   * - core at 52% starting utilization
     - 37,013

With north-south 1.25 times east-west, the core is 172.1 um east-west by
215.1 um north-south (estimate). The bands add up to that height (31, 54, 30
and 100 um). The scan swap adds about 0.073 um2 for each of about 14,900
flops, 1,090 um2, which raises utilization to about 55%. The hold buffers at
the macro inputs and the hold padding of the port bits are not yet in the
cell estimate and add a few hundred um2.

The planned size is 50,000 instances. The flow's first synthesis counted
52,514 cells at 8 channels, 59,905 at 12 and 66,824 at 16, about 1,770 cells
a channel, so ``COPY_CHANNELS`` is 8, the accepted value nearest the plan.
The core from that synthesis is 161.7 um east-west by 202.0 um
north-south. A first synthesis with yosys alone, mapped onto the kit's RVT
cells without the flow's own settings, gave the smaller counts below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``COPY_CHANNELS``
     - cells (estimate)
     - flops (estimate)
   * - 8
     - 41,800
     -
   * - 16
     - 52,300
     - 14,900
   * - 24
     - 62,300
     - 

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - pins
     - layer
     - pitch
   * - west
     - 930
     - M4
     - 320 bus pins two tracks apart (0.096 um, 30.7 um in all) at the top, and 610 request pins spread over the 84 um of the request and copy bands, 0.138 um apart on average on the track grid
   * - east
     - 930
     - M4
     - the same as the west edge
   * - south
     - 562
     - M5
     - two tracks apart (0.096 um, 53.9 um in all), centred on the line buffer channel
   * - north
     - 60
     - M5
     - 0.96 um apart (57 um in all), centred, with the clock pins in the middle

The west and east edges use 930 of about 4,480 M4 tracks each.

Copy rate
~~~~~~~~~

One line in four cycles with 64 slots allows a slot a life of 256 cycles.
With a 250-cycle device round trip from egress pin to response pin, the
engine's share of a slot's life must stay under 6 cycles, arbitration waits
included. A slot is taken at the edge at which its copy read enters the
egress queue. The read is on the pins in the next cycle, and its response
reaches the response pins 250 cycles later. The response spends one cycle
in the port register and one in the response register, from which the copy
write enters the egress queue and frees the slot. The slot is busy for 253
cycles and can take a new read in the next cycle, so it is used once in 254
cycles, 3.97 cycles a line. A parked line costs at least four more cycles.
Frame positions given to other sources, and copy writes that take a copy
read's cycle, use the remaining 2 cycles of margin.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay matches the quadrant's other blocks at 350 ps at SS,
measured from the clock pin with the controller included. In each domain the
latest register is at most 350 ps and, with skew at most 80 ps, the earliest
at least 270 ps. The clk_xbar tree is short, so its root is padded inside
the controller to reach that window. The clk_core tree reaches sinks about
290 um from its root, and its trunk is planned first and checked against 350
ps at the first tree build. Port registers lie within 30 ps of their
domain's mean arrival, because the port budgets count from that mean.

Each SRAM clock pin has a clock buffer of its own in the channel beside the
pin, and after the tree is built that buffer is joined to the tree net that
clocks the pin nearest 45 ps ahead of the middle of the register arrivals,
so that the macro inputs' hold comes from skew. Hung on a tree net without
a buffer, the pin's 25 fF sat at the end of a long branch, and after routing
its clock came about 200 ps later than planned.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - path
     - period (ps)
     - outside (ps)
     - inside (ps)
     - inside after uncertainty and 30 ps of port register spread (ps)
   * - request inputs to ingress register
     - 1,000
     - 400
     - 600
     - 540
   * - ``req_out_ready`` to the egress queue enable
     - 1,000
     - 400
     - 600
     - 540
   * - egress register to request outputs, ``req_in_ready``
     - 1,000
     - 500
     - 500
     - 440
   * - response inputs to response register
     - 1,000
     - 550
     - 450
     - 390
   * - ``rsp_in_ready``
     - 1,000
     - 500
     - 500
     - 440
   * - ``bus_in_flit`` to stage 1
     - 800
     - 440
     - 360
     - 306
   * - stage 2 to ``bus_out_flit``
     - 800
     - 360
     - 440
     - 386
   * - scan ports in shift
     - 10,000
     - 4,000
     - 6,000
     - 5,940

``req_out_ready`` loads the enables of about 1,220 flops, and its buffer
tree uses most of its 540 ps. Each input is driven by BUFx2_ASAP7_75t_R and
each output carries 5 fF. With the minimum input delay at zero, the port
bits need hold padding for the 30 ps spread, the hold uncertainty of 8 ps
and the flop's hold time.

IR drop
~~~~~~~

The static drop is at most 3% of the supply on each rail (21 mV at 0.70 V),
and this is the block's share, with the quadrant's drop on top. The macros
draw 3 mW for each 64x256 or 256x128 and 2 mW for each 128x64, 22 mW in all,
about 31 mA at 0.70 V, and the cells draw what the workload's activity gives
on the final netlist. The feed is at the crossings of the block's M8 straps
with the quadrant's M9 straps, given in the integration notes. No part of
the block, the macro field included, is more than 20 um from a feed strap.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 32% of all cells are SLVT, about 16,000 at the planned size. The
logic is synthesized on RVT cells, and only timing repair and the clock
trees use LVT and SLVT.

Protocol models
---------------

The copy, mirror, dirty and commit rules are model-checked with two Murphi
models, which ``make model`` runs with rumur under a limit of five minutes
each. The protocol model notes give their rules, sizes and state counts.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - model
     - what it follows and checks
     - size
     - left out
   * - messages
     - One migration of one page at the level of messages: host reads and writes, copy reads, responses and copy writes, mirror writes, dirty bits, re-copies, the forced finish and the commit. Requests reach each device in per-line order. It checks that a host read returns the current data and that a redirected line holds it, that a line has at most one copy read out, that no copy write lands before a mirror write that its read superseded, that no message arrives in a state that does not expect it, that nothing deadlocks, and that the flip is always reachable.
     - one page of two lines, one channel, one host request in flight per line, data current or old, re-copy limit 1, a mirror queue of 2, and source and destination queues of 3 per line
     - the release and a second migration, status packets, resets, discarded responses and the egress arbiter's ranks, so requests reach egress in any order. The copy timeout is a free event after the first pass.
   * - pipeline
     - The request pipeline of ``pme_lookup``, one clk_core edge per step, from S0 through S3 to the two-entry egress queue, whose ready can be low in any cycle. It has the tag, descriptor and bitmap tables, the locked way updates of the commit controller and the configuration path, the forwarding and the write hold. It checks that S1 and S2 hold the current row, that no write classified COPYING leaves egress after its entry has left COPYING and COMMITTING, that no redirected request reads the descriptor of another migration, that a held write waits only while its entry is COMMITTING, that no way update is lost, and that the pipeline neither deadlocks nor fails to drain.
     - one set of two ways, page A with host requests and page B migrated, committed and released through the same set, two lines a bitmap word, an egress queue of 2
     - the ingress skid entry, the copy channel (dirty decisions are free inputs), the write mirror, the forced finish, INSTALL, refused commands and host requests to page B

Each rule was removed once to see its check fail, and each of the twelve
counterexamples (MC-01 to MC-12) is a directed test of ``+test=directed``,
given in *Model counterexample tests*.

The rules below were settled while the models were written. Where the RTL
differs, it keeps the effect of the rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule settled in the models
     - RTL
   * - READ_PENDING clears and COPIED sets in the cycle in which the copy write enters the egress queue.
     - the same
   * - The first copy read of a migration waits until every request that was in S3 or the egress queue at the migration's tag write has left egress, counted as for the commit.
     - It waits until the request in S3 has entered the egress queue. The queue keeps its order, so those requests still leave egress first.
   * - The commit counts the requests in S3 and the egress queue right after the mark's tag write, including one that moves from S2 to S3 at that edge.
     - the same
   * - The second bitmap check is read in the cycle after the count reaches zero.
     - the same
   * - Copy reads are issued while the entry is COMMITTING only in a forced finish, which never returns the entry to COPYING.
     - the same
   * - The hold freezes S0 to S2 even when S1 is empty. It is decided in each cycle from the forwarded S2 row, so it drops in the cycle after the flip.
     - The hold is decided in the same way, but an empty S1 takes the next request, and forwarding keeps its row current as in any S1 stall. The pipeline model does not contain this case.
   * - A way update takes the tag SRAM for its read and write cycles ahead of the S0 read. One update is in progress at a time, and the commit controller's goes first.
     - The RTL merges in a cycle between the read and the write, in which a request can read the old row, and forwarding into S1 gives it the written row. The model reads and writes on consecutive edges.
   * - The flip and the migration start write the descriptor in the same cycle as the tag row, and the descriptor write stalls S2.
     - The descriptor is written at MIGRATE and INSTALL only, since the flip does not change it, and only a REDIRECTED request in S2 waits for the write.
   * - A host write to a COPIED line that finds the mirror queue full waits at the entry to the egress queue.
     - It waits in S3, also while the mirror holds entries and its holding register is empty.
   * - The dirty set of a classification and a re-copy's clear of the same line never fall in one cycle, because both take the single egress transfer of that cycle.
     - the same, and the bitmap word clear of a migration start blocks both in its cycle
   * - A re-copy read waits until no mirror write of its line is queued (messages model).
     - It waits until no mirror write of its page is queued or in S3.

Verification
------------

The self-checking top-level testbench is written from this specification and
the interface document, and checks the block against a transaction model.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it checks
   * - ``+test=workload``
     - one page migrating on every channel (8 at a time, 32 in all) under host requests on a third of the cycles, with a 250-cycle device round trip. No host read after any commit sees stale data. Prints ``FIGURE copy_cycles_per_line`` and gives the activity for power.
   * - ``+test=directed``
     - the model counterexamples and the review cases, one scenario each, including the re-copy of line 63 and a forced finish whose last check still finds mirror writes queued
   * - ``+test=resets``
     - each reset alone in mid-traffic, an access in the first cycle after each reset ends, both resets at the minimum length from a random state and in each cycle of a transfer between the clocks, the sweep, the response drain, INSTALL and HOST_ENABLE after a clk_core reset
   * - ``+test=config``
     - each command and register, refusals, FIFO overflow and DROPPED status, and the drop count held at 255
   * - ``+test=passthrough``
     - exactly two clk_xbar cycles on each bus bit, in and out of reset
   * - ``+test=backpressure``
     - egress refusals with response bursts, parked lines
   * - ``+test=channels``
     - round-robin service of the channels, and on every channel the first-read fence with a host write waiting in S3, re-copy passes up to RECOPY_LIMIT (7 on one channel) and the forced finish, the host share of egress under a burst of copy writes, and on every channel a first pass that is passed over only while a mirrored host write to its page is in S3
   * - ``+test=random``
     - mixed host traffic, migrations, commands and backpressure from a seed (seeds 1, 2, 4 and 5)
   * - ``+test=scan``
     - capture bursts of one to four pulses on each domain from functional state, with the exact count on consecutive cycles at the ports and no pulse on the other domain, a shift with every flop on clk_scan, the reset bypass in capture, and a migration after test mode ends

The clock controller testbench drives each controller at each burst setting
and checks the exact pulse count and that no glitch enters or leaves
capture. The project's scripts run a shift simulation through each chain, a
four-state simulation in which no control output is unknown after reset, and
the checks of the figures above that ``signoff`` does not measure:
utilization, skew and insertion window, SLVT share, chain count and balance,
pin sides and bus pin order. The block is one flat level, so there is no
flat timing across a hierarchy to script; ``signoff`` times the whole level
in every mode.

The throughput figure is taken over a window of the workload run. Cycles are
counted from the first copy read that leaves egress. The window opens at the
first cycle, from cycle 512 on, in which every channel is bound to an entry
in COPYING, and it closes at the first cycle after that in which any channel
is not. The figure is the number of cycles in the window divided by the
number of copy writes, first copies and re-copies, that leave egress in the
window. It must be at most 4.0.
