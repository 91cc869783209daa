Flat timing in a chip
=====================

Release 1.2 handed off both grades with timing views checked port by port against
the layout, and with a chip harness that times each instance's ports through its views
only. Two statements rested on no run of this design: that a top should not count on
more than about 5 ps of the block's hold margin, since flat timing at a top reads hold
inside a block a few picoseconds worse than the block alone, and that the views read
the hold of ``ahb_hrdata`` 5.8 ps (``sechura_cfa``) and 6.95 ps (``sechura_cfa_1100``)
worse than the layout at FF because their early arcs counted the derate twice. This
record times the harness chip flat, replaces the first statement by the measured
margin, and shows that the second had another cause.

The layouts are release 1.2's, r16 and g07 (commit 28c492f), with their netlists, DEF
and GDS unchanged. Every figure below comes from run f01: ``make handoff`` and ``make
check-views`` for each grade, ``make check-harness`` and ``make flat-timing`` at commit
bc41925, on the final databases and sign-off runs of the release 1.2 ``make signoff``
run at tag ``v1.2``. The whole report of run f01, made by ``scripts/flat_timing.py
report``, is runs/flat_f01_report.txt; it was written again from the run's session files
at commit a6c14cb, which adds only its first line, the one that names its maker. The investigation before the change (section The
views' hold at the AHB read data) ran the same layouts at commits f68779f to
1c89c44 in scratch sessions; its figures are those that the section names.

The chip
--------

The chip is the harness's: two ``sechura_cfa`` instances (``u_cfa0``, ``u_cfa1``) and one
``sechura_cfa_1100`` instance (``u_cfa2``), each port of each instance on a chip port of
its own named ``INSTANCE_PORT``. Each instance is its hand-off netlist, with its hand-off
SPEF read under its instance path. The top's own logic is the clock chains below, and
nothing else.

**The top's clock.** The integration notes ask the top to balance its spine so that its
registers at the block's ports are clocked at the arrival at the block's clock pin plus
the mean insertion below it. Each clock of each instance therefore comes from its own
chip port through three BUFx12f_ASAP7_75t_SL buffers: 5 um of wire from the port to
the first, 120 um of M6 to the second and again to the third, which stands at the
block's clock pin and drives the block's own pin net. 120 um is half the block's width,
a segment of a spine along three such blocks, and M6 is the lowest layer above the
block's clock layer. The wires are ladders of six sections with the platform's M6
values (11.86 ohm and 0.176 fF per um), in a SPEF of the top. The chip port is driven
by the BUFx4_ASAP7_75t_L of the block's budgets. At FF the chain brings ``clk_pix`` to
the last buffer's output at 61.4 ps early and 69.6 ps late, with a 9.8 ps slew; at SS
at 87.0 and 99.1 ps, with 17.0 ps.

**Nets across an instance's edge.** The layout tool reads a SPEF under an instance path
only with a hierarchical link, and then gave a net that leaves the instance by a port
no resistance: from ``pix_in_sof`` through its wire to the output of its first buffer
inside the block, 27.2 ps with the block alone, read 13.4 ps. Every such net is therefore written
whole into the top's SPEF from the block's extraction, with the block's port node taken
by the top's pin: the chip port for a data port, the last chain buffer's output for a
clock. The layout tool reports that those nets are given whole and that their parts of
the blocks' files are dropped. 627 nets cross an edge; 51 inputs that no cell reads (``ahb_htrans[0]`` and
``ahb_hwdata[16..31]`` of each instance) have no wire in the block's extraction.

