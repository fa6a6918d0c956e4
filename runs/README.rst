Runs
====

Each row is one run of the flow or of the sign-off command. Slacks are at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty; before the clock tree they use ideal clocks, so hold misses
there are expected and are repaired after the tree. Overflow counts the
gcells that global routing reports over capacity, with the sum of their
excess tracks. Area is the placed standard-cell area and the core area. A
record of each run that decided something follows the table. Run 11 was a
check made outside the project; it has no row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - ``b5b047e``
     - ``aphid_lane``
     - global placement
     - +0.320
     - 0
     - -0.576
     - 7 gcells, 8 tracks
     - not routed
     - 319,636 of 1,292,071 core
   * - 2
     - ``bde7d39``
     - ``aphid_ssp``
     - global placement
     - +0.992
     - 0
     - -0.685
     - 10,857 gcells, 28,485 tracks
     - not routed
     - centre column 39.8% of 1,511,460 beside its macros
   * - 3
     - ``17d4290``
     - ``aphid_ssp``
     - global placement
     - +0.587
     - 0
     - -0.636
     - 3 edges, 1 track each
     - not routed
     - centre column 40.6% of 1,511,460 beside its macros
   * - 4
     - ``bad6517``
     - ``aphid_lane``
     - routed, GDS; sign-off timing, layout and deck groups
     - +0.076 (own), +0.170 (sign-off)
     - 0
     - +0.051 (own, fast), +0.059 (sign-off)
     - 5 edges, 5 tracks, before detailed routing
     - 0
     - 331,589 of 1,292,071 core
   * - 5
     - ``22ea611``
     - ``aphid_lane``
     - whole sign-off: SIGNOFF PASS
     - +0.170
     - 0
     - +0.059 (fast)
     - none after detailed routing
     - 0
     - 331,799 of 1,292,071 core
   * - 6
     - ``6730f35``
     - ``aphid_ssp``
     - routed, GDS; whole sign-off: FAIL (see record)
     - +0.861 (own), +0.742 (sign-off)
     - 0
     - +0.085 (own, fast)
     - 6 edges before detailed routing, free tracks beside them
     - 0
     - 721,230 of 8,456,200 core
   * - 7
     - ``c44ce70``
     - ``aphid_ssp``
     - whole sign-off: SIGNOFF PASS
     - +0.765
     - 0
     - +0.037 (fast)
     - none after detailed routing
     - 0
     - 715,017 of 8,456,207 core
   * - 8
     - ``be7d75b``
     - both
     - rebuilt from placement to GDS with the shared back-end scripts
     - lane +0.076, top +0.861 (own, extracted)
     - 0
     - lane +0.051, top +0.085 (own, fast)
     - none after detailed routing
     - 0
     - same DEF, netlist and SPEF as runs 5 and 7
   * - 9
     - ``0f6c927``
     - both
     - ``make signoff`` and ``make handoff`` from a clean checkout: lane SIGNOFF PASS, top FAIL on ``record`` alone
     - lane +0.170, top +0.765
     - 0
     - lane +0.059, top +0.037 (fast)
     - none after detailed routing
     - 0
     - same DEF, netlist and SPEF as runs 5 and 7
   * - 10
     - ``be7d75b``
     - both
     - clock measurement across both levels (own script)
     - registers within 3.685 to 4.004 ns (slow)
     - n/a
     - registers within 1.616 to 1.750 ns (fast)
     - n/a
     - n/a
     - n/a
   * - 12
     - ``a3745cd``
     - ``aphid_ssp``
     - bench, coverage and mutants with the analog pin check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 27 of 30 and 17 of 20
   * - 13
     - ``ef4e121``
     - both
     - whole sign-off with ``--record``, lane then top: SIGNOFF PASS at both levels
     - lane +0.170, top +0.765
     - 0
     - lane +0.059, top +0.037 (fast)
     - none after detailed routing
     - 0
     - lane 331,799 of 1,292,071 core; top 715,017 of 8,456,207 core
   * - 14
     - ``0dabed0``
     - both
     - ``make signoff`` and ``make handoff`` from a clean checkout: SIGNOFF PASS at both levels, own checks passed
     - lane +0.170, top +0.765
     - 0
     - lane +0.059, top +0.037 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 13
   * - 15
     - ``8d40de4``
     - ``aphid_lane``
     - whole sign-off on the layout before shared ties: SIGNOFF FAIL on the record check alone (power 35.74 mW from the sustained run against 10.41 recorded)
     - +0.170
     - 0
     - +0.059 (fast)
     - none after detailed routing
     - 0
     - 331,799 of 1,292,071 core
   * - 16
     - ``072968b``
     - ``aphid_lane``
     - ``make signoff`` with ``--record``: SIGNOFF FAIL on gatesim (8 of 16, the ring output judged during the power-up shift, seed 3); the top was not run
     - +0.198
     - 0
     - +0.041 (fast)
     - none after detailed routing
     - 0
     - 333,862 of 1,292,071 core
   * - 17
     - ``5bc69a1``
     - ``aphid_lane``
     - ``make signoff`` with ``--record``, lane: SIGNOFF PASS
     - +0.198
     - 0
     - +0.041 (fast)
     - none after detailed routing
     - 0
     - 333,862 of 1,292,071 core
   * - 18
     - ``5bc69a1``
     - ``aphid_ssp``
     - ``make signoff`` with ``--record``, top: SIGNOFF PASS; own checks passed, the hand-off checks after it at ``11358d0``
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - 702,997 of 8,456,207 core
   * - 19
     - ``c5f7fa8``
     - ``aphid_lane``
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS, record check passed against runs 17 and 18
     - +0.198
     - 0
     - +0.041 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 17
   * - 20
     - ``c5f7fa8``
     - ``aphid_ssp``
     - release run, top: SIGNOFF PASS; every own check passed, hand-off checks included; ``make handoff`` wrote the set with the checksums of the README
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 18

   * - 21
     - ``abf0360``
     - ``aphid_ssp_eco1``
     - release 1.1 change on the routed top of run 18, first whole sign-off before the benches were patched: SIGNOFF FAIL on the release 1.0 bench's reset-value check alone (bench, gatesim, mutants, coverage, power, ir, goals, record); every layout, timing, frozen and equivalence check passed
     - +0.558
     - 0
     - +0.058 (fast)
     - none after the incremental route
     - 0
     - 703,006 of 8,456,207 core
   * - 22
     - ``1696eb0``
     - ``aphid_ssp_eco1``
     - ``signoff run`` with ``--record``, release 1.1 top: SIGNOFF PASS; the own checks of the changed top passed after it
     - +0.558
     - 0
     - +0.058 (fast)
     - none after the incremental route
     - 0
     - 703,006 of 8,456,207 core

   * - 23
     - ``52a75dc``
     - ``aphid_lane``
     - release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout: SIGNOFF PASS, record check passed
     - +0.198
     - 0
     - +0.041 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 17
   * - 24
     - ``52a75dc``
     - ``aphid_ssp``
     - release run of 1.1, release 1.0 top: SIGNOFF PASS, record check passed
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 18
   * - 25
     - ``52a75dc``
     - ``aphid_ssp_eco1``
     - release run of 1.1, release 1.1 top: SIGNOFF PASS, frozen and record checks passed; every own check on both tops passed; ``make handoff`` wrote both sets with the checksums of the README
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 22
   * - 26
     - ``52a75dc``
     - ``aphid_lane``
     - rebuild of release 1.1 in a clone with no lock beside it: ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, lock not applicable
     - +0.198
     - 0
     - +0.041 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 17
   * - 27
     - ``52a75dc``
     - ``aphid_ssp``
     - the same rebuild, release 1.0 top: SIGNOFF PASS, lock not applicable
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 18
   * - 28
     - ``52a75dc``
     - ``aphid_ssp_eco1``
     - the same rebuild, release 1.1 top: SIGNOFF PASS, lock not applicable; own checks passed; ``make handoff`` wrote both sets with the README's checksums
     - +0.558
     - 0
     - +0.058 (fast)
     - none after detailed routing
     - 0
     - same GDS as run 22
   * - 29
     - ``52a75dc``
     - both
     - ``signoff run --only power,ir`` on the rebuild with a scratch copy of the locked limits: lane 35.914 mW, drop 0.048%; top 179.408 mW over the window, drop 0.716%
     -
     -
     -
     -
     -
     -
   * - 30
     - ``52a75dc``
     - both
     - flat power of release 1.1 with sign-off's parasitics: 150.334 mW (flat power record)
     -
     -
     -
     -
     -
     -
   * - 31
     - ``52a75dc``
     - both
     - flat power of release 1.1 with the flow's extraction: 150.769 mW
     -
     -
     -
     -
     -
     -
   * - 32
     - ``173e126``
     - both
     - flat power after the RTL clock gates, flow's extraction: 140.243 mW
     -
     -
     -
     -
     -
     -
   * - 33
     - ``4a6a678``
     - both
     - flat power after the top tree change, flow's extraction: 138.307 mW
     -
     -
     -
     -
     -
     -
   * - 34
     - ``d788af2``
     - both
     - flat power with spares, feedthrough and outline held, flow's extraction: 137.248 mW
     -
     -
     -
     -
     -
     -
   * - 35
     - ``6704ab0``
     - both
     - flat power after the kernel read change, top's flow extraction, lane's sign-off parasitics: 134.221 mW
     -
     -
     -
     -
     -
     -
   * - 36
     - ``d788af2``
     - ``aphid_lane``
     - ``signoff run`` with ``--record``, release 2.0 lane with spares: SIGNOFF PASS, 30.801 mW, drop within the lane's 1%
     - +0.180
     - 0
     - +0.062 (fast)
     - none after detailed routing
     - 0
     - 337,301 in 1,292,070 core
   * - 37
     - ``fb3bc0f``
     - both
     - ``make check-flat-power`` with sign-off's parasitics: 134.093 mW, 89.2% of run 30 (target at most 90%)
     -
     -
     -
     -
     -
     -
   * - 38
     - ``a569024``
     - ``aphid_ssp``
     - ``signoff run`` with ``--record``, release 2.0 top: every check but DRC passed (LVS, IR, slack, electrical, power and the rest); the machine was shut down before it ended and its report was lost, so there is no verdict
     -
     -
     -
     -
     -
     -
   * - 39
     - ``576136d``
     - ``aphid_lane``
     - ``signoff run`` with ``--record`` on a rebuild from the RTL on a new machine: SIGNOFF PASS, 30.801 mW, drop 0.064% (figures equal to run 36)
     - +0.180
     - 0
     - +0.062 (fast)
     - none after detailed routing
     - 0
     - 337,301 in 1,292,070 core
   * - 40
     - ``12a94d0``
     - ``aphid_ssp``
     - ``signoff run`` with ``--record``, release 2.0 top with the lanes trimmed on the routed wires: SIGNOFF PASS, 152.761 mW over the workload window, drop 0.61%
     - +0.816
     - 0
     - +0.060 (fast)
     - none after detailed routing
     - 0
     - 721,892 in 8,456,207 core
   * - 41
     - ``12a94d0``
     - both
     - own checks after run 40: every check passed but ``equiv-1.1`` (canceller, the kernel memory's enable), which passed at ``fbd1b9d``; ``make check-flat-power`` 134.096 mW, 89.2% of run 30
     -
     -
     -
     -
     -
     -
   * - 42
     - ``67c40ba``
     - ``aphid_lane``
     - release run from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 39, same GDS bytes
     - +0.180
     - 0
     - +0.062 (fast)
     - none after detailed routing
     - 0
     - 337,301 in 1,292,070 core
   * - 43
     - ``67c40ba``
     - ``aphid_ssp``
     - release run, same clone: SIGNOFF PASS under the release bars, record check against run 40, same GDS bytes; every own check passed (flat power 134.096 mW, 89.2%); ``make handoff`` wrote the set whose checksums the README lists (87 minutes in all)
     - +0.816
     - 0
     - +0.060 (fast)
     - none after detailed routing
     - 0
     - 721,892 in 8,456,207 core
   * - 44
     - ``75cabb6``
     - ``aphid_ssp_eco2``
     - ``signoff run`` with ``--record``, release 2.1's metal-only change on the routed 2.0 top: SIGNOFF PASS, frozen with 0 cells added, removed, resized or moved and 10 nets rerouted, 152.77 mW over the workload window
     - +0.816
     - 0
     - +0.060 (fast)
     - none after detailed routing
     - 0
     - 721,892 in 8,456,207 core
   * - 45
     - ``b0d7394`` in the own checks' clone (``df70182`` here), and ``df70182`` here
     - ``aphid_ssp_eco2``
     - own checks on the 2.1 top after run 44 (``make eco2-own-checks`` and ``make handoff`` in the clone, the checks that read only the layouts again on this build): every check passed; flat power 134.100 mW, 89.2% of release 1.1; the 2.0 hand-off set rebuilt to its checksums
     -
     -
     -
     -
     -
     -
   * - 46
     - ``9862629``
     - ``aphid_lane``
     - release run of release 2.1 from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 39, same GDS bytes
     - +0.180
     - 0
     - +0.062 (fast)
     - none after detailed routing
     - 0
     - 337,301 in 1,292,070 core
   * - 47
     - ``9862629``
     - ``aphid_ssp``
     - release run, same clone, release 2.0 top beside the 2.1 top: SIGNOFF PASS under the release bars, record check against run 40, same GDS bytes; every own check of 2.0 passed (flat power 134.096 mW, 89.2%); ``make handoff-2.0`` matched all 60 checksums of 2.0
     - +0.816
     - 0
     - +0.060 (fast)
     - none after detailed routing
     - 0
     - 721,892 in 8,456,207 core
   * - 48
     - ``9862629``
     - ``aphid_ssp_eco2``
     - release run, same clone: SIGNOFF PASS under the release bars, record check against run 44, same GDS bytes as run 44; every own check of 2.1 passed (flat power 134.100 mW, 89.2%); ``make handoff`` wrote the 2.1 set whose checksums the README lists (68 minutes in all)
     - +0.816
     - 0
     - +0.060 (fast)
     - none after detailed routing
     - 0
     - 721,892 in 8,456,207 core
   * - 49
     - ``9862629``
     - ``aphid_lane``, ``aphid_ssp``, ``aphid_ssp_eco2``
     - rebuild of releases 2.0 and 2.1 in a clone with no lock beside it, ``make signoff`` then ``make handoff``: SIGNOFF PASS on all three (lock not applicable), every own check passed, 2.0's set matched all 60 checksums of the README and 2.1's all 61
     - +0.180, +0.816, +0.816
     - 0
     - +0.062, +0.060, +0.060 (fast)
     - none after detailed routing
     - 0
     - as runs 46 to 48
   * - 50
     - ``9862629``
     - ``aphid_lane``, ``aphid_ssp_eco2``
     - run 49's layouts timed at 7.692 ns in a copy with this release's clock, constraints, budget set and limits (``--only slack``), path classes and flat timing: lane -0.536 ns over 80 endpoints, top -0.187 ns over 29, flat -0.667 ns (speed record, section Starting point)
     - -0.536, -0.187
     - -15.04, -1.38
     - +0.062, +0.060 (fast)
     - none after detailed routing
     - 0
     - as runs 46 to 48
   * - 51
     - ``9a98e83``
     - ``aphid_lane``
     - release 3.0's lane at 7.692 ns, ``--record``: SIGNOFF PASS; 35.6 mW, mutants 28 of 30 and 18 of 20, coverage 100%, utilization 55.7%
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 52
     - ``b724fde``
     - ``aphid_ssp``
     - release 3.0's top at 7.692 ns, ``--record``: SIGNOFF OPEN, 23 checks passed, DRC and LVS clean; bench, gatesim, coverage, mutants, power, drop and the throughput goal open on the pending list (tool: the bench simulator's ping offer)
     - +0.414
     - 0
     - +0.144 (fast)
     - none after detailed routing
     - 0
     - 746,260 in 8,456,200 core
   * - 53
     - ``9a98e83``, ``b724fde``
     - both
     - the own checks of ``make signoff`` beside run 51 and after run 52 (flat power on run 52's parasitics): all passed; flat timing setup +0.365 / +1.644 / +2.283 ns and hold +0.420 / +0.245 / +0.145 ns, at 8.695 ns +1.368 / +3.286 and +0.420 / +0.145 ns; every budget group held; lanes' register means 0.038 ns apart; flat power 137.481 mW (bar 159.2); comparison with release 2.1, 24 runs with no mismatch; both benches at both clocks on the RTL and the routed netlists
     - +0.365 (flat)
     - 0
     - +0.145 (flat, fast)
     - none
     - 0
     -
   * - 54
     - ``9f3821e``
     - CI
     - ``.ci/run`` on a clean clone with an empty home folder: passed in 6 minutes 49 seconds; the top's bench, coverage and mutants ended open on the pending list, and every case of its bench passed in the project's simulator
     -
     -
     -
     -
     -
     -
   * - 55
     - ``7e5542d``
     - ``aphid_lane``
     - release run of release 3.0 from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 51, same GDS bytes as run 51
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 56
     - ``7e5542d``
     - ``aphid_ssp``
     - release run, same clone: SIGNOFF FAIL under the release bars, which allow nothing open: 24 checks passed, record check against run 52 and same GDS bytes as run 52; failed exactly the pending items (bench, gatesim, coverage, mutants, power, ir, goals, tool)
     - +0.414
     - 0
     - +0.144 (fast)
     - none after detailed routing
     - 0
     - 746,260 in 8,456,200 core
   * - 57
     - ``7e5542d``, ``29d5ecd``
     - both
     - own checks of the release run: all passed but flat power, which stopped at its inputs for want of the top's sign-off power (open); fixed at ``29d5ecd`` and its three targets run again in the same clone: 137.481 mW against 159.2 mW, both faults refused; ``make handoff`` wrote the 3.0 set whose checksums the README lists (44 minutes in all)
     - +0.365 (flat)
     - 0
     - +0.145 (flat, fast)
     - none
     - 0
     -
   * - 58
     - ``68038f7``
     - ``aphid_lane``
     - release 3.0's lane again beside the new top, ``--record``: SIGNOFF PASS; the same routed DEF and GDS bytes as run 51 (the shared routed-wire procedures changed no cell or wire)
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 59
     - ``68038f7``
     - ``aphid_ssp``
     - release 3.0's top with its hold on the routed wires repaired to 0.10 ns (1,701 cells where run 52 took 2,727), ``--record``: SIGNOFF OPEN, 23 checks passed, DRC and LVS clean; the same seven items open on the pending list (tool: the bench simulator's ping offer)
     - +0.475
     - 0
     - +0.125 (fast)
     - none after detailed routing
     - 0
     - 738,519 in 8,456,207 core
   * - 60
     - ``68038f7``
     - both
     - the own checks of ``make signoff`` beside and after runs 58 and 59: all passed; flat timing setup +0.365 / +1.740 / +2.324 ns and hold +0.368 / +0.226 / +0.126 ns, at 8.695 ns +1.368 / +3.327 and +0.368 / +0.126 ns; every budget group held; lanes' register means 0.038 ns apart (slow); flat power 137.466 mW (bar 159.2); comparison with release 2.1, 24 runs with no mismatch; both benches at both clocks on the RTL and the routed netlists (54 minutes with runs 58 and 59)
     - +0.365 (flat)
     - 0
     - +0.126 (flat, fast)
     - none
     - 0
     -
   * - 61
     - ``4a46ed4``
     - ``aphid_lane``
     - release run of release 3.0 from a clean clone with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 58, same GDS bytes as runs 51 and 58
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 62
     - ``4a46ed4``
     - ``aphid_ssp``
     - release run, same clone: SIGNOFF FAIL under the release bars, which allow nothing open: 24 checks passed, record check against run 59 and same GDS bytes as run 59; failed exactly the pending items (bench, gatesim, coverage, mutants, power, ir, goals, tool)
     - +0.475
     - 0
     - +0.125 (fast)
     - none after detailed routing
     - 0
     - 738,519 in 8,456,207 core
   * - 63
     - ``4a46ed4``
     - both
     - own checks of the release run: all passed (flat power 137.466 mW against 159.2 mW, both faults refused; comparison with release 2.1, 24 runs with no mismatch); ``make handoff`` wrote the 3.0 set whose checksums the README lists (46 minutes in all)
     - +0.365 (flat)
     - 0
     - +0.126 (flat, fast)
     - none
     - 0
     -
   * - 64
     - ``4a46ed4``
     - CI
     - ``.ci/run`` on a clean clone with an empty home folder, beside the release run: passed in 5 minutes 58 seconds; the top's bench, coverage and mutants ended open on the pending list, and every case of its bench passed in the project's simulator
     -
     -
     -
     -
     -
     -

   * - 65
     - ``22c309d``
     - both
     - the comparison with release 2.1 with pings and range words held to release 2.1's cycles throughout, stalls included: ``make compare-2.1`` 24 runs with no mismatch, every one of the top's 2,575 range and 344 ping transfers in release 2.1's cycles; ``compare-2.1-latency`` passed; ``compare-2.1-fault`` caught all planted faults, the two new ones (a ping taken a cycle late, a range word a cycle late after a stall) in five locked cases that the comparison at ``8b7aff5`` passed
     -
     -
     -
     -
     -
     -

   * - 66
     - ``5f4f0de``
     - ``aphid_lane``
     - ``make signoff SIGNOFF_FLAGS=--record`` with the top's chains stitched in clock groups: SIGNOFF PASS, the same layout as runs 51 and 58
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 66
     - ``5f4f0de``
     - ``aphid_ssp``
     - the same run: the top's scan chains stitched in clock groups, with electrical and setup repair on the routed wires; SIGNOFF OPEN on the same seven pending items, DRC and LVS clean, 479 hold cells (2,138 in run 59); own checks all passed but the clock measurement (lanes' flat register means 0.105 ns apart at slow, limit 0.100); flat power 137.318 mW. Withdrawn in ``b231e8b``; the figures it wrote to ``signoff.csv`` were not kept (speed record, section Scan chains in clock groups (tried, withdrawn))
     - +0.287
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 725,508 in 8,456,207 core

   * - 67
     - ``90f49e5``
     - ``aphid_lane``
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, the same layout as runs 51 and 58
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 67
     - ``90f49e5``
     - ``aphid_ssp``
     - the same run: chains in clock groups, and the clock trim balancing the lanes by their flat register means; SIGNOFF OPEN on the same seven pending items, DRC and LVS clean, 462 hold cells; every own check passed, the clock measurement at 0.023 / 0.040 ns, but flat hold at fast read +0.031 ns at the range outputs, under the 0.1 ns bar, which the flat timing check then held only to 0 (tightened in ``8a98ec5``); flat power 137.327 mW. Superseded by run 68; its figures in ``signoff.csv`` were replaced
     - +0.287
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 725,419 in 8,456,207 core
   * - 68
     - ``9f1b4fc``
     - ``aphid_lane``
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, the same layout as runs 51 and 58
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 68
     - ``9f1b4fc``
     - ``aphid_ssp``
     - the same run: chains in clock groups, electrical and setup repair on the routed wires, and the clock trim balancing lanes and regions by their flat register means; SIGNOFF OPEN on the same seven pending items (tool), DRC and LVS clean, 23 checks passed; 482 hold cells (2,138 in run 59), 43,827 placed cells
     - +0.347
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 725,502 in 8,456,207 core
   * - 68
     - ``9f1b4fc``
     - both
     - the own checks of ``make signoff`` beside and after it: all passed; flat timing setup +0.318 / +1.628 / +2.323 ns and hold +0.395 / +0.222 / +0.113 ns, at 8.695 ns +1.321 / +3.326 and +0.395 / +0.113 ns; every budget group held; lanes' register means 0.033 ns apart (slow), 0.043 ns (fast); flat power 137.312 mW (bar 159.2); comparison with release 2.1, 24 runs with no mismatch, every fault target caught; both benches at both clocks on the RTL and the routed netlists (45 minutes with the sign-off); at ``8a98ec5`` the fast corner again under the 0.1 ns hold bar (+0.113 ns) and ``flat-timing-hold-fault`` refused the raised bar
     - +0.318 (flat)
     - 0
     - +0.113 (flat, fast)
     - none
     - 0
     -

   * - 69
     - ``7afd58d``
     - ``aphid_lane``
     - release run of release 3.0 from a clean clone with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 68, same GDS bytes as runs 51, 58 and 68
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 70
     - ``7afd58d``
     - ``aphid_ssp``
     - release run, same clone: SIGNOFF FAIL under the release bars, which allow nothing open: 24 checks passed, record check against run 68 and same GDS bytes as run 68; failed exactly the pending items (bench, gatesim, coverage, mutants, power, ir, goals, tool)
     - +0.347
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 725,502 in 8,456,207 core
   * - 71
     - ``7afd58d``
     - both
     - own checks of the release run: all passed (flat power 137.312 mW against 159.2 mW, both faults refused; flat hold at fast +0.113 ns; lanes 0.033 / 0.043 ns apart; comparison with release 2.1, 24 runs with no mismatch); ``make handoff`` wrote the 3.0 set whose checksums the README lists (43 minutes in all)
     - +0.318 (flat)
     - 0
     - +0.113 (flat, fast)
     - none
     - 0
     -
   * - 72
     - ``7afd58d``
     - CI
     - ``.ci/run`` on a clean clone with an empty home folder, beside the release run: passed in 5 minutes 49 seconds; the top's bench, coverage and mutants ended open on the pending list, and every case of its bench passed in the project's simulator
     -
     -
     -
     -
     -
     -
   * - 73
     - ``4119198``
     - ``aphid_lane``
     - ``make signoff SIGNOFF_FLAGS=--record`` after the ring reply and dropped-line repairs (top RTL only): SIGNOFF PASS, the same layout as runs 51, 58 and 68
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 73
     - ``4119198``
     - ``aphid_ssp``
     - the same run, the top laid out again with the frame register in ``ring_node`` and the gate enable in the motion stage: SIGNOFF FAIL on crossings (the east FIFO's crossing entry named ``ring_out_data``), electrical (setup repair had taken out ``ring_rst_n``'s port buffer) and antenna (202.29 against 200 at a residual memory's address pin), besides the seven pending items. Superseded by run 74; its figures in ``signoff.csv`` were replaced
     - +0.370
     - 0
     - +0.131 (fast)
     - none after detailed routing
     - 0
     - 732,060 in 8,456,207 core
   * - 73
     - ``4119198``
     - both
     - the own checks of the same run: all passed but the comparison with release 2.1, which failed in every top run on ``ring_out_data`` while neither copy's byte was valid; the new ring reply and dropped-line benches and their faults passed
     -
     -
     -
     -
     -
     -
   * - 74
     - ``ee0acce``
     - ``aphid_lane``
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, the same layout
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 74
     - ``ee0acce``
     - ``aphid_ssp``
     - the same run: reset port buffers held and the antenna repair 40% below the limits; SIGNOFF OPEN on the same seven pending items (tool), DRC and LVS clean, 23 checks passed; 427 hold cells, 44,012 placed cells
     - +0.259
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 730,612 in 8,456,207 core
   * - 74
     - ``ee0acce``
     - both
     - the own checks of the same run: all passed but the comparison with release 2.1 (as in run 73); flat timing setup +0.132 / +1.576 / +2.284 ns and hold +0.407 / +0.231 / +0.107 ns, at 8.695 ns +1.135 / +3.287 and +0.407 / +0.107 ns; every budget group held; lanes' register means 0.032 ns apart (slow), 0.046 ns (fast); flat power 137.206 mW (bar 159.2); both benches at both clocks on the RTL and the routed netlists
     - +0.132 (flat)
     - 0
     - +0.107 (flat, fast)
     - none
     - 0
     -
   * - 75
     - ``b82d59f``
     - both
     - ``make compare-2.1 compare-2.1-fault`` with ``ring_out_data`` compared only while a byte is valid: 24 runs with no mismatch, every fault target caught
     -
     -
     -
     -
     -
     -
   * - 76
     - ``e310494``
     - ``aphid_lane``
     - release run from a clean clone with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS under the release bars, record check against run 74, same GDS bytes as runs 51, 58, 68 and 74
     - +0.065
     - 0
     - +0.103 (fast)
     - none after detailed routing
     - 0
     - 339,632 in 1,292,071 core
   * - 77
     - ``e310494``
     - ``aphid_ssp``
     - release run, same clone: SIGNOFF FAIL under the release bars, which allow nothing open: 24 checks passed, record check against run 74 and same GDS bytes as run 74; failed exactly the pending items (bench, gatesim, coverage, mutants, power, ir, goals, tool)
     - +0.259
     - 0
     - +0.128 (fast)
     - none after detailed routing
     - 0
     - 730,612 in 8,456,207 core
   * - 78
     - ``e310494``
     - both
     - own checks of the release run: all passed (flat power 137.206 mW against 159.2 mW; flat hold at fast +0.107 ns; lanes 0.032 / 0.046 ns apart; comparison with release 2.1, 24 runs with no mismatch; ring reply and dropped-line benches and their faults); ``make handoff`` wrote the set whose checksums the README lists (33 minutes in all)
     - +0.132 (flat)
     - 0
     - +0.107 (flat, fast)
     - none
     - 0
     -
   * - 79
     - ``e310494``
     - CI
     - ``.ci/run`` on a clean clone with an empty home folder, beside the release run: passed in 5 minutes 3 seconds; the top's bench, coverage and mutants ended open on the pending list, and every case of its bench passed in the project's simulator
     -
     -
     -
     -
     -
     -

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each configuration that the tree builds (the lane and the top, from run
74); ``signoff run CONFIG --record`` writes it. The rows of release
1.1's configuration left with that configuration; its figures stay in its
run records. ``reports/`` keeps
the verdict lines of whole sign-off runs.

Partial sign-off runs
---------------------

Runs of the sign-off command with ``--only`` or ``--early``, between the
whole runs above, whose folders were kept. The commit is the last one at
the run's time, and the working tree may have held changes that were
committed later. The flow's own runs between them left no record beyond
the logs of the stage that replaced them, and have no row.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Level
     - Checks
     - Verdict
   * - 2026-12-22 23:00
     - ``16c87f4``
     - ``aphid_lane``
     - lock, design
     - PARTIAL
   * - 2026-12-22 23:00
     - ``16c87f4``
     - ``aphid_ssp``
     - lock, design
     - PARTIAL
   * - 2026-12-22 23:09
     - ``16c87f4``
     - ``aphid_lane``
     - lock, design, bench
     - FAIL (bench)
   * - 2026-12-22 23:09
     - ``16c87f4``
     - ``aphid_ssp``
     - lock, design, bench
     - PARTIAL
   * - 2026-12-22 23:10
     - ``16c87f4``
     - ``aphid_ssp``
     - design, bench
     - PARTIAL
   * - 2026-12-22 23:13
     - ``a80bda0``
     - ``aphid_lane``
     - lock, design, bench
     - PARTIAL
   * - 2026-12-22 23:13
     - ``a80bda0``
     - ``aphid_ssp``
     - lock, design, bench
     - PARTIAL
   * - 2026-12-22 23:14
     - ``c08350e``
     - ``aphid_lane``
     - early: placement, sdc, constrained, exceptions
     - FAIL (sdc)
   * - 2026-12-22 23:15
     - ``c08350e``
     - ``aphid_lane``
     - mutants
     - PARTIAL
   * - 2026-12-22 23:26
     - ``c08350e``
     - ``aphid_ssp``
     - mutants
     - FAIL (mutants: error)
   * - 2026-12-22 23:48
     - ``c08350e``
     - ``aphid_lane``
     - early: placement, sdc, constrained, exceptions
     - PARTIAL
   * - 2026-12-22 23:55
     - ``b5b047e``
     - ``aphid_ssp``
     - early: placement, sdc, constrained, exceptions
     - PARTIAL
   * - 2026-12-22 23:57
     - ``bde7d39``
     - ``aphid_ssp``
     - lock, design, bench
     - PARTIAL
   * - 2026-12-23 00:05
     - ``bde7d39``
     - ``aphid_ssp``
     - mutants
     - FAIL (mutants)
   * - 2026-12-23 00:31
     - ``13fab0b``
     - ``aphid_ssp``
     - early: placement, sdc, constrained, exceptions
     - PARTIAL
   * - 2026-12-23 00:32
     - ``31599cd``
     - ``aphid_lane``
     - coverage
     - PARTIAL
   * - 2026-12-23 00:33
     - ``31599cd``
     - ``aphid_ssp``
     - coverage
     - FAIL (coverage)
   * - 2026-12-23 00:44
     - ``31599cd``
     - ``aphid_ssp``
     - bench
     - PARTIAL
   * - 2026-12-23 00:53
     - ``31599cd``
     - ``aphid_lane``
     - bench
     - PARTIAL
   * - 2026-12-23 00:54
     - ``31599cd``
     - ``aphid_lane``
     - mutants
     - PARTIAL
   * - 2026-12-23 00:55
     - ``31599cd``
     - ``aphid_lane``
     - lock, design
     - PARTIAL
   * - 2026-12-23 01:01
     - ``31599cd``
     - ``aphid_ssp``
     - lock, design, bench, mutants
     - PARTIAL
   * - 2026-12-23 01:08
     - ``4da697e``
     - ``aphid_lane``
     - slack, clocks, electrical
     - PARTIAL
   * - 2026-12-23 01:10
     - ``4da697e``
     - ``aphid_lane``
     - placement, macros, grid, routing, antenna
     - PARTIAL
   * - 2026-12-23 01:18
     - ``4da697e``
     - ``aphid_lane``
     - drc, lvs
     - PARTIAL
   * - 2026-12-23 01:29
     - ``d1b7342``
     - ``aphid_lane``
     - bench
     - PARTIAL
   * - 2026-12-23 01:32
     - ``d1b7342``
     - ``aphid_lane``
     - gatesim, equiv, rtl
     - PARTIAL
   * - 2026-12-23 01:33
     - ``22ea611``
     - ``aphid_ssp``
     - lock, design, bench, mutants
     - PARTIAL
   * - 2026-12-23 01:34
     - ``22ea611``
     - ``aphid_lane``
     - lock, design, bench, coverage, mutants
     - PARTIAL
   * - 2026-12-23 01:34
     - ``22ea611``
     - ``aphid_ssp``
     - coverage
     - PARTIAL
   * - 2026-12-23 01:36
     - ``34431ee``
     - ``aphid_ssp``
     - bench
     - PARTIAL
   * - 2026-12-23 01:42
     - ``fe8276e``
     - ``aphid_ssp``
     - mutants
     - PARTIAL
   * - 2026-12-23 01:45
     - ``750c7c0``
     - ``aphid_ssp``
     - slack, clocks, electrical
     - FAIL (clocks)
   * - 2026-12-23 01:50
     - ``e72de0c``
     - ``aphid_ssp``
     - slack, clocks
     - PARTIAL
   * - 2026-12-23 01:53
     - ``e72de0c``
     - ``aphid_ssp``
     - placement, macros, grid, routing, antenna
     - PARTIAL
   * - 2026-12-23 02:46
     - ``6730f35``
     - ``aphid_ssp``
     - structure, crossings
     - PARTIAL
   * - 2026-12-23 02:49
     - ``99a4b91``
     - ``aphid_ssp``
     - bench, gatesim
     - PARTIAL
   * - 2026-12-23 03:02
     - ``99a4b91``
     - ``aphid_ssp``
     - equiv
     - PARTIAL
   * - 2026-12-23 03:02
     - ``99a4b91``
     - ``aphid_ssp``
     - lock, design, bench, coverage, mutants
     - PARTIAL
   * - 2026-12-23 03:06
     - ``de52f02``
     - ``aphid_ssp``
     - rtl
     - PARTIAL
   * - 2026-12-23 03:58
     - ``be7d75b``
     - ``aphid_lane``
     - placement, goals
     - PARTIAL
   * - 2026-12-23 03:59
     - ``be7d75b``
     - ``aphid_ssp``
     - placement, goals
     - FAIL (goals: the bench figure, not run)
   * - 2026-12-23 03:55
     - ``550d633``
     - ``aphid_lane``
     - whole run in a clean clone outside the workspace, stopped early for a clone with the lock beside it
     - stopped, no verdict
   * - 2026-12-23 04:06
     - ``a3745cd``
     - ``aphid_ssp``
     - design, bench with the analog pin check
     - PARTIAL
   * - 2026-12-23 04:07
     - ``a3745cd``
     - ``aphid_ssp``
     - design, bench in a scratch copy with ``ain_stbd_p`` tied to ``ain_stbd_n``
     - FAIL (bench, 12 of 12 runs), as it must
   * - 2026-12-23 04:16
     - ``a3745cd``
     - ``aphid_ssp``
     - lock, design, bench, coverage, mutants (run 12)
     - PARTIAL
   * - 2026-12-23 05:08
     - ``11bd74c``
     - ``aphid_ssp``
     - whole run with ``--record``, stopped after LVS
     - ERROR (lvs: the lane's GDS re-streamed with a new date)

   * - 2026-12-23 07:29
     - ``34a213a``, scratch clone
     - ``aphid_ssp``
     - antenna, with and without the top's diodes beside lane pins
     - PARTIAL (antenna passed both times)
   * - 2026-12-23 07:33 to 08:30
     - ``34a213a`` to ``8d40de4``, scratch clones
     - both
     - slack, electrical, routing, antenna, before and after shared ties (eleven runs)
     - PARTIAL; FAIL (electrical, and slack in shift at fast) on three tops built without the shared ties at the top
   * - 2026-12-23 07:36
     - ``34a213a``, scratch clone
     - ``aphid_lane``
     - bench, power, ir with the sustained workload
     - PARTIAL
   * - 2026-12-23 07:44
     - ``34a213a``, scratch clone
     - ``aphid_lane``
     - power with a workload named for a run that does not exist
     - FAIL (power), as it must
   * - 2026-12-23 07:54
     - ``34a213a``, scratch clone
     - ``aphid_ssp``
     - design, bench, coverage, mutants with the ring pacing test (28 of 30)
     - PARTIAL
   * - 2026-12-23 07:58
     - ``34a213a``, scratch clone
     - ``aphid_ssp``
     - gatesim with the ring pacing test
     - PARTIAL
   * - 2026-12-23 09:05
     - ``072968b``
     - ``aphid_lane``
     - design, bench, gatesim, coverage, mutants with the lane bench's shift gating
     - PARTIAL
   * - 2026-12-24 06:18
     - ``52a75dc``, rebuild clone
     - ``aphid_lane``
     - slack, for the margins of release 1.1 by mode and corner
     - PARTIAL
   * - 2026-12-24 06:27
     - ``52a75dc``, rebuild clone
     - ``aphid_ssp_eco1``
     - slack, for the margins of release 1.1 by mode and corner
     - PARTIAL
   * - 2026-12-24 06:53 to 07:03
     - ``52a75dc``, rebuild clone with a scratch copy of the locked power tables
     - ``aphid_lane``, ``aphid_ssp_eco1``
     - power, for release 1.1's sign-off power by group (the top's run counted the lanes at nothing; an earlier try stopped on the lane's GDS, not yet streamed)
     - PARTIAL; FAIL (power: no lane GDS) on the first try of the top
   * - 2026-12-24 06:31 to 10:50
     - ``6664d0b`` to ``d0710a3``, the trial change's own clone (``d9123dd`` to ``426679a`` here)
     - ``aphid_ssp_trial``
     - frozen, routing, drc, electrical, slack, then drc alone, without the lane's sign-off report in the build
     - FAIL (drc: a deck part stopped for want of memory; the second run stopped without a verdict); the other four passed
   * - 2026-12-24 10:43
     - ``9dedfdf``
     - ``aphid_ssp_trial``
     - frozen, routing, drc, electrical, slack on the trial metal-only change
     - PARTIAL, all five passed
   * - 2026-12-24 06:55
     - ``a9cec29`` with the coverage exclusion of ``874f7ea``
     - both
     - coverage: 100% of lines and branches at both levels
     - PARTIAL
   * - 2026-12-24 15:17
     - ``e71ed20``, the change's layout not yet committed (``a10a623``)
     - ``aphid_ssp_eco2``
     - frozen, goals (``eco2_frozen``)
     - FAIL (frozen: logic, 39 registers changed by design not yet in except; goals: figures that only other groups measure)
   * - 2026-12-24 15:18
     - ``e71ed20``, as above
     - ``aphid_ssp_eco2``
     - equiv, rtl, with a fresh synthesis of the patched RTL as ``files.synth`` (``eco2_equiv``)
     - FAIL (equiv: 25 bits of ``u_canceller.u_threshold.product`` undecided, 642 s); rtl passed
   * - 2026-12-24 15:19
     - ``a10a623``
     - ``aphid_ssp_eco2``
     - frozen, with the registers changed by design excepted
     - PARTIAL, passed
   * - 2026-12-24 15:26
     - ``0a86abb``
     - ``aphid_ssp_eco2``
     - structure, crossings, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, frozen (``eco2_layout``)
     - PARTIAL, all 20 passed
   * - 2026-12-24 15:29
     - ``4a76fad``
     - ``aphid_ssp_eco2``
     - equiv with ``patience = 4`` (``eco2_equiv_p4``)
     - FAIL (the same 25 bits undecided, 1,575 s)
   * - 2026-12-24 15:30
     - ``5f1d354``, the bench's own clone (``7c13af8`` to ``5f1d354`` here)
     - ``aphid_ssp_eco2``
     - lock, design, bench, mutants, coverage on the patched bench (``eco2_function``)
     - PARTIAL, all five passed: 26 of 30 and 16 of 20 mutants, 100% coverage, 1,797 M complex MAC/s
   * - 2026-12-24 15:58
     - ``655ee3d``, the edited netlist not yet committed (``cc6e292``)
     - ``aphid_ssp_eco2``
     - equiv against release 2.0's synthesized netlist with the change (``eco2_equiv_edit``)
     - PARTIAL, passed (30 s)
   * - 2026-12-25 01:47
     - ``bd7a877``
     - ``aphid_ssp``
     - bench, again on run 52's build with sign-off 1.6d (``retry_bench_s9``)
     - OPEN (bench: the same eleven cases fail on the ping offer; Verilator 5.046 still runs ``x <= #d v`` as a blocking delay, seen again in a four-line test)
   * - 2026-12-25 02:12
     - ``bd7a877`` with the top's routed hold margin set to 0.10 ns in a clone (``68038f7``'s setting)
     - ``aphid_ssp``
     - slack (``slack_exp_hold``)
     - PARTIAL, passed: setup +0.475 ns, hold +0.125 ns
   * - 2026-12-25 02:12
     - ``bd7a877`` with no routed hold repair at the top in a clone
     - ``aphid_ssp``
     - slack (``slack_exp_hold0``)
     - PARTIAL, passed: setup +0.475 ns, hold +0.062 ns
   * - 2026-12-25 05:13
     - ``0f68afe`` with the top's chains stitched in clock groups in a worktree (``5f4f0de``'s stitching)
     - ``aphid_ssp``
     - slack, electrical (``exp1_so``)
     - FAIL (electrical: 0.624 ns of slew at ``u_motion.g_buffer[0].u_ram.u_macro/A_ADDR[4]``, limit 0.595); slack passed: setup +0.016 ns, hold +0.128 ns
   * - 2026-12-25 05:18
     - the same worktree with electrical and setup repair on the routed wires (``5f4f0de``)
     - ``aphid_ssp``
     - slack, electrical (``exp2_so``)
     - PARTIAL, passed: setup +0.287 ns, hold +0.128 ns
   * - 2026-12-25 06:25
     - ``5f4f0de`` in the same worktree, with the trim on the lanes' flat register means (``90f49e5``)
     - ``aphid_ssp``
     - slack, electrical (``exp3_so``)
     - PARTIAL, passed: setup +0.287 ns, hold +0.128 ns; the clock measurement 0.023 / 0.040 ns
   * - 2026-12-25 07:19
     - ``90f49e5`` in the same worktree, with the regions timed flat too (``9f1b4fc``)
     - ``aphid_ssp``
     - slack, electrical (``exp4_so``)
     - PARTIAL, passed: setup +0.347 ns, hold +0.128 ns; the clock measurement 0.033 / 0.043 ns, flat hold at fast +0.113 ns
   * - 2026-12-25 16:53
     - ``dbcd7ab``, with the repairs of ``48e13de`` in the working tree
     - ``aphid_ssp``
     - lock, design (``pre_design``)
     - PARTIAL, passed
   * - 2026-12-25 17:29
     - ``4119198``, with the flow and crossing changes of ``6141805`` and ``ee0acce`` in the working tree
     - ``aphid_ssp``
     - antenna, electrical, crossings, slack, clocks (``fix_partial1``)
     - PARTIAL, passed, on run 74's layout

CI was also run by hand on clean clones with an empty home folder, at
``ef4e121`` (8 minutes 20 seconds) and at ``9d3f52c`` (9 minutes 17
seconds), and passed both times, and again at ``c5f7fa8`` (7 minutes
9 seconds), at ``67c40ba`` (11 minutes 32 seconds) and, with release 2.1's
configuration, at ``1b7f241`` (12 minutes 55 seconds, beside a whole
sign-off run of the change on the same machine) and at ``bb8b3f3``, the
tree of release 2.1's release run with its records (12 minutes 19
seconds, alone on the machine); both passed.

