top-14: trials on top-13's databases for hold, slew and the ECO stage
=====================================================================

top-14 is a set of short runs on top-13's databases (its placed, global-routed
and routed top, and slice-21), each of one stage, to find the causes of
top-13's open items before a full run. No database of these trials was taken
to sign-off.

Hold at the station-to-slice interface
--------------------------------------

Sign-off read hold -1.4 ps at FF on ``u_cam7_st2.q[51]`` to
``u_slice7/cam_data[47]`` through the slice's FF view, and flat timing of both
netlists read -5.5 ps on the same path into ``u_slice7/s0_data[47]`` (-8.0 ps
on the worst, ``u_cam7_st2.q[28]``). The 30 worst hold endpoints in flat
timing, -8.0 to -1.3 ps, are all in slices 3 and 7.

* The view was written with an ideal edge on the slice's clock pin. With the
  24 ps that the top delivers there at FF, the view's hold constraint at
  ``cam_data[47]`` rises from 74.4 to 75.7 ps. The view scripts now set that
  slew (28 ps at SS, 26 at TT, 24 at FF).
* The rest, about 4 ps, is in the slice's clock wire from its pin to its first
  buffer: flat timing reads 19.2 ps of wire and a 59.5 ps edge at
  ``u_slice7/clkbuf_regs_0_isp_clk/A``, which the view's scalar constraint
  cannot carry. It is kept as hold margin at the slice pins.
* Slice-internal hold in flat timing is +3.2 ps
  (``u_slice*/u_zone.u_wide.wdata[25]`` into the wide SRAM), equal to the
  slice's own +3.2 ps on the same SPEF, so the slice needs no more margin.

Where the hold went: global route moved the east slice column's clock by
27.1 ps from the placement estimate and ch2's stations by 4.2 ps, so the
stations feeding slices 3 and 7 lost about 23 ps of the 15 ps hold margin
given before global route. Timing on global-route wires read the worst pins
within 3 ps of extraction (``u_slice7/cam_data[47]``: -11.5 against -11.4 ps
before the ECO swaps), but of the slice pins under 12 ps there, extraction
read up to 9.3 ps less (``u_slice3/cam_data[40]``: 10.1, then 0.8 ps), and
other pins up to 28 ps less with 30 ps or more in hand. 46 slice pins were
under zero on the extracted wires before the ECO's swaps.

.. list-table:: Clock at the slice pins, SS, late (ps)
   :header-rows: 1

   * - Pins
     - global route
     - extraction
   * - ``u_slice0``, ``u_slice4``
     - 284.6 to 284.7
     - 237.6 to 237.7
   * - ``u_slice1``, ``u_slice5``
     - 285.0 to 285.1
     - 242.4 to 242.6
   * - ``u_slice2``, ``u_slice6``
     - 301.6 to 301.7
     - 247.4
   * - ``u_slice3``, ``u_slice7``
     - 297.6 to 297.8
     - 248.0 to 248.2

Global route reads every clock 37 to 54 ps later than extraction, by a
different amount in each column, so balance offsets measured at global route
only centre the tree. With offsets measured again on the four-row grid (from
top-13's ``cts_regions.txt`` and ``grt_regions.txt``), a tree-stage run on
top-13's placement moved the regions by 12.5 to 56.9 ps at global route, ch2
by 30.0 instead of 4.2, and the east slices stood 12.7 ps after ch2 instead
of 34.4.

The routing stage now puts hold buffers in after global route, on its wires,
in front of every endpoint under 5 ps at FF and every slice input pin under
a margin. With 12 ps at the slice pins, on that same placement, the stage
read hold +4.2 ps at FF (-37.9 ps without them, on scan paths into
``u_cfg_st1``) with 205 buffers in three rounds, and setup -46.5 ps at SS on
global-route wires (top-13: -104.1). For the full run the slice pins get
20 ps: the 9.3 ps that extraction may take and the 4 ps of the view, with
some to spare.

Data slews
----------

top-13's 20 pins over 320 ps at SS were on long station and repeater nets
that the repair on global-route wires, without margin, had left between 256
and 320 ps. That repair now keeps a 25% margin: on top-13's placement it
found 390 nets and put in 577 buffers, and the routing stage took 19.5
minutes instead of 9.6. Whether any pin is left over the limit after
extraction is seen only in the next full run.

The ECO stage
-------------

The edit step's setup of -995.4 ps after its swaps was an incremental update
after a few hundred swaps and swaps back: a fresh session on the same swap
list read +37.1 ps, and the reworked stage, which takes its figures after a
full delay update, reads on top-13's routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - after the swaps
     - sign-off (top-13)
   * - setup WNS, SS (ps)
     - -75.5
     - 37.1
     - 37.1
   * - hold WNS, FF (ps)
     - -11.4
     - -1.4
     - -1.4
   * - pins over the slew limit, SS
     - 20
     - 20
     - 20

With the SPEF read once for both corners, as the finish stage did, hold at
FF read -13.5 ps before and -3.8 ps after the swaps; read into each corner it
matches sign-off, and the finish stages now read it so.

Buffers on the routed database: with repair_design at a 10% margin and hold
buffers at the same margins, the stage put in 62 slew buffers and 62 hold
buffers (38 on slice 7's camera pins, 23 on slice 3's, one on slice 2's) and
read hold +3.8 ps, with no pin over the slew limit, before routing. Its
detailed route then ran its first pass over the whole die, 10% of it after
4 minutes at 15 GB, as the routing stage does, and was stopped. The buffers
therefore go in before detailed routing, and the ECO stage adds them only
with ``TOP_ECO_BUFFERS=1``.
