..
   ----------------------------------------------------------------
   23-release-1.4-sources.rst
   Release 1.4 sources and tests at both grades
   ----------------------------------------------------------------

==================================================================
Run 23: release 1.4 sources, testbenches at 0.909 to 1.0 ns
==================================================================

1. Sources
==========

Release 1.4 is sold as a 1.0 GHz part and a 1.1 GHz grade with
``clk_core`` at 0.909 ns, from one layout. Its RTL differs from release
1.3 (commit 582f378) in the two changes of function below (Specification,
section 12.2). The layout was not rebuilt as a release. Both levels were
built from the head with ``make layout THREADS=4`` for gate-level
simulation only.

.. table:: Changes of the RTL from release 1.3

   ====================================  ==============================================
   Change                                Cause
   ====================================  ==============================================
   ``CFM_SKEW_LIMIT`` 9 to 10            8.83 ns of legal skew is 9.71 cycles at
   (``rtl/cfm_defs.vh``)                 0.909 ns, beyond a bound of 9
   ``rec_data_q`` loaded only with       a record whose tracking fell after its capture
   ``rec_valid`` (``rtl/cfm_record.v``)  replaced the last one presented (Interface,
                                         section 2.2)
   ====================================  ==============================================

The reference model's ``SKEW_BOUND`` is 10. The second change was found by
the partition testbench's new reset case, which the RTL of release 1.3
fails at every period:

.. code-block:: text

   1.0 ns    rec_data 98000000000000000000 after the sample at edge 14107, where tracking fell,
             the last record was 90000000000000000000
   0.909 ns  rec_data a0000000000000000000 after the sample at edge 21785, where tracking fell, ...

The fault copy ``port_rec_data_release_13`` puts release 1.3's register
back and must fail that run. The structural proof ``record_readers``
counted the register's new hold mux as a reader of ``rec_data`` and
failed, so it now folds the hold into the flop before counting (``opt
-nosdff``) and passes.

2. Testbenches at three core periods
====================================

With a design file at 0.909 ns, 9 of the top testbench's 11 runs failed
and 2 of the partition testbench's 3. Every failure was an assumption that
the testbench had fitted to a 1.0 ns core period or to the bound of 9. The
first failing line of each and its fix are listed below. No check was
dropped or widened, and each stimulus that met an edge of another clock
was moved, not its check.

.. table:: Failures at 0.909 ns on the testbenches of release 1.3

   ==============================  =========================================  ===================================================
   Run                             First failing line                         Cause and fix
   ==============================  =========================================  ===================================================
   top protocol, rules, ranges,    bench: core edge 6712 lies within 50       ``clk_reg`` kept a fixed phase to the core only
   timeline, reset_alone,          ps of clk_reg edge K+1                     where 10 ns is a whole number of core periods. A
   reset_phase (2)                                                            rising edge within 100 ps of a core edge is now
                                                                              moved to 100 ps after it, and the access edge is
                                                                              counted from ``Q``.
   top backpressure                bench: 16 words do not fit the window      A frame window holds 15 words at 0.909 ns. The 16
                                   of port 0                                  frames go out in two windows of 8.
   top skew                        bench: port 0 skew came out 9..10,         The large skew was 9.0 ns, exactly 9 cycles only
                                   meant 9..9                                 at 1.0 ns. It is now the largest legal skew,
                                                                              8.83 ns, at four quarters of the core cycle,
                                                                              with ``d`` expected from ns.
   top skew at 1.0 ns              port 0 PORT_STATUS 00000a01, expected      The out-of-range pair of 10.28 ns is in range
                                   tracking 0 skew_error 1                    with the bound of 10. It is now the smallest
                                                                              whole-word pair beyond 11 cycles.
   partition skew                  bench: skew came out 9..10, meant          as the top's, with eight phases, and the
                                   9..9                                       recovered clock at 1.28 ns in place of 1.2797 ns
                                                                              (234 ppm fast)
   partition skew, reset           no reset phase reaches the judgement       The exact-edge cases locked 25 recovered cycles
                                   edges                                      to 32 core cycles. They now lock to a frame that
                                                                              fits the period (49 in 69 at 0.909 ns, 90 in 121
                                                                              at 0.952 ns), within 150 ppm.
   ==============================  =========================================  ===================================================

