Release 3.0: closing at 130 MHz
===============================

Release 3.0 runs ``clk`` at 7.692 ns instead of 8.695 ns, with release 2.1's
function, outline and pins. This record gives where release 2.1 stood at the
new clock, each fix by class with what it gained, and the final worst paths.

Starting point
--------------

Release 2.1 was rebuilt from ``9862629`` in a clone with no lock beside it
(runs table, row 49). A copy of that clone took this release's clock and
constraints: the design files at 7.692 ns, ``period`` 7.692 in both levels'
functional constraints, the shift crossing bound at 7.692 ns, the lane's
budget set at 5.0 ns outside and 1.632 ns for the feedthrough outputs
(Lane port budgets), and both levels' locked limits. The sign-off command
timed the routed layouts (``--only slack``), ``scripts/path_classes.tcl``
listed every endpoint below the bar on the sign-off run's own parasitics
and effective constraints, and ``scripts/path_classes.py`` grouped them.
``make flat-timing`` timed both levels flat. The full excerpt is
``runs/reports/release-3.0-start-classes.txt``.

.. list-table:: Release 2.1 at 7.692 ns, setup at the slow corner
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst (ns)
   * - lane
     - correlator first stage into the MAC accumulators
     - 23
     - -0.537
   * - lane
     - correlator operands (read data, tap select) into the products
     - 27
     - -0.527
   * - lane
     - down-converter integrators and combs
     - 10
     - -0.444
   * - lane
     - correlator accumulators into the rounding
     - 13
     - -0.385
   * - lane
     - down-converter mixer
     - 3
     - -0.259
   * - lane
     - down-converter phase accumulator
     - 2
     - -0.241
   * - lane
     - correlator products into the accumulators
     - 2
     - -0.090
   * - lane
     - ``scan_en_in`` into the clock gates' test pins
     - 1
     - -0.020
   * - top
     - canceller: frame step decode into the new-sample registers
     - 10
     - -0.188
   * - top
     - canceller: step into the decision, peak and new-port registers
     - 13
     - -0.069
   * - top
     - canceller: kernel memory read into the multipliers
     - 6
     - -0.053
   * - flat
     - every lane: correlator first stage into the accumulators
     - 4 x 23
     - -0.667

The lane missed by 0.536 ns over 80 endpoints (15.04 ns in all) and the top
by 0.187 ns over 29 (1.38 ns). Flat, the slow corner missed by 0.667 ns
(94.9 ns in all) inside the lanes alone; the typical and fast corners passed.
Every lane port group held the 7.692 ns budget set in every instance, the
sample bus reached ``u_lane3`` 4.535 ns after the top's mean register clock
(budget 5.0 ns) and the feedthroughs took at most 0.739 ns of their 0.8 ns.
No output port of either level missed its budget. Hold at the fast corner
was 0.062 ns in the lane (correlator SRAM inputs), 0.060 ns in the top's
shift mode (converter interface) and 0.086 ns in its functional mode
(canceller), and 0.042 ns flat.

The deficits differ from the plan's figures: the correlator class loses
about 0.54 ns in the lane and 0.67 ns flat (the design review's S7), and
the ``scan_en_in`` class loses 0.02 ns, its share of the lane's input budget.
