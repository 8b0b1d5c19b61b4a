top-24: make signoff of release 2.0 on a slower machine, stopped in the top's detailed route
============================================================================================

top-24 is ``make signoff SIGNOFF_RECORD=--record THREADS=8`` at commit
ebd5063, in a fresh clone with ``build/`` linked to an empty folder outside
the checkout. The flow and the RTL are those of top-23 (3f08ccc and 7fa1888);
the commits after it change the top bench's ``all_end`` run and the
documents. The machine is of the same kind as top-23's, with 15 cores of
2.0 GHz, and its stages took 1.5 to 2.2 times as long as top-23's. A
``.ci/run`` trial on 3 other cores ran beside the slice's detailed route
(45 min 36 s, passed).

The slice was built and signed off. The top's stages up to global route
ran, and its detailed route was in the router's first optimization pass when
the end of the working session stopped the run, about 1 h 55 min into that
stage. No top sign-off, flat check or top scan check ran.

.. code-block:: text

   scan-sim-slice PASS
   slice-check PASS
   spares-slice PASS
   awb_slice PASS
   SIGNOFF PASS awb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      16 of 16 items passed, 226 s

Results
-------

Every figure of both levels that the run reached equals top-23's. The
slice's sign-off figures written to runs/signoff.csv (setup +2.7 ps, hold
+5.1 ps, 77.26 mW, 4,132.5 um2 of cells) equal the committed rows. The top's
tree stage gave setup +1.3 ps and hold +5.0 ps, and its global route setup
-60.2 ps, TNS -7,410.5 ps and hold +9.5 ps, as in top-23. The build
therefore repeats at 8 threads on this machine.

Stage times
-----------

8 threads, from each level's ``runtime.txt`` (s), against top-23.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``awb_slice`` top-24
     - ``awb_slice`` top-23
     - ``awb_top`` top-24
     - ``awb_top`` top-23
   * - synth
     - 63
     - 38
     - 64
     - 37
   * - place
     - 878
     - 529
     - 608
     - 372
   * - tree
     - 336
     - 151
     - 1,860
     - 1,241
   * - global route
     - 535
     - 279
     - 2,707
     - 2,014
   * - detailed route
     - 3,636
     - 1,959
     - stopped
     - 5,337

At these ratios the whole command would take about 6 h 30 min on this
machine, against 4 h 2 min for top-23 and the 5 h 30 min that release 2.0
allows, so a complete run needs a machine like top-23's.

Not checked
-----------

* The top's sign-off, including ``gatesim`` of the longer ``all_end`` run on
  the top's netlists, flat timing, the flat clock and the top's scan and
  spares checks did not run on this commit. The top bench's runs on RTL,
  coverage and mutants passed at d51299b (``signoff run --only
  lock,design,bench,coverage,mutants``).
