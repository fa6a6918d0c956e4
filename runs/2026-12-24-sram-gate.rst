SRAM output register gates: own bench and release 2.0's survivors
=================================================================

Three of the top's mutants survived release 2.0's sign-off. Each changes the
enable of an SRAM wrapper's read gate on line 30, and none changes a port,
so the locked benches cannot see them. The specification requires that
every SRAM's output register loads only in the cycle after a read of its
macro (section Modes and test), and the own bench in ``tests/sram_gate``
checks it.

Bench
-----

The bench holds one of each wrapper (``sram_dp_256x32``, ``sram_sp_512x32``
and ``sram_sp_512x64``) with the kit's SRAM and cell models, and runs in four
states from an all-unknown start for 4,000 cycles. Each macro is first
written at every address and then takes random reads, writes and idle
cycles. The dual-port macro also reads beside a write, and the single-port
macros take write-throughs, enables without a read or write and reads
without an enable. The run holds 45 resets of 1 to 3 cycles
and 12 cycles with ``scan_en`` high. The memories are idle in reset.

In every cycle of ``clk`` the wrapper's gated clock (``read_clk``) must rise
exactly once when the cycle follows a read of the macro outside reset, when
``rst_n`` is low or when ``scan_en`` is high, and must not rise otherwise.
``read_data`` must equal the word of the macro's last read before the
register's last load. The bench also fails when any of these causes, or any
kind of operation, was never driven.

Results
-------

At ``3050f5b``, ``make check-sram-gate`` passes on ``rtl/``::

    sram-gate dp_256x32: 1601 cycles after a read, 92 in reset, 12 with scan_en, 2295 quiet, 0 errors
    sram-gate sp_512x32: 1112 cycles after a read, 92 in reset, 12 with scan_en, 2784 quiet, 0 errors
    sram-gate sp_512x64: 1150 cycles after a read, 92 in reset, 12 with scan_en, 2746 quiet, 0 errors
    sram-gate rtl: PASS

``make check-sram-gate-mutants`` applies each mutant as a patch from
``tests/sram_gate/mutants`` to a copy of ``rtl/`` under ``build/sram_gate``
and runs the same bench. Every mutant fails on the gate assertion of its own
wrapper, and the read data matched in every run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change on line 30
     - Instance in the top
     - First failing line
     - Failing cycles
   * - 17
     - ``!rst_n`` stuck at 1 in ``rtl/sram_dp_256x32.sv``
     - ``u_canceller.u_residual_q.u_read_gate``
     - ``sram-gate dp_256x32: 1 pulses of the gated clock in cycle 5, expected 0 (no read in the cycle before)``
     - 2,295, every quiet cycle
   * - 18
     - enable stuck at 1 in ``rtl/sram_sp_512x32.sv``
     - ``u_lane2.u_corr.u_replica.u_read_gate``
     - ``sram-gate sp_512x32: 1 pulses of the gated clock in cycle 5, expected 0 (no read in the cycle before)``
     - 2,784, every quiet cycle
   * - 107 (control)
     - ``rst_n`` stuck at 1 in ``rtl/sram_sp_512x64.sv``
     - ``u_lane3.u_corr.u_odd_bank.u_read_gate``
     - ``sram-gate sp_512x64: 0 pulses of the gated clock in cycle 1, expected 1 (reset)``
     - 80 of the 92 reset cycles

Mutants 17 and 18 hold the gate open, so the register reloads its own word
in every cycle. Mutant 107 works the other way: the gate stays shut in
reset, and the register keeps its word through a reset instead of loading
the macro's output, which is the same word. Its 12 passing reset cycles each
follow a read, which opens the gate by itself. The first failure at cycle 1
is the start-up reset, and the first after start-up is at cycle 91.

Sign-off's mutant figure counts only the locked bench at a release, so it
still shows these three survivors. They are killed by this own bench, which
``make signoff`` runs among the own checks.

Not checked
-----------

The bench runs the RTL only, and the netlist's read gates are not simulated
by it. Reads in reset are not driven, because the wrappers clear their read
flag in reset and never load the word of such a read.

Commands
--------

::

    make check-sram-gate check-sram-gate-mutants
