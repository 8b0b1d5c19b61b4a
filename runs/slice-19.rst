slice-19 and slice-20: routed slice and sign-off
================================================

slice-19 is the first full run on the floorplan and clock tree of slice-13 to
slice-18, from ``make slice-route slice-finish slice-gds slice-views`` on 8
threads. Placement took 5 minutes, the tree 3, global routing with repair 1.5,
detailed routing 17, and extraction, GDS and the three views one minute
together.

Routing
-------

Global routing ended with no overflow, and detailed routing went from 7,081
markers after the first pass to none:

::

    [INFO DRT-0199]   Number of violations = 0.

The M4 short of slice-12 is gone. Its trunk branch ran along the pin edge of
bank 2, where the tree had put a branch across the west stack. Only the root
net now passes macros. It starts just below the north SRAMs, runs west under
them to the west channel, and reaches the histogram channel through a
gap of the west stack.

Sign-off of slice-19
--------------------

``signoff run signoff/awb_slice.toml --out build/signoff/slice-full2`` took 6
minutes and ends in ``SIGNOFF FAIL``. The checks that failed in slice-12 for the
histogram floorplan now pass: clock pin slew is 23 ps at TT (limit 60), the
register skew is 36 ps, and the router's checker, DRC and LVS find nothing.
``equiv`` and ``rtl`` pass with the scan insertion entry. Each of these four
still reports a failure, because its row in ``signoff/pending`` now covers
nothing.

Two checks fail on their own figures:

* ``slack``: setup -41.3 ps at SS on 178 of 8,937 endpoints, 4.1 ns in all. The
  worst start at ``u_hist.count_select`` and end on the banks' write data. The flop's
  QN and the inverter behind it are the weakest drivers of the path:

  ::

         4    6.1   85.0   95.6  294.8 ^ u_hist.count_select[2][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        14   19.9  227.2  129.3  424.1 v _28605_/Y (INVx1_ASAP7_75t_R)

  One output path in func mode, from ``u_hist.written[5][86]`` to
  ``scan_out[0]``, misses by 5.2 ps. Hold passes at every corner (1.6 ps at FF).
* ``electrical``: 81 input pins at SS and 38 at TT exceed the 320 ps limit, by up
  to 41 ps, which repair at global route had not seen.

Extracted parasitics were well above the global-route estimate. Setup at global
route was -1.2 ps and hold 8.0 ps with the 8 ps margin, and the finish stage
then read -41.3 ps and -0.2 ps. slice-12 lost 41 ps between the same two stages.

Margins at global route (slice-20)
----------------------------------

``flow/route.tcl`` now repairs at global route with a slew and capacitance
margin of 20%, a setup margin of 40 ps and a hold margin of 12 ps. The run
started from the slice-19 tree database.

Repair at global route then took setup to +19.4 ps and hold at FF to 9.3 ps, for
462 more hold buffers and 59 um2 more cell area. Global routing again ended
with no overflow and detailed routing with no marker, in 19 minutes. The
extracted figures were +0.8 ps of setup and 5.3 ps of hold, so extraction cost
19 ps of setup this time instead of 40. The slice-20 databases replaced those of
slice-19 in ``build/awb_slice``, and the GDS and the views were written from
them.

Sign-off of slice-20
--------------------

``signoff run signoff/awb_slice.toml --out build/signoff/slice-full3`` took 7
minutes. Every check passes on its own figures. The verdict is still
``SIGNOFF FAIL``, because the rows for ``equiv``, ``rtl``, ``routing``,
``slack`` and ``clocks`` in ``signoff/pending`` now cover nothing, and
``record`` stays open until ``runs/signoff.csv`` has a row for the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-12
     - slice-19
     - slice-20
   * - setup WNS at SS (ps)
     - -76.8
     - -41.3
     - 0.8
   * - failing setup endpoints at SS
     - 435
     - 178
     - 0
   * - hold WNS at FF (ps)
     - 1.2
     - 1.6
     - 4.5
   * - pins over the slew limit at SS
     - 0
     - 81
     - 0
   * - clock pin slew at TT (ps)
     - 85
     - 23
     - 24
   * - register skew (ps)
     - 66
     - 36
     - 35
   * - insertion from the clock pin, SS, no derate (ps)
     - 218
     - 173
     - 172
   * - router markers
     - 1
     - 0
     - 0
   * - IR drop (%)
     - 0.63
     - 0.51
     - 0.51
   * - power (mW)
     - 55.9
     - 77.1
     - 77.2
   * - cells without taps or fill
     - 29,686
     - 29,017
     - 29,660
   * - utilization (%)
     - 57.3
     - 57.5
     - 57.8

Power and IR drop rose from slice-12 because sign-off now adds the SRAMs'
estimated power. The insertion figures are the flow's. The SS view gives a
``max_clock_tree_path`` of 182 ps and a ``min_clock_tree_path`` of 131 ps.

What was not checked: the scan shift simulation on the routed netlist, the views
against the layout, and flat timing with the top. The setup margin at sign-off
is 0.8 ps, and the paths that touch the SRAMs are timed on typical views only.
