..
   ----------------------------------------------------------------
   19-change-trial-1.3.rst
   Trial of the metal-only change stage on release 1.3
   ----------------------------------------------------------------

===========================================================
Run 19: change-stage trial on the layouts of release 1.3
===========================================================

1. Run
======

The metal-only change stage (``make metal-eco THREADS=8``) was tried on the
layouts of release 1.3 in the clean clone of run 18, brought forward to
commit f178f0c, whose build is that of run 18 untouched (the hashes of both
levels' final GDS and DEF were checked against the run 18 record first).
The commits after 582f378 change only the trial patches, the move case,
records and documents, so no stage of the release layout was redone. The
stage wrote its results to ``build/metal_eco``.

The patches of release 1.1 named synthesis nets of that netlist, so both
were written again for the 1.3 netlists. The partition's pair now comes
from ``spare_core11``, 3.5 um from the tick register, where release 1.1's
``spare_core3`` now lies 28 um away. The top keeps ``spare_regs0`` beside
``u_regs.hold_write_q``. The move case moves ``spare_core11_buf`` two rows
up.

.. table:: Trial changes

   ==========  ============================  ==============================================  ===========  ======
   Level       Spare module and load         Nets rerouted                                   Cells moved  Time
   ==========  ============================  ==============================================  ===========  ======
   cfm_port    ``spare_core11``, D of        ``_17740_``, ``eco_trial_a``, ``eco_trial_b``,  0            24.5 s
               ``u_vc_track.tick_q``         ``spare_core11_low``
   cfm_top     ``spare_regs0``, D of         ``_10221_``, ``eco_trial_a``, ``eco_trial_b``,  0            20.4 s
               ``u_regs.hold_write_q``       ``spare_regs0_low``
   ==========  ============================  ==============================================  ===========  ======

The router reported no marker on either level, and this time it moved no
neighbouring net at the top (one in run 15). The mask change list
(``make check-masks``) found nine metal and via layers changed on each
level and no base layer.

2. Slack
========

The slack through the changed nets (``make changed-paths``) and the worst
slack of each level by the sign-off command are given below. The pair
costs 39 ps of setup at the partition and 33 ps at the top, and adds hold
margin. The levels' worst slacks did not move.

.. table:: Slack before and after

   ==================================  =====================  =====================
   Figure                              Release (run 18)       Changed
   ==================================  =====================  =====================
   ``tick_q`` D, setup SS / FF         +433.7 / +695.7 ps     +394.7 / +678.6 ps
   ``tick_q`` D, hold FF               +48.4 ps               +61.4 ps
   ``hold_write_q`` D, setup SS / FF   +4,679.2 / +4,944.4    +4,646.0 / +4,929.0
   ``hold_write_q`` D, hold FF         +15.8 ps               +28.1 ps
   Partition worst setup / hold (FF)   +11.2 / +7.2 ps        +11.2 / +7.2 ps
   Top worst setup / hold (FF)         +35.5 / +6.0 ps        +35.5 / +6.0 ps
   ==================================  =====================  =====================

3. Sign-off of the changes
==========================

``signoff/cfm_port_eco.toml`` and ``signoff/cfm_top_eco.toml`` ran with
``--only frozen,equiv,drc,lvs,timing,placement,bench,goals -j 2``, each
with its own output folder. The testbench is in the list this time, so the
top's throughput goal has its figure. Both passed every group that ran:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 76 s       (cfm_port_eco)
   PASS  bench        16 of 16 items passed, 898 s
   PASS  drc          3 of 3 items passed, 1384 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL cfm_port_eco (not signed off): 15 passed; not run: ...
   PASS  frozen       11 of 11 items passed, 246 s    (cfm_top_eco)
   PASS  bench        23 of 23 items passed, 558 s
   PASS  slack        36 of 36 items passed, 608 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL cfm_top_eco (not signed off): 15 passed; not run: ...

Each run measured 1.0 accepted word per cycle on the workload run. The
whole output is in ``runs/reports/19-change-trial.txt``.

4. Move case
============

``tests/cases/cfm_port.move.eco`` is the partition's trial patch with one
more line, which moves ``spare_core11_buf`` from 42.66 um to 43.2 um. The
stage reported the moved cell, an illegal placement and 12 router markers,
and make refused the result (``metal-eco-port``, exit 2). The frozen check
of the change's configuration, run on it with
``-D eco=build/metal_eco_move``, failed:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 61 s
           fail base_layers: 2 changes: spare_core11_buf (BUFx2_ASAP7_75t_R gone from 92.772 42.66 R0),
                spare_core11_buf (BUFx2_ASAP7_75t_R new at 92.772 43.2 R0)
           fail placement: 1 changes: spare_core11_buf (was 92.772 42.66 R0, is 92.772 43.2 R0)
   FAIL  goals        2 of 4 items passed, 0 s
           fail cells_moved: 1 (at most 0)

The goals group also gave an error for the die area, since that run left
out the placement check that measures it.

5. Not checked
==============

The changes were judged by the groups listed above and not by whole
sign-off runs, so coverage, mutants, power and IR drop were not run on
them. The patches keep the function, so they do not exercise the
equivalence check against a resynthesized netlist, which a change of
function needs. Each run's DRC covered the windows of its default draw
(36 and 120) on the changed layout, not every window.
