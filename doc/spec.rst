.. ------------------------------------------------------------------
.. spec.rst
.. Specification of the credit-flow monitor
.. ------------------------------------------------------------------

==================================
Credit-Flow Monitor Specification
==================================

The credit-flow monitor watches four ports of a switch and reports, per
virtual channel (VC), when the link's credit and retry protocol stops making
progress. It is built in ASAP7 for 1.0 GHz with 16 VCs per port and eight
256 x 64 SRAMs, and its first placement holds 88,473 cells (Run 02). The
switch's telemetry partition holds sixteen monitors, one for each group of
four ports.

The ports, formats, tracking rules and registers are given in the Interface
document, which is the reference for verification. This document describes
release 1.4, which is sold in two grades from one layout, the 1.0 GHz part
and a 1.1 GHz grade with a core period of 0.909 ns. Its one change of
function from release 1.3, a deskew bound of 10 core cycles in place of 9,
serves both grades (section 3.3). Release 1.3 is laid out from the sources
that carry the function of release 1.2, which was made in metal alone on the
spare cells of release 1.1. Sections 11 and 12 describe these releases and
the grade, and the revisions are listed in Interface, section 11.


----------
1 Design
----------

1.1 Function
============

The switch mirrors both directions of each port to the monitor. The
transmit direction (tx) runs from the switch to its link partner and the
receive direction (rx) runs back. Each direction delivers one 72-bit
descriptor word with a valid bit per cycle of its recovered clock.

In normal operation software programs the window and the thresholds, loads
the start values of each port from the switch's link state and enables the
port. From then on, for each port:

#. Both directions are captured, moved into the core clock through an elastic
   buffer, and aligned with each other by alignment markers that both streams
   carry.
#. Frame starts on tx and credit returns, acks and naks on rx are decoded.
   Per VC, the partition keeps the credits outstanding, the frames in flight,
   the newest and the acknowledged sequence numbers and the time since the
   last progress. Per port, it counts naks and retransmissions.
#. Every 32 core cycles the top takes an 80-bit record from the port, with
   the state of one VC in rotation, and appends it to the port's two timeline
   rings in SRAM.
#. Each new record is compared with the record of the same VC taken a window
   earlier. A stall, a credit leak or a replay storm becomes a 64-bit event on
   the AXI4-Stream output.

Per-VC stall flags leave the block beside the event stream. A four-phase
request/acknowledge port on a separate clock reads and writes the registers,
including an indirect window onto the timelines.

1.2 Structure
=============

The design has two levels. The port partition ``cfm_port`` holds the
capture, the elastic buffers, the deskew, the decoders, the sequence check,
the trackers and the record builder of one port. It is hardened once and
placed four times (``u_port0`` to ``u_port3``) in the top ``cfm_top``, which
adds the record receive, the timelines with their eight SRAMs, the
detectors, the event queue, the stall-flag registers and the register block.
The top instantiates the partition with no parameter override, so the
hardened block is the RTL as written.

1.3 Size parameter
==================

``VC_COUNT`` is the number of VCs per port. It is defined once
(``CFM_VC_COUNT`` in ``rtl/cfm_defs.vh``), and every unit is written for any
value from 4 to 16. The plan set it to 8 and left it open until the first
synthesis, which was to bring the design nearest 111,000 placed cells. That
synthesis (Run 01) gave 53,520 cells at 8 and 77,527 at 16, well under the
plan's estimates, so ``VC_COUNT`` is 16, the value in range nearest the aim.
Throughput does not depend on it.

``VC_COUNT`` is at the top of its range, so the design cannot come nearer
the aim without padding, and the planned size is corrected to what the
layout holds. The table below gives the placed standard cells of each
level, without fill, decap, taps and end caps, beside the estimates that
they replace. The design counts each partition once per placement.

==================================  ==============  ==================
Level                               Estimate        Planned, corrected
==================================  ==============  ==================
``cfm_port``, each placement        24,000          21,000
``cfm_top``, own cells              15,000          22,700
Design, 4 x ``cfm_port`` + top      111,000         106,800
==================================  ==============  ==================

The corrected figures are those of the release layout, rounded. The
utilization check (``make checks``) reports the exact counts of each run.

1.4 Performance
===============

The figures below follow from the design at ``VC_COUNT`` 16. They hold at
every core period from 0.909 to 1.0 ns, and the testbench runs at 1.0,
0.952 and 0.909 ns.

==========================================  ===================================
Quantity                                    Value
==========================================  ===================================
Accepted words, each of eight streams       one per recovered-clock cycle
Event latency, elastic-buffer read to       11 core cycles, all ports
output register
Core clock period                           0.909 to 1.0 ns (both grades)
Sample period of one port                   32 core cycles
Sample period of one VC                     512 core cycles
Timeline depth                              256 samples per port (8.19 us at
                                            1.0 GHz, 7.45 us at 1.1 GHz)
Window ``W``                                16 to 240 samples in steps of 16
Events                                      at most one per port per 32 cycles
==========================================  ===================================


------------------------------
2 Clocks, resets and modes
------------------------------

2.1 Clocks
==========

The clocks are listed below. SDC clock names equal the port names, with the
port index appended at the top (``rck_tx0`` on ``rck_tx[0]``).

=====================  ===========  ===================================  =================================
Clock                  Period       Source and entry                     Contents
=====================  ===========  ===================================  =================================
``clk_core``           1.000 ns     switch clock spine, top north edge   everything not listed below
                       (0.909 ns,
                       1.1 GHz)
``rck_tx[p]``,         1.2797 ns    port PHY, top west edge, in the      mirror capture (falling edge),
``rck_rx[p]``                       band of partition p                  elastic-buffer write side
``clk_reg``            10.0 ns      management domain, top north edge    register front end
=====================  ===========  ===================================  =================================

The recovered clocks run at 781.25 MHz ±200 ppm, and 1.2797 ns is the fast
end. All clocks are asynchronous to each other. The recovered clocks are
assumed to have a duty cycle from 45% to 55%, because the mirror words are
captured on their falling edge (section 6.3). ``clk_core`` and ``clk_reg``
keep running while their domain is in reset. A PHY normally holds its
recovered clock on its reference while the link is down, and a recovered
clock that stops during a reset holds that buffer's reset handshake until it
runs again (section 3.2).

2.2 Resets
==========

Each domain has an active-low reset: ``rst_core_n``, ``rst_reg_n``,
``rst_tx_n[3:0]`` and ``rst_rx_n[3:0]`` at the top, and ``rst_core_n``,
``rst_tx_n`` and ``rst_rx_n`` at the partition. A reset may be asserted and
released at any time. Each one passes a two-stage synchronizer
(``cfm_reset_sync``) in that domain, so the logic sees it change only at
clock edges. The top passes its raw core and direction resets to the
partitions, and each partition synchronizes them itself.

Every register has a synchronous reset or none. No ASAP7 scan flop has an
asynchronous reset, and an asynchronous assertion could change the bits of a
Gray pointer or of an output word in different cycles.

Where two domains share a crossing, the side that enters reset stops, raises
an in-reset level to the other side and clears its pointer only when the
other side's copy of that level has come back to it. The other side, while it
sees the level, holds its pointer at zero, ignores the foreign pointer
and refuses transfers. Section 3.2 gives the rule for the elastic buffer and
section 4.6 for the register crossing. Each side also stretches its internal
reset until its handshake is complete. Only the minimum lengths below are
specified and tested. A shorter pulse is not safe: a proof of the receive
buffer without the minimum lengths found that short ``rst_rx_n`` pulses, or
core resets of one or two cycles in a row that reuse a stale echo, let the
read pointer pass the write pointer and pop cleared entries (run 10).

2.3 Minimum reset lengths
=========================

A reset must last long enough for each crossing that it clears to finish
its round trip. The derivations below count the worst case, with a
synchronizer taking up to one cycle more than its two stages.

The steps of a direction reset (``rst_tx_n[p]`` or ``rst_rx_n[p]``) are
listed below, in cycles of the recovered clock.

============================================  ==============================
Step                                          Recovered-clock cycles
============================================  ==============================
Pin through the reset synchronizer            2
In-reset level registered                     1
Level into the core (3 core cycles, 3 ns)     3
Core copy back to the write side              3
Write pointer cleared                         1
Held after the echo                           2
Total                                         12 (15.4 ns)
Specified                                     16 (20.5 ns, 20 to 22 core
                                              cycles)
============================================  ==============================

The core side of the buffer needs the level for one core cycle to clear its
read pointer, the skew register and the port's tracking, and it sees the
level for far longer than that.

The steps of a core reset are listed below. It must clear the core side of
all eight elastic buffers and of the register crossing.

=============================================  ============================
Step                                           Length
=============================================  ============================
Elastic buffer: synchronizer, level, and       9 core + 3 recovered
pointer clear and hold                         cycles (12.8 ns)
Register crossing: acknowledge level low at    5 ``clk_reg`` cycles (50 ns)
the front end, request level seen again by
the core, front end ready
Specified                                      80 core cycles (72.7 ns
                                               at 1.1 GHz, 80 ns at
                                               1.0 GHz), at least 56
                                               recovered-clock and 7
                                               ``clk_reg`` cycles
