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

Release 3.0 is the 130 MHz speed grade of release 2.1. It is a respin of
every layer at the same outline and pins, and it keeps release 2.1's
function. The tree after release 3.0 also keeps a reply on ``ring_out``
whole across ``rst_n`` and counts a dropped line when its last lane passes
(section Releases); its figures below are those of its layout, run 74. Its
top is not signed off (section Sign-off).

Each figure below names the run that gave it, as numbered in the table of
runs in the project's run records. Run 39 is the lane's whole sign-off of
release 2.0 and run 40 the top's, at commits ``576136d`` and ``12a94d0``.
The project's own checks ran on the same layouts after run 40, and their
figures are cited as run 40, own checks. Release 2.1 keeps release 2.0's
layout apart from ten nets of the top. Sections Clocks, Power, Power at the
workload, Spare cells and Sign-off give release 2.0's figures, and each
marks the figures that release 3.0's runs must replace. Elsewhere the
figures are release 1.0's (run 17 the lane, run 18 the top, at commit
``5bc69a1``). Every later release keeps the outline, pins, port budgets and
converter interface that they describe. Positions are taken from the routed
top of run 18, and every later release keeps every pin in place.

Outline and placement
---------------------

The outline was fixed at RTL freeze (specification, section RTL freeze and
outline) and is held by the sign-off goals, which passed in runs 17 and 18.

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

The port budgets are those of the requirements, with assumed budgets for
``ping_ready`` and ``range_ready`` that the interface specification states
(section Top ports). With the driver and load given below, they are all
the timing that the SoC must meet at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget at the pin
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - func
     - ``clk``, 7.692 ns
     - 3.9 ns input delay
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - func
     - ``clk``, 7.692 ns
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
run again. The budgets are the same at 115 MHz, with ``clk`` at 8.695 ns.

The budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. That arrival is the block's insertion
delay, so a budget seen from the ``clk`` pin is shifted by it. With a clock
edge at the ``clk`` or ``ring_clk`` pin at 0 ns, the pins must meet the
following times, where ``A`` is the mean arrival of ``clk`` and ``R`` that
of ``ring_clk`` at the port registers at the corner (section Clocks). The
hold side of every port is the mean arrival itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Requirement at the pin, after the clock edge at the clock pin
     - Time (ns)
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - stable from
     - ``A`` + 3.9
   * - ``ping_data``, ``ping_valid``, ``range_ready``
     - may change after
     - ``A``
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - valid from
     - ``A`` + 3.342 (``A`` + 4.345 at 115 MHz)
   * - ``range_data``, ``range_valid``, ``ping_ready``
     - held until at least
     - ``A``
   * - ``ring_in_*``
     - stable from
     - ``R`` + 16
   * - ``ring_out_*``
     - valid from
     - ``R`` + 24
   * - ``scan_in[3:0]``
     - stable from
     - ``A`` + 10
   * - ``scan_out[3:0]``
     - valid from
     - ``A`` + 30
   * - ``scan_in_ring``
     - stable from
     - ``R`` + 10
   * - ``scan_out_ring``
     - valid from
     - ``R`` + 30

The simplest way to meet them is to treat the block as the lanes are
treated inside it. If the SoC feeds the ``clk`` pin earlier than the
registers that talk to the block by the insertion delay of the corner,
those registers see the plain 3.9 ns and 4.35 ns budgets.

Release 1.0's output paths kept at least +1.543 ns of setup slack at slow
at 8.695 ns (``ping_ready``, run 18), which the shorter period cuts by
1.003 ns. The sign-off holds the port registers on ``clk`` within 0.5 ns of
their mean. Release 3.0's port slacks and spread are those of its sign-off
(section Sign-off).

Budgets inside the block
~~~~~~~~~~~~~~~~~~~~~~~~

The four lane partitions are hardened against one set of port budgets,
which holds in all four instances. These budgets and the drivers and loads
they assume are the top's own, and the SoC does not need to act on them.
Their derivation is in the document Aphid-SSP timing budgets.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - ``func`` (ns)
     - ``shift`` (ns)
   * - inputs and outputs registered at the pin
     - 5.000 in, 5.000 out
     - 26.0 in, 26.0 out
   * - feedthrough inputs (``smp_in_*``, ``scan_en_in``, ``scan_mode_in``)
     - 5.000 in
     - 26.0 in
   * - feedthrough outputs (``smp_out_*``, ``scan_en_out``,
       ``scan_mode_out``)
     - 1.632 out
     - 12.94 out
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 5.000 in, 5.000 out
     - 10.0 in, 10.0 out
   * - clock spine, ``clk_thru_in`` to ``clk_thru_out``
     - 0.8 at most
     - 0.8 at most

