..
   ----------------------------------------------------------------
   11-release.rst
   Release 1.0: make signoff and the release bars
   ----------------------------------------------------------------

====================================================
Run 11: release 1.0, make signoff and release bars
====================================================

1. Run
======

``make signoff THREADS=8`` ran in a clean clone of commit 9a3e0c8, placed
beside the working checkout so that the lock check had the locked limits to
compare with, and with its build folder empty. It rebuilt both levels from
RTL to GDS, wrote the hand-off with its manifest, ran a whole sign-off of
the partition and of the top with ``--record``, and then ``make checks``.
Every step passed, in 56 minutes 39 seconds. ``signoff run --release`` then
ran on each level of the same build, each with its own output folder.

The final netlists and DEF files of both levels are byte-identical to those
of run 10, and so are the tables of the own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

   signoff run signoff/cfm_port.toml --release
   SIGNOFF PASS cfm_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/cfm_top.toml --release
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project's limits with the locked ones and
passed, where runs 08 and 09 reported N/A from a clone that stood apart.
Both outline goals passed (5,341.2 um2 against 5,400 and 57,730 um2 against
58,300). The record check is not applicable in a run that writes the
record, and passed in the release runs against the figures just written.
At a release only the design's own bench counts, so the partition's
mutation share is 90% there (27 of 30) and 93.3% with its own bench.

The command's output is in ``runs/reports/11-signoff.txt``, the own checks'
tables in ``runs/reports/11-*.txt``, and the Gray-bus and event-latency
reports of the release in ``runs/reports/release-gray-bus.txt`` and
``runs/reports/release-latency.txt``.

2. Figures before and after
===========================

The table compares the release with runs 08 and 09, the last layout
without lockup latches.

.. table:: Runs 08 and 11

   ==========================================  ========================  ========================
   Figure                                      Run 08 / 09               Run 11
   ==========================================  ========================  ========================
   Partition setup, SS / FF                    +53.3 / +12.7 ps          +41.6 / +9.7 ps
   Partition hold, FF                          +12.6 ps                  +10.7 ps
   Top setup, SS / FF (estimate)               +52.3 / +39.4 ps          +69.7 / +34.3 ps
   Top hold, FF (estimate)                     +6.5 ps                   +8.6 ps
   Flat setup SS / FF, hold FF                 +43.9 / +40.1 / +7.6 ps   +30.0 / +35.5 / +7.8 ps
   Gray spread SS / FF                         41.5 / 18.2 ps            45.8 / 20.5 ps
   Gray delay SS / FF                          175.2 / 79.4 ps           172.4 / 78.2 ps
   clk_core insertion, rck insertion (SS)      437.4 / 269.5 ps          409.1 / 250.9 ps
   rck_rx skew in the partition (SS)           76.6 ps                   66.3 ps
   clk_core skew across the hierarchy (SS)     47.0 ps                   58.6 ps
   SLVT share                                  10.7%                     8.7%
   IR drop, partition / top                    0.15% / 1.56%             0.11% / 1.56%
   Placed standard cells                       105,368                   106,795
   Scan chains shifting one bit per flop       21 of 29                  29 of 29
   Timing views against the routed levels      not checked               worst 1.41 ps of 2 ps
   ==========================================  ========================  ========================

3. DRC windows of the top
=========================

After the release, drc-only runs of the top with the seeds whose draws add
most windows ran on the release build, each with its own output folder.
``scripts/drc_windows.py`` counts the windows checked:

.. code-block:: text

   rel11_top:   120 windows, 120 new, 120 of 600 so far
   cfm_top_s13: 120 windows,  50 new, 170 of 600 so far
   cfm_top_s5:  120 windows,  36 new, 206 of 600 so far
   cfm_top_s12: 118 windows,  33 new, 239 of 600 so far
   cfm_top_s11: 118 windows,  28 new, 267 of 600 so far
   cfm_top_s15: 120 windows,  23 new, 290 of 600 so far

Each passed with no marker beyond the rules that stock blocks break
(between 59,066 and 62,607 such markers a run). In two runs two clips map
to one tile each, and count once, so the total can only fall short of the
windows checked. A run takes about 31 minutes at 4 threads, and
the draws are random, so the whole top needs many more runs than were
made. The top's DRC over the whole die stays open.

4. Not checked or left open
===========================

The top's DRC covered 290 of its 600 windows on this layout after the
release runs and drc-only runs with seeds 13, 5, 12, 11 and 15, each with no marker
beyond the stock rules (section 3). Survivors 7 and
9 are not settled within the proof runner's limit (run 10). The top's
figures rest on the partition's views and the SRAM's typical-only view, and
are estimates.
