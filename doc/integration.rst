.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the monitor into the chip
.. ------------------------------------------------------------------

=======================================
Credit-Flow Monitor Integration Notes
=======================================

The monitor is delivered as the hardened top ``cfm_top``, which contains
four placements of the hardened partition ``cfm_port`` and eight
``fakeram_256x64`` SRAMs. Its outline is 196.884 x 293.22 um (run 08). Its
west edge faces the port PHYs and its east edge the telemetry collector. The
ports, formats, rules and registers are given in the Interface document.
Figures marked with a run come from that run's record, and runs 08 and 09
share one layout.


------------------
1 Hand-off views
------------------

The views below are built by ``make handoff`` from a clean checkout into the
hand-off folder. None of them is kept in the repository.

===========================  ==============================  ==============================
View                         ``cfm_port``                    ``cfm_top``
===========================  ==============================  ==============================
LEF abstract                 one                             one
Liberty timing model         SS, TT and FF                   SS and FF, estimates
Netlist                      final, after routing and ECOs   final, after routing and ECOs
SPEF                         one                             one
GDS                          one                             one, partitions merged, SRAMs
                                                             as abstract cells
SDC                          ``func``, ``shift`` and         ``func``, ``shift`` and
                             ``func-g1100``                  ``func-g1100``, with the pin
                                                             budgets of section 3.2
===========================  ==============================  ==============================

Each Liberty model is written in a session of its own corner, from the
functional constraints with no driving cell on the clock ports, so the
models carry no extra clock latency. The top's models are estimates,
because the top is timed through the partition's models and through the
SRAM's typical-only view (section 9.1).

Each level has one SPEF. The kit has a single set of RC extraction rules,
which serves both corners, so a SPEF per corner would repeat the same
values. The sign-off command extracts its own parasitics at each corner. For
timing across the hierarchy the partition's SPEF is read once for each of
``u_port0`` to ``u_port3``.

The kit has no SRAM layout. The top's GDS therefore holds the partitions
merged in and the SRAMs as the kit's abstract cells, which the chip merges
with nothing and treats as black boxes. The sign-off's DRC and LVS took
them as their LEF pins.

Each level's constraints come twice. ``<level>.func.sdc`` and
``<level>.shift.sdc`` are written by the router from the routed level, with
the clock tree built, and hold plain port budgets that need no other file.
The folder ``sdc/`` holds the constraint files that they were written from.
``<level>.func-g1100.sdc`` is the functional mode of the 1.1 GHz grade,
with ``clk_core`` at 0.909 ns and every other setting of ``func``, written
the same way from ``sdc/g1100``. The two grades share one layout, so the
other views serve both.

The hand-off folder also holds ``MANIFEST.txt``, written by
``scripts/write_manifest.py``. It lists each view with its level, its corner
or mode, the flow stage and the commit that it was built from, and its
sha256 checksum. The run records state whether the commit is signed off.


-------------------------
2 Placement and pins
-------------------------

2.1 Block
=========

The block is placed in R0, with its west edge toward the PHYs. Its pins
are on M4 along the west and east edges and on M5 along the north and south
edges, and its supply straps on M8 and M9 run across the outline, so a
rotation by 90 degrees would put them across the chip's tracks. The
abstract blocks M1 to M9 over the whole outline, and no chip wire may cross
the block.

The pins of the run 08 layout are listed below by edge.

=====  =====  =====  ===================================================================
Edge   Pins   Layer  Contents
=====  =====  =====  ===================================================================
West   600    M4     ``rck_tx[p]``, ``rck_rx[p]``, ``rst_tx_n[p]``, ``rst_rx_n[p]`` and
                     the mirror words, each port in the band of its partition
North  83     M5     ``clk_core`` and ``rst_core_n`` near the middle (x = 108.2 um),
                     ``clk_reg``, ``rst_reg_n`` and the register port east of them
East   130    M4     ``evt_*`` and ``vc_stall`` at mid-height
South  60     M5     ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
=====  =====  =====  ===================================================================

2.2 The four partition placements
=================================

The four partitions share one abstract and one timing model. They stand in
orientation R0 in a column on the west edge, port 0 at the north, 7.18 um
from the west edge and 8.6 to 10.8 um apart (run 08, outline 103.032 x
51.84 um each). The recovered clocks, the Gray buses and the mirror capture
lie inside the partition, so each placement meets the same Gray-bus and
insertion figures. The placements differ only as listed below.