The lane budgets count from the mean clock arrival at the lane's own port
registers, which sign-off measured 1.308, 0.822 and 0.546 ns after the
lane's ``clk`` pin at slow, typical and fast in release 1.0 (run 17). They
assume an
``sg13g2_buf_4`` driving each lane input and 20 fF on each lane output, so
the top drives every lane input from a cell at least that strong and
buffers every lane output beside its pin. Flat timing measures the outside
part of every lane port group in each of the four instances against these
budgets. The tightest group is the sample bus into ``u_lane3``. In the flat
timing of release 2.1's layout at 7.692 ns it arrived 4.535 ns after the
top's mean register clock at slow, within its 5.000 ns (release 3.0 speed
record). It now arrives at 4.760 ns, and every group holds its budget in
every instance at 7.692 ns and at 8.695 ns; the least setup margin is
0.038 ns (``u_lane2``'s sample bus feedthrough, 0.762 of 0.8 ns) and the
least hold margin 0.080 ns (``u_lane2``'s registered inputs), both at
7.692 ns (own checks of run 74).

Clocks
------

``clk`` enters at the west edge north of the converter's keep-out and runs
east on a spine through the lanes. Each tap is balanced at the registers of
both levels, so each lane's clock pin is fed early by the lane's insertion
delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at the registers of both levels (ns)
     - ``clk``, registers of both levels (ns)
     - ``ring_clk``, mean at its registers (ns)
   * - slow, 1.08 V, 125 C
     - 3.495
     - 3.390 to 3.646
     - 0.578
   * - typical, 1.20 V, 25 C
     - not measured
     - not measured
     - not measured
   * - fast, 1.32 V, -40 C
     - 1.480
     - 1.430 to 1.548
     - 0.243

The figures are those of the routed layout of run 74, from the clock
measurement of its own checks (the mean over the registers of every
region and lane) and the top's final report (``ring_clk``). The lanes'
register means lie within 0.032 ns of each other at slow and 0.046 ns at
fast, and the top's own regions, trimmed with the lanes on the routed
wires, within 3.506 to 3.568 ns at slow (west, centre, east). The clock
arrives about 0.25 ns later at slow than in release 3.0's layout (run 68),
so an SoC that balanced its neighbours against release 3.0 must do so
again.

Each lane's clock pin is driven by a feed buffer of its own. The lane's
timing views were made at the slew of that feed (0.09, 0.06 and 0.04 ns at
slow, typical and fast), and the routed top delivers 0.103 to 0.104 ns at
slow. At these slews the views' latency to the latest register lies within
0.006 ns of the lanes as the top clocks them, and the four lanes' mean
register arrivals lie 0.014 ns apart at slow and 0.022 ns apart at fast
(run 40, own checks). The routing step sets that balance on the extracted
wires with pads ahead of the lanes' feeds. Release 2.0's clock arrives
0.29 ns later than release 1.0's at slow, so an SoC that balanced its
neighbours against 1.0's latency must do so again, and the same holds for
release 3.0's new trees.

``clk`` runs at 130 MHz (7.692 ns) in ``func`` and at 25 MHz (40 ns) in
``shift``. The block also runs at 115 MHz (8.695 ns) in ``func``, with the
rates of release 2.1 and the software values set for them. The converter
clock ``conv_clk`` is made inside by dividing ``clk`` by two in
``conv_if``, 65 MHz (15.384 ns) at 130 MHz and 57.5 MHz at 115 MHz. It
drives only the converter's clock pin and stops low while ``rst_n`` is
asserted. The SoC neither supplies nor sees it.
``ring_clk`` runs at 25 MHz and is asynchronous to ``clk``. It enters at the
east edge and clocks only the ring side of ``ring_node``, where two
asynchronous FIFOs cross to ``clk``. Ring bytes reach the ``clk`` side 5 to
6 ``clk`` cycles apart at 130 MHz and 4 to 5 at 115 MHz, and every ring
node takes them at a spacing of 4 cycles (specification, section Crossing
and configuration ring), so the ring works alike at both clocks.

Conditions of the 130 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two figures of the converter macro at the 130 MHz grade are not known to the
project, because they belong to the macro's owner. They are conditions of
the grade, which the SoC confirms with the macro's owner.

.. list-table::
   :header-rows: 1

   * - Condition
     - What the block needs
     - What is known
   * - the macro is rated for ``conv_clk`` at 65 MHz
     - a minimum period of at most 15.384 ns, and high and low pulses of
       one ``clk`` period (7.692 ns) each, less the duty-cycle distortion of
       the divided clock's buffers
     - releases 1.0 to 2.1 ran it at 57.5 MHz (17.39 ns)
   * - the macro's ``AVDD`` current at 8.125 MS/s
     - the ``AVDD`` drop within 2%, which the project checks at 8 mA and at
       9.04 mA
     - the requirements give 8 mA at 7.19 MS/s; 9.04 mA = 8 mA x
       8.125 / 7.1875 scales it with the rate and is an estimate

The converter's views in the hand-off set keep the interface figures of the
requirements (data valid 3.0 ns after the rising ``conv_clk`` and held
0.8 ns, controls 2.0 ns setup and 0.5 ns hold) and claim no rating of the
macro at 65 MHz. Where the macro is not rated for 65 MHz, the block can run
at 115 MHz, where ``conv_clk`` is 57.5 MHz as before.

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
     - 32 ``clk`` cycles (246 ns at 130 MHz, 278 ns at 115 MHz)
     - ``clk``, and ``ring_clk`` for three of its cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - ``ring_clk`` and ``clk``

Either reset may be asserted alone, and the two may be released in any
order. A reset of one domain empties both crossing FIFOs and changes no
register behind the other domain. A frame that has started on ``ring_out``
leaves whole after ``rst_n`` alone, while frames still inside the block are
lost whole. After the release of ``rst_n`` all
memories are cleared, which takes at most 512 cycles, and the sample path
starts 640 cycles after the west column leaves reset. While that happens
``ping_ready`` is low and ring accesses to the memories are refused with
status bit 1. A ring frame that starts within six ``ring_clk`` cycles after
either reset ends is discarded whole, so the SoC should wait that long
before its first frame.

Converter enable
~~~~~~~~~~~~~~~~

The converter is off from reset. ``CONV_CTRL.en`` (node 1, address 0x0000,
bit 0) resets to 0, and the macro's ``en`` pin is low from the second
``clk`` edge after ``rst_n`` falls, with ``clk`` running as the minimum
reset length requires. ``en`` stays low until software writes
``CONV_CTRL.en = 1``. ``ring_rst_n`` alone leaves ``CONV_CTRL`` and ``en``
as they are. Release 1.0 enabled the converter from reset.

After every reset that includes ``rst_n`` the SoC must:

1. bring up ``AVDD``,
2. wait at least 16 ``ring_clk`` cycles after the later release of
   ``rst_n`` and ``ring_rst_n`` at the pins,
3. write ``CONV_CTRL`` with bit 0 set and the gain in bits 2:1.

The six ``ring_clk`` cycles of section Resets count from the end of the
ring side's own reset, which follows the pins by the synchronizers and the
reset relay. From the pins, the top bench saw the first frame taken when it
started in the tenth ``ring_clk`` cycle after an ``rst_n`` release and in
the eighth after a ``ring_rst_n`` release (section Release 1.1 of the
benches record); 16 cycles leave a margin over both, which is not derived
for every phase. A frame that starts too early is discarded whole and no
reply comes back, so software can also repeat the write until a reply with
status bit 0 set returns.

The pin register takes the written value at the next ``clk`` edge that
lowers ``conv_clk``, so ``en`` rises one or two ``clk`` cycles after the
write commits, and the converter then presents one pair every eight
``conv_clk`` periods. The first of these comes from a sample-and-hold that
is still settling, and from release 2.1 the block discards it after every
rise of ``en``: after a reset, after a disable by ``CONV_CTRL.en`` and after
``scan_mode`` has held ``en`` low. The sample path starts 640 cycles after
the west column leaves reset whatever ``en`` is. The first pair that
``conv_if`` takes after the later of the start delay and the enable is
pair 0 with its frame mark, and it is never the converter's first pair
after the enable. A write that clears bit 0 turns the converter off again, and a
later enable continues the pair numbering after one more discarded pair.

Until pairs arrive no lane frame starts, so no canceller frame, line or
range word follows, while the ring and ``ping_ready`` work as usual.

The software sequence above stays as it is, and software needs no new step
for the discarded pair. After each enable the first pair is
taken one pair period (16 ``clk`` cycles) later than in release 2.0, so
frames, lines and range words start that much later. A ``scan_mode`` pulse
while the converter is enabled must last at least four ``clk`` cycles, and
neither of its edges may fall within 2.0 ns before or 0.5 ns after a rising
``conv_clk`` edge (specification, section Converter enable). A shorter
pulse can discard one good pair.

The requirements give the converter's ``AVDD`` current while enabled as
8 mA, a figure at 7.19 MS/s. Its current at 8.125 MS/s is a condition of
the 130 MHz grade (section Conditions of the 130 MHz grade). From reset and
in scan it is disabled, and what it then draws is the macro's own figure.
The macro is a black box here, so that current is not modelled or measured
by the project.

Software values that follow the sample rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 130 MHz the converter delivers 8.125 MS/s per side (``fs``), the lanes
decimate to 253.9 kS/s, and a frame, which is also one range bin, lasts
512 x 7.692 ns = 3.938 us. Every value that software counts in pairs,
decimated samples or frames must be set for the clock at which the block
runs. A count kept from 115 MHz spans 7.692 / 8.695 = 0.885 of its former
time, so a time span is kept by multiplying the count by 8.695 / 7.692 =
1.130.

.. list-table::
   :header-rows: 1

   * - Value
     - Register or port
     - Rule at 130 MHz
   * - NCO frequency word ``F``
     - lane ``NCO_FREQ`` (node 4 + ``lane_id``, 0x0002)
     - ``F = f / fs x 2^32`` with ``fs`` = 8.125 MS/s, so a sub-band at
       frequency ``f`` needs 7.1875 / 8.125 = 0.885 of the word used at
       115 MHz
   * - replica taps
     - lane ``REPLICA`` (0x1000 to 0x11FF)
     - designed for the decimated rate of 253.9 kS/s; 1,000 taps span
       3.938 ms (4.452 ms at 115 MHz)
   * - tap count ``T``
     - lane ``TAPS`` (0x0001)
     - the length of the new replica, at most 1,000, so no replica can
       span more than 3.938 ms
   * - cross-kernels
     - centre ``KERNEL`` (0x1000 to 0x118B)
     - designed for the new rates, with lags in decimated samples
   * - leakage sums ``S(a -> b)``
     - centre ``LEAK`` (0x0020 + 4a + b)
     - computed from the new kernels by the rule of the specification
       (section Frame of the canceller)
   * - lane delays ``D_l``
     - centre ``DELAY`` (0x0014 + l)
     - ``D_l = T_l - 1 + 32 + 2`` frames, from the new tap count
   * - line length ``LEN``
     - centre ``LINE_LEN`` (0x0002)
     - in bins of one frame; 512 bins span 2.016 ms (2.279 ms at 115 MHz)
   * - motion offset ``o``
     - ``ping_data[12:2]``, from the transmit-and-timing block
     - in bins of one frame (3.938 us)

The thresholds ``TH_l`` and the shifts ``S_ddc``, ``S_corr`` and ``S_env``
follow the gain of the replica and the signal level, not the rate, so they
change only where a redesigned replica's gain differs from the old one's.
At 115 MHz software uses release 2.1's values, with ``fs`` = 7.1875 MS/s.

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
     - 0.61% on ``VSS`` (7.30 mV) and 0.59% on ``VDD`` (7.09 mV)
     - run 40
   * - ``VDD`` and ``VSS``, inside a lane
     - 1%
     - 0.064% on ``VDD`` (0.76 mV) and 0.060% on ``VSS`` (0.72 mV)
     - run 39
   * - ``AVDD`` and ``AVSS`` at 8 mA
     - 2%
     - 0.011% (0.135 mV over 0.0169 ohm)
     - run 74, own checks
   * - ``AVDD`` and ``AVSS`` at 9.04 mA, an estimate
     - 2%
     - 0.013% (0.153 mV over 0.0169 ohm)
     - run 74, own checks

The rows give release 2.0's layout. Release 3.0 draws more current at its
faster clock, and its runs replace every row.

The top's drop counts each lane at the 30.80 mW of the lane's own
sustained run (run 39), and its worst point lies over ``u_lane1``. The
digital drops are estimates, because the converter's power is not modelled
and the activity leaves out glitches (section Sign-off). The sign-off's
drop analysis sees only the converter current that the converter's views
state (0.008 mV on ``AVDD`` in run 40), so the analog figure comes from the
project's layout check at the 8 mA that the requirements give, and from
release 3.0 also at 9.04 mA (section Conditions of the 130 MHz grade).

Power at the workload
---------------------

The SoC's power figure for the block is its flat power at the top's
workload (``test=workload``) over the throughput window, at the typical
corner: 134.1 mW in release 2.0 (run 41) against 150.3 mW in release 1.1
(run 30). It comes from one netlist run of the top with the lanes' cells
in, both levels' routed netlists and extracted parasitics, and the corner
and settings of the sign-off's power check (``make check-flat-power``, flat
power record). At 7.692 ns the same workload gives 137.206 mW (run 74,
own checks), against a bar of 159.2 mW, release 2.1's figure scaled to
130 MHz plus 5%.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1
     - Release 2.0
   * - the block, flat, over the window
     - 150.33 (run 30)
     - 134.10 (run 41)
   * - each lane in the block, flat
     - 29.7
     - 27.0
   * - the top's own cells, flat, of which the converter's view states 9.60
     - 31.60
     - 26.12
   * - sign-off of the top over the window, each lane at its own run
     - 179.41 (run 29)
     - 152.76 (run 40)
   * - sign-off of the lane, its sustained run
     - 35.91 (run 29)
     - 30.80 (run 39)

The sign-off's figure of the top lies above the flat one because it counts
each lane at its own bench's sustained run, which drives new random words
onto both result chains, the configuration input and the sample bus almost
every cycle. The lanes in the top see none of that traffic. Use the flat
figure for the SoC's budget, and the sign-off's as a bound.

The lane's timing views carry no power, only the unit line (``make
check-lane-views-power``). An SoC tool that counts power from the views
therefore counts nothing inside the lanes and must take the lanes' share
from the table above. The converter's own power is only what its timing
view states.

