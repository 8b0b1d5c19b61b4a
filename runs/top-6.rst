top-6: the top on the routed slice views
========================================

This run takes the top from synthesis to GDS on the views of the routed slice,
with the status register of d7e1bba in the east region. It is the first top
that routes clean. We froze the slice's routed views and GDS in
``build/topclose/slice`` before starting, since the slice was being changed
during the run, and ran every stage with make on that copy:

::

   S=build/topclose/slice
   make SLICE_BUILD=$S SLICE_VIEWS=$S/views -o $S/views/awb_slice.lef \
       -o $S/views/awb_slice_ss.lib -o $S/views/awb_slice_ff.lib \
       -o $S/views/awb_slice_tt.lib -o $S/final.gds top-route

The ``-o`` options keep make from reaching the slice's own rules. Sign-off
takes the same copy with ``-D slice=build/topclose/slice``.

The routed views put the slice's registers 137.8 to 214.8 ps after its clock
pin at SS (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs), so
the slice alone spends 77 ps of the 100 ps flat skew cap. The views of the
clock tree database that top-5 used had 176.1 ps and a skew of 26 ps.

Stages and run times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 27
   * - floorplan
     - 3
   * - placement
     - 320
   * - scan chains and clock tree
     - 167
   * - global route and repair
     - 790
   * - detailed route and fill
     - 4,038
   * - extraction and reports
     - 67
   * - GDS
     - 21

Placement
---------

The outline follows the synthesised area and came out at 558.8 x 349.1 um
(top-5: 568.8 x 356.1). Placement met the clock
with ideal clocks (WNS +41.2 ps), with 31,207 cells, 4,509 um2 of cells and
taps and a utilization of 82.2%.

Clock tree
----------

The first tree on this placement had a flat skew of 135.5 ps at the tree
stage. Three causes were found and fixed in ``flow/top/cts.tcl`` and
``flow/top/clock_balance.tcl``:

* The regions and the slice branch used fixed coordinates from the old
  outline. The east branch buffer stood inside slice 3 and was legalized
  away, and the script's edge of the east region lay 9 um east of the real
  one, so the region's western cells counted as horizontal channel. The slice edges and the centre
  are now read from the placed slices.
* The horizontal channel was one region from the west strip to the east
  region. Its tap tree ran 250 um along the channel into the part of the east
  logic that spills into it, with branch buffers legalized 90 um down ch2, and
  spread from 386.8 to 505.9 ps. The channel now counts only its east half
  as a region of its own (no register stands in the west half).
* The last trunk buffer drove the taps and both slice side buffers. Repair put
  a buffer on its east half only, and the east columns came 12 ps after the
  west ones. The slice branch now has a root of its own beside the last trunk
  buffer, and its nets are dont_touch once the balance is done.

The balance no longer levels the latest registers. Each region is delayed
until the middle of its earliest and latest register meets the middle between
the earliest slice register (pin plus the min arc) and the latest register of
any region, which has been the east region's. That leaves the most room on
both sides of the slices' own 77 ps.

Placement parasitics and global route disagreed by 12 to 53 ps in the same
region from one run to the next, and by up to 84 ps on the east half of the
slice branch. Part of the cause was that legalization after repair moved
clock buffers, and the incremental global route then took their nets again
without the clock layers, down to M2 and M3 in the crowded channel. The
routing stage now holds every buffer, inverter and clock gate of both trees
in place. The balance adds, by region, the mean offset from the estimate to
global route of three earlier tree runs (east region 33.8 ps, east half of
the channel 27.6, ch1 15.5, west strip 13.2, ch2 9.9, ch0 and slices 9.0).

