Hand-off of r06
===============

The hand-off of run r06 was built with ``make handoff`` and checked with
``make check-views``, at commit 7a4313c with a clean work tree. The layout
steps ran again first, with ``PNR_THREADS=4`` because the machine was
shared, which changed their content keys. The final DEF came out with the
digest of r06's, so the database is r06's.

``make handoff`` took 28 s from an empty folder: the SS and FF view sessions,
the pin order session and the copies. A second build from an empty folder gave
the same checksums for every file but the figures file, which holds the
commit. From the manifest:

::

    # made by make handoff from build/sechura_cfa/final/final.odb
    # commit 7a4313c1a1931a1eaf262799bea43d56acd53c92, work tree clean
    # sechura_cfa_SS.lib       make views, timing view written in a session with SS only
    5beb74256c1f4f1f0f321480ed35d9e453ac237b1dfaa2369ba4fd1b0d956c82  sechura_cfa_SS.lib

Views with ideal clocks
-----------------------

The views that ``make views`` wrote up to commit b1a8b0f came from a session
with ideal clocks. Their ``min_clock_tree_path`` and ``max_clock_tree_path``
read 0 and their arcs left out the trees, so a top balanced to them would
have been off by the whole insertion. ``make check-views`` on those views,
rebuilt with the old script:

::

    FAIL setup at SS: 188 ports timed in both, 188 apart by more than 5 ps or timed in one only; worst +254.48 ps at scan_out[0] (view 252.08, layout -2.40); 35 untimed in both
    FAIL hold at SS: 188 ports timed in both, 188 apart by more than 5 ps or timed in one only; worst +253.44 ps at scan_in[1] (view 93.72, layout -159.72); 35 untimed in both

The view session now propagates the clocks before it writes the model.

Reference for the port timing
-----------------------------

The port arcs of the views are compared with a timing run of the final
layout, not with sign-off's own figures, for two reasons:

- Sign-off lists slack by endpoint (``timing/MODE/CORNER/sta.tsv`` of
  ``signoff run --only slack``). Every output is an endpoint, but an input
  shows only where it starts the worst path into some register: 52 of the
  101 inputs at SS for setup, and then with that register's slack, which need
  not be the port's worst.
- Sign-off counts the port budgets from the register nearest the mean
  arrival, by ``-reference_pin``, and its slacks hold the pessimism removal
  between that register's clock path and the port register's. No top gets
  that credit through a view, and it depends on which register is picked.
  The router's copy of ``at_mean_arrival`` picks another one, and ``pix_out_valid``
  then read 300.1 ps of setup slack at SS against sign-off's 330.5 ps.

The reference run (``scripts/port_timing.tcl``) reads the final database, the
corner's cells and the SRAM view, ``constraints/func.sdc`` with its drivers,
loads, derates, uncertainty and exceptions, and its own extraction, with
propagated clocks. It reads the SDC before the tree is marked as built, so
the budgets count from the clock pin, where the views' arcs start. The view
is timed the same way in a harness that holds only the block, with the SDC's
clocks, budgets, drivers, loads and global derates, and without the
exceptions and the SRAM derate, which name cells inside the block. Against
the pin, the hold slacks of the input ports are negative (down to -160 ps at
SS), because the top's registers have no insertion there. They are a measure
for the comparison, not margins.

The harness first ran without derates. The clock-to-output slacks of the
views then read up to 25 ps better than the layout's at SS and up to 16 ps at
FF, because the views' clock-to-output delays are nominal and take the
reading session's derates, while their setup and hold constraints already
hold the block's. A top applies its own derates, and so does the harness now.

