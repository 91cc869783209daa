Speed grade 1100, first layout
==============================

Run g01 is the first layout of the 1.1 GHz grade: synthesis at ``clk_pix`` = 909 ps, the
frozen outline, scan flops and clock gates in, and a trial route through the whole flow
with the settings of r09. It was made by ``make route GRADE=sechura_cfa_1100`` on 8
threads at commit acfe840, from an empty build folder. The sign-off command's timing
groups ran on the routed layout (``signoff run signoff/sechura_cfa_1100.toml --only
corners,parasitics,slack,clocks,electrical``), and CI's flow part (``make ci-flow
GRADE=sechura_cfa_1100``) on its placement. The stage reports come from ``make
stage-paths`` and ``make hold-cells`` at commit d5c1f30, which read the same databases.

At the same commit the 1.0 grade was rebuilt from the new constraints, in which the pixel
period comes from the grade's file. The flow gave r09's figures exactly (``clk_pix``
+30.2 ps, hold +14.1 ps, 18,744 um2), so the r09 columns below are read from that
rebuild.

The 1.0 grade after the change
------------------------------

``make signoff SIGNOFF_GRADES=sechura_cfa`` ran from a clean checkout at commit d5aeace,
with the grade's constraints, the new configuration layout and the testbench at both
clock ratios. It reused the 1.0 grade's layout, rebuilt at acfe840 and equal to r09, and
gave the figures of r09, which the record check compares with the run record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=66.148 period_ns=1 setup_slack_ns=0.037696 hold_slack_ns=0.013099 ...
   SIGNOFF PASS sechura_cfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sechura_cfa: PASS from the sign-off command, own checks and hand-off passed

Every own check, the scan shift simulation, the reset tree and four-state checks, the
hand-off and the check of its views passed in the same run (32 minutes on 8 cores).

Stage slack
-----------

Worst setup slack of each pixel stage at SS, in ps, from the flow's timing reports. At
placement the clocks are ideal and the wires estimated. After the route the clocks are
propagated and the wires extracted, with the 5% OCV derates and 30 ps of setup
uncertainty, as in sign-off. The column "r09 at 909" is r09's routed slack less the
91 ps that the period loses, which is what the plan computed for the 1.0 grade's
netlist at the faster clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - r09 placed, 1.0 ns
     - r09 routed, 1.0 ns
     - r09 at 909
     - g01 placed, 909
     - g01 routed, 909
   * - s02
     - 201.7
     - 244.2
     - 153.2
     - 156.3
     - 219.0
   * - s03
     - 126.7
     - 105.3
     - 14.3
     - 77.0
     - 94.0
   * - s04
     - 65.4
     - 45.5
     - -45.5
     - 58.6
     - 57.8
   * - s05
     - 143.8
     - 151.4
     - 60.4
     - 102.2
     - 129.5
   * - s06
     - 120.3
     - 120.3
     - 29.3
     - 97.4
     - 89.8
   * - s07
     - 88.3
     - 82.5
     - -8.5
     - 110.3
     - 108.1
   * - s08
     - 183.5
     - 189.3
     - 98.3
     - 205.9
     - 186.2
   * - s09
     - 189.0
     - 159.6
     - 68.6
     - 87.6
     - 153.2
   * - s10
     - 102.0
     - 59.3
     - -31.7
     - 64.7
     - 58.5
   * - s11
     - 111.6
     - 94.0
     - 3.0
     - 78.8
     - 59.9
   * - s12
     - 75.1
     - 78.2
     - -12.8
     - 84.6
     - 63.7
   * - s13
     - 148.8
     - 170.2
     - 79.2
     - 100.1
     - 143.6
   * - s14
     - 180.6
     - 156.3
     - 65.3
     - 145.6
     - 127.5
   * - s15
     - 66.8
     - 98.1
     - 7.1
     - 82.9
     - 80.6
   * - s16
     - 255.8
     - 221.7
     - 130.7
     - 183.5
     - 135.7
   * - s17
     - 130.2
     - 153.6
     - 62.6
     - 34.5
     - 105.9
   * - s18
     - 14.8
     - 30.2
     - -60.8
     - 21.0
     - 30.9
   * - s19
     - 74.8
     - 67.9
     - -23.1
     - 67.3
     - 99.3
   * - s20
     - 44.6
     - 72.8
     - -18.2
     - 69.2
     - 74.4
   * - s21
     - 319.4
     - 311.5
     - 220.5
     - 247.8
     - 242.6
   * - s22
     - 76.3
     - 55.3
     - -35.7
     - 64.0
     - 55.5
   * - s23
     - 95.3
     - 109.1
     - 18.1
     - 65.1
     - 85.3

