Placed cells by class, and shared tie cells
===========================================

``make cell-classes`` counts the cells of both levels by class at synthesis
(``1_synth.v``), placement (``5_place.def``), after the clock tree
(``7_cts.def``) and routed (``final.def``), and writes the table to
``build/cell_classes.txt``. A cell is classed by its master first (macros,
fill, diodes, ties, clock gates, flops) and otherwise by the name that the
flow's steps give it (``clkbuf_*``, ``clk_*`` and ``sram_clock_*`` for the
clock trees, ``hold*`` for hold repair, ``input*``, ``output*``,
``lane_output*`` and ``scan_*`` for buffers at ports and lane pins,
``fanout*``, ``max_cap*``, ``max_length*`` and ``load_slew*`` for electrical
repair, ``rebuffer*`` and ``split*`` for setup repair). Buffers that keep
their synthesis names stay buffers of synthesis. The kit needs no tap cells.
A master that is neither a kit cell nor a known macro stops the count. A copy
of the routed lane with one NAND2 renamed ``my_nand2`` was refused with exit
status 1.

The placed count leaves out fill and the macros, as the sign-off placement
check does (``placed_cells`` 19,942 and 43,556 in the last whole sign-off).
The SRAMs, the four lanes and the converter are macros and are counted
apart. The sign-off size check counts another figure, the synthesized
netlist's cells with buffers and ties aside (``logic_cells``). The table
gives it as its last row at synthesis, 15,851 in the lane and 32,575 in the
top of that sign-off, 95,979 over all levels.

Before
------

Both levels rebuilt from commit ``8d40de4`` (``make gds-lane lane-views
gds-top``). The lane equals the signed-off one byte for byte.

::

    aphid_lane                         synthesis    placed       cts    routed
    logic                                  13145     13010     12975     12975
    buffers of synthesis                     733        10        10        10
    flops                                   2691      2691      2691      2691
    clock gates                               15        15        15        15
    clock-tree buffers                         0         0       458       458
    port, lane-pin and scan buffers            0       440       444       444
    repair buffers, electrical                 0       106       120       235
    repair buffers, setup                      0      2129      2086      2086
    hold buffers                               0         0       108       243
    tie cells                                  2       559       558       558
    antenna diodes                             0         0         0       227
    tap cells                                  0         0         0         0
    placed cells                           16586     18960     19465     19942

    aphid_ssp                          synthesis    placed       cts    routed
    logic                                  27112     27110     26761     26759
    buffers of synthesis                    1407      1405       730       722
    flops                                   5454      5454      5454      5454
    clock gates                               52        52        52        52
    clock-tree buffers                         0         0      1228      1230
    port, lane-pin and scan buffers            0       106       111       343
    repair buffers, electrical                 0      2914      2663      2783
    repair buffers, setup                      0         0      1119      1245
    hold buffers                               0        15       208       344
    tie cells                                  2      2249      2246      2246
    antenna diodes                             0         0         0        58
    tap cells                                  0         0         0         0
    placed cells                           34027     39305     40572     41236

At the commit of the last whole sign-off the top placed 43,556 cells, with
2,724 ties and 1,447 diodes. The diodes beside the lanes' pins have since
gone, because the lane's abstract now carries its antenna figures.

Classes that serve neither function nor timing
----------------------------------------------

Tie cells are the plain case. The top's floorplan gives every constant input
its own tie (``repair_tie_fanout`` in ``flow/top/floorplan.tcl``, 6,876 ties),
and the repair after global placement joins them again up to the fanout
limit of 8 on the flops' resets, but leaves one tie on every constant pin of
a macro. In the lane the repair in ``flow/lane/place.tcl`` splits the two
ties of synthesis the same way. That is 557 ties in each lane for the SRAMs'
test, mask and delay pins, and in the top 929 for the five SRAMs and 494 for
the lanes' tied inputs (the unused ends of the result chains and the
``lane_id`` straps).

Both ``place.tcl`` files now join neighbouring pins of one value on a macro
to one tie, up to 8 pins within 10 um of the first, and keep those nets from
later repairs. A first try with 40 um gave 93 ties in the lane instead of
333, but in one top build a shared net on the two-port residual memory kept
an antenna fault, because the antenna repair may not touch such a net
either:

::

    Pin:   u_canceller.u_residual_q.u_macro/A_BIST_ADDR[7] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      Layer: Metal2
        Cumulative area ratio:  215.05
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Other classes were left as they are:

- Setup repair buffers of the lane (2,086) come from timing-driven global
  placement, which drops the 723 buffers of synthesis and buffers again for
  timing. With ``-keep_resize_below_overflow 0``, as the top has it, the
  placed lane had only 87 cells fewer, because the repair after placement
  then added 772 buffers for slew and fanout and 507 buffers of synthesis
  stayed. The scan stitching also failed its check that ``scan_mode_out``
  follows ``scan_mode_in`` through one buffer.
