Aphid-SSP specification
=======================

Aphid-SSP is the receive processor of the towfish side-scan sonar. It takes
the port and starboard samples of the receive converter, separates four
overlapping sub-band pings in four lane partitions, cancels the cross-talk
between the lanes and writes range lines for the telemetry link. It is built
in IHP SG13G2 at 130 MHz (``clk``, 7.692 ns) in two levels: the hardened lane
partition ``aphid_lane``, placed four times as ``u_lane0`` to ``u_lane3`` from
west to east, and the top ``aphid_ssp``. The design holds 17 SRAMs and the
receive-converter macro ``rx_converter``.

Release 3.0 is the 130 MHz speed grade of release 2.1, with the same
function, outline and pins. The block also runs at 115 MHz (8.695 ns), the
clock of releases 1.0 to 2.1, with the rates of those releases. Figures
given in ``clk`` cycles hold at both clocks, and so do the port budgets and
the converter's figures, which are given in ns.

Ports and registers are in the interface specification
(``doc/interface.rst``). This document gives the function bit-exactly, the
schedules, the resets and modes, and the floorplan and clocking. Where it
gives an arithmetic rule, the reference model in ``model/`` follows it to the
bit, and the testbenches compare against the model.

Notation
--------

``sat(x, w)`` clamps a signed value to ``w`` bits, that is to
``[-2^(w-1), 2^(w-1)-1]``. ``x >>> s`` is an arithmetic right shift (floor
division by ``2^s``). ``rnd(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s > 0``
and ``x`` for ``s = 0``. ``|x|`` of a signed value is its magnitude, so
``|-2^19| = 2^19``. The envelope of a complex value is ``env(z) = |z.I| +
|z.Q|``.

Rates
-----

Every rate follows from ``clk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Period in clk cycles
     - Rate at 130 MHz
     - Rate at 115 MHz
   * - converter sample pair, 16-bit real per side
     - 16
     - 8.125 MS/s per side
     - 7.19 MS/s per side
   * - decimated sample per lane and side, 12-bit complex
     - 512
     - 253.9 kS/s
     - 224.6 kS/s
   * - frame: one 20-bit complex correlation per lane and side
     - 512
     - 253.9 kS/s
     - 224.6 kS/s
   * - correlator work per frame, ``MACS_PER_SIDE`` = 2
     - 500 read cycles, 2 complex MACs per side
     - 507.8 M complex MAC/s per lane, 2,031.3 M for the block
     - 449.2 M complex MAC/s per lane, 1,797.0 M for the block

The throughput figure counts taps times sides times lanes per frame: 1,000 x
2 x 4 / (512 x 7.692 ns) = 2,031.3 M complex MAC/s, and 1,797.0 M at
8.695 ns.

Software values that are counted in pairs, decimated samples or frames
(NCO frequency, replica, kernels, tap count, delays, line length and motion
offset) follow the rate. The integration notes list them with their rules.

Sample path
-----------

Converter interface
~~~~~~~~~~~~~~~~~~~

``conv_if`` divides ``clk`` by two into ``conv_clk`` (65 MHz, 15.384 ns, at
130 MHz) and drives the converter's ``clk`` pin with it. The divider is held
low in reset, so
``conv_clk`` stops low and rises on the first ``clk`` edge after the
release. ``en`` follows ``CONV_CTRL.en``, which resets to 0, and is held
low while ``scan_mode`` is high (see Converter enable). While its ``en`` pin
is high the converter presents one sample pair every eight ``conv_clk``
periods, with ``dvalid``
high for one ``conv_clk`` period. Data and valid change 0.8 to 3.0 ns after
the rising ``conv_clk`` edge that launches them. ``conv_if`` samples
``dout_port``, ``dout_stbd`` and ``dvalid`` with ``clk`` one ``clk`` period
after that edge, in the capture register (cycle 1), and takes a pair only in
the ``clk`` cycle that follows a rising ``conv_clk`` edge, so each pair is
taken exactly once. Its control outputs ``en`` and ``gain`` come from ``clk``
registers that change only on the ``clk`` edge that lowers ``conv_clk``, half
a converter period away from the rising edges that sample them, so the
macro's 2.0 ns setup and 0.5 ns hold hold with the default relationship of
the divided clock.

The first pair that the converter delivers after each rise of its ``en``
pin comes from a sample-and-hold that is still settling, and is not a
conversion. From release 2.1 ``conv_if`` discards it: the pair is not taken,
not numbered, carries no frame mark, is never sent on the sample bus and
starts no lane frame, whether it arrives inside the start delay or after
it. Every rise counts, after a reset, after a disable by ``CONV_CTRL.en``
and after ``scan_mode`` has held ``en`` low. The register ``settling`` marks
the pair. It is set in every ``clk`` cycle in which ``en`` is low, and
cleared by the first cycle with ``dvalid`` high after ``en`` has risen, so
the pair that it marks is the first that arrives. ``settling`` has no
reset: ``en`` is low from the second ``clk`` edge of a reset, and ``clk``
runs through reset, so it is set before the release. From the second pair
on, pairs are taken as in release 2.0.

Pairs are numbered from the first pair taken after the start delay
(see Resets). Pair ``p`` carries the frame mark when ``p mod 32 = 0``.
``conv_if`` sends each pair on the sample bus (``smp_*``) for one ``clk``
cycle with ``smp_valid`` high. Every lane captures the bus into its
down-converter input register in the next cycle (cycle 2), so a pair reaches
all four down-converters two cycles after it reaches the macro pins, in the
same cycle.

Down-converter
~~~~~~~~~~~~~~

``lane_ddc`` serves both sides with one time-shared multiplier. For pair
``p`` with real samples ``x_port`` and ``x_stbd`` (16-bit signed):

NCO
  A 32-bit phase ``phi``. ``phi_0 = 0`` at reset. After pair ``p`` is mixed,
  ``phi_(p+1) = (phi_p + F) mod 2^32``, where ``F`` is the frequency register
  as loaded at the last frame mark at or before pair ``p``. The register
  loads at the frame-marked pair itself, so a frame mark's pair already
  advances by the new value.

Sine and cosine
  ``a = phi[31:22]``, quadrant ``q = a[9:8]``, index ``i = a[7:0]``. The
  quarter-wave table is ``T[i] = round(2047 * sin(pi/2 * (i + 0.5) / 256))``
  for ``i = 0..255``, rounded half away from zero. Then

  ==== =============== ===============
  q    sin             cos
  ==== =============== ===============
  0    ``T[i]``        ``T[255-i]``
  1    ``T[255-i]``    ``-T[i]``
  2    ``-T[i]``       ``-T[255-i]``
  3    ``-T[255-i]``   ``T[i]``
  ==== =============== ===============

Mixer
  ``mI = (x * cos) >>> 11`` and ``mQ = (x * (-sin)) >>> 11`` for each side.
  Both fit 16 bits signed.

Decimation
  A third-order CIC filter per component (port I, port Q, starboard I,
  starboard Q), decimating by 32 with a differential delay of one, in 31-bit
  two's-complement arithmetic that wraps. For each pair the integrators
  update in order: ``i1 = i1 + m``, ``i2 = i2 + i1``, ``i3 = i3 + i2`` (each
  with the value just updated). After the pair with ``p mod 32 = 31`` is
  integrated, ``v = i3`` and the combs update: ``c1 = v - v_prev``,
  ``c2 = c1 - c1_prev``, ``c3 = c2 - c2_prev``, where the ``_prev`` values are
  those of the previous output and start at zero. All registers start at
  zero.

Output
  Each component is ``sat(rnd(c3, S_ddc), 12)``, where ``S_ddc`` is the
  down-converter shift (0 to 19) loaded at the frame mark. The four
  components of one output are decimated sample ``n`` of that lane, and
  ``n`` counts outputs from 0 after reset, modulo 1,024.

The filter's gain is ``32^3 = 2^15``, so a full-scale input is 31 bits wide
at the comb. ``S_ddc = 19`` keeps full scale; a narrow-band echo needs a
smaller shift.

Correlator
~~~~~~~~~~

The delay line holds the last 1,024 decimated samples in two
``RM_IHPSG13_1P_512x64_c2_bm_bist``, the even bank for even ``n`` and the
odd bank for odd ``n``. Sample ``n`` goes to address ``(n >> 1) mod 512`` of
bank ``n mod 2``, as the word ``{16'b0, sQ, sI, pQ, pI}`` (``pI`` in bits
11:0, ``pQ`` in 23:12, ``sI`` in 35:24, ``sQ`` in 47:36).

The replica is ``T`` complex taps ``c[k]`` of 6 bits each way, stored two to a
word in one ``RM_IHPSG13_1P_512x32_c2_bm_bist``: word ``j`` holds tap ``2j``
in bits 11:0 (I in 5:0, Q in 11:6) and tap ``2j+1`` in bits 23:12 (I in
17:12, Q in 23:18). Bits 31:24 are written as given and never used.

For each side and each new sample ``n`` the lane computes

``y[n] = sum over k = 0 .. T-1 of c[k] * x[n-k]``

as a complex product, ``(cI*xI - cQ*xQ) + j(cI*xQ + cQ*xI)``, in 30-bit
accumulators. Samples before the first one after reset read as zero, because
the delay line is cleared. The replica is the matched filter's taps as
software wants them applied (conjugated and reversed as needed). The result
is ``sat(rnd(acc, S_corr), 20)`` for each component, with the correlator
shift ``S_corr`` (0 to 15) loaded at the start of the frame.

``T`` is the tap-count register, at most ``500 x MACS_PER_SIDE``. A write of
a larger value stores the maximum and adds one to the clamp counter. ``T =
0`` gives a result of zero.

Frame schedule of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane frame starts in the cycle after the down-converter delivers sample
``n`` (cycle ``L = 0``). With ``MACS_PER_SIDE = 2``:

.. list-table::
   :header-rows: 1

   * - Lane cycle
     - Action
   * - 0
     - write sample ``n`` into its bank; load ``T``, ``S_corr`` and the run
       bit for this frame
   * - 1 to 500
     - read cycle ``j = L - 1`` for ``j < ceil(T/2)``: replica word ``j``, and
       in each bank the sample that pairs with tap ``2j`` or ``2j+1``
   * - 2 to 506
     - read data registered, operands registered, multiply with the two
       terms of each component registered, accumulate (the MAC clock gate
       opens for the read window delayed by the pipeline depth)
   * - 508
     - the rounded result for sample ``n`` is ready in the result register
   * - 509
     - the result enters the lane's result chain

In read cycle ``j`` the bank of parity ``n mod 2`` is read at
``((n >> 1) - j) mod 512`` and gives ``x[n - 2j]`` for tap ``2j``; the other
bank is read at ``(((n - 1) mod 1024) >> 1 - j) mod 512`` and gives
``x[n - 2j - 1]`` for tap ``2j + 1``. A tap index ``k >= T`` is taken as zero.
With ``MACS_PER_SIDE = 1`` the lane makes one read a cycle, tap ``j`` with
``x[n - j]`` from bank ``(n - j) mod 2``, and ``T`` is at most 500.

Release 3.0 added the operand register and the registered product terms
for its clock. The last accumulate moved one cycle later inside the frame,
and the result is ready at lane cycle 508 as before, so no port of the lane
sees a change.

The down-converter delivers sample ``n`` 14 cycles after the pair with ``p
mod 32 = 31`` enters its input register, so a lane's own result is on its
chain output pins exactly 526 cycles after that pair is on ``smp_in``.

Every lane sends exactly one result per frame at lane cycle 509, whatever
its tap count and whether it runs. A stopped lane (run bit clear) reads
neither memory for the correlation and sends zeros. The down-converter and
the delay-line writes go on while the lane is stopped, so the delay line
holds the recent samples when the lane is started.

Result chains
~~~~~~~~~~~~~

Results travel toward the centre on two registered chains of 80 data bits
and a valid. The data word is ``{sQ, sI, pQ, pI}`` with ``pI`` in bits 19:0.
Lanes 0 and 1 (``lane_id`` 0 and 1) put their own results on the east chain
(``rese_*``), lanes 2 and 3 on the west chain (``resw_*``); the other chain
passes through registered. Each lane registers its chain input at the pin
and its chain output at the pin. The output register takes the lane's own
result when it is ready and the registered input otherwise, so a lane's own
result leaves at lane cycle 509 and its outer neighbour's two cycles later.
Both data registers load only with a valid word (the input register when
the input's valid is high, the output register with the lane's own result
or a registered valid input) and hold the last word otherwise. The data of
a chain is defined only in a cycle in which its valid is high.
The centre therefore receives the inner lane's result first (lane 1 on the
east chain, lane 2 on the west chain) and the outer lane's two cycles later,
and tells them apart by that order.

