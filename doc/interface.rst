.. ------------------------------------------------------------------
.. interface.rst
.. Ports, formats, rules and registers of the monitor
.. ------------------------------------------------------------------

==============================
Credit-Flow Monitor Interface
==============================

The monitor takes the mirrored tx and rx descriptor streams of four switch
ports on the west edge, a register port on the north edge and scan on the
south edge, and sends events and per-VC stall flags out of the east edge.
This document gives every port, format, tracking rule, timing and register
that can be observed from outside. The Specification describes how the design
implements them. In this document ``p`` is a port number (0 to 3) and ``v`` a
VC number below ``VC_COUNT``, which is 16. Bit fields are given as
``[msb:lsb]``, and sequence arithmetic is modulo 4096. The document
describes release 1.4, and section 11 lists what changed from earlier
releases.


-------------
1 Top ports
-------------

The ports of ``cfm_top`` are listed below. A mirror port name holds its port
number (``mir2_rx_data``).

===================================  =====  ===================  ================  =====
Port                                 Dir    Width                Clock             Edge
===================================  =====  ===================  ================  =====
``clk_core``                         in     1                    clock             north
``rst_core_n``                       in     1                    asynchronous      north
``clk_reg``                          in     1                    clock             north
``rst_reg_n``                        in     1                    asynchronous      north
``reg_req``, ``reg_write``           in     1, 1                 ``clk_reg``       north
``reg_addr``                         in     12                   ``clk_reg``       north
``reg_wdata``                        in     32                   ``clk_reg``       north
``reg_ack``                          out    1                    ``clk_reg``       north
``reg_rdata``                        out    32                   ``clk_reg``       north
``rck_tx``, ``rck_rx``               in     4 each               clock, bit p      west
``rst_tx_n``, ``rst_rx_n``           in     4 each               asynchronous      west
``mirp_tx_valid``                    in     1                    ``rck_tx[p]``     west
``mirp_tx_data``                     in     72                   ``rck_tx[p]``     west
``mirp_rx_valid``                    in     1                    ``rck_rx[p]``     west
``mirp_rx_data``                     in     72                   ``rck_rx[p]``     west
``evt_tdata``                        out    64                   ``clk_core``      east
``evt_tvalid``                       out    1                    ``clk_core``      east
``evt_tready``                       in     1                    ``clk_core``      east
``vc_stall``                         out    4 x ``VC_COUNT``     ``clk_core``      east
``scan_en``, ``test_mode``           in     1, 1                 static            south
``scan_in``, ``scan_out``            in,    29                   shift             south
                                     out
===================================  =====  ===================  ================  =====

Port p's stall flags are ``vc_stall[p*VC_COUNT +: VC_COUNT]``. Scan bits
``[6p+5:6p]`` belong to partition p, bits ``[27:24]`` to the top's core
chains and bit 28 to its ``clk_reg`` chain. In the functional mode
``scan_en`` and ``test_mode`` are 0, and ``scan_out`` is 0 in the RTL.


--------------------
2 Partition ports
--------------------

2.1 Ports
=========

The ports of ``cfm_port`` are listed below. The mirror words are captured on
the falling edge of their clock.

==================================  =====  ==============  ==============  =====
Port                                Dir    Width           Clock           Edge
==================================  =====  ==============  ==============  =====
``rck_tx``, ``rck_rx``              in     1, 1            clock           west
``rst_tx_n``, ``rst_rx_n``          in     1, 1            asynchronous    west
``mir_tx_valid``, ``mir_tx_data``   in     1, 72           ``rck_tx``      west
``mir_rx_valid``, ``mir_rx_data``   in     1, 72           ``rck_rx``      west
``clk_core``                        in     1               clock           east
``rst_core_n``                      in     1               asynchronous    east
``rec_sample``                      in     1               ``clk_core``    east
``rec_valid``, ``rec_data``         out    1, 80           ``clk_core``    east
``vc_stall``                        out    ``VC_COUNT``    ``clk_core``    east
``cfg_valid``                       in     1               ``clk_core``    east
``cfg_addr``, ``cfg_data``          in     6, 16           ``clk_core``    east
``sts_words_tx``, ``sts_words_rx``  out    32, 32          ``clk_core``    east
``sts_skew``                        out    5 (signed)      ``clk_core``    east
``sts_flags``                       out    8               ``clk_core``    east
``scan_en``, ``test_mode``          in     1, 1            static          east
``scan_in``, ``scan_out``           in,    6               shift           east
                                    out
==================================  =====  ==============  ==============  =====

2.2 Record handshake
====================

The top drives ``rec_sample`` high for one cycle in slot 8p (section 8.1).
During a core reset the top holds ``rec_sample`` of port 0 high, and the
partition, being in reset, ignores it. The partition captures a record at
each edge that samples ``rec_sample`` high while the port is tracking, and
presents it with ``rec_valid`` at 1 for one cycle from the next edge. If
tracking is 0 after the capture edge, ``rec_valid`` stays 0. A fall of
tracking at the next edge still presents the record. ``rec_data`` holds the
record of the last pulse of ``rec_valid`` until the next pulse, so a record
that leaves with ``rec_valid`` at 0 does not replace it, and it is 0 after a
core reset.


---------------------
3 Clocks and resets
---------------------

3.1 Clocks
==========