Behind these, the top's expected ``d`` values, its write-slot read target
(now one ``clk_reg`` step in core edges), an unguarded receive reset at
0.952 ns and a ten-word pair against ``d`` of -10 were also fitted to
1.0 ns and were mended the same way (Specification, section 12.3).
Every run of both benches then passed at 1.0, 0.952 and 0.909 ns, with
the totals below, from the sweep of 13 periods described next. The top
testbench's sweep was made in a clone whose ``tb/``, ``model/`` and
``rtl/`` equal the head's, three periods lists side by side:

.. code-block:: text

   TOTAL top  1.000 ns  31.4 s over 11 runs
   TOTAL top  0.952 ns  32.7 s over 11 runs
   TOTAL top  0.909 ns  33.6 s over 11 runs
   TOTAL port 1.000 ns  0.6 s over 3 runs
   TOTAL port 0.952 ns  0.9 s over 3 runs
   TOTAL port 0.909 ns  0.6 s over 3 runs

These are wall-clock times on a loaded machine. The sign-off command's own
figure for all runs of a configuration is 19.0 to 21.9 s in the four
configurations, within the 40 s that it allows.

A sweep of 13 core periods (1.0, 0.99, 0.98, 0.97, 0.96, 0.952, 0.95, 0.94,
0.9375, 0.93, 0.92, 0.91 and 0.909 ns) then found the top testbench failing
between the three periods above, and three more causes of the same kind.

.. table:: Failures between the sign-off periods

   ====================  =============================================  ===============================================
   Periods               First failing line                             Cause and fix
   ====================  =============================================  ===============================================
   0.97, 0.94, 0.9375    FRAME reads fit no fixed access latency        A calibration read was taken where the frame
   ns, every run         (0..2)                                         boundary left the candidates uncut. At 0.97 ns
                                                                        ``Q`` drifts one slot every three ``clk_reg``
                                                                        periods, and at 0.9375 ns three periods last
                                                                        one frame. A read is now taken only where it
                                                                        cuts, and ``clk_reg`` is moved one core period
                                                                        against the core when no edge does.
   0.93 to 0.94 ns,      no clk_reg edge suits placement 4 of port      ``Q`` reaches too few slots for the lost-count
   backpressure          0                                              clears. ``clk_reg`` is moved the same way.
   0.909 ns, skew        bench: port 1 skew came out -2..-1, meant      The second word of a pair under 2.5 ns apart
   (seeds 1, 5, 6)       0..1                                           was timed from its window, so a first capture
                                                                        just before the window turned the pair round.
                                                                        It is now timed from the first word's capture.
   ====================  =============================================  ===============================================

After these fixes every run of both testbenches passed at all 13 periods
(``scripts/bench_periods.py`` with the periods above).

3. Largest legal skew
=====================

The 8.83 ns skew is placed between the two directions in ns, with the
Gray-bus and insertion differences added as time because simulation has
neither. In the top testbench two successive 8.83 ns pairs start in each
quarter of a core cycle on ports 0 and 1, and in the partition testbench
at eight phases either way. None set ``skew_error``, and ``d`` came out 8
or 9 at 1.0 ns and 9 or 10 at 0.909 ns. Two successive pairs beyond 11
cycles set it. The copy with the bound at 9 (``skew_bound_9``) passes at
1.0 ns and fails at 0.952 and 0.909 ns:

.. code-block:: text

   CAUGHT skew_bound_9 at 0.909 ns: 2275.7 ns  mismatch: read of 100 returned 00001f00,
          expected 0000000000000900 0000000000000a00

4. Seeding
==========

Every process of both testbenches that draws random values seeds its own
generator from ``+seed`` and a fixed index. ``make bench-traces`` ran the
top's skew run with ``+trace`` (one line per word offered, with its time,
and per register access) in both simulators:

