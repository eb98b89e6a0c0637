..
   ----------------------------------------------------------------
   21-drc-windows-1.3.rst
   DRC windows on the layout of release 1.3
   ----------------------------------------------------------------

===========================================================
Run 21: DRC windows on the layout of release 1.3
===========================================================

1. Layout
=========

The runs below judge the layout of run 18, in the clean clone of that run
(its build folder untouched, later commits changing no layout input). The
hashes of both levels' final GDS and DEF were checked against the run 18
record before the first run: ``cfm_port`` GDS 43e2dfcd..., DEF 776dc793...;
``cfm_top`` GDS 470bd307..., DEF 43599e42.... Each run first holds the GDS
to the database, and both items passed in every run.

2. Mapping the draws
====================

Each drc-only run checks a sample of windows that its seed draws from the
layout: 36 of the partition's 66 and 120 of the top's 600. The draws of
earlier layouts do not carry over, so the draws were mapped on this layout
first. Each listed seed was started at one thread with its own output
folder and stopped once its clips were written (about 4 to 5 minutes at
the top, under one at the partition), and its clips were mapped to windows
with the tile rule of ``scripts/drc_windows.py``; the clips were then
deleted. At the top 212 seeds were mapped (1 to 115, 301 to 328, 451 to 462
and 601 to 657), and at the partition 16 (1 to 16). The seeds to run were chosen greedily, each time the one
that added most windows not yet checked or being checked, and the choice
was renewed as runs ended and draws were mapped.

The draws favour the top's own logic. Windows over the partitions and the SRAMs are drawn
rarely: each of the last four top windows checked was drawn by only two to
five of the 212 mapped seeds. Three of them (3,14, 6,9 and 10,17) were also
among the last windows found on release 1.0's layout (run 13).

3. DRC runs
===========

``signoff run signoff/<level>.toml --only drc --seed N`` ran for each seed
below, with its own output folder, three to five at a time (``-j 2`` for
the partition, ``-j 3`` at the top and ``-j 4`` for its last four). Every run passed with no marker beyond
the rules that stock blocks break. The SRAMs have no layout and are
checked as their LEF pins, as in every earlier run. One run's lines (seed
7) are below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1396 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 58144 markers lie in 16 rules that stock blocks break too, and are not judged

The partition's three runs and the top's 42 runs are listed below in the order
they ended, with the markers of the stock rules and the number of those
rules, as each run's report gives them. Two starts of seeds already
running (638 and 644) were refused by the command because their folder was
in use, and a second start of seed 43 emptied its finished folder and ran
it again with the same result; only complete runs are listed.

.. table:: Partition DRC runs of run 21

   =======  =======  =============  ===============  =============
   Seed     Result   Items failed   Stock markers    DRC time (s)
   =======  =======  =============  ===============  =============
   16       pass     0              16,108 in 11     772
   4        pass     0              15,869 in 11     784
   1        pass     0              16,271 in 10     664
   =======  =======  =============  ===============  =============

.. table:: Top DRC runs of run 21

   =======  =======  =============  ===============  =============
   Seed     Result   Items failed   Stock markers    DRC time (s)
   =======  =======  =============  ===============  =============
   7        pass     0              58,144 in 16     1,396
   6        pass     0              59,208 in 16     1,454
   48       pass     0              59,149 in 16     1,462
   3        pass     0              59,881 in 16     1,533
   58       pass     0              61,025 in 16     1,562
   73       pass     0              60,497 in 16     2,108
   18       pass     0              60,257 in 16     2,015
   12       pass     0              59,279 in 16     1,795
   5        pass     0              58,933 in 16     1,624
   324      pass     0              57,985 in 16     1,626
   86       pass     0              60,162 in 16     1,654
   11       pass     0              61,397 in 16     1,596
   93       pass     0              61,062 in 16     1,430
   35       pass     0              61,458 in 16     1,604
   69       pass     0              61,777 in 16     1,595
   57       pass     0              61,906 in 16     1,608
   15       pass     0              62,424 in 16     1,774
   328      pass     0              58,902 in 16     1,670
   107      pass     0              60,102 in 16     1,696
   461      pass     0              58,729 in 16     1,960
   56       pass     0              61,004 in 16     2,006
   17       pass     0              60,496 in 16     1,627
   612      pass     0              58,492 in 16     1,439
   326      pass     0              61,435 in 16     1,480
   451      pass     0              59,209 in 16     1,452
   63       pass     0              59,689 in 16     1,432
   625      pass     0              60,337 in 16     1,423
   38       pass     0              59,095 in 16     1,400
   112      pass     0              59,146 in 16     1,432
   637      pass     0              62,370 in 16     1,505
   643      pass     0              60,475 in 16     1,479
   19       pass     0              59,396 in 16     1,414
   618      pass     0              59,918 in 16     1,431
   43       pass     0              59,577 in 16     1,336
   644      pass     0              60,715 in 16     1,330
   638      pass     0              60,252 in 16     1,387
   650      pass     0              60,889 in 16     1,368
   459      pass     0              60,873 in 16     1,417
   111      pass     0              59,874 in 16     1,376
   114      pass     0              59,862 in 16     1,382
   106      pass     0              60,604 in 16     1,390
   27       pass     0              60,362 in 16     1,391
   =======  =======  =============  ===============  =============

4. Count
========

The count by ``scripts/drc_windows.py``, over the draw of ``make signoff``
(run 18) and the runs above in the order run, is in
``runs/reports/21-drc-windows.txt``. Its last lines are below.

.. code-block:: text

   cfm_top_s650: 120 windows, 2 new, 594 of 600 so far
   cfm_top_s459: 120 windows, 2 new, 596 of 600 so far
   cfm_top_s111: 120 windows, 1 new, 597 of 600 so far
   cfm_top_s114: 120 windows, 1 new, 598 of 600 so far
   cfm_top_s106: 120 windows, 1 new, 599 of 600 so far
   cfm_top_s27: 120 windows, 1 new, 600 of 600 so far
   windows checked: 600 of 600 (20 x 30)
   exit 0

The partition's count reached all 66 windows with the third run and
exited with 0, and the top's reached all 600 with its last run and
exited with 0.

5. Not checked
==============

Every window of both levels of this layout has now been checked: the
partition's 66 over four draws and the top's 600 over 43, with no marker
beyond the stock rules.

The markers of the stock rules are not judged, by the sign-off command's
rule for the kit, which has no sign-off deck. The SRAMs are
checked only as their LEF pins. No single run checked a whole die.

A first attempt at this run filled the disk: the mapping runs' clips take
about 1 GB per top seed, and 52 mapped seeds were kept before their clips
were counted. Every run then in progress, two DRC runs, two partition DRC
runs and the top's change-stage sign-off among them, stopped with write
errors and was run again from the start; none of their partial results is
counted. The mapping then deleted each seed's clips once counted.
