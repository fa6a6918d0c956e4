Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second review of the plan added cases 20 to 25. Each row is a
fault that was shown with a concrete case, the fix that the specification now
carries, and the test or run that covers it. Run numbers are those of the
table of runs in the run records.

The covers ran in the whole sign-off of both levels at ``5bc69a1``
(``make signoff`` with ``--record``), run 17 for the lane and run 18 for the
top, and both gave SIGNOFF PASS. The same ``make signoff`` then ran the
project's own checks on those layouts, and every one passed. The release runs
19 and 20 repeated all of these checks from a clean checkout of ``c5f7fa8``,
hand-off checks included, and every one passed again. The checks of the
lane abstract's antenna figures, of the top's hand-off views and of the
resolved hand-off constraints joined the own checks during that run, and ran
right after it on the same build and passed. Figures in the table come from
runs 17 and 18 or from the own checks that followed them, and a row says so
where a cover did not run.

Bench runs are named as ``BENCH:RUN``, with ``lane`` for the ``aphid_lane``
bench and ``top`` for the ``aphid_ssp`` bench. Every named run passed in the
sign-off's ``bench`` check on the RTL and in its ``gatesim`` check on the
synthesized and the routed netlist, each from three random starts and an
all-ones start (16 of 16 items for the lane, 24 of 24 for the top).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Only four detections a frame could be cancelled. A seabed return seen
       by all eight streams at one index needs 792 read-modify-writes against
       about 470 free cycles.
     - serious
     - The pass runs in a fixed order by target word and lag, reading the
       three source kernels once and applying both sides' sums: 396 kernel
       reads and 264 read-modify-writes a frame for any number of detections.
     - ``top:eight``
   * - 2
     - A multiply sat in the decision loop: lane 1's decision needed lane 0's
       amplitude times its lag-0 kernel inside two cycles.
     - serious
     - Lag-0 corrections are computed ahead of the loop for both outcomes of
       each earlier decision; the loop is select, 20-bit subtract, envelope
       and compare.
     - ``top:leak_lag0``, and the sign-off ``slack`` check of the routed
       top, +0.558 ns at slow with the worst path inside the canceller, from
       ``u_canceller.step`` into the starboard decision unit's difference
       register (run 18)
   * - 3
     - Range bins ignored the processing delay, so with 1,000 taps bins 0 to
       511 were written before their echoes were final.
     - serious
     - ``bin = f - t0 - D + o`` with the lane's delay register ``D``, and a
       ping queue per lane until the line's last bin.
     - ``top:targets``
   * - 4
     - Later returns caused false detections through negative lags, and the
       wrong cancellation into other lanes was never undone.
     - serious
     - Each decision's threshold is raised by the bound on what undecided
       samples of the other lanes can still add (see row 20).
     - ``top:negative_lag``
   * - 5
     - Masked writes never cleared a range buffer, so bins below a positive
       offset held the line from two lines earlier.
     - minor
     - Each word is cleared with a full mask after it is sent.
     - ``top:motion``
   * - 6
     - Gated registers missed the relayed synchronous reset, so the run bit
       behind a closed gate kept its power-up value.
     - serious
     - Every clock gate is open while its local reset is active; the
       minimum ``rst_n`` length covers the synchronizer, the relay and two
       cycles.
     - ``top:reset_clk``, ``top:reset_both``, the sign-off ``gatesim``
       check from random and all-ones starts, and the four-state reset check
       on the RTL (``make reset-x-rtl``) and on the synthesized netlists of
       both levels (``make reset-x-netlist``), with no unknown control
       output after reset (own checks after run 18)
   * - 7
     - Memories were read before they were written after reset.
     - serious
     - Every memory is cleared after reset before the first frame mark, and
       ring access to a memory is refused while it clears.
     - ``top:reset_clk``, ``top:reset_both`` and the sign-off ``gatesim``
       check from random starts
   * - 8
     - Either reset could cut a ring frame and make a data byte the
       address.
     - serious
     - Start-of-frame bit in every FIFO entry and on the configuration
       ring; discard until the next frame start; commit only at byte 7 of a
       whole frame.
     - ``top:reset_ring``, ``top:reset_both``, ``top:reset_clk`` and
       ``lane:ring``
   * - 9
     - A registered scan-enable relay would shift chain data into the
       lanes' own scan enable.
     - serious
     - ``scan_en`` and ``scan_mode`` are buffered feedthroughs with no
       register.
     - scan shift simulation through every chain of the routed netlists
       (``make scan-shift-lane scan-shift-top``), the lane's four chains and
       all five of the top without a mismatch (own checks after run 18)
   * - 10
     - The locked cell counts are twice the estimates.
     - reported serious
     - No change: the limit is a ceiling. The planned sizes are tracked by
       the project's count at each synthesis. At RTL freeze the outline
       from 54% utilization became goals of both levels' locked limits.
     - sign-off ``size`` check of both levels, with 15,851 cells in the
       lane and 32,607 in the top once buffers and ties are set aside, and
       the recorded ``synth_cells`` of 16,586 and 33,787 (runs 17 and 18).
       The ``goals`` check holds both levels' ``die_area_um2`` and the
       top's ``die_aspect_ratio`` (runs 17 and 18).
   * - 11
     - Tap counts of 1,001 to 1,023 overran the frame.
     - minor
     - The register clamps at ``500 x MACS_PER_SIDE`` and counts clamped
       writes.
     - ``lane:registers``
   * - 12
     - MAC gates open only in read cycles lost the last taps in the
       pipeline.
     - minor
     - The gate window is the read window delayed by the pipeline depth.
     - ``lane:full``
   * - 13
     - Clock taps aligned lane clock pins rather than lane registers with the
       top registers, so ``conv_if`` to ``u_lane0`` missed hold.
     - serious
     - Each lane's clock pin is fed earlier than the top registers at its
       tap by the lane's insertion delay, per corner.
     - flat timing of both levels at slow and fast (``make flat-timing``),
       in which ``u_conv_if`` to ``u_lane0`` holds with +0.281 ns at fast,
       and the clock measurement across both levels (``make
       measure-clocks``), in which every lane's view is within 0.007 ns of
       the lane in the top (own checks after run 18)
   * - 14
     - The sample-bus figure contradicted the feedthrough budget.
     - minor
     - About 4 ns at slow against 8.4 ns; lane budgets derived from it.
     - flat timing (``make flat-timing``), in which the sample bus reaches
       ``u_lane3`` 5.116 ns after that lane's mean clock arrival at slow,
       inside its 5.652 ns input budget, and no lane's feedthrough takes more
       than 0.641 of its 0.8 ns (own checks after run 18)
   * - 15
     - The floorplan widths summed to 3.88:1.
     - minor
     - Centre column 1,080 um, so the strip is 4:1.
     - the top's layout check (``make check-top-layout``), with both
       channels 39.84 um wide (own checks after run 18), and the ``goals``
       check's ``die_aspect_ratio`` of 4.00 (run 18)
   * - 16
     - Budgets for ``ping_ready`` and ``range_ready`` were locked without a
       requirement.
     - minor
     - The interface specification states an assumed budget for each, held
       by the block's own constraints.
     - sign-off ``sdc`` and ``slack`` checks of the top (run 18), in which
       ``ping_ready`` leaves with +1.543 ns and ``range_ready`` arrives with
       +0.863 ns at slow
   * - 17
     - The throughput goal has 0.06% margin, and one MAC per side halves it.
     - minor
     - ``MACS_PER_SIDE`` stays 2 unless the first count argues otherwise;
       the bench measures whole frames.
     - ``top:workload`` figure, 1,797.0 M complex MAC/s, judged by the
       ``goals`` check against at least 1,796 (run 18)
   * - 18
     - SRAM input hold at slow exceeds a register's clock-to-output.
     - minor
     - SRAM clocks arrive about 0.6 ns early; the read path has about
       1.45 ns to spare.
     - sign-off ``slack``, with hold into the SRAMs at slow of +0.215 ns
       in the lane (run 17) and +0.282 ns at the top (run 18). The clock
       measurement puts the SRAM clocks 0.889 ns ahead of the registers in
       the centre and 0.606 ns in the lane, on average at slow (own checks
       after run 18). Placed timing uses ideal clocks and cannot show this
       case.
   * - 19
     - The top grid did not reach the centre SRAMs' Metal4 supply pins.
     - minor
     - Metal5 straps over the centre SRAMs.
     - sign-off ``grid`` and ``macros`` checks of the top (run 18)
   * - 20
     - The raised threshold left out index ``m`` of lanes not yet decided and
       used the largest kernel magnitude, not the sum over lags: a lane-3
       return of 10,000 with a lag-0 kernel of 0.2 into lane 0 made lane 0
       detect at threshold 1,000, and two neighbouring returns could leak
       4,000 against a margin of 2,000.
     - serious
     - The margin of each other lane is its largest envelope over the
       undecided samples, index ``m`` included for lanes decided later,
       times the sum of its kernel magnitudes over lags -16 to 0.
     - ``top:margin`` and ``top:negative_lag``. The model's self-tests,
       which CI runs, also cover this case but were not run with runs 17
       and 18.
   * - 21
     - A balanced clock reaches the range output registers too late for the
       4.35 ns output budget once the lanes are hardened.
     - serious
     - No change to the clock: the port budgets count from the mean clock
       arrival at the registers, as the sign-off rules them, so the
       insertion delay is not spent from the output budget. An early tap was
       built and failed the 0.5 ns port skew (1.17 ns at slow) for 0.2 ns of
       slack.
     - sign-off ``slack`` and ``clocks`` checks of the routed top (run 18),
       with port skew 0.103 ns at slow against 0.5 ns and the range outputs
       leaving with +2.762 ns (``range_valid``) and +3.214 ns
       (``range_data``) at slow, and flat timing (``make flat-timing``, own
       checks after run 18)
   * - 22
     - The configuration ring had no frame marker, so a frame cut by
       ``ring_rst_n`` joined the next one and committed a wrong write.
     - serious
     - The start-of-frame bit travels with each byte on both legs, and every
       node abandons an unfinished frame when it sees it.
     - ``lane:ring``, ``top:reset_ring`` and ``top:reset_both``
   * - 23
     - Launch time had no time base shared with the transmit block, and a
       queued event was displaced by back-pressure.
     - serious
     - Launch time is the frame index at acceptance; each lane's queue has
       four entries so events never wait in operation; ``ping_ready`` is low
       in reset and clearing.
     - ``top:motion`` (pings during a readout) and ``top:reset_clk`` (no
       ping taken in reset)
   * - 24
     - With a stopped lane or unequal replicas, results were credited to the
       wrong lane.
     - serious
     - Every lane sends exactly one result per frame at a fixed frame cycle;
       a stopped lane sends zeros.
     - ``lane:chain`` (both lane ids) and ``top:stopped``
   * - 25
     - A stalled telemetry link let a new line overwrite an unsent one.
     - serious
     - A line that would open in a buffer not yet sent and cleared is
       dropped for all lanes and counted.
     - ``top:stall``

