..
   ----------------------------------------------------------------
   17-release-1.3-sources.rst
   Release 1.3: sources, tests and spare clocks
   ----------------------------------------------------------------

===========================================================
Run 17: release 1.3 sources, exact-edge tests, spare clocks
===========================================================

1. Sources
==========

``rtl/``, ``model/`` and ``tb/`` were replaced by the copy that ``make
rel12-source`` writes from commit e522172 (release 1.2's source patch on
release 1.1), and the patch, the spare-cell patches, ``make rel12`` and the
two change configurations left the head. ``rtl/`` equals that copy byte for
byte. The hash below is that of the sorted list of the files' own SHA-256
hashes (``find rtl -type f | sort | xargs sha256sum | sha256sum``), taken on
the head and on the copy.

.. table:: rtl/ against release 1.2's patched copy

   ==============================  ====================================================================
   Tree                            Hash of the file hashes
   ==============================  ====================================================================
   ``rtl/`` of the head            93b10906eab64a33f5f9c01ee8f87606bc0a8f6387af1bbef02947de0e15f222
   Copy from commit e522172        93b10906eab64a33f5f9c01ee8f87606bc0a8f6387af1bbef02947de0e15f222
   ==============================  ====================================================================

``model/`` and ``tb/`` differ from the copy only by the tests of section 2:
``model/cfm_ref.sv`` gains ``LOST_CLEAR_Q`` and ``lost_clear_after``, and
``tb/cfm_tb.sv`` and ``tb/cfm_port_tb.sv`` gain the new cases. No test
found the RTL at odds with the Interface, so ``rtl/`` has no difference
from release 1.2.

The hand-off, ``make signoff``, CI and ``make clean`` now take the levels
built from RTL. ``make -n signoff`` runs ``clean``, ``layout views-top
handoff``, ``signoff run`` on ``cfm_port`` and ``cfm_top`` and ``make
checks``, and the hand-off's manifest names release 1.3.

2. Tests
========

The Interface now fixes the core edges of a register access (section 9.1),
read from a simulation of the register block: a write applies at ``Q+3``
and the lost-event counter clears at ``Q+4``, while ``reg_ack`` rises 20
to 30 ns after ``Q+4``. The new cases stand inside existing runs
(specification, section 11.3). Each was run on a copy of the RTL with a
fault that acts only at its edge, and on the RTL as it stands.

.. table:: Fault copies and the failing line

   =========================  ============================================  ===================  ==========================================================
   Copy                       Change                                        Run                  First failing message
   =========================  ============================================  ===================  ==========================================================
   mutant 18                  ``cfm_deskew.v:98``, bit 4 of ``rd_ptr``      top skew             read of 100 returned 00001811, expected ...1801 / ...1901
                              at 0 in the receive arrival compare                                (underflow set)
   clear drops the loss       ``lost_q <= 16'd0`` under ``lost_clear``      top backpressure     EVENT_STATUS counts 0 after a clear with an event lost at
                                                                                                 Q+4, expected 1
   clear one edge later       one more register on ``lost_clear``           top backpressure     as above
   clear one edge earlier     ``lost_clear = hit_event_status``             top backpressure     EVENT_STATUS counts 1 after a clear with an event lost at
                                                                                                 Q+3, expected 0
   disarm meets pair          ``pending_q`` kept when its clear meets an    partition skew       CLEAR not armed, pair at the edge: condition armed after
                              out-of-range result                                                the pair
   CLEAR drops the error      error not set when ``pending_clear`` meets    partition skew       CLEAR armed, pair at the edge: skew_error rose at edge -1,
                              an armed pair                                                      expected 12526
   direction reset meets      error kept when a direction reset meets an    partition reset      transmit reset armed, pair at the edge: skew_error rose at
   error                      armed pair                                                         edge 9609, expected none
   receive reset only         as above, receive reset alone                 partition reset      receive reset armed, pair at the edge: skew_error rose at
                                                                                                 edge 12030, expected none
   disarm a cycle early       ``skew_disarm`` at ``T+1`` of an enable       partition skew       enable armed, pair at the edge: skew_error rose at edge -1,
                                                                                                 expected 13390
   core reset meets error     as "direction reset", core reset alone        every run passes     caught by ``deskew_reset_wins`` (counterexample at step 27)
   =========================  ============================================  ===================  ==========================================================

Every fault copy passes the placements one edge before and one edge after,
so each case fails only where its fault acts. The core reset is held for
at least 80 cycles and clears every register that a pair touches at each of
them, so its meeting edge cannot be seen at the ports, and the property
``deskew_reset_wins`` covers it (PDR, proved in 1 s).

``make proofs`` first left ``elastic_echo`` undecided after 300 s: its
miter and that of ``deskew_pop`` left the deskew's ``pending_clear`` input
of release 1.2 unconnected, so the two copies saw free inputs of their own.
With one shared input it is proved in 37 s, and every listed proof passes.

The function checks were run on the head with ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels (``build/s8/port_fn1``
and ``top_fn1``).

.. table:: Function checks

   ===============================  ==================  ==================
   Figure                           ``cfm_port``        ``cfm_top``
   ===============================  ==================  ==================
   Lines / branches                 100 / 99.4%         100 / 99.7%
   Mutants, all (top bench alone)   90.0% (86.7%        96.7%
                                    before)
   Mutants, control                 100%                95.0%
   Survivors                        7, 9                13, 98
   Top bench, 11 runs               14 s of simulation  14 s
   ===============================  ==================  ==================

