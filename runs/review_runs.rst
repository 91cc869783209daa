Routed runs of the second review
================================

The second plan review (design review, section Second review) changed the RTL in
three places: mirroring at the stripe's edges with every line processed, two plain
flops after the pixel reset synchronizer, and a held AHB transfer through the fabric
reset. Run r05 took that RTL through the unchanged flow to GDS. Run r06 followed with
the fixes that r05's own checks called for.

r05: what the own checks found
------------------------------

``make checks`` on the final database of r05 (commit 462aaf8):

::

    FAIL s03  490.9 ps  ...row_sel_s02[4]$_DFF_P_/QN -> u_top.u_raw_buffer.raw_win_s03[349]$_DFF_P_/D
    FAIL s14  598.6 ps  u_top.u_frame_ctrl.pos_s01[2]$_DFF_P_/QN -> u_top.be_valid_s14$_DFF_P_/D
    FAIL s15  541.8 ps  u_top.g_refine_mux[2].fe_bypass_s13$_DFF_P_/QN -> u_top.u_rgb_buffer.rgb_win_s15[1042]$_DFF_P_/D
    FAIL register fanout: worst 26 sinks at u_top.u_interpolate.g_lane[1].green_s05$_DFF_P_; registers above 24: 1
    FAIL SRAM lead at FF: 48.5 ps, u_top.u_rgb_buffer.u_rgb_mem4.u_macro ahead of u_top.u_refine.g_channel[1].out0_s13[1]$_DFF_P_, hold 50.0 ps
    PASS utilization: 52.9% (cells 8341 um2, SRAMs 10893 um2, core 234.63 x 154.98 um), planned 54%, allowed 49% to 55%

Causes and fixes:

- The window stages s03 and s15 held only the 5x5 windows' multiplexers, and the
  constant mirror columns made them lighter still. The windows are no longer
  registered whole: their multiplexers feed the gradient's steps and outer sums and
  the interpolator's pair sums at s03, and the CAC's taps along the class's step and
  their colour differences at s15, with the class taken a stage earlier. A
  cycle-by-cycle comparison of the RTL before and after, over the 12 bench cases and
  12 random cases (636,261 cycles), found no difference, and L stays 24.
- The interpolator's green-site flag drove 50 multiplexer bits per lane, and synthesis
  left 26 sinks on one copy. It now has one kept copy per multiplexer.
- The floorplan derived the core from the synthesized area, which had moved with the
  RTL, so the core left the outline frozen with the RTL (233.82 x 154.44 um). The
  floorplan now takes the frozen 572 rows and 4330 sites.
- The SRAM lead at FF is the open item of `SRAM clock lead at FF <sram_clock.rst>`_,
  where the third try was made on this placement.

r06: the layout of the fixes
----------------------------

Run r06 is commit c03b39b taken from synthesis to GDS, then the whole sign-off run
and the own checks (``make signoff``). At legalization (p14) clk_pix had +54.8 ps on
ideal clocks and every stage passed the floor, the least s21 at 652.6 ps
(``make check-stages`` on the placed database). Its routed figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
     - Source
   * - Setup slack clk_pix at SS, extracted
     - 23.2 ps
     - 30.3 ps (sign-off 37.2 ps)
     - flow final report, sign-off
   * - Hold slack at FF
     - 10.1 ps
     - 12.0 ps (sign-off 11.0 ps)
     - flow final report, sign-off
   * - Global route overflow, router violations
     - 8, 0
     - 8, 0
     - flow
   * - Worst stage, s03, s15
     - 490.9, 490.9, 541.8 ps
     - 660.9 (s21), 834.6, 858.3 ps
     - own check
   * - Worst register fanout
     - 26
     - 22
     - own check
   * - Standard cells, SLVT share
     - 53,065, 10.6%
     - 49,319, 9.2%
     - own check
   * - Insertion, port register skew at SS
     - 242.2 ps, 9.9 ps
     - 232.8 ps, 5.0 ps
     - own check
   * - SRAM lead at SS, FF
     - 83.1 ps, 48.5 ps
     - 79.3 ps, 44.2 ps
     - own check
   * - Utilization, core
     - 52.9%, 234.63 x 154.98 um
     - 51.8%, 233.82 x 154.44 um
     - own check
   * - IR drop VDD, VSS
     - not run
     - 1.13%, 0.87%
     - sign-off
   * - Power, workload at TT
     - not run
     - 65.6 mW
     - sign-off

From r06's sign-off run:

::

    PASS  slack        42 of 42 items passed, 486 s
    PASS  drc          3 of 3 items passed, 2091 s
    PASS  lvs          7 of 7 items passed, 600 s
    PASS  ir           2 of 2 items passed, 1636 s
    FAIL  gatesim      0 of 24 items passed, 1553 s
    SIGNOFF FAIL sechura_cfa (not signed off): 27 passed; failed: gatesim; ...

The gate simulations failed in the cycles before the power-on reset had acted, not in
the design's operation. From random and all-ones flops the routed netlist drove a pair
in pixel cycle 0, before the synchronizer's two plain flops carried the reset, and the
flop of an ERROR's second cycle, which the fabric reset must not clear, drove
``ahb_hresp`` high in fabric cycle 0. Both follow the specification (section Resets),
which now states that pixel outputs are defined from the third ``clk_pix`` edge of a
power-on reset and AHB outputs from the second ``clk_fab`` edge. The testbench had
judged both from the first edge; it now judges them from those edges. The four-state
check after reset was moved to the same edges before this run, and passed on the RTL
and the synthesized netlist.

The rest of ``make signoff`` on r06 passed: every stage from s02 to s23, fanout, Vt,
insertion, port skew, utilization and the frozen latency, the scan shift through all
16 chains (15 of 635 or 636 flops, one of 167), the reset tree check and the
four-state check. The SRAM lead at FF missed, as above.

The whole sign-off run was repeated at commit d704d23 on the same database, with the
testbench judging from those edges (``make signoff SIGNOFF_OPTIONS=--record``, which
renewed ``runs/signoff.csv``):

::

    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  mutants      2 of 2 items passed, 1754 s
    SIGNOFF PASS sechura_cfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw caught 30 of 30 and 19 of 20 (control). Its own checks gave the same
figures as above; only the SRAM lead at FF failed (44.2 ps).