Routing, keep-out and antennas
------------------------------

The block routes its signals on Metal1 to TopMetal1 and puts its supply
straps on TopMetal2. No signal of the block uses TopMetal2 (run 18). The
abstract (``aphid_ssp.lef``) closes Metal1 to TopMetal1 over the whole die.
On TopMetal2 it closes the 38 supply straps, each 10 um wide and running
east-west over the whole width at a pitch of 37.8 um, and the converter with
its keep-out from (0, 569.34) to (475.28, 889.34) um. The SoC may therefore
route on TopMetal2 over the block in the 27.8 um between neighbouring
straps, south of the first strap (below y 17.68 um) and north of the last
(above y 1,426.28 um), except over the converter and its keep-out. The
straps' positions are those of the ``VDD`` and ``VSS`` pins in section
Power.

The converter's 30 um cell keep-out reaches past the west edge, because the
macro lies 5.28 um inside the edge. SoC cells must therefore stay at least
24.72 um west of the block from y 569.34 to 889.34 um. No SoC wire may
pass over the converter on any layer. In the block no signal shape lies
over it, and the nearest cell is 30.40 um away (run 18, own checks).

Each digital input pin has an antenna diode beside it inside the block, so
an SoC wire of any length can reach it. The routed top of run 18 holds 54
diodes, one at each of its 54 digital input ports, and no other. Outputs are
driven by cells inside the block. The four analog inputs have no diode.
Their wires must meet the kit's antenna rule on the SoC side, with the
converter's abstract giving 0.2 um2 of gate per pin. Inside the block the
lane's abstract gives antenna figures on all 451 of its signal pins, so the
top's routing repairs antennas across the lane edges. The view step that
wrote the abstract for the run 17 layout checked these figures against the
routed lane and found no fault. The sign-off's antenna check passed at both
levels (runs 17 and 18).

