..
   ----------------------------------------------------------------
   12-drc-windows.rst
   Top DRC windows on the rebuilt release layout, last proofs
   ----------------------------------------------------------------

=================================================================
Run 12: top DRC windows on the rebuilt release layout, proofs
=================================================================

1. Layout
=========

The build folder of run 11 was not kept, so ``make layout THREADS=8`` rebuilt
both levels from commit 837929e, whose RTL, constraints, layout scripts and
sign-off configuration are those of release 1.0 (9a3e0c8). It took about three
minutes. The rebuilt layout gives the figures of run 11, so the runs below
judge the release layout:

.. code-block:: text

   check_utilization.py   cfm_port 21022 standard cells, cfm_top 22707, design 106795
   signoff --only slack   cfm_top: setup_slack_ns=0.034331 hold_slack_ns=0.008607

The six draws of run 11 (the release run's and seeds 13, 5, 12, 11 and 15)
were drawn again on this layout. Each was started and stopped once its clips
were written, and every clip matched the window counts of run 11's record. On
the partition the six draws of run 10 were regenerated the same way, and still
cover all 66 windows.

The partition's timing views were checked for a fast view that carries slow
delays, which happens when several corners are loaded in one session. Each
view is written in a session of its own, and the FF view's clock-to-output of
``rec_data[0]`` starts at 219.2 ps against 435.0 ps in the SS view.
``check_timing_models.py`` compares every arc of each view with its routed
level at its own corner (run 11: worst 1.41 ps).

2. Window count corrected
=========================

The first count voted for a clip's tile by the extent of every layer. A clip
over an SRAM holds few routing shapes and, at its west edge, a sliver of a
standard cell, so the cell layers outvoted the metal and the clip was taken
for the tile to its west. In the release run's draw, clip 100 was counted as
tile (15, 23), which clip 70 had checked, while tile (16, 23), over the SRAM,
went uncounted. The count now reads only the routing layers, whose shapes a
clip keeps whole when they touch its window widened by about 0.6 um, and
takes the one tile, widened by 0.7 um, that every such shape touches. It
fails unless exactly one tile fits, and it failed on a clip merged from two
windows. Every clip of every run below maps to its own tile. The six draws of
run 11 cover 300 windows by this count, not 290.

3. DRC runs
===========

``signoff run signoff/cfm_top.toml --only drc --seed N -j 6`` ran for each
seed below, two at a time, each with its own output folder, in 14 to 19
minutes. The draws favour the windows of the top's own logic, so the seeds
were chosen from the draws of about 230 seeds, listed by starting each run
and stopping it once its clips were written, taking each time the seed that
added most windows. Every run passed, with no marker beyond the rules that
stock blocks break (between 59,150 and 62,411 such markers in 15 or 16
rules a run).

The count of ``scripts/drc_windows.py`` over all runs, in the order run, is
below (``runs/reports/12-drc-windows.txt``). The first six are the draws of
run 11.

.. code-block:: text

   rel11_top: 120 windows, 120 new, 120 of 600 so far
   cfm_top_s13: 120 windows, 51 new, 171 of 600 so far
   cfm_top_s5: 120 windows, 39 new, 210 of 600 so far
   cfm_top_s12: 120 windows, 37 new, 247 of 600 so far
   cfm_top_s11: 120 windows, 30 new, 277 of 600 so far
   cfm_top_s15: 120 windows, 23 new, 300 of 600 so far
   cfm_top_s18: 120 windows, 22 new, 322 of 600 so far
   cfm_top_s2: 120 windows, 20 new, 342 of 600 so far
   cfm_top_s19: 120 windows, 16 new, 358 of 600 so far
   cfm_top_s24: 120 windows, 15 new, 373 of 600 so far
   cfm_top_s35: 120 windows, 17 new, 390 of 600 so far
   cfm_top_s37: 120 windows, 16 new, 406 of 600 so far
   cfm_top_s26: 120 windows, 15 new, 421 of 600 so far
   cfm_top_s58: 120 windows, 15 new, 436 of 600 so far
   cfm_top_s73: 120 windows, 13 new, 449 of 600 so far
   cfm_top_s54: 120 windows, 12 new, 461 of 600 so far
   cfm_top_s82: 120 windows, 11 new, 472 of 600 so far
   cfm_top_s86: 120 windows, 11 new, 483 of 600 so far
   cfm_top_s91: 120 windows, 11 new, 494 of 600 so far
   cfm_top_s94: 120 windows, 11 new, 505 of 600 so far
   cfm_top_s22: 120 windows, 8 new, 513 of 600 so far
   cfm_top_s69: 120 windows, 8 new, 521 of 600 so far
   cfm_top_s114: 120 windows, 8 new, 529 of 600 so far
   cfm_top_s52: 120 windows, 7 new, 536 of 600 so far
   cfm_top_s80: 120 windows, 6 new, 542 of 600 so far
   cfm_top_s125: 120 windows, 6 new, 548 of 600 so far
   cfm_top_s155: 120 windows, 7 new, 555 of 600 so far
   cfm_top_s162: 120 windows, 6 new, 561 of 600 so far
   cfm_top_s56: 120 windows, 5 new, 566 of 600 so far
   cfm_top_s65: 120 windows, 4 new, 570 of 600 so far
   cfm_top_s152: 120 windows, 4 new, 574 of 600 so far
   cfm_top_s20: 120 windows, 4 new, 578 of 600 so far
   cfm_top_s71: 120 windows, 3 new, 581 of 600 so far
   cfm_top_s154: 120 windows, 3 new, 584 of 600 so far
   cfm_top_s17: 120 windows, 2 new, 586 of 600 so far
   windows checked: 586 of 600 (20 x 30)

4. Not checked
==============

Fourteen of the top's 600 windows have not been checked on this layout, by
column and row of the 20 x 30 grid, from the south-west corner:

.. code-block:: text

   0,24 2,3 3,14 4,16 6,8 6,9 7,12 8,13 8,27 9,27 10,17 16,11 18,3 18,12

Eleven lie in the partitions' column, where the partition's own DRC has
checked all of its 66 windows, though not the top's wiring over them. Of the seeds drawn but not run, the best adds two of them, so the rest
needs a wider search of seeds and more runs than this session allowed.
The top's DRC over the whole die therefore stays open.

5. Proofs of the last survivors
===============================

Partition mutants 7 and 9 are now proved equivalent under the documented
rules. The window lemma of mutant 7 asserts its claim together with
invariants that make it inductive and rests on a new lemma of the buffer's
state when either side leaves reset; k-induction proves it in 10 s, where PDR
took 938 s. Mutant 9 is proved with cut points, each asserted equal to the
mutant's own signal in every step, and a lemma on the core's reset
handshake. The proof needs the core reset held for its minimum length from
power-up, which Interface, section 3.3, now states. ``make proofs`` passes:

.. code-block:: text

   PROVED    record_capture          8 s
   PROVED    record_readers          7 s
   PROVED    regs_cmd_wdata         55 s
   PROVED    deskew_pop              3 s
   PROVED    elastic_release        17 s
   PROVED    elastic_window         10 s
   PROVED    elastic_store_entry     5 s
   PROVED    elastic_store_clock    10 s
   PROVED    echo_handshake          1 s
   PROVED    elastic_echo           46 s

``make proofs-fault`` still reports the caught mutant FAILED, with a
counterexample in 3 s.

6. Before and after
===================

The table compares the state after run 11 with this run.

.. table:: Runs 11 and 12

   ===================================  =====================  =====================
   Figure                               Run 11                 Run 12
   ===================================  =====================  =====================
   Top DRC windows checked              290 (old count)        586 of 600
   Partition DRC windows checked        66 of 66               66 of 66
   Top DRC runs on the layout           6                      35
   Markers beyond stock rules           0                      0
   Survivors proved                     13, 98                 7, 9, 13, 98
   ``make proofs``                      fails, 2 of 8 open     passes, 10 of 10
   ===================================  =====================  =====================
