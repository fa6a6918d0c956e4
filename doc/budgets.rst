Aphid-SSP timing budgets
========================

The lane partition has one set of port budgets, which holds in all four
instances. Every budget counts from the mean clock arrival at the lane's
registers, not from the ``clk`` pin, so the lane's own insertion delay is
not spent from it. The top's port budgets count in the same way from the
mean arrival at its own registers. The sign-off constraints measure that
arrival on the routed layout at each corner. The hand-off constraints carry
it as a number, so that another timing tool can read them without the
measurement.

Lane budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (ns)
     - ``shift`` (ns)
   * - inputs registered at the pin: ``rst_in_n``, ``lane_id``, ``cfgw_in_*``,
       ``cfge_in_*``, ``rese_in_*``, ``resw_in_*``
     - 5.000 in
     - 26.0 in
   * - outputs registered at the pin: ``rst_out_n``, ``cfgw_out_*``,
       ``cfge_out_*``, ``rese_out_*``, ``resw_out_*``
     - 5.000 out
     - 26.0 out
   * - feedthrough inputs: ``smp_in_*``, ``scan_en_in``, ``scan_mode_in``
     - 5.000 in
     - 26.0 in
   * - feedthrough outputs: ``smp_out_*``, ``scan_en_out``, ``scan_mode_out``
     - 1.632 out
     - 12.94 out
   * - ``scan_in[3:0]``
     - 5.000 in
     - 10.0 in
   * - ``scan_out[3:0]``
     - 5.000 out
     - 10.0 out
   * - clock spine, ``clk_thru_in`` to ``clk_thru_out``
     - 0.8 at most
     - 0.8 at most

Each figure is the largest input or output delay. The smallest is 0 for
every port. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. The clock is 7.692 ns in ``func`` and 40 ns in ``shift``,
with 0.26 ns of setup and 0.05 ns of hold uncertainty in both.

Derivation
~~~~~~~~~~

A registered port has 65% of the period outside the lane, 0.65 x 7.692 =
4.9998 ns, taken as 5.000 ns. After the 0.26 ns of uncertainty, that leaves
7.692 - 0.26 - 5.000 = 2.432 ns inside the lane, and 5.000 - 2.432 = 2.568
ns from the output pin of one lane to the input pin of the next.

The sample bus, scan enable and scan mode are read inside a lane and passed
on unregistered. Their input budget is the same 5.000 ns, and their output
delay of 7.692 - 0.26 - 5.000 - 0.8 = 1.632 ns leaves exactly 0.8 ns from
pin to pin. That output delay bounds the lane's own feedthrough, not the
wiring beyond its pin: the bus's arrival at every lane is held to the input
budget instead. The bus leaves the capture register in the west column and
reaches all four lanes in the same cycle. In the flat timing of release
2.1's layout at 7.692 ns it reached the pins of ``u_lane3`` 4.535 ns after
the top's mean register clock at the slow corner, after three feedthroughs,
the centre column and two channels, which is within the 5.000 ns of that
lane's input budget (release 3.0 speed record). It now arrives at 4.760 ns
(own checks of run 74).

The budgets assume a ``sg13g2_buf_4`` driving each lane input and 20 fF on
each lane output. The top therefore drives every lane input from a cell at
least that strong, buffers every lane output beside its pin (a lane input
alone presents 56 fF), and repairs its logic behind a lane's registered
output as if the lane launched at the end of its 2.432 ns. Flat timing
measures the outside part of every port group in each of the four
instances against these figures. The clock spine has no port budget,
and its buffers are held to the same 0.8 ns.

In ``shift`` the same rule gives 0.65 x 40 = 26.0 ns for registered ports
and 40 - 0.26 - 26.0 - 0.8 = 12.94 ns of output delay for the feedthroughs,
as in release 2.1. The scan chain ports take the 10 ns of the top's scan
ports from the interface specification, section "Top ports". Scan enable is
timed in ``shift`` as data through these feedthrough budgets, with no case
analysis on it, so its tree through the lanes is held to them.

The budgets are drawn for 130 MHz alone and are not redrawn for 115 MHz
(8.695 ns), where every path within ``clk`` has 1.003 ns more for setup.
That argument covers setup only, so the block is timed once more at
8.695 ns, flat across both levels at the slow and fast corners.


