Flat power of release 1.1 at the top's workload
================================================

The sign-off command counts each lane in the top at the power of the lane's
own sustained run (35.91 mW), whose bench drives new words onto both result
chains, the configuration input and the sample bus nearly every cycle. The
lanes in the top never see that traffic. ``make flat-power`` therefore
measures the whole block as one design (design review, Release 2.0 change,
P1 and P6). This record gives its method and its first result, on the
release 1.1 build.

Method
------

The block is measured from one netlist run of the top's workload
(``+test=workload`` of the locked bench) with the routed netlists of the top
and of the lane, the lane's netlist placed in all four instances. Cells and
SRAMs run as zero-delay models, so changes within one time step are not
counted, as in the sign-off's activity. The cell models are written at run
time from the kit's typical Liberty by ``scripts/liberty_models.py``, and
the SRAMs and the converter run as their usual models.

The window is the throughput window of the bench. An RTL run of the same
workload first prints ``measure_start_ns`` and ``measure_end_ns``. The
netlist run opens its activity trace at the first time and closes it at the
second, then runs on to the bench's end, and it must pass and print the
same two figures. The trace holds the nets of both levels. ``scripts/flat_power.py``
hands each net's activity to every cell pin on it and writes the SAIF that
the timer reads.

One timer session (``scripts/flat_power.tcl``) reads both netlists, the
lane's SPEF once for each instance with ``read_spef -path``, the top's SPEF,
and the activity. It takes the settings of the sign-off's power check: the
typical corner (1.20 V, 25 C), the kit's typical Liberty of the cells,
SRAMs and converter, and only the loads and driving cells of the functional
constraints. Clocks and case analysis are left out, so every pin keeps the
activity of the run. The parasitics are the sign-off run's extraction of
each level (``parasitics/typ_1p20V_25C.spef``), because the result is set
beside the sign-off's figures and should differ from them by activity
alone. The flow's own extraction uses other rules.

The sign-off's power check reads SRAM views in which the read-data arcs are
changed from ``rising_edge`` to ``combinational``. A session with such
copies gave the same power to the last digit, so the kit's views are read
as they are.

The measurement refuses its inputs, with a non-zero exit and no figure,
when any of these holds in the top or in any lane instance:

- fewer than 95% of the connected cell pins have activity from the run;
- more than 1% of the drivers lack parasitics;
- a SPEF names a net, pin or node that the netlist lacks, or was written for
  another design;
- the netlist run fails, ends inside the window, or measures another window
  than the RTL run;
- a cell of the netlists has no power figure, or a flop no clock-pin figure.

``make flat-power-fault`` runs the session twice on the activity of the
last run: once with ``u_lane2`` read without its parasitics, once with the
activity of ``u_lane1`` taken out of the SAIF. Both must be refused and
name that lane.

Attribution
-----------

Synthesis is flat, so most cells carry generated names. Each cell's power
(internal, switching of its output nets, leakage) goes to one group and to
one or more units by these rules.

Groups, first rule that applies:

- SRAM macros: the kit's SRAMs.
- Converter macro: the converter, whose 8 mA on AVDD its view gives as
  9.6 mW of leakage.
- Clock network: cells with the clock-tree names of the flow (``clkbuf_*``,
  ``clkload*``, ``clk_*``, ``sram_clock_*``), clock gates, and every buffer
  or inverter that reaches a clock pin through buffers, inverters and clock
  gates alone. The lane's spine buffer and the converter's clock buffer are
  found so.
- Registers: flops. The clock-pin share of each flop moves to the clock
  network. It is the flop's internal power again with every pin but the
  clock held still at its duty, which leaves the clock pin's internal power
  from Liberty at the clock's toggle rate. This share is an estimate.
- Ties.
- Repair, hold and port buffers: the names of the flow's repair and port
  steps (``hold*``, ``input*``, ``output*``, ``lane_output*``, ``scan_*``,
  ``fanout*``, ``max_cap*``, ``max_length*``, ``load_slew*``, ``wire*``,
  ``rebuffer*``, ``split*``).
- Combinational logic: every other cell.

Units, each within its own level:

- A cell whose name starts with a unit's instance path belongs to it, such
  as ``u_corr.`` in a lane or ``u_canceller.u_cmul_`` in the top. Registers,
  SRAMs and clock gates are all named so.
- A generated cell takes the unit of the nearest named cell that its output
  reaches, counted in cells. Where its output reaches only ports or lane
  pins, it takes the unit of the nearest named cell that drives it, and
  otherwise the bucket ``pins and feedthroughs``.
- A clock-tree cell is shared over the units of the clock pins below it, by
  count of pins. Pins of another level go to the bucket ``clock and straps
  of the lanes`` in the top and ``clock spine through the lane`` in a lane.
- A tie is shared over the units of the pins that it drives.

Shared power is an estimate, and the report gives its amount. Every
breakdown must sum to the timer's own total within 1%, or the target fails.

