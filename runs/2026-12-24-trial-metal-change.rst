Trial metal-only change with a spare gate and a spare flop
===========================================================

A spare group can only be shown to serve a later change by using it. This
trial takes one spare NAND and the spare flop of one group into use on a
copy of the routed release 2.0 top, with the flop on a clock leaf, and
changes metal alone (design review, row P5). It is not released: the
change has no function, ``make trial`` writes it to ``build/trial`` and no
other target builds or reads it.

The change
----------

``flow/top/trial.tcl`` reads the routed top (``build/aphid_ssp/final.odb``,
with its fill) and finds every object by query. It collects the leaves of
the ``clk`` tree below the three region roots, which are the nets whose
loads are all register clock pins. A leaf can take one more sink only if it
has seven or fewer, because Liberty's fanout limit of 8 holds on clock nets
too. Of all pairs of a spare flop and such a leaf, the script takes the
pair with the shortest distance from the flop's centre to a pin of the
leaf. The flop's clock then comes from that leaf and its data from the
group's ``nand2_0``. The NAND reads the outputs of the two registers on the
same leaf that lie nearest to it, so that launch and capture share one
clock and the taps add only a load to nets of the block. The flop's Q stays
open, so the function of the block is unchanged.

The flop's reset stays on its group's tie-high net, and its scan data and
scan enable stay tied low. Its Q has no load, so no state of it needs a
known start. The local reset comes from relay registers that are on the
scan chains, so wiring it to ``RESET_B`` would bring recovery and removal
checks and a reset that shift data can pulse (design review, row E5). The
flop is on no chain, as the specification requires of a used spare
(section Spare cells), and the chains and their lengths are the release's.

.. list-table:: Cells and nets of the trial (``build/trial/trial.rpt``)
   :header-rows: 1

   * - Object
     - Change
     - Place (um)
   * - ``spare_g27_flop`` (``sg13g2_sdfrbp_1``)
     - ``CLK`` from ``spare_g27_low_1`` to ``clknet_leaf_0__01225_``, ``D``
       from ``spare_g27_low_2`` to the new net ``spare_g27_trial_d``
     - 2,728.80, 774.90
   * - ``spare_g27_nand2_0`` (``sg13g2_nand2_2``)
     - ``A`` and ``B`` from ``spare_g27_low_0`` to
       ``u_canceller.g_input[1].stored[16]`` and ``stored[36]``, ``Y`` to
       ``spare_g27_trial_d``
     - 2,719.20, 771.12
   * - ``clknet_leaf_0__01225_``
     - leaf of ``clkbuf_leaf_0__01225_`` (``sg13g2_buf_8``), 4.08 um from
       the flop, six sinks before and seven after
     - 2,750.88, 793.80

The leaf lies in the centre column behind the clock gate of the
canceller's lane 1 input register (``g_input[1]``), whose enable is the
input capture of that lane. Every sink of the leaf is a bit of that
register, so the trial flop loads only when lane 1's residual is
captured. A change that needs a free-running clock would take a leaf of an
ungated branch, such as ``clknet_leaf_10_clk_west46143``, 4.9 um from
``spare_g58_flop``.

The script lifts the dont_touch flag of the NAND and of the tie nets for
the edit and sets it again, since the database refuses to reconnect a
dont_touch cell or net. It then starts an incremental global route,
destroys the wires of the seven nets whose pins changed (the two tapped
nets, the leaf, the new data net and the three tie nets that lose a pin),
ends the incremental route and runs the detailed router, which reported no
violation. No cell is added, removed, resized or moved, and the finishing
step of the top runs unchanged on the result (fill, which placed no cell,
routing checks, extraction and timing). Both steps and the GDS take about
30 seconds.

Wiring
------

