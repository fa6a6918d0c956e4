Spare cells in both levels
==========================

Release 1.1 found no metal-only version of its change, because neither level
had spare cells (run record Release 1.1, section Metal-only option). Release
2.0 places groups of spare gates and a spare flop in both levels, by the
rules of the specification (section Spare cells). The placement step
inserts them right after global placement (``flow/spares.tcl``, called from
both ``place.tcl`` files). The stitching and the lane's clock aim leave the
spare flops out, and ``make check-spares`` holds the routed levels to the
rules.

Placement by the cells of the moment
------------------------------------

The first version brought every cell present after global placement within
125 um of a group, with a grid of 140 um and groups added where cells were
still out of reach. Both levels reached GDS, and the lane passed the rule at
134.7 um, but the routed top did not. Its farthest cells were ones that later
steps had put where no cell stood at placement:

::

    391.6 scan_port46767 sg13g2_buf_1 (10.6 550.0)
    388.5 scan_control_delay46769 sg13g2_dlygate4sd3_1 (13.7 550.0)
    217.4 lane_output_buffer48346 sg13g2_buf_4 (1474.6 829.7)

The scan ports' buffers and delay cells come from the stitching, at the west
edge south of the converter's keep-out, and the lane output buffers at the
north end of the west channel's pin band from the routing step. A later
lane failed in the same way, on a repair buffer of the routing step
(``fanout3892``, 150.8 um) in space that held no cell at placement.

The placement now covers places rather than cells. It samples the centre
lines of the rows every 10 um within 40 um of a cell, of a signal pin of a
port or macro, or of the line from a port to the nearest pin of its net, and
brings every sample within 140 um of a group. The groups that fill the gaps
of the grid first went to the free outline nearest to the first sample out
of reach, which gave the top 120 groups. Each now takes the best of 16 free
outlines, and with a grid of 140 um instead of 160 um the top holds 95
groups and the lane 34.

Read data of a residual memory
------------------------------

With the spares, sign-off's ``electrical`` check of the top failed on one
SRAM output:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_canceller.u_residual_i.u_macro/A_DOUT[17] 85.39 fF (at most 64)

The top placed the read registers of its SRAMs where global placement left
them, and some lay on the far side of their memory. The load of this pin
stood about 150 um away, north of ``u_residual_i``, in both builds (the
register, or a buffer ahead of it). Without spares the router took the net
over the memory (168 um of wire). With them
the 40 um gap in front of the memory's pins held 33 more cells in the
170 um around the pin (147 against 114, of which 17 are a spare group), and
the router took the net round the memory (701 um). The spares must stay in
the gaps between the stacked memories, because the logic there lies up to
350 um from the open rows beside them. With the groups kept out of the
gaps, samples there were 450 um from a group.

The top now places each SRAM read register at its pin through global
placement, as the lane does (``flow/top/place.tcl``). Every read data load
then lies within 29 um of its pin, against up to 228 um before:

.. list-table::
   :header-rows: 1

   * - Memory
     - Farthest load, spares only (um)
     - Farthest load, registers at the pins (um)
   * - ``u_kernel_memory``
     - 228
     - 29
   * - ``u_residual_i``
     - 195
     - 22
   * - ``u_residual_q``
     - 208
     - 18
   * - ``u_motion.g_buffer[0]``
     - 224
     - 24
   * - ``u_motion.g_buffer[1]``
     - 164
     - 26

Result
------

Both levels were built from the RTL to GDS with ``make gds-lane lane-views
gds-top THREADS=4``, once at the commit before the spares and once with the
spares and the read registers at their pins. The flow's own figures
(``final.rpt``, after extraction) and those of sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aphid_lane`` without
     - ``aphid_lane`` with
     - ``aphid_ssp`` without
     - ``aphid_ssp`` with
   * - spare groups, cells
     - 0, 0
     - 34, 578
     - 0, 0
     - 95, 1,615
   * - placed cells, routed
     - 19,745
     - 20,252
     - 40,716
     - 42,486
   * - placed utilization
     - 54.0%
     - 54.5%
     - centre column 40.0%
     - centre column 41.7%
   * - setup WNS, slow (ns)
     - +0.091
     - +0.070
     - +0.844
     - +0.839
   * - hold WNS, fast (ns)
     - +0.049
     - +0.039
     - +0.086
     - +0.087
   * - sign-off setup / hold slack (ns)
     - +0.198 / +0.041
     - +0.156 / +0.048
     - +0.700 / +0.022
     - +0.755 / +0.031
   * - clock insertion delay, slow (ns)
     -
     -
     - 2.997
     - 3.595
   * - congested gcells after global routing
     - 8
     - 5
     - 6
     - 28
   * - router violations, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - wire length (um)
     - 1,000,234
     - 1,012,725
     - 2,997,441
     - 3,033,879
   * - farthest logic cell from a group (um)
     -
     - 140.8
     -
     - 139.4

