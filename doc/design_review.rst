Design review
=============

The block plan was reviewed once before design work, in three independent reads that had
only the requirements and the plan: ordinary operation; limits, errors and mode changes;
and the budgets. Each read worked concrete cases through the plan and reported only the
faults it could show with a failing case. The plan was then fixed, and the specification
was written from the fixed plan. The table keeps each finding with the test or run that
covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Full-width window, 256-cycle lines, next sof 1,056 cycles after the last line
       starts. A single active settings set loaded at that sof while about 250 pairs of
       the last output row were still in the CAC, so a change of BYPASS_CAC or HSZ cut
       them. The new frame's read-modify-writes also met the flush reads on the
       single-port SRAMs.
     - high
     - Settings travel with the rows in three copies (input stage, front end, back end).
       The last four rows of a frame are produced in the next frame's first four slots,
       or in self-timed slots.
     - bench run ``stripes`` (six back-to-back stripes, settings changed at each)
   * - DR-2
     - Lines allowed at any period T of 256 or more. With T = 260 a frame leaves
       4 x 260 + L cycles later, 16 cycles away from the top's fixed mask delay. With
       T = 258 the last writes of a line meet the next line's first reads.
     - high
     - Lines are back to back within a frame, so latency is 1,024 + L. A line that
       breaks this sets LINE_ERROR and the block restarts at the next sof.
     - bench run ``line_error``, and ``latency_extra_cycles`` checked in every run
   * - DR-3
     - A mandatory flush gap of about four lines between stripes gave 1.907 pixels per
       cycle on 64-line stripes.
     - medium
     - The flush overlaps the next stripe's first four lines, which produce no output of
       their own.
     - bench run ``workload``, ``throughput_ppc`` = 2.0
   * - DR-4
     - At a Gr site of an RGGB frame, B comes from B minus green at the sites above and
       below. A directional green at the lower site needs raw row y + 1 when its class is
       vertical, and that row has not arrived.
     - high
     - The green used for colour differences at the vertical neighbours is estimated
       inside the centre's 5x5 window with a horizontal-only Laplacian.
     - model tests (``model/tests``), and bench run ``bayer`` on all four Bayer phases
       with vertical colour edges
   * - DR-5
     - Every flop but the reset synchronizer resets synchronously, yet the register file
       was gated by its writes and the pipeline by frame activity. A fabric reset with no
       AHB traffic left VPS at its programmed value, and the output valid register kept
       its random start value after power-up.
     - high
     - Every clock gate's enable includes its domain's reset, and the output valid, sof
       and eol registers are on the ungated clock.
     - sign-off gate simulation of the synthesized netlist from random starts and all
       ones (the routed netlist not yet), bench run ``fabric_reset``, and the four-state
       check after reset on the RTL and the synthesized netlist (``make x-check``)
   * - DR-6
     - HPS is written, the request rises, and ``rst_fab_n`` is asserted just before the
       pixel side captures. The bus came straight from the resetting register file, so
       the pending set captured a mix of new and reset bits.
     - medium
     - The bus comes from a transfer copy loaded when the request rises. The copy and the
       acknowledge synchronizer are not reset, and after reset the handshake waits for
       the acknowledge to be low before loading the copy again.
     - bench run ``fabric_reset`` (nine resets around a transfer)
   * - DR-7
     - After ``rst_pix_n`` the pixel domain needs its settings again, and their arrival
       varied with the clock phases. With HOLD set no transfer was ever sent, so every
       sof was refused.
     - medium
     - A settings-valid flag cleared by ``rst_pix_n``. The pixel domain asks for a
       refresh, which the fabric side answers from its transfer copy whatever HOLD is.
       An sof is refused until the refresh arrives, within ``T_REFRESH``.
     - bench runs ``pixel_reset`` and ``pixel_reset_phase``
   * - DR-8
     - No port or register gives the stripe's height. A 64-line window on a 40-line
       stripe outputs 36 rows before the short stripe is known.
     - medium
     - Only the horizontal bounds are checked at sof. A frame that ends before the
       window's last row is closed at its last received row, and SHORT_FRAME is set.
     - bench run ``short_stripe``
   * - DR-9
     - The fabric domain has about 125 to 200 flops and the 15 pixel chains about 440 to
       670 each, so a 5% balance over all 16 chains fails.
     - medium
     - The 15 pixel chains are within 5% of each other, and the fabric chain is as long
       as its domain.
     - floorplan and scan check on the placed design (15 pixel chains of 679 to 680
       flops, one fabric chain of 166), and the scan shift simulation through every chain
       (``make scan-shift``)
   * - DR-10
     - Synthesis gives plain flops and no tree or repair. Scan flops, hold buffers, the
       tree and repair add about 23%, so an outline sized at 54% from synthesis ends
       near 59%.
     - medium
     - The core is sized on 1.25 times the synthesized cell area and confirmed at the
       first routed pass.
     - utilization in the floorplan and scan check (52% after placement), and the own
       utilization check on the routed layout (53.2%, run r03)
   * - DR-11
     - fakeram7_64x256 has rd_out, wd_in, addr_in, we_in, ce_in and clk only. A wrapper
       or model with a write mask would not match the LEF.
     - medium
     - Whole-word read-modify-write, with no mask in the wrapper or the model.
     - the SRAM model has no mask, and the sign-off macros check passes (run r03)

