..
   ----------------------------------------------------------------
   09-mutant-tests.rst
   Tests for surviving mutants and the final sign-off
   ----------------------------------------------------------------

===================================================
Run 09: tests for surviving mutants, final sign-off
===================================================

1. Survivors of run 08
======================

The mutation check of run 08 passed at both levels with seven survivors.
Each was rebuilt by hand on a copy of the RTL and run through the
testbench, or read against the specification where it could not be made
to show.

.. table:: Survivors of run 08 and what became of them

   ========  ======================================  ===============================================
   Survivor  Mutant                                  Outcome
   ========  ======================================  ===============================================
   91        ``!start_load`` stuck at 1 in           caught: ``+test=reset_phase`` enables an
             ``cfm_record.v`` line 38                untracked port at stepped slot offsets and
                                                     checks that the ring's fill count equals the
                                                     entries written (by hand, seeds 8 and 9 fail)
   101       hold address loaded in every cycle,     caught: ``+test=reset_phase`` holds a write
             ``cfm_regs.v`` line 152                 across a register reset while the core leaves
                                                     reset and changes the address under it
   6, 13     capture gate enabled outside samples,   alive: ``rec_data`` of the partition changes
             ``cfm_record.v`` line 105               between pulses, which the Interface document's
                                                     record handshake forbids, but the top's
                                                     receive register takes it only with
                                                     ``rec_valid``, so no top port shows it
   7         inverted gated clock of receive store   alive: entry 8 takes the same word half a
             entry 8, ``cfm_clock_gate.v`` line 33   recovered-clock cycle later, at least a core
                                                     cycle before the core can read it; in silicon
                                                     it is a hold race, which timing would show
   9         first stage of the read side's          alive: it only matters for a core reset
             in-reset echo stuck at 1,               shorter than the write side's round trip,
             ``cfm_sync.v`` line 15                  below the specified minimum length
   98        command data loaded one edge early,     alive: the held write data is stable for at
             ``cfm_regs.v`` line 297                 least 12 core cycles around the load, so the
                                                     two values are always equal
   ========  ======================================  ===============================================

The arguments for the survivors that stay alive come from reading the RTL,
not from a proof. Survivors 6 and 13 need a testbench of the partition at
its own ports, which is not written. A watch of each partition's
``rec_data`` from the top's testbench caught them in all eleven runs, but
the sign-off command's design check does not allow a testbench to reach
inside the design (``bench/inside``), so it was taken out again.

2. Run
======

``make signoff`` ran again in a clean clone of commit 1b900e7, which holds
the new tests, at 8 threads.

Every step passed and both levels ended SIGNOFF PASS again, in 61
minutes. The command's output is in ``runs/reports/09-signoff.txt``. The
layout did not change: the final netlists, DEF and SPEF of both levels are
byte-identical to those of run 08, and so are the recorded figures in
runs/signoff.csv, so the own checks' tables of run 08 stand for this run
too. Only the merged GDS files differ in their bytes, which was not looked
into further.

.. table:: Mutation check, run 08 and run 09

   ==========================  ===============  ===============  ==================
   Level                       Run 08           Run 09           Survivors (run 09)
   ==========================  ===============  ===============  ==================
   cfm_port, all / control     90 / 95%         90 / 100%        6, 7, 9
   cfm_top, all / control      96.7 / 90%       96.7 / 95%       13, 98
   ==========================  ===============  ===============  ==================

3. Not checked or left open
===========================

The lock check had nothing to compare in the clone and reported N/A, as in
run 08. Survivors 6, 7, 9, 13 and 98 stay alive for the reasons in section
1.