Every congested gcell of the top after global routing is one or two tracks
over, west of the motion stage's memories and at the pin edge of the
residual memories, and detailed routing cleared them. The lane's routed
utilization, which the top's layout check holds to 54% +- 2, is 55.6%.

The spare check on both routed levels:

::

    check_spares: build/aphid_lane/final.odb, 34 groups, 578 cells
    ok   ties          850 inputs on their group's ties, at most 8 a tie within 10.0 um
    ok   scan          no spare among 2691 chain positions of build/aphid_lane/scan_chains.txt
    ok   reach         19447 logic cells within 150.0 um of a group, farthest _22302_ at 140.8 um
    check_spares: build/aphid_ssp/final.odb, 95 groups, 1615 cells
    ok   reach         40817 logic cells within 150.0 um of a group, farthest lane_output_buffer54801 at 139.4 um
    ok   converter     g0 within 100 um of u_conv/gain[0], u_conv/gain[1], u_conv/en: 33.3 um
    check_spares: all passed

``make check-spares-fault`` failed the check on nine bad inputs, each on its
own item: a group without its XOR (mix), the groups within 300 um of the
lane's centre removed (reach), a spare input left open and one on a flop's
output net (ties), a spare output driving another spare (outputs), a
multiplexer without dont_touch (dont_touch), a spare flop added to the chain
file and a missing chain file (scan), and the top without its groups near
the converter (converter, 182.1 um). ``make cell-classes`` counts the spares
as a class of their own, and ``make cell-classes-fault`` showed that a spare
name on another master is refused.

Sign-off with ``--only slack,electrical,routing,placement,structure``
passed all five checks on the lane. On the top it passed four and failed
``electrical`` on ``port_buffers`` (``scan_in_ring`` meets logic with no
buffer), which the top without spares fails in the same way. The early runs
of both levels on their placed DEFs passed ``constrained``, ``sdc`` and
``exceptions``, and ``check-floorplan`` and ``check-top-layout`` passed.

The clock tree of the top
-------------------------

The top's insertion delay rose by 0.6 ns at the slow corner. The tree was
balanced as before, within 0.1 ns of its aim at every region and lane, but
to a later aim, because every lane's clock feedthrough is slower. In the lane
without spares the feedthrough buffer (``output241``) stays a
``sg13g2_buf_8``. With spares the sizing pass of the routing step, which
sizes every cell for slack and area, takes it down to a ``sg13g2_buf_2``.
The feedthrough's bound of 0.8 ns still holds, but its delay grows from 0.30
to 0.42 ns in ``u_lane0`` and from 0.18 to 0.29 ns in the others. Three
feedthroughs lie ahead of ``u_lane3``, which sets the aim:

::

    cts: before balance u_lane3  3.014 ns    (without spares)
    cts: before balance u_lane3  3.575 ns    (with spares)

No spare lies on the feedthrough's path. The constraints bound the
feedthrough from above only, so its size follows any change of the lane's
placement.

Open
----

- The feedthrough buffer's size should be held, so that the top's insertion
  delay does not follow the sizing in the lane.
- ``scan_in_ring`` has no port buffer in either top.
- The lane's routed utilization leaves 0.4% to the limit of its floorplan
  check.
- Flat timing, the scan shift simulation, equivalence, the four-state check
  on the netlist, DRC, LVS, the grid and IR drop were not run on these
  layouts.
- No spare was used in a trial change, so the clock leaf and hold of a used
  spare flop are not shown yet.
