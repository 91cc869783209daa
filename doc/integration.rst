Sechura-CFA integration notes
=============================

Sechura-CFA is hardened as one flat ASAP7 partition with seven
fakeram7_64x256 SRAMs. Every signal pin is on the south edge, where the block
meets the pixel spine, and the supply pins are M7 straps that the top joins
from M8. The outline, the pin order and the latency are frozen with the RTL.

``make handoff`` builds everything that a top takes from the block into
``build/handoff/GRADE/``, from the final database, for each speed grade. The figures
below are those of the 1.0 grade: run r16, the layout of commit 28c492f, its whole
sign-off run (``make signoff`` with ``--record``) at commit 2723cce, and the hand-off
and flat timing run f01 made from that layout at commit bc41925 (run record Flat timing
in a chip). The 1.1 GHz grade differs only where
section Speed grades says. Each figure that the layout decides is given once, in the
tables Figures, Clock insertion and Speed grades, with the check that made it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 233.28 x 155.52 um, 36,280 um2
     - final database, r16
   * - Core
     - 228.96 x 151.20 um, 2.16 um inside the die on every side
     - final database, r16
   * - Utilization, cells, taps, spare cells and SRAMs over the core
     - 53.6%
     - own check, r16
   * - Latency
     - L = 24, so a pixel pair leaves 1,048 ``clk_pix`` cycles after it entered
     - specification, section Frozen figures
   * - Hold slack inside the block at FF
     - +11.9 ps, both modes, on a shift link; +13.1 ps on functional paths
     - sign-off, r16
   * - Hold slack inside the block at FF in a chip timed flat
     - +11.85 ps in both modes, equal to sign-off's within 0.12 ps at SS and FF
     - ``make flat-timing``, run f01
   * - Least port hold slack at FF that sign-off lists
     - 13.2 ps at an input (``pix_in_data0[0]``), 44.7 ps at an output
       (``pix_out_data1[25]``)
     - sign-off timing, r16
   * - Static IR drop of the block, fed at the top's strap crossings
     - 1.10% on VDD, 0.99% on VSS (limit 2.5% per rail)
     - sign-off, r16
   * - Power, workload at TT
     - 65.2 mW, of which sign-off counts 30.4 mW as the SRAMs' power
     - sign-off, r16
   * - Scan chain lengths
     - chains 0 to 6 and 8 to 13: 636 flops; chains 7 and 14: 635; chain 15: 167
     - scan shift simulation of the final netlist, r16
   * - Port timing of the views against the layout
     - setup within 3.25 ps at SS and 1.67 ps at FF; hold within 2.44 ps at SS and
       1.31 ps at FF
     - ``make check-views``, hand-off of r16 at commit bc41925

Outline
-------

The die is a 3:2 rectangle with the long edge south, and the core keeps 2.16 um
(eight rows) to the die edge on every side. The outline was derived from what
a routed layout holds. Run r06 held 18,697 um2 of cells, taps and SRAMs, which
needs a core of 34,624 um2 at 54% utilization. A 3:2 die round such a core
with that margin has a core height h that solves 1.5 h^2 + 2.16 h = 34,624, so
h = 151.2 um (560 rows) and the die is 233.28 x 155.52 um, or 36,280 um2. The
core width is then 4,240 sites. The floorplan step computes the same outline
from the synthesized cell area grown by the measured 1.207, and the flow
settings hold its row and site counts. The die and core in the figures file of
the hand-off are read from the final database.

The SRAMs fill the north two thirds of the core in four columns, all pins on
M4 and every pin edge on a channel:

- column 1, against the west edge: the two raw-line SRAMs, pins east (MY);
- columns 2 and 3: four RGB SRAMs, pins east and west (MY, R0), facing one
  shared channel twice as wide as the others;
- column 4, against the east edge: the fifth RGB SRAM, north tier only, pins
  west (R0).

The two SRAMs of a column stand 1.08 um apart, so that the lowest pin of the
upper one can be routed. Placement keeps a 6 um band beside each pin edge,
past the 2 um halo, free of logic, so that the
pin wires have room to turn. The south band, about 55 um high, holds the
datapath and the port registers.

Pins
----

