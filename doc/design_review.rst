Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that was shown with a failing
case, the change that followed, and the test or run that covers it. Test
names are the bench runs listed in the verification note (``slice:NAME`` and
``top:NAME``).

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
     - ``top:all_end`` (prints ``gain_latency_cycles``), ``top:overrun``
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

Items checked that held: the line-buffer schedule at one read and one write
per bank per four cells, the zone read-modify-write rate, histogram and flag
capacities, the readback round trip, the camera latency of 4, the block
outline at 1.6:1 with 12 um channels, the macro area of 6,601 um2 a slice,
the pin pitch on the west edge, and scan chains within one clock domain.
