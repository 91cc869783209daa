First early sign-off run
========================

The first ``signoff run --early`` on the stitched placement failed three of
its five checks:

::

    FAIL  constrained  17 of 19 items passed
          fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
          fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
    FAIL  exceptions   1 of 3 items passed
          fail reasons: 2 of 22 exceptions have no reason ...: set_max_delay at constraints/shift.sdc:74, ...
          fail paths: 2 of 22 exceptions match no path in any mode: set_false_path at constraints/func.sdc:48, ...
    FAIL  sdc          17 of 21 items passed
          fail derate/func: fakeram7_64x256 -early -cell_check: the derate helps, by 10%
          fail input_delay/shift: ahb_haddr[0], ...: no [[timing.port]] gives input_ns ...

Causes and fixes:

- In the functional mode the scan ports had false paths instead of budgets.
  A port without a delay starts or ends no timed path, so the false paths
  matched nothing and the ports counted as unconstrained. They now get the
  budgets of their chain's clock (400 and 450 ps on ``clk_pix``, 1,000 ps on
  ``clk_fab``), with matching ``[[timing.port]]`` entries in percent of the
  period.
- Two exceptions in the shift constraints had their comment two paragraphs
  up. Each group of exceptions now has its reason right above it.
- An early derate of 0.90 on the SRAM's timing checks shortens its hold
  check, which helps. The SRAM keeps its 10% derate on cell delays only.
- The shift mode sets port delays that no ``[[timing.port]]`` entry covered.
  The configuration now has shift-mode entries with the functional budgets for
  the pixel and AHB ports and a fifth of the period for the scan ports.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - constrained
     - 17 of 19
     - 19 of 19
   * - exceptions
     - 1 of 3
     - 3 of 3
   * - sdc
     - 17 of 21
     - 21 of 21
   * - placement (taps)
     - 2 of 2
     - 2 of 2

After the fixes the early run ends in ``SIGNOFF PARTIAL`` with all five checks
passed; it takes about 2.5 minutes.

A run of ``crossings`` and ``structure`` on the legalized placement, with a
configuration in the build folder pointing at its DEF, passed the crossings (6
of 6 items, the shift-mode reset entry taken on its reason) and showed 16
constant and 17 unread AHB bits that the register map leaves unused. These are
now listed under ``[[allow]]``, after which ``structure`` passes 7 of 7.
