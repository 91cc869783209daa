Closure on the 54% outline
==========================

The frozen outline of the RTL freeze came from the synthesized area grown by
1.25, which left the routed r06 at 51.8%. The outline was derived again from
r06's routed area at 54% (specification, section Frozen figures), taken
through routing, and closed by class. Every run here was made with
``make route`` on 8 threads from a clean build folder or from the stage that
changed. Timing in the table is the flow's final report on extracted wires,
except in the sign-off columns, which are ``signoff run --only
slack,electrical``.

Runs
----

- r06 again: the layout of r06 rebuilt on this machine at commit b1a8b0f, with
  the same figures as before (s21 at 660.9 ps, SRAM lead 44.2 ps at FF,
  utilization 51.8%). It served for the new checks' failing tries.
- r07: the new outline, 560 rows by 4,240 sites (commit 2e499e6).
- r08: soft blockages 6 um wide beside each SRAM pin edge (commit 121994f),
  read on the routed database before any ECO.
- r09a to r09c: the new ECO stage on r08, with a hold margin of 14 or 12 ps,
  and with or without padding of ends that already meet the margin.
- r09: the ECO stage with a 14 ps margin, padding only the ends under it
  (commit 92993a0). This is the closing layout.
- r10: r09 with the pin-edge bands reaching 4 um past each SRAM's ends. Not
  kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Sign-off setup / hold (ps)
     - First-route overflow, tracks on edges
     - Overflow after the main rounds
     - Hold cells added by the ECO
     - Standard cells
     - Utilization
   * - r06 again
     - 30.3
     - 12.0
     - 37.2 / 11.0 (recorded r06)
     - 4,948 on 2,509
     - 8
     - no ECO
     - 49,319
     - 51.8%
   * - r07
     - 32.5
     - 9.9
     - not run
     - 4,857 on 2,321
     - 9
     - no ECO
     - 49,437
     - 54.0%
   * - r08
     - 30.2
     - 4.7
     - not run
     - 3,173 on 2,047
     - 6, then 1 in the incremental route
     - no ECO
     - not read
     - not read
   * - r09a, 14 ps, pads all near ends
     - 30.1
     - 15.2
     - not run
     - as r08
     - as r08
     - 1,483, and 266 resized
     - 51,224
     - 54.5%
   * - r09b, 12 ps, pads all near ends
     - 30.1
     - 14.4
     - not run
     - as r08
     - as r08
     - 1,272
     - not read
     - not read
   * - r09c, 12 ps, pads misses only
     - 30.2
     - 12.4
     - 37.7 / 9.8
     - as r08
     - as r08
     - 4
     - 49,745
     - 54.1%
   * - r09, 14 ps, pads misses only
     - 30.2
     - 14.1
     - 37.7 / 13.1
     - as r08
     - as r08
     - 53
     - 49,794
     - 54.1%
   * - r10
     - 45.1
     - 14.1
     - 54.8 / 12.3
     - 3,075 on 1,857
     - 4, then 1
     - 50
     - 49,470
     - 54.1%

Every run's final global route had no overflow on any layer, and every
detailed route ended with 0 violations.

Global route overflow
---------------------

The overflow of 8 that the run table gave for r05 and r06 is the router's
count after its main rounds, not the final one. Its extra rounds removed it
each time, and the final congestion report of every
run had 0 on every layer, so detailed routing always started from a clean
global route. The 8 edges were still a sign of where the wiring was tight. To
see them, the global route of r06's database ran once more with
``-congestion_iterations 0 -allow_congestion`` and a congestion report
(a scratch script, not kept). Each edge was one track over the capacity that
the 25% layer adjustment leaves, and each still had free real tracks:

- four vertical M3 edges beside the RGB SRAMs' west pin edge, at x = 137.4 um
  and y = 94 to 97 um, and one beside the raw SRAMs' pin edge;
- two horizontal edges at the south edge, among the port pins' wires;
- one horizontal edge under the fifth RGB SRAM.

On the new outline, r07 had 9, five of them vertical M3 edges along the raw
SRAMs' east pin edge at x = 35.9 to 39.9 um, where the router also named its
tightest area (37.6, 63.8 um, 94% of what detailed routing can fill). The
cause is that placement packs cells up to the 2 um halo of an edge that holds
264 pins, and their own wires then take the M2 and M3 tracks that the pin
wires need to turn along the edge. The fix is a soft blockage, 6 um wide,
beside every pin edge (r08): the first routes' overflow fell from 4,857 to
3,173 tracks and the edges short of tracks from 808 to 676, and no overflow
was left along the pin edges. The six edges left after the main rounds lie at
SRAM corners, in the 1.08 um gap between the tiers of the middle RGB column,
and one in the CAC logic, each one track over.

