..
   ----------------------------------------------------------------
   24-stopped-clock-layout.rst
   Stopped recovered clock, layout of the 1.4 sources
   ----------------------------------------------------------------

==================================================================
Run 24: stopped recovered clock, layout of the 1.4 sources
==================================================================

1. Fault
========

A recovered clock that stops during a core reset must hold its buffer's
reset handshake and leave the port untracked (Integration Notes, section
9.3). With ``rck_tx[0]`` stopped as ``rst_core_n`` fell, a reset of
100 ns, and ``PORT_STATUS`` cleared and ``ENABLE`` written 300 ns after
the release, the port tracked while the clock was stopped. Once the clock
ran again, 20 frame starts on VC 0 gave the results below.

.. table:: Port 0 after the restart, RTL of commit 92243e3

   ============================================  ===============  ========  ==========
   Case                                          ``PORT_STATUS``  Words     Credits
   ============================================  ===============  ========  ==========
   clock stopped as the reset fell               0x21             13        13
   clock stopped 50 ns into the reset            0x21             19        19
   clock restarted before the enable             0x01             20        20
   ============================================  ===============  ========  ==========

The port's stop condition took a buffer's reset only from
``wr_reset_seen_q``, the core's copy of the write side's own in-reset
level, which only a direction reset raises. The core side of a core reset
was no stop condition once ``rst_core_n`` had released. In the first case
``rd_in_reset_q`` stayed 1, because the stopped write side never echoed
it. In the second it fell, while ``rd_echo`` was still 1 and the write
side had not seen the release. In both, the write side still saw the
core's in-reset level for several cycles once its clock ran, and cleared
its pointer and dropped words while the port tracked.

2. Mend
=======

The buffer's reset-seen output now also holds while the core side's
in-reset level or its echo is 1 (``rtl/cfm_elastic.v``, commit b90bfba):

.. code-block:: verilog

   assign wr_reset_seen = wr_reset_seen_q || rd_in_reset_q || rd_echo;

Every buffer of every port is an instance of this module, so all eight
take the mend. Both added terms are registers of the core clock, so no
crossing is added. The timing of a direction reset is unchanged, and a
core reset holds tracking off for about three recovered-clock and two core
cycles more after its release. A new register access cannot reach a port
that early, since the front end takes no request until the third
``clk_reg`` edge after ``R+3``. An enable whose access met the reset and
is performed again after it can now be refused, which Integration Notes,
section 9.3, allows, since such an access may also be lost with the
reset.

The register crossing is the only other crossing between reset domains.
Its core side also leaves a core reset before the front end has seen the
release, but ``clk_core`` and ``clk_reg`` must keep running (Interface,
section 3.1). The front end takes no new request and completes none while
it sees the core's in-reset level, and the core only serves a request
level that is already up, so no access is lost or half done. It was read
and left unchanged.

3. Test
=======

The top testbench's ``reset_alone`` run (``+seed=7``) ends with four core
resets that stop ``rck_tx[0]``, listed below. In each, ``STALL_THRESH`` is
2, the other streams carry traffic, and ``PORT_STATUS`` is cleared and
port 0 enabled 300 ns after the release. ``ENABLE`` bit 0, ``PORT_STATUS``
and the fill count in ``RING`` must then read 0. The clock runs again
500 ns later.

.. table:: Stopped-clock cases of ``reset_alone``

   ==============================  ======  =======================================================
   Clock stops                     Level   After the restart
   ==============================  ======  =======================================================
   as ``rst_core_n`` falls         high    enable once the handshake has ended, then 20 frames:
                                           tracking, no sticky bit, ``WORDS_TX`` 20, a record of
                                           VC 0 with 20 credits and 20 frames in flight
   50 ns into the reset            low     as above
   as ``rst_core_n`` falls         low     20 frames from the first rising edge, no enable:
                                           ``ENABLE`` bit 0 and ``PORT_STATUS`` 0
   50 ns into the reset            high    as above
   ==============================  ======  =======================================================

The reference model is told by the testbench when the clock stops and
runs again. It refuses an enable while the clock is stopped, and treats
an enable within 16 recovered-clock and 20 core cycles of the restart as
a fault of the testbench's own placement, twice the handshake's round
trip counted as in Specification, section 2.3. The 20 frames at one per
recovered-clock cycle cannot fit between two records, so the model's own
guard against a word that straddles a sample now lets in-order new frames
of a VC other than the one sampled straddle it, since they change nothing
that the record holds. The burst is kept away from the samples of VC 0.

The fault copy ``elastic_stopped_clock_enable`` puts the output of commit
92243e3 back. Its first failing lines are below, at the read of ``ENABLE``
while the clock is stopped.

.. code-block:: text

   1.0 ns    11915.8 ns  mismatch: read of 001 returned 00000001, expected 0000000000000000
   0.909 ns  12816.1 ns  mismatch: read of 001 returned 00000001, expected 0000000000000000

On the mended RTL every run of both testbenches passed at 1.0, 0.952 and
0.909 ns, ``reset_alone`` also in the four-state simulator at 1.0 and
0.909 ns, and ``make bench-faults`` caught all 12 fault copies with the
clean runs passing. The other ten top runs print the same lines as before,
and ``make bench-traces`` gave identical traces for ``+seed=3`` under
simulator seeds 1 and 7 in both simulators, different ones for ``+seed``
3 and 4, and a passing skew run for ``+seed`` 1 to 10. The sign-off
command's figure of the top testbench's time is 17.2 s for ``cfm_top`` and
19.1 s for ``cfm_port`` in the run of section 6, within its 40 s.

