Speed grade 1100, closure and hand-off
======================================

The 1.1 GHz grade closes on g01, its first layout, as it stands: synthesis at 909 ps and
the flow settings of r09, made at commit acfe840 and rebuilt unchanged since (record Speed
grade 1100, first layout). Its figures are recorded, it is handed off under the master
name ``sechura_cfa_1100``, and a chip harness holds it beside two 1.0 instances.

Choice of the closing layout
----------------------------

g01 closes the grade without a margin run. Sign-off reads it as well as the released 1.0 layout
r09, or better, on every figure where the record showed it thin:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09, 1.0 ns (release 1.0)
     - g01, 909 ps
   * - Setup, ``clk_pix`` at SS (sign-off)
     - +37.7 ps
     - +40.3 ps
   * - Worst stage in the flow
     - s18 +30.2 ps
     - s18 +30.9 ps
   * - Hold at FF (sign-off)
     - +13.1 ps
     - +13.2 ps
   * - Utilization (window 53% to 55%)
     - 54.1%
     - 54.8%

A margin run would have had to change the grade's flow settings only, since r09 must stay
as it is, and the measures that the first record lists (sizing and SLVT on s18 and s22,
useful skew on s10 and s11) all add area or hold cells to a layout that has 0.2 points
left under the window's top. The 33 ps that s10 and s11 pay on their unshared tree is
already inside sign-off's +40.3 ps, since both stages have 58 ps or more. The hold margin
at FF is the one the 1.0 grade was released with, and the top's share of it is the same
(integration notes, section Speed grades). So the grade needed no RTL change, and the
proof against release 1.0 that an RTL change would need (design review SG-3) was not
called for.

Recorded figures
----------------

``signoff run signoff/sechura_cfa_1100.toml -j 8 --record`` ran on g01 from a clean
checkout at commit 9c76f00, in 25 minutes. It wrote the grade's 17 rows of
runs/signoff.csv. Its ``record`` check failed, and only because the pending row
``sechura_cfa_1100:record`` was still listed with nothing failing under it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1491 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sechura_cfa_1100:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=46748 die_area_um2=36280 ... power_mw=72.328 period_ns=0.909
            setup_slack_ns=0.040345 hold_slack_ns=0.013216 ... max_delays_ns=0.909 latency_frozen_cycles=24
   SIGNOFF FAIL sechura_cfa_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Commit bc475b2 adds the rows and drops the row, so the pending list is empty for both
grades. The figures are those of the grade's earlier whole run at commit d5aeace, to the
last digit.

The closing run in the run table:

.. list-table::
   :header-rows: 1

   * - Figure
     - g01
   * - Commit of the layout
     - acfe840 (flow settings unchanged since)
   * - Worst setup path, ``clk_pix`` at SS (sign-off)
     - +40.3 ps, ``curve_s17`` to ``cost_s18`` in the CAC estimator (s18)
   * - Worst setup path, ``clk_fab`` at SS (flow, extracted)
     - +567.7 ps, ``ahb_haddr[11]`` to ``u_regs.data_select[6]``
   * - Worst hold, FF / SS (sign-off)
     - +13.2 / +31.2 ps
   * - Least stage (floor 545 ps)
     - s21, 612.6 ps
   * - Hold cells, of which on scan inputs only
     - 3,870, 3,226
   * - Power at 909 ps
     - 72.3 mW

Hand-off under the master name
------------------------------

``make handoff GRADE=sechura_cfa_1100`` writes ``build/handoff/sechura_cfa_1100/``. The
views are written under the design's name, one session a corner, and each is then copied
under the master name by ``scripts/rename_views.py``, which changes the netlist module,
the LEF macro and its FOREIGN, the Liberty library and cell, the DEF and SPEF design and
the GDS top structure. Each of those fields must be found exactly once, or the step
fails. In the GDS, the block's own structures (the vias of the DEF and of the technology)
take the master name as a prefix, and the kit's cells and the SRAM keep theirs. The 1.0
grade is handed off by the same rule under ``sechura_cfa``, so its own structures are now
prefixed ``sechura_cfa_`` too, and a DEF joins the views of both grades.

The figures file gives the master name, the pixel period, the crossing and ``rst_pix_n``
bounds read from the grade's constraints (909 ps each), L = 24, the outline, the power and
the setup and hold margins of the grade's whole sign-off run, and the clock insertion of
each corner. The step fails if that run judged another GDS than the one handed off, so
stale figures cannot follow a rebuilt layout.

