Scan shift and reset checks
===========================

Both checks ran on the build of CAC_CANDIDATES = 17: the legalized netlist of
47,622 cells (51,524 with taps) for the scan shift, and the RTL and the
synthesized netlist for the reset check.

Scan shift
----------

``make scan-shift`` first traces every chain of the netlist from
``scan_in[i]`` to ``scan_out[i]``, through any buffers and inverters between
flops, and counts its flops and inversions. The trace also requires each scan
flop to be in exactly one chain of its own clock, the 15 pixel chains to be
within ``SCAN_BALANCE`` of each other, and the one fabric chain to hold every
``clk_fab`` scan flop. The simulation then runs with ``scan_en`` and
``scan_mode`` at 1 and both clocks at 10 ns. Each chain shifts a walking one,
a walking zero and a pseudo-random run, placed differently on each chain, and
``scan_out`` must repeat every bit after the traced length, inverted where the
trace says so. The bench also measures each length and inversion from where
the walking one comes out, and these must agree with the trace.

All 10,359 scan flops are in a chain. The two flops of the pixel reset
synchronizer have no scan twin and stay out. The kit's scan flop has only an
inverted output, and placement repair put buffers into some chains but no
inverter, so a chain inverts exactly when its length is odd.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - scan_out inverted
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk_pix``
     - 680
     - no
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk_pix``
     - 679
     - yes
   * - 15
     - ``clk_fab``
     - 166
     - no

::

    chain  clock    length  inverts  seen length  seen inverts  mismatches
        0  clk_pix     680       no          680            no           0
        2  clk_pix     679      yes          679           yes           0
       15  clk_fab     166       no          166            no           0
    2848 shift cycles of 10.0 ns on each chain
    scan shift: passed

The target took 4.3 s, of which about 2 s is the trace.

Reset check
-----------

``make x-check`` runs the RTL and then the synthesized netlist with every
input known and every flop unknown. Both resets are low from the start and
are released after 16 ``clk_fab`` cycles. The clocks run at their functional
periods, 0.3 ns apart. After a long idle stretch the bench reads COL, which
must return 0xE4 with OKAY and no wait state. From just after each domain's
first clock edge in reset, the outputs are looked at after every clock edge
and input change, and none of them may be X or Z. The bench also fails if no
output of a domain is unknown before the first edge, since a run that starts
from known flops would prove nothing.

::

    636 clk_pix and 318 clk_fab cycles, the first 16 clk_fab cycles in reset, 1907 looks
    x check: passed

Both runs together took about a second.

Bad inputs
----------

Each bad input was a scratch copy in the build folder, and none is committed.
The broken netlists were also run through the simulation alone with the chain
table of the sound netlist, to see that the shift itself fails and not only
the trace.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Caught by
     - What was seen
   * - Scan inputs of the 301st flops of chains 3 and 7 swapped
     - trace
     - ``FAIL chain 3 is broken: ends at scan_out[7]``, and the same for chain 7
   * - The same netlist
     - simulation alone
     - chains 3 and 7 seen at 700 and 660 flops, 333 wrong samples on each
   * - Scan input of the 301st flop of chain 11 left open
     - trace
     - ``FAIL chain 11 is broken``, and 380 scan flops in no chain
   * - The same netlist
     - simulation alone
     - ``scan_out[11]`` X from cycle 680 on, 2,168 wrong samples
   * - ``error_second`` of the register file without its reset
     - reset check, RTL
     - ``1.350 ns: ahb_hresp is x``, unknown until the first ``clk_fab`` edge
       after the reset is released
   * - The same RTL through the flow's synthesis
     - reset check, netlist
     - the same as the RTL
   * - The data enables of the output registers without their reset
     - reset check, RTL
     - ``pix_out_data0`` and ``pix_out_data1`` X for the first two ``clk_pix``
       cycles of the reset

Not checked
-----------

The shift ran on the legalized netlist, before the clock tree. Every run is
zero-delay, so neither check says anything about timing, and the shift does
not capture. The reset check covers idle cycles and one read, not frames.
