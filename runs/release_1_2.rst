Release 1.2
===========

Release 1.2 lays both grades out again with the RTL, testbench, cases, outline, pins,
grid, feed points, limits and frozen latency of release 1.1. It orders the scan chains
by clock leaf, gives shift links a hold margin of their own, lets hold repair use the
kit's delay cells and places spare cells. The closing layouts are r16 (``sechura_cfa``)
and g07 (``sechura_cfa_1100``), made at commit 28c492f.

Runs r11 to r15 and g02 to g06 were made in a work tree on top of commit e29b72c, with
the flow as it stood at each step, on 8 threads. Their figures come from the flow's
reports, ``make hold-cells`` and ``make shift-links`` on their databases, and, where
given, from ``signoff run ... --only slack`` or ``--only power`` on their final DEF.
The figures of r16 and g07 come from the whole sign-off runs listed in section Sign-off.

Shift links before the change
-----------------------------

A shift link is a direct net from one flop's QN to the next flop's SI. ``make
shift-links`` reads the hold slack at FF of each of the 9,689 links, on placement
estimates with propagated clocks and ``scan_en`` free, as hold repair sees them. It
also reads the slack that each link would have if its capture clock arrived with its
launch clock (zero skew), and splits the links by launch Vt and QN load. The table
below is g01's clock-tree database of release 1.1; r09's gives the same picture
(2,375 links under 15 ps, 118 at zero skew). Counts are the links under 15 and 12 ps,
as they stand and at zero skew.

.. list-table::
   :header-rows: 1

   * - Launch
     - Load
     - Links
     - On one leaf
     - Mean slack (ps)
     - Mean at zero skew (ps)
     - Under 15
     - Under 15 at zero skew
     - Under 12
     - Under 12 at zero skew
   * - LVT
     - under 1.5 fF
     - 3,125
     - 2,290
     - 13.1
     - 16.3
     - 1,081
     - 25
     - 746
     - 0
   * - LVT
     - 1.5 to 3 fF
     - 3,781
     - 2,376
     - 15.5
     - 19.4
     - 1,119
     - 0
     - 763
     - 0
   * - LVT
     - 3 to 6 fF
     - 1,948
     - 1,156
     - 21.8
     - 25.7
     - 233
     - 0
     - 161
     - 0
   * - LVT
     - 6 fF and up
     - 668
     - 449
     - 32.4
     - 36.0
     - 18
     - 0
     - 12
     - 0
   * - SLVT
     - all loads
     - 167
     - 91
     - 17.9
     - 20.5
     - 68
     - 41
     - 33
     - 11
   * - all
     -
     - 9,689
     - 6,362
     - 17.2
     - 20.8
     - 2,519
     - 66
     - 1,715
     - 11

Links inside one leaf lose 0.5 ps to skew on average (6.0 ps at most), and links
between two leaves lose 9.7 ps (31.7 ps at most). At zero skew an LVT link keeps
16 ps or more on average at every load, and an SLVT link about 11 ps at the lightest
loads. The scan input's hold time at FF read 3.7 to 5.5 ps on the first 20 links printed.

The table was read before the first layout of this release, and the order of the
measures below follows from it. It is written into this record after those layouts.

- Ordering by leaf: the 16 chains touch 449 chain and leaf pairs, so about 433 links
  stay between two leaves. With one-leaf links under 15 ps at their present rate
  (4.7%) and links between leaves at theirs (67%), about 720 links stay under 15 ps,
  against 2,519.
- A shift margin of 12 ps: one-leaf links under 12 ps are 0.2%, links between leaves
  51%, so about 240 links stay under the margin.
- Delay cells: a delay cell gives more delay for its area than BUFx2, so the links
  left take fewer and smaller cells.

Release 1.1 padded 2,519 links with 3,226 hold cells, 1.3 a link, so the three measures
in that order were estimated at about 920, 310 and fewer than 310 scan-only hold cells
after repair.

Measures and runs
-----------------

