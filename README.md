# Aphid-SSP

Aphid-SSP is the receive processor of the towfish side-scan sonar. It takes
the port and starboard samples of the receive converter, separates four
overlapping sub-band pings in four lane partitions, cancels the cross-talk
between the lanes and writes range lines for the telemetry link. It is built
in IHP SG13G2 at 130 MHz (release 3.0; releases 1.0 to 2.1 ran at 115 MHz)
in two levels: the hardened lane partition
`aphid_lane`, placed four times, and the top `aphid_ssp` with the canceller,
the motion stage, the register ring and the receive-converter macro. The
design holds 17 SRAMs.

![aphid_ssp routed, the layout of run 74: converter macro at the west end, four lanes, the centre column with its five SRAMs](doc/pictures/aphid_ssp_routed.png)

The routed top of the tree after release 3.0, run 74 (`make pictures`
draws it and the other pictures in `doc/pictures` from the build).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), the notes for the SoC team
are [doc/integration.rst](doc/integration.rst) and the lane's budget set is
derived in [doc/budgets.rst](doc/budgets.rst). The flow's tools, their
versions and which one runs each step are in [tools/README.rst](tools/README.rst).

## After release 3.0

The tree after release 3.0 mends two faults of release 3.0 at the top's
ports, with no other change of function:

- A reply that has started on `ring_out` leaves whole when `rst_n` alone
  is asserted. `ring_node` takes each frame from the east crossing FIFO
  whole when it starts to send it, and only `ring_rst_n` resets its output
  stage (specification, sections Crossing and configuration ring and
  Resets). Release 3.0 cut such a reply short.
- A dropped line is counted when its last lane passes its last bin. The
  motion stage's clock gate now stays open for the count, which release 3.0
  took a frame late, or never while no frame ran.

The lane's RTL, layout and files are release 3.0's. The top was laid out
again (run 74), with its reset inputs' port buffers held and its antenna
repair 40% below the kit's limits. Both levels ran the whole sign-off and
every own check: the lane SIGNOFF PASS with the same GDS bytes as release
3.0, the top SIGNOFF OPEN on release 3.0's seven pending items alone
(section What is closed and what is open).

| Figure | Release 3.0 (run 68) | After release 3.0 (run 74) |
|---|---|---|
| top sign-off | SIGNOFF OPEN: setup +0.347 ns, hold +0.128 ns | SIGNOFF OPEN: setup +0.259 ns, hold +0.128 ns, DRC and LVS clean, same seven pending items |
| lane sign-off | SIGNOFF PASS: setup +0.065 ns, hold +0.103 ns, 35.6 mW | the same layout and figures |
| flat timing at 7.692 ns | setup +0.318 / +1.628 / +2.323 ns, hold +0.395 / +0.222 / +0.113 ns | setup +0.132 / +1.576 / +2.284 ns, hold +0.407 / +0.231 / +0.107 ns (slow / typical / fast) |
| flat timing at 8.695 ns | setup +1.321 / +3.326 ns, hold +0.395 / +0.113 ns | setup +1.135 / +3.287 ns, hold +0.407 / +0.107 ns (slow / fast) |
| one budget set in all four lanes | least margins 0.039 ns setup, 0.103 ns hold; sample bus at `u_lane3` 4.761 ns | least margins 0.038 ns setup, 0.080 ns hold; sample bus at `u_lane3` 4.760 ns of 5.000 |
| clock balance | lanes 0.033 / 0.043 ns apart | lanes 0.032 / 0.046 ns apart (slow / fast); registers of both levels 3.390 to 3.646 ns at slow, about 0.25 ns later than in run 73 |
| flat power at the workload | 137.312 mW | 137.206 mW, bar 159.2 mW |
| top cells | 5,461 flops, 482 hold cells, 43,827 placed | 5,525 flops, 427 hold cells, 44,012 placed (`make cell-classes`) |
| ring scan chain | 121 flops | 185 flops |

New benches in the project's simulator, at 7.692 and 8.695 ns, in CI and
the own checks: `make ring-reply` asserts `rst_n` from each byte of a
leaving reply and checks a register across `ring_rst_n` alone, and `make
dropped-lines` drops a line whose last lane passes in the last frame that
runs and reads the count. `make ring-reply-fault` and `make
dropped-lines-fault` run them on release 3.0's RTL and must see them fail.
The comparison with release 2.1 compares `ring_out_data` only while a byte
is valid, since between frames it keeps the last byte where release 2.1
cleared it on `rst_n` (comparison README). The run record is
[runs/2026-12-25-port-repairs.rst](runs/2026-12-25-port-repairs.rst).

The specification and the interface specification also state three rules
as the design has always behaved (the motion buffers' reuse with the output
stage, complete lines while the converter is off, the east FIFO's two
frame entries) and nine rules that they had left open.

| Configuration | Verdict | Run |
|---|---|---|
| `aphid_lane` | SIGNOFF PASS: setup +0.065 ns, hold +0.103 ns, 35.6 mW, 55.7% utilization | run 74, `ee0acce`; release run 76, `e310494` |
| `aphid_ssp` | SIGNOFF OPEN (run 74), SIGNOFF FAIL under the release bars (run 77): setup +0.259 ns, hold +0.128 ns, DRC and LVS clean; the seven pending items fail for the bench simulator's ping offer | run 74, `ee0acce`; release run 77, `e310494` |

`make signoff SIGNOFF_FLAGS=--release` and `make handoff` ran from a clean
clone of `e310494` with an empty build folder beside the lock (runs 76 to
78, 33 minutes in all). Both levels rebuilt to the same GDS bytes as run
74, the lane's release 3.0's. The lane passed with SIGNOFF PASS under the
release bars; the top passed 24 checks, the record check among them, and
ended SIGNOFF FAIL on its seven pending items alone. Every own check
passed. Rebuild it the same way:

    git clone REPOSITORY aphid-ssp && cd aphid-ssp && git checkout e310494
    make signoff SIGNOFF_FLAGS=--release
    make handoff

The hand-off set as `make handoff` wrote it in run 78, with the SHA-256
of each file (`build/handoff/SHA256SUMS`). Against release 3.0's set the
top's GDS, abstract, netlist, timing models, parasitics, resolved
constraints, flat timing reports and test notes changed, and the lane's
resolved `func` constraints changed in their comment alone; the 23 other
files are the same bytes.

```
c87f2236041e9595c7299411bdb0b638b21da334f70b95d01d82492fcfab2fbb  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
39de2321fd66901e183b16ee47b06ad7e5cd6f91b5eb9eb8fb18d7d6f3ef022f  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
be35f791275dab41f1914729275c3c9bb4834a4009a2d2a5915540815a163092  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
0a71b0c45fbcef5a68c00045c5e96f62982c397ff92b76cd9a8ce142cf4548fd  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
d176f8ae9092320e78a865f7aa99f3a1edfc727ac7c29ec0767d2e6bb31548f2  ./aphid_lane/aphid_lane.gds
fe26a0d1bb17b9136490a2cf45d1fe4d4735ca9790377f282a997c35b943be2e  ./aphid_lane/aphid_lane.lef
5a9fd86e5d7626c5cfa4edb2979665f29927fd61af7df0ff0aa40a087ab7423d  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
323c4868b72d114396121c5a7482df341e5eb15ae6e5664489ab3721ae65eb0f  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
9aee8681af648523cc196bba1fd102b26e2194dcaf4ecb491a84a011746b66a1  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
3dc1eb9f8d1205c2944617f42c8ea3e698b5c5f54ce8ab62f9a41b87bbc627d8  ./aphid_lane/aphid_lane.v
d896b31ae7d187148ada5817b719f5035537844aa288d005a2d0cf55cc1393a2  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
a1476ffc6112803eff45233be9c6c63eef0d934aa7ca22aa77cdf7c977fe166f  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
f18161c4c2b9f349f38d7e4a441b1940ffa3a5a7c5b98f939bbc451b752dac57  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
36b0ec5e728f924618e024324f00cbb19e60c29796c8e81df024ad04bccadc8e  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
d85f26acecf47e074bd0a7219fbf44796d47aadc695d856c963c37f90dff94ce  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
b7ebc96e122e0fcaffadf85c056d08b6645653e7c2c39ca290632e725583c525  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
64152d1e7febd1577c589217479958c2a3e941e0670ab88750b1f361c95786d5  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
9afc5bb3bef0ae989942d7187bf373b38eb9f96cc6dbe23d197a61c21b4f66eb  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
58528fa1c093ddb87738e337b4746f33e01bd13fb5da3d3eb9d4bf35540bde3b  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
44dc4403fc8e31108d16ef95b2c8128066b2ba900eadbaf9c16afef5e93faa38  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
1ee586365a15ed9413395224d6fab202459bb9dd6dc72200eae0b09036031607  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
e8f50629bc59a288563614bfc4387462129619edb950c34dbffbb906a9327744  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
8b77ad4e93dba5bc53520d4faa361448610723085a98110c2656abcb5fa3100e  ./aphid_ssp/aphid_ssp.gds
de847b4e5d419b2cd43b50673a47961ff2860f1319c84c821eec15864ac642b5  ./aphid_ssp/aphid_ssp.lef
a6918ac0ad7e85c522ee296b095dc993c2d471488ff6698dfe493c7c51184ed8  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
aa21cb783d211143c64d04768308250b4282d3ec79d3272dbed88db24f142e56  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
20d5324d215c1d17c499ff2bcdabb3244b6acb7e380aaa90583c2ebcefc410df  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
358b83f45ebe18960306bd009d6882d9759cefa809162987cd7c79660db3b5fb  ./aphid_ssp/aphid_ssp.v
a8a47f46dc6ccfee9cdda07be14c4833b92ea9c816246b7fb1b65492ef335da7  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
e366499c413217fb2f5641ca8fec6585908057f8328064ef95410bd64e8b18a7  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
a5bfc3bdea72ba95fee3d22fcfe5955be0df890ce39a74a7b3e09049ef11263c  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
9a2286f9541892e288b170e549462904baee38fddca126ec4d39469bfc0a9eab  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
b00f29ff15c30d4cd10b56ceda3ca487e73d8b4dd6ed7babca3d6d51f55407c1  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
80bb41be63ec0d324c9a669439353642613b63f295f53f63baf342a8449f3bfd  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
ec933ebb84bb5d5b84e39fc0f4f17324b3d06be59ddabf9a3063da398d8e67ef  ./aphid_ssp/flat_timing/budgets.rpt
01f6b46ca8e07a3ac23be38a55c1bd60e919b6380ef3b87899fec828fdc3d99f  ./aphid_ssp/flat_timing/fast.rpt
d406d541741b763b8d1b0c1d754f8677cb85d7b889ec16e647d2a9b1fdf60760  ./aphid_ssp/flat_timing/fast_budgets.rpt
1dc33c3c11eb4c84bcd5f5106136105f774b59e88a46cb968d1ec6b88a2e50d4  ./aphid_ssp/flat_timing/fast_converter.rpt
d70631b16668984e0a7b022e172764e1f5f0eb3a3c712461b5d4e9812434474e  ./aphid_ssp/flat_timing/fast_groups.rpt
9d55101180949999ec7a1d903bf929e206f48f6a4536aaa3b180f45a7d4d35e9  ./aphid_ssp/flat_timing/fast_paths.rpt
b689a1af47c3d12ab0570812d41d3a3290cac485dfab217bc5b7b483fc867161  ./aphid_ssp/flat_timing/fast_samples.rpt
311fdbbd0da9dbf9853408c425296d422761ee647229447299b0083497ca3951  ./aphid_ssp/flat_timing/slow.rpt
1c89c41af416a89aa87aa0e540a2bd3e172ef203be3127e277166a86d3257dbe  ./aphid_ssp/flat_timing/slow_budgets.rpt
a7aebf921f8fdb1bbebff23d8d44f19a9c8cddd3a77ca25c069050b9357958c8  ./aphid_ssp/flat_timing/slow_converter.rpt
54fb33fafb0cdb6cebe0febda716221cee94ea60d00e550fe4181a575031646e  ./aphid_ssp/flat_timing/slow_groups.rpt
918eb6ffd2253b960e65ce3f024fedf1eb6839d6721b76f88824ac220fce1329  ./aphid_ssp/flat_timing/slow_paths.rpt
dc2cd7f3d64cec4126634a3ddbc18e12634c4f76401a5e4f39a3abf6389857eb  ./aphid_ssp/flat_timing/slow_samples.rpt
d65ebdeb80b7e0b83593bcc4759e88956ebe7e06afc9ae24b05c3323779257d0  ./aphid_ssp/flat_timing/typ.rpt
024ce264a208447a1597e43c9bd38e4e0a88e9569ffa833bad48be5db4a380d4  ./aphid_ssp/flat_timing/typ_budgets.rpt
037593b0acdef915ba9278c629a536f437667ff6ea6735a26ea8310e7c0f5222  ./aphid_ssp/flat_timing/typ_converter.rpt
43a21a042bab1ab842be45aef0e7d756093dda6b2c071ae577ef5a7ec2873f9f  ./aphid_ssp/flat_timing/typ_groups.rpt
240ed292dda2a1b37bd0a67e5587f76ecceed70a1369b0cd3397544370473244  ./aphid_ssp/flat_timing/typ_paths.rpt
b11c4998779ada5b97cb52c811c652b014859c8774910aed9a5a464ee102cc06  ./aphid_ssp/flat_timing/typ_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
622e8a655f50518f05e14a60dacf42f91268534e0170f5a1765b853d09e5a99c  ./aphid_ssp/test_notes.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```

