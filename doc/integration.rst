Integration notes
=================

These notes are for the chip team that places Acacia-AWB in the ISP. The
block is delivered as one hard macro, ``awb_top``, which contains the eight
``awb_slice`` partitions. Ports and registers are specified in the interface
note.

Views
-----

``make handoff`` builds both levels and writes their views to
``build/handoff``. The release views come from run top-15, the clean run of
commit 7e75412 (runs/top-15.rst), whose slice is signed off and whose top is
not (the README lists what is open).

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
* In top-15, at SS without derate, the slices' clock pins are reached after
  185.1 to 204.0 ps and the top's own registers after 295.1 to 419.5 ps. A
  slice's registers follow its pin by 170.6 ps at most, with 35.7 ps of skew
  among them. With derate, flat timing reads 440.5 ps of insertion, and
  130.6 ps of register skew, which is over the cap (README, open items).
* ``hclk`` is asynchronous to ``isp_clk`` and runs at up to 400 MHz. Its
  registers are reached after 71.3 to 76.3 ps.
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
     - Worst slack in top-15, setup SS / hold FF (ps)
   * - ``cam<i>_*``
     - ``isp_clk``
     - input delay 425 ps
     - 220.6 / 12.4
   * - ``gain<i>_*``
     - ``isp_clk``
     - output delay 470 ps
     - 307.3 / 21.3
   * - ``irq_ready``, ``irq_error``
     - ``isp_clk``
     - output delay 520 ps
     - 123.2 / 124.1
   * - AHB-Lite inputs
     - ``hclk``
     - 1.25 ns
     - 677.9 / 16.5
   * - AHB-Lite outputs
     - ``hclk``
     - 1.25 ns
     - 944.5 / 62.5
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 10% of the 10 ns shift clock
     - 5,290.8 / 7.5

One set of slice budgets serves all eight positions: every slice port except
the clock, reset and test ports has 660 ps (70% of the period) outside the
slice in both directions, against the mean clock arrival of the slice's
registers. The table gives the top's worst slack through each group of slice
pins in each position, from flat timing of both netlists (``make
port-budgets``, run top-15, func mode; a dash is a side with no timed path).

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
     - 635.5 / 11.7
     - 612.9 / 9.0
     - 545.2 / 9.9
     - 595.1 / 15.2
     - 608.4 / 12.6
     - 616.1 / 13.1
     - 548.9 / 12.9
     - 573.1 / 7.7
   * - configuration (cfg_*)
     - 332.4 / 170.4
     - 466.2 / 66.5
     - 473.3 / 54.6
     - 346.1 / 137.4
     - 330.0 / 142.8
     - 457.2 / 64.3
     - 487.8 / 51.7
     - 338.3 / 123.5
   * - readback address (rb_req, rb_addr)
     - 358.7 / 84.5
     - 477.2 / 26.4
     - 384.1 / 69.1
     - 260.8 / 122.1
     - 356.5 / 102.3
     - 498.8 / 28.5
     - 380.5 / 87.7
     - 265.5 / 127.3
   * - readback data (rb_data)
     - 577.9 / 75.7
     - 706.4 / 38.5
     - 674.6 / 38.6
     - 593.9 / 33.4
     - 585.2 / 72.7
     - 709.9 / 41.0
     - 671.4 / 39.2
     - 609.6 / 29.5
   * - status (st_start, st_done)
     - 556.9 / 125.5
     - 670.2 / 57.2
     - 635.5 / 59.4
     - 618.1 / 36.9
     - 563.4 / 126.0
     - 675.6 / 55.8
     - 638.1 / 55.1
     - 626.5 / 30.5
   * - test (scan_*, test_mode)
     - 148.2 / 227.1
     - 252.7 / 176.5
     - 280.8 / 103.5
     - 486.8 / 24.9
     - 140.0 / 261.9
     - 229.8 / 180.9
     - 284.1 / 112.2
     - 438.4 / 46.5
   * - reset (isp_rst_n)
     - 553.8 / -
     - 644.4 / -
     - 698.9 / -
     - 568.6 / -
     - 554.1 / -
     - 595.1 / -
     - 704.0 / -
     - 568.6 / -

The spread between columns follows the distance to each group's station.
The configuration stations stand in the middle of the horizontal channel, so
the outer columns (slices 0, 3, 4 and 7) have about 130 ps less setup slack
than the inner ones. The readback address station is in ch1 and reaches the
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
     - 220.6 / 16.9
     - 254.9 / 17.3
     - 273.8 / 15.7
     - 253.8 / 17.5
     - 254.6 / 14.9
     - 272.1 / 12.4
     - 273.5 / 12.8
     - 253.4 / 16.5
     -
   * - gain outputs (gain*)
     - 332.3 / 24.2
     - 317.6 / 25.0
     - 317.9 / 25.0
     - 307.3 / 24.3
     - 322.7 / 27.7
     - 317.3 / 26.6
     - 329.4 / 21.3
     - 308.1 / 24.0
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
     - 123.2 / 124.1
   * - AHB-Lite inputs
     -
     -
     -
     -
     -
     -
     -
     -
     - 677.9 / 16.5
   * - AHB-Lite outputs
     -
     -
     -
     -
     -
     -
     -
     -
     - 944.5 / 62.5
   * - scan inputs (scan_in)
     - 151.1 / 227.1
     - 252.7 / 176.5
     - 396.6 / 103.5
     - 500.2 / 24.9
     - 140.0 / 261.9
     - 277.9 / 180.9
     - 384.7 / 112.2
     - 528.5 / 46.5
     - 517.9 / 6.9
   * - scan outputs (scan_out)
     - 148.2 / 253.9
     - 273.9 / 209.8
     - 280.8 / 198.8
     - 486.8 / 104.2
     - 150.4 / 265.1
     - 229.8 / 203.3
     - 284.1 / 198.3
     - 438.4 / 147.2
     - 548.5 / 95.2
   * - reset (isp_rst_n)
     -
     -
     -
     -
     -
     -
     -
     -
     - 553.8 / -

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
