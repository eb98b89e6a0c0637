..
   ----------------------------------------------------------------
   22-grade-trial.rst
   Trial of the 1.1 GHz grade to the clock trees
   ----------------------------------------------------------------

=========================================================
Run 22: trial of the 1.1 GHz grade to the clock trees
=========================================================

1. Run
======

The 1.1 GHz grade runs ``clk_core`` at 0.909 ns on the layout of the
1.0 GHz part, with every other clock, uncertainty and budget in ns as it is
(Specification, section 9.4). To measure what the shorter cycle costs, both
levels were built from RTL to the top's clock trees once with the grade's
constraints and once with the 1.0 GHz constraints, in folders of their own
under ``/var/cache/cfm/h_grade``, with 4 threads each and both at once:

.. code-block:: text

   make cts-top BUILD=/var/cache/cfm/h_grade/g1100 PORT_SDC=constraints/g1100/cfm_port.func.sdc \
     TOP_SDC=constraints/g1100/cfm_top.func.sdc PORT_VIEWS_SDC=constraints/g1100/cfm_port.views.sdc THREADS=4
   make cts-top BUILD=/var/cache/cfm/h_grade/g1000 THREADS=4

The top's clock trees need the partition's views, so each build also
routed the partition and wrote its views. Both builds passed every stage,
in 2 min 44 s (0.909 ns) and 2 min 38 s (1.0 ns). Their make logs are
``logs/g1100.make.log`` and ``logs/g1000.make.log`` in the same folder, and
each stage's log lies in its build folder.

Two settings did not reach every stage. The partition's views are written
from ``PORT_VIEWS_SDC``, and the 1.0 GHz views file sources the 1.0 GHz
functional constraints from its own folder. The grade build therefore
takes ``constraints/g1100/cfm_port.views.sdc``. The grade's SS view written
from the 1.0 GHz file differed in two values by 0.12 fs, so the period
hardly enters the views. The flat checks read ``cfm_top.func.sdc`` from the
constraints folder whatever ``TOP_SDC`` named. They now take ``TOP_SDC``
for ``func``, and with the default the 1.0 GHz flat timing of this run is
the same line for line as with the old scripts. After the grade's files
were added, ``make cts-top`` on the 1.0 GHz folder found nothing to redo.

2. Budgets
==========

The top's share of the partition's core-side paths is its register, up to
280 um of wire and setup, which do not shrink with the clock. The
partition's input and output delays therefore stay as they are, and its
own part of each path loses the whole 91 ps. The scan ports keep the
tester's 30% of the period. The budgets of both grades are listed below.

.. table:: Core-side and scan budgets of the partition

   ==========================================  ==================  ==================
   Budget                                      1.0 GHz             1.1 GHz
   ==========================================  ==================  ==================
   Input delay (max / min),                    500 / -30 ps        500 / -30 ps
   ``rec_sample``, ``cfg_*``
   Output delay (max / min), ``rec_valid``,    500 / -60 ps        500 / -60 ps
   ``rec_data``, ``vc_stall``, ``sts_*``
   Partition's own part after the 30 ps        470 ps              379 ps
   uncertainty
   Sign-off ``input_ns`` [min, max]            [-0.03, 0.50]       [-0.03, 0.50]
   Sign-off ``output_ns`` [min, max]           [-0.06, 0.50]       [-0.06, 0.50]
   Scan ports on ``clk_core``, max             300 ps              272.7 ps
   ==========================================  ==================  ==================

3. Slack by path class
======================

``make path-classes`` read each level's clock-tree database with the
constraints named by ``PORT_SDC`` and ``TOP_SDC``, propagated clocks and
parasitics estimated from the placement, and printed the worst setup path
at SS of each class. The flat figures are those of ``make
check-flat-timing CHECK_STAGE=early CHECK_PORT_STAGE=cts
CHECK_TOP_STAGE=cts`` on the same build. The 1.0 GHz build was also read
with the grade's constraints (``CHECKS`` set to ``checks_at909``), which
shows the layout of the 1.0 GHz part at 0.909 ns. The script reads the
constraints anew on the database, so the reference pins of the port
budgets can differ from the stage's, and a port figure by a few ps from
the stage's own report (+26.3 against +23.9 ps on ``rec_sample`` at the
grade). At each grade the classes, the flat check and the SLVT check
took 1 min 17 s together. Run 18 gives only each
level's worst path and the flat one, after routing, so its classes are left
open.