=======================  =========================================================
Item                     Difference between placements
=======================  =========================================================
Position, lower left     ``u_port0`` (7.18, 211.68) um, ``u_port1`` (7.18, 151.20),
corner (run 08)          ``u_port2`` (7.18, 88.56), ``u_port3`` (7.18, 25.92)
``clk_core`` path        longer for the southern ports, balanced by the top's tree
Sample slot              slot 8p of each 32-cycle frame
Event timing             8p cycles after port 0 in the same frame
Register block           ``0x100 + 0x40*p``
Stall flags              ``vc_stall[p*VC_COUNT +: VC_COUNT]``
Scan bits                ``scan_in`` and ``scan_out`` ``[6p+5:6p]``
=======================  =========================================================

Each port's two SRAMs stand east of its partition, the occupancy SRAM
mirrored (MY) and the retry SRAM in R0, so that their pins face the channel
between them.


------------------------------------
3 Clocks, resets and port budgets
------------------------------------

3.1 Clocks
==========

``clk_core`` runs at 1.0 GHz, or at 1.1 GHz (0.909 ns) in the faster grade,
from the switch's clock spine, and ``clk_reg`` at 100 MHz from the
management domain. The function and throughput hold at every core period
from 0.909 to 1.0 ns, but the grade is not yet closed in timing
(Specification, section 12.4). Each recovered clock runs at
781.25 MHz ±200 ppm with a duty cycle of 45% to 55% and is forwarded by the
PHY beside its mirror words. All clocks are asynchronous to each other.
``clk_core`` and ``clk_reg`` must keep running while any reset of their
domain is asserted or released, and a recovered clock that stops during a
reset has the outcome of section 9.3.

The arrival of each clock from its top pin is listed below (run 14). The
budgets of ``clk_core`` and the recovered clocks are 595 ps and 350 ps of
insertion (Specification, section 6.1).

=================  ===============================  ==================  ==================
Clock pin          Sinks                            SS (ps)             FF (ps)
=================  ===============================  ==================  ==================
``clk_core``       all registers, both levels       380.7 to 431.1      220.7 to 256.7
``clk_core``       mean at the top's port           385.9               223.4
                   registers
``clk_core``       SRAM clock pins                  333.6 to 362.1      187.3 to 205.5
``clk_reg``        all registers                    93.0 to 94.5        50.2 to 51.8
``clk_reg``        mean at the port registers       87.6                47.8
``rck_tx[p]``      registers of partition p         181.8 to 252.1      99.0 to 127.4
``rck_rx[p]``      registers of partition p         184.4 to 260.5      100.8 to 134.0
=================  ===============================  ==================  ==================

The ranges come from the clock report of run 14
(``runs/reports/14-clock-tree.txt``) and the means from the sign-off
command's clock check of the same layout. The skew of ``clk_core`` across
the hierarchy is 50.4 ps at SS and 36.0 ps at FF. The spare flops are
among the sinks (section 10). The chip's tree
must reach the block's ``clk_core`` and ``clk_reg`` pins earlier than the
chip's own registers by the mean at the port registers, because the budgets
of section 3.2 count from that mean. The recovered clocks need no
balancing, since the mirror words are timed against the clock at the pin.

3.2 Port budgets
================

The budgets below are the top's functional constraints. Each is the share
of the cycle left outside the pin, and each input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and each output to carry 5 fF.

================================  =========  ===============  ===============================
Ports                             Direction  Max, min         Reference
================================  =========  ===============  ===============================
``mirp_*``                        in         550 ps, 60 ps    rising edge of ``rck_*[p]`` at
                                                              the pin
``evt_tdata``, ``evt_tvalid``,    out        450 ps, 0        ``clk_core``, mean at the port
``vc_stall``                                                  registers
``evt_tready``                    in         450 ps, 0        as above
``reg_req``, ``reg_write``,       in         4.5 ns, 0        ``clk_reg``, mean at the port
``reg_addr``, ``reg_wdata``                                   registers
``reg_ack``, ``reg_rdata``        out        4.5 ns, 0        as above
``scan_in``, ``scan_out``         in, out    30% of the       clock of the chain
                                             period, 0
Resets                            in         none             asynchronous
``scan_en``, ``test_mode``        in         none             static, 0
================================  =========  ===============  ===============================

The mirror words are captured inside the partitions on the falling edge.
In ``shift`` every clock port runs at 100 MHz in phase, and the tester
drives each input and strobes each output within 3 ns of the shift edge,
against the mean arrival of the clock of the registers behind the port.

3.3 Resets
==========

All resets are active low and asynchronous, and each passes a two-stage
synchronizer in its domain. The top synchronizes ``rst_core_n`` and
``rst_reg_n`` for its own logic and passes ``rst_core_n``, ``rst_tx_n[p]``
and ``rst_rx_n[p]`` raw to the partitions, which synchronize them. No reset
pin has a timing budget. The chip must hold each reset low for at least the
length below (Interface, section 3.3), so a glitch on a reset pin is not
allowed.