The block holds filler cells but no metal fill, and the sign-off's DRC did
not check density. Fill and density are therefore checked with the chip.

Spare cells
-----------

Both levels hold groups of spare gates and a spare flop for metal-only
changes, with the mix, ties and placement rules of the specification
(section Spare cells). The lane's 34 groups sit at the same place in each
of its four instances, 136 groups in all, and the top holds 95 of its own,
one of them (``spare_g0``) beside the converter's control pins. Each group
holds 17 cells, 3,927 spare cells in the block. Every logic cell lies within
139.9 um of a group in the lane and 138.9 um in the top (run 40, own
checks).

The groups and their outlines, in each level's own coordinates, are listed
in Spare groups of aphid_lane and Spare groups of aphid_ssp
(``doc/spare_groups_aphid_lane.rst`` and ``doc/spare_groups_aphid_ssp.rst``,
written by ``make spare-lists`` from the routed levels of runs 39 and 40).
A lane group lies in the top at the lane's origin plus its place in the lane, with
the origins of section Outline and placement (``u_lane0`` at x 560.16 um,
``u_lane1`` at 1,510.08, ``u_lane2`` at 3,855.84 and ``u_lane3`` at
4,805.76, all at y 3.78 um).

A change that uses a spare takes its inputs off the group's tie nets and
connects them and its output to the nets of the change. The tie nets and
the combinational spares are dont_touch, and the change must lift that flag
on the cells and nets that it rewires. The inputs that stay unused remain
on their ties. A spare flop needs a clock from a leaf buffer of its clock
tree that has room below the fanout limit of 8, and its arrival must be
checked against the tree's balance. Its reset pin may stay tied high or be
wired to the local reset. Its scan pins stay tied, and the flop stays off
the chains, so the scan chains of the released block hold unchanged. The
run record Trial metal-only change gives one such change made on a copy of
the routed top, with what it cost in timing.