``clk_core`` runs at 1.0 GHz in the 1.0 GHz part and at 1.1 GHz (a period of
0.909 ns) in the 1.1 GHz grade, and ``clk_reg`` runs at 100 MHz. Both are used
on their rising edge. Both grades are the same design, and its function and
throughput hold at every core period from 0.909 to 1.0 ns. A value given in
core cycles below holds at both grades. Each recovered clock runs at
781.25 MHz ±200 ppm with a duty cycle from 45% to 55%. All clocks are
asynchronous to each other. ``clk_core`` and ``clk_reg`` must keep running
while any reset of their domain is asserted or released. A recovered clock
may stop during a reset of its direction or of the core, with the outcome
of Integration Notes, section 9.3.

3.2 Edge numbering
==================

``R`` is the first rising edge of ``clk_core`` at which ``rst_core_n`` is
sampled 1. After edge ``R+1+j`` (``j`` at least 0) the slot counter holds
``j mod 32`` and the frame counter holds ``j div 32``. For a direction reset,
``Rd`` is the first rising edge of that recovered clock at which its reset
pin is sampled 1. An edge numbered ``X`` below is an edge of ``clk_core``,
and a value "after ``X``" is the value a register holds from edge ``X`` to
edge ``X+1``.

3.3 Minimum reset lengths
=========================

Each reset must be held low for at least the length below. The Specification
(section 2.3) derives these lengths.

==================================  ============================================
Reset                               Minimum length
==================================  ============================================
``rst_core_n``                      80 ``clk_core`` cycles (80 ns at 1.0 GHz,
                                    72.7 ns at 1.1 GHz), which covers at least
                                    56 recovered-clock and 7 ``clk_reg`` cycles
``rst_tx_n[p]``, ``rst_rx_n[p]``    16 cycles of that recovered clock (20.5 ns)
``rst_reg_n``                       8 ``clk_reg`` cycles (80 ns)
==================================  ============================================

``rst_core_n`` and ``rst_reg_n`` must also be held low for at least their
minimum lengths from power-up.

3.4 Each reset alone
====================

The effect of each reset on its own is listed below. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Ports during and after the reset
   * - ``rst_core_n``
     - All ``clk_core`` state of the top and the partitions: slot and frame
       counters, ring pointers, fill counts, freeze bits, the event queue, the
       lost-event counter, the registers of section 9 (to their reset
       values), tracking, sticky status, start values, word counters and the
       skew ``d``. The core side of each elastic buffer and of the register
       crossing goes through its reset handshake. SRAM contents and the
       timeline holding register are kept. The logic is in reset from the
       second core edge after the first edge that samples ``rst_core_n``
       low.
     - ``evt_tvalid``, ``vc_stall`` and ``rec_valid`` are 0 after that
       edge, and ``evt_tready`` is ignored. Mirror words are dropped without
       being counted. A register request waits with ``reg_ack`` at 0 and is
       served after the reset. A mirror word captured after edge ``R+8`` is
       always accepted, and earlier ones may be dropped.
   * - ``rst_tx_n[p]`` or ``rst_rx_n[p]``
     - That direction's write side. In the core: the buffer's read pointer,
       that direction's word counter and ``ovf`` bit, the skew ``d`` of port
       p and the tracking of port p, and with it the port's fill count. The
       write side's in-reset level rises at the second edge of its recovered
       clock after the first edge that samples the pin low. Pops stop, and
       the read pointer and word counter clear, at the second core edge
       after the first core edge that follows that level, and ``d`` and
       tracking clear one edge later.
     - That direction's mirror words are dropped without being counted.
       Words captured on falling edges after ``Rd+2`` are accepted. Port p
       stays untracked until the next enable. Other directions and ports are
       not affected.
   * - ``rst_reg_n``
     - The register front end and ``reg_rdata``.
     - ``reg_ack`` is 0 and ``reg_req`` is ignored. A request already seen by
       the core is completed there. After the reset a request is taken once
       the front end has seen the core's acknowledge level low, which the
       minimum length ensures. A request raised in the first cycle after the
       reset is served, at the edge that section 9.1 gives. Core state is
       not affected.


---------------------
4 Descriptor word
---------------------

Both directions carry the 72-bit word below.

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
[71:68]    type: 0 idle, 1 frame start, 2 credit return, 3 ack, 4 nak, 5 alignment
           marker, 6 to 15 other
[67:64]    VC number, 0 to 15
[63:52]    sequence number (frame start, ack, nak)
[51:44]    credits returned (credit return), 0 to 255
[43:28]    marker identifier (alignment marker)
[27:0]     payload, ignored
=========  ===========================================================================

Every valid word is counted, whatever its type. The monitor tracks the frame
starts on tx and the credit returns, acks and naks on rx, and these are the
tracked messages below. Frame starts on rx and the other messages on tx
belong to the reverse traffic and are only counted. Markers carry the same
identifier sequence in both directions. Types 6 to 15 change no state.


-------------------
5 Tracking rules
-------------------

5.1 Alignment of the two directions
===================================

Each port holds a signed skew ``d`` in core cycles, shown on ``sts_skew``.
Words of tx wait ``max(d, 0)`` core cycles after they become visible in the
core, and words of rx wait ``max(-d, 0)`` cycles, so an idle stream drains.
With a wait of 0, a word is popped at the second core edge after the first
core edge that follows its write into the buffer. A write that meets that
first edge within the setup and hold window of the synchronizer may be seen
one core edge later.

