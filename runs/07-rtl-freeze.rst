..
   ----------------------------------------------------------------
   07-rtl-freeze.rst
   RTL changes after the first synthesis, and freeze
   ----------------------------------------------------------------

=======================================
Run 07: RTL changes and freeze
=======================================

1. Changes
==========

The RTL changed three times after the first synthesis. Each change came
from a run or a reading that showed a fault, and each is listed below with
the commit that made it.

.. table:: RTL changes

   ========  =========================================  ==========================================
   Commit    Change                                     Reason
   ========  =========================================  ==========================================
   d2ec7cf   ``VC_COUNT`` set to 16                     run 01: nearest 111,000 placed cells
   07fdec6   nak window reaches one past the newest     link model: a healthy link set underflow
             frame; a start at or behind the acked      when the partner naked n+1, and seq_error
             point is a retransmission                  with a lost credit when a retransmission
                                                        came after its own ack
   07fdec6   ``stall_any`` status registered            synthesis: 90 ps short on the OR of 16
                                                        stall flags into a partition output
   1e1efa1   sample on the load edge skipped; the top   reading of the RTL against the
             restarts a port's fill count when the      specification: after an enable while
             record rotation breaks; underflow of the   tracking, W compares paired two VCs, and
             pair in the credit stage on the load edge  the load edge's underflow was lost
             kept
   ========  =========================================  ==========================================

2. Freeze
=========

RTL freeze is declared at commit 1e1efa1. Since then the testbench has
covered 100% of lines and 99.4% (partition) and 99.7% (top) of branches,
and caught 90% and 96.7% of the drawn mutants, with every run passing
(run 06). Later RTL changes need a reason from a report, a review or a
failing test, given in the commit and here.