Result on release 1.1
---------------------

The top is ``aphid_ssp_eco1`` and the lane ``aphid_lane`` of the release 1.1
build, with the parasitics of their sign-off runs, which passed. The
window is 919,387.6 to 1,204,305.3 ns (284.9 us) in both runs, 21.1% of the
1,351.8 us run.

.. list-table:: Power in the window against sign-off
   :header-rows: 1

   * - Part
     - Flat (mW)
     - Sign-off (mW)
     - Ratio
   * - block
     - 150.334
     - 175.578
     - 0.856
   * - ``u_lane0``
     - 29.675
     - 35.914
     - 0.826
   * - ``u_lane1``
     - 29.689
     - 35.914
     - 0.827
   * - ``u_lane2``
     - 29.673
     - 35.914
     - 0.826
   * - ``u_lane3``
     - 29.693
     - 35.914
     - 0.827
   * - four lanes
     - 118.731
     - 143.657
     - 0.826
   * - top, own cells
     - 31.604
     - 31.921
     - 0.990

The sign-off figure of the top's own cells is its total less four times
the lane's figure, and it is an average over the whole run, not the window
(section Window and whole run). Of the block, 120.351 mW is internal power,
20.352 mW switching and 9.632 mW leakage, 9.600 mW of it the converter's.

.. list-table:: Groups (mW)
   :header-rows: 1

   * - Group
     - Top
     - Each lane
     - Block
     - Share
   * - SRAM macros
     - 6.537
     - 19.106
     - 82.959
     - 55.2%
   * - clock network
     - 12.178
     - 7.123
     - 40.671
     - 27.1%
   * - registers
     - 0.841
     - 0.754 to 0.772
     - 3.900
     - 2.6%
   * - combinational logic
     - 1.575
     - 2.328 to 2.337
     - 10.903
     - 7.3%
   * - repair, hold and port buffers
     - 0.871
     - 0.353 to 0.362
     - 2.299
     - 1.5%
   * - ties
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - converter macro
     - 9.602
     -
     - 9.602
     - 6.4%

The clock network holds 19.259 mW of flop clock pins (estimate), 4.513 mW
in the top and 3.686 mW in each lane. Without them it is the tree and the
gates, 7.664 mW in the top and 3.437 mW in each lane.

.. list-table:: Units of the top (mW)
   :header-rows: 1

   * - Unit
     - Power
     - Share
   * - converter interface
     - 0.589
     - 1.9%
   * - converter macro
     - 9.602
     - 30.4%
   * - canceller: ``canc_decide``
     - 1.148
     - 3.6%
   * - canceller: ``canc_threshold``
     - 1.089
     - 3.4%
   * - canceller: ``canc_cmul``
     - 2.682
     - 8.5%
   * - canceller: residual memories
     - 4.551
     - 14.4%
   * - canceller: kernel memory
     - 2.904
     - 9.2%
   * - canceller: window, leakage and control
     - 5.695
     - 18.0%
   * - motion stage
     - 1.049
     - 3.3%
   * - ring: ``ring_node`` with ``ring_fifo``
     - 1.291
     - 4.1%
   * - ring: ``centre_node``
     - 0.676
     - 2.1%
   * - pins and feedthroughs
     - 0.048
     - 0.2%
   * - clock and straps of the lanes
     - 0.280
     - 0.9%

Of the top's 31.604 mW, 2.357 mW is shared out (estimate). ``canc_envelope``
and ``canc_saturate`` have no row of their own. They hold no register, so
synthesis left no cell named after them, and their cells go with the
registers that they feed.

.. list-table:: Units of ``u_lane0`` (mW); the other lanes differ by less than 0.04 mW a unit
   :header-rows: 1

   * - Unit
     - Power
     - Share
   * - down-converter
     - 1.583
     - 5.3%
   * - correlator: MAC units
     - 4.667
     - 15.7%
   * - correlator: delay-line and replica memories
     - 19.984
     - 67.3%
   * - correlator: control and accumulation
     - 1.134
     - 3.8%
   * - link
     - 1.523
     - 5.1%
   * - configuration
     - 0.751
     - 2.5%
   * - pins and feedthroughs
     - 0.016
     - 0.1%
   * - clock spine through the lane
     - 0.018
     - 0.1%

Of each lane's power, 0.948 mW is shared out (estimate). Every breakdown
sums to the timer's total of 150.334 mW (deviation 0.000%). Every connected
pin of all five regions has activity from the run (145,753 in the top and
69,646 in each lane). The drivers without parasitics are the unused SRAM
read outputs, which have no wire: 88 of 41,381 in the top and 32 of 19,678
in each lane.

The lanes' difference from sign-off lies in their flops and logic. In the
lane's own run the flops took 9.83 mW and the combinational cells 4.79 mW.
In the top the flops of a lane take 4.45 mW with their clock pins and the
combinational cells 2.33 mW, because the result chains, the configuration
input and the sample bus carry far fewer changes (P1), and because this
timer gives flops less internal power than the sign-off's (next section).
The lane's tree and gates (3.44 mW against 3.38 mW) and its SRAMs (19.11 mW
against 17.91 mW) are close to the lane's own run.

