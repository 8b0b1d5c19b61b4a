Acacia-AWB specification
========================

Acacia-AWB is the auto-white-balance statistics engine of an eight-camera
ISP. Each camera pipeline feeds one statistics slice at one Bayer 2x2 cell per
clock. The slice gates dark and clipped cells, takes log chroma, tests it
against a white-locus polygon and accumulates zone sums and chroma histograms
in its own SRAMs. At each end of frame a shared estimator reads that slice's
statistics, votes for the illuminant and sends R and B gains back to the
camera's gain stage. Software programs the block over AHB-Lite.

The block is built on ASAP7 and signed off at SS (0.63 V, 100 C) with 5% OCV,
with hold also checked at FF. Ports, registers, number formats and algorithms
are in the interface note. This note covers the structure, floorplan, clocking
and the budgets that the implementation is held to.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``awb_slice``
     - ``u_slice0`` to ``u_slice7``
     - one statistics pipeline, 2 line-buffer SRAMs (256x128), zone SRAMs
       (256x128 and 256x64), 6 histogram banks (128x64 two-port)
   * - ``awb_top``
     - one
     - estimator, AHB-Lite slave and bridge, register file, stations of the
       long buses, interrupts, reset synchronizers

``LOCUS_EDGES`` sets the number of half-plane units in every slice and in the
estimator. It may be set from 4 to 8 without changing throughput, and is
the main knob on cell count. We set it to 4, the value whose first synthesis
comes nearest the size estimates (run record "Choice of LOCUS_EDGES").

Slice pipeline
~~~~~~~~~~~~~~

The slice is one pipeline on ``isp_clk`` with no stall. A cell is registered
at the west pins, then passes through position and zone counting, the gate
and logarithm, the locus and gradient stages, and reaches the zone-sum and
histogram units with its whole record aligned.

* Line buffer. The previous line is held in two 256x128 SRAMs, two cells a
  word, with the banks interleaved by cell pair, so each bank sees one read and
  one write every four cells. The first pairs of the next line are fetched
  during the current line, so back-to-back lines of any length from 8 to 1024
  cells keep the schedule.
* Zone sums. The current zone segment is summed in registers and added into
  the zone's record by read-modify-write when the segment ends. One extra
  write-back is buffered, because the last segment of a line can be one to
  three cells long and is followed at once by the next line.
* Histogram. Each update reads its 64-bit word, takes the newest in-flight
  word of the same address instead when there is one, adds one to the lane
  with saturation and writes the lane back. The address compare is made a
  cycle ahead, so the forwarding select is a register and the increment path
  from the banks' read data to their write-data pins closes in one cycle.
* Clearing. Each memory word has a written-this-frame flag in flops. The
  flags are cleared when a ``cam_sof`` cell is accepted and a word without
  its flag reads as zero. Each stage of an update in flight has its own
  valid bit, and a ``cam_sof`` cell clears the valid bits of the previous
  frame's updates, so none of them writes or sets a flag after the clear.
  This serves the purpose of the plan's frame parity bit and stays exact
  when two frame starts come closer together than the pipeline is deep.
* Configuration. Staging registers are written over ``cfg_*``. A commit arms
  them and they are copied to the active registers at the next ``cam_sof``.
  A staging write after the commit disarms the copy.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - AHB slave
     - ``hclk``
     - address-phase capture and response, reset directly by ``hresetn``
   * - bridge
     - ``hclk`` and ``isp_clk``
     - four-phase request and acknowledge, held address and data as qualified
       data
   * - register file
     - ``isp_clk``
     - every control and status register, interrupts
   * - estimator
     - ``isp_clk``
     - one job per camera end of frame, queued and served in round-robin
       order
   * - stations
     - ``isp_clk``
     - pipeline registers of the long buses

Estimator throughput
~~~~~~~~~~~~~~~~~~~~

We size the estimator for the worst case, all eight cameras ending a frame in
the same cycle. A job issues one read a cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
   * - configuration
     - 3 + 2 x ``LOCUS_EDGES`` (11 at 4 edges)
   * - pass Z
     - 576
   * - voting, per pass
     - 768
   * - four passes
     - 3,072

