eco-1: release 1.1's functional ECO on release 1.0's final top
==============================================================

Release 1.1 ends every AHB transfer to an unlisted word with ERROR and reads
``ID`` as ``0x41574202`` (doc/interface.rst, Register map). The change is
made as an ECO on release 1.0's final top database (top-19's build). The
RTL and bench changes are ``eco/rtl.patch`` and ``eco/bench.patch``, and the
ECO itself is ``eco/edit.tcl``.

The edit
--------

The block has no spare cells, so the ECO adds new cells and changes the
base layers where it adds them. Its logic, 18 RVT cells, is derived by hand
from the RTL change and found by register and port names in the database:

* The decode of the listed words from ``haddr[11:2]`` (behind their input
  buffers), 7 cells. With ``hready``, ``hsel``, ``htrans[1]``, ``hresetn``,
  ``waiting`` and ``hreadyout`` it forms ``error``, the condition in which
  release 1.0 accepts a transfer and release 1.1 answers ERROR. ``hresp``
  takes ``hresp_next = old | error`` and ``waiting`` takes ``waiting_next =
  old & ~error``, so no request is raised, 5 cells.
* The ID bits: ``access_word`` = 0 while ``request_seen & ~acknowledge``
  selects the read, 4 cells, clears ``return_data[0]`` and sets
  ``return_data[1]`` as they load, 2 cells.

Each new cell takes the fill cells at the nearest stretch of a row that
holds only fill, near the cells that it connects, and the rest of the freed
stretch gets new RVT fill. No other cell moves. Every touched net (the new
ones, the nets that gain a load and the old D nets of the four registers)
loses its wires and is routed again, by incremental global route and a
detailed route of the whole top.

Estimate before the run
-----------------------

From the placement trial on release 1.0's final top (the edit without
routing, written out and given to ``signoff run --only equiv,frozen`` in a
scratch copy). Sign-off counts no fill cells, so the 60 fill cells that the
new cells replaced and the 13 that fill the rest of their stretches are
not among its figures. The sign-off configuration's goals take these
estimates as their bounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - From
   * - cells_added
     - 18
     - the trial's frozen check
   * - cells_removed
     - 0
     - the trial's frozen check
   * - cells_moved
     - 0
     - the trial's frozen check
   * - nets_rerouted
     - 50
     - the nets that the edit touches: 18 new, 32 existing

In that trial, equivalence of the edited netlist with the patched RTL's
synthesis (``files.synth``) passed, 6 of 6 items, compared with
``scan_en`` = 0.

Routing only the touched nets
-----------------------------

The top's ECO stage of top-19 spent 1 h 10 min in detailed route for six
hold buffers, since the router's first pass runs over the whole top. We
tried to keep the route to the touched nets' area with a script on OpenDB
(``eco/route_touched.py``, commits 20e40c4 to 7931157): a cut-down copy of
the top keeps the cells within 15 um of each touched net's pins, every
other net becomes a special net with its wires there as special wires, the
touched nets are routed in a fresh session and their wires are spliced into
the full database, whose other 33,572 nets were checked to be byte for
byte unchanged. Routing took 2 min 11 s at 8 threads, against 68 min that
the first pass of a plain detailed route was heading for at 4 threads
(stopped at 30 min, 40% done, 17.5 GB).

The first ECO run on that route passed equivalence, frozen, timing and
every own check, and failed sign-off's DRC and routing on corner spacing:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2244 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (533.79, 207.50) in awb_top, ...
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (539.99, 210.84) in awb_top, ...
   FAIL  routing      5 of 7 items passed, 2613 s
           fail rules/Corner_Spacing/M2: 3 ... _01836_ and _08606_ at 533.790 207.495 um, ...

Everything else of that run passed: equivalence with the patched RTL's
synthesis, the bench and gate-level simulation with ``top:unlisted``,
coverage and mutants on the patched RTL, frozen (ports, pins, pin order,
outline, clock tree, placement), slack, clocks, electrical, IR drop and LVS,
27 checks in all, and every project check on the ECO's top (flat timing,
flat clock, SLVT share, scan shift through all 40 chains, the four-state
reset simulation and the latency bounds on the patched RTL).

.. list-table:: Release 1.0 and the first ECO run (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - release 1.0 (top-19)
     - first ECO run
   * - top setup at SS, hold at FF (ps)
     - +25.4, +4.8
     - +25.4, +4.8
   * - flat setup at SS, hold at FF (ps), both modes
     - +0.5, +2.8
     - +0.5, +2.8
   * - flat register skew, insertion (ps)
     - 84.1, 433.8
     - 84.1, 433.8
   * - new decode, ``haddr`` to ``hresp`` and ``waiting`` (ps, setup SS / hold FF)
     - (not present)
     - +814.1 / +37.3
   * - new ``ID`` bits, held word to ``return_data`` (ps, setup SS)
     - (not present)
     - +229.7
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     -
     - 18, 0, 0, 50 (goals 18, 0, 0, 50: met)
   * - SLVT share of the top
     - 1.6%
     - 1.6%
   * - sign-off DRC and routing
     - pass
     - 6 corner-spacing violations

The decode's input budget is the AHB-Lite 1.25 ns of the 2.5 ns ``hclk``
period, and its path from ``haddr[4]`` through 8 of the new cells into
``hresp`` arrives at 1,650.8 ps against 2,465.0 ps required. The ``ID`` path
is an existing crossing from the ``hclk`` held word into ``isp_clk``, bounded
by the SDC's one-period maximum delay.

Each pair was a touched net against a held one: in the cut-down copy the
router kept no corner spacing to the special wires, and it reported no
violation there. The router's own checker (``drt::check_drc``) on the full
database found exactly these, against release 1.0's final top in the same
box. Three fixes were tried, each judged by that check:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - route again with the held nets named by a new violation also routed
     - 9 new violations, then 6 more against other held nets after 9 were
       released, so it does not converge
   * - held wires widened by 4 nm on every side, for the router only
     - the router stopped at 47 violations in the cut-down copy, against
       pins and held wires that it cannot move
   * - held nets left as ordinary routed nets in the cut-down copy
     - the first pass reached 33,000 violations at 40%, since their wires
       end at cells that the copy leaves out

OpenROAD offers no detailed route of chosen nets that keeps every rule
against the wires around them, so the ECO routes with a detailed route of
the whole top, as the flow's own ECO stage does.

The full detailed route
-----------------------

The first full detailed route of the edited top stopped in its third
iteration, 1 h 35 min after the edit began, on a pin of a net that the edit
had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_estimator.gain_max\[4\]$_DFFE_PP_/SE does not have access point

This is the stop that the top's own ECO stage handles by removing that
net's wires too and routing again. ``eco/edit.tcl`` now does the same, and
takes the scan enable net of that pin with the touched nets from the
start, so the nets routed again are 51; the goal moved to 51 before the
next run.

A full route with that change started at once and was stopped after
1 h 40 min, in its first repair iteration with 85
violations. The next one, eco-2, routed clean in 1 h 14 min and signed off
(runs/eco-2.rst).

Not done
--------

* The change's tests found no fault in the patched RTL, so the design
  review table has no new row.
