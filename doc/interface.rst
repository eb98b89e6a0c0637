.. ------------------------------------------------------------------
.. interface.rst
.. Ports, formats and registers of the monitor
.. ------------------------------------------------------------------

==============================
Credit-Flow Monitor Interface
==============================

The monitor takes the mirrored tx and rx descriptor streams of four switch
ports on the west edge, a register port on the north edge and scan on the
south edge, and sends events and per-VC stall flags out of the east edge. The
function behind these ports is described in the Specification. In this
document ``p`` is a port number (0 to 3) and ``v`` a VC number below
``VC_COUNT`` (8 unless changed after the first synthesis). Bit fields are
given as ``[msb:lsb]``.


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
``scan_en`` and ``test_mode`` are 0.


--------------------
2 Partition ports
--------------------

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

The top drives ``rec_sample`` high for one cycle in slot 8p (section 7.3).
The partition captures the record at the edge that samples ``rec_sample``
high and presents it with ``rec_valid`` at 1 for one cycle after the next
edge. ``rec_valid`` stays 0 while the port is not tracking.


---------------------
3 Clocks and resets
---------------------

3.1 Clocks
==========

``clk_core`` runs at 1.0 GHz and ``clk_reg`` at 100 MHz, and both are used on
their rising edge. Each recovered clock runs at 781.25 MHz ±200 ppm with a
duty cycle from 45% to 55%. All clocks are asynchronous to each other, and
each clock must keep running while any reset of its domain is asserted or
released.

3.2 Edge numbering
==================

``R`` is the first rising edge of ``clk_core`` at which ``rst_core_n`` is
sampled 1. After edge ``R+1+j`` (``j`` at least 0) the slot counter holds
``j mod 32`` and the frame counter holds ``j div 32``. For a direction reset,
``Rd`` is the first rising edge of that recovered clock at which its reset
pin is sampled 1.

3.3 Minimum reset lengths
=========================

Each reset must be held low for at least the length below. The Specification
(section 2.3) derives these lengths.

==================================  ============================================
Reset                               Minimum length
==================================  ============================================
``rst_core_n``                      80 ``clk_core`` cycles (80 ns), which covers
                                    62 recovered-clock and 8 ``clk_reg`` cycles
``rst_tx_n[p]``, ``rst_rx_n[p]``    16 cycles of that recovered clock (20.5 ns)
``rst_reg_n``                       8 ``clk_reg`` cycles (80 ns)
==================================  ============================================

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
       lost-event counter, the registers of section 8 (to their reset
       values), tracking, sticky status, start values, word counters and the
       skew ``d``. The core side of each elastic buffer and of the register
       crossing goes through its reset handshake. SRAM contents are kept.
     - ``evt_tvalid``, ``vc_stall`` and ``rec_valid`` are 0 and
       ``evt_tready`` is ignored. Mirror words are dropped without being
       counted. A register request waits with ``reg_ack`` at 0 and is served
       after the reset. A mirror word captured after edge ``R+8`` is
       always accepted, and earlier ones may be dropped.
   * - ``rst_tx_n[p]`` or ``rst_rx_n[p]``
     - That direction's write side. In the core: the buffer's read pointer,
       that direction's word counter and ``ovf`` bit, the skew ``d`` of port
       p and the tracking of port p, and with it the port's fill count.
     - That direction's mirror words are dropped without being counted.
       Words captured on falling edges after ``Rd+1`` are accepted. Port p
       stays untracked until the next enable. Other directions and ports are
       not affected.
   * - ``rst_reg_n``
     - The register front end.
     - ``reg_ack`` is 0 and ``reg_req`` is ignored. A request already seen by
       the core is completed there. After the reset a request is taken once
       the front end has seen the core's acknowledge level low, which the
       minimum length ensures. A request raised in the first cycle after the
       reset is served. Core state is not affected.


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

Every valid word is counted, whatever its type. The monitor tracks the
frame starts on tx and the credit returns, acks and naks on rx (Specification,
section 3.5). Markers carry the same identifier sequence in both directions.
A tracked message with a VC number of ``VC_COUNT`` or more sets ``bad_vc``
and changes no state. The VC field of other words is not checked.


--------------------------------------
5 Partition configuration and status
--------------------------------------

