Aphid-SSP integration
=====================

``aphid_ssp`` is a hard macro of the towfish SoC, a 4:1 strip that lies
between the transmit-and-timing block to its north and the telemetry link to
its south. It takes ping events from the north edge and sends range lines
from the south edge. The register ring enters and leaves at the east end,
and the clock, the resets and the converter's analog inputs and supply enter
at the west end. Inside are the receive-converter macro ``rx_converter`` at
the west end, four hardened ``aphid_lane`` partitions, and the canceller and
motion stage with their five SRAMs in a column between the second and third
lane. The function, registers and port protocols are in the specification
and the interface specification.

Each figure below names the run that gave it, as numbered in the table of
runs in the project's run records. Positions are taken from the routed top of runs
7 and 13, which runs 8, 9 and 14 rebuilt to the same DEF and GDS.

Outline and placement
---------------------

The outline was fixed at RTL freeze (specification, section RTL freeze and
outline) and is held by the sign-off goals, which passed in runs 13 and 14.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 5,836.32 x 1,459.08 um (8,515,658 um2), aspect ratio 4.00
   * - core
     - 5,825.76 x 1,451.52 um, inset 5.28 um at the west and east edges and
       3.78 um at the north and south edges
   * - orientation
     - R0 only, with the ping pins facing north and the analog pins facing
       west
   * - north neighbour
     - transmit-and-timing block, which drives ``ping_*``
   * - south neighbour
     - telemetry link, which takes ``range_*``

The block must be placed R0. A mirrored or rotated placement would turn the
ping and range pins away from their partners and move the clock entry and
the converter's analog pins off the west edge, where the clock pad and the
analog inputs are.

The regions run west to east over the full core height.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - west column
     - 0 to 560.16
     - ``rx_converter`` at (5.28, 599.34) to (445.28, 859.34) with its 30 um
       keep-out, ``conv_if``, clock entry and reset synchronizer
   * - ``u_lane0``
     - 560.16 to 1,470.24
     - lane partition, R0
   * - west channel
     - 1,470.24 to 1,510.08
     - clock tap, 39.84 um wide
   * - ``u_lane1``
     - 1,510.08 to 2,420.16
     - lane partition, R0
   * - centre column
     - 2,420.16 to 3,855.84
     - canceller, motion stage, centre node and five SRAMs, with the ping
       pins on its north edge and the range pins on its south edge
   * - ``u_lane2``
     - 3,855.84 to 4,765.92
     - lane partition, R0
   * - east channel
     - 4,765.92 to 4,805.76
     - clock tap, 39.84 um wide
   * - ``u_lane3``
     - 4,805.76 to 5,715.84
     - lane partition, R0
   * - east column
     - 5,715.84 to 5,836.32
     - ``ring_node``, ring pins and scan outputs

Pins
----

Signal pins are 0.20 um wide and 0.72 um deep, on Metal3 at the west and
east edges and on Metal4 at the north and south edges. Positions are pin
centres, measured along the edge from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Layer
     - Centre (um)
     - Pitch (um)
   * - west
     - ``scan_in[3:0]`` (``scan_in[3]`` southmost), ``scan_mode``,
       ``scan_en``
     - Metal3
     - y 545.16 to 549.36
     - 0.84
   * - west
     - ``ain_stbd_n``, ``ain_stbd_p``, ``ain_port_n``, ``ain_port_p``
     - Metal3
     - y 721.98 to 737.10
     - 5.04
   * - west
     - ``clk``, ``rst_n``
     - Metal3
     - y 909.30 and 910.14
     - 0.84
   * - north
     - ``ping_data[31:0]`` (bit 0 westmost), ``ping_valid``, ``ping_ready``
     - Metal4
     - x 3,074.88 to 3,201.60
     - 3.84
   * - south
     - ``range_data[63:0]`` (bit 0 westmost), ``range_valid``,
       ``range_ready``
     - Metal4
     - x 3,013.44 to 3,263.04
     - 3.84
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``scan_in_ring``, ``scan_out_ring``, ``scan_out[3:0]``, listed south
       to north with bit 0 of each bus at its north end
     - Metal3
     - y 719.04 to 740.04
     - 0.84

