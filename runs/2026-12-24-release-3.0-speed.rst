Release 3.0: closing at 130 MHz
===============================

Release 3.0 runs ``clk`` at 7.692 ns instead of 8.695 ns, with release 2.1's
function, outline and pins. This record gives where release 2.1 stood at the
new clock, each fix by class with what it gained, and the final worst paths.

Starting point
--------------

Release 2.1 was rebuilt from ``9862629`` in a clone with no lock beside it
(runs table, row 49). A copy of that clone took this release's clock and
constraints: the design files at 7.692 ns, ``period`` 7.692 in both levels'
functional constraints, the shift crossing bound at 7.692 ns, the lane's
budget set at 5.0 ns outside and 1.632 ns for the feedthrough outputs
(Lane port budgets), and both levels' locked limits. The sign-off command
timed the routed layouts (``--only slack``), ``scripts/path_classes.tcl``
listed every endpoint below the bar on the sign-off run's own parasitics
and effective constraints, and ``scripts/path_classes.py`` grouped them.
``make flat-timing`` timed both levels flat. The full excerpt is
``runs/reports/release-3.0-start-classes.txt``.

.. list-table:: Release 2.1 at 7.692 ns, setup at the slow corner
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst (ns)
   * - lane
     - correlator first stage into the MAC accumulators
     - 23
     - -0.537
   * - lane
     - correlator operands (read data, tap select) into the products
     - 27
     - -0.527
   * - lane
     - down-converter integrators and combs
     - 10
     - -0.444
   * - lane
     - correlator accumulators into the rounding
     - 13
     - -0.385
   * - lane
     - down-converter mixer
     - 3
     - -0.259
   * - lane
     - down-converter phase accumulator
     - 2
     - -0.241
   * - lane
     - correlator products into the accumulators
     - 2
     - -0.090
   * - lane
     - ``scan_en_in`` into the clock gates' test pins
     - 1
     - -0.020
   * - top
     - canceller: frame step decode into the new-sample registers
     - 10
     - -0.188
   * - top
     - canceller: step into the decision, peak and new-port registers
     - 13
     - -0.069
   * - top
     - canceller: kernel memory read into the multipliers
     - 6
     - -0.053
   * - flat
     - every lane: correlator first stage into the accumulators
     - 4 x 23
     - -0.667

The lane missed by 0.536 ns over 80 endpoints (15.04 ns in all) and the top
by 0.187 ns over 29 (1.38 ns). Flat, the slow corner missed by 0.667 ns
(94.9 ns in all) inside the lanes alone; the typical and fast corners passed.
Every lane port group held the 7.692 ns budget set in every instance, the
sample bus reached ``u_lane3`` 4.535 ns after the top's mean register clock
(budget 5.0 ns) and the feedthroughs took at most 0.739 ns of their 0.8 ns.
No output port of either level missed its budget. Hold at the fast corner
was 0.062 ns in the lane (correlator SRAM inputs), 0.060 ns in the top's
shift mode (converter interface) and 0.086 ns in its functional mode
(canceller), and 0.042 ns flat.