Files
-----

``make handoff-sdc`` writes into ``build/handoff_sdc``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``aphid_lane.budgets.MODE.sdc``
     - the lane budgets above for an integrator's timing tool, from the
       lane's sign-off configuration, with the clock, drivers and loads
   * - ``LEVEL.MODE.CORNER.sdc``
     - the hand-off constraints of ``aphid_lane`` and ``aphid_ssp`` in
       ``func`` and ``shift`` at the slow, typical and fast corners

A hand-off file holds the sign-off constraints with every variable, query
and exception written out. Its first lines give the mean register arrival
of each clock at that corner. That arrival is added to every input delay
and taken off every output delay, and the clocks are propagated with the
derates as on-chip variation. The file names no installation path.

To apply the lane budgets against the lane's ``clk`` pin, a timing tool
adds the lane's mean register arrival at that corner to each input delay
and takes it off each output delay, as the lane's hand-off file of the
corner does.

Check of the hand-off constraints
---------------------------------

``make check-handoff-sdc`` times every hand-off file on the hand-off netlist
(``build/LEVEL/final.v``) with the parasitics that sign-off extracted at that
corner, and compares the worst slack of each check (setup, hold, output
setup, output hold, recovery, removal) with the sign-off report of the
level. The table goes to ``build/handoff_sdc/LEVEL.slack.rpt``, and the
target fails when one slack differs by more than its tolerance:

* 2 ps on a path between registers, where both files constrain alike.
* On a path that starts or ends at a port, half the spread of the derates
  (0.05) times the largest mean clock arrival in the file, plus 5 ps. Sign-off
  counts a port delay from the clock pin of the register nearest the mean
  and removes the pessimism of the clock path that this register shares with
  the one at the other end of the path. A plain number can do neither, so
  the two agree exactly only where that credit is half the spread.

On the signed-off layouts of release 2.0 this allowed 0.069 ns at the lane
and 0.195 ns at the top at the slow corner.
Pulse width and minimum period depend on the clocks alone and are not
compared. ``make check-handoff-sdc-fault`` times a copy of the lane's
functional file at the slow corner whose port delays count from the clock
pin, and fails unless the comparison fails.

Both targets read sign-off's output of the last whole run, under
``build/signoff/LEVEL`` (``HANDOFF_SIGNOFF`` names another folder).

Converter timing model
----------------------

The converter's interface figures are data valid 3.0 ns after the rising
converter clock at the macro pins and held 0.8 ns, and control setup of
2.0 ns and hold of 0.5 ns. The timing views (``views/rx_converter_*.lib``,
written by ``scripts/gen_converter_views.py``) give them as arcs to and from
the macro's ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Arc
     - Liberty timing type
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk`` rising to ``dout_port[15:0]``, ``dout_stbd[15:0]``,
       ``dvalid``, up to 20 fF
     - ``rising_edge``, rise and fall
     - 3.00
     - 1.80
     - 0.80
   * - the same, added per pF beyond 20 fF
     - ``rising_edge``, rise and fall
     - 2.0
     - 1.4
     - 1.0
   * - output transition at 20 fF
     - ``rising_edge``, rise and fall
     - 0.160
     - 0.116
     - 0.085
   * - ``en``, ``gain[1:0]`` setup to ``clk`` rising
     - ``setup_rising``
     - 2.0
     - 2.0
     - 2.0
   * - ``en``, ``gain[1:0]`` hold to ``clk`` rising
     - ``hold_rising``
     - 0.5
     - 0.5
     - 0.5

The slow corner carries the latest change of the data (3.0 ns) and the fast
corner the earliest (0.8 ns), with the typical corner between them. The
setup and hold of the controls are the same at every corner. The 5%
derates of the constraints apply to the data arcs as to every
cell, so the timer takes the data as valid up to 3.15 ns after the clock at
the slow corner and held for 0.76 ns at the fast corner. The derates leave
the setup and hold of the controls unchanged.

The figures are those of the requirements and are the same with the
65 MHz ``conv_clk`` of the 130 MHz grade. The views give no minimum period
or pulse width of the converter's ``clk`` pin and claim no rating of the
macro at 65 MHz, which its owner must confirm (integration notes, section
Conditions of the 130 MHz grade).
