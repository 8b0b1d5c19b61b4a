top-19: the clean run with hold buffers in the top's ECO stage
==============================================================

top-19 is ``make signoff SIGNOFF_RECORD=--record THREADS=8`` at commit
d9d46c1, in a fresh clone with ``build/`` linked to an empty folder, run
once from start to end without a stop. It rebuilt the slice (slice-24) and
the top from RTL to GDS, ECO stages included, ran ``signoff run`` on each
level and every project check. The whole run took 21,491 s: 3,752 s for the
slice's stages, 15,960 s for the top's (global route 2,792 s, detailed
route 8,028 s, ECO stage 4,379 s, of which most is its detailed route) and
the sign-off runs and checks side by side after them. For its first two
hours a try of the ECO stage on top-18's routed database ran beside it at 6
threads (runs/top-18.rst).

The result: ``PROJECT SIGNOFF PASS: 12 checks``, with SIGNOFF PASS for
``awb_slice`` (27 passed) and for ``awb_top`` (28 passed), every project
check passing, and ``signoff/pending`` empty.

What changed from top-18
------------------------

Only the top's ECO stage (6cd4b63): it no longer runs ``repair_design``,
which had buffered on wire load models, and adds hold buffers only. The
slice's routed database and netlist are identical to slice-23's byte for
byte; its GDS has the same size and differs in its dates. The top's tree,
global-route and routed databases are identical to top-18's byte for byte.
The final database is identical to that of the ECO try on top-18's routed
database, and the SPEF differs from it only in its date line.

Top ECO stage
-------------

13 setup, 7 hold and 2 slew swaps, then 6 hold buffers in two rounds (the
``scan_in[32]`` path into ``u_gain1_st0.q[14]/SI`` among them), 6 cells
placed and 11 nets routed again; the ECO's detailed route ended with no
violations.

.. list-table:: The top's own timing around the ECO stage (ps)
   :header-rows: 1

   * - Figure
     - ECO in
     - ECO out
     - finish
   * - setup WNS, SS
     - -2.2
     - +25.2
     - +25.4
   * - hold WNS, FF
     - -7.3
     - +3.4
     - +3.5
   * - hold WNS, SS
     - +26.7
     - +26.7
     - +26.7

Sign-off
--------

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup, func, SS
     - +25.4 ps, ``u_estimator.u_vote.settled`` to
       ``u_estimator.u_divider.remainder[3]``
     - 0
   * - hold, func and shift, FF
     - +4.8 ps, ``scan_in[36]`` to ``u_estimator.u_vote.word_carry_q[5]/SI``
     - 0
   * - port skew, isp_clk, SS
     - 33.9 ps (mean 352.7 ps)
     - 47.15 ps
   * - clock slew, TT
     - 54.0 ps on ``u_gain3_st3.q[22]/CLK``
     - 60 ps
   * - data slew, SS
     - 314.3 ps on ``_20852_/C``, no pin over
     - 320 ps
   * - static IR drop
     - 1.84% VDD, 1.84% VSS
     - 2%
   * - DRC, LVS, routing, grid
     - pass
     -

The slice's sign-off: setup +0.46 ps and hold +3.19 ps, as in slice-23.
Both levels' rows in ``runs/signoff.csv`` were written by this run.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - PASS: setup +0.5 ps at SS (inside a slice), hold +2.8 ps at FF in
       func and shift (``u_cam1_st2.q[28]`` into ``u_slice1/s0_data[24]``),
       hold at SS +26.7 ps
   * - flat-clock
     - PASS: register skew 84.1 ps (limit 100), from ``u_cam6_st0.q[0]`` at
       342.5 ps to ``u_estimator.tag_index[2][4]`` at 426.5 ps; insertion
       433.8 ps (limit 595)
   * - slvt-share
     - PASS: 1.6% at the top
   * - top-channels
     - PASS: at most 11.976 um
   * - bump-sources
     - PASS
   * - scan-sim-slice, scan-sim-top
     - PASS
   * - reset-sim, latency-sim, slice-check
     - PASS

What it decided
---------------

* Hold at the top's ports closes with six buffers after detailed routing,
  placed at their load pins and routed again; the swaps alone could not
  slow the RVT cells on ``scan_in[32]``.
* The ECO's detailed route reruns the router's first pass over the whole
  top: 1 h 10 min of this run's 21,491 s went to an edit of six cells.
* The least margins left are flat hold +2.8 ps at FF, on a station into
  slice 1, and setup +0.5 ps at SS inside a slice, between two of its
  register files.

Release runs
------------

``signoff run --release`` on top-19's build, in the same clone at d9d46c1
after the run above: SIGNOFF PASS for ``awb_slice`` (28 passed) and for
``awb_top`` (29 passed, its record item comparing the figures with the rows
this run wrote). ``make handoff`` was not run on this build, so the
hand-off folder was not written from it.

A ``make handoff THREADS=4`` begun in this build started the slice's
placement again, since each stage's stamp holds the thread count. It was
stopped before it wrote a database, and the place stamp was written back
with ``threads=8``; the release runs read the databases of the run above.