**Constraints.** Each mode and corner is a session of its own: ``func`` and ``shift``
at SS and FF. Each instance's part is its grade's hand-off SDC with every port and clock
given the instance's prefix and every pin and cell pattern its path, so the crossing
bounds stand as in the block. The 5% derates, the locked uncertainties (30 ps setup,
8 ps hold), propagated clocks and reconvergence credit are as in sign-off. Each
instance's pixel clock runs at its grade's period, ``clk_fab`` at 2.0 ns, both at 10 ns
in ``shift``. The port budgets count from the register that the grade's sign-off run
took for each clock's mean arrival (sign-off's ``at_mean_arrival``), so that each port
figure compares with sign-off's; the layout tool's copy of that procedure picks other
registers. Every session times each input of a gate on its own, as sign-off does
(section The views' hold at the AHB read data).

**Reference runs.** Each grade's hand-off netlist and SPEF is also timed alone, with its
own constraints and the same registers, in the same tool ("alone"). A third run puts
the timing views behind the same clock chains ("chain"), to tell the views' share of a
difference from the top's.

**Checks.** The report fails on an instance whose cells below it differ from its
hand-off netlist, a driver of a loaded wire without parasitics, a constraint that
matches nothing, an unconstrained endpoint other than an input that no cell reads, a
negative slack at any endpoint or port path, an unread report or section, or a session
that stopped. All twelve timing sessions of run f01 passed. Each chip session counted
127,350 endpoints (127,347 in ``shift``), 2,832 drivers without parasitics that drive
no load (the spares' open outputs, unread SRAM outputs, unread carry outputs of adder
cells) and 51 unconstrained endpoints, all of them the unread inputs.

Seen to fail on bad inputs (runs of ``make flat-timing`` with ``FLAT_HANDOFFS`` on a
copy of the ``sechura_cfa`` hand-off):

- the SPEF with only its port nets, the rest of the extraction left out: FAIL, "104174
  drivers of wires with loads have no parasitics" in each chip session, with negative
  hold at 12 endpoints that followed;
- the constraints with ``clk_fab`` left undefined, its budgets and bounds removed: FAIL,
  "718 unconstrained endpoints" in each chip session and 359 alone, then the report
  stopped, since the chip of views timed the AHB ports of that copy no more.

Inside each instance
--------------------

Worst slack of the paths that start and end inside each instance, against sign-off's
figure for the same grade, mode and corner and against the hand-off alone (ps).
``u_cfa1`` reads as ``u_cfa0`` to 0.01 ps in every row.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mode, corner
     - Setup: sign-off, alone, flat
     - Hold: sign-off, alone, flat
   * - ``u_cfa0``
     - func, SS
     - 37.13, 37.10, 37.10
     - 26.37, 26.26, 26.25
   * - ``u_cfa0``
     - func, FF
     - 444.23, 444.25, 444.25
     - 11.87, 11.85, 11.85
   * - ``u_cfa0``
     - shift, SS
     - 844.84, 844.84, 844.84
     - 26.37, 26.26, 26.25
   * - ``u_cfa0``
     - shift, FF
     - 920.14, 920.13, 920.13
     - 11.87, 11.85, 11.85
   * - ``u_cfa2``
     - func, SS
     - 41.49, 41.46, 41.46
     - 25.48, 25.37, 25.37
   * - ``u_cfa2``
     - func, FF
     - 404.85, 404.85, 404.85
     - 11.87, 11.89, 11.89
   * - ``u_cfa2``
     - shift, SS
     - 741.79, 741.72, 741.72
     - 25.48, 25.37, 25.37
   * - ``u_cfa2``
     - shift, FF
     - 823.70, 823.70, 823.70
     - 11.87, 11.89, 11.89

The flat run reads every path inside an instance as the same hand-off alone, to
0.01 ps, and as sign-off to 0.12 ps. **A top timed flat keeps the block's whole hold
margin at FF: +11.85 ps in the 1.0 grade and +11.89 ps in the 1100 grade**, on a shift
link as in sign-off. Neither grade keeps less than 5 ps. The 0.12 ps between the
layout tool's timer and sign-off's, on the same extraction, is its own reading of a few
arcs; it is the same alone and flat.

Traced hold paths at FF
-----------------------

The ten worst hold paths inside each instance at FF in the flat run were timed again
alone. The table gives ``u_cfa0``'s in ``func`` (ps); ``shift`` gives the same paths and
figures, and ``u_cfa2``'s ten behave alike (report, section Traced hold paths). Launch
is the early clock arrival at the startpoint's register, capture the late arrival at
the endpoint's, and CRPR the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Endpoint (SI pin of)
     - Slack flat, alone
     - Launch flat, alone
     - Capture flat, alone
     - CRPR flat, alone
   * - ``u_rgb_buffer.g_row_sel_dup[0].row_sel_s14[2]``
     - 11.85, 11.85
     - 193.15, 138.11
     - 233.44, 171.11
     - -15.59, -8.30
   * - ``u_rgb_buffer.row_s15[3][60]``
     - 12.38, 12.38
     - 194.48, 139.45
     - 227.11, 164.78
     - -21.62, -14.32
   * - ``skip_refine_s13[42]``
     - 12.57, 12.57
     - 194.15, 139.12
     - 223.80, 161.48
     - -26.09, -18.79
   * - ``u_interpolate.g_lane[1].v_far_s03[2]``
     - 12.59, 12.59
     - 197.21, 142.18
     - 227.38, 165.06
     - -21.62, -14.32
   * - ``u_cac_estimate.g_lane[0].g_channel[1].kept_cost_s19[1][1]``
     - 12.66, 12.66
     - 196.83, 141.79
     - 231.60, 169.27
     - -31.31, -24.02
   * - ``be_valid_s20``
     - 12.68, 12.68
     - 202.30, 147.26
     - 233.62, 171.30
     - -27.02, -19.72
   * - ``u_cac_estimate.g_lane[1].g_channel[1].a_m1_s16[12]``
     - 12.72, 12.72
     - 198.75, 143.71
     - 230.89, 168.56
     - -27.41, -20.12
   * - ``u_rgb_buffer.g_read[1].g_colour[0].lane_s12[1]``
     - 12.73, 12.73
     - 190.39, 135.35
     - 229.95, 167.63
     - -15.59, -8.30
   * - ``skip_cac_s23[41]``
     - 12.97, 12.97
     - 194.18, 139.15
     - 222.93, 160.61
     - -15.59, -8.30
   * - ``u_cac_estimate.g_lane[0].taps_s20[94]``
     - 13.01, 13.01
     - 198.79, 143.76
     - 232.59, 170.26
     - -31.87, -24.58

In every traced path of every instance the flat run moves the launch by +55.0 ps
(``u_cfa2``: +55.5 to +57.5 ps) and the capture by +62.3 ps (+62.8 to +64.8 ps), and
the reconvergence credit grows by 7.3 ps: the chain's early and late spread at FF,
8.2 ps at its last buffer, less what the sharper slew at the pin takes off the spread of
the block's first buffer. The slack moves by 0.00 ps. By cause:

- clock pin slew and driver: the slew at the block's first clock buffer is 17.9 ps
  flat against 25.5 ps with the budgets' BUFx4 alone, which shortens that buffer's
  delay on both ends of every path alike;
- derate: the chain's 5% stands on both ends and is credited back;
- reconvergence: every path inside the block shares the whole chain and the block's
  first buffer, so the credit covers the chain in full;
- so nothing of the chain reaches a path inside the block.

The general note that flat timing at a top reads hold inside a block 4 to 6 ps worse
than alone did not hold for this block and this top: the chain is plain buffers, each
of the block's clocks enters by one pin, and the block's SPEF is the one that sign-off
read.

Port paths
----------

Worst slack of each instance's port paths, with the budgets counted from sign-off's
register in every run (ps). Sign-off's figure is from its timing facts, for the paths
whose worst path to an endpoint starts at an input port or ends at an output port.

.. list-table::
   :header-rows: 1

   * - Instance
     - Corner
     - Input setup: sign-off, alone, flat
     - Input hold: sign-off, alone, flat
     - Output setup: sign-off, alone, flat
     - Output hold: sign-off, alone, flat
   * - ``u_cfa0``
     - SS
     - 249.14, 249.24, 239.57
     - 34.78, 34.77, 25.10
     - 258.74, 233.38, 233.38
     - 97.98, 72.66, 72.66
   * - ``u_cfa0``
     - FF
     - 386.04, 386.05, 378.76
     - 13.22, 13.25, 5.96
     - 382.62, 366.97, 366.97
     - 44.74, 29.04, 29.04
   * - ``u_cfa2``
     - SS
     - 214.03, 214.04, 204.28
     - 43.09, 43.10, 33.34
     - 182.25, 160.24, 160.24
     - 97.80, 75.96, 75.96
   * - ``u_cfa2``
     - FF
     - 315.36, 315.29, 307.97
     - 13.19, 13.22, 5.89
     - 289.47, 273.59, 273.59
     - 46.81, 36.67, 36.67

These are the ``func`` figures; ``shift`` gives the same hold figures and the scan
ports' own setup figures (report, section Port paths). Two causes stand, each shown
by the reference runs:

- **Inputs, flat against alone: -7.3 ps at FF, -9.7 ps at SS.** An input budget
  counts from the budget register's early arrival (hold) or late arrival (setup), and
  neither timer credits reconvergence between that register and the one that
  captures. The chain's early and late spread, 8.2 ps at FF and 12.0 ps at SS at the
  last buffer, therefore stands in full. A top whose own registers share its spine with
  the block's would have that spread credited; one that constrains the block by its
  budgets reads the input hold at FF as +5.96 ps (1.0 grade) and +5.89 ps (1100 grade).
- **Outputs, alone against sign-off: -15.7 ps at FF and -25.3 ps at SS (1.0 grade),
  -10.1 and -21.8 ps (1100 grade); flat equals alone.** For the hold of an output
  budget, sign-off's timer takes the budget register's early arrival, the same edge as
  the launch, with no credit; the layout tool's timer takes its late arrival less the
  reconvergence credit (``pix_out_data1[25]`` alone: capture at 166.22 ps less 8.30 ps,
  against sign-off's 142.24 ps). The layout tool's reading is the more pessimistic one,
  and the chain changes neither.

Port paths against the views
----------------------------

The views-based harness counts the budgets from each clock port, driven by the
budgets' BUFx4, where the views' arcs start. The flat run was timed again with the
budgets from each instance's clock pin, the last chain buffer's output, and the views
behind the same chains. Worst slack in ``func`` (ps):

.. list-table::
   :header-rows: 1

   * - Instance, corner
     - Input setup: harness, chain, flat
     - Input hold: harness, chain, flat
     - Output setup: harness, chain, flat
     - Output hold: harness, chain, flat
   * - ``u_cfa0``, SS
     - 495.02, 466.48, 470.83
     - -177.65, -171.00, -170.91
     - 8.43, 27.46, 27.52
     - 175.66, 169.38, 169.27
   * - ``u_cfa0``, FF
     - 550.73, 534.85, 537.72
     - -130.28, -129.83, -129.89
     - 214.76, 223.71, 223.69
     - 96.15, 93.11, 93.10
   * - ``u_cfa2``, SS
     - 456.57, 429.79, 430.16
     - -166.19, -161.37, -161.31
     - -60.99, -43.81, -43.73
     - 195.59, 188.24, 188.12
   * - ``u_cfa2``, FF
     - 477.99, 462.92, 463.28
     - -126.27, -126.68, -126.69
     - 126.11, 134.18, 134.13
     - 106.23, 102.72, 102.72

Negative input hold and output setup below zero are by construction: with the budgets
at the clock pin, the block's registers are clocked one insertion later. From harness
to chain, the top's clock moves the figures by up to 28.5 ps (input setup at SS): the
chain's spread at the budget's reference, and a slew of 22 ps at the block's first
clock buffer at SS where the budgets' BUFx4 gives 42 ps. From chain to flat, the views' own error,
port by port, is at most 4.35 ps (``pix_in_sof`` setup at SS), 3.35 ps on hold
(``pix_in_sof`` at SS), and under 0.6 ps on every output, in line with the view check
(3.25 ps on ``pix_in_sof`` at SS). The views' arcs are indexed by the clock pin's slew,
so they follow the top's sharper clock as the netlist does. ``rst_pix_n`` is timed flat
only; the views have no arc for it.

The views' hold at the AHB read data
------------------------------------

The view check of release 1.2 read the hold of ``ahb_hrdata[14]`` at FF 5.83 ps worse
through the FF view than through the layout, and a few other bits 1 to 5 ps worse,
while every other output agreed within 1.1 ps.

- **Not the derate.** Views written in a session with the derates and in one without
  them had equal clock-to-output arcs, so the writer takes nominal delays, as the
  integration notes said, and no derate is counted twice.
- **The session's own arrivals.** Against the nominal arrivals of the same session at
  a sharp clock edge and 10 fF, the views' early arcs read up to 8.95 ps short at the
  AHB read data (the rising ``ahb_hrdata[10]``, 131.79 against 140.74 ps) and within
  0.51 ps at every other output; their late arcs agreed within 0.21 ps everywhere.
- **The cause.** The layout tool by default times the inputs of a gate that carry one
  signal as switching together; the read data's multiplexer has such gates, and the
  writer marks those outputs. OpenROAD's timer, which sign-off runs, times each input
  on its own. On the same netlist and extraction the tool's arrivals at the read data
  differed from OpenROAD's by up to 6.3 ps (late) and 6.2 ps (early), and at every
  other output by under 0.1 ps. With each input timed on its own, the tool's arrivals
  at every output equalled OpenROAD's to 0.08 ps, and the written views' arcs the
  session's to 0.51 ps.
- **The extraction.** With that setting the tool timed sign-off's own SPEF within
  0.02 ps of sign-off (``row_sel_s14[2]/SI`` at FF, 11.850 against 11.867 ps), while the
  flow's extraction of the same layout, which the hand-off carried, read that path
  1.71 ps better (13.562 ps).

Fix, in the hand-off only: the views, the view check's layout timing, the harness and
the flat timing time each input on its own (``PNR_SIGNOFF_TIMING`` in the tools), the
views and the view check are timed on sign-off's extraction of the layout, and the
hand-off SPEF is that extraction. The view check then reads every port within 3.25 ps
of the layout (``sechura_cfa``) and 1.43 ps (``sechura_cfa_1100``), and the read data's
hold at FF within 0.1 ps. Its pessimism bound is tightened from 10 to 5 ps, the same
half margin as the optimism bound. Release 1.2's views fail it: a check of the tagged
hand-off of ``sechura_cfa`` against the layout timed so read ``ahb_hrdata[11]``'s hold at
FF 6.19 ps worse and ``ahb_hrdata[0]``'s setup at SS 12.92 ps worse, and failed at SS and
FF.

The 1.2 columns are read from the view check files of the ``make signoff`` run at tag
``v1.2``; a negative difference is a view that reads the port worse than the layout.

.. list-table::
   :header-rows: 1

   * - View check, worst port (ps)
     - ``sechura_cfa`` 1.2
     - ``sechura_cfa`` 1.2.1
     - ``sechura_cfa_1100`` 1.2
     - ``sechura_cfa_1100`` 1.2.1
   * - Setup at SS
     - -3.24 (``pix_in_sof``)
     - -3.25 (``pix_in_sof``)
     - -1.50 (``scan_out[10]``)
     - -1.43 (``scan_out[6]``)
   * - Hold at SS
     - -5.21 (``ahb_hrdata[14]``)
     - +2.44 (``pix_in_sof``)
     - -5.87 (``ahb_hrdata[12]``)
     - -0.84 (``pix_in_eol``)
   * - Setup at FF
     - -1.96 (``pix_in_sof``)
     - -1.67 (``scan_out[0]``)
     - -1.42 (``scan_out[1]``)
     - -1.40 (``scan_out[1]``)
   * - Hold at FF
     - -5.83 (``ahb_hrdata[14]``)
     - -1.31 (``pix_in_data0[9]``)
     - -6.95 (``ahb_hrdata[12]``)
     - -1.07 (``scan_in[12]``)

The clock insertion of the figures files moves by up to 4 ps with sign-off's
extraction (1100 grade, earliest register at SS, 196.6 to 200.6 ps); the integration
notes give the new figures. The layouts, their netlists, DEF and GDS, and sign-off's
own figures do not change.

What was not timed
------------------

- The top's own logic beyond its clock chains: no top registers, and no top wire on the
  data ports, which meet the chip ports directly with the budgets' driver and load.
- Crosstalk: coupling capacitance is grounded, as in sign-off, and no noise or delta
  delay is computed, in the blocks or between them.
- The chip's other partitions, its power grid and IR drop, and the TT corner.
- The SRAMs inside, beyond their one timing view.
- DRC and LVS of the merged chip.

Weaknesses
----------

- The top is modelled by its clock chains alone; a real spine with branches to the
  top's registers would give the port paths the reconvergence credit that a budget
  against one register cannot, so the flat input figures are a lower bound for such a
  top and exact only for one that constrains the block by its budgets.
- The comparison with sign-off takes the registers from the last sign-off run of each
  grade; a new layout needs a new sign-off run before the flat timing.
- The output budgets read 10 to 25 ps worse in the layout tool's timer than in
  sign-off's, alone as flat, because the two timers treat a budget against a register
  differently; the flat run cannot tell which a real top's timer would do.
- The layout steps still time joint inputs as switching together, which reads those
  paths' hold shorter than sign-off and so repairs more; the hand-off no longer does.
