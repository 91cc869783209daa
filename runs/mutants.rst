Mutant draw and the clock-gate checks
=====================================

The sign-off mutant draw (``signoff run signoff/sechura_cfa.toml --only
bench,coverage,mutants -j 4``) at commit b1a8b0f caught 30 of 30 mutants over all
modules, with two more proved equivalent, and 19 of 20 in control logic. The survivor
was mutant 100, the OR of ``be_use_s15`` to ``be_use_s21`` stuck at 1 in ``cac_en``,
which holds the CAC gate open at every edge. Every output stays exact, and only power
changes, so no check at the ports can see it.

::

    note: survivor 100 (control): rtl/cfa_top.sv:127: 'be_use_s15 || ... || be_use_s21' stuck at 1 in
    'be_use_s15 || ... || be_use_s22', in the logic of u_top.cac_en

Fix
---

The specification (section Clock gating) now gives the edges that each of the ten gates
must pass and must hold. The case generator writes them for every case into
``gate.hex``, as spans of open, closed and unjudged edges per gate, from the model's
frames, outputs and resets and from the bus writes. The testbench counts the edges of
each gated clock and judges every ``clk_pix`` and ``clk_fab`` edge against these spans.

The edges are counted by a probe that ``tb/clock_gate_watch.sv`` binds into every ICG
cell. The bench itself cannot hold that probe, because the sign-off design check refuses
a bench that reaches inside the design, by a dotted name or by ``bind``. Both were
tried on a scratch copy:

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/sechura_cfa_tb.sv:606 dut.u_top
    fail bench/inside: 1 places where the bench reaches inside the design: tb/sechura_cfa_tb.sv:674 bind ICGx1_ASAP7_75t_L

The design check accepts an ``[[extra_bench]]`` that does, so the sign-off configuration
now runs the same testbench a second time with the watch compiled in and ``+gates`` on
each of the twelve cases. The draw simulates a flattened netlist of the design, in which
``u_top`` is no scope, so the probe binds to the cell type and tells the gates apart by
their instance names (``u_gate_cac``, ``g_gate[3]`` and so on). With ``+gates`` a run
fails unless every gate has exactly one probe.

Each new check was seen to fail on a bad input. The RTL was changed in a scratch copy,
never committed, and run in the simulator with the command of ``make bench``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Runs
     - First error
   * - ``cac_en`` tied to 1, as mutant 100 does
     - stripes, bayer, workload, registers
     - ``cycle 17: CAC gate passed a clock edge where it must be closed``
   * - ``cac_en`` tied to the reset alone, a gate stuck closed
     - stripes
     - ``cycle 1240: CAC gate passed no clock edge where it must be open``
   * - ``be_use_s22`` left out of ``cac_en``
     - stripes, workload
     - ``cycle 3806: CAC gate passed no clock edge where it must be open``
   * - ``refine_en`` tied to 1
     - stripes
     - ``cycle 17: refinement gate passed a clock edge where it must be closed``
   * - ``fe_use_s12`` left out of ``refine_en``
     - stripes
     - ``cycle 5844: refinement gate passed no clock edge where it must be open``, with
       every output still exact
   * - ``pipe_en`` tied to 1
     - stripes, registers
     - ``cycle 17: pipeline gate passed a clock edge where it must be closed``
   * - ``sof_s01`` left out of ``pipe_en``
     - stripes
     - ``cycle 202: pipeline gate passed no clock edge where it must be open``
   * - VSZ's register gate held open
     - registers
     - ``fabric cycle 11: VSZ gate passed a clock edge where it must be closed``
   * - COL's register gate never opened by a write
     - registers
     - ``fabric cycle 22: COL gate passed no clock edge where it must be open``
   * - ``+gates`` given without the watch compiled in
     - registers
     - ``clock gates: 0 probes on the pipeline gate, expected one``

``make bench`` itself ended with exit status 2 and ``bench stripes: failed`` on the first
of these.

Result
------

The draw was repeated at commit 5f55612 with the same command. It drew the same 52
mutants, and mutant 100 now fails the second bench's registers run at the first edge
after the power-on reset has released:

::

    PASS  mutants      2 of 2 items passed, 304 s
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    100,control,caught,"sechura_cfa_tb.test=registers,gates","rtl/cfa_top.sv:127: ... in the logic of u_top.cac_en"
    ERROR        cycle 17: CAC gate passed a clock edge where it must be closed

.. list-table::
   :header-rows: 1

   * - Draw
     - b1a8b0f
     - 5f55612
   * - All modules
     - 30 of 30, 2 proved equivalent
     - 30 of 30, 2 proved equivalent
   * - Control logic
     - 19 of 20, mutant 100 survives
     - 20 of 20
   * - Own bench alone (what binds at a release)
     - 100% and 95%
     - 100% and 95%

An extra bench does not count at a release, as the sign-off notes say. At a release the
control draw therefore stays at 95% with mutant 100 a survivor, which is above its bar of
70%.

In the draw's own runs of the second bench, with no mutant on, all twelve cases passed.
The stripes case judged 24,593 open and 285 closed edges of the pipeline gate, 18,453 and
6,425 of the refinement gate and 10,555 and 14,323 of the CAC gate. The registers case
judged between 14 and 17 open and about 4,895 closed edges of each register gate.

The same commit passed the first two steps of ``make test``: the model tests (152 passed)
and ``signoff run ... --only lock,design,bench,coverage,mutants``, run with ``-j 4``
instead of the target's 8 to keep to four cores, which gave 5 passed and the same
mutant figures. ``make bench`` passed all twelve cases in about 21 s. Four cases
(stripes, registers, fabric_reset, pixel_reset_phase) also passed with the watch on the
synthesized netlist in the simulator, with the netlist's cell models and the same
instance names.

Not run: the gate simulations of sign-off, the rest of ``make test`` (CI's flow part, the
scan shift simulation and the four-state check) and a whole sign-off run. Whether the
gate simulations run the second bench is not known from here.