==================================  ============================================
Reset                               Minimum length
==================================  ============================================
``rst_core_n``                      80 ``clk_core`` cycles (80 ns)
``rst_tx_n[p]``, ``rst_rx_n[p]``    16 cycles of that recovered clock (20.5 ns)
``rst_reg_n``                       8 ``clk_reg`` cycles (80 ns)
==================================  ============================================

The resets may be asserted and released at any time and in any order,
alone or together. Each side of a crossing finishes its reset handshake
before it leaves reset (Specification, section 2.2), and the effect of each
reset alone is given in Interface, section 3.4. After a core reset or a
direction reset, the ports concerned must be enabled again (section 4.1). In
``shift`` all resets are held released, and ``test_mode`` at 1 passes each
raw pin past its synchronizer.


------------------------------
4 Programming sequences
------------------------------

All register numbers below are word addresses (Interface, section 9.2).

4.1 Enabling a port on a live link
==================================

A port enabled with no start values would see returns and acks for frames
that it never saw start. Returns and acks can still arrive while new traffic
is paused, so one reading of the link state may be stale by the time the
enable takes effect. The port is enabled as follows:

#. Pause new frame starts on the port's transmit side.
#. For each VC, read from the switch the credits outstanding, the frames in
   flight, the newest sequence number sent and the newest acknowledged, and
   write the first three to ``START_CREDITS``, ``START_INFLIGHT`` and
   ``START_NEWEST``.
#. Clear the port's sticky bits by writing 0x7E to ``PORT_STATUS``.
#. Write bit p of ``ENABLE``.
#. Read the link state again. If any VC's credits outstanding or
   acknowledged number has changed, write the start values of the new
   reading and bit p of ``ENABLE`` again, and repeat this step.
#. Read ``ENABLE`` and check that bit p is 1, then resume traffic.

With new traffic paused, both values move one way only, so two equal
readings mean that nothing was received in between. An enable while the
port is tracking reloads the start values and keeps the replay counts and
sticky bits. The procedure relies on the timing condition in section 9.3.

The same sequence restarts a port after a reset of any of its domains, an
overflow or a skew error, each of which clears its tracking. After a core
reset all ports must be enabled again.

4.2 Freezing and reading a timeline
===================================

A frozen timeline can be read without tearing, as follows:

#. Set bit p of ``FREEZE`` by reading, modifying and writing it. Once the
   write is acknowledged, no later sample of the port is written.
#. Read ``RING`` of port p for the write pointer ``wp`` and the fill count
   ``f``.
#. For ``i`` from 0 to ``f - 1``, oldest first, select entry ``(wp - f + i)
   mod 256`` and the ring in ``TL_SELECT``, then read ``TL_DATA_LO`` and
   ``TL_DATA_HI``.
#. Clear bit p of ``FREEZE``.

``f`` counts the samples written since tracking last started, the freeze was
last released or the VC rotation restarted (Interface, sections 7.1 and
8.2). It is 0 after a skew error, an overflow or a direction reset, and
after an enable during the freeze, although the ring still holds the older
samples. Those are read by entry index and told apart by their frame field.

The port keeps tracking while frozen, and its stall flags stay live, but it
gives no events. After the release, compares resume once ``W`` new samples
have been written. A timeline may also be read while live. Each entry is
then whole, but entries may be overwritten between reads.

4.3 Window and thresholds
=========================

The window and the thresholds are set as follows:

#. Write ``WINDOW`` with ``k``. The window is ``k x VC_COUNT`` samples,
   which is ``k x VC_COUNT x 32`` core cycles (512 ns per step of ``k`` at
   ``VC_COUNT`` 16, up to 7.68 us at ``k`` = 15).
#. Write ``STALL_THRESH`` in units of 16 core cycles. A VC's stall flag rises
   once it has credits outstanding and no progress for that long.
#. Write ``LEAK_THRESH`` (credit growth over the window) and
   ``STORM_THRESH`` (retransmissions over the window).
#. Set ``EVENT_ENABLE`` for the ports that should report.

Each value takes effect from the next sample that reaches its stage. A
threshold of 0 turns its flag off, and ``WINDOW`` at 0 turns all compares
off, which is the reset state.


--------------------
5 The collector
--------------------

The collector must be an AXI4-Stream sink on ``clk_core`` (Interface,
section 8.4). Each transfer is one 64-bit event, with no ``TLAST`` or other
side signals. The monitor gives at most one event per port in 32 cycles, so
a collector that accepts one event every 8 cycles loses none. Under longer
backpressure the queue holds 17 events, 16 in its FIFO and one in the output
register. Further events are dropped and counted in ``EVENT_STATUS``, which
the collector should read to know that its view is incomplete.