.. code-block:: text

   master             sechura_cfa_1100
   commit             bc475b2cbfd5cccc69e52c20708ce3d5ff8dbb44
   work_tree          clean
   pixel_period_ps    909
   crossing_bound_ps  909
   rst_pix_n_bound_ps 909
   latency_L_cycles   24
   setup_slack_SS_ps  40.3
   hold_slack_FF_ps   13.2
   power_mw           72.3
   clock    corner sinks       count  earliest_ps  mean_ps  latest_ps
   clk_pix  SS     registers    9540        201.1    207.7      216.3
   clk_pix  FF     registers    9540        135.4    142.3      151.0

The view check now also compares the hand-off netlist with the final netlist, line for
line once the module takes the design's name back, and the hand-off GDS with the
signed-off one, structure by structure under the renaming (shapes by layer and datatype,
references by name, placement and array). On the grade's hand-off, made by ``make
signoff`` from the clean checkout at commit bc475b2:

.. code-block:: text

   PASS ports: 28 ports and buses (LEF 28, Liberty SS 28, Liberty FF 28, netlist 28), 0 differ in name, direction or width
   PASS netlist: module sechura_cfa_1100, 758215 lines against build/sechura_cfa_1100/final/final.v, equal
   PASS gds: 172 structures, top ['sechura_cfa_1100'], 16 of 16 own structures carry the master name sechura_cfa_1100; 172 of 172 equal to the signed-off layout build/sechura_cfa_1100/final/final.gds
   PASS setup at SS: 188 ports timed in both, ... worst -1.46 ps at scan_out[10] (view -13.70, layout -12.24); 35 untimed in both
   PASS hold at FF: 188 ports timed in both, ... worst -7.05 ps at ahb_hrdata[12] (view 116.63, layout 123.68); 35 untimed in both

The 1.0 grade's hand-off passes the same checks (158 structures, netlist equal, worst
5.32 ps pessimistic at ``ahb_hrdata[15]`` hold at FF).

Harness of both grades
----------------------

``make check-harness`` builds a chip, ``sechura_chip``, with two instances of
``sechura_cfa`` and one of ``sechura_cfa_1100`` from the two hand-off folders, each
instance on ports of its own. Three steps read it:

- Link: the chip netlist and both hand-off netlists are linked down to the kit's cells.
  Each instance must hold as many cells as its own hand-off netlist.
- Timing: one session reads both grades' LEF and their SS and FF views as two corners.
  Each instance gets its own grade's hand-off constraints with its ports and clocks
  renamed, less the exceptions and the lines that name the block's pins, as in the view
  check. At each corner every port slack of each instance must equal the one that its own
  grade's view check reads, to within 0.5 ps.
- GDS: both hand-off GDS merge into one layout with a top that places the three
  instances. No structure name may carry two different contents.

On the hand-offs of both grades, in the same ``make signoff`` run:

.. code-block:: text

   PASS link u_cfa0: sechura_cfa, 555934 cells linked below it, 555934 in its hand-off netlist
   PASS link u_cfa2: sechura_cfa_1100, 551364 cells linked below it, 551364 in its hand-off netlist
   u_cfa0_clk_pix 1000.000000
   u_cfa2_clk_pix 909.000000
   PASS timing u_cfa0 (sechura_cfa) at SS: 376 port checks against the view check of sechura_cfa, 0 apart by more than 0.5 ps; largest difference 0.00 ps
   PASS timing u_cfa2 (sechura_cfa_1100) at SS: 376 port checks against the view check of sechura_cfa_1100, 0 apart by more than 0.5 ps; largest difference 0.00 ps
   PASS timing u_cfa2 (sechura_cfa_1100) at FF: 376 port checks against the view check of sechura_cfa_1100, 0 apart by more than 0.5 ps; largest difference 0.00 ps
   PASS gds merge: 2 layouts, 194 structure names, 136 in more than one with equal contents (136 kit and SRAM cells, 0 others), 0 with other contents; build/harness/chip.gds holds u_cfa0 sechura_cfa, u_cfa1 sechura_cfa, u_cfa2 sechura_cfa_1100
   harness of both grades' hand-offs: passed

The timing step reads the same slacks as each grade's view check to the hundredth of a
picosecond, so each instance is timed by its own grade's views and clock. Had the 1100
instance been given the 1.0 grade's views or clock, its setup slacks would have moved by
the 91 ps between the periods.

Whole sign-off of both grades
-----------------------------

