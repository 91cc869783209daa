Sechura-CFA interface
=====================

Sechura-CFA is seen from outside through three groups of pins: a pixel input and a
pixel output on ``clk_pix``, and an AHB-Lite slave on ``clk_fab``. The two clocks are
asynchronous. Pixel cycles are counted on ``clk_pix``, and cycle c is the period that
follows edge c, so an output "due at cycle c" is the value driven from edge c onwards.

This note says what a testbench sees at those pins and what the integrator must do. The
arithmetic, the crop window, the settings and their figures (L, ``K_ABORT``, ``T_SET``,
``T_REFRESH``) are defined in the specification, whose sections are cited here by name.
The reference model in ``model/`` implements every rule below. Its ``PortModel`` turns a
run's input beats into the expected output pairs and status events.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 6 56

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk_pix``
     - 1
     - in
     - pixel clock, 1.0 ns
   * - ``rst_pix_n``
     - 1
     - in
     - pixel reset, active low, asserted asynchronously and taken to the logic through a
       two-stage synchronizer and two plain flops
   * - ``pix_in_data0``, ``pix_in_data1``
     - 12 each
     - in
     - even and odd stripe column of the pair
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``
     - 1 each
     - in
     - pair valid, first pair of a frame, last pair of a line
   * - ``pix_out_data0``, ``pix_out_data1``
     - 36 each
     - out
     - even and odd window column, R in [11:0], G in [23:12], B in [35:24]
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - 1 each
     - out
     - pair valid, first pair of window row 0, last pair of a window row
   * - ``clk_fab``
     - 1
     - in
     - fabric clock, 2.0 ns, asynchronous to ``clk_pix``
   * - ``rst_fab_n``
     - 1
     - in
     - fabric reset, active low, synchronous to ``clk_fab``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - AHB-Lite slave request
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     -
     - out
     - AHB-Lite slave response
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 each
     - in, out
     - scan chains, ``scan_out`` low in the RTL

Pixel input
-----------

The block never stalls its input. A pair is taken on every cycle in which
``pix_in_valid`` is high, and ``pix_in_sof`` and ``pix_in_eol`` count only in such
cycles. The rules for a frame are those of the specification, section *Input contract*.
In short, a frame is a 512-pixel stripe sent as 256 pairs per line, line after line with
no gap, and its sof starts a grid of 256-cycle line slots. The grid keeps running after
the frame's last line until the next sof.

The block classifies every beat by its place on the grid of the frame being received.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Outcome
   * - valid with sof
     - ends the frame being received and starts a new one, whose grid starts here
   * - valid, pair 0 of a slot, no eol
     - starts the next line of the frame
   * - valid low at pair 0 of a slot
     - ends the frame (F is the number of complete lines)
   * - valid, pairs 1 to 254, no eol, or pair 255 with eol
     - normal pixel data
   * - valid low on pairs 1 to 255, eol on another pair than 255, no eol on pair 255
     - broken line: STATUS.LINE_ERROR, see `Frame outcomes`_
   * - any beat outside a frame without a valid sof
     - ignored

An sof that falls a whole number of slots after the previous sof is on the grid. Any
other sof is off the grid, and so is one that arrives inside a line. The line checks
apply to every frame, including a frame that is refused for its settings.

Pixel output
------------

Output pair j of window row i is due four line slots and L cycles after the input pair
at stripe line VPS + i, pair HPS/2 + j (specification, section *Timing at the ports*).
L is one constant of the design, and the testbench measures it and checks that it never
varies. Lane 0 carries window column 2j, which is an even stripe column.

The whole stripe is processed, with mirroring only at its own edges, and the window
selects which pixels leave. Pixels outside the window are therefore real neighbours of the
window's edge pixels, and stripes that share twelve columns or more, with each window six
columns or more from a shared edge, give the same result as an unstriped image
(specification, section *Processing*).

* ``pix_out_sof`` is high with pair 0 of row 0 only.
* ``pix_out_eol`` is high with pair W/2 - 1 of every row.
* In every cycle without a due pair, ``pix_out_valid``, ``pix_out_sof``,
  ``pix_out_eol`` and both data buses are 0. This includes refused frames, dropped
  rows and the whole of a pixel reset.

