Comparison of the RTL with release 1.1
======================================

Release 2.0 must keep the function of release 1.1 cycle for cycle at every
output port. The RTL in ``rtl/`` is therefore compared with release 1.1's
RTL at both levels, by simulation of both RTLs side by side and by an
equivalence proof. Release 1.1's RTL is taken from git at build time: the
``rtl/`` of commit ``52a75dc`` with the converter-enable patch of its ECO
applied. It equals the ``rtl/`` of ``eca76ef`` file for file
(``make compare-reference``). The runs below were made at ``eca76ef``, where
``rtl/`` is still release 1.1, so every register corresponds.

Cycle-by-cycle comparison
-------------------------

Both RTLs are copied with every module renamed (``r20_`` for ``rtl/``,
``r11_`` for release 1.1). A wrapper named ``aphid_lane`` or ``aphid_ssp``
takes the place of the design in the locked benches. It drives both copies
from the same inputs, passes on the outputs of ``rtl/``, and compares every
output port at both edges of its clock, ``clk`` or ``ring_clk``, with four
states (``x`` must match ``x``). The first 20 mismatches are reported with
time, port and both values, and any mismatch fails the run. At the top the
converter macro's bench model stays in the design's copy only, because two
models would both take pairs from the bench's feed. The reference's
converter is a mirror that returns the model's outputs, and the pins that
each copy drives into its converter (``clk``, ``en``, ``gain`` and the
analog inputs) are compared as outputs.

Every bench case of both design files runs through the wrappers, and so does
a new case, ``sweep``, at each level. The lane's sweep drives the
configuration ring in ``clk`` and writes ``NCO_FREQ``, ``SHIFT``, ``TAPS`` and
``CTRL`` 512 times each, one write every 33 cycles, so that byte 7 of the
writes to each register falls in every cycle of the 512-cycle frame counted
from the frame-marked pair. The top's sweep writes over the ring at 25 MHz,
one frame every ten ring cycles, which steps byte 7 by 46.0035 ``clk``
periods a write. It continues until byte 7 has fallen in all 512 cycles
after the frame-marked pair at the converter pins, for each of the four lane
registers of each lane, the centre's ``CTRL``, ``ENV_SHIFT``, ``TH``, ``LEAK``,
``LINE_LEN`` and ``DELAY``, and the converter's gain, with pings on every lane
so that every frame reaches the range lines. Each value differs from the one
before, so a write taken in another frame changes an output.

.. list-table::
   :header-rows: 1

   * - Runs
     - clk cycles compared
     - ring_clk cycles compared
     - Mismatches
   * - 8 lane bench cases
     - 738,153
     - 0
     - 0
   * - 12 top bench cases
     - 1,311,577
     - 285,105
     - 0
   * - lane sweep, ``lane_id`` 0 and 3
     - 2 x 71,967
     - 0
     - 0
   * - top sweep
     - 660,667
     - 143,613
     - 0

Every sweep reached all 512 cycles for every register: 512 writes each in the
lane, and 534 to 601 writes each for the 23 registers of the top (13,707
writes). The top's
sweep took 1,240 range words, 901 of them nonzero. The runs are in four
states on one thread each. ``make -j2 compare-1.1`` took 1 minute 37
seconds, the top's sweep alone 37 seconds.

Equivalence
-----------

For each level a reference is written from each RTL, their register bits are
paired by name, and the bits that do not pair must be listed, with their
reasons, in ``tests/compare/registers_by_design.txt``. Release 1.1 is then
synthesized as the Makefile synthesizes each level, and the checker proves
that netlist equal to the reference of ``rtl/``. The top is proved with its
lanes and the converter as boxes, since the lane level covers the lane, and
release 1.1's top is synthesized without the lane's timing view, which no
equivalence needs. While both RTLs hold the same registers the proof pairs
them one to one. Where that proof gives no answer, or registers differ by
design, the checker pairs the registers itself and takes library clock
gates as enables.

.. list-table::
   :header-rows: 1

   * - Level
     - Register bits, rtl/ and 1.1
     - Paired by name
     - Proof
   * - ``aphid_lane``
     - 2,723 and 2,723
     - 2,723
     - equivalent, register by register
   * - ``aphid_ssp``, lanes and converter as boxes
     - 5,479 and 5,479
     - 5,479
     - equivalent, register by register

No register differs by design at this commit, so the list holds no entry.
``make equiv-1.1`` took 35 seconds. The proof is made against the synthesized
netlist rather than release 1.1's RTL, and synthesis drops the 16 unused bits
of each delay-line read register, so the register lists are compared
between the two references instead. A trial copy of ``rtl/`` with the lane's
register bank behind a clock gate gave no answer when registers were paired
one to one, and was proved equivalent with the registers paired by the
checker, so the second proof is kept for the clock gates of release 2.0.