4. Proofs
=========

Port mutant 9 holds the buffer's echo synchronizer at 1. Its early echo
now keeps the port from tracking, and the ``detect`` run catches it, so it
is no survivor. Its proof ``elastic_echo`` gave a counterexample in 85 s on
the mended RTL and was removed with ``echo_handshake``, the lemma that
only it used. ``make proofs`` then proved all 9 listed proofs, and ``make
proofs-fault`` failed as it must.

5. First sign-off: event latency
================================

``make signoff THREADS=8`` in a clean clone of b90bfba beside the locked
limits gave SIGNOFF PASS at both levels, and every own check passed but
the event latency, which found 10 register stages on each port where the
design has 11. Its least path ran from the popped word through the
deskew's residual and ``skew_error_q`` to ``tracking_q``, and from there
into ``rec_data_q`` through its load enable. Since run 23 the record
output register loads only while the port tracks, so ``tracking_q`` feeds
it directly. That path carries no record: tracking enters the record only
as that enable and as bit 79, which is 1 in every record that the top
uses. The check now follows no path through ``tracking_q``, as it already
ignores the status outputs (commit 5c44fac). On the same build it finds 11
stages on every port, and it still fails with ``--max-cycles 10``.

6. Sign-off of the head
=======================

``make signoff THREADS=8`` in a clean clone of c3df8a6 beside the locked
limits, with an empty build folder, took 42 min 43 s. It gave SIGNOFF PASS
for ``cfm_port`` (28 passed) and ``cfm_top`` (29 passed), and every own
check passed. The hashes of the layouts are listed below.

.. table:: Layout hashes (SHA-256, first 12 digits)

   ============  ==============  ==============
   Level         GDS             DEF
   ============  ==============  ==============
   ``cfm_port``  410a94168675    e38ab9edde35
   ``cfm_top``   4924f6cbbd0d    96c947842565
   ============  ==============  ==============

The figures below compare it with release 1.3 (run 18).

.. table:: Release 1.3 and the head's layout

   =================================================  ====================  ====================
   Figure                                             Run 18                Run 24
   =================================================  ====================  ====================
   Partition setup, SS / FF                           +72.8 / +11.2 ps      +44.9 / +11.8 ps
   Partition hold, FF                                 +7.2 ps               +8.3 ps
   Top setup, SS / FF                                 +65.2 / +35.5 ps      +74.2 / +39.0 ps
   Top hold, FF                                       +6.0 ps               +9.7 ps
   Flat setup SS / FF, hold FF                        +56.1 / +36.1, +6.9   +34.1 / +39.2, +8.9
   ``clk_core`` insertion, skew SS / FF               418.1, 54.6 / 47.1    416.0, 53.6 / 40.7
   Recovered-clock insertion                          271.2 ps              270.5 ps
   Partition skew ``rck_tx`` / ``rck_rx``, SS         61.1 / 55.4 ps        66.0 / 73.3 ps
   Gray-bus spread SS / FF, delay SS / FF             36.7 / 17.7, 167.2    42.9 / 18.5, 168.3
                                                      / 75.1 ps             / 75.3 ps
   SLVT share                                         10.9%                 8.5%
   Power, partition / top                             7.497 / 75.114 mW     7.516 / 75.213 mW
   IR drop, partition / top                           0.13 / 1.56%          0.14 / 1.56%
   Placed cells with spares                           106,780               106,768
   Spares, share and farthest flop                    1.54 / 1.60%,         1.54 / 1.69%,
                                                      18.3 / 30.6 um        18.2 / 30.6 um
   Mutants, partition (top bench alone) / top         90.0 / 96.7%          93.3 / 96.7%
   =================================================  ====================  ====================

The partition's worst SS path now runs from a VC's credits to its idle
step, inside one cycle, and the FF path is the falling-edge mirror capture
as before. The recovered-clock skew rose on both clocks, above release
1.0's 58.2 and 66.3 ps and within the 80 ps limit. Its cause has not been
analysed. The spare cells' check counts 23 modules at the top, one more
square outside the named regions holding 16 flops than in release 1.3,
and no spare is in use. The scan chains have the lengths of
release 1.3.

7. Change-stage patches
=======================

``make metal-eco THREADS=8`` on this build applied the trial patches in
eco/. The top's patch still names the input of ``u_regs.hold_write_q``
and rerouted 4 nets with no router marker. The partition's patch names
``_17740_``, the tick register's input in release 1.3's netlist, while
the head's netlist feeds that register from ``_17974_``. It rerouted 5
nets with no marker, but it connects the register to another net, so it
would not keep the function. The patches and the move case stay in the
tree for the layouts of release 1.3 and run at commit 5ba9a9f (run 19).
Their change-stage sign-off was not run on this build.

8. Not done
===========

* ``signoff run --release`` was not run on this layout, and no hand-off is
  named a release.
* DRC checked the windows of ``make signoff``'s draws only, 36 of the
  partition's 66 and 120 of the top's 600.
* The 1.1 GHz configurations were not run on this layout.
* The stopped-clock test covers ``rck_tx[0]`` across a core reset. A
  clock stopped across a direction reset, and an enable that meets the end
  of the handshake, are not tested. The partition's own testbench has no
  stopped-clock case.
* The change-stage trial was not redone for the head's netlists.
