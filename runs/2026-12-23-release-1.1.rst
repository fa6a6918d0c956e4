Release 1.1: the converter held off from reset and in scan
==========================================================

Release 1.1 changes the reset value of ``CONV_CTRL.en`` from 1 to 0, in
``ctrl_en`` and in the pin register ``conv_en``, and holds the converter's
``en`` pin low while ``scan_mode`` is high (specification, section Converter
enable). It was made as a change on the routed release 1.0 top, which
``make`` rebuilds from the frozen RTL and scripts. The lane is not touched.

The change
----------

The patched RTL (``eco/eco1/rtl.patch``) synthesizes to the same structure
as the release for both registers, except for the gate in front of each
register's data input. In the release both reset through a NAND of the
relayed reset ``rst_out_n`` and the inverted next state, which gives 1
while ``rst_out_n`` is low. Synthesis of the patched RTL gives a NOR of the
inverted relayed reset and the same input, which gives 0. ``sg13g2_nor2_1``
has the footprint and pin names of ``sg13g2_nand2_1``, so each gate is
swapped in place, and its reset input moves to the nearest net of the relay
tree that carries the inverted reset. The scan hold needs one new gate,
``sg13g2_nor2b_1`` (``Y = !A & B_N``), between the last hold delay cell of
the ``en`` path and the macro pin, with ``scan_mode`` on ``A``.

The layout script ``eco/eco1/layout.tcl`` finds every object by query (the
registers by their output nets, their gates as the drivers of the data
pins, the relay tree and the scan mode tree through their repeaters) and
stops when a gate is not the expected NAND. It places the new gate on the
nearest run of fill cells as wide as the gate, removes only the fill under
it, fills the rest of the run again, destroys the wires of the ten nets
whose pins changed, and routes them incrementally. No cell moves, and the
clock tree, pins and outline are untouched. The finishing step of the top
then runs unchanged on the result (fill, routing checks, extraction,
timing). Both steps together take about 20 seconds.

.. list-table:: Cells changed (run 21)
   :header-rows: 1

   * - Cell
     - Change
     - Place (um)
     - Reason
   * - ``_56952_``
     - resized, ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``, reset input from
       ``net46645`` to ``net43096``
     - 491.52, 790.02
     - reset value 0 of ``u_conv_if.conv_en``
   * - ``_56944_``
     - resized, ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``, reset input from
       ``net46645`` to ``_03229_``
     - 497.28, 801.36
     - reset value 0 of ``u_conv_if.ctrl_en``
   * - ``eco1_conv_en_scan_hold``
     - added, ``sg13g2_nor2b_1``
     - 488.64, 782.46
     - ``en`` low while ``scan_mode`` is high, 45.7 um from the ``en`` pin
       (the converter's keep-out is 30 um)
   * - ``FILLER_206_1007``
     - removed, ``sg13g2_fill_8``
     - 488.64, 782.46
     - under the new gate
   * - ``FILLER_206_1012``, ``FILLER_206_1014``
     - added, ``sg13g2_fill_2`` and ``sg13g2_fill_1``
     - 491.04 and 492.00, 782.46
     - the three sites of the fill_8 that the gate leaves

The bounds of the change in the sign-off configuration follow from this
table, fill counted: three cells added, one removed, two resized, none
moved, and ten nets rerouted (two gate outputs, two gate inputs, the old
reset net, which both gates leave, two inverted reset nets, the ``en`` net
ahead of the new gate, the new pin net and the scan mode net). The
sign-off command counts cells without fill, so its figures read one added
and none removed; the ``frozen`` check holds the base layers to the start
with exactly the six cells above listed.

Metal-only option
-----------------

The release has no spare cells, so a metal-only version would have had to
make both functions from wiring alone. It was not possible.

- Reset value. Every flop is ``sg13g2_sdfrbpq_1`` with ``RESET_B`` tied
  high. Metal could tie the reset input of each NAND to the tie-high net,
  which removes the synchronous reset, and wire ``RESET_B`` of both flops to
  a reset net. Wired to ``rst_out_n`` or to the synchronizer's output, the
  reset comes from registers that are on the scan chains: in shift every 0
  that passes through them clears ``ctrl_en`` and ``conv_en`` at once, which
  corrupts their chain, and in capture the asynchronous reset is an
  uncontrolled input. Gating it with ``scan_mode`` needs a gate. Wired to
  the ``rst_n`` port net, the tester can hold it high in test, but the
  release is then asynchronous to ``clk``. The flops would hold their reset
  value through it, since the data input equals the output while the relay
  is still in reset, so the release is safe by that argument alone, with no
  recovery or removal check that can pass, and the crossing check would
  fail because the raw reset reaches registers other than the
  synchronizer's. The RTL would also have to describe an asynchronous
  reset, which is a different change from the one specified.
- Scan hold. ``en`` must be low whenever ``scan_mode`` is high. That needs
  an AND of the pin register with the inverse of ``scan_mode``. No net of
  the release carries that function or the inverse of ``scan_mode``, and a
  ``RESET_B`` pin is active low, so wiring ``scan_mode`` to the pin
  register's reset would hold it in reset in the functional mode. Taking the
  pin register off its chain does not help either, since it still loads the
  scanned ``ctrl_en`` and ``conv_phase`` through its data input in shift.

A metal-only 1.1 would therefore have needed at least one spare gate near
the converter's ``en`` pin (a NOR with one inverted input, or an AND and an
inverter) for the scan hold, and the reset change would have brought an
unsynchronized release or a broken chain. The base-layer change above
touches three cells and two fill cells.