.. code-block:: text

   SAME  compiled   +seed=3 under simulator seeds 1 and 7: 111761 words and 140 register accesses, identical
   DIFF  compiled   +seed=3 and +seed=4: different
   SAME  four-state +seed=3 under simulator seeds 1 and 7: 112017 words and 140 register accesses, identical
   DIFF  four-state +seed=3 and +seed=4: different
   PASS  compiled   skew at 1.000 ns, +seed 1 to 10: 10 of 10 pass
   PASS  compiled   skew at 0.909 ns, +seed 1 to 10: 10 of 10 pass
   PASS  four-state skew at 1.000 ns, +seed 1 to 10: 10 of 10 pass
   PASS  four-state skew at 0.909 ns, +seed 1 to 10: 10 of 10 pass

The testbench without its per-process seeding gave different traces under
the four-state simulator's seeds 1 and 7, which is the weakness of run 20.
The two simulators give different traces for one ``+seed``, since their
generators differ. The partition testbench's logs were identical under the
compiled simulator's seeds 1 and 7 for all three runs. Its traces under
the four-state simulator were not compared.

5. Fault copies
===============

``make bench-faults`` applied each patch of ``tests/cases/bench_faults`` to
a copy of the RTL and ran its run at its periods, and the same runs on the
RTL as it stands, which passed. Each copy failed as stated.

.. table:: Fault copies and their first failing lines

   ==============================  ==========  ===========================================================
   Copy                            Periods     First failing line (1.0 ns, and 0.909 ns where it differs)
   ==============================  ==========  ===========================================================
   ``deskew_rd_ptr_bit4``          1.0, 0.909  read of 100 returned 00000a01, expected ...1f01 ...0001;
   (mutant 18, top skew)                       00001711, expected ...1701 ...1801
   ``lost_clear_drops_loss``       1.0, 0.909  lost count after a clear at Q+4 with a loss at Q+4 is off
                                               by -1
   ``lost_clear_late``             1.0, 0.909  as above
   ``lost_clear_early``            1.0, 0.909  lost count after a clear at Q+4 with a loss at Q+3 is off
                                               by 1
   ``skew_bound_9``                0.909       read of 100 returned 00001f00, expected ...0900 ...0a00
   ``port_disarm_meets_pair``      1.0, 0.909  CLEAR not armed, pair at the edge: condition armed after the
                                               pair
   ``port_clear_drops_error``      1.0, 0.909  CLEAR armed, pair at the edge: skew_error rose at edge -1
   ``port_reset_meets_error``      1.0, 0.909  transmit reset armed, pair at the edge: skew_error rose ...,
                                               expected none
   ``port_receive_reset_only``     1.0, 0.909  receive reset armed, pair at the edge: skew_error rose ...
   ``port_disarm_early``           1.0, 0.909  enable armed, pair at the edge: skew_error rose at edge -1
   ``port_rec_data_release_13``    1.0, 0.909  rec_data ... after the sample at edge ..., where tracking
                                               fell, the last record was ...
   ==============================  ==========  ===========================================================

The placements one edge before and after still pass where they did, as the
logs of the copies show, for example:

.. code-block:: text

   lost-count clear at Q+4 with an event lost at Q+3: count 0, expected 0
   lost-count clear at Q+4 with an event lost at Q+4: count 0, expected 1
   mismatch: EVENT_STATUS counts 0 after a clear with an event lost at Q+4, expected 1
   lost-count clear at Q+4 with an event lost at Q+5: count 1, expected 1

The core reset's meeting edge is covered by the property
``deskew_reset_wins``, and ``make proofs`` proved it and the other ten
proofs on the new RTL.

6. Function checks
==================

``signoff run --only lock,design,bench,coverage,mutants`` ran on the head's
sources for all four configurations. The two top runs were made in a clone
whose ``rtl/``, ``model/``, ``tb/`` and ``signoff/`` equal the head's. The partition's figure with the top testbench
alone came from a configuration in a scratch folder with the same limits,
design file and functional settings and without the partition's own
testbench.

