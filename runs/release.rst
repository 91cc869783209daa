Releases
========

Release 1.2.1
-------------

Release 1.2.1 keeps release 1.2's layouts, r16 (``sechura_cfa``) and g07
(``sechura_cfa_1100``), and changes the hand-off only: the timing views and the view
check are timed on sign-off's own extraction and with each input of a gate timed on its
own, as sign-off times it; the hand-off SPEF is sign-off's extraction; the view check's
bound on a pessimistic view is 5 ps instead of 10; and ``make flat-timing`` times the
harness chip flat, as ``make signoff`` now does after the harness (run record Flat timing
in a chip). Tag ``v1.2.1`` marks commit 6a90251.

``make signoff`` ran at commit 6a90251 from a clean checkout with an empty build
folder, so that both layouts, both hand-offs, the harness and the flat timing were built
again from committed files. It took 59 minutes on 8 cores, at most 9.8 GB in one
process, and gave:

::

    sechura_cfa       SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.03713 hold_slack_ns=0.011867 power_mw=65.179
                      mutants 30 of 30, control 20 of 20; least stage s21 635.6 ps; utilization 53.6%; scan padding 277
                      view check: worst -3.25 ps at pix_in_sof setup at SS; hold at FF worst -1.31 ps at pix_in_data0[9]
    sechura_cfa_1100  SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.041494 hold_slack_ns=0.01187 power_mw=71.742
                      mutants 30 of 30, control 20 of 20; least stage s21 612.4 ps; utilization 54.3%; scan padding 262
                      view check: worst -1.43 ps at scan_out[6] setup at SS; hold at FF worst -1.07 ps at scan_in[12]
    PASS gds merge: 2 layouts, 205 structure names, 145 in more than one with equal contents (145 kit and SRAM cells, 0 others), 0 with other contents
    PASS flat timing: 12 sessions, every check passed
    sechura_cfa: PASS from the sign-off command, own checks and hand-off passed
    sechura_cfa_1100: PASS from the sign-off command, own checks and hand-off passed
    harness of both grades' hand-offs: passed
    flat timing of the harness chip: passed

Every own check, the scan shift simulation, the reset tree and four-state checks and the
spare check passed for both grades, with the figures of release 1.2. The flat timing's
report is line for line that of run f01 (runs/flat_f01_report.txt). The figures files
of both hand-offs name commit 6a90251 with a clean work tree.

Against the manifests of release 1.2's ``make signoff`` run at tag ``v1.2``, each grade's
hand-off netlist and DEF have the same sha256. The GDS files' sha256 differ: they differ
only in the time stamps of the library record and of each structure's record, and every
other record of the files is equal (9,801,596 records for ``sechura_cfa``, 9,984,213 for
``sechura_cfa_1100``). ``make gds`` at tag ``v1.2``, in a clean checkout with a build folder
of its own, rebuilt r16 and g07: final netlists and DEF byte-equal to those of the
release 1.2 run, and the GDS equal structure for structure (174 and 176 structures, every
shape and instance), with other time stamps. The record check passed 19 of 19 against
runs/signoff.csv as it stood, so the rows were not written again.

Both configurations were then signed off with ``--release`` at the tagged commit
6a90251, in the clean checkout of that ``make signoff`` run and on its build, one after
the other on 8 cores. Nothing was pending for either grade, and each report gives
release true.

The 1100 grade's run took 29 minutes, at most 9.5 GB, and ended:

::

    PASS  equiv        6 of 6 items passed, 431 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  ir           2 of 2 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 1690 s
    PASS  mutants      2 of 2 items passed, 1735 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=46748 die_area_um2=36280 ... cell_area_um2=7797.6 wire_length_um=3.6786e+05 power_mw=71.742 period_ns=0.909 setup_slack_ns=0.041494 hold_slack_ns=0.01187 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.0 grade's run took 29 minutes, at most 10.4 GB, and ended:

::

    PASS  equiv        6 of 6 items passed, 212 s
    PASS  slack        42 of 42 items passed, 383 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 1701 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44071 die_area_um2=36280 ... cell_area_um2=7550.2 wire_length_um=3.6084e+05 power_mw=65.179 period_ns=1 setup_slack_ns=0.03713 hold_slack_ns=0.011867 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are release 1.2's. As at the earlier releases, the release counts the
