Closure at the locked outline
=============================

The locked limits now hold the outline that the specification derives at
RTL freeze (section RTL freeze and outline): the lane's ``die_area_um2`` at
most 1,321,000, the top's at most 8,515,660 with ``die_aspect_ratio``
within 3.999 to 4.001. The project's copies equal the locked files, and the
same goals left the project's own configurations (``34a213a``). This record
covers the closure work that followed, up to the whole sign-off of both
levels in runs 17 and 18 and the release run (runs 19 and 20).

Lane timing views against the lane in the top
---------------------------------------------

The clock measurement of run 10 added the lane's own insertion delay at each
lane's clock pin, whatever slew the pin had, so it did not show how the
views compared with the lanes as the top clocks them. The measurement now
links the four routed lanes flat under the routed top, each with its own
parasitics, and compares each lane's latest register less its clock pin,
without derates, with the view's ``max_clock_tree_path`` at the slew that
pin sees. It fails where a view is off by more than 0.02 ns or where the
lanes' register means lie further apart than the clock tree's balance limit
(0.1 ns). On the layouts of ``690a63e`` it fails:

::

    Lanes flat in the top: the latest register less the clock pin, without derates, against the view at the pin's slew:
    lane        tap tap registers         pin   pin slew   in the top         view view error
    u_lane0       0 3.898               2.635      0.327        1.246        1.215     -0.031
    u_lane1       1 none                2.699      0.327        1.246        1.215     -0.031
    u_lane2       2 3.918               2.705      0.327        1.246        1.215     -0.031
    u_lane3       3 none                2.802      0.101        1.156        1.129     -0.027
    Lane register means 3.883 to 3.955, 0.073 apart (the clock tree's balance limit 0.100)
    measure_clocks: MISS u_lane1's view latency is -0.031 ns off its latency in the top

The flat figures also show that ``u_lane3``'s registers did not arrive
0.08 ns after ``u_lane2``'s (3.955 against 3.953 ns); that figure came from
the old measurement. Three causes lay in how the views were made and used:

- The views were written from the lane's nominal parasitics at every
  corner, where sign-off and flat timing scale the capacitance by 1.12 at
  slow and 0.88 at fast. This alone put the slow view 0.03 ns early.
- The views' data arcs (setup, hold, clock to output) were characterized
  with an ideal clock edge at the lane's pin. The top drove three lane pins
  through its balancing pads with a slew of 0.33 ns and ``u_lane3``'s
  through its feed buffer with 0.10 ns, and the lane's latency grows by
  about 0.4 ns for each ns of pin slew at the slow corner.
- The top balanced its own registers on late-derated mean arrivals, and the
  lanes on the view's latest register without derates. The two errors
  nearly cancelled at the slow corner, by chance.

The views are now written one corner a session from the corner's scaled
parasitics, with the clock pin at the slew that the top's feed buffer
delivers (0.09, 0.06 and 0.04 ns at slow, typical and fast), and the view
step writes the lanes' register latencies (least, mean, latest) beside
each view. The top drives every lane pin from its feed buffer alone, with
its pads ahead of the feed, and its clock tree stops if a pin's slew is
more than 0.03 ns off the views'. It balances each lane on the view's
latency taken to the mean and derated as its own registers are. On the
global routes it adds pads ahead of a lane's feed where that brings the
lanes nearer at both corners, since the pad chains of differing length
drift apart between placement estimates and routes. The measurement on the
routed layouts of run 17 and 18 (``5bc69a1``):

::

    slow
    lane        tap tap registers         pin   pin slew   in the top         view view error
    u_lane0       0 3.059               1.819      0.104        1.178        1.184     +0.006
    u_lane1       1 none                1.798      0.103        1.178        1.184     +0.007
    u_lane2       2 3.068               1.778      0.104        1.178        1.184     +0.006
    u_lane3       3 none                1.767      0.103        1.178        1.184     +0.006
    Lane register means 2.953 to 3.005, 0.052 apart (the clock tree's balance limit 0.100)

    fast
    u_lane0       0 1.293               0.769      0.048        0.485        0.490     +0.006
    u_lane1       1 none                0.766      0.048        0.485        0.490     +0.006
    u_lane2       2 1.299               0.763      0.048        0.485        0.490     +0.006
    u_lane3       3 none                0.758      0.048        0.485        0.490     +0.006
    Lane register means 1.241 to 1.252, 0.011 apart (the clock tree's balance limit 0.100)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``690a63e``, slow / fast
     - ``5bc69a1``, slow / fast
   * - view latency less the lanes' in the top (ns)
     - -0.031 to -0.027 / +0.015 to +0.019
     - +0.006 to +0.007 / +0.006
   * - lane clock pin slew (ns)
     - 0.327 and 0.101 / 0.123 and 0.046
     - 0.103 to 0.104 / 0.048
   * - lanes' register means apart (ns)
     - 0.073 / 0.038
     - 0.052 / 0.011
   * - registers of both levels, first to last (ns)
     - 3.756 to 4.104 / 1.542 to 1.692
     - 2.885 to 3.215 / 1.213 to 1.343

The balance limit of 0.1 ns is the clock tree's own (the tree stops when a
region or lane misses its aim by more). The buffer pads are 0.11 ns each at
the slow corner, so the lanes can only be brought within about half a pad
of each other at one corner, and the pads track the spine's delay across
corners only roughly. The views still leave the fast corner's pin slew
0.008 ns above the figure they were made at.

The one budget set in all four instances
----------------------------------------

The flat timing now measures the outside part of every budgeted lane port
group in each of the four instances, from the instance's own mean register
clock arrival, at slow (setup side) and fast (hold side), and fails on a
miss. For an input the outside part is the arrival at the lane's first leaf
pins; for an output, what the capture beyond the pin takes of the period.
The sample bus's output delay bounds only the lane's own feedthrough, to the
0.8 ns that the period leaves after the input and output budgets, and the
bus's arrival at each lane is held to the input budget, so its out side is
measured as the feedthrough. Scan enable and mode are held constant in both
modes and are timed with that case analysis lifted and the top's ports
switching at the mean clock arrival, against the shift budgets.

The first measurement (layouts of ``34a213a``) missed in four places, each
fixed at its cause without a change to a budget:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - ``u_lane2`` registered outputs, 5.922 ns of 5.652
     - The centre node decodes ``cfgw_out`` through about twenty gates, with
       a ``sg13g2_a22oi_1`` driving 95 fF and a ``sg13g2_buf_1`` 83 fF. The
       path met with +1.24 ns because the lane launches in about 1 ns, so
       repair left it.
     - Repair in the top takes each lane's registered outputs as late as
       their budget allows (the lane's mean latency plus the 2.78 ns
       inside). Final timing reads the views as they stand. Now 4.831 ns.
   * - ``u_lane1`` sample bus feedthrough, 1.210 ns of 0.8
     - The lane's output drove the wire across the centre column.
     - A buffer beside every lane output with a load.
   * - ``u_lane0`` sample bus feedthrough, 0.868 ns of 0.8 (after the tie
       change)
     - A lane input presents 56 fF, against the 20 fF that the budgets give
       an output, so a lane's output hold buffer drove the next lane's
       input slowly.
     - The same buffer: the next lane is then driven by a ``sg13g2_buf_4``,
       the driver its budgets assume.
   * - ``u_lane2`` sample bus feedthrough, 0.809 ns of 0.8
     - ``sg13g2_buf_1`` repeaters across the centre column drove its input.
     - Repeaters ahead of lane inputs are sized up to ``sg13g2_buf_4``.
   * - ``u_lane0`` scan mode hold, -0.002 ns
     - The lane's registers are clocked up to 0.06 ns after the top's mean
       at the fast corner, and the scan controls reach them straight from
       the ports.
     - Scan enable and mode enter through a delay cell.

The table of ``5bc69a1`` (``build/flat_timing/budgets.rpt``), worst of the
corners, setup side at slow and hold side at fast, in ns:

.. list-table::
   :header-rows: 1

   * - Group (budget)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - registered inputs (0 to 5.652)
     - 1.358 / 0.126
     - 2.130 / 0.164
     - 2.879 / 0.116
     - 2.119 / 0.167
   * - registered outputs (0 to 5.652)
     - 2.709 / 0.123
     - 2.750 / 0.120
     - 4.831 / 0.177
     - 3.717 / 0.126
   * - sample bus in (0 to 5.652)
     - 0.989 / 0.139
     - 2.002 / 0.408
     - 4.233 / 0.950
     - 5.116 / 1.205
   * - sample bus feedthrough (0 to 0.8)
     - 0.641 / 0.150
     - 0.551 / 0.118
     - 0.609 / 0.143
     - 0.547 / 0.115
   * - scan enable and mode in (shift, 0 to 26.0)
     - 2.212 / 0.289
     - 2.879 / 0.540
     - 8.297 / 1.110
     - 8.945 / 1.364
   * - scan enable and mode out (shift, 0 to 12.94)
     - 2.513 / 0.297
     - 7.319 / 0.219
     - 2.502 / 0.299
     - 3.389 / 0.173

Every group holds its budget in every instance. The thinnest are the sample
bus into ``u_lane3`` (0.536 ns left; the buffers at the lane outputs added
about 0.2 ns to the bus) and the hold of ``u_lane2``'s registered inputs
(0.116 ns). Setup across both levels is +0.362 ns at slow and +3.115 ns at
fast, hold +0.185 ns and +0.032 ns. ``make flat-timing-budget-fault``
tightens the input budget to 4.0 ns in a copy of the configuration and must
fail on ``u_lane3``'s sample bus; it did when it was written. The typical
corner is not timed flat. Excerpts of the reports are in
``reports/flat-timing-slow.txt``, ``reports/flat-timing-fast.txt`` and
``reports/flat-timing-budgets.txt``.

Antennas across the lane's edge
-------------------------------

The routed lane's abstract does carry antenna figures on all 451 signal
pins (gate, diffusion, partial metal and cut area by layer); only an
abstract of an unrouted stage lacks them, and the view step now fills those
in. A check reads the abstract against the routed lane and the kit's cell
and SRAM views (gate and diffusion areas within 1%, metal and cut areas
bounded by the net's drawn area) and fails the views on a fault; it failed
on three damaged copies. With the figures there, the top's 1,391 diodes
beside lane pins and beside gates that lanes drive were dropped
(``ce01211``): the top's antenna check still finds no net, and the routed
top of runs 17 and 18 holds 54 diodes, one at each digital input port; the
router's repair mended the rest with jumpers.

Cells
-----

The cell count by class is in the record Placed cells by class, and shared
tie cells. With ties shared by neighbouring constant macro pins, the
dropped diodes and the buffers now at every lane output, the block places
4 x 19,745 + 41,113 = 120,093 cells (run 17 and 18 layouts), against the
corrected plan of about 119,500 in the specification (section Size).

Benches and the lane's power
----------------------------

The benches record has the ring pacing test that takes the top's mutant
check to 28 of 30 and the reasons for the remaining survivors, and the lane
power from its sustained run (35.74 mW against 10.41 mW from its first
run). The whole sign-off of the lane then failed its gate-level runs on the
netlist with shared ties: from one random start (seed 3) the ring output
held a byte while the chains shifted at power-up, and the bench judged it.
The lane bench now judges the ring output only two cycles after scan enable
falls, as it already did the relay and the result chains (``5bc69a1``).

Sign-off of both levels
-----------------------

A whole run of the lane on the layout before the shared ties (run 15,
``8d40de4``) failed only its record check, since the lane's power now
comes from the sustained run. ``make signoff`` with ``--record`` at
``072968b`` (run 16) failed the lane's gate-level runs as described above
and stopped before the top. At ``5bc69a1`` it gave SIGNOFF PASS at both
levels (runs 17 and 18, 34 minutes) and passed the own checks that its
Makefile then listed; the checks of the lane abstract's antenna figures, of
the top's hand-off views and of the resolved hand-off constraints were added
to the own checks during that run and ran after it, on the same build. The
verdict lines are in ``reports/aphid_lane-signoff-5bc69a1.txt`` and
``reports/aphid_ssp-signoff-5bc69a1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aphid_lane``, run 17
     - ``aphid_ssp``, run 18
   * - setup slack, slow / typical / fast (ns)
     - +0.198 / +0.423 / +0.555
     - +0.558 / +2.323 / +3.146
   * - hold slack, slow / typical / fast (ns)
     - +0.215 / +0.106 / +0.041
     - +0.265 / +0.167 / +0.058
   * - static drop
     - 0.048% (limit 1%)
     - 0.70% (limit 2%)
   * - power at the typical corner
     - 35.91 mW, sustained run
     - 175.6 mW, each lane at 35.91 mW
   * - placed cells
     - 19,745
     - 41,113
   * - sign-off's ``utilisation_pct``
     - 55.2
     - 78.9
   * - mutants caught
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, antenna
     - clean
     - clean

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran from
a clean clone of ``c5f7fa8`` with its own empty build folder (runs 19 and
20, 32 minutes for the sign-off and own checks). Both levels gave SIGNOFF
PASS under the release bars, with nothing pending and the record check
passing against runs 17 and 18, and every own check passed, the hand-off
checks included. Both levels rebuilt to the same GDS bytes as runs 17 and
18, and all 54 files of the hand-off set matched the checksums that the
README lists. The verdict lines are in
``reports/aphid_lane-signoff-c5f7fa8-release.txt`` and
``reports/aphid_ssp-signoff-c5f7fa8-release.txt``.

Worst paths
-----------

From the sign-off's timing reports of runs 17 and 18, functional mode:

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Slack (ns)
     - Path
     - What dominates it
   * - lane, slow, setup
     - +0.198
     - ``smp_in_data[0]`` to ``smp_out_data[0]``
     - the sample bus feedthrough inside its 0.8 ns: a hold delay cell
       (``sg13g2_dlygate4sd1_1``, 0.33 ns) that the fast corner's hold
       repair put on the input, and the output buffer
   * - lane, fast, hold
     - +0.041
     - ``u_corr.bank_data[42]`` to the even bank's ``A_DIN[42]``
     - the SRAM's input hold of 0.37 ns, with its clock 0.18 ns ahead of
       the register's
   * - lane, slow, hold
     - +0.215
     - the same register to the same SRAM pin
     - as at fast
   * - lane, fast, setup
     - +0.555
     - the sample bus feedthrough
     - as at slow
   * - top, slow, setup
     - +0.558
     - ``u_canceller.step[7]`` to ``u_decide_starboard.difference[46]``
     - the decision unit's subtract after the step decode, with a
       ``sg13g2_buf_1`` driving 152 fF (0.82 ns) left by the repair
   * - top, fast, hold
     - +0.058
     - ``u_motion.g_buffer[1].u_ram.read_data[15]`` to
       ``u_cmul_starboard.product[34]`` (scan data pin)
     - a scan chain link straight from a centre register to one behind the
       canceller's clock gate, which is clocked 0.19 ns later
   * - top, slow, hold
     - +0.265
     - ``ping_data[2]`` to ``u_motion.hold_offset[0]``
     - the port's zero hold budget against the register's clock
   * - top, fast, setup
     - +3.146
     - ``range_ready`` to ``u_motion.range_data[55]``
     - the port's input budget

What would be tried next for the thinnest: on the lane's feedthrough, a
hold cell sized to the hold that the bus needs at fast rather than the
repair's first choice (the output's hold budget is 0); on the lane's SRAM
hold, a hold margin for the SRAM data pins of their own, or more clock lead
inside the 2.8 ns that their read path leaves; on the top's scan link, a
delay cell on chain links that cross into a gated branch, as the chains'
heads already have; on the top's setup, sizing the decision unit's
high-fanout buffer, which the repair passed over with 0.56 ns to spare.

Open
----

- The views' typical corner and flat timing at the typical corner were not
  timed flat.
- The lanes are balanced to 0.052 ns at slow and 0.011 ns at fast, within
  the clock tree's limit of 0.1 ns but not within half a pad, and the pads
  track the spine only roughly across corners.
- The hand-off SPEF of each level is extracted with the kit's via
  resistances, and the flow's own ``final.spef``, from which the lane's
  views are written and flat timing is run, with the platform's lower ones;
  the views' latency matches the lanes in the top at the same parasitics.
- The sample bus reaches ``u_lane3`` 5.116 ns after the lane's mean clock
  arrival, 0.536 ns inside its input budget, since every lane output now
  passes a buffer of the top.
