..
   ----------------------------------------------------------------
   05-first-whole-signoff.rst
   First whole sign-off run of both levels
   ----------------------------------------------------------------

==========================================
Run 05: first whole sign-off of each level
==========================================

1. Run
======

The sign-off command ran in full on the partition and then on the top,
on the layout of run 04 (commit 080996b) with the testbench's nine runs
(commit 7ea7c7a), 6 cores each, side by side. The partition took 30
minutes and the top 47.

2. Verdicts
===========

The partition ended SIGNOFF OPEN and the top SIGNOFF FAIL. Every other
check passed, or had nothing to judge.

.. table:: Checks that did not pass

   ========  ===========  ===================================================
   Level     Check        Report line
   ========  ===========  ===================================================
   cfm_port  mutants      76.667 % (at least 85), 23 of 30 caught
   cfm_top   ir           drop/VDD: 2.9124 % (at most 2), 20.4 mV at
                          clkbuf_leaf_1__05207_ (150.768, 215.73)
   cfm_top   ir           drop/VSS: 3.004 % (at most 2), 21 mV at
                          u_sram_rty1.u_macro (162.962, 176.304)
   cfm_top   levels       the partition has no run of its own that passes
   both      record       runs/signoff.csv has no row yet
   ========  ===========  ===================================================

The main figures of the two runs are listed below.

.. table:: Figures

   ==============================  ===============  ===============
   Figure                          cfm_port         cfm_top
   ==============================  ===============  ===============
   Lines / branches covered        98.3 / 95.6%     99.7 / 98.7%
   Mutants caught, all / control   76.7 / 75%       90 / 85%
   Power (workload)                7.55 mW          45.0 mW
   Static IR drop                  0.10%            3.00%
   Setup / hold slack (ns)         0.006 / 0.012    0.030 / 0.008
   ==============================  ===============  ===============

3. Diagnosis and fixes
======================

The top's drop map, binned at 20 um, showed 5 to 7 mV spread evenly over
all the logic east of the partitions, about 1 mV over the partitions and
along the die's north and south margins, and peaks of 15 to 20 mV at the
SRAMs. The M9 straps are the supply pins and were nearly ideal, so the
drop lay below them. The M2 rails carry each cell's current to the
nearest M5 strap, and the top's M5 straps stood 10.8 um apart against
2.976 um in the partition, whose drop was 0.10%. M5 now runs at 2.7 um
and M6 at 5.4 um (commit f8f7da8).

The two misses of the own checks in run 04 were fixed in the same
rebuild (commit 560822f). Each SRAM clock pin now has its own buffer,
because a pin of 25 fF loads its net like about 55 register clock pins
and had delayed the registers beside it, and each recovered-clock chain
starts on a rising-edge flop. The mirror inputs lost their port buffers,
after the restitching had moved the partition's FF setup to -0.4 ps on
``mir_tx_data[37]``.

.. table:: Own checks before and after the rebuild

   ========================================  ==============  ==============
   Figure                                    Run 04          Rebuilt (06)
   ========================================  ==============  ==============
   clk_core skew across the hierarchy, SS    221.3 ps        49.7 ps
   clk_core skew across the hierarchy, FF    121.2 ps        33.9 ps
   clk_core insertion from the top pin, SS   496.9 ps        435.4 ps
   Flat timing, functional setup, SS         -134.9 ps       +47.4 ps
   Flat timing, functional setup, FF         -30.0 ps        +52.8 ps
   ========================================  ==============  ==============

The surviving mutants of the partition were handed to the testbench,
which gains runs aimed at them.
