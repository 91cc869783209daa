First routed runs
=================

Runs r01 and r02 take the p13 placement through the clock trees, timing
repair at SS and FF, global and detailed routing, fill and the GDS merge
(``make route``). The whole flow from synthesis to GDS takes about four
minutes on 8 threads, detailed routing about 10 s of it.

Clock trees
-----------

Both clocks get BUFx12f trees in SLVT, with a BUFx16f root, clock wires
estimated as M5 and a skew bound of 25 ps. Before the tree the three pixel
clock gates stood at the south edge beside their enable logic, while their
4,900, 3,900 and 470 registers spread over the die; each gate now moves to the
middle of its registers first.

The SRAM clock pins come off ``clk_pix`` before the tree is built. Afterwards
each SRAM gets a BUFx12f beside its clock pin, and one BUFx16f drives the
seven from a net of the trunk. The flow tries every trunk net early enough,
with the branch buffer at the tap or amid the SRAMs, and keeps the try with
the least lead above 80 ps at SS:

::

    SRAM tap clknet_0_clk_pix at 56.1 ps, branch at 64.5 35.1 um: lead 16.0 ps
    SRAM tap clknet_0_clk_pix at 56.1 ps, branch at 107.1 135.9 um: lead 73.4 ps
    SRAM tap clknet_leaf_0_clk_pix at 85.8 ps, branch at 105.1 69.7 um: lead 19.5 ps
    SRAM tap clknet_leaf_0_clk_pix at 85.8 ps, branch at 107.1 135.9 um: lead 51.6 ps
    ...
    SRAM tap kept: clknet_0_clk_pix, lead 73.3 ps

No try reached 80 ps. A branch buffer left at the tap has to drive about
400 um of wire to the seven SRAMs, which costs over 100 ps; amid the SRAMs
the long wire hangs on the root net instead, where it delays every register
alike. The branch therefore taps the root buffer's output.

Figures of r02 on extracted wires (``final_clocks.rpt``). Latencies are the
mean of early and late, as sign-off takes them; the port skew is the largest
distance of a register on a port path from the mean; the SRAM lead is the
least over the seven SRAMs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Range (ps)
     - Port registers
     - Port skew (ps)
     - SRAM lead (ps)
   * - ``clk_pix``
     - SS
     - 10,195
     - 246.3
     - 238.8 to 258.2
     - 209
     - 5.3
     - 73.3
   * - ``clk_pix``
     - FF
     - 10,195
     - 162.9
     - 153.2 to 181.9
     - 209
     - 7.3
     - 40.3
   * - ``clk_fab``
     - SS
     - 166
     - 79.2
     - 74.1 to 87.9
     - 87
     - 8.7
     -
   * - ``clk_fab``
     - FF
     - 166
     - 49.6
     - 47.3 to 53.4
     - 87
     - 3.8
     -

The lead shrinks to 40 ps at FF, short of the 50 ps hold of the SRAM inputs,
so hold repair still pads some of those paths.

Repair
------

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the mean register arrival. Setup is repaired with
a 10 ps margin and hold with 15 ps, at SS and FF together. ``scan_en`` is left
free during repair, so the shift paths, each a flop straight into its
neighbour's scan input, are padded with the functional ones; the reports are
taken with it held at 0 again. Hold repair added 4,221 buffers after the tree
and 863 more on the global routes, nearly all on scan inputs.

r01: shorts at the stacked SRAMs
--------------------------------

r01 routed globally without overflow but detailed routing stopped with 8
violations (the router's own lines are in ``tools/logs/route.txt``), all on M4
where an upper SRAM sits on the lower one of its column:

::

    violation type: Short
        srcs: net:_010361_ inst:u_top.u_raw_buffer.u_raw_mem0.u_macro
        bbox = (35.3650, 109.8240) - (35.4100, 109.8480) on Layer M4
    violation type: Metal Spacing
        srcs: net:_010361_ net:VSS
        bbox = (35.3140, 109.8240) - (35.3650, 109.8480) on Layer M4

Each of the three nets is ``rd_out[0]`` of an upper SRAM. That pin is the
lowest of the macro, one M4 track above its M4 supply bar, and with the two
tiers abutted the only way out runs along the lower SRAM's edge. The east
column, which has no lower SRAM, routed clean. The macro step now leaves
``MACRO_TIER_GAP`` = 1.08 um between the tiers, and r02 routes with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Router violations
     - 8
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Setup WNS at SS, global routes (ps)
     - 28.4
     - 36.2
   * - Hold WNS at FF, global routes (ps)
     - 11.0
     - 11.0
   * - Tightest global route cell
     - 94%
     - 88%

r02
---

On extracted wires after fill, with ``scan_en`` held at 0:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - SS
     - 35.5
     - 0
     - 26.2
   * - FF
     - 302.5
     - 0
     - 12.9

The global route used 14% of the tracks on M2 to M7, 464 mm of wire. There
are 52,715 cells besides fill and taps, 5,100 more than at placement, and the
cell area is 19,233 um2 (53%). No slew, capacitance or fan-out limit is
broken.

.. image:: layout.png

The picture, of r03 (r02 with a buffer at every port), shows the SRAMs and
the M7 wiring, which is densest over the raw and RGB channels.
