..
   ----------------------------------------------------------------
   08-release.rst
   SLVT capture flops and the clean sign-off run
   ----------------------------------------------------------------

==================================================
Run 08: SLVT capture flops and the clean sign-off
==================================================

1. Cause and fix
================

Run 06 left one setup miss in the partition, at FF on a mirror input into
its falling-edge capture flop. The partition's input budget of 580 ps is
the same at every corner, while the capture clock's insertion is least at
FF, and the port buffer and the RVT flop's setup time took the rest:

.. code-block:: text

   Startpoint: mir_tx_data[37] (input port clocked by rck_tx)
   Endpoint: u_elastic_tx.capture_data_q[37]$_DFF_N_ (falling edge)
                        580.0  580.0 v input external delay
     1    5.5    8.5   16.3  601.8 v input1299/Y (BUFx6f_ASAP7_75t_SL)
                10.8    2.4  604.2 v u_elastic_tx.capture_data_q[37]$_DFF_N_/D (SDFLx1_ASAP7_75t_R)
                        85.2  725.0   clock network delay (propagated)
                      -104.0  621.0   inter-clock uncertainty
                       -17.2  603.8   library setup time
                               -0.4   slack (VIOLATED)

Three changes were measured on the routed partition of run 06 before the
flow was changed. Another delay stage on the capture leaves would have
added about 20 ps at SS to the capture flops, which already arrive last,
and the domain's skew (65.9 ps for ``rck_tx`` at SS) would have passed its
80 ps limit. Resizing the 82 port buffers moved the slack by less than
1 ps either way. Making the 146 capture flops SLVT gave +6.0 ps at FF on
the transmit side and +34 to +45 ps on the paths out of the capture flops
at SS:

.. table:: Capture flop threshold on the routed partition of run 06

   =====================================  ==========  ==========  ==========
   Worst slack (ps)                       RVT         LVT         SLVT
   =====================================  ==========  ==========  ==========
   Mirror to capture, transmit, FF        -0.4        +2.2        +5.6
   Mirror to capture, receive, FF         +10.9       +14.3       +17.9
   Capture onward, transmit, SS           +55.2       +77.1       +89.3
   Capture onward, receive, SS            +27.0       +56.2       +72.3
   =====================================  ==========  ==========  ==========

The clock-tree stage now swaps the capture flops to SLVT before the tree is
built (commit 8928678). The routed partition's FF setup slack after the ECO
stage went from -0.4 ps to +10.6 ps. The route, ECO and finishing steps of
both levels were then moved into shared scripts (commit 466785e); a rebuild
from the routed clock-tree stage gave byte-identical netlists, DEF, SPEF
and abstract.

2. Run
======

``make signoff`` ran as one target in a clean clone of commit 138c950 with
an empty build folder, at 8 threads, in 61 minutes: layout and hand-off
views of both levels, the sign-off command in full on the partition and
then on the top (each with ``--record``), and the project's own checks.
Every step passed and both levels ended SIGNOFF PASS. The command's output
is in ``runs/reports/08-signoff.txt`` and the own checks' tables in
``runs/reports/08-*.txt``. The figures that the command recorded are in
runs/signoff.csv.

The layout was later written again in the same build folder at 4 threads.
The thread count is part of each stage's stamp, so every stage was rerun,
and the final netlists, DEF and SPEF of both levels were byte-identical to
those of the sign-off run.

.. table:: Sign-off figures, run 06 and run 08

   ==============================  ===============  ===============  ===============  ===============
   Figure                          cfm_port 06      cfm_port 08      cfm_top 06       cfm_top 08
   ==============================  ===============  ===============  ===============  ===============
   Verdict                         OPEN             PASS             OPEN             PASS
   Setup slack SS / FF (ps)        +33.6 / -0.9     +53.3 / +12.7    +83.2 / +28.3    +52.3 / +39.4
   Hold slack SS / FF (ps)         +35.7 / +10.0    +35.9 / +12.6    +33.5 / +7.9     +31.4 / +6.5
   Static IR drop                  0.12%            0.15%            1.55%            1.56%
   Power (workload)                7.46 mW          7.53 mW          45.0 mW          75.2 mW
   Lines / branches covered        100 / 99.4%      100 / 99.4%      100 / 99.7%      100 / 99.7%
   Mutants caught, all / control   90 / 95%         90 / 95%         96.7 / 90%       96.7 / 90%
   Router markers, DRC             0, 0             0, 0             0, 0             0, 0
   ==============================  ===============  ===============  ===============  ===============

The top's power in run 08 counts each of the four partitions with the power
of the partition's own run (7.5 mW each), which the partition's passing run
gave it. In run 06 they were left out. The top's slack is timed through the
partition's views, and paths into the SRAMs rest on their typical-only
view, so those figures are estimates. Flat timing across the hierarchy
covers the partitions' insides.

.. table:: Own checks, run 08

   ==========================================  ==============================
   Check                                       Result
   ==========================================  ==============================
   Flat timing, worst setup SS / FF            +43.9 / +40.1 ps
   Flat timing, worst hold SS / FF             +30.3 / +7.6 ps
   clk_core skew across the hierarchy SS / FF  47.0 / 39.9 ps (limit 100)
   clk_core insertion from the top pin, SS     437.4 ps (limit 595)
   Recovered-clock insertion, SS               269.5 ps (limit 350)
   Skew within a partition, worst              76.6 ps, rck_rx at SS (80)
   Gray-bus spread SS / FF                     41.5 / 18.2 ps (150)
   Gray-bus delay SS / FF                      175.2 / 79.4 ps (800)
   Event latency                               11 cycles on every port
   SLVT share                                  10.7% of 105,368 instances
   Utilization, final                          64.1% partition, 54.1% top
   Reset X-propagation, scan shift             pass at both levels
   ==========================================  ==============================

3. Not checked or left open
===========================

The lock check had nothing to compare in the clone, which stood apart from
the locked limits, and reported N/A. It was run alone in the working
checkout at the same commit and passed at both levels.

The receive clock's skew within the partition, 76.6 ps at SS, is 3.4 ps
inside its limit, because the capture leaves are clocked late on purpose.

The mutation check passes at both levels, with survivors. At the
partition: the capture clock gate's enable with ``!rst_n`` inverted
(``cfm_record.v`` line 105), an inverted gated clock of one store entry
(``cfm_clock_gate.v`` line 33), a stuck first stage of the read-side
in-reset synchronizer (``cfm_sync.v`` line 15), and ``!start_load`` stuck
at 1 (``cfm_record.v`` line 38). At the top: the same clock-gate enable
mutant in ``u_port3``, and two conditions of the register block
(``cfm_regs.v`` lines 152 and 297).

The scan weakness of the recovered-clock chains stands as listed in the
specification's scan section.