When one direction pops a marker, the port holds its identifier and pop
time. When the other direction pops a marker with the same identifier, the
residual ``r = t_rx - t_tx`` is formed modulo 64 as a signed value and both
holds are cleared. Markers matched in the same cycle give ``r = 0``. If
``|r|`` is more than 1, ``d`` becomes ``d + r``, unless the result lies
outside -10..10. ``d`` changes at the second core edge after the pop of the
marker that completes the pair. A pair whose result lies outside -10..10 is
out of range and leaves ``d`` unchanged. A marker that arrives while its own
direction already holds an unmatched marker replaces it. A reset of the core
or of either direction clears ``d`` and both held markers. Markers are
matched whether or not the port is tracking.

A single out-of-range pair is forgiven, since a link can slip once while it
retrains. The first out-of-range pair only arms a pending condition, and an
out-of-range pair that finds the condition armed sets the sticky
``skew_error``, which stops tracking (section 5.4). The error is thus set by
the second of two successive out-of-range pairs, as a single out-of-range
pair set it in release 1.1. ``skew_error`` is set, and tracking falls, one
edge after the edge at which such a pair would have changed ``d``. The
condition stays armed, also after the error, until one of the following
disarms it:

* a matched pair whose result lies inside -10..10, including a pair with
  ``|r|`` of 1 or less that leaves ``d`` as it is;
* a reset of the core or of either direction;
* a ``CLEAR`` (section 6), at the edge at which the sticky bits clear;
* the load edge of an enable, ``T+2`` in section 5.4.

The condition is not visible at the ports.

The bound of 10 core cycles is the same in both grades. The table below
gives the largest skew between the directions that it accepts at each
grade, in words of the recovered clock at its fast end (1.2797 ns), when
the two directions' paths into the core differ by their full 1.15 ns
(Specification, section 3.3). A link within six words of skew is therefore
tracked at both grades.

============  ===========  ===================  ===================
Grade         Core period  Bound                Largest skew
============  ===========  ===================  ===================
1.0 GHz       1.0 ns       10 cycles, 10 ns     6.9 words (8.85 ns)
1.1 GHz       0.909 ns     10 cycles, 9.09 ns   6.2 words (7.94 ns)
============  ===========  ===================  ===================

5.2 Per-VC state and messages
=============================

Each VC holds four 12-bit values: ``credits`` (credits outstanding),
``newest`` (newest sequence number sent), ``acked`` (newest sequence number
acknowledged) and ``idle``. Frames in flight are ``F = newest - acked``. The
rules apply only while the port is tracking, and they are listed below in
the order in which they are tried for each message.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Message
     - Condition
     - Action
   * - Frame start ``s``
     - ``s == newest + 1``
     - New frame: ``credits + 1``, ``newest = s``
   * - Frame start ``s``
     - ``s - acked`` in 1..``F``
     - Retransmission in flight: retransmission count + 1, no other change
   * - Frame start ``s``
     - ``acked - s`` in 0..2047
     - Retransmission overtaken by its ack: retransmission count + 1, no
       other change
   * - Frame start ``s``
     - otherwise
     - Out of order: sticky ``seq_error``, then as a new frame
   * - Credit return ``n``
     - ``n <= credits``
     - ``credits - n``, progress if ``n > 0``
   * - Credit return ``n``
     - ``n > credits``
     - ``credits = 0``, sticky ``underflow``, progress
   * - Ack ``s``
     - ``s - acked`` in 1..``F``
     - ``acked = s``, progress
   * - Ack ``s``
     - ``s == acked``
     - Duplicate, ignored
   * - Ack ``s``
     - otherwise
     - Sticky ``underflow``, no change
   * - Nak ``s``
     - ``s - acked`` in 1..``F + 1``
     - Nak count + 1, ``acked = s - 1``, progress if ``acked`` changes
   * - Nak ``s``
     - otherwise
     - Nak count + 1, sticky ``underflow``, no change

The nak window reaches one past the newest frame, because a partner naks
``newest + 1`` when a replayed copy of a frame that it has already accepted
arrives corrupt. Such a nak acknowledges every frame and asks for none. A
frame start at or behind ``acked`` occurs when a retransmission waits in the
switch's output register while the ack of its frame passes, or when the one
cycle of residual skew reorders the two.

A frame start on tx and a message on rx can meet on one VC in one cycle.
The frame start is applied first, and the rx message is judged against the
``newest`` it leaves. ``credits`` then changes once by the net amount
``+1 - n``, and the result is clamped to 0..4095. Below 0 it sets sticky
``underflow`` and gives 0, and at the top a new frame and a return of 1
leave 4095. A new frame alone also leaves 4095 at 4095.

A tracked message with a VC number of ``VC_COUNT`` or more changes no state
and sets the sticky ``bad_vc`` bit, whether or not the port is tracking. The
VC field of other words is not checked. With ``VC_COUNT`` at 16 no VC number
is out of range.

5.3 Idle time and stall flags
=============================

While a VC has credits outstanding or frames in flight, ``idle`` counts in
units of 16 core cycles, taken from a free-running divider, and saturates at
4095. Progress sets it to 0, and it stays 0 while both are zero. A tick of
the divider counts at the edge at which the VC's credits or frames in flight
become nonzero, and at the first edge after a load of start values. The
divider's phase is free, and a core reset restarts it.

