Placement of the current RTL
============================

Run p10 places the RTL at CAC_CANDIDATES = 9 with density 0.50 and seed 1:
35,344 synthesized cells, 37,273 placed cells and 3,649 taps, on a core of
224.10 x 147.96 um at 52% utilization. Every ``clk_pix`` path meets the clock
at SS with OCV and uncertainty, on ideal clocks:

::

    group              wns_ps       tns_ps
    asynchronous        921.5          0.0
    clk_fab             596.6          0.0
    clk_pix              60.4          0.0
    path delay          816.6          0.0
    hold (ideal)         -9.3

.. image:: placement.png

Worst paths
-----------

The ten worst ``clk_pix`` paths all lie in the CAC estimator and the
resampler:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - 60.4
     - ``u_cac_estimate.g_lane[1].g_channel[1].cost_s18[1][2]``
     - ``u_cac_estimate.g_lane[1].g_channel[1].kept_winner_s19[0][0]``
   * - 64.7
     - ``u_cac_estimate.g_lane[0].g_channel[0].a_p1_s17[0]``
     - ``u_cac_estimate.g_lane[0].g_channel[0].cost_s18[4][12]``
   * - 69.2
     - ``u_resample.g_lane[1].g_channel[1].offset_dup1_s21[0]``
     - ``u_resample.g_lane[1].g_channel[1].centre_term_s22[13]``
   * - 71.0
     - ``u_cac_estimate.g_lane[1].g_channel[0].curve_s17[1][2]``
     - ``u_cac_estimate.g_lane[1].g_channel[0].cost_s18[6][13]``

The minimum select from ``cost_s18`` to ``kept_winner_s19`` runs through 23
cells, two of them buffers for fan-outs of 13 and 15. In earlier runs the
direction class copy ``class_dup1_s16`` feeding ``curve_s17`` led the list at
56 ps.

Stage balance
-------------

Latest arrival at the registers of each stage (``_sNN``), against the 600 ps
that the balance rule asks for:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival (ps)
     - Stage
     - Arrival (ps)
   * - s00
     - 332
     - s12
     - 833
   * - s01
     - 658
     - s13
     - 777
   * - s02
     - 712
     - s14
     - 634
   * - s03
     - 467
     - s15
     - 524
   * - s04
     - 834
     - s16
     - 718
   * - s05
     - 762
     - s17
     - 857
   * - s06
     - 836
     - s18
     - 877
   * - s07
     - 840
     - s19
     - 881
   * - s08
     - 758
     - s20
     - 595
   * - s09
     - 818
     - s21
     - 624
   * - s10
     - 841
     - s22
     - 875
   * - s11
     - 849
     - s23
     - 830

Stages s03 (467 ps), s15 (524 ps) and s20 (595 ps) are under 60% of the
period. s00 holds the input port registers, which the rule leaves out. The
arrival includes the launching flop's clock-to-output (about 66 ps).

Congestion
----------

A trial global route on M2 to M7 ends with no overflow, 378 mm of wire and
13% of the tracks used. The tightest spot, at 96% of what detailed routing can
fill, is at (38, 63) um, the foot of the raw SRAM column's pin edge. The
estimated congestion map shows the same at the three pin edges that face the
RGB and raw channels, and nowhere in the south band.

.. image:: placement_congestion.png

The two nets with the largest fan-outs, 4,936 and 3,255 pins, are the gated
clocks behind the pipeline and CAC clock gates, which the clock tree will
buffer. Placement repair has already given ``scan_en`` a buffer tree.

Not checked yet: the clock tree, hold at FF, routing and its DRC, the port
register skew, register fan-out after placement and IR drop.
