top-23: clean run of release 2.0
=================================

top-23 is ``make signoff SIGNOFF_RECORD=--record THREADS=8`` at commit
3f08ccc, in a fresh clone with ``build/`` linked to an empty folder outside
the checkout and nothing else running on the machine. It is the first full
run with the leaf copies, the per-column slice sizing and the routing
stage's trim (runs/top-22.rst). The whole command took 4 h 1 min 50 s.

It ended with ``PROJECT SIGNOFF FAIL: 3 of 14 did not pass``:

* ``awb_top``: the electrical check passed, and sign-off failed it because
  the pending row ``awb_top:electrical`` no longer covered any failure. The
  same held for the ``flat_clock`` row. Both rows were removed.
* ``flat-timing``: the shift-mode sessions stopped on their own
  unconstrained report, which now holds the tool's warnings (Warning 1521,
  case value on the spare flops' tied scan enables) ahead of the endpoint
  names. The check counted them as endpoints and failed as it must on an
  unread line. It now skips the tool's warning lines. Func mode had passed.
* ``bump-sources``: release 2.0's die is about 0.1 um wider (195,099 um2 against
  195,061 um2), so every M9 strap and feed point moved by 0.054 um in x.
  The committed lists were taken again with ``flow/top/bumps.py`` from the
  routed top.

With those three changes at commit 7fa1888, ``bump-sources`` and
``flat-timing`` were run again on the same build and passed, and
``signoff run signoff/awb_top.toml --record`` was run again through
``make signoff-level-awb_top``. No stage of the build ran again.

.. code-block:: text

   bump-sources PASS
   flat-timing PASS  (FLAT PASS: timing in 148 s)
   SIGNOFF PASS awb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other eleven checks had passed in the run itself, so with the three
fixes every check of ``make signoff`` has passed on top-23's build, though
not within one invocation.

Stage times
-----------

8 threads, from each level's ``runtime.txt`` (s).

.. list-table::
   :header-rows: 1

   * - Level
     - synth
     - place
     - tree
     - global route
     - detailed route
     - ECO stage
     - finish and GDS
   * - ``awb_slice``
     - 38
     - 529 (floorplan 17)
     - 151
     - 279
     - 1,959
     - 62
     - 49, views 65
   * - ``awb_top``
     - 37
     - 372
     - 1,241
     - 2,014
     - 5,337
     - 281
     - 96

The top's detailed route (89 min, peak 19.8 GB) is the longest stage, and
its tree stage grew from 988 s in top-21 to 1,241 s with the column sizing.

Clock regions
-------------

Means of each region's register arrivals at SS without derate (ps), against
top-19 (release 1.0), from ``cts_regions.txt`` and ``grt_regions.txt``.
Extraction is read by the flat clock check over every register of both
levels, not by region.

.. list-table::
   :header-rows: 1

   * - Region
     - top-23 tree
     - top-23 global route
   * - ``east``
     - 412.1
     - 415.0
   * - ``channel_east``
     - 412.3
     - 423.4
   * - ``west``
     - 417.5
     - 417.5
   * - ``ch0``
     - 412.1
     - 412.9
   * - ``ch1``
     - 425.7
     - 418.3
   * - ``ch2``
     - 416.6
     - 421.9
   * - ``slices_west``
     - 415.8
     - 417.0
   * - ``slices_east``
     - 419.0
     - 422.9

The routing stage's trim (target 420.4 ps) added one delay buffer to
``channel_east`` and ``ch2`` and made one threshold swap in ``ch1``:

.. code-block:: text

   clock trim: channel_east, 0 swaps, 1 buffers, middle from 398.8 to 422.2 ps
   clock trim: ch1, 1 swaps, 0 buffers, middle from 425.6 to 417.2 ps
   clock trim: ch2, 0 swaps, 1 buffers, middle from 396.1 to 419.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19 / top-20 (release 1.0)
     - top-21
     - top-23
   * - flat skew at SS, tree stage (ps)
     - 67.4 (placement estimate)
     - 96.5
     - 62.0
   * - flat skew at SS, global route (ps)
     - 94.7
     - 148.6
     - 67.3
   * - flat skew at SS, finish stage (ps)
     - not recorded
     - not reached
     - 75.6
   * - flat skew, sign-off flat clock check (ps)
     - 84.1
     - not reached
     - 69.6
   * - flat insertion, flat clock check (ps)
     - 433.8
     - not reached
     - 423.4

The flat clock check: ``skew 69.6 ps (limit 100)``, ``insertion 423.4 ps
(limit 595)``, registers from 345.8 ps (``last_gains[17]``) to 415.4 ps
(``u_slice1/s4_u[10]``).

Timing and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - top-23
   * - slice sign-off setup at SS, hold at FF (ps)
     - +0.5, +3.2
     - +2.7, +5.1 (SIGNOFF PASS, 28 checks)
   * - top global route setup WNS, TNS at SS (ps)
     - -61.0, -3,542.6
     - -60.2, -7,410.5
   * - top global route hold at FF (ps)
     - +5.0
     - +9.5
   * - top hold buffers
     - 5,034
     - 6,077
   * - top sign-off setup at SS, hold at FF (ps)
     - see README
     - +5.7, +7.6 (SIGNOFF PASS, 29 checks, after the fixes)
   * - flat setup, flat hold, both modes (ps)
     - +0.5, +2.8
     - +2.7 (func SS, inside slice 4), +3.0 (FF, ``u_cam1_st2`` into slice 1)
   * - top cells without taps or fill, spares
     - not recorded here
     - 34,120, 564
   * - top power at TT on the workload (mW, estimate)
     - see doc/integration.rst
     - 630.7, with each slice at 77.26 mW

The top's ECO stage made 22 setup swaps and 3 slew swaps, added 4 hold
buffers and raised one net, rerouted 9 nets and took setup from +0.1 to
+5.7 ps. Its own extraction still read one slew over the limit; sign-off's
electrical check read none.

What went unchecked
-------------------

* The three fixes came after the run, so the run as a whole ended in
  PROJECT SIGNOFF FAIL. The checks that failed were run again on the same
  build, and no other check was run again.
* ``make handoff THREADS=8 RELEASE_RUN=top-23`` ran on this build at
  7fa1888 with the stage summaries under runs/ rewritten by the build, so
  its manifest names the commit as modified. ``make handoff-check`` passed
  (49 files). ``signoff run signoff/awb_slice.toml --release`` gave
  ``SIGNOFF PASS awb_slice: 29 passed`` and ``signoff run
  signoff/awb_top.toml --release`` gave ``SIGNOFF PASS awb_top: 30 passed``,
  each with its own ``--out``.
* The top's global-route TNS is twice release 1.0's, closed by the ECO
  stage's swaps; its cause was not traced.
