Verification
============

Both hardened levels are verified by self-checking testbenches that Verilator
builds together with the RTL. ``tb/awb_slice_tb.sv`` drives one ``awb_slice``
and ``tb/awb_top_tb.sv`` drives ``awb_top`` with its eight slices. Each run
reads a program from ``tests/cases/``, which ``tests/cases/gen_cases.py``
writes from the reference model: the generator plays the run's cells and
configuration writes into ``SliceModel``, calls ``estimate`` for every job that
must send gains, and stores the stimulus together with the expected readback
words and gains. The benches check every cycle rule of the interface
themselves, so the files carry no output timing.

Benches
-------

Inputs change on the falling edge of their clock and outputs are sampled on
the same edge, so a value driven in cycle t is the one the design takes at the
end of cycle t. ``isp_clk`` uses the period given by ``+period_ns`` and
``hclk`` runs at 2.5 ns from an unrelated start. Every run begins with
``isp_rst_n`` low for 64 cycles at the slice and 70 at the top, and
``hresetn`` low for 20 ``hclk`` cycles.

A program is a list of 64-bit words (opcodes in ``tb/awb_tb_pkg.sv``). The
slice program is one stream of lines, gaps, configuration writes, readback runs
with their expected words, waits for ``st_done`` and resets. The top file holds
one such stream for each camera, timed by absolute cycle, an AHB script, and
the expected gains of each camera. Idle cycles carry random markers and data
with ``cam_valid`` low, and random configuration addresses and data with
``cfg_we`` low, except in the workload runs, which hold them at zero.

The top bench sees the slices only through the gains, and the estimator sums
over all zones, so its scenes are built to make single cells matter:

* Frames exceed their grid by 16 columns and 2 lines. The cells outside the
  grid and a band just inside its edge have colours far from the scene, so a
  misplaced edge changes the counted set.
* Sparse scenes count about one cell in twelve, with samples over every
  octave.
* Graded scenes tie chroma to texture, so the weighted start estimate moves
  with every weight. One-unit bins centred on it and a single pass of radius 1
  carry that into the gains.
* Some frames end inside the grid and are followed by valid cells with no
  markers, and some lines carry idle cycles.
* Anchored scenes make the gains an exact function of the start estimate. A
  flat 3 x 3 patch at the start estimate's own chroma weighs nothing, so it
  does not move the estimate, and its inner cell fills the bin there. One-unit
  bins and a single pass of radius 0 then send gains that change with every
  unit by which ``u0`` or ``v0`` moves, or resend the last ones.
* Textured scenes keep SW between 6,000 and 11,000, so two cells of weight 63
  some 100 units from the estimate move it by a unit or more. Flat blocks weigh
  nothing. Stripes of two columns of one colour and two of another weigh only
  where the colour changes, so a wrong cell taken as the one above adds weight
  to one colour. Noisy blocks span the small weights, with chroma that follows
  the texture.
* Decoys are heavy cells that must not be counted: samples between the reset
  and the programmed ``DARK`` and ``CLIP`` levels, and chroma just outside one
  locus edge and well inside the others. Rims are flat patches so close to a
  locus edge that ``lw`` is 1, so they weigh 0 unless the minimum of the two
  weights is formed wrongly. When a frame is as wide as the grid, its last two
  grid cells are heavy, so a zone index that runs ahead of its data loses them
  below the grid.

