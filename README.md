# Sechura-CFA

Sechura-CFA is the demosaic and chromatic-aberration correction partition of a phone
ISP's camera pipe. It takes 12-bit white-balanced Bayer pixels, two per cycle, and
returns corrected 36-bit RGB two per cycle, four line slots and 24 cycles later. It is
one flat block on ASAP7 with seven fakeram7_64x256 SRAMs, hardened in two speed grades
of the same RTL, `sechura_cfa` at 1.0 GHz and `sechura_cfa_1100` at 1.1 GHz, and the ISP
holds three copies of it. The specification is `doc/specification.rst`.

**Status: release 1.2.1, both grades signed off.** Release 1.2.1 changes the hand-off
only. Its timing views are timed on sign-off's own extraction and with each input of a
gate timed on its own, as sign-off times it, so the view check reads every port within
3.3 ps of the layout (the AHB read data's hold at FF within 0.1 ps, against 5.8 and
6.95 ps in release 1.2), and its bound on a pessimistic view is 5 ps instead of 10. The
hand-off SPEF is sign-off's extraction. `make flat-timing` times the harness chip flat,
as a top would: a top keeps the block's whole hold margin inside it, +11.85 ps in the
1.0 grade and +11.89 ps in the 1100 grade at FF, as sign-off reads it to 0.12 ps (run
record Flat timing in a chip, run f01 at commit bc41925). The layouts, RTL, testbench,
constraints, flow and limits are release 1.2's. Tag `v1.2.1` marks commit 6a90251.
`make signoff` at that commit, from a clean checkout with an empty build folder, gave
SIGNOFF PASS with 29 checks for each grade, record 19 of 19, with release 1.2's figures,
and every own check, both hand-offs with their view checks, the harness and the flat
timing passed (59 minutes). `signoff run --release` at that commit gave SIGNOFF PASS with
29 checks and nothing pending for each grade's configuration (release record, section
Release 1.2.1). The hand-off netlists and DEF have the sha256 of release 1.2's
manifests; the GDS files differ from those only in their time stamps, and `make gds` at
`v1.2` still rebuilds r16 and g07. Release 1.2 (tag `v1.2`) laid both speed
grades out again with the scan chains ordered by clock leaf, a hold margin of their own
for shift links, delay cells for hold repair and spare cells for metal-only changes.
Each grade is handed off under its own name so that one chip can hold both:

| Grade | `clk_pix` | Layout | Sign-off | Hand-off |
| --- | --- | --- | --- | --- |
| `sechura_cfa` | 1.0 ns | r16, commit 28c492f | SIGNOFF PASS | `build/handoff/sechura_cfa/` |
| `sechura_cfa_1100` | 0.909 ns | g07, commit 28c492f | SIGNOFF PASS | `build/handoff/sechura_cfa_1100/` |

`make signoff SIGNOFF_OPTIONS=--record`, run from a clean checkout at commit 2723cce
with an empty build folder, gave SIGNOFF PASS for each grade and recorded its figures
in runs/signoff.csv; every own check, the scan shift, the spare check, the hand-off and
the view check passed for each, and the harness of both grades' hand-offs passed
(run record Release 1.2). At commit 309bf22, which tag `v1.2` marks, `signoff run
--release` gave SIGNOFF PASS with 29 checks and nothing pending for each grade's
configuration, with the same figures (release record, section Release 1.2). `make
signoff` at that commit, from a clean checkout with an empty build folder, gave SIGNOFF
PASS with 29 checks for each grade, the record check included, every own check, both
hand-offs and the harness passing, with the same figures. The pending list is empty for
both grades. Tags `v1.0` (commit 7c85f5b) and `v1.1` (commit f996ce9) still mark the earlier
releases, and `make gds` at `v1.1` rebuilds r09 and g01 with the same netlists and
geometry.

| Figure | `sechura_cfa` 1.1 (r09) | `sechura_cfa` 1.2 (r16) | `sechura_cfa_1100` 1.1 (g01) | `sechura_cfa_1100` 1.2 (g07) |
| --- | --- | --- | --- | --- |
| Hold cells, of them on scan inputs only | 3,758, 3,113 | 624, 277 | 3,870, 3,226 | 566, 262 |
| Hold at FF, sign-off | +13.1 ps | +11.9 ps | +13.2 ps | +11.9 ps |
| Hold at FF inside the block, chip timed flat (run f01) | not run | +11.85 ps | not run | +11.89 ps |
| Views against the layout at the ports, worst (view check) | not in this table | 5.83 ps in 1.2, 3.25 ps in 1.2.1 | not in this table | 6.95 ps in 1.2, 1.43 ps in 1.2.1 |
| Setup of `clk_pix`, sign-off | +37.7 ps | +37.1 ps | +40.3 ps | +41.5 ps |
| Power, workload at TT | 66.148 mW | 65.179 mW | 72.328 mW | 71.742 mW |
| Utilization, spares counted | 54.1% | 53.6% | 54.8% | 54.3% |
| Spare cells | none | 50 groups, 600 cells | none | 50 groups, 600 cells |

