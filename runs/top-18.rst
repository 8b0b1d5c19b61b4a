top-18: the clean run of compact clock leaves and a 35% slew margin
==================================================================

top-18 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with
``build/`` linked to an empty folder and 8 threads. It started at commit
1290af0 and rebuilt the slice (slice-23) and the top from RTL through the
top's detailed route. The run was then stopped as the top's ECO stage began
and started again in the same clone at f9268d7 (ECO buffers on), which was
stopped in the ECO's detailed route, and then at 09ae0ff (ECO buffers off);
2cf072c, which only empties ``signoff/pending``, was checked out before the
sign-off runs began. The stamps kept every stage before the ECO stage, whose
inputs had not changed. The builds took 3,357 s for the slice and 10,551 s
for the top, with the top's detailed route at 7,737 s; top-17 ran beside it
for most of that time.

Slice (slice-23)
----------------

The slice's routed database and netlist came out identical to slice-22's
byte for byte (8 threads here, 12 there). ``signoff run``: SIGNOFF PASS,
27 passed, setup +0.46 ps and hold +3.19 ps.

Top
---

Global route, detailed route and the ECO stage read exactly as in top-17:
the same global-route summary, the same router violation counts in every
pass, and a routed database identical to top-17's byte for byte (6 threads
there, 8 here). After its swaps the ECO stage read setup +25.2 ps, no slew
over the limit and hold -7.3 ps at FF.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - FAIL: hold -5.9 ps at FF in func and -5.6 ps in shift, both on
       ``scan_in[32]`` into ``u_gain1_st0.q[14]/SI``; setup +0.5 ps (inside
       a slice), hold at SS +26.7 ps
   * - flat-clock
     - PASS: register skew 84.1 ps (limit 100), from ``u_cam6_st0.q[0]`` at
       342.5 ps to ``u_estimator.tag_index[2][4]`` at 426.6 ps; insertion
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

The top's ``signoff run``: SIGNOFF FAIL, 27 passed, failed only on slack,
by one endpoint: hold -5.91 ps at FF in func and shift mode on
``scan_in[32]`` into ``u_gain1_st0.q[14]/SI`` (+10.9 ps at TT). The input
delay of ``scan_in[32]`` counts from ``est_rb_req[6]/CLK`` at 230.5 ps at
FF, and the capturing register is clocked at 285.7 ps. Its two path cells
are RVT buffers, which no swap can slow.

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup, func, SS
     - +25.2 ps
     - 0
   * - hold, func and shift, FF
     - -5.9 ps (1 of 11,408 endpoints)
     - 0
   * - port skew, isp_clk, SS
     - 34.0 ps (mean 352.7 ps)
     - 47.15 ps
   * - clock slew, TT
     - 54.0 ps on ``u_gain3_st3.q[22]/CLK``
     - 60 ps
   * - data slew, SS
     - 314.3 ps on ``_20852_/C``
     - 320 ps
   * - static IR drop
     - 1.84% VDD, 1.84% VSS
     - 2%
   * - DRC, LVS, routing
     - pass
     -

Both levels' rows in ``runs/signoff.csv`` were written by this run. The
clock items of top-15 and top-16 (port skew, the slow clock pin of
``u_stat_east.q[12]``) and the data slews now pass, and so does flat skew.

What it decided
---------------

* Compact leaf groups close the clock items that three rounds of balance
  offsets did not (top-13, top-15, top-16): the slow pin was a split-leaf
  artefact, not a routing one.
* The 35% slew margin after global route leaves no pin over the limit
  after the ECO's two swaps, at a cost of 314 more repair buffers and
  setup -61.0 ps instead of -50.6 ps at global route; the ECO stage still
  reached +25.2 ps.
* Hold at ports is only as good as the hold buffers after global route,
  whose 5 ps margin was taken up here by extraction: this path had
  positive slack at global route and -5.9 ps in sign-off. The ECO stage's
  buffers are on by default from 30b3ca4; their detailed route has not run
  to its end on this layout. On the same routed database (top-17's scratch
  folder, identical to top-18's), the buffered ECO put in 10 slew and 6 hold
  buffers and read hold +3.4 ps at FF on its own timing. Its detailed
  route, at 8 threads beside a CI run, took 1 h 34 min (the whole ECO
  stage 5,990 s) and ended with no violations; the finish stage then read
  setup +25.4 ps and hold +3.6 ps at FF. ``signoff run --only
  slack,clocks,electrical,parasitics`` on that database, in a copy of this
  build: hold +4.8 ps at FF (``scan_in[36]`` into
  ``u_estimator.u_vote.word_carry_q[5]/SI``), setup +25.4 ps, clocks pass,
  but electrical fails: 7 pins over the slew limit at SS, worst
  ``_20852_/C`` at 495.8 ps and ``wire20584/Y`` at 477.8 ps (314.3 ps
  before this ECO), and 1 at TT. ``wire20584`` is one of the ECO's slew
  buffers; the cause, presumably its legalization into the fillers' gaps
  away from where it was meant to go, was not looked into. This is not a
  clean run and not a sign-off of record.

The ECO's slew buffers, and a third try without them
----------------------------------------------------

The ECO stage's ``repair_design`` had no parasitics for the routed nets
(``EST-0027`` in its log) and fell back to wire load models. It found 10
slew misses where the stage's own timing on the extracted parasitics read
none after the swaps, and buffered each of the 10 nets with an
``HB1xp67`` placed near the driver, about 120 um from the one load:
``wire20584`` sat at (278.7, 179.6) um and drove ``_20852_/C`` at (387.4,
191.7) um. That was the cause of the 7 slews, not the legalization; every
new cell moved within its diamond search.

Commit 6cd4b63 takes ``repair_design`` out of the ECO stage, which keeps
its threshold swaps for slews and adds hold buffers only. The third try ran
that stage on the same routed database and extraction at 6 threads, beside
the clean run top-19's slice and top stages: 13 setup, 7 hold and 2 slew
swaps, 6 hold buffers, 6 cells placed and 11 nets routed again. The stage
read setup +25.2 ps and hold +3.4 ps at FF after its edits; its detailed
route took 2 h 12 min and ended with no violations (the whole stage 8,182
s). The finish stage read setup +25.4 ps and hold +3.5 ps.

``signoff run --only slack,clocks,electrical,parasitics`` on that database,
in a copy of this build at d9d46c1 (``signoff/pending`` empty): all four
pass.

.. list-table:: Third ECO try, sign-off's slack, clocks and electrical
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - setup, func, SS
     - +25.4 ps, ``u_estimator.u_vote.settled`` to
       ``u_estimator.u_divider.remainder[3]``
     - 0
   * - hold, func and shift, FF
     - +4.8 ps, ``scan_in[36]`` to
       ``u_estimator.u_vote.word_carry_q[5]/SI``
     - 0
   * - port skew, isp_clk, SS
     - 33.9 ps
     - 47.15 ps
   * - clock slew, TT
     - 54.0 ps
     - 60 ps
   * - data slew, SS
     - 314.3 ps on ``_20852_/C``, no pin over
     - 320 ps
   * - capacitance
     - 15.8 fF at FF on ``_21101_/Y``
     - 23.04 fF

DRC, LVS, IR and the rest of sign-off were not run on this database, nor
were the project's own checks, and it is not a clean run; it tested the
ECO stage before the clean run top-19.