With the bin-weight table, the two divisions per pass and the read latency,
a four-pass job takes about 4,000 cycles. Eight queued jobs then take about
32,000 cycles, which leaves about 8,000 of the 40,000 allowed for the
slices' drain and the gain stations. The interface requires 40,000 cycles
from a camera's ``cam_eof`` to its next ``cam_sof``, so statistics are still
in place when the last queued job reads them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``isp_clk``
     - 0.943 ns
     - slices, estimator, register file, stations, bridge (ISP side)
   * - ``hclk``
     - 2.5 ns
     - AHB slave, bridge (AHB side)

The two clocks are asynchronous. Only the bridge's request and acknowledge
cross between them, each through a two-stage synchronizer, and the held
address, data and direction cross as qualified data.

Every register has a synchronous reset, since no ASAP7 scan flop has an
asynchronous one. Each reset pin enters a synchronizer whose two flops are
the only ones with an asynchronous clear, and is distributed from there
through reset pipeline registers. Each slice has its own synchronizer on
``isp_rst_n``. Clock gates open while their domain is in reset, so gated
registers see the reset.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay from the ``isp_clk`` pin to any sink is capped at 595 ps
at SS with the 5% late derate, which is 567 ps before derate. We share it as
follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget before derate
   * - top pin to slice clock pins
     - 280 ps
   * - slice clock pin to sinks
     - 250 ps
   * - margin
     - 36.7 ps

The top's own registers, including the west-strip stations, are sinks of the
same tree at the same target. Skew is capped at 100 ps across the flat design,
40 ps of it inside the slice. We judge skew as the spread of the late
arrivals, with the 5% late derate, over every register clock pin of both
levels. The variation between a launch and a capture clock is judged where
it acts, in the setup and hold checks, which take the early and late
derates with common path pessimism removed. Clock gates sit at the leaf
level and drive their registers directly. The top's trunk runs from the pin
at the south end of the middle vertical channel to the centre of the
horizontal channel, then east and west in that channel, on M4 to M7 with a
non-default rule. The router puts most of it on M4 and M5.

The top's registers are reached through one tap per region (the west strip,
ch0 to ch2, the east half of the horizontal channel and the east region) and
the slices through a hand-built branch. The tree builder can leave a leaf
buffer driving registers up to 120 um away along a channel. The global
router takes such a leaf for a signal net, on any signal layer, so its delay
changed by up to 100 ps from one route of the same netlist to the next
(runs top-21 and top-22).
Every buffer-driven leaf wider than the 30 um cluster diameter is therefore
cut into groups, and each far group gets a copy of the leaf buffer fed from
the same net, which keeps every register at the same number of levels.
Leaves driven by a clock gate, dont_touch leaves and leaves that feed a
clock buffer or a slice are not copied. The routing stage still splits any
leaf wider than 45 um with a buffer and logs how many it split.

The tree stage levels the regions with delay buffers in front of their
taps, on arrivals that it measures itself after a global route of the whole
top with the routing stage's layer settings. The target is the middle
between the earliest slice register and the latest register of any region,
and each region is delayed until the middle of its register range at SS
without derate meets it. The slices' registers count through their view's
clock tree arcs, and each added buffer is routed again before the next one
is judged.

The two halves of the slice branch take different layers along the channel,
so each column buffer drives a delay buffer next to it, which drives the
column's two slice pins. The pair of sizes is chosen per column from the
measured arrivals, so that every column lands nearest the latest of the
columns' fastest arrivals. Only sizes that fit in the free sites are tried,
so a resize moves no cell and no wire.

The routing stage routes the clock again together with the edited signal
nets. After its global route it chooses the column sizes again and trims
the regions against a target taken afresh in the same way. A late region's
delay buffers move to faster threshold flavours, one at a time, and an early
region gets further delay buffers. The regions' arrivals are recorded at the
tree stage and after global route, and the flat skew and insertion are
judged after extraction by the flat clock check of ``make signoff``.

Test
~~~~

Every flop is replaced by a scan flop and stitched by our own script on
OpenDB. Each slice has four chains. At the top, each slice chain has its own
pin pair (chains 0 to 31), the top's ``isp_clk`` logic has seven chains
(32 to 38) and its ``hclk`` logic one (39). No chain crosses a slice boundary
or a clock domain, and no chain ends on a synchronizer's first stage. In shift
mode ``scan_en`` and ``test_mode`` are both high and both clocks run at
10 ns.