A write on the configuration bus is one cycle of ``cfg_valid`` with
``cfg_addr`` and ``cfg_data``. The local registers are listed below, and
other addresses ignore writes.

==============  ===================  ===========================================================
``cfg_addr``    Register             Fields
==============  ===================  ===========================================================
0x00            ``CTRL``             [0] ``ENABLE``: start tracking and load the start values.
                                     [1] ``CLEAR``: clear the six sticky bits. Both may be set.
0x01            ``STALL_THRESH``     [11:0]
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
``sts_flags[7]``     ``stall_any``, OR of the port's stall flags
``sts_words_tx``,    words popped from each direction, 32 bits, wrapping
``sts_words_rx``
``sts_skew``         skew ``d`` in core cycles, two's complement
===================  ================================================================

The sticky bits are cleared by ``CLEAR`` and by a core reset. ``ovf_tx`` and
``ovf_rx`` are also cleared by a reset of their direction.


-----------
6 Formats
-----------

6.1 Record
==========

Each record holds one VC, chosen in rotation (Specification, section 3.7).
Its fields are listed below. Bits [79:40] form the occupancy half and bits
[39:0] the retry half.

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
[2]        skew error, sticky
[1]        underflow, sticky
[0]        stall flag of the VC
=========  ====================================================

6.2 Timeline entries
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

6.3 Event word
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


------------------------------
7 Event and stall outputs
------------------------------

7.1 Event stream
================

The event output is an AXI4-Stream master with ``evt_tdata``,
``evt_tvalid`` and ``evt_tready`` only. A transfer takes place at a rising
edge of ``clk_core`` at which both ``evt_tvalid`` and ``evt_tready`` are 1,
and each transfer carries one event. Once ``evt_tvalid`` is 1 it stays 1, and
``evt_tdata`` stays unchanged, until the transfer. ``evt_tvalid`` does not
depend on ``evt_tready``, and both outputs come straight from registers.
Events leave in the order in which they were queued.

The queue holds 16 events in front of the output register. While it is
full, a new event is dropped and the lost-event counter advances, up to
65535.

7.2 Stall flags
===============

Each flag of ``vc_stall`` is a registered level. The flag that the tracker
state after edge ``X`` implies is registered in the partition at ``X+1`` and
on the top pin at ``X+2``. The flags are 0 while the port is not tracking.

7.3 Event latency
=================

``rec_sample`` for port p is high in the cycle in which the slot counter
holds 8p, and the partition samples it at the next edge. With the numbering
of section 3.2, for frame ``n`` that edge is

    ``E(n, p) = R + 32n + 8p + 2``

The record holds the effect of every word popped from the elastic buffers at
or before edge ``E - 4``, and of none popped later. When the event queue is
empty and ``evt_tready`` is 1, ``evt_tvalid`` of the resulting event becomes
1 just after edge ``E + 7 = R + 32n + 8p + 9``. That is 11 core cycles from
the elastic-buffer read, the same for all ports. A queued event ahead of it
or backpressure delays it, and nothing makes it earlier.


-----------------
8 Register port
-----------------

8.1 Protocol
============

The register port uses a four-phase handshake in the ``clk_reg`` domain:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata``, and holds all four steady while ``reg_req`` is 1.
#. The block performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is 1. For a write it is 0.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. The next request may start once ``reg_ack``
   is 0.

``reg_ack`` comes from a register. While the core is out of reset,
``reg_ack`` rises within 8 ``clk_reg`` cycles of ``reg_req``. A write has
taken effect in the core when ``reg_ack`` rises, so a later access sees it.
While the core is in reset a request waits. ``reg_addr`` is a word address.

8.2 Register map
================