Release 2.1 took four cells of ``spare_g0``, beside the converter's control
pins, into use for its settling register (release 2.1 run record), and
``doc/spare_groups_aphid_ssp_eco2.rst`` lists the top's groups of that
release with the used cells marked. Release 3.0 builds the settling
register from the RTL, so every spare group of both levels is whole again.
The figures above are release 2.0's, and ``make check-spares`` holds the
routed levels of release 3.0 to the same rules.

Scan and memory test
--------------------

The block has full scan with five chains. Every register is scanned except
the first stages of the synchronizers and the converter interface's
``settling`` register (``u_conv_if.settling``). Shift would load
``settling`` with chain data, and if ``scan_mode`` then fell with the
``en`` pin register at 1 and ``settling`` at 0, the block would take the
converter's settling pair (specification, section Modes and test). In
release 2.1 that register was the spare flop ``spare_g0_flop``, and from
release 3.0 it is part of the RTL. The hand-off's test notes
(``test_notes.rst``) list these registers for the SoC's test model, with
what scan cannot test of them. Shift runs at 25 MHz with ``scan_mode`` and
``scan_en`` high, and the chains do not mix clocks. In ``func`` the SoC
must hold ``scan_en`` and ``scan_mode`` low.

The block supports stuck-at tests only. Capture runs on the same 25 MHz
test clock as shift, and ``scan_en`` must change only between edges of the
test clock, because it is timed as data at 40 ns in ``shift``, from the pin
through the lanes to every flop and clock gate.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flops in release 2.1
   * - 0
     - ``clk``
     - ``scan_in[0]``, west
     - ``scan_out[0]``, east
     - 4,023 (1,331 in the top, 673 in each lane)
   * - 1, 3
     - ``clk``
     - ``scan_in[k]``, west
     - ``scan_out[k]``, east
     - 4,026 each (1,330 in the top, 674 in each lane)
   * - 2
     - ``clk``
     - ``scan_in[2]``, west
     - ``scan_out[2]``, east
     - 4,022 (1,330 in the top, 673 in each lane)
   * - ring
     - ``ring_clk``
     - ``scan_in_ring``, east
     - ``scan_out_ring``, east
     - 121

A chain of ``clk`` runs from its input through the west column, chain k of
each lane and the centre column to the east column. In release 2.1 a full
load of the longest chain took 4,026 cycles (161.0 us at 25 MHz). Those
chain lengths are the routed 2.0 top's, which 2.1 keeps, and releases 1.0
and 1.1 had 4,017 and 4,021. The scan shift simulation passed on all five
chains of the routed 2.0 top and of the 2.1 top with ``en`` low in every
shift cycle (own checks after runs 40 and 44). Release 3.0 adds pipeline
registers, so its chain lengths differ: 4,019, 4,019, 4,018 and 4,018 flops
on ``clk`` and 121 on ``ring_clk`` (672 in each chain of a lane), and 185
on ``ring_clk`` since the frame register of ``ring_node``. The scan shift
check shifted all five on the routed top with ``en`` low in every shift
cycle (``make scan-shift-top``, own checks of runs 53, 60 and 74). A full
load of the longest chain takes 4,019 cycles (160.8 us at 25 MHz). No test patterns or fault coverage figure are part of the block.

The converter's ``en`` pin is held low while ``scan_mode`` is high, by a
gate between the pin register and the macro, so the converter stays off in
shift and capture whatever the chains hold. The pin register stays on its
chain.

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

