Acacia-AWB interface
====================

This note specifies what is seen at the ports and registers of the two
hardened levels, ``awb_slice`` and ``awb_top``. It is the reference for the
RTL, the Python model in ``model/`` and both testbenches. Every number that
verification needs is given here once.

Conventions
-----------

* ``isp_clk`` runs at 1.06 GHz (0.943 ns) and ``hclk`` at 400 MHz. The two
  are asynchronous.
* A cycle is an ``isp_clk`` cycle unless ``hclk`` is named.
* Signed values are two's complement. ``>>>`` is an arithmetic shift, which
  rounds towards minus infinity. ``trunc(a / b)`` rounds the quotient
  towards zero.
* A field ``[m:n]`` of a register that is not listed reads as zero and
  ignores writes.
* ``LOCUS_EDGES`` (written E below) is 4 by default and legal from 4 to 8.

Camera input
------------

Each slice takes one Bayer 2x2 cell per cycle with no backpressure.

.. list-table::
   :header-rows: 1

   * - Port (slice)
     - Port (top)
     - Width
     - Meaning
   * - ``cam_data``
     - ``cam<i>_data``
     - 48
     - R ``[47:36]``, Gr ``[35:24]``, Gb ``[23:12]``, B ``[11:0]``, unsigned
   * - ``cam_valid``
     - ``cam<i>_valid``
     - 1
     - the cell is valid in this cycle
   * - ``cam_sof``
     - ``cam<i>_sof``
     - 1
     - first cell of a frame
   * - ``cam_eol``
     - ``cam<i>_eol``
     - 1
     - last cell of a line
   * - ``cam_eof``
     - ``cam<i>_eof``
     - 1
     - last cell of the frame, given together with ``cam_eol``

The markers are read only in cycles with ``cam_valid`` high. The interface
requires the following, and the block's behaviour outside these rules is
stated under Overrun.

* A frame has 1 to 768 lines. Every line of a frame has the same length, from
  8 to 1024 cells.
* Lines may follow each other with no idle cycle, and idle cycles may appear
  anywhere.
* At least 40,000 cycles separate a camera's ``cam_eof`` cell from its next
  ``cam_sof`` cell.

Cells that arrive after ``cam_eof`` and before the next ``cam_sof``, or before
the first ``cam_sof`` after reset, are ignored. A ``cam_sof`` cell always
starts a new frame, whether or not the previous frame has ended.

Slice statistics
----------------

Position and zones
~~~~~~~~~~~~~~~~~~

The column ``c`` counts cells from 0 at the first cell of each line, and the
line ``l`` counts lines from 0 at ``cam_sof``. The zone width ``ZW`` is
``ZONE.width_m1 + 1`` (4 to 64) and the zone height ``ZH`` is
``ZONE.height_m1 + 1`` (1 to 64). The sum zone is ``zc = c / ZW`` and
``zr = l / ZH`` (integer division). A cell lies in the grid when ``zc < 16``
and ``zr < 12``, and only cells in the grid are counted anywhere. The sum
zone index is ``z = zr * 16 + zc`` (0 to 191). The histogram zone is
``hc = zc / 2`` and ``hr = zr / 2``, with index ``h = hr * 8 + hc``
(0 to 47).

A line may end inside a zone, so the last zone segment of a line can be one
to three cells long and the next line can start in the following cycle. The
slice meets its memory schedules for every line length from 8 to 1024.

Gate
~~~~

With ``D = max(DARK.level, 1)`` and ``C = CLIP.level``, the cell passes the
gate when each of R, Gr, Gb and B lies in ``[D, C]``. G is
``(Gr + Gb) >> 1``.

Logarithm
~~~~~~~~~

For an unsigned ``x`` from 1 to 4095, ``e`` is the position of its leading
one (0 to 11) and ``f = ((x << 6) >> e) & 63`` holds the six bits that follow
it. Then ``L(x) = 64 * e + LOG2_TABLE[f]``, in units of 1/64 of an octave,
with this table (index 0 to 63)::

   0 1 3 4 6 7 8 10 11 12 13 15 16 17 18 19
   21 22 23 24 25 26 27 28 29 30 31 32 34 35 35 36
   37 38 39 40 41 42 43 44 45 46 47 47 48 49 50 51
   52 52 53 54 55 56 56 57 58 59 60 60 61 62 63 63