Release 1.1 change
------------------

The change that holds the converter off from reset and in scan was reviewed
by reading, before it was made, from the requirements, the released
specification, interface and integration notes, the converter interface's
RTL and model, and the planned change. Each row below is a fault of the
plan that the review showed. The covers ran in the sign-off of the changed
top and in its own checks (run 22), and again in the release run from a
clean checkout of ``52a75dc`` (run 25), where every one passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The plan said that ``en`` is low from the assertion of ``rst_n``. The
       pin register resets synchronously on the relayed reset, so after
       ``rst_n`` falls it can load a set ``ctrl_en`` at the next edge and
       fall only at the second. It stays high for as long as ``clk`` is
       stopped.
     - serious
     - The specification gives ``en`` low from the second ``clk`` edge
       after ``rst_n`` falls, with ``clk`` running as the minimum reset
       length requires, and the third at power-up.
     - ``top:reset_clk`` and ``top:reset_both`` (``rst_n`` asserted at a
       random point and phase with the converter enabled, en checked at every
       edge); the four-state reset check on the patched RTL and the changed
       netlist
   * - E2
     - The plan required that no pair arrives after ``ring_rst_n`` alone
       until ``en`` is written. ``ring_rst_n`` alone changes no
       ``clk``-domain register, so a correct design fails that check, or the
       check pushes the design to break the reset rule.
     - serious
     - "Reads 0, no pair until written" applies only to resets that include
       ``rst_n``. After ``ring_rst_n`` alone, ``CONV_CTRL`` and ``en`` are
       unchanged and pair numbering goes on without a gap.
     - ``top:reset_ring`` (``ring_rst_n`` alone in mid-traffic: ``en`` high
       throughout, ``CONV_CTRL`` reads 1, every pair 16 cycles after the
       last across the resets)
   * - E3
     - In scan shift and capture the pin register is on a chain, so ``en``
       follows pattern data and the converter switches on during production
       test. That defeats the purpose of the change, and no planned check
       saw it.
     - serious
     - ``en`` is held low while ``scan_mode`` is high, by one gate behind the
       pin register. The scan shift simulation checks ``en`` at the macro
       pin.
     - scan shift simulation on the changed top (``en`` low through every
       shift), and its failing run on the release 1.0 netlist; a
       ``scan_mode`` pulse in the four-state reset check
   * - E4
     - The routed start database is filled to every site, so a new cell has
       no free site. Removing fill under it shows up as removed start cells
       in the frozen check, and the planned bounds on added and removed
       cells did not count fill.
     - serious
     - Only the fill under the new gate is removed, the cells are listed in
       ``except`` with the reason, and the gaps are filled again. The bounds
       are derived with fill counted.
     - sign-off ``frozen`` and ``goals`` of the changed top, with the base
       layers held to the start
   * - E5
     - The plan said that a metal-only version is impossible without spare
       cells. The flops' reset pins are tied off and could be rewired in
       metal. The reset relay registers that could drive them are on the
       scan chains, so the rewiring has scan and recovery/removal
       consequences that were not worked through.
     - minor
     - The change's run record works through the metal-only option and its
       scan and timing consequences.
     - run record of release 1.1, section Metal-only option