The lane of release 3.0 passed the whole sign-off with SIGNOFF PASS in run
51, and again in runs 58, 68 and 74 on the same layout: setup +0.065 ns
(the sample feedthrough) and +0.421 ns between registers at the slow
corner, hold +0.103 ns at the fast corner, 35.6 mW. The top ended SIGNOFF
OPEN in run 74: setup +0.259 ns at the slow corner, hold +0.128 ns at the
fast corner, DRC and LVS clean. The release run from a clean clone of
``e310494`` (runs 76 to 78) rebuilt both levels to the same GDS bytes,
passed the lane under the release bars and failed the top on its pending
items alone. Its bench, gatesim, coverage and mutant
checks, its power and drop checks and its throughput goal stay open on the
pending list, because the sign-off's bench simulator sets the locked top
bench's ping data 7.8 ns after the ``clk`` edge, past the next edge at
7.692 ns (specification, section Verification at both clocks), and the
power, drop and goal checks read that bench's workload run. Every case of
the same bench runs in the project's simulator at 7.692 ns instead, on the
RTL and on the final netlists (``make bench-top-rtl`` and ``make
bench-top-netlist``), and every case of both benches also runs at 8.695 ns
(``make bench-115``). The project's own checks passed (runs 74 and 75):
flat timing at every corner at 7.692 ns (setup +0.132 ns at slow, hold
+0.107 ns at fast) and at 8.695 ns (+1.135 ns and +0.107 ns), every lane
budget group in every instance, the converter interface, the clock
balance, flat power 137.206 mW at the workload, the drop-in abstract
against release 2.1, the ring reply and dropped-line benches and the
comparison with release 2.1. The worst path at slow, in the sign-off and
flat, runs from the canceller's step decode to a residual register.

The lanes' timing views read their clock feedthrough (``clk_thru_in`` to
``clk_thru_out``) slightly later than the lanes' netlists with their own
parasitics: timed with the views, the lanes' clock pins in the top arrive
0.002, 0.011, 0.019 and 0.043 ns later than flat, west to east, at the slow
corner, since the error adds up along the spine. The block's clock trim
balances the lanes and the top's regions by flat timing; an integrator who
times the top with the lanes' views sees the eastern lanes' and regions'
clocks up to that much late, which is optimistic for setup into them and
for hold out of them, and pessimistic for the other two; the flat timing
reports of the hand-off set take the lanes' netlists and hold every path
at every corner (setup +0.132 ns, hold +0.107 ns at the least).

Release 2.1's top passed the whole sign-off with SIGNOFF PASS in run 44,
with every slack of every mode and corner as in release 2.0's run 40, the
frozen check of the metal-only change, ``equiv`` against release 2.0's
synthesized netlist with the change and ``rtl`` against the patched RTL;
the project's own checks passed on it (release 2.1 run record). Under the
release bars, from a clean clone of ``9862629``, the lane, the 2.0 top and
the 2.1 top passed again with the same GDS bytes and every own check (runs
46 to 48).

Both levels of release 2.0 passed the whole sign-off with SIGNOFF PASS, the
lane in run 39 and the top in run 40, and the project's own checks passed
on the same layouts after run 40. Under the release bars, from a clean
clone of ``67c40ba``, both passed again with the same GDS bytes and every
own check (runs 42 and 43). The table gives their figures. Releases
1.0 and 1.1 passed with the figures of their own runs (runs 17, 18 and 22),
which the run records keep.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Runs
   * - benches on the RTL, the synthesized and the routed netlists, from
       random and all-ones starts; coverage; mutants
     - pass; coverage 100% of lines and branches at both levels, with the
       hold arm of the lane's registers, which their clock gate never
       reaches, excluded with its reason; mutants 29 of 30 and 18 of 20
       (lane), 26 of 30 and 16 of 20 (top)
     - 39, 40
   * - setup and hold in ``func`` and ``shift`` at three corners with
       extracted parasitics and 5% derates
     - top setup +0.816 ns (slow), hold +0.060 ns (fast, ``shift``); lane
       +0.180 and +0.062 ns
     - 39, 40
   * - flat timing of both levels, by the project's script
     - setup +0.336 / +2.406 / +3.132 ns, hold +0.215 / +0.120 / +0.042 ns
       (slow / typical / fast); every lane port group within its budget in
       all four instances
     - 40, own checks
   * - converter interface at the macro pins
     - data +2.112 ns setup (slow), +1.130 ns hold (fast); controls +4.043
       ns setup (slow), +0.179 ns hold (fast)
     - 40, own checks
   * - clock measurement across both levels
     - lane views within 0.006 ns of the lanes in the top, lanes' mean
       arrivals 0.014 ns apart at slow against a limit of 0.1 ns
     - 40, own checks
   * - placement, macros, grid, routing, antennas, DRC, LVS
     - clean at both levels
     - 39, 40
   * - keep-out, wiring over the converter, channels, ``AVDD`` drop,
       scan shift, four-state reset, sample-path registers, spare cells,
       the abstract against release 1.1's
     - pass, the project's own checks
     - 40, own checks

The sign-off left these out:

- The converter is a black box. Its layout is an empty cell in the top's
  GDS, so DRC and LVS did not look inside it. The analog team's layout must
  be merged under the same cell name before the chip is checked.
- The kit's SRAMs are black boxes to DRC and LVS, and the lane is checked
  in its own run and seen by the top as an abstract.
- The converter's power is only what its timing view states, so the block's
  power (152.8 mW over the workload window at the typical corner, run 40,
  with each lane counted at the 30.80 mW of its own sustained run, run 39)
  and its static drops are estimates.
- The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
- Density was not checked, and the block holds no metal fill.
- The converter's abstract and timing views were written by the project from
  the figures of the requirements, so the converter interface slacks are
  estimates until the analog team's views replace them.
- The top's sign-off timing sees each lane through its timing view, so the
  top's slacks rest on that view. Flat timing of both levels (run 40, own
  checks) covers the paths across the lane edges.
- The extraction rules are nominal only, and the sign-off takes the slow and
  fast corners as their capacitance times 1.12 and 0.88.