The supply pins are in section Power. ``make pin-table`` reads the routed
top's DEF and writes a table by edge, group and layer, supplies included,
into ``build/aphid_ssp/pin_groups.rst`` and the list of all pins with their
layers and positions into ``build/aphid_ssp/pins.rst``.

Port timing
-----------

The port budgets are those of the requirements, with an assumed budget for
``ping_ready`` and ``range_ready`` that the interface specification states.
Their derivation is in the document Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget at the pin
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - func
     - ``clk``, 8.695 ns
     - 3.9 ns input delay
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - func
     - ``clk``, 8.695 ns
     - 4.35 ns output delay
   * - ``ring_in_data``, ``ring_in_valid``
     - func
     - ``ring_clk``, 40 ns
     - 16 ns input delay
   * - ``ring_out_data``, ``ring_out_valid``
     - func
     - ``ring_clk``, 40 ns
     - 16 ns output delay
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - shift
     - ``clk``, 40 ns
     - 10 ns input and output delay
   * - ``scan_in_ring``, ``scan_out_ring``
     - shift
     - ``ring_clk``, 40 ns
     - 10 ns input and output delay

All minimum delays are 0 ns. Inputs must therefore stay stable until the
reference edge, and outputs change no earlier than it. Inputs were timed as
driven by an ``sg13g2_buf_4`` and outputs as loaded with 20 fF. A
weaker driver or a heavier load at the pin needs the block's timing to be
run again.

The budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. That arrival is the block's insertion
delay, so a budget seen from the ``clk`` pin is shifted by it. With a clock
edge at the ``clk`` or ``ring_clk`` pin at 0 ns, the pins must meet the
following absolute times. They follow from the arrivals that the sign-off's
``clocks`` check measured on the routed top in run 13 (3.804, 2.445 and
1.655 ns for ``clk`` at slow, typical and fast, and 0.465, 0.299 and 0.202
ns for ``ring_clk``), which run 7 gave the same at slow and fast.

.. list-table::
   :header-rows: 1

   * - Ports
     - Requirement at the pin, after the clock edge at the clock pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - stable from
     - 7.704
     - 6.345
     - 5.555
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - may change after
     - 3.804
     - 2.445
     - 1.655
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - valid from
     - 8.149
     - 6.790
     - 6.000
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - held until at least
     - 3.804
     - 2.445
     - 1.655
   * - ``ring_in_*``
     - stable from
     - 16.465
     - 16.299
     - 16.202
   * - ``ring_out_*``
     - valid from
     - 24.465
     - 24.299
     - 24.202
   * - ``scan_in[3:0]``
     - stable from
     - 13.804
     - 12.445
     - 11.655
   * - ``scan_out[3:0]``
     - valid from
     - 33.804
     - 32.445
     - 31.655
   * - ``scan_in_ring``
     - stable from
     - 10.465
     - 10.299
     - 10.202
   * - ``scan_out_ring``
     - valid from
     - 30.465
     - 30.299
     - 30.202

The simplest way to meet them is to treat the block as the lanes are
treated inside it. If the SoC feeds the ``clk`` pin earlier than the
registers that talk to the block by the insertion delay of the corner,
those registers see the plain 3.9 ns and 4.35 ns budgets.

In the sign-off of run 13 the output paths kept at least +2.062 ns of setup
slack at slow (``ping_ready``, with ``range_data`` at +2.624 ns) and
+0.166 ns of hold slack at fast (``ring_out_valid``). The 211 port
registers on ``clk`` lay within 0.090 ns of their mean at slow, against the
0.5 ns that the sign-off allows.

Clocks
------