.. table:: Function checks on the head

   ===============================  ==============  ==============  ==============  ==============
   Figure                           ``cfm_port``    ``cfm_port_``   ``cfm_top``     ``cfm_top_``
                                                    ``g1100``                       ``g1100``
   ===============================  ==============  ==============  ==============  ==============
   Lines / branches                 100 / 99.4%     100 / 99.4%     100 / 99.7%     100 / 99.7%
   Mutants, all / control           93.3 / 100%     93.3 / 100%     96.7 / 95%      96.7 / 95%
   Mutants, top testbench alone     90.0 / 100%     90.0 / 100%     (as above)      (as above)
   Survivors                        7, 9            7, 9            13, 98          13, 98
   Accepted words per cycle         1.0             1.0             1.0             1.0
   ===============================  ==============  ==============  ==============  ==============

The first check of the grade's partition with the top testbench alone
gave 86.7 / 95%, because two mutants that the top testbench caught at
1.0 ns survived at 0.909 ns: 91 (a record sample not skipped on an
enable's load edge) and 5 (``START_INFLIGHT`` of VC 14 kept through a core
reset). The enables of ``+test=reset_phase`` whose load edge meets the
sample had been placed by pairs of slots, and at 0.909 ns every load edge
fell beside the sample. They are now placed by their edge ``Q``, one edge
before, on and after the sample. Mutant 5 had been caught at 1.0 ns only by
a random nak of the first frame of VC 14. The run now writes 4095 to every
start value of port 0 before a core reset and checks a nak of the first
frame of each VC after the enable. Both are caught at both periods since,
and the table gives the figures after that change. A first version of the
calibration fix above moved the 0.909 ns calibration by three ``clk_reg``
periods, and the grade's top then caught 90% of control mutants, since
mutant 90 (a receive store entry of port 3 never stamped) escaped the
ranges run. The calibration now reads at the middle boundary or one edge
below it, which puts the 0.909 ns reads back where they were, and mutant 90
is caught again. Every figure is at least run 17's. Survivors 6, 7, 9, 13 and 98 are those
of run 17: 7, 9, 13 and 98 are proved equivalent (``make proofs``) and 6 is
caught by the partition's own testbench.

7. Gate-level simulation
========================

Both levels were built from the head with ``make layout THREADS=4`` after
the change of ``cfm_record``, and ``signoff run --only gatesim`` ran for
each of the four configurations on the final testbenches, each with its
own ``--out``, two threads each and four at once. Every run of the top testbench passed on the
synthesized and on the final netlist, from three random starts and from
all ones.

.. code-block:: text

   cfm_port        PASS  gatesim  22 of 22 items passed, 1005 s
   cfm_port_g1100  PASS  gatesim  22 of 22 items passed, 990 s
   cfm_top         PASS  gatesim  22 of 22 items passed, 516 s
   cfm_top_g1100   PASS  gatesim  22 of 22 items passed, 531 s

8. Not done
===========

The layout was not rebuilt as a release, and no sign-off beyond the
function checks and gate-level simulation was run on the head, so the
figures of the layout are release 1.3's (Run 18). The head's layout build
reached GDS at both levels with no detailed-routing marker. Its global
route of the partition left 31 tracks over on 29 gcell edges, which it
reported as having free tracks. The flow's setup slack was +45.0 ps at SS
and +9.4 ps at FF in the partition and +61.2 and +35.3 ps at the top, with
hold +12.5 and +6.0 ps at FF. The grade's sign-off configurations were
run for the function checks and gate-level simulation only, so their
timing, power and IR-drop checks (2.75 mW per SRAM) wait for the layout of
the next release, and ``make signoff`` still runs the 1.0 GHz
configurations alone. The fault copies other than ``skew_bound_9`` ran at
1.0 and 0.909 ns only. The testbench sweep used the compiled simulator's
seed 1 alone, and the partition testbench's traces were not compared
under the four-state simulator. The partition's own mutant 6 is still
caught only by the partition testbench.