.. table:: Worst setup slack at SS by class, clock-tree stage (ps)

   ===================================  ========  ========  ==========  ============  ==============
   Class                                0.909 ns  1.0 ns    Shortfall   Run 18 less   1.0 GHz build
                                        trial     trial     at 0.909    91 ps         at 0.909 ns
   ===================================  ========  ========  ==========  ============  ==============
   Partition, register to register      +26.7     +56.3     0           -18.2 [#lv]_  -34.7
   Partition, core-side inputs          +26.3     +105.9    0           none          +14.9
   Partition, core-side outputs         +69.8     +140.3    0           none          +49.3
   Top, register to register            +41.7     +64.1     0           -25.8 [#lv]_  -26.9
   Top, into the SRAMs                  +436.6    +543.5    0           none          +452.5
   Top, out of the SRAMs                +592.6    +704.4    0           none          +613.4
   Top, ``evt_*`` and ``vc_stall`` out  +150.7    +208.3    0           none          +117.3
   Top, ``evt_tready`` in               +58.7     +113.8    0           none          +22.8
   Flat, ``clk_core`` cycle paths       +9.6      +56.3     0           -34.9         -34.7
   Flat, whole design                   -173.9    +56.3     173.9       -34.9         -34.7
   ===================================  ========  ========  ==========  ============  ==============

.. [#lv] Run 18's worst path of the level (+72.8 ps at the partition, +65.2
   ps at the top), whatever its class.

The register-to-register classes set each level's figure at 1.0 ns and on
the 1.0 GHz build at 0.909 ns. There the build loses exactly 91 ps on them
and comes within 17 ps of run 18's routed figures less 91 ps. The grade's own build
closes them at the clock-tree stage because synthesis and repair worked to
the shorter cycle (section 5). Its flat worst cycle path is the
partition's ``scan_out[2]`` through the top (+9.6 ps), whose tester share
shrank by 27 ps with the period. At the top the same path has +29.9 ps at
0.909 ns, +72.8 ps at 1.0 ns and +9.1 ps on the 1.0 GHz build at 0.909 ns.

.. code-block:: text

   0.909 ns trial, partition   core_reg_to_reg   26.7  u_decode_rx.seq_q[1]$_DFF_P_/QN -> u_seq_check.underflow_q$_DFF_P_/D
   0.909 ns trial, top         core_reg_to_reg   41.7  u_rec_rx0.repeat_data_q[8]$_DFF_P_/QN -> u_detect0.retx_growth_q[15]$_DFF_P_/D
   1.0 GHz build at 0.909 ns   core_reg_to_reg  -34.7  u_seq_check.gen_vc[11].newest_q[1]$_DFFE_PP_/QN -> u_seq_check.gen_vc[11].acked_q[10]$_DFFE_PP_/D
   1.0 GHz build at 0.909 ns   core_reg_to_reg  -26.9  u_reset_sync_core.stage2_q$_DFF_P_/QN -> u_event_queue.tdata_q[23]$_DFF_P_/D

4. Flat miss on a reset bound
=============================

The flat check of the grade build failed on the bound of ``rst_core_n``,
which does not depend on the period:

.. code-block:: text

   MISS  func SS clk_core setup slack -173.9 ps at u_port3/u_elastic_tx.rd_gray_q[2]$_DFFE_PP_/D
   Startpoint: rst_core_n (input port)
                      957.1   data arrival time
               800.0  800.0   max_delay

Synthesis of the grade merged the test bypass of ``u_reset_sync_core``
(``test_mode ? rst_in_n : stage2_q``) into one ``OA222`` that keeps the
redundant consensus term of the two data inputs. With ``test_mode`` held at
0 that term changes nothing, but case analysis stops a path only at a gate
whose output it makes constant, so ``rst_core_n`` stays timed through the
term into the reset logic of the elastic buffer's read pointers. The path
arrives at 957 ps against the top's 0.8 ns bound. The partition bounds its
reset pins only to the first synchronizer stage, and the top times the
pin through the view, which credits the partition's clock insertion
(+23.0 ps at the grade, +541.1 ps at 1.0 ns). Only the flat check reads the
whole path. The 1.0 GHz build's worst reset bound is +347.5 ps, to the
synchronizer's first stage.

5. Cells and SLVT share
=======================

The counts below are those of ``make check-slvt`` on the clock-tree
stage's netlists, spare cells included and taps left out.

.. table:: Cells and SLVT share at the clock-tree stage

   ===================================  ================  ================
   Level                                1.0 ns trial      0.909 ns trial
   ===================================  ================  ================
   ``cfm_port``, each placement         21,068, 12.4%     22,480, 18.3%
   ``cfm_top``, own cells               17,643, 2.8%      17,491, 5.2%
   Design, 4 x ``cfm_port`` + top       101,915, 10.7%    107,411, 16.1%
   ===================================  ================  ================

The grade's partition holds 1,412 more cells (6.7%) and 1,506 more SLVT
cells than the 1.0 GHz one. The design's SLVT share stays well within the
28% limit. Run 18's routed layout holds 106,780 cells at 10.9%.

The partition was routed in both builds. The flow's own figures at its
final stage, with extracted parasitics, are +24.8 ps setup at SS (worst path
``rec_sample`` to the enable of ``u_record``'s capture clock gate), +9.1 ps
at FF and +8.6 ps hold at FF for the grade, and +52.2, +9.7 and +8.6 ps at
1.0 ns. Run 18's sign-off gave +72.8, +11.2 and +7.2 ps.

6. To close
===========

The grade is the layout of the 1.0 GHz part, so that layout must meet
0.909 ns:

* Partition register to register on ``clk_core``: 34.7 ps short at the
  clock-tree stage, about 18 ps by run 18's routed figure. The flat miss is
  the same path.
* Top register to register on ``clk_core``: 26.9 ps short at the clock-tree
  stage, about 26 ps by run 18.
* The flat reset bound of section 4, 173.9 ps, whenever synthesis runs to
  0.909 ns as in this trial. The test bypass must be kept whole, or the
  path shown false and cut by a reasoned exception.

The core-side inputs (+14.9 ps), ``evt_tready`` (+22.8 ps) and the top's
``scan_out[2]`` (+9.1 ps) meet 0.909 ns on the 1.0 GHz build with little to
spare. The SRAM paths, the event outputs and the core-side outputs keep
over 49 ps.

7. Not run
==========

The top was not routed at either grade, and no sign-off run or
configuration of the grade was made, so hold, FF setup and the flat figures
are not checked on routed parasitics. The clock tree, Gray-bus, latency and
scan checks were not run on either build. The reset path of section 4 was
not proven false. The 1.0 GHz build at 4 threads is not run 18's layout.
Its top placed 21 spare modules (336 cells) where run 18 has 22 (352). At
0.909 ns the synthesis estimate counted the crossings from the store words
to ``pop_data`` and from the read data to ``clk_reg`` as missed by up to
156 ps and 416 ps, while the layout stages time them by their 0.8 ns
bounds, which they meet. That was not followed further. The lines cited
are in ``runs/reports/22-grade-trial.txt``.
