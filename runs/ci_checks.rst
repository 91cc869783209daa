CI checks on bad inputs
=======================

``make ci-flow`` must stop on each kind of fault it guards against. One bad
input was made for each, in a scratch copy of the project with the current build
copied in, and the target that should catch it was run. None of these inputs is
committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Caught by
     - What was seen
   * - Output delays of the pixel outputs removed from ``func.sdc``
     - ``gpl`` step (check of untimed endpoints)
     - ``Error: gpl.tcl, 4 75 endpoints or clock pins are untimed, such as pix_out_data0[0]``
   * - ``set_false_path -from [get_ports pix_in_spare]`` added to ``func.sdc``
     - ``floorplan`` step (log check for unmatched constraints)
     - ``[WARNING STA-0366] port 'pix_in_spare' not found`` and
       ``floorplan: a constraint matches nothing``
   * - Fifth RGB SRAM placed MX
     - ``macros`` step (SRAM legality)
     - ``u_top.u_rgb_buffer.u_rgb_mem4.u_macro is placed MX; only R0 and MY are allowed``
   * - Fifth RGB SRAM placed R90
     - ``macros`` step (the layout tool refuses it)
     - ``[ERROR MPL-0034] Cannot place ... outside of the core``
   * - VSS left off the SRAMs by the global connection
     - ``pdn`` step (supply check)
     - ``7 supply pins are not on a supply net, such as u_top.u_raw_buffer.u_raw_mem0.u_macro/VSS``
   * - One AND2 of the placed netlist made an OR2
     - ``make equiv``
     - ``Verdict: NOT-EQUIVALENT (exit 1)``
   * - ``pix_in_eol`` left out of the pixel input budgets
     - ``make early``
     - ``FAIL constrained 18 of 19 items passed ... 1 inputs have no set_input_delay: pix_in_eol``
   * - ``ahb_hresp`` placed on the north edge by the pin script
     - ``make check-floorplan``
     - ``FAIL pin sides 1 pins off the south edge or off M5: ahb_hresp``
   * - Fifth RGB SRAM turned to R90 in the placed DEF
     - ``make check-floorplan``
     - ``FAIL macro orientation not R0 or MY: u_top.u_rgb_buffer.u_rgb_mem4.u_macro R90``

The unconstrained pixel output also makes the early run fail, but the flow
stops first. The early run of the bad budget was made without the lock files,
so its lock check read N/A; the other checks ran as in CI.

The first run of the floorplan check on the global placement (before
legalization) failed its keep-out item with 340 cells inside the SRAM halos.
The placer does not keep cells out of row-less areas, and legalization moves
them onto rows. CI's flow part therefore runs through legalization (about 10
seconds more), and the proof, the early run and the floorplan check all read
the legalized design.

A whole ``make ci-flow`` in a fresh clone, from an empty build, took 3 minutes
9 seconds at CAC_CANDIDATES = 9 and 3 minutes 57 seconds at 17: about 20 s of
synthesis, 40 s of layout, 30 s of proof and 2.5 minutes of the early sign-off
run, with the floorplan check taking 4 s.

Speed grade checks
------------------

The checks that came with the 1.1 GHz grade were each run once on a bad input, at
commit d5c1f30 on run g01. The testbench's new checks of its clock ratio are in the
run record Testbench at both clock ratios.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - What it printed
   * - ``clk_pix`` of the 1100 grade's design description edited to 0.91 ns
     - ``make check-design-descriptions`` (in ``make test``)
     - ``signoff/sechura_cfa_1100.design.json is not what design.json and
       constraints/grade_sechura_cfa_1100.sdc give: run make design-descriptions``
   * - A grade with no pixel period file (``GRADE=sechura_cfa_1200``)
     - every target
     - ``constraints/grade_sechura_cfa_1200.sdc gives no pixel period.  Stop.``
   * - Stage floor raised to 620 ps on g01, whose floor is 545 ps
     - ``make check-stages``
     - ``FAIL s02  618.5 ps`` and ``FAIL s21  612.6 ps``; at 545 ps every stage passes