Events carry only 15 bits of the frame number, which wrap every 32,768
frames (1.05 ms). The timelines hold all 24 bits. The stall flags are plain
registered levels, which may be sampled in any ``clk_core`` cycle.


-------------
6 Power
-------------

The top's supply pins are its VDD and VSS straps on M9, nine of each at a
pitch of 21.6 um, with M8 straps below them. The static IR-drop limit of 3%
per rail is divided between the levels as listed below.

==========  ======  ======================================  ===================
Level       Share   Measured from                           Drop (run 14)
==========  ======  ======================================  ===================
Partition   1.0%    its M5 supply pins                      0.12%
Top         2.0%    the bumps to the partition and SRAM     1.56%
                    pins
Sum         3.0%
==========  ======  ======================================  ===================

The top's drop was analysed with ideal supplies on its M9 pins. The drop of
the chip's grid from its bumps to those pins must therefore fit within the
rest of the top's share, 0.44% in run 14. Each SRAM is assumed to draw
2.5 mW, since its model states no power, so the top's power (75.5 mW on the
workload, each partition counted at 7.55 mW, run 14) and its drop are
estimates.


------------
7 Scan
------------

The block has 29 scan chains, listed below with their lengths in flops and
whether they invert end to end (run 10). Partition p takes scan bits
``[6p+5:6p]``.

========  ==============  ======  ========  ====================
Scan bit  Domain          Flops   Inverts   Lockup latches
========  ==============  ======  ========  ====================
6p        ``rck_tx[p]``   628     no        1
6p+1      ``rck_rx[p]``   764     no        1
6p+2 to   ``clk_core``    676     no        0
6p+5                      each
24 to 26  ``clk_core``    977     yes       0
                          each
27        ``clk_core``    978     no        0
28        ``clk_reg``     68      no        0
========  ==============  ======  ========  ====================

In ``shift`` every clock port runs at 100 MHz, with ``scan_en`` and
``test_mode`` at 1 and all resets held at 1. ``scan_en`` opens every clock
gate. The scan flops have only an inverted output (``QN``), so each flop
passes its bit on inverted, and a chain with an odd number of flops inverts
from ``scan_in`` to ``scan_out``.

Each recovered-clock chain of the partition starts on a rising-edge flop,
followed by the falling-edge capture flops. One lockup latch (``DLLx1``,
open while the clock is low) stands between that leading flop and the first
capture flop, so that every chain shifts exactly one bit per flop, and a
bit driven into ``scan_in`` shows at ``scan_out`` exactly as many shift
cycles later as the chain has flops (run 10). The latch does not invert and
is not counted in the lengths above. Runs 08 and 09 were built without it,
and there the leading flop and the first capture flop always took the same
bit.


--------------------------
8 Timing exceptions
--------------------------

The constraints of each level are written per mode and arranged by clock
and interface. The crossing and reset bounds stand in one file per level
(``cfm_port.common.sdc``, ``cfm_top.common.sdc``), which both modes source,
and the case analysis stands in the mode files. The timing views of the
partition are written from the functional constraints, so they hold the
same exceptions as ``func``. No SDC of either level declares clock groups, a
multicycle path, a minimum delay, a full false path or a disabled arc, and
no exception lies between two registers of one clock. Paths between
asynchronous clocks that no bound covers are therefore timed as
synchronous, and the sign-off's crossings check found none of them
(run 08).