testbench alone in the mutant draw, so the control draw is 95% (19 of 20) in both
grades, against 20 of 20 in the ``make signoff`` run. The release runs do not run the
own checks, the hand-offs, the harness or the flat timing; the ``make signoff`` run
above did.

Release 1.2
-----------

Release 1.2 holds both speed grades on new layouts of the same RTL: ``sechura_cfa`` on
r16 and ``sechura_cfa_1100`` on g07, both made at commit 28c492f, with the scan chains
ordered by clock leaf, a hold margin of their own for shift links, delay cells for hold
repair and spare cells (run record Release 1.2). Both configurations were signed off
with ``--release`` at commit 309bf22, which tag ``v1.2`` marks, in the clean checkout
of the ``make signoff`` run with ``--record`` at commit 2723cce and on its build, one
after the other on 8 cores. The commits between the two change documents and the
recorded rows only. Nothing was pending for either grade.

The 1100 grade's run took 23 minutes, at most 9.9 GB, and ended:

::

    PASS  equiv        6 of 6 items passed, 260 s
    PASS  slack        42 of 42 items passed, 376 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  gatesim      24 of 24 items passed, 972 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=46748 die_area_um2=36280 ... cell_area_um2=7797.6 wire_length_um=3.6786e+05 power_mw=71.742 period_ns=0.909 setup_slack_ns=0.041494 hold_slack_ns=0.01187 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    mutants all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The 1.0 grade's run took 20 minutes, at most 9.9 GB, and ended:

::

    PASS  equiv        6 of 6 items passed, 262 s
    PASS  slack        42 of 42 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 862 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44071 die_area_um2=36280 ... cell_area_um2=7550.2 wire_length_um=3.6084e+05 power_mw=65.179 period_ns=1 setup_slack_ns=0.03713 hold_slack_ns=0.011867 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    mutants all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

As at the earlier releases, the release counts the testbench alone in the mutant draw,
so the control draw is 19 of 20 in both grades. The own checks, the scan shift
simulation, the reset tree and four-state checks, the spare check, both hand-offs with
their view checks and the harness of both grades ran in the ``make signoff`` run at
commit 2723cce and all passed (run record Release 1.2, section Sign-off). The release
runs do not run them.

``make signoff`` then ran at the tagged commit 309bf22, from a clean checkout with an
empty build folder, so that both layouts, both hand-offs and the harness were built
again from committed files. It took 70 minutes on 8 cores and gave the same figures and
verdicts, now with the record check comparing against the committed rows:

::

    sechura_cfa       SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.03713 hold_slack_ns=0.011867 power_mw=65.179
                      mutants 30 of 30, control 20 of 20; least stage s21 635.6 ps; utilization 53.6%; scan padding 277
                      view check: worst -5.83 ps at ahb_hrdata[14] hold at FF
    sechura_cfa_1100  SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.041494 hold_slack_ns=0.01187 power_mw=71.742
                      mutants 30 of 30, control 20 of 20; least stage s21 612.4 ps; utilization 54.3%; scan padding 262
                      view check: worst -6.95 ps at ahb_hrdata[12] hold at FF
    PASS gds merge: 2 layouts, 205 structure names, 145 in more than one with equal contents (145 kit and SRAM cells, 0 others), 0 with other contents
    sechura_cfa: PASS from the sign-off command, own checks and hand-off passed
    sechura_cfa_1100: PASS from the sign-off command, own checks and hand-off passed
    harness of both grades' hand-offs: passed

The figures files of both hand-offs of this run name commit 309bf22 with a clean work
tree.

On the same machine, ``make gds`` at tag ``v1.1`` (commit f996ce9), in a clean checkout
with a build folder of its own, rebuilt r09 and g01: each final netlist is byte-equal to
that of release 1.1's ``make signoff`` run at commit f996ce9, and each GDS equal in
geometry, structure by structure (158 and 172 structures), by klayout's layout
comparison in a one-off script that is not kept.

Release 1.1
-----------

Release 1.1 holds both speed grades: ``sechura_cfa`` on r09 (commit 92993a0) and
``sechura_cfa_1100`` on g01 (commit acfe840), each handed off under its own master
name. Both configurations were signed off with ``--release`` from a clean checkout of
commit f996ce9, on the build of the ``make signoff`` run at commit bc475b2, one after
the other on 8 cores. The commits between the two change documents only. Nothing was
pending for either grade.

