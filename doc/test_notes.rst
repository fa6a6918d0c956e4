Aphid-SSP test notes
====================

These notes give the SoC's test model what it needs of the block from
release 2.1 on. The block has full scan with muxed scan flops, five chains
and no compression. Chains, ports and modes are as in the specification
(section Modes and test) and the integration notes (section Scan and memory
test).

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 115 MHz, ``ring_clk`` 25 MHz
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` at 25 MHz
   * - capture
     - 1
     - 0
     - ``clk`` and ``ring_clk``

``scan_mode`` holds the converter's ``en`` pin low in shift and capture, so
the converter is off in test whatever the chains hold. The converter is a
black box: its outputs ``dout_port``, ``dout_stbd`` and ``dvalid`` are low
while ``en`` is low, and the test model should treat them as uncontrolled.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 4,023
   * - 1, 3
     - ``clk``
     - ``scan_in[k]``
     - ``scan_out[k]``
     - 4,026 each
   * - 2
     - ``clk``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 4,022
   * - ring
     - ``ring_clk``
     - ``scan_in_ring``
     - ``scan_out_ring``
     - 121

The chain lengths are those of release 2.0. The spare flops of both levels
are on no chain, and their clock and data pins are tied low, apart from
the one that release 2.1 uses.

Registers off the chains
------------------------

Every register is on a chain except the following 18, all in the top.

.. list-table::
   :header-rows: 1

   * - Register
     - Cell
     - Behaviour in test
   * - ``u_conv_if.u_reset.u_sync.stage1``, ``u_ring_node.u_ring_reset.u_sync.stage1``
     - ``sg13g2_dfrbpq_1``
     - first stages of the two reset synchronizers, cleared by ``rst_n``
       and ``ring_rst_n``
   * - ``u_ring_node.u_clk_reset_to_ring.stage1``,
       ``u_ring_node.u_clk_fifo_reset_to_ring.stage1``,
       ``u_ring_node.u_ring_fifo_reset_to_clk.stage1``
     - ``sg13g2_dfrbpq_1``
     - first stages of the reset-state synchronizers between ``clk`` and
       ``ring_clk``
   * - ``u_ring_node.u_east_fifo.u_read_pointer_sync.stage1[1:0]``,
       ``u_ring_node.u_east_fifo.u_write_pointer_sync.stage1[1:0]``,
       ``u_ring_node.u_west_fifo.u_read_pointer_sync.stage1[3:0]``,
       ``u_ring_node.u_west_fifo.u_write_pointer_sync.stage1[3:0]``
     - ``sg13g2_dfrbpq_1``
     - first stages of the FIFO pointer synchronizers
   * - ``spare_g0_flop`` (the converter interface's ``settling``)
     - ``sg13g2_sdfrbp_1``, reset, scan data and scan enable tied
     - set in every ``clk`` cycle while ``en`` is low, so it holds 1 from
       the first ``clk`` edge in shift or capture

The release 2.1 flop marks the converter's settling pair after each rise of
``en``. It was a spare flop, taken into use by a change in metal only, and
it stays off the chains so that the chain lengths hold. Its next state is
``!en | (settling & !dvalid)``, its inverted output gates ``dvalid`` (cell
``spare_g0_and2``) ahead of the capture logic, and its data comes from
``spare_g0_or2`` and ``spare_g0_nand2_0``. In test the flop holds 1 and the
AND gives 0, so no stuck-at fault on the pins of these four cells or on the
net from the AND to ``_31905_/A`` can be detected by scan. The paths from
``dvalid`` to the capture logic start at the black-box converter, whose
outputs are uncontrolled in test, so they were not testable by scan in
release 2.0 either. The function of these cells is covered by the
functional tests of release 2.1 instead.