The interface gives no delay from a reset pin to the ports. We take the first
16 cycles after either edge of ``isp_rst_n`` at the slice, and 24 at the top,
as windows in which outputs are not judged and inputs may or may not be
accepted. A ``cam_sof`` in the exit window counts as accepted if ``st_start``
follows, and the bench checks that acceptance grows with the offset from the
release.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``st_start``
     - high exactly 3 cycles after each accepted ``cam_sof``, low otherwise
   * - ``st_done``
     - rises 1 to 64 cycles after the ``cam_eof`` of a collected frame, stays
       high until the cycle after the next ``cam_sof`` and is low by its
       ``st_start`` cycle, never rises with no completed frame
   * - ``rb_data``
     - the expected word 3 cycles after ``rb_req`` (compared between
       ``st_done`` and the next ``cam_sof``), zero in every cycle with no word
       due
   * - ``gain<i>_r``, ``gain<i>_b``
     - unchanged except with ``gain<i>_valid``, unity during ``isp_rst_n``
   * - ``gain<i>_valid``
     - each pulse matches the model's gains of the frame awaiting them, within
       40,000 cycles of its ``cam_eof``, never for a dropped or lost job, and
       never ahead of a camera that was queued 200 cycles before the previous
       job ended and comes earlier in round-robin order
   * - ``irq_ready``, ``irq_error``
     - equal to ``IRQ_STATUS & IRQ_ENABLE`` of the bench's register copy, a
       difference may last at most 100 cycles, low during ``isp_rst_n``
   * - ``hreadyout``, ``hresp``
     - ready and OKAY with no transfer, OKAY within 16 ``hclk`` cycles of the
       address phase, ERROR in exactly two cycles, zero-wait OKAY for IDLE
       and BUSY
   * - ``hrdata``
     - every OKAY read equals the bench's copy of the register, and a read
       that was outstanding when ``isp_rst_n`` fell and still ends OKAY
       returns the value from before the reset

The bench keeps its own copy of the register file. Read-write registers change
with the writes that end OKAY. Fields that hardware sets (``STATUS``,
``IRQ_STATUS``, ``GAIN``, ``OVERRUNS``) follow the camera and gain pins, and a
read of such a field is compared 200 cycles after it ends, only where no pin
event lies within 200 cycles of the transfer. A write that ends in ERROR
because of ``isp_rst_n``, or that ``hresetn`` abandons, leaves the register
open between its old and new value until the next read.

