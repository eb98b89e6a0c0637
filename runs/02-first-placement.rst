..
   ----------------------------------------------------------------
   02-first-placement.rst
   First placement of both levels
   ----------------------------------------------------------------

==============================
Run 02: first placement
==============================

1. Run
======

Both levels were taken through synthesis, floorplan, power grid, scan
swap, global placement, scan stitching by location, a second placement and
repair at ``VC_COUNT`` 16 (``make ci-flow place-top``, 8 threads, 54 s from
an empty build folder). The partition outline came out at 102.5 x 51.3 um
(aspect 2.00) at 58.3% utilization, and the top at 52-53% with the four
partitions in a column on the west edge and each port's SRAM pair facing
across a 12 um channel. The floorplan check passed at both levels and the
placed partition was proved equal to the RTL.

2. Timing after placement
=========================

The worst slacks per clock are listed below (SS, ideal clocks, with an
assumed 150 ps insertion on the recovered clocks' registers).

.. table:: Placed worst slack (ps)

   =========  ===========  ======================================
   Clock      cfm_port     cfm_top
   =========  ===========  ======================================
   clk_core   +27.9        -2.8
   rck_tx     +22.9        -37.7 (rck_tx0), -27.9 (rck_tx2)
   rck_rx     +8.3         -74.4 (rck_rx0)
   clk_reg    --           +602.7
   =========  ===========  ======================================

Every failing path at the top starts or ends at a scan port in the
functional mode:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by rck_rx0)
   Endpoint: u_port0 (falling edge-triggered flip-flop clocked by rck_rx0)
            383.9  383.9 v input external delay
                   -74.4   slack (VIOLATED)
   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[2] (output port clocked by clk_core)
                   -2.8   slack (VIOLATED)

3. Diagnosis
============

The first flop of each recovered-clock chain is a falling-edge capture
flop, because falling-edge flops lead their chain, so the scan input of
partition p's recovered-clock chains has half a cycle less the tester's
30% share. At the top the path also crosses from the south scan pins to
the partition, which for port 0 is most of the die's height (seven
buffers, 248 ps). The functional paths themselves meet the targets at
both levels. Run 03 tried a smaller functional-mode share for the scan
ports and was refused by the sign-off's constraint check, so the 30%
share stays and the path is judged again after the clock tree, whose
insertion on the recovered clocks moves the falling capture edge later.

4. Not checked
==============

Hold was reported but not judged with ideal clocks. Routing, overflow and
DRC were not run.