The router rerouted the seven nets and moved one neighbour,
``net42194`` (a repeater net of 677 um), by 0.96 um of Metal2. The
rerouted nets lie on Metal1 to Metal4, and ``stored[16]`` left its
Metal4 and Metal5 run, so the change touches the masks of Metal1 to Metal5
and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged,
which the sign-off configuration holds. Lengths from ``make trial-nets``
(``build/trial/nets_base.rpt`` against ``nets_trial.rpt``, which ``make trial`` now writes as ``nets_change.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Base (um)
     - Trial (um)
     - Trial layers
   * - ``u_canceller.g_input[1].stored[16]``
     - 164.02
     - 189.80
     - Metal1 to Metal3
   * - ``u_canceller.g_input[1].stored[36]``
     - 150.84
     - 189.60
     - Metal1 to Metal3
   * - ``clknet_leaf_0__01225_``
     - 113.40
     - 120.10
     - Metal2 to Metal4
   * - ``spare_g27_trial_d``
     - none
     - 13.92
     - Metal2, Metal3
   * - ``spare_g27_low_0``, ``_low_1``, ``_low_2``
     - 15.29, 14.12, 15.09
     - 12.02, 10.76, 15.64
     - Metal1 to Metal3
   * - ``net42194`` (moved by the router)
     - 676.62
     - 677.58
     - Metal1 to Metal4

The block's signal wire grew by 80 um, from 3,139,986 to 3,140,066 um
(``final.rpt`` of the base and of the trial).

Timing
------

The finishing step's worst slacks are those of the base top at both
corners, and sign-off's worst slacks moved by less than 1 ps in every mode
and corner. Sign-off's figures of the base come from a run of the slack
and electrical checks on ``signoff/aphid_ssp.toml`` with the same build
(``build/signoff/base_slack``).

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Base
     - Trial
   * - setup WNS, slow (finishing step)
     - +0.931
     - +0.931
   * - hold WNS, slow (finishing step)
     - +0.244
     - +0.244
   * - setup WNS, fast (finishing step)
     - +3.116
     - +3.116
   * - hold WNS, fast (finishing step)
     - +0.092
     - +0.092
   * - setup, ``func`` slow (sign-off)
     - +0.8158
     - +0.8161
   * - hold, ``func`` fast (sign-off)
     - +0.0856
     - +0.0856
   * - hold, ``shift`` slow (sign-off)
     - +0.2220
     - +0.2214
   * - hold, ``shift`` fast (sign-off, worst of the block)
     - +0.0600
     - +0.0598

The cost lies on the touched nets. The two tapped registers lose 0.050 and
0.080 ns of setup slack at slow through their outputs, which carry a NAND
input and 26 to 39 um more wire, and gain 0.015 and 0.026 ns of hold at
fast. The leaf's arrival moves by at most 2 ps with the added sink and
wire (3.316 to 3.317 ns before, 3.318 after at slow, 1.459 to 1.460 before
and 1.460 after at fast), and its slew rises from 0.045 to 0.048 ns at
slow. The spare flop's data input has +7.421 / +8.030 ns of setup and
+0.724 / +0.266 ns of hold at slow / fast. Its hold margin is the
registers' clock-to-output and the NAND, since launch and capture share the
leaf. These figures come from the finishing step's extraction, with one
parasitics file for both corners, and are not sign-off's.

.. list-table:: Touched nets (``nets_base.rpt``, ``nets_trial.rpt``)
   :header-rows: 1

   * - Path
     - Setup slow, base / trial
     - Hold fast, base / trial
   * - through ``stored[16]``
     - 3.369 / 3.319
     - 0.230 / 0.245
   * - through ``stored[36]``
     - 3.362 / 3.282
     - 0.212 / 0.238
   * - into ``spare_g27_flop/D``
     - untimed / 7.421
     - untimed / 0.266

Sign-off
--------

The scripts and configuration are those of commits ``d9123dd`` to
``426679a``. ``make trial`` on the build of release 2.0 (runs 39 and 40)
writes the same DEF and GDS byte for byte as on the build where the change
was first made.

The sign-off configuration ``signoff/aphid_ssp_trial.toml`` is the top's
own with the trial's DEF and GDS. Its ``[frozen]`` table starts from the
base top's DEF and keeps the base layers (every cell, fill included, with
its master and place), placement, pins, pin order, outline, ports, the
netlist, the logic and the clock tree. Only the spare flop and NAND are
listed as changes. The table's ``layers`` takes routing and via layers
only, so it holds the TopMetal masks and their vias, and the front-end
layers are judged through the base layers of the cells. The run, at
``9dedfdf``:

::

    signoff run signoff/aphid_ssp_trial.toml --only frozen,routing,drc,electrical,slack -j 4 --out build/signoff/trial

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  frozen       14 of 14 items passed, 238 s
           note: netlist: frozen.except allows 2 changes
           note: logic: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 515 s
   PASS  drc          3 of 3 items passed, 1504 s
           note: black boxes, not checked inside: aphid_lane (passed in build/signoff/aphid_lane/report.json)
   SIGNOFF PARTIAL aphid_ssp_trial (not signed off): 5 passed; not run: ...
   figures: setup_slack_ns=0.81609 hold_slack_ns=0.059829

Sign-off's figures of the change are ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 8, the seven
nets above and ``net42194``. The frozen check's logic item shows the
function unchanged outside the spare flop. The DRC ran with the kit's full
deck, extra rules included, as the top's own sign-off runs it, with the
lane as a black box beside its passing run (run 39).

Two earlier runs of the same checks in a build without the lane's sign-off
report took the four lanes into the DRC flat. There the deck ran for over
two and a half hours, and one of its parts was stopped twice for want of
memory while other jobs ran, so those runs gave no DRC verdict. The parts
that finished found only ``metal1_pin_Offgrid`` markers (10,240), all
inside the lanes' 512x64 SRAMs on the kit's cell ``RM_IHPSG13_1P_BLDRV``.
Read from the GDS files with KLayout, the base top and the trial hold
exactly 12,800 such vertices, none within 200 um of the trial's cells, so
the change adds none. The lane's own DRC (run 39) passes with the SRAMs as
the kit's black boxes.

Not run
-------

The trial was judged by the five checks above alone. LVS, antenna (the
finishing step's own antenna check found 0 nets), placement, grid, power,
IR drop, the clocks check, the benches on the netlist, equivalence, the
structure and crossings checks, and the project's own checks (flat timing,
clock measurement, scan shift, check of the spares, which would now find
one group in use) were not run on it. The stricter antenna deck was not
run either.
