..
   ----------------------------------------------------------------
   15-metal-eco-trial.rst
   Trial of the metal-only change stage on the spare cells
   ----------------------------------------------------------------

===========================================================
Run 15: trial of the metal-only change stage
===========================================================

1. Run
======

The change stage (``make metal-eco``, ``flow/common/metal_eco_stage.tcl``)
was tried on the layouts of release 1.1 (run 14) in the working checkout,
whose build equals the release build. Each trial patch in ``eco/`` puts
the two inverters of one spare module into one net that has a wide setup
margin, so the function does not change. The stage wrote its results to
``build/metal_eco``, and the release layout was not touched.

The nets and the cost of each change are listed below. Time is the stage's
wall time at 8 threads, from reading the database to writing the
parasitics.

.. table:: Trial changes

   ==========  ============================  ==============================================  ===============  ======
   Level       Spare module and load         Nets rerouted                                   Cells moved      Time
   ==========  ============================  ==============================================  ===============  ======
   cfm_port    ``spare_core3``, D of         ``_17712_``, ``eco_trial_a``, ``eco_trial_b``,  0                12.2 s
               ``u_vc_track.tick_q``         ``spare_core3_low``
   cfm_top     ``spare_regs0``, D of         ``_10242_``, ``eco_trial_a``, ``eco_trial_b``,  0                10.9 s
               ``u_regs.hold_write_q``       ``spare_regs0_low``, and ``_07326_`` by the
                                             router
   ==========  ============================  ==============================================  ===============  ======

The router reported no marker on either level. In the partition the
frozen check counted the same four rerouted nets (``nets_rerouted=4``). At
the top it counted five: the router also rerouted a neighbouring net,
``_07326_``, whose wires the stage had left in place, to make room. The
stage destroys the wires of only the nets whose pins change, but it does
not stop the router from moving a neighbour's wires, so a change can touch
a few more nets than its patch names. A comparison of the two DEF files'
nets found no other difference.

2. Slack
========

The slack at the patched D input, by the router's timing with its own
extraction, and the worst slack of the level by the sign-off command, are
given below. The pair and its detour to the module cost 56 ps of setup at
the partition and 28 ps at the top, on paths with 434 ps and 4.7 ns to
spare, and add hold margin. The levels' worst slacks did not move.

.. table:: Slack before and after

   ==================================  =====================  =====================
   Figure                              Before (run 14)        After
   ==================================  =====================  =====================
   ``tick_q`` D, setup SS / FF         +434.5 / +704.2 ps     +378.9 / +680.2 ps
   ``tick_q`` D, hold SS / FF          +169.3 / +75.5 ps      +217.0 / +97.0 ps
   ``hold_write_q`` D, setup SS / FF   +4,673.1 / +4,945.5    +4,645.2 / +4,932.8
   ``hold_write_q`` D, hold SS / FF    +48.9 / +15.4 ps       +69.8 / +25.6 ps
   Partition worst setup / hold (FF)   +12.3 / +8.8 ps        +12.3 / +8.8 ps
   Top worst setup / hold (FF)         +40.9 / +7.9 ps        +40.9 / +7.9 ps
   ==================================  =====================  =====================

3. Sign-off of the changes
==========================

``signoff/cfm_port_eco.toml`` and ``signoff/cfm_top_eco.toml`` ran with
``--only frozen,equiv,drc,lvs,timing,placement,goals``. Both passed the
frozen, equivalence, DRC, LVS and timing checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed       (cfm_port_eco)
   PASS  equiv        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        30 of 30 items passed
   PASS  goals        4 of 4 items passed
   PASS  frozen       11 of 11 items passed     (cfm_top_eco)
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed

The top's goals ended in an error in that run, because its limits hold a
goal on the testbench's throughput and the run left out the testbench. A
second run of the top's configuration with
``--only placement,frozen,bench,goals`` passed all four, the goals of no
added, removed or moved cell among them.

4. Bad patch
============

``tests/cases/cfm_port.move.eco`` is the partition's trial patch with one
more line, which moves the spare buffer of ``spare_core3`` two rows up. The
stage reported the moved cell and an illegal placement, and make refused
the result (``metal-eco-port``). The frozen check of the change's
configuration, run on it with ``-D eco=build/metal_eco_move``, failed:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 48 s
           fail base_layers: 2 changes: spare_core3_buf (BUFx2_ASAP7_75t_R gone from 92.178 10.53 MX),
                spare_core3_buf (BUFx2_ASAP7_75t_R new at 92.178 11.07 MX)
           fail placement: 1 changes: spare_core3_buf (was 92.178 10.53 MX, is 92.178 11.07 MX)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=4

An earlier form of the configurations listed the layers that a change may
touch under ``layers``. That key names the layers held unchanged, so the
first runs failed on the new vias of the trial, which land on M1. The
partition now holds no layer beyond its base layers, and the top holds its
supply layers V7 to M9.

5. Not checked or left open
===========================

The changes were judged by the checks listed above and not by a whole
sign-off run, so the testbench on the patched netlists, coverage, mutants,
power and IR drop were not run on them. The patches keep the function, so
they do not show the equivalence check against a resynthesized netlist,
which a functional change needs. The output of each run is in
``runs/reports/15-metal-eco.txt``.