![Floorplan of run r16](runs/r16_floorplan.png)

*Floorplan of run r16, drawn from its routed DEF by `make floorplan-picture`.* Each
standard cell has the colour of the unit that its instance name gives. A cell that
synthesis left without a hierarchical name takes the unit of most of the cells it
drives. Grey cells are clock tree buffers, timing repair and port buffers, and fill
and taps are left out. The cyan squares are the spare cell groups. The lighter strip
on each SRAM is its pin edge. The clock lines are the routed nets up to four buffer or
clock-gate stages from each clock port, with the SRAM branch in yellow. The whole
routed layout, with the wiring on M4 to M7, is in [runs/r16_layout.png](runs/r16_layout.png).
The 1100 grade's g07, drawn the same way, is in
[runs/g07_floorplan.png](runs/g07_floorplan.png) and [runs/g07_layout.png](runs/g07_layout.png).
Release 1.1's r09 and g01 are in runs/floorplan.png, runs/layout.png,
runs/g01_floorplan.png and runs/g01_layout.png.

The locked limits' `cells = 96000` is the bound of sign-off's size check, twice the
planned size because synthesis settings alone move the count by half; the
specification's planned 48,000 cells is held by the project's own cell count. The RTL
is frozen with L = 24 and the outline derived at 54% (specification, section Frozen
figures). The testbench and the cases are locked as they stood for release 1.0's
function, and judge both grades.

## Targets of the 1.0 grade

The layout figures come from run r16, made at commit 28c492f. Timing, power and the
physical checks are sign-off's, on the extracted routed layout with 5% OCV and the
locked uncertainty, from the whole run with `--record` in `make signoff` at commit
2723cce (runs/signoff.csv). The own checks ran on the same database in that run.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +37.1 ps | sign-off, r16 |
| Fabric clock | 500 MHz | setup slack +615.1 ps | flow's final report at SS, r16 |
| Hold | no violation at SS and FF, +10 ps kept at FF for the top | +26.4 ps at SS, +11.9 ps at FF, both modes | sign-off, r16 |
| Throughput | 2 pixels per cycle | `throughput_ppc` = 2.0 | bench, workload run |
| Latency | four lines plus at most 29 cycles, the same everywhere | L = 24 in all 12 runs, frozen | bench and sign-off goal |
| Size | about 48,000 placed cells | 46,609 standard cells without the 600 spares after the tree, repair and ECO, 47,209 with them (44,071 synthesized), `CAC_CANDIDATES` = 17 | own check and sign-off, r16 |
| Outline | die of 35,500 to 36,500 um2 | 233.28 x 155.52 um, 36,280 um2 | sign-off goal, r16 |
| Utilization | 53% to 55% | 53.6%, spares counted | own check, r16 |
| Stage balance | every logic stage at least 600 ps | all 22 stages, the least s21 at 635.6 ps | own check, r16 |
| Register fanout | at most 24 sinks | 18 at most | own check, r16 |
| Vt mix | SLVT at most 28% of cells | 7.1% | own check, r16 |
| Clock insertion and port skew | under 300 ps, under 30 ps at SS | 235.6 ps, 10.5 ps | own check, r16 |
| SRAM input hold | met at FF before hold repair, no hold cell on an SRAM input | worst +21.6 ps over 1,720 pins, 0 hold cells | own checks, r16 |
| Scan padding | at most 1,000 hold cells on scan inputs only | 277 of 624 hold cells | own check (`make hold-cells`), r16 |
| Static IR drop | at most 2.5% per rail | 1.10% on VDD, 0.99% on VSS | sign-off, r16 |
| DRC, LVS, routing | clean | clean, global routes with no overflow | sign-off, r16 |
| Scan | 16 chains, 15 pixel chains within 5% | 15 chains of 635 and 636 flops, one of 167, ordered by clock leaf; every chain shifts | scan shift simulation, r16 |
| Spare cells | groups at most 30 um apart, held to their places | 50 groups of 12 cells, 25.44 x 25.2 um apart, all in place | own check (`make check-spares`), r16 |
| Pixel reset tree | synchronizer behind two plain flops | passes | own check, r16 |
| Hand-off views | pins in the notes' order, same ports, port timing of the views within 5 ps better and 10 ps worse than the layout | passes, worst 5.8 ps worse (`ahb_hrdata[14]` hold at FF) | own check, r16 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 19 of 20 control at the release, which counts the testbench alone | sign-off |
| Power | not above release 1.1's 66.148 mW | 65.179 mW, workload at TT | sign-off, r16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with 29 checks at the release, 28 with the record written in `make signoff`, every own check, the hand-off and the harness passing | release run at commit 309bf22, `make signoff` with `--record` at 2723cce, r16 |

