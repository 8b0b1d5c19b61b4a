eco-2: release 1.1 routed with a detailed route of the whole top
=================================================================

eco-2 is ``make eco-builds THREADS=8`` at commit c46f475 in top-19's build,
the clean run that signed off release 1.0 (runs/top-19.rst). The edit is
eco-1's (runs/eco-1.rst): 18 RVT cells in the fill of the east region, 60
fill cells replaced and 13 added, no other cell moved. Unlike eco-1, the
touched nets lose their wires in the full database and the router then
runs over the whole top. The scan enable net of
``u_estimator.gain_max[4]``, whose pin stopped the first full route with
DRT-1231, lost its wires with them, so 51 nets were routed again.

The route
---------

The router kept every other net's wires. Its first pass left 92
violations, all in the boxes around the new cells, and three repair
iterations cleared them. No pin lost its access point this time.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:14:53, elapsed time = 01:13:45, memory = 21292.65 (MB), peak = 23174.66 (MB)

.. image:: awb_top_eco_area.png
   :width: 400
   :alt: the east region of the ECO's top, with the new cells and the wires of the nets routed again

The edit stage took 4,547 s (the detailed route 1 h 14 min of it), the
finish stage 56 s and the GDS 21 s, 1 h 17 min for ``make eco-builds``.
The wire length grew from 579,031 um to 579,211 um.

The new paths, from the finish stage's report (``eco_paths.rpt``, both
corners loaded):

.. code-block:: text

   Startpoint: haddr[2] (input port clocked by hclk)
   Endpoint: hresp$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by hclk)
                               2464.8   data required time
                               -1631.5   data arrival time
                                833.4   slack (MET)

The decode's shortest path, ``haddr[11]`` into ``u_ahb_slave.waiting``, has
+34.9 ps of hold at FF, and the ``ID`` path from the held word into
``return_data[0]`` +226.2 ps of setup at SS.

Sign-off
--------

``make signoff-eco-checks signoff-summary SIGNOFF_RECORD=--record`` in the
same clone ran sign-off on ``awb_top_eco`` beside the six project checks of
the ECO's top, in 53 min:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 276 s
   PASS  drc          3 of 3 items passed, 2981 s
   PASS  routing      6 of 6 items passed, 3173 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS awb_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PROJECT SIGNOFF PASS: 7 checks

``signoff run signoff/awb_top_eco.toml --release`` on the same build, with
its own ``--out``, then passed too, with the recorded figures compared:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awb_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone has no locked limits beside it, so lock was not applicable there,
as in release 1.0's runs. ``signoff run signoff/awb_top_eco.toml --only
lock`` passes in the working checkout.

.. list-table:: Release 1.0, the first ECO run and eco-2
   :header-rows: 1

   * - Figure
     - release 1.0 (top-19)
     - eco-1
     - eco-2
   * - top setup at SS, hold at FF (ps)
     - +25.4, +4.8
     - +25.4, +4.8
     - +25.4, +4.8
   * - flat setup at SS, hold at FF (ps), both modes
     - +0.5, +2.8
     - +0.5, +2.8
     - +0.5, +2.8
   * - flat register skew, insertion (ps)
     - 84.1, 433.8
     - 84.1, 433.8
     - 84.1, 433.8
   * - port skew, clock slew at TT (ps)
     - 33.9, 54.0
     - 33.9, 54.0
     - 33.9, 54.0
   * - new decode, setup SS / hold FF (ps)
     - (not present)
     - +814.1 / +37.3
     - +833.4 / +34.9
   * - new ``ID`` bits, setup SS (ps)
     - (not present)
     - +229.7
     - +226.2
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     -
     - 18, 0, 0, 50
     - 18, 0, 0, 51 (goals 18, 0, 0, 51: met)
   * - top IR drop
     - 1.84%
     - 1.84%
     - 1.84%
   * - SLVT share of the top
     - 1.6%
     - 1.6%
     - 1.6%
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - passed, the same control survivor
     - 30 of 30, 19 of 20
   * - sign-off DRC and routing
     - pass
     - 6 corner-spacing violations
     - pass

The project checks on the ECO's top give release 1.0's figures: flat
timing (func and shift, SS and FF), flat insertion and skew, SLVT share
(32,655 cells of the top, 511 SLVT), scan shift through all 40 chains, the
four-state reset simulation and both latency bounds on the patched RTL.
The surviving control mutant is release 1.0's (110, the gradient unit's
``write_pending & write_blocked`` stuck at 1), which no port can show
(doc/verification.rst, Faults that no port shows).

Hand-off
--------

``make eco-views`` and ``make handoff-eco-copy THREADS=8
RELEASE_RUN=eco-2`` wrote ``build/handoff/release-1.1``, 44 files and its
manifest, 380 MB:

.. code-block:: text

   MANIFEST PASS: 44 files of release 1.1, commit c46f475ad7c772346db04b91f898d54e5428220c, run eco-2

Against release 1.0's folder, the slice's GDS, LEF, Liberty, netlist and
SPEF and the top's LEF are equal byte for byte. The slice's six SDC files
were written again and differ only in the order of two derate lines of
``fakeram_256x128``. The top's GDS, netlist, SPEF and Liberty are new.

Not done
--------

* One clean ``make signoff`` of both releases from a fresh checkout has not
  run to its end. One was started at c46f475 beside eco-2, in a fresh
  clone with an empty build folder and 8 threads. Its slice came out equal
  to top-19's slice (DEF, netlist, LEF and Liberty byte for byte), and
  ``signoff`` on ``awb_slice`` and the slice's own checks passed. The
  top's detailed route was killed when memory ran out beside eco-2's two
  sign-off runs (``Command terminated by signal 9`` after 767 s), and make
  was started again from its stamps. The top then came out equal to
  top-19's: the same DEF and netlist, and the same SPEF and GDS apart from
  their dates. ``signoff`` then passed on ``awb_top`` (28 passed) and every
  project check of both levels passed, 12 in all, with the recorded
  figures equal to top-19's in ``runs/signoff.csv``. The run was stopped
  again in the ECO's detailed route, before the ECO's checks. It was then
  resumed from its stamps and ran to its end as run top-20
  (runs/top-20.rst).

.. list-table:: Stage times of that run, 8 threads (s)
   :header-rows: 1

   * - Level
     - place
     - tree
     - global route
     - detailed route
     - ECO stage
     - total
   * - ``awb_slice``
     - 319
     - 96
     - 274
     - 2,013
     - 51
     - 2,875
   * - ``awb_top``
     - 410
     - 211
     - 2,130
     - 4,822
     - 3,956
     - 11,650

With the ECO's 1 h 17 min and its checks' 53 min after the top, the whole
run takes about 6 h 15 min when nothing else runs.
