top-7: the top on the views of the signed-off slice
===================================================

This run repeats top-6 with the committed flow of c374325 on the routed views
of slice-20, the slice that signs off. It is the first pair of levels that
belong together, so it is also the first flat timing of the whole block. The
new views put the slice's registers 131.5 to 182.4 ps after its clock pin at
SS, against 137.8 to 214.8 ps in the views of slice-12 that top-6 used, so the
tree was balanced again from placement on.

Stages and run times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan
     - 34
   * - placement
     - 282
   * - scan chains and clock tree
     - 127
   * - global route and repair
     - 836
   * - detailed route and fill
     - 4,195
   * - GDS
     - 19

Clock tree
----------

Figures at SS without derate, as in top-6. The slices' registers are their
pins plus the view's arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Tree stage
     - Global route
     - Extracted
   * - slice clock pins (ps)
     - 280
     - 257.5 to 259.2
     - 272.7 to 313.0
     - 221.5 to 234.3
   * - top registers (ps)
     -
     - 373.6 to 452.2
     - 393.5 to 484.9
     - 323.4 to 401.2
   * - flat insertion, latest (ps)
     - 567
     - 452.2
     - 495.3
     - 416.7
   * - flat skew with the slices' own (ps)
     - 100
     - 78.6
     - 101.9
     - 93.3

As in top-6 the global-route estimate of the slice branch is pessimistic, and
the extracted pins lie within 13 ps of each other. The flat skew on extracted
wires is closer to the cap than in top-6 (80.8 ps), because the slice's own
registers now spread over 51 ps instead of 77 ps and the balance centres the
top's regions on a narrower window.

Detailed route
--------------

The router converged as in top-6:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 10,982
   * - 1
     - 672
   * - 2
     - 254
   * - 3
     - 3
   * - 4
     - 0

On the extracted layout, timed by the flow's finish stage, setup is +64.0 ps
at SS and hold -5.9 ps at FF on the scan input path that top-6 also missed.

Flat timing and clock
---------------------

``make flat`` linked the top's final netlist with slice-20's eight times, with
each level's SPEF, one sta session per mode and corner (about 140 s each):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +0.8
     - -8.9
   * - func
     - FF
     - +244.5
     - -24.3
   * - shift
     - SS
     - +3,083.6
     - -7.6
   * - shift
     - FF
     - +3,948.7
     - -23.8

Every hold miss is the one path ``scan_in[32]`` to ``u_gain1_st0.q[14]/SI``.
The worst setup path lies inside slice 0, from ``u_hist.forward_lane[0]`` to
the write data of histogram bank 0, as in the slice's own sign-off (+0.8 ps).
The flat clock figures pass:

::

   insertion  438.7 ps (limit 595) at u_slice3/u_hist.g_bank[2].u_rf.u_macro/wclk
   registers  339.6 ps at u_cam2_st0.q[0]$_SDFF_PP0_/CLK
         to   429.9 ps at u_slice3/u_locus.product_v[1][11]$_DFF_P_/CLK
   skew        90.3 ps (limit 100)

The same script on top-6 with slice-12 gave setup -76.8 ps inside the slice
(slice-12's own miss), the same hold path at -29.9 ps, insertion 432.8 ps and
skew 78.0 ps.

The hold miss has one cause. Each port budget counts from the registers' mean
clock arrival at the moment the SDC is read, and the routing and finish stages
read it before the wires were annotated, which took a reference register
22 ps late at FF. The repair therefore saw a hold slack that the extracted
layout does not have. Commit 52ef7e3 reads the SDC after the parasitics in
both stages and adds an ECO stage after detailed routing; neither was in this
run.

Sign-off
--------

The whole run (``build/signoff/top-7``, 40 minutes on 8 cores) ended with
SIGNOFF FAIL: 22 checks passed, and every check that failed stands in the
pending list. Equivalence, crossings, structure, coverage, mutants, LVS,
routing, grid, power, macros and the slice level (slice-20 signs off) pass.

.. list-table::
   :header-rows: 1

   * - Check
     - top-6
     - top-7
   * - hold at FF (ps)
     - -29.9
     - -24.3
   * - hold at SS (ps)
     - -13.5
     - -8.9
   * - setup at SS (ps)
     - +45.4
     - met
   * - clock pin slew at TT (ps, pins over 60)
     - 116.6, 34
     - 133.5, 20
   * - data slew at SS (ps, pins over 320)
     - 477, 47
     - 431, 53
   * - scan outputs without a port buffer
     - 5
     - 4
   * - IR drop, VDD and VSS (%)
     - 2.37, 3.83
     - 3.27, 5.28
   * - DRC, M6.W.2 and V7.M7.EN.1 markers
     - 1,400, 274
     - 1,401, 275
   * - rtl, registers unproved
     - 1,070
     - 1,070
   * - slice level
     - fail (slice-12)
     - pass (slice-20)

The IR drop rose with the slice's power, which is 77.2 mW in slice-20 against
55.9 mW in slice-12, since the slice's own run now adds the specification's
SRAM estimates. Sign-off feeds each slice's current in at the middle of its
supply straps.

Other project checks
--------------------

* ``make slvt-share``: slice 6.9%, top 1.6% (limit 35%).
* ``make top-channels``: every channel between slices at most 11.976 um.

Not done or not checked
-----------------------

* The tree-stage and global-route summaries above were taken from the run's
  make log, since a later make call overwrote the stage files of this run
  before they were copied. The placement picture of this run was overwritten
  the same way.
* The synthesis fix, the grid fix and the centred bumps of dad53d9 and the ECO
  stage of 52ef7e3 came after this run, so its sign-off still shows the rtl,
  drc and IR misses of top-6. Sign-off ran on a copy of the configuration of
  c374325 (the feed points of this run's grid) with the synthesised netlist
  remade by that commit's script.
* ``make scan-sim-slice`` passed on slice-20 (4 chains). ``make scan-sim-top``
  could not run on top-7: the chain file beside the database belongs to the
  stage run that overwrote this run's files, and the script stopped with
  ``flop u_estimator.u_gain.exponent[5]$_DFF_P_ ... is not in awb_top``.