``make signoff`` ran from a clean checkout at commit bc475b2, which holds the recorded
figures and the empty pending list, on the rebuilt layouts r09 and g01. It took 58
minutes on 8 cores and gave SIGNOFF PASS for each grade:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=46748 die_area_um2=36280 core_area_um2=34619 cell_area_um2=7980.1 ...
            power_mw=72.328 period_ns=0.909 setup_slack_ns=0.040345 hold_slack_ns=0.013216 ...
   SIGNOFF PASS sechura_cfa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS s21  612.6 ps  u_top.u_cac_estimate.g_lane[0].taps_s20[49]$_DFF_P_/QN -> u_top.u_resample.g_lane[0].green_low_s21[8]$_DFF_P_/D
   PASS register fanout: worst 19 sinks at u_top.u_interpolate.g_lane[0].green_gm_s05$_DFF_P_; registers above 24: 0
   PASS SLVT share: 15.6% (8196 of 52480 standard cells), limit 28%
   PASS insertion at SS: 234.1 ps at the latest of 9540 registers, mean 225.5 ps, limit 300 ps
   PASS port register skew at SS: 10.2 ps over 184 registers (218.9 to 229.1 ps), limit 30 ps
   PASS utilization: 54.8% (cells 8092 um2, SRAMs 10893 um2, core 228.96 x 151.20 um), planned 54%, allowed 53% to 55%
   PASS SRAM input hold at FF before hold repair: worst 17.5 ps at u_top.u_raw_buffer.u_raw_mem1.u_macro/wd_in[18], 0 of 1720 pins below 0
   scan shift: passed
   reset tree: passed

   sechura_cfa: PASS from the sign-off command, own checks and hand-off passed
   sechura_cfa_1100: PASS from the sign-off command, own checks and hand-off passed
   harness of both grades' hand-offs: passed

The 1.0 grade's part gave r09's figures again (setup +37.7 ps, hold +13.1 ps at FF,
66.148 mW, record 19 of 19), and its own checks, hand-off and view check passed as in
release 1.0 (least stage s21 at 635.6 ps, utilization 54.1%, worst view difference
5.32 ps at ``ahb_hrdata[15]`` hold at FF). Its hand-off now also holds a DEF and names
its own GDS structures ``sechura_cfa_*``.

Checks on bad inputs
--------------------

Each new check was run once on a bad input and failed.

The grade's hand-off written under the name ``sechura_cfa`` (``make handoff
GRADE=sechura_cfa_1100 HANDOFF_NAME=sechura_cfa HANDOFF=build/bad/handoff_1100``), in
the harness beside the 1.0 hand-off. The link and timing steps cannot run without the
chip netlist, and a step that cannot run fails:

.. code-block:: text

   FAIL harness: the hand-offs of sechura_cfa and sechura_cfa_1100 both give the master sechura_cfa
   check-harness: the link stopped
   check-harness: the timing stopped
     structure sechura_cfa has other contents in build/handoff/sechura_cfa/sechura_cfa.gds, build/bad/handoff_1100/sechura_cfa.gds
   FAIL gds: no structure sechura_cfa_1100 for the instance u_cfa2
   check-harness failed: chip link timing-SS timing-FF gds

The view check's new parts:

.. code-block:: text

   $ netlist of the 1100 hand-off against the 1.0 final netlist
   FAIL netlist: module sechura_cfa_1100, 758215 lines against build/sechura_cfa/final/final.v, first differs at line 144
   $ GDS of the 1100 hand-off against the 1.0 final GDS
     structures with other contents: sechura_cfa_1100
   FAIL gds: 172 structures, top ['sechura_cfa_1100'], 16 own structures carry the master name sechura_cfa_1100; 151 of 158 equal to the signed-off layout build/sechura_cfa/final/final.gds
   $ GDS written under the design name, checked for the master name
     own structures without the master name: sechura_cfa, sechura_cfa_VIA_VIA12, ...
   FAIL gds: 172 structures, top ['sechura_cfa'], 16 own structures carry the master name sechura_cfa_1100; 156 of 172 equal to the signed-off layout build/sechura_cfa_1100/final/final.gds

The last line was printed before the count was corrected; the check now prints ``0 of 16
own structures`` there. The figures step and the renaming:

.. code-block:: text

   $ figures of the 1100 layout from the 1.0 grade's sign-off run
   handoff: the sign-off run build/sechura_cfa/signoff/full/report.json did not judge build/sechura_cfa_1100/final/final.gds
   $ figures from a run that judged another GDS of the grade (its digest altered)
   handoff: the sign-off run /tmp/stale_report.json judged another build/sechura_cfa_1100/final/final.gds than the one handed off
   $ rename of a Liberty view whose cell is named otherwise
   rename: liberty: 0 matches of '^(library\\s*\\(\\s*"?)sechura_cfa_x(_(?:SS|FF)"?\\s*\\))', not one

What was not run
----------------

The harness times only the ports of each instance through its views, with no logic and no
wires at the top, so it shows that each instance is timed with its own grade's views and
clock, not that a real top closes. Flat timing of the chip with both netlists and their
SPEF was not run. The merged GDS was not run through DRC.
