top-8: the top on slice-21, with the fixes of top-7's sign-off
==============================================================

top-8 is the top from synthesis to GDS on the views of slice-21 (M5 supply
straps at 2.7 um, SIGNOFF PASS), with every fix committed after top-7: the
synthesis that maps arrays before the memory passes, the grid with eight-row
via stacks and 0.7 um M8 straps at 3.4 um, the centred bumps, and the SDC
read again once the wires are estimated. When this record was written, the
run of ab3767e was in its global-route stage; nothing past the clock tree
stage is recorded here.

The clock tree stage on slice-21's views (``runs/awb_top_cts.txt``, placement
parasitics, SS without derate) put the slice clock pins at 258.0 to 259.3 ps,
the top's registers at 375.0 to 445.3 ps and the flat insertion at 445.3 ps,
with setup +12.5 ps and hold +2.8 ps at FF.

Five attempts before it
-----------------------

Each stopped in the global-route stage, and each found a fault that this run
carries the fix of.

* With the SDC read only after the parasitics (52ef7e3), global route found
  0 clock nets and routed both trees as signals. The stage opened at setup
  -193.6 ps and hold -148.9 ps on the slice camera pins and was stopped. The
  routing stage reads the SDC before the router again (e5288df), and the
  router then found 397 clock nets.
* The next attempt still opened at setup -188.1 ps and hold -132.6 ps. A
  timing report on global-route parasitics put the east tap 300 ps behind
  the last trunk buffer at FF: the trunk ran on the row of the VDD M8 strap
  at the channel centre, whose via stacks cut the M6 tracks under it every
  2.7 um, and the router took the net through short M7 detours. The clock
  tree stage now puts the cells of trunk nets on rows clear of the straps
  (f67fc88; 240 of 414 moved in this run, 48 found no free row). On a scratch
  global route of slice-20's top, the wire buffer ahead of the east tap still
  took 221.5 ps at SS after the move (172.9 ps at FF before it), so that
  net's route needs a further look.
* The post-route ECO of 52ef7e3 could not route its edits (the same scheme
  failed on the slice, runs/slice-21.rst), so the port buffers and clock leaf
  splits moved into the routing stage (flow/top/edits.tcl), and the ECO stage
  keeps threshold swaps only. The first attempt with them crashed in
  insert_buffer after 20 minutes of global route, because the detailed
  placer was not set up in that session; the stage now sets it up first.
* The next two attempts added a 20% slew and cap margin to the repair after
  global route, for the 431 ps data slews of top-7. On global-route
  parasitics every repeater of that repair has its net routed again (a
  FastRoute run with a full overflow scan each; seen in a stack of the
  running process), and both repairs ran for over 30 minutes without
  finishing. The first of the two had made the edits under the router's
  incremental mode, which was taken for the cause; the second made them
  before global route and was just as slow. The margin repair now runs before
  global route, on placement parasitics, after the edits (28 leaf buffers and
  6 port buffers), and the repair after global route is top-7's.

Where it stands
---------------

The run of ab3767e finished global route with no overflow (10.95% of the
resources, 838,750 um) after 21 minutes and then stayed in the plain
repair_design of top-7 for over 15 minutes, in the same loop as before: a
stack of the process showed FastRoute's overflow scan under
``updateDirtyRoutes``, called for each new repeater. The router works on
0.57 um cells, 980 by 612 of them on this die (the detailed router's
GCELLGRID of top-7), so every repeater costs a scan of about 600,000 cells
on seven layers, ten times the slice's grid. On slice-20's views the same
repair finished (451 buffers in 315 nets); on slice-21's it did not within
the time of this record. A coarser cell grid for the top's global route, or
the repairs on placement parasitics followed by one incremental route, are
the next things to try.

A scratch variant of the stage (not committed) ran the repairs after global
route on placement parasitics instead. repair_design took 7 s and found
nothing, setup repair found no violation, and hold repair found 1,856
endpoints down to -75.9 ps at FF (worst ``u_rbd3_st.q[1]``) and inserted
4,424 hold buffers; the detailed placement that follows then crashed in the
global router's callback (``addDirtyNet`` under ``setOrient``). Placement
parasitics are therefore no substitute as they stand: the hold figure on them
is far from the clock tree stage's +2.8 ps, which the leaf splits made
before global route may explain and which has not been looked at.