Runs
----

Run 21 (``abf0360``) was the first whole sign-off of the changed top,
before the benches were patched. Every layout, timing and equivalence check
passed, including ``frozen`` with the base layers held, ``equiv`` against
the patched RTL's synthesis and ``rtl`` against the patched RTL, and the
release 1.0 bench failed on the patched RTL, as it must, on its one check of
the reset value (``workload: 42272 checks, 1 failed``), which also failed
``gatesim``, ``mutants``, ``power`` and ``ir``. Run 22 (``1696eb0``) ran
the sign-off again with the patched benches and ``--record``, and gave
SIGNOFF PASS (31 checks passed; ``rebuilt``, ``faults`` and ``record`` not
applicable). The own checks of the changed top ran after it on the same
build.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 1502 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS aphid_ssp_eco1: 31 passed; not applicable: rebuilt, faults, record

Sign-off's figures of the change are ``cells_added`` 1, ``cells_removed``
0, ``cells_resized`` 2, ``cells_moved`` 0 and ``nets_rerouted`` 10, within
the bounds of 3, 1, 2, 0 and 10.

Timing
------

No repair was needed: every slack of the changed nets and of the block
stayed positive after the incremental route, so the script runs no repair
step. Slacks of the paths through each rerouted net, from the finishing
step's extraction (``build/aphid_ssp_eco1/eco_nets.rpt``, run 22 build):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Length (um)
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
   * - ``_03229_`` (inverted reset, new load)
     - 5
     - 142.5
     - 5.811 / 7.370
     - 1.540 / 0.603
   * - ``net43096`` (inverted reset, new load)
     - 6
     - 189.5
     - 6.097 / 7.485
     - 1.715 / 0.672
   * - ``net46645`` (reset, two loads fewer)
     - 3
     - 62.9
     - 6.309 / 7.570
     - 1.466 / 0.565
   * - ``_28664_``, ``_28665_`` (``ctrl_en`` gate in and out)
     - 2
     - 6.8, 5.8
     - 4.968 / 7.054
     - 0.732 / 0.272
   * - ``_28672_``, ``_28673_`` (``conv_en`` gate in and out)
     - 2
     - 4.7, 10.7
     - 6.952, 6.349 / 7.837, 7.588
     - 0.746 / 0.274
   * - ``net47801`` (``en`` ahead of the new gate)
     - 2
     - 3.5
     - 4.176 / 5.484
     - 1.234 / 0.226
   * - ``eco1_conv_en_pin`` (new gate to the macro pin)
     - 2
     - 46.3
     - 4.176 / 5.484
     - 1.234 / 0.226
   * - ``scan_control_delay46634`` (scan mode, new load)
     - 3
     - 720.1
     - constant in both modes, untimed
     - constant in both modes, untimed

Sign-off's worst slacks of each mode and corner did not move (``make
eco1-compare-slacks``, release 1.0's run 18 against run 22): setup
+0.558 / +2.323 / +3.146 ns and hold +0.265 / +0.167 / +0.058 ns in
``func`` at slow, typical and fast, setup +6.885 / +7.615 / +8.020 ns and
hold +0.282 / +0.172 / +0.058 ns in ``shift``, with output setup and hold
equal as well. The changed nets lie off every worst path.

The converter controls at the macro pins, from the flat timing of both
levels (own check after run 18 and after run 22), in ns of margin over the
macro's 2.0 ns setup and 0.5 ns hold:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup slow, 1.0 / 1.1
     - Hold slow, 1.0 / 1.1
     - Setup fast, 1.0 / 1.1
     - Hold fast, 1.0 / 1.1
   * - ``en``
     - 4.290 / 4.182
     - 1.073 / 1.227
     - 5.529 / 5.483
     - 0.170 / 0.230
   * - ``gain[1]``
     - 4.140 / 4.140
     - 1.222 / 1.222
     - 5.478 / 5.478
     - 0.223 / 0.223
   * - ``gain[0]``
     - 4.332 / 4.331
     - 1.033 / 1.033
     - 5.542 / 5.542
     - 0.157 / 0.157

The new gate adds about 0.1 ns to the ``en`` path at slow and 0.05 ns at
fast, which takes from its setup margin and adds to its hold margin.

Power at the workload, which now enables the converter first, is
175.578 mW against 175.578 mW in run 18 (static drop 0.700% in both), so
the change is not visible in power. The converter's own current is outside
the power figure, since the macro is a black box.

Release run
-----------

Runs 23 to 25 are ``make signoff SIGNOFF_FLAGS=--release`` and ``make
handoff`` from a clean checkout of ``52a75dc``, with ``build/`` empty, in
78 minutes. Both levels of release 1.0 streamed to the GDS bytes of
release 1.0 and the changed top to those of run 22. The lane, the release
1.0 top and the release 1.1 top gave SIGNOFF PASS under the release bars,
with nothing pending and the record check passing against runs 17, 18 and
22. Every own check passed on both tops, and ``make handoff`` wrote the
release 1.1 set and the release 1.0 set with the checksums that the README
lists (54 files each).

.. code-block:: text

   SIGNOFF PASS aphid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS aphid_ssp: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS aphid_ssp_eco1: 32 passed; not applicable: rebuilt, faults

The verdict lines of the three runs are in ``runs/reports``, named with
the commit and ``release``.