Floorplan
---------

The block is a rectangle of about 557 x 348 um (1.6:1). The slices stand in
two rows of four, with the top logic on the east side.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - west strip
     - 10 wide, full height
     - first camera station, last gain station, next to the pins
   * - slice columns 0 to 3
     - 115 x 168 each
     - south row mirrored (MX), north row R0, so both rows face the
       horizontal channel
   * - channels ch0 to ch2
     - 12 wide
     - stations, repeaters, power via stacks
   * - horizontal channel
     - 12 high
     - clock trunk, reset and configuration stations
   * - east region
     - about 50 wide
     - estimator, register file, bridge, AHB slave, readback merge,
       interrupts

Derivation:

* Slice. Its ten macros take 6,601 um2 (3 x 1,404.5 + 702.2 + 6 x 280.9).
  With about 3,600 um2 of cells and 53% utilization the slice needs about
  19,250 um2, which is 115 x 168 um. The final size is computed from the
  synthesized netlist.
* Block width: 10 + 4 x 115 + 3 x 12 + 50 = 556 um. Height:
  2 x 168 + 12 = 348 um.
* As built (run top-19, the clean run of commit d9d46c1, with the same
  outline as top-15): the slice
  abstract is 115.182 x 167.400 um and the die 558.738 x 349.110 um
  (195,061 um2, 1.60:1). The vertical channels are 11.970 um and the
  horizontal channel 11.976 um, since a channel of exactly 12 um would put the
  pins of the mirrored south row off the routing tracks. The west strip is
  10.032 um wide and the east region 52.068 um, sized so that the estimator
  forms a compact cluster.
* West edge pins: 8 x (52 + 25) = 616 signal pins on 348 um, which fits on
  two layers at the ASAP7 pin pitch.

Inside a slice (R0 view, south is the channel side), the four large SRAMs
stand in a band along the north edge, each with its pin edge facing a routing
gap. The six histogram banks stand in two stacks of three on the east side of
the logic band. The west stack is mirrored, so both stacks face the channel
between them, which holds the histogram logic and its one-cycle increment
path. The plan had every bank facing west; the slice routes only up to M5 and
the banks block M1 to M4, so a bank whose pins faced away from its logic would
have to be reached around the stack. The logic band runs along the south edge,
with the camera pins on its west edge and the readback, configuration and
test pins on its east edge. ``isp_clk`` and ``isp_rst_n`` are on the south
edge at mid-width. The macros block M1 to M4, so no macro column cuts the
logic band from west to east.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a later fix can be made on
the metal and via layers alone. The block had none for release 1.1, so its
ECO (run eco-2) added 18 cells in the fill of the east region and changed the
base layers. The spares serve no function until a fix uses them, and they are
left out of the comparison with the size estimates.

We size the mix from where fixes land in the data flow. In the slice a record
moves down a pipeline with no stall, and a fix changes one stage: a new
condition on a field or a state (a decode term), a choice between two values
(a two-way select), a stage held off (an inverted enable), or a value kept
for one more cycle (one added register). At the top the same four pieces
make up a change to the register map, the AHB response or the estimator's job
control. One cluster builds one such small fix. A larger change, such as
release 1.1's decode of the address and the response logic behind it, takes
the clusters around its registers.

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Count
     - Inputs tied
     - Use in a fix
   * - ``AND4x1``
     - 2
     - high
     - decode terms of up to four signals, or one of up to seven
   * - ``AO22x1``
     - 1
     - low
     - two-way select
   * - ``INVx1``
     - 1
     - low
     - inverted enable, or the complement of the select
   * - ``NAND2x1``, ``NAND3x1``
     - 1 each
     - high
     - wider decode, glue, a second inverter
   * - ``NOR2x1``, ``NOR3x1``
     - 1 each
     - low
     - enable gating, glue
   * - ``OA21x2``
     - 1
     - A1, A2 low, B high
     - enable and hold of a register input
   * - ``SDFHx1``
     - 1
     - D, SE and SI low
     - the added register
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     - ties of the cluster's inputs