The last four rows of a frame are due in the four slots that follow its last line. When
the next frame follows on the grid those slots are its first four lines, which produce
no output of their own, so back-to-back stripes with full-width windows give one pair
in every cycle. When no sof follows, the block keeps the grid running by itself until the
last pair has left.

Frame outcomes
~~~~~~~~~~~~~~

The settings of a frame are those of the pending set at its sof. Validity, the window and
the short-frame height H' = F - VPS are defined in the specification, section *Settings
and crop window*.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Output
     - STATUS event
   * - valid settings, window complete (F - 1 >= VPS + H - 1)
     - H rows
     - none
   * - valid settings, frame ends before the window's last line
     - H' rows, mirrored at the frame's last line
     - SHORT_FRAME at the frame's end
   * - as above with H' < 3
     - none
     - SHORT_FRAME at the frame's end
   * - settings invalid at the sof
     - none
     - BAD_SETTINGS at the sof
   * - no valid settings in the pixel domain at the sof
     - none
     - NOT_READY at the sof
   * - sof off the grid while rows are owed
     - owed rows dropped, the new frame runs normally
     - SOF_DROP at the sof
   * - broken line
     - every row of that frame still owed is dropped, and the input is ignored until the
       next sof
     - LINE_ERROR at the broken beat

A frame ends at its first slot start with ``pix_in_valid`` low or at the next sof, and
that cycle is the frame's end for SHORT_FRAME. A frame with a broken line is not closed
as short. A refused frame sets no SHORT_FRAME.

Rows are owed at an sof when a pair of them is due at or after the sof's cycle. An sof
on the grid drops nothing, and an sof that comes after the last owed pair drops nothing
wherever it falls. An sof inside a line is off the grid and also ends the frame being
received, with F counting its complete lines only. It sets SHORT_FRAME when the window was
not complete and SOF_DROP when rows are owed, so it can set both.

A broken line drops rows of its own frame only. When it breaks the first lines of a frame
that follows another on the grid, the earlier frame's last rows still leave in their
slots.

Dropped rows
~~~~~~~~~~~~

When rows are dropped at a violating beat in cycle v (the off-grid sof, or the beat that
broke the line), the old frame's pairs are treated as follows.

* Pairs due before cycle v are output exactly.
* Pairs due in cycles v to v + ``K_ABORT`` may appear or not, each on its own. A pair
  that appears must be exact.
* No pair due after cycle v + ``K_ABORT`` appears.

The model marks the pairs of the middle group as optional. Pairs already output of a
frame cut inside a line were computed from that partial line, and the model does the
same.

Pixel reset
~~~~~~~~~~~

Let e be the first ``clk_pix`` edge after ``rst_pix_n`` falls. Pairs due at edges e and
e + 1 are output exactly, every output is 0 from edge e + 2, and every pair due from then
on is lost. Input beats from edge e on are lost, and beats are ignored until the logic runs
again. The beat at the fifth edge after ``rst_pix_n`` rises is the first one taken. The frame being received is lost
without a status event.

AHB-Lite slave
--------------

The slave takes an address phase when ``ahb_hsel`` and ``ahb_hready`` are high. It takes
NONSEQ and SEQ transfers alike and inserts no wait state on an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Address phase
     - Response
     - ``ahb_hrdata``
   * - word (``hsize`` = 2) read or write of a listed offset
     - OKAY, no wait state
     - register value on a read, else 0
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - ERROR, no effect
     - 0
   * - word access to an offset that is not listed
     - ERROR, no effect
     - 0
   * - IDLE or BUSY transfer
     - OKAY, no effect
     - 0
   * - ``ahb_hsel`` low, or ``ahb_hready`` low
     - not taken
     - 0
   * - NONSEQ or SEQ taken at an edge that sees ``rst_fab_n`` low
     - wait until the first edge that sees ``rst_fab_n`` high, then ERROR, no effect
     - 0

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. A transfer taken during a reset waits
with ``ahb_hreadyout`` low and ``ahb_hresp`` low until the reset has ended, and its ERROR
follows. In every other cycle ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. The bus
must drive ``ahb_hready`` high at least once during a power-on reset (specification,
section *Control and status registers*). A write takes effect at the end of
its data phase, so a read in the next transfer returns the new value.

Registers
---------

