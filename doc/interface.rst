Selayar-PME interface
=====================

Selayar-PME sits on the CXL.mem path of one switch quadrant. Every host
request from switch ingress passes the redirect lookup and leaves on the
egress port toward the crossbar. The engine adds its own copy reads, copy
writes, mirror writes and status packets to the same egress port, and takes
copy read data back on the response port. Configuration arrives as flits on
the pass-through crossbar bus. This document gives what is seen at the ports
and in the registers. The internal structure is in the specification.

Ports
-----

Every port is registered. Inputs go straight into a flop and outputs come
straight from one, except ``req_out_ready``, which drives only the load
enable of the two-entry egress queue.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``req_in_valid``
     - in
     - 1
     - clk_core
     - west
     - ingress request valid
   * - ``req_in_ready``
     - out
     - 1
     - clk_core
     - west
     - ingress request accepted when high with ``req_in_valid``
   * - ``req_in_header``
     - in
     - 96
     - clk_core
     - west
     - request header (see Request header)
   * - ``req_in_data``
     - in
     - 512
     - clk_core
     - west
     - write data of a line, ignored for reads
   * - ``req_out_valid``
     - out
     - 1
     - clk_core
     - east
     - egress request valid
   * - ``req_out_ready``
     - in
     - 1
     - clk_core
     - east
     - crossbar takes the egress request when high with ``req_out_valid``
   * - ``req_out_header``
     - out
     - 96
     - clk_core
     - east
     - request header
   * - ``req_out_data``
     - out
     - 512
     - clk_core
     - east
     - line data of writes and status packets, zero otherwise
   * - ``rsp_in_valid``
     - in
     - 1
     - clk_core
     - south
     - response valid
   * - ``rsp_in_ready``
     - out
     - 1
     - clk_core
     - south
     - response accepted when high with ``rsp_in_valid``
   * - ``rsp_in_header``
     - in
     - 48
     - clk_core
     - south
     - response header (see Response header)
   * - ``rsp_in_data``
     - in
     - 512
     - clk_core
     - south
     - read data of one line
   * - ``bus_in_flit``
     - in
     - 320
     - clk_xbar
     - west
     - crossbar bus flit, bit 319 is the valid bit
   * - ``bus_out_flit``
     - out
     - 320
     - clk_xbar
     - east
     - ``bus_in_flit`` delayed by exactly two clk_xbar cycles
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - engine clock, 1.0 GHz
   * - ``clk_xbar``
     - in
     - 1
     -
     - north
     - crossbar bus clock, 1.25 GHz, asynchronous to clk_core
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - clk_core domain reset, active low
   * - ``rst_xbar_n``
     - in
     - 1
     - async
     - north
     - clk_xbar domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - scan test mode
   * - ``test_scan_enable``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``test_capture_pulses``
     - in
     - 2
     - static
     - north
     - capture burst length minus one
   * - ``test_capture_xbar``
     - in
     - 1
     - static
     - north
     - capture burst on clk_xbar (1) or clk_core (0)
   * - ``test_scan_in``
     - in
     - 24
     - clk_scan
     - north
     - scan chain inputs
   * - ``test_scan_out``
     - out
     - 24
     - clk_scan
     - north
     - scan chain outputs, low while ``test_mode`` is low (tied low in the RTL, gated with ``test_mode`` after scan insertion)
   * - ``engine_id``
     - in
     - 2
     - static
     - north
     - quadrant number of this engine

The top module is ``selayar_pme`` with one parameter, ``COPY_CHANNELS``
(8 to 24).

Request header
--------------

The same 96-bit layout is used on ingress and egress. A line is 64 bytes and
a page is 4 KB, so a page holds 64 lines.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - 0x1 read (MemRd), 0x2 write (MemWr), 0xF status packet (egress only)
   * - 15:4
     - ``tag``
     - requester's tag, carried unchanged for host requests
   * - 23:16
     - ``requester``
     - requester id. Hosts use 0x00 to 0xEF. The engine uses 0xF0 plus ``engine_id``
   * - 27:24
     - ``device``
     - pooled memory device
   * - 63:28
     - ``page``
     - page number within the device (36 bits)
   * - 69:64
     - ``line``
     - line within the page
   * - 95:70
     - ``reserved``
     - carried unchanged