=============================================  ============================

The register reset must let the core side see the request level fall, drop
its acknowledge level, and let that fall reach the front end before a new
request is taken. That is 1 ``clk_reg`` cycle to clear the request level, 3
core cycles into the core, 1 core cycle to drop the acknowledge level and 3
``clk_reg`` cycles back, about 5 ``clk_reg`` cycles. The specified minimum is
8 ``clk_reg`` cycles (80 ns, 80 to 88 core cycles).

The specified minimum lengths are collected in Interface, section 3.3.

2.4 Modes
=========

The design has the two modes below.

=========  ========================================================================
Mode       Setting
=========  ========================================================================
``func``   clocks as in section 2.1, ``scan_en`` and ``test_mode`` 0
``shift``  all clock ports at 100 MHz (10.0 ns), ``scan_en`` and ``test_mode`` 1
=========  ========================================================================

With ``test_mode`` at 1 each reset synchronizer passes its raw pin, so the
resets are controllable from the tester.


----------------------
3 Port partition
----------------------

3.1 Units
=========

Words flow west to east through the units below. Cycle numbers count core
cycles from the elastic-buffer read.

=====================  ===================  ====================  ============  ==========================================
Unit                   Module               Instances             Clock         Function
=====================  ===================  ====================  ============  ==========================================
Elastic buffer (2)     ``cfm_elastic``      ``u_elastic_tx``,     rck / core    capture, 16 x 72 store, Gray pointers,
                                            ``u_elastic_rx``                    overflow, word counter
Deskew                 ``cfm_deskew``       ``u_deskew``          core          time-based delay of the leading
                                                                                direction, cycle 0
Decoders (2)           ``cfm_decode``       ``u_decode_tx``,      core          type, one-hot VC, sequence number,
                                            ``u_decode_rx``                     count, cycle 1
Sequence check         ``cfm_seq_check``    ``u_seq_check``       core          new frame or retransmission, ack and
                                                                                nak in window, cycle 2
VC tracker             ``cfm_vc_track``     ``u_vc_track``        core          credits, sequence state, idle time,
                                                                                stall flags, cycle 3
Replay tracker         ``cfm_replay``       ``u_replay``          core          nak and retransmission counts, cycle 3
Record builder         ``cfm_record``       ``u_record``          core          VC rotation, 80-bit record, cycles 4, 5
Local registers        ``cfm_port_regs``    ``u_port_regs``       core          start values, threshold, enable,
                                                                                sticky status
=====================  ===================  ====================  ============  ==========================================

3.2 Elastic buffer and its reset crossing
=========================================

Each direction has one elastic buffer. The mirror word and its valid bit are
registered on the falling edge of the recovered clock (section 6.3). On the
next rising edge a valid word is written into the 16 x 72 flop store at the
write pointer. Both pointers have five bits (four of address and a wrap bit)
and cross as Gray code, each from a flop straight into two-stage
synchronizers (``cfm_sync``). An entry is visible to the core once the
synchronized write pointer covers it. The read pointer returns the same way
for the full test.

A word that arrives while the buffer is full is dropped, and an overflow
toggle flips. The core turns each flip into the sticky ``ovf`` bit of that
direction. A 32-bit wrapping counter in the core domain counts the words
popped, one edge after each pop. A legal stream does not fill the buffer
(section 3.3). Synthesis removes the store bits that are never read, the
payload and on tx also the count field, so the flops keep 44 bits of each
rx word and 36 of each tx word (Run 01).

The reset crossing follows section 2.2. A side in reset stops, raises its
in-reset level (``wr_in_reset_q`` or ``rd_in_reset_q``) and clears its
pointer once its level has come back through the other side. It stays in
reset for two more cycles of its clock after that, even if its pin has been
released. The other side, while it sees the level, holds its pointer at zero
(it never copies the foreign pointer) and refuses transfers. A write side
that refuses drops words without counting them or flagging an overflow, and
a read side pops nothing. A reset of the write side also clears the word
counter and the overflow bit of that direction.

The buffer's reset-seen output stops the port's tracking and clears its
skew. It is 1 one edge after the core side sees the write side's level, and
also while the core side's own level (``rd_in_reset_q``) or the echo of it
from the write side is 1. The core side leaves a core reset before the write
side has seen the release, and a recovered clock that stopped during the
reset keeps the write side in it. A port enabled in that window would track
while the write side still drops words, so the enable is refused until the
echo has fallen.

3.3 Deskew
==========

The deskew delays the leading direction by time, not by occupancy, so an
idle stream drains. When an entry becomes visible, the core stamps it with a
free-running 6-bit cycle counter. The head of a direction is popped in the
first cycle in which its age reaches that direction's wait, one pop per
direction per cycle.

One signed 5-bit register ``d`` (core cycles) gives the waits, and matched
markers update it by the rule in Interface, section 5.1. The waits follow
``d`` one cycle later. The dead band of one cycle absorbs the one-cycle
jitter of the synchronizers, so ``d`` does not creep.

A pair whose result would leave -10..10 first sets ``pending_q``, and only an
out-of-range pair that finds ``pending_q`` set raises the skew error, which
stops tracking. Any pair inside the range clears ``pending_q``, and so do the
deskew's own clear (a reset of the core or of either direction) and
``skew_disarm`` from the configuration registers, which is 1 in the cycle of
a ``CLEAR`` command and in the cycle of the enable's load pulse. A link that
slips once while it retrains therefore keeps being tracked. Before release
1.2 the first out-of-range pair raised the error.

The bound follows from the largest legal skew and the unequal paths of the
two directions. The skew is fixed in time, so the bound in core cycles is
set by the shortest core period, that of the 1.1 GHz grade, as the table
below shows. One bound serves both grades, since they share the netlist.

=============================================  ==========
Contribution                                   ns
=============================================  ==========
Six words of skew at 1.28 ns                   7.68
Difference of Gray-bus delays (bound 0.8 ns)   0.80
Difference of recovered-clock insertion        0.35
Total                                          8.83
The total at 0.909 ns                          9.71 cycles
Bound on ``|d|``                               10 cycles
Spare at 0.909 ns (9.09 ns less 8.83 ns)       0.26
=============================================  ==========

Release 1.3 had a bound of 9 cycles, derived at 1.0 ns, which covers the
8.83 ns only at core periods of 0.981 ns or more. At 0.909 ns a legal
six-word skew could then be judged out of range and stop tracking.

The wait is longest in time at the longest core period, so the worst
occupancy of a buffer, seen from the core side, is derived at 1.0 ns below.

=============================================  ==========
Contribution                                   Entries
=============================================  ==========
Words arriving during a 10-cycle wait          8 (7.81)
(10 ns at 1.2797 ns)
Words in flight across the synchronizer        3
Marker handling                                1
Total                                          12 of 16
=============================================  ==========

The write side's full test also counts entries whose release has not yet
crossed back, under 3.4 ns or three words, so it sees at most 15 of 16 and a
legal stream loses no word.

3.4 Pipeline
============

The stages below carry a word from the elastic-buffer read to the event
output. Every port passes all of them, whatever the length of its path to
the detectors.

=====  =====================================================  ===================  =========
Cycle  Stage                                                  Module               Level
=====  =====================================================  ===================  =========
0      elastic-buffer read, pop registered                    ``cfm_deskew``       partition
1      decode of both directions                              ``cfm_decode``       partition
2      sequence check                                         ``cfm_seq_check``    partition
3      tracker update                                         ``cfm_vc_track``,    partition
                                                              ``cfm_replay``
4      record capture on ``rec_sample``                       ``cfm_record``       partition
5      record output register                                 ``cfm_record``       partition
6      record receive register                                ``cfm_rec_rx``       top
7      record repeater register                               ``cfm_rec_rx``       top
8      window compare                                         ``cfm_detect``       top
9      event encode                                           ``cfm_detect``       top
10     event queue write                                      ``cfm_event_queue``  top
11     output register                                        ``cfm_event_queue``  top
=====  =====================================================  ===================  =========

The latency is therefore 11 core cycles for all ports, one under the limit
of 12. The exact rule and its edge numbering are in Interface, section 8.4.

Back-to-back credit returns on one VC put the credit update in a single
cycle. The decoders therefore register a one-hot VC select, and the
sequence check registers the net signed credit change of each VC. Each VC's
counter has a separate 12-bit adder, clamping at 0 and 4095 and a zero flag
formed from its next value, so no common select lies in the loop.


3.5 Sequence check and trackers
===============================

The per-VC rules, the idle time and the stall flags are given in Interface,
sections 5.2 and 5.3. The sequence check of cycle 2 holds ``newest`` and
``acked`` of every VC. For each message it forms the offsets from
``acked`` and tries the cases of a frame start in the order new frame,
retransmission in flight, retransmission overtaken by its ack and out of
order. The nak window reaches ``newest + 1``. The decoders register the
sequence number less one beside it, so each window test is a single compare
against the frames in flight.

