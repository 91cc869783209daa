Testbench at both clock ratios
==============================

The 1100 grade closes the same RTL with ``clk_pix`` at 0.909 ns, while ``clk_fab`` stays at
2.0 ns. The testbench made ``clk_fab`` high for one ``+period_ns`` and low for the next, so a
run at 0.909 ns clocked the fabric at 1.818 ns, faster than the constraints time it, and
every case only ever tested two ``clk_pix`` cycles per ``clk_fab`` cycle. The case
generator placed its bus writes, fabric resets and register reads against pixel events
for that ratio alone.

Fix
---

The bench now runs ``clk_fab`` at 2.0 ns (``+fab_period_ns`` overrides it) with the case's
phase offset, and ``clk_pix`` at ``+period_ns``. Each edge of both clocks is placed at its own
time from 0, because 0.909 ns has no whole number of picoseconds in its half period, and
delays taken one after the other would add up the rounding of every half period.

There is one case set per ratio, ``tests/cases/2.0/`` and ``tests/cases/2.2/``, and the bench
picks the set from the ratio of its two periods. One set valid at both ratios cannot test an
sof at each grade's own bound: the 1.0 grade's bound lies inside the 1100 grade's, where
either outcome is allowed, and the 1100 grade's bound lies beyond the 1.0 grade's, where
nothing is at stake. A single set would also have had to move the 1.0 grade's stimulus,
including the workload run.

The 2.2 set is timed for exactly 2000 ps on 909 ps, a ratio of 2.20022. A set timed for 2.2
would drift 0.22 thousandths of a ``clk_pix`` cycle per fabric cycle against the bench, 3.8
cycles over the settings run, so the generator keeps the fabric period as an exact fraction
of the pixel period. Each ``run.hex`` (format CFA3) holds the two periods its set is timed
for, and the bench fails when its own clocks would drift a hundredth of a cycle from them
over the run. Note that the 2.0 set remains valid at any pair of periods in a 2:1 ratio.

The bounds come from the handshake and the reset release (specification, sections
Settings transfer and Resets). A scratch bench of the transfer logic alone
(``cfa_settings_tx``, ``cfa_settings_rx``, ``cfa_reset_sync``) was also swept over 14
fabric phases and 4000 events each, and never reached the derived paths:

.. list-table::
   :header-rows: 1

   * - Path, in ``clk_pix`` cycles
     - Derived, 1.0
     - Worst seen, 1.0
     - Derived, 1100
     - Worst seen, 1100
   * - write to pending set, a transfer in flight
     - 21
     - 17.0
     - 22.2
     - 18.4
   * - ``rst_pix_n`` rise to settings-valid
     - 22
     - 20.0
     - 23.2
     - 22.0
   * - end of ``rst_fab_n`` to pending set
     - 12
     - 11.0
     - 12.6
     - 11.8

At a 2:1 ratio the fabric edges keep one phase against the pixel edges, so the sampling
waits of two crossings cannot both be at their worst; at 2.2 they come closer. The
specification keeps the margins that the 1.0 grade's figures hold above the derived paths:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``T_SET`` path
     - ``T_SET``
     - ``T_REFRESH`` path
     - ``T_REFRESH``
   * - 1.0 (1.0 ns, 2.0 ns)
     - 20
     - 64
     - 21.5
     - 26
   * - 1100 (0.909 ns, 2.0 ns)
     - 21.2
     - 66
     - 22.7
     - 27

The BUSY bound of the specification (section Control and status registers) follows from
the same crossing bounds. The worst case is a transfer loaded with the old set at the edge
that ends the last write, then the write's own transfer: four crossings into each clock,
12 ``clk_pix`` and 12 ``clk_fab`` cycles with the read's data phase, or 36 ns at the 1.0
grade and 34.9 ns at the 1100 grade. The specification gives 14 ``clk_fab`` cycles, two
above that path. A scratch bench of ``cfa_settings_tx`` and ``cfa_settings_rx`` alone, with
two back-to-back writes of a shadowed register after the transfer logic was idle, 16
fabric phases and 3,000 writes each, read BUSY 0 at most 34.0 ns (17 ``clk_fab`` cycles)
after the second write at both ``clk_pix`` periods.

Cases at the bounds
-------------------

The sofs of ``pixel_reset`` and ``pixel_reset_phase`` at ``T_REFRESH`` and one cycle inside
it follow the grade's figure, 0.14 to 0.9 cycles past the bound at both ratios. In the
``settings`` case the write that must apply ended 2.96 cycles before ``T_SET``, so a write a
fabric cycle later was never tested, and alone it reached the pending set after about 5
cycles. It now ends at the last fabric edge at ``T_SET`` before the sof (0.96 cycles before
at 2.0, 0.54 at 2.2), behind a transfer that a write of HSZ with its own value loads at that
edge, which is the worst case that ``T_SET`` covers. The write inside ``T_SET`` now ends at the
next fabric edge (1.04 cycles inside at 2.0, 2.06 at 2.2), where either outcome is allowed.
No sof of ``sof_grid`` or of any other case lies within a few cycles of either bound.