Offsets and field positions follow the OMAP44xx ISS IPIPE register map, sections
IPIPE_SRC_EN to IPIPE_SRC_STA, wherever a field comes from it. Every register is 32 bits
wide. Unlisted bits and read-only bits ignore writes and read 0, save the fixed bits
named below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 38 12 10 20

   * - Offset
     - Name
     - Fields
     - Reset
     - Shadowed
     - Read
   * - 0x00
     - CTRL
     - [0] HOLD
     - 0x0000_0000
     - no
     - as written
   * - 0x04
     - CFG
     - [0] BYPASS_CAC, [1] BYPASS_REFINE
     - 0x0000_0000
     - yes
     - programmed value
   * - 0x0C
     - COL
     - [1:0] EE, [3:2] EO, [5:4] OE, [7:6] OO (0 = R, 1 = Gr, 2 = Gb, 3 = B)
     - 0x0000_00E4
     - yes
     - programmed value
   * - 0x10
     - VPS
     - [15:0]
     - 0x0000_0000
     - yes
     - programmed value
   * - 0x14
     - VSZ
     - [12:0]
     - 0x0000_003F
     - yes
     - bit 0 reads 1
   * - 0x18
     - HPS
     - [15:0]
     - 0x0000_0000
     - yes
     - bit 0 reads 0
   * - 0x1C
     - HSZ
     - [12:0]
     - 0x0000_01FF
     - yes
     - bit 0 reads 1
   * - 0x24
     - STATUS
     - see below
     - 0x0000_0000
     - no
     - flags as seen from ``clk_fab``

A read of a shadowed register returns the programmed value on the fabric side, not the
set that frames use. The programmed value is kept as written, so a COL that is not a
Bayer arrangement or a window wider than the stripe reads back unchanged and is refused
only at the sof of a frame.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - SHORT_FRAME
     - read, write 1 to clear
     - a frame ended before its window's last line
   * - 1
     - SOF_DROP
     - read, write 1 to clear
     - an sof off the grid dropped owed rows
   * - 2
     - LINE_ERROR
     - read, write 1 to clear
     - a line broke the input contract
   * - 3
     - BAD_SETTINGS
     - read, write 1 to clear
     - a frame was refused for invalid settings
   * - 4
     - NOT_READY
     - read, write 1 to clear
     - a frame was refused because the pixel domain had no valid settings
   * - 8
     - SETTINGS_VALID
     - read only
     - a set has arrived in the pixel domain since ``rst_pix_n`` (its validity is checked
       at each sof)
   * - 9
     - BUSY
     - read only
     - a settings change waits, or a transfer is in flight

The flags live in the pixel domain. An event shows in STATUS, and a clear takes effect,
within the bound given in the specification, section *Control and status registers*.
Writing 0 to a flag has no effect.

Settings transfer
-----------------

Writes to CFG, COL, VPS, VSZ, HPS and HSZ go to the programmed set. A write marks the set
changed even when the value is the same. The block then moves the whole set to the pixel
domain by itself, whenever HOLD is 0 and no transfer is in flight, and BUSY reads 1 until
that has happened. A frame takes the pending set at its sof (specification, section
*Settings transfer*).

The integrator must program as follows.

* Set HOLD before the first write of a group that must apply as a whole, and clear it
  after the last one. A write completed before HOLD was set is transferred alone only if
  it was loaded before HOLD was set, which is certain once BUSY reads 0. Otherwise it
  applies with the group.
* Finish the write that clears HOLD, or the single write, at least ``T_SET`` before the
  sof of the first frame that must use it. Whether a frame whose sof comes earlier uses
  the old set or the new one is not defined.
* HOLD may be set in any cycle after ``rst_fab_n``. The first load of the transfer copy
  after the reset takes the register reset values whatever HOLD is, so a pixel-side
  refresh never sends a copy that was never loaded. A write made under HOLD before that
  load stays pending until HOLD is cleared.
* After ``rst_pix_n``, send no sof before ``T_REFRESH`` has passed (specification,
  section *Resets*). An earlier sof can be refused with NOT_READY.
* Keep the input on the line grid. A frame that must follow another without a gap starts
  on the grid, and any other frame starts after the previous frame's last output pair.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one register, flag or port.