Release 2.0 change
------------------

The respin that cuts power at the workload and adds spare cells was
reviewed by reading, before the change was made, from the requirements, the
released specification, integration notes, run records, benches, test cases
and sign-off configurations, and the planned change. Each row below is a
fault of the plan that the review showed, with the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The top's sign-off power counts each lane at the power of the lane's
       own sustained run (4 x 35.91 of 175.6 mW). That run drives new random
       words onto both result chains, the configuration input and the
       sample bus nearly every cycle, which the lanes in the top never see,
       so gating the chain relays would cut the top's figure four times
       over while the chip saves far less.
     - serious
     - The target is the whole block's flat power at the top's workload over
       the throughput window, with every lane's cells and parasitics in and
       activity from one netlist run of the top. A change is credited only
       with its saving on that figure. Sign-off's figures of both levels are
       reported beside it.
     - ``make check-flat-power`` on 1.1 and 2.0 (flat power record); the
       sign-off figures of both levels in the power record
   * - P2
     - Both power runs read generated case files that were not locked, so
       regenerating them with less noise or fewer frames would lower the
       power with no design change while the bench still passes.
     - serious
     - The test cases are locked with the bench, byte-equal to release
       1.1's.
     - sign-off ``lock`` of both levels
   * - P3
     - Nothing compared 2.0's function with 1.1's. The cases place every
       ring write away from the load points and the mutant draw is sampled,
       so an enable that takes a write one frame mark late would pass every
       check.
     - serious
     - The RTL is compared with release 1.1's cycle by cycle at every
       output port over every bench case and a sweep of ring writes over
       all 512 cycles of the frame, and proved equivalent unit by unit where
       the registers correspond. The registers that differ by design are
       listed with their reasons. A planted late enable fails both.
     - ``make compare-1.1 equiv-1.1`` and their failing runs
       ``compare-fault`` and ``equiv-1.1-fault`` (comparison record)
   * - P4
     - A clean checkout of 1.0 or 1.1 beside the new lock fails its lock
       check, so its ``make signoff`` stops before the top and ``make
       handoff`` finds no parasitics.
     - serious
     - Old releases are rebuilt from their own commits in a clone with no
       lock beside it, where the lock check is not applicable. The baseline
       was measured on such a build of ``52a75dc``.
     - the rebuild of release 1.1 (power record), which gave SIGNOFF PASS
       on all three levels and both hand-off sets at the README's checksums
   * - P5
     - A check of spare placement and tie-offs does not show that a spare
       can be used. A spare flop needs a clock leaf, whose fanout and
       arrival are tight, and a used spare flop is on no scan chain.
     - minor
     - A trial metal-only change on a scratch copy of the routed 2.0 top
       uses one spare gate and one spare flop on a clock leaf. The
       specification states the scan rule for spare flops.
     - ``make check-spares`` and its failing runs; the trial change's run
       record
   * - P6
     - Synthesis is flat, so most cells carry generated names and a flop's
       clock-pin power sits inside its internal power. A breakdown by unit
       and group cannot be read straight from the power report.
     - minor
     - The attribution rule is stated, split figures are marked as
       estimates, and each breakdown must sum to its total within 1%.
     - the sum checks of ``make flat-power`` (flat power record)
   * - P7
     - If the lane's timing views carried internal power, the top's
       sign-off would count each lane at that figure instead of the lane's
       own run, which would change the top's figure silently.
     - minor
     - The lane's Liberty views carry no power (only the unit line). The
       SoC's power figure is the flat one, given in the integration notes.
     - ``make check-lane-views-power`` and its failing run
       ``check-lane-views-power-fault``; integration notes, section Power
       at the workload
   * - P8
     - A clock gate in an SRAM's clock branch delays that clock, and the
       lane's SRAM input hold at fast depends on the SRAM clock arriving
       early.
     - minor
     - No SRAM clock is gated. The new gates sit on the SRAM output
       registers and other flops, and the SRAMs keep their enable pins.
     - the lane's sign-off hold at both corners and the flat timing of both
       levels