The 1100 grade's run took 25 minutes and ended:

::

    PASS  equiv        6 of 6 items passed, 319 s
    PASS  slack        42 of 42 items passed, 516 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  gatesim      24 of 24 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=46748 die_area_um2=36280 ... power_mw=72.328 period_ns=0.909 setup_slack_ns=0.040345 hold_slack_ns=0.013216 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    mutants all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The 1.0 grade's run took 23 minutes, part of it beside the start of a ``make signoff``
run, and ended with r09's figures:

::

    PASS  equiv        6 of 6 items passed, 210 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44071 die_area_um2=36280 ... power_mw=66.148 period_ns=1 setup_slack_ns=0.037696 hold_slack_ns=0.013099 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    mutants all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

As at release 1.0, the release counts the testbench alone in the mutant draw, so the
control draw is 19 of 20 in both grades. The own checks, the scan shift simulation, the
reset tree and four-state checks, both hand-offs with their view checks and the harness
of both grades ran in the ``make signoff`` run at commit bc475b2 and all passed (record
Speed grade 1100, closure and hand-off). The release runs do not run them. Tag ``v1.1``
marks commit f996ce9.

``make signoff`` then ran again at the tagged commit f996ce9, from a clean checkout on
another machine with an empty build folder, so that both layouts, both hand-offs and the
harness were built again from committed files. It took 78 minutes on 8 cores and gave
the same figures and verdicts:

::

    sechura_cfa       SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.037696 hold_slack_ns=0.013099 power_mw=66.148
                      mutants 30 of 30, control 20 of 20; least stage s21 635.6 ps; utilization 54.1%
                      view check: netlist equal, GDS 158 of 158 equal, worst -5.32 ps at ahb_hrdata[15] hold at FF
    sechura_cfa_1100  SIGNOFF PASS, 29 passed; record 19 of 19; setup_slack_ns=0.040345 hold_slack_ns=0.013216 power_mw=72.328
                      mutants 30 of 30, control 20 of 20; least stage s21 612.6 ps; utilization 54.8%
                      view check: netlist equal, GDS 172 of 172 equal, worst -7.05 ps at ahb_hrdata[12] hold at FF
    PASS gds merge: 2 layouts, 194 structure names, 136 in more than one with equal contents (136 kit and SRAM cells, 0 others), 0 with other contents
    sechura_cfa: PASS from the sign-off command, own checks and hand-off passed
    sechura_cfa_1100: PASS from the sign-off command, own checks and hand-off passed
    harness of both grades' hand-offs: passed

The figures files of both hand-offs name commit f996ce9 with a clean work tree. On the
same machine, ``make gds`` at tag ``v1.0`` (commit 7c85f5b) in a clean checkout with a
build folder of its own rebuilt r09: its final netlist is byte-equal to the 1.0 grade's
final netlist of the run above, and its GDS equal in geometry, structure by structure
(158 structures), by klayout's layout comparison in a one-off script that is not kept.
The two GDS files differ in bytes only in their time stamps.

Release 1.0
-----------

Release 1.0 is the layout of run r09 (commit 92993a0), signed off at commit
7c85f5b. ``signoff run signoff/sechura_cfa.toml --release`` ran from a clean
checkout of that commit, on the build of the whole ``make signoff`` run at
commit 4b69164, whose sign-off figures are in runs/signoff.csv. The commits
between the two change documents and records only. The run took 28 minutes
on 8 cores and ended:

::

    PASS  equiv        6 of 6 items passed, 398 s
    PASS  slack        42 of 42 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  bench        16 of 16 items passed, 721 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  mutants      2 of 2 items passed, 1689 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=36280 ... power_mw=66.148 period_ns=1 setup_slack_ns=0.037696 hold_slack_ns=0.013099 ... latency_frozen_cycles=24
    SIGNOFF PASS sechura_cfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release counts the testbench alone in the mutant draw, so the control
draw is 19 of 20 there, against 20 of 20 with the clock-gate watch bench:

::

    mutants all      pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The release run measured every figure of the record within its tolerance
(``record``, 19 of 19). The own checks, the scan shift simulation, the reset
tree check, the four-state check and the hand-off with its check ran in the
``make signoff`` run at commit 4b69164 and all passed (records Closure on the
54% outline and Hand-off of r06). The release run itself does not run them.
