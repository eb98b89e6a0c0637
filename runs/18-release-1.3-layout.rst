..
   ----------------------------------------------------------------
   18-release-1.3-layout.rst
   Release 1.3: layout from RTL and sign-off
   ----------------------------------------------------------------

=====================================================
Run 18: release 1.3, both levels laid out and signed
=====================================================

1. Run
======

``make signoff`` ran in a clean clone of commit 582f378, placed beside the
working checkout so that the lock was compared, with an empty build folder
and 8 threads. It rebuilt both levels from RTL to GDS and the hand-off, ran
the sign-off command on ``cfm_port`` and ``cfm_top`` and then the own
checks, and every step passed in 42 min 41 s. ``signoff run --release``
then ran on each level with its own ``--out``. The lines below are from the
sign-off output (runs/reports/18-signoff.txt).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS cfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

The final layouts are identified by the hashes below (SHA-256).

.. table:: Final layouts

   =====================  ================================================================
   File                   SHA-256
   =====================  ================================================================
   cfm_port/final.gds     43e2dfcd23a58ce4bbfb88167e1678bc2ec393d32dfc1262b4b6b928d5447daa
   cfm_port/final.def     776dc793bb6a6f295ed507bd248e842c6ac822c7def84c632d9c0eee45dcbedc
   cfm_top/final.gds      470bd30774ef8b500f315399301c26dec520e06ea4162f645474cd9922cbfb59
   cfm_top/final.def      43599e42040d5afa6e250b2007f426e412d10ba871cb09a2ac62f0720dab8a47
   =====================  ================================================================

The hand-off's manifest names release 1.3 and commit 582f378. ``make
compare-abstracts`` against release 1.2's hand-off (run 16) found both
abstracts equal in outline and in every pin (366 and 875), supply pins
included. The partition is the same as in the trial of run 17, since the
flow repeats exactly at 8 threads.

2. Targets, release 1.2 against release 1.3
===========================================

The table below gives each figure of release 1.2 (run 16) beside release
1.3. Slack and power are the sign-off command's, the rest the own checks'.
The top's figures rest on the partition's views and the SRAM's
typical-only view, and are estimates.

.. table:: Release 1.2 and release 1.3

   ==========================================  ==========================  ==========================
   Figure                                      1.2 (run 16)                1.3 (run 18)
   ==========================================  ==========================  ==========================
   Partition setup, SS / FF                    +48.1 / +12.3 ps            +72.8 / +11.2 ps
   Partition hold, FF                          +8.8 ps                     +7.2 ps
   Top setup, SS / FF                          +75.2 / +40.9 ps            +65.2 / +35.5 ps
   Top hold, FF                                +7.9 ps                     +6.0 ps
   Flat setup SS / FF, hold FF                 +37.6 / +40.8, +7.6 ps      +56.1 / +36.1, +6.9 ps
   clk_core insertion from the top pin, SS     431.1 ps                    418.1 ps
   clk_core skew across, SS / FF               50.4 / 36.0 ps              54.6 / 47.1 ps
   Recovered-clock insertion, SS               260.5 ps                    271.2 ps
   Skew in the partition, rck_tx / rck_rx, SS  70.3 / 75.9 ps              61.1 / 55.4 ps
   Gray spread SS / FF                         36.9 / 16.4 ps              36.7 / 17.7 ps
   Gray delay SS / FF                          166.4 / 75.3 ps             167.2 / 75.1 ps
   Event latency                               11 cycles, every port       11 cycles, every port
   SLVT share (partition, top)                 8.8% (10.1%, 3.9%)          10.9% (12.7%, 4.4%)
   Power, partition / top                      7.552 / 75.499 mW           7.497 / 75.114 mW
   Static IR drop, partition / top             0.12% / 1.56%               0.13% / 1.56%
   Placed standard cells, all levels           107,553 with spares         106,780 with spares
   Spare share, partition / top                1.53% / 1.57%               1.54% / 1.60%
   Scan chains, partition / top flops          4,096 / 3,977               4,097 / 3,978
   Coverage and mutants                        as in run 17                as in run 17
   ==========================================  ==========================  ==========================

Three figures lost more than 5% of their limit. The ``clk_core`` skew
across the hierarchy at FF rose by 11.1 ps of its 100 ps. Its ends are both
top registers, a timeline frame-counter flop (earliest) and an event-queue
entry at the east edge (latest), so it comes from the top's own tree,
which was built anew on the new placement; it stays within release 1.0's
54.4 ps. The SLVT share rose by 2.1 points of 28. The partition's
placement-stage repair kept 2,555 SLVT cells where release 1.1's kept
2,020, from 2,629 and 2,522 after synthesis. Partition setup at SS gained
24.7 ps, so the slack gained is not the cause; the repair of the new
placement simply swapped back fewer cells. The top's FF hold lost 1.9 ps
against a hold uncertainty of 8 ps that the slack already excludes.

3. Recovered-clock skew
=======================

The target for release 1.3 is at most release 1.0's figures, 66.3 ps on
``rck_rx`` and 58.2 ps on ``rck_tx``, reached without earlier capture
leaves. ``rck_rx`` meets it at 55.4 ps. ``rck_tx`` misses it by 2.9 ps at
61.1 ps, after the three attempts of run 17: the spare flops hung on
leaves after the tree, the early ungated leaves delayed (kept), and all
early leaves delayed (55.8 ps on the partition alone, against 53.0 ps for
the kept attempt, dropped). The high end of ``rck_tx`` is the capture
flops' delay stage, as in every release, and the low end is now a gated
store leaf (``gen_store[15]``) that the tree builder brings in early. It is
listed with this figure and cause. Both figures are well inside the 80 ps
limit, and both improved on release 1.2's 70.3 and 75.9 ps.

4. Scan and spares
==================

Every flop but the synchronizers and reset synchronizers is in a chain.
The chain lists differ from release 1.2's by exactly two flops,
``u_deskew.pending_q`` in each partition (chain 5, 677 flops) and
``u_regs.lost_clear_q`` at the top. The partition's chains hold 628
(``rck_tx``), 764 (``rck_rx``) and 676, 676, 676 and 677 (``clk_core``)
flops, with one lockup latch in each recovered-clock chain, and the top's
own chains 977, 978, 977, 978 (``clk_core``) and 68 (``clk_reg``). The
scan shift check passed on all 6 partition and 29 top chains. The spare
flops are in no chain.

The spare plan holds 20 modules in the partition and 22 at the top. The
farthest flop lies 18.3 um from a spare of its kind in the partition (plan
22 um) and 30.6 um at the top (plan 35 um); on its own clock 15.6 um
(``rck_tx``), 14.8 um (``rck_rx``) and 17.0 um (``clk_core``) in the
partition, and 29.5 um (``clk_core``) and 25.4 um (``clk_reg``) at the top.
The event region's farthest reach, 65 to 67 um after release 1.2 used its
spares, is back within the plan.

5. Release run
==============

``signoff run --release`` passed on both levels, in folders of their own,
with the record compared with the figures that ``make signoff`` had just
written to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS cfm_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

runs/signoff.csv is the clone's, renewed by ``make signoff``, with the
rows of release 1.2's change configurations dropped.

6. Not done
===========

DRC ran on the windows that the sign-off runs drew: 36 of the
partition's 66 and 120 of the top's 600 (``scripts/drc_windows.py`` on
both runs' output; the release runs drew the same windows), with no marker
beyond the stock rules. The other windows, and the change-stage trial with
its regenerated move case, were not run. The pictures in doc/images
are of this layout (``make images`` in the same clone).