Every bound is ``set_max_delay 800 -ignore_clock_latency``, the
specification's longest crossing delay, and is paired with
``set_false_path -hold`` on the same objects, which the table calls
"bound and no hold". The exceptions are listed below, and a loop that
expands per pin or per direction is given as one row. The testbench runs
are named by their ``+test`` argument. They simulate without cell delays,
so they show the protocol of a crossing and not its timing.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 26 28

   * - No.
     - Level, modes
     - Exception, objects as written
     - Reason in the SDC
     - Proof or check
   * - P1
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``[get_ports $pin]`` to
       ``$synchronizer.stage1_q*/D``, for ``rst_core_n``,
       ``rst_tx_n`` and ``rst_rx_n`` into ``u_reset_sync_core``,
       ``_tx`` and ``_rx`` (three of each)
     - The pin is asynchronous and reaches only the first stage of its
       synchronizer, so it is bounded there instead of by a budget. The
       synchronizer absorbs an edge in any phase.
     - Sign-off crossings check, reset scheme. Testbench ``reset_alone``
       and ``reset_phase``. In ``shift`` the pins are held at 1 and the
       bound covers no path.
   * - P2
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``u_elastic_$direction.wr_gray_q*`` to
       ``.gen_wr_gray_sync*.u_sync.stage1_q*/D``, for ``tx`` and ``rx``
     - Gray-coded write pointer, one bit changing per word. A bound that
       keeps the bits within one core cycle keeps the synchronized pointer
       at most one word old.
     - Crossings check, synchronizer scheme. Gray-bus report, spread at most
       150 ps and delay at most 800 ps on all 16 buses at SS and FF (run 08:
       41.5 ps and 175.2 ps at worst). The one-bit change is by construction
       in the RTL and is not checked.
   * - P3
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``wr_in_reset_q*``, ``rd_reset_seen_q*`` and
       ``ovf_toggle_q*`` to ``u_sync_wr_in_reset``,
       ``u_sync_rd_reset_seen`` and ``u_sync_ovf_toggle``
       ``.stage1_q*/D``, in each ``u_elastic_$direction``
     - In-reset level, echo of the core's level and overflow toggle each
       hold until the far side has seen them. The bound keeps the reset
       round trip at its specified length.
     - Crossings check, synchronizer scheme. Minimum reset lengths derived
       in Specification, section 2.3. Testbench ``reset_alone``,
       ``reset_phase`` and ``skew`` (an overflow).
   * - P4
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``u_elastic_$direction.gen_store*.store_q*``
       to ``.pop_data_q*/D``
     - Store words are read only once the synchronized write pointer
       covers them, at least two core cycles after their write. A stored
       word is stable while it is read.
     - Crossings check, qualified scheme, which checks structure only.
       The wait rests on P2. Testbench ``workload`` and ``skew`` check
       every word through the reference model at ±200 ppm.
   * - P5
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``u_elastic_$direction.rd_gray_q*`` to
       ``.gen_rd_gray_sync*.u_sync.stage1_q*/D``
     - Read pointer, Gray-coded, back to the write side for the full test,
       with the same bound as the write pointer.
     - As P2.
   * - P6
     - ``cfm_port``, ``func``, ``shift``
     - Bound and no hold, from ``rd_in_reset_q*`` and ``wr_reset_seen_q*``
       to ``u_sync_rd_in_reset`` and ``u_sync_wr_reset_seen``
       ``.stage1_q*/D``
     - Core in-reset level and echo of the write side's level, held until
       seen.
     - As P3.
   * - P7
     - ``cfm_port``, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - Scan shifting is off and the reset synchronizers are in use.
     - Sign-off's equivalence and RTL checks compare with both at 0. The
       testbench ties both to 0.
   * - P8
     - ``cfm_port``, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and on ``test_mode``
     - The scan enable selects the scan inputs and opens every clock gate,
       and ``test_mode`` bypasses the reset synchronizers.
     - Scan shift simulation of every chain on the final netlists with both
       at 1 (run 08, no mismatch).
   * - P9
     - ``cfm_port``, ``shift``
     - ``set_case_analysis 1`` on ``{rst_core_n rst_tx_n rst_rx_n}``
     - The tester holds every reset released while the chains shift, and
       the scan mux lies after each flop's synchronous reset.
     - Scan shift simulation holds the resets at 1.
   * - T1
     - ``cfm_top``, ``func``, ``shift``
     - Bound and no hold, ``-from`` the ports ``{rst_core_n rst_reg_n
       rst_tx_n* rst_rx_n*}``, with no ``-to``
     - The pins are asynchronous. They reach the top's synchronizers and
       the partitions' pins, behind which each partition bounds them again.
     - Crossings check, reset scheme for ``rst_core_n`` and ``rst_reg_n``.
       The raw pins to the partitions are listed as another scheme, which
       the check does not verify, and P1 covers them inside. Testbench
       reset runs. In ``shift`` the pins are held at 1.
   * - T2
     - ``cfm_top``, ``func``, ``shift``
     - Bound and no hold, from ``u_regs.req_level_q*``,
       ``reg_in_reset_q*`` and ``reg_echo_core_reset_q*`` to
       ``u_regs.u_sync_req_level``, ``u_sync_reg_in_reset`` and
       ``u_sync_reg_reset_echo`` ``.stage1_q*/D`` (``clk_reg`` to
       ``clk_core``)
     - Request level, in-reset level and echo of the core's level, each
       held until the far side has answered, through two-flop
       synchronizers.
     - Crossings check, synchronizer scheme. Testbench ``protocol`` (every
       register) and ``reset_phase`` (a register reset in each cycle of a
       handshake, a core reset in each phase of a write).
   * - T3
     - ``cfm_top``, ``func``, ``shift``
     - Bound and no hold, from ``u_regs.hold_write_q*``,
       ``hold_addr_q*`` and ``hold_wdata_q*`` to ``u_regs.cmd_write_q*/D``,
       ``cmd_addr_q*/D`` and ``cmd_wdata_q*/D``
     - The payload is loaded a ``clk_reg`` cycle before the request level
       rises and held until the acknowledge returns, and the core takes it
       only after the synchronized level.
     - Crossings check, qualified scheme, structure only. Testbench
       ``reset_phase`` changes the address under a held write (run 09).
   * - T4
     - ``cfm_top``, ``func``, ``shift``
     - Bound and no hold, from ``u_regs.ack_level_q*``,
       ``core_in_reset_q*`` and ``core_echo_reg_reset_q*`` to
       ``u_regs.u_sync_ack_level``, ``u_sync_core_in_reset`` and
       ``u_sync_core_reset_echo`` ``.stage1_q*/D`` (``clk_core`` to
       ``clk_reg``)
     - Acknowledge level, in-reset level and echo of the front end's
       level, each held until answered.
     - As T2.
   * - T5
     - ``cfm_top``, ``func``, ``shift``
     - Bound and no hold, from ``u_regs.rdata_q*`` to
       ``u_regs.reg_rdata_q*/D``
     - Read data is written before the acknowledge level rises and holds
       until the next access, and the front end takes it only after the
       synchronized level.
     - Crossings check, qualified scheme, structure only. Testbench
       ``protocol`` and ``reset_alone`` (a register reset during a read).
   * - T6
     - ``cfm_top``, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - As P7.
     - As P7.
   * - T7
     - ``cfm_top``, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and on ``test_mode``
     - As P8.
     - As P8.
   * - T8
     - ``cfm_top``, ``shift``
     - ``set_case_analysis 1`` on ``{rst_core_n rst_reg_n rst_tx_n*
       rst_rx_n*}``
     - As P9.
     - As P9.

