Selayar-PME design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
fault they could show was fixed in the plan. DR-18 to DR-21 come from a
second review of the plan after it gained INSTALL, HOST_ENABLE, the forced
finish on a timeout and the response drain. DR-22 comes from the timing
of the routed level after the RTL freeze, not from a review, and DR-23 to
DR-33 from a reading of run clean_d's records and logs. DR-38 to DR-41
come from the runs of the testbench's egress wait check.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A host write stalls in S1 with the old tag row while the commit marks the entry COMMITTING. It later passes as COPYING after the flip, and its mirror write reaches the destination after a redirected read of the line, which returns old data. A write held at the flip fails the same way.
     - serious
     - The lookup forwards each row it writes into S1 and S2 of the same set. The held write leaves in the cycle after the flip with the new state, and the commit waits for every request that read the row before the mark.
     - pipeline model (``make model``), ``+test=directed``
   * - DR-02
     - A line is copied again while its first copy read is still out. The first copy write marks it COPIED, a host write is mirrored, and the older second copy write then overwrites the mirrored data after the commit check.
     - serious
     - One copy read per line at a time. A re-copy waits for READ_PENDING to clear and sets it itself, and classification tests READ_PENDING before COPIED.
     - messages model (``make model``), ``+test=directed``
   * - DR-03
     - With copy reads ranked fourth and all copy writes passing the line buffer, a slot lives about 256.6 cycles, 4.01 cycles a line, over the goal of 4.0.
     - serious
     - The copy write is cut through from the response register, the line buffer holds only refused lines, and copy reads rank second. A slot lives about 253 cycles. The specification defines the window of the figure.
     - ``+test=workload``, copy cycles per line at most 4.0
   * - DR-04
     - Commit and configuration each read and rewrite the unmasked tag row of one set, and one restores the other's old way, undoing a COMMITTING mark or wiping a new entry.
     - serious
     - The lookup is the only tag writer and does read, merge and write as one locked operation. Other units send it way updates.
     - ``+test=directed``, commit and migration start in one set on consecutive cycles
   * - DR-05
     - A write held on a COMMITTING entry stalls the whole pipeline, including the requests that the commit waits for, so the commit never ends.
     - serious
     - The hold stops S0 to S2 only, and S3 and the egress queue keep draining.
     - pipeline model deadlock check, ``+test=directed``
   * - DR-06
     - The table states live only in the tag SRAM, which reset does not clear. From an all-ones start each MIGRATE is refused, and a clk_core reset in mid-traffic leaves COPYING entries bound to idle channels.
     - serious
     - After a clk_core reset the lookup writes FREE into all 64 rows with ingress closed. A migration start clears its bitmap word. The integration notes say that a clk_core reset drops all redirects.
     - ``+test=resets`` on RTL and on the netlist
   * - DR-07
     - The controller's burst gate had its SE pin on scan enable, so it was open in shift, and the clock multiplexer switched with a live PLL clock at both edges of scan enable.
     - serious
     - The burst gate has SE tied low and is enabled by not test mode or an active burst. The controller testbench skews the select against the gate at both edges.
     - ``tests/run_occ_tb.sh`` at each burst setting
   * - DR-08
     - A second MIGRATE of a page already in the table found a free way and a free channel, so one page held two ways. A write classified by one channel was missed by the other, which committed stale data.
     - serious
     - A MIGRATE is refused when its page holds a way in any state but FREE.
     - ``+test=config``, duplicate MIGRATE and MIGRATE of a redirected page
   * - DR-09
     - The copy engine did not fit between the macro groups. The south half reached 74% to 83% utilization while the bands above stayed under 25%.
     - serious
     - A copy band of its own lies between the request band and the macro field. Band heights are resized from each unit's cell area after the first synthesis, to about 60% density at most after scan.
     - first placement, density map
   * - DR-10
     - A registered ``req_out_ready`` cannot stop the egress register in the cycle that the crossbar refuses, so a copy write whose slot was already freed is lost.
     - serious
     - ``req_out_ready`` is the one unregistered input and drives only the load enable of a two-entry egress queue.
     - ``+test=backpressure``, port timing in the signoff run
   * - DR-11
     - Taking the insertion delay as a ceiling lets the short clk_xbar tree arrive 150 ps to 200 ps early against the quadrant's other blocks, and the bus outputs change before the neighbour's edge.
     - serious
     - In each domain the latest register is at most 350 ps and the earliest at least 270 ps at SS. The clk_xbar root is padded inside the controller.
     - routed design, insertion and skew check
   * - DR-12
     - The cell limit's comment called it a ceiling of twice the plan, but the size check allows 1.5 times the setting, so 150,000 cells would pass.
     - minor
     - The limit stays at twice the planned size because synthesis settings alone move the count by half, and the comment says so. ``COPY_CHANNELS`` holds the design near 50,000.
     - first synthesis cell count
   * - DR-13
     - A line rewritten in each slot life keeps its page dirty, and the commit can fail again and again.
     - minor
     - After ``RECOPY_LIMIT`` re-copy passes the channel finishes with the page's writes held.
     - ``+test=directed``, a line written every 100 cycles during its copy
   * - DR-14
     - The bus has no backpressure, so a configuration packet that finds the FIFO full is lost without a trace.
     - minor
     - The FIFO drops the packet, counts it and reports it in a DROPPED status.
     - ``+test=config``, FIFO overflow
   * - DR-15
     - Capture constraints that make the cross-domain paths full false paths leave those crossings unbounded.
     - minor
     - The capture constraints keep the functional ``set_max_delay`` bound with the written reason.
     - signoff run, capture timing and crossings
   * - DR-16
     - ``test_capture_pulses`` and ``test_capture_xbar`` were timed against clk_scan, but only the controllers' PLL-clocked registers read them.
     - minor
     - They are static inputs, bounded by ``set_max_delay`` of at most 0.8 ns and listed as crossings.
     - signoff run, constraints and crossings
   * - DR-17
     - A clk_xbar reset alone moves the FIFO write pointer to zero in one step, which the read side can take for a new entry and read a stale packet.
     - minor
     - Either reset empties the FIFO on both sides, and the read side stops before the write pointer moves.
     - ``+test=resets``, clk_xbar reset alone in mid-configuration traffic
   * - DR-18
     - A host write already past S2 when a MIGRATE writes its tag row leaves after the first copy read of its line, unclassified, and is lost at commit.
     - serious
     - The channel's first copy read waits until each request past S2 at the row write has entered the egress queue.
     - message model (``make model``), ``+test=directed``, ``+test=channels`` on every channel
   * - DR-19
     - After a clk_core reset, committed pages revert to their stale source data, and nothing can restore the redirects.
     - serious
     - INSTALL writes a redirect without copying, and ingress stays closed after a clk_core reset until software sets HOST_ENABLE.
     - ``+test=resets``, INSTALL and HOST_ENABLE after a clk_core reset
   * - DR-20
     - A page written steadily does not commit, because its mirror queue does not drain and no re-copy pass is counted.
     - minor
     - The forced finish also starts ``COPY_TIMEOUT`` cycles after the first pass.
     - ``+test=directed``, steady writes to a copied page
   * - DR-21
     - Copy read responses from before a clk_core reset arrive after it and are taken as data for new copy reads of the same slots.
     - serious
     - For 1,024 cycles after release all responses are discarded and no copy read is issued. The crossbar's round trip is at most 1,000 cycles.
     - ``+test=resets``, late responses after a clk_core reset
   * - DR-22
     - The egress arbiter's grant selects about 600 data bits, and it waits on the write class that S3 decodes from four of its flags. After routing the path misses setup by 236 ps at SS on 490 endpoints (run clean_a).
     - serious
     - S3 registers the mirror and dirty classes from the next state of its flags, with no change of function or latency.
     - the bench runs with coverage and mutants, equivalence, signoff slack
   * - DR-23
     - The tree stage hangs each macro clock pin on the tree net that times it nearest a target ahead of the registers. On clean_d's routes the line buffer's low half, on a second-level trunk net 49.7 um away, was clocked at 407.4 ps and the tag SRAM at 253.5 ps, both outside the 270 to 350 ps window that counts every sink.
     - serious
     - The macros aim 45 ps ahead of their tree's median instead of 60, a long macro branch's repeater stands at its tap so that no tree net carries the long wire, and the routed clock balance moves each macro buffer that is outside the band to a tap within 45 um (90 um for a late one, with a repeater of its own beyond 30 um), or pads it. The tag SRAM's read and compare is reported at SS for each schedule.
     - scripts/check_targets.tcl on the final database of the release run; flow/tag_path.tcl (``make tag-path``) on each balance (runs/tree_routed.rst)
   * - DR-24
     - The tree stage balances on placement estimates at the platform's clock wire values, while the targets are read on the routed database. Per register the routed arrival was 38.0 ps earlier with a deviation of 9.9 ps, so the stage could not see the late tail.
     - serious
     - flow/clock_balance.tcl times the detailed-routed database and its extraction as check_targets does and sets the edits ahead of the routed ECO's repairs.
     - the clock balance's log and check_targets, runs/tree_routed.rst
   * - DR-25
     - The free registers behind the burst gate spread over 94 ps, through the builder's four delay buffers, trunk nets led around the macros and leaf repeaters. The stage's report of the gated groups printed one leaf a group.
     - moderate
     - The routed balance takes out delay buffers and moves late branches to earlier taps, largest first. The report groups leaves by the first cell above them that is not a buffer.
     - the tree stage's log, runs/tree_routed.rst
   * - DR-26
     - The routed-database clock step only took leaf pads out and moved port registers, so early sinks and late trunks stayed.
     - serious
     - The routed balance works in both directions, and hold at FF is repaired after it and checked by the sign-off in every mode.
     - signoff slack, check_targets
   * - DR-27
     - About 10,000 hold cells followed from the spread and the scan links, and their kinds were not counted.
     - moderate
     - Hold cells on the global routes are left to the routed ECO after the balance (GRT_ECO_HOLD = 0), and ``make signoff`` counts the hold cells by kind (scan links, macro inputs by SRAM, port inputs, other).
     - flow/hold_cells.tcl (``make hold-cells``) on the final database: clean_d 10,834 cells, 3,608 scan links, 117 macro inputs (all on the line buffer's low half), 4,309 port inputs, 2,800 other
   * - DR-28
     - The README, the release notes and the integration notes gave the figures of different runs.
     - moderate
     - Each carries the figures of one named run and commit: run clean_d, the latest complete build, while release 1.1 has no run of its own.
     - README, release notes, integration notes
   * - DR-29
     - Run clean_d was two targets at two commits in a clone without the locked limits beside it, so its lock check was not applicable.
     - moderate
     - The release run is one ``make signoff`` of the release commit in a clean clone with the locked limits beside it.
     - open: run clean_e, such a run of a9024c7, stopped in its final report (runs/clean_e.rst)
   * - DR-30
     - The hand-off SDC and pin table headers named an absolute build path.
     - minor
     - They name the run (RUN_NAME) and the commit.
     - ``make handoff``
   * - DR-31
     - The ECO ahead of the fill cells routes the whole block again and lost 64.4 ps of setup on nets that it had not changed, and two scripts repeated the same routing steps.
     - moderate
     - The routing steps are shared (flow/eco_routes.tcl), and the ECO can route only its changed nets (ROUTE_ECO_REROUTE = changed). At the ECO's scale that mode left 42,909 and then 2,522 violations in two passes over the whole block and stopped on DRT-1231 at an unchanged pin, so the stage keeps the whole reroute. The final report's threshold swaps recovered the setup that it lost in clean_d, but not the detours of run clean_e (DR-36).
     - run balance_d4 (runs/route_eco.rst)
   * - DR-32
     - The clock controller's sequencer powers up unknown, so the controller's clock output on the final netlist is unknown from the rise of test_mode to the first scan enable.
     - serious
     - test_mode low, synchronized to the PLL clock, holds the sequencer in DONE. No reset is added, so a tester pulse cannot restart or cut a burst.
     - controller testbench on the RTL and the netlist, with test_mode cut during bursts
   * - DR-33
     - Mutant 27 changes which channel's first-pass read goes next around a mirrored write, and no check separated it, because the specification did not state the rule that the RTL applies.
     - minor
     - The specification states the rule, and the reference model checks each first-pass turn.
     - signoff mutants (runs/mutants.rst)
   * - DR-34
     - The routed clock balance timed every macro candidate with the delay of a repeater that goes in only beyond 30 um, so a macro moved a shorter way came 28 ps earlier than planned (the mirror's high half at 255.4 ps in run balance_d3), and the reroute took five leaves planned at 342 ps or less up to 350.7 ps.
     - serious
     - A candidate counts the repeater only where one goes in, and the band's high end is 338 ps.
     - scripts/check_targets.tcl on run clean_e's routed database: every macro clock pin inside (278.2 to 331.8 ps); the mirror's hold gate group late, DR-35
   * - DR-35
     - On the release build's routed database the balance predicted the mirror's hold gate group at 295.7 to 326.5 ps; routed, 447 of its 608 registers came after 350 ps. The plan moved the ingress port gate off the net that also clocks the hold gate 81 um away, the reroute drew that net again, and the hold gate's clock came 23 ps later with 70 ps more slew; the moves inside the group added about 10 ps.
     - serious
     - open: predict, or route and time, the changed clock nets before the plan is taken as final
     - scripts/check_targets.tcl (runs/clean_e.rst)
   * - DR-36
     - The routed ECO's whole reroute drew the 105 um runs of nine response data inputs from the south edge to the response band with 2.3 to 4.2 times their half-perimeter (up to 432.5 um and 184 vias), and setup at SS missed by -224.8 ps on them after the final swaps; the reroute is not timed before the final report.
     - serious
     - open: the detour is in the incremental global routes' guides (up to 160.2 um north-south for a 74 um run); time the changed nets on the global routes before the detailed reroute, and route such nets again before the fill cells
     - signoff slack (runs/clean_e.rst)
   * - DR-37
     - The final hold ECO's routing stopped on DRT-1231 at a scan input; its restart in the same session with the cell's nets freed stayed at 3,515 violations.
     - serious
     - open: the restart frees the cell's nets (fb16ce2); a restart in a session of its own is not tried
     - the final report of a release run
   * - DR-38
     - A host write that sets a dirty bit stops waiting in the cycle of a migration start's word clear, where the interface says it waits a cycle. It can lose its frame position and wait up to eight cycles more, 16 cycles with room in the workload run and 13 in the random run on seed 4.
     - minor
     - The interface (Where requests meet, egress port) states that a host write is not waiting in a cycle in which the mirror queue or a word clear holds it in S3, so that such a cycle can cost it its frame position, and the specification (Host writes during a copy) that the write does not request egress in those cycles. The bench adds eight cycles for each migration start.
     - egress wait check, ``+test=workload``, ``+test=random +seed=4``
   * - DR-39
     - No bound is stated for a host write held at a commit mark and released by a return to COPYING. The bench derives 13 cycles from the steps of a commit, and 10 were seen in the random run on seed 2.
     - minor
     - open: the specification (Commit) gives no bound
     - egress wait check, ``+test=random +seed=2``
   * - DR-40
     - After a push into an empty mirror the holding register loads three edges later, because the line address is written a cycle after the data, and a host write that needs a push stays blocked in the read-out cycle. Neither is stated.
     - minor
     - The specification (Host writes during a copy) states that the head entry is read in the cycle of the held write's grant, or in the first cycle in which the holding register is empty and not being loaded, but not before the second cycle after its push, and that the register holds it from the second cycle after the read. The interface's mirror data port row states both delays. The bench's mirror model follows the RTL.
     - egress wait check
   * - DR-41
     - The interface's mirror data port row describes a held mirror write granted in the cycle of a push. That cannot occur, because a push comes from a host grant and one source is granted in a cycle.
     - minor
     - The row states when an entry is read out and when its mirror write waits at egress, in place of the case, and the specification no longer names a push in the cycle of the held write's grant.
     - RTL, where a push is a host grant (``host_mirror_push``) and the egress port grants one source a cycle
