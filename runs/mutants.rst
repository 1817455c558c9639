Mutant survivors of run clean_c
===============================

Run clean_c's sign-off (``signoff run``, mutants check, default draw)
passed its bars with seven survivors: 26, 27, 28 of the draw over all
modules and 90, 94, 105, 110 of the draw in control logic
(``mutants/mutants.csv`` of that run). Each was read against the RTL and
the specification; the results are below. Three of them (94, 90 and 110)
change what the ports show in a way that the specification fixes, and the
bench now catches each of them. Three (26, 28 and 105) are equivalent by
the argument given. Mutant 27 changes only which channel's first-pass read
goes next around a mirror write of the same page. The RTL departed there
from the round-robin order that the specification gave, by a rule that the
specification did not state. The specification now states that rule, the
reference model checks it, and the bench catches the mutant (last section
below).

Mutant 94: ``u_rst_core.stage1_q`` is never reset
---------------------------------------------------

Without its reset, the synchronizer's first flop stays high through a
reset that follows a run, and the release reaches the logic one clk_core
edge early. The bench checked only that ``rsp_in_ready`` was high within
eight cycles of the release.

New check (tb/selayar_pme_tb.sv, the clk_core monitor): after every
functional-mode release of ``rst_core_n`` that followed more than two
cycles of reset, ``rsp_in_ready`` must rise at exactly the fourth clk_core
edge, as the interface document now states (Resets): two edges for the
synchronizer, one for the response region's reset register and one for the
port's ready register. It fails both on an early rise and on a late one.

Run: the bench was built with Verilator from the sign-off's mutated netlist
of run clean_c (the RTL is unchanged since) and this bench, and run with
``+test=resets +verilator+seed+1 +period_ns=1``:

* ``+signoff_mutant=150`` (no mutant): BENCH PASS, the rise seen at the
  fourth edge after all 36 releases of the run.
* ``+signoff_mutant=94``: 36 errors of the form ``rsp_in_ready rose at
  clk_core edge 3 after rst_core_n rose, not at edge 4``, the run fails.

All twelve runs of design.json passed on the same build with no mutant.

The sign-off's function checks were then run on commit 7b1b73b
(``signoff run signoff/selayar_pme.toml --only
lock,design,bench,mutants,coverage -j 3``, run mutants_7b1b73b, 11 min):
lock, design, bench (16 of 16 items), coverage and mutants pass, and the
survivors are 26, 27, 28, 90, 105 and 110. Mutant 94 is caught; the draw
is the same as clean_c's.

Mutant 90: a re-copy candidate dropped on any mirror push
---------------------------------------------------------

``pme_copy_engine.sv:338``, ``host_channel == candidate_channel_q`` stuck
at 1 in ``candidate_drop``. A channel chosen as the copy read candidate
for a re-copy is dropped whenever a host write of any page is pushed into
the write mirror, not only one of its own page. The channel loses its
round-robin turn, and while other channels keep reading and mirrored
writes fill the cycles between their reads, it can lose turn after turn.

The specification (Copying a page, Re-copy passes) lets a re-copy read wait
only for its own line and for mirror writes of its own page, and serves
the channels with a copy read ready round-robin, one read at most every
other cycle, with copy reads ranked second at egress (Egress arbiter).

New check (``recopy_turn`` in ``+test=channels``, four trials on channels
1, 4, 7 and 2): one page has a dirty last line, a second page is held in
its first pass with 63 lines copied, and the six other channels start
their first passes together with a 400-cycle device latency. While 160
host writes to the second page are mirrored in the cycles that the copy
reads leave free, the dirty page's first pass ends, and its re-copy read
of line 63 must leave egress within 48 cycles of its last copy write. The
bound covers the end of the first pass, one read of each of the six other
channels, the frame positions of the other sources and the bitmap read,
whose latency the specification does not give. The unmutated design takes
10 to 21 cycles.

Mutant 110: the forced finish leaves its mark wait early
--------------------------------------------------------

``pme_copy_channel.sv:249``, ``commit_mark_done`` inverted as the condition
of ``PHASE_FORCE`` to ``PHASE_CHECK``, on channel 1 only. A channel that
has asked for the mark of a forced finish after ``RECOPY_LIMIT`` passes
reads its bitmap word again every few cycles while the mark waits,
instead of once after the mark. With an unchanged ``RECOPY_LIMIT`` each
read finds the same set bit and sends the channel back to wait, which
moves the start of the pass by a few cycles only. If ``RECOPY_LIMIT`` is
raised above the passes made while the mark waits, the next read starts a
pass at once, and its re-copy read can enter the egress queue before the
requests that read the tag row before the mark have left.

The specification (Forced finish) says that the channel starts the pass
only when the entry is COMMITTING and every request that read the row
before the mark has left egress, and (Commit, step 2) that those requests
include the one in S3 after the mark's write edge. The interface document
(Where requests meet, register row) applies a new ``RECOPY_LIMIT`` from
the next comparison, which comes at the start of the next pass.

