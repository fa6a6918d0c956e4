Benches and mutants through the sign-off command
================================================

The benches of both levels were run by ``signoff run CONFIG --only
lock,design,bench`` and then ``--only mutants`` on the RTL of commits
``c08350e`` to ``d515b37``.

Benches
-------

The lane bench failed every run at first. Its ring driver sent the bytes of
a frame back to back, while a node needs about three cycles between the
address byte and the first data byte to fetch read data from the replica
SRAM. The specification now states that the configuration ring carries at
most one byte in four ``clk`` cycles, ``ring_node`` paces its output to that
rate, and the bench drives that spacing with random data on the bus while
valid is low, and checks its own spacing.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passing
     - Simulated time of all runs
   * - ``aphid_lane``
     - 8 of 8
     - 3.5 s
   * - ``aphid_ssp``
     - 12 of 12
     - 15.7 s

The workload run prints ``FIGURE correlator_mmac_per_s 1797.0`` over whole
frames at 8.695 ns.

Mutants
-------

The lane passed its mutant check in 89 s with three survivors. The top's
check first failed before drawing a mutant: with no mutant on, every run
returned ring frames with data bytes 1 to 6 zero. The cause was a
part-select write at a run-time offset (``x[8*i +: 8] <= d``), which Yosys
reads as a shift by a negative amount and which Verilator then evaluates
wrongly. The three places that used the form (``ring_node``,
``centre_node``, ``canceller``) now write through decoded per-byte enables;
Yosys proves each changed module equal to its old form. The check then ran:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``aphid_lane``
     - passed (27 or more of 30)
     - passed
   * - ``aphid_ssp``
     - 19 of 30 caught, 26 needed
     - 16 of 20 caught, 14 needed

The top's survivors pointed at checks the benches lacked. The lane bench
now checks the exact cycle of each result on its chain, the converter model
checks the macro's setup and hold on ``en`` and ``gain``, and the top's cases
add kernels on every pair and lag, saturating residuals, an envelope one
above its threshold, stale replica words beyond the tap count and refusals
in running lanes (commit ``475a0a8``). Rerun:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``aphid_lane``
     - 29 of 30 caught
     - 18 of 20 caught
   * - ``aphid_ssp``
     - 26 of 30 caught, 26 needed
     - 17 of 20 caught, 14 needed

The top passes with no margin. The survivors left change no output under
any stimulus that the specification allows, so they get no test:

- ``ring_node`` ring pacing (``west_pace``): at 25 MHz bytes arrive slower
  than the pacing limit, which then only shifts a byte by up to three
  cycles, and ring latency is free.
- ``centre_node`` DELAY bit 3 in the hold branch: the register bank's clock
  gate opens only on a commit, which always takes the other branch.
- ``aphid_ssp`` ``ain_stbd_p`` stuck at 0: the converter's model does not
  read its analog pins.
- ``motion`` reset value of a dropped line's length: the entry is written
  whenever it is marked, before it is read.
- control logic: ``lane_corr`` write-through data of a bank that is read
  again before use, and ``motion`` ``lane_length`` reset, which is written
  when a line opens before it is read.
- lane: the end of the lane-cycle count (509 against 511; nothing acts in
  cycles 510 and 511), the reset value of the finishing window (the extra
  cycle loads zero), and a replica read inside a write frame whose data
  nothing captures.

All runs of the top bench take 12.4 s of simulation and the lane's 3.3 s; the
mutant checks took 5.8 and 1.3 minutes.

Ring pacing and the last survivors
----------------------------------

The mutant check of the top's last sign-off run caught 27 of 30 and 17 of 20
in control logic. Of its six survivors one changes what the ports show, and
the bench now catches it. The other five change no output under any input
that the specification allows, for the reasons given below.

The ``ring_node`` survivor holds bit 0 of ``west_pace`` at 1 in
``west_pace != 2'd0`` (``rtl/ring_node.sv`` line 153). The pacing counter
then also counts down from zero while the FIFO is empty, so it runs free and
a byte can leave only in one cycle of every four. Bytes still leave at least
four cycles apart and every node gets every byte. At 25 MHz within 1% the
pacing of the design never holds a byte back (specification, Crossing and
configuration ring), while the mutant delays a byte by up to three cycles
according to the phase of its free-running counter, which no port shows
directly. The time that a frame takes through the ring does show it.

The top bench therefore moves every rising ``ring_clk`` edge that would fall
within 0.15 ns of a ``clk`` edge to 0.15 ns before or after it, at random,
as a synchronizer would resolve either way. For every frame that returns it
counts the ``ring_clk`` cycles from the edge that takes byte 7 to the first
byte on ``ring_out``, and all frames at one phase of ``ring_clk`` against
``clk``, binned at 0.25 ns, must take the same number. Kernel accesses, which
wait for the canceller, responses that may have waited behind the previous
one, and trips over a moved edge are left out. The mutant, switched on in the
sign-off run's mutated netlist (``+signoff_mutant=1``), failed all 12 runs:

