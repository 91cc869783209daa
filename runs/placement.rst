Placement of the current RTL
============================

Run p13 places the RTL with its default of CAC_CANDIDATES = 17, at density
0.50 and seed 1: 45,784 synthesized cells, 47,615 placed cells and 3,902 taps,
on a core of 233.82 x 154.44 um at 52% utilization, 11.7% of the cells SLVT.
Every path meets the clock at SS with OCV and uncertainty, on ideal clocks:

::

    group              wns_ps       tns_ps
    asynchronous        848.0          0.0
    clk_fab             580.3          0.0
    clk_pix              47.6          0.0
    path delay          811.0          0.0
    hold (ideal)         -6.6

.. image:: placement.png

How it got here
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS clk_pix (ps)
     - Worst path ends in
   * - p10
     - CAC_CANDIDATES = 9
     - 60.4
     - ``kept_winner_s19``
   * - p11
     - RTL default becomes 17
     - 22.0
     - ``u_resample ... centre_term_s22``
   * - p12
     - pins a track clear of the M5 straps
     - 15.9
     - ``u_cac_estimate ... curve_s17``
   * - p13
     - synthesis aims at a late derate of 1.10
     - 47.6
     - ``u_cac_estimate ... curve_s17``

In p11 and p12 the worst paths ended in a chain of ten to twelve full adders
whose carries ripple from one to the next (FAx1 CON to CON). Synthesis builds
adders only as fast as its own estimate needs, and met that estimate with no
slack to spare, so the wires of placement made these chains the critical
paths; moving a few pins was enough to move the worst path by 6 ps. With
synthesis aiming 5% above the sign-off derate, the chains come out shorter,
the slack rises by 32 ps and the netlist has 328 fewer cells. The p12 step
itself only changed pin positions, and its 6 ps loss is the placer's noise,
which the density study found to be about 8 ps at this density.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - 47.6
     - ``u_cac_estimate.g_lane[0].class_dup0_s16[0]``
     - ``u_cac_estimate.g_lane[0].g_channel[1].curve_s17[0][12]``
   * - 51.4
     - ``u_cac_estimate.g_lane[1].g_channel[1].cost_s18[13][2]``
     - ``u_cac_estimate.g_lane[1].g_channel[1].kept_cost_s19[3][2]``
   * - 59.2
     - ``u_cac_estimate.g_lane[1].g_channel[0].curve_s17[1][2]``
     - ``u_cac_estimate.g_lane[1].g_channel[0].cost_s18[12][13]``
   * - 60.9
     - ``u_cac_estimate.g_lane[0].g_channel[0].a_m1_s17[0]``
     - ``u_cac_estimate.g_lane[0].g_channel[0].cost_s18[10][13]``
   * - 61.9
     - ``u_cac_estimate.g_lane[0].g_channel[0].curve_s17[1][4]``
     - ``u_cac_estimate.g_lane[0].g_channel[0].cost_s18[11][8]``

All ten worst ``clk_pix`` paths lie in the CAC estimator: the direction class
copy into the curve terms (s16 to s17), the candidate costs (s17 to s18) and
the minimum select (s18 to s19).

Stage balance
-------------

Latest arrival at the registers of each stage (``_sNN``), against the 600 ps
that the balance rule asks for; the arrival includes the launching flop's
clock-to-output of about 66 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ps)
     - Stage
     - Arrival (ps)
   * - s00
     - 362
     - s12
     - 847
   * - s01
     - 717
     - s13
     - 787
   * - s02
     - 752
     - s14
     - 593
   * - s03
     - 475
     - s15
     - 531
   * - s04
     - 847
     - s16
     - 718
   * - s05
     - 776
     - s17
     - 893
   * - s06
     - 820
     - s18
     - 886
   * - s07
     - 857
     - s19
     - 881
   * - s08
     - 699
     - s20
     - 863
   * - s09
     - 752
     - s21
     - 637
   * - s10
     - 840
     - s22
     - 855
   * - s11
     - 833
     - s23
     - 804

Stages s03 (475 ps), s15 (531 ps) and s14 (593 ps) are under 60% of the
period. s00 holds the input port registers, which the rule leaves out.

Congestion
----------

A trial global route on M2 to M7 ends with no overflow, 454 mm of wire and
14% of the tracks used. The tightest spot, at 95% of what detailed routing can
fill, is at (38, 69) um, at the foot of the raw SRAM column's pin edge. The
estimated congestion map shows demand at the pin edges that face the raw and
RGB channels and nowhere in the south band, so no SRAM or channel was moved.

.. image:: placement_congestion.png

The two nets with the largest fan-outs, about 4,900 and 3,900 pins, are the
gated clocks behind the pipeline and CAC clock gates, which the clock tree will
buffer. Placement repair has already given ``scan_en`` a buffer tree.

Not checked yet: the clock tree, hold at FF, routing and its DRC, the port
register skew, register fan-out after placement and IR drop.
