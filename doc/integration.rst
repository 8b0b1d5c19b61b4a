Integration notes
=================

These notes are for the chip team that places Acacia-AWB in the ISP. The
block is delivered as one hard macro, ``awb_top``, which contains the eight
``awb_slice`` partitions. Ports and registers are specified in the interface
note.

Views
-----

The hand-off views of each level are GDS, a LEF abstract, Liberty at SS, TT
and FF, the netlist, SPEF and the SDC. The kit has one set of extraction
rules, so one SPEF a level serves every corner. Each Liberty view is written
in a session with one corner loaded, from an SDC without a driving cell on the
clock. ``make handoff`` builds both levels and copies these views to
``build/handoff``.

The slice's views come from its signed-off layout (run slice-21). The top's
come from its latest routed layout, which is not signed off yet (the README
lists what is open).

Placement and pins
------------------

* The camera buses enter and the gain buses leave on the west edge, from
  north to south in camera order. Each camera's 52 input pins sit beside its
  25 gain pins, so the front end of camera i should face that group.
* AHB-Lite, the interrupts, ``hclk``, ``hresetn`` and the test ports are on
  the east edge.
* ``isp_clk`` and ``isp_rst_n`` enter at the south end of the middle
  vertical channel. The ISP clock root should drive this pin with the same
  insertion as the front ends and the 3A controller.
* The block uses M1 to M7 for signals. M8 and M9 carry its power mesh, which
  must be fed from bumps or the chip grid on a pitch of 50 um or finer.

Clocks and resets
-----------------

* ``isp_clk`` is 1.06 GHz. Insertion from the pin to any register is at most
  595 ps at SS, and skew at most 100 ps.
* ``hclk`` is asynchronous to ``isp_clk`` and runs at up to 400 MHz.
* ``isp_rst_n`` may be asserted asynchronously. Hold it for at least 64
  ``isp_clk`` cycles with ``hclk`` running.
* ``hresetn`` must be released synchronously to ``hclk``, as usual in AMBA
  systems. Hold it for at least 16 ``hclk`` cycles with ``isp_clk`` running.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``cam<i>_*``
     - ``isp_clk``
     - input delay 425 ps
   * - ``gain<i>_*``
     - ``isp_clk``
     - output delay 470 ps
   * - ``irq_ready``, ``irq_error``
     - ``isp_clk``
     - output delay 520 ps
   * - AHB-Lite
     - ``hclk``
     - 1.25 ns each way

Budgets count from the mean clock arrival at the block's port registers.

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
