Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that was shown with a failing
case, the change that followed, and the test or run that covers it. Test
names are the bench runs listed in the verification note (``slice:NAME`` and
``top:NAME``). Rows S1 to S9 come from the same kind of review of release
2.0's changes, the spare clusters and the measured clock balance, made with
only the requirements and the changed plan. Rows S10 to S14 come from a
review of the later clock changes (leaf copies, column sizing and the
routing stage's trim), made the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first histogram write of a word in a frame writes all four lanes.
       Two cells that hit bins 0 and 1 of one word a cycle apart: with
       forwarding by bin the second gets nothing and either overwrites the
       first count with zero or adds to last frame's stale lane.
     - high
     - Forward by word. The address is compared with every update in flight
       a cycle ahead, the newest in-flight word replaces the read data, and
       the written flag is set at issue.
     - ``slice:hist_forward``, ``slice:workload``
   * - R2
     - Eight queued jobs need about 32,000 cycles. With a short vertical
       blanking the next ``cam_sof`` clears the statistics before the last
       jobs read them, and those cameras get no gains in time.
     - high
     - The interface requires 40,000 cycles from ``cam_eof`` to the next
       ``cam_sof``. A shorter gap that catches a job is an overrun.
     - ``top:all_end`` with four-pass jobs (prints ``gain_latency_cycles``), ``top:overrun``
   * - R3
     - ``cam_eof`` at t and ``cam_sof`` at t+1: the job for the old frame is
       queued after the new frame starts and reads its first lines. Old-frame
       writes that land after the clear set flags on stale data.
     - high
     - ``st_done`` never rises for a frame cut short. A ``cam_sof`` cell
       clears the valid bits of the old frame's updates in flight, so none
       of them writes or sets a flag after the clear.
     - ``slice:overrun``, ``top:overrun``
   * - R4
     - A locus update written across a camera's ``cam_sof`` runs one frame
       with a mixed polygon. A window change while jobs are queued shifts
       every vote. Cameras of different resolution cannot have their own
       zone geometry.
     - medium
     - Staging and active registers in the slice, copied at the first
       ``cam_sof`` after a commit; one ``cfg_we`` per slice; the estimator
       reads the frame's active configuration over readback at job start.
     - ``slice:config``, ``top:config_queue``
   * - R5
     - A transfer just after ``hresetn`` is released meets a slave still in
       its synchronizer and ends OKAY with nothing done. ``isp_rst_n`` during
       an outstanding read returns OKAY with zero data or hangs
       ``hreadyout``.
     - high
     - The AHB response logic is reset by ``hresetn`` directly. Transfers
       during the ``isp_clk`` reset, and one outstanding when it arrives, get
       ERROR. The wait is bounded.
     - ``top:resets``, ``top:ahb``
   * - R6
     - Every reset is synchronous. A register bank behind a clock gate whose
       enable is low during reset is never reset.
     - medium
     - The clock-gate wrapper opens the gate while its domain is in reset.
       The minimum reset length covers the synchronizer, the reset pipeline
       and one gated edge.
     - ``top:resets``, ``slice:resets``, four-state reset simulation
   * - R7
     - Slice 250 ps plus top 300 ps of insertion is 578 ps with the 5% late
       derate, and the top's farthest registers were not in the budget, so
       the 595 ps cap fails.
     - medium
     - Budget 567 ps before derate: slice 250 ps, top 280 ps, the top's own
       registers at the same target, leaf-level clock gates, trunk on M6 and
       M7 with a non-default rule.
     - clock-tree runs of both levels (slice: 179 ps insertion and 26 ps
       register skew before derate at the tree, 218 ps and 66 ps after
       routing, runs slice-9 and slice-12); the flat clock check (``make
       flat-clock``): in top-18 and top-19 insertion 433.8 ps and register skew
       84.1 ps pass; in top-15 register skew was 130.6 ps and failed
   * - R8
     - Slice port budgets of 40% in and 60% out leave the top too little for
       the hop from the ch1 readback-address station to column 3.
     - medium
     - Slice input and output delays both 70% of the period, every slice
       port other than clock, reset and test registered at the edge.
     - early constraint checks of both levels in CI; slice sign-off with
       these budgets; in top-15 the top's sign-off and flat timing meet
       every slice port group in all eight positions (``make
       port-budgets``), the least setup slack 260.8 ps on the readback
       address of slice 3
   * - R9
     - The zone record at full precision does not fit 192 bits and the plan
       gave no widths, so RTL and model could disagree. A zone grid wider
       than the line leaves a last zone of 1 to 3 cells.
     - medium
     - The interface fixes each field's width, scaling and rounding. Zone
       width 4 to 64, cells outside the 16x12 grid are not counted, frames at
       most 1024 x 768.
     - ``slice:largest``, ``slice:geometry``
   * - C1
     - Software commits polygon P1, then writes edges 0 to 2 of P2 before
       ``cam_sof``. The armed copy takes a polygon that nobody programmed.
     - high
     - A staging write after a commit disarms the copy until the next
       commit, so the frame keeps its old complete set.
     - ``slice:config``
   * - C2
     - Zone width 4 and 61-cell lines with no gap: segments end at cycles 60
       and 61, and the line buffer's bank 0 needs two reads and two writes
       within three cells. Tests with line lengths that are multiples of 4
       pass.
     - high
     - One extra zone write-back is buffered. The line buffer fetches the
       next line's first pairs during the current line. Lines are 8 to 1024
       cells.
     - ``slice:geometry``
   * - C3
     - ``hresetn`` clears the held address while the ISP side uses a
       request that is already in its synchronizer, so a wrong register is
       written.
     - medium
     - The held address, data and direction have no reset and change only
       when a new request is raised. ``hresetn`` resets the ISP side of the
       bridge through its synchronizer.
     - ``top:resets``
   * - C4
     - A uniform grey scene has every gradient zero, so the gradient-weighted
       start is 0/0. In a dark scene no cell passes and every vote is zero.
       The plan did not say what the camera gets.
     - medium
     - With zero gradient weight the start is the count-weighted mean. With
       no counted cell, or no vote in the first pass, the camera's last
       gains (unity after reset) are sent again with valid.
     - ``top:fallback``
   * - C5
     - ``cam_sof`` five cycles after ``cam_eof`` while the slice drains: no
       job is queued, so by the estimator's rule nothing is wrong, yet the
       frame gets no gains and no error. A 10,000-cycle gap with one camera
       active is an overrun by the interface rule although the gains were
       sent.
     - medium
     - An overrun is a ``st_start`` before the previous frame's gains are
       sent, including a second ``st_start`` with no ``st_done`` between.
     - ``top:overrun``, ``slice:overrun``
   * - S1
     - A spare flop is a plain flop off the chains. A fix that uses one for a
       register kept one more cycle adds a register that no chain reaches, so
       the block is no longer full scan. Keeping the spare off the chains does
       not need a plain flop, since a scan flop's output also feeds the next
       scan input.
     - medium
     - The spare flop is ``SDFHx1`` with D, SE and SI tied low, off the
       chains so that its output stays open. A fix links it into the chain
       of its clock by metal.
     - floorplan check (mix, ties); ``scan-sim-slice``, ``scan-sim-top``
   * - S2
     - The balance is measured on the tree stage's global route, and the
       routing stage routes the clock again, so the final arrivals are not
       the measured ones. Global route has no coupling or via resistance, and
       no stage corrects the balance after detailed routing. The plan also
       said the trunk runs on M6 and M7, where the routed trunk lies mostly
       on M4 and M5.
     - medium
     - No clock route can be held from one global route to the next (runs
       bal-1 to bal-3). Far leaves are copied so that their delay no longer
       follows the router's layers, and the routing stage sizes the slice
       columns again and trims the regions after its own global route (run
       top-22). The regions are recorded at the tree stage and after global
       route, and the flat clock check judges skew and insertion after
       extraction. The trunk's layers are stated as routed.
     - ``flat-clock`` in ``make signoff``; ``*_regions.txt`` of each run
   * - S3
     - Levelling without derate leaves no room for the 5% OCV in the 100 ps
       skew cap: a 100 ps nominal window with 430 ps of latency outside the
       common trunk reads 121.5 to 138 ps with late and early derates.
     - medium
     - Skew is defined as the spread of the late-derated arrivals over every
       register of both levels. The variation between launch and capture
       clocks is judged by the setup and hold checks, with early and late
       derates and common path pessimism removed.
     - ``flat-clock``, ``flat-timing``, sign-off slack
   * - S4
     - One cluster held one ``AND4x1`` and one ``OA21x2``. Release 1.1's
       change takes four of each, so it used up both kinds in the four
       clusters beside the AHB slave, and a register on a lattice site has
       only one cluster in reach.
     - medium
     - A second ``AND4x1`` in place of the second ``INVx1``, and OR2 built
       from ``AO22x1``. Release 1.1 then takes 22 of 36 gates and leaves
       every kind.
     - floorplan check (mix); the mapping in the specification
   * - S5
     - The top's spare share after the tree is 588 of 29,443 cells, 2.00%,
       and the plan's remedy, a larger lattice radius, breaks the 40 um
       reach.
     - low
     - The remedy is fewer cells a cluster. The floorplan check holds the
       share on the final database of both levels.
     - ``spares-top`` in ``make signoff``, ``slice-check``
   * - S6
     - The balance target can be read as computed once or after every
       buffer, and read once, a late slice range leaves the regions 145 ps
       from the latest slice register.
     - low
     - The target is computed once from the measured arrivals, and the flat
       clock check judges the result.
     - ``flat-clock``
   * - S7
     - A fix that uses the spare flop to hold a value has no reset term, so
       it holds an unknown value after reset.
     - low
     - A fix gates the spare flop's data with the local synchronous reset,
       from a ``NOR2x1`` or ``AND4x1`` of the cluster.
     - the fix's own bench run and ``reset-sim``
   * - S8
     - The spares serve no function, against the rule that every cell does.
     - low
     - The specification gives their reason and leaves them out of the
       comparison with the size estimates.
     - none needed
   * - S9
     - Wrong figures: 22 of 40 gates (a cluster holds 9 gates), a share of
       1.77% (1.80%), and a 37 ps insertion margin (36.7 ps).
     - low
     - Corrected.
     - none needed
   * - S10
     - The trim can only speed up a late region through its delay buffers.
       The region that holds the latest register is within 20 ps of the
       target at the tree stage, so it gets none. If the routing stage's
       route makes it 20 ps later, the target rises by 10 ps, the early
       regions are padded after it and a skew of 84.1 ps becomes 104.1 ps.
     - medium
     - Open. A later revision can give every region one RVT delay buffer at
       the tree stage (an R to SL swap recovers about 11.7 ps at SS for
       about 30 ps of insertion) or let the trim swap the tap itself.
     - ``grt_regions.txt`` of each run, ``flat-clock``
   * - S11
     - A leaf copy is fed from the leaf buffer's input net, so the long wire
       to the far group moves onto the parent net. With 100 um of M4 behind
       a ``BUFx4`` parent, the copy's input slew reads about 71 ps at SS
       (86 ps at 120 um), and the sibling leaves of that parent gain about
       20 ps. The stage's own clock slew report reads register clock pins
       only.
     - medium
     - Open. Sign-off's electrical and clock checks read every clock pin,
       the copies' inputs included. A later revision can upsize a parent
       that feeds a far copy.
     - sign-off ``electrical``, ``flat-clock``
   * - S12
     - The trim charges 23 ps for each delay buffer that it adds, while the
       first one in front of a tap costs about 40 ps, and it does not measure
       again before adding the next. A region 13 ps early with no delay
       buffer ends 27 ps late.
     - low
     - Open. A later revision can use the tree stage's loop, one buffer at a
       time with a measure after each.
     - ``grt_regions.txt`` of each run
   * - S13
     - Leaves driven by a clock gate, dont_touch leaves and leaves with a
       clock buffer or slice among their loads are not copied, and the
       routing stage still splits leaves wider than 45 um with a buffer,
       which adds a level to their far registers (36 to 40 ps at SS).
     - low
     - The specification states the exceptions. The routing stage's log
       gives the number of split leaves.
     - ``route.log`` (``clock leaf buffers``), ``flat-clock``
   * - S14
     - The specification said that only timing repair uses SLVT, while the
       column buffers and the trim's swaps place SLVT cells.
     - low
     - Corrected. A few dozen cells leave the 35% limit far off.
     - SLVT share in ``make signoff``

Items checked that held: the line-buffer schedule at one read and one write
per bank per four cells, the zone read-modify-write rate, histogram and flag
capacities, the readback round trip, the camera latency of 4, the block
outline at 1.6:1 with 12 um channels, the macro area of 6,601 um2 a slice,
the pin pitch on the west edge, and scan chains within one clock domain.

For S10 to S14 these held: the regions' balance across corners (an R to SL
swap buys 11.7 ps at SS and 3.7 ps at FF, and hold at FF is repaired after
the trim and signed off), reset, and the insertion cap, since padding never
lifts a region above the latest register. Shift-mode hold at FF after the
trim was not worked.

For S1 to S9 these held: the tie values of every gate in the mix, the
shares of both levels, the lattice's 32 um cover, the fit of a cluster in
the channels and the west strip, the spare flops' clocks (no crossing, no
path into D), the insertion after levelling, and the FF corner and shift
mode, whose setup slack leaves room for hold buffers.