Planted late enable
-------------------

``tests/compare/late_enable.patch`` makes the down-converter load
``NCO_FREQ`` at the frame mark from a copy one cycle old. A write that
commits in the cycle before the frame-marked pair's load is then taken one
frame mark later than in release 1.1, and every other write is taken as
before. ``make -j2 compare-fault`` runs every comparison and every locked
bench case alone on the mutant (2 minutes 8 seconds).

.. list-table::
   :header-rows: 1

   * - Run on the mutant
     - Result
   * - comparison, lane sweep, ``lane_id`` 0 and 3
     - caught, 178 mismatches each, the first on the result chain 162.753 us
       into the run
   * - comparison, top sweep
     - caught, 491,284 mismatches, the first on ``range_data`` at 628.292 us
   * - comparison, all 20 bench cases
     - missed
   * - locked benches alone, all 20 cases
     - all pass

The locked benches thus pass on a design that takes a write one frame mark
late, as the design review's row P3 expected, because no case writes a
frame-loaded register in the cycle before its load. The sweep catches it.
The same copy fails ``make equiv-1.1-fault`` as it must: its added register
``u_ddc.freq_written`` is reported as not listed, and the checker finds the
difference at a delay-line write (not equivalent, 68 seconds).

What the runs do not show
-------------------------

The comparison is made in the four-state simulator only, not in the two-state
build that the sign-off command uses for the benches. The sweeps write
registers only, so replica and kernel writes, which are accepted only while
their unit is stopped, are compared in the bench cases alone. A
one-cycle-late load of ``ENV_SHIFT``, tried on a
scratch copy, was caught by the top's sweep with only 8 mismatches, because a
changed envelope shift alters a range byte only where the envelope is large
enough. The top's equivalence leaves glitches on clocks and resets unchecked,
as every check with two clocks does, and the lanes' equivalence is
inside the lane only.

At the gated RTL
----------------

Commit ``173e126`` puts clock gates on registers that hold between loads,
and ``d878992`` compares a result chain's data only in cycles with valid. The
runs below were made at ``c9fb73b`` on that RTL.

The proofs of both whole levels, as made at ``eca76ef``, then failed. The
lane's register list found
three ``read_done`` registers that release 1.1 lacks, and with the registers
paired by the checker the lane was not equivalent at ``rese_out_data[15]``,
which is expected because a chain data register now holds its word while
valid is low. The top gave no answer within 748 seconds. A trial with the
SRAM wrappers as boxes still gave none (689 seconds), and its open points
were the 32 bits of the canceller's ``kern_read_data``. An SRAM's output
register differs as well once its macro is a box, because only the macro
guarantees that its output changes on a read alone.

Units
~~~~~

Equivalence is now proved unit by unit. A unit is a level, or one module of
it, with the same modules as black boxes in both RTLs. An output that differs
by design is left out of the unit in both RTLs, which also removes every
register that only that output reads. Each unit is proved in both directions
(the reference of ``rtl/`` against a synthesis of release 1.1, and the
reference of release 1.1 against a synthesis of ``rtl/``). The checker first
pairs registers one to one where both references hold the same registers,
and pairs them itself when that gives no answer. A proof with registers
paired by the checker shows that every power-up state of the synthesized
design acts as some power-up state of the reference at every compared output
and box pin, so the two directions together make the claim symmetric. A box is compared at its pins. The SRAM
wrappers of ``rtl/`` have two inputs more than release 1.1's (``rst_n`` and
``scan_en``), and these are taken off the ``rtl/`` side before the proof, so
both designs hold one box with release 1.1's pins.

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Boxes in both RTLs
     - Left out
     - Register bits proved
     - Proof, both directions
   * - ``aphid_lane``
     - ``lane_link``, ``lane_ddc``, two ``sram_sp_512x64``, ``sram_sp_512x32``
     - none
     - 1,102
     - equivalent with registers paired by the checker, clock gates as enables
   * - ``lane_ddc`` (``u_ddc``)
     - none
     - none
     - 1,114
     - equivalent register by register
   * - ``lane_link`` (``u_link``)
     - none
     - ``rese_out_data``, ``resw_out_data``
     - 27
     - equivalent register by register
   * - ``aphid_ssp``
     - four ``aphid_lane``, ``rx_converter``, ``canceller``, two ``sram_sp_512x64``
     - none
     - 1,885
     - equivalent with registers paired by the checker, clock gates as enables
   * - ``canceller`` (``u_canceller``)
     - ``sram_sp_512x32``, two ``sram_dp_256x32``
     - ``kern_read_data``; the kernel memory's ``enable``, ``read`` and
       ``address``
     - 3,335
     - equivalent with registers paired by the checker, clock gates as
       enables (register by register before the kernel read change)

