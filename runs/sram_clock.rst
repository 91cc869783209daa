SRAM clock lead at FF
=====================

The SRAM clock pins hang on an early branch so that they are clocked ahead of
the registers that launch into them. The lead must cover the SRAM's 50 ps hold
at FF, where it is smallest. On run r03 the own clock check reads:

::

    PASS SRAM lead at SS: 65.9 ps, u_top.u_raw_buffer.u_raw_mem1.u_macro ahead of u_top.pix_s01[8]$_DFF_P_, hold 50.0 ps
    FAIL SRAM lead at FF: 39.9 ps, u_top.u_rgb_buffer.u_rgb_mem4.u_macro ahead of u_top.u_rgb_buffer.mem_ce$_DFF_P_, hold 50.0 ps

Hold repair covers the rest, so sign-off's hold check passes (+9.2 ps at FF),
but the branch does not do its whole job. Two changes to the clock
tree step were tried, each taken through routing and read with ``make checks`` on the
final database. Neither was committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04a: tap on the clock port's net
     - r04b: r04a, smaller branch buffer, third position, lead target 90 ps
   * - SRAM lead at SS (ps)
     - 65.9
     - 79.4
     - 75.5
   * - SRAM lead at FF (ps)
     - 39.9
     - 47.0
     - 47.0
   * - Insertion at SS, latest (ps)
     - 230.9
     - 253.7
     - 254.9
   * - Port register skew at SS (ps)
     - 12.8
     - 10.4
     - 13.4

Tapping the port's net gained most of its lead by hanging the long wire to the
SRAMs on the net that every register sits behind, which made the registers 24 ps
later rather than the SRAMs earlier. A branch buffer at the port cannot drive
the 400 um to the SRAMs, and without a buffer beside each SRAM its clock slew is
270 to 430 ps. The path from the port through the branch and leaf buffers stays
at about 103 to 109 ps at FF against a mean register arrival of 160 ps, so the
lead at FF cannot reach 50 ps with this floorplan.

The fix needs a structural change: a clock entry nearer the SRAMs, or SRAMs
nearer the clock pin, which reruns from the floorplan, and a lead judged at FF
inside the clock tree step rather than scaled from SS. The item stays open in
the pending list. The build was returned to r03 after the tries. Setup, hold and
router figures of the two tries were not read, so they have no row in the run
table.

Third try: a repeated branch judged at FF
-----------------------------------------

With the mirroring change (run r05, routed with the unchanged tree step) the own
check read 83.1 ps at SS and 48.5 ps at FF, 1.5 ps short, against
``u_top.u_refine.g_channel[1].out0_s13[1]`` feeding ``u_rgb_mem4``. The mean register
was 51.3 ps behind that SRAM at FF.

The third try changed the tree step in three ways: both corners loaded, the lead
judged at FF against the earliest register that feeds each SRAM (the own check's
measure) rather than against the mean at SS, and a repeater every 60 um on the branch
from the tap's driver to the middle of the SRAM leaf buffers. It was run on a scratch
copy of the r05 placement and not routed. On the tree step's estimated wires it was
worse than the single branch buffer it replaced:

.. list-table::
   :header-rows: 1

   * - Tree step, estimated wires
     - Tap
     - Buffers to the SRAM pin
     - ``u_rgb_mem4`` clock at FF (ps)
     - Lead at FF (ps)
   * - r05 (one branch buffer amid the SRAMs)
     - ``clknet_0_clk_pix``
     - 2
     - 131.4
     - not judged here (48.5 routed)
   * - repeated branch, best try
     - ``clknet_1_0_0_clk_pix``
     - 3
     - 163.5
     - 2.9

The expanded clock path showed why. The trunk nets early enough to tap are already
36 to 70 ps late at FF, each repeater adds 12 to 20 ps, and the largest part is the
last wire, from the branch's end amid the SRAMs to the leaf buffer of the farthest
SRAM, about 100 um (46 to 53 ps). Repeaters on the way to the middle do not shorten
that wire. The tree step's estimate is also 20 to 25 ps more pessimistic for these
long clock wires than the extracted routing, so a lead judged there misjudges the
routed one.

A variant kept the single branch buffer and added, as further tries, the clock port's
own net as a tap and a relay buffer amid the SRAMs behind a branch buffer at the tap.
At SS on estimated wires (lead against the mean register) the relay was 30 to 45 ps
worse than the branch buffer amid the SRAMs at every tap (49.4 against 99.8 ps on the
port's net, 52.4 against 84.0 ps on ``clknet_0_clk_pix``). The port's net with the
branch buffer amid the SRAMs is the r04a try of the table above, which routed to 47.0 ps.

Neither change was kept. This is the third well-founded try that misses, so the item
stays in the pending list with its best figure, 48.5 ps at FF on r05, and its cause:
the SRAMs sit at the far north of the core, 100 um apart, while the clock enters at the
south edge. A fix needs a per-column distribution of the SRAM branch or SRAMs nearer
the clock pin, both a floorplan change. Hold repair covers the SRAM inputs, and
sign-off hold passes.


The criterion restated
----------------------

The plan asked the lead alone to cover the SRAM's 50 ps hold at FF. That left
out what every path into an SRAM adds to the lead: the launching flop's
clock-to-output delay, at least 20 ps at FF, and the wire to the pin. The
criterion was therefore stricter than its purpose, which is that the 1,720
driven SRAM input pins meet hold at FF without hold padding (the other 128 are
unused write data bits of the fifth RGB SRAM, tied to 0). The own checks now
judge that purpose, as the specification's clocking section states:

- ``make check-sram-hold`` reads the database after the clock tree and before
  hold repair, at FF in the functional mode with the 5% OCV derates and the
  8 ps hold uncertainty of the SDC, and passes when the worst hold slack over
  every driven SRAM input pin is at least 0. A pin without a hold check fails
  it.
- ``make check-sram-hold-cells`` reads the routed database and counts the hold
  repair cells (named ``hold<N>``) on the nets into SRAM inputs, following a
  chain of them back to its start, and passes at 0.

The lead is still printed by ``make check-clocks``, for the record, without a
verdict. Both new checks are part of ``make checks`` and so of ``make signoff``.

On the rebuilt r06 database (same digests as r06) both checks pass: the worst
SRAM input hold before hold repair is +18.8 ps, at
``u_rgb_mem4.u_macro/wd_in[11]``, and no hold cell sits on an SRAM input net
(3,427 hold cells in the block). So on r06 the lead of 44.2 ps at FF already did
its job.

Seen to fail once: the clock tree step was run on a scratch copy of the r06
placement with ``CTS_SRAM_LEAD=0``, which keeps the tap whose lead is least above
0, and so clocks the SRAMs with the registers (the tree step printed ``SRAM tap
kept: clknet_2_1_0_clk_pix, lead 1.2 ps``). The check then read:

::

    FAIL SRAM input hold at FF before hold repair: worst -31.2 ps at u_top.u_rgb_buffer.u_rgb_mem4.u_macro/wd_in[11], 1208 of 1720 pins below 0

On the closing layout of the new outline both checks pass (run record
`Closure on the 54% outline <closure.rst>`_), so ``sram_clock_lead_ff`` has left
the pending list.
