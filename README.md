# Sechura-CFA

Sechura-CFA is the demosaic and chromatic-aberration correction partition of a phone
ISP's camera pipe. It takes 12-bit white-balanced Bayer pixels, two per cycle, and
returns corrected 36-bit RGB two per cycle, four line slots and 24 cycles later. It is
one flat block on ASAP7 with seven fakeram7_64x256 SRAMs, hardened in two speed grades
of the same RTL, `sechura_cfa` at 1.0 GHz and `sechura_cfa_1100` at 1.1 GHz, and the ISP
holds three copies of it. The specification is `doc/specification.rst`.

**Status: release 1.1, both grades signed off.** Release 1.1 (tag `v1.1`) holds two speed
grades of the same RTL, each handed off under its own name so that one chip can hold
both:

| Grade | `clk_pix` | Layout | Sign-off | Hand-off |
| --- | --- | --- | --- | --- |
| `sechura_cfa` | 1.0 ns | r09, commit 92993a0 | SIGNOFF PASS, 29 checks | `build/handoff/sechura_cfa/` |
| `sechura_cfa_1100` | 0.909 ns | g01, commit acfe840 | SIGNOFF PASS, 29 checks | `build/handoff/sechura_cfa_1100/` |

`make signoff`, run from a clean checkout at commit bc475b2 and again at commit f996ce9
with an empty build folder, gave SIGNOFF PASS for each grade with the same figures; every
own check, the scan shift, the hand-off and the view check passed for each, and the
harness of both grades' hand-offs passed (run record Speed grade 1100, closure and
hand-off; release record, section Release 1.1). At commit f996ce9, which tag `v1.1`
marks, `signoff run --release` gave SIGNOFF PASS with 29 checks and nothing pending for
each grade's configuration, with the same figures (release record, section Release 1.1).
The pending list is empty for both grades. Tag `v1.0` (commit 7c85f5b) still marks
release 1.0, and `make gds` there rebuilds r09 with the same netlist and geometry.

![Floorplan of run r09](runs/floorplan.png)

*Floorplan of run r09, drawn from its routed DEF by `make floorplan-picture`.* Each
standard cell has the colour of the unit that its instance name gives. A cell that
synthesis left without a hierarchical name takes the unit of most of the cells it
drives. Grey cells are clock tree buffers, timing repair and port buffers, and fill
and taps are left out. The lighter strip on each SRAM is its pin edge. The clock lines
are the routed nets up to four buffer or clock-gate stages from each clock port, with
the SRAM branch in yellow. The whole routed layout, with the wiring on M4 to M7, is in
[runs/layout.png](runs/layout.png).
The 1100 grade's g01, drawn the same way, is in
[runs/g01_floorplan.png](runs/g01_floorplan.png) and [runs/g01_layout.png](runs/g01_layout.png).

The 1100 grade closed on its first layout g01 with no RTL change: synthesis at 909 ps
and r09's flow settings give +40.3 ps of setup and +13.2 ps of hold at FF in sign-off,
at 54.8% utilization (run record Speed grade 1100, first layout). Its figures were
recorded by a whole sign-off run with `--record` at commit 9c76f00. The 1.0 grade is
unchanged and still rebuilds r09 exactly.

The locked limits' `cells = 96000` is the bound of sign-off's size check, twice the
planned size because synthesis settings alone move the count by half; the
specification's planned 48,000 cells is held by the project's own cell count. The RTL
is frozen with L = 24 and the outline derived at 54% (specification, section Frozen
figures). The testbench and the cases are locked as they stood for release 1.0's
function, and judge both grades.

## Targets of the 1.0 grade