``clk`` enters at the west edge north of the converter's keep-out and runs
east on a spine through the lanes. Each tap is balanced at the registers of
both levels, so each lane's clock pin is fed early by the lane's insertion
delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the port registers (ns)
     - ``clk``, registers of both levels (ns)
     - ``ring_clk``, mean at the port registers (ns)
   * - slow, 1.08 V, 125 C
     - 3.804 (runs 7 and 13)
     - 3.685 to 4.004 (run 10)
     - 0.465 (run 13)
   * - typical, 1.20 V, 25 C
     - 2.445 (run 13)
     - not measured
     - 0.299 (run 13)
   * - fast, 1.32 V, -40 C
     - 1.655 (runs 7 and 13)
     - 1.616 to 1.750 (run 10)
     - 0.202 (run 13)

``clk`` runs at 115 MHz (8.695 ns) in ``func`` and at 25 MHz (40 ns) in
``shift``. The converter clock ``conv_clk`` is made inside by dividing
``clk`` by two in ``conv_if``, drives only the converter's clock pin and
stops low while ``rst_n`` is asserted. The SoC neither supplies nor sees it.
``ring_clk`` runs at 25 MHz and is asynchronous to ``clk``. It enters at the
east edge and clocks only the ring side of ``ring_node``, where two
asynchronous FIFOs cross to ``clk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, asserted asynchronously and released through
two-register synchronizers inside the block, so the SoC needs no timing
relation between a release and either clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run meanwhile
   * - ``rst_n``
     - 32 ``clk`` cycles (278 ns)
     - ``clk``, and ``ring_clk`` for three of its cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - ``ring_clk`` and ``clk``

Either reset may be asserted alone, and the two may be released in any
order. A reset of one domain empties both crossing FIFOs and changes no
register behind the other domain. After the release of ``rst_n`` all
memories are cleared, which takes at most 512 cycles, and the sample path
starts 640 cycles after the west column leaves reset. While that happens
``ping_ready`` is low and ring accesses to the memories are refused with
status bit 1. A ring frame that starts within six ``ring_clk`` cycles after
either reset ends is discarded whole, so the SoC should wait that long
before its first frame.

Power
-----

The block has one digital supply (``VDD``, ``VSS``) and the converter's
analog supply (``AVDD``, ``AVSS``). The digital grid is TopMetal2 straps
running east-west over the whole block, which reach the TopMetal1 supply
pins of the lanes and the converter by vias, and TopMetal1 straps running
north-south in the top's regions. Each strap's end at the die edge is a
pin.

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Layer
     - Pins
     - Centre (um)
   * - ``VDD``, ``VSS``
     - west
     - TopMetal2, 10 um wide
     - 16 (``VDD``) and 15 (``VSS``) strap ends at 75.6 um pitch per net,
       with none between y 589.68 and 892.08 where the converter lies
     - y 22.68 to 1,421.28
   * - ``VDD``, ``VSS``
     - east
     - TopMetal2, 10 um wide
     - 19 strap ends each, 75.6 um pitch per net
     - y 22.68 to 1,421.28
   * - ``VDD``, ``VSS``
     - north and south
     - TopMetal1, 6 um wide
     - 28 strap ends each per edge: 7 pairs over the west column, one in
       each channel, 18 over the centre column and one over the east
       column, none over the lanes
     - x 23.88 to 5,799.00
   * - ``AVSS``
     - west
     - Metal5, 20 um wide
     - one short strap to the converter
     - y 679.34
   * - ``AVDD``
     - west
     - Metal5, 20 um wide
     - one short strap to the converter
     - y 779.34

The SoC grid must connect to the TopMetal2 strap ends at both the west and
east edges. The static drop below was computed with ideal supplies on
those pins alone, so the TopMetal1 ends at the north and south edges are
spare connections that can only lower it.

The 3% static drop allowed on ``VDD`` is divided between the levels, 2% for
the top and 1% within a lane, because their drops add. Both shares are
measured from ideal supplies at the pins of their level. The drop of
the SoC grid up to the block's pins is therefore not part of them and must
be budgeted by the SoC.

