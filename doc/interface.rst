Aphid-SSP interface
===================

This document gives every port and register of ``aphid_ssp`` and
``aphid_lane``, and the outcome wherever two requests can meet on one
address or resource. The function behind them is in the specification
(``doc/spec.rst``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - clock, 130 MHz (7.692 ns), or 115 MHz (8.695 ns) with the rates of
       release 2.1
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``ain_port_p``, ``ain_port_n``, ``ain_stbd_p``, ``ain_stbd_n``
     - in
     - 1 each
     - analog
     - west
     - converter inputs, wired straight to the macro
   * - ``ping_data``
     - in
     - 32
     - clk
     - north
     - ping event: bits 1:0 lane, bits 12:2 motion offset in bins (signed),
       bits 31:13 ignored
   * - ``ping_valid``
     - in
     - 1
     - clk
     - north
     - event offered
   * - ``ping_ready``
     - out
     - 1
     - clk
     - north
     - event taken when valid and ready are high at a rising edge
   * - ``range_data``
     - out
     - 64
     - clk
     - south
     - range-line word: byte ``2l`` lane ``l`` port, byte ``2l+1`` lane ``l``
       starboard
   * - ``range_valid``
     - out
     - 1
     - clk
     - south
     - word offered; holds with the data until taken
   * - ``range_ready``
     - in
     - 1
     - clk
     - south
     - the link takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - 25 MHz ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - reset of the ``ring_clk`` domain, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - east
     - ring frames in
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - east
     - ring frames out
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift
     - west
     - scan shift enable and scan mode
   * - ``scan_in``
     - in
     - 4
     - shift
     - west
     - ``clk`` chain inputs
   * - ``scan_out``
     - out
     - 4
     - shift
     - east
     - ``clk`` chain outputs
   * - ``scan_in_ring``, ``scan_out_ring``
     - in, out
     - 1 each
     - shift
     - east
     - ``ring_clk`` chain

Budgets at the top ports, from the outside clock edge, in ``func``:
``ping_data`` and ``ping_valid`` arrive 3.9 ns after it, ``range_data`` and
``range_valid`` must leave 4.35 ns before the next, and the ring ports have
16 ns each way. The requirements give no budget for ``ping_ready`` and
``range_ready``. The assumed budgets are 4.35 ns of output delay for
``ping_ready`` and 3.9 ns of input delay for ``range_ready``, the same as the
other ports of the same link partner, and the block's own constraints hold
them. Scan ports have 10 ns each way in ``shift``, and so does ``scan_en``,
which release 3.0 times there as data. The budgets are the same
at 130 MHz and at 115 MHz.

The ``ping`` and ``range`` handshakes are registered at the pins: a transfer
happens at a rising edge with valid and ready both high, and ``ping_ready``
and ``range_valid`` come straight from registers. A ping takes the
canceller frame of the cycle in which it is transferred as its launch time
(specification, section Motion stage).

Lane ports
----------

All four instances are identical and placed R0. West-edge ports face the
converter, east-edge ports face ``ring_node``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Path
   * - ``clk``
     - in
     - 1
     - west
     - root of the lane's clock tree
   * - ``clk_thru_in``, ``clk_thru_out``
     - in, out
     - 1 each
     - west, east
     - clock spine, buffered feedthrough
   * - ``rst_in_n``, ``rst_out_n``
     - in, out
     - 1 each
     - west, east
     - synchronous reset relay, one register
   * - ``lane_id``
     - in
     - 2
     - west
     - strap, tied at the top
   * - ``smp_in_data``, ``smp_in_valid``, ``smp_in_frame``
     - in
     - 32, 1, 1
     - west
     - sample bus: bits 15:0 port, 31:16 starboard; captured, and passed on
   * - ``smp_out_data``, ``smp_out_valid``, ``smp_out_frame``
     - out
     - 32, 1, 1
     - east
     - sample bus, unregistered feedthrough
   * - ``cfgw_in_data``, ``cfgw_in_valid``, ``cfgw_in_sof``
     - in
     - 8, 1, 1
     - east
     - configuration ring, west leg in
   * - ``cfgw_out_data``, ``cfgw_out_valid``, ``cfgw_out_sof``
     - out
     - 8, 1, 1
     - west
     - configuration ring, west leg out, after the lane's node
   * - ``cfge_in_data``, ``cfge_in_valid``, ``cfge_in_sof``
     - in
     - 8, 1, 1
     - west
     - configuration ring, east leg in
   * - ``cfge_out_data``, ``cfge_out_valid``, ``cfge_out_sof``
     - out
     - 8, 1, 1
     - east
     - configuration ring, east leg out, registered
   * - ``rese_in_data``, ``rese_in_valid``
     - in
     - 80, 1
     - west
     - east result chain in
   * - ``rese_out_data``, ``rese_out_valid``
     - out
     - 80, 1
     - east
     - east result chain out; lanes 0 and 1 add their own
   * - ``resw_in_data``, ``resw_in_valid``
     - in
     - 80, 1
     - east
     - west result chain in
   * - ``resw_out_data``, ``resw_out_valid``
     - out
     - 80, 1
     - west
     - west result chain out; lanes 2 and 3 add their own
   * - ``scan_in``, ``scan_en_in``, ``scan_mode_in``
     - in
     - 4, 1, 1
     - west
     - scan
   * - ``scan_out``, ``scan_en_out``, ``scan_mode_out``
     - out
     - 4, 1, 1
     - east
     - scan; enable and mode are buffered feedthroughs

Every lane port is registered next to its pin except the feedthroughs
(sample bus, clock spine, scan enable and mode), whose budget is 0.8 ns from
pin to pin at the slow corner.

Registers
---------

Registers are 32 bits wide on the ring; unused bits read zero and are
ignored on write. A write to ``COUNTS``, ``INFO`` or ``FRAME`` changes
nothing. The centre node sets status bit 0 for it, and a lane node sets
neither bit. "Next frame" means that the value written is loaded into
the working copy at the start of the unit's next frame. The integration
notes list the registers whose values follow the sample rate, with their
rules (section Software values that follow the sample rate).

Lane node (node 4 + ``lane_id``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x0000
     - ``CTRL``
     - 0
     - 0
     - rw, next frame
     - run
   * - 0x0001
     - ``TAPS``
     - 10:0
     - 0
     - rw, next frame
     - tap count ``T``; clamps at ``500 x MACS_PER_SIDE``
   * - 0x0002
     - ``NCO_FREQ``
     - 31:0
     - 0
     - rw, next frame mark
     - NCO frequency word ``F``
   * - 0x0003
     - ``SHIFT``
     - 4:0, 12:8
     - 0
     - rw, next frame
     - ``S_ddc`` (0 to 19, larger values read back as written and act as
       19) and ``S_corr`` (0 to 15); bit 12 is stored and read back but not
       used
   * - 0x0004
     - ``COUNTS``
     - 15:0, 31:16
     - 0
     - ro
     - refused replica accesses; clamped tap-count writes (both saturate)
   * - 0x0005
     - ``INFO``
     - 1:0, 5:4
     - strap
     - ro
     - ``lane_id``; ``MACS_PER_SIDE``
   * - 0x1000 to 0x11FF
     - ``REPLICA``
     - 31:0
     - 0
     - rw while stopped
     - replica word ``address - 0x1000``

Centre node (node 0)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x0000
     - ``CTRL``
     - 0
     - 0
     - rw, next frame
     - canceller run
   * - 0x0001
     - ``ENV_SHIFT``
     - 3:0
     - 0
     - rw, next frame
     - ``S_env``
   * - 0x0002
     - ``LINE_LEN``
     - 9:0
     - 512 (written as 0)
     - rw
     - ``LEN``; 0 stands for 512, and 513 to 1023 read back as written
       and act as 512; takes effect when a line opens
   * - 0x0004
     - ``COUNTS``
     - 15:0, 31:16
     - 0
     - ro
     - dropped lines; refused kernel accesses (both saturate)
   * - 0x0005
     - ``FRAME``
     - 15:0
     - 0
     - ro
     - frame index ``f``
   * - 0x0010 + l
     - ``TH``
     - 20:0
     - 0
     - rw, next frame
     - threshold ``TH_l`` of lane ``l``
   * - 0x0014 + l
     - ``DELAY``
     - 10:0
     - 0
     - rw
     - ``D_l`` of lane ``l``
   * - 0x0020 + 4a + b
     - ``LEAK``
     - 15:0
     - 0
     - rw, next frame
     - ``S(a -> b)``; the diagonal (``a = b``) reads zero and ignores
       writes, and frames to it set status bit 0 as for the others
   * - 0x1000 to 0x118B
     - ``KERNEL``
     - 31:0
     - 0
     - rw while stopped
     - kernel word ``address - 0x1000``

Converter node (node 1)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x0000
     - ``CONV_CTRL``
     - 0, 2:1
     - 0, 0
     - rw
     - converter ``en`` pin, held low while ``scan_mode`` is high; converter
       ``gain`` pins. From release 2.1 the first pair after each rise of
       ``en`` is discarded

A frame addressed to a node that has no register at that address acts as a
read of zero, sets neither status bit on a read, and is ignored on a write.
A frame to node numbers 2, 3 is answered by nobody and returns as it went.

Converter macro pins
--------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Function
   * - ``ain_port_p``, ``ain_port_n``, ``ain_stbd_p``, ``ain_stbd_n``
     - in
     - west
     - analog inputs
   * - ``AVDD``, ``AVSS``
     - supply
     - west
     - analog supply
   * - ``VDD``, ``VSS``
     - supply
     - east
     - digital supply
   * - ``clk``
     - in
     - east
     - converter clock, ``conv_clk``: ``clk`` divided by 2, 65 MHz
       (15.384 ns) at 130 MHz
   * - ``en``, ``gain[1:0]``
     - in
     - east
     - controls: 2.0 ns setup, 0.5 ns hold to ``clk``
   * - ``dout_port[15:0]``, ``dout_stbd[15:0]``, ``dvalid``
     - out
     - east
     - data and valid, 0.8 to 3.0 ns after ``clk`` rises

The first pair that the converter presents after each rise of ``en``
comes from a settling sample-and-hold. From release 2.1 the block discards
it, after a reset, after a disable by ``CONV_CTRL.en`` and after
``scan_mode`` has held ``en`` low alike, and takes pairs from the second on
(specification, section Converter interface). Software writes
``CONV_CTRL`` as before. A pulse of ``scan_mode`` must last at least four
``clk`` cycles, and neither of its edges may fall within 2.0 ns before or
0.5 ns after a rising ``clk`` edge of the converter (specification, section
Converter enable).

The block is timed with these pin figures at 65 MHz, as it was at
57.5 MHz, and its views of the converter claim no rating of the macro. The
macro's rating at a 65 MHz ``conv_clk`` and its ``AVDD`` current at
8.125 MS/s are conditions of the 130 MHz grade (integration notes, section
Conditions of the 130 MHz grade).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - replica write or read to a running lane
     - refused: write dropped, read returns zero, status bit 1, counter plus
       one
   * - kernel write or read while the canceller runs
     - refused in the same way, counted in the centre's counter
   * - run bit set or cleared mid-frame
     - takes effect at the next lane frame; the current frame completes as
       it started
   * - tap count, shifts, thresholds or leakage sums changed mid-frame
     - take effect at the next frame; the current frame uses the old values
   * - NCO frequency changed mid-frame
     - takes effect at the next frame-marked pair
   * - write to a lane's ``CTRL``, ``TAPS``, ``S_corr``, ``NCO_FREQ`` or
       ``S_ddc`` just before a lane frame
     - the frame uses a write to ``CTRL``, ``TAPS`` or ``S_corr`` whose byte
       7 is on the lane's ``cfgw_in`` at least three cycles before lane
       cycle 0, and a write to ``NCO_FREQ`` or ``S_ddc`` whose byte 7 is on
       ``cfgw_in`` at least one cycle before the frame-marked pair is on
       ``smp_in``
   * - tap-count write above the maximum
     - stores the maximum; clamp counter plus one
   * - ping event while a lane's queue is full
     - cannot happen: ``ping_ready`` is low unless every queue has room
   * - ping event in the last cycle of a canceller frame
     - stamped with that frame, not the next

   * - ping event during readout of a line
     - independent: it enters its lane's queue
   * - ping event during reset or memory clearing
     - refused: ``ping_ready`` is low
   * - south stall past the next line completion
     - the completed line waits in its buffer and in the output stage,
       which holds up to three words ahead of the port; a line that would
       open in a buffer whose last word has not yet been read and cleared
       is dropped for all lanes and counted, and one that opens after that
       is kept and sent
   * - ring frame during either reset
     - not executed; after the release the ring side discards bytes until
       the next start of frame, and a frame cut by the reset never commits
   * - ring frame longer than eight bytes
     - the first eight bytes are the frame; the rest are dropped
   * - ring frame shorter than eight bytes
     - abandoned by every node at the next start of frame; nothing commits
   * - refused access in a frame that a new start of frame cuts before byte
       7
     - may or may not be counted
   * - read and write of one register in one frame
     - cannot happen: a frame is either; a read frame after a write frame to
       the same register returns the new value
   * - write to a register that the unit reads in the same cycle
     - the unit uses the working copy loaded at its frame start
