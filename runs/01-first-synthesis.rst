..
   ----------------------------------------------------------------
   01-first-synthesis.rst
   First synthesis and the choice of VC_COUNT
   ----------------------------------------------------------------

=====================================
Run 01: first synthesis and VC_COUNT
=====================================

1. Purpose
==========

The specification sizes the design by the number of virtual channels per
port, ``VC_COUNT``, which may be set from 4 to 16 after the first synthesis
so that four partitions and the top come nearest 111,000 placed cells. This
run synthesized both levels at full size, with every unit and SRAM, at
``VC_COUNT`` 8 (the planned value) and at 16, against the slow-corner
libraries and the functional constraints.

2. Results
==========

The cell counts below are those of the synthesized netlists before scan
insertion and placement. The top's count is its own cells, with the
partitions as black boxes and the eight SRAMs counted as cells.

.. table:: Synthesized cells

   ==========  ==============  ==============  ===============  ==================
   VC_COUNT    cfm_port cells  cfm_port flops  cfm_top cells    Design (4 + 1)
   ==========  ==============  ==============  ===============  ==================
   8           11,101          3,193           9,116            53,520
   16          17,090          4,161           9,167            77,527
   ==========  ==============  ==============  ===============  ==================

Both are well under the plan's estimates of 24,000 cells per partition and
15,000 of the top's own. The main reason is that the descriptor payload
(bits 27 to 0) and the count field of the transmit direction are never read,
so synthesis removes their capture and store flops: each elastic buffer
holds 36 or 44 bits of each 72-bit word in flops. No logic was added to
reach the estimate.

3. Decision
===========

``VC_COUNT`` is set to 16, the value within the accepted range that comes
nearest 111,000 cells. After placement (run 02) the design holds
4 x 18,260 + 15,433 = 88,473 placed cells, taps and repair buffers
included, which is 20% under the estimate. The top's own count stays
under the locked size of the top level, and the partition's under its own.

4. Timing seen at synthesis
===========================

Synthesis estimates layout and meets 1.0 ns on ``clk_core`` at both levels.
Its plain path report, with ideal clocks and unbuffered fan-out, showed
-63 ps on the partition's falling-edge mirror capture, which the clock tree
is expected to recover (the mirror words are timed against the recovered
clock at the pin), and -61 ps on the unbuffered core reset fan-out.