The number of exceptions that each mode applies is listed below. The
sign-off command counts each statement once, 17 in the partition and 15 in
the top, the figures recorded for runs 08 and 09.

====================  =================  ========================  =====================  =====
Level, mode           ``set_max_delay``  ``set_false_path -hold``  ``set_case_analysis``  Total
====================  =================  ========================  =====================  =====
``cfm_port``, func    13                 13                        2                      28
``cfm_port``, shift   13                 13                        3, on 5 ports          29
``cfm_top``, func     5                  5                         2                      12
``cfm_top``, shift    5                  5                         3, on 12 ports         13
====================  =================  ========================  =====================  =====

The top also derates the SRAM's delays by 10% either way and its checks by
10%, because its view is typical only. That is not an exception and moves no
path out of timing.

The top's ECO stage alone, and no SDC, also ends the reset paths from the
top's reset pins at the partitions' reset pins at 700 ps, 100 ps short of
their bound, with the partition view's check of those pins turned off for
the repair. The view checks a reset pin against its clock and credits the
clock's insertion inside the partition, which the bound without clock
latency does not allow, so the top alone read these paths about 145 ps too
early. Flat timing across the hierarchy is the check of these paths
(run 14).


---------------------------------
9 Estimates and known limits
---------------------------------

9.1 Typical-only SRAM model
===========================

The SRAM model has one timing corner, with 50 ps setup, 50 ps hold and
218 ps from clock to read data. The figures that rest on it are estimates:
the top's setup and hold slack on paths that touch an SRAM, the top's
Liberty models, the SRAM clock tap of about 60 ps and the flat timing of
those paths. The top's slack is also timed through the partition's models,
and only the flat timing covers the partitions' insides with the top. The
SRAM's power is assumed (section 6).

9.2 Reports of the release build
================================

The Gray-bus report and the event-latency report of the build that is
handed off are kept as ``runs/reports/release-gray-bus.txt`` and
``runs/reports/release-latency.txt``. The first gives the spread and delay
of each of the 16 pointer buses at SS and FF, and the second the register
stages from the elastic-buffer read to the event output of each port (11 on
every port in runs 08 to 18). Both come from the build of release 1.3
(run 18).

9.3 Limits of the design
========================

The limits below are part of the design.

* The procedure of section 4.1 needs each enable to reach the port later
  than any word that the switch received before the reading of the link
  state reaches the port's sequence check. The mirror path from the
  switch's tap to the monitor must therefore be shorter than the path from
  that reading through the register port to the partition.
* No register turns tracking off. A port is silenced with ``EVENT_ENABLE``
  or ``FREEZE``, and only a reset stops its tracking.
* A recovered clock that stops during a reset of its direction or of the
  core holds that buffer's reset handshake until it runs again, and the port
  stays untracked. An enable written meanwhile does not take effect, so
  ``ENABLE`` bit p reads 0 at step 6 of section 4.1, and the port is enabled
  again once the clock runs.
* A register access that meets a core reset may be performed again after
  the reset, or lost with it.