All signal pins are on M5 at the south edge, 0.024 um wide and 0.5 um deep,
on every eighth M5 track (0.384 um). A track within 120 nm of the centre of an
M5 supply strap is skipped, so the spacing is not exactly uniform. The order
from west to east is binding, and buses run from bit 0 upwards. The pin order
file of the hand-off (``MASTER_pins.txt``) lists every signal pin west to
east with its index, direction, layer and centre, and then the supply pins.
``make check-views`` holds the abstract LEF to the order of this table.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - Pixel input, from the west end
     - ``pix_in_data0[0..11]``, ``pix_in_data1[0..11]``, ``pix_in_valid``,
       ``pix_in_sof``, ``pix_in_eol``, ``clk_pix``, ``rst_pix_n``
   * - Pixel output, centred under the RGB channel
     - ``pix_out_data0[0..35]``, ``pix_out_data1[0..35]``, ``pix_out_valid``,
       ``pix_out_sof``, ``pix_out_eol``
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[0..15]``, ``scan_out[0..15]``
   * - Fabric clock and reset
     - ``clk_fab``, ``rst_fab_n``
   * - AHB, to the east end
     - ``ahb_hsel``, ``ahb_haddr[0..11]``, ``ahb_htrans[0..1]``, ``ahb_hwrite``,
       ``ahb_hsize[0..2]``, ``ahb_hwdata[0..31]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata[0..31]``, ``ahb_hresp``

Clocks and balancing
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Clocks
   * - ``clk_pix``
     - 1.0 ns
     - pixel pipeline and SRAMs
   * - ``clk_fab``
     - 2.0 ns
     - register file, asynchronous to ``clk_pix``

Each clock has its own tree from its pin. The port budgets count from the mean
clock arrival at the block's registers, so the top must balance its spine so
that its own registers at the block's ports are clocked at the arrival at the
block's clock pin plus the mean insertion below. The SRAMs are clocked ahead
of the registers on purpose and are not counted in the mean.

The insertion is measured on the final database with its extracted wires, in
a session for each corner, from a sharp edge at the clock pin, and is the
mean of early and late arrival. A slower edge at the pin lengthens it. The
timing views give the same delays against the slew at the pin (their
``min_clock_tree_path`` and ``max_clock_tree_path``). Sign-off drives the
clock pins with the BUFx4_ASAP7_75t_L of the port budgets, and its mean
arrival counts that buffer's own delay too.

Clock insertion (ps), run r16, from the hand-off at commit bc41925, on sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers: earliest, mean, latest
     - SRAM clock pins: earliest, mean, latest
     - Sign-off's mean arrival, with the BUFx4
   * - ``clk_pix``
     - SS
     - 198.4, 210.1, 218.9
     - 121.8, 125.3, 130.2
     - 230.3
   * - ``clk_pix``
     - FF
     - 135.8, 145.8, 155.8
     - 90.3, 93.8, 98.6
     - 154.2
   * - ``clk_fab``
     - SS
     - 56.6, 62.3, 71.4
     - none
     - 71.8
   * - ``clk_fab``
     - FF
     - 37.5, 40.8, 45.0
     - none
     - 45.5

Timing at the ports
-------------------

The port budgets, from the mean register arrival, are 400 ps for the pixel
inputs, 450 ps for the pixel outputs and 1,000 ps for the AHB ports and
``rst_fab_n``. In the functional mode the scan ports take the budgets of the
functional ports of their chain's clock. The block assumes a
BUFx4_ASAP7_75t_L driving every input and 10 fF on every output, clocks
included.

The block repairs hold with a 10 ps margin at SS and FF on global routes, and
again with 14 ps on the extracted routed design (13 ps on shift links, specification,
section Scan chains, hold margins and spare cells), and sign-off reads +11.9 ps
inside it at FF, on a shift link, and +13.1 ps on functional paths. The margin is
left for the top.

``make flat-timing`` times the harness chip flat: each instance on its hand-off
netlist and SPEF, each clock from a chip port through three clock buffers of the top
with 120 um of M6 between them, in both modes at SS and FF (run record Flat timing in a
chip, run f01). It reads hold inside each instance at FF at +11.85 ps in the 1.0 grade
and +11.89 ps in the 1100 grade, equal to sign-off's within 0.12 ps and to the same
hand-off timed alone to 0.01 ps. The top's clock chain is common to both ends of every
path inside the block, and the reconvergence credit removes its early and late spread
(7.3 ps at FF). A top that brings its clocks to the block's clock pins through a
chain of its own therefore keeps the whole margin inside the block. Crosstalk, which
the run does not time, comes on top.

