top-17: compact clock leaves and a 35% slew margin, from top-16's tree stage
===========================================================================

top-17 is the routing stage of commit 1290af0 run by hand in a scratch
folder on top-16's tree-stage database, then detailed route (6 threads),
the ECO stage and the finish stage of the same commit. It served as a
preview of the clean run: the clean run's tree stage came out the same, its
global-route summary was identical and its detailed route read the same
violation counts in every pass (9,582, 994, 575, ...), so the two routed
databases are taken to be the same.

Changes since top-16
--------------------

* ``split_clock_leaves`` cuts a slow leaf's sinks at the widest gaps into
  groups no wider than the tree's 30 um cluster diameter. The group nearest
  the old buffer stays on it; every other slow group gets a buffer at its
  centre. It used to cut the leaf in two at its buffer, which in top-16 left
  ``u_stat_east.q[12]`` 73 um from its new buffer, beside seven estimator
  registers (117 um of leaf wire, 64 um of it on M2), with a clock slew of
  73.6 ps at TT in sign-off.
* The slew repair after global route keeps a 35% margin instead of 25%.
  top-16's last pin over the limit was a BUFx3 on a 117 um hop that the
  detailed router took over 176 um of wire.

Global route
------------

21 leaf buffers (23 in top-16). The slew repair put in 928 buffers in 565
nets (614 in 394), and 536 hold buffers went in (156).

.. list-table:: Global-route summary against top-16's (ps, SS unless named)
   :header-rows: 1

   * - Figure
     - top-16
     - top-17
   * - setup WNS
     - -50.6
     - -61.0
   * - setup TNS
     - -1,342.5
     - -3,542.6
   * - hold WNS at FF
     - 5.0
     - 5.0
   * - channel_east, latest register
     - 513.0
     - 457.0
   * - top skew
     - 120.0
     - 94.7

The worst setup path at global route runs from ``u_stat_east.q[1]``
(clocked at 432.5 ps) to the estimator (386.8 ps).

Detailed route, ECO and finish
------------------------------

Detailed route ended with no violations after six passes. The ECO stage
read setup -2.2 ps, hold -7.3 ps at FF and two pins over the slew limit
(``u_gain4_st2.q[14]/D`` at 330.6 ps, ``u_gain4_st2.q[1]/D`` at 328.0 ps)
before its swaps (13 setup, 7 hold, 2 slew), and setup +25.2 ps, hold
-7.3 ps and no slew over the limit after them. The finish stage read the
same. Its flat skew of the top part is 88.8 ps (105.9 in top-16, where the
flat check then read 111.2), and flat insertion 414.9 ps.

.. list-table:: Regions at SS without derate after extraction (ps)
   :header-rows: 1

   * - Region
     - earliest
     - latest
   * - east
     - 339.5
     - 379.9
   * - channel_east
     - 342.4
     - 406.3
   * - west
     - 326.1
     - 372.4
   * - ch0
     - 340.5
     - 384.8
   * - ch1
     - 378.3
     - 384.5
   * - ch2
     - 337.4
     - 391.5
   * - slices_west
     - 360.0
     - 414.9
   * - slices_east
     - 363.3
     - 414.5

On the final database, timed at TT alone with its SPEF, the slowest
register clock pins are those of ``u_gain3_st3`` at 54.0 ps (limit 60), and
the slices' clock pins read 27.6 to 29.3 ps.

The hold miss
-------------

The one endpoint under zero, -7.3 ps at FF, is ``scan_in[32]`` into
``u_gain1_st0.q[14]/SI`` through two RVT buffers, which no swap can slow.
The ECO stage was run once more with ``ECO_BUFFERS=1``: it put in 10 slew
and 6 hold buffers (its own estimate then +3.4 ps), but its detailed route
was still in the first pass after 75 minutes and was stopped.

The port's input delay counts from a register's clock arrival near the
mean (the SDC's port budgets). In the ECO and finish stages, which load both
corners in one session, that register read 229.1 ps at FF. A session of our
own with the fast corner alone, the slice's FF view and the SPEF read
247.6 ps there and +11.2 ps on the path, and the ECO's buffers were switched
off again on that reading (09ae0ff). That reading was wrong for sign-off:
in the clean run (top-18) sign-off and the flat timing check both take the
reference at 230.5 ps (``est_rb_req[6]``) and read -5.9 ps on this path in
func and shift mode. Why the own session chose another reference register
was not found. The buffers are on again by default.
