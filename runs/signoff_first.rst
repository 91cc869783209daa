First whole sign-off run
========================

``make signoff`` builds the block from synthesis to GDS and runs every
sign-off check in both modes at SS, TT and FF. The first run, on the layout
of r02, took 26 minutes with ``-j 8`` and failed two checks:

::

    FAIL  electrical   12 of 13 items passed, 454 s
          fail port_buffers: 24 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 19 more
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sechura_cfa: run once with --record, and commit it
    SIGNOFF FAIL sechura_cfa (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Causes and fixes:

- The flow never buffered the ports. Most inputs happened to get a hold or
  repair buffer next to the pin, but the AHB address, select, transfer and
  size bits went straight into decode logic. The repair step now runs
  ``buffer_ports`` on inputs and outputs before it repairs timing (run r03),
  which added 75 input and 109 output buffers.
- The ``record`` check compares each run with the figures committed in
  ``runs/signoff.csv``, which did not exist yet. It is written by the next
  whole run with ``make signoff SIGNOFF_OPTIONS=--record``.

The run on r03, with ``--record``, passed every check:

::

    PASS  electrical   13 of 13 items passed, 318 s
    PASS  drc          3 of 3 items passed, 1315 s
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
    SIGNOFF PASS sechura_cfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds its main figures, so later runs are held within
2% of them.

In the first run everything but those two checks passed: timing in both
modes at every corner, the clock checks, LVS, DRC, routing, the drop
analysis, power, the equivalence and gate-level simulation, crossings and
structure. The ``structure`` check still
needs the ``[[allow]]`` entries for the AHB bits that the register map leaves
unused (16 constant outputs and 17 unread inputs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Setup slack, func, SS (ps)
     - 52.7
     - 40.4
   * - Hold slack, func and shift, FF (ps)
     - 9.3
     - 9.2
   * - Mean ``clk_pix`` arrival at SS, TT, FF (ps)
     - 226.6, 175.5, 148.8
     - 227.4, 175.9, 149.2
   * - Mean ``clk_fab`` arrival at SS, TT, FF (ps)
     - 76.4, 58.1, 48.2
     - 76.2, 58.0, 48.2
   * - Port register skew, worst of both clocks (ps)
     - 9.4
     - 10.8
   * - Clock slew at the registers, TT (ps)
     - 40.5
     - 39.9
   * - Ports on logic with no buffer
     - 24
     - 0
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD (%)
     - 1.24
     - 1.24
   * - Power (mW)
     - 68.0
     - 68.0
   * - Placed cells
     - 52,708
     - 52,923
   * - Signal wire (mm)
     - 361
     - 360

The limits are 50 ps of port register skew on ``clk_pix`` and 100 ps on
``clk_fab``, 60 ps of clock slew at TT and 2.5% of drop. The SRAMs take
30.4 mW of the power. Setup slack fell by 12 ps from r02 to r03, though the
worst path lies inside the CAC estimator (``curve_s17`` to ``cost_s18``) and
touches no port.

Sign-off extracts the layout itself and times ``clk_pix`` about 20 ps earlier
than the flow's own extraction at SS (226.6 against 246.3 ps). Its worst setup
path is in the resampler and its worst hold paths end on scan inputs, where
the shift paths meet hold by 9.3 ps at FF against 12.9 ps in the flow.

The flow's DRC count covers only what the router checks. The deck's stock
markers (35,947, those that stock ASAP7 blocks also raise) are counted apart
and are not faults of this layout.

Not checked
-----------

- The SRAM has no layout in the kit: LVS and DRC take it as a black box at its
  LEF pins, and its power is only what its Liberty view and the 1.5 mW per
  SRAM of the configuration state.
- The shift mode's crossings were not searched, and the pixel reset entry in
  shift mode stands on its written reason.
- 682 of 33,135 compare points of the RTL check rest on random simulation.
- The deck ran on a fifth of the die's 10 um windows, as it does for every
  die of this size; other windows are not checked.
