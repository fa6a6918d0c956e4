Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second review of the plan added cases 20 to
25. Each row is a fault that was shown with a concrete case, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named as ``BENCH:RUN``, with ``lane`` for the ``aphid_lane`` bench and ``top``
for the ``aphid_ssp`` bench; every named run passes. The gate-level runs,
flat timing, the scan shift simulation and the sign-off checks that rows 6,
9, 13, 14, 18, 19 and 21 name come with the first whole sign-off and have
not run yet; the four-state reset check has.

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
     - ``top:leak_lag0``; placed timing of the canceller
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
     - ``top:reset_clk``, ``top:reset_both``; gate-level runs from random
       and all-ones starts; the four-state reset check
   * - 7
     - Memories were read before they were written after reset.
     - serious
     - Every memory is cleared after reset before the first frame mark, and
       ring access to a memory is refused while it clears.
     - ``top:reset_clk``, ``top:reset_both``; gate-level runs from random
       starts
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
     - scan shift simulation through every chain
   * - 10
     - The locked cell counts are twice the estimates.
     - reported serious
     - No change: the limit is a ceiling. The planned sizes are tracked by
       the project's count at each synthesis. At RTL freeze the outline
       from 54% utilization became goals of both levels' locked limits.
     - cell counts in ``runs/`` at every synthesis; ``die_area_um2`` and
       the top's aspect ratio in the goals check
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
     - flat timing of both levels at slow and fast
   * - 14
     - The sample-bus figure contradicted the feedthrough budget.
     - minor
     - About 4 ns at slow against 8.4 ns; lane budgets derived from it.
     - flat timing
   * - 15
     - The floorplan widths summed to 3.88:1.
     - minor
     - Centre column 1,080 um, so the strip is 4:1.
     - floorplan check script
   * - 16
     - Budgets for ``ping_ready`` and ``range_ready`` were locked without a
       requirement.
     - minor
     - The interface specification states an assumed budget for each, held
       by the block's own constraints.
     - sign-off ``sdc`` check
   * - 17
     - The throughput goal has 0.06% margin, and one MAC per side halves it.
     - minor
     - ``MACS_PER_SIDE`` stays 2 unless the first count argues otherwise;
       the bench measures whole frames.
     - ``top:workload`` figure
   * - 18
     - SRAM input hold at slow exceeds a register's clock-to-output.
     - minor
     - SRAM clocks arrive about 0.6 ns early; the read path has about
       1.45 ns to spare.
     - placed and sign-off hold at slow
   * - 19
     - The top grid did not reach the centre SRAMs' Metal4 supply pins.
     - minor
     - Metal5 straps over the centre SRAMs.
     - sign-off ``grid`` and ``macros`` checks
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
     - ``top:margin``, ``top:negative_lag``; model self-tests
   * - 21
     - A balanced clock reaches the range output registers too late for the
       4.35 ns output budget once the lanes are hardened.
     - serious
     - No change to the clock: the port budgets count from the mean clock
       arrival at the registers, as the sign-off rules them, so the
       insertion delay is not spent from the output budget. An early tap was
       built and failed the 0.5 ns port skew (1.17 ns at slow) for 0.2 ns of
       slack.
     - sign-off ``slack`` and ``clocks`` of the routed top; flat timing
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
