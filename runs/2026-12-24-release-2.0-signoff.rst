Release 2.0: sign-off, margins and cells
========================================

Both levels of release 2.0 were rebuilt from the RTL on a new machine and
signed off with ``--record``. The lane ran at ``576136d`` (run 39) and gave
the same figures as run 36. The top ran at ``12a94d0`` (run 40), the first
commit with the clock trim below, and gave SIGNOFF PASS with 30 checks
passed and frozen, rebuilt, faults and record not applicable. The levels
check found the lane's run passing on the same GDS and RTL. The verdict
lines are in ``reports/aphid_lane-signoff-576136d.txt`` and
``reports/aphid_ssp-signoff-12a94d0.txt``.

``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` then ran from
a clean clone of ``67c40ba`` with an empty build folder (runs 42 and 43, 87
minutes in all). Both levels gave SIGNOFF PASS under the release bars, with
the record check passing against runs 39 and 40, both levels streamed to
the same GDS bytes, every own check passed, and the hand-off set was
written with the checksums that the README lists. The verdict lines are in
``reports/aphid_lane-signoff-67c40ba-release.txt`` and
``reports/aphid_ssp-signoff-67c40ba-release.txt``.

Run 38, the top's earlier whole run, ended when its machine was shut down
during DRC. Its report was lost with the machine, so it has no verdict.

Clock trim on the routed wires
------------------------------

The own checks after run 38 failed the clock measurement. The lanes'
register means lay 0.112 ns apart at the slow corner, over the tree's limit
of 0.1 ns. The clock tree step balances the lanes on placement estimates and
the routing step balances them again on the global routes, and both
overstated the centre's spine segments, which only ``u_lane2`` and
``u_lane3`` sit behind. Placement estimates put the spine's first segment at
0.26 ns against 0.06 ns routed, and each repeater segment of the centre's
spine at 0.09 ns against 0.02 ns. On the global routes ``u_lane2`` and
``u_lane3`` read 0.075 and 0.085 ns later than routed, against 0.025 ns for
the two lanes ahead of the centre.

The routing step now extracts the routed top, measures the lanes at both
corners, and adds the count of pads ahead of each lane's feed that brings it
nearest the latest lane. The pads are placed with every other cell locked,
and only their nets are routed again (``flow/top/route.tcl``). On this build
``u_lane3`` took one pad:

::

    trim u_lane0  3.337 / 1.392 ns at slow / fast on the routed wires, 0 pads of 0.115 / 0.048 ns added
    trim u_lane1  3.352 / 1.405 ns at slow / fast on the routed wires, 0 pads of 0.115 / 0.048 ns added
    trim u_lane2  3.355 / 1.418 ns at slow / fast on the routed wires, 0 pads of 0.115 / 0.048 ns added
    trim u_lane3  3.273 / 1.393 ns at slow / fast on the routed wires, 1 pads of 0.115 / 0.048 ns added
    trim_pads 1
    trim_route_violations 0

The clock measurement then passes, with the lanes' register means 0.014 ns
apart at slow and 0.022 ns at fast (0.052 ns at slow in release 1.0), and
every lane view within 0.006 ns of its lane in the top.

Margins against release 1.1
---------------------------

Worst slacks of each mode and corner, from sign-off's ``slack`` check, in
ns. Release 1.1's figures come from ``signoff run --only slack`` on its
rebuild from ``52a75dc`` (the lane, and the top of release 1.1), since that
rebuild's whole runs left no report here.
``scripts/compare_signoff_slacks.py`` printed both tables.

.. list-table:: ``aphid_lane`` (runs 36 and 39; 1.1 from the rebuild)
   :header-rows: 1

   * - Check, mode
     - Slow, 1.1 / 2.0
     - Typical, 1.1 / 2.0
     - Fast, 1.1 / 2.0
   * - setup, ``func``
     - +0.401 / +0.330
     - +1.287 / +1.235
     - +1.809 / +1.768
   * - output setup, both modes
     - +0.198 / +0.180
     - +0.423 / +0.420
     - +0.555 / +0.548
   * - hold, both modes
     - +0.215 / +0.244
     - +0.106 / +0.133
     - +0.041 / +0.062
   * - output hold, both modes
     - +0.353 / +0.361
     - +0.197 / +0.205
     - +0.114 / +0.120
   * - setup, ``shift``
     - +12.408 / +12.102
     - +12.926 / +12.759
     - +13.212 / +13.120

.. list-table:: ``aphid_ssp`` (run 40; 1.1 from the rebuild)
   :header-rows: 1

   * - Check, mode
     - Slow, 1.1 / 2.0
     - Typical, 1.1 / 2.0
     - Fast, 1.1 / 2.0
   * - setup, ``func``
     - +0.558 / +0.816
     - +2.323 / +2.445
     - +3.146 / +3.232
   * - hold, ``func``
     - +0.265 / +0.246
     - +0.167 / +0.158
     - +0.058 / +0.086
   * - output setup, ``func``
     - +1.543 / +1.692
     - +2.638 / +2.681
     - +3.247 / +3.230
   * - output hold, ``func``
     - +0.454 / +0.509
     - +0.258 / +0.292
     - +0.149 / +0.172
   * - setup, ``shift``
     - +6.885 / +6.550
     - +7.615 / +7.429
     - +8.020 / +7.915
   * - hold, ``shift``
     - +0.282 / +0.222
     - +0.172 / +0.142
     - +0.058 / +0.060
   * - output setup, ``shift``
     - +28.879 / +28.468
     - +29.226 / +28.969
     - +29.418 / +29.260
   * - output hold, ``shift``
     - +0.527 / +0.560
     - +0.298 / +0.323
     - +0.173 / +0.190

The worst hold at fast, the thinnest margin of release 1.1 at both levels,
rose in the lane from +0.041 to +0.062 ns and in the top from +0.058 to
+0.086 ns in ``func`` and to +0.060 ns in ``shift``. The margins that fell
below 1.1's, and why:

- Lane setup in ``func`` (-0.071 ns at slow): the worst path is still
  ``scan_en_in`` to a clock gate's test enable, now
  ``u_link.u_rese_in_gate``. The lane has 27 clock gates instead of 15, so
  the tree of ``scan_en_in`` is one level deeper.
- Lane output setup (-0.018 ns at slow): the sample bus feedthrough, held
  to 0.8 ns from pin to pin and repaired for hold at fast. Hold repair now
  puts a ``sg13g2_buf_2`` after the output buffer where 1.1 had a delay
  cell at the input. Its output hold rose by 0.006 ns.
- Lane setup in ``shift`` (-0.306 ns at slow, with 12.1 ns left): the worst
  path is a result chain input into the new gate of the chain registers,
  ``rese_in_valid`` to ``u_link.u_rese_in_gate``.
- Top hold in ``func`` at slow and typical (-0.019 and -0.009 ns): the worst
  path moved from ``ping_data[2]`` into the motion stage to a register pair
  of the canceller's correction slots, a direct connection that hold repair
  at fast leaves alone, since the slow corner has 0.246 ns.
- Top output setup in ``func`` at fast (-0.017 ns, with 3.23 ns left):
  ``ping_ready``, the same path, with the top's clock 0.02 ns later.
- Top setup and output setup in ``shift`` (-0.336 and -0.411 ns at slow,
  with 6.5 and 28.5 ns left): ring FIFO words into ``cfgw_data`` in
  ``ring_clk``, and the last register of chain 3, both moved by the new
  placement.
- Top hold in ``shift`` at slow and typical (-0.060 and -0.030 ns):
  ``scan_in[1]`` into the first register of its chain, in the converter
  interface. The stitching orders chains by place, and the new placement
  chose another first register. At fast it rose by 0.002 ns.

Flat timing of both levels (``make flat-timing``, own checks after run 40),
with every lane budget held in all four instances:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 22, own checks)
     - Release 2.0
   * - setup, slow / typical / fast (ns)
     - +0.362 / not timed / +3.115
     - +0.336 / +2.406 / +3.132
   * - hold, slow / typical / fast (ns)
     - +0.185 / not timed / +0.032
     - +0.215 / +0.120 / +0.042

Flat setup at slow fell by 0.026 ns. Its worst path lies inside every lane
(``u_corr.first_stage[3]`` into a MAC accumulator), where the lane's own
sign-off has +0.330 ns for its worst register path.

Items left open by release 1.1
------------------------------

- The top tree's tap balance near its limit: the clock tree step still aims
  the taps and lanes within 0.1 ns on placement estimates, and on this build
  came within 0.058 ns of its aim (``u_lane1``). The trim on the routed wires
  now sets the lanes' final balance, at 0.014 ns. The taps of the top's own
  regions are not trimmed. Their mean skew to the neighbouring lanes is at
  most 0.054 ns at slow.
- The typical corner not timed flat: closed, above.
- The thin hold margins: the worst fast hold rose at both levels and flat,
  but stays under 0.1 ns everywhere (lane +0.062, top +0.060 in ``shift``,
  flat +0.042 ns). Nothing was done to raise it further.

Mutants
-------

The lane caught 29 of 30 and 18 of 20 in control logic, as in release 1.1.
The top caught 26 of 30 and 16 of 20 (26 and 14 needed), against 28 and 17
in release 1.1. The new survivors all hold the clock gate of an SRAM
output register open:

- 17: ``rtl/sram_dp_256x32.sv`` line 30, ``!rst_n`` stuck at 1 in the
  enable of ``u_canceller.u_residual_q.u_read_gate``;
- 18: ``rtl/sram_sp_512x32.sv`` line 30, the enable of
  ``u_lane2.u_corr.u_replica.u_read_gate`` stuck at 1;
- 107 (control): ``rtl/sram_sp_512x64.sv`` line 30, ``rst_n`` stuck at 1
  in the enable of ``u_lane3.u_corr.u_odd_bank.u_read_gate``.

A gate held open loads the output register in every cycle, which is what
release 1.1's wrappers did, and the comparison with release 1.1 finds the
ports alike in every case. No bench can therefore catch these mutants; they
show only as power. The other survivors are release 1.1's (benches record).
The locked benches cannot be changed, and no own test was written for them.

Cells by class
--------------

``make cell-classes`` on release 1.1's rebuild from ``52a75dc`` (its lane
and the 1.0 top, to which release 1.1 added one ``sg13g2_nor2b_1``) and on
this build of release 2.0, routed cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, 1.1
     - Lane, 2.0
     - Top, 1.1
     - Top, 2.0
   * - logic
     - 12,975
     - 12,764
     - 27,170
     - 27,060
   * - buffers of synthesis
     - 10
     - 14
     - 931
     - 625
   * - flops
     - 2,691
     - 2,694
     - 5,454
     - 5,459
   * - clock gates
     - 15
     - 27
     - 52
     - 59
   * - clock-tree buffers
     - 498
     - 534
     - 1,155
     - 1,542
   * - port, lane-pin and scan buffers
     - 444
     - 444
     - 654
     - 641
   * - repair buffers, electrical
     - 236
     - 241
     - 3,029
     - 2,542
   * - repair buffers, setup
     - 2,105
     - 2,189
     - 1,158
     - 1,612
   * - hold buffers
     - 211
     - 205
     - 186
     - 385
   * - tie cells
     - 333
     - 333
     - 1,271
     - 1,277
   * - spare cells
     - 0
     - 578 (34 groups)
     - 0
     - 1,615 (95 groups)
   * - antenna diodes
     - 227
     - 228
     - 54
     - 54
   * - placed cells
     - 19,745
     - 20,251
     - 41,114
     - 42,871

The block places 123,875 cells (4 x 20,251 + 42,871) against 120,094 in
release 1.1, of which 3,927 are spares. At synthesis it has 99,896 cells,
95,735 with buffers and ties aside. The top's clock-tree buffers rose by
387: the tree builder's own buffers from 1,015 to 1,377, since its tree is
now built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and reaches the new
clock gates, and the balancing pads from 106 to 124.

Commands
--------

::

    make build/aphid_lane/final.gds build/aphid_ssp/final.gds
    make signoff-lane SIGNOFF_FLAGS=--record SIGNOFF_CORES=7
    signoff run signoff/aphid_ssp.toml -j 7 --record
    make measure-clocks flat-timing cell-classes
    python3 scripts/compare_signoff_slacks.py BEFORE/report.json AFTER/report.json
