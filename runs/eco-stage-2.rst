eco-stage-2: a clean splice and the slews left by the swaps on top-21's ECO
==========================================================================

The top's ECO stage (``make top-eco``) repairs timing on the routed top by
threshold swaps and hold buffers, routes only the nets without wires in a
cut-down copy of the edited top, splices their wires back and runs the
router's checker over their windows on the full top. On top-21 the edit made
83 setup, 1 hold and 4 slew swaps and placed 6 hold buffers, and 11 nets
were routed alone. The checker then found one new corner spacing on M3, so
the stage fell back to a route of the whole top. The edit also left two pins
over the 320 ps slew limit at SS. We found the cause of the corner spacing,
made the stage route such slews away, and ran both on copies of top-21's
files.

Every run below starts from ``routed.odb`` and ``eco_input.spef`` of
top-21, or from its ``eco_edited.odb`` and ``eco_nets.txt``, copied into our
own build folder. The steps ran by hand with the environment of the make
rule at THREADS=4, on a machine that ran another top's stages beside them.
No route of the whole top was run. The driver ran with ``--no-whole-top``,
a new option that fails where the stage would otherwise fall back.

The corner spacing after the splice
-----------------------------------

The violation lies between the new wire of ``net14477`` and the held net
``_14287_``, well inside the window of ``net14477`` (499.4 to 550.9 um by
183.0 to 283.8 um), and the copy holds the neighbour's shapes exactly. The
held wire ends on M3 in a via enclosure and a router patch (531.072 to
531.090 um by 198.368 to 198.379 um), and the new wire ends 18 nm to the left
and 8 nm lower, 19.7 nm corner to corner against the 20 nm of M3's
CORNERSPACING rule:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:_14287_ net:net14477
   	bbox = (531.0540, 198.3600) - (531.0720, 198.3680) on Layer M3

The router's checker on the routed copy (``scratch_routed.odb``, box 530 to
532 um by 197 to 199.5 um) reports nothing there. The router reads a special
wire of shape type NONE as a path along its centre line whose ends stick
out by half its width, so in the copy the patch ran from 198.359 to
198.388 um. The two wires then overlap by 1 nm in height and sit 18 nm apart
side by side, which is legal, and the corner the full top has does not
exist. Every held wire segment was longer by half its width at each end in
the copy (9 nm on M2 and M3). With the same held shapes rewritten as COREWIRE,
whose ends the router keeps flush, its checker reports the violation in the
copy too.

The copy now draws the held shapes as COREWIRE (``HELD_SHAPE`` in
``flow/top/eco_route.py``). Only the copy has them, since the splice copies
the wires of the routed nets alone. The checker on the full top, the
comparison of the edited and spliced tops and the fallback stay as they
were.

To see the fix on more than one corner, we took 48 more nets from top-21's
edited top at random (2 to 4 pins, pins within 20 um, all within the
windows of the 11 nets), removed their wires and routed the 59 nets alone,
once with flush held wires and once with the old shape type. Both routes
ended with no violation in the copy. On the full top the flush copy added
none, and the old one added five corner spacings, three on M2 and two on M3.
The route in the copy took 84 s each time, and the driver 258.5 s to the
final database with flush wires and 234.9 s to its failure with the old
ones:

.. code-block:: text

   violation on the spliced top: Corner Spacing, net:_13159_ net:_13164_, (518.8910, 204.8220) - (518.8940, 204.8400) on Layer M2
   violation on the spliced top: Corner Spacing, net:net17757 net:net17603, (531.0540, 219.2990) - (531.0720, 219.3020) on Layer M3

Slews over the limit
--------------------

Both pins are the inputs of repeaters on the far side of slice 0. Their nets
leave a driver at x = 9 um, west of the slice, climb on M3 to the die's top
edge, run 116.6 and 117.2 um on M2 in the 1.2 um between the slice (top at
347.88 um) and the die (349.11 um), and come down on M3 at x = 126 um. The
routing stage's global route guided them there. The slice's abstract blocks
M1 to M5 over its whole area and has no rows, so no repeater can stand
between the two ends, and the resistance of M2 sets the slew:

.. code-block:: text

   wire20262/A                           320.00  346.43  -26.43 (VIOLATED)
   wire20255/A                           320.00  322.18   -2.18 (VIOLATED)

A larger driver does not clear both. We swapped each driver in place on the
edited top with the routed parasitics:

.. list-table:: Slew at the load (ps, SS) against the SLVT driver
   :header-rows: 1

   * - Driver
     - BUFx6f
     - BUFx8
     - BUFx12f
     - BUFx16f
     - BUFx24
   * - ``wire20263``, load ``wire20262/A``
     - 346.4 (as built)
     - 338.1
     - 329.5
     - 325.5
     - 322.3
   * - ``wire20256``, load ``wire20255/A``
     - 336.8
     - 329.7
     - 322.2 (as built)
     - 318.8
     - 317.6