The layout figures come from run r09, made at commit 92993a0. Timing is sign-off's, on
the extracted routed layout with 5% OCV and the locked uncertainty, from the release run
at commit 7c85f5b (release record, section Release 1.0), which measured the same figures as the whole `make
signoff` run at commit 4b69164 (runs/signoff.csv). The own checks ran on the same
database in that `make signoff` run.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +37.7 ps | sign-off, r09 |
| Fabric clock | 500 MHz | setup slack +617 ps | sign-off, r09 |
| Hold | no violation at SS and FF, +10 ps kept at FF for the top | +31.6 ps at SS, +13.1 ps at FF, both modes | sign-off, r09 |
| Throughput | 2 pixels per cycle | `throughput_ppc` = 2.0 | bench, workload run |
| Latency | four lines plus at most 29 cycles, the same everywhere | L = 24 in all 12 runs, frozen | bench and sign-off goal |
| Size | about 48,000 placed cells | 49,794 standard cells after the tree, repair and ECO (44,071 synthesized), `CAC_CANDIDATES` = 17 | own check and sign-off, r09 |
| Outline | die of 35,500 to 36,500 um2 | 233.28 x 155.52 um, 36,280 um2 | sign-off goal, r09 |
| Utilization | 54%, within one point | 54.1% | own check, r09 |
| Stage balance | every logic stage at least 600 ps | all 22 stages, the least s21 at 635.6 ps | own check, r09 |
| Register fanout | at most 24 sinks | 18 at most | own check, r09 |
| Vt mix | SLVT at most 28% of cells | 9.8% | own check, r09 |
| Clock insertion and port skew | under 300 ps, under 30 ps at SS | 240.7 ps, 9.5 ps | own check, r09 |
| SRAM input hold | met at FF before hold repair, no hold cell on an SRAM input | worst +26.1 ps over 1,720 pins, 0 hold cells | own checks, r09 |
| Static IR drop | at most 2.5% per rail | 1.15% on VDD, 1.10% on VSS | sign-off, r09 |
| DRC, LVS, routing | clean | clean, global routes with no overflow | sign-off, r09 |
| Scan | 16 chains, 15 pixel chains within 5% | 15 chains of 635 and 636 flops, one of 167; every chain shifts | scan shift simulation, r09 |
| Pixel reset tree | synchronizer behind two plain flops | passes | own check, r09 |
| Hand-off views | pins in the notes' order, same ports, port timing of the views within 5 ps better and 10 ps worse than the layout | passes, worst 5.3 ps worse (`ahb_hrdata[15]` hold at FF) | own check, r09 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 19 of 20 control at the release, which counts the testbench alone | sign-off |
| Power | (no limit) | 66.1 mW, workload at TT | sign-off, r09 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with 29 checks at the release, 28 in `make signoff` | release run at commit 7c85f5b, `make signoff` at 4b69164, r09 |
| Sign-off at release 1.1 | SIGNOFF PASS | SIGNOFF PASS with 29 checks, the same figures, nothing pending | release run and `make signoff` at commit f996ce9, `make signoff` at bc475b2, r09 |

## Targets of the 1100 grade

The layout figures come from run g01, made at commit acfe840 with the flow of r09 and
synthesis at 909 ps. Timing, power and the physical checks are sign-off's, from the
whole run with `--record` at commit 9c76f00 (runs/signoff.csv), which `make signoff` at
commit bc475b2 measured again. The own checks ran in that `make signoff` run. Targets
that the grade shares with the 1.0 grade are held to the same limits.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Pixel clock | 1.1 GHz (0.909 ns) at SS | setup slack +40.3 ps (s18, CAC cost sum) | sign-off, g01 |
| Fabric clock | 500 MHz | setup slack +567.7 ps | flow's final report at SS, g01 |
| Hold | no violation at SS and FF, +10 ps kept at FF for the top | +31.2 ps at SS, +13.2 ps at FF, both modes | sign-off, g01 |
| Crossings and `rst_pix_n` | bounded to one pixel period | 909 ps, every bound met | sign-off, g01 |
| Throughput and latency | as the 1.0 grade | 2.0 pixels per cycle, L = 24 | bench at 0.909 ns and sign-off goal |
| Size | about 48,000 placed cells | 52,480 standard cells (46,748 synthesized) | own check and sign-off, g01 |
| Outline | die of 35,500 to 36,500 um2 | 233.28 x 155.52 um, 36,280 um2, as the 1.0 grade | sign-off goal, g01 |
| Utilization | 53% to 55% | 54.8% | own check, g01 |
| Stage balance | every logic stage at least 545 ps (60% of 909) | all 22 stages, the least s21 at 612.6 ps | own check, g01 |
| Register fanout | at most 24 sinks | 19 at most | own check, g01 |
| Vt mix | SLVT at most 28% of cells | 15.6% | own check, g01 |
| Clock insertion and port skew | under 300 ps, under 30 ps at SS | 234.1 ps, 10.2 ps | own check, g01 |
| SRAM input hold | met at FF before hold repair, no hold cell on an SRAM input | worst +17.5 ps over 1,720 pins, 0 hold cells | own checks, g01 |
| Static IR drop | at most 2.5% per rail | 1.26% on VDD, 1.20% on VSS | sign-off, g01 |
| DRC, LVS, routing | clean | clean | sign-off, g01 |
| Scan | 16 chains, 15 pixel chains within 5% | 15 chains of 635 and 636 flops, one of 167; every chain shifts | scan shift simulation, g01 |
| Hand-off views | as the 1.0 grade, under the master name `sechura_cfa_1100` | passes, worst 7.05 ps worse (`ahb_hrdata[12]` hold at FF); netlist and GDS equal to the signed-off ones | own check, g01 |
| Both grades in one chip | links, times and merges | passes | `make check-harness` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 19 of 20 control at the release, which counts the testbench alone | sign-off |
| Power | (no limit) | 72.3 mW, workload at TT at 0.909 ns | sign-off, g01 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with 29 checks, the same figures, nothing pending at the release | release run and `make signoff` at commit f996ce9, `make signoff` at bc475b2, g01 |

