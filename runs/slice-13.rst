slice-13 to slice-18: histogram channel and clock branches
==========================================================

slice-12 missed setup by 76.8 ps at sign-off, and 378 of the 435 failing
endpoints were in the histogram unit. Part of its issue logic stood west of the
west bank stack, in the zone channel, and the banks block M1 to M4, so those
paths crossed the stack through detour buffers below it. These runs change the
floorplan and the clock tree so that nothing needs to cross a stack. They were
judged at the clock tree and global route stages, on 4 or 8 threads, in scratch
build folders. The outline, the core and the pins are unchanged. The pin shapes
of the new floorplan were compared with those of slice-12.

Histogram fence (slice-13)
--------------------------

``flow/place.tcl`` now fences the histogram unit into the channel between the
stacks for global placement only. The fence holds the unit's flops and the
fan-in cones of its flops and banks, cut where a cell also drives logic
outside. That is 4,006 cells. The global placer honours an inclusive region and
keeps other cells out of it. The region is removed before repair, because repair
and hold buffers join no group and the legalizer would then keep them out of
the channel, in front of the bank pins where they are needed.

With the fence alone the zone weight SRAM and the west stack still form one
wall from 22.5 um to the core's top edge. ``flow/macro_sides.py`` sent 245 nets
round its south end, and paths to the zone weight write data missed by 457 ps
at the tree stage.

Gaps in the west stack (slice-14)
---------------------------------

``flow/macros.py`` now leaves 3 um between the banks of the west stack, with a
placement blockage in each gap, so that M2 and M4 cross the stack at two more
heights. Each gap carries about 100 horizontal tracks after derating. The east
stack keeps its bottom at 22.512 um, because ``flow/pins.py`` spreads the east
pins below it. The west stack grows downwards to 16.512 um instead.

The tree stage came to -22.5 ps, but global routing ran for more than ten
minutes in its congestion iterations. A short run of three iterations showed
where:

::

    violation type: Horizontal congestion
        srcs: net:net4163 net:detour_net_4 net:net6356
        comment: capacity:0 usage:3 overflow:3
        bbox = (84.3600, 58.1400) - (84.9300, 58.7100) on Layer -

Most of the 3,884 overflow crossed the west banks, and many of those nets were
bank write data and masks driven from buffers west of the stack. The timing
passes of global placement buffer nets as they go and by default keep the
buffers (``keep resizer changes at: 1``). Those buffers belong to no group, so
the placer held them outside the fence, and the write data of the west banks
was buffered from the zone channel.

Virtual timing passes (slice-15)
--------------------------------

Global placement now runs with ``-keep_resize_below_overflow 0``, and the
``repair_design`` that follows buffers the nets on the final placement. The
write data buffers then stood along the bank pins, and the three-iteration
overflow fell to 935, most of it across the top bank of the west stack
and the zone weight SRAM above it. The placer had
spread part of the zone logic into the pocket east of that SRAM and above the
east stack, which reaches the rest of the slice only through the histogram
channel. One zone write data path crossed the SRAM five times and missed by
185 ps.

North-east pocket (slice-16)
----------------------------

A placement blockage over the pocket stopped the global placer:

::

    [INFO GPL-0015] Region area:                  1440.634 um^2
    [INFO GPL-0017] Fixed instances area:          687.739 um^2
    [ERROR GPL-0301] Utilization 113.702 % exceeds 100%.

The placer counts every blockage of the block into each region, wherever it
lies. ``flow/macros.py`` therefore cuts the 157 rows above the east stack back
to the zone weight SRAM's east edge instead. With that, global routing ended
with no overflow in under two minutes, and setup was -8.5 ps at global route.

The clock got worse. The tree builder ignores the macros, and its upper levels
joined the west channel and the zone channel, which the line buffer and the
zone sum SRAM separate from 82 um to the top edge. One level-3 buffer stood in
the west channel, fed from the zone channel and feeding the zone channel again,
so two of its nets ran round the SRAMs:

::

     4   34.2   28.9   62.4  189.3 ^ clkbuf_3_5_0_isp_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
     6    8.3   14.9   25.6  214.9 ^ clkbuf_5_20__f_isp_clk_regs/Y (BUFx12f_ASAP7_75t_SL)

The register skew at global route was 137 ps and the insertion from the pin
276 ps.

Obstruction-aware tree (slice-17)
---------------------------------

With ``-obstruction_aware`` the tree builder kept its buffers off the macros but
clustered the same way, so level-5 buffers in the zone channel drove leaves in
the west channel. The skew at the tree stage rose to 52 ps, and we did not route
it.

Tree split at the macros (slice-18)
-----------------------------------

``flow/cts.tcl`` now checks every buffer of the tree, the deepest first. Where a
buffer drives loads on both sides of a macro, within 4 um of its height, the
loads on the side with fewer of them get a copy of the buffer, fed from the same
parent net, and the buffer moves to the centre of the loads it keeps. A parent
then sees the copy and is split in turn, so the remaining crossing is made by a
short net near the root, just below the north SRAMs. 18 buffers were split, and
no leaf now has registers on both sides of a macro. The skew at global route
fell to 55 ps and the insertion from the pin to 194 ps.

The registers behind the leaf clock gates arrived 52 ps ahead of the latest
registers. The tree builder gives the gates a tree of their own beside the
register tree and did not level the two. ``flow/cts.tcl`` now puts buffers in
front of the gates' tree until the mean arrivals of the two groups at SS lie
within 10 ps. One buffer took the gap from 23.8 to 9.3 ps. This is part of
slice-19.

Results
-------

Times are in ps at SS, hold at FF, with the clock tree from the tree stage on.
Overflow is that of global routing. A dash marks a stage that was not run or
was stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place WNS
     - Tree WNS
     - Tree skew
     - Global route overflow
     - Global route WNS
     - Global route skew
     - Insertion from pin at global route
   * - slice-12
     - before
     - 3.0
     - -0.5
     - 26
     - 0
     - -35.3
     - 76
     - 234
   * - slice-13
     - histogram fence
     - -7.0
     - -457.0
     - 19
     - -
     - -
     - -
     - -
   * - slice-14
     - west stack gaps
     - -3.7
     - -22.5
     - 22
     - 3,884 after 3 iterations
     - -
     - -
     - -
   * - slice-15
     - virtual timing passes
     - -6.0
     - -185.4
     - 27
     - 935 after 3 iterations
     - -
     - -
     - -
   * - slice-16
     - pocket rows cut
     - -3.3
     - -1.6
     - 39
     - 0
     - -8.5
     - 137
     - 276
   * - slice-17
     - obstruction-aware tree
     - -3.3
     - -4.6
     - 52
     - -
     - -
     - -
     - -
   * - slice-18
     - tree split at macros
     - -3.3
     - -1.6
     - 42
     - 0
     - -8.8
     - 55
     - 194

The floorplan check (``make slice-check``) passes on the new placement. It does
not look at the gaps or the pocket, so it is unchanged.