The stall flag of a VC is a register that is updated at the same edges as
the VC's state. After edge ``X`` it is 1 when the port is tracking after
``X-1``, ``STALL_THRESH`` after ``X-1`` is not 0, ``credits`` after ``X`` is
not 0 and ``idle`` after ``X`` has reached ``STALL_THRESH`` after ``X-1``.
A write of ``STALL_THRESH`` changes the register at ``T+1`` (section 6).
The partition drives the flag on ``vc_stall`` after ``X``, and the top
registers it once more, so it reaches the top pins after ``X+1``. ``sts_flags[7]`` (``stall_any``) is the OR of
the port's stall flags, registered one cycle after them.

5.4 Tracking and start values
=============================

A port tracks from an enable command until a stop condition. The stop
conditions are a reset of the core or of either direction, an overflow in
either direction and a skew error. A reset stops tracking until the write
side of each of the port's elastic buffers has seen its release, so an
enable does not take effect while a recovered clock that stopped during the
reset stays stopped. While the port is not tracking, no record is captured
and the VC rotation holds at VC 0.

An enable command is a configuration write of ``CTRL`` with ``ENABLE`` set
(section 6). For the write that the partition samples at edge ``T``:

* ``tracking`` (``sts_flags[0]``) is 1 after ``T+1``.
* At ``T+2`` every VC loads ``newest = START_NEWEST``, ``acked =
  START_NEWEST - START_INFLIGHT``, ``credits = START_CREDITS`` and ``idle
  = 0``, and the VC rotation restarts at VC 0.
* Frames in flight, as the records show them, follow the start values after
  ``T+3``. In a record captured at ``T+3`` they may show either the start
  values or 0.

Words whose pop is registered at edge ``T+1`` or later act on the start
values. The word popped at ``T``, whose sequence check falls on ``T+2``, is
dropped with no change to any table, credit, count or sticky bit. For an
enable of a port that is not tracking, words popped before ``T`` change
nothing. A stop condition that takes effect at ``T+1`` wins, and tracking
stays 0 with no start values loaded. An overflow or a skew error that
dropped tracking at ``T`` does not prevent the enable, which sets tracking at
``T+1`` and loads the start values at ``T+2``.

An enable while the port is already tracking reloads the start values in the
same way. The word popped at ``T-1`` completes, its credit change is then
replaced by the start values, and its counts and sticky bits stand. The
replay counts and the sticky bits are left as they are.

When tracking falls at edge ``X``, the pair of messages whose tracker update
falls on ``X`` still sets its sticky bits. The pair one stage behind it
still sets ``seq_error`` or ``underflow`` for a sequence error or for an ack
or nak outside its window, while a credit return in it sets nothing. All
per-VC state, the stall flags and the replay counts are 0 after ``X+1``, and
they hold 0 while the port is not tracking.

The start values must describe the link as it stands when the enable takes
effect. Integration Notes, section 4.1, gives the procedure that software
follows.

5.5 Counts and sticky status
============================

The nak count and the retransmission count of a port are 16 bits and wrap.
The nak count counts naks on a VC below ``VC_COUNT`` while the port is
tracking, and the retransmission count counts both kinds of retransmission.

The six sticky bits are ``ovf_tx``, ``ovf_rx``, ``skew_error``,
``underflow``, ``seq_error`` and ``bad_vc``. ``ovf_tx`` and ``ovf_rx`` are
set when a word of that direction is dropped because its buffer is full,
``skew_error`` as in section 5.1, ``bad_vc`` as in section 5.2, and
``underflow`` and ``seq_error`` only while tracking. The sticky bits are
cleared by ``CLEAR`` and by a core reset, and ``ovf_tx`` and ``ovf_rx``
also by a reset of their direction. A sticky event in the cycle of a
``CLEAR`` wins, and its bit stays 1.

The word counters count the words popped from each direction, one edge after
the pop, in 32 bits that wrap.


--------------------------------------
6 Partition configuration and status
--------------------------------------

A write on the configuration bus is one cycle of ``cfg_valid`` with
``cfg_addr`` and ``cfg_data``. The partition registers the bus at its edge,
so a write sampled at edge ``T`` changes its register at ``T+1``. The
effects of an enable follow section 5.4. The local registers are listed
below, and other addresses ignore writes.

==============  ===================  ===========================================================
``cfg_addr``    Register             Fields
==============  ===================  ===========================================================
0x00            ``CTRL``             [0] ``ENABLE``: start tracking and load the start values.
                                     The load also disarms a pending skew condition (5.1).
                                     [1] ``CLEAR``: clear the six sticky bits and disarm a
                                     pending skew condition. Both may be set.
0x01            ``STALL_THRESH``     [11:0], in units of 16 core cycles
0x10 + v        ``START_CREDITS``    [11:0]
0x20 + v        ``START_INFLIGHT``   [11:0]
0x30 + v        ``START_NEWEST``     [11:0]
==============  ===================  ===========================================================

The status outputs are listed below.

