Sechura-CFA specification
=========================

Sechura-CFA is the demosaic and chromatic-aberration correction (CAC) partition of the
camera pipe. It takes white-balanced Bayer pixels from the pixel spine, two per cycle, and
returns corrected RGB two per cycle, four line slots and L cycles later. The level and top
module is ``sechura_cfa``. It is one flat block on ASAP7 at 1.0 GHz with seven
fakeram7_64x256 SRAMs, and the ISP holds three copies of it. A second speed grade closes
the same RTL at 1.1 GHz (section Speed grades).

This document is the reference for the RTL, the Python model in ``model/`` and the
testbench. Where the RTL and this document disagree, the RTL is wrong.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``clk_pix``
     - clock, 1.0 ns (0.909 ns in the 1100 grade)
     - pixel pipeline, SRAMs, pending settings, status flags
   * - ``clk_fab``
     - clock, 2.0 ns
     - AHB-Lite slave and register file, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - reset, active low
     - asserted asynchronously, released through a two-stage synchronizer and two plain
       flops
   * - ``rst_fab_n``
     - reset, active low
     - synchronous to ``clk_fab``, as AHB resets are released on a ``clk_fab`` edge

Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns). In ``shift`` mode
``scan_en`` is 1 and ``scan_mode`` is 1. ``scan_mode`` bypasses the pixel reset
synchronizer so that ``rst_pix_n`` drives the reset directly during test. ``scan_en``
drives the test enable of every clock gate.

The SRAM clock pins hang on a branch of the ``clk_pix`` tree that is clocked ahead of
the registers. The SRAM needs 50 ps of hold at its inputs at every corner, and the
branch is there so that the registers that launch into it meet that hold without hold
padding. The lead of the branch is therefore judged together with the launching flop's
clock-to-output delay and the wire to the pin, not alone against the 50 ps:

- after the clock tree and before hold repair, at FF with the 5% OCV derates and the
  8 ps hold uncertainty, the hold slack at every SRAM input pin that has a driver is at
  least 0;
- on the routed layout, no hold repair cell sits on a net into an SRAM input.

The unused write data bits of the fifth RGB SRAM are tied to 0 and have no path.

Scan chains, hold margins and spare cells
-----------------------------------------