At 2.0 every file of the set is the former stimulus except these:

- every ``run.hex``, for the format and the two periods;
- ``settings/ahb.hex`` and ``settings/gate.hex``: the two bound writes moved (HPS 160 one
  fabric cycle later, HPS 192 two earlier) and the HSZ write added, with their register gate
  edges. The pixel stimulus and the expected outputs are the same.

The workload run is the same stimulus, 13,616 cycles at 2.0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 ns
     - 0.909 ns
   * - the twelve cases with the gate watch (``make bench``, the simulator)
     - 12 passed
     - 12 passed
   * - design and bench checks of sign-off
     - passed, 12 runs
     - passed, 12 runs
   * - simulation time of the twelve runs in the sign-off bench check
     - 4.3 s
     - 4.2 s
   * - coverage, lines and branches
     - 862 of 862, 291 of 292
     - 862 of 862, 291 of 292
   * - mutants caught, all modules and control logic
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The coverage and mutant figures are those of ``signoff run signoff/sechura_cfa.toml --only
coverage,mutants -j 6`` and of the same with ``signoff/sechura_cfa_1100.toml``, on the final
bench. Two mutants of all modules were proved equivalent in each, as before. The branch
not reached is the scan bypass of the pixel reset synchronizer. Control logic
stays at 19 of 20 by the design's own bench alone; the CAC gate mutant is caught by the
gate-watch runs, which a release does not count.

Failing inputs
--------------

Each new check was run once on a bad input, in a scratch build of the bench made as the
sign-off bench check makes it. Bench edits and generator settings were scratch only.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
     - First error
   * - ``+fab_period_ns=2.1`` at 1.0 ns
     - every case fails before it starts
     - ``no case set for clk_fab 2.1000 ns on clk_pix 1.0000 ns, a ratio of 2.1000: the sets are for 2.0 and 2.2``
   * - ``+fab_period_ns=2.2`` at 1.0 ns, a ratio of exactly 2.2 on the 2.2 set
     - fails; before the fix below it passed
     - ``case set 2.2 is timed for clk_fab 2000 ps on clk_pix 909 ps, a ratio of 2.200220; the bench runs 2.200000, so the fabric edges drift 3.810 clk_pix cycles over the run``
   * - the 2.2 set with ``clk_fab`` at the former 2 x 0.909 ns, set and drift checks off
     - 10 of 12 fail; workload and registers pass
     - ``fabric cycle 1320: transfer 8 (read 024 ...): read 00000100, expected 00000101`` (short_stripe),
       ``cycle 11044: CAC gate passed no clock edge where it must be open`` (bayer)
   * - the 2.0 set at 0.909 ns with ``clk_fab`` at 2.0 ns, writes placed for 2.0 run at 2.2
     - 12 of 12 fail
     - settings: ``cycle 3360: output matches no expected outcome of segment 2 (from input cycle 2248)``,
       ``unexpected pair``: the frame of HPS 160 at ``T_SET`` took the old window
   * - the 2.2 settings case generated with ``T_SET`` taken as 15
     - fails; 16 passes, and 6 passed before the HSZ write was added
     - ``cycle 3360: output matches no expected outcome of segment 2 (from input cycle 2248)``
   * - the 2.0 settings case generated with ``T_SET`` taken as 16
     - fails
     - the same
   * - the 2.2 pixel reset cases generated with ``T_REFRESH`` taken as 20
     - ``pixel_reset`` fails, ``pixel_reset_phase`` passes; 21, 22 and 26 pass
     - ``cycle 12222: output matches no expected outcome of segment 6 (from input cycle 11158)``,
       ``missing pair``, then STATUS reads NOT_READY (``read 00000110, expected 00000100``)

The drift check first read the run's length before the case data were loaded, so it judged
a drift of 0 and the run at exactly 2.2 passed, which the second row caught. The same run
showed that after a missing case set the start-up block went on past ``$finish`` and loaded
``tests/cases//settings``. Both are fixed.

What is not checked
-------------------

- An sof one cycle inside ``T_REFRESH`` at 2.2 is accepted by the RTL, as at 2.0, because
  the path is at most 23 cycles. The bench accepts either outcome there, so it only sees a
  refusal once the cases claim 20 cycles, below the worst path that these two cases reach.
- The cases test each bound at the phases of their own clocks only. The sweep above stands
  for the others.
- ``T_SET`` keeps 44 cycles and ``T_REFRESH`` 4 above their paths, so a slower handshake in
  the RTL would pass the bench until it used up those margins.
- The bench runs at no ratio other than 2.0 and 2.2; it fails at any other.
- The bench allows either value of BUSY until ``T_SET`` + 1 ``clk_pix`` cycles and the STATUS
  bound after a write, so a BUSY that fell later than the specification's bound would
  still pass it.