The checker names in each pass what it assumes. Every pass assumes that the
reference's controls need not be checked for their form or for logic that
cancels, except the top's, which instead leaves glitches on clocks and
resets unchecked, as a check with two clocks must. The proofs with registers
paired by the checker also assume that the reference may power up in
whatever state serves, and let a library clock gate stand for the enable of
its flip-flops. The register-by-register proofs hold from the first cycle and
assume nothing more. The checker's own pass lines are kept with the log
excerpts in ``tools/``.

Registers outside the proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register bit of each level's whole reference must lie in a proof, or be
listed with its reason in ``tests/compare/registers_by_design.txt``. A bit
whose name only one RTL has must be listed in any case. The check also fails
on an entry that names a proven register or matches nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Bits, ``rtl/`` and 1.1
     - In a proof
     - Listed
   * - ``aphid_lane``
     - 2,726 and 2,723
     - 2,243
     - 3 ``read_done``, 160 SRAM ``read_data``, 320 chain data
   * - ``aphid_ssp``, lanes and converter as boxes
     - 5,484 and 5,479
     - 5,220
     - 5 ``read_done``, 224 SRAM ``read_data``, 32 ``kern_read_data``, 3 ``ring_read``

The check found two entries beyond those expected. ``kern_read_data`` loads
only with an answer and in the cycle after it, while release 1.1 clears it in
every other cycle. After a reset of one cycle during an answer it therefore
keeps the answer, and a trial proof of the canceller that named the reset
found the two RTLs not equivalent at ``kern_read_data[16]`` (688 seconds).
The centre node takes the word only with ``kern_done``, when both RTLs have
just loaded it, so the ring sees no difference, and the specification's
reset is 32 cycles long. ``ring_read`` is unchanged, but it feeds only ``kern_read_data``
and leaves the canceller's proof with it.

``make equiv-1.1`` passes both levels in 2 minutes 15 seconds on two threads,
most of it in references and syntheses. The longest proof is the lane's, 20
seconds with release 1.1 synthesized and 12 with ``rtl/`` synthesized, after
7 seconds each in which registers paired one to one gave no answer.

Planted late enable
~~~~~~~~~~~~~~~~~~~

With only the SRAM wrappers and the link as boxes, the lane proof of the
mutant gave no answer (649 seconds with release 1.1 synthesized, 82 with the
mutant synthesized), because the difference lies many frames deep behind a
ring write. The down-converter is therefore its own unit. ``make
equiv-1.1-fault`` (20 seconds) now requires:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - register list of the mutant's lane
     - fails, ``u_ddc.freq_written (32 bits): NOT LISTED``
   * - proof of the mutant's ``lane_ddc``, both directions
     - not equivalent (exit 1), at ``sample_word[36]`` in frame 30, in 5 and
       4 seconds
   * - register list of the unchanged lane without the entry of
       ``u_link.rese_out_data``
     - fails, ``u_link.rese_out_data (80 bits): NOT LISTED``

``make -j2 compare-1.1 compare-fault`` took 5 minutes 21 seconds. All 23
comparison runs pass with no mismatch, with the same cycle counts as at
``eca76ef``. On the mutant the sweeps catch the late enable as before (178
mismatches in each lane sweep, 491,284 in the top's), and every bench case
and every locked bench alone still miss it.

Kernel reads skipped by design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel read change (``6704ab0``) reads a source lane's kernel word only
when that lane has a nonzero amplitude on either side. The canceller's proof
was not run again after it, and the own checks of 24 December found both
directions not equivalent at the kernel memory's ``enable`` pin, and then at
its ``read`` pin, with ``kernel_address`` differing behind them. These three
inputs of the memory's box differ by design, so they are taken off both
designs of the canceller's proof (``box_pins.txt`` of the unit lists them),
and with them the registers ``kernel_enable``, ``kernel_read_enable`` and
``kernel_address``, which drive nothing else, leave the proof in effect. The
register-by-register pass then gives no answer, and the pass with registers
paired by the checker proves both directions equivalent (``make
equiv-1.1-top``, 2 minutes 55 seconds).

With the memory as a box, both designs read the same word from it in every
cycle, so the proof does not see the word that a skipped read leaves in the
memory's output register. That word meets only a zero amplitude, which the
23 comparison runs show at the ports and which the proof does not.

What the proofs do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The listed registers are covered only by the cycle-by-cycle comparison: the
chain data where valid is high, the SRAM output registers through the
macro's model, and the kernel answer through the centre node. The top's
proof takes the lanes' chain data and the canceller's kernel answer as free
box outputs, so it does not show that the canceller ignores chain data while
valid is low. Each SRAM wrapper's connection to its macro lies inside a box
and is not proved, and neither are the ``rst_n`` and ``scan_en`` pins of the
wrappers, which release 1.1 lacks.