With r09's netlist, eight stages would miss at 909 ps by the flow's figures: the seven
that the plan lists (s04, s10, s12, s18, s19, s20 and s22, s18 by 61 ps) and s07 by
8.5 ps. The plan's figures came from sign-off, which reads r09's worst path 7.5 ps
better than the flow (+37.7 against +30.2). If s07 gains as much there, it stays just
positive; sign-off's slack of s07 alone was not read.

Synthesis at 909 ps closed all of them before any layout step: at placement s18 arrives
91 ps earlier than in r09 (834 ps against 925 ps). After the trial route every stage
has at least 30.9 ps (s18), and the sign-off command reads the routed layout as follows.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 580 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  corners      11 of 11 items passed, 590 s
   PASS  slack        42 of 42 items passed, 591 s
   PASS  clocks       16 of 16 items passed, 1396 s
   figures: period_ns=0.909 setup_slack_ns=0.040345 hold_slack_ns=0.013216

.. list-table::
   :header-rows: 1

   * - Figure
     - r09, 1.0 ns
     - g01, 909 ps
   * - Setup, ``clk_pix`` at SS (sign-off)
     - +37.7 ps
     - +40.3 ps
   * - Hold at FF / SS (sign-off)
     - +13.1 / +31.6 ps
     - +13.2 / +31.2 ps
   * - Synthesized cells, cell area
     - 44,078, 6,196 um2
     - 46,755, 6,448 um2
   * - SLVT cells in the synthesized netlist
     - 6,120
     - 9,173
   * - Placed standard cells, SLVT share
     - 49,794, 9.8%
     - 52,480, 15.6%
   * - Utilization
     - 54.1%
     - 54.8%
   * - Hold cells, of which on scan inputs only
     - 3,758, 3,113
     - 3,870, 3,226
   * - Least stage (floor)
     - s21 635.6 ps (600)
     - s21 612.6 ps (545)
   * - Latest register clock at SS, port register skew (own check)
     - 240.7 ps, 9.5 ps
     - 234.1 ps, 10.2 ps

Every own check of the layout passes on g01 (stage balance at 545 ps, fan-out, Vt mix,
clock tree, utilization, SRAM input hold +17.5 ps before hold repair, no hold cell on an
SRAM input). CI's flow part passes on its placement: the placed netlist is proved equal
to the RTL, the early sign-off run passes, the floorplan and scan check passes at 53.9%,
and the reset tree check passes. The rest of sign-off (function on the netlists,
crossings, routing, DRC, LVS, power, IR drop) was not run on g01.

Whole sign-off of g01
---------------------

Since g01 looked closed, the grade's part of ``make signoff`` (``SIGNOFF_GRADES=
sechura_cfa_1100``) ran on it from the clean checkout at commit d5aeace, in 30 minutes on
8 cores. Every check of the sign-off command passed but ``record``, which is open
because the run record has no row of this grade yet (the pending list says so):

.. code-block:: text

   PASS  power        4 of 4 items passed, 801 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  gatesim      24 of 24 items passed, 1357 s
   PASS  drc          3 of 3 items passed, 1684 s
   PASS  mutants      2 of 2 items passed, 1690 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... synth_cells=46748 ... cell_area_um2=7980.1 ... power_mw=72.328 period_ns=0.909
            setup_slack_ns=0.040345 hold_slack_ns=0.013216 ... max_delays_ns=0.909 ...
   SIGNOFF OPEN sechura_cfa_1100 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
   sechura_cfa_1100: OPEN from the sign-off command, own checks and hand-off passed

The own checks, the scan shift simulation (15 chains of 635 and 636 flops and one of
167, all shifting), the reset tree and four-state checks passed. The hand-off was
written into ``build/handoff/sechura_cfa_1100/`` and its views passed the view check
(worst 7.05 ps pessimistic, ``ahb_hrdata[12]`` hold at FF), but every view still carries
the name ``sechura_cfa``, so this hand-off is not one that a chip holding both grades can
take (design review SG-1). Power at the grade's clock is 72.3 mW against 66.1 mW in the
1.0 grade, 9.4% more.

The grade's figures are not recorded yet: the record is written by the closure's sign-off
run, with ``--record``, on the layout that the grade's release takes.

What limits each stage
----------------------