A frame start and an rx message on one VC in the same cycle are the only
bypass in the pipeline. The check forms both windows of the rx message, one
against the old ``newest`` and one against the frame start's number, and the
frame start picks one. It registers one net credit change of ``+1 - n`` per
VC, and the tracker of cycle 3 adds it once and clamps the result to
0..4095. Adding the two messages one after the other would give one less at
4095.

The idle counters step on a tick from a free-running divider by 16. Each
counter prepares its next value one cycle ahead, so the saturating increment
stays out of the credit loop. The stall flags are registered with the
credits they depend on, and ``stall_any`` is registered once more before it
leaves the partition, one cycle after the flags.

3.6 Tracking and start values
=============================

The link does not reset with the monitor, so a reset of any of the port's
domains, an overflow in either direction and a skew error each clear the
port's ``tracking`` bit. While it is 0, the tables, the credits, the replay
counts and the VC pointer are held at 0.

The configuration bus is registered at the partition's edge. An enable
sampled at edge ``T`` sets ``tracking`` and a one-cycle load pulse at
``T+1``, the tables and credits load the start values at ``T+2`` and the
frames in flight follow at ``T+3``. The load pulse also clears the
deskew's pending out-of-range condition (section 3.3). It clears the pair of
messages that the sequence check would register at ``T+2``, so a frame start
checked against the old tables cannot charge the loaded credits. The pair
already in cycle 3 completes, and the start values then replace its credits.
An enable while tracking leaves the replay counts and the sticky bits as
they are. Interface, section 5.4, gives the exact behaviour, including the
sticky bits set when tracking is lost. Software loads the start values from
the switch's link state by the procedure in Integration Notes, section 4.1.

3.7 Record builder
==================

The builder keeps a VC pointer, which is 0 after a reset and on the load
edge of an enable. On each ``rec_sample`` strobe it captures the state of the
VC at the pointer, together with the port's replay counts, skew and sticky
errors, and then advances the pointer modulo ``VC_COUNT``. The record leaves
one cycle later from a register at the east edge, which holds it until the
next record that leaves with ``rec_valid``. A record whose tracking fell
at its capture edge is not loaded. The format is in Interface, section 7.1.


----------
4 Top
----------

4.1 Units
=========

The units of the top are listed below.

==================  =====================  ===================================================================
Unit                Module                 Function
==================  =====================  ===================================================================
Record receive      ``cfm_rec_rx``         receive and repeater registers for each port, equal for all ports
Timeline writer     ``cfm_timeline``       slot schedule, ring pointers, fill counts, freeze, prefetch,
                                           register reads of the rings
SRAM wrapper        ``cfm_sram_256x64``    wraps ``fakeram_256x64`` with input and read-data registers,
                                           eight instances
Detector            ``cfm_detect``         window compare and event encode, one per port
Event queue         ``cfm_event_queue``    16 x 64 FIFO, output register, lost-event counter,
                                           AXI4-Stream master
Stall flags         ``cfm_stall_out``      registers the partitions' stall flags at the east edge
Register block      ``cfm_regs``           ``clk_reg`` front end, handshake into the core, register map
==================  =====================  ===================================================================

The SRAMs are ``u_sram_occ0`` to ``u_sram_occ3`` (occupancy ring of port p)
and ``u_sram_rty0`` to ``u_sram_rty3`` (retry ring).

4.2 Frame schedule
==================

A 5-bit slot counter divides time into frames of 32 core cycles, and a 24-bit
frame counter counts them. Port p is sampled in slot 8p, so the four records
do not meet on any common resource and the events of different ports never
reach the queue in the same cycle. The slot of each step of a sample is
given in Interface, section 8.1.

Every SRAM input comes from a register in its wrapper, and the read data is
registered again in the cycle after a read. A request presented in slot
``s`` therefore reaches the macro in slot ``s+1``. The prefetch is presented
in slot 8p+1 and reads the macro in slot 8p+2, and the ring write is
presented in slot 8p+4 and writes in slot 8p+5. The occupancy and retry
SRAMs of one port are always accessed together. Each SRAM has one read, one
write and 30 free cycles per frame. A register read of a ring is held off
only in slots 8p+1 and 8p+4 of the selected port, so it waits at most one
cycle.

4.3 Timelines
=============

Each port has a ring of 256 entries in each of its two SRAMs. The occupancy
ring holds the frame number and the occupancy half of each record, and the
retry ring holds the frame number and the retry half (Interface, section
7.2). Per port the writer keeps an 8-bit write pointer, a 9-bit fill count
and a registered copy of the port's tracking and freeze bits. The fill count
keeps all compares away from entries written before a core reset, a loss of
tracking or a freeze, since the SRAMs are not reset. Interface, section 8.2,
gives the rules.

4.4 Window and detector
=======================

Because ``W`` is a multiple of ``VC_COUNT`` and the records rotate through
the VCs, the entry written ``W`` samples earlier holds the same VC. For each
sample the writer latches ``W`` in the prefetch slot, reads entry ``wp - W``
from both SRAMs and registers the words, so the compare neither waits for
the SRAM nor relies on its output holding. The detector registers the
differences in the compare slot and applies the thresholds and the event
enable in the encode slot. The compare condition and the flags are given in
Interface, section 8.3.

4.5 Event queue
===============

The queue is a 16 x 64 FIFO in front of the output register, so it holds 17
events under backpressure. Events arrive at most once per 8 cycles, one port
at a time, and the merge is a plain AND-OR. The FIFO level that
``EVENT_STATUS`` shows counts the FIFO only. The 16-bit lost-event counter
saturates. Since release 1.2 it is also cleared by ``lost_clear`` from the
register block, and a loss in the clearing cycle loads 1, so it is counted.
The output register drives
``evt_tdata`` and ``evt_tvalid`` directly, and its data is loaded through a
clock gate, so ``evt_tready`` reaches one enable pin rather than 64
multiplexers.

4.6 Register block
==================

The front end in ``clk_reg`` registers the request (``req_level_q``) with its
payload held stable (``hold_write_q``, ``hold_addr_q``, ``hold_wdata_q``).
The core side synchronizes the request level, performs the access, loads
``rdata_q`` and then raises ``ack_level_q``, which the front end synchronizes
into ``reg_ack``. The payload and the read data are written before their
levels rise and held until the other side has answered, so they cross as
stable data. The read data is not reset, because the front end may take it
just as a core reset begins.

A write of ``EVENT_STATUS`` is decoded in its execute cycle and registered
in ``lost_clear_q``, whose one-cycle pulse clears the lost-event counter at
the edge at which ``ack_level_q`` rises, edge ``Q+4`` of Interface, section
9.1, two to three ``clk_reg`` periods before ``reg_ack``. The register's
output crosses the top to the event queue. ``ID`` carries the version of the
function, which is 2 since release 1.2.

Writes that reach a partition go out on that partition's configuration bus
in one core cycle. An enable sends ``CTRL`` 0x0001, a ``PORT_STATUS`` write
with any of bits 1 to 6 set sends ``CTRL`` 0x0002, ``STALL_THRESH`` goes to
all four partitions as address 0x01, and a start value goes to the
partition's register of the same offset.


----------------
5 Floorplan
----------------

Utilization counts the area of standard cells, SRAMs and partitions over the
core area. The outlines below were first derived from the plan's estimates,
and the floorplan scripts derive them in the same way from the synthesized
cell area. Objects are placed by query from these rules.

5.1 Partition
=============

The partition outline is derived below from the plan's estimates.

=========================================  ===========================
Quantity                                   Value
=========================================  ===========================
Cells (estimate)                           24,000 of about 0.12 um2
Cell area                                  2,880 um2
Core area at 58%                           4,970 um2
Outline, width twice height                100 x 50 um (185 rows of
                                           0.27 um)
West-edge pins                             150
East-edge pins at ``VC_COUNT`` 16          214
=========================================  ===========================

The partition as built is listed below. The cell count came out well under
the estimate, and the outline came out close to it.

=========================================  ===========================  ==========
Quantity                                   Value                        Source
=========================================  ===========================  ==========
Synthesized cells at ``VC_COUNT`` 16       17,090, of them 4,161 flops  Run 01
Placed cells, taps and buffers included    18,260                       Run 02
Placed cell area                           2,982 um2                    Run 02
Outline                                    102.5 x 51.3 um (aspect      Run 02
                                           2.0)
Utilization                                58.3%                        Run 02
Pin pitch, west and east edges             0.34 um and 0.24 um          derived
=========================================  ===========================  ==========

The mirror pins, clocks and direction resets lie on the west edge. The
elastic-buffer stores and their write-side registers lie beside them, with
the synchronizers next to the pointer flops that feed them. The deskew,
decoders, sequence check, trackers and record builder follow eastward, and
the record register lies at the east edge beside ``rec_data``. The signal
pins use M4 on both edges. The partition routes on M1 to M5, and its supply
pins are its M5 straps.

5.2 Top
=======

The top outline is derived below from the plan's estimates.

=========================================  ===========================
Quantity                                   Value
=========================================  ===========================
Four partitions                            20,000 um2
Eight SRAMs of 16.72 x 42 um               5,618 um2
Own cells (estimate)                       15,000 of about 0.12 um2,
                                           1,800 um2
