# Sechura-CFA

Sechura-CFA is the demosaic and chromatic-aberration correction partition of a phone
ISP's camera pipe. It takes 12-bit white-balanced Bayer pixels, two per cycle, and
returns corrected 36-bit RGB two per cycle, four line slots and 24 cycles later. It is
one flat block on ASAP7 at 1.0 GHz with seven fakeram7_64x256 SRAMs, and the ISP holds
three copies of it. The specification is `doc/specification.rst`.

![Routed layout of run r03](runs/layout.png)

**Status: not signed off.** The routed layout of run r03 gives SIGNOFF PASS from the
sign-off command, in both modes at SS, TT and FF. Two of the project's own checks still
miss, so the block is not signed off: the raw and RGB window stages are under the stage
balance floor, and the SRAM clock lead at FF is short of the SRAM hold (which hold repair
covers). Both stand in `signoff/pending` with their figures. The RTL is frozen with
L = 24 (specification, section Frozen figures).

## Targets

The layout figures come from run r03, made at commit 28d6633; later commits change
documents, the picture, the make targets of the own checks and the open-items list
only. Timing is sign-off's, on the extracted routed layout with 5% OCV and the locked
uncertainty. The own checks ran on the same database (`make checks`).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +40.4 ps | sign-off, r03 |
| Fabric clock | 500 MHz | setup slack +615 ps | sign-off, r03 |
| Hold | no violation at SS and FF | +18.1 ps at SS, +9.2 ps at FF, both modes | sign-off, r03 |
| Throughput | 2 pixels per cycle | `throughput_ppc` = 2.0 | bench, workload run |
| Latency | four lines plus at most 29 cycles, the same everywhere | L = 24 in all 12 runs, frozen | bench |
| Size | about 48,000 placed cells | 52,923 placed cells after the tree and repair (45,784 synthesized), `CAC_CANDIDATES` = 17 | sign-off, r03 |
| Stage balance | every logic stage at least 600 ps | 20 of 22 stages; s03 512 ps and s15 559 ps miss | own check, r03 (open) |
| Register fanout | at most 24 sinks | 16 at most | own check, r03 |
| Vt mix | SLVT at most 28% of cells | 8.3% | own check, r03 |
| Utilization | 54% | 53.2% | own check, r03 |
| Clock insertion and port skew | under 300 ps, under 30 ps at SS | 231 ps, 12.8 ps | own check, r03 |
| SRAM clock lead | covers the 50 ps SRAM hold at FF | 65.9 ps at SS, 39.9 ps at FF | own check, r03 (open) |
| Static IR drop | at most 2.5% per rail | 1.24% on VDD, 1.14% on VSS | sign-off, r03 |
| DRC, LVS, routing | clean | clean | sign-off, r03 |
| Scan | 16 chains, 15 pixel chains within 5% | 15 chains of 679 and 680 flops, one of 166; every chain shifts | scan shift simulation, r03 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff`, r03 |

## Known weaknesses

- Four mutants of the sign-off mutant draw survive the bench (the bars pass with 27 of 30
  and 19 of 20): a back-end frame tag bit stuck at 1 and a tag constant bit, which only
  let a pair through inside the K_ABORT window that the specification allows; `rx_done`
  inverted in the frame sequencer, which no scenario of the specification has shown; and
  the CAC clock-gate enable stuck at 1, which changes only power.
- The kit has no layout for the SRAM, so DRC and LVS take it as a black box at its LEF
  pins, and its power is the 1.5 mW per SRAM of the configuration.
- The sign-off DRC deck's stock markers, which stock ASAP7 blocks also raise, are not
  judged.
- Hold at FF has 9.2 ps of slack, little for a top whose flat timing reads hold a few
  picoseconds worse.

## Using it

`make test` is the project's test command, and CI runs it (`.ci/run`). It runs the model
tests, then the sign-off command's lock, design, bench, coverage and mutant checks, then
CI's flow part: synthesis, floorplan, macros, pins, power grid, scan swap, global
placement, scan stitching and legalization, with the equivalence proof of the placed
netlist, the early sign-off run on the placed DEF and the floorplan and scan check, and
last the scan shift simulation and the four-state check after reset.

| Target | Does |
| --- | --- |
| `make test` | everything CI runs |
| `make synth` | synthesis into `build/sechura_cfa/synth/` |
| `make place` | the layout flow through legalization, with its picture |
| `make route` | clock trees, repair at SS and FF, routing, fill and the GDS, with a picture |
| `make signoff` | the whole flow to GDS, every sign-off check (about 26 minutes), then the own checks |
| `make checks` | stage balance, fan-out, Vt mix, clocks, utilization and the frozen latency |
| `make scan-shift`, `make x-check` | the scan shift simulation and the four-state check after reset |
| `make ci-flow` | CI's flow part |
| `make cell-counts` | one synthesis for each allowed `CAC_CANDIDATES` |

Make `build/` a link to a folder under `/var/cache` before building; every stage keeps
its database and DEF in a folder of its own and reruns only when the content of its
inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, place and route, simulation and equivalence use
the tools that `tools/README.rst` lists, with their versions and the step each one runs.
The layout scripts in `flow/` and the constraints in `constraints/` use OpenROAD's
commands. Python 3.11 with NumPy and pytest runs the model and the case generator.

## Layout of the repository

| Folder | Holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `sechura_cfa` is the top |
| `tb/` | the self-checking testbench and the SRAM model |
| `model/` | the bit-exact Python model and its tests |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per layout stage, and the flow settings |
| `scripts/` | the own checks, the floorplan and scan check and the power feed points |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and pictures |
| `tools/` | tool commands, the synthesis script, versions and log excerpts |
