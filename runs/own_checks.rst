Own checks of the layout
========================

Sign-off leaves stage balance, register fan-out, the Vt mix, the clock
tree's insertion, port skew and SRAM lead, utilization and the frozen latency
to the project, and ``scripts/checks.mk`` measures them. Each target prints one PASS
or FAIL line per item with its figure and fails on any FAIL, and on a
database, register list or report that it cannot read. The layout checks run
in the layout tool on ``CHECK_DB``, the legalized placement unless another
database is named; ``make checks`` runs all six and fails after the last if
any failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - ``check-stages``
     - ``stage_balance.tcl``
     - every stage s02 to s23 has a path of at least 600 ps at SS
   * - ``check-fanout``
     - ``register_fanout.tcl``
     - no ``_sNN`` register drives more than 24 sinks
   * - ``check-vt``
     - ``vt_mix.tcl``
     - SLVT at most 28% of the standard cells
   * - ``check-clocks``
     - ``clock_report.tcl``
     - ``clk_pix`` insertion under 300 ps and port register skew under 30 ps
       at SS; SRAM lead at least the SRAM hold at SS and FF
   * - ``check-utilization``
     - ``utilization.tcl``
     - 49% to 55% against the planned 54%
   * - ``check-latency``
     - ``check_latency.py``
     - at most 29 extra cycles, the same in every bench run and equal to the
       L of the specification's Frozen figures

How the figures are taken
-------------------------

A stage's figure is the latest arrival at its registers less the late clock
arrival at the launching register, so placed and routed figures compare.
Paths start only at ``clk_pix`` registers, which leaves out the SRAM reads
and the input ports. On a database with a clock tree the clocks are
propagated and the SDC is read again with the tree built. A routed database
is extracted and its SPEF read back, since the timer does not see the
extracted wires otherwise; any other database uses placement estimates.

Fan-out counts every input pin on a register's output net, an output port
too. A buffer that placement repair put on the net counts as one sink,
whatever it drives, and the scan input of the next flop in the chain counts
as well. The Vt mix and utilization leave out the fill and decap cells (LEF
class CORE SPACER). The Vt mix also leaves out taps and SRAMs, as the placed
cell count of the runs does, while utilization counts taps, buffers and the
clock tree with the SRAMs.

The SRAM lead is the latency of the earliest register that feeds an SRAM
input less the latency at that SRAM's clock pin, the worst of the seven. It
must cover the SRAM's 50 ps hold, which the timer takes from the library.
Before the clock tree the clock check fails at once with ``no built tree``.
The latency check reads the bench figures of a sign-off ``report.json``,
refuses one whose bench did not pass, and parses L from the Frozen figures
section.

Figures today
-------------

The placed figures come from ``dpl.odb`` of the current build, the
placement of r02 with the SRAM tiers 1.08 um apart (``clk_pix`` WNS 42.6 ps
on ideal clocks). The routed ones come from ``final.odb`` of r02 after fill,
and the latency from the bench run of ``build/signoff/sechura_cfa/report.json``. ``make checks``
took 8 s on the placement and 55 s on the routed database, where the two
extractions take most of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed
     - Routed
   * - Stage balance
     - FAIL, s03 492.7 and s15 590.7 ps
     - FAIL, s03 511.1 and s15 562.2 ps
   * - Register fan-out
     - PASS, 16 sinks at most
     - PASS, 16 sinks at most
   * - SLVT share
     - PASS, 11.3% (5,371 of 47,596)
     - PASS, 5.9% (3,101 of 52,708)
   * - Clock insertion at SS
     - FAIL, no built tree
     - PASS, 229.8 ps (mean 222.4)
   * - Port register skew at SS
     - FAIL, no built tree
     - PASS, 12.2 ps over 184 registers
   * - SRAM lead at SS
     - FAIL, no built tree
     - PASS, 66.2 ps
   * - SRAM lead at FF
     - FAIL, no built tree
     - FAIL, 39.7 ps against 50 ps
   * - Utilization
     - PASS, 51.9%
     - PASS, 53.3%
   * - Latency
     - PASS, 24 in all 12 runs, specification L = 24
     - same report

On ``cts.odb``, with placement estimates, the clock check gives an insertion
of 258.6 ps, a port skew of 8.0 ps and leads of 70.3 ps at SS and 37.8 ps at
FF. These agree with the tree step's own report (mean 246.3 ps, latest
258.6 ps, mean lead 73.3 ps at SS), whose lead is taken from the mean register
rather than the earliest one.