Total                                      27,420 um2
Core area at 52%                           52,730 um2
Outline, height 1.5 times width            188 x 281 um
=========================================  ===========================

The top as built is listed below. Its outline came out about 10% larger in
area than the estimate.

=========================================  ===========================  ==========
Quantity                                   Value                        Source
=========================================  ===========================  ==========
Own cells, synthesized                     9,167                        Run 01
Own cells placed, taps and buffers         15,433                       Run 02
included
Whole design placed                        88,473 cells                 Run 02
Placed area, partitions and SRAMs          29,326 um2                   Run 02
included
Utilization                                52% to 53%                   Run 02
Outline of the floorplan                   196.884 x 293.22 um, with a  Run 08
                                           2.16 um margin
=========================================  ===========================  ==========

The partitions stand in a column at the west edge, port 0 at the north,
behind a strip about 5 um wide that holds the top's input buffers. They stand
about 10 um apart, on a 2.16 um grid in height so that their M4 pins meet
the top's M4 tracks. The column is 4 x 51.3 um plus three gaps, about 235 um
in all, which leaves about 27 um above it for the register block and as much
below it for the scan pins. The pitch of the column sets one horizontal band
per port.

The horizontal budget of the plan is shown below.

============================================  ===========
Item                                          Width (um)
============================================  ===========
Input-buffer strip and partition              105
Record receive and detector logic             about 18
SRAM pair with its channel (16.72 + 12 +      45.4
16.72)
East strip: event queue, stall registers,     about 19.6
output pins
Total                                         188
============================================  ===========

The two SRAMs of a port stand in its band and face each other across a 12 um
channel, the western one placed MY and the eastern one R0, so that both pin
edges (M4) open onto the channel. The channel holds their address, data and
prefetch registers. Logic reaches it over the western SRAM on M5 to M7, and
the SRAM power grid leaves those tracks free. The bands leave about 20 um
between the SRAM pairs of adjacent ports. No plain channel is wider than
12 um.

The event queue, the stall-flag registers and their pins lie along the east
edge at mid-height. The register block lies at the north edge beside
``clk_reg``, ``clk_core`` and the register pins. The top routes signals on
M2 to M7 and power on M8 and M9.

The top pins are placed by edge as listed below, at ``VC_COUNT`` 16.

=====  =====  =========================================================  ==========
Edge   Pins   Contents                                                   Layers
=====  =====  =========================================================  ==========
West   600    recovered clocks, direction resets and mirror words,       M4
              in the band of each partition
North  83     ``clk_core``, ``clk_reg``, their resets, register port     M5
East   130    event stream and stall flags, at mid-height                M4
South  60     ``scan_en``, ``test_mode``, 29 scan inputs and outputs     M5
=====  =====  =========================================================  ==========


5.3 Spare cells
===============

Both levels carry spare cells, so that a late change of a few gates and
flops can be made in metal alone, on the base layers of a finished layout.
The spares come in modules, and every module holds the cells listed below,
all in RVT, the threshold of most of the design's cells.

==================  =====  =========================================================
Cell                Count  Use
==================  =====  =========================================================
``TIELOx1``         1      ties every data input of the module low
``INVx1``           2      inversion, and a pair as a delay or a fix of polarity
``BUFx2``           1      a buffer for a longer wire or a second load
``NAND2x1``         2      any function from NAND and NOR alone
``NOR2x1``          2
``AND2x2``          1      an enable or a synchronous clear in one cell
``OR2x2``           1      a synchronous set or a merged condition
``AOI22x1``         1      two-level logic in one stage
``OAI22x1``         1
``AO22x1``          1      a 2:1 multiplexer, with one of the inverters as its select
``XOR2x1``          1      a compare, a parity or a conditional inversion
``DFFHQNx1``        1      a plain flop, without reset
``SDFHx1``          1      a flop whose scan multiplexer serves as a load enable or
                           as a synchronous reset (``SE`` as the select)
==================  =====  =========================================================

The module is 16 cells and 1.98 um2. Its gates cover the functions that
synthesis uses most in this design, and its two flops cover a register with
and without a reset or an enable. The design resets every register
synchronously, so no spare flop has an asynchronous reset.

The placement stage inserts the modules after global placement and before
detailed placement and the clock tree. Each module goes to the centroid of
the placed flops in one square of its region, since a late change starts at
a register. Its cells are then legalized, fixed in place and, except for the
flops, kept from repair (dont_touch). Cells are named
``spare_<region><n>_<cell>``, such as ``spare_core3_inv0``, and each
module's tie net ``spare_<region><n>_low``. The regions of the partition are
listed below.

==========================  ======================  =======  ====================
Region                      Squares                 Modules  Plain flop's clock
==========================  ======================  =======  ====================
Transmit elastic buffer     2 x 2 over its region   4        ``rck_tx``
Receive elastic buffer      2 x 2 over its region   4        ``rck_rx``
Rest of the core            4 x 3                   12       ``clk_core``
==========================  ======================  =======  ====================

The scan flop of every partition module is on ``clk_core``, because the
elastic-buffer regions also hold the core side of the buffers. The regions of
the top are listed below. The top's own logic also spreads around the SRAMs
and between the partitions, so the flops outside the named regions get
modules of their own.

==========================================  ================  =======  ====================
Region                                      Squares           Modules  Plain flop's clock
==========================================  ================  =======  ====================
Record receive and detector column, a port  1 x 2             8        ``clk_core``
Channel between a port's SRAMs              1 x 1             4        ``clk_core``
Event output at the east edge               1 x 3             3        ``clk_core``
Register block                              2 x 1             2        ``clk_reg``
Other logic, outside these regions          4 x 6, 16 flops   5 or 6   ``clk_core``
                                            at least
==========================================  ================  =======  ====================

The number of squares outside the regions that hold 16 flops follows the
placement. It is 5 in release 1.3 (run 18) and 6 on the head's layout
(run 24).

The plan's share, reach and size are given below. The share counts the
placed standard cells without the spares, taps and fillers. The reach is the
Manhattan distance between cell centres from any placed flop to the nearest
spare of each kind, and to the nearest spare flop on the flop's own clock.
The squares are about 19 x 17 um in the partition's core and 11 to 13 x
12 um in its buffer regions, so a flop lies at most about 18 um from its
square's module. The top's squares are 14 x 26 um in the columns and up to
49 x 48 um outside the regions.

===========================================  =================  =================
Figure                                       ``cfm_port``       ``cfm_top``
===========================================  =================  =================
Modules                                      20                 22 or 23
Spare cells                                  320                352 or 368
Share of the placed standard cells           1% to 2%           1% to 2%
Reach, every kind and ``clk_core``           22 um              35 um
Reach, ``rck_tx`` and ``rck_rx``             18 um              --
Reach, ``clk_reg``                           --                 30 um
Spare flops by clock                         4 ``rck_tx``,      42 ``clk_core``,
                                             4 ``rck_rx``,      2 ``clk_reg``
                                             32 ``clk_core``
===========================================  =================  =================

A level holds 260 or 286 spare gates and 40 or 44 spare flops. A change near
one place can draw on the modules within twice the reach, which is at least
three modules anywhere: about 39 gates and 6 flops in the partition, and
more at the top. A change of a few gates and two flops fits in one module.

The spare flops are clocked, so that a change can use one without any work
on the clock tree, which a metal-only change could not do well, since it can
neither add a clock buffer nor move one. Their clock pins are tied low
through placement and the building of the tree, which therefore does not see
them. Once the tree is built, each spare flop is connected to the leaf net
of the nearest flop on the ungated tree of its clock, so it adds one clock
pin to a leaf that is already balanced and gets no branch of its own.
Release 1.1 hung them on the clock roots before the tree was built, and the
tree builder gave them branches that raised the ``rck_rx`` skew in the
partition from 66.3 to 75.9 ps (Run 14). The cost is the clock-pin power of
40 and 44 more sinks, about 1% of the flops of the two levels, and the
leakage of the idle spares.

The spare flops are not in the scan chains. They hold a constant and drive
nothing, so scan would test no logic of the product through them, and a
change that rewires a spare's inputs would otherwise cut the chain through
it. A spare flop that a change puts to use is left out of scan, unless the
same change threads it into a chain of its clock by metal (``SDFHx1`` has
``SI`` and ``SE``). The loss is at most the few flops of a change.


------------------
6 Clock trees
------------------

6.1 Budgets
===========

The budgets below hold at both corners.

=============  ==========================================  ============================
Clock          Insertion, top pin to register              Skew
=============  ==========================================  ============================
``clk_core``   595 ps at most, about 250 ps of it inside   80 ps within a partition,
               the partition and up to 345 ps at the top   100 ps across the hierarchy
``rck_*``      350 ps at most, 300 ps inside the           80 ps within a partition
               partition and 50 ps for the top strip
=============  ==========================================  ============================

6.2 Distribution
================

``clk_core`` enters at the north edge and reaches the partition pins over
very different distances, about 50 um for port 0 and 230 um for port 3
(estimate). The top's tree is balanced at each partition pin against the
partition's latency from its timing views, and the top's registers are
balanced to the partitions' registers, with the SRAM clock pins tapped a
little ahead of them (section 6.4). The views are
written one corner per session from an SDC with no driving cell on the clock
ports, because a driving cell would be counted into every arc (about 25 ps).