## Hand-off

`make handoff GRADE=...` builds what chip integration takes into
`build/handoff/MASTER/` from the grade's final database, where MASTER is `sechura_cfa`
or `sechura_cfa_1100`, and `make check-views` checks it. Every view and file carries the
master name. `make check-harness` reads both hand-offs into one chip with two 1.0
instances and one 1100 instance. The integration notes (`doc/integration.rst`) give
the outline, pin order, clock insertion, hold margin, power grid connection, resets,
scan chains, both grades side by side and the figures that are estimates.

| File | Holds |
| --- | --- |
| `MASTER.gds` | the layout with top `MASTER`, the kit's cell layouts and an empty SRAM cell; the block's own structures are named `MASTER_*` |
| `MASTER.lef` | the abstract, pins on M5 along the south edge |
| `MASTER.v`, `MASTER.def`, `MASTER.spef` | the final netlist, DEF and extraction |
| `MASTER_SS.lib`, `MASTER_FF.lib` | timing views, each written in a session of its own corner |
| `func.sdc`, `shift.sdc` | the constraints of both modes at the grade's pixel period |
| `MASTER_pins.txt` | every signal pin west to east with index, direction, layer and centre, then the supply straps |
| `MASTER_figures.txt` | the pixel period, the crossing and `rst_pix_n` bounds, L = 24 (1,048 cycles from pair in to pair out), the outline, setup, hold and power from the grade's sign-off run, and the clock insertion at SS and FF, with the commit |
| `MANIFEST` | the sha256 of every file, the commit and the target that made each file |

## Known weaknesses

- The testbench and the cases are locked as they stood for release 1.0's function, so
  the weaknesses of the bench below hold for both grades and cannot be mended in this
  release. Only two clock ratios run, each on its own case set.
- The 1100 grade's views read the AHB read data's hold up to 7.05 ps short at FF, for
  the same reason as the 1.0 grade's (below), and its hold margin inside the block is
  +13.2 ps, which leaves a top about 5 ps.
- The chip harness times only each instance's ports through its views. Flat timing of a
  chip with both grades' netlists and SPEF, and DRC of the merged GDS, were not run.

- The sign-off mutant draw catches 30 of 30 and 20 of 20 at commit 5f55612. The CAC
  clock-gate enable stuck at 1, which changes only power, is caught by the clock-gate
  checks of the second bench (its registers run, `test=registers,gates`), which binds a
  probe into every ICG cell (run record Mutant draw and the clock-gate checks). A release
  counts the testbench alone, which cannot look inside the design, so there the mutant
  survives and the control draw is 19 of 20.
- The CAC cost is anchored at the shifted centre, so a sub-pixel shift along the straight
  part of a ramp, which is a constant colour difference there, is not seen; the
  estimator finds a shift where the edge profile bends (model test
  `test_shifted_red_is_found_across_the_edge`).
- The clamp of red and blue to the local green range at transitions follows the
  requirement as written. On an edge whose colour difference is larger than the green
  step, it pulls the colour towards green: with G = 550, 1000, 1000 and R = G + 300 at a
  transition, R = 1300 becomes 1000 (model, `cac`).
- The kit has no layout for the SRAM, so DRC and LVS take it as a black box at its LEF
  pins, and its power is the 1.5 mW per SRAM of the configuration.
- The sign-off DRC deck's stock markers, which stock ASAP7 blocks also raise, are not
  judged.
- Hold at FF has 13.1 ps of slack inside the block, which leaves the top about 5 ps
  once its flat timing reads hold a few picoseconds worse.
- The timing views read the AHB read data's hold up to 5.3 ps short at FF, because
  their early arcs to `ahb_hrdata` already hold the early derate that the top applies
  again. This costs a top padding only.
- The global router's main rounds leave six one-track overflows at SRAM corners and in
  the gap between the middle RGB column's tiers, which its extra rounds clear.
- The testbench runs two clock ratios only, 2.0 and 2.2 `clk_pix` cycles per `clk_fab`
  cycle, each with a case set of its own, and tests each bound at the cases' own clock
  phases. At 2.2 some fabric and pixel edges fall within a picosecond of each other, so
  the simulator's order decides what a synchronizer samples there; the bounds cover
  either order (run record Testbench at both clock ratios).
