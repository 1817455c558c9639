Egress wait check
=================

These runs were made on the RTL of commit bfaf3c1 with the testbench change
described below. The bench ran under the sign-off command, and each single
run used the bench program that the command builds, from the project's root
with the plusargs named in the tables.

.. code-block:: sh

   signoff run signoff/selayar_pme.toml --only design,bench -j 3
   build/signoff/selayar_pme/bench/obj/bench +verilator+seed+1 +test=channels +egress_wait_bound=8 +period_ns=1

The design check passed 14 of 14 items and the bench 16 of 16, with 3.2 s of
simulation for the twelve runs.

Cause and fix
-------------

The interface document bounds the wait of an egress source (Where requests
meet, egress port). A source that waits through nine cycles in which the
queue has room is granted at least once. The bench checked this only in the
channels run, by the gaps between host transfers in its 400-cycle share
window. A gap counted only above nine cycles, and a gap of any length was
excused when a page committed within 40 cycles of it. Mirror writes were
held to the bound only while a full mirror queue drained.

The bench now measures the wait of every host request and every mirror write
in every run, in cycles with room, and fails above ``+egress_wait_bound``
(default 9). The sign-off command fails a bench that reaches inside the
design, so the wait is taken from the port. A grant shows as the load of the
egress head a cycle later, and a cycle surely has room when the head was not
refused in the cycle before. A host request waits in S3 from three edges
after its acceptance or from the load of the host request ahead of it,
whichever is later. A mirror write waits from the load of the mirror's
holding register, which a model of the mirror queue derives from the pushes
and grants seen at the port. Cycles in which the mirror blocks a write that
needs a push are not counted, and the count starts again after them. A write
held at a COMMITTING entry is counted from eight edges after the COMMITTED
status entered the egress queue.

The commit exemption is gone. The stalls that the port does not show may
each add the cycles below, derived from the specification (Request pipeline,
Commit) and the interface document (Where requests meet).

.. list-table::
   :header-rows: 1

   * - stall
     - cycles
     - applied to
   * - way update on the tag port, in its read and write cycles
     - 2
     - a host request that was between acceptance and grant while a MIGRATE, INSTALL or RELEASE was in flight, while a page was past its first pass and not committed, or within seven cycles after a COMMITTED status left egress
   * - descriptor write of a MIGRATE or an INSTALL
     - 1
     - a host request that was between acceptance and grant while one was in flight
   * - word clear of a migration start, in which a write that sets a dirty bit stops waiting and can lose its frame position
     - 8 for each MIGRATE
     - a write that set a dirty bit, for each MIGRATE in flight while it waited
   * - return to COPYING after a commit mark
     - 13
     - a write to a page past its first pass that had not committed

The last bound follows the steps of a commit. The request ahead of the held
write enters the egress queue at edge F and leaves egress at F+1. The bitmap
read can follow in cycle F+2 and the check in F+5. The return may wait three
cycles for an update in progress, and its read, merge and write end by edge
F+12. The write is released in the next cycle and enters S3 at edge F+13.

Three host requests in the twelve runs waited more than nine cycles, each
within its added cycles. In the workload run (16 cycles, from edge 3574) and
the random run on seed 4 (13 cycles), a write that set a dirty bit stopped
waiting in the cycle before its frame position, at a migration start's word
clear. In the random run on seed 2 (10 cycles), a write was held in S2 at a
commit mark and released after the return to COPYING. A build with internal
probes, which was not kept, showed each of these.

Runs
----

Waits are in cycles with room. The mirror column gives the mirror writes
measured and, where fewer, all of them.