Each recovered clock enters the west edge within a few microns of its
partition pin and has its whole tree inside the partition. The Gray-bus and
insertion targets therefore depend only on the partition, and one abstract
meets them in all four placements. The flops of each Gray pointer share one
clock leaf, so the launch skew within a bus stays small.

6.3 Falling-edge capture of the mirror words
============================================

The mirror inputs are timed against their recovered clock at the pin, with a
minimum input delay of 0.06 ns, while the clock reaches the capture flops up
to 350 ps later. On the rising edge, hold would fail by about 0.27 ns at SS
on all 584 mirror bits. The words are captured on the falling edge instead,
which centres the window with no delay cells.

The margins are estimated below with 150 to 300 ps of insertion, 60 ps (SS)
and 30 ps (FF) from pin to flop, 25 ps setup and 10 ps hold, the specified
uncertainties and 5% OCV.

==============================  ==========  ==================  ==================
Check                           Duty cycle  Insertion 150 ps    Insertion 300 ps
==============================  ==========  ==================  ==================
Setup at SS (estimate)          50%         0.10 ns             0.25 ns
Setup at SS (estimate)          45%         0.04 ns             0.18 ns
Hold at FF (estimate)           50%         0.55 ns             0.40 ns
Hold at FF (estimate)           55%         0.49 ns             0.33 ns
==============================  ==========  ==================  ==================

The capture flop feeds the store on the next rising edge, a half-cycle path
of at least 0.576 ns at 55% duty. The SDC covers the duty-cycle range with
64 ps (5% of the period) of extra uncertainty on all paths between opposite
edges of a recovered clock.

In the layout the capture flops stand beside the clock pins and come out of
the tree first. Each of their leaves is given one buffer, so that they are
clocked after the domain's mean arrival, and the flops are SLVT scan flops,
whose setup time at FF is about 5 ps shorter than that of the RVT flop. The
least margin is at FF, where the insertion is smallest while the
partition's input budget of 580 ps (the top's 550 ps and up to 30 ps for
the top's buffer and wire at SS) is the same at every corner (Run 08).

6.4 SRAM clock tap
==================

The SRAM model gives 50 ps setup, 50 ps hold and 218 ps from clock to read
data at all corners, so figures that rest on it are estimates. The SRAM
clock pins are tapped about 60 ps ahead of the registers that drive their
inputs. The early clock covers the 50 ps hold with no delay cells, and the
60 ps it takes from the input paths is small against the 1 ns period.


-----------
7 Power
-----------

The partition has M1 and M2 rails along its rows and M5 straps at a pitch of
2.976 um, and its supply pins are the M5 straps. The top adds M5 straps at
2.7 um, M6 at 5.4 um and M7 at 21.6 um, a grid over each SRAM that meets the
macro's M4 supply pins, and M8 and M9 straps at 21.6 um, which are the top's
supply pins. The M5 pitch is set by the M2 rails, which carry each cell's
current to the nearest M5 strap: at 10.8 um they alone dropped 5 to 7 mV
over the logic east of the partitions (Run 05). The static analysis feeds
each net over its M9 straps. The bumps of the chip are not part of this
design, so the drop from a bump to the straps is left to the chip's own
analysis.

The static IR-drop limit of 3% per rail is divided between the levels,
because their drops add. The shares are listed below.

==========  ===========  ===============================================
Level       Share        Measured from
==========  ===========  ===============================================
Partition   1.0%         its M5 supply pins
Top         2.0%         the bumps to the partition pins and SRAM pins
Sum         3.0%
==========  ===========  ===============================================

Each SRAM is assumed to draw 2.5 mW (about 3.6 mA at 0.7 V), 20 mW for the
eight. The logic power comes from the workload run's activity, and the run
records hold the measured figures.


----------
8 Scan
----------

Every functional flop becomes a scan flop except the synchronizers
(``cfm_sync``) and the reset synchronizers, so no chain contains or ends on a
synchronizer. Chains do not mix clock domains. Each recovered-clock chain
starts on the rising-edge flop nearest its scan input, followed by the
falling-edge capture flops and then the other rising-edge flops. The scan
input therefore has a whole cycle in the functional mode, where the tester's
30% share and the wire from the south edge leave too little of the half
cycle into a capture flop (Run 04). A rising-edge flop that fed a
falling-edge flop directly would hand its bit on half a cycle later, in the
same shift cycle, so the two would always hold the same bit. A lockup latch
(``DLLx1``, open while the clock is low, named ``scan_lockup_*``) therefore
stands between the leading flop and the first capture flop, on the leading
flop's clock. It holds the bit through the high phase, so every chain
shifts exactly one bit per flop (Run 10). The latch is not a chain element
and is not counted in the chain lengths.
The clock gates (``cfm_clock_gate``) are open while ``scan_en`` is 1.
The spare flops of section 5.3 are in no chain.

The chains are listed below.

==========  ======  ==================  =====================================
Level       Chains  Domain              Top scan bits
==========  ======  ==================  =====================================
Partition   1       ``rck_tx``          within ``[6p+5:6p]``
Partition   1       ``rck_rx``          within ``[6p+5:6p]``
Partition   4       ``clk_core``        within ``[6p+5:6p]``
Top         4       ``clk_core``        ``[27:24]``
Top         1       ``clk_reg``         ``[28]``
==========  ======  ==================  =====================================

Scan insertion fixes which partition chain takes which of its six bits and
records it with the netlist. In the RTL the scan outputs are tied to 0,
because the chains are inserted after synthesis.


-------------------
9 Constraints
-------------------

The constraints are written per mode (``func`` and ``shift``) and arranged
by clock and interface. Each exception carries its reason above it.

9.1 Clocks
==========

The clock settings are listed below.

=============  =========  ================  ===============  =================
Clock          ``func``   ``shift``         Setup            Hold
                                            uncertainty      uncertainty
=============  =========  ================  ===============  =================
``clk_core``   1.000 ns   10.0 ns           30 ps            8 ps
``rck_*``      1.2797 ns  10.0 ns           40 ps            8 ps
``clk_reg``    10.0 ns    10.0 ns           300 ps           8 ps
=============  =========  ================  ===============  =================

The 1.1 GHz grade has ``clk_core`` at 0.909 ns in ``func`` and every other
setting above, in constraints of its own (``constraints/g1100``).

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, with 5% OCV derates on data and clock paths. The clocks are not
declared as asynchronous groups, since that would hide the crossings.

9.2 Ports
=========

The port budgets of the top in ``func`` are listed below.

=======================  =============================  =========================================
Ports                    Budget                         Reference
=======================  =============================  =========================================
``mir*``                 input 0.55 ns max, 0.06 ns     its recovered clock at the pin
                         min
``evt_*``, ``vc_stall``  output 0.45 ns, input 0.45 ns  ``clk_core``, mean arrival at the port
                         (``evt_tready``)               registers
``reg_*``                input and output 4.5 ns        ``clk_reg``, mean arrival at the port
                                                        registers
=======================  =============================  =========================================

All top ports are driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry
5 fF. The partition's port budgets are those of the top less the top's share
of each path, with the reason beside each.

9.3 Crossings
=============

Each crossing starts at a flop with no logic before the first synchronizer
stage. Each Gray pointer bus is bounded by ``set_max_delay 0.8
-ignore_clock_latency`` from its source flops to the first stage, with
``set_false_path -hold``. Its bit-to-bit spread of arrival at the first
stage, launch clock latency included, must stay within 150 ps at SS and FF,
which a project script reports for all 16 buses. The single-bit levels, the
overflow toggles, the store read and the register block's payload and read
data are bounded the same way. The store words, the payload and the read
data are written before the pointer or level that releases them and held
until the other side answers, so the bound leaves margin. Each asynchronous
reset pin is bounded the same way to the first stage of its synchronizer.
The direction and core resets that the top passes to the partitions are
bounded in two parts, 0.8 ns from the top pin to the partition pin and
0.8 ns inside the partition to the synchronizer, so the whole path from the
top pin is bounded at 1.6 ns and not at 0.8 ns. A reset is asynchronous and
its release is taken up by the two-stage synchronizer, so the longer bound
only delays the release by a fraction of a cycle.

9.4 Speed grade
===============

The 1.1 GHz grade is the same layout signed off with ``clk_core`` at
0.909 ns in ``func``. Every other clock, uncertainty, budget in ns and
mode of this section is that of the 1.0 GHz part, and the scan ports keep
the tester's 30% of the period. On the partition's core-side ports
(``rec_sample`` and ``cfg_*`` in, ``rec_valid``, ``rec_data``,
``vc_stall`` and ``sts_*`` out) the top's share is its register's delay,
up to 280 um of wire and its setup, which do not shrink with the clock.
The top keeps its 0.50 ns, and the partition's own part of each path, the
period less the top's share and the setup uncertainty, takes the whole
cut of 91 ps. The budgets at both grades are listed below.

============  ===========  ================  ===========  ==============  ====================
Grade         Period       Top's share,      Setup        Partition's     Top's share, min
                           in and out (max)  uncertainty  own part        (in / out)