## Release 3.0

Release 3.0 is a 130 MHz speed grade of the block: `clk` runs at 7.692 ns
instead of 8.695 ns, with release 2.1's function, outline and pins, as a
base-layer respin for the SoC's high-frequency towfish. `conv_clk` is
`clk`/2 (65 MHz) and `ring_clk` stays at 40 ns. A converter pair every 16
`clk` cycles is now 8.125 MS/s a side, 253.9 kS/s after decimation, and the
correlators make 2,031 M complex MAC/s (507.8 a lane). The neighbours'
figures stay in ns (ping inputs 3.9 ns, range outputs 4.35 ns, ring ports
16 ns, the converter's 3.0 ns data valid and 0.8 ns hold). The block still
runs at 115 MHz with release 2.1's rates. The specification, the interface
specification and the integration notes give the new clock, the rates, the
software values that follow the sample rate, the conditions of the grade
and the 4-cycle ring byte spacing that every node must take.

Release 2.1 at 7.692 ns missed by 0.536 ns in the lane, 0.187 ns in the top
and 0.667 ns flat, all of it in the correlator's MAC pipeline, the
down-converter's adders and the canceller's step decode (speed record,
section Starting point). Release 3.0 fixes each class at its cause:

- the correlator registers each bank's operands after the tap select and
  the two terms of each complex product, and starts one accumulator of each
  component at the rounding bias, so that no stage adds more than two
  operands; the frame's result is still ready at lane cycle 508 and no port
  moved;
- the canceller decodes its input select a cycle ahead;
- synthesis takes the constraints' 5% late derate into its estimate, which
  had called 7.692 ns met while the derated paths missed;
- `scan_en` is timed as data at both levels in the shift mode at 40 ns,
  from the pad through the lanes to every SE and TE pin (on both test
  clocks), which no mode did before;
- hold is repaired on the routed wires' own extraction at both levels, and
  at the top the electrical rules and setup are repaired there first;
- the top's scan chains are stitched in clock groups, so that a scan hop
  seldom crosses from one clock gate's tree to another's, where the
  derates on the unshared clock paths had taken 1,656 more hold cells;
- the top's own regions are trimmed with the lanes on the routed wires,
  by their register means timed flat with the lanes' own netlists, since
  the lanes' views read their clock feedthroughs up to 0.070 ns late.

The settling register of release 2.1 is now RTL and stays off the scan
chains. Release 2.1's RTL, bench, case, model and reset-check patches are
folded into `rtl/`, `tb/` and `tests/`; the change's configuration and the
2.0 and 2.1 hand-off targets are retired from the build and CI, and their
records stay.

The sign-off command's bench simulator runs an intra-assignment delay on a
non-blocking assignment as a blocking delay. In the locked top bench's ping
offer that puts `ping_data` 7.8 ns after the `clk` edge (two delays of 3.9
ns), after the next edge at 7.692 ns, so every design with `ping_ready`
high takes a stale word there: the locked top bench fails in that simulator
on release 2.1's RTL as well, from a period of about 7.8 ns down. The top's
`bench`, `gatesim`, `coverage` and `mutants` checks therefore stay open in
the pending list with reasons that start with `tool:`. Every case of the
same bench runs in the project's simulator instead, which takes both delays
from the edge, on the RTL and on the final netlists (`make bench-top-rtl`,
`make bench-top-netlist`, in CI and in `make signoff`). No own measure
stands in for the top's coverage and mutant figures.

What it measured, against release 2.1 (release 2.1's figures are at its
own 8.695 ns):

| Figure | Release 2.1 | Release 3.0 | Runs |
|---|---|---|---|
| clock | 8.695 ns | 7.692 ns, synthesized, placed and routed | 51, 59 |
| correlator throughput | 1,797.0 M complex MAC/s | 2,031.3 M complex MAC/s (bar 2,030), in the project's simulator | 60 |
| lane sign-off | SIGNOFF PASS, setup +0.180, hold +0.062 ns, 30.8 mW | SIGNOFF PASS, setup +0.065, hold +0.103 ns, 35.6 mW | 46, 51 |
| top sign-off | SIGNOFF PASS, setup +0.816, hold +0.060 ns, 152.8 mW | SIGNOFF OPEN: setup +0.347, hold +0.128 ns, DRC and LVS clean; bench, gatesim, coverage, mutants, power, drop and the throughput goal open on the pending list (tool) | 48, 68 |
| flat timing, both levels | at 8.695 ns | setup +0.318 / +1.628 / +2.323 ns, hold +0.395 / +0.222 / +0.113 ns (slow / typical / fast) | 68 |
| flat timing at 8.695 ns | | setup +1.321 / +3.326 ns, hold +0.395 / +0.113 ns (slow / fast) | 68 |
| one budget set in all four lanes | held | held; least setup margin 0.039 ns (`u_lane2`'s sample feedthrough), least hold margin 0.103 ns (`u_lane1`'s registered outputs); sample bus at `u_lane3` 4.761 ns of 5.000 | 68 |
| converter interface at the macro pins | data setup +1.888 ns (slow) | data setup +1.152 ns, hold +1.102 ns; controls setup +3.069 ns, hold +0.219 ns | 68 |
| clock balance | lanes 0.014 ns apart (slow) | lanes' register means 0.033 ns apart (slow), 0.043 ns (fast); top regions 3.157 to 3.248 ns at slow, trimmed on the routed wires | 68 |
| flat power at the workload | 134.100 mW | 137.312 mW, bar 159.2 mW (2.1 scaled to 130 MHz, plus 5%) | 68 |
| AVDD drop | 0.011% at 8 mA | 0.011% at 8 mA, 0.013% at 9.04 mA (estimate) | 68 |
| lane utilization | 54.5% | 55.7% (54% +- 2) | 68 |
| placed cells (routed) | 4 x 20,251 + 42,871 = 123,875 | 4 x 20,259 + 43,827 = 124,863 | 51, 68 |
| benches | every case at 8.695 ns | lane: every case in sign-off at 7.692 ns, on both netlists from four starts; top: every case in the project's simulator at 7.692 ns on the RTL and the routed netlists; both benches at 8.695 ns on the RTL and the routed netlists | 51, 60 |
| comparison with release 2.1 | | 24 runs at 7.692 ns with no mismatch at the ports, frame-edge pings included, pings and range words in release 2.1's cycles; the planted one-cycle, late-stamp, late-ready and stall-slip faults fail | 65, 68 |
| mutants, coverage | lane 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20; 100% | lane 28 of 30 and 18 of 20, coverage 100%; top open (tool) | 51 |

Cells by class against release 2.1 (`make cell-classes upsized-cells`,
routed): the lane has 2,688 flops (2.1: 2,694; the operand and term
registers replace the product registers), 11,352 logic cells of which 277
above the smallest drive (12,015 and 260), 2,290 setup repair buffers
(2,189) and 862 hold buffers (205). The top has 5,461 flops (5,459: the
settling register and the step decode), 24,363 logic cells of which 1,734
above the smallest drive (23,771 and 1,945), 2,025 setup repair buffers
(1,612) and 482 hold cells (385); run 59 had 2,138, 1,701 of them from the
hold repair on the routed wires, until the chains were stitched in clock
groups (speed record, section Scan chains in clock groups). At synthesis the lane has 15,864 cells (16,442) and the top
34,546 (34,128).

The records: [the speed record](runs/2026-12-24-release-3.0-speed.rst)
(where release 2.1 stood at 7.692 ns, each fix by class and what it
gained, the hold attempts, the final worst paths and the margins against
release 2.1), [the comparison with release 2.1](tests/compare/README.rst)
and the runs table. The review rows S1 to S8 are in
[doc/design_review.rst](doc/design_review.rst).

Release 3.0 is commit `7afd58d`. `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` ran from a clean clone of `7afd58d` with an empty build
folder beside the lock (runs 69 to 71, 43 minutes in all): the lane passed
with SIGNOFF PASS under the release bars and the same GDS bytes as runs 51,
58 and 68. The top rebuilt to the same GDS bytes as run 68 and passed 24
checks, the record check among them, but ended SIGNOFF FAIL, since the
release bars allow nothing open and its bench, gatesim, coverage, mutant,
power, drop and goal checks are the pending items above. Every own check
passed (flat power 137.312 mW against 159.2 mW). Rebuild it the same way:

    git clone REPOSITORY aphid-ssp && cd aphid-ssp && git checkout 7afd58d
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Two earlier release runs of release 3.0 gave the same lane: from `7e5542d`
(runs 55 to 57, with the flat power fix of `29d5ecd`), a top whose routed
hold repair worked to 0.12 ns (run 52: setup +0.414 ns, hold +0.144 ns,
2,727 more cells), and from `4a46ed4` (runs 61 to 63), run 59's top with
its chains stitched by location (setup +0.475 ns, hold +0.125 ns, 2,138
hold cells). `7afd58d` replaces both.

| Configuration | Verdict | Run |
|---|---|---|
| `aphid_lane` | SIGNOFF PASS: setup +0.065 ns, hold +0.103 ns, 35.6 mW, 55.7% utilization | runs 51, 58 and 68, `9a98e83`, `68038f7` and `9f1b4fc`; release run 69, `7afd58d` |
| `aphid_ssp` | SIGNOFF OPEN (run 68), SIGNOFF FAIL under the release bars (run 70): setup +0.347 ns, hold +0.128 ns, DRC and LVS clean; the seven pending items fail, all for the bench simulator's ping offer | run 68, `9f1b4fc`; release run 70, `7afd58d` |

The hand-off set of release 3.0, as `make handoff` wrote it into
`build/handoff` in release run 71, with the SHA-256 of each file (the list
is `build/handoff/SHA256SUMS`). Every file of the lane and the top is new
against release 2.1; the converter's views and the top's abstract but for
its antenna figures (`make check-abstract`) are release 2.1's. Against the
set of `4a46ed4` (run 63) the top's GDS, abstract, netlist, timing models,
parasitics, resolved constraints and flat timing reports changed, and the
27 other files are the same bytes. The integration notes describe
each file.

```
c87f2236041e9595c7299411bdb0b638b21da334f70b95d01d82492fcfab2fbb  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
56bc18c3c0a23f9b39fa27664cdb4e946f704bdd75f8b36528d6390b92723974  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
ac1daceb56be9f439cfe0735b88a62df3652d7e793687522795dc8401dc3dce9  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
652315dfdd85a4294841b9388841d5d989f5bd463ce475e30e618aa138803469  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
d176f8ae9092320e78a865f7aa99f3a1edfc727ac7c29ec0767d2e6bb31548f2  ./aphid_lane/aphid_lane.gds
fe26a0d1bb17b9136490a2cf45d1fe4d4735ca9790377f282a997c35b943be2e  ./aphid_lane/aphid_lane.lef
5a9fd86e5d7626c5cfa4edb2979665f29927fd61af7df0ff0aa40a087ab7423d  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
323c4868b72d114396121c5a7482df341e5eb15ae6e5664489ab3721ae65eb0f  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
9aee8681af648523cc196bba1fd102b26e2194dcaf4ecb491a84a011746b66a1  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
3dc1eb9f8d1205c2944617f42c8ea3e698b5c5f54ce8ab62f9a41b87bbc627d8  ./aphid_lane/aphid_lane.v
d896b31ae7d187148ada5817b719f5035537844aa288d005a2d0cf55cc1393a2  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
a1476ffc6112803eff45233be9c6c63eef0d934aa7ca22aa77cdf7c977fe166f  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
f18161c4c2b9f349f38d7e4a441b1940ffa3a5a7c5b98f939bbc451b752dac57  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
36b0ec5e728f924618e024324f00cbb19e60c29796c8e81df024ad04bccadc8e  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
d85f26acecf47e074bd0a7219fbf44796d47aadc695d856c963c37f90dff94ce  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
b7ebc96e122e0fcaffadf85c056d08b6645653e7c2c39ca290632e725583c525  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
64152d1e7febd1577c589217479958c2a3e941e0670ab88750b1f361c95786d5  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
9afc5bb3bef0ae989942d7187bf373b38eb9f96cc6dbe23d197a61c21b4f66eb  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
58528fa1c093ddb87738e337b4746f33e01bd13fb5da3d3eb9d4bf35540bde3b  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
a9928165869b4ad067a5145fb243b4a43b67f9533379ed9bc7826c701fb4fa62  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
a8150ed4dacc002224a35122123ed1b27efff1f91c78c6ec6a79e47323d8eec4  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
4ecad2d65aaa2a12ae88328aa08af87c6a9a8f0a8516931d345af69cbb83009f  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
4735da7c3881ca5d869cbb58615e01f4cd0a9570dc2401f0f8fd6518e48360a4  ./aphid_ssp/aphid_ssp.gds
2e86b00aaf602567a6f4bb0da1a3be4b8945590d35098ab538fb44d7483564df  ./aphid_ssp/aphid_ssp.lef
77ce5578baf9a59635e56f4589bdf047fcb1e00f63617541a340294f05e90e17  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
fc321991d499b84bab556d70732a55aa3501bcdb20f861595904b22110ef3e72  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
2aaf08b290e894698a6d7839814afa68a603ae94efca85e8e2e9efea4a643cc9  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
42073a0882d38b74964dda611b30d4d853888935ac0d4a624bb140b5c6765cfa  ./aphid_ssp/aphid_ssp.v
c6633d74ed978da3c1c059f51bbdb468e8f6012b49198ff752521da81ea50d47  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
130db43857beae52211c4d4839dc1fa618b27306d23424e7ea9c3a3a6e5a86d4  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
9acb124e0936da531708649fb494f69724837f1974951eed2470c042578a13c7  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
eae94d63a0c8b43b2817202a850d98a122754d0b2304751b8c8ea464fd1d16b7  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
334a4454de2773308a8da5e025e2e5ad123476240f241a0ba02be0845eb7b75f  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
fbbbe7fbd6df659f8b733034852d4f27ac2aa3e984326f13f09c668947ab3f78  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
7ef48c89ff3fe306b7000a376aed3f9b9bdafa98a0566d70dea533e93f7fd678  ./aphid_ssp/flat_timing/budgets.rpt
eff09f14352d8ce54220818314cbc48fe8d38774a321e21cd1c26dd0086b4dc2  ./aphid_ssp/flat_timing/fast.rpt
1aab4329342204e7ffe68351606b8a8ce5f6f0694295fabb6d4ac06a0a712115  ./aphid_ssp/flat_timing/fast_budgets.rpt
d8fca319607f52ebb072fd8f7b3adfaecab10f3c2c874a2c20484c7e5c2d2b8a  ./aphid_ssp/flat_timing/fast_converter.rpt
af5b113fadadfd2ebc284551e10a45e9033bd2a0c070d296859186d985793463  ./aphid_ssp/flat_timing/fast_groups.rpt
553d0bad178b1bf3abed95b18ff70cb63dcb782a5eb28f2fef126c13d9ab7933  ./aphid_ssp/flat_timing/fast_paths.rpt
1fca05fc26d97136bdcdf7aedc345904c30881550e855ff00879acf9e317b07e  ./aphid_ssp/flat_timing/fast_samples.rpt
e2eb59e2816b59c80c4d5d9c113c0434c14ea6787d2c36e783cf54ed14eb6777  ./aphid_ssp/flat_timing/slow.rpt
9bb87ff6cdfde705a96a6f9a713a0e570579961de826342aacc1d88434301b49  ./aphid_ssp/flat_timing/slow_budgets.rpt
6e90d6c34d3779ea23a78843d6206d9959efdecd78c8dda7ce44ce2e5520d1e3  ./aphid_ssp/flat_timing/slow_converter.rpt
7b23ebcc82cac3a9062c5c09d23d7a7e8bd4fcb35e05e78391752f87fb1460b7  ./aphid_ssp/flat_timing/slow_groups.rpt
ebea2440b54bea7a7d99a6a533f62585c7c42aec167f0a3702da08d0e173676d  ./aphid_ssp/flat_timing/slow_paths.rpt
b1d6a0720dcc4f95443088f212b9773381b817362bdbc8d208f505cdd2c68edf  ./aphid_ssp/flat_timing/slow_samples.rpt
ff53e523aadec00b4c3ea21f271c2bac1ab2f5ee10a13785dadcb33d5cb82821  ./aphid_ssp/flat_timing/typ.rpt
c65c6ced5ee45d0179638a7802382459c8cc715f31cb44eaa2585f8f30d3d9e5  ./aphid_ssp/flat_timing/typ_budgets.rpt
fe9b06516a0dd14ceb07b76f605845534a4352aa6a9ee271798c57f57170ae5d  ./aphid_ssp/flat_timing/typ_converter.rpt
706eed92487e670acf86d154f0823d9b6460f472df8dc625d0dcb58d8b9b1a30  ./aphid_ssp/flat_timing/typ_groups.rpt
6e2815892dc86824839e923886760fafe20295c006abe20b12eba137f478b32b  ./aphid_ssp/flat_timing/typ_paths.rpt
53a8e7d9b69be155943a0559df2da2110ac910b97e2722655ca9ec4fc1cf0c9d  ./aphid_ssp/flat_timing/typ_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
ab720fbfa0960d0efe03efcf8dbf8bb7a287ab209fcf08bd40ba76f64f73d8c5  ./aphid_ssp/test_notes.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```


## Release 2.1

Release 2.1 discards the receive converter's first pair after every rise of
its `en` pin. That pair comes from a sample-and-hold that is still settling
and is not a conversion. The block now neither numbers it, marks it, sends
it on the sample bus nor starts a lane frame with it, whether it arrives
inside the start delay or after it, and every rise of `en` counts: after a
reset, after a disable by `CONV_CTRL.en` and after `scan_mode` has held
`en` low. From the second pair on, pairs are taken as in release 2.0. The
specification (sections Converter interface, Converter enable and Modes and
test) and the integration notes give the rule, the bound on a `scan_mode`
pulse (at least four `clk` cycles, its edges clear of the macro's control
window) and the software sequence, which is unchanged.

The change was made as a metal-only change of release 2.0, the way a block
owner makes one after tape-out of the base layers. At its commit, `make`
rebuilds release 2.0 from `rtl/`, `tb/` and `tests/` to the same GDS bytes
and hand-off checksums; the RTL, bench, converter model and case changes of
2.1 are patches in `eco/eco2` there, applied to a copy under `build/`.
Release 3.0 folded them into `rtl/`, `tb/` and `tests/` and retired the
change's configuration from the build. A script on
the routed 2.0 top (`eco/eco2/layout.tcl`, with the procedures and make
rules that the trial change shares) connects four cells of the spare group
`spare_g0` beside the converter's control pins: a flop on an ungated
`clk` leaf that marks the settling pair, and an OR, a NAND and an AND that
form its next state and hold back `dvalid` while it is set. No cell is
added, removed, resized or moved, fill included; ten nets are rerouted on
Metal1 to Metal4. The lane, the top's abstract, pins, outline and clock
tree are release 2.0's.

![release 2.1's change beside the converter: the top's wiring on Metal1 to Metal4 in grey, what the change added in red and removed in blue](doc/pictures/aphid_ssp_eco2_change.png)

The change beside the converter (the empty area on the left), drawn by
`make eco2-picture` at `9862629` from the GDS of release 2.0 and of run
44's layout:
the top's wiring on Metal1 to Metal4 in grey, what the change added in red
and what it removed in blue.

What it cost and what it kept:

| Figure | Release 2.0 | Release 2.1 | Runs |
|---|---|---|---|
| top sign-off | SIGNOFF PASS, setup +0.816, hold +0.060 ns | SIGNOFF PASS, setup +0.816, hold +0.060 ns; no margin of any mode or corner moved | 40, 44 |
| frozen figures | | 0 cells added, removed, resized or moved; 10 nets rerouted (bound 14, set from the edit list before routing) | 44 |
| masks | | Metal1 to Metal4 and Via1 to Via3 of the top; every base layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 are 2.0's (`make check-masks`) | own checks after 44 |
| lane and abstract | | every lane file of the hand-off set and the top's abstract byte-equal to 2.0's (`make check-handoff-2.1-lane`) | own checks after 44 |
| top sign-off power over the workload window | 152.761 mW | 152.77 mW | 40, 44 |
| flat power at the workload (own measure) | 134.096 mW, 89.2% of 1.1 | 134.100 mW, 89.2% of 1.1 | 41, own checks after 44 |
| converter interface at the macro pins (slow) | data setup +2.112 ns | data setup +1.888 ns, through the new AND; controls unchanged | 41, own checks after 44 |
| touched paths, worst hold at fast | | +0.189 ns through `en`, +0.240 ns into the flop, +0.382 ns from the flop into the capture logic | `make eco2-nets` |
| function | | the patched bench's new cases pass; it fails on release 2.0's RTL (late enable, disable and enable) and on an RTL that discards two pairs; mutants 26 of 30 and 16 of 20, coverage 100%; 1,797.0 M complex MAC/s | 44, bench record |
| equivalence | | `rtl` against the patched RTL and `equiv` against 2.0's synthesized netlist with the change pass; the project's checker proves that netlist equal to a fresh synthesis of the patched RTL (`make eco2-equiv-synthesis`) | 44, change record |

The flop is the one register off the scan chains besides the
synchronizers' first stages. It is set whenever `scan_mode` holds `en` low,
so scan cannot test the four cells of the change (test notes, in the
hand-off set). The sign-off's `equiv` check left the canceller's threshold
product undecided against a fresh synthesis of the patched RTL, which
redraws the whole top, so it compares the changed layout with release 2.0's
synthesized netlist carrying the change, and the project's equivalence
checker ties that netlist to the fresh synthesis; the change record says
how.

The records: [the change](runs/2026-12-24-release-2.1-change.rst) (spares
and places, nets cut and tapped, rerouted nets by layer, masks, timing of
the touched paths at both corners, frozen figures, scan, equivalence,
margins against 2.0), [the bench](runs/2026-12-24-release-2.1-bench.rst)
(the converter model's settling pair, the new cases, the failing runs) and
[the SRAM gate bench](runs/2026-12-24-sram-gate.rst). The review rows M1 to
M9 are in [doc/design_review.rst](doc/design_review.rst).

Release 2.1 is commit `9862629`. `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` ran from a clean clone of it with an empty build folder
(runs 46 to 48, 68 minutes in all): SIGNOFF PASS on the lane, the 2.0 top
and the 2.1 top under the release bars, with the lock check passing,
nothing pending and the record check passing against runs 39, 40 and 44;
every own check of both tops passed, among them the mask comparison, the
flat power of 2.1 (134.100 mW, 89.2% of release 1.1) and the proof of the
edited netlist against a fresh synthesis. Release 2.0 rebuilt to the GDS
bytes and the 60 hand-off checksums of its section below, and 2.1's layout
streamed to the same GDS bytes as run 44. Rebuild releases 2.0 and 2.1 from
that commit in a clone with no lock beside it, since the lock now holds
release 3.0's limits:

    git clone REPOSITORY aphid-ssp && cd aphid-ssp && git checkout 9862629
    make signoff
    make handoff

Run 49 did so after release 3.0 began: SIGNOFF PASS on the lane, the 2.0
top and the 2.1 top (the lock check not applicable there), every own check
passed, and `make handoff` wrote release 2.0's set (`build/handoff_2.0`)
with all 60 checksums of its section below and release 2.1's
(`build/handoff`) with all 61 checksums below.

| Configuration | Verdict | Run |
|---|---|---|
| `aphid_lane` | SIGNOFF PASS: setup +0.180 ns, hold +0.062 ns, 30.8 mW, drop 0.064% | run 39; release run 46, `9862629` |
| `aphid_ssp` (release 2.0) | SIGNOFF PASS: setup +0.816 ns, hold +0.060 ns, 152.8 mW, drop 0.61% | run 40; release run 47, `9862629` |
| `aphid_ssp_eco2` (release 2.1) | SIGNOFF PASS: setup +0.816 ns, hold +0.060 ns, 152.8 mW, drop 0.61%, 1,797.0 M complex MAC/s; frozen with the base layers held, 0 cells added, removed, resized or moved, 10 nets rerouted | run 44, `75cabb6`; release run 48, `9862629` |

The hand-off set of release 2.1, as `make handoff` wrote it into
`build/handoff` in release run 48, with the SHA-256 of each file (the list
is `build/handoff/SHA256SUMS`). Against release 2.0 (`build/handoff_2.0`),
every lane and converter file, the top's abstract, its resolved
constraints and its pin tables are unchanged byte for byte. The top's GDS,
netlist, timing models, parasitics and flat timing reports are new, and
`test_notes.rst` is added. The integration notes describe each file.

```
b55427542a609cf1eb876da4c5385e737310ea86fd0bd46a34400babbe47f92c  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
3d550fcbd87082bc7ff9af5c08c41aef359af9a75b548be29cedbf336bfe2958  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
2c171d779c311b7fdac163b9cb70941d9d070aaa37ea334d269aee81178c3779  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
c128a3eb3b087c5988c5cb81d3672851ee3de94f3161e8b76ae5a10e2d4aebe7  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
97849b97cc4ae1812125106f13c76f70e419bf5e05226d95857b5d42fdcbbca5  ./aphid_lane/aphid_lane.gds
379cc7065c27bc770e1fac5bb8796493e5f5439770a8f9116a12bb6b1dc6130d  ./aphid_lane/aphid_lane.lef
32baab96fed1d4ef627b08f1a10c6a6cfcc08218ee233829fde9eaaa1ae6ba35  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
8cd6049d23ee40d1e12de3703164ab63c4af17d9c82791c429e3d98782e09a1d  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
23245a32f338103dfe2e4c9b07add95aa35607fe37c004b0ced0c7940c10455b  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
82aec570932f976b7560aa7e1cb986dcd6f7cceecf8752f5c8480a51eeb80986  ./aphid_lane/aphid_lane.v
e200d0c591b77974a6da24dd84eed2a652ca9b04077d34653cdaae283f75b646  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
bc6ad1b79c4db0276d8290dd1b2b3da8e610ecd9c737bd28a789ada3ea8d5681  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
0bec1e04e815e5918fa7b9f794db94727f6a186ad8553167fd00c86e2c5b4d08  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
4ccc8bee4662f390031e3d9fd9ba1939ed6e3ba17139616249b3f44a06835e43  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
40267dc2239c444f047ae346ecd9a491b4a1db4bb6a03ce2b4452cd58eb37715  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
a299a5d51110f70dbf8e753fbe782017608f17ea8d0b78665bad2a5f0c943304  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
a9f7483e37df57603c11daa272a70576c7c42de1bc7c7fb4f35b125463c092a0  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
84b125694031ee99ed318ae6d600da984662c234d6f73c0064d61d777f074e31  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
208dfc67b983c325eae07c931ffc3103d21416d53dd12684d900ba2d251f3265  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
3ffb1bdf991ee6e63120a076f11060b46238eec0e48ffc6cf241320d866a4e65  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
03bfca60a11455d9758c29e0324c7816df280753d9830497ae44588ddad7ac39  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
39d98378d0449c817ed60c4fb8da0d500bede0d78da46b2e69cbef44e323230a  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
06ea8cc4cf17efaad302e2c41147e19ec3a486294417494612d0a99efdef28b9  ./aphid_ssp/aphid_ssp.gds
2fab8ead1db2c346d451c290bbc862dc3bfa7347cdfbc76ecbc28e0625c0051f  ./aphid_ssp/aphid_ssp.lef
dc5afe5717e477ba50722cf9be1adfeb6561cbde16daaffcee5fe16a721db861  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
3a76114bd5c501a30cab06138f6c54aec2bfa8b47e24b11720b602f32af2d49e  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
9f75252cb0b1844cb9117f63a7660147a72f3fa46ca413929cdcb0c8482b1972  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
bf85afb2541e73b8dd0b4b06ccb72ed394c004a7615a2123f7839449e0bf196d  ./aphid_ssp/aphid_ssp.v
2b2eaae1b15994231c5132b4b1b0524b7a03bcc7e740970f4c779e5d1a5ee9dc  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
8dc44b490c0c045fd3e0230cdfef4244646e3f2a7699918ad1ea7bc2202fc297  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
fc3402fc4bdd4aea69d1cc28af908e5acd4cb524fd820e8d2b414f7d0cd36b40  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
b88fdf8ef788d1e5e5d25dcf683eda1667fc3d03094bf6672f81f3d7a7a491e4  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
0f14965267e2e0889abdd1e0c93c5653d70bc19495a832d0860f3e8771ab21de  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
1f5a89d55d036d48468e183e138852ce7edcf395f49e5343fb18def8d97cc45a  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
0b838d6b9afd28abb92bbf115711b36e05d190dac1fe15f55d77ae9c3f6ae1bf  ./aphid_ssp/flat_timing/budgets.rpt
cf83c38f0b055d8f1ca9c4b73f56c058d961227c7c743471d479f259db8ed4d4  ./aphid_ssp/flat_timing/fast.rpt
ee87ccf77b0a41079e4cadba6a51b39bdec9a66b1fc163397cadd5d0a6599ba9  ./aphid_ssp/flat_timing/fast_budgets.rpt
552a074de5075470d6f5b57b3df1b3eaa0d06e03e4d3c41c14b91fb63ab67d35  ./aphid_ssp/flat_timing/fast_converter.rpt
e92a354a5fe7363e709200ce9bd0013153309ffc6d8201439ff90acc89d684f2  ./aphid_ssp/flat_timing/fast_groups.rpt
65508ec534fb39029daf56dbd29eed6e2bf4677ba79a29f9fbddc12454d5827c  ./aphid_ssp/flat_timing/fast_paths.rpt
2aa233a3e649a7158794a06109759b44b6b7cab73dc85712af2011cb8cdadd32  ./aphid_ssp/flat_timing/fast_samples.rpt
9e7ffb55b821a6b06b5061a648b00595fc9433c5415fe8f384398a18a37cf411  ./aphid_ssp/flat_timing/slow.rpt
e3223f8f79c1e633ad9a291c481c89a8eed991d4520de8d11c727b5db2751fc1  ./aphid_ssp/flat_timing/slow_budgets.rpt
3c8af3309bf3aed970778e280a3ad9970b27462d16f03a4581bde83f7df94ca9  ./aphid_ssp/flat_timing/slow_converter.rpt
67d13ec1ea4bf189d904e286562ddd57a8a4fbd23304e93af8b5258a583d4c04  ./aphid_ssp/flat_timing/slow_groups.rpt
e506e5eb5e506bd86c60ddd0fd7c35beacf2021ed55137e9d25b377bf9ca6694  ./aphid_ssp/flat_timing/slow_paths.rpt
cdd814a9399910bab374539ad869d60281afffbfea0a7a97e0cb47e4b7ccfcec  ./aphid_ssp/flat_timing/slow_samples.rpt
249a6a0fc77acde3a1d4c91db51fda3e5d3d23835ab81d6dbf5c412cb07ea182  ./aphid_ssp/flat_timing/typ.rpt
3943958895ca73404b4ab3e8efe238769d5357c2acba3b4f0e55b0347a667cc6  ./aphid_ssp/flat_timing/typ_budgets.rpt
33d12fe34844b181be467925933675ec7a4ed13290929f832dac3a6f42c36dd7  ./aphid_ssp/flat_timing/typ_converter.rpt
38c5fd51db4f5e682931a519172b93006201f3a4fd1a2584d6101f411c515928  ./aphid_ssp/flat_timing/typ_groups.rpt
d74641baeb86762b9721bf11d51a3545f2f197b45f2c33f66ccf63fb08a5cd3c  ./aphid_ssp/flat_timing/typ_paths.rpt
829c507e9def7fa073175595c7f051e165136d6bccbde61fe368f7e109ec481b  ./aphid_ssp/flat_timing/typ_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
c5235b75e781bc097643afbc5e0ce6c30176f07db4b1063022eae8540b385cb4  ./aphid_ssp/test_notes.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```

## Release 2.0

Release 2.0 makes new base layers for both levels with three aims: the
function stays release 1.1's, the whole block's power at the workload
falls by at least 10%, and both levels hold spare cells for later
metal-only changes. It is a drop-in replacement for release 1.1: outlines,
pins, pin order, port budgets and the converter interface are unchanged.

What changed and why:

- Clock gates on every register that holds between loads, and on every
  SRAM output register, which loads only after a read (specification,
  section Clock gates). The flat measure of release 1.1 showed the clock
  network at 27% of the block and free-running flops at about 5 uW each.
- The canceller reads a source lane's kernel word only when that lane has
  a detection; the kernel memory took 2.9 mW for reads whose products were
  zero.
- The top's clock tree is built from `sg13g2_buf_4` and `sg13g2_buf_8`
  (the tree builder had chosen `sg13g2_buf_16` leaves), and the lane's
  clock feedthrough keeps its `sg13g2_buf_8`. After detailed routing the
  lanes are trimmed on the extracted wires, which the global routes had
  misjudged by up to 0.085 ns.
- Spare groups in both levels, 34 in the lane and 95 in the top, with an
  own check of their placement and ties (specification, section Spare
  cells; integration notes), and a trial metal-only change that uses one
  spare gate and one spare flop on a copy of the routed top.

| Figure | Release 1.1 | Release 2.0 | Runs |
|---|---|---|---|
| flat power at the workload window (own measure, `make check-flat-power`) | 150.334 mW | 134.096 mW, 89.2% (target at most 90%) | 30, 41 |
| top sign-off power over the window, lanes at their own run | 179.408 mW | 152.761 mW | 29, 40 |
| lane sign-off power, sustained run | 35.914 mW | 30.801 mW | 29, 39 |
| lane sign-off | SIGNOFF PASS, setup +0.198, hold +0.041 ns | SIGNOFF PASS, setup +0.180, hold +0.062 ns | 17, 39 |
| top sign-off | SIGNOFF PASS, setup +0.558, hold +0.058 ns | SIGNOFF PASS, setup +0.816, hold +0.060 ns | 22, 40 |
| flat timing, setup slow / typical / fast (ns) | +0.362 / not timed / +3.115 | +0.336 / +2.406 / +3.132 | 22, 41 |
| flat timing, hold slow / typical / fast (ns) | +0.185 / not timed / +0.032 | +0.215 / +0.120 / +0.042 | 22, 41 |
| lanes' clock balance (slow) | 0.052 ns apart | 0.014 ns apart | 18, 41 |
| placed cells, block | 120,094 | 123,875, of which 3,927 spares | cell classes, 2.0 sign-off record |
| function against 1.1 | | no mismatch in 23 cycle-by-cycle runs; five units equivalent both ways; late enable caught | 41, comparison record |
| abstract against 1.1 | | equal but for the pins' antenna figures | 41, `make check-abstract` |

The records: [power](runs/2026-12-24-release-2.0-power.rst) (baseline,
breakdown by group and unit, each change's saving),
[flat power](runs/2026-12-24-flat-power.rst) (the measure),
[sign-off](runs/2026-12-24-release-2.0-signoff.rst) (the clock trim,
margins against 1.1 by level, mode and corner, cells by class),
[spare cells](runs/2026-12-23-spare-cells.rst),
[trial metal-only change](runs/2026-12-24-trial-metal-change.rst) and
[comparison with 1.1](runs/2026-12-23-compare-1.1.rst). The review rows
P1 to P8 are in [doc/design_review.rst](doc/design_review.rst).

Release 2.0 is commit `67c40ba`. `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` ran from a clean clone of it with an empty build folder
(runs 42 and 43, 87 minutes in all): SIGNOFF PASS at both levels under the
release bars, with the lock check passing, nothing pending and the record
check passing against runs 39 and 40; every own check passed, among them
the flat power target (134.096 mW, 89.2%), the comparison and equivalence
with release 1.1, the spare check, the abstract against 1.1's and the clock
measurement (lanes 0.014 ns apart). Both levels streamed to the same GDS
bytes as runs 39 and 40. Rebuild it the same way:

    git clone REPOSITORY aphid-ssp && cd aphid-ssp && git checkout 67c40ba
    make signoff SIGNOFF_FLAGS=--release
    make handoff

At release 2.1's commit the tree still builds release 2.0 from `rtl/`,
`tb/` and `tests/`: `make signoff` signs its top off too, and `make
handoff-2.0` writes its set into `build/handoff_2.0` with the checksums
below (`make handoff` writes it first, then 2.1's).

| Level | Verdict | Run |
|---|---|---|
| `aphid_lane` | SIGNOFF PASS: setup +0.180 ns, hold +0.062 ns, 30.8 mW, drop 0.064% | run 39, `576136d`; release run 42, `67c40ba` |
| `aphid_ssp` | SIGNOFF PASS: setup +0.816 ns, hold +0.060 ns, 152.8 mW over the workload window, drop 0.61%, 1,797.0 M complex MAC/s | run 40, `12a94d0`; release run 43, `67c40ba` |

The hand-off set of release 2.0, as `make handoff` wrote it into
`build/handoff` in release run 43, with the SHA-256 of each file (the list
is `build/handoff/SHA256SUMS`). Against release 1.1, the converter's views,
the lane's budget constraints and the top's pin tables are unchanged byte
for byte, and every other file is new. The top's abstract differs
from 1.1's only in the pins' antenna figures. The flat timing reports now
include the typical corner (`typ*.rpt`). The integration notes describe
each file.

```
b55427542a609cf1eb876da4c5385e737310ea86fd0bd46a34400babbe47f92c  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
3d550fcbd87082bc7ff9af5c08c41aef359af9a75b548be29cedbf336bfe2958  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
2c171d779c311b7fdac163b9cb70941d9d070aaa37ea334d269aee81178c3779  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
c128a3eb3b087c5988c5cb81d3672851ee3de94f3161e8b76ae5a10e2d4aebe7  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
97849b97cc4ae1812125106f13c76f70e419bf5e05226d95857b5d42fdcbbca5  ./aphid_lane/aphid_lane.gds
379cc7065c27bc770e1fac5bb8796493e5f5439770a8f9116a12bb6b1dc6130d  ./aphid_lane/aphid_lane.lef
32baab96fed1d4ef627b08f1a10c6a6cfcc08218ee233829fde9eaaa1ae6ba35  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
8cd6049d23ee40d1e12de3703164ab63c4af17d9c82791c429e3d98782e09a1d  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
23245a32f338103dfe2e4c9b07add95aa35607fe37c004b0ced0c7940c10455b  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
82aec570932f976b7560aa7e1cb986dcd6f7cceecf8752f5c8480a51eeb80986  ./aphid_lane/aphid_lane.v
e200d0c591b77974a6da24dd84eed2a652ca9b04077d34653cdaae283f75b646  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
bc6ad1b79c4db0276d8290dd1b2b3da8e610ecd9c737bd28a789ada3ea8d5681  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
0bec1e04e815e5918fa7b9f794db94727f6a186ad8553167fd00c86e2c5b4d08  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
4ccc8bee4662f390031e3d9fd9ba1939ed6e3ba17139616249b3f44a06835e43  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
40267dc2239c444f047ae346ecd9a491b4a1db4bb6a03ce2b4452cd58eb37715  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
a299a5d51110f70dbf8e753fbe782017608f17ea8d0b78665bad2a5f0c943304  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
a9f7483e37df57603c11daa272a70576c7c42de1bc7c7fb4f35b125463c092a0  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
84b125694031ee99ed318ae6d600da984662c234d6f73c0064d61d777f074e31  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
208dfc67b983c325eae07c931ffc3103d21416d53dd12684d900ba2d251f3265  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
3ffb1bdf991ee6e63120a076f11060b46238eec0e48ffc6cf241320d866a4e65  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
03bfca60a11455d9758c29e0324c7816df280753d9830497ae44588ddad7ac39  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
39d98378d0449c817ed60c4fb8da0d500bede0d78da46b2e69cbef44e323230a  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
018f1113c86149ef687f8a6670fdcc8771d7158f9fbe6606e8e2642406f11b4b  ./aphid_ssp/aphid_ssp.gds
2fab8ead1db2c346d451c290bbc862dc3bfa7347cdfbc76ecbc28e0625c0051f  ./aphid_ssp/aphid_ssp.lef
dc5afe5717e477ba50722cf9be1adfeb6561cbde16daaffcee5fe16a721db861  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
3a76114bd5c501a30cab06138f6c54aec2bfa8b47e24b11720b602f32af2d49e  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
9f75252cb0b1844cb9117f63a7660147a72f3fa46ca413929cdcb0c8482b1972  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
ab97d25e7e9b80434e48914d42591adddc9440822a5c7289d195ff08867cdfab  ./aphid_ssp/aphid_ssp.v
dde5fe1edff676d1b6573cd962932e8d8022c37b53d2e5013846f413cf86a183  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
a55ac7dc762b7dcc9fcc1aa8af33b8f3fb3a5760afddc2662c8f9906980ecdbe  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
a59c896a9ff3cb24d9bd5007378a625dba716353f8559e987255f4f52a9a475e  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
cf4eba17eec6c5078cb293415b6e1f28c33239af6dc25cec26e961cc99a873df  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
c4e9b0ab675b10d0b0171b6b77907f7f01b708ece920672ac15fffd23c66fc45  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
02a20a5fe9f1721fd65e0e1b89669dbbe1808277807737d4d869b905041d4ba8  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
86b4610f41734374ed2ed2c0b91a5f79564fd432401e6673d82d92130a27d374  ./aphid_ssp/flat_timing/budgets.rpt
398e6d63a5f8f1fdd704d2a36deb086b48187ab8a068fffab0e10696ac4aac84  ./aphid_ssp/flat_timing/fast.rpt
015ec984497eb8a853d73dc9ec499fb25262bf6f6b37dcff07bcd662e41f2acc  ./aphid_ssp/flat_timing/fast_budgets.rpt
b1dba3998ae3d225da73d325f0b6c6bf1072e81fce712d22b34c7a2114847905  ./aphid_ssp/flat_timing/fast_converter.rpt
e2afbe1a392cf242888bdfbbe2801cbb7e14e024193d85487eae6e9436928fcb  ./aphid_ssp/flat_timing/fast_groups.rpt
477419f44d65bde1b0352630c1278c43e427b3f4e7f8c1b311d8a0ddacd5d083  ./aphid_ssp/flat_timing/fast_paths.rpt
92652fd5591bd5d5dc1f30b24466f4ab4005e135009b51c4a13f0de57bed7ee3  ./aphid_ssp/flat_timing/fast_samples.rpt
9278098b96b28b61582c3495bcf5588056fe16c6402a3779157d4cae9bd667dd  ./aphid_ssp/flat_timing/slow.rpt
99fa1fff1841bbab101e8c7f3563c6d38a4b9932e339945f5de58ec50a85abc2  ./aphid_ssp/flat_timing/slow_budgets.rpt
ccbbabee62d3c62af5944130ce26dcd9b31f4beb8dfca2aa8ba94ab87d5304e4  ./aphid_ssp/flat_timing/slow_converter.rpt
c1b00cccb59d5ef9c54bd9225c3722fad2fa22d81eb2b96fcc54c1b733778cde  ./aphid_ssp/flat_timing/slow_groups.rpt
11877b03381dcce299328b2129e4f03151ccd49ccf78a2f039b0f5fceade90df  ./aphid_ssp/flat_timing/slow_paths.rpt
0414229bf55f36fb8cd73315a9ce140860b97f16767b2f8754eb1d6e7806ca7b  ./aphid_ssp/flat_timing/slow_samples.rpt
3bfc10e6b19012ae39f9ba188c20c10cc9e5155bf0bdb8cb24a2c9a342d67765  ./aphid_ssp/flat_timing/typ.rpt
c29b0a418bd15ec19b13452469976b5bb21506cd0597bb22d53ba01d576228f8  ./aphid_ssp/flat_timing/typ_budgets.rpt
8cf979f45996fa9b3ac443d2fbd2837f0d136a0ae84bf9f9ff34510bc1a1a991  ./aphid_ssp/flat_timing/typ_converter.rpt
c0123684639f4c20d0975c91a6a847ea5c0d022cda9cebb454a9bd3829c6646f  ./aphid_ssp/flat_timing/typ_groups.rpt
0a6846992a3521996a7229bc9bf410cffa06081ca08083e0341e6a6fcc54593d  ./aphid_ssp/flat_timing/typ_paths.rpt
821896aecd9e9c9d21e4cc606e73c8a7bc96a65e614713dde8afb8c74502233f  ./aphid_ssp/flat_timing/typ_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```

## Release 1.1

Release 1.1 holds the receive converter off from reset and in scan. The
converter draws its 8 mA from AVDD, which the SoC brings up after the
digital supply, so every analog block must stay off until software turns
it on. `CONV_CTRL.en` now resets to 0 (1.0: 1), and the converter's `en`
pin is held low while `scan_mode` is high (1.0: the pin register's chain
drove it in test). The specification (section Converter enable) and the
integration notes give the behaviour and the software sequence.

The change was made the way a late change to a signed-off block is made:
at `52a75dc` the frozen RTL, benches and flow scripts still rebuild release
1.0, the RTL and test changes are patches in `eco/eco1`, and a script on the
routed 1.0 top swaps two gates in place, adds one gate on the sites of one
fill cell and reroutes ten nets. No cell moved, and pins, outline and clock
tree are unchanged, so the abstract is 1.0's byte for byte. The lane is
untouched. The run record [runs/2026-12-23-release-1.1.rst](runs/2026-12-23-release-1.1.rst)
gives the cells, nets and timing before and after, and why a metal-only
version was not possible.

Release 1.1 is commit `52a75dc`. It is rebuilt from that commit in a clone
with no lock beside it, because the lock now holds release 2.0's tables
and that release's lock check would fail (review row P4); the lock check is
then not applicable, and the verdicts are those of its own runs:

    git clone REPOSITORY aphid-ssp-1.1 && cd aphid-ssp-1.1 && git checkout 52a75dc
    make signoff SIGNOFF_FLAGS=--release
    make handoff

Runs 23 to 25 made this from a clean checkout when 1.1 was released, and
runs 26 to 28 again from such a clone: SIGNOFF PASS on the lane, the 1.0
top and the 1.1 top with nothing pending, every own check passed, and
`make handoff` wrote the 1.1 set (`build/handoff`) and the 1.0 set
(`build/handoff_1.0`) with the checksums below.

| Level | Verdict | Run |
|---|---|---|
| `aphid_lane` | SIGNOFF PASS: setup +0.198 ns, hold +0.041 ns, 35.9 mW | run 17; release run 23, `52a75dc` |
| `aphid_ssp` (release 1.0) | SIGNOFF PASS: setup +0.558 ns, hold +0.058 ns, 175.6 mW | run 18; release run 24, `52a75dc` |
| `aphid_ssp_eco1` (release 1.1) | SIGNOFF PASS: setup +0.558 ns, hold +0.058 ns, 175.6 mW, 1,797.0 M complex MAC/s with the converter enabled first; frozen check with the base layers held and 1 cell added, 0 removed, 2 resized, 0 moved, 10 nets rerouted | run 22, `1696eb0`; release run 25, `52a75dc` |

Every own check passed on the changed top after run 22 and again in the
release run: flat timing at slow
and fast with the lane budgets in all four instances, the converter
interface at the macro pins, keep-out and AVDD drop, clock measurement,
hand-off view read-back, the resolved constraints against sign-off, the
four-state reset check with `en` (and a `scan_mode` pulse), the scan shift
through every chain with `en` low throughout, and the patched benches'
failing runs on release 1.0.

The hand-off set of release 1.1, as `make handoff` writes it into
`build/handoff`, with the SHA-256 of each file (the list is
`build/handoff/SHA256SUMS`), from the build of run 22; the release run's
rebuild from a clean checkout matched every one. Against release 1.0
the top's GDS, netlist, timing models, parasitics and flat timing reports
are new. Its abstract, resolved constraints and pin tables, and every lane
and converter file, are 1.0's.

```
b55427542a609cf1eb876da4c5385e737310ea86fd0bd46a34400babbe47f92c  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
9212c9077e6c212e2829dbdbe3fb843c569bc78cd17991d9f1f46f5e0d102d2c  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
42e344334e506f1af1a65db45e225862bf0c8ac1b8186eb7c99f52d877da28ec  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
ef1f1648498d2ffe43a80afe895b3c4aa4a065dce815dff428b2eceb40fc7e92  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
521934ffed8fb04215b92ed868ee885fa84492a2d04f6b790c411624b16626e4  ./aphid_lane/aphid_lane.gds
925f2b2d6d585a6f08375c56094275b99ec014397e19a1bb14d793d200e7bb49  ./aphid_lane/aphid_lane.lef
d2ec5bcc3cefcf8cb4b89d8324177fda626eb062a2c616517e24c7b5a56a3887  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
e99a83b3d39c96278f005172780d4ece2f11800ce4f34fb30759d30c26d8fe08  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
6c3a3554f992e8978135d57711db0a4215bc105f48ec0ea381de1a99d3338a9a  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
3565aa0d067b41d13113175ae3ac5e855267e9f4e072c61b53e46e00cf3b6d44  ./aphid_lane/aphid_lane.v
1a90d0f3e01008d55c9f8e20251b751e1e26149cf02c8c6fbc9723cb91d7eccb  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
ed50ceec13f5b5f848c896c6e9fa5defc112218564ee215ea8a44081d641e8bc  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
8150630b5b53e6d35203d8985e191ca7e17d01f6877689cd834512846c71a7cf  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
3410173bf4eb8f319c26d33e60753d3f66ec7e8930173a11abb251dc4de9dae2  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
3009e5607c6c3aa2df85208600fce48acbb209649d56874eb974259589be0be7  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
f4e938fb2d36c49777826735869c636360a1e26a73d07aaf21579ffca1f383e6  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
12a0c67b34ed8e75b3aa48d3280c7140790de54fabfb4af1eb891f60f4415ef0  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
9f9bd551c22026ecfe86c1224f1f102be04c36925308923238f06361a58247c2  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
67548a15b0a24fd84e6b87073a7208ef52c63e1e1b509943200c28a1e4df2b43  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
481b5fd6009210311d3d5671d636019f14a6e7d56753a71b145d5d10315375fa  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
24e3caf0bd78b5e6ec547c46218e2f182ba5d989e279905a92fbd02318b318ae  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
e5d225a80a815bafd1950ca0f255e8609dd512650eab9bb21e51886768916862  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
e2c6f7f68a97bd9e62e64efc69107b04812580e7cecbd752668749a7d2cadd9e  ./aphid_ssp/aphid_ssp.gds
9375b9a87413a2a0a513c82300e51422f74a00690f7bb212c05a1d61d553cda9  ./aphid_ssp/aphid_ssp.lef
c065857b782e2c410aadb3fc20b6706cb5b5a3224f4049c1dbd80408960bfc21  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
a1713397d57db6d48c66b1fe12b052da476f8591612aaeb1b9c1e76c5ce95e25  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
f3b3fecc175a113d780bb2e440284401ab7077508c025b2ea692f7788ed361b8  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
43db1b6a242cf975136d15fff9c44376315a2004a59fde0ea9538a9689730c5d  ./aphid_ssp/aphid_ssp.v
5ac805713597c8f27315e08afe45c2dd77e940cb13c1bdaef3a253ef5f6daef9  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
e196c544c7d846b6762a52ed5800003dc2aa0c5f059d15373ccb9a61604f1594  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
4ba4d2cc01068031bd13c8fdbf2c9541a41c0b5383748c903ee3f4b8dd1f0df6  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
e9cf162ad62e0ef9c56b896c5fd122e6abbcda30dd84a7b20589a556321eb53e  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
b8095e14e1cda57a063037aadd0d2202767a079f0902ffd12193661dc36f9ac0  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
2d825da70168571d429a52318984e48aa9ff84be5156b40e73a31b6b830e5a41  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
f83b3a5a8e2d3c8abff9abda7f3d7d3ed2e803416b66d6ae8e90fe5a74b10a53  ./aphid_ssp/flat_timing/budgets.rpt
01386d172469473c0ff2a53595e52810fa2b58075d7af3c556d1edeedb4f1f52  ./aphid_ssp/flat_timing/fast.rpt
d262f155f1868dcce1a6f8b5125d1fb0073c18e415dc4891f7b12eb0bb96a902  ./aphid_ssp/flat_timing/fast_budgets.rpt
80716dca10e0917866ba2f02f6724fcc1b4d52b520e163d49f08d13727ee8de9  ./aphid_ssp/flat_timing/fast_converter.rpt
a1b940dd210e06e6e5835c0ecfa4f7a517b1555979a31fedb0adcca2e18ca59b  ./aphid_ssp/flat_timing/fast_groups.rpt
0276b3433d16029ebe6f310cf10e1da94ad0647e60f6d4d57dd0a39752d32669  ./aphid_ssp/flat_timing/fast_paths.rpt
0b1f3fd15f3bc4339203b12bfb73cfe8cfbbfc085bbb17594558a760cca4f813  ./aphid_ssp/flat_timing/fast_samples.rpt
7cff342f342e9876d2f5820cd687b1e7be880cbdb2921059122753c9e93dd966  ./aphid_ssp/flat_timing/slow.rpt
eadd3460b65c0b556557d6e15a96bb5b5ae66f68c281368412621f8b0c944802  ./aphid_ssp/flat_timing/slow_budgets.rpt
b5a681e447eddc2d482b21f7212995b71624dc9120e34c9b6c21c488e86fcd31  ./aphid_ssp/flat_timing/slow_converter.rpt
8d934dc4c671c2477bae231aec216cd04cb7c1a3da60ac84ad38100c2572a9ac  ./aphid_ssp/flat_timing/slow_groups.rpt
8ab6db87bee91decceb9cb714a7848c73c8219d34534eb681937bc8e1b9f96b6  ./aphid_ssp/flat_timing/slow_paths.rpt
f26bd61a2ee49c0e8aa3d6ba017e8c91cac44becee082a47bba5464d2b79a8e0  ./aphid_ssp/flat_timing/slow_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```

## Release 1.0

Release 1.0 is commit `c5f7fa8`. `make signoff SIGNOFF_FLAGS=--release`
and `make handoff` from a clean checkout of it (runs 19 and 20) gave SIGNOFF
PASS at both levels with nothing pending, passed every own check, and wrote
the hand-off set below with the same checksums. Its layouts are those
of runs 17 and 18 (`5bc69a1`): later commits changed documents, records and
checks, gave the flat timing reports no run time, and moved the shared tie
cells into one procedure, after which both levels streamed to the same GDS
bytes and the hand-off set to the same checksums.

Release 1.0 is rebuilt from commit `c5f7fa8` the same way, or, with
release 1.1's rebuild above, by `make handoff-1.0` at `52a75dc`, which
writes its set into `build/handoff_1.0` (runs 26 to 28 matched every
checksum below). The integration notes describe each file.

```
b55427542a609cf1eb876da4c5385e737310ea86fd0bd46a34400babbe47f92c  ./aphid_lane/aphid_lane.budgets.func.sdc
f7c9bfd2306872b8b303901baa347082faa1787467887a6ae5d71d13210ec412  ./aphid_lane/aphid_lane.budgets.shift.sdc
9212c9077e6c212e2829dbdbe3fb843c569bc78cd17991d9f1f46f5e0d102d2c  ./aphid_lane/aphid_lane.func.fast_1p32V_m40C.sdc
42e344334e506f1af1a65db45e225862bf0c8ac1b8186eb7c99f52d877da28ec  ./aphid_lane/aphid_lane.func.slow_1p08V_125C.sdc
ef1f1648498d2ffe43a80afe895b3c4aa4a065dce815dff428b2eceb40fc7e92  ./aphid_lane/aphid_lane.func.typ_1p20V_25C.sdc
521934ffed8fb04215b92ed868ee885fa84492a2d04f6b790c411624b16626e4  ./aphid_lane/aphid_lane.gds
925f2b2d6d585a6f08375c56094275b99ec014397e19a1bb14d793d200e7bb49  ./aphid_lane/aphid_lane.lef
d2ec5bcc3cefcf8cb4b89d8324177fda626eb062a2c616517e24c7b5a56a3887  ./aphid_lane/aphid_lane.shift.fast_1p32V_m40C.sdc
e99a83b3d39c96278f005172780d4ece2f11800ce4f34fb30759d30c26d8fe08  ./aphid_lane/aphid_lane.shift.slow_1p08V_125C.sdc
6c3a3554f992e8978135d57711db0a4215bc105f48ec0ea381de1a99d3338a9a  ./aphid_lane/aphid_lane.shift.typ_1p20V_25C.sdc
3565aa0d067b41d13113175ae3ac5e855267e9f4e072c61b53e46e00cf3b6d44  ./aphid_lane/aphid_lane.v
1a90d0f3e01008d55c9f8e20251b751e1e26149cf02c8c6fbc9723cb91d7eccb  ./aphid_lane/aphid_lane_clock_fast_1p32V_m40C.txt
ed50ceec13f5b5f848c896c6e9fa5defc112218564ee215ea8a44081d641e8bc  ./aphid_lane/aphid_lane_clock_slow_1p08V_125C.txt
8150630b5b53e6d35203d8985e191ca7e17d01f6877689cd834512846c71a7cf  ./aphid_lane/aphid_lane_clock_typ_1p20V_25C.txt
3410173bf4eb8f319c26d33e60753d3f66ec7e8930173a11abb251dc4de9dae2  ./aphid_lane/aphid_lane_fast_1p32V_m40C.lib
3009e5607c6c3aa2df85208600fce48acbb209649d56874eb974259589be0be7  ./aphid_lane/aphid_lane_fast_1p32V_m40C.spef
f4e938fb2d36c49777826735869c636360a1e26a73d07aaf21579ffca1f383e6  ./aphid_lane/aphid_lane_slow_1p08V_125C.lib
12a0c67b34ed8e75b3aa48d3280c7140790de54fabfb4af1eb891f60f4415ef0  ./aphid_lane/aphid_lane_slow_1p08V_125C.spef
9f9bd551c22026ecfe86c1224f1f102be04c36925308923238f06361a58247c2  ./aphid_lane/aphid_lane_typ_1p20V_25C.lib
67548a15b0a24fd84e6b87073a7208ef52c63e1e1b509943200c28a1e4df2b43  ./aphid_lane/aphid_lane_typ_1p20V_25C.spef
481b5fd6009210311d3d5671d636019f14a6e7d56753a71b145d5d10315375fa  ./aphid_ssp/aphid_ssp.func.fast_1p32V_m40C.sdc
24e3caf0bd78b5e6ec547c46218e2f182ba5d989e279905a92fbd02318b318ae  ./aphid_ssp/aphid_ssp.func.slow_1p08V_125C.sdc
e5d225a80a815bafd1950ca0f255e8609dd512650eab9bb21e51886768916862  ./aphid_ssp/aphid_ssp.func.typ_1p20V_25C.sdc
0bf168d4ee8207232b543a110ac61b9f5686e83bcc964dad0753a961393982d4  ./aphid_ssp/aphid_ssp.gds
9375b9a87413a2a0a513c82300e51422f74a00690f7bb212c05a1d61d553cda9  ./aphid_ssp/aphid_ssp.lef
c065857b782e2c410aadb3fc20b6706cb5b5a3224f4049c1dbd80408960bfc21  ./aphid_ssp/aphid_ssp.shift.fast_1p32V_m40C.sdc
a1713397d57db6d48c66b1fe12b052da476f8591612aaeb1b9c1e76c5ce95e25  ./aphid_ssp/aphid_ssp.shift.slow_1p08V_125C.sdc
f3b3fecc175a113d780bb2e440284401ab7077508c025b2ea692f7788ed361b8  ./aphid_ssp/aphid_ssp.shift.typ_1p20V_25C.sdc
8443534fefad6d77f67a96caecebbb1db2c23e5102e1d020a26737316507afa2  ./aphid_ssp/aphid_ssp.v
4345d476ff094f11ef2faf2982dce7e848abe730c1c1428c6d7cd040e58081ad  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.lib
282e03652bde6812bde57745cfc9a017e9e2c5e74c9bf4ed7784cfa75b8730a1  ./aphid_ssp/aphid_ssp_fast_1p32V_m40C.spef
78a3f2f785ee8863225f45994bece475158cd6bc58ee16561dc14782b52876b1  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.lib
c50ab07e62ad953e8a8a35f1837377276595c97152afc437d5c17887c7807b24  ./aphid_ssp/aphid_ssp_slow_1p08V_125C.spef
43e6d5987c4e0f7124efa7852afde04a173dede8b5836a264cde2b94d83acaaf  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.lib
093601a9176b666c0dbaf04ad9a2693391e22d9160e5aff28f819a00be4a1b90  ./aphid_ssp/aphid_ssp_typ_1p20V_25C.spef
f688d8ce98bc3d41763950578c92bcf38979f9b011c8eec8c917f83e2d9c9af2  ./aphid_ssp/flat_timing/budgets.rpt
71f967730c803025b76e9762edfce7966dd43598961c81959370f16265e734de  ./aphid_ssp/flat_timing/fast.rpt
db2212dbedf387daf18906c53146d610135243918e67c1a8e80d66d4f6515434  ./aphid_ssp/flat_timing/fast_budgets.rpt
f4b0a1dea05fab51341706dacc4548c8a27d87e98fbcd2848f0a1355e6e92528  ./aphid_ssp/flat_timing/fast_converter.rpt
bf2c1567f1f383ec319127e723cf5c312332badaf483c605cc2e0c98e92e0ade  ./aphid_ssp/flat_timing/fast_groups.rpt
d9196c10f862f9d003f161fdd482cfb2f90b677838c23112091f09d52156f3ad  ./aphid_ssp/flat_timing/fast_paths.rpt
6668119c7abce2bafb10dd7cf8776577c2a787885c53cf4cfc4ecc4e151a93f8  ./aphid_ssp/flat_timing/fast_samples.rpt
3f7c77a515a1471f473fe33ba4a6a9710d7c316e4b67153b5895905fd79809c1  ./aphid_ssp/flat_timing/slow.rpt
1c31441bf60ee64d9a773d948ec6671bed6a197ab2744d2990c05f65db713598  ./aphid_ssp/flat_timing/slow_budgets.rpt
07b6a404b03b61bd75ba7e57789a37af37ede6bd91909312683a97861ea79236  ./aphid_ssp/flat_timing/slow_converter.rpt
884dff1481df1028d48522379479a96713bee3cb1fba8e474a1085b4f655d9c1  ./aphid_ssp/flat_timing/slow_groups.rpt
a68800caf8a96b8312869c781d4a70446e33961b10659defe6e00809d0100a87  ./aphid_ssp/flat_timing/slow_paths.rpt
09d539baf1d7c39b3a7a43a0b427f358528c079d1e113ee0c4e29c9526c80c42  ./aphid_ssp/flat_timing/slow_samples.rpt
66cd61e126540cac319d5e86b6d1692dc42398f7690fa463b514dc5ffc0b8bdb  ./aphid_ssp/pin_groups.rst
e0906f6ad37a1afee8313830863d500508a6315acab053960cbed3e0b8db68dd  ./aphid_ssp/pins.rst
9a5a0d4325a9a26e9873697c578d168f8b382e16e53800b02e7db0aec20dea26  ./rx_converter/rx_converter.lef
1ec07e3cef044245473a668a137df31059b4c843003db700b5b863e7788bbecd  ./rx_converter/rx_converter_fast_1p32V_m40C.lib
162e6230cc9070697c4de4dbdc059cb1ab613bfe9a4f0f9783cea8cfb55de8bb  ./rx_converter/rx_converter_slow_1p08V_125C.lib
cd1eab9f70912f6c80a1c04944bb9bec4e90a29a48c8f9ed05a8117651391f4e  ./rx_converter/rx_converter_typ_1p20V_25C.lib
```

## Targets and results

Figures name the run in [runs/](runs/README.rst) and the commit that gave
them. Slacks are at the slow corner with 5% derates and the specification's
uncertainty, hold at the fast corner; routed figures come from the sign-off
command on extracted parasitics.

Release 3.0's figures are in its section above, set beside release 2.1's.
The table below is release 2.0's. Release 2.1 keeps every figure of this
table (run 44 and the own checks after it), but for the converter interface's data setup at the slow
corner, +1.888 ns through the new gate, and the top's sign-off power,
152.77 mW.

| Target | Required | Measured (release 2.0) | Run, commit |
|---|---|---|---|
| clock | 8.695 ns | synthesized, placed and routed at 8.695 ns | runs 39, 40 |
| correlator throughput | 1,797.0 M complex MAC/s (1,796 locked) | 1,797.0 in the workload run | run 40, `12a94d0` |
| power at the workload | at most 90% of release 1.1's flat figure (150.334 mW) | 134.096 mW, 89.2%; sign-off 152.761 mW (1.1: 179.408) and lane 30.801 mW (1.1: 35.914), neither rose | runs 30, 39 to 41 |
| placed cells | about 119,500 in the corrected plan (specification, section Size; the requirements' 79,500 left out the canceller's worst-case pass) | 123,875 placed (4 x 20,251 + 42,871), 3,927 of them spares; 99,896 at synthesis | runs 39, 40; sign-off record of 2.0 |
| spare cells | groups of the fixed mix; every logic cell within 150 um of a group; a group within 100 um of the converter's control pins | 34 groups in the lane, 95 in the top; farthest logic cell 139.9 um (lane), 138.9 um (top); `spare_g0` beside the control pins | own checks after run 40 |
| outline | 4:1 strip from 54% utilization, fixed at RTL freeze; equal to release 1.1's | 5,836.32 x 1,459.08 um (8,515,658 um2, at most 8,515,660), lane 910.08 x 1,451.52 um (1,320,999 um2, at most 1,321,000); goals of the locked limits; the abstract equal to 1.1's but for the pins' antenna figures | runs 39, 40; `make check-abstract` |
| channel width | at most 40 um | 39.84 um | run 2, `bde7d39` |
| benches | pass at both levels | every case at both levels, also on both netlists from four starts | runs 39, 40 |
| coverage | 100% of lines and branches | lane 100%, top 100%, with the arms that no legal input reaches excluded with their reasons | partial runs after `874f7ea` |
| mutants | 85% and 70% caught | lane 29 of 30 and 18 of 20, top 26 of 30 and 16 of 20 | runs 39, 40 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.180 ns, hold +0.062 ns, DRC and LVS clean, drop 0.064% (limit 1%), 30.8 mW in its sustained run | run 39, `576136d` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +0.816 ns, hold +0.060 ns, DRC and LVS clean, drop 0.61% (limit 2%), 152.8 mW, levels and outline goals passed | run 40, `12a94d0` |
| sample path | equal in all lanes, at most 5 registers | 2 registers in every lane | own checks after run 40 |
| AVDD drop at 8 mA | at most 2% | 0.011% (0.135 mV), own check on the routed top | own checks after run 40 |
| flat timing of both levels | met at every corner | setup +0.336 / +2.406 / +3.132 ns, hold +0.215 / +0.120 / +0.042 ns (slow / typical / fast), own script | run 41 |
| one budget set in all four lanes | every lane port group within its budget in every instance | held; least setup margin 0.061 ns (`u_lane2`'s sample bus feedthrough, 0.739 of 0.8 ns), least hold 0.035 ns (`u_lane0`'s scan control input) | run 41 |
| converter interface at the macro pins | met at both corners | data +2.11 ns setup, +1.13 ns hold; controls +4.04 ns setup, +0.18 ns hold | run 41 |
| keep-out, no signal over the converter | clean | clean, own check on the routed top | run 41 |
| lane views true to the lanes in the top | within 0.02 ns | +0.006 ns at slow and fast | run 41 |
| clock balance across both levels | lanes within the tree's 0.1 ns | lanes' register means 0.014 ns apart (slow), 0.022 ns (fast); registers of both levels within 3.222 to 3.526 ns (slow), 1.349 to 1.458 ns (fast) | run 41 |
| hand-off views and constraints | model and resolved constraints agree with the routed top and sign-off | model's port slacks within 0.075 ns at each corner; resolved constraints within their stated tolerance | run 41 |
| function against release 1.1 | unchanged | 23 cycle-by-cycle runs with no mismatch; both levels' units equivalent both ways; the planted late enable fails both | run 41, comparison record |

## What is closed and what is open

Closed after release 3.0: replies on `ring_out` whole across `rst_n`
alone and the dropped-line count at the last lane's pass, each mended in
the RTL with a bench that failed on release 3.0's RTL and passes now; every
clock gate of the RTL read for the same cause as the count, with none
found; the top laid out again, its reset port buffers held and its antenna
repair margin raised after the first layout failed the sign-off's
electrical and antenna checks (run 73); both levels' whole sign-off and
every own check (runs 74 and 75); the lane constraints' budget comment;
the specification's and interface specification's three corrections and
nine added rules.

Open after release 3.0: every item open in release 3.0 below, with these
figures of run 74 where they changed:

- The top's sign-off setup at the slow corner is +0.259 ns and flat
  +0.132 ns. The worst path runs from the canceller's step decode to a
  residual register, through two small cells that drive 91 and 115 fF at
  1.17 and 1.49 ns of slew; the router's estimate put it at +0.475 ns. It
  was not repaired, and where the margin went against run 68 (+0.347 ns)
  was not traced.
- The top's clock arrives about 0.25 ns later at slow than in run 73 (167
  balancing pads against 135), for a cause not traced.
- The ring chain's flops on `ring_clk` are now 185, their scan enables
  still held at 1 in `shift` and untimed.
- The least lane budget hold margin fell from 0.103 to 0.080 ns
  (`u_lane2`'s registered inputs at fast). The budget check holds it to 0,
  and nothing was done to raise it.
- The comparison with release 2.1 has no case that asserts `rst_n` while a
  reply leaves, so it shows no run where the two releases differ there.
- Duplicates that the change left: the ring reply and dropped-line benches
  declare the same clocks, resets and scan inputs ahead of the shared
  harness as each other and the reset check's top bench.

Closed in release 3.0: the lock at 7.692 ns copied in; release 2.1's
patches folded into the RTL, bench, cases, model and reset check; the
change's configuration, the trial and the 2.0 and 2.1 hand-off targets
retired; releases 2.0 and 2.1 rebuilt from `9862629` in a clone without a
lock, to all their checksums (run 49); release 2.1 timed at 7.692 ns and
its misses grouped by class (run 50); the RTL, synthesis, constraint and
flow fixes by class; `scan_en` timed as data in the shift mode at both
levels; the lane's budget set derived again at 7.692 ns and held in all
four instances; the top's own regions trimmed with the lanes on the routed
wires, with the clock measurement reporting the lanes and the regions at
slow and fast; every worst hold at fast at least 0.1 ns at both levels, in
both modes and flat, by hold repair on the routed wires (three attempts in
the speed record), with the top's margin there brought down to the bar
(1,026 fewer cells, runs 58 to 60); the top's scan chains stitched in
clock groups, with electrical and setup repair on the routed wires and the
clock trim on the lanes' and regions' flat register means, which took the
top's hold cells from 2,138 to 482 (runs 66 to 68; the flat timing check
now holds hold at the fast corner to the 0.1 ns bar); the settling register in the RTL, off the chains; new
spare groups by the same rules, with the spare check; flat power 137.312
mW against 159.2 mW; both locked benches at 7.692 ns (the top's in the
project's simulator) and at 8.695 ns, on the RTL and the routed netlists;
the comparison with release 2.1 with frame-edge pings and its planted
faults, its pings and range words held to release 2.1's cycles throughout
the runs, stalls included, with two more planted faults that keep order
and data (run 65); the timing run at 8.695 ns; the AVDD drop at 8 and 9.04 mA; the
lane's sign-off (run 51); review rows S1 to S8; CI with the top's bench in
the project's simulator; the release run from a clean clone of `7afd58d`
(runs 69 to 71: the lane SIGNOFF PASS, the top failing only its pending
items) and the hand-off set with its checksums.

Open in release 3.0:

- The top is not signed off. The sign-off command's bench simulator runs an
  intra-assignment delay on a non-blocking assignment as a blocking delay,
  so the locked top bench offers a ping with stale data at 7.692 ns and
  fails on any design whose `ping_ready` is high, release 2.1's RTL
  included. The top's `bench`, `gatesim`, `coverage`, `mutants`, `power`,
  `ir` and the throughput goal stay open with reasons that start with
  `tool:` (`tb/pending`). The project's simulator runs every case of the
  same bench at 7.692 ns on the RTL and the routed netlists; flat power at
  the workload stands in for power. No own measure stands in for the top's
  coverage, its mutant figure or its core supply drop. Tried again with
  sign-off 1.6d on the run 52 layout: the same eleven bench cases fail on
  the ping offer, and a four-line test shows the simulator still runs
  `x <= #d v` as a blocking delay (partial runs, 2026-12-25).
- The top's mutant figure at each RTL landing cannot be measured by the
  sign-off command for the same reason, so whether pipelining drew a new
  survivor at the top is not known (review row S5).
- The lane's mutant check at the RTL landing (`b2de7b2`) gave 28 of 30 and
  18 of 20. Survivor 13 is new: it takes the reset term out of the operand
  registers' clock gate enable. The operand registers have no reset and are
  loaded in the cycle before every use, so no port shows the mutant, and no
  bench, locked or own, can kill it; it is listed here with that analysis.
  The other three survivors are release 2.1's.
- The ring chain's 121 flops (185 after release 3.0) on `ring_clk` take `scan_en` across from the
  `clk` side through about 15 ns of tree, which no crossing bound fits, so
  their scan enables are held at 1 in `shift` and stay untimed.
- The converter's rating at a 65 MHz `conv_clk` (minimum period and pulse
  widths) and its AVDD current at 8.125 MS/s are not known here; they are
  conditions of the 130 MHz grade for the SoC to confirm with the macro's
  owner (integration notes). The AVDD drop at 9.04 mA is an estimate.
- The top's hold repair on the routed wires works to the 0.1 ns bar itself;
  with the chains in clock groups the top has 482 hold cells (324 from that
  repair), against release 2.1's 385. Margins between 0 and 0.10 ns, and a
  lane margin below 0.12 ns, were not tried.
- The lanes' timing views read their clock feedthroughs later than the flat
  lanes, by an error that adds up along the spine (0.002, 0.011, 0.019 and
  0.043 ns at the lanes' clock pins, west to east, at slow in run 66). The
  clock trim works around it by timing the lanes and the top's regions flat;
  the views themselves were not mended, so an integrator who times the top
  with them sees the eastern lanes' clocks up to that much late, optimistic
  for setup into those lanes and hold out of them (the flat timing reports
  hold every path). The trim's
  step is one clock pad (0.115 ns at slow); finer pads were not tried
  (speed record, section Scan chains in clock groups).
- The top's sign-off setup at the slow corner is +0.347 ns (run 68) against
  +0.475 ns in run 59; its worst path moved to the `range_ready` input, and
  why that path lost its margin was not traced.
- The comparison's own frame-edge case gives each lane two pings at each
  frame edge. Its transfers are held to release 2.1's cycles only while the
  latency table moves no range word (release 3.0's moves none); with a
  moved range, range words are timed only up to the first stall of
  `range_ready` and pings by order and data, and the table has no entry
  for a register at the ping port (comparison README).
- Duplicates that the change left: the comparison's wrappers repeat the
  port declarations of the RTL they stand for (their instances now connect
  every port but the renamed ones by name), and the class table of the path
  classes repeats its shape. (The routed hold repair and the top's clock
  trim now share their placement and routing of added cells.)

Closed in release 2.1: the rule and its bound on a `scan_mode` pulse in
the specification, interface and integration notes; the RTL change, the
converter model's settling pair, the new cases in the existing runs and
the failing runs on release 2.0's RTL and on an RTL that discards two
pairs; the metal-only change on the routed 2.0 top from shared procedures
and make rules with the trial change; the frozen table and its bounds; the
2.1 top's sign-off (run 44) with `equiv` and `rtl`, and the proof of the
edited netlist against a fresh synthesis; the mask comparison and its
failing run; every own check on the 2.1 top; the test notes; the own
bench that kills release 2.0's three surviving mutants; `runs/signoff.csv`
without the retired configuration; review rows M1 to M9; CI with mutants
and coverage on the change; `make handoff` for 2.1 and `make handoff-2.0`;
the release run from a clean clone of `9862629` (runs 46 to 48) and the
hand-off set with its checksums.

Open in release 2.1:

- The sign-off's `equiv` check compares the changed layout with release
  2.0's synthesized netlist carrying the change, not with a fresh
  synthesis of the patched RTL, against which it left 25 product bits of
  the canceller undecided (runs `eco2_equiv` and `eco2_equiv_p4`). The
  link between the two netlists rests on the project's equivalence checker
  (`make eco2-equiv-synthesis`), and `rtl` compares with the patched RTL
  directly, with 374 of 18,711 points on random runs.
- Scan cannot test the four cells of the change, and the settling flop is
  off the chains (test notes).
- A `scan_mode` pulse shorter than four `clk` cycles, or with an edge in
  the macro's control window, can discard one good pair; the bench covers
  the specified minimum only.
- The sign-off's mutant figure at a release counts only the locked bench,
  so it still shows release 2.0's three survivors (26 of 30); the own
  bench kills each (`make check-sram-gate-mutants`).
- Every item open in release 2.0 below stays open: the change touches none
  of them.
- Duplicates that the change left: the SRAM gate bench repeats its
  drivers for the three wrappers, the change script's pin connections are
  alike in shape, the change's synthesis rule repeats the exports of the
  top's, and two fault targets of the change's own checks share their
  shape.

Closed in release 2.0: the lock with its power tables and test cases;
release 1.1 folded into the RTL, model and own-check benches, with the ECO
configuration retired; the rebuild of release 1.1 from `52a75dc` in a
clone without a lock and its baseline; the flat power measure, with its
failing runs on a lane without parasitics or activity; the RTL power
changes and the top clock tree change, with the flat figure at 89.2% of
release 1.1's; spare cells in both levels with their check, its failing
runs and the group lists; the trial metal-only change; the comparison and
equivalence with release 1.1 and their failing runs on a planted late
enable; the drop-in check of the abstract; the check that the lane's views
carry no power; the lanes' clock trim on the routed wires; flat timing at
the typical corner; both levels' sign-off (runs 39 and 40) and every own
check (run 41); margins against 1.1 by level, mode and corner; review rows
P1 to P8; the release run from a clean clone of `67c40ba` (runs 42 and
43) and the hand-off set with its checksums.

Open in release 2.0:

- The thinnest margins stay under 0.1 ns: fast hold in the top's `shift`
  mode (+0.060 ns, `scan_in[1]` into the converter interface), in the lane
  (+0.062 ns, an SRAM address) and flat (+0.042 ns); the least lane budget
  margin is `u_lane2`'s sample bus feedthrough (0.061 ns of 0.8 ns at slow).
  Nothing was done to raise them further (sign-off record of 2.0).
- The top's clock tree step still balances the taps on placement estimates
  and came within 0.058 ns of its 0.1 ns limit; only the lanes are trimmed
  on the routed wires, not the top's own regions.
- The top's mutant check passes with no mutant to spare (26 of 30, 26
  needed). Three new survivors change only an SRAM output register's clock
  gate (two hold it open, one keeps it shut in reset), which no port shows,
  so the locked benches cannot catch them (sign-off record of 2.0). Since
  release 2.1 an own bench kills each of them (SRAM gate record), but the
  sign-off's figure at a release still counts them.
- The canceller's proof against release 1.1 leaves out the kernel memory's
  enable, read and address, which release 2.0 changes by design; with the
  memory as a box it does not see the word that a skipped read leaves
  behind, which only the cycle-by-cycle comparison covers (comparison
  record).
- Candidates of the power breakdown that were not taken: the canceller's
  engine registers by step, the ring FIFO's storage, the residual memories'
  updates for targets without a detected source, and the lanes' clock
  trees (power record).
- The converter is a black box: its power, its layout and its analog
  behaviour are outside this sign-off, and fill and density are left to the
  chip (integration notes).
- The converter's current while disabled, from reset and in scan, is the
  macro's own figure and is not modelled or measured here.
- The first ring cycle that takes a frame after a reset was measured by the
  bench (tenth `ring_clk` cycle after an `rst_n` release, eighth after
  `ring_rst_n`), not derived for every phase; the integration notes ask
  software to wait 16 (benches record, section Release 1.1).
- Same-shape duplicates that the change added: the comparison wrappers
  and sweep benches repeat the port lists of the RTL and the benches'
  instances, the flat power session repeats the design read of the flat
  timing session, and the trial change's script opens its session with the
  same set-up lines as the other stage scripts. They were left, not merged
  into shared code.

Closed in release 1.1: the converter enable change is specified, reviewed
(review rows E1 to E5), patched, tested and made on the routed 1.0 top; the
changed top is signed off (run 22, and under the release bars from a
clean checkout of `52a75dc` in run 25) and passes every own check, and
`make handoff` writes its set with the abstract of 1.0.

Closed in release 1.0: both levels are signed off at the locked outline (runs 17 and 18,
and under the release bars from a clean checkout in runs 19 and 20),
and the project's own checks pass on the routed levels: flat timing at slow
and fast with the lane budgets in all four instances, the clock measurement
with the lanes timed flat in the top, the scan shift simulation through
every chain, the four-state reset check, the sample-path register count,
the top's layout checks, the lane abstract's antenna figures, the read-back
of the top's hand-off views with the model's port slacks, and the resolved
hand-off constraints against sign-off. `make handoff` writes the hand-off
set below.

The RTL is frozen at `d515b37`. The outline that 54% partition utilization
gives is derived in the specification (section RTL freeze and outline) and
stands as goals in the locked limits of both levels.

Also closed: the specification, interface and review table; the bit-true
reference model with its self-tests; the full-size RTL of both levels; the
converter's abstract, timing views and simulation model; the benches of both
levels; constraints of both levels in both modes; synthesis, scan, clock
trees, routing and GDS at both levels; the lane's abstract and timing
views, one corner a session, made at the slew that the top delivers; the
top's abstract and timing model; the equivalence of the placed lane with
its RTL; the floorplan and scan check; `signoff run --early` on both placed
levels; coverage in CI.

Release 1.1's open items, and where release 2.0 left them (sign-off record
of 2.0):

- The lanes' balance within the tree's 0.1 ns limit: the lanes are now
  trimmed on the routed wires, 0.014 ns apart at slow.
- The typical corner not timed flat: timed since release 2.0.
- The thin hold margins at fast: raised at both levels and flat, still
  under 0.1 ns (open above).
- The mutant survivors of the benches record: still there, with three new
  ones (open above).
- The converter as a black box, its current while disabled, and the first
  ring cycle after a reset: unchanged (open above).

## Building and testing

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow's platform in `$FLOW_HOME`. `build/` holds
every generated file. The locked top bench reads its cases from
`build/aphid_ssp_eco2/src/tests/cases`, where release 2.1's patched copy
kept them; `make bench-cases` copies `tests/cases` there, and every target
that runs that bench depends on it.

The test command, which CI runs:

    make ci

It passed on a clean clone of `e310494` with an empty home folder in
5 minutes 3 seconds (run 79). It runs the model's self-tests, the four-state
reset check on the RTL, the ring reply and dropped-line benches with their
fault targets, `signoff run --only
lock,design,bench,mutants,coverage` on both levels (the top's
bench-based checks end open on the pending list, for the reason in
Release 3.0), every case of the top bench in the project's simulator
(`make bench-top-rtl`), the lane's flow through global placement with the
equivalence of its netlist and the floorplan and scan check (and that check
on a damaged layout, which must fail), the top's flow through global
placement on the lane's views, and `signoff run --early` on both placed
levels.

Sign-off and hand-off, outside CI:

    make signoff
    make handoff

`make signoff` rebuilds both levels from the RTL to GDS. It then runs the
sign-off command on the lane and, after it, on the top (whose levels check
reads the lane's run), while the project's own checks that read only the
layouts run beside them; the own checks that read the top's parasitics
follow (`make own-checks`). `SIGNOFF_FLAGS=--release` applies the release
bars, `--record` renews `runs/signoff.csv`. `make handoff`, after it,
writes release 3.0's set into `build/handoff` with a `SHA256SUMS` list.
Earlier releases are rebuilt from their own commits (sections Release 2.1
to Release 1.0).

Other targets: `make place-lane`, `make lane-views`, `make gds-lane`,
`make place-top`, `make gds-top`, `make equiv-lane`, `make check-floorplan`,
`make size-lane-macs1`, and the project's own checks `make reset-x-rtl
reset-x-netlist` (no control output unknown after the resets, four-state
simulation, with the settling register set after each reset), `make
count-sample-registers` (two registers from every converter pin to every
lane's down-converter input), `make scan-shift-lane scan-shift-top` (scan
shift through every chain, `en` low in every shift cycle), `make
check-top-layout` (utilization, channels, keep-out, the AVDD drop at 8 and
9.04 mA), `make flat-timing` and `make flat-timing-115` (both levels flat
with the one budget set, at 7.692 and at 8.695 ns), `make measure-clocks`
(the lanes' register means and the top's regions at slow and fast), `make
check-lane-antenna`, `make check-handoff-views`, `make check-handoff-sdc`,
`make cell-classes` and `make upsized-cells`, `make pin-table`, `make
flat-power` and `make check-flat-power` (the whole block's power at the
top's workload, at most 159.2 mW), `make check-spares`, `make
check-abstract` (outline, pins and pin order of release 2.1), `make
bench-top-rtl bench-top-netlist` (every case of the top bench in the
project's simulator at 7.692 ns), `make bench-115` (both benches at 8.695
ns on the RTL and the routed netlists), `make compare-2.1` (the function at
the ports against release 2.1, with frame-edge pings, and pings and range
words in release 2.1's cycles, stalls included; the comparison's README
lists its fault targets), `make check-lane-views-power`, `make
check-sram-gate` with `make check-sram-gate-mutants`, `make ring-reply`
(a reply on `ring_out` leaves whole across `rst_n` alone, and `ring_rst_n`
alone changes no `clk` register), `make dropped-lines` (a dropped line is
counted when its last lane passes, with no frame after it), and `make
spare-lists`, with a `-fault` target for each check that must see it fail
on a bad input (`bench-fault`, `scan-shift-top-fault`, `reset-x-fault`,
`compare-2.1-fault`, `ring-reply-fault`, `dropped-lines-fault` among
them). `make equiv-1.1` proves the lane against
release 1.1; the top no longer matches release 1.1, since it holds release
2.1's settling register.