::

    [8483000] MISMATCH ring frame 8410015ff8850000 took 11 ring cycles, an earlier one at the same clock phase 10

Without it every run passes, and the workload compares 693 trips at 35
phases and the three reset runs 62 to 94 each. A monitor inside the design,
used for this analysis and not kept, saw no cycle in which a byte waited for
the pacing and no two bytes closer than four cycles, in five runs with moved
edges.

The survivors that no legal input reaches are these:

- ``centre_node`` bit 3 of lane 0's DELAY held at 0 in the hold branch
  (``rtl/centre_node.sv`` line 325). The register bank is clocked through
  ``u_bank_gate``, enabled by ``commit | !rst_out_n`` (line 297). ``commit``
  (line 293) needs ``register_known``, which byte 2 of a frame sets only when
  ``address_high``, taken from byte 1, is zero (lines 117 and 174). On every
  bank clock edge outside reset the condition of line 325 is therefore true,
  and the hold value is never taken. Only ``scan_en`` on the gate's test
  enable opens it otherwise, and in scan shift the netlist's registers shift
  instead of holding. The coverage check leaves out the same arm for this
  reason.
- ``motion`` reset value of ``table_length`` (bit 0 of the constant,
  ``rtl/motion.sv`` line 322). An entry is read only as the length of a
  dropped line (line 260), which needs its ``table_dropped`` bit (line 252),
  and that bit is set only together with a write of the entry (lines 352
  and 353).
- ``motion`` reset of ``lane_length``, lost (line 313) or with its value held
  (line 316). The entry is the default of ``open_length`` (line 256), which
  acts only through ``do_act`` (line 273), and that needs ``lane_open``. A
  lane opens only in ``do_open``, which writes ``lane_length`` with the length
  of the buffer, of the dropped-line table or of ``LINE_LEN`` (lines 257 to
  262 and 339), so the reset value is never used.
- ``lane_corr`` ``bank_read`` set with a sample write (``rtl/lane_corr.sv``
  line 161). The bank then also drives the written word on its output, but a
  running lane reads the bank in the next cycle, before the MACs take read
  data, and a stopped lane's MACs take none (specification, Frame schedule of
  the lane).

The top's check with the new bench (``signoff run signoff/aphid_ssp.toml
--only design,bench,coverage,mutants``) passed every check. All 12 runs pass
in 18.0 s of simulation together (15.1 s before), the workload still prints
``FIGURE correlator_mmac_per_s 1797.0``, and coverage stays at 1,547 of 1,547
lines and 805 of 805 branches.

.. list-table::
   :header-rows: 1

   * - ``aphid_ssp`` mutants
     - All modules (26 needed)
     - Control logic (14 needed)
   * - last sign-off run
     - 27 of 30
     - 17 of 20
   * - with the trip check
     - 28 of 30
     - 17 of 20

Power workload of the lane
--------------------------

The lane's power and static drop came from its first bench run
(``+test=basic +lane_id=0``), which loads a 16-tap replica and runs 48
frames. ``signoff/aphid_lane.toml`` now selects the sustained run
``test=full,lane_id=1`` in its ``[power]`` table: a 1,000-tap replica with
noise on both sides for 1,006 frames. ``signoff run signoff/aphid_lane.toml
--only bench,power,ir`` passed all three checks on the routed lane:

::

    PASS  power        3 of 3 items passed, 86 s
    PASS  ir           2 of 2 items passed, 127 s
    figures: power_mw=35.737

A workload name that is not one of the runs fails the power check. In the
top's last sign-off run the four ``u_laneN`` instances have no power of their
own in ``power/instances.tsv``. The top's 74.90 mW less the sum of its
instances (33.25 mW) is 41.66 mW, which is four times the 10.41 mW of the
lane's own run, added as the macro power of each lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, first run
     - Lane, sustained run
     - Each lane in the top's workload run
   * - power (mW)
     - 10.41
     - 35.74
     - 10.41
   * - of which SRAMs (mW)
     - 0.04
     - 17.91
     - not split
   * - static drop (%)
     - 0.043
     - 0.047
     - not split
   * - workload (us)
     - 224.0
     - 4,488.9
     - 1,351.8

The top counts each lane with the lane's own run, so its next sign-off will
take 35.74 mW a lane, about 101 mW more than the 74.90 mW of its last run.
The top's power and static drop have not been run with that figure.

Release 1.1
-----------

Release 1.1 holds the converter off from reset and in scan. Its tests are
patches to the frozen benches (``eco/eco1/tb.patch``, ``model.patch`` and
``checks.patch``), written from the specification, section Converter
enable, and applied with the RTL patch to a copy under ``build/``.

