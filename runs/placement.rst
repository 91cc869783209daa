Placement of the current RTL
============================

Run p11 places the RTL with its default of CAC_CANDIDATES = 17, at density
0.50 and seed 1: 46,112 synthesized cells, 48,033 placed cells and 3,902 taps,
on a core of 233.82 x 154.44 um at 52% utilization, 15.6% of the cells SLVT.
Every path meets the clock at SS with OCV and uncertainty, on ideal clocks:

::

    group              wns_ps       tns_ps
    asynchronous        918.8          0.0
    clk_fab             576.2          0.0
    clk_pix              22.0          0.0
    path delay          848.5          0.0
    hold (ideal)         -6.8

The netlist is the one of run p09, so the figures are the same. Run p10 placed
the same RTL at CAC_CANDIDATES = 9 and met the clock with 60.4 ps.

.. image:: placement.png

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
   * - 22.0
     - ``u_resample.g_lane[1].g_channel[0].offset_dup1_s21[1]``
     - ``u_resample.g_lane[1].g_channel[0].centre_term_s22[13]``
   * - 25.7
     - ``u_resample.g_lane[1].g_channel[1].offset_dup1_s21[0]``
     - ``u_resample.g_lane[1].g_channel[1].side_term_s22[14]``
   * - 59.8
     - ``u_cac_estimate.g_lane[1].g_channel[1].curve_s17[2][3]``
     - ``u_cac_estimate.g_lane[1].g_channel[1].cost_s18[6][7]``
   * - 63.6
     - ``u_cac_estimate.g_lane[1].g_channel[1].a_p1_s17[1]``
     - ``u_cac_estimate.g_lane[1].g_channel[1].cost_s18[11][12]``
   * - 68.0
     - ``u_gradient.g_lane[1].gv_s05[4]``
     - ``u_gradient.g_lane[1].dirstr_s06[1]``

The worst path runs from the winning-offset copy through the tap select into
a chain of ten full adders whose carries ripple (FAx1 CON to CON) to bit 13 of
the centre term. At CAC_CANDIDATES = 9 the same stage had 69 ps, and the list
was led by the minimum select from ``cost_s18`` to ``kept_winner_s19`` (60 ps).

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
     - 344
     - s12
     - 852
   * - s01
     - 635
     - s13
     - 789
   * - s02
     - 650
     - s14
     - 666
   * - s03
     - 472
     - s15
     - 496
   * - s04
     - 871
     - s16
     - 743
   * - s05
     - 776
     - s17
     - 860
   * - s06
     - 856
     - s18
     - 885
   * - s07
     - 851
     - s19
     - 863
   * - s08
     - 719
     - s20
     - 860
   * - s09
     - 743
     - s21
     - 603
   * - s10
     - 836
     - s22
     - 921
   * - s11
     - 830
     - s23
     - 801

Stages s03 (472 ps) and s15 (496 ps) are under 60% of the period, and s21
(603 ps) is at the limit. s00 holds the input port registers, which the rule
leaves out.

Congestion
----------

A trial global route on M2 to M7 ends with no overflow, 454 mm of wire and
14% of the tracks used. The tightest spot, at 93% of what detailed routing can
fill, is at (160, 110) um, over the third RGB column where its two SRAMs meet.
The estimated congestion map shows demand at the pin edges that face the raw
and RGB channels and nowhere in the south band, so no SRAM or channel was
moved.

.. image:: placement_congestion.png

The two nets with the largest fan-outs, 4,936 and 3,895 pins, are the
gated clocks behind the pipeline and CAC clock gates, which the clock tree will
buffer. Placement repair has already given ``scan_en`` a buffer tree.

Not checked yet: the clock tree, hold at FF, routing and its DRC, the port
register skew, register fan-out after placement and IR drop.