The worst path of each of the eight stages, routed, at SS (``make stage-paths``). Launch
is the late clock arrival at the launching register, capture the early one at the
capturing register, and CRPR the pessimism that their common tree returns. Cell delay
includes clock-to-output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack r09 / g01
     - Cells (SLVT) r09 / g01
     - Cell delay r09 / g01
     - Wire delay g01
     - Fanout g01
     - Launch - capture - CRPR g01
   * - s04 gradient sum
     - 45.5 / 57.8
     - 26 (11) / 18 (4)
     - 890.0 / 789.3
     - 1.8
     - 3
     - 11.9
   * - s07 interpolator product
     - 82.5 / 108.1
     - 25 (10) / 22 (10)
     - 845.6 / 740.4
     - 5.6
     - 9
     - 9.9
   * - s10 refinement, first pass
     - 59.3 / 58.5
     - 23 (9) / 22 (15)
     - 861.2 / 766.9
     - 3.3
     - 11
     - 33.2
   * - s12 refinement sum
     - 78.2 / 63.7
     - 20 (0) / 19 (12)
     - 850.5 / 775.3
     - 3.9
     - 5
     - 6.5
   * - s18 CAC cost sum
     - 30.2 / 30.9
     - 26 (19) / 23 (15)
     - 893.8 / 817.9
     - 7.2
     - 14
     - 0.6
   * - s19 CAC minimum
     - 67.9 / 99.3
     - 26 (3) / 22 (17)
     - 856.8 / 728.9
     - 7.8
     - 16
     - 19.6
   * - s20 CAC minimum, offset
     - 72.8 / 74.4
     - 27 (12) / 22 (13)
     - 864.6 / 759.5
     - 3.5
     - 15
     - 18.2
   * - s22 resampler terms
     - 55.3 / 55.5
     - 22 (3) / 25 (13)
     - 881.5 / 785.7
     - 5.3
     - 13
     - 10.0

Every one of these stages is limited by logic depth. Cells take 730 to 820 ps of the
909 ps, wires 2 to 8 ps, and no net on these paths drives more than 16 loads. The clock
costs a stage what OCV adds on the tree that launch and capture do not share: under
1 ps for s18, whose two registers hang on the same CAC gate branch, and 33 ps for s10
and s11, whose registers meet only near the root (CRPR 11.7 ps). The SLVT share on the
worst paths is uneven, from 4 of 18 cells on s04 to 17 of 22 on s19.

What the closure will do
------------------------

No stage fails on g01, so the closure of the grade starts from a layout with 30.9 ps in
the flow and 40.3 ps in sign-off, and needs no RTL change so far. Where the closure
wants more margin than g01 has, by stage:

- s18 and s22 (the least margin, logic depth): sizing and SLVT on the adder chains,
  which have room (15 of 23 and 13 of 25 cells are SLVT).
- s04 and s12 (logic depth, few SLVT cells): SLVT swaps first, which cost no area.
- s10 and s11 (33 ps of unshared tree): useful skew on the capturing leaf nets, or
  placement that brings launch and capture under one branch.
- s19 and s20 (logic depth, mostly SLVT already): sizing.

An RTL restructuring inside a stage stays the last resort, only where the layout cannot
close it, and would keep L and the stage table and be proved against release 1.0.

Room in the utilization window
------------------------------

g01 is at 54.8%, 0.2 points (about 69 um2) under the window's top. Of its 3,870 hold
cells, 3,226 pad scan shift paths into scan-in pins only (2,486 BUFx2 and 740 BUFx4,
257 um2 or 0.74 points of the core). The closure needs that room only if sizing adds more
than about 69 um2. SLVT swaps keep each cell's footprint, so the measures above fit the
window as they stand, and the check at 53% to 55% on the final layout will tell.

If room is needed, it would be found in the scan shift padding. Stitching the chains
after the clock tree in the order of the leaf buffers makes consecutive flops share a
leaf, so a shift path sees almost no skew and needs little padding. Freeing the kit's
delay cells (HB1xp67, 0.058 um2 against 0.073 for BUFx2) for hold repair gives more
delay for the area. ``make hold-cells`` counts the scan-only padding after each run.

Not run
-------

The grade's figures were not recorded, and its hand-off under the name
``sechura_cfa_1100``, the reading of both grades' hand-offs into one harness, and its
release follow with the grade's closure. No detailed-route DRC count was read beyond
the router's own, and no picture of the placement alone was kept; the floorplan picture
of the trial route is ``runs/g01_floorplan.png``.

The grade's closure then took g01 as it stands, with none of the measures above (record
Speed grade 1100, closure and hand-off).