============  ===========  ================  ===========  ==============  ====================
1.0 GHz       1.000 ns     0.500 ns          30 ps        0.470 ns        -0.03 / -0.06 ns
1.1 GHz       0.909 ns     0.500 ns          30 ps        0.379 ns        -0.03 / -0.06 ns
============  ===========  ================  ===========  ==============  ====================

The top's share is the input and output delay of the partition's
constraints at both grades. The grade's functional constraints of both
levels are kept in ``constraints/g1100``.

-----------------------------------
10 Verification and sign-off
-----------------------------------

10.1 Testbench
==============

The self-checking testbench drives the top and tests each partition where it
stands. A reference model (``model/cfm_ref.sv``) predicts the records, the
events, the stall flags and the register contents from the mirror streams,
by the rules of the Interface document. Simulation uses the project's own
model of ``fakeram_256x64``, in which a write replaces the word, the read data
is registered when ``ce_in`` is 1 and held otherwise, and the contents power
up unknown. The kit's model ORs a write into the old word and drives X when
not enabled.

The runs of the testbench are listed below. Each is selected with
``+test=NAME``, and ``protocol`` is the default. Every run holds at each
core period from 0.909 to 1.0 ns, and ``make bench-periods`` runs both
testbenches at 1.0, 0.952 and 0.909 ns (section 12.3).

=========================  ======================================================================
Run                        Covers
=========================  ======================================================================
``+test=protocol``         every register and unmapped addresses, start values on a live link
                           near the sequence wrap, frames, returns, acks, naks and
                           retransmissions, unexpected acks and naks, credit underflow,
                           out-of-order starts, the clear bits of ``PORT_STATUS``, VC numbers
                           beyond ``VC_COUNT`` when it is below 16
``+test=detect``           stall, credit leak and replay storm against their thresholds on all
                           four ports, and the 11-cycle latency on each port
``+test=backpressure``     a full queue with ``evt_tready`` low, lost events, then random
                           backpressure
``+test=timeline``         a frozen timeline read whole while traffic goes on, freeze release,
                           a core reset in mid-traffic, reads at the write slot at stepped
                           offsets
``+test=skew``             the largest legal skew either way and one cycle beyond, a paused
                           stream with a return in the pause, a direction reset after
                           alignment, a skew error on a tracking port, an overflow
``+test=workload``         all eight streams offering a word every cycle at +200 and -200 ppm
                           on live links with start values, markers, naks and random
                           backpressure, then draining. It prints ``FIGURE
                           accepted_words_per_cycle``, the lowest over the streams of words
                           counted over cycles offered, which must be at least 1.0. Its
                           activity feeds the power analysis.
``+test=reset_alone``      each reset alone at its minimum length in mid-traffic, direction
                           and core resets with credits outstanding, a register reset during
                           a read, and ``rck_tx[0]`` stopped at either level across a core
                           reset (from its start and 50 ns in), with an enable refused while
                           it is stopped and a burst of 20 frames counted whole after an
                           enable once it runs
``+test=reset_phase``      resets released in random order with a request held across them,
                           a register reset in each cycle of a handshake, direction resets at
                           stepped phases, a core reset in each phase of a register write, a
                           register reset as the core leaves reset with a write waiting,
                           enables whose load edge meets the sample, all resets together
=========================  ======================================================================

The partition has a testbench of its own (``tb/cfm_port_tb.sv``), because it
is also delivered to chip integration on its own. It drives ``cfm_port`` at
its ports with the same reference model, standing as port 0, and drives
``rec_sample`` and the configuration bus as the top does. Each record is
compared with the model, and the stall flags, word counters, skew and status
flags are compared in every cycle in which the model fixes their value. It
also checks that ``rec_data`` holds the last record between pulses and is 0
after a core reset, which the top cannot see because it reads ``rec_data``
only with ``rec_valid``. Resets after power-up are held for their minimum
length. The sign-off command counts this testbench for coverage and mutants,
but not at a release.

The runs of the partition's testbench are listed below.

=========================  ======================================================================
Run                        Covers
=========================  ======================================================================
``+test=protocol``         ignored configuration writes and data bits, start values near the
                           sequence wrap and at 4095, frames, returns, acks, naks and
                           retransmissions, unexpected acks and naks, credit underflow,
                           out-of-order starts, ``CLEAR`` alone and with ``ENABLE``, stall flags,
                           an enable while tracking, an enable whose load edge meets the sample,
                           a core reset with a record held
``+test=skew``             the largest legal skew either way and beyond the bound, a paused
                           stream, receive and transmit resets with frames outstanding, an
                           enable whose tracking edge meets the sample, a skew error on a
                           tracking port, a receive overflow
``+test=reset``            resets released in random order at power-up, link traffic with naks
                           and markers at +200 and -200 ppm and random duty cycles, a core
                           reset and a transmit reset in mid-traffic, enables at the sample
                           before and while tracking, a skew error that stops tracking at a
                           sample edge while ``rec_data`` holds the last record presented
=========================  ======================================================================

10.2 Protocol models
====================

The per-VC sequence and credit rules were model-checked before the tracker
RTL was written (``make model``, outside CI). Two models are used:

* The link model holds a switch-side sender with per-VC credits and a
  go-back-N replay buffer, an output register, one ordered wire in each
  direction and a partner that accepts, drops or naks frames, frees its
  buffers, returns credits and acks cumulatively. The monitor sees every
  word at the switch's tap. Software pauses new traffic, loads start values
  and enables tracking, and tracking can be lost in any state.
* The tracker model follows the pipeline edge by edge, with the sequence
  check of cycle 2, the credit adders of cycle 3, a word from each direction
  in every cycle, enables with start values and loss of tracking. An
  unpipelined reference takes each cycle's pair of messages whole, frame
  start first.

Both run at the smallest size at which requests collide: two VCs, 3-bit
(link) or 2-bit (tracker) sequence numbers with the serial-number window
scaled to match, and credit counters that saturate at the top of their
range. The link model requires that a healthy link never sets a sticky error,
that the monitor's credits, newest number, frames in flight and counts equal
the sender's at the tap once the start procedure has completed, that all
state is zero while not tracking and that the link can always drain. The
tracker model requires that the tables, the credits and the sticky pulses
equal the reference's after every edge.

With the rules of the Interface document, the full runs of both models and
the drain check find no error. Each counterexample that led to a rule is
kept in the models as a switch, and the run with the old rule must still
stop at it. The findings and their rules are listed below.

====  ====================================================  ==========================================
No.   Counterexample                                        Rule and where it is stated
====  ====================================================  ==========================================
M1    a replayed copy of an accepted frame arrives          nak window one past the newest frame
      corrupt, and the partner naks ``newest + 1``          (Interface, section 5.2)
M2    a retransmission waits in the output register while   a frame start at or behind ``acked`` is a
      the ack of its frame passes                           retransmission (Interface, section 5.2)
M3    a new frame and a return of 1 at 4095 credits, one    one net update clamped to 0..4095
      after the other, give one less than the net update    (Interface, section 5.2)
M4    an enable with a frame start in cycle 2 charges the   the pair in cycle 2 is dropped, replay
      loaded credits                                        counts and sticky bits are kept
                                                            (Interface, section 5.4)
M5    tracking is lost with an underflowing return in       the pair in cycle 3 still sets its
      cycle 3                                               sticky bits (Interface, section 5.4)
M6    a credit return between the reading of the link       start values read again after the enable
      state and the enable, or no start values at all       and reloaded until two readings agree
                                                            (Integration Notes, section 4.1)
====  ====================================================  ==========================================

The models leave the following out:

* In the link model the second VC sends one error-free frame, and the drain
  check runs with one VC only.
* Markers, the deskew and time are not modelled, and the tap sees a word in
  the step in which the switch sends or receives it. Mirror latency is
  covered only by the timing condition of the start procedure.
* Only frames are corrupted, and acks, naks and returns are never lost.
* Reverse traffic, ``bad_vc``, ``CLEAR``, the word counters, idle time,
  stall flags and the record are not modelled.
* The tracker model loads one set of start values.

The Design Review lists the testbench run that covers each finding.

10.3 Sign-off
=============

Both levels are signed off with the ``signoff`` command, the partition first,
against the limits in ``signoff/cfm_port.limits.toml`` and
``signoff/cfm_top.limits.toml``. The command checks the testbench on the RTL
and the netlists, coverage and mutants, equivalence, clock-domain crossings,
setup, hold and the other timing checks in both modes at the slow and fast
corners with extracted parasitics and OCV, port budgets and skew at port
registers, slew, capacitance and fanout, placement, routing, antennas, the
power grid, static IR drop, DRC and LVS.

Scripts of the project cover the targets that the command does not
measure. They are listed below.

==========================================  ========================================
Script                                      Target
==========================================  ========================================
Scan shift simulation                       a pattern through each chain
Four-state reset simulation                 no control output unknown after reset
Flat timing across the hierarchy            setup and hold at SS and FF
Gray-bus report                             spread and delay of each bus, SS and FF
Clock report                                insertion and skew across the hierarchy
Floorplan and scan check (CI)               utilization, keep-outs, pin sides, macro
                                            orientation, chains, routing layers