===================  ================================================================
Output               Contents
===================  ================================================================
``sts_flags[0]``     ``tracking``
``sts_flags[1]``     ``ovf_tx``, sticky
``sts_flags[2]``     ``ovf_rx``, sticky
``sts_flags[3]``     ``skew_error``, sticky
``sts_flags[4]``     ``underflow``, sticky
``sts_flags[5]``     ``seq_error``, sticky
``sts_flags[6]``     ``bad_vc``, sticky
``sts_flags[7]``     ``stall_any``, registered OR of the port's stall flags
``sts_words_tx``,    words popped from each direction (section 5.5)
``sts_words_rx``
``sts_skew``         skew ``d`` in core cycles, two's complement
===================  ================================================================


-----------
7 Formats
-----------

7.1 Record
==========

Each record holds one VC, chosen in rotation. The VC pointer is 0 after a
reset and after the load edge of an enable, and it advances by one modulo
``VC_COUNT`` after each record. A ``rec_sample`` that falls on the load edge
gives no record, so the next record holds VC 0. The top restarts a port's
fill count whenever a record's VC does not follow the VC of the port's
previous record, and that record then counts as the first of the window, so
a compare never pairs two different VCs after an enable while tracking. Such
a record restarts the fill count also when it is not written because the
port is frozen, and the fill count is then 0. A record captured at edge
``E`` holds the state after ``E-1``. Its fields are listed below. Bits
[79:40] form the occupancy half and bits [39:0] the retry half.

=========  ====================================================
Bits       Field
=========  ====================================================
[79]       tracking, 1 in a valid record
[78:75]    VC number
[74:63]    credits outstanding of the VC
[62:51]    frames in flight of the VC
[50:40]    idle time of the VC, in units of 32 core cycles
           (``idle[11:1]``)
[39:24]    nak count of the port
[23:8]     retransmission count of the port
[7:3]      skew ``d``, two's complement
[2]        ``skew_error``, sticky
[1]        ``underflow``, sticky
[0]        stall flag of the VC
=========  ====================================================

7.2 Timeline entries
====================

Both rings of port p hold 64-bit entries, listed below. ``frame`` is the
24-bit frame counter of the frame in which the sample was taken.

================  ===============  ==========================
Ring              Bits [63:40]     Bits [39:0]
================  ===============  ==========================
Occupancy (0)     ``frame``        record bits [79:40]
Retry (1)         ``frame``        record bits [39:0]
================  ===============  ==========================

Entries that have not been written since power-up read as unknown data.

7.3 Event word
==============

The 64-bit event word is listed below. ``N`` is the new record and ``O`` the
record of the same VC taken ``W`` samples earlier.

=========  ==============================================================
Bits       Field
=========  ==============================================================
[63]       replay storm
[62]       credit leak
[61]       stall
[60:59]    port
[58:55]    VC number
[54:43]    ``N.credits``
[42:31]    credit growth, ``(N.credits - O.credits) mod 4096``
[30:15]    retransmission growth, ``(N.retx - O.retx) mod 65536``
[14:0]     frame number of ``N``, bits [14:0]
=========  ==============================================================


------------------------------------
8 Samples, timelines and events
------------------------------------

8.1 Sample schedule
===================

``rec_sample`` for port p is high in the cycle in which the slot counter
holds 8p, and the partition samples it at the next edge. With the numbering
of section 3.2, for frame ``n`` that edge is

    ``E(n, p) = R + 32n + 8p + 2``

The record holds the effect of every word popped from the elastic buffers at
or before edge ``E - 4``, and of none popped later. The sample then passes
the slots below. Each action takes place at the edge that ends the slot.

========  ====================================================================
Slot      Action at the end of the slot
========  ====================================================================
8p        record captured in the partition
8p+1      record output register, prefetch address and ``W`` latched
8p+2      record receive register, prefetch read of entry ``wp - W``
8p+3      record repeater register, prefetched words registered
8p+4      window compare, ring write address and data latched, ``wp`` and
          the fill count advance
8p+5      ring write into both SRAMs of the port, event encode
8p+6      event queue write
8p+7      output register, edge ``E + 7 = R + 32n + 8p + 9``
========  ====================================================================

The SRAMs of port p are read in slot 8p+2 and written in slot 8p+5. Register
reads of a ring use any other slot and wait at most one cycle.

8.2 Timelines
=============

Each port has a ring of 256 entries in each of its two SRAMs, with a write
pointer ``wp`` (next entry), a fill count from 0 to 256 that saturates, and a
freeze bit from ``FREEZE``. Each valid record of a port whose freeze bit is 0
in slot 8p+4 is written at ``wp`` in both rings, and ``wp`` and the fill
count then advance.

The port's tracking status is the top's register of the partition's
tracking, one edge behind it. The fill count is held at 0 in every cycle in
which that status is 0 and by a core reset, so a fall of tracking at edge
``X`` clears it from edge ``X+2``. It is also cleared in the first cycle in
which a released freeze bit reads 0. If a record is written at the edge of
either clear, the clear comes first and the fill count becomes 1.

8.3 Window compare
==================

The window ``W`` is ``k x VC_COUNT`` samples, where ``k`` is the ``WINDOW``
register. ``W`` is latched in slot 8p+1 together with the prefetch of entry
``wp - W``, and the sample uses it for both its prefetch and its compare. No
prefetch is made, and the latched ``W`` is 0, while ``k`` is 0 or the port
is frozen in that slot. A new record is compared when it is written, the
latched ``W`` is not 0, the port's tracking status is 1 and the fill count
before the write is at least ``W``. For the compare at ``E+4`` that status
is the partition's tracking after ``E+2``.

