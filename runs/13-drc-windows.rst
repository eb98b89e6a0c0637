..
   ----------------------------------------------------------------
   13-drc-windows.rst
   Last top DRC windows on the release layout
   ----------------------------------------------------------------

=================================================================
Run 13: last top DRC windows on the release layout
=================================================================

1. Layout
=========

The runs below judge the layout that run 12 rebuilt from commit 837929e
(release 1.0's RTL, constraints, layout scripts and sign-off
configuration). The build folder was kept from run 12 and not rebuilt, and
no RTL, constraint, layout script or sign-off configuration has changed
since. Each run first holds
the GDS to the database, and both items passed in every run:

.. code-block:: text

   PASS  gds/wires   0 wires, vias or pins of the database are missing from the GDS
   PASS  gds/cells   0 cells differ between the GDS and the database

2. Choice of seeds
==================

Run 12 left 14 of the top's 600 windows unchecked. Its list of candidate
seeds had been mapped partly with the first window count, which run 12
corrected. Of the 88 seeds that the list showed drawing any of the 14,
the 17 that drew two of them and the seven lowest of the rest were started
again, twelve at a time at one thread each, and stopped once their 120
clips were written (about 280 s each). Their clips were mapped with the corrected count of
``scripts/drc_windows.py``, which agreed with the list on the missing
windows for all 24.

The windows over the partitions are drawn rarely, because the draws favour
the top's own logic. Each missing window was drawn by 4 to 12 of the 237
seeds listed. Six seeds draw two missing windows each, none of them
shared, and two more add the last two, so eight runs were enough. The
table below lists them.

.. table:: Seeds run and the windows that each adds

   =======  =======================
   Seed     Missing windows drawn
   =======  =======================
   76       6,8 and 18,3
   81       6,9 and 7,12
   120      3,14 and 4,16
   134      0,24 and 18,12
   135      8,27 and 10,17
   207      9,27 and 16,11
   210      2,3 (and 18,3)
   16       8,13
   =======  =======================

3. DRC runs
===========

``signoff run signoff/cfm_top.toml --only drc --seed N -j 3`` ran for each
seed above, four at a time, each with its own output folder, in 25 to 27
minutes. Every run passed with no marker beyond the rules that stock blocks
break. The SRAMs have no layout and are checked as their LEF pins, as in
every earlier run. The lines of one run's report are below (seed 16).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1523 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 60793 markers lie in 16 rules that stock blocks break too, and are not judged

The figures of each run are listed in the table below.

.. table:: DRC runs of run 13

   =======  =======  ==================  =====================  ===========
   Seed     Result   Markers (judged)    Stock markers, rules   Time (s)
   =======  =======  ==================  =====================  ===========
   76       pass     0                   60,997 in 16           1,632
   81       pass     0                   61,926 in 16           1,605
   120      pass     0                   61,522 in 16           1,599
   134      pass     0                   61,766 in 16           1,591
   135      pass     0                   59,813 in 16           1,537
   207      pass     0                   60,063 in 16           1,531
   210      pass     0                   61,369 in 16           1,528
   16       pass     0                   60,793 in 16           1,523
   =======  =======  ==================  =====================  ===========

The count over all 43 runs on this layout, in the order run, ends as shown
below (``runs/reports/13-drc-windows.txt``). Its first 35 lines equal those
of run 12, and it exits with 0 only when no window is left.

.. code-block:: text

   cfm_top_s17: 120 windows, 2 new, 586 of 600 so far
   cfm_top_s76: 120 windows, 2 new, 588 of 600 so far
   cfm_top_s81: 120 windows, 2 new, 590 of 600 so far
   cfm_top_s120: 120 windows, 2 new, 592 of 600 so far
   cfm_top_s134: 120 windows, 2 new, 594 of 600 so far
   cfm_top_s135: 120 windows, 2 new, 596 of 600 so far
   cfm_top_s207: 120 windows, 2 new, 598 of 600 so far
   cfm_top_s210: 120 windows, 1 new, 599 of 600 so far
   cfm_top_s16: 120 windows, 1 new, 600 of 600 so far
   windows checked: 600 of 600 (20 x 30)

Every window of both dies has now been checked on the release layout, the
partition's 66 in run 10 and the top's 600 in runs 11 to 13, with no marker
beyond the stock rules.

4. Not checked
==============

The markers of the 16 stock rules are not judged, by the sign-off
command's rule for the kit, which has no sign-off deck. The SRAMs are
checked only as their LEF pins, because the kit gives them no layout. The
windows were checked in 43 separate runs of 120 windows each, and no
single run has checked the whole die.

5. Before and after
===================

The table compares the state after run 12 with this run.

.. table:: Runs 12 and 13

   ===================================  =====================  =====================
   Figure                               Run 12                 Run 13
   ===================================  =====================  =====================
   Top DRC windows checked              586 of 600             600 of 600
   Partition DRC windows checked        66 of 66               66 of 66
   Top DRC runs on the layout           35                     43
   Markers beyond stock rules           0                      0
   ===================================  =====================  =====================