There are 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on
``clk_pix``, within 5% of each other in length, and chain 15 on ``clk_fab``. Each chain
holds the flops of one strip of the placed die, and a synchronizer's first stage always
feeds its second. After the clock tree is built the flops of each chain are ordered by
clock leaf (the buffer or clock gate that drives their clock pins), with the leaves in a
path along the strip, so that most shift links (one flop's output straight into the
next flop's scan input) join flops of one leaf.

Sign-off must read at least +10 ps of hold at FF on every path. The layout pads hold
with guard bands above that:

.. list-table::
   :header-rows: 1

   * - Stage
     - Functional paths and scan input ports
     - Shift links
   * - Repair after the clock tree, placement estimates
     - 15 ps
     - 12 ps
   * - Repair on global routes
     - 10 ps
     - 10 ps
   * - ECO on the routed layout, extracted wires
     - 14 ps
     - 13 ps

The shift links' bands come from how far such links moved from each stage to sign-off
(run record Release 1.2, section Margins of shift links). The kit's delay cells
(HB1xp67 to HB4xp67) serve hold repair only.

Spare cells stand in groups on a grid of at most 27 um over the rows, clear of the
SRAM halos and pin bands, for changes in the metal layers only. Each group holds a tie
cell, two inverters, a buffer, two NAND2, two NOR2, an AO21, an OA21, an XOR2 and a
plain flop. Inputs are tied low and outputs open, and the flop is a sink of the
``clk_pix`` tree in no scan chain. The planned size of about 48,000 cells is judged
without the spares, and the utilization of the routed layout counts them.

Speed grades
------------

One RTL is hardened in two grades, which differ only in the ``clk_pix`` period that
synthesis and layout close. Ports, pin order, outline, grid, modes, the scan chains'
count and ports, the spare cell groups, ``clk_fab`` and the frozen latency are the same
in both. Each grade is handed off under its own
name, which is the master name in every view, so that one chip can hold both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_pix``
     - ``clk_fab``
     - Crossing bound
     - Least stage
   * - ``sechura_cfa`` (1.0 grade)
     - 1.0 ns
     - 2.0 ns
     - 1,000 ps
     - 600 ps
   * - ``sechura_cfa_1100``
     - 0.909 ns
     - 2.0 ns
     - 909 ps
     - 545 ps

Every crossing, and ``rst_pix_n`` into its synchronizer, is bounded to one ``clk_pix``
period of the grade. The pixel ports keep their absolute budgets (400 ps behind each
input, 450 ps ahead of each output), so the block gets what is left of the shorter
period. The worst path of every logic stage of the pixel path, SRAM reads and port
registers aside, must be at least 60% of the grade's period. With ``clk_fab`` at 2.0 ns
in both grades, a fabric cycle is 2.0 ``clk_pix`` cycles in the 1.0 grade and 2.2 in the
1100 grade, and every bound below that counts fabric cycles is given for each grade.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``pix_in_data0``, ``pix_in_data1``
     - 12 each
     - in
     - lane 0 is the even column of the stripe, lane 1 the odd one
   * - ``pix_in_valid``
     - 1
     - in
     - the pair is valid
   * - ``pix_in_sof``
     - 1
     - in
     - with the first pair of a frame
   * - ``pix_in_eol``
     - 1
     - in
     - with the last pair of a line
   * - ``pix_out_data0``, ``pix_out_data1``
     - 36 each
     - out
     - R in [11:0], G in [23:12], B in [35:24]; zero when ``pix_out_valid`` is low
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - 1 each
     - out
     - as the inputs, for the crop window; sof and eol are low when valid is low
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - AHB-Lite slave on ``clk_fab``
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     -
     - out
     - AHB-Lite slave response
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``
     -
     - in
     - scan control and chain inputs
   * - ``scan_out[15:0]``
     - 16
     - out
     - tied low in the RTL, driven by the chains after stitching

Input contract
--------------

A frame is one stripe of 512 pixels (256 pairs) per line. Line slots are 256 cycles long
and start at the sof. Within a frame, ``pix_in_valid`` is high on every cycle from the sof
to the last eol, and ``pix_in_eol`` is high exactly on pair 255 of every line.

A frame ends at the first slot start at which ``pix_in_valid`` is low, or at the next
sof. The frame's row count F is the number of complete lines received.

The next sof either falls on the line grid (a whole number of slots, at least one, after
the start of the previous frame's last line) or comes after the previous frame's last
output row has left. Inputs outside a frame, with no sof, are ignored.

``pix_in_sof`` and ``pix_in_eol`` count only in cycles in which ``pix_in_valid`` is high.
An sof is on the line grid when it falls a whole number of slots after the previous sof.
An sof inside a line is off the grid, and it ends the frame being received like any sof,
so F counts that frame's complete lines only.

Violations and their outcome:

* An sof that is off the line grid while output rows of the previous frame are still owed
  drops those rows and sets STATUS.SOF_DROP. The sof starts a new frame normally. Output
  rows are owed at an sof when a pair of them is due at or after the sof's cycle.
* A line that breaks the contract (``pix_in_valid`` low on pairs 1 to 255, ``pix_in_eol``
  on a pair other than 255, or missing on pair 255) sets STATUS.LINE_ERROR, drops every
  output row still owed by that frame, and the block ignores the input until the next sof.
  Rows still owed by an earlier frame are not affected. A frame ended by a broken line does
  not set SHORT_FRAME. The line checks also apply to a frame that is refused for its
  settings.
* In both cases, let v be the cycle in which the violating beat is at the input port.
  Old-frame output pairs due before v are output exactly. Pairs due in cycles v to
  v + ``K_ABORT`` (``K_ABORT`` = 8) may be output or not, and are exact when output. No
  later pair of the dropped rows is output.

Settings and crop window
------------------------

The settings of a frame are those of the pending set at its sof (see `Settings transfer`_).

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``W = HSZ + 1``
     - window width in pixels, even (HSZ bit 0 reads 1)
   * - ``H = VSZ + 1``
     - window height in lines, even (VSZ bit 0 reads 1)
   * - ``HPS``
     - first stripe column of the window, even (HPS bit 0 reads 0)
   * - ``VPS``
     - first stripe line of the window
   * - ``COL``
     - colour of each 2x2 position, counted from the window's first line and pixel
   * - ``BYPASS_REFINE``, ``BYPASS_CAC``
     - replace the unit by a delay line of the same length

A frame's settings are valid when ``HPS + W <= 512``, ``W >= 16``, ``H >= 8`` and COL is
one of the four Bayer arrangements (EE, EO, OE, OO) = (R, Gr, Gb, B), (Gr, R, B, Gb),
(Gb, B, R, Gr) or (B, Gb, Gr, R). A frame whose settings are invalid produces no output and
sets STATUS.BAD_SETTINGS. A frame that arrives while the pixel domain holds no valid
settings (after ``rst_pix_n``) produces no output and sets STATUS.NOT_READY.

The window's last stripe line is ``Y1 = VPS + H - 1``. If the frame ends first (``F - 1 <
Y1``), the frame is closed at its last received line as if the window ended there: the
effective height is ``H' = F - VPS`` and STATUS.SHORT_FRAME is set. A frame with
``H' < 3`` produces no output (and also sets SHORT_FRAME). A frame refused at its sof does
not set SHORT_FRAME.

Timing at the ports
-------------------

Let ``t0`` be the cycle of the frame's sof. Input pair p (0 to 255) of stripe line r is at
cycle ``t0 + 256 r + p``. Output pair j (0 to W/2 - 1) of window row i (0 to H' - 1) is at
cycle::

    t0 + 256 (VPS + i) + HPS/2 + j + 1024 + L

``L`` is a constant of the design, at most 29, equal for every setting, row and frame. The
testbench measures it and reports ``FIGURE latency_extra_cycles``. ``pix_out_sof`` is high
with pair 0 of row 0 and ``pix_out_eol`` with pair W/2 - 1 of every row. In every other
cycle ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol`` and both data buses are 0.

The last rows of a frame leave in the four slots after its last line. When the next frame
follows on the line grid, those slots are its first lines, which produce no output of
their own, so two pixels per cycle are kept across back-to-back stripes. When no sof
follows, the block times the slots itself.

Processing
----------

All processing works on the stripe as it was received, and the crop window only selects
the pixels that are output. ``P(y, x)``, for ``0 <= y < F`` and ``0 <= x < 512``, is the raw
pixel of stripe line y and column x. Every image of the pipeline (raw, interpolated,
refined) is read with mirrored neighbours at the stripe's edges, columns 0 and 511 and
lines 0 and F - 1 (for pairs that leave before a cut, the line that an sof or a broken
beat cuts is the last): index ``-1`` reads ``1``, ``-2`` reads ``2``, and ``n`` past the last
index ``e`` reads ``2 e - n``. Mirroring by two keeps the Bayer phase. Output pair j of
window row i carries the processed pixels of stripe line ``VPS + i`` and columns ``HPS +
2j`` and ``HPS + 2j + 1``.

A processed pixel reads raw pixels up to six columns and four lines away: two for the
gradient and the interpolator, one for each refinement pass and two for the CAC taps. A
window pixel at least that far from the stripe's edges therefore has the value it would
have in an unstriped image, so stripes that share twelve columns or more, with each window
six columns or more from a shared edge, leave no seam.

The colour of (y, x) is ``c(y, x) = COL[2 ((y - VPS) mod 2) + (x mod 2)]`` with fields EE,
EO, OE and OO (0 = R, 1 = Gr, 2 = Gb, 3 = B), as the OMAP44xx ISS IPIPE register map
defines IPIPE_SRC_COL, counted from the window's first line and pixel. The mod is taken
non-negative, so lines above the window continue the phase. HPS is even, so the column
phase is that of the stripe. Gr and Gb are both green.

Arithmetic conventions
~~~~~~~~~~~~~~~~~~~~~~

Pixels are unsigned 12-bit. Differences are signed and carried at full width.
``rnd(a, n)`` is ``floor((a + 2^(n-1)) / 2^n)``, an arithmetic shift after adding half,
which rounds half up for negative values too. ``sat(a)`` clamps to [0, 4095]. ``|a|`` is
the absolute value.

Gradient unit
~~~~~~~~~~~~~

For every pixel, over its 5x5 window::

    gh = |P(y,x-1) - P(y,x+1)|     + |2P(y,x) - P(y,x-2) - P(y,x+2)|
    gv = |P(y-1,x) - P(y+1,x)|     + |2P(y,x) - P(y-2,x) - P(y+2,x)|
    gd = |P(y-1,x-1) - P(y+1,x+1)| + |2P(y,x) - P(y-2,x-2) - P(y+2,x+2)|
    ga = |P(y-1,x+1) - P(y+1,x-1)| + |2P(y,x) - P(y-2,x+2) - P(y+2,x-2)|

The direction class k is the index of the smallest of (gh, gv, gd, ga), the earlier one on
a tie: 0 = horizontal, 1 = vertical, 2 = diagonal down-right, 3 = diagonal down-left. The
class names the direction along which the image is smoothest. ``gopp`` is the gradient
across it: gv for class 0, gh for 1, ga for 2 and gd for 3. The strength is::

    s = min(63, (gopp - gmin) >> 5)

Direction and strength are kept as one byte, ``{k[1:0], s[5:0]}``.

Interpolator
~~~~~~~~~~~~

Green at a green site is ``P(y, x)``. At a red or blue site::

    Gh = sat(rnd(2P(y,x-1) + 2P(y,x+1) + 2P(y,x) - P(y,x-2) - P(y,x+2), 2))
    Gv = sat(rnd(2P(y-1,x) + 2P(y+1,x) + 2P(y,x) - P(y-2,x) - P(y+2,x), 2))
    Gm = rnd(Gh + Gv, 1)
    Gd = Gh for class 0, Gv for class 1, Gm for classes 2 and 3
    w  = (s + 1) >> 2                       (0 to 16)
    G  = rnd(w Gd + (16 - w) Gm, 4)

Red and blue come from colour differences. For a row r of the window and a colour C that
is not green, ``E_C(r)`` is four times the difference C - G at column x, estimated inside
columns x - 2 to x + 2 of row r with a horizontal-only Laplacian::

    if c(r, x) is C:   E = 2P(r,x) + P(r,x-2) + P(r,x+2) - 2P(r,x-1) - 2P(r,x+1)
    otherwise:         E = 2P(r,x-1) + 2P(r,x+1) - P(r,x-2) - 2P(r,x) - P(r,x+2)

Row y holds green and one other colour, Y. Rows y - 1 and y + 1 hold green and the
remaining colour, X. With G the centre's green from above::

    Y = P(y, x)                                    when (y, x) is a Y site
    Y = sat(rnd(4G + E_Y(y), 2))                   when (y, x) is green
    X = sat(rnd(8G + E_X(y-1) + E_X(y+1), 3))

The output of the interpolator is (R, G, B), each 12-bit.

Refinement
~~~~~~~~~~

Two passes run one after the other on a window row. Each pass reads the row from the unit
before it and re-estimates the colour difference of every colour that is not native at a
pixel (both R and B at green sites, B at R sites, R at B sites) from its residual against
the neighbours on the same row::

    d(x)  = C(x) - G(x)                       (from the pass's input row)
    C'(x) = sat(G(x) + rnd(2 d(x) + d(x-1) + d(x+1), 2))

The native colour and green pass unchanged. ``d(-1)`` reads ``d(1)`` and so on, as the
mirroring rule says. With BYPASS_REFINE set, both passes are replaced by their delay line
and the interpolator's output passes unchanged.

CAC estimator
~~~~~~~~~~~~~

The CAC works on a 5x5 window of the refinement's output ``Q`` centred on (y, x), with the
class k and strength s of the centre pixel. The interpolator uses the class as it is, along
the edge. The CAC estimator and the resampler take their taps across it, along the local
gradient, with the step u::

    class 0: u = (1, 0)    class 1: u = (0, 1)
    class 2: u = (1, -1)   class 3: u = (1, 1)        (step in y, step in x)

The taps are ``T_C(t) = Q_C(y + t u_y, x + t u_x)`` for t = -2 to 2 and C in R, G, B.
With ``N = CAC_CANDIDATES`` (5, 9 or 17), ``M = (N - 1) / 2`` and ``m = log2(M)``, the
candidate offsets are ``o / M`` of a pixel for o = -M to M. The sample of C at offset o
and tap t is a linear interpolation::

    S_C(o, t) = rnd((M - |o|) T_C(t) + |o| T_C(t + sign(o)), m)

For R and B separately, the cost measures how far the colour difference moves across
the three taps once C is shifted by the candidate offset. It is anchored at the shifted
centre, ``D_C(o) = S_C(o,0) - T_G(0)``::

    cost_C(o) = |S_C(o,-1) - T_G(-1) - D_C(o)| + |S_C(o,0) - T_G(0) - D_C(o)| + |S_C(o,1) - T_G(1) - D_C(o)|

The centre term is zero by construction, so only the outer two taps contribute. The
anchor removes each colour's level, so an edge whose colour difference is the same on
every tap costs 0 at offset 0, which the tie rule below then selects. For the same reason a
sub-pixel shift along a straight ramp, which is also a constant colour difference there,
is not seen: the estimator finds a shift where the edge profile bends, at the ends of the
ramp. An anchor
at the unshifted centre would favour offset 0 on every sloped edge, because every shift
then moves the outer differences by the same amount.

The winning offset ``o*_C`` has the smallest cost. On equal costs the smaller ``|o|``
wins, and of ``-|o|`` and ``+|o|`` the negative one.

Resampler
~~~~~~~~~

The crossbar selects ``T_C(sign(o*_C))`` for each colour, and the corrected value is the
interpolation at the centre::

    C' = S_C(o*_C, 0)

Where the centre's strength marks a transition (``s >= 32``), R' and B' are clamped to the
range of ``T_G(-1)``, ``T_G(0)`` and ``T_G(1)``. The output is (R', T_G(0), B'). With
BYPASS_CAC set, the output is ``Q(y, x)`` after a delay line of the same length.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles (budget)
   * - Port registers
     - ``cfa_top``
     - 2
   * - Raw line buffer and window
     - ``cfa_raw_buffer``
     - window only
   * - Gradient
     - ``cfa_gradient``
     - 3
   * - Interpolator
     - ``cfa_interpolate``
     - 4, overlapped with the gradient by 1
   * - Refinement
     - ``cfa_refine``
     - 4
   * - RGB line buffer and window
     - ``cfa_rgb_buffer``
     - window only
   * - CAC estimator
     - ``cfa_cac_estimate``
     - 5
   * - Resampler
     - ``cfa_resample``
     - 3

Every pipeline register carries its stage number in its name (``_s<NN>``). The direction
class and the winning offsets are duplicated so that no copy drives more than 24 sinks.

.. list-table::
   :header-rows: 1

   * - Stages
     - Contents
   * - s01
     - input port registers, raw SRAM rows of the same pair
   * - s02
     - raw row chains; the 5x5 window of pair p is complete once pair p + 1 is in s01
   * - s03
     - the mirrored raw window, taken straight into the gradient's steps and outer sums
       and the interpolator's pair sums
   * - s04 to s06
     - gradient
   * - s04 to s09
     - interpolator (takes the class at s06)
   * - s10 to s13
     - refinement, or its 4-stage delay line
   * - s14
     - RGB row chains, the centre's colour differences and the class for the CAC's taps;
       the RGB window of pair p is complete once pair p + 1 leaves the refinement
   * - s15
     - the mirrored RGB window, taken straight into the CAC's taps along the class's step
       and their colour differences
   * - s16 to s20
     - CAC estimator
   * - s21 to s23
     - resampler, or the 8-stage delay line beside the CAC
   * - s24
     - output port registers

The path from input pin to output pin is therefore 24 register stages, and L = 24. The
windows are never registered whole: their multiplexers feed the first arithmetic of the
units behind them, so that s03 and s15 are full logic stages (stage balance report of run
r05).

Memories
--------

Every SRAM is a fakeram7_64x256 (64 words of 256 bits, single port, no write mask) behind
``cfa_sram_64x256``. A word holds one column group of 8 pixels, so address a covers stripe
columns 8a to 8a + 7. A column group passes every 4 cycles. Each SRAM gets one read and one
write per column group, and rows move up one slot per line by a read-modify-write of the
whole word.

* ``u_raw_mem0``, ``u_raw_mem1``: 32 bits per pixel, two raw rows (24 bits) and one row of
  direction and strength (8 bits). Together: four raw rows and two rows of direction and
  strength.
* ``u_rgb_mem0`` to ``u_rgb_mem4``: 160 bits per pixel across the five, holding four RGB
  rows (144 bits); the remaining 16 bits are written as zero.

Reads for a column group are issued ahead of the pixels that need them, so the SRAM read
time does not add to L.

Control and status registers
----------------------------

The AHB-Lite slave runs on ``clk_fab`` and takes word accesses. Offsets follow the OMAP44xx
ISS IPIPE register map, sections IPIPE_SRC_EN, IPIPE_SRC_COL, IPIPE_SRC_VPS,
IPIPE_SRC_VSZ, IPIPE_SRC_HPS, IPIPE_SRC_HSZ and IPIPE_SRC_STA, where a field comes from
it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
     - Reset
     - Shadowed
   * - 0x00
     - CTRL
     - [0] HOLD
     - 0x0000_0000
     - no
   * - 0x04
     - CFG
     - [0] BYPASS_CAC, [1] BYPASS_REFINE
     - 0x0000_0000
     - yes
   * - 0x0C
     - COL
     - [1:0] EE, [3:2] EO, [5:4] OE, [7:6] OO
     - 0x0000_00E4
     - yes
   * - 0x10
     - VPS
     - [15:0]
     - 0x0000_0000
     - yes
   * - 0x14
     - VSZ
     - [12:0], bit 0 reads 1
     - 0x0000_003F
     - yes
   * - 0x18
     - HPS
     - [15:0], bit 0 reads 0
     - 0x0000_0000
     - yes
   * - 0x1C
     - HSZ
     - [12:0], bit 0 reads 1
     - 0x0000_01FF
     - yes
   * - 0x24
     - STATUS
     - see below
     - 0x0000_0000
     - no

STATUS bits 0 to 4 are sticky flags kept in the pixel domain and cleared by writing 1:
[0] SHORT_FRAME, [1] SOF_DROP, [2] LINE_ERROR, [3] BAD_SETTINGS, [4] NOT_READY. Bit [8]
SETTINGS_VALID (read-only) is the pixel domain's settings-valid flag, and bit [9] BUSY
(read-only) is high while a settings change waits or a transfer is in flight. With HOLD 0,
BUSY reads 0 at most 12 ``clk_pix`` and 14 ``clk_fab`` cycles after the last write, the write
that clears HOLD or the end of ``rst_fab_n``, and at most that long after ``T_REFRESH`` once
``rst_pix_n`` rises. An event shows in STATUS within 8 ``clk_fab`` cycles, and a clear takes
effect within 8 ``clk_fab`` cycles of its write, counted from the ``clk_pix`` edge that samples
the event's beat, or from the end of the clearing write's data phase, to the ``clk_fab``
edge that ends the read's data phase. Reads in between may return either value. An event
of a flag within 8 ``clk_fab`` cycles after a write that clears it may be cleared with it.
An event after that sets the flag again.

Responses:

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - word read or write of a listed offset
     - OKAY, no wait state; read-only bits and unlisted bits ignore writes and read 0
       (save the fixed bits above)
   * - any size other than word (``hsize`` not 2), or ``haddr[1:0]`` not 0
     - ERROR (two cycles), no effect, read data 0
   * - an offset not listed
     - ERROR (two cycles), no effect, read data 0
   * - IDLE or BUSY transfer, or ``hsel`` low
     - OKAY, no effect
   * - ``hready`` low
     - the address phase is not taken
   * - NONSEQ or SEQ address phase taken at a ``clk_fab`` edge that sees ``rst_fab_n``
       low
     - no effect; ``ahb_hreadyout`` low and ``ahb_hresp`` low in its data phase until the
       first edge that sees ``rst_fab_n`` high, then ERROR (two cycles)
   * - data phase that ends at the first edge of a reset
     - OKAY, as given before the reset is seen. A write of 1 to a STATUS flag clears it,
       and a write to another register is overwritten by the reset values.
   * - ERROR response in progress when the reset starts
     - completes with its second cycle
   * - any other cycle while ``rst_fab_n`` is low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low

The flop that holds a transfer taken during a reset is not cleared by ``rst_fab_n``, because
the reset must not lose that transfer. It takes a known value at the first edge with
``ahb_hready`` high, so the bus must drive ``ahb_hready`` high at least once during a
power-on reset, as an AHB bus in reset does.

``ahb_hrdata`` is 0 except in the data phase of an OKAY read. A write takes effect at the
end of its data phase, so a read in the next transfer returns the new value.

Settings transfer
-----------------

The fabric side keeps the programmed set (CFG, COL, VPS, VSZ, HPS, HSZ). Any write to one
of them, even of the same value, marks it changed. When it is changed, HOLD is 0 and no
transfer is in flight, the programmed set is loaded into a transfer copy and a four-phase
request/acknowledge handshake moves the copy, held stable, into the pending set in the
pixel domain. Software sets HOLD around a group of writes so that no frame sees part of
the group.

Settings travel with the rows. The pending set is read only at an sof, into the input
stage's copy. Every line of the frame then carries that copy with it, and the front end
(gradient to refinement) and the back end (CAC, resampler, output crop and their clock
gates) take it when the frame's first row reaches them, two and four line slots later. A
frame therefore keeps its set whatever arrives in the pending set after its sof, even when
the next sof follows one slot later, and rows of an older frame still in flight keep
their own settings.

A write of a shadowed register that completes, with HOLD 0, at least ``T_SET`` ``clk_pix``
cycles before an sof applies to that frame, unless HOLD is set before the change has been
loaded into the transfer copy, as it can be while an earlier transfer is still in flight.
Such a change waits and applies with the held group. One that completes within ``T_SET``
applies to that frame or to the next one; the order is free. A group written under HOLD
applies as a whole from the first sof that is ``T_SET`` or more after HOLD is cleared. ``T_SET`` and
``T_REFRESH`` (section Resets) depend on the speed grade (section Speed grades), because
part of each is counted in ``clk_fab`` cycles, and both are given in ``clk_pix`` cycles of
the grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``T_SET``
     - ``T_REFRESH``
   * - ``sechura_cfa`` (1.0 grade)
     - 64
     - 26
   * - ``sechura_cfa_1100``
     - 66
     - 27

Each crossing of the request or the acknowledge takes at most three cycles of the receiving
clock: up to one to its first edge, one through the second synchronizer stage and one for
the logic behind it (the capture, the acknowledge or the next load). In the worst case a
transfer loaded with the old set leaves at the edge that completes the write, and the
write's own transfer follows it, so the pending set is loaded at most 9 ``clk_pix`` and 6
``clk_fab`` cycles after the write. It may be loaded at the edge that starts the sof's cycle,
which leaves 8 ``clk_pix`` and 6 ``clk_fab`` cycles, 20 at the 1.0 grade and 21.2 at the 1100
grade. ``T_SET`` is this path rounded up with 44 cycles above it, the margin that the 1.0
grade's 64 holds, in both grades.

Resets
------

* ``rst_fab_n`` alone: the register file returns to its reset values, which are then
  transferred as a change. They are loaded into the transfer copy whatever HOLD is, so
  that a refresh never sends a copy that was never loaded. The first frame whose sof comes ``T_SET`` or more after the
  reset ends uses them. The frame in flight is not disturbed, and the STATUS flags, which
  live in the pixel domain, keep their values. AHB transfers taken during the reset have
  no effect and end in ERROR after it (see the response table), and one in the first cycle
  after it is taken. The transfer copy and the
  acknowledge synchronizer are not reset. After the reset the handshake waits for the
  synchronized acknowledge to be low before loading the copy, so a reset during a transfer
  cannot tear the pending set.
* ``rst_pix_n`` alone: the pipeline stops, owed rows are lost, the STATUS flags clear and
  the settings-valid flag is cleared. After the reset the pixel domain asks for a refresh,
  and the fabric side sends its transfer copy again, whatever HOLD is. An sof is refused
  (the frame is dropped, and NOT_READY is set once the reset has released) until the
  refresh has arrived. With ``rst_fab_n`` high, an sof that comes ``T_REFRESH`` or more
  ``clk_pix`` cycles after ``rst_pix_n`` rises is accepted (table in section Settings
  transfer).

``T_REFRESH`` is made up as follows. The release takes four ``clk_pix`` edges after the
rise, at most 4 cycles, and a refresh captured at or before the fourth edge leaves the
settings-valid flag low. The worst case then waits for one whole handshake:
the acknowledge rising, the request falling, the acknowledge falling and the next request,
four crossings of at most three cycles each (section Settings transfer), or 6 ``clk_pix``
and 6 ``clk_fab`` cycles. The flag is therefore high at most 10 ``clk_pix`` and 6 ``clk_fab``
cycles after the rise. The sof is sampled half a cycle after it comes and must find the
flag set at an earlier edge, so it must come 9.5 ``clk_pix`` and 6 ``clk_fab`` cycles after
the rise: 21.5 cycles at the 1.0 grade and 22.7 at the 1100 grade. ``T_REFRESH`` is this
path rounded up with 4 cycles above it, the margin that the 1.0 grade's 26 holds, in both
grades.

``rst_pix_n`` clears the two flops of the reset synchronizer at once. Two plain flops follow
them, and the second drives every synchronous reset and clock-gate enable of the pixel
domain, so that an assertion at any time reaches all of them at one clock edge. Let e be
the first ``clk_pix`` edge after ``rst_pix_n`` falls. The logic still runs at edges e and
e + 1, so pairs due there are output exactly, and every output is 0 from edge e + 2. The
release takes four edges after ``rst_pix_n`` rises, so the logic runs again from the fifth.
From power-up, with both resets low, the pixel outputs are known from the third
``clk_pix`` edge, and the AHB outputs from the second ``clk_fab`` edge, because the flop of
an ERROR's second cycle is not reset.

Every clock gate's enable includes its domain's reset, since all other resets are
synchronous and need a clock edge. The output valid, sof and eol registers are on the
ungated clock.

Clock gating
------------

Clock gates are ICG cells behind ``cfa_clock_gate``, with ``scan_en`` on the test enable.
Three gates divide ``clk_pix`` and seven divide ``clk_fab``. A gate samples its enable while
its clock is low, so it passes edge k exactly when the enable was high in cycle k - 1. A
closed gate's clock does not toggle at all. The SRAMs, the control flags and the output
valid, sof and eol registers are on the ungated clocks.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Passes edge k when, in cycle k - 1
   * - ``u_gate_pipe``
     - the data registers of the line buffers, gradient and interpolator, the CAC's taps at
       s14 and s15, both delay lines and the output data
     - an sof is in the port registers, the frame controller is busy, or an output pair is
       valid
   * - ``u_gate_refine``
     - the refinement
     - a pair of a line whose frame has BYPASS_REFINE clear is in s09 to s12
   * - ``u_gate_cac``
     - the CAC estimator from s16 on, and the resampler
     - a pair of an output row whose frame has BYPASS_CAC clear is in s15 to s22
   * - ``g_gate[i]`` of the register file
     - register i, CTRL to HSZ
     - an OKAY write to register i is in its data phase

Every gate also passes every edge while its domain's reset holds the logic, and while
``scan_en`` is high. For the pixel gates these are the edges from e + 2 to the fourth edge
after ``rst_pix_n`` rises (section Resets), and for the register gates every ``clk_fab`` edge
that sees ``rst_fab_n`` low. STATUS has no gate, because its write only clears flags.

Windows at the ports
~~~~~~~~~~~~~~~~~~~~

An input pair at cycle i is taken at edge i + 1, so it is in stage sNN of the front end in
cycle i + NN. An output pair due at cycle d is in stage sNN of the back end in cycle
d - 24 + NN. With t0 the cycle of a frame's sof and F its received lines, the table gives
every edge that each gate passes for a frame that ends normally (at a slot start with
``pix_in_valid`` low, or at the next sof on the grid). The gate is closed at every other
edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Closed, in particular
   * - Pipeline
     - edges t0 + 2 and t0 + 3 for every sof taken, and for an accepted frame every edge up to
       the later of t0 + 256 (F + 4) + 3, when its last line leaves the five line records,
       and d_last + 2, two edges after its last output pair
     - from then until the next sof, so whenever no frame is in flight, and after a refused
       frame's two edges
   * - Refinement
     - for an accepted frame with BYPASS_REFINE clear, every edge from t0 + 522 to
       t0 + 256 (F + 2) + 12, because line j is the centre row in slot j + 2 and a pair is in
       s09 to s12 from 9 to 12 cycles after its input cycle
     - through a frame with BYPASS_REFINE set or refused, and between frames. It stays open
       between the lines of a frame, which are back to back with every pair processed.
   * - CAC
     - for every output pair of a frame with BYPASS_CAC clear, due at cycle d, the edges
       d - 8 to d - 1
     - in the part of each slot outside the window's columns, which is the blanking between
       output rows, in the first four slots of a frame and on lines outside the window, and
       through a frame with BYPASS_CAC set from the edge at which the last pair of the frames
       before it is due
   * - Register i
     - edge k for a write to register i whose address phase was taken at edge k - 1 with an
       OKAY response
     - for reads, ERROR responses, transfers with no effect, writes to other registers and
       idle cycles

A contract violation at cycle v (section Input contract) drops rows whose pairs are already
inside the pipeline. Edges that only those pairs would open are not specified, from edge
v - 10 to edge v + ``K_ABORT`` + 16 for the CAC gate, and from edge v + 1 to 272 edges past
the end given above for the pipeline and refinement gates of each frame that the violation
cuts. An sof off the line grid cuts every earlier frame whose pipeline window is still open,
because it also clears their line records. The rules hold everywhere else, also for the
frames that the violation leaves alone.

A pixel reset ends every window at edge e + 1, and nothing is in flight after it. Pairs
that it drops still hold the CAC gate open up to that edge, so the CAC gate is not specified
from edge e - 9 to edge e + 1.

The testbench judges every edge of every gate against these rules in its gate-watch runs.
It leaves out the edges above that are not specified, the first two ``clk_pix`` edges and
the first ``clk_fab`` edge from power-up, and the edges at which the outcomes of a frame
whose settings were written within ``T_SET`` differ.

Frozen figures
--------------

The RTL is frozen with these figures. Later RTL changes need a reason from a report, a
review finding or a failing test, and must keep the latency, the candidate count and
the outline. The utilization is measured, and it must stay within one point of 54%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency
     - L = 24, so output pair (x, y) leaves 1,048 cycles after input pair (x, y)
   * - ``CAC_CANDIDATES``
     - 17
   * - Core
     - 228.96 x 151.20 um (560 rows, 4,240 sites)
   * - Die
     - 233.28 x 155.52 um, 36,280 um2
   * - Utilization of the routed layout
     - 54%, counting cells, taps and SRAMs over the core

The first outline grew the synthesized cell area by 1.25 for scan, buffers, the clock
tree and repair. That gave 53.2% at freeze (run r03) and 51.8% once the second review's
changes had shrunk the logic (run r06), so the outline was derived again from what a
routed layout holds:

- run r06 held 7,804 um2 of cells and taps and 10,893 um2 of SRAMs, 18,697 um2 in all,
  from 6,467 um2 of synthesized cells, a growth of 1.207;
- at 54% that needs a core of 34,624 um2;
- the die keeps 2.16 um round the core and is 3:2, so the core height h solves
  1.5 h^2 + 2.16 h = 34,624, which gives h = 151.2 um, or 560 rows of 0.27 um;
- the die is then 155.52 um high and 233.28 um wide, which leaves 4,240 sites of
  0.054 um for the core.

The floorplan step computes the same outline from the synthesized area and the
measured growth, and the frozen row and site counts in the flow settings hold it.

The testbench measures L on every run that passes pixels and fails on any other value.
