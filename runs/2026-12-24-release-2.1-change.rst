Release 2.1: the converter's settling pair discarded in metal
==============================================================

The first pair that the converter delivers after each rise of its ``en``
pin comes from a sample-and-hold that is still settling. Release 2.1
discards that pair (specification, sections Converter interface and
Converter enable). The change is made as a block owner makes one after
tape-out of the base layers: only the connections of spare cells of the
routed release 2.0 top change, every base layer stays release 2.0's, and
the lane is untouched.

The function
------------

``eco/eco2/rtl.patch`` adds the register ``settling`` to ``conv_if``. It
is set in every ``clk`` cycle with ``en`` low, and cleared by the first
cycle with ``dvalid`` high after ``en`` rises. ``pair_take``, which loads
the capture register, ``smp_valid``, ``smp_frame`` and the pair count,
now also needs ``settling`` clear::

    settling  <= !conv_en_pin || (settling && !dvalid);
    pair_take  = conv_phase & dvalid & !settling;

``dvalid`` is high for one ``conv_clk`` period, two ``clk`` cycles, and
changes only after a rising ``conv_clk`` edge, so its first cycle is the
one with ``conv_phase`` high in which the pair is taken. Clearing on
``dvalid`` alone, without ``conv_phase``, keeps ``conv_phase``, which
drives the converter's clock buffer, free of a new load.
``settling`` has no reset: ``en`` is low from the second ``clk`` edge of a
reset and ``clk`` runs, so the register is set before the release.

The change on the routed top
----------------------------

``eco/eco2/layout.tcl`` reads the routed release 2.0 top
(``build/aphid_ssp/final.odb``, fill included) and finds every object by
query, with the procedures that the trial change uses
(``flow/top/metal_change.tcl``): the session on the routed top, the clock
leaves, the taking of spare pins off their ties and the routing of the
changed nets alone. The finishing step and the GDS merge are the top's own,
by the make rules that the trial uses too (``flow/top/metal_change.mk``).

The group is the one whose AND gate lies nearest the converter's ``en`` and
``dvalid`` pins, ``spare_g0``, which the spare placement put beside the
converter's control pins. Its flop needs a clock in every cycle, or it
would miss a disable (design review, row M7), so the leaf search stops at
clock gates and takes the nearest ungated leaf with room under the fanout
limit of 8.

.. list-table:: Spare cells used (``build/aphid_ssp_eco2/eco.rpt``)
   :header-rows: 1

   * - Cell
     - Place, centre (um)
     - Pins
   * - ``spare_g0_flop`` (``sg13g2_sdfrbp_1``)
     - 496.80, 784.35
     - ``CLK`` from ``clknet_leaf_9_clk_west46143``, ``D`` from
       ``eco2_settling_d``, ``Q_N`` to ``eco2_settling_n``; ``RESET_B`` on
       ``spare_g0_high``, ``SCD`` and ``SCE`` on ``spare_g0_low_2``, ``Q``
       open
   * - ``spare_g0_or2`` (``sg13g2_or2_2``)
     - 490.08, 780.57
     - ``A`` ``eco2_settling_n``, ``B`` ``dvalid`` (``_00925_``), ``X``
       ``eco2_settling_hold_n``
   * - ``spare_g0_nand2_0`` (``sg13g2_nand2_2``)
     - 479.52, 780.57
     - ``A`` ``en`` (``_01281_``), ``B`` ``eco2_settling_hold_n``, ``Y``
       ``eco2_settling_d``
   * - ``spare_g0_and2`` (``sg13g2_and2_2``)
     - 487.20, 780.57
     - ``A`` ``dvalid``, ``B`` ``eco2_settling_n``, ``X``
       ``eco2_dvalid_kept``

The flop's next state is ``NAND(en, OR(settling_n, dvalid))``, which is
``!en | (settling & !dvalid)``, and the AND gives ``dvalid & !settling``.

