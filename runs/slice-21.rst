slice-21: supply straps at 2.7 um and a threshold-swap ECO
===========================================================

Why
---

The top's whole sign-off of top-7 read a static drop of 3.27% on VDD and
5.28% on VSS against its 2.0%. Sign-off feeds each slice's current in at the
middle of each of the slice's M5 supply pins, about 5 mA a pin at the slice's
77 mW, and that current reaches the top's grid through a few um of 0.12 um
M5 and one via stack. A floorplan estimate of the top with PDNSim, set up as
sign-off sets up its ir check (the layer resistances, each slice's power on
its instance, a square source under every bump feed point, the top's own
cells left out), read the drop for two slice grids:

.. list-table::
   :header-rows: 1

   * - Slice M5 straps
     - Top floorplan
     - VDD (%)
     - VSS (%)
   * - 0.12 um at 5.4 um per net (slice-20)
     - grid and bumps of dad53d9
     - 2.59
     - 2.54
   * - 0.12 um at 2.7 um per net
     - the same
     - 1.66
     - 1.61

The second row added one pin strap of each net between the slice's own on a
scratch copy of the top's floorplan and built the top's grid again, so the
stacks land on the new straps too. M5 was 7.3% used in slice-20's global
route, so the slice takes the denser straps without a routing cost. The
estimate is a scratch run and is not committed; the top's own sign-off run
gives the figure that counts.

Flow changes
------------

* ``flow/power.tcl``: M5 straps at 2.7 um instead of 5.4 um.
* ``flow/eco.tcl`` and ``flow/flow.mk``: an ECO stage after detailed
  routing. The routing stage now writes ``routed.odb``; the ECO stage times
  the extracted layout (the finish stage's extraction), gives every cell on a
  path within 5 ps of a setup miss at SS its SLVT twin, and applies the swaps
  to a fresh copy of ``routed.odb``, which it writes as ``final.odb``. A twin
  has the same outline and pins, so nothing is placed or routed again.

Two other ECO schemes were tried on this slice and dropped. The resizer's
full setup repair stopped on a net it could not rebuild from the global
routes (RSZ-0074), and without global routes loaded its threshold swap
crashed in the router's callback. A detailed route of only the edited nets,
with the guides of the untouched nets cleared, reported broken connectivity
("pin not visited") on many nets and crashed.

Results
-------

Stage summaries on 8 threads (``runs/awb_slice_grt.txt`` and
``runs/awb_slice_final.txt`` hold them):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-20
     - slice-21
   * - global route setup WNS at SS (ps)
     - 19.4
     - 17.6
   * - extracted setup WNS at SS before the ECO (ps)
     - 0.8
     - -1.0
   * - extracted setup WNS at SS after the ECO (ps)
     - (no ECO stage)
     - 0.5, seven cells swapped
   * - extracted hold WNS at FF (ps)
     - 5.3
     - 1.8
   * - insertion from the clock pin, skew (ps)
     - 171.5, 36.3
     - 170.6, 35.7
   * - SLVT share (%)
     - 6.9
     - 7.8
   * - detailed route (s)
     - 1,015
     - 1,287

The whole sign-off run (``signoff run signoff/awb_slice.toml``) gave SIGNOFF
PASS: 29 checks passed, none failed, with setup +0.456 ps at SS, hold
+3.19 ps at FF, static drop 0.225% (1.58 mV) and 77.17 mW. The figures are
in ``runs/signoff.csv``. The run before the ECO stage existed failed only
slack, at -1.018 ps.

Open points
-----------

* Setup closes by 0.5 ps. The seven swaps left six paths under the 5 ps
  margin with no further cell to swap: they end on the write data pins of
  the histogram's register files.
* The DRC deck of the sign-off run covered 41 of the slice's 204 windows, so
  the swapped cells are not all under a DRC window; threshold flavours
  already abut throughout the placement.