Cell mix                                    SLVT at most 28% of instances
==========================================  ========================================

The event latency is asserted by the testbench on all ports. CI runs the
lock, design and testbench checks, the early checks on each level and the
flow through global placement of the partition, and then proves the netlist
of that flow equal to the RTL. ``make signoff`` rebuilds both levels from a
clean checkout and runs the command and the scripts. The measured figures
and the open items are kept in the run records, and this document quotes
only figures that name their run.

-------------------------------
11 Releases 1.2 and 1.3
-------------------------------

11.1 Release 1.2
================

Release 1.2 changed three functions of release 1.1 (Interface, section 11)
in the metal and via masks alone. Its sources stayed those of release 1.1,
and the change of the RTL, the reference model and both testbenches was a
patch, applied to a copy and synthesized again as the reference of the
equivalence check. Spare-cell patches then wired the change onto the
routed release 1.1 levels: one flop and six gates of modules
``spare_core4`` and ``spare_core6`` in the partition, and one flop and nine
gates of modules ``spare_regs0`` and ``spare_event2`` at the top, with no
cell added, removed or moved. The patches, the sign-off configurations of
the change and their description stand in commit 1110ce4, which rebuilds
release 1.2, and Run 16 records its sign-off.

The change left four weaknesses. The pending condition and the
lost-event clear were spare flops outside the scan chains. The spare flops
had joined the recovered clocks' trees, and the ``rck_rx`` skew in the
partition was 75.9 ps against 66.3 ps in release 1.0. The spares left in
the event output region lay 65 to 67 um from some flops. The testbench
could not place a loss at the clearing edge of the lost-event counter, nor
an out-of-range marker pair at the edge of a ``CLEAR``, an enable or a
reset.

11.2 Release 1.3
================

Release 1.3 has the function of release 1.2, ``ID`` included, and every
mask is new. ``rtl/`` is the copy that release 1.2's patch wrote from
commit e522172, byte for byte, and ``model/`` and ``tb/`` are that copy
with the tests of section 11.3 added. Both levels are laid out again from
the RTL with the floorplan of release 1.2. The outline is fixed in each
level's ``setup.tcl`` and every signal pin stands where release 1.2 has it
(``flow/<level>/pin_plan.tcl``, written by ``scripts/pin_plan.py`` from the
routed DEF of release 1.2), so the top's ports and the partition's abstract
keep their pins and outlines. The partitions and SRAMs are placed by the
same rules as before. The partition's abstract now cuts its obstructions
on a signal pin's layer back to 0.2 um from the edge pins, because with the
new layout the top's router reached one west pin of each partition through
the partition's M5 obstruction.

The pending condition (``pending_q`` in ``cfm_deskew``) and the lost-event
clear (``lost_clear_q`` in ``cfm_regs``) are ordinary registers of the RTL
again, so scan insertion puts them in the chains of their clocks with
every other flop but the synchronizers (section 8). The spare flops of the
new layout stay outside the chains.

The spare modules are placed as in section 5.3, but their flops no longer
join the clock trees while these are built. Their clock pins are tied low
until the tree is built and are then connected to the nearest ungated leaf
of their clock. The top's remaining logic gets a module for each square of
at least 16 flops, which keeps the plan's 22 modules with the new
placement. After the tree, each ungated leaf of a recovered clock that
arrives more than 8 ps ahead of the domain's median gets one delay stage
for its flops, because these few pointer and synchronizer flops, not the
store, set the low end of the skew. The capture flops' own stages are
unchanged.

The skew of the recovered clocks in the partition was measured at the
tree stage on one placement of the 1.3 netlist, with the three ways of
clocking the spare flops below. The figures are the slow corner's with
parasitics estimated from the placement, from the partition's clock pins.

=================================================  ==========  ==========
Spare flops' clocks                                ``rck_tx``  ``rck_rx``
=================================================  ==========  ==========
On the clock roots before the tree (release 1.1)   65.1 ps     58.9 ps
On the nearest ungated leaf after the tree         51.6 ps     46.0 ps
As above, with the early ungated leaves delayed    49.4 ps     46.2 ps
=================================================  ==========  ==========

The spares' reach was within the plan with each of them. On the routed
layout of release 1.3 the skew is 61.1 ps on ``rck_tx`` and 55.4 ps on
``rck_rx`` (Run 18), against 58.2 and 66.3 ps in release 1.0 and 70.3 and
75.9 ps in release 1.2. ``rck_tx`` thus stays 2.9 ps above release 1.0's
figure after three attempts: the two ways of the table and a delay stage on
every early leaf, gated ones too, which gave more skew on the partition
alone (55.8 against 53.0 ps, Run 17) and was dropped. Its high end is the capture flops' delay
stage, which was left as it is, and its low end an early gated store
leaf.

11.3 Tests of release 1.3
=========================

The tests below were added for release 1.3, inside the existing runs.
Each was seen to fail on a copy of the RTL with a fault that acts only at
the edge that it tests, and to pass on the RTL as it stands.

=====================================  ============================================================
Run                                    Case
=====================================  ============================================================
``+test=skew`` (top)                   ``d`` set by a pair six words and the clocks' lag apart (-8
                                       or -7 at 1.0 ns, -9 or -8 at 0.909 ns), so that every
                                       receive word waits, then twelve credit returns on VC 7, each 4 ns
                                       behind its frame start after the wait, with idle words that
                                       carry the receive read pointer through both halves of its
                                       range. A credit popped on arrival goes before its frame and
                                       sets the underflow status. Catches the deskew's arrival
                                       compare with bit 4 of the read pointer stuck at 0.
``+test=backpressure`` (top)           three ``EVENT_STATUS`` clears whose edge ``Q`` the
                                       testbench computes from its own clocks (Interface, section
                                       9.1), with a loss placed at ``Q+3``, ``Q+4`` and ``Q+5``,
                                       read back as 0, 1 and 1. One low phase of ``clk_reg`` is
                                       lengthened by one core period where a slot of the other
                                       parity is needed. Fails on a clear that drops the loss at
                                       its own edge and on a clear one edge later or earlier.
``+test=skew`` (partition)             ``CLEAR`` and the load edge of an enable, each with the
                                       pending condition armed and not armed, and an out-of-range
                                       pair judged one edge before, at and one edge after that
                                       edge. The judgement edge is first found from the change of
                                       ``d`` on an in-range pair with the same capture phase, at
                                       0 ppm.
``+test=reset`` (partition)            a transmit, a receive and a core reset, each with the
                                       condition armed and not armed, and an out-of-range pair
                                       judged one edge before, at and one edge after the edge at
                                       which the reset clears ``d``, found from the ports first.
=====================================  ============================================================

A core reset is held for at least 80 cycles and clears, at each of them,
every register that a marker pair touches, so no fault that acts only at
the edge where a pair meets it can show at the ports. The property
``deskew_reset_wins`` (``tests/proofs``) covers that edge on the RTL: after
every edge at which a core or direction reset is in force, ``d``, the
pending condition and the error event are 0, and after a core reset edge
``skew_error`` and tracking are 0 too. It is proved by PDR.

The partition's mutant 6 (the record capture's clock gate enabled while not
in reset) changes ``rec_data`` only between record pulses and during a core
reset, which the top never reads, so only the partition's own testbench
catches it. The same change is top mutant 13, proved equivalent at the top
(``record_capture``).

The tests that release 1.2 changed are those of its patch, listed with
commit 1110ce4. The out-of-range marker pairs of the top's ``+test=skew``
run are spaced by whole periods of the second marker's own clock, so the
second marker is captured exactly ten words after the first for any phase
of the core clock, and the run passes with seeds 1 to 10. Port 1 returns
to zero skew before them, because a ten-word pair against a skew of -10
does not fit one frame window at 0.909 ns.

-------------------------------------------
12 Release 1.4 and the 1.1 GHz grade
-------------------------------------------

12.1 Grades
===========

Release 1.4 is sold in two grades from one layout and one mask set, the
1.0 GHz part of the sections above and a 1.1 GHz grade with ``clk_core`` at
0.909 ns in ``func``. Every other clock, budget in ns, target and the event
latency in core cycles are the same. The grade's own settings are listed
below.

===================================  ==============================================================
Item                                 1.1 GHz grade
===================================  ==============================================================
Functional constraints               ``constraints/g1100``, ``clk_core`` at 0.909 ns (section 9.4)
Sign-off configurations              ``signoff/cfm_port_g1100.toml``, ``signoff/cfm_top_g1100.toml``
Locked limits                        those of the 1.0 GHz part with ``clk_core`` at 0.909 ns, and
                                     2.75 mW per SRAM at the top, since an SRAM's accesses are
                                     fixed per frame of 32 core cycles
Design files                         ``designs/cfm_port_g1100.json``, ``designs/cfm_top_g1100.json``,
                                     with ``clk_core`` at 0.909 ns, so that the testbenches run at
                                     the grade's period
Partition verdict and power at the   taken from the ``cfm_port_g1100`` run
top
===================================  ==============================================================

