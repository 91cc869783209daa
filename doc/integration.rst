Sechura-CFA integration notes
=============================

Sechura-CFA is hardened as one flat ASAP7 partition with seven
fakeram7_64x256 SRAMs. Every signal pin is on the south edge, where the block
meets the pixel spine, and the block's supply pins are M7 straps that the top
joins from M8. The outline, the pin positions and the latency below are frozen
with the RTL; the first routed pass (run r03) confirmed the utilization at
53.2%.

Outline
-------

The die is a 3:2 rectangle with the long edge south. The core is sized on the
synthesized cell area, grown by 1.25 for scan flops, buffers, the clock tree
and repair, plus the SRAM area, at 54% utilization. Rows come in even numbers
and the core keeps 2.16 um (eight rows) to the die edge on every side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area (CAC_CANDIDATES = 17)
     - 6,775 um2
   * - SRAM area, 7 x 33.25 x 46.8 um
     - 10,893 um2
   * - Core target, (1.25 x 6,775 + 10,893) / 0.54
     - 35,854 um2
   * - Core, 572 rows of 0.27 um by 4,330 sites of 0.054 um
     - 233.82 x 154.44 um
   * - Die
     - 238.14 x 158.76 um
   * - Utilization after placement (cells, taps and SRAMs)
     - 52 %

With CAC_CANDIDATES = 9 the same rule gave a core of 224.10 x 147.96 um.

The SRAMs fill the north two thirds of the core in four columns, all pins on
M4 and every pin edge on a channel:

- column 1, against the west edge: the two raw-line SRAMs, pins east (MY);
- columns 2 and 3: four RGB SRAMs, pins east and west (MY, R0), facing one
  shared channel twice as wide as the others;
- column 4, against the east edge: the fifth RGB SRAM, north tier only, pins
  west (R0).

The free width is shared among the channels by the pin edges that face them
(25.2, 50.4 and 25.2 um at this outline). The two SRAMs of a column stand
1.08 um apart, so that the lowest pin of the upper one can be routed. The
south band, 60 um high, holds the datapath and the port registers.

Pins
----

All 226 signal pins are on M5 at the south edge, 0.024 um wide and 0.5 um
deep, on every eighth M5 track (0.384 um). No pin lies within 120 nm of the
centre of an M5 supply strap of the core grid; where one would, the next free
track is taken, so the spacing is not exactly uniform. The order from west to east is binding; buses run from bit 0
upwards.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
     - x at this outline (um)
   * - Pixel input, from the west end
     - ``pix_in_data0[0..11]``, ``pix_in_data1[0..11]``, ``pix_in_valid``,
       ``pix_in_sof``, ``pix_in_eol``, ``clk_pix``, ``rst_pix_n``
     - 2.12 to 13.98
   * - Pixel output, centred under the RGB channel
     - ``pix_out_data0[0..35]``, ``pix_out_data1[0..35]``, ``pix_out_valid``,
       ``pix_out_sof``, ``pix_out_eol``
     - 103.74 to 134.32
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[0..15]``, ``scan_out[0..15]``
     - 185.53 to 199.45
   * - Fabric clock and reset
     - ``clk_fab``, ``rst_fab_n``
     - 199.84 to 200.22
   * - AHB, to the east end
     - ``ahb_hsel``, ``ahb_haddr[0..11]``, ``ahb_htrans[0..1]``, ``ahb_hwrite``,
       ``ahb_hsize[0..2]``, ``ahb_hwdata[0..31]``, ``ahb_hready``,
       ``ahb_hreadyout``, ``ahb_hrdata[0..31]``, ``ahb_hresp``
     - 200.60 to 235.98

Power
-----

The block's supply pins are vertical M7 straps, 0.544 um wide, one VDD and one
VSS every 10.8 um across the core (VSS at x = 4.86 + 10.8 k, VDD 0.704 um east
of it). Under them the grid has M6 and M5 straps at 5.4 um and the M1 and M2
rails of the rows; the SRAMs' M4 supply bars are joined from the M5 straps.

The top must cross the block with horizontal M8 straps at a pitch of 21.6 um
for each net, in block coordinates VSS on y = 21.6 k and VDD on
y = 10.8 + 21.6 k, and join them to the M7 pins by vias at every crossing. The
block's drop analysis is fed at exactly those crossings (308 points at this
outline, listed by ``make power-sources``), never along the whole M7 pin, with
each SRAM counted at 1.5 mW. The top's own drop on M8 and M9 adds to the
block's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Notes
   * - ``clk_pix``
     - clock, 1.0 ns
     - pixel pipeline and SRAMs
   * - ``clk_fab``
     - clock, 2.0 ns
     - register file, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - reset, active low
     - asserted asynchronously into a two-stage synchronizer and carried to the logic
       by two plain flops, so outputs go to 0 at the third ``clk_pix`` edge
   * - ``rst_fab_n``
     - reset, active low
     - synchronous to ``clk_fab``, timed like the bus; the bus must drive
       ``ahb_hready`` high at least once during a power-on reset

Port budgets count from the mean arrival of each clock at the block's
registers: pixel inputs 400 ps, pixel outputs 450 ps, AHB ports and
``rst_fab_n`` 1,000 ps. The block assumes a BUFx4_ASAP7_75t_L driving every
input and 10 fF on every output.

Each clock has its own tree from its pin. The top must balance its spine to
the mean arrival at the block's port registers below, which sign-off measured
on the routed block of run r06, midway between early and late latency. The
SRAMs are clocked about 80 ps ahead of the registers at SS and are not counted
in it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the port registers (ps)
     - Worst port register from the mean (ps)
   * - ``clk_pix``
     - SS
     - 230
     - 3.9
   * - ``clk_pix``
     - TT
     - 178
     - 3.4
   * - ``clk_pix``
     - FF
     - 150
     - 3.8
   * - ``clk_fab``
     - SS
     - 94
     - 3.6
   * - ``clk_fab``
     - TT
     - 71
     - 1.8
   * - ``clk_fab``
     - FF
     - 59
     - 2.5

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold
the ``clk_pix`` flops, within one flop of each other in length, and chain 15
holds every ``clk_fab`` flop. Only the two flops of the pixel reset
synchronizer, which have an asynchronous reset, are left out. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns.

The scan flop of the kit has an inverted output only, so the data invert at
every flop along a chain: a pattern shifted in arrives at ``scan_out[k]``
inverted once for every flop of the chain, and a shift simulation must expect
that.

Latency
-------

A pixel pair leaves the block 1,024 + L cycles of ``clk_pix`` after it
entered, for every setting and row. L = 24 is frozen with the RTL, so a pair
leaves 1,048 cycles after it entered, and the top sizes its segmentation-mask
delay line to that.

Hand-off views
--------------

``make views`` writes the views into ``build/sechura_cfa/views/`` from the final
database: timing views at SS and FF (``sechura_cfa_SS.lib``,
``sechura_cfa_FF.lib``), the abstract LEF, the netlist, the extracted SPEF, the
GDS and the SDC of both modes. Each timing view is written in a session that
holds only its own corner, so the FF view carries FF delays. They are written
from the functional SDC without its driving cells, which would otherwise be
counted into every arc from the clock ports. The timing models leave out the
exceptions that use ``-through`` or ``-to`` (the crossings' bounded delays), so
they are tighter than the block on those paths. The SPEF comes from the
platform's extraction rules, which have one corner.