Survivors 7, 9, 13 and 98 are proved equivalent under the documented rules
(``make proofs``). Partition mutant 6, the record capture's clock gate
enabled outside reset, is caught only by the partition's own testbench,
because it changes ``rec_data`` only between record pulses and during a
core reset, which the top never reads. The same change is top mutant 13.

The top's ``+test=skew`` run stops with a testbench error (a word offered
late) with seeds 1 to 3, with and without the new case. The sign-off uses
seed 5, which passes. This is a weakness of the testbench's stream
scheduling and is listed.

3. Pins, outline and spare clocks
=================================

The first placement of the 1.3 netlist moved the partition's outline to
102.924 um, from the released 103.032 um, and 354 of its 366 pins, since
the outline was sized from the netlist's area and the pins placed by the
pin placer. Both levels now take the released outline from ``setup.tcl``
and every signal pin from ``flow/<level>/pin_plan.tcl``, written by
``scripts/pin_plan.py`` from the routed DEF of release 1.2 (Run 16). At
placement the partition's 366 and the top's 875 pins, the partitions'
positions and the SRAMs' positions then equal release 1.2's. The top's
remaining logic lost one spare module with the new placement (21 of 22),
so its squares now need 16 flops in place of 20, which gives 22 again.

The spare flops' clocks were tried on the partition through the tree stage,
on one placement of the 1.3 netlist, with the skew read at the registers'
clock pins at SS with parasitics estimated from the placement, and the
spare check on the same DEF.

.. table:: Recovered-clock skew and spare reach at the tree stage

   ===================================================  ========  ========  ========  ====================
   Spare flops' clocks                                  rck_tx    rck_rx    clk_core  Reach (tx, rx, core)
   ===================================================  ========  ========  ========  ====================
   Clock roots before the tree (release 1.1's method)   65.1 ps   58.9 ps   13.1 ps   15.5, 16.0, 17.0 um
   Tied low, then the nearest ungated leaf               51.6 ps   46.0 ps   12.7 ps   15.4, 15.0, 17.0 um
   As above, early ungated leaves delayed (kept)         49.4 ps   46.2 ps   12.8 ps   15.6, 14.8, 17.0 um
   ===================================================  ========  ========  ========  ====================

With release 1.1's method the earliest ``rck_rx`` sink was a spare flop,
at the root's own branch. Hung on leaves, the spare flops arrive inside the
domain's spread. The low end of ``rck_tx`` was then set by the few pointer
and synchronizer flops on lightly loaded ungated leaves, 15 to 20 ps ahead
of the gated store, which the delay stage lifts. The high end is the
capture flops' delay stage in both domains, which was left as it is.

A trial layout of both levels to GDS with the kept method
(``build/s8/L1``) gave the figures below. The skew is read on the
partition alone with its extracted parasitics from its own clock pins. The
sign-off check measures from the top's pins through the top's input
buffers, which added 8.6 to 9.2 ps in releases 1.0 and 1.1.

.. table:: Trial layout, partition alone

   ==================================  ==========  ==========  =================================
   Layout                              rck_tx      rck_rx      Sign-off check (from the top pin)
   ==================================  ==========  ==========  =================================
   Release 1.0 (Run 11)                49.6 ps     57.5 ps     58.2 ps, 66.3 ps
   Release 1.1 (Run 14)                61.6 ps     66.7 ps     rck_rx 75.9 ps
   Release 1.3 trial                   53.0 ps     47.0 ps     not run; about 61.6 and 56 ps
   ==================================  ==========  ==========  =================================

``rck_rx`` is well within release 1.0's figure, and ``rck_tx`` is likely to
miss its 58.2 ps by about 3 ps. A third attempt, which also delayed gated
leaves whose latest flop arrived more than 8 ps ahead of the median, gave
55.8 and 48.5 ps and was dropped. The trial partition closed at +62.8 ps
setup at SS, +9.7 ps at FF and +6.9 ps hold at FF, and its spare check
passed. The trial top reached +65.0 and +39.2 ps setup and +7.2 ps hold,
but detailed routing left four shorts on M5, one at each partition's
``mir_tx_data[63]`` pin.

.. code-block:: text

   violation type: Short
           srcs: net:net5986 inst:u_port3
           bbox = (7.2000, 65.4610) - (7.2240, 65.5450) on Layer M5

The router reached the pin through M5 and M6 and dropped back through M5
inside the partition's M5 obstruction. The abstract keeps real shapes in a
1 um band along the edges, and there an M4 obstruction (0 to 1 um, 38.496
to 42.936 um) ran over 46 west pins on their own layer. Release 1.1's
abstract had the same rectangle, and its top happened to reach the pin
along M4. The views step now cuts every obstruction on a signal pin's
layer that meets an edge pin back to 0.2 um from the edge (two on the west
edge and eight on the east). With that abstract the trial top routed with
no marker, at +56.1 and +35.4 ps setup and +6.9 ps hold (flow figures).
``make compare-abstracts`` (``scripts/compare_lef_pins.py``) found the
trial's partition abstract and top abstract equal to release 1.2's
hand-off in outline and in all 366 and 875 pins; a copy with one pin moved
by two tracks failed it. These figures are of a trial, not of the
release.

4. Not done in this run
=======================

The release layout of 1.3, ``make signoff``, ``--release``, the hashes of
the final GDS and DEF, the DRC windows of the new layout (none of 66 and
600 checked), the change-stage trial with its regenerated move case and
the hand-off of release 1.3 were not part of this run. The pictures wait
for the release layout.