Hold cells are those of the repair stage's netlist (after the tree and repair, before
global route) and of the final netlist, as all and scan-only (``make hold-cells``).
Setup and hold are sign-off's ``--only slack`` where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells after repair
     - Hold cells, final
     - Setup / hold FF, sign-off (ps)
   * - r11, g02
     - spare cells (their flops' clock left open, see below) and the chains ordered by
       clock leaf; margins of release 1.1
     - 976, 620; 1,101, 707
     - 1,350, 708; 1,518, 871
     - not run; +35.8 / +11.5
   * - r12, g03
     - a shift margin of 12 ps at repair and the ECO, with the scan input ports kept at
       the functional margin; judged at repair only
     - 598, 243; 682, 287
     - not routed
     - not routed
   * - r13, g04
     - delay cells free for hold repair; the ECO takes the port budgets from the
       extracted clocks
     - 479, 200; 552, 237
     - 964, 337; 989, 405
     - +44.7 / +11.8; +36.0 / +11.3
   * - r14, g05
     - the spare flops' clocks on ``clk_pix``
     - 534, 214; 466, 197
     - 1,085, 357; 1,056, 351
     - not run; g05 failed the own check of hold cells on SRAM inputs (147)
   * - r15, g06
     - every hold repair pads only ends under its margin
     - 514, 212; 460, 193
     - 600, 253; 544, 240
     - +37.1 / +11.3; +41.5 / +11.4
   * - r16, g07
     - shift margin of 13 ps at the ECO
     - 514, 212; 460, 193
     - 624, 277; 566, 262
     - +37.1 / +11.9; +41.5 / +11.9

Each pair is the 1.0 grade first, then the 1100 grade.

- **Ordering by leaf** (r11, g02) cut the links between two leaves from 3,202 to 446
  (r11) and from 3,450 to 465 (g02), and left 620 and 707 scan-only hold cells after
  repair and 708 and 871 in the final netlists, against 3,113 and 3,226 in release 1.1. The scan wiring, measured from cell to cell, fell from
  24,500 to 17,900 um (r16). g02's sign-off hold fell to +11.5 ps on
  ``scan_in[1]`` into its chain's first flop: the flow's ECO timed the port budgets
  from the clock arrivals on placement estimates, 2 ps earlier than the extracted ones
  that sign-off uses. The ECO and the final report now read the constraints again after
  extraction (r13 on).
- **Shift margin** (r12, g03) halved the scan-only cells again at repair, to 243 and
  287. Paths from the ``scan_in`` ports keep the functional margin, since the top
  drives them.
- **Delay cells** (r13, g04) took the scan-only cells at repair to 200 and 237, with
  HB1xp67 for most of them.
- **Spare flop clocks** (r14, g05): the spare stage had skipped the flops' clock pin,
  whose LEF use is CLOCK, so r11 to r13 left it open. The flow's constraint check
  excuses a pin without a net, so no stage stopped; the own clock report found it.
  With the clocks on, hold repair at global route put 422 buffers on eight ends under
  its margin and 147 on SRAM inputs, which the own check of hold cells on SRAM inputs
  failed (g05). The repair pads ends above the margin by default, and the delay cells
  made that cheap.
- **Pads only ends under the margin** (r15, g06): every hold repair now pads only the
  ends under its margin. Global route added 31 and 34 hold cells, none on an SRAM input.
- **ECO shift margin 13 ps** (r16, g07): from the moves below.

Margins of shift links
----------------------

Each shift link of r15 and g06 was read at repair, at global route, on the routed
database before the ECO, and on the final database, and compared with its hold slack
in sign-off's timing tables at FF (worst of both modes). The move is sign-off's slack
less the stage's. "Near" is the links under 16 ps at that stage, which the stage pads
or nearly pads.

.. list-table::
   :header-rows: 1

   * - Stage
     - r15, near: least move, 0.1%, 1%, mean (ps)
     - g06, near: least, 0.1%, 1%, mean (ps)
     - r15 and g06, all links: least move (ps)
   * - repair (placement estimates)
     - -3.5, -3.2, -1.7, +0.2 (2,288 links)
     - -3.8, -2.7, -1.7, -0.2 (2,377 links)
     - -24.4, -24.7
   * - global route
     - -3.5, -3.2, -1.8, -0.3 (2,196)
     - -3.8, -2.7, -1.7, -0.3 (2,365)
     - -24.4, -24.7
   * - routed, before the ECO (extracted)
     - -1.7, -1.5, -0.8, -0.2 (2,730)
     - -2.1, -1.2, -0.8, -0.2 (2,857)
     - -3.4, -3.1
   * - final (extracted)
     - -1.7, -1.5, -0.8, -0.3 (2,710)
     - -2.1, -1.2, -0.8, -0.3 (2,828)
     - -3.4, -3.1

The large moves from repair are of links with much slack that legalization and the
tree's wires moved. The ECO times the routed database on extracted wires, from which
no link moved by more than 3.4 ps and no near link by more than 2.1 ps. The ECO's
shift margin is therefore 13 ps, which keeps 10.9 ps after the worst move seen, and
repair's 12 ps leaves the rest to the ECO. Sign-off read +11.9 ps at worst on r16 and
g07, on shift links. Functional paths keep 15 ps at repair and 14 ps at the ECO, for
the top's flat timing. A shift link's two flops share the clock port and trunk, so a
top's change there reaches both and reconvergence pessimism removal cancels it.

Delay cells
-----------

``HOLD_DELAY_CELLS`` (HB1xp67 to HB4xp67, LVT) lie under the platform's bar on ``*xp*``
cells. ``repair_hold`` in ``flow/common.tcl`` lifts the bar on them for its two hold
passes and sets it again before it returns, and every step reads the bar list again
when it loads. Hold repair inserts them as hold cells and may also size an existing
buffer on a short path into one: 24 and 20 port, slew and setup buffers on r16 and
g07. ``make hold-cells`` fails on any delay cell that is neither a hold cell nor such a
buffer; it failed once on a delay cell renamed as a synthesized cell (``_992910_``).

Spare cells
-----------

50 groups on a 9 by 6 grid, 25.44 by 25.2 um apart, four grid cells having no spot
clear of the SRAM halos and pin bands. Each group holds a TIELOx1 and INVx1, INVx2,
BUFx2, two NAND2x1, two NOR2x1, AO21x1, OA21x2, XOR2x1 and DFFHQNx1: 600 cells, 61.2 um2,
0.18% of the core. The floorplan pictures mark each group.

- The spare flops are balanced sinks: the own clock report gives their ``clk_pix``
  arrival at SS and FF beside the registers' spread (r16 at SS: 219.7 to 229.5 ps,
  registers 214.5 to 235.6 ps).