A compare of the new record ``N`` with the old record ``O`` raises the flags
below, each turned off by a threshold of 0.

============  ===============================================================
Flag          Condition
============  ===============================================================
stall         stall flag set in both ``N`` and ``O``
credit leak   ``N.credits - O.credits``, as a 12-bit signed value, is at least
              ``LEAK_THRESH``
replay storm  ``(N.retx - O.retx) mod 65536`` is at least ``STORM_THRESH``
============  ===============================================================

An event is queued when any flag is set and the port's bit in
``EVENT_ENABLE`` is 1. The thresholds and ``EVENT_ENABLE`` are used as they
stand in slot 8p+5.

8.4 Event stream
================

The event output is an AXI4-Stream master with ``evt_tdata``,
``evt_tvalid`` and ``evt_tready`` only. A transfer takes place at a rising
edge of ``clk_core`` at which both ``evt_tvalid`` and ``evt_tready`` are 1,
and each transfer carries one event. Once ``evt_tvalid`` is 1 it stays 1, and
``evt_tdata`` stays unchanged, until the transfer. ``evt_tvalid`` does not
depend on ``evt_tready``, and both outputs come straight from registers.
Events leave in the order in which they were queued.

When the queue is empty and ``evt_tready`` is 1, ``evt_tvalid`` of the event
from the sample at ``E`` becomes 1 just after edge ``E + 7``. That is 11
core cycles from the elastic-buffer read at ``E - 4``, the same for all
ports. A queued event ahead of it or backpressure delays it, and nothing
makes it earlier.

A 16-entry FIFO stands in front of the output register, so the queue holds
17 events under backpressure. An event that arrives while the FIFO holds 16
is dropped, even if the output register takes the head at the same edge, and
the lost-event counter advances. The counter saturates at 65535. It is
cleared by a core reset and by a write of any value to ``EVENT_STATUS``
(section 9.2), so that software can count losses over an interval without
stopping a port. The write clears the counter at core edge ``Q+4`` of
section 9.1. An event lost at that edge is counted after the clear, so the
counter reads 1, as a sticky event wins over ``CLEAR``. An event lost at
``Q+3`` is cleared, and one lost at ``Q+5`` is counted. A read does not
clear the counter.


-----------------
9 Register port
-----------------

9.1 Protocol
============

The register port uses a four-phase handshake in the ``clk_reg`` domain:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four steady while ``reg_req`` is 1.
#. The block performs the access in the core and raises ``reg_ack``.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. The next request may start once ``reg_ack``
   is 0.

``reg_ack`` comes from a register. While the core is out of reset, a read
takes about 6 to 7 ``clk_reg`` cycles, and ``reg_ack`` rises within 8
``clk_reg`` cycles of ``reg_req``, or within 9 after a register reset (see
below). A write has taken effect in the core when ``reg_ack`` rises, so a
later access sees it. ``reg_rdata`` changes only when
``reg_ack`` rises, to the value read or to 0 after a write, and holds until
the next access. A request waits while the core is in reset. ``reg_addr`` is
a word address.

The core edges of an access are fixed for a request that finds the port
idle, that is, when the first ``clk_reg`` edge that samples ``reg_req`` at 1
comes at least two ``clk_reg`` cycles after the edge at which ``reg_ack``
fell, or after the front end has left reset. That ``clk_reg`` edge is ``K``.
The request level towards the core rises at ``clk_reg`` edge ``K+1``, and
``Q`` is the first rising edge of ``clk_core`` that samples it, the first
core edge more than 50 ps after ``K+1``. A core edge within 50 ps of ``K+1``
may take either role. The edges are listed below.

==========================================  ===================================
Step                                        Edge
==========================================  ===================================
Request taken, payload held                 ``clk_reg`` edge ``K``
Request level rises towards the core        ``clk_reg`` edge ``K+1``
First core edge that samples the request    ``Q``
Write applied to a register of the top      ``Q+3``
Configuration write sampled by the          ``Q+4``
partition (``T`` of sections 5.4 and 6)
Lost-event counter cleared by a write of    ``Q+4``
``EVENT_STATUS``
Read: values                                after ``Q+2``, sampled at ``Q+3``
``reg_ack`` rises after a write             20 to 30 ns after ``Q+4``, the
                                            third ``clk_reg`` edge after it
``reg_ack`` rises after a read              20 to 30 ns after ``Q+5``
``reg_ack`` rises after a read of           20 to 30 ns after ``Q+9``, or
``TL_DATA_LO``                              after ``Q+10`` when the read waits
                                            for its SRAM slot
==========================================  ===================================

``reg_ack`` therefore cannot mark a core edge. It rises two to three
``clk_reg`` periods after the core has acted, by the phase of the two
clocks.

After a register reset, ``K`` comes no earlier than the fourth ``clk_reg``
edge after the first edge that samples ``rst_reg_n`` at 1, and a request
raised before that edge is taken there. ``reg_ack`` then rises within 9
``clk_reg`` cycles of the later of ``reg_req`` and that first edge. After a
core reset, the front end takes a request at the earliest at the third
``clk_reg`` edge after core edge ``R+3``, at which the core's in-reset level
falls.

9.2 Register map
================

