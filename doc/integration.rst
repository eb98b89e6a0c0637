.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the monitor into the chip
.. ------------------------------------------------------------------

=======================================
Credit-Flow Monitor Integration Notes
=======================================

The monitor is delivered as the hardened top ``cfm_top``, which contains
four placements of the hardened partition ``cfm_port`` and eight
``fakeram_256x64`` SRAMs. Its outline is 197.1 x 293.76 um (Specification,
section 5.2), and it is placed with its west edge facing the port PHYs and
its east edge facing the telemetry collector. The ports, formats, rules and
registers are given in the Interface document.


------------------
1 Hand-off views
------------------

The views below are built by the Makefile (``make handoff``) from a clean
checkout. None of them is kept in the repository.

=================  ==========================  =====================================
View               Levels                      Variants
=================  ==========================  =====================================
GDS                ``cfm_top``, partitions     one, with the partitions and SRAMs
                   merged                      merged in
LEF abstract       ``cfm_top``, ``cfm_port``   one
Liberty timing     ``cfm_top``, ``cfm_port``   one per corner (SS, FF), each
model                                          written in its own session
Netlist            ``cfm_top``, ``cfm_port``   final, after routing and ECOs
SPEF               ``cfm_top``, ``cfm_port``   one per corner
SDC                ``cfm_top``, ``cfm_port``   one per mode (``func``, ``shift``)
=================  ==========================  =====================================

The Liberty models are written from an SDC with no driving cell on the clock
ports, so they carry no extra clock latency. The SRAM model has one timing
corner, so arcs that pass through an SRAM are estimates at both corners. The
run records hold the measured figures of each build and state whether the
build is signed off.


------------------------------------
2 The four partition placements
------------------------------------

The four partitions share one abstract and one timing model. They stand in a
column on the west edge, all in orientation R0, port 0 at the north and about
10 um apart. The recovered clocks, the Gray buses and the mirror capture lie inside
the partition, so each placement meets the same Gray-bus and insertion
figures. The placements differ only as listed below.

=======================  =========================================================
Item                     Difference between placements
=======================  =========================================================
Position                 ``u_port0`` at the north to ``u_port3`` at the south
``clk_core`` at the      reaches port 0 after about 50 um and port 3 after about
partition pin            230 um from the north pin. The top tree balances them.
Sample slot              slot 8p of each 32-cycle frame
Event timing             8p cycles after port 0 in the same frame
Register block           ``0x100 + 0x40*p``
Stall flags              ``vc_stall[p*VC_COUNT +: VC_COUNT]``
Scan bits                ``scan_in`` and ``scan_out`` ``[6p+5:6p]``
=======================  =========================================================


----------------------------------
3 Clocks and resets at the pins
----------------------------------

The requirements at the pins are listed below.

==========================  ===================================================================
Pin                         Requirement
==========================  ===================================================================
``clk_core``                1.0 GHz from the clock spine, at the north edge. The block's tree
                            takes up to 595 ps from the pin to its registers.
``rck_tx[p]``,              781.25 MHz ±200 ppm, duty cycle 45% to 55%, forwarded beside the
``rck_rx[p]``               mirror words. The words must arrive between 0.06 ns and 0.55 ns
                            after the rising edge at the pin.
``clk_reg``                 100 MHz from the management domain
All clocks                  must keep running while any reset of its domain is asserted or
                            released. In ``shift`` all clock ports run at 100 MHz.
All resets                  active low, asynchronous, any order, held for at least the
                            minimum length in Interface, section 3.3
``test_mode``, ``scan_en``  0 in functional use
==========================  ===================================================================

The events and stall flags leave registers with an output budget of 0.45 ns,
and ``evt_tready`` must arrive within 0.45 ns, both against ``clk_core`` at
the block's port registers. The register port has 4.5 ns each way against
``clk_reg``.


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
sticky bits. The procedure relies on the timing condition listed in section 6.

The same sequence restarts a port after a reset of any of its domains, an
overflow or a skew error, each of which clears its tracking. After a core
reset all ports must be enabled again.

4.2 Freezing and reading a timeline
===================================

A frozen timeline can be read whole without tearing, as follows:

#. Set bit p of ``FREEZE`` by reading, modifying and writing it. Once the
   write is acknowledged, no later sample of the port is written.
#. Read ``RING`` of port p for the write pointer ``wp`` and the fill count
   ``f``.
#. For ``i`` from 0 to ``f - 1``, oldest first, select entry ``(wp - f + i)
   mod 256`` and the ring in ``TL_SELECT``, then read ``TL_DATA_LO`` and
   ``TL_DATA_HI``.
#. Clear bit p of ``FREEZE``.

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
a collector that accepts one event every 8 cycles loses none. Under
longer backpressure the queue holds 17 events, 16 in its FIFO and one in the
output register, and further events are dropped and counted in
``EVENT_STATUS``.
The collector should read that counter to know that its view is incomplete.

Events carry only 15 bits of the frame number, which wrap every 32,768
frames (1.05 ms). The timelines hold all 24 bits. The stall flags are plain
registered levels, which may be sampled in any ``clk_core`` cycle.


-----------------
6 Known limits
-----------------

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
  stays untracked.
* A register access that meets a core reset may be performed again after
  the reset, or lost with it.
* The SRAMs are not reset, and entries not yet written since power-up read
  as unknown data.
* The window is at most 240 samples at ``VC_COUNT`` 16.
* Figures marked as estimates in the Specification rest on the planned cell
  counts or on the one-corner SRAM model. The run records hold the measured
  figures.
