top-16: the old balance offsets and the ECO's slew swaps, from the tree stage
==========================================================================

top-16 is ``make signoff`` at commit 2e38a4d in a clone whose build folder
held top-15's results up to placement. The stamps kept every stage whose
inputs were unchanged: the slice ran its ECO stage again (its script's shared
file had changed) to the same final database, and the top ran again from its
tree stage, with the balance offsets of top-13 and the ECO's slew swaps.

Results
-------

After global route, the slew repair put in 614 buffers in 394 nets and 156
hold buffers went in. Detailed route ended with no violations. The ECO stage read
setup -20.7 ps before its 27 setup swaps and +30.1 ps after, hold +6.8 ps at
FF, and its 3 slew swaps took the pins over the limit from 3 to 1. The
finish stage read the same figures.

.. list-table:: Regions at SS without derate, middle of each (ps)
   :header-rows: 1

   * - Region
     - global route
     - extracted
     - extracted spread
   * - east
     - 426.4
     - 360.3
     - 40.7
   * - channel_east
     - 453.0
     - 384.1
     - 92.1
   * - west
     - 438.8
     - 348.5
     - 48.3
   * - ch0
     - 426.1
     - 360.8
     - 44.0
   * - ch1
     - 419.7
     - 378.8
     - 6.5
   * - ch2
     - 430.3
     - 366.0
     - 58.0
   * - slices_west
     - 429.5
     - 384.4
     - 55.2
   * - slices_east
     - 436.1
     - 387.4
     - 52.7

Own checks: flat timing passes in both modes (setup +0.5 ps inside a slice,
hold +2.4 ps at FF on ``u_cam5_st2.q[30]`` into ``u_slice5/s0_data[26]``).
flat-clock fails again: register skew 111.2 ps against 100, from
``u_cam2_st0.q[1]`` in the west strip to ``u_stat_east.q[12]`` in
channel_east, insertion 451.7 ps. slvt-share, top-channels, bump-sources and
the slice's scan shift pass, and the slice's sign-off gives SIGNOFF PASS.

The top's sign-off, run as part of ``make signoff`` here: port skew now
passes; clocks fails only on one clock pin, ``u_stat_east.q[12]/CLK``, at
73.6 ps at TT against 60; electrical is open on one data pin,
``_36620_/A``, at 323.9 ps at SS against 320; slack fails only on its stale
pending row (this clone had the pending file of 2e38a4d).

The old offsets took the flat skew from 130.6 to 111.2 ps but not under
100 ps. In top-15 and top-16 the latest register is ``u_stat_east.q[12]`` in
channel_east, the same register whose clock pin fails the slew limit, whose region spreads over about 90 ps on the extracted wires
against 35 ps at the tree stage. The tree is built and balanced on
placement estimates and routed afterwards, so routing moves it; closing the
skew needs the clock nets routed first or held through global route, which
was not done.
