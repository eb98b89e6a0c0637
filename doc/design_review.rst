.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ------------------------------------------------------------------

=================================
Credit-Flow Monitor Design Review
=================================

The plan of the monitor was reviewed before design work by readers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The table in section 1 holds the result of that first review
of the plan (R1 to R11) and of a second reading of the plan (C1 to C5). The
plan was corrected for each finding, and no requirement was relaxed.

Once the RTL of the partition was written, the sequence and credit rules
were model-checked (Specification, section 10.2). The findings M1 to M6 were
found by the link and tracker models, and each one led to a rule that the
RTL now follows. Later work that changes the architecture is reviewed the
same way and added here.

The change of release 1.2 (Specification, section 11) was reviewed the same
way before it was built, by a reader who had the requirements, the change
plan and the design's documents and RTL. Its findings R12 to R16 are in
section 3.

The plan of release 1.3 (Specification, section 11.2) was reviewed in one
round by two readers working apart, with the requirements, the plan and the
design's documents, RTL, make and CI scripts and run records. Its findings
R17 to R26 are in section 4, with the rows of the release's new tests (T1 to
T3).

The current Specification, Interface and Integration Notes include all fixes
below.


-------------
1 Findings
-------------

The findings are listed below with their severity, their fix and the test or
run that covers them. Test names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The deskew held back the leading direction by buffer occupancy. With
       a tx offset of four words and a pause on tx, the last four tx words,
       a frame start among them, stayed in the buffer while the partner's
       credit return arrived on rx. The credit count wrapped from 0 to 4095,
       and a healthy link showed a leak and stalls.
     - The leading direction is delayed by time. An entry leaves once it has
       been visible for the wait, so an idle stream drains.
     - ``+test=skew``, with a paused stream after alignment and a return in
       the pause
   * - R2
     - serious
     - The synchronizers jitter by a cycle, so one-word marker residuals
       appeared with either direction leading. They could only raise the
       offsets, which climbed until a buffer overflowed. A reset of one
       direction left a stale offset, and every later marker then measured
       out of range.
     - One signed skew in core cycles, changed only by residuals above one
       cycle, bounded with a sticky error (now ±9, see C2) and cleared by a
       reset of the core or of either direction.
     - ``+test=workload`` (long run, drifting skew at opposite ±200 ppm),
       ``+test=skew`` (direction reset after alignment)
   * - R3
     - serious
     - After a core reset the window compare read samples from before it, so
       a nak count of 1,500 against 0 gave a false replay storm. Before the
       ring filled, it read power-up contents, unknown in four-state
       simulation. The kit's SRAM model also ORs a write into the old word
       and drives X when not enabled.
     - A per-port fill count holds off the compare until ``W`` samples have
       been written, ``W`` is at most 255, the prefetched word is registered
       on the next edge, and simulation uses the project's own SRAM model.
     - ``+test=timeline`` (core reset in mid-traffic), four-state reset
       simulation, ``+test=workload`` (longer than one ring lap)
   * - R4
     - serious
     - Register reads of a live ring took 5 to 10 ring laps for one timeline.
       An entry read as two 32-bit halves 40 ns apart tore when the write
       pointer passed it. Direct mapping needed all 4,096 addresses.
     - Indirect window with a 64-bit holding register loaded by the low-half
       read, a readable write pointer and a freeze bit per port.
     - ``+test=timeline``, reading a frozen timeline whole and an entry at
       the write slot
   * - R5
     - minor
     - The throughput figure counted words per offered cycle, so a half-rate
       workload also scored 1.0, and words still held at the end made a
       correct design read 0.9998.
     - Each stream offers a word in each cycle at +200 and -200 ppm, and
       the buffers drain before the count.
     - ``+test=workload``
   * - R6
     - serious
     - An asynchronously asserted reset reached some bits of a Gray pointer
       before a clock edge and others after it. The far side read a pointer
       11 words ahead before it saw the in-reset level and popped stale
       words. The same reset cleared half of an event word while the
       collector was taking it.
     - Resets act at clock edges. A side clears its pointer only after its
       in-reset level has crossed and come back, the far side clears its own
       pointer to zero, and each reset has a minimum length that covers the
       round trip.
     - ``+test=reset_alone`` (each reset alone at its minimum length),
       ``+test=reset_phase`` (resets in each cycle of a transfer, all resets
       together)
   * - R7
     - serious
     - A core reset with 40 credits outstanding on a VC left the count at
       4,056 once the partner returned them, so the VC's stall flag and leak
       events fired on every idle gap until the next reset. A reset of one
       direction alone did the same.
     - Counters saturate at zero with a sticky underflow. A reset of any of
       the port's domains, an overflow or a skew error clears the port's
       tracking until software enables it again.
     - ``+test=reset_alone``, ``+test=protocol``
   * - R8
     - serious
     - Mirror inputs timed against their clock at the pin, with 0.06 ns
       minimum delay, failed hold by about 0.27 ns at SS and 0.13 ns at FF
       on all 584 bits, because the recovered clock reaches its registers
       up to 350 ps later.
     - The mirror words are captured on the falling edge of their recovered
       clock, which centres the window with no delay cells.
     - placed and routed timing of the partition and the top at SS and FF
   * - R9
     - minor
     - Partition views written from an SDC with a driving cell on the clock
       ports carried about 25 ps of extra latency. The top's balance was off,
       and hold at the partition boundary read 23 ps better than in flat
       timing.
     - Views are written one corner per session from an SDC without a
       driving cell on the clock ports.
     - flat timing across the hierarchy at FF
   * - R10
     - minor
     - Two SRAMs side by side in a 62 um band left the pins of the eastern
       one facing the obstructed back of the western one.
     - The two SRAMs face each other across a channel that holds their
       registers, and logic reaches it over the western SRAM on M5 to M7.
     - top placement and global route
   * - R11
     - minor
     - A Gray-bus spread measured from each source flop's clock pin left out
       80 ps of launch skew, so 180 ps of real spread passed as 100 ps.
     - Spread is measured at arrival with the launch clock latency included,
       and the flops of each pointer share one clock leaf.
     - Gray-bus report at SS and FF
   * - C1
     - serious
     - A retransmitted frame start was charged a credit a second time, so on
       a link with naks and replays the credit count grew with every replay
       and a healthy link showed a credit leak.
     - A sequence check stage before the credit update. A start is new only
       when its number follows the newest sent, and a start inside the
       unacknowledged range counts as a retransmission with no credit. The
       event latency becomes 11 cycles.
     - ``+test=protocol``, ``+test=detect``
   * - C2
     - serious
     - A legal skew of six words (7.68 ns) plus the difference of Gray-bus
       delays (0.8 ns) and of clock insertion (0.35 ns) needs 9 cycles, so
       the bound of ±8 set the skew error and stopped tracking on a healthy
       link.
     - The bound is ±9 cycles. The worst buffer occupancy becomes 12 of 16.
     - ``+test=skew`` (largest legal skew and one cycle beyond), Gray-bus
       report at SS and FF
   * - C3
     - serious
     - Releasing a freeze resumed compares against samples written before
       the freeze, so the growth over the whole frozen time counted as one
       window and gave false replay storms.
     - The fill count is cleared on release, and compares resume after ``W``
       new samples.
     - ``+test=timeline``
   * - C4
     - serious
     - The 80-bit record cannot hold the state of all VCs, and the window
       compare did not say which VC an old sample belonged to.
     - Each record holds one VC in rotation, and ``W`` is a multiple of
       ``VC_COUNT``, so the entry ``W`` samples back holds the same VC.
     - ``+test=detect``, ``+test=timeline``
   * - C5
     - serious
     - A port enabled on a live link started from zero counts. Returns and
       acks for frames already in flight gave underflows, and the next frame
       start was taken as out of order.
     - Start-value registers for each VC are loaded on enable. Software
       pauses new traffic on the port and loads them from the link state
       first (now with the procedure of M6).
     - ``+test=protocol`` (start values on a live link near the sequence
       wrap), ``+test=workload``

   * - M1
     - serious
     - The partner held the ack of frame n, the replay timer resent n and
       the copy arrived corrupt, so the partner naked n+1, its expected
       number. With ``newest`` at n that nak lay outside the window, and a
       healthy link set ``underflow``.
     - The nak window reaches one past the newest frame. A nak of
       ``newest + 1`` acknowledges every frame and asks for none.
     - ``+test=rules`` (case 5.1)
   * - M2
     - serious
     - A retransmission of frame n waited in the switch's output register
       while the ack of n was received. The monitor saw the ack first, took
       the frame start as out of order, set ``seq_error`` and charged a
       credit that was never returned. The residual cycle of skew reorders
       the two in the same way.
     - A frame start at or behind ``acked``, within half the sequence space,
       counts as a retransmission with no other change. The cases are tried
       in the order new frame, retransmission in flight, overtaken
       retransmission, out of order.
     - ``+test=rules`` (case 5.2)
   * - M3
     - minor
     - At 4095 credits a new frame start and a return of 1 met on one VC.
       The net update kept 4095, while the reference applied the two one
       after the other and gave 4094.
     - The net update stands and is clamped to 0..4095, with ``underflow``
       below 0. The reference model and the testbench apply a same-cycle
       pair as one net change.
     - ``+test=rules`` (case 5.5)
   * - M4
     - serious
     - An enable while tracking met a new frame start in cycle 2. The start
       values were loaded, and one edge later the frame start, checked
       against the old tables, added a credit to them.
     - The pair in cycle 2 on the load edge is dropped. The pair in cycle 3
       completes, the start values then replace its credits and its sticky
       status stands. An enable while tracking leaves the replay counts and
       the sticky bits unchanged.
     - ``+test=rules`` (cases 5.3 and 5.6)
   * - M5
     - minor
     - The rules did not say whether a message still in the pipeline when
       tracking is lost sets its sticky status, so an underflowing return in
       cycle 3 could be lost with the clear.
     - The pair in cycle 3 on the edge at which tracking is lost still sets
       its sticky status.
     - ``+test=rules`` (case 5.7)
   * - M6
     - serious
     - Software paused new traffic and read one credit outstanding, and the
       credit came back before the enable. The monitor started one credit
       high for good, and an ack in the same gap left frames in flight high.
       With no start values at all, the first return set ``underflow``.
     - Software reads the link state again after the enable and, if any
       VC's credits outstanding or acknowledged number changed, loads the
       start values and enables again until two readings agree. The enable
       must reach the port later than any word received before the reading.
     - ``+test=rules`` (cases 5.3 and 5.4)


