Runs
====

Each row is one run of the slice flow (``make -f flow/flow.mk slice-place``).
Times are in ps at the SS corner with 5% OCV and the SDC's uncertainty. Hold is
the FF corner with ideal clocks, because no clock tree is built yet. Cell area
counts standard cells and taps without the macros, and utilization counts cells,
taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - Cell area (um2)
     - Utilization (%)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Record
   * - slice-1
     - a5ccd4c with the first histogram unit (working copy)
     - place
     - 33,446
     - 4,254
     - 56.2
     - -5.6
     - -5.6
     - -16.9
     - not routed
     - not run
     - :doc:`slice-1`
   * - slice-2
     - as slice-1 with a revised histogram unit (working copy)
     - place
     - 34,492
     - 4,359
     - 56.2
     - -0.9
     - -1.6
     - -17.1
     - not routed
     - not run
     -
   * - slice-3
     - 7eb515e
     - place
     - 30,495
     - 4,177
     - 55.3
     - -1.4
     - -1.4
     - -17.2
     - not routed
     - not run
     - :doc:`slice-3`
   * - slice-4
     - 7eb515e
     - place
     - 30,619
     - 4,189
     - 55.4
     - -2.7
     - -15.5
     - -17.3
     - not routed
     - not run
     - :doc:`slice-3`
   * - slice-5
     - 8f21f66 (LOCUS_EDGES 4, CI checkout)
     - place
     - 26,714
     - 3,705
     - 55.2
     - 3.0
     - 0.0
     - -16.6
     - not routed
     - not run
     -
   * - slice-6
     - 6a3a85e
     - global route
     - 28,357
     - 3,942
     - 56.5
     - -0.1
     - -0.1
     - 8.0
     - 281
     - not run
     - :doc:`slice-6`
   * - slice-7
     - 6a3a85e
     - global route
     - 28,467
     - 3,960
     - 56.6
     - -0.5
     - -0.5
     - 8.0
     - 392
     - not run
     - :doc:`slice-6`
   * - slice-8
     - 6a3a85e
     - global route
     - 29,181
     - 4,047
     - 57.0
     - -183.7
     - -19,621.6
     - 4.3
     - 0
     - not run
     - :doc:`slice-6`
   * - slice-9
     - 6a3a85e
     - cts
     - 30,033
     - 4,110
     - 57.4
     - -23.6
     - -1,754.5
     - -1.0
     - not routed
     - not run
     - :doc:`slice-6`
   * - slice-10
     - 6a3a85e
     - global route
     - 28,891
     - 4,022
     - 56.9
     - -0.5
     - -1.6
     - 8.0
     - 71
     - not run
     - :doc:`slice-6`
   * - slice-11
     - 6a3a85e
     - global route
     - 28,891
     - 4,022
     - 56.9
     - -0.5
     - -1.6
     - 8.0
     - 57
     - not run
     - :doc:`slice-6`
   * - slice-12
     - 6a3a85e
     - global route
     - 29,686
     - 4,109
     - 57.3
     - -35.3
     - -480.0
     - 3.9
     - 0
     - not run
     - :doc:`slice-6`
   * - slice-12
     - 6a3a85e
     - detailed route
     - 29,686
     - 4,109
     - 57.3
     - -76.8
     - -8,869.9
     - 2.3
     - 0
     - 1
     - :doc:`slice-6`
   * - slice-13
     - 6a3a85e
     - cts
     - 29,779
     - 4,182
     - 57.7
     - -457.0
     - -21,406.3
     - 8.0
     - not routed
     - not run
     - :doc:`slice-13`
   * - slice-14
     - 6a3a85e
     - global route, stopped
     - 29,356
     - 4,104
     - 57.3
     - -22.5
     - -77.3
     - 7.9
     - 3,884 after 3 iterations
     - not run
     - :doc:`slice-13`
   * - slice-15
     - 6a3a85e
     - global route, stopped
     - 29,021
     - 4,155
     - 57.6
     - -185.4
     - -583.6
     - 5.4
     - 935 after 3 iterations
     - not run
     - :doc:`slice-13`
   * - slice-16
     - 6a3a85e
     - global route
     - 29,369
     - 4,161
     - 57.6
     - -8.5
     - -60.6
     - 7.6
     - 0
     - not run
     - :doc:`slice-13`
   * - slice-17
     - 6a3a85e
     - cts
     - 28,679
     - 4,104
     - 57.3
     - -4.6
     - -31.5
     - 7.8
     - not routed
     - not run
     - :doc:`slice-13`
   * - slice-18
     - 6a3a85e
     - global route
     - 29,105
     - 4,146
     - 57.5
     - -8.8
     - -69.9
     - 7.2
     - 0
     - not run
     - :doc:`slice-13`
   * - slice-19
     - 6a3a85e
     - global route
     - 29,017
     - 4,139
     - 57.5
     - -1.2
     - -3.9
     - 8.0
     - 0
     - not run
     - :doc:`slice-19`
   * - slice-19
     - 6a3a85e
     - detailed route
     - 29,017
     - 4,139
     - 57.5
     - -41.3
     - -4,106.9
     - -0.2
     - 0
     - 0
     - :doc:`slice-19`
   * - slice-20
     - 6a3a85e, slice-19 tree
     - global route
     - 29,660
     - 4,198
     - 57.8
     - 19.4
     - 0.0
     - 9.3
     - 0
     - not run
     - :doc:`slice-19`
   * - slice-20
     - 6a3a85e, slice-19 tree
     - detailed route
     - 29,660
     - 4,198
     - 57.8
     - 0.8
     - 0.0
     - 5.3
     - 0
     - 0
     - :doc:`slice-19`
   * - slice-21
     - 6a3a85e, M5 straps at 2.7 um
     - global route
     - 29,649
     - 4,202
     - 57.8
     - 17.6
     - 0.0
     - 8.1
     - 0
     - not run
     - :doc:`slice-21`
   * - slice-21
     - 6a3a85e, M5 straps at 2.7 um
     - detailed route and ECO
     - 29,649
     - 4,202
     - 57.8
     - 0.5
     - 0.0
     - 1.8
     - 0
     - 0
     - :doc:`slice-21`
   * - slice-22
     - 6a3a85e, rebuilt from an empty folder in top-15's clean run (7e75412)
     - detailed route and ECO
     - 29,649
     - 4,202
     - 57.8
     - 0.5
     - 0.0
     - 3.2
     - 0
     - 0; routed database identical to slice-21's
     - :doc:`top-15`