.. list-table:: Nets cut and tapped
   :header-rows: 1

   * - Net
     - Change
   * - ``_00925_`` (``dvalid`` from ``u_conv``)
     - cut from its one load, ``_31905_/A`` (the NAND of ``dvalid`` and
       ``conv_phase`` that forms ``pair_take``), and tapped by the OR and
       the AND
   * - ``eco2_dvalid_kept``
     - new, from the AND to ``_31905_/A``
   * - ``_01281_`` (the converter's ``en`` pin)
     - tapped by the NAND, beside ``u_conv/en``
   * - ``clknet_leaf_9_clk_west46143``
     - tapped by the flop's clock, seven sinks before and eight after; the
       leaf is 43.92 um from the flop, in the west column, with no clock
       gate above it
   * - ``eco2_settling_n``, ``eco2_settling_hold_n``, ``eco2_settling_d``
     - new, inside the group
   * - ``spare_g0_low_0``, ``spare_g0_low_1``, ``spare_g0_low_2``
     - tie nets that the taken pins leave

Routing
-------

The edit list of the script names ten nets before routing (``edited_nets
10`` in ``eco.rpt``): the three existing nets above, the four new ones and
the three tie nets. Only their wires are taken off, and the router rebuilds
them from incremental global routes. It routed them with no violation and
moved no other net, so ``nets_rerouted`` is 10 against the bound of 14 (the
ten edited nets and an allowance of four for neighbours that the router may
move), fixed in the sign-off configuration before the routing.

.. list-table:: Rerouted nets (``build/aphid_ssp_eco2/nets_change.rpt``)
   :header-rows: 1

   * - Net
     - Length before (um)
     - Length after (um)
     - Layers after (um)
   * - ``_00925_`` (``dvalid``)
     - 33.84
     - 98.22
     - Metal2 1.98, Metal3 44.16, Metal4 52.08
   * - ``_01281_`` (``en``)
     - 46.86
     - 51.32
     - Metal2 13.88, Metal3 37.44
   * - ``clknet_leaf_9_clk_west46143``
     - 139.08
     - 183.24
     - Metal1 12.00, Metal2 72.78, Metal3 75.36, Metal4 23.10
   * - ``eco2_dvalid_kept``
     - new
     - 62.22
     - Metal2 51.66, Metal3 10.56
   * - ``eco2_settling_d``
     - new
     - 13.92
     - Metal2 3.36, Metal3 10.56
   * - ``eco2_settling_hold_n``
     - new
     - 12.36
     - Metal2 0.84, Metal3 11.52
   * - ``eco2_settling_n``
     - new
     - 21.80
     - Metal2 4.10, Metal3 17.70
   * - ``spare_g0_low_0``
     - 15.23
     - 4.52
     - Metal1 0.96, Metal2 1.16, Metal3 2.40
   * - ``spare_g0_low_1``
     - 14.09
     - 10.74
     - Metal1 0.48, Metal2 2.10, Metal3 8.16
   * - ``spare_g0_low_2``
     - 15.09
     - 15.64
     - Metal1 0.96, Metal2 2.74, Metal3 11.94

Layers and masks
----------------

``make check-masks`` compares the GDS of release 2.1 with release 2.0's,
cell by cell and layer by layer. Only the top cell differs, in its own
wires and via instances, and only on Metal1 to Metal4 and Via1 to Via3.
Every base layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2
are release 2.0's, so the change needs new masks for Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4 alone. The check fails on a GDS whose base
layers differ (``make check-masks-fault``: a shape added on Activ, an
inverter moved by one site, and a shape on the held TopMetal1).

.. code-block:: text

   cells that differ: 1 of 372
     aphid_ssp: shapes on Metal1.drawing, Metal2.drawing, Metal3.drawing, Metal4.drawing; instances 20 removed, 45 added (VIA_Via1_XY, VIA_Via1_YY, VIA_Via2_YX, VIA_Via3_XY)
   layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)
   compare_masks: PASS, no base or held layer differs

``doc/pictures/aphid_ssp_eco2_change.png`` (``make eco2-picture``) draws
the top's wiring on Metal1 to Metal4 beside the converter, with what the
change added in red and removed in blue.

Timing of the touched paths
---------------------------

``make eco2-nets`` times the touched nets on both releases' routed
databases with their own parasitics, the worst path through each net or
pin (slack in ns, setup / hold).

.. list-table::
   :header-rows: 1

   * - Through
     - Slow, 2.0
     - Slow, 2.1
     - Fast, 2.0
     - Fast, 2.1
   * - ``en`` (``_01281_``), to ``u_conv/en`` and the flop
     - +4.310 / +1.189
     - +4.285 / +1.214
     - +5.534 / +0.184
     - +5.514 / +0.189
   * - ``dvalid`` (``_00925_``)
     - +2.219 / +4.066
     - +2.002 / +3.896
     - +6.327 / +1.239
     - +6.239 / +1.168
   * - ``_31905_/A``
     - +2.219 / +4.066
     - +2.002 / +0.998
     - +6.327 / +1.239
     - +6.239 / +0.382
   * - ``spare_g0_flop/D``
     - untimed (tied)
     - +3.929 / +0.647
     - untimed (tied)
     - +7.033 / +0.240

The leaf's sinks arrive at 3.302 to 3.303 ns at the slow corner (3.293 ns
before) and 1.425 to 1.426 ns at the fast one (1.421), with slews of 0.089
and 0.040 ns. The converter's clock moved by 0.014 ns at the slow corner
(4.006 to 4.020 ns in ``final.rpt``), since the divider that makes it shares
the loaded branch. The hold through ``_31905_/A`` is the flop's own path
into the capture logic, which did not exist before; its fast-corner slack
of 0.382 ns is above the block's worst (0.060 ns).

Frozen figures
--------------

The sign-off's ``frozen`` check of the 2.1 configuration passed with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 and ``nets_rerouted`` at 10. Its netlist and logic items hold the whole
netlist but the names in ``except``: the four spares, ``_31905_`` and the
registers whose next state changes by design (the capture register
``smp_data``, ``smp_valid``, ``smp_frame`` and the pair count). Base layers,
placement, pins, pin order, outline, ports and clock tree held, and TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged.