-----------------------------
2 Checked and found sound
-----------------------------

The first review also recomputed the following and found them to hold: the
elastic-buffer depth at the bounded skew, the credit loop within 1 ns at SS
with scan flops, OCV and uncertainty, the slot schedule with one write, one
read and 30 free cycles per SRAM and frame, the partition and top outlines
with their pin counts, and the IR-drop shares adding to 3%. The fixes of
the second reading keep the buffer occupancy (12 of 16 at the new bound) and
the event latency (11 cycles against a limit of 12) within their limits.


-----------------------------------
3 Release 1.2 change
-----------------------------------

The findings on the plan of the release 1.2 change are listed below with
their fix and the test or run that covers them. The plan was corrected for
each, and no requirement was relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R12
     - serious
     - The change's sign-off configurations reused the released design
       file and shared settings, so the RTL check compared the patched
       netlist with the unpatched Verilog, gate simulation ran the
       unpatched testbench (which expects ``ID`` version 1), and the
       partition testbench expected a skew error after one out-of-range
       pair.
     - Each change configuration has its own design file over the patched
       copy (RTL, model, both testbenches), and the partition's extra
       testbench is named in each configuration, not in the shared
       settings.
     - Whole sign-off run of ``cfm_port_rel12`` and ``cfm_top_rel12``
       (Run 16)
   * - R13
     - serious
     - The model changed in place would predict version 2 and the filtered
       skew error, so the released configurations' testbench in CI would
       fail and release 1.1 could no longer pass sign-off.
     - The model change is part of ``eco/rel12/source.patch``, applied to
       a copy with the RTL and testbench changes. ``rtl/``, ``model/`` and
       ``tb/`` stay those of release 1.1.
     - CI runs the testbench of the released and of the change
       configurations; Run 16 signs off both
   * - R14
     - serious
     - An out-of-range pair armed while the port was stopped survived
       ``CLEAR`` and a later enable, so after a restart one slip stopped
       tracking again, and a test's outcome depended on hidden history.
     - ``CLEAR`` and the load edge of an enable also disarm the pending
       condition (Interface, section 5.1).
     - ``+test=skew`` of the partition testbench and of the top testbench:
       out-of-range pair, ``CLEAR``, out-of-range pair, and the same with
       an enable, no skew error
   * - R15
     - minor
     - DRC windows chosen by the patch's named nets miss nets that the
       router moves, and the partition's changed nets also lie in the top's
       windows over the partitions, which the draws favour least.
     - The windows come from the difference of the routed nets between the
       two layouts (``scripts/changed_windows.py``), at both levels, the
       top's windows over each partition instance included, and the seeds
       that cover them are recorded.
     - DRC window record of Run 16
   * - R16
     - serious
     - The top's change did not fit about ten gates: clearing 16 counter
       bits, the write decode of 0x007 and the version bits needed about
       24 gates, with 3 spare modules at the event output about 150 um
       from the register block.
     - The write decode is registered in a spare core-clock flop of the
       register block, the counter is cleared through its existing reset
       terms, and the gates were counted on the released netlist first:
       9 gates and one flop at the top, 6 gates and one flop in the
       partition.
     - Gate count and slack of the changed paths in Run 16


