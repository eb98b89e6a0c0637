..
   ----------------------------------------------------------------
   06-rebuild.rst
   Rebuild with the clock, scan and grid fixes
   ----------------------------------------------------------------

===================================================
Run 06: rebuild with the clock, scan and grid fixes
===================================================

1. Run
======

Both levels were rebuilt from RTL to GDS with the fixes of run 05
(``make layout handoff``, 8 threads, 6 min 35 s, commit abf7fb2), the
project's own checks ran on the result (``make checks``), and the sign-off
command ran in full on each level with the testbench of commit 126ed4f
(eleven runs).

A first rebuild took the port buffers off the mirror inputs, because the
restitched partition had read -0.4 ps of setup at FF there. The sign-off
then failed its electrical check on 82 ports (``port_buffers: 82 ports meet
logic with no buffer or pad between``), so the buffers were put back and
the FF miss returned:

.. code-block:: text

   Startpoint: mir_tx_data[37] (input port clocked by rck_tx)
   Endpoint: u_elastic_tx.capture_data_q[37]$_DFF_N_ (falling edge)
                         580.0  580.0 v input external delay
      1    5.5    8.5   16.3  601.8 v input1299/Y (BUFx6f_ASAP7_75t_SL)
                        85.2  725.0   clock network delay (propagated)
                      -104.0  621.0   inter-clock uncertainty
                                -0.4   slack (VIOLATED)

The partition's 580 ps budget adds a fixed 30 ps for the top's input
buffer and wire to the top's 550 ps, at every corner, while the capture
clock's insertion falls to 85 ps at FF. Flat timing across the hierarchy,
which times the real top path, meets this capture at FF with margin
(below). The item stays open at the partition level.

2. Own checks
=============

Every own check passed on the rebuilt layouts. The reports are in
``runs/reports/06-*.txt``.

.. table:: Own checks, run 06

   ==========================================  ==============================
   Check                                       Result
   ==========================================  ==============================
   Flat timing, worst setup SS / FF            +17.2 / +29.3 ps
   Flat timing, worst hold SS / FF             +34.1 / +7.0 ps
   clk_core skew across the hierarchy SS / FF  46.0 / 43.2 ps (limit 100)
   clk_core insertion from the top pin, SS     419.5 ps (limit 595)
   Recovered-clock insertion, SS               267.0 ps (limit 350)
   Skew within a partition, worst              73.2 ps, rck_rx at SS (80)
   Gray-bus spread SS / FF                     44.9 / 20.1 ps (150)
   Gray-bus delay SS / FF                      170.0 / 77.4 ps (800)
   Event latency                               11 cycles on every port
   SLVT share                                  10.4% of 105,514 instances
   Utilization, final                          64.1% partition, 54.1% top
   Reset X-propagation, scan shift             pass at both levels
   ==========================================  ==============================

3. Sign-off
===========

Both whole runs ended SIGNOFF OPEN, the partition after 30 minutes and
the top after 38, side by side on 5 cores each. Every check passed apart
from those below, which stand in the pending list.

.. table:: Open items of run 06

   ========  ====================  ================================================
   Level     Item                  Report line
   ========  ====================  ================================================
   cfm_port  slack setup/func/FF   -0.000877 ns, mir_tx_data[37] to
                                   u_elastic_tx.capture_data_q[37]/D; 1 of 8290
                                   endpoints miss
   cfm_top   levels                no run of the partition's own passes on this GDS
   both      record                runs/signoff.csv has no row yet
   ========  ====================  ================================================

The sign-off figures of the two levels are listed below.

.. table:: Sign-off figures, run 06

   ==============================  ===============  ===============
   Figure                          cfm_port         cfm_top
   ==============================  ===============  ===============
   Setup slack SS / FF (ps)        +33.6 / -0.9     +83.2 / +28.3
   Hold slack SS / FF (ps)         +35.7 / +10.0    +33.5 / +7.9
   Static IR drop                  0.12%            1.55%
   Power (workload)                7.46 mW          45.0 mW
   Lines / branches covered        100 / 99.4%      100 / 99.7%
   Mutants caught, all / control   90 / 95%         96.7 / 90%
   Router markers, DRC             0, 0             0, 0
   ==============================  ===============  ===============

The top's IR drop fell from 3.00% (run 05) to 1.55% with the denser M5
and M6 straps. The top's slack is timed through the partition's views,
and paths into the SRAMs rest on their typical-only view, so those are
estimates; flat timing across the hierarchy (section 2) covers the
partitions' insides.

4. Not run
==========

``make signoff`` as one target from a clean checkout was not run: its
steps were run one by one on a fresh build folder. The record file
runs/signoff.csv was not written.