The SRAM hold was found sound but thin at FF, where a 50 ps early clock shrinks to about
28 ps. The SRAM clock offset is therefore sized at FF, and the hold check at FF covers it
once the clock tree is built.

Second review
-------------

A second review read the plan and the requirements again, after the first routed
layout, and worked six more cases through the plan. Every one held for the plan's
text. Three were already answered by the specification and the RTL, and three needed
changes to the RTL, the model and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Frame N starts with set A pending. One line later a COL write makes B pending,
       and a front end that loads from the pending set two slots after the sof would
       demosaic frame N with B. A write between slots 2 and 4 would split A and B
       between the front and back ends.
     - high
     - None needed in the RTL: the pending set is read only at the sof, and every
       line's record carries its frame's copy to the front and back ends. The
       specification now says so.
     - bench run ``settings`` (writes in the first slot after an sof and in its slots
       1 to 4, and a set made invalid after an sof, which only the next frame refuses)
   * - DR-13
     - On an edge with a constant colour difference and no aberration, a cost on
       absolute levels is lower at a shifted offset than at 0, so the CAC adds a
       fringe.
     - high
     - None needed: the cost is anchored at the shifted centre, which removes the
       level, and ties go to the offset nearest 0.
     - model tests ``test_coloured_edge_without_aberration_keeps_offset_zero`` and
       ``test_equal_costs_pick_smallest_then_negative_offset``, and edges with a
       constant colour difference in the images of bench run ``stripes``
   * - DR-14
     - With mirroring at the crop window, a stripe's overlap columns were replaced by
       mirrored ones, so a window's edge pixel lost its real neighbours and every
       stripe boundary had a seam.
     - high
     - Mirroring only at the stripe's edges (columns 0 and 511, the frame's first and
       last line). The whole stripe is processed and the window only selects output.
     - model tests ``test_overlapping_stripes_leave_no_seam`` and
       ``test_window_edge_reads_real_neighbours``, bench runs ``stripes`` (stripes cut
       from one wider image) and ``short_stripe`` (frames that go on past the window)
   * - DR-15
     - One direction class serves the interpolator, which must work along an edge,
       and the CAC, which must measure across it. The plan did not say which the class
       names.
     - high
     - None needed in the RTL: the class names the smooth direction, the interpolator
       uses it and the CAC and resampler step across it, with the step given for all
       four classes.
     - model tests ``test_step_edge_gives_smooth_class_and_its_green_estimate`` and
       ``test_shifted_red_is_found_across_the_edge``, and vertical and horizontal edges
       with a shifted red in the images of bench run ``stripes``
   * - DR-16
     - ``rst_pix_n`` falls just before a clock edge. The synchronizer's output fell at
       once and reached synchronous resets, gate enables and the output valid logic at
       arbitrary times, which timing does not check.
     - medium
     - Two plain flops after the synchronizer drive every synchronous reset and gate
       enable. Outputs go to 0 two cycles later, and ``T_REFRESH`` grew from 24 to 26.
     - own check ``make check-reset-tree`` (CI and the final netlist), bench runs
       ``pixel_reset`` and ``pixel_reset_phase``
   * - DR-17
     - A write whose address phase falls in the last cycle of a fabric reset is taken
       by the bus, not recorded by the slave in reset, and answered OKAY after it, so
       it is lost.
     - medium
     - A flop that the reset does not clear holds such a transfer, which waits until
       the reset ends and then gets ERROR. An ERROR in progress completes, and a STATUS
       clear whose data phase ends at the reset's first edge acts.
     - bench run ``fabric_reset``

Speed grade 1100
----------------