- The comparison of the routed netlist with the RTL is not a full proof. At
  the top 370 of 18,708 compare points (run 40), and in the lane 154 of
  9,026 (run 39), rest on random runs of 20,000 cycles.

Open items
----------

- The block places 123,875 cells (4 x 20,251 + 42,871, runs 39 and 40),
  3,927 of them spares, above the 79,500 that the requirements plan. The
  specification gives the reason and a corrected plan of about 119,500
  (section Size).
- The top's mutant check passes with no mutant to spare (26 of 30, 26
  needed, run 40). The three new survivors hold an SRAM output register's
  clock gate open, which changes only power (run record Release 2.0:
  sign-off, margins and cells).
- The SRAMs have no BIST access and the block has no scan patterns (section
  Scan and memory test).
- The converter's views are written by the project until the analog team
  delivers its abstract, timing model and layout.
- The macro's rating at a 65 MHz ``conv_clk`` and its ``AVDD`` current at
  8.125 MS/s are conditions of the 130 MHz grade, which the SoC confirms
  with the macro's owner (section Conditions of the 130 MHz grade).
- The sign-off's bench, gatesim, coverage and mutant checks of release
  3.0's top stay open, because its bench simulator runs the locked top
  bench's ping offer past the next edge at 7.692 ns (section Sign-off).
  The top's release mutant figure, which stood at the bar in release 2.0,
  therefore cannot be measured for release 3.0.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Layers touched
   * - 1.0
     - first release
     - all
   * - 1.1
     - the converter is off from reset and in scan (section Converter
       enable, and Scan and memory test): ``CONV_CTRL.en`` resets to 0, and
       ``en`` is held low while ``scan_mode`` is high
     - top only, made on the routed 1.0 top: two gates swapped in place,
       one gate added beside the converter's ``en`` pin on the sites of one
       fill cell, ten nets rerouted; pins, outline, clock
       tree and every other cell unchanged, lane unchanged
   * - 2.0
     - power at the workload and spare cells (sections Power at the
       workload and Spare cells); the function is release 1.1's
     - all, at both levels: new RTL, new placement, clock trees and routing
       of the lane and the top, with the outlines, pins and pin order of
       1.1
   * - 2.1
     - the converter's first pair after each rise of ``en`` is discarded
       (section Converter enable)
     - top only, metal only, made on the routed 2.0 top: four spare cells
       of ``spare_g0`` connected, ten nets rerouted; Metal1, Via1, Metal2,
       Via2, Metal3, Via3 and Metal4 of the top change, every base layer,
       Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 are 2.0's;
       no cell added, removed, resized or moved; lane unchanged
   * - 3.0
     - the 130 MHz speed grade (sections Clocks, Conditions of the 130 MHz
       grade and Software values that follow the sample rate); the
       function is release 2.1's, with the settling register in the RTL
     - all, at both levels: new RTL, new placement, clock trees and routing
       of the lane and the top, with the outlines, pins and pin order of
       2.1
   * - after 3.0
     - a reply on ``ring_out`` leaves whole across ``rst_n`` alone (section
       Resets), and a dropped line is counted when its last lane passes
     - top only: new RTL, placement, clock tree and routing of the top with
       the outline, pins and pin order of 3.0; lane unchanged

Release 1.1 keeps the abstract of 1.0 byte for byte, and the lane's files
and the converter's views are those of 1.0. The top's GDS, netlist, timing
models, parasitics and constraints are new.

Release 2.0 is a drop-in replacement for 1.1. Its outline, pins, pin order,
supply pins and keep-out equal 1.1's, and its abstract differs from 1.1's
only in the pins' antenna figures, which follow the routing inside
(``make check-abstract``). The port budgets and the converter interface
figures are unchanged. An integrator must take the new GDS, netlist,
abstract, timing models, parasitics and resolved constraints, and time and
check the SoC again with them, since every path inside the block and its
clock latency are new. The floorplan, the pin connections, the supply
connections and the software sequence stay as they are.

Release 2.1 is a metal-only change of release 2.0. Its outline, pins, pin
order, supply pins, keep-out, clock tree and placement are 2.0's, and its
abstract is 2.0's byte for byte, as are every lane file of the hand-off set
and the converter's views (``make check-handoff-2.1-lane``). The top's GDS
differs from 2.0's only in the masks of Metal1 to Metal4 and Via1 to Via3
(``make check-masks``). The top's netlist, parasitics, timing models and
flat timing reports are new, while its resolved constraints and pin tables
are 2.0's byte for byte (release run 48): the integrator takes the new
files and times the SoC again, though the port budgets are unchanged and
the touched paths lie inside the block. The block's test model must take the
settling register off the chains' list of scanned cells (section Scan and
memory test, and the test notes). Software and the pin connections stay as
they are.

Release 3.0 is a respin of release 2.1 on every layer at 130 MHz, with 2.1's
function. Its outline, pins, pin order, supply pins and keep-out are 2.1's,
which ``make check-abstract`` holds against the released abstract. The port
budgets in ns and the converter interface figures are unchanged. An
integrator must take every file of the new hand-off set, clock the block at
7.692 ns, and time and check the SoC again, since every path inside the
block and its clock latency are new. Software sets the values that follow
the sample rate (section Software values that follow the sample rate), and
the SoC confirms the conditions of the grade with the converter's owner
(section Conditions of the 130 MHz grade). The block's test model takes the
settling register by its new name, ``u_conv_if.settling``, with the new
chain lengths (test notes). At 115 MHz the block runs with release 2.1's
software values.

