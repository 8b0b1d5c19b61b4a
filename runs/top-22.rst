top-22: trials of the top's clock balance on top-21's placement
================================================================

top-22 is a set of partial runs of the top's tree and routing stages on
top-21's placed database and slice views, made to find why the balance
measured at the tree stage did not hold through the routing stage's global
route (runs/top-21.rst: flat skew 148.6 ps at the routing stage against
96.5 ps at the tree stage). No trial went past the routing stage's global
route and none was signed off. Their build folders are not kept; the
figures below were read from their logs.

Cause
-----

OpenROAD's global router applies the clock layer range (M4 to M7) to the
clock's non-leaf nets only. A leaf net is routed as a signal net, from M2
up. The tree builder had left leaves up to 121 um wide along the channels
(for example ``clknet_leaf_2`` in ``channel_east``: 22 sinks, 90 um of guides
on M2). Between the tree stage's global route and the routing stage's, such
a leaf's guides changed layers, and the region moved with it: in trial a,
``channel_east`` read 353 to 477 ps on the balance route and 316 to 380 ps on
a fresh route of the same netlist. No register moves after placement (the
locations were compared between ``place.odb`` and ``cts.odb``), so the
change is in the wires alone.

The slice branch showed the second cause: the two column halves take
different layers along the channel, and their slice pins came 36 to 42 ps
apart in top-21.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - leaf copies at 40 um, leaves with dummy loads left alone (24 copies);
       slice columns sized per column
     - tree stage passed; the routing stage stopped with EST-0104
       (invalid parasitics) in its repair after the column swaps
   * - b
     - leaf copies at 30 um, leaves with dummy loads included (75 copies);
       column drivers and delay buffers chosen per column where they fit
     - tree stage: columns 233.2 to 234.1 ps, flat skew about 65 ps on a
       fresh global route (table below); setup +1.3 ps, hold at FF +5.0 ps,
       slice pins 237.7 to 245.1 ps, 2,222 hold buffers. Routing stage
       stopped with EST-0104
   * - c
     - b's tree stage; routing stage with the columns sized again and a
       region trim against a fresh target
     - columns 235.8 to 237.1 ps; trim target 420.4 ps: ``channel_east``
       one delay buffer added (398.8 to 422.2 ps), ``ch1`` one threshold
       swap (425.6 to 417.2 ps), ``ch2`` one delay buffer added (396.1 to
       419.8 ps); then EST-0104 in the repair
   * - d
     - c with a placement estimate before the routed estimate, which is
       the only call that clears the invalid mark that a swap leaves
     - did not finish: it stopped with the machine. The clean run top-23
       is its first full run

``estimate_parasitics -global_routing`` alone does not clear the invalid
mark left by ``swapMaster``; ``estimate_parasitics -placement`` does, and
the routed estimate then comes back.

Regions at the tree stage, trial b
----------------------------------

Arrivals at SS without derate on a fresh global route of trial b's tree
stage database (ps). The balance route and the fresh route agree within
about 9 ps on each region's middle, against up to 100 ps before the leaf
copies.

.. list-table::
   :header-rows: 1

   * - Region
     - earliest
     - latest
   * - ``east``
     - 380.7
     - 443.6
   * - ``channel_east``
     - 397.9
     - 426.8
   * - ``west``
     - 405.9
     - 429.2
   * - ``ch0``
     - 398.7
     - 425.4
   * - ``ch1``
     - 419.6
     - 431.9
   * - ``ch2``
     - 387.2
     - 446.0
   * - ``slices_west``
     - 392.4
     - 439.3
   * - ``slices_east``
     - 393.0
     - 445.0

Flat skew about 65 ps (380.7 to 446.0 ps), against 96.5 ps at top-21's
tree stage and 148.6 ps at its routing stage.

What went unchecked
-------------------

* No trial was extracted or signed off; the flat clock check runs first in
  top-23.
* Trial c's trim target is recomputed from the fresh route; whether the
  trim holds through detailed routing is read in top-23 only.
* The copies were placed at each group's centroid and legalised with the
  stage's detailed placement; their displacement was not recorded.