- Port buffers (440 in the lane) come from ``buffer_ports``. They give every
  lane pin the load and drive of one cell, which the lane's timing views and
  the budgets assume. The top's 232 buffers at lane outputs hold the lane
  budgets.
- The 227 diodes beside the lane's inputs guard the top's wires to them. Now
  that the abstract carries antenna figures, the top's repair could place
  diodes only where its wires need them, but that was not tried.
- Electrical repair buffers of the top (2,783) follow from the 15% slew and
  capacitance margin, which keeps the top within the limits on sign-off's
  extraction. Hold buffers follow from the 0.1 ns hold margin at the SRAM
  inputs.

After
-----

The same commit with the shared ties:

::

    aphid_lane                         synthesis    placed       cts    routed
    logic                                  13145     13010     12975     12975
    buffers of synthesis                     733        10        10        10
    flops                                   2691      2691      2691      2691
    clock gates                               15        15        15        15
    clock-tree buffers                         0         0       498       498
    port, lane-pin and scan buffers            0       440       444       444
    repair buffers, electrical                 0       106       116       236
    repair buffers, setup                      0      2129      2105      2105
    hold buffers                               0         0       119       211
    tie cells                                  2       334       333       333
    antenna diodes                             0         0         0       227
    tap cells                                  0         0         0         0
    placed cells                           16586     18735     19306     19745

    aphid_ssp                          synthesis    placed       cts    routed
    logic                                  27101     27169     27169     27169
    buffers of synthesis                    1178       931       931       931
    flops                                   5454      5454      5454      5454
    clock gates                               52        52        52        52
    clock-tree buffers                         0         0      1155      1155
    port, lane-pin and scan buffers            0       109       121       351
    repair buffers, electrical                 0      2848      2953      3027
    repair buffers, setup                      0      1158      1158      1158
    hold buffers                               0        10       144       188
    tie cells                                  2      1274      1271      1271
    antenna diodes                             0         0         0        56
    tap cells                                  0         0         0         0
    placed cells                           33787     39005     40408     40812

The lane change alters the lane's timing views, so the top is synthesized
again (33,787 cells against 34,027) and its other classes move by several
hundred cells from that alone. The top is therefore compared on one
synthesized netlist, with and without its own tie change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aphid_lane`` before
     - ``aphid_lane`` after
     - ``aphid_ssp`` before
     - ``aphid_ssp`` after
   * - tie cells, routed
     - 558
     - 333
     - 2,242
     - 1,271
   * - placed cells, routed
     - 19,942
     - 19,745
     - 42,065
     - 40,812
   * - sign-off setup / hold slack (ns)
     - +0.170 / +0.059
     - +0.198 / +0.041
     - +0.929 / +0.037
     - +0.535 / +0.054
   * - sign-off electrical, routing, antenna
     - pass
     - pass
     - pass
     - pass
   * - flow's DRC markers, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

With both levels changed the block places 119,792 cells (4 x 19,745 +
40,812) against 121,004 rebuilt from ``8d40de4`` and 123,324 at the last
whole sign-off. At synthesis it has 100,131 cells, 96,011 with buffers and
ties aside.

Open
----

- The top rebuilt from ``8d40de4`` without these changes fails sign-off's
  ``slack`` (shift-mode hold at fast, -0.047 ns from ``scan_in[1]`` into
  ``u_conv_if``) and ``electrical`` (``scan_in_ring`` without a port
  buffer). Both tops built on the changed lane, with and without the top's
  shared ties, passed the four checks run. These misses come and go with
  small changes of the netlist, and so does the top's setup slack, which the
  shared ties took from +0.929 to +0.535 ns here and from +0.534 to +0.653 ns
  on the netlist of ``cb7143b``.
- On ``cb7143b`` the top's tie change alone stopped in the clock tree step
  (east tap 0.125 ns off its aim, limit 0.10 ns). The same step failed on
  another build without the top's tie change (centre tap 0.122 ns off), so
  the balance of the top's taps is itself near its limit.
- Only ``slack``, ``electrical``, ``routing`` and ``antenna`` of sign-off were
  run. Equivalence, DRC, LVS and the levels check were not.

Commands, from commit ``8d40de4`` with the change of this record, on two
cores:

::

    make gds-lane lane-views gds-top
    make cell-classes
    signoff run signoff/aphid_lane.toml --only slack,electrical,routing,antenna -j 2 --out OUT
    signoff run signoff/aphid_ssp.toml --only slack,electrical,routing,antenna -j 2 --out OUT