.. list-table::
   :header-rows: 1

   * - run
     - bound 9
     - host requests
     - longest host wait
     - over 9 with a stall
     - mirror writes
     - longest mirror wait
     - bound 8
   * - workload
     - pass
     - 3,016
     - 16
     - 1
     - 293
     - 9
     - fail, 19 reports
   * - directed
     - pass
     - 3,442
     - 9
     - 0
     - 1,361 of 1,662
     - 9
     - fail, 35 reports
   * - resets
     - pass
     - 4,246
     - 9
     - 0
     - 273
     - 9
     - fail, 41 reports
   * - config
     - pass
     - 171
     - 8
     - 0
     - 6
     - 6
     - pass
   * - passthrough
     - pass
     - 0
     -
     - 0
     - 0
     -
     - pass
   * - backpressure
     - pass
     - 1,561
     - 9
     - 0
     - 219 of 225
     - 9
     - fail, 17 reports
   * - channels, seed 1
     - pass
     - 3,845
     - 9
     - 0
     - 2,275
     - 9
     - fail, 37 reports
   * - scan
     - pass
     - 104
     - 2
     - 0
     - 0
     -
     - pass
   * - random, seed 1
     - pass
     - 2,535
     - 9
     - 0
     - 348 of 362
     - 9
     - fail, 16 reports
   * - random, seed 2
     - pass
     - 1,826
     - 10
     - 1
     - 182 of 183
     - 9
     - fail, 25 reports
   * - random, seed 4
     - pass
     - 1,309
     - 13
     - 1
     - 110
     - 9
     - fail, 11 reports
   * - random, seed 5
     - pass
     - 2,119
     - 9
     - 0
     - 321 of 327
     - 9
     - fail, 8 reports
   * - channels, seeds 2 to 8
     - pass
     - 3,860 to 3,884
     - 9
     - 0
     - 2,251 to 2,288
     - 8 or 9
     - fail, 24 to 32 reports

With the bound set to eight, the channels run on seed 1 reports the case of
a host request that enters S3 at the edge at which the one ahead of it is
granted, in the cycle before its frame position::

   ERROR cycle 20775: host request accepted at cycle 20754 waited 9 cycles with room in S3 from edge 20765,
   at which the host request ahead of it entered the egress queue, until its grant in cycle 20773, more than 8
   BENCH FAIL: 37 errors

The request ahead of it was granted by rank in frame position 1, in cycle
20764. The next one entered S3 at edge 20765, had not waited in the cycle
before position 2, and was granted at position 2 of the next frame, in its
ninth cycle. Host requests reach nine cycles in the channels and random runs
on every seed in the table, and the bound stays at nine.

To show what the check finds in the design, copies of the RTL were made
with the host or the mirror reservation removed (``reserve_host_q`` or
``reserve_mirror_q`` held low in pme_egress), and the bench was run on them
before and after the change. The copies were not committed.

.. list-table::
   :header-rows: 1

   * - reservation removed
     - bench
     - channels
     - directed
     - workload
     - backpressure
   * - host
     - before
     - fail, burst of copy writes
     - pass
     - pass
     - fail, 15 transfers of other sources
   * - host
     - after
     - fail, host wait 13
     - fail, host wait 22
     - fail, host wait 123
     - fail, host wait 11
   * - mirror
     - before
     - fail, full mirror queue waited 32
     - pass
     - pass
     - pass
   * - mirror
     - after
     - fail, mirror wait 64
     - fail, mirror wait 31
     - fail, mirror wait 118
     - fail, mirror wait 390

Not checked
-----------

The channels run was not added on more seeds in design.json, because the
sign-off command allows twelve runs. With three more the design check
reported ``fail bench/runs: 15 runs (at most 12)``. The check runs in all
twelve runs instead, which include the random run on seeds 1, 2, 4 and 5,
and the channels run on seeds 2 to 8 was run outside the sign-off
configuration.

A cycle after one in which the head was refused is not counted, so waits
under backpressure are counted short. A mirror write granted while the head
was refused is not measured when the model loses its holding register's
load. The mirror model reads a pushed entry out from the second cycle after
its push, as the RTL does, which the documents do not state. Gate-level
runs, coverage and mutants were not run on this change. Icarus does not
build this bench, because the reference model uses unpacked structs.
