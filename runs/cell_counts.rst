Cell counts by CAC candidates
=============================

The block is planned at about 48,000 placed cells, and CAC_CANDIDATES is the
parameter that moves its size. The RTL was synthesized once for each allowed
value with ``make cell-counts``, and each netlist was placed with the same flow
settings (density 0.50, seed 1). Placed cells exclude taps and SRAMs, as the
sign-off placement figure does; they include the scan flops and the buffers of
placement repair.

.. list-table::
   :header-rows: 1

   * - CAC_CANDIDATES
     - Synthesized cells
     - Registers
     - Placed cells
     - Taps
     - SLVT share
     - Core (um)
     - WNS (ps)
   * - 5
     - 30,756
     - 9,457
     - 32,228
     - 3,577
     - 5.7 %
     - 219.24 x 144.72
     - 4.5
   * - 9
     - 35,344
     - 9,721
     - 37,273
     - 3,649
     - 12.1 %
     - 224.10 x 147.96
     - 60.4
   * - 17
     - 46,112
     - 10,361
     - 48,033
     - 3,902
     - 15.6 %
     - 233.82 x 154.44
     - 22.0

The RTL was still landing between the runs, so the synthesized counts differ
by a few hundred cells from one run to the next; the ranking did not change.

Result: CAC_CANDIDATES = 17 comes nearest 48,000 placed cells (48,033), and
meets the clock at placement with 22 ps to spare. With 9, the placed design
is 10,700 cells short. The clock tree and hold buffers will add a few thousand
cells to every value alike.

The flow synthesizes with the RTL's default, so that the netlist stays on the
parameters that the bench and sign-off elaborate. The default has since become
17, and the flow followed it without a setting of its own (run p11).

These counts come from synthesis aiming at the sign-off derate. With the
margin it has aimed at since (a late derate of 1.10, run p13), CAC_CANDIDATES
= 17 gives 45,784 synthesized and 47,615 placed cells.

Not checked: routing, hold and the clock tree for any of the three.
