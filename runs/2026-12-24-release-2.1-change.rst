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