A page is identified by its key, ``{device, page}`` (40 bits). Its lookup
set is ``page[5:0]``. Requests with an opcode other than 0x1 or 0x2 pass to
egress with the header unchanged and zero data, and take no part in
migration.

Requests made by the engine
---------------------------

.. list-table::
   :header-rows: 1

   * - request
     - opcode
     - tag
     - address
     - data
   * - copy read
     - 0x1
     - read slot (0 to 63)
     - source device, page and line
     - zero
   * - copy write
     - 0x2
     - read slot (0 to 63)
     - destination device, page and line
     - line data from the response
   * - mirror write
     - 0x2
     - 0x100 plus the mirror's macro entry (0 to 63). Pushes take the entries in turn, from entry 0 after a clk_core reset.
     - destination device, page and line
     - host write data
   * - status packet
     - 0xF
     - status sequence number
     - zero
     - status word (see Status packets)

All carry ``requester`` = 0xF0 plus ``engine_id`` and a zero ``reserved``
field. Write completions for the engine's writes are not returned to this
block.

Response header
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - 0x3 read data
   * - 15:4
     - ``tag``
     - the tag of the copy read, which holds its read slot
   * - 23:16
     - ``requester``
     - requester id of the read
   * - 47:24
     - ``reserved``
     - ignored

A response is taken as copy data when its opcode is 0x3, its requester is
this engine's, its tag is a read slot (0 to 63) and that slot has a copy
read outstanding, outside the response drain after a clk_core reset. Any
other response is accepted and discarded, and ``DISCARD_COUNT`` counts it.

Redirect lookup outcome
-----------------------

The lookup compares the request's page key with the four ways of its set.
Host requests leave egress in the order in which they were accepted.

.. list-table::
   :header-rows: 1

   * - entry state
     - read
     - write
   * - no match or FREE
     - unchanged
     - unchanged
   * - COPYING
     - unchanged, to the source
     - to the source, classified by line state (see below)
   * - COMMITTING
     - unchanged, to the source
     - held at S2 until the flip, then treated by the new state
   * - REDIRECTED
     - device and page replaced by the destination's
     - device and page replaced by the destination's

Line state at the moment a host write enters the egress queue decides its
class. READ_PENDING is tested first.

.. list-table::
   :header-rows: 1

   * - line state
     - action
   * - READ_PENDING (copy read out)
     - write goes to the source and sets the line's dirty bit, so the line is copied again
   * - COPIED, not READ_PENDING
     - write goes to the source and a mirror write with the same data goes to the destination
   * - not yet read
     - write goes to the source only

Latency is five clk_core cycles from ``req_in_valid`` accepted to
``req_out_valid`` for a request that meets no contention.

Bus flits and configuration packets
-----------------------------------

Every flit on ``bus_in_flit`` appears on ``bus_out_flit`` exactly two
clk_xbar cycles later, unchanged, in every state of either reset. The
configuration tap reads a copy of the flit after the first stage. A flit is
a configuration packet for this engine when bit 319 is set, bits 318:315
are 0x6 and bits 314:313 equal ``engine_id``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 319
     - valid
   * - 318:315
     - flit type, 0x6 for engine configuration
   * - 314:313
     - engine id
   * - 312:309
     - command
   * - 308:297
     - sequence number, returned in the status packet
   * - 296:0
     - arguments

