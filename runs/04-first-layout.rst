..
   ----------------------------------------------------------------
   04-first-layout.rst
   First layout of both levels to GDS
   ----------------------------------------------------------------

==================================
Run 04: first layout to GDS
==================================

1. Run
======

Both levels were taken from placement through clock tree, routing, the
ECO stage, fill and GDS (``make layout handoff``, 8 threads, commit
080996b), and the partition's views were written from its routed layout,
one corner per session. The sign-off command then ran its timing, clock,
routing, DRC and LVS checks on each level (``--only``), and the project's
own checks ran on both final layouts (``make checks``).

2. Decisions on the way
=======================

The runs below each changed the flow before this one completed.

.. table:: Runs that changed the flow

   ====  =====================================  ==========================================  =====================================
   No.   Seen                                   Cause                                       Fix
   ====  =====================================  ==========================================  =====================================
   a     partition global route over by about   read-multiplexer gates, which lose their    the gates join the elastic regions;
         13,000 tracks, 196% at (21.7, 38.8)    module name in synthesis, piled up at the   overflow 8 tracks
                                                east edge of the elastic region
   b     ``scan_in[0]`` to the first capture    the falling-edge capture flops came out     one delay buffer on the capture
         flop short by 36.5 ps                  of the tree first (about 150 ps)            flops' clock leaves
   c     a Gray write pointer split over two    placement of the leaf clusters              each pointer's flops on one leaf
         clock leaves
   d     2,296 hold buffers at the top          SRAMs clocked about 150 ps early            SRAMs tapped one buffer up the
                                                                                            register tree; 1,163 buffers
   e     no access to 1,840 block pins          SRAM pins off the M4 tracks; the abstract   macros snapped to 2.16 um; the
                                                closed M4 over the partition's pins         abstract keeps edge shapes
   f     four router markers at                 a partition M5 wire along its east edge     M2, M3 and M5 closed in the band
         ``u_portN/rec_data[52]``                                                           between die edge and rows
   g     top ECO lost 44 ps of setup            electrical repair buffered long wires       repair only where a limit is broken
                                                that broke no limit
   ====  =====================================  ==========================================  =====================================

Delaying the early clock leaves of the routed top, to close the skew
across the hierarchy, needed 5,438 hold buffers and left 593 router
violations, and was taken out again.

3. Results
==========

The sign-off command's own figures are given below (SS and FF, extracted
parasitics, 5% OCV). Every check that ran passed at both levels.

.. table:: Sign-off figures, ``--only slack,electrical,clocks,routing,drc,lvs``

   ==============================  ===============  ===============
   Figure                          cfm_port         cfm_top
   ==============================  ===============  ===============
   Setup slack SS / FF (ps)        +27.2 / +5.8     +52.9 / +29.9
   Hold slack SS / FF (ps)         +28.7 / +12.4    +26.1 / +7.6
   Router markers                  0                0
   DRC beyond the stock rules      0                0
   LVS                             pass             pass
   ==============================  ===============  ===============

The project's own checks gave the figures below on the same layouts
(reports in ``runs/reports/04-*.txt``).

.. table:: Own checks

   ===================================  ===================================  ========
   Check                                Result                               Verdict
   ===================================  ===================================  ========
   Utilization (final)                  partition 64.2%, top 54.4%           pass
   SLVT share                           13.2% of 107,347 instances           pass
   Event latency                        11 stages on every port              pass
   Gray buses, SS                       spread 41.2 ps, delay 168.4 ps       pass
   Gray buses, FF                       spread 18.4 ps, delay 76.6 ps        pass
   Reset X-propagation (RTL, netlist)   no unknown control output            pass
   Scan shift                           6 partition and 29 top chains        pass
   clk_core insertion, SS               496.9 ps at most (limit 595)         pass
   clk_core skew across the hierarchy   221.3 ps SS, 121.2 ps FF (100)       miss
   Flat timing, func SS                 -134.9 ps on rck_tx1                 miss
   ===================================  ===================================  ========

4. Diagnosis of the misses
==========================

The skew across the hierarchy is measured from the earliest SRAM clock
pin (``u_sram_rty1.u_macro/clk``, 275.6 ps) to the latest top register
(``u_sram_occ0.addr_q[2]``, 496.9 ps). The SRAM clock pins are tapped
early on purpose, by about 60 ps, but the late end is set by about 650
registers in the SRAM channels of ports 1 to 3, fed through long trunk
stages. Counting registers alone, the sign-off reads 123 ps. A trunk of
the project's own for the east half of the top is the next step.

Every flat-timing miss ends at the scan input of the first flop of a
recovered-clock chain, in the functional mode:

.. code-block:: text

   MISS  func SS rck_tx1 setup slack -134.9 ps at
         u_port1/u_elastic_tx.capture_data_q[65]$_DFF_N_/SI

The first flop of each recovered-clock chain captures on the falling
edge, so its scan input has half a period, from which the tester's 30%
share is taken at the top pin. The path then runs from the south scan
pins up the partition column and across the partition to its west edge.
The partition and the top each meet their own budgets, which do not add
up to the path. The functional paths meet flat at both corners. The fix
under study is a scan chain that starts on a rising-edge flop with a
lockup latch ahead of the falling-edge flops.

5. Not run
==========

The testbench, gate-level simulation, coverage, mutants, power, IR drop,
equivalence of the final netlists, crossings, structure and a whole
sign-off run were not run on this layout.