Figures at SS without derate. The slices' registers are their pins plus the
view's arcs. The tree-stage and global-route columns use the estimate and
global-route parasitics, the last column the extracted layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Tree stage
     - Global route
     - Extracted
   * - slice clock pins (ps)
     - 280
     - 217.8 to 218.9
     - 232.5 to 288.6
     - 193.3 to 197.0
   * - top registers (ps)
     -
     - 373.8 to 436.2
     - 390.1 to 476.6
     - 337.9 to 401.3
   * - flat insertion, latest (ps)
     - 567
     - 436.2
     - 503.4
     - 411.8
   * - skew of the top's registers (ps)
     -
     - 62.4
     - 86.5
     - 63.3
   * - flat skew with the slices' own (ps)
     - 100
     - 80.6
     - 133.1
     - 80.8
   * - ``hclk`` registers (ps)
     -
     - 85.0 to 92.7
     - 86.7 to 95.9
     - 71.3 to 80.6

At global route the east half of the slice branch still read 55 ps late
(288.6 against 232.5 ps on the west half) and the flat skew 133.1 ps, against
the cap of 100 ps. We routed anyway, to test the routing fixes in the time of
this run. On the extracted layout the eight slice pins lie within 3.7 ps, and
every clock figure is inside its budget. The global-route estimate of the
clock is therefore not a reliable gate here, and the extracted figures are the
ones to judge.

The tree has 397 cells and gates.

Global route
------------

Signals run on M2 to M7. M2 and M3 are now kept well below their tracks (0.6
and 0.45, against 0.25 on M2 to M5 before), M4 at 0.3 and M5 at 0.25, so that
the detailed router has them for pin access. Global routing had no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, top-5 (%)
     - Usage (%)
   * - M2
     - 17.4
     - 21.8
   * - M3
     - 13.6
     - 17.2
   * - M4
     - 11.0
     - 15.4
   * - M5
     - 8.4
     - 11.5
   * - M6
     - 12.0
     - 13.6
   * - M7
     - 0.9
     - 1.5

Usage is counted against the reduced capacity. The wire length is 656,930 um. Repair on the routed wires added 123 buffers for 82
slew misses and 567 hold buffers. Setup was -5.0 ps at global route and hold
at FF +4.3 ps.

Detailed route
--------------

The run of top-5 stopped after pass 5 with 356 violations, 339 of them
rectangle-only markers on M4 and M5. The clock trunk rule gave 0.048 um wires
on M4 and M5 and 0.064 um on M6 and M7, which no width table of the kit
allows, and a wire over the minimum width needs 72 nm to its neighbours. Its
joins with vias and minimum-width wires are not rectangles. The rule now keeps
the minimum width and only doubles the spacing.

Fill went in before routing in top-5 (139,437 fill and decap cells). It now
goes in after routing, fillers only, in every Vt. Fillers carry only the
rails, which the grid has drawn already, so they cannot touch a routed wire.
This did not make the first pass faster or smaller (27.7 minutes, peak
16.7 GB), but it left 1,108,641 filler cells in the database (332 MB) and the
GDS (167 MB), since the narrowest filler closes every one-site gap. Decaps
first would cut that number.

.. list-table::
   :header-rows: 1

   * - Pass
     - top-5
     - top-6
     - Time, top-6 (min)
   * - 0
     - 11,486
     - 11,428
     - 27.7
   * - 1
     - 1,847
     - 669
     - 31.9
   * - 2
     - 1,439
     - 236
     - 4.0
   * - 3
     - 567
     - 5
     - 1.5
   * - 4
     - 454
     - 0
     - 0.1
   * - 5
     - 356
     -
     -

The first pass left no rectangle-only marker. Its M2 end-of-line markers fell
from 2,272 to 1,683, while M6 and M7, which now carry more of the wire, had
742 shorts between them. All were cleared by pass 4. The routed wire length is
569,798 um (M6 224,963 um) with 323,735 vias. check_antennas found nothing.

Extracted timing
----------------

The finish stage extracted the layout but did not read the SPEF back, so its
first report was timed without wires (setup +203.6 ps, slice pins at 98 ps).
It now reads the SPEF, with the platform's via resistances set first as in the
slice's finish stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Extracted
   * - setup WNS / TNS at SS (ps)
     - -5.0 / -5.0
     - +45.4 / 0.0
   * - hold WNS / TNS at FF (ps)
     - +4.3 / 0.0
     - -8.3 / -8.3
   * - hold WNS at SS (ps)
     - +21.9
     - +2.9
   * - cells without taps or fill
     - 29,539
     - 29,539
   * - cell area with taps (um2)
     - 4,684.7
     - 4,684.7
   * - hold buffers
     - 2,700
     - 2,700