Release 2.1 change
------------------

The metal-only change that discards the converter's first pair after each
rise of ``en`` was reviewed by reading, before the change was made, from the
requirements, the released specification and interface, the converter
interface's RTL, the bench's converter model, the trial metal-only change
and the release 1.1 change records, and the sign-off command's rules on
frozen designs and equivalence. Each row below is a fault of the plan that
the review showed, with the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A ``[frozen]`` table that excepts only the used spares fails its
       netlist and logic items, since the change moves an existing cell's
       input onto a spare's output (the load of ``dvalid``) and changes the
       next state of ``smp_valid``, ``smp_frame``, the pair count and the
       capture register. Dropping netlist or logic from keep would lose the
       proof that nothing else changed.
     - serious
     - ``except`` names the four used spares, the gate whose input moved
       (``_31905_``) and the registers changed by design, with their
       reason. Netlist and logic stay in keep, and ``equiv`` and ``rtl``
       prove the function against the patched RTL. The bound on rerouted
       nets is the edit list's ten nets plus an allowance of four, fixed
       before routing.
     - ``frozen``, ``goals``, ``equiv`` and ``rtl`` of the 2.1 sign-off
       configuration
   * - M2
     - A bench assertion that the settling word never reaches the sample
       bus would reach inside the design and not elaborate on the flat
       netlist, so the failing run on 2.0 would rest on a test that cannot
       be built.
     - serious
     - The bench sees a taken settling pair at the ports: every later pair
       moves by one, so frame marks move and range lines differ from the
       reference model. The settling word is full scale, and the late-enable
       and disable-enable cases have live targets.
     - ``make eco2-bench-on-base``: the patched bench on the 2.0 RTL fails
       on a range-line mismatch
   * - M3
     - A reference model that discards the same pair would drop a feed word:
       a correct RTL then fails, and an RTL that discards two pairs passes
       where both fall inside the start delay.
     - serious
     - The reference model stays as it is. The settling pair exists only in
       the converter model and takes no feed word.
     - ``make eco2-bench-discard-two``: the patched bench on an RTL that
       discards two pairs fails the mid-traffic disable-enable case
   * - M4
     - Lock, design and bench alone on the change in CI would leave the new
       RTL without mutants or coverage in CI, and a second top mutant run
       would take CI past 20 minutes.
     - serious
     - CI runs lock, design, bench, mutants and coverage on the lane and the
       2.1 change, and lock, design and bench on the locked 2.0 top. ``make
       signoff`` runs every check on all three.
     - the timed CI run on a clean clone (release 2.1 sign-off record)
   * - M5
     - The enabling write moves the pin register only on the edge that
       lowers ``conv_clk``, so enable cases written as writes alone repeat
       one phase. Only a ``scan_mode`` fall raises ``en`` in the other
       phase, and its edge must clear the macro's control window.
     - minor
     - The bench commits the enabling write in both phases and places the
       ``scan_mode`` edges explicitly.
     - top bench cases of release 2.1 (bench record of release 2.1)
   * - M6
     - A ``scan_mode`` pulse shorter than a ``conv_clk`` period can set the
       settling register while the converter never sees ``en`` fall, so the
       next good pair is discarded.
     - minor
     - The specification bounds the pulse to at least four ``clk`` cycles,
       with both edges clear of the control window (section Converter
       enable). No ``rst_n`` is needed after test.
     - top bench: a ``scan_mode`` pulse of the minimum length
   * - M7
     - A flop on a gated leaf, whose gate opens only when a pair can arrive,
       misses a disable and keeps its old state across it.
     - minor
     - The settling flop takes a leaf of an ungated branch of ``clk``
       (``clock_leaves`` stops at clock gates for the change).
     - release 2.1 run record, four-state reset check of the 2.1 top
   * - M8
     - The used spare flop is a register that scan does not test, while the
       specification and integration notes said that every register but
       the synchronizers' first stages is scanned.
     - minor
     - The specification (section Modes and test), the integration notes
       and the hand-off's test notes name it as the one exception.
     - specification, integration notes
   * - M9
     - The three power-only mutant survivors of release 2.0 only make an
       SRAM output register reload the word that it holds (or, for 107,
       keep it through a reset), so no port-level bench kills them, and
       sign-off counts only the locked bench at a release.
     - minor
     - An own bench asserts that each output register's gated clock pulses
       exactly in the cycle after a read, in reset and with ``scan_en``.
       ``make signoff`` runs it, and the record says that sign-off's figure
       still shows these survivors.
     - ``make check-sram-gate-mutants``: each of mutants 17, 18 and 107
       fails the own bench (SRAM gate record)