r10 tried to clear the corners too by letting the bands reach 4 um past each
SRAM's ends. It cut the first routes' overflow to 3,075 tracks and left 4
edges, two at the lower corner of the second raw SRAM and one in the RGB tier
gap, and its setup came out 17 ps better. But its global route's hold repair
padded one SRAM input (``hold6843`` on ``u_raw_mem1`` ``wd_in[169]``), so the
SRAM input hold cell check failed, and r10 was not kept.

ECO stage
---------

After detailed routing, r08 had 4.7 ps of hold at FF on its extracted wires:
``pix_in_valid`` into ``u_top.valid_s01`` went from the global route's 11 ps
to 4.7 ps once extracted. The new ``eco`` stage times the routed design on its
extraction, repairs setup and hold with ``scan_en`` free, legalizes the new and
resized cells with every other cell held, and routes again incrementally
(``flow/eco.tcl``). With the hold repair's default, which also pads ends that
already meet the margin, it added 1,483 buffers at 14 ps and 1,272 at 12 ps,
for only 52 and 3 ends under those margins, most of them on shift paths into
scan inputs (898 of the 1,272 fed an SI pin). Padding only the ends under the
margin added 4 buffers at 12 ps, and sign-off then read +9.8 ps at FF on
``scan_in[8]`` into ``u_top.be_sof_s20``, where the flow had read over 12 ps:
sign-off counts the port budget from a reference register of its own. At
14 ps the stage added 53 buffers and sign-off read +13.1 ps.

Worst paths of r09
------------------

From sign-off's slack check of r09:

::

    setup/func/SS  0.037696 ns  u_top.u_cac_estimate.g_lane[0].g_channel[0].curve_s17[1][3] to ...cost_s18[5][7]
    setup/shift/SS 0.279167 ns  rst_pix_n to u_top.u_frame_ctrl.rx_next[14]
    hold/func/SS   0.031557 ns  u_top.u_interpolate.g_lane[1].gv_s05[0] to ...centre_s05[11]/SI
    hold/func/FF   0.013099 ns  u_top.u_cac_estimate.g_lane[1].tap_m1_s16[3] to ...a_p1_s16[9]/SI
    output_hold/func/FF  0.047342 ns  u_top.pix_out_data0[23] to pix_out_data0[23]
    slew/func/SS   0 pins over; worst u_top.u_raw_buffer.row_s02[4][23]/D 0.1914 ns (at most 0.32)
    capacitance/func/FF  0 pins over; worst _052106_/Y 10.52 fF (at most 23.04)

The setup path is the cost sum of the CAC estimator, stage s18, as in r06.
The worst ``clk_fab`` path in sign-off's setup report at SS, into
``u_regs.data_select[5]``, has 617 ps. In the shift mode the worst setup path
is the pixel reset into the frame sequencer, with 279 ps against its 1 ns
maximum delay, and hold is the same as in the functional mode.
The worst hold paths are scan shift paths between neighbouring flops, where
hold repair has left the 10 to 14 ps that its margins ask. No slew,
capacitance or fanout limit is broken, in either mode at any corner.

Own checks of r09
-----------------

``make checks`` on the final database of r09:

::

    PASS SLVT share: 9.8% (4862 of 49794 standard cells), limit 28%
    PASS insertion at SS: 240.7 ps at the latest of 9540 registers, mean 235.9 ps, limit 300 ps
    PASS port register skew at SS: 9.5 ps over 184 registers (227.3 to 236.9 ps), limit 30 ps
    PASS utilization: 54.1% (cells 7851 um2, SRAMs 10893 um2, core 228.96 x 151.20 um), planned 54%, allowed 53% to 55%
    PASS SRAM input hold at FF before hold repair: worst 26.1 ps at u_top.u_rgb_buffer.u_rgb_mem4.u_macro/wd_in[34], 0 of 1720 pins below 0
    PASS hold cells on SRAM input nets: 0, over 1848 SRAM input pins (3758 hold cells in the block)
    PASS s21  635.6 ps  u_top.u_cac_estimate.g_lane[1].taps_s20[50] -> u_top.u_resample.g_lane[1].green_high_s21[3]

The SRAM lead, now printed without a verdict, was 81.6 ps at SS and 50.9 ps
at FF.

The tightened utilization check (53% to 55%) failed on the rebuilt r06, as it
must:

::

    FAIL utilization: 51.8% (cells 7804 um2, SRAMs 10893 um2, core 233.82 x 154.44 um), planned 54%, allowed 53% to 55%

Not run
-------

- r07, r08 and the ECO variants r09a and r09b were judged on the flow's own
  report, without sign-off.
- The congestion maps of r07 to r10 were read as the router's congestion
  reports, not as pictures.
- The whole sign-off of r09 is recorded in the run table (`Runs <README.rst>`_)
  and in runs/signoff.csv.