- `T_SET` (64 and 66 cycles) and `T_REFRESH` (26 and 27) sit 44 and 4 cycles above the
  paths derived from the handshake, so a slower handshake in the RTL would pass the
  testbench until it used up that margin. An sof one cycle inside `T_REFRESH` is
  accepted by the RTL, and the testbench allows either outcome there.
- From power-up the pixel outputs are defined from the third `clk_pix` edge in reset and
  the AHB outputs from the second `clk_fab` edge, because the reset reaches the pixel
  logic through two plain flops and the flop of an ERROR's second cycle is not reset.

## Using it

`make test` is the project's test command, and CI runs it (`.ci/run`). It checks that
the 1100 grade's design description follows `design.json` and runs the model tests. Then,
for each grade, it runs the sign-off command's lock, design, bench, coverage and mutant
checks and the testbench runs with the clock-gate watch at the grade's pixel period,
with `clk_fab` at 2.0 ns in both. Last, for each grade, it runs CI's flow part
(synthesis, floorplan, macros, pins, power grid, scan swap, global placement, scan
stitching and legalization, with the equivalence proof of the placed netlist, the early
sign-off run on the placed DEF, the floorplan and scan check and the reset tree check),
the scan shift simulation and the four-state check after reset.

| Target | Does |
| --- | --- |
| `make test` | everything CI runs |
| `make synth` | synthesis into `build/GRADE/synth/` |
| `make place` | the layout flow through legalization, with its picture |
| `make route` | clock trees, repair at SS and FF, routing, the ECO stage on the routed design, fill and the GDS, with the routed and floorplan pictures |
| `make floorplan-picture` | the floorplan picture of the routed layout into `build/GRADE/final/floorplan.png` |
| `make views` | the hand-off views: timing views at SS and FF, abstract LEF, netlist, SPEF, GDS and SDC |
| `make handoff`, `make check-views` | the views under the grade's master name with the pin order, the figures and a manifest in `build/handoff/GRADE/`, and the check of the views against the notes' pin order, each other, the signed-off netlist and GDS and the layout's port timing |
| `make signoff` | for each grade, the whole flow to GDS, every sign-off check (about 30 minutes), the own checks and the hand-off, then the harness of both grades' hand-offs, with each verdict in `build/signoff_verdicts.txt`; `SIGNOFF_GRADES=sechura_cfa` runs one grade and no harness |
| `make check-harness` | a chip with two `sechura_cfa` instances and one `sechura_cfa_1100` instance from both hand-offs: link, port timing of each instance at its own pixel clock, and the GDS merge |
| `make checks` | stage balance, fan-out, Vt mix, clocks, utilization, SRAM input hold and the frozen latency |
| `make scan-shift`, `make x-check` | the scan shift simulation and the four-state check after reset |
| `make bench` | every testbench run on the RTL in the simulator, with the clock-gate watch |
| `make check-reset-tree` | the pixel reset synchronizer and the first plain flop drive only flop data pins |
| `make ci-flow` | CI's flow part |
| `make cell-counts` | one synthesis for each allowed `CAC_CANDIDATES` |
| `make stage-paths`, `make hold-cells` | reports of the worst path of every pixel stage and of the hold cells by what they pad |
| `make design-descriptions` | the 1100 grade's design description, made from `design.json` |

Every target takes `GRADE=sechura_cfa` (the 1.0 grade, the default) or
`GRADE=sechura_cfa_1100`, and builds in `build/GRADE/`. The pixel period of each grade
stands once, in `constraints/grade_GRADE.sdc`.

Make `build/` a link to a folder under `/var/cache` before building; every stage keeps
its database and DEF in a folder of its own and reruns only when the content of its
inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and equivalence use
the tools that `tools/README.rst` lists, with their versions and the step each one runs.
The layout scripts in `flow/` and the constraints in `constraints/` use OpenROAD's
commands. Python 3.11 with NumPy and pytest runs the model and the case generator, and
KLayout's Python module (`PYTHON_EXE`) draws the floorplan picture and renames,
compares and merges the hand-off GDS.

## Layout of the repository

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `sechura_cfa` is the top |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the pixel period of each grade |
| `flow/` | one Tcl script per layout stage, and the flow settings |
| `scripts/` | the own checks, the floorplan and scan check and the power feed points |
| `signoff/` | the sign-off configuration of each grade and their shared part, the locked limits, the 1100 grade's design description and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and pictures |
| `tools/` | tool commands, the synthesis script, versions and log excerpts |