.. list-table::
   :header-rows: 1

   * - command
     - name
     - arguments
     - effect
   * - 0x1
     - WRITE_REG
     - [7:0] register address, [71:8] value
     - writes a register. A status packet DONE follows
   * - 0x2
     - READ_REG
     - [7:0] register address
     - a status packet REGISTER returns the value
   * - 0x3
     - MIGRATE
     - [3:0] source device, [39:4] source page, [43:40] destination device, [79:44] destination page, [84:80] channel
     - starts copying the source page to the destination page on the channel, or is refused
   * - 0x4
     - RELEASE
     - [3:0] device, [39:4] page
     - frees the REDIRECTED entry of the page, or is refused
   * - 0x5
     - INSTALL
     - [3:0] source device, [39:4] source page, [43:40] destination device, [79:44] destination page
     - writes a REDIRECTED entry without copying, or is refused

A command ignores the argument bits that it does not use.

A MIGRATE is refused when the channel number is not below ``COPY_CHANNELS``
or the channel is busy, when the page already holds a way in any state but
FREE, or when its set has no FREE way. An INSTALL is refused for the same
reasons, channel aside. A RELEASE is refused when the page has no REDIRECTED
way. Any other command number is refused. Configuration FIFO overflow drops
the packet (see Configuration FIFO).

Status packets
--------------

A status packet leaves on egress with opcode 0xF. Its data holds the status
word in bits 127:0, and zero above.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - kind: 0x01 DONE, 0x02 REFUSED, 0x03 COMMITTED, 0x04 REGISTER, 0x05 DROPPED
   * - 15:8
     - reason of a refusal: 1 page present, 2 no free way, 3 channel busy or out of range, 4 not found, 5 unknown command
   * - 27:16
     - sequence number of the command (zero for COMMITTED and DROPPED)
   * - 31:28
     - command number (zero for COMMITTED and DROPPED)
   * - 36:32
     - channel of a MIGRATE, done or refused, and of COMMITTED
   * - 63:37
     - zero
   * - 127:64
     - register value (REGISTER), source page key ``{device, page}`` (COMMITTED), device in bits 103:100, packets dropped (DROPPED)

Fields that a kind does not use are zero.

Every accepted configuration packet for this engine gives exactly one status
packet, DONE, REFUSED or REGISTER. A MIGRATE that is accepted gives DONE
when its entry is written, and COMMITTED when the page flips.

A refused command changes nothing except ``REFUSE_COUNT``. When a command
fails on more than one count, the reason reported is the first that applies
in the order 3, 1, 2 for a MIGRATE and 1, 2 for an INSTALL.

The tag of a status packet holds a 12-bit sequence number. It is zero in the
first status packet after a clk_core reset and grows by one with every
packet, wrapping after 0xFFF. Status packets leave one at a time. A
COMMITTED status that waits together with the status of a command leaves
first, except that a DROPPED status is followed directly by the status of
the packet that carried its count. A COMMITTED status leaves ahead of every
host request sent to the destination of its page.

Registers
---------

Registers are 64 bits wide and are reached by WRITE_REG and READ_REG. A
write to a read-only or unused address changes nothing and still gives
DONE. A read of an unused address returns zero. Bits outside a field read
as zero and ignore writes. The counters wrap to zero
after their largest value, and ``DROP_COUNT`` adds the count of each
DROPPED status. ``COMMIT_COUNT`` and ``DISCARD_COUNT`` include an event
from the second clk_core cycle after it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 HOST_ENABLE. Ingress accepts requests only while it is set
   * - 0x01
     - ``RECOPY_LIMIT``
     - read, write
     - 4
     - bits 2:0, re-copy passes before a channel holds its page's writes
   * - 0x02
     - ``COPY_TIMEOUT``
     - read, write
     - 4096
     - bits 15:0, cycles after a channel's first pass after which it holds its page's writes
   * - 0x10
     - ``ENGINE_STATUS``
     - read
     -
     - bit 0 table sweep done, bit 1 response drain done, bits 55:32 channel busy mask
   * - 0x11
     - ``COMMIT_COUNT``
     - read
     - 0
     - pages committed, 32 bits
   * - 0x12
     - ``REFUSE_COUNT``
     - read
     - 0
     - commands refused, 16 bits
   * - 0x13
     - ``DROP_COUNT``
     - read
     - 0
     - configuration packets dropped, 16 bits
   * - 0x14
     - ``DISCARD_COUNT``
     - read
     - 0
     - responses discarded, 16 bits