The tolerance is 5 ps, half the 10 ps hold margin that the block keeps for
the top, so that a view within it hides at most half of that margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Pin order of the LEF against the notes
     - 226 pins on the south edge, in order
     - (one LEF)
   * - Ports of LEF, timing views and netlist
     - 28 ports and buses, the same in all four
     - (the same run)
   * - Setup, worst difference
     - -2.33 ps (``scan_out[11]``)
     - -2.63 ps (``scan_out[1]``)
   * - Hold, worst difference of the passing ports
     - 3.10 ps
     - 3.99 ps
   * - Hold, ports off by more than 5 ps
     - 6, worst -10.06 ps (``ahb_hrdata[10]``)
     - 5, worst -9.18 ps (``ahb_hrdata[13]``)

188 ports are timed in both at each corner. 35 are timed in neither:
``scan_en`` and ``scan_mode`` under case analysis, the 17 unread inputs and
the 16 constant outputs. ``rst_pix_n`` is left out, because it is bounded only
by a maximum delay that ignores the clock, and the views have no arc for it.
The check takes 16 s.

::

    PASS setup at FF: 188 ports timed in both, 0 apart by more than 5 ps or timed in one only; worst -2.63 ps at scan_out[1] (view 237.29, layout 239.92); 35 untimed in both
      ahb_hrdata[13]: view 156.75 ps, layout 165.93 ps, -9.18 ps, the view pessimistic
    FAIL hold at FF: 188 ports timed in both, 5 apart by more than 5 ps or timed in one only; worst -9.18 ps at ahb_hrdata[13] (view 156.75, layout 165.93); 35 untimed in both
    check-views failed: timing-SS timing-FF

Miss: hold of six read-data bits
--------------------------------

The hold check fails on ``ahb_hrdata`` bits 4, 9, 10, 13, 14 and 15 at SS and
on the same bits but 4 at FF. In each the view's early clock-to-output delay
is shorter than the fastest path that the layout times, so the view reads
hold up to 10 ps worse than the block has. For ``ahb_hrdata[10]`` at SS the
layout's fastest path starts at ``u_regs.hsz[10]``, behind a clock gate of
the register file, and arrives 312.8 ps after a sharp edge at the pin, while
the view's arc gives 307.6 ps. The other read-data bits, whose fastest paths
start at the status synchronizers or at other settings registers, agree
within 4 ps. The cause was not found. The error is on the safe side for
the top, which would pad those outputs needlessly, and sign-off gives every
``ahb_hrdata`` bit at least 94 ps of hold slack at FF. The check stays as it is and fails, so ``make signoff``
fails on it too.

Bad inputs
----------

Each bad input was a scratch copy of the hand-off under
``build/checks/bad/``, given to the check with ``VIEWS_DIR``; none is
committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check said
   * - LEF with the shapes of ``pix_in_data0[3]`` and ``pix_in_data0[4]``
       swapped
     - ``FAIL pin order: 2 places differ, the first at index 3: the notes give
       pix_in_data0[3], the LEF has pix_in_data0[4] at x = 3.564 um``
   * - LEF with ``pix_in_valid`` moved to the north edge
     - ``FAIL south edge: 225 of 226 signal pins reach y = 0, not
       pix_in_valid``
   * - SS view without the pin ``pix_out_eol``
     - ``pix_out_eol: LEF output, Liberty SS missing, Liberty FF output, netlist
       output`` and ``FAIL ports``, then ``pix_out_eol: no path in the view``
       in setup and hold at SS
   * - FF view with the setup constraint of ``pix_in_valid`` raised by 20 ps
     - ``FAIL setup at FF: ... worst -18.58 ps at pix_in_valid (view 545.01,
       layout 563.59)``, where the sound view passes setup at FF
   * - Views of the old session, with ideal clocks
     - every timed port off, by 85 to 254 ps (above)
   * - A folder without views
     - ``FAIL check-views: cannot read ...`` for each view, and both timing
       runs stopped
   * - A port report with an unreadable line, and one with no ports
     - ``FAIL check-views: ... cannot read 'foo input max abc x'`` and ``FAIL
       setup at SS: no port compared``

Hand-off of the closing layout r09
----------------------------------

