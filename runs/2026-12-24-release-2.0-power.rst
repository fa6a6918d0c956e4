Release 2.0: power at the workload
==================================

Release 2.0 cuts the whole block's flat power at the top's workload, over
the throughput window, from 150.334 mW (release 1.1) to 134.093 mW, or
89.2%, against a target of at most 90% (run 37). The final layout, with the
lanes' clock trim of the sign-off record, measures 134.096 mW (run 41). The measure is the project's own
(``make check-flat-power``, flat power record): one netlist run of the top's
``test=workload`` with the lanes' cells in, both levels' sign-off
parasitics at the typical corner, and the loads and drivers of the
functional constraints. The function is release 1.1's (comparison record).

Baseline
--------

Release 1.1 was rebuilt from ``52a75dc`` in a clone with no lock beside it
(runs 26 to 28): ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
on the lane, the 1.0 top and the 1.1 top with the lock check not
applicable, and ``make handoff`` wrote both hand-off sets with the
checksums of the README. On that build, the sign-off's power and drop were
taken again with the locked power tables (a scratch copy of the locked
limits in the clone, ``signoff run --only power,ir``, run 29), and the flat
measure ran on it (run 30).

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1)
     - Value
     - Run
   * - lane sign-off power, ``test=full,lane_id=1``
     - 35.914 mW, drop 0.048%
     - 29
   * - top sign-off power, ``test=workload`` over the window
     - 179.408 mW, drop 0.716%
     - 29
   * - top sign-off power, whole run (release 1.1's own record)
     - 175.578 mW
     - 22
   * - flat power of the block over the window
     - 150.334 mW
     - 30

The window raises the top's sign-off figure from 175.6 to 179.4 mW. Its own
cells take 35.75 mW over the window against 31.92 mW over the whole run,
because the window is the steady state in which every unit runs: the
canceller's SRAMs take 6.54 mW there against 4.15 mW over a run that also
holds the reset, the memory clearing and the set-up by ring writes. The
lanes count at their own run's 35.91 mW in both.

The flat figure lies below sign-off's because the lanes in the top see none
of the random chain and configuration traffic of their own bench (29.7 mW
a lane against 35.9), and because the timer of the flow gives a flop less
internal power than sign-off's does on the same activity (flat power
record).

Breakdown of release 1.1
------------------------

By group, from the flat measure (run 30). The clock network holds the
flops' clock pins, 19.26 mW of it, as an estimate; the attribution rule is
in the flat power record. Each breakdown sums to the timer's total within
0.001%.

.. list-table::
   :header-rows: 1

   * - Group
     - Top (mW)
     - Each lane (mW)
     - Block (mW)
   * - SRAM macros
     - 6.54
     - 19.11
     - 82.96
   * - clock network
     - 12.18
     - 7.12
     - 40.67
   * - combinational logic
     - 1.58
     - 2.33
     - 10.90
   * - converter macro
     - 9.60
     - 0
     - 9.60
   * - registers
     - 0.84
     - 0.76
     - 3.90
   * - repair, hold and port buffers
     - 0.87
     - 0.36
     - 2.30

By unit, each lane: correlator memories 19.98, MAC units 4.67, correlator
control 1.13, down-converter 1.58, link 1.52, configuration 0.75 mW. The
top: converter 9.60, canceller 17.52 (window, leakage and control 5.70,
residual memories 4.55, kernel memory 2.90, multipliers 2.68, decisions
1.15, thresholds 1.09), ring node 1.29, centre node 0.68, motion stage
1.05, converter interface 0.59 mW.

The SRAM reads of the correlator are the function's own (1,000 taps, one
read of each bank and the replica a cycle in the read window), so the
changes go after the clock network and the SRAM accesses that the function
does not need.

Changes and their savings
-------------------------