* The SRAMs are not reset, and entries not yet written since power-up read
  as unknown data.
* The window is at most 240 samples at ``VC_COUNT`` 16.

9.4 Known weaknesses
====================

The weaknesses below stand in the run records of runs 10 to 21.

===============================  ==============================================================
Item                             State
===============================  ==============================================================
Surviving mutants                7 in the partition, 13 and 98 at the top, all three proved
                                 equivalent under the documented rules (``make proofs``,
                                 run 24). Partition mutant 6 is caught by the partition's
                                 own bench, which does not count at a release.
Top DRC                          all 600 of the top's windows checked on the layout of release
                                 1.3 over 43 draws, and all 66 of the partition's over 4,
                                 no marker beyond the stock rules (runs 18 and 21); on the
                                 head's layout 120 of 600 and 36 of 66 (run 24); no single
                                 run covers a whole die
Recovered-clock skew             66.0 ps (``rck_tx``) and 73.3 ps (``rck_rx``) at SS on the
                                 head's layout (run 24), above release 1.0's 58.2 and 66.3 ps
                                 and within the 80 ps limit; release 1.3 had 61.1 and 55.4 ps
                                 (run 18)
Stopped recovered clock          tested with ``rck_tx[0]`` stopped across a core reset only. A
                                 clock stopped across a direction reset, and an enable inside
                                 the handshake's bound after the clock runs again, are not
                                 tested (run 24).
Crossing checks                  structure only. Gray coding and the stability of store words,
                                 payload and read data rest on the design, not on a check.
LVS                              metal and vias traced to the cells' pins, no device
                                 extraction, because the kit has no LVS deck
DRC                              run on sampled windows, with markers of rules that stock
                                 blocks break left unjudged
Power                            activity from simulation without delays, so glitch power is
                                 left out
Spare cells                      not simulated in use. The trials of runs 15 and 19 connected
                                 two inverters of each level and nothing else.
Metal-only change stage          destroys the wires of only the nets whose pins change, but
                                 the router may move a neighbour's wires (one net at the
                                 top in run 15, none in run 19)