New check (``forced_mark_wait`` in ``+test=channels``, two trials on each
channel): with ``RECOPY_LIMIT`` at 0 and a dirty last line, the channel
asks for its mark when its first pass ends, while plain host reads fill
the request pipeline. The crossbar refuses every request from the cycle
after the last copy write leaves, which is before the mark's tag write, and
``RECOPY_LIMIT`` is raised to 7 meanwhile. After 80 to 87 cycles the
crossbar takes requests again, and the re-copy read must leave egress
after the three host requests that waited in the egress queue and S3.

Runs of the new checks
----------------------

The bench was built with Verilator from the mutated netlist of the
sign-off's mutants check on this tree (``signoff run
signoff/selayar_pme.toml --only bench,mutants -j 3``; the RTL is unchanged
since run clean_c and the draw is the same) and run from the project's
root with ``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=1``, as
the check runs it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - mutant
     - runs
     - result
   * - none (150)
     - all twelve of design.json
     - BENCH PASS in each. Re-copy turns of 21, 10, 11 and 20 cycles.
   * - 90
     - all twelve
     - BENCH PASS in eleven. ``+test=channels``: ``channel 1 re-copied its dirty line 376 cycles after its first pass ended, more than 48, while the other channels made 51 copy reads``, and 349 cycles on channel 7. BENCH FAIL: 2 errors
   * - 110
     - all twelve
     - BENCH PASS in eleven. ``+test=channels``: ``channel 1: the re-copy read of a forced finish left egress ahead of the host request accepted at cycle 37002, which was in S3 before the mark``, in both trials on channel 1. BENCH FAIL: 2 errors
   * - 27
     - all twelve
     - BENCH PASS in each

The same sign-off command, run on the working tree with these checks
(3 threads, 6 min), gave::

   PASS  bench        16 of 16 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 300 s

with 27 of 30 caught over all modules and 19 of 20 in control logic (2
others proved equivalent, 1 set aside). Mutants 90 and 110 are caught by
``test=channels``, and the survivors are 26, 27, 28 and 105. The bench's
own runs are on the RTL there, and all twelve passed.

Equivalent mutants
------------------

26, ``pme_copy_channel.sv:200``, ``phase_q[1]`` stuck at 0 in the ``PHASE_FIRST`` case match of ``first_done_q``'s logic
  The match then also takes ``PHASE_SCAN`` (2), where it can only set
  ``first_done_q``. A channel reaches ``PHASE_SCAN`` only through
  ``PHASE_CHECK``, and it enters ``PHASE_CHECK`` from ``PHASE_FIRST`` in the
  same edge that sets ``first_done_q``; only a start or a reset clears it,
  and both return the phase to ``PHASE_FIRST``. The flop is already high
  wherever the mutant writes it high.

28, ``pme_dirty_tracker.sv:100``, the value after ``else if (host_set)`` stuck at 0 in ``write_word_q``'s logic
  The host-set branch already writes 0, so the mutant is read here as the
  multiplexer below the start clear (host set, re-copy clear or hold) stuck
  at 0: ``write_word_q`` becomes 0 in every cycle without a start clear.
  That differs from the design only after a cycle with no write, where
  ``write_valid_q`` is low and the bitmap write whose mask
  ``write_word_q`` selects is not made (``write_enable`` is
  ``write_valid_q``). Read literally, the mutant changes nothing.

105, ``pme_copy_channel.sv:162``, ``reset_n`` stuck at 1 as the condition of the reset branch, in ``scan_start_q``'s logic
  ``scan_start_q`` has no reset value; the mutant only lets it load during
  reset. After a reset the channel is idle, ``scan_start`` is used only in
  ``PHASE_SCAN``, and every start writes ``scan_start_q`` to 0 before the
  channel can reach ``PHASE_SCAN``.

Mutant 27: first-pass reads marked as re-copies
-----------------------------------------------

``pme_copy_channel.sv:283``, ``phase_q[2]`` inverted in ``read_recopy``,
on channel 2 only. The channel's first-pass reads are then marked as
re-copies, with two effects.

Each such read clears its line's dirty bit in the bitmap macro. The bit is
still clear, since a line's bit is set only by a host write while the line
is READ_PENDING, after its first read, and the write register gives a host
set or a start clear priority over the clear. No bit and no read result
changes, and the bench does not look inside the design, so the extra
writes cannot be seen.

A first-pass candidate of channel 2 is also dropped when a mirror write of
its own page enters the egress queue, and the next channel in round-robin
order reads first. The specification (Copying a page) gives first-pass
reads no wait on mirror writes at all. The RTL's candidate choice, however,
already skips any channel, in its first pass or not, while a mirror-class
write of its page is in S3, which the specification states only for
re-copy reads (Re-copy passes). Both the design and the mutant thus let a
first-pass read lose its turn around a mirror write of its page, and they
differ only in whether that write was in S3 at the edge that chose the
candidate or reached the egress queue in the cycle after. A bench check
that separates them would have to model the RTL's S3 occupancy at the
candidate edge, which the specification does not fix, so no check was
written.