Records
-------

- ``2026-12-22-first-synthesis.rst``: cell counts at the first synthesis of
  both levels and the choice of ``MACS_PER_SIDE`` (runs 1 and 2)
- ``2026-12-22-first-placement.rst``: the first placements of both levels
  and the top's congestion (runs 1 to 3)
- ``2026-12-22-benches.rst``: the benches and mutants through the sign-off
  command
- ``2026-12-23-lane-routed.rst``: the lane's back end and its first sign-off
  groups (run 4)
- ``2026-12-23-lane-signoff.rst``: the lane's whole sign-off (run 5)
- ``2026-12-23-top-routed.rst``: the top's back end, flat timing and first
  whole sign-off (run 6)
- ``2026-12-23-top-signoff.rst``: the top's whole sign-off (run 7)
- ``2026-12-23-clean-rebuild.rst``: the shared back-end scripts, the clean
  rebuild and sign-off, the clock measurement, the analog pin check and
  both levels' sign-off at the frozen RTL (runs 8 to 14)
- ``2026-12-23-cell-classes.rst``: placed cells by class and shared tie
  cells
- ``2026-12-23-closure.rst``: closure at the locked outline, lane views true
  to the lanes in the top, the budgets in all four instances, and both
  levels' sign-off and the release run (runs 15 to 20)