A read still outstanding when ``isp_rst_n`` falls can only end OKAY if the
register file served it before the reset arrived, because a transfer that is
waiting when the reset arrives gets ERROR. The bench therefore requires the
pre-reset value from such a read, while a read that starts after the fall may
return either value until the window has passed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Covers
   * - ``slice:workload``
     - Four 64 x 48 frames (zone 4 x 4, the full grid) at one cell a cycle
       with 40,000-cycle gaps, each with its own locus, window and levels.
       Every readback word after each frame. Prints ``cells_per_cycle``.
     - throughput, R1, power activity
   * - ``slice:geometry``
     - Zone widths 4, 5, 7 and 64 (``width_m1`` 1 and 2 act as 3), heights 1,
       2, 3 and 64, lines of 8, 57 to 63, 100, 200 and 1024 cells, lines and
       rows beyond the grid. The first six frames run back to back, the rest
       with 15% idle cycles.
     - C2, R9
   * - ``slice:hist_forward``
     - One unit per bin. Two hits on one word at distances 1 to 4 for every
       lane pair, from the ``cam_sof`` cell and mid-frame, on words written
       in the frame before, then runs of one and two words and random chroma
       in narrow windows.
     - R1
   * - ``slice:overrun``
     - ``cam_sof`` 0 to 20 cycles after ``cam_eof`` with idle or ignored
       valid cells between, ``cam_sof`` inside a line, at a line end and one
       cell after the last. The next frame equals the model.
     - R3, C5
   * - ``slice:config``
     - Ones written to every address, a polygon written across ``cam_sof``
       and committed mid-frame, a commit followed by a staging write,
       ``COMMIT`` and a staging write in the ``cam_sof`` cycle when armed and
       when not, writes that are not staging registers. Every staging register
       written with no commit (``SHIFT`` first, the later data differing from
       it in every bit of its fields), the active configuration read back after
       each write, a frame with the old set and then the commit. Active
       configuration read back after every frame.
     - R4, C1
   * - ``slice:largest``
     - 64 x 64-cell zones with chroma at 767 and -767, gradients at 1023 and
       weight 63. No field wraps.
     - R9
   * - ``slice:resets``
     - 64-cycle resets during readback, inside a line and after random
       traffic, with cells, writes and reads during the reset. Reset
       configuration and no old words afterwards, the rest of a cut frame
       ignored, ``cam_sof`` 0 to 12 cycles and a write and read 0 to 6 cycles
       after release.
     - R6, resets
   * - ``slice:readback``
     - Reads in every cycle during frames, every word in random order one a
       cycle and 1 to 3 cycles apart, then the whole map with ignored cells
       at the pins.
     - readback timing
   * - ``top:workload``
     - Eight cameras, three rounds at one cell a cycle, configuration through
       ``SLICE_SELECT``, ``SLICE_CFG`` and ``COMMIT``. Dense and sparse
       scenes first, graded scenes with one-unit bins, ``DARK`` 1 on four
       cameras and writes to non-staging addresses after the commit second,
       anchored textured scenes as wide as the grid with decoys, rims and
       heavy last grid cells third (``DARK`` 40, ``CLIP`` 3600, locus shift
       6, radius 0). ``GAIN`` and ``IRQ_STATUS`` read back. Prints
       ``cells_per_cycle`` and ``gain_latency_cycles``.
     - throughput, gains
   * - ``top:all_end``
     - All eight frames end in one cycle and the next ones start exactly
       40,000 cycles later with no overrun. Gains in camera order, ``STATUS``
       while the queue drains, new ``EST_CTRL`` and ``GAIN_LIMIT`` written
       while camera 4's job runs (it keeps the old ones). A second round ends
       all eight frames together again with jobs of four voting passes
       (``EST_CTRL`` passes 4, radius 16, stop threshold 0), the longest that
       a job can run. Its scenes are drawn until the model runs all four
       passes on each camera, and the generator stops if a job of the round
       runs fewer. The next frames again start exactly 40,000 cycles after
       ``cam_eof``. Prints ``gain_latency_cycles``, which this round sets.
     - R2
   * - ``top:overrun``
     - ``cam_sof`` 5 cycles after ``cam_eof``, two ``cam_sof`` with no
       ``cam_eof``, three cameras restarting 1,000 cycles after ``cam_eof``
       behind a full queue, one restarting after 10,000 cycles with its gains
       sent, and one restarting while its own job reads the zones, followed by
       a job with no gradient weight. Three jobs of frames with large negative
       sv dropped 300 to 302 cycles after ``cam_eof``, each while another
       camera waits whose only counted cell is its ``cam_sof`` cell (SW = 0,
       N = 1, radius 0), so that its job starts at once and any total left
       over moves ``v0``. ``OVERRUNS``, ``IRQ_STATUS`` and ``irq_error`` under
       changing enables.
     - R2, R3, C5
   * - ``top:ahb``
     - Reset values, read-write patterns, writes to read-only and unlisted
       addresses, every size and misaligned address, back-to-back mixes with
       ``hsel`` low, IDLE, BUSY and SEQ, write-one-to-clear racing hardware
       sets.
     - R5
   * - ``top:resets``
     - Each reset alone and both together at the minimum lengths, asserted 0
       to 9 ``hclk`` cycles into an outstanding read or write, a transfer 0 to
       6 ``hclk`` cycles after the reset ends, non-default register values
       before every reset, camera 7 streaming throughout. Then 25 reads of
       ``IRQ_ENABLE`` and ``GAIN_LIMIT`` overtaken by ``isp_rst_n`` 1 to 6
       ``hclk`` cycles after their address phase, in steps of a fifth of a
       cycle.
     - R5, R6, C3
   * - ``top:config_queue``
     - A window change committed while eight jobs are queued, followed by
       non-staging writes. Every slice with its own zone geometry (widths 4 to
       8, heights 1 to 3). A locus update written across the ``cam_sof`` of
       camera 6 and committed after it. Anchored textured frames that end
       inside a 4 x 2 grid, with idle cycles, decoys and rims, followed by 24
       heavy stray cells and 40 junk cells. Every staging register written
       with no commit once all eight have started, then the same frames again
       with a radius and gain limits chosen so that each camera's gains differ
       from the last ones.
     - R4
   * - ``top:fallback``
     - A uniform scene (count-weighted start), a dark scene after reset
       (unity sent again), dark and out-of-window frames (last gains sent
       again), no vote in pass 1, gains clipped by ``GAIN_LIMIT``, one
       64 x 64 zone with bins of over 256 cells. Jobs run one
       at a time, each with an ``EST_CTRL`` (0 and 7 passes, a stop threshold,
       a radius) for which the model gives other gains than for 3 passes, one
       step more of stop, or half the radius. Then four flat frames, whose
       estimate is their own chroma, send entries 26 and 27 of the gain
       table, an R gain of 4095 from octave 4, a B gain of 0 below octave
       -8, and the maximum of a ``GAIN_LIMIT`` whose minimum lies above it.
     - C4