The deficits differ from the plan's figures: the correlator class loses
about 0.54 ns in the lane and 0.67 ns flat (the design review's S7), and
the ``scan_en_in`` class loses 0.02 ns, its share of the lane's input budget.

Fixes by class
--------------

Each class was fixed at its cause, RTL first. The RTL changes went into one
synthesis and placement, so their gains are given together, from the
synthesis report at 7.692 ns (before: release 2.1's RTL) and from the
first placement.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Gain
   * - correlator operands into the products
     - RTL: an operand register for each bank's tap and sample after the
       tap select (``operand_tap``, ``operand_sample``), in place of the
       product registers
     - the select's fan-out and the SRAM read data leave the multiply stage
   * - correlator products and first stage into the accumulators
     - RTL: the multiply stage registers the two terms of each complex
       product (``term_i``, ``term_q``), so the accumulate stage adds two
       operands
     - one operand less behind the accumulator's carry chain
   * - correlator accumulators into the rounding
     - RTL: the frame's rounding bias is the start value of one
       accumulator of each component, so the finish stage adds only the
       two accumulators
     - one 31-bit adder less; the synthesis report's worst path went from
       -0.963 ns to -0.199 ns
   * - canceller step into the new-sample registers
     - RTL: ``step <= 3`` decoded a cycle ahead (``step_early``)
     - the top's worst class; the top placed at +0.338 ns
   * - down-converter integrators, combs, mixer and phase
     - synthesis told the constraints' 5% late derate, which its layout
       estimate had left out, so it built faster adders where the derated
       paths missed
     - lane placed at +0.207 ns (first placement after the RTL changes)
   * - ``scan_en_in`` into the clock gates' test pins
     - constraints: ``scan_en`` timed as data in both levels' shift mode at
       40 ns; the lane's functional mode keeps its port budget
     - passes at +0.341 ns in the lane's functional mode and at 9 to 12 ns
       in shift

The frame schedule keeps its cycles: the correlator's accumulators are
final one cycle later than in release 2.1 (edge of lane cycle 504 instead
of 503), still two edges before the rounding at 506, and the result is in
the result register at lane cycle 508. No port moved; the comparison with
release 2.1 aligns no stream (``tests/compare/latency.txt``, every entry 0).

Shift mode and hold
-------------------

Timing ``scan_en`` as data in ``shift`` brought two new misses at the top:
its paths into the ring chain's flops took the 7.692 ns crossing bound
between ``clk`` and ``ring_clk`` (-17.2 ns), and its short paths near the
converter interface had 0.066 ns of hold at the fast corner. The first was
a constraint that did not fit: ``scan_en`` now also has its budget on
``ring_clk``, and the paths across the two test clocks are cut. For the
second, the delay cell at the ``scan_en`` pad, which a later repair had
sized down to a ``sg13g2_buf_1``, is kept as placed.

Hold at the fast corner was at least 0.1 ns after three attempts at the
cause:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Lane hold (sign-off)
     - Top hold (sign-off)
     - Cost
   * - repair margin 0.1 ns after the tree and on the global routes, with
       0.1 ns of setup kept (release 2.1's settings)
     - +0.032 ns, correlator SRAM data input
     - +0.028 ns in shift, a chain's first flop
     - 205 hold buffers in the lane
   * - margin 0.2 ns at both, setup kept down to 0.03 ns on the global
       routes, two delay cells at each chain head kept from the later
       repairs
     - +0.141 ns
     - +0.108 ns
     - 1,895 hold buffers in the lane, 56.5% utilization (bar 56%)
   * - margin 0.1 ns after the tree and on the global routes, then hold on
       the routed wires' own extraction to 0.12 ns (``repair_hold_on_routes``)
     - +0.103 ns
     - +0.144 ns
     - 55.7% utilization; 2,727 cells in the top from the routed repair

The top's margin on the routed wires
------------------------------------

The third attempt's routed repair took 2,727 cells in the top, against 385
hold cells in all of release 2.1's top, and left +0.144 ns where the bar is
0.1 ns. Before that repair the top's worst hold at fast on its own
extraction was +0.088 ns, so the cells mostly served endpoints between 0.088
and 0.12 ns. The top's route stage was run again from run 52's clock tree
with only the routed margin changed, each in a clone of ``bd7a877``, and
judged by the sign-off's slack check where it ran:

.. list-table::
   :header-rows: 1

   * - Routed hold margin (top)
     - Cells added
     - Flow's final hold, fast (ns)
     - Sign-off hold, fast (ns)
     - Sign-off setup, slow (ns)
   * - 0.12 ns (run 52)
     - 2,727
     - +0.146
     - +0.144
     - +0.414
   * - 0.11 ns
     - 2,202
     - +0.146
     - not run
     - not run
   * - 0.10 ns (run 59)
     - 1,701
     - +0.133
     - +0.125
     - +0.475
   * - 0 (no routed repair)
     - 3
     - +0.097
     - +0.062
     - +0.475

Without the routed repair the top misses the 0.1 ns bar at sign-off, so the
repair stays; at 0.10 ns, the bar itself, sign-off reads 0.025 ns above it
with 1,026 fewer cells, and setup at the slow corner gains 0.061 ns: run
52's worst path (``ping_valid`` into ``u_motion.ping_ready``) is no longer
the worst. Why it gained was not traced. Margins between 0 and 0.10 ns were not tried. Run 59's top
has 2,138 hold cells in all (3,164 in run 52) and 45,496 placed cells
(46,522); run 68's has 482 (next section). The lane keeps 0.12 ns: its sign-off reads +0.103 ns there.
Run 59 (``68038f7``) is the top built from scratch with 0.10 ns and the
routed-wire procedures that the clock trim and the hold repair now share;
it gave the same DEF and GDS bytes as the 0.10 ns clone, and the lane the
same routed DEF as run 51. Its flat power is 137.466 mW (137.481 in run 53).

Scan chains in clock groups
---------------------------

The 2,138 hold cells of run 59 were traced on its routed netlist, each
run of hold cells followed to the pin that it feeds: 1,007 single cells
and 474 runs of two to five, which ended at the scan data pin of a
canceller flop 976 times, of a motion stage flop 69 times and of a centre
node flop 57 times; functional data pins took 102 and output and
feedthrough buffers the rest. Those hops are short wires from one flop's
``Q`` to the next flop's ``SCD``, so their hold rests on the clock alone.
The chains are stitched by location only, and most hops go from the tree
of one clock gate to the tree of another. One such hop at the fast corner
in ``shift``, from ``g_correction[4].stored[0]`` into
``g_correction[8].stored[17]`` of the starboard decision: the two clock
paths part in the canceller gate's tree about 0.9 ns from the port, and
below that each runs 0.5 to 0.6 ns through its own gate and tree. The constraints' 5%
derates on the unshared parts cost about 0.06 ns, the clock reconvergence
pessimism gives back only what the paths share (0.089 ns), and the hop
reads +0.131 ns with its hold buffer, about +0.088 ns without.

The change (``5f4f0de``, again in ``90f49e5``) stitches the top's chains in
clock groups: a group is the flops whose clock net one cell drives at
stitching (a clock gate, a spine buffer or the port); each chain's band of
a segment visits its groups one after another, the next group the one with
the nearest flop, each group in the same nearest-neighbour order with
2-opt; and the bands are cut in whole groups by their flops' mean height.
Chain lengths stay 4,019, 4,019, 4,018, 4,018 and 121.

.. list-table:: The top with its chains in clock groups
   :header-rows: 1

   * - Layout
     - Hold cells in the top
     - Top cells
     - Sign-off setup, slow (ns)
     - Sign-off hold, fast (ns)
     - Electrical
   * - run 59: chains by location
     - 2,138 (1,701 on the routed wires)
     - 45,496
     - +0.475
     - +0.125
     - passed
   * - chains in clock groups (``--only slack,electrical``)
     - 120 after the tree, 38 on the global routes, 313 on the routed
       wires
     - not counted
     - +0.016 (``u_canceller.step[0]`` into
       ``u_decide_port.difference[46]``)
     - +0.128
     - failed: 0.624 ns of slew at
       ``u_motion.g_buffer[0].u_ram.u_macro/A_ADDR[4]``, limit 0.595
   * - the same, with electrical and setup repair on the routed wires
       ahead of their hold repair (run 66)
     - 479
     - 1,670 fewer than run 59
     - +0.287 (``range_ready`` into ``u_motion.range_data[15]``)
     - +0.128
     - passed

The second row's two misses were nets that the global routes' estimate had
taken for less than their routed wires: a 306 um net on a
``sg13g2_nand2_1`` (132 fF at slow in sign-off) and an SRAM address pin
fed over a long wire by a ``sg13g2_buf_2``. The flow repairs only hold on
the routed wires' own extraction, so the third row added electrical repair
with the same 15% margins and setup repair to 0.1 ns there first (six
cells resized, five buffers added). Run 66 then signed off as run 59 did,
SIGNOFF OPEN on the same seven pending items with DRC and LVS clean, with
1,659 fewer hold cells, a placed cell area of 725,508 um2 (738,519) and
flat power of 137.318 mW (137.466); every own check but the clock
measurement passed.

Its clock measurement failed: at the slow corner the lanes' register means,
timed flat from the lanes' netlists, lay 0.105 ns apart against the
tree's 0.1 ns limit (0.038 ns in run 59). The clock trim on the routed
wires balances the lanes by their timing views, in steps of one clock pad
(0.115 ns at slow), and it placed them 0.072 ns apart. Against the flat
timing, the views put each lane later by an amount that grows with the
lanes whose clock feedthrough the clock passes on its way east along the
spine: in run 66 the lanes' clock pins by the views arrive 0.002, 0.011,
0.019 and 0.043 ns after the flat figures, west to east, and the register
means show the same:

.. list-table:: Lane register means at slow, by the views (the flow's final report) and flat (the clock measurement)
   :header-rows: 1

   * - Lane
     - Feedthroughs passed
     - Run 59, views / flat (ns)
     - Run 66, views / flat (ns)
   * - ``u_lane0``
     - 0
     - 3.251 / 3.251
     - 3.244 / 3.243
   * - ``u_lane1``
     - 1
     - 3.285 / 3.271
     - 3.178 / 3.164
   * - ``u_lane2``
     - 2
     - 3.257 / 3.234
     - 3.162 / 3.138
   * - ``u_lane3``
     - 3
     - 3.296 / 3.250
     - 3.201 / 3.154

In run 59 the latest lane by the views was the easternmost, so the bias
pulled the lanes together; in run 66 it was the westernmost, and the bias
pushed the eastern lanes early. The bias is the views' and is the same in
both layouts. The change was withdrawn (``b231e8b``; the top rebuilt there
gave run 59's DEF and GDS bytes) while the trim was mended, in two steps.

First (``90f49e5``, run 67) the trim took the lanes' register means as the
clock measurement takes them: the routed top is written out with its
extraction and timed flat with each lane's own netlist and parasitics, at
both corners, in a second session of the router (``flow/top/route.tcl``).
On run 66's routed wires it saw the lanes 0.017, 0.028, 0.050 and 0.070 ns
earlier flat than by the views at the slow corner, west to east. The clock
measurement then read 0.023 ns at slow and 0.040 ns at fast, but flat hold
at the fast corner fell to +0.031 ns at the range outputs
(``u_motion.range_data[52]`` to its port): the top's regions were still
timed by the views, which put the centre 0.022 ns late at slow, so the
trim left the centre early against the lanes, whose registers set the
outputs' clock reference. Sign-off at the top, which times the lanes by
their views, read +0.169 ns there. The project's flat timing check held
flat hold only to 0 and passed run 67; it now holds the fast corner to the
0.1 ns bar (``FLAT_HOLD_BAR_NS``, with ``make flat-timing-hold-fault``).

Then (``9f1b4fc``, run 68) the regions are timed flat as well, by the
registers that each region's root drives through buffers and clock gates,
which the clock measurement's flat mode takes as a list. On the same
routed wires the west, centre and east regions read 0.008, 0.022 and 0.064
ns earlier flat than by the views at slow; the trim chose one pad each for
``u_lane2``, ``u_lane3`` and the east region, three pads in all, for 0.048
ns of lane spread and 0.084 ns with the regions.

.. list-table:: The top with its chains in clock groups against run 59
   :header-rows: 1

   * - Figure
     - Run 59
     - Run 67
     - Run 68
   * - hold cells in the top (routed hold repair)
     - 2,138 (1,701)
     - 462 (304)
     - 482 (324)
   * - placed cells in the top
     - 45,496
     - 43,812
     - 43,827
   * - placed cell area (um2)
     - 738,519
     - 725,419
     - 725,502
   * - sign-off setup at slow, hold at fast (ns)
     - +0.475, +0.125
     - +0.287, +0.128
     - +0.347, +0.128
   * - flat setup at slow, hold at fast (ns)
     - +0.365, +0.126
     - +0.211, +0.031
     - +0.318, +0.113
   * - lanes' register means apart, slow / fast (ns)
     - 0.038 / 0.035
     - 0.023 / 0.040
     - 0.033 / 0.043
   * - flat power at the workload (mW)
     - 137.466
     - 137.327
     - 137.312

Setup at the slow corner fell from +0.475 to +0.347 ns at sign-off: the
worst path is now ``range_ready`` into the range output register
(``u_motion.range_data[15]``), an input port path whose clock reference,
the register whose clock arrives nearest the mean, moved with the new tree;
why that path lost its margin was not traced further. Hold cells fell by
1,656 and placed cells by 1,669, and flat power by 0.154 mW. The lane's layout did not change (the same routed DEF and
GDS as runs 51 and 58): its flow calls the routed repair without the new
options, and its stitching is unchanged.

Final worst paths
-----------------

Sign-off of the lane (run 51, the same layout again in runs 58 and 68)
and the top (run 68), at each mode and corner the worst setup and hold; the top's at
the top on the lanes' views.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - lane, func
     - +0.421 registers (correlator accumulator into the rounding);
       +0.065 at the sample feedthrough (``smp_in_data[14]`` to
       ``smp_out_data[14]``, 0.735 of 0.8 ns)
     - +0.103 (``cfge_in_sof`` into ``u_link.cfge_sof``); feedthrough
       +0.144
   * - lane, shift
     - +11.772 (``scan_en_in`` into a clock gate's test pin); feedthrough
       +0.065
     - +0.103, as in func
   * - top, func
     - +0.347 (``range_ready`` into ``u_motion.range_data[15]``)
     - +0.128 (``ring_in_data[3]`` into ``u_ring_node.in_data[3]``)
   * - top, shift
     - +5.675 (the ring node's west FIFO into ``cfgw_data``)
     - +0.140 (canceller correction registers, one into the next one's
       scan data pin)
   * - flat, both levels
     - +0.318 at 7.692 ns, +1.321 at 8.695 ns
     - +0.113 at both periods

The top's sign-off ended SIGNOFF OPEN: every check that did not pass is on
the pending list with a reason that starts with ``tool:``, because the
sign-off's bench simulator offers the locked top bench's pings with stale
data at 7.692 ns (README, Release 3.0). The lane's ended SIGNOFF PASS.

Margins against release 2.1
---------------------------

Sign-off's worst slack of each check, mode and corner, release 2.1 (run 49,
at 8.695 ns) against release 3.0 (runs 51 and 68, at 7.692 ns), from
``scripts/compare_signoff_slacks.py``:

.. code-block:: text

   lane
   check          mode   corner             before    after   change
   hold           func   fast_1p32V_m40C     0.062    0.103   +0.041
   output_hold    func   fast_1p32V_m40C     0.120    0.144   +0.024
   output_setup   func   fast_1p32V_m40C     0.548    0.520   -0.028
   setup          func   fast_1p32V_m40C     1.768    1.603   -0.164
   hold           func   slow_1p08V_125C     0.244    0.358   +0.114
   output_hold    func   slow_1p08V_125C     0.361    0.432   +0.070
   output_setup   func   slow_1p08V_125C     0.180    0.065   -0.114
   setup          func   slow_1p08V_125C     0.330    0.421   +0.090
   hold           func   typ_1p20V_25C       0.133    0.197   +0.064
   output_hold    func   typ_1p20V_25C       0.205    0.252   +0.047
   output_setup   func   typ_1p20V_25C       0.420    0.355   -0.065
   setup          func   typ_1p20V_25C       1.235    1.188   -0.048
   hold           shift  fast_1p32V_m40C     0.062    0.103   +0.041
   output_hold    shift  fast_1p32V_m40C     0.120    0.144   +0.024
   output_setup   shift  fast_1p32V_m40C     0.548    0.520   -0.028
   setup          shift  fast_1p32V_m40C    13.120   12.911   -0.209
   hold           shift  slow_1p08V_125C     0.244    0.358   +0.114
   output_hold    shift  slow_1p08V_125C     0.361    0.432   +0.070
   output_setup   shift  slow_1p08V_125C     0.180    0.065   -0.114
   setup          shift  slow_1p08V_125C    12.102   11.772   -0.330
   hold           shift  typ_1p20V_25C       0.133    0.197   +0.064
   output_hold    shift  typ_1p20V_25C       0.205    0.252   +0.047
   output_setup   shift  typ_1p20V_25C       0.420    0.355   -0.065
   setup          shift  typ_1p20V_25C      12.759   12.496   -0.263

   top (release 2.1: aphid_ssp_eco2)
   check          mode   corner             before    after   change
   hold           func   fast_1p32V_m40C     0.086    0.128   +0.043
   output_hold    func   fast_1p32V_m40C     0.172    0.169   -0.002
   output_setup   func   fast_1p32V_m40C     3.230    2.473   -0.758
   setup          func   fast_1p32V_m40C     3.232    2.312   -0.920
   hold           func   slow_1p08V_125C     0.246    0.397   +0.151
   output_hold    func   slow_1p08V_125C     0.509    0.531   +0.022
   output_setup   func   slow_1p08V_125C     1.692    1.324   -0.368
   setup          func   slow_1p08V_125C     0.816    0.347   -0.468
   hold           func   typ_1p20V_25C       0.158    0.228   +0.070
   output_hold    func   typ_1p20V_25C       0.292    0.302   +0.010
   output_setup   func   typ_1p20V_25C       2.681    2.056   -0.625
   setup          func   typ_1p20V_25C       2.445    1.625   -0.820
   hold           shift  fast_1p32V_m40C     0.060    0.140   +0.080
   output_hold    shift  fast_1p32V_m40C     0.190    0.169   -0.021
   output_setup   shift  fast_1p32V_m40C    29.260   29.254   -0.006
   setup          shift  fast_1p32V_m40C     7.915    6.942   -0.973
   hold           shift  slow_1p08V_125C     0.222    0.414   +0.193
   output_hold    shift  slow_1p08V_125C     0.560    0.513   -0.048
   output_setup   shift  slow_1p08V_125C    28.468   28.541   +0.073
   setup          shift  slow_1p08V_125C     6.550    5.675   -0.874
   hold           shift  typ_1p20V_25C       0.142    0.245   +0.103
   output_hold    shift  typ_1p20V_25C       0.323    0.291   -0.032
   output_setup   shift  typ_1p20V_25C      28.969   28.997   +0.028
   setup          shift  typ_1p20V_25C       7.429    6.493   -0.936

Setup fell by the 1.003 ns that the period lost, less what the fixes won
back; every hold at the fast corner is at least 0.103 ns, the top's own
register holds rose, and its output holds at fast fell by up to 0.021 ns
(+0.169 ns at the least).

Not done
--------

No fix was judged alone at placement: the RTL changes and the synthesis
derate went into one run, so the table gives their gain together. The top's
routed hold margin was tried at 0.12, 0.11, 0.10 and 0 ns only, and the
lane's stays at 0.12 ns untried below. The lanes' views still read their
clock feedthroughs late against the flat lanes; the trim works around it
by timing flat, and the views themselves were not mended. Finer clock
pads than one buffer were not tried. Why the ``range_ready`` input path
lost 0.128 ns against run 59 was not traced. The sign-off's power figure
of the top is missing, since its power check reads the failing workload
run (pending list); the flat power of both levels at the workload is
137.312 mW (run 68), against 134.100 mW for release 2.1 at 115 MHz and a
bar of 159.2 mW.