.. list-table::
   :header-rows: 1

   * - Supply
     - Limit
     - Static drop
     - Run
   * - ``VDD`` and ``VSS``, top
     - 2%
     - 0.38% on ``VSS`` (4.5 mV) and 0.32% on ``VDD``
     - runs 7 and 13
   * - ``VDD`` and ``VSS``, inside a lane
     - 1%
     - 0.043%
     - runs 5 and 13
   * - ``AVDD`` and ``AVSS`` at 8 mA
     - 2%
     - 0.011% (0.135 mV over 0.0169 ohm)
     - run 6, the project's layout check

The digital drops are estimates, because the converter's power is not
modelled and the activity leaves out glitches (section Sign-off). The
sign-off's drop analysis sees no current in ``AVDD``, so the analog
figure comes from the project's layout check at the 8 mA that the
requirements give.

Routing, keep-out and antennas
------------------------------

The block routes signals on Metal1 to TopMetal1 over the whole die and puts
its supply straps on TopMetal2, so it offers no routing channel to the SoC.
The converter's 30 um cell keep-out reaches past the west edge, because the
macro lies 5.28 um inside the edge. SoC cells must therefore stay at least
24.72 um west of the block from y 569.34 to 889.34 um. No SoC wire may
pass over the converter on any layer. In the block no signal shape lies
over it, and the nearest cell is 30.40 um away (run 6, the project's layout
check).

Each digital input pin has an antenna diode beside it inside the block (54
diodes in the routed top of runs 7 and 13), so an SoC wire of any length can
reach it. Outputs are driven by cells inside the block. The four analog
inputs have no diode. Their wires must meet the kit's antenna rule on the
SoC side, with the converter's abstract giving 0.2 um2 of gate per pin. The
sign-off's antenna check passed at both levels.

The block holds filler cells but no metal fill, and the sign-off's DRC did
not check density. Fill and density are therefore checked with the chip.

Scan and memory test
--------------------

The block has full scan with five chains. Every register is scanned except
the first stages of the synchronizers. Shift runs at 25 MHz with
``scan_mode`` and ``scan_en`` high, and the chains do not mix clocks. In
``func`` the SoC must hold ``scan_en`` and ``scan_mode`` low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]``, west
     - ``scan_out[0]``, east
     - 4,017 (1,329 in the top, 672 in each lane)
   * - 1, 2, 3
     - ``clk``
     - ``scan_in[k]``, west
     - ``scan_out[k]``, east
     - 4,021 each (1,329 in the top, 673 in each lane)
   * - ring
     - ``ring_clk``
     - ``scan_in_ring``, east
     - ``scan_out_ring``, east
     - 121

A chain of ``clk`` runs from its input through the west column, chain k of
each lane and the centre column to the east column. A full load of the
longest chain takes 4,021 cycles (160.8 us). The scan shift simulation
passed on all five chains of the routed top (runs 6, 9 and 14). No test
patterns or fault coverage figure are part of the block.

The SRAM wrappers (``rtl/sram_sp_512x64.sv``, ``rtl/sram_sp_512x32.sv`` and
``rtl/sram_dp_256x32.sv``) tie every BIST input of the 17 SRAMs low
(``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN`` and ``*_BIST_BM``) and
``*_DLY`` high. No BIST port reaches the block's pins, and the arrays are
not on the scan chains. The memories can therefore be tested only through
the function, and the replica and kernel memories can also be written and
read over the ring while their units are stopped.

Sign-off
--------