Both grades judge the same layout, and the testbenches, their runs and
plusargs are the same.

12.2 Changes from release 1.3
=============================

The RTL of release 1.4 differs from that of release 1.3 (commit 582f378)
in the three changes of function below.

=========================================  ===================================================
Change                                     Reason
=========================================  ===================================================
Deskew bound of 10 core cycles in place    A bound of 9 covers the 8.83 ns of the largest
of 9 (``CFM_SKEW_LIMIT``, section 3.3)     legal skew only at core periods of 0.981 ns or
                                           more, so at 0.909 ns a legal six-word skew could
                                           stop tracking.
``rec_data`` loaded only with              Release 1.3 loaded every captured record, so a
``rec_valid`` (``cfm_record``)             record whose tracking fell at its capture edge
                                           replaced the last one presented (Interface,
                                           section 2.2). Found by the partition testbench.
A buffer counts as in reset towards the    A recovered clock that stopped during a core reset
port's tracking until the echo of the      let an enable take effect while the write side
core's release has fallen                  still dropped words (Interface, section 5.4).
(``cfm_elastic``, section 3.2)
=========================================  ===================================================

The reference model's bound follows the RTL. The testbenches were changed
to hold at every core period of both grades (section 12.3), and no check of
theirs was dropped or widened.

12.3 Testbenches at core periods of 0.909 to 1.0 ns
===================================================

The top testbench holds at every core period from 0.909 to 1.0 ns
(``+period_ns``), with the recovered clocks anywhere within ±200 ppm. It
computes its schedules and expected values from the clocks that it
generates, as listed below.

=========================  ======================================================================
Stimulus or value          Placement
=========================  ======================================================================
Register requests          ``clk_reg`` keeps its 10 ns period, but a rising edge that would fall
                           within 100 ps of a core edge is delayed to 100 ps after it, so no
                           edge ``K+1`` lies in the 50 ps band of Interface, section 9.1. The
                           access edge is counted from ``Q``, and ``FRAME`` reads find the
                           offset after power-up.
Write-slot reads           spread over one ``clk_reg`` step in core edges (10 at 1.0 ns, 12 at
                           0.909 ns)
Bursts                     at most the words that one frame window holds (15 at 0.909 ns), so
                           the backpressure run sends its 16 frames per port in two windows
Direction resets           kept clear of the samples, counted in core edges at the run's period
Expected skew              a pair ``t`` ns apart leaves ``d`` at ``t`` over the core period,
                           rounded down or up
=========================  ======================================================================

At some core periods edge ``Q`` reaches only a few slots of a frame (three
at 0.9375 ns, where three ``clk_reg`` periods last exactly one frame). When
no ``clk_reg`` edge within a request's search suits its placement, the
testbench moves ``clk_reg`` one core period later against the core and
searches again. Each ``FRAME`` read of the calibration starts only where a
frame boundary lies inside the latencies still possible, so every read
narrows them. A pair of words less than 2.5 ns apart is placed from the
capture of its first word rather than from the start of its window.

The largest legal skew of section 3.3 is placed in ns. Simulation has
neither the Gray-bus nor the insertion difference, so the testbench puts
all 8.83 ns between the two directions. The receive clock of port 0 and
the transmit clock of port 1 lag by 8.83 ns less seven words, so that the
second marker of a pair is captured exactly 8.83 ns after the first. Each
of the two ports takes a pair that returns ``d`` to zero and then two
successive 8.83 ns pairs whose first marker is written in one quarter of a
core cycle, for each of the four quarters. Neither pair may set
``skew_error``, and ``d`` must read 8 or 9 at 1.0 ns and 9 or 10 at
0.909 ns. The out-of-range pair is the smallest whole-word pair more than
11 cycles of the run's period long (11.39 ns at 1.0 ns, 10.11 ns at
0.909 ns). A copy of the RTL with the bound at 9 passes the run at 1.0 ns
and fails it at 0.952 and 0.909 ns, where a quarter gives 10 cycles.

Every process of the top testbench that draws random values seeds its
own generator from ``+seed`` and a fixed index, so the stimulus depends
on ``+seed`` alone in the compiled and in the four-state simulator.
``+trace`` prints one line per word offered on each stream and per
register access, and two simulator seeds give the same trace for one
``+seed``.

One case of ``+test=reset_phase`` was reworked and one added, so that the
mutant check of the partition with the top testbench alone catches at
0.909 ns what it catches at 1.0 ns. The enables whose load edge meets the
sample were placed by pairs of slots, and at 0.909 ns every load edge fell
beside the sample, so mutant 91 (a sample of ``cfm_record`` not skipped on
the load edge) survived. Each enable is now placed by its edge ``Q``, with
the load at ``Q+6`` one edge before, on and after the sample. Mutant 5
(``START_INFLIGHT`` of VC 14 kept through a core reset) was caught at
1.0 ns only by a random nak of the first frame of that VC. The run now
writes 4095 to every start value of port 0 before a core reset, and after
the enable a nak of the first frame of each VC must lie inside its window.

The partition's testbench holds at any core period from 0.909 to 1.0 ns,
with the recovered clocks anywhere within 200 ppm. It works out its
schedules and expectations from ``+period_ns`` and from the clocks that it
generates. For the exact-edge cases both recovered clocks are locked to the
period within 150 ppm of 1.28 ns at which a whole number of their cycles
lasts a whole number of core cycles, and every capture phase of that lock
frame is calibrated. The lock frames of the three sign-off periods are
listed below. The lead of an out-of-range pair puts it at least 1.25 cycles
beyond the bound of 10.

==========  ================  ===========  ===============  =================
Period      Recovered cycles  Core cycles  Recovered clock  Out-of-range lead
==========  ================  ===========  ===============  =================
1.0 ns      25                32           1.280000 ns      10 words
0.952 ns    90                121          1.279911 ns      9 words
0.909 ns    49                69           1.280020 ns      9 words
==========  ================  ===========  ===============  =================

Its ``+test=skew`` run places the largest legal skew of section 3.3, 8.83
ns, in each direction with the later copy at eight phases of the core
cycle, each pair starting from a skew near 0. Simulation has no Gray-bus or
insertion difference, so the testbench puts their 1.15 ns between the two
recovered clocks. Every pair must give ``d`` of 8.83 ns over the period,
rounded either way, with no skew error, and the first pair of the second
direction swings ``d`` from one end of the range to the other. Its
``+test=reset`` run ends with a skew error that stops tracking at a sample
edge, after which ``rec_valid`` must stay 0 and ``rec_data`` must keep the
last record (Interface, section 2.2). Release 1.3's RTL fails that case,
because its record output register took every captured record whatever the
tracking (section 12.2). Every process of the
testbench seeds its own generator from ``+seed`` and a fixed index, so a
run does not depend on the simulator's seed.

The fault copies of both testbenches' cases are patches in
``tests/cases/bench_faults``, each naming its run, its core periods and
the line that the run must fail with (``make bench-faults``). They are
listed below. The partition's copies are those of release 1.3 (section
11.3), and the last is the record output register of release 1.3.

=============================  ====================================================  ==============
Patch                          Fault                                                 Core periods
=============================  ====================================================  ==============
``deskew_rd_ptr_bit4``         receive arrival compare with bit 4 of the read        1.0, 0.909 ns
                               pointer at 0 (mutant 18)
``lost_clear_drops_loss``      lost-event clear that drops a loss at its own edge    1.0, 0.909 ns
``lost_clear_late``            lost-event clear one edge later                       1.0, 0.909 ns
``lost_clear_early``           lost-event clear one edge earlier                     1.0, 0.909 ns
``skew_bound_9``               deskew bound of 9 cycles                              0.909 ns
``port_disarm_meets_pair``     pending condition kept when its clear meets an        1.0, 0.909 ns
                               out-of-range result
``port_clear_drops_error``     error not set when ``CLEAR`` meets an armed pair      1.0, 0.909 ns
``port_reset_meets_error``     error kept when a direction reset meets an armed      1.0, 0.909 ns
                               pair
``port_receive_reset_only``    as above, for a receive reset alone                   1.0, 0.909 ns
``port_disarm_early``          enable disarms the condition one edge early           1.0, 0.909 ns
``port_rec_data_release_13``   ``rec_data`` loaded at every sample                   1.0, 0.909 ns
=============================  ====================================================  ==============

12.4 Trial of the grade
=======================

Both levels were built to the top's clock trees at 0.909 ns and, beside
it, at 1.0 ns, with propagated clocks (Run 22). Built for 0.909 ns, every
class of ``clk_core`` paths meets at that stage, the worst being the
partition's register-to-register paths (+26.7 ps) and the top's (+41.7 ps),
with 16.1% SLVT cells against 10.7%. The layout of the 1.0 GHz part timed
at 0.909 ns is 34.7 ps short in the partition and 26.9 ps at the top, about
18 and 26 ps by the routed slack of Run 18 less 91 ps. The reset pin
``rst_core_n`` of the grade's synthesis misses its 0.8 ns bound in the flat
check by 173.9 ps, through a merged test bypass of the core reset
synchronizer. These are the classes that closing the grade must mend, and
no change for speed was made in release 1.4.