The chroma of a cell is ``u = L(R) - L(G)`` and ``v = L(B) - L(G)``, signed,
from -767 to 767.

White locus
~~~~~~~~~~~

Edge ``k`` (0 to E-1) has signed coefficients ``a`` (8 bits), ``b`` (8 bits)
and ``c`` (20 bits). Its sum is ``s_k = a*u + b*v + c``, exact in 21 bits.
The point is inside the locus when every ``s_k >= 0``. Then
``smin = min(s_k)`` and the locus weight is
``lw = min(63, smin >> LSHIFT)``, where ``LSHIFT`` is ``SHIFT.locus``.
An unused edge is programmed with ``a = b = 0`` and ``c >= 0``.

Gradients and weight
~~~~~~~~~~~~~~~~~~~~

For each channel X of R, G and B (G as formed above), ``dx`` is the absolute
difference between the cell and the cell to its left, and ``dy`` between the
cell and the cell above it. ``dx`` is 0 at column 0 and ``dy`` is 0 in line 0.
Neighbours are used whether or not they pass. The channel's gradient is
``gX = min(1023, dx + dy)``. The cell's weight is
``w = min(63, (gR + gG + gB) >> 4, lw)``.

Counted cells
~~~~~~~~~~~~~

A cell is counted when it lies in the grid, passes the gate and lies inside
the locus. A counted cell adds to its sum zone:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Added per cell
   * - ``count``
     - 13 unsigned
     - 1
   * - ``su``, ``sv``
     - 23 signed
     - ``u``, ``v``
   * - ``sgr``, ``sgg``, ``sgb``
     - 22 unsigned
     - ``gR``, ``gG``, ``gB``
   * - ``wu``, ``wv``
     - 23 signed
     - ``(w*u + 32) >>> 6``, ``(w*v + 32) >>> 6``
   * - ``sw``
     - 18 unsigned
     - ``w``

The widths hold the largest zone (64 x 64 cells) at full scale, so no field
wraps or saturates. A counted cell whose histogram bin lies in the window
(below) also adds one to that bin of its histogram zone, saturating at 65535.

Histogram bins
~~~~~~~~~~~~~~

With origin ``U0 = HIST_U.origin``, ``V0 = HIST_V.origin`` and bin shift
``S = SHIFT.bin`` (0 to 7), ``bu = (u - U0) >>> S`` and
``bv = (v - V0) >>> S``. The bin is in the window when both lie in 0 to 7,
and its index is ``bin = bv * 8 + bu``.

Frame lifetime
~~~~~~~~~~~~~~

Statistics are cleared when a ``cam_sof`` cell is accepted and hold the
frame's totals from ``st_done`` until the next ``cam_sof``. A word that was
not written in the current frame reads as zero. No clearing time is needed
between frames.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``isp_clk``
     - in
     - 1
     - clock
   * - ``isp_rst_n``
     - in
     - 1
     - reset, active low, asynchronous (synchronized inside)
   * - ``cam_*``
     - in
     - 52
     - camera cell, as above
   * - ``cfg_we``
     - in
     - 1
     - configuration write strobe
   * - ``cfg_addr``
     - in
     - 8
     - configuration register address
   * - ``cfg_wdata``
     - in
     - 32
     - configuration write data
   * - ``rb_req``
     - in
     - 1
     - readback request
   * - ``rb_addr``
     - in
     - 12
     - readback word address
   * - ``rb_data``
     - out
     - 64
     - readback data
   * - ``st_start``
     - out
     - 1
     - one-cycle pulse for each accepted ``cam_sof``
   * - ``st_done``
     - out
     - 1
     - the frame's statistics are complete
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains

Every slice port other than the clock, reset and test ports is registered at
the slice edge.

Timing at the slice ports
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``st_start`` pulses exactly 3 cycles after the cycle in which the
  ``cam_sof`` cell is at the pins.
* ``st_done`` rises at most 64 cycles after the cycle in which the
  ``cam_eof`` cell is at the pins, and stays high until the next frame
  starts. It is low in the cycle in which ``st_start`` pulses for that
  frame. It is low after reset. It never
  rises for a frame that a ``cam_sof`` cut short.
