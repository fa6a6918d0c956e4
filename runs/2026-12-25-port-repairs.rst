Ring replies across rst_n and the dropped-line count
====================================================

Runs 73 to 79: the RTL repair of two faults at the top's ports, the top
laid out again, both levels signed off and every own check run again.
Run 73 is ``make signoff SIGNOFF_FLAGS=--record`` at ``4119198``, run 74
the same at ``ee0acce``, and run 75 ``make compare-2.1 compare-2.1-fault``
at ``b82d59f``. The lane's RTL and layout did not change.

Faults and repairs
------------------

``ring_node`` read each byte of a leaving reply from the east FIFO's
storage at the read pointer, and its output stage was reset by the joined
reset of both domains. ``rst_n`` alone therefore cut a reply that was
already on ``ring_out``: with the reset started in the ``clk`` cycle after
byte 1 or 2 of a reply, release 3.0 sent 6 and 7 bytes (own bench,
8.695 ns). The output stage now loads the whole 64-bit entry when a frame
starts, pops the FIFO then, and has ``ring_rst_n``'s synchronized reset
alone. Frames leave in the same ``ring_clk`` cycles as before. The frame
register adds 64 flops to the ring scan chain (185). The other registers
that a reset of one domain reaches in the other were read: the ring side's
ingress registers discard bytes until the next start of frame, as the
specification has it, and the ``clk`` side's FIFO reader, west leg and
east-leg framing lose only frames still inside the block, which no node
commits; none of them drives a port.

The motion stage counted a dropped line with a pulse on its gated clock,
and the gate's enable did not include the pulse. When the last lane passed
a dropped line with nothing else active, the count waited for the next
frame, or for ever once no frame ran. ``dropped_pulse`` now joins
``stage_enable``. Every other clock gate of the RTL was read for a register
that needs one more edge after its enable's other terms fall, and a
monitor on a flattened copy flagged, on every bench case of both levels,
each gated register whose next value differed while its gate was shut.
Each flagged register either takes the gate as its load enable or is read
only under a valid bit that the gate covers; none needs an edge more.

Benches
-------

Both run on the RTL in the project's simulator at 7.692 and 8.695 ns, in CI
and among the own checks.

- ``ring-reply`` writes ``TH_0``, reads it back and asserts ``rst_n`` for
  32 cycles from the ``clk`` cycle after byte 1 to 8 of the reply, then
  writes and reads a register across ``ring_rst_n`` alone: 26 checks, 18
  whole replies, none cut. ``ring-reply-fault`` runs it on release 3.0's
  ``ring_node`` and finds two cut replies: 6 bytes with the reset from
  byte 1 and 7 from byte 2; from byte 3 on, the reply had left before the
  reset reached the ring side.
- ``dropped-lines`` runs the sequence of the fault with ``LINE_LEN`` 4 and
  ``DELAY`` 2: lines A and B complete with ``range_ready`` low, line C
  opens in A's buffer for lanes 0 to 2 and is dropped, the range is
  released, lane 3 passes C four frames after its ping, and the converter
  is switched off before the next frame. It reads 8 range words, ``FRAME``
  45 and one dropped line. ``dropped-lines-fault`` runs it on release 3.0's
  motion stage and reads 0 dropped lines.

First layout, run 73
--------------------

The lane passed with the same GDS bytes as runs 51, 58 and 68. The top
ended SIGNOFF FAIL on three items besides the seven pending ones:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed
         unlisted/func: 128 crossings ... u_ring_node.u_east_fifo.storage[1][9] (clk) to u_ring_node.out_frame[9] (ring_clk)
   FAIL  electrical   18 of 19 items passed
         port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   FAIL  antenna      0 of 1 items passed
         nets: ... net54498 on Metal4 at u_canceller.u_residual_i.u_macro/A_ADDR[3] (ratio 202.29, at most 200.00)

- The east FIFO's qualified crossing named ``ring_out_data`` as its end,
  which no longer reads the FIFO. It now ends at ``out_frame``.
- The port buffer of ``ring_rst_n`` was placed by the port buffering,
  replaced by a slew buffer in the electrical repair and taken out by setup
  repair, which left the port on the synchronizer's two flops. The buffers
  behind ``rst_n`` and ``ring_rst_n`` are now held after the port
  buffering.