At the ports the least hold slack is larger (see Figures), with the top's registers at
the mean arrival and no external hold time. A top that counts its port budgets from the
arrival at one of the block's registers, as sign-off does, reads its input paths 7.3 ps
(FF) and 9.7 ps (SS) worse than sign-off in run f01: no reconvergence credit is given
between that register and the one that captures, so the top chain's early and late
spread stands in full. The least input hold at FF is then +5.96 ps (1.0 grade) and
+5.89 ps (1100 grade). The layout tool's timer reads the output paths 15.7 ps (FF)
and 25.3 ps (SS) worse than sign-off's timer in the 1.0 grade, 10.1 and 21.8 ps in the
1100 grade, alone as in the chip: for an output's hold it takes the budget register's
late arrival less the reconvergence credit, where sign-off takes its early arrival.

``rst_pix_n`` asserts asynchronously. Inside the block it is bounded by a
maximum delay of one ``clk_pix`` period (1 ns, or 909 ps in the 1100 grade) from the pin that
ignores clock latency, with no hold check, and the timing views have no arc for
it, so the top must give it the same bound in its own constraints. The crossings between the two clocks are
bounded the same way, inside the block only.

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, one VDD and one
VSS every 10.8 um across the core, VDD 0.704 um east of VSS. The pin order
file lists each strap. Under them the grid has M6 and M5 straps at 5.4 um and
the M1 and M2 rails of the rows, and the SRAMs' M4 supply bars are joined from
the M5 straps.

The top must cross the block with horizontal M8 straps at a pitch of 21.6 um
for each net, in block coordinates VSS on y = 21.6 k and VDD on
y = 10.8 + 21.6 k, and join them to the M7 pins by vias at every crossing.
The block's drop analysis is fed at exactly those crossings (``make
power-sources`` lists them), never along the whole M7 pin. The block's share of
the IR drop and its workload power are in Figures. The top's own drop on M8
and M9 adds to the block's share.

Resets
------