Each input is tied to the value that drops it from the gate's function, so
that a fix that needs fewer inputs leaves the others where they are (an
``AND4x1`` with one input left high is an AND3, an ``AO22x1`` with one pair
left low is an AND2). An input that needs the other value moves to the other
tie of its cluster (an ``AO22x1`` with A2 and B2 on the high tie is an OR2).
Outputs are left open.

Gates and ties are dont_touch, so repair, resizing, the column repairs
before the tree and the ECO stage's threshold swaps leave them. The flop is
not, because a dont_touch sink stops the tree builder (ODB-0370). The tree
takes it as a sink, and no repair acts on it, since its output is open and
its data input constant.

The spare flop takes the clock port behind its nearest register, so a fix
that uses it needs no new clock wiring. That is ``isp_clk`` in the slice. At
the top the cluster beside the AHB slave's registers is on ``hclk`` and the
others are on ``isp_clk``, those at the estimator and register file included.
The flop is the scan flop of the rest of the design (``SDFHx1``) with its
data and scan inputs tied low, and it stays off the chains, because on a
chain its output would drive the next scan input and would not be open. A fix
that uses it links it into the chain of its clock by metal: the scan input
moves from the tie to the previous flop's output, and the next flop's scan
input moves to the spare's output, so the design stays full scan. The chain
files and the shift simulation then take the new order. Every register has a
synchronous reset, so a fix that uses the spare flop gates its data with the
local reset, which takes a ``NOR2x1`` or the ``AND4x1`` of the cluster. The
stitch passes over every spare, and the shift simulation leaves spare flops
out of its count of scan flops on the chains.

A cluster's 12 cells go in three rows about 2.2 um wide, and after
legalization a cluster spans at most 3.6 x 3.2 um. Every register (flip-flop,
not counting clock gates) lies within 40 um of a cluster, measured Manhattan
from the register's centre to the centre of the nearest spare cell. Clusters
go in after global placement and before repair, on a lattice:

* Sites are the points of a 32 um grid from the core's lower left corner
  whose two indices have an even sum. They stand in rows 32 um apart, 64 um
  apart within a row, with alternate rows shifted by 32 um, so every point
  lies within 32 um (Manhattan) of a site.
* The 8 um left to the rule covers the cluster's own extent, legalization and
  the moves of later stages.
* Registers are taken in order of position. One that no cluster reaches yet
  gets a cluster at its nearest site. Where that site lies on a macro, a
  slice, a halo or off the rows, the cluster goes to the register nearest the
  site among those within 32 um of the register being served.
* Sites with no register in reach get no cluster.

Spares may take at most 2% of a level's own cells. The slice's spares are
part of the partition, so all eight instances carry the same ones, and the
block holds 588 + 8 x 180 = 2,028 spare cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of cells
     - Farthest register, placed (um)
   * - ``awb_slice``
     - 15
     - 180
     - 0.67% of 26,754
     - 31.2
   * - ``awb_top``
     - 49
     - 588
     - 1.86% of 31,606
     - 31.0

The figures are those of run spares-1, whose mix had a second ``INVx1`` in
place of the second ``AND4x1`` and a plain flop, with the same count of
cells. The top's share is highest after the tree, where the scan stitch has
removed about 5,300 scan input ties and the routing stage's hold buffers are
not yet in: 588 of 29,443 cells, which is 2.00%. With top-20's 32,637 routed
cells the share would be 1.80%. The lattice radius cannot grow without
breaking the 40 um rule, so a top that needs more clusters must take fewer
cells a cluster. The floorplan check holds the share on the final database
of both levels.

Release 1.1's 18 cells map onto the spares of the four clusters that lie
within 40 um (11.7 to 38.1 um) of the registers that its edit reads or
rewrites (``hresp``, ``hreadyout``, ``u_ahb_slave.waiting``,
``acknowledge``, ``access_word``, ``return_data`` and
``u_bridge_isp.request_seen``), as placed in spares-1:

.. list-table::
   :header-rows: 1

   * - Release 1.1 cell
     - Count
     - Spare cells each
     - Inputs left on or moved to a tie
   * - NOR3
     - 1
     - ``NOR3x1``
     -
   * - NAND2
     - 1
     - ``NAND2x1``
     -
   * - NAND3
     - 3
     - ``NAND3x1``
     -
   * - OR3
     - 1
     - ``NOR3x1`` and ``INVx1``
     -
   * - AND3
     - 1
     - ``AND4x1``
     - D high
   * - NOR2
     - 3
     - ``NOR2x1``
     -
   * - OR2
     - 2
     - ``AO22x1``
     - A2 and B2 moved to high
   * - OR2
     - 1
     - ``NOR3x1`` and ``INVx1``
     - C low
   * - AND4
     - 1
     - ``AND4x1``
     -
   * - OA21
     - 2
     - ``OA21x2``
     -
   * - AND5
     - 2
     - two ``AND4x1``
     - C, D of the second high

The fix takes 22 of the 36 spare gates of these four clusters (``INVx1`` 2 of
4, ``NAND2x1`` 1 of 4, ``NOR2x1`` 3 of 4, ``NAND3x1`` 3 of 4, ``NOR3x1`` 3 of
4, ``AND4x1`` 6 of 8, ``AO22x1`` 2 of 4, ``OA21x2`` 2 of 4), so every kind
is left at least once, and the fifth cluster, at 40.0 um, holds nine more
gates. The edit adds no register, so the four spare flops stay free.

Layers and power
~~~~~~~~~~~~~~~~

* Slices route on M1 to M5. The top routes on M1 to M7 and runs the long
  buses over the slices on M6 (horizontal) and M7 (vertical). M8 and M9 carry
  power only.
* The slice has M1 and M2 rails and M5 straps, which are its supply pins. The
  M5 straps cross the SRAMs' M4 supply pins.
* The top has rails in its own regions, an M8 and M9 mesh with straps down to
  M5 in the channels, and via stacks from M8 onto the slices' M5 straps. It
  is fed from bump sites on a 50 um grid. Each rail has its own grid of
  bumps, the VSS grid offset by 25 um in x and y from the VDD grid, both
  centred on the die, and a 16 um bump pad lands on every M9 strap of its net
  that it covers. The M9 straps (1.5 um at 5 um pitch) are phased on the bump
  columns, so every VDD pad covers four straps and every VSS pad three. Sign-off
  takes each covered strap as fed at three points 6 um apart under the pad.
* The static IR-drop limit of 3% per rail is shared as 1.0% in the slice and
  2.0% at the top, since the drops of the two levels add. The estimates used
  are 2.5 mW per 256x128, 1.5 mW per 256x64 and 2 mW per 128x64 macro.

Bus plan
--------

Stations are registers of the top, placed by script. A hop between stations
is at most about 260 um of M6 or M7 with repeaters in the channels. No bus
passes through a slice, so the slice has no feedthrough port and the eight
instances are identical.

.. list-table::
   :header-rows: 1

   * - Family
     - Bits
     - Route and layer
     - Stations
     - Latency (cycles)
   * - camera i to slice i
     - 8 x 52
     - west pins, M6 over the row, down to the slice's west pins in the
       channel west of it
     - west strip, then two on the way (ch0 and the channel west of the
       slice)
     - 3 in the top, plus the slice's first register: 4
   * - readback address
     - 12 broadcast, plus ``rb_req`` per slice
     - east region, M6 over the row
     - one in ch1
     - 1
   * - readback data
     - 8 x 64
     - slice east pins, M6 east to the east region, OR merge
     - one in ch1 or ch2, merge register in the east region
     - 2; round trip 6 of at most 8
   * - gains
     - 8 x 25
     - east region, M6 west over the row
     - east region, ch2, ch0, west strip
     - free
   * - status
     - 8 x 2
     - slice east pins to the estimator, M6
     - one as readback data, one in the east region
     - free
   * - configuration
     - 40 broadcast, plus ``cfg_we`` per slice
     - east region to every slice's east pins, M6
     - east region and one in the channels
     - free
   * - test
     - one pin pair per chain
     - slice east pins to east-edge pins
     - none (10 ns shift)
     - none
   * - clock, reset
     - 1 + 1
     - horizontal channel, M6 and M7
     - reset pipeline registers
     - none

As built in run top-19, the build of release 1.0 (``make bus-plan`` and
``make port-budgets`` on the routed top; runs/awb_top_busplan.txt), the long hops run mostly on M6, over
the slices and in the channels, and no bus passes through a slice. The hop is the pin-to-pin distance between successive stations, and
the slack is the family's worst in flat timing of both netlists.