Each change was measured on a routed layout with the flat measure. Runs 31
to 34 read the flow's own extraction of both levels, so that those pairs
are alike; their measure refuses the figure as a release figure, because
the flow's extraction leaves some drivers without parasitics, and the
figures are taken from its report. The last row is the release measure on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the breakdown
     - Flat before (mW)
     - Flat after (mW)
     - Runs
   * - clock gates on registers that hold between loads: result chain data,
       lane ring decode, configuration registers and counters, correlator
       working copies and write data, SRAM output registers, centre node
       access registers, kernel answer (``173e126``)
     - lane link 1.52, configuration 0.75, correlator control 1.13 mW a lane;
       free-running flops at about 5 uW each
     - 150.769
     - 140.243
     - 31, 32
   * - top clock tree built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and
       held from the later sizing (``4a6a678``)
     - 181 leaf buffers of ``sg13g2_buf_16`` in the top at 12.7 uW of
       internal power each
     - 140.243
     - 138.307
     - 32, 33
   * - spare cells, the lane's clock feedthrough held at ``sg13g2_buf_8``
       and the outline held at 1.1's (``d788af2``)
     - the feedthrough had shrunk to ``sg13g2_buf_2``, putting 0.5 ns and
       over 20 pads on the top's tree
     - 138.307
     - 137.248
     - 33, 34
   * - kernel reads only for a source lane with a nonzero amplitude
       (``6704ab0``)
     - kernel memory 2.90 mW, read 396 times a frame whatever the
       detections
     - 137.248
     - 134.221
     - 34, 35 (run 35 with the lane's sign-off parasitics; the top's own
       cells fell from 29.07 to 26.25 mW)
   * - release measure, sign-off parasitics of both levels
     -
     - 150.334
     - 134.093
     - 30, 37
   * - the lanes trimmed on the routed wires (``12a94d0``), one pad more
     - the clock measurement's lane balance, not power
     - 134.093
     - 134.096
     - 37, 41

Release 2.0 by group (run 37): SRAM macros 80.33, clock network 27.23,
combinational logic 10.61, converter 9.60, registers 3.87, repair, hold and
port buffers 2.46 mW. Each lane takes 27.0 mW (29.7 in release 1.1), with
its link at 0.24 mW and its configuration at 0.18 mW; the top's own cells
take 26.12 mW (31.60), with the kernel memory at 0.07 mW.

Sign-off power
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1 (run 29)
     - Release 2.0
   * - ``aphid_lane``, its sustained run
     - 35.914 mW
     - 30.801 mW (run 36)
   * - ``aphid_ssp``, the workload window, lanes at their own run
     - 179.408 mW
     - 152.761 mW (run 40)

By the sign-off's own groups (its power report's clock, sequential,
combinational and macro figures). Release 1.1's come from ``signoff run
--only power`` on its rebuild from ``52a75dc`` with the locked tables (the
lane, and the top's own cells, whose run counted the lanes at nothing, so
the lanes' 4 x 35.914 mW are added as run 29 added them). Release 2.0's top
figures leave out the lanes' 4 x 30.801 mW, which the sign-off counts in
its macro figure. Leakage lies inside the groups. The sign-off's report
gives no figure by unit, so units are split on the flat measure alone.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Lane, 1.1
     - Lane, 2.0
     - Top's own cells, 1.1
     - Top's own cells, 2.0
   * - clock network
     - 3.383
     - 2.235
     - 7.662
     - 5.733
   * - sequential
     - 9.833
     - 6.474
     - 9.493
     - 8.026
   * - combinational
     - 4.789
     - 4.183
     - 2.457
     - 2.291
   * - macros (SRAMs; the converter at the top)
     - 17.910
     - 17.909
     - 16.138
     - 13.507
   * - total
     - 35.914
     - 30.801
     - 35.751
     - 29.557

Neither level's figure rose. The lane's sign-off figure falls by more than its flat share,
because its bench drives the chains and the configuration input almost
every cycle (review row P1).

Not done
--------

Candidates of the breakdown that were not taken: gating the canceller's
engine registers by step (about 0.4 mW by estimate), the ring FIFO's
storage in the ``ring_clk`` domain (0.3 mW, a crossing), the residual
memories' read-modify-writes for targets without a detected source, and
the clock trees of the lane. Repair buffers take 2.5 mW and cell sizes were
left to the flow.