The registers are listed below. Bits not listed read 0 and ignore writes.
Unmapped addresses read 0 and ignore writes, and so do start registers of
VCs at or above ``VC_COUNT``. All registers reset to 0 except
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
     - [31:16] 0xCF40, [15:8] ``VC_COUNT``, [7:0] version 1
   * - 0x001
     - ``ENABLE``
     - W1S
     - [3:0] writing 1 to bit p sends an enable command to port p. A read
       returns the ``tracking`` bit of each port.
   * - 0x002
     - ``FREEZE``
     - RW
     - [3:0] freeze bit of each port. While it is 1 the port's rings are not
       written and no compare is made. Changing it from 1 to 0 clears the
       port's fill count.
   * - 0x003
     - ``WINDOW``
     - RW
     - [7:0] ``k``, with ``W = k x VC_COUNT`` samples. ``k = 0`` turns the
       compares off. A value with ``k x VC_COUNT`` above 255 is stored as
       ``floor(255 / VC_COUNT)``.
   * - 0x004
     - ``STALL_THRESH``
     - RW
     - [11:0] in units of 16 core cycles, sent to all four partitions in one
       cycle. 0 turns the stall flags off.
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
     - RO
     - [15:0] lost events, saturating, cleared by a core reset only.
       [20:16] events in the queue, 0 to 16, not counting the output
       register.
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
     - [31:0] bits [63:32] of the holding register, which a core reset
       clears
   * - base + 0x00
     - ``PORT_STATUS``
     - RO, W1C
     - [7:0] ``sts_flags`` (section 5), [12:8] skew ``d``. Writing 1 to any
       of bits [6:1] clears all six sticky bits of the port.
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

Each read of a multi-bit status register samples it in one core cycle.


-------------------------------------
9 Requests that meet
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
       register read and the ring write use different cycles. Its ``frame``
       field shows which.
   * - ``TL_DATA_HI`` read after a ``TL_SELECT`` write with no
       ``TL_DATA_LO`` read in between
     - The holding register as last loaded.
   * - Register read of a ring and the port's prefetch or ring write
     - They use different slots. The register read waits for the next free
       slot, at most one cycle.
   * - ``FREEZE`` write while a sample is in flight
     - The freeze bit in the ring-write slot (8p+3) decides both the write
       and the compare of that sample. A write applied at the edge that ends
       that slot counts for the next sample.
   * - ``FREEZE`` released (1 to 0)
     - The fill count is cleared at the edge that applies the write, and
       compares resume once ``W`` new samples have been written.
   * - ``WINDOW`` write while a sample is in flight
     - ``W`` is latched in the prefetch slot (8p+1), and the sample uses that
       value for both its prefetch and its compare.
   * - Threshold or ``EVENT_ENABLE`` write near a compare
     - Each compare uses the thresholds in its compare cycle and the enable
       in its encode cycle. Which sample first sees a new value depends on
       the crossing, so the order is free.
   * - ``ENABLE`` in the cycle in which the core first sees a direction
       reset of the port, or while it sees it
     - The reset wins. Tracking stays 0, no start values are loaded, and the
       enable must be repeated after the reset.
   * - ``ENABLE`` in the cycle of an overflow or a skew error of the port
     - The error wins. Tracking stays 0 and the sticky bit is set.
   * - ``ENABLE`` while the port is tracking
     - A restart: start values loaded, replay counts cleared, rotation at
       VC 0, fill count cleared.
   * - ``ENABLE`` applied at the edge that samples ``rec_sample``
     - That sample finds the port not tracking and gives no record. The next
       record holds VC 0.
   * - ``ENABLE`` and messages in the partition pipeline
     - A message whose tracker update falls on the enable edge is discarded.
       Later messages act on the start values.
   * - ``CLEAR`` (``PORT_STATUS`` write) in the cycle in which a sticky error
       is raised
     - The error wins and its bit stays 1. The other sticky bits clear.
   * - ``ENABLE`` and ``CLEAR`` in one configuration write
     - Both take effect.
   * - Frame start on tx and a credit return, ack or nak on rx, one VC, one
       cycle
     - The frame start is applied first. The rx message is judged against
       the updated ``newest``, and the credit count changes once by the net
       amount (Specification, section 3.5).
   * - New event while the queue holds 16 events
     - The event is dropped and the lost-event counter advances. Fullness is
       judged before the edge, so an event leaving the queue at that edge
       makes no room for it.
   * - Events of two ports
     - They cannot meet, since the ports' slots lie 8 cycles apart.
   * - Marker identifiers matched in one cycle
     - The residual is 0, both holds clear and ``d`` is unchanged.
   * - Start-value write while the port is tracking
     - Stored for the next enable, with no effect on tracking.
   * - Register access while the core enters reset
     - The access may be performed once more after the core leaves reset, or
       its effect may be lost with the reset. Software repeats the enable
       sequence after a core reset.
   * - Core reset and a direction reset together
     - Both clear. Each side leaves reset when all of its resets and
       handshakes have ended.