Configuration FIFO
------------------

Decoded packets cross from clk_xbar to clk_core through an eight-entry FIFO.
The bus has no backpressure, so a packet that finds the FIFO full is
dropped. The write side counts the drops since its last accepted packet, up
to 255, and passes that count with the next packet that it accepts. The read
side then sends a DROPPED status packet with that count ahead of the
packet's own status, and adds it to ``DROP_COUNT``. A READ_REG of
``DROP_COUNT`` includes the count that its own packet carried.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer. Each must be held low for at least 20 ns, which is 20
clk_core and 25 clk_xbar cycles, with both clocks running. In functional
mode, ``rsp_in_ready`` rises at the fourth clk_core edge after
``rst_core_n`` rises between two edges: two edges for the synchronizer, one
for the reset register of the response port's region and one for the
port's ready register.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - clears the engine and every register. The configuration FIFO is emptied on both sides. After release the lookup writes FREE into all 64 tag rows, one a cycle, so every entry and redirect is dropped. ``CONTROL`` is zero, so ingress stays closed until software sets HOST_ENABLE. For 1,024 cycles after release every response is accepted and discarded, and no copy read is issued
   * - ``rst_xbar_n``
     - clears the configuration tap. The configuration FIFO is emptied on both sides. The pass-through keeps carrying flits with the same two-cycle latency. The engine, its table and its registers are unchanged

While the logic behind a port is in reset, ``req_in_ready`` and
``rsp_in_ready`` are low and ``req_out_valid`` is low.
A request that was offered on egress and not yet taken is withdrawn when
the clk_core logic enters reset. The responses discarded during the drain
are counted in ``DISCARD_COUNT``.

Where requests meet
-------------------