::

    PASS insertion at SS: 229.8 ps at the latest of 10195 registers, mean 222.4 ps, limit 300 ps
    PASS port register skew at SS: 12.2 ps over 184 registers (210.2 to 222.5 ps), limit 30 ps
    FAIL SRAM lead at FF: 39.7 ps, u_top.u_rgb_buffer.u_rgb_mem4.u_macro ahead of
         u_top.u_rgb_buffer.mem_ce$_DFF_P_, hold 50.0 ps (42.6 ps ahead of the mean register)

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed (ps)
     - Routed (ps)
     - Stage
     - Placed (ps)
     - Routed (ps)
   * - s02
     - 694.3
     - 709.5
     - s13
     - 806.8
     - 815.1
   * - s03
     - 492.7
     - 511.1
     - s14
     - 647.1
     - 621.4
   * - s04
     - 885.6
     - 880.2
     - s15
     - 590.7
     - 562.2
   * - s05
     - 786.9
     - 769.1
     - s16
     - 723.7
     - 705.7
   * - s06
     - 823.5
     - 825.6
     - s17
     - 872.9
     - 864.7
   * - s07
     - 852.5
     - 857.7
     - s18
     - 898.1
     - 905.1
   * - s08
     - 692.1
     - 683.5
     - s19
     - 872.5
     - 898.9
   * - s09
     - 738.4
     - 748.6
     - s20
     - 890.2
     - 880.3
   * - s10
     - 842.7
     - 867.8
     - s21
     - 612.7
     - 631.8
   * - s11
     - 823.8
     - 842.8
     - s22
     - 872.8
     - 908.4
   * - s12
     - 841.6
     - 853.2
     - s23
     - 889.5
     - 882.9

s03 and s15 fail and carry the open item ``stage_balance_windows``. s14 now
passes on both databases, where the p13 placement gave 593 ps. Its worst path is a
column compare from the slot counter, ``u_frame_ctrl.pos_s01[2]`` to
``g_col_sel_dup[3].first_s14``, not the window path. The pending item still
names s14. On the routed database the worst path into s02 starts at the pixel
reset synchronizer.

Bad inputs
----------

Each check was run on one bad input, made in ``build/checks/scratch/`` from
copies of the current databases and reports. None of them is committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Target
     - What was seen
   * - Floor raised to 900 ps (``STAGE_FLOOR_PS=900``)
     - ``check-stages``
     - all 22 stages FAIL, make exits 2
   * - Stage range run to s24 (``STAGE_LAST=24``)
     - ``check-stages``
     - ``FAIL s24 no register of this stage found``
   * - 24 D pins of refinement registers moved onto the output net of
       ``curve_s04[0][14]`` in a copy of ``dpl.odb``
     - ``check-fanout``
     - ``FAIL register fanout: worst 40 sinks at
       u_top.u_gradient.g_lane[0].curve_s04[0][14]$_DFF_P_; registers above
       24: 1``
   * - A database that does not exist
     - ``check-fanout``
     - ``no database at build/checks/scratch/none.odb`` and ``register_fanout:
       stopped``
   * - Every LVT cell of the AND, NAND, NOR, OR, AO and OA families swapped
       to its SLVT twin in a copy of ``dpl.odb`` (12,218 cells)
     - ``check-vt``
     - ``FAIL SLVT share: 37.0% (17589 of 47596 standard cells), limit 28%``
   * - The placed database, which has no tree
     - ``check-clocks``
     - ``FAIL clock tree: no built tree on clk_pix, whose port still drives
       908 pins directly``
   * - Six BUFx2 put before the clock pin of the ``pix_out_data0[0]``
       register in a copy of ``cts.odb``
     - ``check-clocks``
     - ``FAIL insertion at SS: 355.9 ps`` and ``FAIL port register skew at SS:
       114.6 ps over 184 registers``
   * - 4,000 BUFx16f added to a copy of ``dpl.odb``
     - ``check-utilization``
     - ``FAIL utilization: 55.5%``
   * - Planned utilization 0.60 (``FLOORPLAN_UTILIZATION=0.60``)
     - ``check-utilization``
     - ``FAIL utilization: 51.9% ... allowed 55% to 61%``
   * - ``report.json`` copy with a least latency of 23
     - ``check-latency``
     - ``FAIL latency spread: 23 to 24`` and ``FAIL frozen latency``
   * - ``report.json`` copy with 30 cycles
     - ``check-latency``
     - ``FAIL latency: 30 extra cycles at most over 12 runs, limit 29``
   * - ``report.json`` copies without the bench, with the bench failed, and
       without the largest latency
     - ``check-latency``
     - ``has no bench check``, ``did not pass (status fail), so its figures
       are not used`` and ``gives no value of
       bench_max_latency_extra_cycles``, each with exit 1
   * - Specification copy whose Frozen figures give L = 25
     - ``check-latency``
     - ``FAIL frozen latency: the bench gives 24, the specification L = 25``
   * - Specification copy whose Frozen figures give no L
     - ``check-latency``
     - ``the Frozen figures section ... states no L = N``, exit 1

A floor of 400 ps passes all 22 stages with exit 0, so the target can pass.

Notes
-----

The SRAM lead at FF fails on the tree and on the routed database alike, 10
to 12 ps short of the hold at ``u_rgb_mem4``, and the tree step's own mean
lead of 40.3 ps at FF says the same. The 80 ps that the tree aims for at SS
(``CTS_SRAM_LEAD``) shrinks with the latencies at FF.

On extracted wires read back through a SPEF the routed ``clk_pix`` mean is
222.4 ps at SS. ``final_clocks.rpt`` gives 246.3 ps, line for line the same
as ``repair_clocks.rpt``: the final step extracts but does not read the SPEF
back, so its reports, and the r02 figures taken from them, still hold
placement estimates.

Not checked: the routed figures at FF other than the SRAM lead, and the
latency of a bench run on a netlist rather than the RTL.
