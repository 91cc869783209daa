Runs
====

Every run is timed with the functional constraints, OCV derates and
uncertainty in. For the placed runs (p01 to p13) WNS and TNS are for
``clk_pix`` at SS after legalization, on ideal clocks (``clk_fab`` has over
590 ps in every run), and hold is on ideal clocks too, so it only shows the
scan paths that hold repair pads later. Their overflow is that of a trial
global route of the legalized placement (``make congestion``).

The routed runs (r01 on) have their clock trees: WNS and TNS are at SS and
hold at FF, on extracted wires after fill where the run got that far and on
global routes otherwise. Up to r03 the flow's final report did not read its
extraction back, so those figures are on estimated wires; from r05 on they are
on the extracted ones. Overflow is the global router's count after its main
rounds; its extra rounds cleared it in every run, so each final global route
had none and detailed routing started clean (record Closure on the 54%
outline). DRC counts the router's violations. Area is that of cells, taps and
SRAMs. From r07 on the outline is the one derived at 54%. Runs named g are of the
1.1 GHz grade, timed at 909 ps, on the same outline. From r11 and g02 on, the layouts
are those of release 1.2, with spare cells and the scan chains ordered by clock leaf;
their hold is on extracted wires at FF in the flow, and sign-off's figures are given in
the change where a sign-off run was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - p01
     - first placement, density 0.62, seed 1
     - legalized
     - 25.1
     - 0
     - -9.3
     - 0
     - not routed
     - 17,515
   * - p02
     - density 0.62, seed 2
     - legalized
     - 42.0
     - 0
     - -7.0
     - not run
     - not routed
     - 17,532
   * - p03
     - density 0.62, seed 3
     - legalized
     - -60.8
     - -1,018
     - -6.3
     - not run
     - not routed
     - 17,541
   * - p04
     - density 0.50, seed 1
     - legalized
     - 53.3
     - 0
     - -6.7
     - not run
     - not routed
     - 17,557
   * - p05
     - density 0.50, seed 2
     - legalized
     - 55.8
     - 0
     - -6.1
     - not run
     - not routed
     - 17,560
   * - p06
     - density 0.50, seed 3
     - legalized
     - 60.8
     - 0
     - -6.6
     - not run
     - not routed
     - 17,553
   * - p07
     - density 0.70, seed 1
     - legalized
     - 43.9
     - 0
     - -6.3
     - not run
     - not routed
     - 17,524
   * - p08
     - CAC_CANDIDATES = 5, density 0.50
     - legalized
     - 4.5
     - 0
     - -10.8
     - 0
     - not routed
     - 16,691
   * - p09
     - CAC_CANDIDATES = 17, density 0.50
     - legalized
     - 22.0
     - 0
     - -6.8
     - 0
     - not routed
     - 18,769
   * - p10
     - current RTL, CAC_CANDIDATES = 9, density 0.50
     - legalized
     - 60.4
     - 0
     - -9.3
     - 0
     - not routed
     - 17,340
   * - p11
     - RTL default now CAC_CANDIDATES = 17, density 0.50
     - legalized
     - 22.0
     - 0
     - -6.8
     - 0
     - not routed
     - 18,769
   * - p12
     - pins kept a track clear of the M5 straps
     - legalized
     - 15.9
     - 0
     - -6.7
     - 0
     - not routed
     - 18,766
   * - p13
     - synthesis aims at a late cell derate of 1.10
     - legalized
     - 47.6
     - 0
     - -6.6
     - 0
     - not routed
     - 18,736
   * - p14
     - placement of r06 (commit c03b39b): window stages merged, frozen outline
     - legalized
     - 54.8
     - 0
     - -5.3
     - not run
     - not routed
     - 18,381
   * - r01
     - clock trees, repair at SS and FF, routing
     - detailed route
     - 28.4
     - 0
     - 11.0
     - 0
     - 8
     - 19,232
   * - r02
     - SRAM tiers 1.08 um apart
     - GDS
     - 35.5
     - 0
     - 12.9
     - 0
     - 0
     - 19,233
   * - r03
     - a buffer at every port
     - GDS
     - 19.1
     - 0
     - 12.9
     - 0
     - 0
     - 19,216
   * - r05
     - second review: mirroring at the stripe's edges, plain flops after the pixel reset
       synchronizer, AHB transfers held through the fabric reset (commit 462aaf8)
     - GDS
     - 23.2
     - 0
     - 10.1
     - 8
     - 0
     - 19,233
   * - r06
     - window stages merged into the units behind them, green flag copies, frozen
       outline (commit c03b39b)
     - GDS
     - 30.3
     - 0
     - 12.0
     - 8
     - 0
     - 18,697
   * - r07
     - outline derived again at 54%: 560 rows by 4,240 sites (commit 2e499e6)
     - GDS
     - 32.5
     - 0
     - 9.9
     - 9
     - 0
     - 18,709
   * - r08
     - soft blockage 6 um wide beside each SRAM pin edge (commit 121994f)
     - detailed route
     - 30.2
     - 0
     - 4.7
     - 6
     - 0
     - not read
   * - r09
     - ECO stage on the routed design, hold margin 14 ps, padding only the
       ends under it (commit 92993a0); the closing layout
     - GDS
     - 30.2
     - 0
     - 14.1
     - 6
     - 0
     - 18,744
   * - r10
     - r09 with the pin-edge bands 4 um past each SRAM's ends; one hold cell
       on an SRAM input, not kept
     - GDS
     - 45.1
     - 0
     - 14.1
     - 4
     - 0
     - 18,732
   * - g01
     - 1.1 GHz grade: synthesis at 909 ps, the settings of r09 (commit acfe840); placement
     - legalized
     - 21.0
     - 0
     - -8.4
     - not run
     - not routed
     - 18,646
   * - g01
     - the same, trial route through the whole flow
     - GDS
     - 30.9
     - 0
     - 14.0
     - 5
     - 0
     - 18,984
   * - g01
     - the same layout, closing run of the grade: whole sign-off with ``--record`` at
       commit 9c76f00, timing from sign-off
     - sign-off
     - 40.3
     - 0
     - 13.2
     - 5
     - 0
     - 18,984
   * - r11
     - release 1.2: spare cells (their flops' clocks left open) and the scan chains ordered by clock leaf, margins of release 1.1
     - GDS
     - 37.1
     - 0
     - 14.0
     - not read
     - 0
     - not kept
   * - g02
     - the same for the 1100 grade; sign-off ``--only slack``: +35.8 / +11.5 ps
     - GDS
     - 27.8
     - 0
     - 14.0
     - not read
     - 0
     - not kept
   * - r12, g03
     - shift links at 12 ps of hold margin, scan input ports at the functional one; judged at repair
     - repair
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
   * - r13
     - delay cells free for hold repair, ECO port budgets from the extracted clocks; sign-off ``--only slack``: +44.7 / +11.8 ps
     - GDS
     - 37.2
     - 0
     - 12.2
     - not read
     - 0
     - 18,546
   * - g04
     - the same for the 1100 grade; sign-off ``--only slack``: +36.0 / +11.3 ps
     - GDS
     - 27.3
     - 0
     - 12.1
     - not read
     - 0
     - 18,837
   * - r14
     - the spare flops' clocks on ``clk_pix``
     - GDS
     - 35.6
     - 0
     - 12.4
     - not read
     - 0
     - 18,571
   * - g05
     - the same for the 1100 grade; 147 hold cells on SRAM inputs, failed the own check
     - GDS
     - 33.8
     - 0
     - 12.1
     - not read
     - 0
     - 18,830
   * - r15
     - every hold repair pads only ends under its margin; sign-off ``--only slack``: +37.1 / +11.3 ps, ``--only power``: 65.176 mW
     - GDS
     - 30.9
     - 0
     - 12.1
     - not read
     - 0
     - 18,553
   * - g06
     - the same for the 1100 grade; sign-off ``--only slack``: +41.5 / +11.4 ps, ``--only power``: 71.739 mW
     - GDS
     - 34.2
     - 0
     - 12.1
     - not read
     - 0
     - 18,801
   * - r16
     - ECO margin of shift links 13 ps (commit 28c492f), closing run of the grade for
       release 1.2; whole sign-off with ``--record`` at commit 2723cce: +37.1 / +11.9 ps
     - GDS
     - 30.9
     - 0
     - 13.1
     - 3
     - 0
     - 18,555
   * - g07
     - the same for the 1100 grade, its closing run for release 1.2; whole sign-off with
       ``--record`` at commit 2723cce: +41.5 / +11.9 ps
     - GDS
     - 34.2
     - 0
     - 13.1
     - 4
     - 0
     - 18,802

Closing runs
------------

The layouts that each grade was signed off and handed off on. Setup of ``clk_pix`` and
hold are sign-off's, on extracted wires with 5% OCV; setup of ``clk_fab`` is the flow's
final report at SS. Hold cells are those of the final database (``make hold-cells``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Run, commit
     - ``clk_pix`` worst setup (SS)
     - ``clk_fab`` worst setup (SS)
     - Hold FF / SS
     - Least stage (floor)
     - Hold cells, scan inputs only
     - Utilization, power
   * - ``sechura_cfa``, 1.0 ns, release 1.1
     - r09, 92993a0
     - +37.7 ps, s18 CAC cost sum
     - +615.5 ps, AHB address to register select
     - +13.1 / +31.6 ps
     - s21 635.6 ps (600)
     - 3,758, 3,113
     - 54.1%, 66.1 mW
   * - ``sechura_cfa_1100``, 909 ps, release 1.1
     - g01, acfe840
     - +40.3 ps, s18 CAC cost sum (``curve_s17`` to ``cost_s18``)
     - +567.7 ps, ``ahb_haddr[11]`` to ``u_regs.data_select[6]``
     - +13.2 / +31.2 ps
     - s21 612.6 ps (545)
     - 3,870, 3,226
     - 54.8%, 72.3 mW
   * - ``sechura_cfa``, 1.0 ns, release 1.2
     - r16, 28c492f
     - +37.1 ps
     - +615.1 ps
     - +11.9 / +26.4 ps
     - s21 635.6 ps (600)
     - 624, 277
     - 53.6%, 65.2 mW
   * - ``sechura_cfa_1100``, 909 ps, release 1.2
     - g07, 28c492f
     - +41.5 ps
     - +554.2 ps
     - +11.9 / +25.5 ps
     - s21 612.4 ps (545)
     - 566, 262
     - 54.3%, 71.7 mW

Release 1.1's routed layouts are ``runs/layout.png`` (r09) and ``runs/g01_layout.png``,
and their floorplans ``runs/floorplan.png`` and ``runs/g01_floorplan.png``. Release
1.2's are ``runs/r16_layout.png``, ``runs/g07_layout.png``, ``runs/r16_floorplan.png``
and ``runs/g07_floorplan.png``, where the spare cell groups show.

Records
-------

- `Cell counts by CAC candidates <cell_counts.rst>`_ (p08, p09, p10)
- `Placement density <placement_density.rst>`_ (p01 to p07)
- `First early sign-off run <early_signoff.rst>`_
- `CI checks on bad inputs <ci_checks.rst>`_
- `Placement of the current RTL <placement.rst>`_ (p10 to p13)
- `First routed runs <route.rst>`_ (r01, r02)
- `First whole sign-off run <signoff_first.rst>`_ (r02, r03)
- `Scan shift and reset checks <scan_shift.rst>`_
- `Own checks of the layout <own_checks.rst>`_ (r02 and its placement)
- `SRAM clock lead at FF <sram_clock.rst>`_ (r04a and r04b, and a third try on r05, not kept)
- `Pixel reset tree <reset_tree.rst>`_
- `Routed runs of the second review <review_runs.rst>`_ (r05, r06)
- `Closure on the 54% outline <closure.rst>`_ (r07 to r10, the ECO variants r09a to r09c)
- `Speed grade 1100, closure and hand-off <grade_1100_closure.rst>`_ (g01, the harness of both grades)
- `Speed grade 1100, first layout <grade_1100.rst>`_ (g01)
- `Releases <release.rst>`_ (1.0 on r09; 1.1 on r09 and g01; 1.2 and 1.2.1 on r16 and g07)
- `Release 1.2 <release_1_2.rst>`_ (r11 to r16, g02 to g07: shift links, hold cells,
  spare cells)
- `Flat timing in a chip <flat_timing.rst>`_ (f01: the harness chip timed flat on r16
  and g07's hand-offs at commit bc41925, and the views timed like sign-off; report in
  ``runs/flat_f01_report.txt``)
- `Hand-off of r06 <handoff.rst>`_ (the views, their check and the integration figures)
- `Mutant draw and the clock-gate checks <mutants.rst>`_