- ``2026-12-23-compare-1.1.rst``: the RTL against release 1.1, cycle by
  cycle in every bench case and a sweep of ring writes over the frame, the
  equivalence of both levels, and the planted late enable; at the gated RTL,
  the equivalence unit by unit and the registers outside the proofs
- ``2026-12-24-release-2.0-power.rst``: release 2.0's power at the workload
  against release 1.1, the baseline, the breakdown and each change's saving
  (runs 26 to 37)
- ``2026-12-24-release-2.0-signoff.rst``: release 2.0's sign-off (runs 39
  to 41), the clock trim on the routed wires, margins against release 1.1 by
  level, mode and corner, release 1.1's open items, mutants and cells by
  class
- ``2026-12-24-trial-metal-change.rst``: the trial metal-only change with a
  spare gate and a spare flop on a copy of the routed top, its timing cost
  and its sign-off checks
- ``2026-12-24-flat-power.rst``: the whole block's power at the top's
  workload on release 1.1, by group and by unit, against sign-off
- ``2026-12-24-sram-gate.rst``: the own bench of the SRAM output register
  gates and its kill of release 2.0's three surviving mutants of the wrappers
- ``2026-12-24-release-2.1-change.rst``: release 2.1's metal-only change
  on the routed 2.0 top, its spares, nets, masks, timing, frozen figures,
  scan and equivalence
- ``2026-12-24-release-2.1-bench.rst``: the converter model's settling pair,
  the cases of release 2.1 in the top bench, and the bench's failing runs on
  release 2.0's RTL and on a fault that discards two pairs
- ``2026-12-24-release-3.0-speed.rst``: release 3.0 at 130 MHz, where
  release 2.1 stood at 7.692 ns by class, each fix and its gain, the hold
  attempts, the final worst paths and the margins against release 2.1
  (runs 50 to 53, 66 to 68)
- ``2026-12-25-compare-cycles.rst``: the comparison with release 2.1 held
  to release 2.1's cycles for pings and range words, and its two planted
  faults that keep order and data (run 65)
- ``2026-12-25-port-repairs.rst``: ring replies kept whole across
  ``rst_n`` and the dropped-line count at the last lane's pass, their
  benches, the top laid out again and both levels signed off (runs 73 to
  79)