-----------------------------------
4 Release 1.3 revision
-----------------------------------

The findings on the plan of release 1.3 are listed below with their fix and
the test or run that covers them, followed by the release's new tests. The
plan was corrected for each, and no requirement was relaxed. A row whose
run has not yet been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R17
     - serious
     - The clear of the lost-event counter was to be fixed at a core edge
       relative to ``reg_ack``, which rises two to three ``clk_reg``
       periods after the core acts, so a test keyed to it missed by edges.
     - Interface, section 9.1, fixes the clearing edge at ``Q+4``, counted
       from the first core edge that samples the request, and gives
       ``reg_ack`` as a range.
     - T3
   * - R18
     - serious
     - The exact-edge cases of an out-of-range pair with ``CLEAR``, an
       enable or a reset were to be driven as if the bench drove the core
       side, but a pair is judged behind the Gray synchronizer and a
       direction reset reaches the core behind its synchronizers.
     - Each case first finds its edge from the ports at fixed phases and
       0 ppm, then places the pair at it and one edge either side. The
       core reset's meeting edge is covered by a proved property.
     - T2 and ``deskew_reset_wins``
   * - R19
     - serious
     - DRC on every window of a new layout does not fit one session, and
       seeds drawn on earlier layouts do not carry over.
     - The release runs over several sessions, and the draws are mapped on
       the 1.3 layout before seeds are chosen. The README lists the top's
       DRC as open until all 600 windows are checked.
     - DRC window record of release 1.3: 66 of 66 and 600 of 600
       (Runs 18 and 21)
   * - R20
     - minor
     - The README would name release 1.2 buildable from e522172, whose
       ``make signoff`` failed at the checks.
     - Release 1.2 is named buildable from 1110ce4.
     - README
   * - R21
     - minor
     - The top testbench has 11 runs of the 12 allowed, so new runs would
       fail the bench check.
     - The new cases go into existing runs, each within its time.
     - Bench check in CI (Run 17)
   * - R22
     - minor
     - The change-stage trial failed on the throughput goal without the
       testbench, the move case names release 1.1 positions, and removing
       the release 1.2 steps would drop the mask list and changed-path
       slack.
     - The trial runs the testbench too, the move case is regenerated for
       release 1.3, and the mask list and changed-path steps stay, pointed
       at the change stage's output.
     - Change-stage trial on the 1.3 layouts (Run 19)
   * - R23
     - minor
     - The skew target read both as a figure and as a recorded cause, and
       could be met by moving capture leaves earlier at the cost of hold
       margin at FF.
     - One target: at most release 1.0's 66.3 ps (``rck_rx``) and 58.2 ps
       (``rck_tx``), not by earlier capture leaves. A miss after three
       different attempts is listed with its cause.
     - Clock-tree check of release 1.3 (Run 18): 55.4 ps ``rck_rx``,
       61.1 ps ``rck_tx``, the latter a listed miss after three attempts
   * - R24
     - minor
     - "Every functional flop in a chain" contradicted the specification,
       which keeps synchronizers and reset synchronizers out.
     - Every flop but those synchronizers is in a chain.
     - Scan shift check of release 1.3 (Run 18)
   * - R25
     - serious
     - Removing the release 1.2 steps would break the long run: the
       hand-off depended on them, ``make signoff`` ran their
       configurations and CI built their sources.
     - The hand-off, ``make signoff``, CI and ``make clean`` were
       repointed to the levels built from RTL in the same step.
     - ``make -n signoff`` and CI (Run 17); ``make signoff`` of release
       1.3 (Run 18)
   * - R26
     - serious
     - The skew fix named release 1.1's own method, which hung the spare
       flops on the clock roots before the tree.
     - The spare flops' clock pins are tied low through the tree and then
       connected to the nearest ungated leaf, tried on the partition
       through the tree stage with skew and reach measured together.
     - Specification, section 11.2; Runs 17 and 18
   * - T1
     - test
     - Partition mutant 18 (the deskew's arrival compare with bit 4 of the
       receive read pointer stuck at 0) survived the top testbench.
     - A receive wait of 7 or 8 cycles and credit returns that carry the
       read pointer through both halves of its range.
     - ``+test=skew`` of the top testbench (Run 17)
   * - T2
     - test
     - No testbench placed an out-of-range pair at the edge of ``CLEAR``,
       an enable's load or a reset.
     - 24 cases, each at the edge found and one edge either side.
     - ``+test=skew`` and ``+test=reset`` of the partition testbench
       (Run 17)
   * - T3
     - test
     - No testbench told a clear that drops a loss at its own edge from a
       clear one edge later.
     - Losses at ``Q+3``, ``Q+4`` and ``Q+5`` of clears placed by their
       edge ``Q``.
     - ``+test=backpressure`` of the top testbench (Run 17)