The one hold miss is ``scan_in[32]`` into ``u_gain1_st0.q[14]`` (SI), whose
register is clocked 34 ps after the mean that the port's zero minimum delay
counts from::

      0.0  252.1 v input external delay
     15.4  267.6 v scan_in[32] (in)
     19.8  287.4 v wire14541/Y (BUFx12f_ASAP7_75t_R)
      5.9  293.2 v u_gain1_st0.q[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    286.2  286.2   clock network delay (propagated)
                    -8.3   slack (VIOLATED)

It was met at global route, where the margin was 5 ps. Sign-off, with its
own extraction at minimum RC, reads it at -29.9 ps at FF. It needs a hold
buffer of about 40 ps by ECO.

GDS
---

``flow/top/gds.py`` merged the frozen slice GDS into all eight instances
(221 cells, 167 MB).

Sign-off
--------

The whole run without drc (``build/signoff/top-full2``, 21 minutes) and drc
alone (``build/signoff/top-drc``, 21 minutes) ran with the scan budget of 10%
and ``-D slice=build/topclose/slice``. Verdict: FAIL. 19 checks passed, among
them routing, lvs, placement, grid, power, parasitics, corners, sdc,
constrained and exceptions. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - hrdata[28], [29], [31] constant, htrans[0] unread
     - true of the RTL, now listed under ``[[allow]]``
   * - crossings
     - 1,477 crossings unlisted in func
     - no ``[[crossing]]`` entry at the top, now listed
   * - equiv
     - 5,309 of 5,313 registers differ from synthesis
     - no ``[[inserted]]`` entry for scan, now listed
   * - rtl
     - 1,070 of 5,295 estimator registers differ from the RTL
     - 78 RTL registers have no partner in the netlist, open
   * - slack
     - hold -29.9 ps at FF, -13.5 ps at SS
     - ``scan_in[32]`` into ``u_gain1_st0.q[14]``, both modes
   * - clocks
     - clock pin slew 116.6 ps at TT (at most 60), 34 of 5,313 pins
     - worst on a leaf of the east channel's tap with 21 sinks
   * - electrical
     - data slew 477 ps at SS (at most 320), 47 pins
     - worst on camera station nets into ``u_cam7_st1``
   * - electrical
     - ``scan_out[34]`` to ``scan_out[38]`` unbuffered
     - the stitch joins these ports straight to the last flop
   * - ir
     - VDD 2.37%, VSS 3.83% (at most 2%)
     - worst inside slices 4 and 0, fed at the bump sites
   * - drc
     - M6.W.2 (1,400), V7.M7.EN.1 (274), in 392 of 1,960 windows
     - M6 pads of the top grid's M5 to M8 via stacks, 5.4 um apart as the M5 straps
   * - levels
     - the slice's own run says FAIL
     -
   * - record
     - no row for the top in ``runs/signoff.csv``
     -

With the three configuration entries added, structure, crossings and equiv
passed in a run of their own (``build/signoff/top-logic``), and rtl still
failed as above. The run's figures: setup slack +45.4 ps, hold slack
-29.9 ps, 23,454 synthesised cells, cell area 4,269.5 um2 without fill or
taps, die 195,100 um2, wire 569,800 um and 458.9 mW.

Not done or not checked
-----------------------

* The hold miss above (8.3 ps, 29.9 ps at sign-off) has no ECO yet.
* The flat skew and slice pin figures are the top's view with the slice's
  arcs, not flat timing of both netlists.
* The offsets from the estimate to global route were not measured again after
  the clock cells were held.
* The top's grid breaks two DRC rules (see Sign-off) and needs a change at
  the floorplan.
* The slice's re-floorplanned views (arcs 131.5 and 182.0 ps) appeared during
  this run and were not used.
