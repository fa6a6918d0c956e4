Aphid-SSP test notes
====================

These notes give the SoC's test model what it needs of the block in release
3.0. The block has full scan with muxed scan flops, five chains and no
compression. Chains, ports and modes are as in the specification (section
Modes and test) and the integration notes (section Scan and memory test).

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
     - ``clk`` 130 MHz (or 115 MHz), ``ring_clk`` 25 MHz
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` at 25 MHz
   * - capture
     - 1
     - 0
     - ``clk`` and ``ring_clk`` at 25 MHz

The block supports stuck-at tests only. Shift and capture both run on the
25 MHz test clock, and ``scan_en`` is timed as data at 40 ns, so it must
change only between edges of the test clock. No at-speed capture is
supported.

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
   * - 0 to 3
     - ``clk``
     - ``scan_in[k]``
     - ``scan_out[k]``
   * - ring
     - ``ring_clk``
     - ``scan_in_ring``
     - ``scan_out_ring``

Release 3.0 adds pipeline registers, so its chain lengths differ from
release 2.1's (4,023, 4,026, 4,022, 4,026 and 121 flops): 4,019, 4,019,
4,018, 4,018 and 121, with 672 in each of a lane's four chains. The
frame register of ``ring_node`` adds 64 flops to the ring chain, which
holds 185. The scan shift check counts and shifts them on the routed top
(own checks of runs 53 and 74). The spare flops of
both levels are on no chain, and their clock and data pins are tied low.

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
   * - ``u_conv_if.settling``
     - a plain flop of the kit, not swapped for a scan flop; it has no reset
       in the RTL, so its reset pin is tied inactive
     - set in every ``clk`` cycle while ``en`` is low, so it holds 1 from
       the first ``clk`` edge in shift or capture

``u_conv_if.settling`` marks the converter's settling pair after each rise
of ``en``. Its next state is ``!en | (settling & !dvalid)``, and while it is
set it holds back ``dvalid`` from the capture logic. It stays off the chains
because shift would load it with chain data: if ``scan_mode`` then fell
with the ``en`` pin register at 1 and ``settling`` at 0, the block would
take the converter's settling pair. In release 2.1 the same function was
the spare flop ``spare_g0_flop`` with three spare gates, made in metal. In
release 3.0 it is synthesized from the RTL.

In test the register holds 1 and ``dvalid`` is held back, so a stuck-at
fault on the register or on the gates that form its next state and hold
back ``dvalid`` cannot be detected by scan. The paths from ``dvalid`` to
the capture logic start at the black-box converter, whose outputs are
uncontrolled in test, so they were not testable by scan in earlier releases
either. The function of this logic is covered by the functional tests of
the converter's settling pair instead.
