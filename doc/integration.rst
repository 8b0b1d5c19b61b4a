Integration notes
=================

These notes are for the chip team that places Acacia-AWB in the ISP. The
block is delivered as one hard macro, ``awb_top``, which contains the eight
``awb_slice`` partitions. Ports and registers are specified in the interface
note.

Views
-----

``make handoff`` builds both levels and writes each release's views to a
folder of its own under ``build/handoff``, with a manifest
(``MANIFEST.txt``) that gives the release, the commit and the run, and the
size and SHA-256 of every file. ``make handoff-check`` checks a folder
against its manifest, and integration should run the same check on what it
receives.

Release 1.0 was written at commit 3d8e519 from the build of run top-19, the
clean ``make signoff`` of commit d9d46c1 that signed off both levels
(runs/top-19.rst, runs/release-1.0.rst). No file that a stage reads changed
between the two commits, and ``make handoff`` wrote only views. The slice's
LEF and Liberty in the hand-off are the files that the top was built and
signed off with.

The clean run top-20 rebuilt both releases at commit c46f475 from an empty
build folder, signed both off and wrote them again (runs/top-20.rst). Its
folders hold the same files with the same content, apart from the dates in
the GDS and SPEF files and the order of two derate lines in release 1.1's
slice SDC files.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Checked by
   * - GDS, both levels
     - KLayout from the final DEF, the slice's GDS merged into the top's
     - sign-off DRC and LVS at each level; the top's LVS traces the slice
       to its pins only
   * - LEF abstract of the slice, outline LEF of the top
     - OpenROAD ``write_abstract_lef`` on the routed database
     - the top's flow places and routes against the slice's abstract
   * - Liberty at SS, TT and FF, both levels
     - OpenROAD ``write_timing_model``, one corner a session, on the SDC
       without a driving cell on the clock pin and with extracted
       parasitics
     - the top's sign-off times the slices on the slice's views; flat timing
       of both netlists agrees with it within about 4 ps on hold at the
       slice's input pins (the view is the kinder)
   * - netlist, both levels
     - OpenROAD ``write_verilog`` on the final database
     - sign-off equivalence to the RTL and gate-level simulation; the scan
       shift simulation of all 40 chains
   * - SPEF, one a level, linked under each corner's name
     - OpenROAD extraction with the platform's rules and via resistances
     - sign-off extracts on its own and times with that; the kit has one
       set of extraction rules for every corner
   * - SDC for func and shift at SS, TT and FF, both levels
     - the project's SDC read on the routed database, one mode and corner a
       session, written out with the port budgets as numbers
     - the sign-off runs use the project's SDC itself
   * - port budget tables and the as-built bus plan
     - ``make port-budgets`` and ``make bus-plan`` on the routed levels
     - not a check; figures from flat timing and the routed database

Release 1.1 is written to ``build/handoff/release-1.1`` with its own
manifest. Its slice views are release 1.0's, and its top is release 1.0's
final top with the ECO of run eco-2 (runs/eco-2.rst), which ``signoff``
signs off as ``awb_top_eco``. What changes for integration:

* An AHB-Lite transfer to a word that the register map does not list
  (``0x01C``, ``0x060`` to ``0x3FC``, ``0x800`` to ``0xFFC``) gets the
  two-cycle ERROR response and has no effect. In release 1.0 it got OKAY,
  read zero and ignored writes. Software that probes unlisted words must
  expect a bus error.
* ``ID`` reads ``0x41574202``, against ``0x41574201`` in release 1.0.
* The top's outline, pins, clock tree and every placed cell of release 1.0
  are kept. The ECO adds 18 cells in the east region and routes the nets
  that they touch again, so the top's GDS, netlist, SPEF and Liberty differ
  from release 1.0's. Its LEF abstract is identical to release 1.0's, and
  sign-off reads the same worst slack, port skew and clock arrivals in
  eco-2 as in top-19. The port budget tables and the bus plan were not
  run again for release 1.1, which holds none.

Every timing figure that involves an SRAM rests on its typical-only view,
derated by 10% at both levels, and is an estimate.

Placement and pins
------------------

* The camera buses enter and the gain buses leave on the west edge. From
  north to south the pins come in camera order, each camera's 52 input pins
  followed by its 25 gain pins (camera 0 at the north corner, gain 7 at the
  south corner, 616 pins in all), so the front end of camera i should face
  its group.
* On the east edge, from north to south: the scan pin pairs of chains 0 to 15,
  ``hclk`` and ``hresetn``, the AHB-Lite slave (``hsel``, ``htrans``,
  ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``, ``hreadyout``,
  ``hresp``, ``hrdata``), ``irq_ready`` and ``irq_error``, ``scan_en`` and
  ``test_mode``, then the scan pin pairs of chains 32 to 39 and 16 to 31.
