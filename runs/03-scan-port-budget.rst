..
   ----------------------------------------------------------------
   03-scan-port-budget.rst
   Scan-port budget in the functional mode
   ----------------------------------------------------------------

==================================================
Run 03: scan-port budget in the functional mode
==================================================

1. Run
======

Run 02 failed at the top only on scan ports in the functional mode. This
run lowered the functional-mode external delay of every ``scan_in`` and
``scan_out`` bit from 30% to 10% of its chain clock's period, placed both
levels again and ran the sign-off's early check on each placed DEF.

2. Result
=========

Placement met every recovered clock at the top (worst +27.5 ps) and left
``clk_core`` at -31.4 ps on a detector path of port 3, within the 5% aim.
The early check refused the change at both levels:

.. code-block:: text

   FAIL  sdc          22 of 24 items passed, 83 s
     fail input_delay/func: scan_in[0], scan_in[1]: [0, 0.128] ns as written
       at SS (min at most 0, max at least 0.38391)

3. Decision
===========

Every port without a budget of its own is held to 30% of its clock's
period, so the scan ports keep that share in both modes. The change was
reverted, and the functional-mode scan paths are judged again once the
recovered clocks have their tree.