A strict round-robin check of first-pass reads (no channel reads twice
while another channel in its first pass makes no read) was tried outside
the bench on the mutated-netlist build. On the unmutated design it counted
59 to 349 such cases in each of the workload, resets, backpressure and
random runs, and none in the others. In the case read, in the workload
run, one channel made no copy read from cycle 2459 to cycle 2504 while the
seven other channels read twice each. A host write to its page, which the
arbiter had kept waiting behind the copy traffic, left egress at cycle
2484. Mutant 27 raised the counts of three random runs (seed 1 from 93 to
121, seed 2 from 133 to 195, seed 4 from 90 to 133). The check therefore
cannot be added until the specification states the rule that the RTL
applies to first-pass reads.

Mutant 27 caught through the first-pass turns
---------------------------------------------

The extra bitmap clears of mutant 27 still cannot be seen. Each one clears
a bit that is already clear, and the bench may not reach inside the design
(the sign-off's design check lists every ``dut.`` path and ``bind`` in the
bench), so no check was put on the bitmap's write port. The mutant's other
effect shows at egress. The specification (Copying a page) now states the
rule that the RTL applies to the candidate choice. The next candidate is
chosen at the edge at which the current one's read enters the egress
queue, and a channel is passed over while S3 holds a host write to its
page that will be mirrored, in its first pass as in a re-copy pass. A
first-pass candidate keeps its turn when such a write reaches S3 after the
choice, where the mutant drops it. The same section now says that
first-pass reads do not write the bitmap.

New check (``check_copy_read_turn`` in tb/pme_ref_model.sv, in every run):
when a channel makes two copy reads with no read between them of a channel
that is in its first pass with 1 to 63 reads made, a host write to that
channel's page, mirrored at egress or not yet out, must have been in S3 in
one of the choice cycles. A choice cycle is the cycle before each read from
the first of the two up to the last one before the second drove the pins.
A write counts as in S3 from four cycles after its acceptance to the cycle
before it drives the pins. The check is skipped where ``req_out_ready`` was
low, or the block was in test mode or reset, within four cycles before the
first of the two reads.

New trial (``first_pass_turn`` in ``+test=channels``, once with each channel
watched): the watched channel and the channel three above it start their
first passes together, with a device latency of 200 cycles and up to 400
cycles of jitter, so that candidates wait for slots while egress is free.
From the watched page's fourth copy write until its 64th copy read, single
host writes to its lines below its copy write count follow each other 0 to
3 cycles after the previous one left egress. The unmutated design passed
over the watched channel 1 to 8 times a trial, each time with a write in S3
at a choice.

Runs of the new check
~~~~~~~~~~~~~~~~~~~~~

The bench was built with Verilator as the mutants check builds it, from the
mutated netlist of the sign-off run before the change (``signoff run
signoff/selayar_pme.toml --only bench,mutants -j 4 --out
so_before``) and from the RTL, with this
bench, and run from the project's root with ``+verilator+seed+1
+verilator+rand+reset+1 +period_ns=1`` and each of the twelve runs of
design.json. The figures are from these runs on the working tree.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - source
     - runs
     - result
   * - RTL
     - all twelve of design.json
     - BENCH PASS in each.
   * - mutated netlist, none (150)
     - all twelve
     - BENCH PASS in each.
   * - mutated netlist, 27
     - all twelve
     - BENCH PASS in seven. BENCH FAIL in ``test=channels`` (10 errors), ``test=backpressure`` (2), ``test=random,seed=2`` (4), ``test=random,seed=4`` (5) and ``test=random,seed=5`` (2), for example ``channel 2, in its first pass at line 37, was passed over between the copy reads of channel 5 at cycles 40182 and 40203 with no mirrored write to its page in S3 at a choice``.

Outside design.json the RTL also passed ``+test=random`` with seeds 1 to 80
and ``+test=workload``, ``backpressure``, ``resets``, ``channels`` and
``directed`` with seeds 2 to 25, and mutant 27 failed ``+test=channels``
with each of the seeds 1 to 25.

The sign-off command run again on the working tree (``signoff run
signoff/selayar_pme.toml --only bench,mutants -j 4 --out
so_after``) gave::

   PASS  bench        16 of 16 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 345 s

with 28 of 30 caught over all modules (1 set aside) and 19 of 20 in
control logic (2 others proved equivalent, 1 set aside). Mutant 27 is
caught by ``test=random,seed=5``, and the survivors are 26, 28 and 105,
whose arguments above still hold. Between the two sign-off runs the clock
controller's RTL changed (``pme_occ``), which moved some numbers of the
draw over all modules. The run before had 27 of 30 caught and the
survivors 26, 27, 28 and 105, which are the same mutants in both draws.