Timers
------

To check the session against sign-off, the top's own cells were measured
over the whole run, as the sign-off's activity run of the top covers it,
and set cell by cell beside the sign-off's ``power/instances.tsv``. With
equal pin activity (``u_conv_if.conv_phase$_DFF_P_``, for example, has a
clock at 2.300e8 and ``Q`` at 1.150e8 transitions a second in both), every
cell that is not a flop agrees: the SRAMs, clock gates, buffers and logic
differ by 0.007 mW in all. The 5,437 scan flops take 4.778 mW of internal
power here and 8.673 mW in sign-off. Worked by hand from the kit's typical
Liberty, that flop's internal power is 6.05 uW when each pin's group
without a ``when`` takes only the states that no condition covers. This
timer gives 6.060 uW and the sign-off's 8.887 uW, which counts those groups
on top of the conditional ones. The flat figure therefore sits below a
sign-off figure on the same activity by about 0.7 uW a flop. A change
compared on the flat figure is measured with one timer on both sides.

Window and whole run
--------------------

The sign-off's activity run of the top (``activity/run.log.cmd``) was made
without a window, so its 175.578 mW is the average over the whole 1,351.8
us run, although the configuration names the throughput window. Before the
window the bench loads the replicas and kernels over the ring, and the
canceller and correlators stand mostly idle. The kernel memory shows it:
its enable is high 29% of the time over the whole run, against 79% in the
window (396 reads a frame of 512 cycles), and the macro takes 0.363 mW in
sign-off against 2.627 mW in the window.

The same netlist run was repeated with the trace open from time 0 to the
end of the run (``+activity_from_ns=0 +activity_to_ns=1351772``), and the
session and report were run on it by hand. The whole run averages 66.330
mW: 9.544 to 9.604 mW in each lane and 27.983 mW in the top's own cells,
of which 9.601 mW is the converter. Its energy is 89.66 uJ, and the window
holds 42.83 uJ of it, 48% of the energy in 21% of the time. The window is
the steady state that the throughput target is measured over, so
``flat-power`` reports it. Tracing the whole run made the netlist run take
18.6 minutes against 8.1, so it is not part of the target.

.. list-table:: Window against whole run (mW)
   :header-rows: 1

   * - Part
     - Window
     - Whole run
     - Sign-off
   * - block
     - 150.334
     - 66.330
     - 175.578
   * - each lane
     - 29.673 to 29.693
     - 9.544 to 9.604
     - 35.914
   * - top, own cells
     - 31.604
     - 27.983
     - 31.921
   * - top's SRAMs
     - 6.537
     - 4.145
     - 4.145

Over the whole run the top's own cells come to 27.983 mW against the
sign-off's 31.921 mW, and the flops account for 3.931 mW of the 3.938 mW
between them.

Run time
--------

On the machine of this run, with other work beside it, the whole target
took 9 minutes 3 seconds: the cell models and the netlist build 25 s, the
RTL run 7 s, the netlist run 8 minutes 6 s on one thread, the SAIF 10 s,
the timer session 30 s (15 s of it after reading) and the report 13 s.
``make flat-power-fault`` took 50 s. A second run of both targets from an
empty output folder took 9 minutes 40 seconds and wrote the same report
byte for byte.

Open
----

- The clock-pin share of the flops, the split of clock-tree cells by pin
  count and the unit of generated cells by the nearest named cell are
  estimates. Wire load is not weighed in the split.
- The flops' internal power differs between this timer and the sign-off's
  (section Timers). Only one flop was worked by hand.
- The sign-off's power check of the top measured the whole run although
  its configuration names the window. That is a matter for the sign-off
  command and is not changed here.
- The netlist run is two-state, so no net was unknown in the window, and
  it runs one seed.
- Glitch power is not counted, as in sign-off.
- The converter's power is only what its view states.
- The target was run on the release 1.1 build only. On a build of this
  checkout its defaults read the parasitics of ``build/signoff/aphid_ssp``
  and ``build/signoff/aphid_lane``, which exist only after the sign-off
  runs of both levels.

Commands
--------

::

    R=/var/cache/aphid/rel11_build
    make flat-power flat-power-fault THREADS=4 FLAT_POWER_OUT=build/flat_power_rel11 \
        FLAT_POWER_TOP_DIR=$R/aphid_ssp_eco1 FLAT_POWER_LANE_DIR=$R/aphid_lane \
        FLAT_POWER_TOP_SPEF=$R/signoff/aphid_ssp_eco1/parasitics/typ_1p20V_25C.spef \
        FLAT_POWER_LANE_SPEF=$R/signoff/aphid_lane/parasitics/typ_1p20V_25C.spef \
        FLAT_POWER_TOP_NAME=aphid_ssp_eco1
