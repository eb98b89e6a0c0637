..
   ----------------------------------------------------------------
   16-release-1.2.rst
   Release 1.2: a change of function in metal only
   ----------------------------------------------------------------

=====================================================
Run 16: release 1.2, a change of function in metal
=====================================================

1. Change
=========

Release 1.2 changes three functions of release 1.1 (Interface, section 11)
on the spare cells of release 1.1, so that only metal and via masks
change. ``rtl/``, ``model/`` and ``tb/`` stay those of release 1.1, and
``eco/rel12/source.patch`` changes a copy of them: the deskew's pending
out-of-range condition, the ``EVENT_STATUS`` write that clears the
lost-event counter, ``ID`` version 2, the model and both testbenches.
Synthesis builds the copy again as the reference of the equivalence check,
and ``eco/rel12/cfm_port.eco`` and ``eco/rel12/cfm_top.eco`` wire the
change onto spare cells of the routed release 1.1 levels
(specification, section 11).

2. Gate count
=============

The gates were counted on the released netlists before the patches were
written. Each change was first traced to the registers whose next state it
changes, and their fan-in cones were read for nets that already carry the
terms the change needs. The result is listed below.

.. table:: Spare cells used and cells rewired

   ==========  ==========================  =====  =====  ==========================================
   Level       Change                      Gates  Flops  Released cells rewired
   ==========  ==========================  =====  =====  ==========================================
   cfm_port    C1, pending skew condition  6      1      D of ``u_deskew.skew_error_q``
   cfm_top     C2, lost-event clear        8      1      12 reset-level pins and 8 load-select pins
                                                         of the counter's logic, D of
                                                         ``u_event_queue.lost_q[0]``
   cfm_top     C3, ``ID`` version 2        1      0      one AND4 input (bit 0), one AO332 input
                                                         (bit 1) of the read word
   ==========  ==========================  =====  =====  ==========================================