- The router's antenna check read the same net at 150.16 on Metal4. The
  sign-off counts the SRAM pin's own Metal2 inside the macro
  (``ANTENNAPARTIALMETALAREA`` 13.08 um2 against 0.20 um2 of gate) toward
  the cumulative ratio and the router does not. The top's repair margin
  went from 10% to 40%.

Run 74
------

The lane passed again with the same GDS bytes. The top ended SIGNOFF OPEN
on the seven pending items alone (23 checks passed). The antenna,
electrical, crossings, slack and clocks checks had passed first in a
partial run on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 68 (release 3.0)
     - Run 74
   * - top setup, slow (sign-off)
     - +0.347 ns
     - +0.259 ns
   * - top hold, fast (sign-off)
     - +0.128 ns
     - +0.128 ns
   * - flat setup, slow / typical / fast
     - +0.318 / +1.628 / +2.323 ns
     - +0.132 / +1.576 / +2.284 ns
   * - flat hold, slow / typical / fast
     - +0.395 / +0.222 / +0.113 ns
     - +0.407 / +0.231 / +0.107 ns
   * - flat at 8.695 ns, setup slow / fast, hold slow / fast
     - +1.321 / +3.326, +0.395 / +0.113 ns
     - +1.135 / +3.287, +0.407 / +0.107 ns
   * - lanes' register means apart, slow / fast
     - 0.033 / 0.043 ns
     - 0.032 / 0.046 ns
   * - sample bus at ``u_lane3``, slow
     - 4.761 ns of 5.000
     - 4.760 ns of 5.000
   * - least budget margins
     - 0.039 ns setup, 0.103 ns hold
     - 0.038 ns setup (``u_lane2``'s sample feedthrough), 0.080 ns hold (``u_lane2``'s registered inputs)
   * - flat power at the workload
     - 137.312 mW
     - 137.206 mW (bar 159.2)
   * - top flops / hold cells / placed cells
     - 5,461 / 482 / 43,827
     - 5,525 / 427 / 44,012
   * - top cell area
     - 725,502 um2
     - 730,612 um2

The worst path at slow, in sign-off and flat, runs from the canceller's
step decode (``u_decide_port.difference``) to a residual register
(``g_residual[k].stored[15]``). Two small cells on it (``a21oi_1`` and
``a22oi_1``) drive 91 and 115 fF at 1.17 and 1.49 ns of slew. The router's
own estimate put the top at +0.475 ns. The clock tree has 167 balancing pads
against 135 in run 73, and its mean arrival at the top's registers at slow
is 3.437 ns against 3.188 ns in run 73 (the flow's final reports); the
lanes' feeds are padded to the same arrival. Timed flat, the registers of
both levels lie within 3.390 to 3.646 ns at slow and 1.430 to 1.548 ns at
fast.

Every own check passed in run 74 except the comparison with release 2.1,
which failed in every top run: ``ring_out_data`` held its last byte
between frames where release 2.1 cleared it on ``rst_n`` (and started at
0 where release 2.1 started unknown), 2 to 6,448 mismatches a run, none
with either valid high. The comparison now compares that data only while
either copy's byte is valid. In run 75 ``compare-2.1`` passed its 24 runs
with no mismatch, and every fault target was caught as before. A copy that
flips bit 0 of byte 3 of every frame failed the workload with 4,082
mismatches (run by hand, not kept).

Release run
-----------

Runs 76 to 78 made ``make signoff SIGNOFF_FLAGS=--release`` and ``make
handoff`` from a clean clone of ``e310494`` in 33 minutes. Both levels
rebuilt to run 74's GDS bytes (the top's SHA-256 ``8b77ad4e...``), both
record checks passed, the lane ended SIGNOFF PASS and the top SIGNOFF FAIL
on its seven pending items alone, and every own check passed. Beside it,
CI on another clean clone passed in 5 minutes 3 seconds (run 79).

Not done
--------

- The top's seven pending items stay open for the bench simulator (the
  four-line test still runs ``x <= #d v`` as a blocking delay in Verilator
  5.046).
- The slow path above was not repaired; the drop from +0.347 to +0.259 ns
  was read but not traced to the stage that chose the two cells.
- No case of the comparison asserts ``rst_n`` while a reply leaves, so the
  comparison shows no run where release 2.1 cuts a reply.
- The later clock arrival was not traced to the subtree that set it.