-----------------------------------
5 The 1.1 GHz grade
-----------------------------------

The findings on the plan of the 1.1 GHz grade and of the work that prepares
it are listed below. The plan was corrected for each, and no requirement was
relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R27
     - serious
     - The deskew bound of 9 cycles was derived at 1.0 ns from 8.83 ns, so
       at 0.909 ns (9.71 cycles) a legal six-word skew could be judged out
       of range and stop tracking.
     - The bound is 10 cycles in the one netlist of both grades (Interface,
       section 5.1). It covers 8.83 ns with 0.26 ns to spare at 0.909 ns,
       and the worst occupancy stays 12 of 16 at 1.0 ns.
     - The 8.83 ns skew at several phases at 1.0 and 0.909 ns, never
       judged out of range, a skew beyond the bound judged, and the case
       failing at 0.909 ns on a copy with the bound at 9 (Run 23)
   * - R28
     - serious
     - Two ``+seed`` values giving different schedules would not show the
       seeding mended, since ``+seed`` already moves the core clock
       against the stream clocks.
     - Every process of the testbench draws from ``+seed`` alone. One
       ``+seed`` gives the same stimulus trace under two seeds of each
       simulator.
     - Trace comparison in both simulators, and ``+test=skew`` with seeds
       1 to 10 in both (Run 23)
   * - R29
     - serious
     - The grade's top limits kept 2.5 mW per SRAM, and its top would have
       taken the partition's power from the 1.0 GHz run.
     - The grade's limits count 2.75 mW per SRAM, and its top takes the
       partition's verdict and power from the grade's partition run.
     - ``cfm_top_g1100`` configuration; its power and IR-drop checks wait
       for the layout of the next release
   * - R30
     - serious
     - Locking the testbenches after RTL runs alone would leave a
       gate-level failure unmendable.
     - Gate-level simulation of all four configurations on netlists built
       from the head, before the lock.
     - ``gatesim`` of ``cfm_port``, ``cfm_top``, ``cfm_port_g1100`` and
       ``cfm_top_g1100`` (Run 23)
   * - R31
     - serious
     - A placement trial with ideal clocks cannot give the shortfall of a
       class of paths.
     - The trial runs through the clock tree with propagated clocks and
       states each class's shortfall from the trial and as run 18's routed
       slack less 91 ps.
     - Grade trial (Run 22)
