..
   ----------------------------------------------------------------
   10-lockup-latches.rst
   Lockup latches, new layout, DRC windows and release bars
   ----------------------------------------------------------------

==============================================================
Run 10: lockup latches, new layout, DRC windows, release bars
==============================================================

1. Scan chains that lost a bit
==============================

Each recovered-clock chain of the partition started on a rising-edge flop
and went on to the falling-edge capture flops. The first capture flop took
the leading flop's bit at the falling edge of the same shift cycle, so the
two always held the same bit, and the chain shifted one bit fewer than it
had flops. The scan shift check of runs 08 and 09 allowed for that: it took
the latency of each chain from its edges and passed chains 0 and 1 at 627
and 763 cycles for 628 and 764 flops.

The check was made stricter first. It now expects every chain to show a
bit at its output exactly as many cycles after it went in as the chain has
flops, drives an alternating pattern in a first pass so that neighbouring
positions always differ, and reports a rising-edge flop that feeds a
falling-edge flop without a latch between them. On the layout of run 08 it
failed, as it should:

.. code-block:: text

   chain  flops  lockups  inverts  bits_checked  mismatches  unknown
   0      628    0        no       1384          1153        0
   1      764    0        no       1656          1379        0
   MISS  chain 0: u_elastic_tx.gen_store[15].store_q[63]$_DFF_P_ feeds
         u_elastic_tx.capture_data_q[65]$_DFF_N_ with no lockup latch
   scan shift cfm_port: FAIL (4 misses)

The stitching now puts a lockup latch (``DLLx1``, open while the clock is
low) on the leading flop's clock between that flop and the first capture
flop. The latch holds the bit through the high phase, so the capture flop
takes it one cycle later. The leading flop stays, because the scan input's
half cycle into a capture flop is too short in the functional mode: in the
layout of run 08 the path from the top's ``scan_in[0]`` into the partition
had 451 ps of slack at SS over a whole cycle, and half a cycle is 640 ps
shorter. The sign-off configuration lists
the two latches of the partition under ``[[allow]]``.

2. Layout
=========

Both levels were rebuilt from the floorplan on, at 8 threads, in 5 minutes
22 seconds. The layout differs from run 08 only through the two latches and
what placement, the tree and repair did around them. The router's check
found no marker at either level.

.. table:: Flow figures of the finished layouts, runs 08 and 10

   ===========  ======  =====================  =====================
   Level        Corner  Run 08 setup / hold    Run 10 setup / hold
   ===========  ======  =====================  =====================
   cfm_port     SS      +43.9 / +36.3 ps       +30.0 / +34.1 ps
   cfm_port     FF      +10.6 / +12.3 ps       +10.2 / +11.7 ps
   cfm_top      SS      +46.9 / +30.3 ps       +63.7 / +33.7 ps
   cfm_top      FF      +39.5 / +7.6 ps        +34.4 / +7.8 ps
   ===========  ======  =====================  =====================

A whole sign-off run of the partition gave SIGNOFF PASS, 29 checks passed
(setup +9.7 ps and hold +10.7 ps at FF). ``make checks`` passed every own
check. The scan shift check passes every chain at both levels with no
mismatch, chains 0 and 1 of each partition with one lockup latch each. The
equivalence proof of the placed partition, with the latches in it, passed.

A second ``make layout handoff`` rebuilt the top after a new constraint file
changed its stamps. Its DEF, netlist and parasitics were byte-identical to
the first build. Its GDS differed in 1,016 bytes, and a second stream of the
same DEF differs from it in the same way: the bytes are the time stamps of
the GDS records, not geometry.

3. Release bars
===============

``signoff run --release`` on the top gave SIGNOFF FAIL on one item, with
every other check passing:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 3189.4, recorded as 3106.8 (within 62.1)

The top's own cell area grew by 2.7% with the new layout, more than the 2%
that runs/signoff.csv allows. The cause is the new layout, not a fault, and
the fix is to record its figures, which the release run of ``make signoff``
does with ``--record``. At that run the top gave setup +34.3 ps and hold
+8.6 ps at FF, and mutants 96.7% and 95% with survivors 13 and 98.

4. Size
=======

The README counted 105,368 instances and called them taps and fill
included. The utilization check now counts the placed standard cells of
each level without fill, decap, taps and end caps. The figure of run 08 was
in fact that count (4 x 20,857 + 21,940); the description was wrong. The
layout of run 10 holds 4 x 21,022 + 22,707 = 106,795 standard cells, with
64,282 fill, decap and tap cells in each partition and 795,670 at the top.
The specification's size section now gives the corrected planned size.

5. DRC over the whole die
=========================