Both levels passed the whole sign-off with SIGNOFF PASS, the lane in runs
5, 13 and 14 and the top in runs 7, 13 and 14. Run 14 rebuilt both from a
clean checkout at the frozen RTL and passed the project's own checks as
well.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Runs
   * - benches on the RTL, the synthesized and the routed netlists, from
       random and all-ones starts; coverage; mutants
     - pass; benches 8 of 8 (lane) and 12 of 12 (top), coverage 100%, top
       mutants 27 of 30 and 17 of 20 (26 of 30 in run 7)
     - 5, 7, 13, 14
   * - setup and hold in ``func`` and ``shift`` at three corners with
       extracted parasitics and 5% derates
     - top setup +0.765 ns (slow), hold +0.037 ns (fast); lane +0.170 and
       +0.059 ns
     - 5, 7, 13, 14
   * - flat timing of both levels, by the project's script
     - setup +0.351 / +3.292 ns, hold +0.161 / +0.064 ns (slow / fast)
     - 6, 9, 14
   * - converter interface at the macro pins
     - data +1.90 ns setup, +1.20 ns hold; controls +4.22 ns setup, +0.20
       ns hold
     - 6
   * - placement, macros, grid, routing, antennas, DRC, LVS
     - clean at both levels
     - 5, 7, 13, 14
   * - keep-out, wiring over the converter, channels, ``AVDD`` drop,
       scan shift, four-state reset, sample-path registers
     - pass, the project's own checks
     - 9, 14

The sign-off left these out:

- The converter is a black box. Its layout is an empty cell in the top's
  GDS, so DRC and LVS did not look inside it. The analog team's layout must
  be merged under the same cell name before the chip is checked.
- The kit's SRAMs are black boxes to DRC and LVS, and the lane is checked
  in its own run and seen by the top as an abstract.
- The converter's power is only what its timing view states, so the block's
  power (74.9 mW in the workload run at the typical corner, run 7) and its
  static drops are estimates.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
- Density was not checked, and the block holds no metal fill.
- The converter's abstract and timing views were written by the project from
  the figures of the requirements, so the converter interface slacks are
  estimates until the analog team's views replace them.
- The top's sign-off timing sees each lane through its timing view, so the
  top's slacks rest on that view. Flat timing of both levels (run 6) covers
  the paths across the lane edges.
- The extraction rules are nominal only, and the sign-off takes the slow and
  fast corners as their capacitance times 1.12 and 0.88.
- The comparison of the routed netlist with the RTL is not a full proof. At
  the top 350 of 18,693 compare points, and in the lane 153 of 9,017, rest
  on 20,000 random cycles (run 13).

Open items
----------

- The block is larger than planned, 123,324 placed cells against about
  79,500 (runs 5 and 7). The top's own logic is 2.5 times its estimate
  because of the canceller's two complex multipliers.
- The lane's timing view gives 0.055 ns less clock latency at the slow
  corner than the lane's own database, so ``u_lane3``'s registers arrive
  0.08 ns after ``u_lane2``'s on average (run 10). Flat timing meets setup
  and hold across both levels.
- The top's mutant check passes with one mutant to spare (27 of 30, 26
  needed, run 12).
- The SRAMs have no BIST access and the block has no scan patterns (section
  Scan and memory test).
- The converter's views are written by the project until the analog team
  delivers its abstract, timing model and layout.

Hand-off set
------------

``make handoff`` collects the set in ``build/handoff``, in one folder for
each of ``aphid_ssp``, ``aphid_lane`` and ``rx_converter``.

.. list-table::
   :header-rows: 1

   * - View
     - ``aphid_ssp``
     - ``aphid_lane``
     - ``rx_converter``
   * - layout
     - ``aphid_ssp.gds``, with the lane's layout merged and an empty
       converter cell
     - ``aphid_lane.gds``
     - not in the set, delivered by the analog team
   * - abstract
     - ``aphid_ssp.lef``
     - ``aphid_lane.lef``
     - ``rx_converter.lef``
   * - timing views
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
     - Liberty at the slow, typical and fast corners
   * - netlist
     - ``aphid_ssp.v``
     - ``aphid_lane.v``
     -
   * - parasitics
     - SPEF, one for each corner
     - SPEF, one for each corner
     -
   * - constraints
     - hand-off SDC for each mode and corner, with the clock arrivals
       resolved to numbers
     - hand-off SDC for each mode and corner
     -
   * - timing reports
     - flat timing of both levels at the slow and fast corners
     -
     -

The constraints in ``constraints/`` call a procedure of the sign-off
command to find the mean clock arrival, so they serve only inside the
project. The SoC reads the hand-off SDC.