* ``isp_clk`` and ``isp_rst_n`` enter at the south end of the middle
  vertical channel. The ISP clock root should drive this pin with the same
  insertion as the front ends and the 3A controller.
* The block uses M1 to M7 for signals. M8 and M9 carry its power mesh.

Power
-----

* The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. The M9
  straps are 1.5 um wide at a 5 um pitch per net.
* The mesh is meant to be fed from bumps on a 50 um grid per rail, the VSS
  grid offset by 25 um in x and y from the VDD grid and both centred on the
  block, with a 16 um pad on every M9 strap of its net that it covers. The
  top's IR-drop figures are taken with exactly these feed points.
* The static IR-drop limit of 3% per rail is shared as 1.0% inside each slice
  and 2.0% in the top's grid, since the drops add. The SRAM views carry no
  power, so the estimates are 2.5 mW per 256x128, 1.5 mW per 256x64 and
  2 mW per 128x64 macro.

Drivers and loads
-----------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
with a 10 fF load, at both levels. A driver or a wire much weaker than this on
the chip side eats into the port budgets below. The slice's Liberty views are
written without a driving cell on ``isp_clk``, which the model would count
into every arc, and with the slew that the top delivers at the slice's clock
pin (24 ps at FF, 26 ps at TT, 28 ps at SS).

Clocks and resets
-----------------

* ``isp_clk`` is 1.06 GHz. Insertion from the pin to any sink is capped at
  595 ps at SS with the 5% late derate, and register skew at 100 ps across
  both levels. Before derate the cap is shared as 280 ps from the top's pin
  to the slices' clock pins, 250 ps inside a slice and 37 ps of margin.
* In run top-19, at SS without derate, the slices' clock pins are reached
  after 226.7 to 230.9 ps and the top's own registers after 326.1 to
  406.2 ps. A slice's registers follow its pin by 170.6 ps at most, with
  35.7 ps of skew among them. With derate, flat timing reads 433.8 ps of
  insertion and 84.1 ps of register skew, within both caps. The flat clock
  arrivals by register group are in runs/awb_top_clock_groups.txt.
* ``hclk`` is asynchronous to ``isp_clk`` and runs at up to 400 MHz. Its
  registers are reached after 71.2 to 76.3 ps (top-19).
* ``isp_rst_n`` may be asserted asynchronously. Hold it for at least 64
  ``isp_clk`` cycles with ``hclk`` running.
* ``hresetn`` must be released synchronously to ``hclk``, as usual in AMBA
  systems. Hold it for at least 16 ``hclk`` cycles with ``isp_clk`` running.

Port timing
-----------

The block's own budgets are the specification's, and count from the mean
clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Worst slack in top-19, setup SS / hold FF (ps)
   * - ``cam<i>_*``
     - ``isp_clk``
     - input delay 425 ps
     - 167.1 / 31.2
   * - ``gain<i>_*``
     - ``isp_clk``
     - output delay 470 ps
     - 272.0 / 26.9
   * - ``irq_ready``, ``irq_error``
     - ``isp_clk``
     - output delay 520 ps
     - 139.7 / 114.6
   * - AHB-Lite inputs
     - ``hclk``
     - 1.25 ns
     - 677.0 / 16.6
   * - AHB-Lite outputs
     - ``hclk``
     - 1.25 ns
     - 944.5 / 66.3
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 10% of the 10 ns shift clock
     - 5,259.6 / 5.1

One set of slice budgets serves all eight positions: every slice port except
the clock, reset and test ports has 660 ps (70% of the period) outside the
slice in both directions, against the mean clock arrival of the slice's
registers. The table gives the top's worst slack through each group of slice
pins in each position, from flat timing of both netlists (``make
port-budgets``, run top-19, func mode; a dash is a side with no timed path).

.. list-table:: Worst slack at the slice pins, func mode (ps, setup SS / hold FF)
   :header-rows: 1

   * - group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - u_slice4
     - u_slice5
     - u_slice6
     - u_slice7
   * - camera (cam_*)
     - 637.0 / 3.0
     - 628.7 / 2.8
     - 565.3 / 13.5
     - 635.0 / 5.6
     - 616.5 / 3.4
     - 634.9 / 3.8
     - 568.4 / 14.9
     - 611.3 / 7.3
   * - configuration (cfg_*)
     - 327.9 / 142.5
     - 491.5 / 45.3
     - 467.9 / 47.7
     - 305.4 / 107.5
     - 325.7 / 114.5
     - 491.2 / 54.0
     - 497.1 / 52.6
     - 312.4 / 120.5
   * - readback address (rb_req, rb_addr)
     - 403.1 / 74.3
     - 516.2 / 23.1
     - 388.1 / 58.7
     - 279.2 / 120.5
     - 398.3 / 76.4
     - 516.3 / 17.6
     - 399.8 / 71.8
     - 277.1 / 106.1
   * - readback data (rb_data)
     - 534.3 / 91.1
     - 660.0 / 59.4
     - 632.3 / 58.0
     - 636.4 / 22.7
     - 521.1 / 105.0
     - 661.3 / 62.4
     - 630.0 / 58.6
     - 635.8 / 22.2
   * - status (st_start, st_done)
     - 515.1 / 150.5
     - 621.8 / 78.8
     - 581.6 / 79.0
     - 610.8 / 34.5
     - 515.1 / 146.6
     - 628.9 / 77.2
     - 595.5 / 74.6
     - 617.3 / 29.4
   * - test (scan_*, test_mode)
     - 149.4 / 245.2
     - 242.3 / 143.7
     - 238.6 / 72.7
     - 441.1 / 26.6
     - 107.9 / 222.2
     - 152.5 / 158.7
     - 256.4 / 72.5
     - 409.1 / 43.0
   * - reset (isp_rst_n)
     - 562.1 / -
     - 645.6 / -
     - 700.1 / -
     - 569.7 / -
     - 562.4 / -
     - 594.4 / -
     - 701.9 / -
     - 569.5 / -