## Targets of the 1100 grade

The layout figures come from run g07, made at commit 28c492f with the flow of r16 and
synthesis at 909 ps. Timing, power and the physical checks are sign-off's, from the
whole run with `--record` in `make signoff` at commit 2723cce (runs/signoff.csv). The
own checks ran in that run. Targets that the grade shares with the 1.0 grade are held
to the same limits.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Pixel clock | 1.1 GHz (0.909 ns) at SS | setup slack +41.5 ps | sign-off, g07 |
| Fabric clock | 500 MHz | setup slack +554.2 ps | flow's final report at SS, g07 |
| Hold | no violation at SS and FF, +10 ps kept at FF for the top | +25.5 ps at SS, +11.9 ps at FF, both modes | sign-off, g07 |
| Crossings and `rst_pix_n` | bounded to one pixel period | 909 ps, every bound met | sign-off, g07 |
| Throughput and latency | as the 1.0 grade | 2.0 pixels per cycle, L = 24 | bench at 0.909 ns and sign-off goal |
| Size | about 48,000 placed cells | 49,172 standard cells without the 600 spares, 49,772 with them (46,748 synthesized) | own check and sign-off, g07 |
| Outline | die of 35,500 to 36,500 um2 | 233.28 x 155.52 um, 36,280 um2, as the 1.0 grade | sign-off goal, g07 |
| Utilization | 53% to 55% | 54.3%, spares counted | own check, g07 |
| Stage balance | every logic stage at least 545 ps (60% of 909) | all 22 stages, the least s21 at 612.4 ps | own check, g07 |
| Register fanout | at most 24 sinks | 19 at most | own check, g07 |
| Vt mix | SLVT at most 28% of cells | 18.5% | own check, g07 |
| Clock insertion and port skew | under 300 ps, under 30 ps at SS | 229.7 ps, 9.0 ps | own check, g07 |
| SRAM input hold | met at FF before hold repair, no hold cell on an SRAM input | worst +22.0 ps over 1,720 pins, 0 hold cells | own checks, g07 |
| Scan padding | at most 1,000 hold cells on scan inputs only | 262 of 566 hold cells | own check (`make hold-cells`), g07 |
| Static IR drop | at most 2.5% per rail | 1.27% on VDD, 1.42% on VSS | sign-off, g07 |
| DRC, LVS, routing | clean | clean | sign-off, g07 |
| Scan | 16 chains, 15 pixel chains within 5% | 15 chains of 635 and 636 flops, one of 167, ordered by clock leaf; every chain shifts | scan shift simulation, g07 |
| Spare cells | groups at most 30 um apart, held to their places | 50 groups of 12 cells, all in place | own check (`make check-spares`), g07 |
| Hand-off views | as the 1.0 grade, under the master name `sechura_cfa_1100` | passes, worst 6.95 ps worse (`ahb_hrdata[12]` hold at FF); netlist and GDS equal to the signed-off ones | own check, g07 |
| Both grades in one chip | links, times and merges | passes | `make check-harness` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 19 of 20 control at the release, which counts the testbench alone | sign-off |
| Power | not above release 1.1's 72.328 mW | 71.742 mW, workload at TT at 0.909 ns | sign-off, g07 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with 29 checks at the release, 28 with the record written in `make signoff`, every own check, the hand-off and the harness passing | release run at commit 309bf22, `make signoff` with `--record` at 2723cce, g07 |

## Hand-off

`make handoff GRADE=...` builds what chip integration takes into
`build/handoff/MASTER/` from the grade's final database, where MASTER is `sechura_cfa`
or `sechura_cfa_1100`, and `make check-views` checks it. Every view and file carries the
master name. `make check-harness` reads both hand-offs into one chip with two 1.0
instances and one 1100 instance. The integration notes (`doc/integration.rst`) give
the outline, pin order, clock insertion, hold margin, power grid connection, resets,
scan chains, spare cells and their use in a metal-only change, both grades side by
side and the figures that are estimates.