The tree after release 3.0 changes the top alone. An integrator takes the
top's new GDS, netlist, abstract, timing models, parasitics, resolved
constraints and flat timing reports, and times the SoC again, since the
top's clock latency is new; the lane's files, the converter's views, the
software and the pin connections stay as they are. The ring scan chain
holds 185 flops.

Streams whose latency moved
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps release 2.1's function at every port. Pipeline registers
added for the 130 MHz clock may move internal streams by whole cycles, and
the table lists each stream that moved. ``ping_ready`` stays a same-cycle
handshake, and a ping is stamped with the canceller frame of its accept
cycle.

.. list-table::
   :header-rows: 1

   * - Stream
     - Change
   * - lane correlator accumulate stage
     - +1 cycle inside the frame, no change at any port

Hand-off set
------------

``make handoff`` collects the set of release 3.0 in ``build/handoff``, in
one folder for each of ``aphid_ssp``, ``aphid_lane`` and ``rx_converter``.
The sets of earlier releases are rebuilt from their own commits, as the
README says, with the same names. In the names below, CORNER is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and MODE is
``func`` or ``shift``.

.. list-table:: ``build/handoff/aphid_ssp``
   :header-rows: 1

   * - File
     - Contents
   * - ``aphid_ssp.gds``
     - layout of the block, with the lane's layout merged and an empty
       converter cell
   * - ``aphid_ssp.lef``
     - abstract, closed and open by layer as section Routing, keep-out and
       antennas gives
   * - ``aphid_ssp_CORNER.lib``
     - timing model of the block at each corner, with the analog and supply
       pins (``scan_mode`` reaches no register and has no arc)
   * - ``aphid_ssp.v``
     - routed netlist
   * - ``aphid_ssp_CORNER.spef``
     - parasitics of the routed top at each corner
   * - ``aphid_ssp.MODE.CORNER.sdc``
     - the top's sign-off constraints for each mode and corner, resolved to
       numbers
   * - ``pin_groups.rst``, ``pins.rst``
     - pins by edge, group and layer, and every pin with its layer and
       position
   * - ``test_notes.rst``
     - modes, chains and the registers off the chains for the SoC's test
       model, with what scan cannot test of the settling register
   * - ``flat_timing/budgets.rpt``
     - every lane port group in each of the four instances against its
       budget, worst of the three corners
   * - ``flat_timing/FLAT.rpt``
     - summary of the flat timing of both levels at each corner, where FLAT
       is ``slow``, ``typ`` or ``fast``
   * - ``flat_timing/FLAT_budgets.rpt``
     - the lane port groups against their budgets at each corner
   * - ``flat_timing/FLAT_paths.rpt``
     - worst setup and hold path inside each lane, between lanes, between
       each lane and the top, of the sample bus and of the converter
       interface
   * - ``flat_timing/FLAT_groups.rpt``
     - worst endpoints and paths of each path group
   * - ``flat_timing/FLAT_converter.rpt``
     - the converter interface at the macro pins
   * - ``flat_timing/FLAT_samples.rpt``
     - the sample bus through the lanes into ``u_lane3``

.. list-table:: ``build/handoff/aphid_lane``
   :header-rows: 1

   * - File
     - Contents
   * - ``aphid_lane.gds``
     - layout of the lane
   * - ``aphid_lane.lef``
     - abstract, with antenna figures on every signal pin
   * - ``aphid_lane_CORNER.lib``
     - timing view at each corner, made at the clock slew of the top's feed
   * - ``aphid_lane_clock_CORNER.txt``
     - the clock slew of each view and the lane's register latencies
       (least, mean, latest)
   * - ``aphid_lane.v``
     - routed netlist
   * - ``aphid_lane_CORNER.spef``
     - parasitics of the routed lane at each corner
   * - ``aphid_lane.MODE.CORNER.sdc``
     - the lane's sign-off constraints for each mode and corner, resolved to
       numbers
   * - ``aphid_lane.budgets.MODE.sdc``
     - the lane budgets of section Budgets inside the block for an
       integrator's timing tool, with the clock, drivers and loads

.. list-table:: ``build/handoff/rx_converter``
   :header-rows: 1

   * - File
     - Contents
   * - ``rx_converter.lef``
     - abstract of the converter macro
   * - ``rx_converter_CORNER.lib``
     - timing view of the converter at each corner

The converter's views are written by the project from the figures of the
requirements, and claim no rating of the macro at 65 MHz (section
Conditions of the 130 MHz grade). Its layout is not in the set and is
delivered by the analog team. ``SHA256SUMS`` in each set lists a SHA-256
checksum of every file of the set, and the README gives them for each
release.

The parasitics of both levels come from one nominal extraction, with the
capacitance scaled by 1.12 at slow and 0.88 at fast, as in sign-off. Each
hand-off SDC file states the mean register arrival of each clock at its
corner in its first lines, adds it to every input delay and takes it off
every output delay, so that another timing tool counts the budgets from the
clock pins. The constraints in ``constraints/`` call a procedure of the
sign-off command to find the mean clock arrival, so they serve only inside
the project. The SoC reads the hand-off SDC.

``make check-handoff-views`` reads the abstract and the models back against
the routed top and requires the model's port slacks to agree with the
routed top's within 0.075 ns at each corner. ``make check-handoff-sdc``
times each hand-off SDC file on the routed netlist and compares the worst
slack of each check with sign-off's, with the tolerances that the document
Aphid-SSP timing budgets gives (section Check of the hand-off constraints).
