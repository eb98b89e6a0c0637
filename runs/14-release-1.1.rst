..
   ----------------------------------------------------------------
   14-release-1.1.rst
   Release 1.1: spare cells in both levels
   ----------------------------------------------------------------

=====================================================
Run 14: release 1.1, spare cells in both levels
=====================================================

1. Change
=========

Release 1.0 held no spare cells, so any later change of its function would
have needed new base layers. Both levels now carry the spare modules of the
specification's section 5.3: 20 modules of 16 cells in the partition and 22
at the top. The placement stage inserts them after global placement and
before detailed placement and the clock tree (``flow/<level>/spares.tcl``),
at the flop centroids of each region's squares, legalizes and fixes them,
and hangs the spare flops on the clock roots. ``scripts/check_spares.py``
holds the final layouts to the plan in ``make checks``. The RTL, testbench,
constraints and targets are those of release 1.0.

2. Runs that decided something
==============================

The first spare layout (commit b190acf) placed the top's modules in squares
of about 40 um over its whole core. The spare check failed with 11 misses:
the top had 21 modules, not 22, and a flop of the channel between port 0's
SRAMs lay 42.9 um from the nearest spare gate, against the 40 um then
planned. The squares cut across the narrow regions of the top's floorplan.
The top's modules are now placed by region (each port's column and SRAM
channel, the event output, the register block) and in 48 um squares over
the flops outside them. The farthest flop then lay 30.2 um from a spare,
and the plan was set at 35 um.

The first whole sign-off of the partition stopped in its netlist checks:

.. code-block:: text

   ERROR equiv  ... final.v:86800: ERROR: Cannot add cell `\spare_core0_tie'
                because a signal with the same name was already created
   FAIL  parasitics  20 of 21602 loaded nets have no or partial parasitics
                (unrouted or open?): spare_core0_tie, spare_core10_tie, ...

Each module's tie net had the name of its tie cell, which a Verilog reader
refuses. The tie nets are now named ``spare_<region><n>_low``, and the
partition's next whole run passed (SIGNOFF PASS, 29 passed).

Flat timing across the hierarchy then failed by 1.1 ps at SS, on the reset
path from ``rst_core_n`` to the first synchronizer stage in ``u_port3``
(797.2 ps against its 800 ps bound, 3.8 ps of setup). The top's own timing
read the same path 200 ps early, because the partition's view checks its
reset pin against ``clk_core`` and credits 145 ps of the clock's insertion
inside the partition, which the bound without clock latency does not
allow. In release 1.0 the same path had 30 ps to spare. A layout without
the top's column spares gave 739.9 ps to the partition pin against 742.0
ps with them, so the spares were not its cause. The repair was given the
paths to the partition pins at 700 ps, with the view's check of the reset
pins turned off for it (``set_repair_targets`` in
``flow/cfm_top/setup.tcl``). Set in the placement, clock and route stages,
it made their repair rebuild much of the top (2,330 buffers inserted and
528 removed in the clock stage), and flat timing then failed by 46.8 ps on a
scan input path into ``u_port0`` that the views do not show either. Set in
the ECO stage alone, it brought the path to ``u_port3`` to 693 ps at the pin
and flat timing to +37.6 ps (SS) and +40.8 ps (FF), hold +7.6 ps (FF).
The signed-off constraints are unchanged.

3. Release run
==============

``make signoff`` ran in a clean clone of commit 949607b, placed beside the
working checkout so that the lock check had the locked limits to compare
with, and with an empty build folder. It rebuilt both levels from RTL to
GDS, wrote the hand-off, ran a whole sign-off of each level with
``--record`` and then ``make checks``. Every step passed, in 44 minutes 29
seconds. The hand-off, with its timing views, written constraints and
manifest, was rebuilt from this layout in the same run, and the own check
of the timing views against the routed levels passed. ``signoff run
--release`` then ran on each level of the same build, each with its own
output folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS cfm_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS cfm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

.. code-block:: text

   signoff run signoff/cfm_port.toml --release
   SIGNOFF PASS cfm_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/cfm_top.toml --release
   SIGNOFF PASS cfm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check compared the project's limits with the locked ones and
passed. Both outline goals passed (5,341.2 um2 against 5,400 and 57,730 um2
against 58,300). The record check is not applicable in a run that writes
the record, and passed in the release runs against the figures just
written to ``runs/signoff.csv``. The command's output is in
``runs/reports/14-signoff.txt``. No row was added to signoff/pending: the
sign-off command served the spare cells in every check, with no setting
for them.

The own checks passed on that build: utilization, SLVT share, event
latency, flat timing, clock tree, Gray buses, reset X-propagation, scan
shift at both levels, spare cells and both levels' timing views. Their
tables are in ``runs/reports/14-*.txt``.

4. Figures before and after
===========================

The table compares release 1.1 with release 1.0 (run 11). Slack is the
sign-off command's; skew, insertion, Gray-bus figures and the SLVT share
come from the own checks. Power is the sign-off command's, on the
workload at TT. The partition's power of release 1.0 and the top's
leakage of release 1.0 come from a run with ``--only power,ir`` on the
layout of run 11; the top's total of release 1.0 is run 11's recorded
figure, since a run without the partitions' own power counts them by
their views alone.

.. table:: Releases 1.0 and 1.1

   ==========================================  ========================  ========================
   Figure                                      Release 1.0 (run 11)      Release 1.1 (run 14)
   ==========================================  ========================  ========================
   Placed standard cells without spares        106,795 (4 x 21,022 +     105,921 (4 x 20,870 +
                                               22,707)                   22,441)
   Spare cells                                 0                         1,632 (4 x 320 + 352),
                                                                         1.53% and 1.57%
   Placed standard cells with spares           106,795                   107,553
   Utilization, cells over core                64.2% / 54.2%             64.8% / 54.2%
   Partition setup SS / FF                     +41.6 / +9.7 ps           +48.2 / +12.3 ps
   Partition hold SS / FF                      --  / +10.7 ps            +23.3 / +8.8 ps
   Top setup SS / FF (estimate)                +69.7 / +34.3 ps          +75.2 / +40.9 ps
   Top hold SS / FF (estimate)                 --  / +8.6 ps             +25.9 / +7.9 ps
   Flat setup SS / FF, hold FF                 +30.0 / +35.5 / +7.8 ps   +37.6 / +40.8 / +7.6 ps
   clk_core insertion, SS / FF                 409.1 / 250.4 ps          431.1 / 256.7 ps
   clk_core skew across the hierarchy SS / FF  58.6 / 54.4 ps            50.4 / 36.0 ps
   Recovered-clock insertion, SS               250.9 ps                  260.5 ps
   rck_rx / rck_tx skew in the partition, SS   66.3 / 58.2 ps            75.9 / 70.3 ps
   Gray spread SS / FF                         45.8 / 20.5 ps            36.9 / 16.4 ps
   Gray delay SS / FF                          172.4 / 78.2 ps           166.4 / 75.3 ps
   SLVT share (partition, top)                 8.7% (10.0%, 3.9%)        8.8% (10.1%, 3.9%)
   Partition power, leakage                    7.509 mW, 0.0314 mW       7.552 mW, 0.0319 mW
   Top power (each partition by its own        75.14 mW                  75.50 mW
   run), leakage as reported                   1.0574 mW                 1.0578 mW
   IR drop, partition / top                    0.11% / 1.56%             0.12% / 1.56%
   Event latency                               11 on every port          11 on every port
   ==========================================  ========================  ========================

The spares cost 0.6% of the partition's power (0.043 mW, most of it in the
clock pins of the 40 spare flops, which the sequential power carries) and
1.6% of its leakage. The figure that moved most is the skew of the
recovered clocks inside the partition: the eight spare flops on those
trees joined their leaves, and ``rck_rx`` now has 4.1 ps of its 80 ps left,
where release 1.0 had 13.7 ps. The leaves of the capture flops are clocked
late on purpose (specification, section 6.3), and they set the maximum of
that spread. Slack at both levels came out slightly better than in
release 1.0, which is within the variation between layouts.

5. Not checked or left open
===========================

The DRC deck runs on a sample of windows in each run, drawn by the run's
seed. On this layout the partition's 66 windows were all checked, over
make signoff's run, the release run and six drc-only runs (``--only drc
--seed N``, seeds 1 to 6). The top's runs of make signoff and of the
release drew the same 120 of its 600 windows, and 20 drc-only runs with
seeds 5, 11, 12, 13, 15, 16, 76, 77, 81, 120, 134, 135, 140, 150, 160, 170,
180, 190, 207 and 210 brought that to 465 of 600. Every run passed, with no
marker beyond the rules that stock blocks break (58,897 to 63,087 such
markers a top run). The top's other 135 windows, mostly over the
partitions, which the draws favour least, are not checked on this layout;
run 13 checked all 600 on release 1.0's. ``scripts/drc_windows.py`` gives
the count in ``runs/reports/14-drc-windows.txt``.

The top's figures rest on the partition's views and the SRAM's
typical-only view, and are estimates. The spare cells of either level were
not simulated in use: the trial of run 15 connected two inverters of each
level and nothing else.