The DRC check runs the deck on a sample of the die's windows (36 of the
partition's 66, and 120 of the top's 600), and ``--seed`` draws others.
``scripts/drc_windows.py`` reads the window clips that each run leaves and
counts the distinct windows checked.

On the partition the whole sign-off run and drc-only runs with seeds 1, 2,
3, 4 and 6 covered all 66 windows, each run with no marker beyond the rules
that stock blocks break (between 15,907 and 16,393 such markers a run).

.. code-block:: text

   so_port1: 36 windows, 36 new, 36 of 66 so far
   port_s1:  36 windows, 13 new, 49 of 66 so far
   port_s2:  36 windows,  8 new, 57 of 66 so far
   port_s3:  36 windows,  5 new, 62 of 66 so far
   port_s4:  36 windows,  3 new, 65 of 66 so far
   port_s6:  36 windows,  1 new, 66 of 66 so far

On the top the draw of each seed is random, so the windows were first
listed for 16 seeds by letting each run write its clips and stopping it.
Together the 16 draws cover 405 of the 600 windows, so covering the die
takes more than 16 runs of about 28 minutes at 8 threads each. Only the
default draw of the release runs (120 windows) was run on this layout, with
no marker beyond the stock rules. The top's DRC over the whole die is open.

6. Margins
==========

``rck_rx`` skew within the partition was 76.6 ps at SS in run 08, against
80 ps, and is 66.3 ps in run 10. The earliest sinks are the write pointer's
flops (181.4 ps) and the latest the falling-edge capture flops (247.7 ps).
The capture flops' leaves get one delay stage on purpose, so that they are
clocked after the domain's mean arrival and the mirror words keep their
setup margin at FF (specification, section 6.3). The spread therefore sits
between the two groups and moves with placement. Removing the stage would
take back the FF setup margin of the mirror inputs, so it stays.

The top's hold at FF was +6.5 ps in run 08 and is +8.6 ps. The worst path
is a scan shift step between two event-queue entries, ``QN`` straight into
the next flop's ``SI``, whose flops hang on different clock-gate branches:
the capturing branch arrives 36 ps later than the launching one. The scan
inputs are timed in every mode, so the step counts in ``func`` too. The
margin is above the 8 ps hold uncertainty, and hold repair only acts below
zero, so nothing was changed.

7. Surviving mutants
====================

A testbench of the partition at its own ports (``tb/cfm_port_tb.sv``,
three runs, an extra bench of the partition's sign-off) checks the record,
its hold between pulses and its clearing by a core reset, the stall flags
and the status outputs. ``signoff run --only design,bench,coverage,mutants``
on the partition passed with it: mutant 6 is caught by its ``reset`` run,
and the share caught rose from 90% to 93.3% (all) with 100% (control).
Extra benches do not count at a release, where the share stays 90%. On a
copy of the RTL with mutant 6 made by hand, all three runs failed.

The other survivors were given unbounded proofs (``make proofs``,
SymbiYosys with PDR), each comparing the original unit with a patched copy
under the rules that the documents state.

.. table:: Proofs of the survivors

   ========  =============================================  ==================  =======
   Mutant    Claim                                          Result              Time
   ========  =============================================  ==================  =======
   top 13    ``rec_valid`` equal, ``rec_data`` equal while  proved, with a      7 s,
             ``rec_valid`` is 1, receive register equal;    structural query    5 s
             only that register reads ``rec_data``
   top 98    every output of ``cfm_regs`` equal             proved              55 s
   port 7    every output of the receive buffer equal       proved; one lemma   938 s
                                                            needs 938 s, over
                                                            the 300 s limit
   port 9    every output of the receive buffer and its     undecided at 300 s
             deskew equal                                   and at 1,500 s
   ========  =============================================  ==================  =======

The proofs assume ``scan_en`` and ``test_mode`` at 0, the clock ratios and
duty cycle of the specification's section 2.1, the minimum reset lengths of
the Interface document's section 3.3, and a zero start state. Survivor 9
also needs the core reset to be held for its minimum length from power-up,
which no document states. Leaving out any rule gives a counterexample.
``make proofs`` therefore exits 1 (two proofs undecided at the limit), and
``make proofs-fault`` shows the runner reporting FAILED on top mutant 6,
which the testbench catches. Without the minimum reset lengths, the proof
of the original receive buffer found short ``rst_rx_n`` pulses and core
resets of one or two cycles in a row that let the read pointer pass the
write pointer. The specification's section 2.2 said that a short pulse
left the design consistent, and now says that it is not safe.

8. Not checked or left open
===========================

Survivor 9 rests on reading the RTL, and the lemma of survivor 7 passes
only with a limit of 1,700 s.

The top's DRC covers 120 of its 600 windows on this layout. The lock check
of the release run is in run 11.