The table gives the outcome wherever two requests, commands or events can
meet on one line, page, set, macro port, read slot, queue or register. Where
it says that the order is free, a test must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - where
     - what meets
     - outcome
   * - line
     - host requests to one line, or to any lines
     - they leave egress in the order in which ingress accepted them
   * - line
     - a host write and the copy read of its line
     - the one that enters the egress queue first decides. A write first is returned by the copy read. A copy read first makes the write set the dirty bit, and the line is copied again.
   * - line
     - a host write and the copy write of its line
     - a write that enters the egress queue before the copy write sets the dirty bit. One that enters after it is mirrored.
   * - line
     - two host writes to one copied line
     - two mirror writes leave in the order of the host writes
   * - line
     - a re-copy read and a queued mirror write of the line
     - the re-copy read waits until every queued mirror write of its page has entered the egress queue
   * - line
     - two copy reads of one line
     - the second is issued only after the first one's copy write has entered the egress queue
   * - page
     - a MIGRATE and host requests to its page
     - requests past S2 when the tag row is written go to the source unchanged and enter the egress queue ahead of the page's first copy read. Later requests see COPYING.
   * - page
     - a commit and host requests to its page
     - reads go to the source until the flip and to the destination after it. The flip is written at most seven cycles after the COMMITTED status enters the egress queue, so a host read accepted in the cycle in which the COMMITTED status leaves egress, or in the two cycles after it, can still go to the source. Later ones go to the destination. Writes that read the row after the COMMITTING mark are held and leave after the flip with the new state, or after the return to COPYING.
   * - page
     - an INSTALL or a RELEASE and host requests to its page
     - requests past S2 when the tag row is written keep the old address, later ones take the new one. The engine orders nothing else, so software uses INSTALL while HOST_ENABLE is clear and RELEASE once hosts have stopped using the page.
   * - page
     - two MIGRATE or INSTALL commands for one page
     - they run in FIFO order. Unless the first was refused, the second is refused with reason 1, or with reason 3 if it is a MIGRATE whose channel is busy or out of range.
   * - page
     - a destination page that hosts use or that is in a table
     - not checked by the engine. The outcome is not specified and software must avoid it.
   * - set
     - way updates from the commit controller and the configuration path
     - one at a time, each a locked read, merge and write of the whole row, so neither undoes the other. The commit controller's update goes first when both wait.
   * - set
     - a host request reading a row that an update writes
     - a request in S1 or S2 sees the new row. A request past S2 keeps the state that it read.
   * - tag macro port
     - a way update and a host read
     - the update takes the port in its read cycle and, if it writes, in its write cycle two cycles later. A host request waits in those cycles and can read in the cycle between them, and it then sees the written row. The sweep after a clk_core reset takes the port for 64 cycles.
   * - descriptor macro port
     - a descriptor write and a host read
     - the write goes first, and a REDIRECTED host request waits a cycle
   * - bitmap macro ports
     - a dirty set, a dirty clear, and the word clear of a migration start
     - sets and clears come from requests entering the egress queue, one a cycle, so they never meet. In the cycle of the word clear no copy read enters the egress queue, and a host write that sets a dirty bit waits a cycle.
   * - bitmap macro ports
     - a read and a write of one word in the same cycle
     - the read returns the old word. The commit's recheck reads it again after the requests before the mark have left.
   * - line buffer port
     - parking a line and reading a parked line back
     - parking goes first, so the response port never waits
   * - mirror data port
     - a push and the read-out of the queue head
     - while the holding register is empty and the queue holds entries, the read-out goes first and a host write that needs a push waits. An entry is read out from the second cycle after its push, and its mirror write waits at egress from the second cycle after the read-out.
   * - read slot
     - several channels with a copy read ready
     - served round-robin. A read takes the lowest-numbered free slot.
   * - read slot
     - a copy write entering the egress queue and a new read of that slot
     - the slot is free in the cycle after the copy write enters the queue
   * - read slot
     - a response for a slot with no read out, a second response for a slot, or any response during the drain
     - accepted, discarded and counted in ``DISCARD_COUNT``
   * - egress port
     - several sources waiting in one cycle
     - granted by rank (copy write, copy read, host, mirror write, status), except in frame positions 1 to 4 of an eight-cycle frame, which belong to the copy read, host, mirror and status sources. An owner that was waiting in the cycle before its position without a grant is the only source that can be granted in the position's cycle, which is left unused if the owner has stopped waiting. Any source that waits through nine cycles in which the queue has room is granted at least once. A host write is not waiting in a cycle in which the mirror queue or a word clear holds it in S3, so such a cycle can cost it its frame position. Beyond this and the orders within a source, the order between sources is free.
   * - egress port
     - copy writes of different slots
     - the order is free
   * - mirror queue
     - pushes from different channels
     - one queue, drained in push order
   * - mirror queue
     - a host write that needs a push while the queue is full, or while its head has not been read out
     - the write waits, and every host request behind it waits
   * - configuration FIFO
     - a packet for this engine while the FIFO is full, or while its write side is in reset
     - dropped and counted. A DROPPED status with the count comes with the next packet accepted.
   * - configuration FIFO
     - commands in the FIFO
     - run one at a time in FIFO order, and each gets its status before the next starts. COMMITTED statuses fall between them, as given in Status packets.
   * - configuration FIFO
     - commands in the FIFO when either reset is asserted
     - lost without a status. A command that has no status was not run.
   * - register
     - a READ_REG of a counter and an event that it counts
     - the value returned includes the events counted before the command executes (see Registers). A REGISTER status can leave after a COMMITTED status and still exclude that commit.
   * - register
     - a WRITE_REG that clears HOST_ENABLE and requests at ingress
     - requests accepted before ``req_in_ready`` falls are carried out
   * - register
     - a write of ``RECOPY_LIMIT`` or ``COPY_TIMEOUT`` while channels copy
     - the new value is used from the next comparison. A channel already past the new ``RECOPY_LIMIT`` starts its forced finish at its next pass, and a channel whose timer has already reached ``COPY_TIMEOUT`` stays expired.
