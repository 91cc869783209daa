# Sechura-CFA

Sechura-CFA is the demosaic and chromatic-aberration correction partition of a phone
ISP's camera pipe. It takes 12-bit white-balanced Bayer pixels, two per cycle, and
returns corrected 36-bit RGB two per cycle, four line slots and 24 cycles later. It is
one flat block on ASAP7 at 1.0 GHz with seven fakeram7_64x256 SRAMs, and the ISP holds
three copies of it. The specification is `doc/specification.rst`.

![Placement of run p13](runs/placement.png)

**Status: not signed off.** The design is placed, with scan chains stitched, and meets
the clock at placement. The clock tree, routing, GDS and a whole sign-off run have not
been done yet.

## Targets

The figures come from commit effa98a (RTL, cases and run p13), with the runs named. Placement figures are
on ideal clocks before the clock tree, at SS with 5% OCV and the locked uncertainty.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Pixel clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack +40.4 ps at sign-off, routed | r03 |
| Fabric clock | 500 MHz | WNS +616 ps on the routed block | r03 |
| Throughput | 2 pixels per cycle | `throughput_ppc` = 2.0 | bench, workload run |
| Latency | four lines plus at most 29 cycles, the same everywhere | L = 24 in every run, no spread | bench, all 12 runs |
| Size | about 48,000 placed cells | 47,615 placed cells (45,784 synthesized), `CAC_CANDIDATES` = 17 | p13 |
| Stage balance | every logic stage at least 600 ps | 20 of 23 stages; s03 475, s14 593, s15 531 ps | p13 (open) |
| Vt mix | SLVT at most 28% of cells | 11.7% | p13 |
| Utilization | 54% | 52% after placement | p13 |
| Register fanout | at most 24 sinks | duplicated in the RTL, not measured yet | |
| Static IR drop | at most 2.5% per rail | 1.24% on VDD, 1.14% on VSS | r03 |
| Hold, SS and FF | no violation | +9.2 ps at FF, both modes | r03 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every check | r03, `make signoff` |

Open items are listed in `signoff/pending`.

## Using it

`make test` is the project's test command, and CI runs it (`.ci/run`). It runs the model
tests, then the sign-off command's lock, design, bench, coverage and mutant checks, then
CI's flow part: synthesis, floorplan, macros, pins, power grid, scan swap, global
placement, scan stitching and legalization, with the equivalence proof of the placed
netlist, the early sign-off run on the placed DEF and the floorplan and scan check.

| Target | Does |
| --- | --- |
| `make test` | everything CI runs |
| `make synth` | synthesis into `build/sechura_cfa/synth/` |
| `make place` | the layout flow through legalization, with its picture |
| `make route` | clock trees, repair at SS and FF, routing, fill and the GDS, with a picture |
| `make signoff` | the whole flow to GDS, then every sign-off check (about 26 minutes) |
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
| `scripts/` | the floorplan and scan check and the power feed points |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and pictures |
| `tools/` | tool commands, the synthesis script, versions and log excerpts |