The registers are listed below. Bits not listed read 0 and ignore writes.
Unmapped addresses read 0 and ignore writes. All registers reset to 0 except
``EVENT_ENABLE``. The per-port block of port p starts at ``0x100 + 0x40*p``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xCF40, [15:8] ``VC_COUNT``, [7:0] version 2, so 0xCF401002
   * - 0x001
     - ``ENABLE``
     - W1S
     - [3:0] writing 1 to bit p sends ``CTRL`` 0x0001 to port p. A read
       returns the ``tracking`` bit of each port.
   * - 0x002
     - ``FREEZE``
     - RW
     - [3:0] freeze bit of each port (section 8.2)
   * - 0x003
     - ``WINDOW``
     - RW
     - [7:0] ``k``, with ``W = k x VC_COUNT`` samples. ``k = 0`` turns the
       compares off. A value above ``floor(255 / VC_COUNT)``, which is 15,
       is stored as 15.
   * - 0x004
     - ``STALL_THRESH``
     - RW
     - [11:0] in units of 16 core cycles, sent to all four partitions in one
       cycle as ``cfg_addr`` 0x01. 0 turns the stall flags off.
   * - 0x005
     - ``LEAK_THRESH``
     - RW
     - [11:0] credit growth over the window. 0 turns the flag off. A value
       above 2047 cannot be reached.
   * - 0x006
     - ``STORM_THRESH``
     - RW
     - [15:0] retransmissions over the window. 0 turns the flag off.
   * - 0x007
     - ``EVENT_STATUS``
     - RO, WC
     - [15:0] lost events (section 8.4). A write of any value clears them
       and has taken effect when ``reg_ack`` rises. [20:16] events in the
       FIFO, 0 to 16, not counting the output register, which a write
       leaves unchanged.
   * - 0x008
     - ``EVENT_ENABLE``
     - RW
     - [3:0] event enable of each port, reset value 0xF
   * - 0x009
     - ``FRAME``
     - RO
     - [23:0] frame counter
   * - 0x010
     - ``TL_SELECT``
     - RW
     - [1:0] port, [4] ring (0 occupancy, 1 retry), [15:8] entry
   * - 0x011
     - ``TL_DATA_LO``
     - RO
     - [31:0] a read copies the selected entry into a 64-bit holding
       register and returns its bits [31:0]
   * - 0x012
     - ``TL_DATA_HI``
     - RO
     - [31:0] bits [63:32] of the holding register, which is not reset
   * - base + 0x00
     - ``PORT_STATUS``
     - RO, W1C
     - [7:0] ``sts_flags`` (section 6), [12:8] skew ``d``. A write with any
       of bits [6:1] set sends ``CTRL`` 0x0002, which clears all six sticky
       bits of the port.
   * - base + 0x01
     - ``WORDS_TX``
     - RO
     - [31:0] ``sts_words_tx``
   * - base + 0x02
     - ``WORDS_RX``
     - RO
     - [31:0] ``sts_words_rx``
   * - base + 0x03
     - ``RING``
     - RO
     - [7:0] write pointer ``wp`` (next entry), [16:8] fill count, 0 to 256
   * - base + 0x10 + v
     - ``START_CREDITS``
     - WO
     - [11:0] credits outstanding at enable, read as 0
   * - base + 0x20 + v
     - ``START_INFLIGHT``
     - WO
     - [11:0] frames in flight at enable, read as 0
   * - base + 0x30 + v
     - ``START_NEWEST``
     - WO
     - [11:0] newest sequence number sent at enable, read as 0

A start-value write is forwarded to the partition's register of the same
offset (``cfg_addr`` 0x10 to 0x3F) in one cycle. Each read of a multi-bit
status register samples it in one core cycle.


-------------------------------------
10 Requests that meet
-------------------------------------