.. list-table::
   :header-rows: 1

   * - Family
     - Stations and regions
     - Wire on M6 and M7 (of all, um)
     - Longest hop (um)
     - Setup SS / hold FF (ps)
   * - camera
     - st0 west; st1 ch0 (6), west (2); st2 in the channel west of its
       slice (ch0, ch1, ch2 two each, west two)
     - 75,676 of 150,234
     - 257.4 (st1 to st2)
     - 167.1 / 2.8
   * - readback address
     - one in ch1
     - 3,537 of 12,690
     - 272.7 (ch1 to slice 7)
     - 277.1 / 17.6
   * - readback data
     - ch1 (4), ch2 (2), east (2); merge register in the east region
     - 51,640 of 99,496
     - 279.2 (ch1 to the merge)
     - 318.7 / 22.2
   * - status
     - as readback data; one register in the east region
     - 2,188 of 3,680
     - 285.8 (ch1 to the east region)
     - 425.3 / 17.0
   * - gains
     - east, ch2, ch0, west
     - 86,587 of 137,725
     - 258.8 (ch2 to ch0)
     - 272.0 / 26.9
   * - configuration
     - east region, then the middle of the horizontal channel
     - 14,271 of 39,692
     - 222.3 (channel to slice 4)
     - 305.4 / 21.1
   * - test
     - none
     - 10,559 of 26,818
     - 545.8 (east pins to slice 0)
     - 107.9 / 4.8
   * - clock
     - tree from the pin in ch1
     - 229 of 13,015
     - 592.7 (pin to a west-strip register)
     - not applicable
   * - reset
     - two pipeline registers in ch1
     - 678 of 3,922
     - 422.8 (ch1 to the west strip)
     - 81.7 / 15.2

Three hops are longer than the planned 260 um: readback address, readback
data and status, each by less than 26 um and with over 260 ps of setup slack.
The plan put the clock trunk on M6 and M7; as built, 12,786 um of the clock's
13,015 um of wire is on M2 to M5 (top-19). In top-16's final database the
clock nets that drive clock buffers, gates or slices (3,673 um) lie 92.9% on
M4 and M5 and 1.6% on M6 and M7: the global router, given M4 to M7 for clock
nets, takes the lowest layers that have room. The leaf nets, which reach
registers only (10,213 um with the split leaves), lie 71% on M2 and M3 and do
not keep to the clock layers, so a long leaf is slower on its routed wires
than the tree stage's estimate on M5.

The readback round trip counts the estimator's address register, the ch1
station, the slice's input register, the SRAM, the slice's output register,
the data station and the merge register. Every slice returns zero when no word
is due, so the merge is an OR and needs no select.

Port budgets
~~~~~~~~~~~~

Every slice port except the clock, reset and test ports is registered at the
slice edge. The slice's input and output delays are both 70% of the period
(660 ps) against the mean clock arrival, which leaves the slice about 250 ps
for its edge registers and gives the top the distance. One set of slice
budgets holds in every position, because the top's stations, not the slice,
absorb the distance, and the stations are placed so that the top meets the
same numbers for every column.

The top's own port budgets are the specification's: input delay 425 ps on the
camera buses, output delay 470 ps on the gains and 520 ps on the interrupts,
all on ``isp_clk``, and 1.25 ns each way on AHB-Lite.

Size
----

The plan estimated 24,000 cells a slice and 17,000 at the top, with
``LOCUS_EDGES`` set within 4 to 8 to come nearest. At its lower bound of 4,
the first synthesis gave 26,461 cells a slice and 23,474 at the top, the
top's own logic with the slices as black boxes (runs/locus_edges.rst). The
slice is 10% over, almost all of it in its two 8 x 11 multipliers. The top is
38% over for two reasons that the estimate left out. The kit's scan flops
have only an inverted output, so about 3,400 of the top's cells are the
inverters behind its 5,307 flops, and the estimator's vote datapath with its
four 16 x 6 products takes about 7,800 cells. Nothing was added to reach
these counts and no function was cut to meet the estimate; the outlines
follow the synthesized areas.

SLVT cells are at most 35% at each level. Synthesis maps to LVT and RVT.
SLVT comes from timing repair and from the top's clock balance, whose
column buffers and trimmed delay buffers may take SLVT sizes.