Merged GDS                       differs in its bytes between two streams of the same layout
                                 only in the time stamps of its records (1,016 bytes of the
                                 top's, run 10)
===============================  ==============================================================


-------------------------------------------
10 Spare cells and metal-only changes
-------------------------------------------

10.1 Spare cells
================

Both levels carry spare cells, so that a late change of a few gates and
flops can be made in the metal layers alone, on the base layers of this
release. The cells come in modules of 16 (section 5.3 of the
specification), which stand at the flop centroids of each region's squares
and are listed below by level.

==============  =======  =====  =============================================  ==============
Level           Modules  Cells  Spare flops by clock                           Reach (plan)
==============  =======  =====  =============================================  ==============
``cfm_port``    20       320    ``rck_tx`` 4, ``rck_rx`` 4, ``clk_core`` 32    22 um, 18 um
                                                                                on ``rck_*``
``cfm_top``     22       352    ``clk_core`` 42, ``clk_reg`` 2                 35 um, 30 um
                                                                                on ``clk_reg``
==============  =======  =====  =============================================  ==============

Each cell is named ``spare_<region><n>_<cell>``, such as
``spare_core3_inv0``, and each module's tie cell drives the net
``spare_<region><n>_low``, which holds every data input of the module low.
The cells are fixed in place and the gates are dont_touch, so no repair of
the flow uses them. The spare flops are clocked as sinks of their clock
trees and are in no scan chain. The outputs of every spare are left open.
The hand-off netlists hold the spares, so an equivalence check of the chip
sees them as logic that drives nothing. ``scripts/check_spares.py`` (make
checks) reports the spares of the final layouts by kind and region and
holds them to the plan's reach.

10.2 Making a metal-only change
===============================

A change is written as a patch of connections on named cells and nets, one
command a line, as listed below.

=============================  ============================================================
Command                        Effect
=============================  ============================================================
``net NAME``                   creates a net
``connect CELL PIN NET``       moves a pin from its net onto ``NET``
``move CELL X Y``              moves a cell (microns); a metal-only patch has none, and the
                               frozen check refuses it
=============================  ============================================================

``make metal-eco PORT_PATCH=FILE TOP_PATCH=FILE METAL_ECO=FOLDER`` applies
each patch to a copy of the routed level in the folder (``build/metal_eco``
by default), so that the release layout is left as it is. The stage leaves
every cell, filler and tap in place, destroys the wires of only the nets
whose pins changed, routes them again incrementally and writes the
database, DEF, netlist, parasitics and GDS. make refuses a result with a
moved cell, an illegal placement or a marker of the router.

``signoff/cfm_port_eco.toml`` and ``signoff/cfm_top_eco.toml`` judge the
patched layouts with the levels' own limits and a ``[frozen]`` table against
the release layout. It holds the ports, pins, pin order, outline, base
layers, placement and clock tree, and at the top also the supply layers V7
to M9, and the goals allow no added, removed or moved cell. A change may
touch M1 to M5 in the partition and M1 to M7 at the top, where M1 takes only
the vias that land on the cells' pins. A change that alters the function
needs its RTL as a patch under ``eco/`` and the resynthesized netlist as the
configuration's ``synth`` file, so that the equivalence check compares
against the new function. The trial patches keep the function, so their
configurations compare against the release's synthesis.

10.3 Trial change
=================

The trial patches in ``eco/`` put the inverter pair of one spare module into
one net of each level, in the partition ahead of the D input of
``u_vc_track.tick_q`` (module ``spare_core11``, the nearest) and at the top
ahead of ``u_regs.hold_write_q`` (module ``spare_regs0``). On the layouts of
release 1.3 each reroutes four nets (the net, the two new nets and the
module's tie net) in about 25 s and moves no cell, and the pair costs 39 ps
of setup at the partition and 33 ps at the top on paths with 434 ps and
4.7 ns to spare (run 19). Both patched levels pass the frozen,
equivalence, DRC, LVS, timing, testbench and goal checks of their
configurations with the release's worst slacks unchanged. A patch that also
moves one spare buffer (``tests/cases/cfm_port.move.eco``) is refused by
make and fails the frozen check on its base layers and placement. The
trials of release 1.1 are recorded in run 15.

10.4 Release 1.2
================

Release 1.2 is release 1.1 changed in the metal and via masks alone, on its
spare cells. Its changes of function are listed in Interface, section 11:
one out-of-range marker pair no longer stops tracking, a write of
``EVENT_STATUS`` clears the lost-event counter, and ``ID`` reads
0xCF401002. Software that must know whether the counter can be cleared
reads the version field of ``ID``.

The base layers of both levels are those of release 1.1. The masks that
change are listed below, as the mask change list compares the GDS of the
two releases (``make check-masks``).

============  =========================================  ================
Level         Changed masks                              Base layers
============  =========================================  ================
``cfm_port``  M1 to M5, V1 to V4                         unchanged
``cfm_top``   M1 to M7, V1 to V6 (the partitions' too)   unchanged
============  =========================================  ================

No cell was added, removed, moved or resized, and the pins, their order,
the outlines and the clock trees are those of release 1.1. The spare flops
that the change puts to use are not in any scan chain: ``spare_core4_dff``
in each of ``u_port0`` to ``u_port3`` and ``spare_regs0_sdff`` at the top,
five flops in all. The chains and their lengths are unchanged, so scan does
not test the deskew's pending condition or the register that clears the
lost-event counter. The hand-off views are rebuilt from the changed layouts
and their manifest names release 1.2. The top's abstract and the
partition's abstract keep the pins of release 1.1.

10.5 Release 1.3
================

Release 1.3 carries the function of release 1.2 in its sources and is laid
out again from them, so every mask changes. The function, ``ID`` included,
is that of release 1.2, and the top's ports, pins, pin order and outline and
the partition abstract's pins and outline are those of release 1.2, placed
from a frozen pin plan. The integration of release 1.2 therefore stands.

The deskew's pending condition and the register that clears the lost-event
counter are ordinary flops again and join the scan chains of their clocks.
The chains are listed below with their lengths in release 1.3 (Run 18).
Each recovered-clock chain has one lockup latch, which is not counted.

============  =======================================  =================================
Level         Chains                                   Flops
============  =======================================  =================================
``cfm_port``  ``rck_tx``, ``rck_rx``, 4 ``clk_core``   628, 764, 676, 676, 676, 677
``cfm_top``   4 ``clk_core``, ``clk_reg``              977, 978, 977, 978, 68
============  =======================================  =================================

The spare flops of the new layout are in no chain, as before. Their clock
pins are connected to the nearest ungated leaf of their clock after the
tree is built, so a change that uses one needs no work on the clock tree.
The spare plan is that of section 5.3 of the specification: 20 modules in
each partition and 22 at the top, every flop within 22 um and 35 um of a
spare of each kind, and the event output region within the plan again.

The hand-off of release 1.3 (``make handoff`` at commit 582f378) is built
from these layouts, and its manifest names release 1.3. At the later
commits the manifest names release 1.4, the release of their sources. Its abstracts equal those of release
1.2 in outline and pins (``make compare-abstracts``, Run 18). The
recovered-clock skew inside the partition is 61.1 ps (``rck_tx``) and
55.4 ps (``rck_rx``) at SS, within the 80 ps budget.
