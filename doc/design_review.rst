Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second review of the plan added cases 20 to
25. Each row is a fault that was shown with a concrete case, the fix that the
specification now carries, and the test or run that covers it. Run numbers
are those of the table of runs in the run records.

Bench runs are named as ``BENCH:RUN``, with ``lane`` for the ``aphid_lane``
bench and ``top`` for the ``aphid_ssp`` bench. Every named run passes in the
sign-off's ``bench`` check on the RTL and in its ``gatesim`` check on the
synthesized and routed netlists from three random starts and an all-ones
start, for the lane in runs 5, 13 and 14 and for the top in runs 7, 13 and
14. The project's own checks, which ``make own-checks`` runs, passed on the
routed levels in runs 9 and 14.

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
     - ``top:leak_lag0``; placed timing of the top (run 3) and sign-off
       ``slack`` of the routed top, +0.765 ns at slow with the worst path in
       the canceller (runs 7, 13 and 14)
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
     - ``top:reset_clk``, ``top:reset_both``; sign-off ``gatesim`` from
       random and all-ones starts; the four-state reset check on the RTL
       (``make reset-x-rtl``) and on the synthesized netlists of both
       levels (``make reset-x-netlist``), in CI and in runs 9 and 14
   * - 7
     - Memories were read before they were written after reset.
     - serious
     - Every memory is cleared after reset before the first frame mark, and
       ring access to a memory is refused while it clears.
     - ``top:reset_clk``, ``top:reset_both``; sign-off ``gatesim`` from
       random starts
   * - 8
     - Either reset could cut a ring frame and make a data byte the
       address.
     - serious
     - Start-of-frame bit in every FIFO entry and on the configuration
       ring; discard until the next frame start; commit only at byte 7 of a
       whole frame.
     - ``top:reset_ring``, ``top:reset_both``, ``top:reset_clk``;
       ``lane:ring``
   * - 9
     - A registered scan-enable relay would shift chain data into the
       lanes' own scan enable.
     - serious
     - ``scan_en`` and ``scan_mode`` are buffered feedthroughs with no
       register.
     - scan shift simulation through every chain (``make scan-shift-lane
       scan-shift-top``): all five chains of the routed top in runs 6, 9 and
       14
   * - 10
     - The locked cell counts are twice the estimates.
     - reported serious
     - No change: the limit is a ceiling. The planned sizes are tracked by
       the project's count at each synthesis. At RTL freeze the outline
       from 54% utilization became goals of both levels' locked limits.
     - cell counts in the first-synthesis record (runs 1 and 2) and each
       level's ``synth_cells`` in ``runs/signoff.csv`` (run 13);
       ``die_area_um2`` and the top's ``die_aspect_ratio`` in the ``goals``
       check (runs 13 and 14)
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
     - flat timing of both levels at slow and fast (``make flat-timing``,
       runs 6, 9 and 14); clock measurement across both levels (``make
       measure-clocks``, run 10)
   * - 14
     - The sample-bus figure contradicted the feedthrough budget.
     - minor
     - About 4 ns at slow against 8.4 ns; lane budgets derived from it.
     - flat timing (``make flat-timing``): the sample bus reaches
       ``u_lane3`` with +2.89 ns at slow (run 6)
   * - 15
     - The floorplan widths summed to 3.88:1.
     - minor
     - Centre column 1,080 um, so the strip is 4:1.
     - the top's layout check (``make check-top-layout``): channels of
       39.84 um in runs 6, 9 and 14; the ``goals`` check's
       ``die_aspect_ratio`` of 4.00 in runs 13 and 14
   * - 16
     - Budgets for ``ping_ready`` and ``range_ready`` were locked without a
       requirement.
     - minor
     - The interface specification states an assumed budget for each, held
       by the block's own constraints.
     - sign-off ``sdc`` check of the top (runs 7, 13 and 14)
   * - 17
     - The throughput goal has 0.06% margin, and one MAC per side halves it.
     - minor
     - ``MACS_PER_SIDE`` stays 2 unless the first count argues otherwise;
       the bench measures whole frames.
     - ``top:workload`` figure, 1,797.0 M complex MAC/s, judged by the
       ``goals`` check (runs 13 and 14)
   * - 18
     - SRAM input hold at slow exceeds a register's clock-to-output.
     - minor
     - SRAM clocks arrive about 0.6 ns early; the read path has about
       1.45 ns to spare.
     - sign-off ``slack``: hold at slow +0.258 ns in the lane (run 5) and
       +0.194 ns at the top (runs 7 and 13); the clock measurement puts the
       centre's SRAM clocks 0.83 ns ahead of its registers on average (run
       10). Placed timing uses ideal clocks and cannot show this case.
   * - 19
     - The top grid did not reach the centre SRAMs' Metal4 supply pins.
     - minor
     - Metal5 straps over the centre SRAMs.
     - sign-off ``grid`` and ``macros`` checks of the top (runs 7, 13 and
       14)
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
     - ``top:margin``, ``top:negative_lag``; model self-tests (``make ci``)
   * - 21
     - A balanced clock reaches the range output registers too late for the
       4.35 ns output budget once the lanes are hardened.
     - serious
     - No change to the clock: the port budgets count from the mean clock
       arrival at the registers, as the sign-off rules them, so the
       insertion delay is not spent from the output budget. An early tap was
       built and failed the 0.5 ns port skew (1.17 ns at slow) for 0.2 ns of
       slack.
     - sign-off ``slack`` and ``clocks`` of the routed top: port skew
       0.090 ns at slow and ``range_data`` output slack +2.624 ns (run 13),
       the early tap failing ``clocks`` (run 6); flat timing (``make
       flat-timing``, runs 6, 9 and 14)
   * - 22
     - The configuration ring had no frame marker, so a frame cut by
       ``ring_rst_n`` joined the next one and committed a wrong write.
     - serious
     - The start-of-frame bit travels with each byte on both legs, and every
       node abandons an unfinished frame when it sees it.
     - ``lane:ring``; ``top:reset_ring``, ``top:reset_both``
   * - 23
     - Launch time had no time base shared with the transmit block, and a
       queued event was displaced by back-pressure.
     - serious
     - Launch time is the frame index at acceptance; each lane's queue has
       four entries so events never wait in operation; ``ping_ready`` is low
       in reset and clearing.
     - ``top:motion`` (pings during a readout); ``top:reset_clk`` (no ping
       taken in reset)
   * - 24
     - With a stopped lane or unequal replicas, results were credited to the
       wrong lane.
     - serious
     - Every lane sends exactly one result per frame at a fixed frame cycle;
       a stopped lane sends zeros.
     - ``lane:chain`` (both lane ids); ``top:stopped``
   * - 25
     - A stalled telemetry link let a new line overwrite an unsent one.
     - serious
     - A line that would open in a buffer not yet sent and cleared is
       dropped for all lanes and counted.
     - ``top:stall``