The partition uses modules ``spare_core4`` (flop, NOR2, AO22, AND2, NAND2,
INV) and ``spare_core6`` (AND2). The top uses ``spare_regs0`` (INV, NOR2,
scan flop, BUF, NAND2) and ``spare_event2`` (AND2, two NAND2, NOR2, AO22).
The plan's estimate of about 24 gates at the top fell to 9, because the
released netlist holds the decode of address 0x07 (the read select of
``EVENT_STATUS``) and the local-page write term, and because the counter's
existing reset terms clear all sixteen bits once two gates add the clear
to them. Each used cell lies within 14 um of the cells it connects, but for
two designed wires: the disarm term (40 um, ``spare_core6`` to
``spare_core4``), and the clear from the register block to the event queue
(about 135 um, driven by the module's BUFx2), which the plan placed there
on purpose (R16).

3. Layout change
================

``make rel12`` applied the partition's patch to the routed release 1.1
partition and the top's patch to the routed release 1.1 top, with the
changed partition's timing views. The change stage rerouted 15 nets in the
partition in 11.9 s and 23 at the top in 10.1 s, and moved no cell. Its
router check found no marker at either level. The nets rerouted are the
new nets of the patches, the released nets whose pins moved, and each used
module's tie net; the router moved no neighbouring net this time.

Slack through the rerouted nets before and after the change is summarized
below, at SS and FF with extracted parasitics (``make changed-paths``,
``runs/reports/16-changed-paths.txt``). A net that the change created has
no figure before it.

.. table:: Slack through the rerouted nets

   ==========================================  =============================  =============================
   Net (path)                                  Release 1.1, SS / FF / hold    Release 1.2, SS / FF / hold
   ==========================================  =============================  =============================
   ``_18009_`` (out-of-range pair)             +305.6 / +651.4 / +61.5        +229.6 / +618.1 / +82.8
   ``eco_pending_next`` (pending condition)    --                             +229.6 / +618.1 / +45.6
   ``eco_error`` (skew error register)         --                             +254.7 / +628.6 / +44.5
   ``_04026_`` (load pulse into the disarm)    +148.1 / +566.6 / +34.3        +131.2 / +559.5 / +40.2
   ``eco_status_write`` (0x007 write decode)   --                             +478.5 / +726.8 / +80.6
   ``eco_lost_clear_far_n`` (135 um wire)      --                             +312.2 / +647.7 / +94.7
   ``eco_lost_reset`` (counter load select)    --                             +182.2 / +573.9 / +121.6
   ``eco_lost_bit0`` (bit 0 of the counter)    --                             +134.2 / +573.3 / +82.3
   ``_07362_`` (bit 0 before the AO22)         +237.9 / +619.2 / +56.9        +134.2 / +573.3 / +82.3
   ``eco_word1_term`` (``ID`` into bit 1)      --                             +254.8 / +614.0 / +112.0
   ==========================================  =============================  =============================

The least setup slack of a changed path is +134.2 ps at SS, into bit 0 of
the lost-event counter, and the least hold slack +21.0 ps (before) and
+28.8 ps (after) at FF, on the residual's valid bit. Neither level's worst
slack moved: the change stage read the same worst setup and hold slack
before and after at both corners (partition +37.6 / +12.7 ps setup and
+22.9 / +8.8 ps hold; top +68.8 / +40.6 ps and +25.5 / +7.6 ps, in the
flow's own extraction).

4. Release run
==============

``make signoff`` ran in a clean clone of commit e522172, placed beside the
working checkout so that the lock check had the locked limits to compare
with, and with an empty build folder. It rebuilt release 1.1 from RTL to
GDS, applied the change (``make rel12`` within ``make handoff``), wrote the
hand-off of release 1.2, and ran a whole sign-off of the four
configurations with ``--record``. All four passed:

.. code-block:: text

   SIGNOFF PASS cfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cfm_port_rel12: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cfm_top_rel12: 30 passed; not applicable: antenna, rebuilt, faults, record

The change configurations' equivalence check proved the changed netlists
equal to the synthesis of the patched sources, register by register, and
their RTL check proved them equal to the patched RTL. The frozen check held
the ports, pins, pin order, outline, base layers, placement and clock tree
to release 1.1 (the top also its supply layers V7 to M9), and the goals
read no cell added, removed, resized or moved, with 15 and 23 nets
rerouted. Gate simulation ran both testbenches on the changed netlists,
with the spares in use. The layouts of release 1.1 and 1.2 in the clone
were byte for byte those of the working build, where the DRC runs of
section 5 ran.

``make checks`` and ``make checks-rel12`` followed. On release 1.2 every
own check passed: utilization, SLVT share, event latency, flat timing,
clock tree, Gray buses, reset X-propagation, scan shift at both levels
(the chains of release 1.1, with the used spare flops outside them), spare
cells, both levels' timing views and the mask change list. On release 1.1
the check of the top's timing views could not run:

.. code-block:: text

   ERROR missing input: build/cfm_top/views/cfm_top_SS.lib, build/cfm_top/views/cfm_top_FF.lib
   make signoff: failed: checks

The hand-off now builds the views of release 1.2, and no other step of
``make signoff`` built the release 1.1 top's views. Every other check of
release 1.1 passed. ``make signoff`` ended after 102 minutes 37 seconds
with that one failure. Commit 5aa429d makes ``make signoff`` build the views
with the layout. The clone was then brought to that commit, which changes
only that recipe, the pictures and documents, and ``make views-top`` and
``make checks`` ran on the same build: every check of release 1.1 passed,
the timing views among them. The mask change list reported 9 metal and via
layers changed in the partition (M1 to M5, V1 to V4) and 13 at the top (M1
to M7, V1 to V6), and no base layer (``runs/reports/16-masks.txt``). The
spare check listed the cells in use and the reach of those left
(``runs/reports/16-spares.txt``): after the change the nearest unused AND2
and AO22 at the top lie up to 67 and 65 um from some flops of the event
queue, against 29.7 and 29.5 um for the whole set.

``signoff run --release`` then ran on both change configurations of the
same build, each with its own output folder:

.. code-block:: text

   signoff run signoff/cfm_port_rel12.toml --release
   SIGNOFF PASS cfm_port_rel12: 30 passed; not applicable: macros, antenna, rebuilt, levels
   signoff run signoff/cfm_top_rel12.toml --release
   SIGNOFF PASS cfm_top_rel12: 31 passed; not applicable: antenna, rebuilt, faults

The record check of each release run passed against the figures that
make signoff had just written to ``runs/signoff.csv``. The command's output
is in ``runs/reports/16-signoff.txt``.

5. DRC windows of the changed nets
==================================

``scripts/changed_windows.py`` took the nets whose routing or connections
differ between the release 1.1 and 1.2 DEFs: 15 in the partition, in 12 of
its 66 windows, and 23 at the top, in 63 of its 600 windows with the top's
windows over the four partition instances that hold a changed partition
net. The seeds were chosen from the draws known on release 1.1, whose
windows a metal change moves little, and each run's clips were mapped again
on release 1.2 (``scripts/drc_windows.py --need``). The partition's 12
windows were all checked by make signoff's run and seeds 3 and 5. At the
top, make signoff's run and seeds 210, 16, 13, 5, 12 and 15 checked 38 of
the 63. Every run passed with no marker beyond the stock rules.

.. code-block:: text

   needed windows checked: 12 of 12    (cfm_port)
   needed windows checked: 38 of 63    (cfm_top)

The 25 top windows left are listed in ``runs/reports/16-drc-windows.txt``.
22 of them lie over the partitions, where the top has few wires of its own,
which the draw favours least, and none of them was drawn in the 24 draws
known on release 1.1. The other three lie at the east edge. They are not
checked on release 1.2; the partition's own GDS, which the top merges
whole, was checked in all its changed windows.

6. Figures of release 1.1 and 1.2
=================================

The table compares the two releases, both from this run. Slack and power
are the sign-off command's; skew, insertion, Gray-bus figures and the SLVT
share come from the own checks.

.. table:: Releases 1.1 and 1.2

   ==========================================  ========================  ========================
   Figure                                      Release 1.1               Release 1.2
   ==========================================  ========================  ========================
   Placed standard cells with spares           107,553                   107,553
   Spare cells in use                          0                         7 per partition, 10 top
   Partition setup SS / FF                     +48.2 / +12.3 ps          +48.1 / +12.3 ps
   Partition hold SS / FF                      +23.3 / +8.8 ps           +23.3 / +8.8 ps
   Top setup SS / FF (estimate)                +75.2 / +40.9 ps          +75.2 / +40.9 ps
   Top hold SS / FF (estimate)                 +25.9 / +7.9 ps           +25.9 / +7.9 ps
   Flat setup SS / FF, hold FF                 +37.6 / +40.8 / +7.6 ps   +37.6 / +40.8 / +7.6 ps
   clk_core insertion, SS                      431.1 ps                  431.1 ps
   clk_core skew across the hierarchy SS / FF  50.4 / 36.0 ps            50.4 / 36.0 ps
   Recovered-clock insertion, SS               260.5 ps                  260.5 ps
   rck_rx / rck_tx skew in the partition, SS   75.9 / 70.3 ps            75.9 / 70.3 ps
   Gray spread SS / FF                         36.9 / 16.4 ps            36.9 / 16.4 ps
   Gray delay SS / FF                          166.4 / 75.3 ps           166.4 / 75.3 ps
   SLVT share (partition, top)                 8.8% (10.1%, 3.9%)        8.8% (10.1%, 3.9%)
   Partition power, leakage                    7.552 mW, 0.0319 mW       7.552 mW, 0.0319 mW
   Top power, leakage                          75.498 mW, 1.0578 mW      75.499 mW, 1.0578 mW
   IR drop, partition / top                    0.12% / 1.56%             0.12% / 1.56%
   Event latency                               11 on every port          11 on every port
   Coverage, lines / branches (partition)      100 / 99.37%              100 / 99.38%
   Coverage, lines / branches (top)            100 / 99.68%              100 / 99.69%
   Mutants caught, all / control (partition)   93.3 / 100%               93.3 / 100%
   Mutants at a release (partition)            90 / 100% (run 14)        86.7 / 100%
   Mutants caught, all / control (top)         96.7 / 95%                96.7 / 95%
   ==========================================  ========================  ========================

The change moved no figure by more than 0.1 ps or 0.01 mW: its gates lie
on paths with over 130 ps of slack, and the clock trees are untouched.

7. Not checked or left open
===========================

25 of the 63 top DRC windows that hold a changed net are not checked
(section 5). The testbench cannot tell a lost-event clear that drops a loss
at its own edge from a clear one edge later (specification, section 11.4),
so a fault that loads 0 there passes every run. The cases of Interface
section 10 in which an out-of-range pair meets a ``CLEAR``, the load edge
or a reset at the same edge are not tested, since the testbench knows the
pop times of markers only to within the crossing. The used spare flops are
not scanned. At the partition's release run, where only the top's
testbench counts, mutant 18 of release 1.2's draw survived (the deskew's
``arriving`` compare with bit 4 of the receive read pointer stuck at 0),
with survivors 6, 7 and 9 of release 1.1. The partition's own testbench
catches it, and the share caught, 86.7%, is above the limit of 85%, but no
better test of the top's testbench has been written for it yet. The top's figures rest on the partition's views and the SRAM's
typical-only view, and are estimates.
