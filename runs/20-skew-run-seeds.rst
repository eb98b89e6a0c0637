..
   ----------------------------------------------------------------
   20-skew-run-seeds.rst
   Seed dependence of the top testbench's skew run
   ----------------------------------------------------------------

===========================================================
Run 20: seed dependence of the top testbench's skew run
===========================================================

1. Failure
==========

The top testbench's ``+test=skew`` run passed with the seed of the
sign-off (5) and stopped with seeds 1 to 3 (run 17). The runs were built
with Verilator as the sign-off command builds them, with
``+period_ns=1.0``:

.. code-block:: text

   seed 1: 11664.0 ns  mismatch: stream 3 word 50006860014127ac23 offered late (11664.639 > 11664.490)
   seed 2: 11664.0 ns  mismatch: stream 3 word 50650060014fbc1c14 offered late (11664.639 > 11664.490)
   seed 3: 11614.1 ns  mismatch: stream 3 word 50749eb00148065f0d offered late (11614.730 > 11614.490)

The error is raised by the testbench's driver when it offers a word, before
the design sees it. The mirror inputs have no ready signal, so the design
cannot hold a word back.

2. Cause
========

Each failing word is the receive copy of marker 20 on port 1 (stream 3),
the second marker of the first forgiven out-of-range pair of the run's
pending-skew section. Port 1's skew is still -9 from the section before, so
the receive window of a frame ends 9 ns before the transmit one, and a pair
has 14.98 ns between the first possible transmit capture and the last
receive capture for its 12.797 ns gap. Port 1's transmit clock lags its
receive clock by 42.1 ps. The driver offers a word only at a falling edge of
its own stream, and the receive edge ten words after the transmit capture
comes 12.755 ns later, below the gap, so the marker went out one edge
later: eleven words less 42 ps. Its window was then 1.002 ns wide, narrower
than a period, and missed whenever the transmit marker landed more than
about 0.95 ns after the window opened. The seed moves the core clock
against the stream clocks and so decides whether it lands there.

3. Fix
======

The gap of each forgiven pair now carries the receive clock's phase against
the transmit clock, as the run's first section already does with its 42.1
ps terms, so the second marker meets an edge of its own clock exactly ten
words on. No window, tolerance or check changed. The receive marker then
has at least 0.94 ns of room for any phase (1.04 ns was the least over ten
seeds).

.. table:: Top testbench runs before and after, wall time in seconds

   ===========================  ===========  ===========
   Run                          Before       After
   ===========================  ===========  ===========
   protocol, seed 1             pass 1.13    pass 0.97
   rules, seed 10               pass 1.19    pass 1.06
   ranges, seed 11              pass 4.12    pass 4.51
   detect, seed 2               pass 0.35    pass 0.38
   backpressure, seed 3         pass 18.26   pass 20.10
   timeline, seed 4             pass 0.78    pass 0.64
   workload, seed 6             pass 1.55    pass 1.57
   reset_alone, seed 7          pass 0.84    pass 0.86
   reset_phase, seed 8          pass 1.63    pass 1.50
   reset_phase, seed 9          pass 1.69    pass 1.33
   skew, seed 1                 fail 1.76    pass 1.32
   skew, seed 2                 fail 1.72    pass 1.42
   skew, seed 3                 fail 1.78    pass 1.74
   skew, seeds 4 to 10          pass         pass
   ===========================  ===========  ===========

Every run but skew with seeds 1 to 3 printed the same output before and
after; the time of the backpressure run differs with the load of the
machine. The eleven configured runs take about 35 s together, and no run
was added. The skew run with seed 5 still fails on the deskew fault of
mutant 18 (bit 4 of the receive read pointer tied to 0 in the ``arriving``
compare), with the same first message as in run 17:

.. code-block:: text

   16215.8 ns  mismatch: read of 100 returned 00001811, expected 0000000000001801 0000000000001901
   BENCH FAIL (6 errors)

It also fails on that fault with seeds 1 to 10.

4. Weakness found
=================

The testbench seeds only its main process from ``+seed``. The compiled
simulator of the sign-off command seeds every process from it, but under
the four-state simulator of the own checks the stream and test processes
draw from the simulator's own seed, so a change of ``+seed`` alone does
not vary their stimulus there. With that simulator's seed set equal to
``+seed``, the old testbench failed the skew run with seeds 3, 6, 7 and 10,
and the new one passes seeds 1 to 10. The testbench is unchanged in this
respect, and the weakness is listed.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 030e24f with an empty HOME passed
its six steps in 858 s. The bench, coverage and mutant checks ran at both
levels on the new testbench, and the mutant shares are those of run 17:
93.3% of all and 100% of control mutants in the partition (with its own
testbench), 96.7% and 95% at the top. The layout of release 1.3 and its
sign-off (run 18) were not run again, since the change lies in the
testbench alone.