The plan's section on the 1.1 GHz grade was reviewed in the same way, and the
testbench was read before it was locked for the grade. Six findings followed. Each is
now covered by the grade's configuration, constraints, testbench, closing layout g01,
its hand-off under its own name and the harness that holds both grades.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A chip holds two 1.0 GHz pipes and one 1.1 GHz pipe. Both hand-offs name the
       LEF macro, Liberty cell, netlist module and GDS top ``sechura_cfa`` and write the
       same file names, so the top keeps one definition and the fast pipe can get the
       1.0 GHz layout, which misses 909 ps inside the block where port-only views
       cannot show it. The top also takes the wrong clock insertion and ``rst_pix_n``
       bound.
     - high
     - The grade is handed off as ``sechura_cfa_1100`` in every view and structure of
       its own, in a folder of its own, with its own insertion and a 909 ps crossing
       bound in its figures file.
     - ``make handoff GRADE=sechura_cfa_1100`` names every view, file and own GDS
       structure ``sechura_cfa_1100``; ``make check-views`` holds its netlist and GDS
       equal to the signed-off ones; ``make check-harness`` links, times and merges two
       1.0 instances and one 1100 instance, and fails on the grade's hand-off written
       under ``sechura_cfa`` (runs record Speed grade 1100, closure and hand-off)
   * - SG-2
     - The grade closes at commit A and commit B changes the s18 adder. ``make
       signoff`` at B rebuilds and passes the 1.0 grade only, while the grade's
       database and views still come from A, and CI runs the default grade only.
     - medium
     - ``make signoff`` runs every grade from one checkout and names each verdict,
       and CI's flow part covers both grades.
     - ``make signoff`` (verdict per grade in ``build/signoff_verdicts.txt``, then the
       harness of both grades' hand-offs), run from a clean checkout for release 1.1;
       CI (``make test`` runs the function checks and the flow part for both grades);
       the figures file is refused when the grade's sign-off run judged another GDS
   * - SG-3
     - A faster s18 sum that wraps or saturates at 13 bits changes the CAC winner only
       when a cost passes 8,191, which image-like cases rarely give. The bench passes
       and the function has changed.
     - medium
     - Every RTL change for the grade is proved equivalent to the RTL of release 1.0,
       sequentially where register contents move between stages, and the locked bench
       still runs.
     - No RTL change was made: the grade closed on g01, synthesized from the RTL of
       release 1.0 (runs record Speed grade 1100, closure and hand-off), so no proof was
       called for. A later change gets the proof against tag ``v1.0``.
   * - SG-4
     - r09 is at 54.1%, so 55% leaves 296 um2. Upsizing the 333 endpoints under 91 ps
       of slack by 350 um2 reaches 55.15%, outside the one-point window.
     - medium
     - The grade keeps the 53% to 55% window, and the scan shift hold padding is named
       as where room can be found.
     - own check ``make check-utilization`` on the grade's closing layout g01 (54.8%,
       in the grade's ``make signoff``)
   * - SG-5
     - The plan's 760 ps of logic per stage counted clock-to-output twice and ignored
       skew and CRPR. With r09's clocks the worst path must arrive within 839 ps of its
       launch edge, 53 ps short of its 892 ps, and seven stages go negative, not the
       CAC estimator alone.
     - low
     - The plan gives the required arrival from r09's clocks and lists the failing
       stages.
     - stage table of the grade's placement and route beside r09 (runs record Speed
       grade 1100, first layout), and the own check ``make check-stages`` at 545 ps on
       g01 (least stage s21 at 612.6 ps)
   * - SG-6
     - The testbench drove ``clk_fab`` at twice the pixel period, so the grade's bench
       at 0.909 ns would run the fabric at 1.818 ns, faster than its 2.0 ns
       constraint, and every case would test only the 2:1 ratio.
     - high
     - ``clk_fab`` runs at its own 2.0 ns period in both grades, the cases are valid at
       both ratios (2.0 and 2.2), and the settings and refresh bounds are derived for
       each grade.
     - the locked testbench at 1.0 and 0.909 ns with ``clk_fab`` at 2.0 ns, on the RTL
       (``make bench`` for each grade, sign-off's bench and mutant checks on both
       configurations), and in the grade's sign-off (gate simulation and power)

Release 1.2
-----------

The design review of the plan's section on release 1.2 (scan shift padding and spare
cells) gave three findings. Each is now covered by the flow, its checks and the
layouts r16 and g07.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A spare flop with its clock tied would be a register clock pin that no clock
       reaches, which the flow's constraint check stops on at every stage from the
       chains on, and a metal-only change would have to wire its clock by hand.
     - high
     - The spare flop is a plain flop with its data tied low and its clock on
       ``clk_pix`` before the tree, so the tree balances it with the registers.
     - the flow's constraint check at every stage with the spares in, in CI and in
       ``make signoff``; the spare flops' ``clk_pix`` arrival at SS and FF in the own
       clock report (``make check-clocks``), which fails when a spare flop has none
   * - SP-2
     - CI's placement check of 54% would count the spares, about 0.2 points, before
       the scan padding that pays for them is removed after the tree, and the 1100
       grade read 54.04% with them.
     - medium
     - The placement check judges 54% without the spares and gives them apart; the
       final check at 53% to 55% counts them in full.
     - ``make check-floorplan`` in CI on both grades (g07: 53.86%, 54.04% with the
       spares), ``make check-utilization`` on the final layouts (r16 and g07)
   * - SP-3
     - The padding target rested on the rising SI hold time, while the falling arc
       binds, so ordering by leaf alone might leave many links padded.
     - medium
     - The shift links of g01's clock-tree database were measured first, by launch
       Vt and load, as they stand and at zero skew, and the measures were taken in the
       order that the table gave.
     - ``make shift-links`` on g01 and r09 (run record Release 1.2, section Shift links
       before the change) and ``make hold-cells`` with its limit of 1,000 on both
       grades' final netlists in ``make signoff``
