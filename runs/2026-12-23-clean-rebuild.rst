Clean rebuild, RTL freeze and the converter's analog pins
=========================================================

The back-end scripts of both levels repeated their chain ordering, timed
endpoint check, routing and repair, finishing and GDS streaming. These now
stand once in ``flow/backend.tcl`` and ``flow/gds.py``. Both levels were
rebuilt from placement with the shared scripts (run 8), and every stitched,
clock-tree, routed and final DEF, the final netlist and the SPEF came out
byte for byte as before, so the signed-off layouts of runs 5 and 7 stand.
Only the column width of the final timing summary changed.

The RTL is frozen at ``d515b37``, the last change to ``rtl/`` and
``designs/``. The outline derived from the 54% partition utilization (lane
910.08 x 1,451.52 um, top 5,836.32 x 1,459.08 um, 8,515,658 um2) stands as
goals in both sign-off configurations, since the locked limits do not hold
it: ``die_area_um2`` at most that area, and the top's
``die_width_um / die_height_um`` within 3.999 to 4.001.

Clean checkout
--------------

``make signoff`` then ``make handoff`` ran in a fresh clone of ``0f6c927``
(run 9). The lane was rebuilt from the RTL to GDS and its three timing
views in 28 s, and the top in 100 s. The DEF, netlist and SPEF of both
levels equal those of the working build. The lane's sign-off took 12
minutes and the top's 26, most of it in the mutant check and DRC.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Remark
   * - ``aphid_lane``
     - SIGNOFF PASS
     - setup +0.170 ns, hold +0.059 ns, drop 0.043%, mutants 29 of 30 and 18 of 20
   * - ``aphid_ssp``
     - SIGNOFF FAIL on ``record`` alone
     - 30 checks passed; the new ``die_aspect_ratio`` figure was not yet in ``runs/signoff.csv``

::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
    SIGNOFF FAIL aphid_ssp (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Make stopped at that failure, so the project's own checks ran afterwards on
the same build with ``make own-checks``. All passed: floorplan and scan
check, equivalence of the placed lane, four-state reset on RTL and netlists,
two sample-path registers in every lane, scan shift through all chains of
both levels, the top's layout checks, flat timing (setup +0.351 / +3.292 ns,
hold +0.161 / +0.064 ns at slow / fast) and the clock measurement. The
hand-off folder holds GDS, LEF, three Liberty corners, netlist, SPEF and
both SDC modes of the lane, GDS, netlist, SPEF and SDC of the top, and the
converter's abstract and timing views.

A whole top run in the working build after run 8 then stopped on LVS:

::

    ERROR lvs          13 of 14 items passed, 667 s
            error inside/aphid_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The GDS writer stamped each stream with its date, so the lane's GDS of run
8 differed in bytes from the one that the lane's run had signed off, though
the layout was the same. The run was stopped. The GDS is now streamed
without dates (``ef4e121``), and streaming the same DEF twice gives the same
file.

Clock measurement
-----------------

The clock script ran on the routed top with the lane's extracted database
(run 10). The registers of both levels arrive within 0.32 ns of each other
at the slow corner and 0.13 ns at the fast one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers of both levels (ns)
     - Lane inside (ns)
     - SRAM clocks ahead of the centre's registers (ns)
   * - slow
     - 3.685 to 4.004
     - 1.260 mean, skew 0.136
     - 0.83 on average
   * - fast
     - 1.616 to 1.750
     - 0.538 mean, skew 0.059
     - 0.37 on average

The lane's timing view gives 1.205 ns of latency at the slow corner against
1.260 ns in the lane's own database (1.123 ns at the lowest pin slew, for
``u_lane3``), so ``u_lane3``'s registers arrive 0.08 ns after ``u_lane2``'s
on average. Flat timing holds setup and hold across both levels.

Analog pins of the converter
----------------------------

The top bench tied the converter's analog inputs low, and the converter's
model did not read them, so a stuck ``ain_stbd_p`` survived the mutant
check. The bench now drives the four inputs with a count that steps between
rising clock edges, and the model compares its pins with the bench's levels
at each of its clock edges once checking is on. With ``ain_stbd_p`` tied to
``ain_stbd_n`` in a scratch copy, every one of the 12 runs failed:

::

    fail run/test=workload: BENCH FAIL, after: [1351773000] MISMATCH 38857 converter clock edges with its analog pins unlike the bench's levels

The top's mutant check at ``a3745cd`` (run 12) caught 27 of 30, one above
the bar, and 17 of 20 in control logic. The survivors left are those of the
benches record other than the analog pin: the ring pacing, a delay bit
written only in the hold branch of a gated bank, and the motion stage's
line length, which is written before it is read.

Sign-off at the frozen RTL
--------------------------

With the GDS streamed without dates, the whole sign-off ran again in the
working build at ``ef4e121``, lane first and both with ``--record`` (run
13). Both gave SIGNOFF PASS, and the record now holds ``die_aspect_ratio``.
The verdict lines are in ``reports/aphid_lane-signoff-ef4e121.txt`` and
``reports/aphid_ssp-signoff-ef4e121.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aphid_lane``
     - ``aphid_ssp``
   * - setup slack, slow (ns)
     - +0.170
     - +0.765
   * - hold slack, fast (ns)
     - +0.059
     - +0.037
   * - static drop
     - 0.043%
     - 0.38%
   * - mutants caught
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - goals
     - die area 1,320,999 um2
     - die area 8,515,658 um2, aspect 4.00, 1,797 M complex MAC/s

The layouts are those of runs 5 and 7, so the timing, drop and deck figures
are unchanged. The top's mutant check took 24 minutes beside the lane's
run and a CI run, against 11 minutes alone.

Clean checkout at the frozen RTL
--------------------------------

``make signoff`` then ``make handoff`` ran again in a fresh clone of
``0dabed0`` (run 14), with ``runs/signoff.csv`` as run 13 wrote it. Both
levels gave SIGNOFF PASS, the top's record check included, and every one of
the project's own checks passed. The GDS of both levels equals that of run
13 byte for byte. The run took 41 minutes, and its verdict lines are in
``reports/aphid_lane-signoff-0dabed0-clean.txt`` and
``reports/aphid_ssp-signoff-0dabed0-clean.txt``.

::

    SIGNOFF PASS aphid_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS aphid_ssp: 31 passed; not applicable: frozen, rebuilt, faults