The repair step now takes the pins that the swaps leave over the limit
(``slew_pins`` in ``flow/eco_steps.tcl``), removes the wires of their nets
and lists them in ``eco_raised_nets.txt``. Clock nets are left alone. In the
cut-down copy these nets take their guides from a second global route on
M4 to M7, the clock's layers, and every other net keeps the guides of the
first. The layers are set back to M2 to M7 before the detailed route. Left
at M4 to M7, the router stopped on ``net20261`` in the channel west of the
slice, which the held wires fill, and two more gcells of pin guide on M1 to
M5 around each pin did not help:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net20261 in worker of routeBox ( 7980 319200 ) ( 11970 323190 ).

The same guides routed clean in a session that had not set the layers, so
the detailed router appears to take its layer range from the last
``set_routing_layers``. With the layers set back, both nets crossed the
slice on M6:

.. code-block:: text

   [eco_route stage_route   126.9 s] raised net net20261: M2 0.0 um, M3 0.1 um, M4 0.2 um, M5 8.2 um, M6 116.6 um
   [eco_route stage_route   126.9 s] raised net net20254: M2 0.0 um, M3 0.4 um, M4 0.2 um, M5 14.9 um, M6 116.9 um

Results
-------

Run A is top-21's own edit (its ``eco_edited.odb``) routed by the driver
with the held shapes flush. Run B is our repair step on top-21's
``routed.odb`` and ``eco_input.spef`` with both changes, then the driver.
The repair step of run B made the same 83, 1 and 4 swaps and 6 buffers as
top-21 and raised 2 nets, so 13 nets were routed. Each final database was
then extracted with the ECO's own extraction settings and timed with the
top's SDC, by hand, since the finish stage is a make stage of the whole top.

.. list-table:: top-21's ECO
   :header-rows: 1

   * - Figure
     - top-21
     - run A
     - run B
   * - nets routed alone, raised
     - 11, 0
     - 11, 0
     - 13, 2
   * - router's violations in the copy at its end
     - 0
     - 0
     - 0
   * - checker's violations on the edited and spliced top
     - 86 and 87 in 3 boxes
     - 86 and 86 in 3 boxes
     - 104 and 104 in 4 boxes
   * - new violations after the splice
     - 1 (corner spacing), whole top routed next
     - 0
     - 0
   * - antenna violations on the routed nets
     - 0
     - 0
     - 0
   * - setup WNS at SS, extracted final top (ps)
     - not extracted
     - +10.8 (TNS 0)
     - +10.8 (TNS 0)
   * - hold WNS at FF and at SS, extracted (ps)
     - not extracted
     - +3.6, +29.9
     - +3.6, +29.9
   * - max slew violations at SS, extracted
     - 2 in the repair step
     - 2
     - 0
   * - slew at ``wire20262/A`` and ``wire20255/A`` (ps)
     - 346.4, 322.2 in the repair step
     - 346.4, 322.2
     - 59.3, 60.8
   * - setup and hold slack at ``wire20262/A`` (ps)
     - not extracted
     - +509.6, +184.2
     - +646.4, +85.5

.. list-table:: Time of each step (s, 4 threads; top-21 at 8)
   :header-rows: 1

   * - Step
     - top-21
     - run A
     - run B
   * - repair step
     - 59.2
     - (top-21's edit)
     - 53.0, peak 4.0 GB
   * - copy
     - 21.9
     - 20.5
     - 23.8
   * - route in the copy
     - 42.0
     - 51.4
     - 126.9
   * - splice
     - 9.2
     - 7.6
     - 8.7
   * - checker, edited and spliced top
     - 36.5, 37.4
     - 43.8, 44.0
     - 51.7, 53.1
   * - fill, writing and the check for nets without wires
     - (whole top routed instead)
     - 22.3
     - 22.9
   * - route driver in all, peak memory
     - 152.7 to the fallback
     - 193.4, 12.8 GB
     - 291.4, 12.8 GB
   * - extraction and timing of the final top
     - not run
     - 42.1, 2.1 GB
     - 41.6, 2.1 GB

An earlier run of A in the main build folder gave the same checker figures
in 195.5 s, and its final database was not kept. The peak memory of the
driver is that of the checker sessions on the full top. The setup slack
through ``wire20262/A`` grows by 137 ps and its hold slack shrinks by 99 ps,
since the path lost most of its wire delay. Both stay far from their
limits.

Not checked
-----------

* No route of the whole top ran, and no make run of ``top-eco``. The
  fallback route of the whole top does not raise the listed nets. It
  routes them on the guides of the edited top, which the repair step does
  not raise, so they can end on M2 again.
* The finish stage, GDS and sign-off did not run on either final database.
  Sign-off's DRC, its electrical check and its timing were not read, and the
  extraction above is the ECO's, run by hand.
* Nothing checks that a raised net keeps off M2 and M3 after the detailed
  route. The driver logs each raised net's length per layer, and the
  extracted slews above are the only proof for these two nets.
* The checker finds 86 violations in run A's boxes on the edited top, which
  the routing stage reported clean. They are the same before and after the
  splice and were not looked into.
* Flush held wires were tried on top-21's 11 nets and on the 59 nets of the
  test above. The 59 and 78 nets of eco-stage-1 on top-20 were not routed
  again.
* ``--no-whole-top`` and the new failures of the guide merge (a net count
  that does not match, a raised net without guides) were each seen to fail
  once, on run B's first try and on a broken guide file and a raised list
  with an unknown net.