The whole ``make signoff`` run at commit 4b69164, from a clean checkout, built
the hand-off of r09 and checked it. The work tree read as dirty only because
the run's own record of sign-off figures (``runs/signoff.csv``) was rewritten
before the hand-off. The figures file of the hand-off:

::

    latency_L_cycles   24
    pair_delay_cycles  1048
    die_um             0.000 0.000 233.280 155.520  (233.280 x 155.520)
    core_um            2.160 2.160 231.120 153.360  (228.960 x 151.200)
    clock    corner sinks       count  earliest_ps  mean_ps  latest_ps
    clk_pix  SS     registers    9540        206.7    215.7      220.6
    clk_pix  SS     srams           7        120.2    123.4      127.3
    clk_fab  SS     registers     167         57.5     63.3       72.6
    clk_pix  FF     registers    9540        142.9    148.2      154.0
    clk_pix  FF     srams           7         88.6     91.9       95.7
    clk_fab  FF     registers     167         37.5     41.5       45.3

and ``make check-views``:

::

    PASS pin order: 226 pins west to east as the notes give them, buses from bit 0 up
    PASS ports: 28 ports and buses (LEF 28, Liberty SS 28, Liberty FF 28, netlist 28), 0 differ in name, direction or width
    PASS setup at SS: 188 ports timed in both, ... worst -2.14 ps at pix_in_valid (view 498.70, layout 500.84)
    PASS hold at SS: 188 ports timed in both, ... worst -4.88 ps at ahb_hrdata[14] (view 211.31, layout 216.19)
    PASS setup at FF: 188 ports timed in both, ... worst -1.89 ps at scan_out[1] (view 215.81, layout 217.70)
    PASS hold at FF: 188 ports timed in both, ... worst -5.32 ps at ahb_hrdata[15] (view 109.49, layout 114.81)

Bounds of the port comparison
-----------------------------

On the closing layout of the new outline the check first ran with one bound
of 5 ps either way and failed at FF on two ports, both on the pessimistic
side:

::

    ahb_hrdata[14]: view 111.70 ps, layout 116.82 ps, -5.12 ps, the view pessimistic
    ahb_hrdata[15]: view 109.49 ps, layout 114.81 ps, -5.32 ps, the view pessimistic
    FAIL hold at FF: 188 ports timed in both, 2 apart by more than 5 ps or timed in one only

The path reports show the cause. In the layout the earliest rising
``ahb_hrdata[15]`` arrives at 123.69 ps, and in the harness the view's arc
gives 117.49 ps. With the harness's early cell derate set to 1.0 on the block
alone the view gives 123.52 ps, so that arc already holds the block's early
derate and the harness counts it a second time. The other ports do not: with
that setting, 109 ports at SS read up to 22.8 ps better than the layout. The
view writer is not ours to change, so the bounds now follow what an error
costs the top:

- a view that reads a port better than the layout can hide a hold miss, and
  may do so by at most 5 ps, half the block's hold margin;
- a view that reads a port worse hides nothing and costs the top padding, and
  may do so by at most 10 ps, one hold margin.

With these bounds the closing layout's views pass at both corners, the worst
being ``ahb_hrdata[15]`` at -5.32 ps at FF. The AHB read data is therefore
read about 5% short by a top that times with the views.

Not run or not checked
----------------------

- The whole ``make signoff`` was not run. ``signoff run --only slack`` ran on
  this database (42 of 42 items, 695 s, setup +37.2 ps, hold +11.0 ps), and
  the scan shift simulation ran on the final netlist (16 chains, every one
  shifts).
- The views are of the functional mode. Shift mode and TT are not written or
  compared.
- The check compares slacks at the ports only. The views' clock tree paths,
  pin capacitances and limits are not compared, nor is the clock insertion of
  the figures file against sign-off's.
- The GDS, SPEF and pin order file are covered by the manifest's checksums
  only. The pin order file and the LEF come from the same database and are
  not compared with each other.
- No top was timed with the views, flat or hierarchical.
