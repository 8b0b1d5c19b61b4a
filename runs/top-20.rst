top-20: the clean run of both releases
======================================

top-20 is ``make signoff SIGNOFF_RECORD=--record THREADS=8`` at commit
c46f475, in a fresh clone with ``build/`` linked to an empty folder outside
the checkout. It rebuilt the slice, the top and release 1.1's ECO from RTL
to GDS, ran ``signoff run`` on ``awb_slice``, ``awb_top`` and
``awb_top_eco`` and every project check of the three, and ended with:

.. code-block:: text

   SIGNOFF PASS awb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS awb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS awb_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PROJECT SIGNOFF PASS: 19 checks

Every file that a stage of either release reads is the same at c46f475 as
at the current commit, which changed only records and documents since.

Stops and resumes
-----------------

The run was started once and stopped twice. Each stage of the flow writes
a stamp with the SHA-256 of its inputs, which make hashes again on every
run and rewrites only when one changed, so a resumed run redoes a stage
only when an input's content changed. Both resumes ran the same command in
the same clone, and no stage that had finished ran again: the stamps of
every finished stage kept their times from before the stop.

.. list-table::
   :header-rows: 1

   * - Part
     - What ran
     - How it ended
   * - 1
     - the slice, its sign-off run and checks, the top to detailed route
     - the top's detailed route was killed when memory ran out beside
       eco-2's two sign-off runs in another build (``Error 137``, signal 9,
       767 s into the route)
   * - 2
     - the top's detailed route from its start, the top's ECO, finish and
       GDS, the sign-off runs and checks of both levels (all passed), the
       ECO's synthesis and edit
     - stopped in the ECO's detailed route, first repair iteration
   * - 3
     - the ECO's edit stage from its start, its finish and GDS, then every
       sign-off run and project check again, since ``make signoff`` starts
       its checks afresh
     - ``PROJECT SIGNOFF PASS: 19 checks``, make exit 0, 6,734 s

Nothing else ran beside part 3 apart from a memory log. Memory in use
peaked at about 44 GB of 47 GB while the sign-off runs and flat timing of
the slice and the top ran beside the start of the ECO's detailed route, so
the route's process was given an OOM score of 0 against 1000 for the rest
of the run. Nothing was killed.

.. list-table:: Stage times, 8 threads (s)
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
   * - ``awb_top_eco``
     -
     -
     -
     -
     - edit 4,822, finish 74, GDS 28
     - 4,945

The ECO's detailed route ran as in eco-2, with 92, 4, 6 and 0 violations
in its four passes, 1 h 15 min and a peak of 23.0 GB.

What it built
-------------

Every level came out equal to the run that signed it off before:

.. list-table::
   :header-rows: 1

   * - Level
     - Compared with
     - Result
   * - ``awb_slice``
     - top-19's slice (slice-24)
     - DEF, netlist, LEF and Liberty equal byte for byte
   * - ``awb_top``
     - top-19
     - DEF and netlist equal byte for byte, SPEF and GDS differ only in
       their dates
   * - ``awb_top_eco``
     - eco-2
     - DEF, netlist, synthesized netlist, ECO counts, touched nets and path
       report equal byte for byte. The SPEF differs in its ``*DATE`` line.
       The GDS has the same 17,913,602 records, and only the date records
       differ (the library's and 240 structures').

Sign-off
--------

The figures are release 1.0's and eco-2's. The rows that the run wrote to
``runs/signoff.csv`` are equal to the committed ones, the ECO's included.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (top-19)
     - eco-2
     - top-20
   * - slice setup at SS, hold at FF (ps)
     - +0.46, +3.19
     -
     - +0.46, +3.19
   * - top setup at SS, hold at FF (ps)
     - +25.4, +4.8
     - +25.4, +4.8
     - +25.4, +4.8 on both tops
   * - flat setup at SS, hold at FF (ps), both modes
     - +0.5, +2.8
     - +0.5, +2.8
     - +0.5, +2.8 on both tops
   * - flat register skew, insertion (ps)
     - 84.1, 433.8
     - 84.1, 433.8
     - 84.1, 433.8 on both tops
   * - SLVT share, slice and top
     - 7.8%, 1.6%
     - 1.6%
     - 7.8%, 1.6% (511 of 32,637 and of 32,655)
   * - ECO goals (cells added, removed, moved, nets routed again)
     -
     - 18, 0, 0, 51
     - 18, 0, 0, 51
   * - top wire length (um)
     - 579,031
     - 579,211
     - 579,031 and 579,211
   * - worst gain latency, eight cameras together (cycles)
     - 16,782
     - 16,782
     - 16,782

Scan shift passed through all 40 chains of each top, the four-state reset
simulation left none of the 25 gated clocks unknown, and both latency
bounds held in every slice (camera 4 cycles, readback 6). The surviving
control mutants are the ones that the verification note explains: 106 and
112 in the slice, and 110 in both tops.

Release runs
------------

``signoff run --release`` on each configuration, in the same clone after
the run, each with its own ``--out`` and the three side by side, compared
the figures with ``runs/signoff.csv`` (slice 14 min, tops 46 min each):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS awb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS awb_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone has no locked limits beside it, so lock was not applicable there.
``signoff run --only lock`` passes on the three configurations in the
working checkout.

Hand-off
--------

``make handoff THREADS=8 RELEASE_RUN=top-20`` in the same clone, after the
run, ran no stage of the flow. It wrote the views of both tops (LEF and
Liberty at each corner, each corner in a session of its own), the port
budget sessions and the bus plan, copied both releases and wrote their
manifests, in 911 s:

.. code-block:: text

   MANIFEST PASS: 47 files of release 1.0, commit c46f475ad7c772346db04b91f898d54e5428220c, run top-20
   MANIFEST PASS: 44 files of release 1.1, commit c46f475ad7c772346db04b91f898d54e5428220c, run top-20

Both folders were compared by SHA-256, file by file, with the manifests of
release 1.0 (top-19's build, 3d8e519) and of release 1.1 (eco-2). They list
the same files. Every LEF, Liberty file, netlist, port budget table and
bus plan is equal. The differences:

.. list-table::
   :header-rows: 1

   * - Files
     - Cause
   * - GDS of both levels, in both releases
     - date records only: the same number of records, and only the
       library's and each structure's date differ (208 and 237 records in
       release 1.0, 208 and 241 in release 1.1)
   * - SPEF of both levels and their corner links, in both releases
     - the ``*DATE`` line only
   * - the slice's six SDC files, release 1.1 only
     - the two derate lines of ``fakeram_256x128`` come in the other order.
       They hold the same lines, and this run's files are equal to release
       1.0's. Why eco-2's session wrote them in another order was not
       looked into.