The top bench now watches the converter's ``en`` pin in every run, through
the macro model. ``en`` must be low from the second ``clk`` edge after each
fall of ``rst_n`` until a whole frame that sets ``CONV_CTRL.en`` has been
sent after that fall (from the third edge at power-up, where ``rst_n`` is
low from time zero and RTL simulation clears the synchronizer only at the
first edge). Every existing test enables the converter first, at ring cycle
12 after the release, and only the expected reset value of ``CONV_CTRL``
changed. ``stall`` enables late instead, about 1,520 cycles after the
release, and checks before it that ``FRAME`` reads 0 and no pair was
taken, and after it that pair 0 with its frame mark comes first.

``reset_clk`` and ``reset_both`` assert ``rst_n`` (with ``ring_rst_n`` in
the second) at the minimum length at a random point and ``clk`` phase, with
the converter on and pairs flowing. After each release the enabling frame
starts one ring cycle later than after the last, until the ring takes it.
A dropped enable must leave ``CONV_CTRL`` at 0, ``en`` low and no pair
taken up to 64 cycles past the start delay. The first enable that is taken
must return with status bit 0 set and raise ``en``, and the full case
``base`` then runs and is checked against the model. Enables that started
in ring cycles 1 to 9 after the ``rst_n`` release were dropped and the one
in cycle 10 was taken, for both resets. ``reset_ring`` asserts
``ring_rst_n`` alone in mid-traffic with the converter on: ``en`` stays high,
``CONV_CTRL`` reads 1 after every attempt, and every one of the 6,078 pairs
comes 16 cycles after the last, so pair numbering goes on without a gap.
The first enable after ``ring_rst_n`` alone was taken in ring cycle 8.
``workload`` enables first and still gives 1,797.0 M complex MAC/s.

The Python model resets ``CONV_CTRL`` to 0, and its self-test has a case
for the converter off from reset. The generated cases come out byte for
byte as before, so they are not patched. The four-state reset check of the
top requires ``en`` to be exactly 0 from the third edge until the enable,
and pulses ``scan_mode`` for eight cycles with the converter on, in which
``en`` must be 0, and 1 again after it. The scan shift simulation of the
top requires ``en`` at the macro pin to be 0 at every change and clock edge
while ``scan_mode`` is high.

Each new check was seen to fail on the release it replaces. The patched
bench on the release 1.0 RTL (``make eco1-bench-on-base``, run
``reset_clk``, which passes only when the bench fails) gave 52 failed
checks, the first of them::

    [26000] MISMATCH en is 1 at clk cycle 3, 3 edges after rst_n fell, with rst_n low
    [488816000] MISMATCH en is 1 at clk cycle 56218, 2 edges after rst_n fell, with rst_n low
    [524023000] MISMATCH after rst_n: FRAME: ring frame 0000050000000000 returned 0000050400000001, expected 0000050000000001
    [534423000] MISMATCH after rst_n: CONV_CTRL: ring frame 0100000000000000 returned 0100000100000001, expected 0100000000000001
    reset_clk: 41237 checks, 52 failed

The scan shift check on the release 1.0 netlist (``make
eco1-scan-shift-en-on-base``) failed on ``en`` alone, with every chain
clean::

    [346.0 ns] scan-shift aphid_ssp en: u_conv.en = 1 with scan_mode high
    scan-shift aphid_ssp en: 30156 samples not low with scan_mode high, 30143 of them high
    scan-shift aphid_ssp chain 0: length 4017, flush 0 mismatches, hold 0 mismatches

The four-state check of the top failed on the release 1.0 synthesized
netlist with ``en`` high 272 times before the enable, and on a copy of the
patched RTL whose gate ignores ``scan_mode`` with ``en = 1 with scan_mode
high``.

Mutants of the patched configuration: 28 of 30 and 17 of 20 in control
logic (26 and 14 needed), coverage 100% of lines and branches. The five
survivors are the ones of release 1.0's own run (``centre_node`` delay bit,
``motion`` table and lane lengths, ``lane_corr`` bank read); no draw fell on
the changed lines. Of three mutants of the changed lines made by hand, the
pin register's and ``ctrl_en``'s reset value 1 were caught by
``reset_clk``. ``scan_mode`` stuck at 0 in the new gate passed the top
bench, which ties ``scan_mode`` low as the release did and whose netlist
runs hold it at 0, so the ``scan_mode`` pulse was added to the four-state
check, which then failed on it as above.

Weaknesses that remain: the first ring cycle that takes a frame after a
reset was found by stepping the start over successive resets at random
phases, which does not prove it the earliest at every phase, and the
specification's six ``ring_clk`` cycles count from the ring side's own
reset, not from the pins (the integration notes give the software wait).
That ``en`` rises one or two cycles after the commit is checked only as
high before the reply returns, since the commit is not visible at the
ports.
