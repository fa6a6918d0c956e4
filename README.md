# Aphid-SSP

Aphid-SSP is the receive processor of the towfish side-scan sonar. It takes
the port and starboard samples of the receive converter, separates four
overlapping sub-band pings in four lane partitions, cancels the cross-talk
between the lanes and writes range lines for the telemetry link. It is built
in IHP SG13G2 at 115 MHz in two levels: the hardened lane partition
`aphid_lane`, placed four times, and the top `aphid_ssp` with the canceller,
the motion stage, the register ring and the receive-converter macro. The
design holds 17 SRAMs.

![aphid_ssp routed, the layout of runs 7 and 13: converter macro at the west end, four lanes, the centre column with its five SRAMs](doc/pictures/aphid_ssp_routed.png)

The routed top of runs 7 and 13 (`make pictures` draws it and the other
pictures in `doc/pictures` from the build).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). The flow's tools, their
versions and which one runs each step are in [tools/README.rst](tools/README.rst).

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that gave
them. Slacks are at the slow corner with 5% derates and the specification's
uncertainty; placed figures are before the clock tree, routed ones from the
sign-off command on extracted parasitics.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| clock | 8.695 ns | synthesized and placed at 8.695 ns | runs 1, 2 |
| correlator throughput | 1,797.0 M complex MAC/s (1,796 locked) | 1,797.0 in the workload run | run 3, `c08350e` |
| placed cells | about 79,500 | 123,324 placed (4 x 19,942 + 43,556); 100,204 at synthesis | runs 5, 7; `041ace4` |
| lane utilization | 54% | 54.1% placed, 55.1% routed with the clock tree and repairs | run 1, `b5b047e`; run 5, `22ea611` |
| outline | 4:1 strip from 54% utilization, fixed at RTL freeze | 5,836.32 x 1,459.08 um (8,515,658 um2, at most 8,515,660), lane 910.08 x 1,451.52 um (1,320,999 um2, at most 1,321,000); goals of the locked limits | run 2, `bde7d39`; locked goals judged by the goals check |
| placed setup slack, lane | at least -0.43 ns | +0.320 ns | run 1, `b5b047e` |
| placed setup slack, top | at least -0.43 ns | +0.587 ns | run 3, `17d4290` |
| channel width | at most 40 um | 39.84 um | run 2, `bde7d39` |
| benches | pass at both levels | lane 8 of 8, top 12 of 12 | `fe8276e`, top `a3745cd` |
| coverage | 90% of lines and branches | lane 100%, top 100% (four branches excluded with reasons) | `68cf58c` |
| mutants | 85% and 70% caught | lane 29 of 30 and 18 of 20, top 27 of 30 and 17 of 20 | lane `fe8276e`, top runs 12 and 13, `a3745cd` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.170 ns, hold +0.059 ns, DRC and LVS clean, drop 0.043% (limit 1%) | run 5, `22ea611`; runs 13 and 14, `ef4e121`, `0dabed0` |
| sample path | equal in all lanes, at most 5 registers | 2 registers in every lane | `count-sample-registers` |
| AVDD drop at 8 mA | at most 2% | 0.011% (0.135 mV), own check on the routed top | run 6, `6730f35` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.765 ns, hold +0.037 ns, DRC and LVS clean, drop 0.38% (limit 2%), levels and goals passed | run 7, `c44ce70`; run 13, `ef4e121`; run 14 from a clean checkout, `0dabed0` |
| flat timing of both levels | met at slow and fast | setup +0.351 / +3.292 ns, hold +0.161 / +0.064 ns (slow / fast), own script | run 6, `6730f35` |
| converter interface at the macro pins | met at both corners | data +1.90 ns setup, +1.20 ns hold; controls +4.22 ns setup, +0.20 ns hold | run 6, `6730f35` |
| keep-out, no signal over the converter | clean | clean, own check on the routed top | run 6, `6730f35` |
| clock skew across both levels | balanced per corner | registers of both levels within 3.685 to 4.004 ns (slow) and 1.616 to 1.750 ns (fast); neighbouring regions 0.08 ns apart at most on average (0.27 ns worst pair), slow corner | run 10, `be7d75b`, own script |

## What is closed and what is open

Closed: both levels are signed off, `aphid_lane` (SIGNOFF PASS, run 5)
and `aphid_ssp` (SIGNOFF PASS, run 7, and again at the frozen RTL with the
outline goals, run 13), and the project's own checks pass on the routed
levels: flat timing at slow and fast, the scan shift simulation through
every chain, the four-state reset check, the sample-path register count, the
top's layout checks and the clock measurement across both levels. `make
signoff` from a clean checkout rebuilds both levels to the same GDS byte for
byte, gives SIGNOFF PASS at both levels and passes the project's own checks
(run 14, `0dabed0`), and `make handoff` collects the hand-off views.

The RTL is frozen at `d515b37`. The outline that 54% partition utilization
gives is derived in the specification (section RTL freeze and outline) and
stands as goals in the locked limits of both levels. A later RTL change needs a
reason from a report, a review row or a failing test.

Also closed: the specification, interface and review table; the bit-true
reference model with its self-tests; the full-size RTL of both levels; the
converter's abstract, timing views and simulation model; the benches of both
levels, passing through the sign-off command; constraints of both levels in
both modes; synthesis, scan, clock trees, routing and GDS at both levels;
the lane's abstract and timing views, one corner a session; the
equivalence of the placed lane with its RTL; the floorplan and scan check;
`signoff run --early` on both placed levels; coverage in CI.

Open:

- The block's size is over the planned 79,500 cells (123,324 placed,
  100,204 at synthesis), because the top's own logic is 2.5 times its
  estimate (the canceller's two complex multipliers). `MACS_PER_SIDE` stays
  2, since 1 would halve the throughput; see the first-synthesis record in
  `runs/`.
- The lane's timing view gives 0.055 ns less clock latency at the slow
  corner than the lane's own database (0.137 ns for `u_lane3`, whose clock
  pin has the lowest slew), so the top balances to the view and `u_lane3`'s
  registers arrive 0.08 ns after `u_lane2`'s on average. Flat timing meets
  setup and hold across both levels.
- The top's mutant check passes with one mutant to spare (27 of 30, 26
  needed). The survivors and why no legal input reaches them are in the
  benches record and the clean-rebuild record.

## Building and testing

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow's platform in `$FLOW_HOME`. `build/` holds
every generated file.

The test command, which CI runs:

    make ci

It runs the model's self-tests, the four-state reset check on the RTL,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with the
equivalence of its netlist and the floorplan and scan check (and that check
on a damaged layout, which must fail), the top's flow through global
placement on the lane's views, and `signoff run --early` on both placed
levels.

Sign-off and hand-off, outside CI:

    make signoff
    make handoff

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on the lane and then on the top (whose levels check reads the
lane's run), and then the project's own checks (`make own-checks`). `make
handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
and the converter's views in `build/handoff`.

Other targets: `make place-lane`, `make lane-views`, `make gds-lane`,
`make place-top`, `make gds-top`, `make equiv-lane`, `make check-floorplan`,
`make size-lane-macs1`, and the project's own checks `make reset-x-rtl
reset-x-netlist` (no control output unknown after the resets, four-state
simulation), `make count-sample-registers` (two registers from every
converter pin to every lane's down-converter input), `make scan-shift-lane
scan-shift-top` (scan shift through every chain), `make check-top-layout`,
`make flat-timing` and `make measure-clocks`.