The outcome wherever two requests can meet on one address or resource is
listed below. An edge "applies" a register write when the core register
changes at it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``TL_DATA_LO`` read of the entry at the port's write slot in the frame
       in which it is written
     - The whole old or the whole new entry, never a mix, because the
       register read and the ring write use different slots. Its ``frame``
       field shows which.
   * - ``TL_DATA_HI`` read after a ``TL_SELECT`` write with no
       ``TL_DATA_LO`` read in between
     - The holding register as last loaded.
   * - Register read of a ring and the port's prefetch or ring write
     - They use different slots. The register read waits for the next free
       slot, at most one cycle.
   * - ``FREEZE`` write while a sample is in flight
     - The freeze bit in slot 8p+4 decides the ring write. The compare also
       needs the port unfrozen in slot 8p+1. A write applied at the edge
       that ends slot 8p+4 counts for the next sample.
   * - ``FREEZE`` released (1 to 0) and a record written in the same cycle
     - The fill count is cleared first and then counts the record, so it
       becomes 1. Compares resume once ``W`` new samples have been written.
   * - ``WINDOW`` write while a sample is in flight
     - ``W`` is latched in slot 8p+1. A write applied between the prefetch
       and the ring write takes effect from the next record.
   * - Threshold or ``EVENT_ENABLE`` write near a compare
     - Each sample uses the values that stand in its encode slot (8p+5).
       Which sample first sees a new value depends on the crossing, so the
       order is free.
   * - ``ENABLE`` in the cycle in which the core first sees a direction
       reset of the port, or while it sees it
     - The reset wins. Tracking stays 0, no start values are loaded, and the
       enable must be repeated after the reset.
   * - ``ENABLE`` in the cycle of an overflow or a skew error of the port
     - The error wins. Tracking stays 0 and the sticky bit is set.
   * - ``ENABLE`` while the port is tracking
     - Start values reloaded as in section 5.4. Replay counts and sticky
       bits are unchanged, and the rotation restarts at VC 0.
   * - ``ENABLE`` of a port that is not tracking, with its tracking edge
       (``T+1``) sampling ``rec_sample``
     - That sample finds the port not tracking and gives no record.
   * - ``ENABLE`` and messages in the partition pipeline
     - As in section 5.4. The word whose sequence check falls on the load
       edge is dropped, and later words act on the start values.
   * - ``CLEAR`` (``PORT_STATUS`` write) in the cycle in which a sticky error
       is raised
     - The error wins and its bit stays 1. The other sticky bits clear.
   * - ``ENABLE`` and ``CLEAR`` in one configuration write
     - Both take effect. The top never sends both in one write.
   * - Frame start on tx and a credit return, ack or nak on rx, one VC, one
       cycle
     - The frame start is applied first, and the credit count changes once
       by the net amount, clamped to 0..4095 (section 5.2).
   * - New event while the FIFO holds 16 events
     - The event is dropped and the lost-event counter advances, even if
       the output register takes the head at that edge.
   * - ``EVENT_STATUS`` write at the edge at which an event is lost
     - The clear comes first and the loss is counted after it, so the
       counter reads 1. This holds also when the counter stood at 65535.
   * - ``EVENT_STATUS`` read after the ``reg_ack`` of an ``EVENT_STATUS``
       write
     - The events lost since the clearing edge, 0 if none was lost. A read
       never clears the counter.
   * - Out-of-range marker pair at the edge at which a ``CLEAR`` or the
       load of an enable takes effect
     - The pair is judged against the pending condition as it stood. If the
       condition was armed, ``skew_error`` is set and tracking stops, as a
       sticky event wins over ``CLEAR``. The condition is disarmed in either
       case.
   * - Out-of-range marker pair and a reset of the core or of either
       direction
     - The reset wins. ``d`` and the pending condition are cleared and no
       skew error is set.
   * - Events of two ports
     - They cannot meet, since the ports' slots lie 8 cycles apart.
   * - Marker identifiers matched in one cycle
     - The residual is 0, both holds clear and ``d`` is unchanged.
   * - Start-value write while the port is tracking
     - Stored for the next enable, with no effect on tracking.
   * - Register access while the core enters reset
     - The access may be performed once more after the core leaves reset, or
       its effect may be lost with the reset. ``reg_ack`` may still rise up
       to about 3 ``clk_reg`` cycles after ``rst_core_n`` falls, for an
       access that the core completed before its reset. Software repeats
       the enable sequence after a core reset.
   * - Core reset and a direction reset together
     - Both clear. Each side leaves reset when all of its resets and
       handshakes have ended.


-------------
11 Revisions
-------------

Each release is listed below with its changes of function. Release 1.2 is
a change of the metal and via masks of release 1.1, made on its spare
cells, and its base layers are those of release 1.1. Release 1.3 has the
function of release 1.2 and new masks throughout, with the same ports,
pins and outline.

=========  ==============================================================  ==============
Release    Change                                                          Sections
=========  ==============================================================  ==============
1.0        First release                                                   all
1.1        Spare cells at both levels, with no change of function          none
1.2        A single out-of-range marker pair only arms a pending           5.1, 6, 10
           condition, and ``skew_error`` is set by the second of two
           successive ones. In 1.1 the first one set it.
1.2        A write of any value to ``EVENT_STATUS`` clears the             8.4, 9.2, 10
           lost-event counter. In 1.1 only a core reset cleared it.
1.2        The version field of ``ID`` is 2, so ``ID`` reads 0xCF401002.   9.2
           In 1.1 it read 0xCF401001.
1.3        No change of function, and ``ID`` still reads                   8.4, 9.1
           0xCF401002. Every mask is new. The core edges of a register
           access and of the lost-event clear are now given.
1.4        The deskew bound on ``|d|`` is 10 core cycles, in place of 9,   3.1, 5.1
           so that a skew of six words is accepted at the 1.1 GHz
           grade too. A bound of 9 covered the 8.83 ns of the largest
           legal skew only at core periods of 0.981 ns or more. ``ID``
           still reads 0xCF401002.
1.4        ``rec_data`` of a partition changes only with a pulse of        2.2
           ``rec_valid``. In 1.3 a record whose tracking fell at its
           capture edge replaced it with ``rec_valid`` at 0. The top
           never reads ``rec_data`` without ``rec_valid``.
1.4        A reset stops tracking until the write side of each of the      3.1, 5.4
           port's buffers has seen its release. In 1.3 an enable took
           effect while a recovered clock that stopped during a core
           reset stayed stopped, and tracked words were lost once it ran.
1.4        ``rst_reg_n`` must also be held from power-up. The edges at     2.2, 3.3, 3.4,
           which resets, the deskew, the stall flags, the fill count, a    5, 7.1, 8.2,
           record and a register access act are given where they were      8.3, 9.1
           open.
=========  ==============================================================  ==============
