Pixel reset tree
================

``rst_pix_n`` clears the two flops of the pixel reset synchronizer at once. Up to
commit 58c9832 the second of them drove, through the scan bypass multiplexer and a
buffer tree, the synchronous reset of every pixel flop, every pixel clock-gate enable
and the output valid logic. An assertion shortly before a ``clk_pix`` edge therefore
reached those inputs at arbitrary times within the cycle, and static timing, which
times only the synchronizer's clocked release, could not see it.

The check is ``scripts/reset_tree.py`` (``make check-reset-tree``). It finds the flops with
an asynchronous set or reset pin and checks that their outputs, through buffers and
inverters only, reach nothing but flop data pins, and that the first plain flop after
them does the same. CI runs it on the placed netlist and ``make signoff`` on the final
one.

Run on the placed netlist of commit 58c9832, before the fix, it failed as it should:

::

    synchronizer flops: u_reset_sync.reset_stage1_n$_DFF_PN0_, u_reset_sync.reset_stage2_n$_DFF_PN0_
    first plain stage: none
    second plain stage: none
    FAIL  u_reset_sync.reset_stage2_n$_DFF_PN0_ reaches _053462_/B2 (AO32x1_ASAP7_75t_L)
    FAIL  the synchronizer drives no plain flop

The AO32 cell is the scan bypass multiplexer. Two plain flops now follow the
synchronizer, and the second one drives the bypass multiplexer and everything behind it.
On the placed netlist of the fix:

::

    synchronizer flops: u_reset_sync.reset_stage1_n$_DFF_PN0_, u_reset_sync.reset_stage2_n$_DFF_PN0_
    first plain stage: u_reset_sync.reset_stage3_n$_DFF_P_
    second plain stage: u_reset_sync.reset_stage4_n$_DFF_P_
    reset tree: passed

The fix delays the reset's effect by two cycles. Outputs now go to 0 at the third
``clk_pix`` edge after ``rst_pix_n`` falls, the release takes four edges, and
``T_REFRESH`` grew from 24 to 26 cycles (specification, section Resets).