Both resets are active low. The release of each is timed, and the rest of the
sequence follows the specification (section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - From power-up
   * - ``rst_pix_n``
     - asynchronous into a two-stage synchronizer, carried to the logic by two
       plain flops; outputs are 0 from the third ``clk_pix`` edge after it falls
     - through the synchronizer; the logic runs again from the fifth
       ``clk_pix`` edge after it rises, and an sof is taken once the settings
       have been sent again (``T_REFRESH`` cycles)
     - pixel outputs are defined from the third ``clk_pix`` edge with the
       reset low
   * - ``rst_fab_n``
     - synchronous to ``clk_fab``, timed like the bus
     - synchronous, within the AHB budget
     - AHB outputs are defined from the second ``clk_fab`` edge; the bus must
       drive ``ahb_hready`` high at least once during the reset

Each clock must run while its reset is low, because every reset but the
synchronizer's acts at a clock edge.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold
the ``clk_pix`` flops, within one flop of each other in length, and chain 15
holds every ``clk_fab`` flop. Only the two flops of the pixel reset
synchronizer, which have an asynchronous reset, are left out. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz, with
2 ns budgets on the scan ports (``shift.sdc``). The chain lengths are in
Figures.

The scan flop of the kit has an inverted output only, so the data invert at
every flop along a chain. A pattern arrives at ``scan_out[k]`` inverted once
for every flop of the chain, so chains of odd length (7, 14 and 15 in r16)
invert it.

The flop order is that of each grade's final netlist. For pattern generation
the hand-off gives it in ``MASTER_chains.txt``: for each chain its clock, its
flops in scan order from the one that ``scan_in[k]`` feeds, whether each flop
captures the complement of the bit applied at ``scan_in[k]``, and whether
``scan_out[k]`` shows that bit inverted. ``make check-views`` traces the
chains of the final netlist again and fails on any difference from the
listing.

Spare cells
-----------

Groups of spare cells stand on a grid of 9 columns by 6 rows over the core,
25.44 um by 25.2 um apart. Each group sits at the middle of its grid cell, or
at the nearest spot of that cell that is clear of the SRAMs' halos and the
pin bands beside them. All 54 grid cells of r16 and g07 but four hold a group,
so each grade has 50 groups. Each group holds one TIELOx1 tie cell and eleven spares:

- INVx1 and INVx2 inverters, a BUFx2 buffer;
- two NAND2x1 and two NOR2x1 gates;
- an AO21x1, an OA21x2 and an XOR2x1 gate;
- a DFFHQNx1 flop.

Every input of a spare, the flop's data input included, is tied low by the
group's tie cell, and every output is open. The flop is clocked by ``clk_pix``
as a sink of the tree, balanced with the block's registers, and is in no scan
chain. Each spare is named ``spare_RR_CC_KIND`` after its grid row, grid column
and kind, and ``MASTER_spares.txt`` of the hand-off lists each one with its
cell, place and orientation. The spares are fixed from legalization on, and
``make check-spares``, a step of ``make signoff``, fails when the final layout
lacks one of them, holds one with another cell, place or orientation, or
holds a spare that legalization did not place.

A metal-only change may change the routing layers M2 to M7 and the vias from
V1 up. The cells with their M1, their places and the base layers stay as they
are. It disconnects a
spare's inputs from its group's tie net and wires them and the spare's outputs
in the metal layers. It must keep ``clk_pix`` on a spare flop's clock pin. The
changed block must be signed off again, with a new GDS and new views.

Estimates
---------

The fakeram7_64x256 has one timing view, which serves every corner, and no
layout. Figures that depend on it are estimates:

- every path into or out of an SRAM is timed by that view, with a derate of
  10% in place of 5%; no port path passes an SRAM;
- the SRAM clock pins' insertion is the block's tree up to the pin, and the
  SRAM's own clock path is only what its view says;
- power and IR drop count each SRAM at 1.5 mW;
- DRC and LVS take each SRAM as a black box at its LEF pins, and the GDS holds
  an empty cell for it, which the top must fill with the memory's layout.

Hand-off
--------

Each grade is handed off under its own master name, which every view and file carries:
``sechura_cfa`` for the 1.0 grade and ``sechura_cfa_1100`` for the 1.1 GHz grade, each in
``build/handoff/MASTER/``.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``MASTER.gds``
     - the layout with top structure ``MASTER``, the kit's cell layouts and an empty
       SRAM cell; the block's own structures (its vias) are named ``MASTER_*``
   * - ``MASTER.lef``
     - the abstract, macro ``MASTER``, every used layer blocked over the die except at
       the pins
   * - ``MASTER.v``, ``MASTER.def``, ``MASTER.spef``
     - the final netlist, the final DEF and its extraction, module and design ``MASTER``
   * - ``MASTER_SS.lib``, ``MASTER_FF.lib``
     - the timing views, libraries ``MASTER_SS`` and ``MASTER_FF`` with cell ``MASTER``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes at the grade's pixel period
   * - ``MASTER_pins.txt``
     - the pin order
   * - ``MASTER_chains.txt``
     - the scan chains of the final netlist: each chain's clock, its flops in scan
       order and their inversions (section Scan)
   * - ``MASTER_spares.txt``
     - every spare cell of the final layout with its cell, place and orientation
       (section Spare cells)
   * - ``MASTER_figures.txt``
     - the pixel period, the crossing and ``rst_pix_n`` bounds, the frozen latency, the
       outline, the margins and power of the grade's whole sign-off run, and the clock
       insertion at SS and FF, with the commit
   * - ``MANIFEST``
     - the sha256 of every file, the commit and whether the work tree was clean,
       and the make target that made each file

The kit's cells and the SRAM cell are the only structures that the two grades' GDS
share, and their contents are equal, so both merge into one chip layout. The figures
file is written only from a sign-off run that judged the GDS being handed off.

Each timing view is written in a session that holds only its own corner, so
the FF view carries FF delays, and with propagated clocks, so its arcs start at
the clock pin and include the tree. They are written from the functional SDC
without its driving cells, which would otherwise be counted into every arc
from the clock pins. The views' clock-to-output delays are nominal and take the
top's derates, while their setup and hold constraints already hold the
block's, so the top must apply the same 5% global derates to the block
instance. The views are timed on sign-off's own extraction of the layout and with
each input of a gate timed on its own, as sign-off times it. Written with the inputs
of a gate that carry one signal timed as switching together, as the layout steps time
them, the early arcs to ``ahb_hrdata`` read up to 9 ps short of that session's own
arrivals, which release 1.2's views did (5.8 ps at the view check). The timing models
leave out the exceptions that use ``-through`` or ``-to`` (the crossings' bounded
delays), so they are tighter than the block on those paths. The hand-off SPEF is
sign-off's extraction; the extraction rules of the kit have one corner, so it serves SS
and FF.

``make check-views`` checks a grade's hand-off: the LEF's pins against the table
Pins, the same ports (names, directions, bus widths) in the LEF, both timing
views and the netlist, the netlist equal to the final netlist and the GDS equal
to the signed-off one under the master name, the chain listing and the spare list
against the final netlist and DEF, and at SS and FF the port slacks of
each timing view against those of the final layout on sign-off's extraction. A view
may read a port at most 5 ps better and 5 ps worse than the layout. The run record
Hand-off of r06 gives the reasons for the first bound, and the run record Flat timing in
a chip those for the second, which was 10 ps until the views were timed like sign-off.

``make check-harness`` reads both grades' hand-offs into one chip with two
``sechura_cfa`` instances and one ``sechura_cfa_1100`` instance. Its netlist must link
with each instance on its own hand-off netlist, one timing session with both grades'
LEF and SS and FF views must time each instance's ports at its own pixel clock with the
slacks of its grade's view check, and both GDS must merge with no structure name that
carries two different contents (run record Speed grade 1100, closure and hand-off).

``make flat-timing`` times the same chip flat, as a top would time it, and each grade's
hand-off alone in the same way, and sets every figure beside sign-off's and the
harness's (run record Flat timing in a chip). ``make signoff`` runs it after the harness.

Speed grades
------------

The same RTL is hardened twice: ``sechura_cfa`` for a pipe whose spine runs at 1.0 GHz
and ``sechura_cfa_1100`` for one at 1.1 GHz. The grades share the ports, pin positions,
outline, supply straps, feed points, the scan chains' count and flops, ``clk_fab`` and
L = 24. They differ in their netlists and layouts, the order of the flops along each
chain and the places of the spare cells, and in the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sechura_cfa``
     - ``sechura_cfa_1100``
     - Source
   * - Master name and hand-off folder
     - ``sechura_cfa``, ``build/handoff/sechura_cfa/``
     - ``sechura_cfa_1100``, ``build/handoff/sechura_cfa_1100/``
     - ``make handoff``
   * - Layout
     - r16, commit 28c492f
     - g07, commit 28c492f
     - run table
   * - ``clk_pix`` period
     - 1.0 ns
     - 0.909 ns
     - ``constraints/grade_GRADE.sdc``
   * - ``rst_pix_n`` and crossing bounds
     - 1,000 ps
     - 909 ps
     - figures file
   * - ``clk_pix`` insertion at SS, registers: earliest, mean, latest
     - 198.4, 210.1, 218.9 ps
     - 200.6, 206.9, 213.8 ps
     - figures file, commit bc41925
   * - ``clk_pix`` insertion at FF, registers
     - 135.8, 145.8, 155.8 ps
     - 134.6, 142.4, 151.7 ps
     - figures file, commit bc41925
   * - ``clk_pix`` insertion at SS / FF, SRAM clock pins (mean)
     - 125.3 / 93.8 ps
     - 127.3 / 95.3 ps
     - figures file, commit bc41925
   * - ``clk_fab`` insertion at SS / FF, registers (mean)
     - 62.3 / 40.8 ps
     - 64.4 / 42.3 ps
     - figures file, commit bc41925
   * - Sign-off's mean ``clk_pix`` arrival with the BUFx4, SS / FF
     - 230.3 / 154.2 ps
     - 225.3 / 150.2 ps
     - sign-off
   * - Setup slack inside the block at SS
     - +37.1 ps
     - +41.5 ps
     - sign-off
   * - Hold slack inside the block at FF
     - +11.9 ps
     - +11.9 ps
     - sign-off
   * - Hold slack inside the block at FF, chip timed flat
     - +11.85 ps
     - +11.89 ps
     - ``make flat-timing``, run f01
   * - Least output hold slack at FF
     - 44.7 ps (``pix_out_data1[25]``)
     - 46.8 ps (``pix_out_data0[12]``)
     - sign-off
   * - Static IR drop, VDD / VSS
     - 1.10% / 0.99%
     - 1.27% / 1.42%
     - sign-off
   * - Power, workload at TT
     - 65.2 mW
     - 71.7 mW
     - sign-off

A top that takes the faster grade must change the following, and nothing else:

- instantiate ``sechura_cfa_1100`` and read its LEF, views, netlist, SPEF and GDS from
  its own folder;
- clock the instance at 0.909 ns and balance its ``clk_pix`` spine to that grade's
  insertion, about 3 ps less than the 1.0 grade's mean at SS and at FF;
- bound ``rst_pix_n`` to the instance at 909 ps from the pin, as the grade's own
  constraints do;
- take the grade's power and IR drop into its own budget.

Flat timing of the chip reads hold inside each grade at FF as sign-off does, +11.85 ps
and +11.89 ps, as in Timing at the ports. The views of both grades read every port
within 3.3 ps of the layout.