- The flow's constraint check passed at every stage with the spares in, on both grades.
- CI's floorplan check judges 54% without the spares (g07: 53.86%, 54.04% with them).
  The final utilization check counts them in full.
- ``make check-spares`` holds the final DEF to the list written at legalization.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` ran from a clean checkout of commit 2723cce
with an empty build folder, on 8 cores, and took 75 minutes. It rebuilt both layouts
with the figures of r16 and g07 above, signed off each grade, recorded its figures in
runs/signoff.csv, and ran every own check, the scan shift, the reset tree and
four-state checks, the spare check, the hand-off with its view check, and the harness
of both hand-offs:

::

    SIGNOFF PASS sechura_cfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sechura_cfa_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan padding: 277 hold cells pad scan inputs only, limit 1000                      (sechura_cfa)
    PASS scan padding: 262 hold cells pad scan inputs only, limit 1000                      (sechura_cfa_1100)
    PASS spares: the 600 spares of build/sechura_cfa_1100/dpl/spares.txt are in build/sechura_cfa_1100/final/final.def
         with the same cells, places and orientations, and it holds no other
    PASS chain listing: build/handoff/sechura_cfa_1100/sechura_cfa_1100_chains.txt gives the 16 chains and 9705 flops
         traced in build/sechura_cfa_1100/final/final.v, with their clocks, order, cells and inversions
    PASS hold at FF: 188 ports timed in both, ... worst -6.95 ps at ahb_hrdata[12] (view 122.49, layout 129.44)
    PASS link u_cfa2: sechura_cfa_1100, 554376 cells linked below it, 554376 in its hand-off netlist
    PASS gds merge: 2 layouts, 205 structure names, 145 in more than one with equal contents (145 kit and SRAM cells,
         0 others), 0 with other contents
    sechura_cfa: PASS from the sign-off command, own checks and hand-off passed
    sechura_cfa_1100: PASS from the sign-off command, own checks and hand-off passed
    harness of both grades' hand-offs: passed

With ``--record`` the record check has no earlier row to compare with and is not
applicable, so 28 checks pass where release 1.1's runs counted 29.

Before and after
----------------

Release 1.1's figures are those of its ``make signoff`` run at commit f996ce9, release
1.2's those of the run above. Power is sign-off's at the workload at TT, split by
instance with ``make power-classes``. The clock class holds the clock tree buffers,
the SRAM clock branch and the clock gates; counted with the logic, the SRAM branch
gives the 5.5 mW that the plan quotes for r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (1.1)
     - r16 (1.2)
     - g01 (1.1)
     - g07 (1.2)
   * - Hold cells, all
     - 3,758
     - 624
     - 3,870
     - 566
   * - Hold cells on scan inputs only
     - 3,113
     - 277
     - 3,226
     - 262
   * - Cell area (um2, standard cells)
     - 7,739
     - 7,550
     - 7,980
     - 7,798
   * - Utilization, with spares in 1.2
     - 54.1%
     - 53.6%
     - 54.8%
     - 54.3%
   * - Power: flops (mW)
     - 16.738
     - 16.829
     - 18.399
     - 18.345
   * - Power: combinational cells
     - 12.432
     - 12.364
     - 14.700
     - 14.819
   * - Power: clock buffers and gates
     - 5.697
     - 5.453
     - 5.940
     - 6.139
   * - Power: hold cells
     - 0.880
     - 0.070
     - 0.987
     - 0.070
   * - Power: SRAMs
     - 30.400
     - 30.400
     - 32.302
     - 32.301
   * - Power: spare cells
     - none
     - 0.062
     - none
     - 0.068
   * - Power, total
     - 66.148
     - 65.179
     - 72.328
     - 71.742
   * - Setup of ``clk_pix`` at SS (ps)
     - +37.7
     - +37.1
     - +40.3
     - +41.5
   * - Hold at SS (ps)
     - +31.6
     - +26.4
     - +31.2
     - +25.5
   * - Hold at FF (ps)
     - +13.1
     - +11.9
     - +13.2
     - +11.9
   * - Least stage (floor)
     - s21 635.6 ps (600)
     - s21 635.6 ps (600)
     - s21 612.6 ps (545)
     - s21 612.4 ps (545)
   * - Wire length (um)
     - 358,386
     - 360,844
     - 373,760
     - 367,859

Hold at FF is now set by the shift links, which keep their own, smaller guard band;
the worst functional path reads +13.1 ps in r16 and +13.2 ps in g07. The routed
layouts are runs/r16_layout.png and runs/g07_layout.png, and the floorplans, with the
spare groups, runs/r16_floorplan.png and runs/g07_floorplan.png.

Checks seen to fail
-------------------

- The chain listing check failed on two flops swapped (``FAIL chain listing: ... in 1
  place``), on a flop removed, on a wrong inversion, clock or chain count, and on an
  unreadable line, and passed on the true listing.
- ``make check-spares`` failed on a spare missing from the DEF, on a spare resized to
  NAND2x2, on a moved or extra spare and on an empty reference.
- The floorplan check failed on the spares counted in (54.04%), and the spare flop line
  on a scan flop renamed as a spare. The utilization, SLVT, fanout and clock report
  checks each failed on a copy with spares added or disconnected.
- ``make hold-cells`` failed at a limit of 300 scan-only cells on r13 (337), and on the
  renamed delay cell above.

Not checked
-----------

- r11 and r14 had no sign-off timing run. r12 and g03 were not routed.
- The hand-off's chain listing was checked against the final netlist only; the
  simulation of patterns from it is left to the pattern generation.
- The move of shift links was measured on r15 and g06, and the ECO margin of r16 and
  g07 rests on it.