* For ``rb_req`` high in cycle t, the addressed word is on ``rb_data`` in
  cycle t+3. In a cycle with no word due, ``rb_data`` is zero. A read may be
  issued in every cycle.
* A configuration write is one cycle with ``cfg_we`` high.

Readback map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rb_addr``
     - Word
   * - ``0x000`` to ``0x2FF``
     - zone record beat ``k = rb_addr[1:0]`` of sum zone ``z = rb_addr[9:2]``
       (beat 3 reads zero)
   * - ``0x400`` to ``0x6FF``
     - histogram word ``n = rb_addr[3:0]`` of histogram zone
       ``h = rb_addr[9:4]``
   * - ``0x800`` to ``0x8FF``
     - active configuration register ``rb_addr[7:0]``, zero-extended
   * - others
     - zero

Zone record beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
   * - 0
     - ``[12:0]`` count, ``[35:13]`` su, ``[58:36]`` sv, ``[63:59]`` sgr bits 4:0
   * - 1
     - ``[16:0]`` sgr bits 21:5, ``[38:17]`` sgg, ``[60:39]`` sgb, ``[63:61]`` zero
   * - 2
     - ``[22:0]`` wu, ``[45:23]`` wv, ``[63:46]`` sw

Beats 0 and 1 are the low and high halves of the 128-bit word
``{3'b0, sgb, sgg, sgr, sv, su, count}``.

A histogram word holds bins ``4n`` to ``4n+3``, bin ``4n+j`` in bits
``[16j+15:16j]``.

Readback returns the frame's statistics only between ``st_done`` and the next
``cam_sof``. A read of a zone record or histogram word at any other time
returns an undefined word and does not disturb the statistics. The active
configuration reads correctly at any time.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Fields
     - Reset
   * - ``0x00``
     - ``DARK``
     - ``[11:0]`` level
     - ``0x010``
   * - ``0x01``
     - ``CLIP``
     - ``[11:0]`` level
     - ``0xFA0``
   * - ``0x02``
     - ``ZONE``
     - ``[5:0]`` width_m1 (3 to 63; 0 to 2 act as 3), ``[13:8]`` height_m1
     - ``0x3F3F``
   * - ``0x03``
     - ``HIST_U``
     - ``[10:0]`` origin, signed
     - ``0x700``
   * - ``0x04``
     - ``HIST_V``
     - ``[10:0]`` origin, signed
     - ``0x700``
   * - ``0x05``
     - ``SHIFT``
     - ``[2:0]`` bin, ``[11:8]`` locus
     - ``0x406``
   * - ``0x10 + 2k``
     - ``EDGE_AB`` k
     - ``[7:0]`` a, ``[15:8]`` b, signed
     - ``0x0000``
   * - ``0x11 + 2k``
     - ``EDGE_C`` k
     - ``[19:0]`` c, signed
     - ``0x003FF``
   * - ``0xFF``
     - ``COMMIT``
     - any write arms the copy
     - none

Edges ``k >= E`` ignore writes and read zero. So does every address not
listed, and ``COMMIT`` reads zero. A write that is ignored does not count as a
staging write for the rules below. ``ZONE`` reads back as written.

Each register exists twice, as a staging copy that ``cfg_*`` writes and an
active copy that the statistics use and readback shows. The rules are:

* A write to ``COMMIT`` arms the copy, and a second one keeps it armed. A
  write to any staging register while armed disarms it. That write still
  lands in staging.
* When a ``cam_sof`` cell is accepted while the copy is armed, every active
  register takes its staging value, the copy is disarmed, and that frame from
  its ``cam_sof`` cell onwards uses the new values.
* A write in the same cycle as an accepted ``cam_sof`` cell takes effect
  after the copy: the copy uses the staging values and the armed state from
  before the write. A ``COMMIT`` in that cycle therefore arms the copy for
  the next frame.

So a frame always runs with one complete committed set, and a set that is
changed after its commit waits for the next commit.

Status and overrun at the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cam_sof`` cell while a frame is being collected abandons that frame.
``st_done`` then does not rise for it, and its updates still in flight are
dropped, so the new frame's statistics are exact.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``isp_clk``, ``isp_rst_n``
     - in
     - 1 each
     -
     - ISP clock and its reset, active low, asynchronous
   * - ``cam<i>_*`` (i = 0 to 7)
     - in
     - 8 x 52
     - ``isp_clk``
     - camera cells
   * - ``gain<i>_r``, ``gain<i>_b``
     - out
     - 12 each
     - ``isp_clk``
     - gains in unsigned fixed point, 4 integer and 8 fraction bits
   * - ``gain<i>_valid``
     - out
     - 1
     - ``isp_clk``
     - one-cycle pulse when new gains are sent
   * - ``irq_ready``, ``irq_error``
     - out
     - 1 each
     - ``isp_clk``
     - level interrupts
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     -
     - AHB clock and reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     -
     - chains 0 to 31 are the slices' (slice i has 4i to 4i+3), 32 to 38
       the top's ``isp_clk`` chains, 39 the ``hclk`` chain

``gain<i>_r`` and ``gain<i>_b`` hold the last gains sent to camera i (unity,
``0x100``, after reset) and change only in the cycle in which
``gain<i>_valid`` pulses.

Latency
~~~~~~~

* A cell at the ``cam<i>`` pins in cycle t enters slice i's first register at
  the end of cycle t+3, which is 4 cycles from pin to register.
* The estimator receives a readback word a fixed number of cycles after it
  issues the read address, the same in every slice position and at most 8.

Register map (AHB)
------------------

Only 32-bit transfers are supported (``hsize = 2``, ``haddr[1:0] = 0``).
Any other size or alignment gets an ERROR response and does nothing. SEQ
transfers are served as NONSEQ, and IDLE and BUSY get a zero-wait OKAY.

Words that the map does not list are ``0x01C``, ``0x060`` to ``0x3FC`` and
``0x800`` to ``0xFFC``. A transfer to one of them gets the two-cycle ERROR
response, as for a bad size. Nothing crosses to the ``isp_clk`` side, so no
register or status bit changes and a read has no side effect. A transfer
that is both unlisted and of a bad size or alignment gets one ERROR
response. Release 1.0 answered these words OKAY, with zero on a read, and
its ``ID`` reads ``0x41574201``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x41574202``
     -
   * - ``0x004``
     - ``STATUS``
     - RO
     - ``[7:0]`` job queued or running for camera i (set within 70 cycles of
       its ``cam_eof`` cell at the pins), ``[8]`` a job is running (0 for one
       cycle between two jobs)
     - 0
   * - ``0x008``
     - ``IRQ_STATUS``
     - W1C
     - ``[7:0]`` gains sent to camera i, ``[15:8]`` overrun of camera i
     - 0
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - ``[7:0]`` ready enables, ``[15:8]`` error enables
     - 0
   * - ``0x010``
     - ``EST_CTRL``
     - RW
     - ``[2:0]`` passes (0 acts as 1, above 4 as 4), ``[15:8]`` radius,
       ``[19:16]`` stop threshold
     - ``0x18004``
   * - ``0x014``
     - ``GAIN_LIMIT``
     - RW
     - ``[11:0]`` minimum, ``[27:16]`` maximum
     - ``0x0FFF0040``
   * - ``0x018``
     - ``SLICE_SELECT``
     - RW
     - ``[7:0]`` slices that take slice configuration writes
     - ``0xFF``
   * - ``0x020 + 4i``
     - ``GAIN`` i
     - RO
     - ``[11:0]`` R gain, ``[27:16]`` B gain, as last sent
     - ``0x01000100``
   * - ``0x040 + 4i``
     - ``OVERRUNS`` i
     - RO
     - ``[15:0]`` overruns of camera i, saturating
     - 0
   * - ``0x400`` to ``0x7FC``
     - ``SLICE_CFG``
     - WO
     - a write to ``0x400 + 4a`` writes slice configuration register ``a``
       with ``hwdata`` in every selected slice; reads return zero
     -

``EST_CTRL`` reads back as written; the estimator applies the limits on the
pass count. A write to an RO register ends OKAY and changes nothing. A
``SLICE_CFG`` write with no slice selected ends OKAY and writes nothing.

When gains are sent, ``GAIN`` i and ``IRQ_STATUS`` are updated, and
``irq_ready`` rises if enabled, no later than ``gain<i>_valid`` pulses and at
most 3 cycles before it. An overrun shows in ``IRQ_STATUS`` and ``OVERRUNS``
within 16 cycles of the ``cam_sof`` cell at the pins.

``irq_ready`` is high when any bit of ``IRQ_STATUS[7:0] & IRQ_ENABLE[7:0]``
is set, and ``irq_error`` likewise for bits 15:8. When hardware sets a status
bit in the same cycle as software clears it, the bit stays set.

Slice configuration writes reach the slices in the order in which they were
written, so a ``COMMIT`` written last arms a complete set. A ``SLICE_CFG``
write whose transfer has ended before a ``cam_sof`` cell is at the top pins
acts before that frame's copy.

AHB-Lite slave
--------------

Every register lives in the ``isp_clk`` domain. A transfer is carried across
by a four-phase request and acknowledge handshake, and ``hreadyout`` is low
until it ends. The held address, write data and direction change only when a
new request is raised, and no reset clears them.

* An OKAY transfer ends within 16 ``hclk`` cycles of its address phase.
* An ERROR response takes two cycles, the first with ``hreadyout`` low, as
  AHB-Lite requires.
* While the ``isp_clk`` domain is in reset, as seen through its synchronizer
  in ``hclk``, every transfer gets ERROR. A transfer still waiting when that
  reset arrives also gets ERROR. No transfer ends OKAY with read data that the
  register file did not give.
* A write that gets ERROR because of the ``isp_clk`` reset may or may not
  have taken effect. A read that gets ERROR has no effect.
* ``hrdata`` is defined only in the last cycle of an OKAY read.
* For a few ``isp_clk`` cycles after ``hresetn`` alone, the ISP side of the
  bridge is still in reset. A transfer in that window waits and is then
  served with OKAY.

Estimator
---------

Jobs
~~~~

The estimator keeps a state for each camera. ``st_start`` of camera i, seen
by the top, and the rising edge of its ``st_done`` move it as follows.

.. list-table::
   :header-rows: 1

   * - State
     - ``st_start``
     - ``st_done`` rises
     - Job ends
   * - idle (after reset, or gains sent)
     - collecting
     - stays idle
     -
   * - collecting
     - overrun, stays collecting
     - queued
     -
   * - queued
     - overrun, job dropped, collecting
     -
     -
   * - running
     - overrun, job dropped at once, collecting
     -
     - idle

An overrun sets ``IRQ_STATUS`` bit ``8 + i`` and counts in ``OVERRUNS`` i.
No gains are sent for a dropped job. With the interface's gap of at least
40,000 cycles from ``cam_eof`` to ``cam_sof``, no job is dropped even when
all eight cameras end together.

One job runs at a time. When the estimator is free it takes the queued camera
that comes first after the camera whose job started last, in increasing order
modulo 8 (camera 0 first after reset), whether or not that job was dropped.
A job's gains count as sent from the cycle in which they leave the
estimator; a ``st_start`` seen in an earlier cycle drops the job. At the top
pins, a ``cam_sof`` cell drops the job if the job's ``gain<i>_valid`` pulse
would come 13 or more cycles later. ``EST_CTRL`` and ``GAIN_LIMIT`` are
sampled when a job starts.

Configuration read
~~~~~~~~~~~~~~~~~~

A job first reads the slice's active ``HIST_U``, ``HIST_V``, ``SHIFT`` and
the 2E edge registers over readback, so that it always uses the configuration
of the frame it evaluates.

Pass Z
~~~~~~

The job reads beats 0 to 2 of the 192 zone records (576 reads) and forms the
totals ``N`` of count, ``SU`` and ``SV`` of su and sv, ``SW`` of sw and ``WU``
and ``WV`` of wu and wv. The starting estimate is:

* ``u0 = trunc(64 * WU / SW)`` and ``v0 = trunc(64 * WV / SW)`` when
  ``SW > 0``,
* else ``u0 = trunc(SU / N)`` and ``v0 = trunc(SV / N)`` when ``N > 0``,
* else the job ends by resending the camera's last gains.

Voting passes
~~~~~~~~~~~~~

Pass p (p = 0, 1, ...) has radius ``r = EST_CTRL.radius >> p`` around the
current estimate ``(ue, ve)``, and reads the 768 histogram words. The centre
of bin ``(bu, bv)`` is ``uc = U0 + (bu << S) + ((1 << S) >> 1)`` and likewise
``vc``, at full precision (a centre can lie beyond the chroma range, but
only in a bin that no cell can reach). Its locus weight ``lwc`` is 0 when the centre lies outside the locus, else
``min(63, smin(uc, vc) >> LSHIFT)``. A bin votes when
``|uc - ue| <= r`` and ``|vc - ve| <= r``, with ``vote = count * lwc``. Over
all voting bins of all zones, ``V = sum(vote)``, ``VU = sum(vote * uc)`` and
``VV = sum(vote * vc)``.

* If ``V = 0`` in pass 0, the job ends by resending the camera's last gains.
* If ``V = 0`` in a later pass, the estimate stays and the passes end. That
  pass counts as run.
* Otherwise the new estimate is ``ue' = trunc(VU / V)`` and
  ``ve' = trunc(VV / V)``. The passes end when both move by at most the stop
  threshold, or when ``EST_CTRL.passes`` passes have run. The comparison is
  with the estimate from before the pass.

Gains
~~~~~

For ``x = -ue`` (and ``-ve`` for the B gain), ``i = x >>> 6`` and
``f = x & 63``. The raw gain is ``EXP2_TABLE[f] << i`` for ``i >= 0`` and
``EXP2_TABLE[f] >> -i`` otherwise, with this table (index 0 to 63)::

   256 259 262 264 267 270 273 276 279 282 285 288 292 295 298 301
   304 308 311 314 318 321 325 328 332 336 339 343 347 350 354 358
   362 366 370 374 378 382 386 391 395 399 403 408 412 417 421 426
   431 435 440 445 450 454 459 464 470 475 480 485 490 496 501 506

The raw gain is limited to 4095, then clipped to ``GAIN_LIMIT``: raised to
the minimum, then lowered to the maximum. The gains are sent on camera i's
gain bus with ``gain<i>_valid``, stored in ``GAIN`` i, and ``IRQ_STATUS`` bit
i is set. A resend does the same with the stored values.

Each camera's gains are sent within 40,000 cycles of its ``cam_eof`` cell,
even when all eight cameras end together.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``isp_rst_n``
     - 64 ``isp_clk`` cycles, with ``hclk`` running
     - every ``isp_clk`` register: slices, estimator, register file, stations
       and the ``isp_clk`` side of the bridge
   * - ``hresetn``
     - 16 ``hclk`` cycles, with ``isp_clk`` running
     - the AHB slave, and through its synchronizer the ``isp_clk`` side of the
       bridge

Both clocks must run during either reset. ``isp_rst_n`` is synchronized in
each slice and in the top, and released from there through reset pipeline
registers. ``hresetn`` is used directly by the AHB response logic, so a
transfer in the first ``hclk`` cycle after its release is served.

* ``isp_rst_n`` alone: the gains return to unity with no valid pulse, every
  job and every statistic is lost, and configuration and registers take their
  reset values. The outputs take their reset values at the third rising edge
  of ``isp_clk`` after ``isp_rst_n`` falls. Until then a ``gain<i>_valid``
  pulse can still come for gains that had already left the estimator. AHB
  transfers get ERROR until the reset has been seen to end. The first cell
  after the reset ends is ignored unless it is a ``cam_sof``.
* ``hresetn`` alone: the register file, the estimator and the slices keep
  running. A transfer in progress is abandoned; a write that had already been
  raised to the ``isp_clk`` side may or may not take effect.
* Together: as ``isp_rst_n``, and the AHB slave restarts.

No port accepts a transfer while the logic behind it is in reset: camera
cells, configuration writes and readback requests are ignored, and AHB
transfers get ERROR. The ports take traffic again within 16 cycles of
``isp_rst_n`` rising at the slice and within 24 cycles at the top, and AHB
transfers are served again within 24 ``hclk`` cycles.

Overrun
-------

An overrun is a ``st_start`` that arrives before the previous frame's gains
of that camera are sent, including a second ``st_start`` with no ``st_done``
between. The frame gets no gains, and ``irq_error`` is raised if enabled.