From slice-6 on, clocks are propagated through the built tree and hold is taken
at FF with the tree. Where global routing stopped with overflow, the timing
figures are those of the clock-tree stage. Detailed-route rows are timed on
extracted parasitics, as sign-off times them. ``awb_slice_cts.txt``, ``awb_slice_grt.txt``
and ``awb_slice_final.txt`` are the stage summaries of the latest run, and
``awb_slice_route.png`` shows the routed slice without fill, with the clock
nets drawn as straight lines from each driver to its loads.

The latest synthesis and placement summaries are ``awb_slice_synth.txt`` and
``awb_slice_place.txt``, and every run rewrites them. ``awb_slice_place.png``
shows the placed slice with north up. Macros are dark grey with their pin edge
in orange, flops dark blue, other logic light blue, buffers green, clock gates
red, ports purple and the M5 supply straps light orange.

Top runs
--------

Each row is one run of the top flow (``make top-place``), on the slice's views
from its placed database. Times are as above, on ideal clocks at both levels.
Cells leave out taps and the slices, cell area counts taps, and utilization
counts cells, taps and slices over the core. ``awb_top_place.png`` shows the
placed top with north up, in the colours of the slice's picture.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - Cell area (um2)
     - Utilization (%)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Record
   * - top-1
     - 931374c
     - place
     - 31,335
     - 4,516
     - 82.4
     - 15.9
     - 0.0
     - -1.8
     - not routed
     - not run
     - :doc:`top_1`
   * - top-2
     - 041fa18
     - place
     - 31,335
     - 4,516
     - 82.4
     - 15.9
     - 0.0
     - -1.8
     - not routed
     - not run
     - :doc:`top_1`
   * - top-3
     - 041fa18
     - place
     - 31,461
     - 4,560
     - 82.4
     - 15.9
     - 0.0
     - -1.8
     - not routed
     - not run
     - :doc:`top_1`
   * - top-4
     - 6a3a85e
     - place
     - 31,273
     - 4,518
     - 82.5
     - 14.2
     - 0.0
     - -1.8
     - not routed
     - not run
     - :doc:`top_1`
   * - top-5
     - 6a3a85e, slice views from its clock tree database
     - cts
     - 28,772
     - 4,631
     - 82.5
     - -101.4
     - -560.0
     - 2.1
     - not routed
     - not run
     - :doc:`top-5`
   * - top-5
     - as above
     - global route
     - 28,912
     - 4,664
     - 82.5
     - -87.7
     - -556.4
     - 5.0
     - 0
     - not run
     - :doc:`top-5`
   * - top-5
     - as above
     - detailed route, stopped after pass 5
     - 28,912
     - 4,664
     - 82.5
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 356 router violations
     - :doc:`top-5`
   * - top-6
     - d7e1bba, routed slice views
     - cts
     - 28,847
     - 4,614
     - 82.3
     - 16.3
     - 0.0
     - 3.6
     - not routed
     - not run
     - :doc:`top-6`
   * - top-6
     - as above
     - global route
     - 29,539
     - 4,685
     - 82.3
     - -5.0
     - -5.0
     - 4.3
     - 0
     - not run
     - :doc:`top-6`
   * - top-6
     - as above
     - detailed route
     - 29,539
     - 4,685
     - 82.3
     - 45.4
     - 0.0
     - -8.3
     - 0
     - 0 router violations
     - :doc:`top-6`
   * - top-7
     - d7e1bba with the flow of c374325, views of slice-20
     - cts
     - 28,797
     - 4,613
     - 82.3
     - 17.3
     - 0.0
     - 3.5
     - not routed
     - not run
     - :doc:`top-7`
   * - top-7
     - as above
     - global route
     - 29,390
     - 4,682
     - 82.3
     - 6.0
     - 0.0
     - 5.0
     - 0
     - not run
     - :doc:`top-7`
   * - top-7
     - as above
     - detailed route
     - 29,390
     - 4,682
     - 82.3
     - 64.0
     - 0.0
     - -5.9
     - 0
     - 0 router violations
     - :doc:`top-7`
   * - top-8
     - d7e1bba with the flow of ab3767e, views of slice-21
     - cts
     - 28,619
     - 4,599
     - 82.3
     - 12.5
     - 0.0
     - 2.8
     - not routed
     - not run
     - :doc:`top-8`
   * - top-9
     - d7e1bba with the flow of 682f4c7, views of slice-21
     - global route
     - 31,879
     - 4,855
     - 82.4
     - -509.1
     - -153,738.8
     - -302.2
     - 0
     - not run
     - :doc:`top-9`
   * - top-10
     - d7e1bba with the flow of bba9bf1, views of slice-21
     - global route
     - 31,879
     - 4,855
     - 82.4
     - -46.9
     - -792.3
     - -11.4
     - 0
     - not run
     - :doc:`top-10`
   * - top-10
     - as above
     - detailed route
     - 31,879
     - 4,855
     - 82.4
     - 5.6
     - 0.0
     - 0.0
     - 0
     - 0 router violations; sign-off DRC passes
     - :doc:`top-10`
   * - top-12
     - d7e1bba with the flow of 2139612, views of slice-21
     - global route
     - 31,879
     - 4,855
     - 82.4
     - -104.1
     - -11,891.5
     - -14.7
     - 0
     - not run
     - :doc:`top-12`
   * - top-12
     - as above
     - detailed route
     - 32,019
     - 4,895
     - 82.4
     - 37.1
     - 0.0
     - -13.5
     - 0
     - 0 router violations; sign-off DRC passes
     - :doc:`top-12`
   * - top-13
     - top-12's routed layout, ECO stage of a93add0
     - detailed route
     - 32,019
     - 4,895
     - 82.4
     - 37.1
     - 0.0
     - -3.8
     - 0
     - 0 router violations; sign-off DRC passes
     - :doc:`top-13`
   * - top-14
     - d7e1bba with the flow of ed527b7 (12 ps at the slice pins) on top-13's placement
     - global route
     - 32,025
     - 4,979
     - 82.5
     - -46.5
     - -2,837.7
     - 4.2
     - 0
     - not run
     - :doc:`top-14`
   * - top-15
     - d7e1bba with the flow of 7e75412, clean run, views of slice-22
     - global route
     - 31,385
     - 4,932
     - 82.4
     - -44.6
     - -189.1
     - 2.9
     - 0
     - not run
     - :doc:`top-15`
   * - top-15
     - as above
     - detailed route and ECO
     - 31,385
     - 4,932
     - 82.4
     - 5.3
     - 0.0
     - 7.2
     - 0
     - 0 router violations; sign-off DRC passes
     - :doc:`top-15`
   * - top-16
     - d7e1bba with the flow of 2e38a4d from the tree stage on top-15's placement
     - global route
     - 31,956
     - 4,980
     - 82.5
     - -50.6
     - -1,342.5
     - 5.0
     - 0
     - not run
     - :doc:`top-16`
   * - top-16
     - as above
     - detailed route and ECO
     - 31,956
     - 4,980
     - 82.5
     - 30.1
     - 0.0
     - 6.8
     - 0
     - 0 router violations
     - :doc:`top-16`
   * - top-17
     - d7e1bba with the routing stage of 1290af0 on top-16's tree stage
     - global route
     - 32,631
     - 5,072
     - 82.5
     - -61.0
     - -3,542.6
     - 5.0
     - 0
     - not run
     - :doc:`top-17`
   * - top-17
     - as above
     - detailed route and ECO
     - 32,631
     - 5,072
     - 82.5
     - 25.2
     - 0.0
     - -7.3 (sign-off reads -5.9 on the same path in top-18)
     - 0
     - 0 router violations
     - :doc:`top-17`
   * - top-18
     - d7e1bba with the flow of 1290af0 to detailed route and 09ae0ff after it, clean run
     - global route
     - 32,631
     - 5,072
     - 82.5
     - -61.0
     - -3,542.6
     - 5.0
     - 0
     - not run
     - :doc:`top-18`
   * - top-18
     - as above
     - detailed route and ECO
     - 32,631
     - 5,072
     - 82.5
     - 25.2
     - 0.0
     - -5.9 in sign-off (-7.3 at the finish stage)
     - 0
     - 0 router violations
     - :doc:`top-18`
   * - top-19
     - d7e1bba with the flow of d9d46c1, clean run
     - global route
     - 32,631
     - 5,072
     - 82.5
     - -61.0
     - -3,542.6
     - 5.0
     - 0
     - not run
     - :doc:`top-19`
   * - top-19
     - as above
     - detailed route and ECO
     - 32,637
     - 5,072
     - 82.5
     - 25.4
     - 0.0
     - 4.8 in sign-off (3.5 at the finish stage)
     - 0
     - 0 router violations
     - :doc:`top-19`
   * - eco-1
     - release 1.1 (``eco/rtl.patch``) on top-19's final top, touched nets routed alone
     - ECO
     - 32,655
     - 5,074
     - 82.5
     - 25.4
     - 0.0
     - 4.8 in sign-off
     - 0
     - 6 corner-spacing violations in sign-off
     - :doc:`eco-1`
   * - eco-2
     - release 1.1 (``eco/rtl.patch``) on top-19's final top, detailed route of the whole top
     - ECO
     - 32,655
     - 5,074
     - 82.5
     - 25.4
     - 0.0
     - 4.8 in sign-off (3.5 at the finish stage)
     - 0
     - 0 router violations, sign-off DRC and routing pass
     - :doc:`eco-2`
   * - top-20
     - c46f475, clean run of both releases, resumed twice from its stamps
     - global route
     - 32,631
     - 5,072
     - 82.5
     - -61.0
     - -3,542.6
     - 5.0
     - 0
     - not run
     - :doc:`top-20`
   * - top-20
     - as above
     - detailed route and ECO
     - 32,637
     - 5,072
     - 82.5
     - 25.4
     - 0.0
     - 4.8 in sign-off (3.5 at the finish stage)
     - 0
     - 0 router violations
     - :doc:`top-20`
   * - top-20
     - as above, release 1.1's ECO
     - ECO
     - 32,655
     - 5,074
     - 82.5
     - 25.4
     - 0.0
     - 4.8 in sign-off (3.5 at the finish stage)
     - 0
     - 0 router violations, sign-off DRC and routing pass
     - :doc:`top-20`
   * - spares-1
     - 91bc843's slice RTL, spare clusters (first mix)
     - slice ECO
     - 29,652 and 180 spares
     - 4,225
     - 58.0
     - 3.6
     - 0.0
     - 5.8
     - 0
     - 0 router violations; sign-off grid and IR failed on the first build's open spare supplies
     - :doc:`spares-1`
   * - bal-3
     - top-20's placed top, balance measured at the tree stage
     - top global route
     - 32,405
     - 5,064
     - 82.5
     - -57.8
     - -3,278.8
     - 5.5
     - not recorded
     - not routed
     - :doc:`bal-3`
   * - eco-stage-1
     - top-20's routed top, nets without wires routed alone
     - top ECO
     - 6 hold buffers
     - not recorded
     - not recorded
     - 25.2 at the finish stage
     - not recorded
     - 3.4 at the finish stage
     - not recorded
     - 0 new router violations; sign-off DRC not run
     - :doc:`eco-stage-1`
   * - top-21
     - 91bc843, spare clusters, release 2.0 flow (af29473)
     - slice sign-off
     - 29,620 and 180 spares
     - 4,132
     - 58.0
     - 2.7
     - 0.0
     - 5.1 in sign-off
     - 0
     - 0 router violations, sign-off DRC and LVS pass
     - :doc:`top-21`
   * - top-21
     - as above
     - top global route
     - 32,911 and 564 spares
     - 5,184
     - 82.5
     - -68.4
     - -1,669.5
     - -23.4
     - not recorded
     - flat skew 148.6 ps at global route
     - :doc:`top-21`
   * - top-21
     - as above
     - top ECO repair, before its route
     - 6 hold buffers
     - not recorded
     - not recorded
     - 10.8
     - not recorded
     - 3.6
     - 0
     - 0 router violations after detailed route; the spliced ECO route added one corner spacing
     - :doc:`top-21`
   * - eco-stage-2
     - top-21's routed top and ECO edit, held wires drawn flush, nets over the slew limit routed on M4 to M7
     - top ECO
     - 6 hold buffers
     - not recorded
     - not recorded
     - 10.8, extracted after the ECO route
     - 0.0
     - 3.6, extracted
     - not recorded
     - 0 new router-checker violations, 0 slew violations at SS; sign-off DRC not run
     - :doc:`eco-stage-2`
   * - top-22
     - top-21's placement, leaf copies and per-column slice sizing (trial b)
     - top tree stage
     - 75 leaf copies, 2,222 hold buffers
     - not recorded
     - not recorded
     - 1.3
     - not recorded
     - 5.0
     - not routed
     - flat skew about 65 ps on a fresh global route; the routing stage stopped with EST-0104 in trials a to c
     - :doc:`top-22`
   * - top-23
     - 91bc843, release 2.0 flow (3f08ccc), clean run
     - slice sign-off
     - 29,620 and 180 spares
     - 4,132
     - 58.0
     - 2.7
     - 0.0
     - 5.1 in sign-off
     - 0
     - SIGNOFF PASS, 28 checks
     - :doc:`top-23`
   * - top-23
     - as above
     - top global route
     - 34,116 and 564 spares
     - 5,284
     - 82.6
     - -60.2
     - -7,410.5
     - 9.5
     - not recorded
     - flat skew 67.3 ps at global route
     - :doc:`top-23`
   * - top-23
     - as above
     - top sign-off
     - 34,120 and 564 spares
     - 4,869 in sign-off
     - 82.6
     - 5.7
     - 0.0
     - 7.6 in sign-off
     - 0
     - SIGNOFF PASS after three check-input fixes; flat skew 69.6 ps, flat setup +2.7 ps, flat hold +3.0 ps
     - :doc:`top-23`
   * - top-24
     - 91bc843, release 2.0 flow, clean run at ebd5063 on a slower machine
     - slice sign-off
     - 29,620 and 180 spares
     - 4,132
     - 58.0
     - 2.7
     - 0.0
     - 5.1 in sign-off
     - 0
     - SIGNOFF PASS, 28 checks, figures equal to top-23's
     - :doc:`top-24`
   * - top-24
     - as above
     - top global route, stopped in detailed route
     - 34,116 and 564 spares
     - 5,284
     - 82.6
     - -60.2
     - -7,410.5
     - 9.5
     - not recorded
     - equal to top-23; stages 1.5 to 2.2 times as long
     - :doc:`top-24`

From top-5 on, clocks are propagated through the built tree and hold is taken
at FF with the tree, as for the slice. The detailed-route rows of top-6 and
top-7 are timed on extracted parasitics. ``awb_top_cts.txt``, ``awb_top_grt.txt`` and
``awb_top_final.txt`` are the stage summaries of the latest top run, and
``awb_top_route.png`` shows the routed top without fill. ``awb_top_busplan.txt`` and
``awb_top_ports.txt`` are written by ``make bus-plan`` and ``make
port-budgets`` on top-19's routed levels for release 1.0, and ``awb_top_clock_groups.txt`` by ``make clock-groups``.