The spread between columns follows the distance to each group's station.
The configuration stations stand in the middle of the horizontal channel, so
the outer columns (slices 0, 3, 4 and 7) have 140 to 190 ps less setup
slack than the inner ones. The readback address station is in ch1 and reaches the
east column (slices 3 and 7) last. The scan pins are on the east edge, so the
west column (slices 0 and 4) has the least setup slack on its test pins and
the east column the least hold.

The same sessions give the top's own port groups by the slice whose camera,
gain bus or scan chain they belong to:

.. list-table:: Worst slack at the top's ports, func mode (ps, setup SS / hold FF)
   :header-rows: 1

   * - group
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - slice 4
     - slice 5
     - slice 6
     - slice 7
     - top
   * - camera inputs (cam*)
     - 167.1 / 33.7
     - 198.2 / 33.4
     - 218.4 / 31.2
     - 200.9 / 33.4
     - 191.8 / 33.0
     - 211.7 / 31.3
     - 217.0 / 32.1
     - 197.0 / 34.8
     -
   * - gain outputs (gain*)
     - 308.9 / 34.0
     - 322.8 / 26.9
     - 318.9 / 30.4
     - 272.0 / 31.6
     - 320.7 / 31.6
     - 309.4 / 26.9
     - 306.1 / 29.9
     - 278.2 / 31.0
     -
   * - interrupts (irq_ready, irq_error)
     -
     -
     -
     -
     -
     -
     -
     -
     - 139.7 / 114.6
   * - AHB-Lite inputs
     -
     -
     -
     -
     -
     -
     -
     -
     - 677.0 / 16.6
   * - AHB-Lite outputs
     -
     -
     -
     -
     -
     -
     -
     -
     - 944.5 / 66.3
   * - scan inputs (scan_in)
     - 187.1 / 245.2
     - 283.6 / 143.7
     - 391.5 / 72.7
     - 520.5 / 26.6
     - 141.6 / 222.2
     - 321.9 / 158.7
     - 415.1 / 72.5
     - 554.1 / 43.0
     - 553.3 / 4.8
   * - scan outputs (scan_out)
     - 149.4 / 256.1
     - 242.3 / 223.4
     - 238.6 / 243.4
     - 441.1 / 131.0
     - 107.9 / 290.7
     - 152.5 / 257.9
     - 256.4 / 235.2
     - 409.1 / 157.6
     - 562.9 / 86.4
   * - reset (isp_rst_n)
     -
     -
     -
     -
     -
     -
     -
     -
     - 562.1 / -

Software
--------

A typical start-up is:

#. Release both resets and wait until a read of ``ID`` returns OKAY.
#. Select the cameras to program in ``SLICE_SELECT``, write their gate,
   zone, histogram window and locus registers through the ``SLICE_CFG``
   window, and write ``COMMIT`` last. The set takes effect at each camera's
   next frame start.
#. Set ``EST_CTRL`` and ``GAIN_LIMIT``, then enable the interrupts in
   ``IRQ_ENABLE``.
#. On ``irq_ready``, read ``IRQ_STATUS``, read ``GAIN`` i for each camera
   whose bit is set, and clear the bits by writing them back.

The gains also appear directly on each camera's gain bus with a one-cycle
valid, so the gain stage needs no software. ``irq_error`` reports an overrun,
which is a frame that started before the previous frame's gains were sent.
The sensor's vertical blanking must give at least 40,000 ``isp_clk`` cycles
from end of frame to the next start of frame.

Test
----

There are 40 scan chains, each on its own ``scan_in`` and ``scan_out`` pin.
Chains 0 to 31 run through the slices (four each), 32 to 38 through the
top's ``isp_clk`` logic and 39 through its ``hclk`` logic. In shift mode,
``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns.