Release 3.0 change
------------------

The 130 MHz speed grade was reviewed by reading, before the change was made,
from the requirements, the architecture, the locked limits at 7.692 ns, the
released specification, budgets and integration notes, the constraints of
both levels, the release 2.0 sign-off and release 2.1 change records, and
the flat timing of release 2.1's layout at 7.692 ns. Each row below is a
fault of the plan that the review showed, with the check that covers it.
The covers ran with the runs of release 3.0 (runs 50 to 53).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A register after ``ping_*``, added to meet the 3.9 ns input budget at
       7.692 ns, moves a ping accepted in the last cycle of a canceller
       frame into the next frame, and its whole line lands one bin off.
       Without a skid entry such a register also lets a ping into a full
       queue. The locked cases offer pings only at pair slots 9 to 15 of a
       frame, so they show neither fault.
     - serious
     - ``ping_ready`` stays a same-cycle handshake, and a ping is stamped
       with the canceller frame of its accept cycle (specification, section
       Motion stage). Own cases offer pings at both edges of a frame and
       into a full queue. Streams that moved by whole cycles are compared
       by transfer, and a ping stamped one frame late must fail. While no
       stream at the motion stage's ports moved, pings and range words are
       held to release 2.1's cycles, stalls included, and a ping taken a
       cycle late or a range word sent a cycle late after a stall must
       fail.
     - ``make compare-2.1`` with its own frame-edge ping cases, and its
       planted faults
   * - S2
     - The top's constraints held ``scan_en`` at 0 in ``func`` and at 1 in
       ``shift``, so its tree, from the pad through the lanes to every SE
       and TE pin, was timed in no mode.
     - serious
     - ``scan_en`` is timed in ``shift`` as data at 40 ns, with no case
       analysis on it, at the slow and fast corners and at both levels.
       ``func`` holds it at 0. The specification says why no at-speed
       capture needs it (section Modes and test).
     - sign-off ``slack`` in ``shift`` at both levels; ``make
       scan-shift-top``
   * - S3
     - That 115 MHz holds by construction is true only for setup. The ring
       crossing's clock ratio changes, so bytes reach the ``clk`` side 4 to
       5 cycles apart at 115 MHz instead of 5 to 6 at 130 MHz, and the
       centre and converter nodes see ring traffic only in the top bench.
     - serious
     - Every case of both benches also runs at 8.695 ns on the RTL and the
       final netlists, and the layout gets its own timing run at 8.695 ns,
       flat at slow and fast. The specification states that every ring
       node must take bytes 4 cycles apart (section Crossing and
       configuration ring).
     - ``make bench-115``; the timing run at 8.695 ns
   * - S4
     - ``conv_clk`` rises from 57.5 to 65 MHz with no rating of the macro.
       The converter's views are the project's own and give no minimum
       period, and the 8 mA of the ``AVDD`` check is a figure at
       7.19 MS/s.
     - serious
     - The integration notes state the macro's rating at 65 MHz and its
       current at 8.125 MS/s as conditions of the grade, for the SoC to
       confirm with the macro's owner, and list the software values that
       follow the sample rate. The ``AVDD`` check also runs at 9.04 mA, an
       estimate.
     - integration notes, sections Conditions of the 130 MHz grade and
       Software values that follow the sample rate; the ``AVDD`` drop check
       at 8 mA and at 9.04 mA
   * - S5
     - The top's release mutant figure is at the bar (26 of 30) and counts
       only the locked bench. A pipeline register can draw a new survivor
       that no change to the bench may answer.
     - serious
     - The release figure is measured at each RTL landing. A new survivor
       gets a kill in an own bench and is listed pending with its
       analysis. Neither the bench nor the design changes to remove it.
       While the sign-off's bench checks of the top stay open
       (specification, section Verification at both clocks), the top's
       figure cannot be measured, and it is listed as open.
     - the mutant check's release figure at each RTL landing
   * - S6
     - The settling register on a chain takes chain data in shift. If
       ``scan_mode`` then falls with the ``en`` register at 1 and the
       settling register at 0, the next pair is taken.
     - serious
     - The register stays off the chains, as in release 2.1. It could go on
       a chain only if the specification required ``rst_n`` after every
       scan test and the reset check showed the discard after that reset.
     - the four-state reset check (``make reset-x-rtl reset-x-netlist``);
       the test notes
   * - S7
     - The plan's deficits were low. Lane and flat paths lose the whole
       1.003 ns of the shorter period, which leaves the correlator's first
       stage into the accumulators about 0.67 ns short. The lane's
       ``scan_en_in`` path loses only its share of the budget.
     - minor
     - The figures and the order of the classes are corrected.
     - the speed record's starting classes
   * - S8
     - Setting the clocks of the design files would also have changed
       ``ring_clk``. The shift constraints wrote a crossing bound of
       8.695 ns, above the locked ``max_delay_ns`` of 7.692 ns.
     - minor
     - Only ``clk`` changes. Every constraint file that writes its period
       changes, and the crossing bound comes down to 7.692 ns.
     - sign-off ``sdc`` and ``exceptions`` checks