What scan no longer tests
-------------------------

The flop is on no chain, so the chains and their lengths are release 2.0's.
In shift and capture ``scan_mode`` holds ``en`` low, which sets the flop in
every cycle, so its inverted output is 0 and the AND passes 0. No stuck-at
fault on the pins of the four cells of the change or on
``eco2_dvalid_kept`` can therefore be detected by scan. The paths from
``dvalid`` start at the black-box converter, whose outputs are low in test
and are uncontrolled in the SoC's test model, so the capture logic behind
them was not testable by scan in release 2.0 either. The hand-off's test
notes name the flop for the SoC's test model.

Equivalence
-----------

A fresh synthesis of the patched RTL (``build/aphid_ssp_eco2/1_synth.v``)
redraws the whole top: 33,931 cells against release 2.0's 34,128, with
another canceller in the timing estimate. The sign-off's ``equiv`` check
against it left 25 registers undecided, the bits of the canceller's
threshold product (a 21 by 16 bit multiply), in ``build/signoff/eco2_equiv``
(642 s) and again with ``patience = 4`` in ``build/signoff/eco2_equiv_p4``
(1,575 s). ``rtl``, against the patched RTL, passed (262 s), with 374 of
18,711 compare points resting on random runs.

``equiv`` therefore takes as ``files.synth`` release 2.0's synthesized
netlist with the change applied (``eco/eco2/synth_edit.py``, writing
``synth_edited.v``): the four spare cells copied from the changed layout's
netlist, the moved input of ``_31905_``, tie nets as constants and the
flop's leaf as ``clk``. Against it ``equiv`` passed in 30 s
(``build/signoff/eco2_equiv_edit``). The project's equivalence checker
proves that edited netlist equal to the fresh synthesis of the patched RTL
(``make eco2-equiv-synthesis``, verdict EQUIVALENT in about a minute, with
a failing run on one changed gate in ``make eco2-equiv-synthesis-fault``),
so the changed layout is tied to the patched RTL by ``rtl`` and through the
synthesis by ``equiv`` and that proof.

Sign-off and margins
--------------------

The whole sign-off of the 2.1 configuration (``signoff/aphid_ssp_eco2.toml``
with ``--record``, run 44 at ``75cabb6``) gave SIGNOFF PASS with 31 checks
passed: setup +0.816 ns at the slow corner, hold +0.060 ns at the fast
corner in ``shift``, 152.77 mW over the workload window (release 2.0:
152.761 mW), 1,797.0 M complex MAC/s, DRC and LVS clean, frozen with the
figures above, ``equiv`` against the edited netlist and ``rtl`` against the
patched RTL, mutants 26 of 30 and 16 of 20, coverage 100%.
``make eco2-compare-slacks`` sets each mode and corner against release
2.0's run 40. No margin moved by a picosecond: the worst paths of the block
lie elsewhere, and the touched paths keep the slacks of the table above.

.. list-table:: Worst slack (ns), release 2.0 (run 40) and 2.1 (run 44)
   :header-rows: 1

   * - Check
     - Mode
     - Slow
     - Typical
     - Fast
   * - setup
     - ``func``
     - +0.816, +0.816
     - +2.445, +2.445
     - +3.232, +3.232
   * - hold
     - ``func``
     - +0.246, +0.246
     - +0.158, +0.158
     - +0.086, +0.086
   * - setup
     - ``shift``
     - +6.550, +6.550
     - +7.429, +7.429
     - +7.915, +7.915
   * - hold
     - ``shift``
     - +0.222, +0.222
     - +0.142, +0.142
     - +0.060, +0.060
   * - output setup
     - ``func``
     - +1.692, +1.692
     - +2.681, +2.681
     - +3.230, +3.230
   * - output hold
     - ``func``
     - +0.509, +0.509
     - +0.292, +0.292
     - +0.172, +0.172

The project's own checks on the 2.1 top, after run 44: flat timing at
slow, typical and fast with the one budget set in all four lanes (setup
+0.336 / +2.406 / +3.132 ns, hold +0.215 / +0.120 / +0.042 ns, as 2.0);
the converter interface at the macro pins at both corners, where the data
now pass the AND (data setup margin at the slow corner 1.888 ns against
2.112, control hold at the fast corner 0.184 ns); keep-out (30.40 um) and
the AVDD drop (0.011%); the lanes' clock balance (0.014 ns apart at slow,
0.022 at fast); two registers on the sample path in every lane; the
four-state reset check on the patched RTL and the changed netlist, with
the settling register set after both releases of ``rst_n`` and after a
``scan_mode`` pulse; scan shift through every chain with ``en`` low in
every shift cycle; the views read back with the abstract equal to 2.0's;
the spare check with the four used cells; and flat power at the workload,
134.100 mW, 89.2% of release 1.1's 150.334 mW (2.0: 134.096 mW). Each new
check fails on its fault target. The release run from a clean clone of
``9862629`` (runs 46 to 48) repeated them all with the same figures, and
every one passed.