| File | Holds |
| --- | --- |
| `MASTER.gds` | the layout with top `MASTER`, the kit's cell layouts and an empty SRAM cell; the block's own structures are named `MASTER_*` |
| `MASTER.lef` | the abstract, pins on M5 along the south edge |
| `MASTER.v`, `MASTER.def`, `MASTER.spef` | the final netlist and DEF, and sign-off's extraction of the layout |
| `MASTER_SS.lib`, `MASTER_FF.lib` | timing views, each written in a session of its own corner on sign-off's extraction |
| `func.sdc`, `shift.sdc` | the constraints of both modes at the grade's pixel period |
| `MASTER_pins.txt` | every signal pin west to east with index, direction, layer and centre, then the supply straps |
| `MASTER_chains.txt` | every scan chain from `scan_in[k]` to `scan_out[k]` with its clock, its flops in scan order and their inversions, from the final netlist |
| `MASTER_spares.txt` | every spare cell with its cell, place and orientation, from the final DEF |
| `MASTER_figures.txt` | the pixel period, the crossing and `rst_pix_n` bounds, L = 24 (1,048 cycles from pair in to pair out), the outline, setup, hold and power from the grade's sign-off run, and the clock insertion at SS and FF, with the commit |
| `MANIFEST` | the sha256 of every file, the commit and the target that made each file |

## Known weaknesses

- The testbench and the cases are locked as they stood for release 1.0's function, so
  the weaknesses of the bench below hold for both grades and cannot be mended in this
  release. Only two clock ratios run, each on its own case set.
- The flat timing models the top by its clock chains alone (three buffers, 120 um of M6
  between them): no top registers or data wires, no crosstalk, no other partitions, no
  TT corner, and no DRC of the merged GDS. Port budgets that count from one of the
  block's registers read the inputs 7.3 ps (FF) and 9.7 ps (SS) worse flat than in
  sign-off, since no reconvergence credit reaches the top's chain there; a top with its
  own registers on a shared spine would get that credit (run record Flat timing in a
  chip).
- The layout tool's timer reads the output ports' budgets 10 to 25 ps worse than
  sign-off's, alone as flat: for an output's hold it takes the budget register's late
  arrival less the reconvergence credit, sign-off its early arrival.
- The hand-off's views and SPEF come from the grade's last whole sign-off run, and the
  flat timing takes its budget registers from it, so `make handoff` and `make
  flat-timing` need a sign-off run of the layout first, as `make signoff` gives.
- The layout steps time the inputs of a gate that carry one signal as switching
  together, which sign-off does not; at the AHB read data they read hold up to 6 ps
  shorter than sign-off and so repair more. The hand-off does not.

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
- Hold at FF has 11.9 ps of slack inside the block on shift links and 13.1 ps on
  functional paths, and the chip timed flat reads the same inside each instance
  (+11.85 and +11.89 ps, run f01). The shift links' guard bands rest on the moves of such
  links from each stage to sign-off measured on r15 and g06 (run record Release 1.2,
  section Margins of shift links), at most 2.1 ps from the routed database for links
  near the margin; a layout whose links move further would read under 11 ps.
- The global router's main rounds leave three (r16) and four (g07) one-track overflows,
  which its extra rounds clear.
- `make hold-cells` allows a delay cell only as a hold cell or as a port, slew or setup
  buffer that hold repair sized, and tells them apart by instance name. It cannot see
  which step sized a buffer; the flow frees the delay cells only inside its hold repair.
- The record run wrote runs/signoff.csv before each grade's hand-off, so the figures
  files of that run name commit 2723cce with one changed file in the work tree. Those of
  the `make signoff` run at the tagged commit 309bf22 name it with a clean work tree.
- The spare flops of g07 arrive up to 0.9 ps before the earliest register at SS
  (214.6 ps against 215.5 ps); the tree balances them within its 25 ps skew bound, and
  the clock report shows it but does not fail on it.
- The shift link table of release 1.1's layouts was read before the first layout of
  this release, but written into the run record after the layouts.
- The testbench runs two clock ratios only, 2.0 and 2.2 `clk_pix` cycles per `clk_fab`
  cycle, each with a case set of its own, and tests each bound at the cases' own clock
  phases. At 2.2 some fabric and pixel edges fall within a picosecond of each other, so
  the simulator's order decides what a synchronizer samples there; the bounds cover
  either order (run record Testbench at both clock ratios).