The runs of ``top:ahb`` and ``top:resets`` take gains as they come, because
their register traffic changes ``EST_CTRL`` while jobs run. They still check
that a pulse has a frame awaiting it, the 40,000-cycle bound and the held
values.

Unlisted words
--------------

The register-map reference of the top bench and of the AHB slave's unit
bench expects ERROR on every unlisted word and ``ID`` = ``0x41574202``, and
a transfer that is both unlisted and of a bad size must end in one
two-cycle ERROR. The unit bench also fails when an unlisted transfer raises
a request to the ``isp_clk`` side. The top bench has a run for them:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``top:unlisted``
     - ``ID``; the first and last word of each unlisted range (``0x01C``,
       ``0x060`` and ``0x3FC``, ``0x800`` and ``0xFFC``), read and written,
       NONSEQ and SEQ, then every listed register read back; all 745
       unlisted words written with ones, then with zeros and read; 96 random
       unlisted words; an unlisted transfer back to back with a listed one
       in both orders; ``hresetn`` 3 to 6 cycles after an unlisted address
       phase and an unlisted transfer in the first cycle after it; unlisted
       transfers while ``isp_rst_n`` falls, while it is low and from the
       first cycle after it rises; unlisted transfers of a bad size, half of
       them followed by a listed read.

These tests came with release 1.1, as patches on release 1.0's sources
(commit c46f475). On release 1.0's RTL, which answered unlisted words OKAY,
the top bench failed 2,654 checks and the unit bench 13,336, in every case
where the two behaviours differ (``ID``, each range's first and last word,
back to back in both orders, around each reset). The cases that both
behaviours answer alike (the first cycle after ``isp_rst_n`` rises,
transfers while it is low, a bad size, ``hresetn`` 1 or 2 cycles into the
data phase) passed on both.

Running
-------

``make bench`` (from ``tb/bench.mk``) builds both benches in ``build/bench/``
and runs every run with ``+period_ns=0.943``. ``bench-slice`` and ``bench-top`` run one
level, and ``bench-cases`` writes the programs again. A run passes when its
last line is ``BENCH PASS``. ``+seed=N`` changes the idle traffic and the reset
phases, never the expected values, and ``+verbose`` prints the top's reset
steps and register reads. ``make ci-function`` runs both benches under
sign-off with coverage and mutants, as CI does.

Readings and limits
-------------------

* ``st_done`` of a frame whose next ``cam_sof`` comes before it rises may
  still rise in the cycle after that ``cam_sof``, because the slice takes the
  cell at the end of its cycle. From then on it stays low.
* Readback, the configuration words included, is judged only between
  ``st_done`` and the next ``cam_sof``.
* After ``isp_rst_n`` rises, AHB transfers may still get ERROR for 24
  ``hclk`` cycles. After that they must end OKAY.
* A clear of an ``IRQ_STATUS`` bit within 200 cycles of a hardware set may
  go either way, because the pins do not show which came first. The set-wins
  rule itself is therefore not checked.
* A histogram bin cannot reach 65,535 (a histogram zone holds at most 16,384
  cells), so saturation is not exercised.
* Scan and ``test_mode`` are held at zero.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all runs of a level, and CI
requires 90% of each as well as the mutant bars. A few branches cannot be
reached by any input that the interface allows. They are excluded in
``signoff/awb_slice.toml`` and ``signoff/awb_top.toml``, each with its reason:

* the ``test_mode`` arm of the reset synchronizer, because ``test_mode``
  serves scan alone and the benches hold it at 0,
* the arms in which the two configuration banks do not load, because their
  clock gates open only in reset and for the load,
* the upper half of the locus minimum, which holds 63 while ``LOCUS_EDGES``
  is 4,
* a ``cam_sof`` term without a cell term in the zone unit, because a
  ``cam_sof`` cell always lies in the grid,
* forwarding in the zone unit, which needs write-backs of one zone in two
  successive cycles and therefore lines shorter than 8 cells,
* at the top only, the 4095 limit of the divider, because the estimator's
  quotients stay below 900.

The ``default`` arms of the estimator's ``job_state`` and of the locus unit's
``phase`` catch unused state codes. They stay counted, because an exclusion by
text would also take out the covered ``default`` arms of the same modules.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all
     - Mutants caught, control
   * - ``awb_slice``
     - 100% (595 of 595)
     - 100% (252 of 252)
     - 30 of 30
     - 18 of 20
   * - ``awb_top``
     - 99.7% (1500 of 1505)
     - 99.6% (668 of 671)
     - 30 of 30
     - 19 of 20

The slice's figures come from ``make ci-function`` on the RTL of commit
d7e1bba, whose slice RTL is unchanged since. The top's come from
``signoff run signoff/awb_top.toml --only lock,design,bench,coverage,mutants``
on release 2.0's RTL (commit 91bc843). Since the AHB slave answers unlisted
words itself, the register file's ``default`` read arm (words ``0x060`` to
``0x07C``) is no longer reached, which is one line and one branch fewer
than on release 1.0's RTL.
Without the exclusions and the flat frames of ``top:fallback``, the slice
reached 99.2% of lines and 97.7% of branches and the top 99.0% and 98.0%.
On three cores the target took 922 s (116 s slice, 806 s top), of which
coverage added 32 s. The top's mutants take most of it.

Faults that no port shows
-------------------------

Mutation leaves a few faults that no legal input can bring to a port, and no
test is written for them. Mutant numbers are those of the runs above.

* The staging and active configuration banks of the slice are clocked through
  gates enabled by the staging write and by the copy. The same condition
  inside each bank's process is therefore true on every edge that reaches it
  with reset low, and forcing it to 1 changes nothing while ``scan_en`` is
  low. A one-cycle ``scan_en`` pulse does show it, but the interface gives
  scan no function and a netlist shifts its chains in that cycle. This is top
  mutant 100 (``copy`` stuck at 1 in slice 7), and sign-off sets aside slice
  mutants 2, 103, 108 and 110 of the same kind.
* The read enable of a histogram bank only decides whether the bank's output
  register loads. A word from that output is written back, forwarded or sent
  to ``rb_data`` only in the cycle after a read of the same bank, so an extra
  read in any other cycle changes no port. This is slice mutant 106
  (``lookup_read`` stuck at 1 at bank 2).
* The idle flag of the histogram unit loses its issue stage when
  ``~issue_valid`` is stuck at 1 (slice mutant 112). The status unit reads
  the flag only from the fifth cycle after the ``cam_eof`` cell reaches the
  units, and no cell follows that cell into the units until a ``cam_sof``
  has cleared the wait. The issue stage is therefore empty whenever the flag
  is read.
* In the sign-off runs of release 1.0 and release 1.1 on top-19's build
  (commit 3d8e519 and later) the top's one surviving control mutant is 110,
  ``write_pending & write_blocked`` stuck at 1 in slice 5's gradient unit,
  which keeps the line buffer's write pending in every cycle. The pending
  write then repeats the last pair at its own word whenever no read takes
  that bank. Reads keep priority as before, and a write that a read
  blocked still goes in the next free cycle, so every word that a line
  reads still holds the line above. Between reset and the first pair, the
  repeated write puts the unreset pair register into one word. A line uses
  only words that the line before it in the frame wrote, so that word is
  written again before its data is used. No port changes, only the line
  buffers' power.