"Order free" means that either outcome can happen and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AHB write of a shadowed register while a transfer is in flight
     - OKAY without wait. The transfer in flight carries the set loaded before, and the
       new set follows in a second transfer. A frame sees one whole set, never a mix.
   * - AHB read while a transfer is in flight
     - OKAY without wait, with the programmed value
   * - write completed ``T_SET`` or more before an sof, HOLD 0
     - applies to that frame, unless HOLD is set before the write has been loaded into the
       transfer copy (while an earlier transfer is in flight). It then waits and applies
       with the held group.
   * - write completed within ``T_SET`` before an sof
     - applies to that frame or to the next one, order free
   * - write completed after an sof
     - applies to a later frame, never to that one
   * - writes under HOLD and an sof
     - no frame sees any of them until HOLD is cleared, then the group applies as a
       whole from the first sof ``T_SET`` or more after the clear
   * - HOLD set while a transfer is in flight
     - the transfer completes, carrying the set that was loaded before HOLD
   * - ``rst_pix_n`` while HOLD is 1
     - the refresh carries the set that was last transferred, and the writes under HOLD
       stay waiting
   * - STATUS event and a read of STATUS
     - a read within the STATUS bound after the event may return either value
   * - STATUS event and a write of 1 to the same flag
     - an event more than the STATUS bound before the write is cleared with it. One within
       the STATUS bound before or after the write may be cleared with it, order free. An
       event after that sets the flag again.
   * - sof on the grid while rows are owed
     - the owed rows leave in the new frame's first slots, and nothing is dropped
   * - sof off the grid while rows are owed
     - see `Dropped rows`_, STATUS.SOF_DROP
   * - broken line while an earlier frame's rows are owed
     - only the broken frame's rows are dropped
   * - ``rst_fab_n`` during AHB traffic
     - a transfer whose address phase is taken during the reset has no effect, waits with
       ``ahb_hreadyout`` low until the reset ends and then gets ERROR. A transfer whose
       data phase ends at the reset's first edge gets OKAY; its write of 1 to a STATUS
       flag clears the flag, and a write to another register is overwritten by the reset
       values. An ERROR response in progress completes. Otherwise ``ahb_hreadyout`` is
       high, ``ahb_hresp`` low and ``ahb_hrdata`` 0 throughout the reset.
   * - ``rst_fab_n`` during pixel traffic
     - frames in flight and STATUS flags are not disturbed. The register file returns to
       its reset values, which are transferred as a change once any transfer in flight
       has ended, so the pending set is never torn. The first frame whose sof comes
       ``T_SET`` or more after the reset ends uses them.
   * - AHB transfer in the first ``clk_fab`` cycle after ``rst_fab_n`` rises
     - taken normally
   * - ``rst_pix_n`` during pixel traffic
     - see `Pixel reset`_. STATUS flags and SETTINGS_VALID clear, and the pixel domain
       asks for a refresh.
   * - ``rst_pix_n`` during AHB traffic
     - AHB transfers are answered as usual. A write to a shadowed register is
       transferred as usual, and with HOLD 0 it can be the set that the refresh
       carries. A clear of a flag during the reset has no effect
       beyond the reset's own.
   * - sof sampled at or before the fourth ``clk_pix`` edge after ``rst_pix_n`` rises
     - ignored, as the logic is still held, and no STATUS event
   * - sof sampled from the fifth edge after ``rst_pix_n`` rises until the refresh has
       arrived
     - refused with NOT_READY
   * - AHB read of STATUS soon after ``rst_pix_n``
     - SETTINGS_VALID and the flags read 0 from the STATUS bound after the reset starts,
       and SETTINGS_VALID reads 1 again within the same bound after the refresh arrives

Checking against the model
--------------------------

``PortModel(cac_candidates, latency).run(inputs, settings_for_sof, pixel_resets)`` takes
one beat per ``clk_pix`` cycle, the pending set at each sof (or ``None`` when the pixel
domain holds no valid settings), and the pixel reset spans. A span is given from edge e,
the first edge after ``rst_pix_n`` falls, to the last cycle in which the pixel logic is
still held, the cycle of the third edge after ``rst_pix_n`` rises. Beats in the span are
ignored, pairs due before edge e + 2 are kept and later ones are lost. The result lists every expected output pair with the
cycle of its input pair, so the testbench adds four line slots and the measured L to get
the cycle it is due in. Pairs marked optional may be absent. Any valid output cycle that
the model does not list is an error. The status list gives each event with its
``clk_pix`` cycle, which the testbench compares with STATUS reads while allowing the
STATUS bound.