- `T_SET` (64 and 66 cycles) and `T_REFRESH` (26 and 27) sit 44 and 4 cycles above the
  paths derived from the handshake, so a slower handshake in the RTL would pass the
  testbench until it used up that margin. An sof one cycle inside `T_REFRESH` is
  accepted by the RTL, and the testbench allows either outcome there.
- The case generator ends each pixel reset span that it gives the model at the cycle of
  the fourth `clk_pix` edge after `rst_pix_n` rises, one cycle later than the interface
  note, and every case keeps that cycle idle. The case "sof in the first cycle after the
  release" drives its sof in the cycle of the fifth edge, so no case drives a beat in the
  first cycle that the logic takes after a pixel reset.
- The testbench allows either value of BUSY until `T_SET` + 1 `clk_pix` cycles and the
  STATUS bound after a write, so it does not hold BUSY to the specification's bound of 12
  `clk_pix` and 14 `clk_fab` cycles (run record Testbench at both clock ratios).
- From power-up the pixel outputs are defined from the third `clk_pix` edge in reset and
  the AHB outputs from the second `clk_fab` edge, because the reset reaches the pixel
  logic through two plain flops and the flop of an ERROR's second cycle is not reset.

## Using it

`make test` is the project's test command, and CI runs it (`.ci/run`). It checks that
the 1100 grade's design description follows `design.json` and runs the model tests. Then,
for each grade, it runs the sign-off command's lock, design, bench, coverage and mutant
checks and the testbench runs with the clock-gate watch at the grade's pixel period,
with `clk_fab` at 2.0 ns in both. Last, for each grade, it runs CI's flow part
(synthesis, floorplan, macros, pins, power grid, scan swap, global placement, spare
cells, scan stitching and legalization, with the equivalence proof of the placed netlist, the early
sign-off run on the placed DEF, the floorplan and scan check and the reset tree check),
the scan shift simulation and the four-state check after reset.

| Target | Does |
| --- | --- |
| `make test` | everything CI runs |
| `make synth` | synthesis into `build/GRADE/synth/` |
| `make place` | the layout flow through legalization, with the spare cells placed after global placement, and its picture |
| `make route` | clock trees, the scan chains ordered by clock leaf, repair at SS and FF, routing, the ECO stage on the routed design, fill and the GDS, with the routed and floorplan pictures |
| `make floorplan-picture` | the floorplan picture of the routed layout into `build/GRADE/final/floorplan.png` |
| `make views` | the hand-off views: timing views at SS and FF, abstract LEF, netlist, SPEF, GDS and SDC |
| `make handoff`, `make check-views` | the views under the grade's master name with the pin order, the figures and a manifest in `build/handoff/GRADE/`, and the check of the views against the notes' pin order, each other, the signed-off netlist and GDS and the layout's port timing on sign-off's extraction (both need the grade's sign-off run) |
| `make signoff` | for each grade, the whole flow to GDS, every sign-off check (about 30 minutes), the own checks and the hand-off, then the harness of both grades' hand-offs and its flat timing, with each verdict in `build/signoff_verdicts.txt`; `SIGNOFF_GRADES=sechura_cfa` runs one grade and no harness |
| `make check-harness` | a chip with two `sechura_cfa` instances and one `sechura_cfa_1100` instance from both hand-offs: link, port timing of each instance at its own pixel clock, and the GDS merge |
| `make flat-timing` | the same chip timed flat on the hand-off netlists and SPEF, with the top's clock chains, both modes at SS and FF, each grade alone for reference, and a report against sign-off and the harness in `build/flat/report.txt` (about 5 minutes) |
| `make checks` | stage balance, fan-out, Vt mix, clocks with the spare flops, utilization, SRAM input hold, the frozen latency and the hold cells |
| `make scan-shift`, `make x-check` | the scan shift simulation and the four-state check after reset |
| `make bench` | every testbench run on the RTL in the simulator, with the clock-gate watch |
| `make check-reset-tree` | the pixel reset synchronizer and the first plain flop drive only flop data pins |
| `make ci-flow` | CI's flow part |
| `make cell-counts` | one synthesis for each allowed `CAC_CANDIDATES` |
| `make stage-paths`, `make hold-cells` | the worst path of every pixel stage, and the hold cells by what they pad with the limit of 1,000 on scan inputs only and the delay cell check |
| `make shift-links` | the hold slack of every shift link at FF, as it stands and at zero skew, by launch Vt and load, on the clock tree's database or any other (`SHIFT_LINK_DB`) |
| `make check-spares` | every spare cell of legalization in the final layout with its cell, place and orientation |
| `make power-classes` | sign-off's power at the workload by class: flops, combinational cells, clock tree, hold cells, SRAMs and spares |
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