Canceller
---------

The canceller holds the residuals of eight streams (lane ``l`` = 0..3, side
``d`` = port, starboard), 32 slots each, in two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (one for I, one for Q). Stream ``s =
2l + d`` and slot ``i mod 32`` of sample ``i`` give the address ``32s + (i
mod 32)``; each word holds a 20-bit signed value in bits 19:0.

The cross-kernels ``K(a -> b, L)`` model the leakage of lane ``a`` into lane
``b`` at lag ``L`` = -16 .. +16: a return of complex amplitude ``z`` in lane
``a`` at index ``i`` appears in lane ``b`` at index ``i + L`` as ``K * z``.
Each tap is a complex value of 16-bit signed I and Q with 15 fraction bits.
The 12 ordered pairs are numbered ``p(a, b) = 3a + (b < a ? b : b - 1)`` and
stored in one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` at word ``33 p + L + 16``
(I in bits 15:0, Q in 31:16). The same kernel applies to both sides.

A kernel product is ``kp(K, z) = (rnd(K.I*z.I - K.Q*z.Q, 15), rnd(K.I*z.Q +
K.Q*z.I, 15))``.

Frame of the canceller
~~~~~~~~~~~~~~~~~~~~~~

A canceller frame starts once the four results of sample ``n`` have arrived.
It takes the new values into the input register, which stands for slot ``n``
until the end of the frame, and decides index ``m = n - 16`` of every stream.

1. **Window maxima.** For each stream, ``W`` is the largest envelope among
   indices ``m+1`` to ``m+16`` as they stand at the start of the frame (slots
   ``m+1`` to ``m+15`` in memory, ``m+16`` in the input register), and ``V``
   is the larger of ``W`` and the envelope of index ``m`` as read at the start
   of the frame.
2. **Thresholds.** For lane ``l`` on side ``d``, ``thr = TH_l + sum over
   lanes k != l of ((U_k * S(k -> l)) >> 12)``, with ``U_k = V_k`` if ``k > l``
   (not yet decided at index ``m``) and ``U_k = W_k`` if ``k < l``.
   ``S(k -> l)`` is the leakage-sum register of the pair, which software sets
   to ``sum over L = -16..0 of (|K.I| + |K.Q|) >> 3`` (16-bit unsigned, 12
   fraction bits), and ``TH_l`` the lane's threshold register. The sum is
   saturated to 22 bits unsigned. Because ``|Re(K z)| + |Im(K z)| <= (|K.I| +
   |K.Q|) env(z)``, this bounds what the undecided samples of the other lanes
   can still add to ``m`` through lags -16 to 0.
3. **Decisions.** For each side, lanes in order 0 to 3. With ``r_l`` the
   residual of lane ``l`` at ``m`` as read at the start of the frame:
   ``rho_l = sat(r_l - sum over k < l with det_k of C(k -> l), 20)`` per
   component, where ``C(k -> l) = kp(K(k -> l, 0), rho_k)``. ``det_l`` is
   ``env(rho_l) > thr_l`` and the amplitude ``a_l`` is ``rho_l`` if ``det_l``,
   otherwise zero. While the canceller is stopped every ``det_l`` is false.
4. **Cancellation pass.** For target lane ``t`` from 0 to 3 and, within it,
   lag ``L`` from -16 to +16, for both sides: ``r_t[m+L] = sat(r_t[m+L] -
   sum over s != t of kp(K(s -> t, L), a_s), 20)``, where ``r_t[m+16]`` is the
   input register and the others are memory words. Each product is rounded
   on its own and the sum is exact. The pass reads the kernel word of a source lane
   only when that lane has a nonzero amplitude on either side (at most 396
   reads), since the product of a zero amplitude is zero whatever the
   kernel, and makes 264 read-modify-writes, whatever the number of
   detections. While the canceller is stopped the pass reads no
   kernel and writes every word back unchanged.
5. **Output.** Index ``n - 32`` (slot ``n mod 32``) is now final. Its envelope
   ``e`` gives the byte ``min(255, e >> S_env)`` of each stream for the
   motion stage, with the envelope shift ``S_env`` (0 to 15).
6. **Store.** The input register is written into slot ``n mod 32``.

At the start of the frame the lag-0 corrections of the decision are computed
ahead of the decision loop for both outcomes of every earlier decision
(``C(0 -> l)`` from ``r_0``, then ``C(1 -> l)`` for both values of ``rho_1``,
then ``C(2 -> 3)`` for the four values of ``rho_2``), so the loop itself holds
only the select of the correction, the 20-bit subtract, the envelope and the
compare, and takes exactly two cycles a lane. The window maxima for the next
frame are collected as the pass writes indices ``m+2`` to ``m+16``.

Frame budget of the canceller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - read ``r[m]`` of eight streams, six lag-0 kernels
     - 8
   * - lag-0 corrections, three dependent rounds on the complex multipliers
     - about 30
   * - margins and thresholds (24 products on one multiplier)
     - overlapped with the corrections
   * - decision loop, 2 cycles a lane, both sides side by side
     - 8
   * - cancellation pass, 3 kernel reads per target word
     - 396 plus a pipeline of about 6
   * - output read and store of the new sample
     - about 10
   * - total
     - about 460 of 512

Motion stage
------------

The motion stage counts canceller frames in the frame index ``f`` (16 bits,
wrapping), which starts at zero at the first canceller frame after reset.
A ping event accepted on the north port in canceller frame ``f`` has launch
time ``f``, its lane and its motion offset ``o`` (signed, in bins). Each lane
keeps its events in a queue of four entries; ``ping_ready`` is high only
while every queue has a free entry and the stage is neither in reset nor
clearing.

The ping handshake takes effect in the cycle of the transfer. A ping is
accepted at the edge at which ``ping_valid`` and ``ping_ready`` are both
high, and it is stamped with the canceller frame of that cycle, as in
release 2.1, also when that cycle is the last of a frame. No register between the pins and the
queues may move a ping into the next frame, because every bin of its line
would then land one bin off. An accepted ping always finds room, since
``ping_ready`` already counts the ping of the current cycle.

The stage writes at the end of each frame, so an event accepted in frame
``f``, up to its last cycle, writes its bin of frame ``f``. The head event of
lane ``l`` writes, in each frame ``f``, the two bytes of
that lane (port in byte ``2l``, starboard in byte ``2l + 1``) into word
``bin = f - t0 - D_l + o`` of its line's buffer, if ``0 <= bin < LEN``, with
the SRAM's bit mask, where ``D_l`` is the lane's delay register and ``LEN``
the line-length register (1 to 512). Software sets ``D_l = T_l - 1 + 32 + 2``:
the correlation peak of an echo that starts at decimated sample ``i`` lies at
``i + T - 1``, the canceller finalises an index 32 frames later, and the
sample path adds two more frames. When ``bin >= LEN - 1`` after the frame's
write, the lane has passed its last bin: the event leaves the queue and the
lane's next event belongs to the next line. The next event acts from the
next frame.

Lines are numbered per lane: the ``k``-th event of each lane belongs to line
``k``, held in buffer ``k mod 2`` (two ``RM_IHPSG13_1P_512x64_c2_bm_bist``).
A buffer is idle, filling (with the number of its line) or sending. Line
``k`` opens when a lane first reaches ``bin >= 0`` on it. If its buffer is
idle, the buffer starts filling line ``k``; if the buffer is already filling
line ``k``, the lane joins it; otherwise the buffer still holds an unsent
line, and line ``k`` is dropped for all lanes: no lane writes it, and the
dropped-line counter counts it once every lane has passed its last bin.
A line is complete when every lane has passed its last bin, and its buffer
then sends words 0 to ``LEN - 1`` south in order, one word per accepted
transfer. Each word is read into an output stage ahead of the port and
cleared in the buffer with a full mask at once, and the buffer is idle again
once its last word has been read and cleared. The output stage holds up to
three words, so a line can open in a buffer while the last three words of
the line before it still wait at a stalled port. Bins that no lane wrote
read zero.

Register ring
-------------

Frames
~~~~~~

A ring frame is eight bytes on ``ring_in_*`` in consecutive ``ring_clk``
cycles with ``ring_in_valid`` high, and at least one cycle with
``ring_in_valid`` low between frames. There is no back-pressure.

====== ======================================================================
Byte   Content
====== ======================================================================
0      command: bit 7 write (1) or read (0), bits 2:0 node, bits 6:3 zero
1      register address, bits 15:8
2      register address, bits 7:0
3 to 6 data, bits 7:0 first; a read frame carries any value here
7      status: written as zero; bit 0 is set by the node that acted, bit 1
       by a node that refused the access
====== ======================================================================

Node numbers: 0 the centre (canceller and motion stage), 1 the converter
node in ``conv_if``, 4 + ``lane_id`` the lanes. The frame returns on
``ring_out_*`` with the read data in bytes 3 to 6 and the status byte
updated.

Crossing and configuration ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_node`` counts the bytes of each run on ``ring_in``. It forwards the
first eight bytes of a run, each with a start-of-frame bit on the first, into
an asynchronous FIFO toward ``clk`` (eight entries), and drops and counts any
further byte of the run. After either reset is released it discards bytes
until the next start of frame. In ``clk`` it puts each byte on the west leg
of the configuration ring (``cfgw``) as data, valid and the start-of-frame
bit, at most one byte in any four ``clk`` cycles, so that a node has time to
fetch read data between bytes. The ring runs west through ``u_lane3``, ``u_lane2``, the centre node,
``u_lane1``, ``u_lane0`` and the converter node, which turns it onto the east
leg (``cfge``) back through the lanes to ``ring_node``. Every hop is a
register.

``ring_clk`` is 25 MHz within 1%, so its period is 5.15 to 5.25 ``clk``
periods at 130 MHz and 4.55 to 4.65 at 115 MHz. The write pointer of each
byte therefore reaches the ``clk`` side 5 or 6 cycles after that of the
previous one at 130 MHz, and 4 or 5 cycles after it at 115 MHz. A
synchronizer that takes one cycle more for one update than for the next
only swaps these two, because an update resolves late only when it arrives
just before a ``clk`` edge, and the next one then arrives well clear of an
edge (0.15 to 0.25 of a period after one at 130 MHz, about half a period at
115 MHz). The pacing therefore never holds a byte back at either clock.
Each byte leaves on ``cfgw`` as soon as it has crossed, and the time that a
frame takes through the ring, unless a node holds one of its bytes, depends
only on the phase of ``ring_clk`` against ``clk``. The pacing delays bytes only when ``ring_clk`` is faster than a
quarter of ``clk`` (32.5 MHz at 130 MHz, 28.75 MHz at 115 MHz).

Every ring node must take bytes that arrive four ``clk`` cycles apart, the
closest spacing that the pacing lets through. At 115 MHz the crossing
delivers bytes at that spacing in normal operation, while at 130 MHz they
come at least five cycles apart.

Each node acts on the west leg. A byte with the start-of-frame bit begins a
new frame and abandons any frame that had not reached byte 7. A node
answers a read by replacing bytes 3 to 6 as they pass and setting status bit
0. It commits a write only when byte 7 of the frame passes, and sets status
bit 0 (or bit 1 if it refused the write). A frame cut by a reset therefore
never writes.

``ring_node`` takes the east leg back into ``ring_clk`` through a second
asynchronous FIFO of two entries, each a whole frame of eight bytes, which is
enough because frames leave ``ring_out`` at the rate at which they can enter
``ring_in``. It sends a frame on ``ring_out`` only once all eight of its
bytes are in the FIFO, in eight consecutive cycles, with at least one idle
cycle between frames.
An incomplete frame, which only a reset can cause, is discarded when the next
start of frame arrives.

Memory access over the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Replica words may be written and read only while their lane is stopped, and
kernel words only while the canceller is stopped. A unit counts as running
while its ``CTRL`` run register or the run bit of its current frame is set.
An access to a running unit is refused: a write is dropped and counted, a
read returns zero, and status bit 1 is set.

Resets
------

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-register synchronizer in the west column. The
synchronized reset is relayed as a registered synchronous reset, one
register a hop, through the west column, ``u_lane0``, ``u_lane1``, the
centre, ``u_lane2``, ``u_lane3`` and the east column. ``ring_rst_n`` resets
the ``ring_clk`` domain in the same way, through a synchronizer in
``ring_node``.

Each side of the two crossing FIFOs is held in reset while either domain is
in reset: each domain's synchronized reset is synchronized again into the
other domain and joins its local reset there. A reset of one domain alone
therefore empties both FIFOs, the ring side discards until the next frame
start, and no register behind the other domain changes. A frame that has
started on ``ring_out`` leaves whole, since it is taken from the FIFO whole
and only ``ring_rst_n`` resets the output stage. A FIFO's write side
leaves reset only after its read side has been seen in reset, so a reset of
one domain alone can never replay stale entries. The cost is that a frame
that starts within six ``ring_clk`` cycles after either reset ends is
discarded whole.

Minimum lengths
  ``rst_n`` low for at least 32 ``clk`` cycles (246 ns at 130 MHz, 278 ns
  at 115 MHz), which covers the

  synchronizer, the relay to the east column with two more cycles, and three
  ``ring_clk`` cycles for the FIFO's ring side. ``ring_rst_n`` low for at
  least four ``ring_clk`` cycles (160 ns), which also covers the ``clk``
  side's synchronizer.

Every clock gate is open while its local reset is active, so gated registers
take their reset values.

After the release of ``rst_n`` every memory is cleared, all at once: the
delay lines, replica and kernel memories, residual memories and range
buffers (512 cycles at most). ``conv_if`` starts the sample path 640 cycles
after its own reset release, when the clearing has ended everywhere, with
pair 0 and its frame mark. While a unit clears its memories, ring accesses
to them are refused, and ``ping_ready`` is low while the motion stage is in
reset or clearing. No memory is read before it is written.

Registers take their reset values as the interface specification gives them.
Lanes start stopped, with ``T = 0``, the canceller starts stopped, and the
converter starts disabled.

Converter enable
----------------

The converter draws its supply current from ``AVDD``, which the SoC brings
up after the digital supply, so the block keeps it off until software turns
it on. Release 1.0 enabled it from reset and let the scan chains drive
``en`` in test. From release 1.1:

* ``CONV_CTRL.en`` resets to 0, both in ``ctrl_en``, which the ring reads
  back, and in the pin register that drives the macro's ``en`` pin. The gain
  bits reset to 0 as before.
* ``rst_n`` clears the west column's synchronizer at once, the relayed reset
  ``rst_out_n`` is low from the first ``clk`` edge after ``rst_n`` falls, and
  the pin register takes its reset value at the second. With ``clk``
  running, as the minimum reset length requires, ``en`` is therefore low from
  the second ``clk`` edge after ``rst_n`` falls. While ``clk`` is stopped
  ``en`` keeps its value. At power-up with ``rst_n`` already low there is no
  falling edge, and ``en`` is low from the third ``clk`` edge at the latest.
* ``en`` stays low after the release until a ring write sets
  ``CONV_CTRL.en``. The pin register loads ``ctrl_en`` on the next ``clk``
  edge that lowers ``conv_clk``, so ``en`` rises one or two ``clk`` cycles
  after the write commits.
* ``en`` is the pin register ANDed with the inverse of ``scan_mode``. It is
  low for as long as ``scan_mode`` is high, in shift and capture, whatever
  the chains hold. ``scan_mode`` is constant in each mode and changes only
  on entry to and exit from test, so its path to ``en`` is not timed.
* From release 2.1 a pulse of ``scan_mode`` must last at least four ``clk``
  cycles (two ``conv_clk`` periods), so that the converter sees ``en`` low at
  a rising ``conv_clk`` edge whenever ``conv_if`` does. After a shorter pulse
  the converter may deliver no settling pair while ``conv_if`` still
  discards the next pair, which is then a good one. Neither edge of the
  pulse may fall within 2.0 ns before or 0.5 ns after a rising ``conv_clk``
  edge, the macro's control window. With these bounds the block needs no
  ``rst_n`` after test.
* ``ring_rst_n`` alone changes no ``clk``-domain register, so it leaves
  ``CONV_CTRL`` and ``en`` as they are, no pair is discarded, and pair
  numbering goes on without a gap.

The pin register still changes only on the ``clk`` edge that lowers
``conv_clk``, apart from its reset. That edge comes while ``conv_clk`` is
held low by the reset and at least one ``clk`` period before its next rising
edge, so ``en`` and ``gain`` keep the macro's 2.0 ns setup and 0.5 ns hold.

All else is as after an enable that follows a disable. The start delay runs
from the release of ``rst_out_n`` whatever ``en`` is, and ``conv_if`` takes
no pair before it ends. The first pair taken after reset is pair 0 with its
frame mark, whether the enable comes before the start delay ends or long
after it. A disable does not reset the pair count, so after a later enable
the numbering goes on from the last pair taken. In every case the pair
that the converter delivers first after ``en`` rises is the settling pair,
which is discarded (see Converter interface), so the first pair taken after
an enable is the converter's second. While no pair arrives, no
lane frame starts: the down-converters, delay lines and correlators hold,
no result enters the result chains, the canceller starts no frame, and the
motion stage's frame index stays where it is. The ring, the registers and
the memories answer as usual, and the motion stage accepts ping events
while its queues have room, but no line advances. A line that is already
complete is still sent.

Modes and test
--------------

``func`` is the normal mode. ``shift`` is scan shift at 25 MHz with
``scan_mode`` and ``scan_en`` high. Every register is scanned except the
synchronizers' first stages, which never end a chain, and the converter
interface's ``settling`` register. Four chains run on ``clk`` and one on
``ring_clk``, so no chain mixes clocks. Top chain ``k`` runs west to east
through the west column, chain ``k`` of each lane and the centre.
``scan_en`` and ``scan_mode`` pass through each lane as buffered
feedthroughs with no register.

``settling`` stays off the chains because shift would load it with chain
data. If ``scan_mode`` then fell with the ``en`` pin register at 1 and
``settling`` at 0, the next pair would be taken although it is the
converter's settling pair. Off the chains, ``settling`` is set in every
cycle of shift and capture, since ``scan_mode`` holds ``en`` low, and the
first pair after test is discarded. In release 2.1 this register was the
spare flop ``spare_g0_flop``, which the metal-only change took into use off
the chains. From release 3.0 it is part of the RTL, and the scan step leaves
it plain by name.

``scan_en`` is timed in ``shift`` as data on the 40 ns test clock, with no
case analysis on it, at the slow and fast corners and at both levels. That
covers its tree from the pad through the lanes to every scan enable of a
``clk`` flop and every test enable of a clock gate, with a 10 ns budget at
the pad. The ring chain's 185 flops on ``ring_clk`` take ``scan_en`` across
from the ``clk`` side through about 15 ns of tree, which no bound of the
crossing between the clocks fits, so their scan enables are held at 1 in
``shift`` and stay untimed. The top's ``func`` holds it at
0. The lane's ``func`` still times ``scan_en_in`` against the lane's port
budget, as in release 2.1, which keeps the lane's view of the pin the same
in both modes. No at-speed capture needs it, because the test is stuck-at only,
shift and capture both run on the 25 MHz test clock, and ``scan_en``
changes only between edges of the test clock.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with
``scan_en`` on the test enable. They gate the down-converter's sample
stages, the MAC units outside their read window, the register banks, and the
idle canceller and motion stage. A register that holds between loads is
gated by its load condition as well: the result chain's data registers, the
lane's ring decode, configuration registers and counters, the correlator's
per-frame working copies and delay-line write data, the centre node's
access registers and the canceller's kernel answer. Every SRAM's output
register loads only in the cycle after a read of its macro, whose output
changes only on a read, so the register holds the same word as before.

Floorplan and clocking
----------------------

The lane is sized from its first synthesis. Its cells take 263,248 um2,
swapping every flop for its scan twin adds 39,060 um2, and placement repair
added 5% on the first runs, so the placed cells need about 317,500 um2. With
the three SRAMs (379,925 um2) at 54% utilization the core is 1,291,500 um2.
The core is 380 rows of 3.78 um high (1,436.4 um), which makes it 899.5 um
wide, and the lane's die is 910.08 x 1,451.52 um.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - west column
     - 560
     - converter macro at mid-height on the west edge with its 30 um
       keep-out, ``conv_if``, clock entry north of the keep-out
   * - ``u_lane0``, channel, ``u_lane1``
     - 910.08, 39.84, 910.08
     -
   * - centre column
     - 1,435.68
     - canceller, motion stage, centre node and their five SRAMs; ping
       pins on the north edge, range pins on the south edge
   * - ``u_lane2``, channel, ``u_lane3``
     - 910.08, 39.84, 910.08
     -
   * - east column
     - 120.48
     - ``ring_node``, ring pins, scan outputs

The top is 384 rows high (1,459.08 um with its margins). For a 4:1 strip the
die is 5,836.32 um wide, and the centre column takes what the lanes and the
outer columns leave. It holds the top's own 33,860 cells (529,700 um2) and
five SRAMs (572,000 um2) in 2.09 mm2, which the first placement filled to 40%
beside the macros.

Every lane port is registered at its pin except the feedthroughs. A
registered port has 65% of the period outside the lane (5.000 ns at
7.692 ns), which leaves 2.432 ns inside after the uncertainty and 2.568 ns
from one lane's output pin to the next lane's input pin. The top's logic
behind a lane output is repaired against that budget, as if the lane
launched at the end of its 2.432 ns, and not against the lane's faster
launch. The top drives
each lane input from a cell at least as strong as a ``sg13g2_buf_4`` and
buffers every lane output beside its pin, since the budgets assume that
driver and a 20 fF load, while a lane input alone presents 56 fF. The
sample bus is read inside the lane and passed on: its input budget is the
same 5.000 ns, and its output delay of 1.632 ns leaves exactly 0.8 ns from
pin to pin, which bounds the feedthrough rather than the wiring beyond the
pin. The bus's arrival at every lane is held to the input budget instead.
Three feedthroughs, the centre column and two channels brought the bus to
``u_lane3`` 4.535 ns after the top's mean register clock at the slow corner
in the flat timing of release 2.1's layout at 7.692 ns (release 3.0 speed
record), within the 5.000 ns. The flat timing holds each port group of each
lane instance to these figures. The budgets are derived in the document
Aphid-SSP timing budgets.

The clock spine runs east through each lane. Each tap drives the next lane's
``clk`` and the top registers near it, and is balanced at the registers: a
lane's clock pin is fed earlier than the top registers at its tap by the
lane's own insertion delay, taken per corner from its timing views. The
port budgets of ``ping`` and ``range`` count from the mean clock arrival at
the registers, not from the ``clk`` port, so the balanced clock's insertion
delay (3.262 ns at the port registers at the slow corner in release 2.0,
run 40) is not spent from the 4.35 ns output budget of ``range_data``, and
the centre's port registers stay balanced with the rest. At 7.692 ns that
budget leaves 3.342 ns of the period inside the block, which the insertion
delay would nearly use up. An early tap for them was built and measured: it
gained 0.2 ns of output slack and put those registers 1.17 ns off the mean
arrival, against the 0.5 ns that the port registers may differ. SRAM clocks arrive about 0.6 ns before their registers' clocks, because the
kit's SRAM input hold at the slow corner exceeds a register's
clock-to-output.

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes. Every group
has the same twelve cells and ties their inputs with five tie cells of its
own. Its cells are named ``spare_g<group>_<member>``.

.. list-table::
   :header-rows: 1

   * - Members
     - Cell
     - Count
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_2``
     - 2
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_2``
     - 2
   * - ``and2``
     - ``sg13g2_and2_2``
     - 1
   * - ``or2``
     - ``sg13g2_or2_2``
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 1
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - 2
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 1
   * - ``tielo_0`` to ``tielo_3``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5

A spare that a change takes into use may have to drive a few hundred
micrometres of wire. 300 um at the 0.17 fF/um of the kit's wire estimate and
two inputs make about 60 fF, into which the kit's size-1 gates give 0.39 to
0.78 ns of output slew at the slow corner and their size-2 versions 0.20 to
0.41 ns. Each gate is therefore the size 2 of its function, but the XOR,
which the kit has in size 1 only (0.80 ns). The flop is the scan flop that
every register of the design uses, with 0.39 ns into that load, so that it
can stand in for any of them.

Every input is tied low, but the flop's reset, which is tied high so that
the flop is out of reset. The flop's clock, data, scan data and scan enable
are therefore all low. A tie drives at most 8 pins within 10 um, the limits
of the shared macro ties. The outputs are open. The combinational spares,
the ties and the tie nets are dont_touch, so that no repair resizes,
buffers or rejoins them. The flop is not, because the clock tree builder
stops on a dont_touch flop.

The spare flops are on no scan chain and no clock tree. The stitching
leaves them out, and their tied clock pins are no sink of any tree. A spare
flop that a metal-only change takes into use stays off the chains, so that
the chain lengths and the scan shift check of the released block hold. Its
register is then not scan tested.

Every logic cell of a level lies within 150 um of a group, as the Manhattan
distance from the cell's centre to the outline of the group's cells. Fill,
antenna diodes and the macros are not logic cells. In the top one group
lies within 100 um of each control pin of the converter (``en``,
``gain[1:0]``), which the converter interface drives.

The groups are placed right after global placement, so that they find the
logic they serve, and are held in place while the repairs and legalization
move the other cells around them. A group takes two rows, 30.72 um wide and
7.56 um high. Groups are kept 20 um from every signal pin of a port or
macro. This keeps them off the port buffers, the lane pins in the channels
and the rows in front of the SRAM pins, but it still lets a group into the
40 um gap between two stacked SRAMs beside the lower one's pinless edge,
where the logic can reach no other group. The placement covers every place
where a cell can go near the logic, and not only the cells of the moment,
because the scan ports, the clock trees and the repairs add cells later.
It samples the centre lines of the rows every 10 um, within 40 um of a
cell, of a signal pin of a port or macro, or of the line from a port to the
nearest pin of its net, and brings every sample within 140 um of a group.
The centre of any cell there is then within 145 um, 5 um inside the rule.

The groups are first put on a checkerboard of 140 um pitch. On a whole
checkerboard every point lies within one pitch of a group's centre, which is
140 - (30.72 + 7.56) / 2 = 121 um from its outline. Points over a macro or
a placement blockage are skipped, and so are points with no sample within
reach. The macros break the board, so the samples still out of reach are
taken west to east, and each gets the group that brings the most of the
samples around it within reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare area (um2)
     - Farthest logic cell, routed (um)
   * - ``aphid_lane``
     - 34
     - 578
     - 7,526
     - 140.8
   * - ``aphid_ssp``
     - 95
     - 1,615
     - 21,029
     - 139.4

The table gives the routed levels of release 2.0. In the lane the spares
raise the placed utilization from 54.0% to 54.5%, within the 2% that the
floorplan allows, so the outline is unchanged. The top's group at the
converter lies 33.3 um from its farthest control pin.
The four lanes and the top hold 231 groups. ``make check-spares`` holds both
routed levels to these rules and writes each level's groups with their
outlines into its build folder (``spares.rst``).

Size
----

``MACS_PER_SIDE`` is a parameter of ``aphid_lane`` (1 or 2) and is 2, the
only value that gives 1,000 taps and 2,031.3 M complex MAC/s at 130 MHz.
With 1 a lane has 12,527 cells at the first synthesis, but it reads one
bank a cycle and reaches 500 taps, and the block 1,015.7 M complex MAC/s at
130 MHz.


The requirements plan about 79,500 placed cells, 16,500 for each lane and
13,500 for the top's own logic. The lane meets its share with 16,586 cells at
the first synthesis. The top's own logic has 33,860, because the cancellation
pass is built for its worst case in every frame. When all eight streams
detect at one index, each detection is cancelled from the other three lanes
at 33 lags, which is 99 complex products, so a frame can need 8 x 99 = 792.
The pass makes them in its 396 kernel reads by applying each kernel to the
port and the starboard amplitude of its source lane, which keeps two 20 x 16
complex multipliers busy in every cycle of the pass. At the first synthesis
these two multipliers have 10,600 cells, the decision units that compute the
lag-0 corrections for both outcomes 5,000, and the canceller 24,800 in all.
The other units of the top (converter interface, motion stage, ring node and
centre node) have 9,060 together, within their share of the 13,500. The
whole excess over the plan therefore lies in the canceller, and no value of
``MACS_PER_SIDE`` removes it.

The corrected plan keeps the lanes' share and gives the top the canceller
that its worst-case pass needs.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements
     - Corrected plan
     - First synthesis
   * - ``aphid_lane``, each of four
     - 16,500
     - 16,500
     - 16,586
   * - ``aphid_ssp``, own logic
     - 13,500
     - 9,100 + 24,800 = 33,900
     - 33,860
   * - all levels
     - 79,500
     - 99,900
     - 100,204

These are synthesized cells. Placement adds port buffers, repair buffers, tie
cells and antenna diodes, and the clock trees add their buffers. At the
routed levels a lane holds 1.19 times its synthesized cells and the top 1.21
times (run record Placed cells by class, and shared tie cells), so the
corrected plan is about 119,500 placed cells.

The sign-off size check counts the cells of each level's synthesized netlist
with buffers and ties aside, and holds them within 1.5 times the planned
cells of the locked limits.

RTL freeze and outline
----------------------

The RTL of release 1.0 was frozen at commit ``d515b37``, the last change to
``rtl/`` and ``designs/``. Both levels were routed and signed off from it,
and a later RTL change needs a reason from a sign-off report, a review row
or a failing test.

Release 3.0 changes the RTL for its clock. Its pipeline registers move
internal streams by whole cycles and change nothing at any port (integration
notes, section Streams whose latency moved). The converter interface's
``settling`` register, which release 2.1 made in metal, is now part of the
RTL. The outline below is kept.


The outline follows from the 54% utilization of the partitions. The lane's
core of 380 rows by 899.52 um (1,292,071 um2) holds its placed cells and
SRAMs at 54%, so the lane's die is 910.08 x 1,451.52 um (1,320,999 um2).
The top's core is one row taller than the lane's die on each side, 384 rows
or 1,451.52 um, and its die 1,459.08 um high with the margins. The 4:1 strip
is then 5,836.32 um wide.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``aphid_lane`` die
     - 910.08
     - 1,451.52
     - 1,320,999
   * - ``aphid_ssp`` die
     - 5,836.32
     - 1,459.08
     - 8,515,658

The locked limits of both levels hold this outline as goals: the lane's
``die_area_um2`` at most 1,321,000 um2, the top's at most 8,515,660 um2 and
its ``die_aspect_ratio`` (die width over height) within 3.999 to 4.001, so a
sign-off run fails on a larger outline or another shape.

Verification at both clocks
---------------------------

The benches and their cases are those of release 2.1, locked, and the
reference model is unchanged. Every case of both benches runs at 7.692 ns.
Every case of both also runs at 8.695 ns, on the RTL and on the final
netlists of both levels (``make bench-115``), so that the ring crossing and
the nodes are exercised at both clock ratios. The layout is timed once more
at 8.695 ns, flat across both levels at the slow and fast corners, because
the claim that a slower clock keeps timing holds by construction only for
setup.

The sign-off's bench simulator runs an intra-assignment delay on a
non-blocking assignment as a blocking delay. The locked top bench's ping
offer then sets ``ping_data`` 7.8 ns after the ``clk`` edge (two delays of
3.9 ns), which is past the next edge at 7.692 ns, and a design with
``ping_ready`` high takes a stale word. The sign-off's bench, gatesim,
coverage and mutant checks of the top therefore stay open. Every case of
the same bench runs in the project's simulator at 7.692 ns instead, on the
RTL (``make bench-top-rtl``) and on the final netlists (``make
bench-top-netlist``). The lane's checks are not affected.
