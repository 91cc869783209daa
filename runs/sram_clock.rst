SRAM clock lead at FF
=====================

The SRAM clock pins hang on an early branch so that they are clocked ahead of
the registers that launch into them. The lead must cover the SRAM's 50 ps hold
at FF, where it is smallest. On run r03 the own clock check reads:

::

    PASS SRAM lead at SS: 65.9 ps, u_top.u_raw_buffer.u_raw_mem1.u_macro ahead of u_top.pix_s01[8]$_DFF_P_, hold 50.0 ps
    FAIL SRAM lead at FF: 39.9 ps, u_top.u_rgb_buffer.u_rgb_mem4.u_macro ahead of u_top.u_rgb_buffer.mem_ce$_DFF_P_, hold 50.0 ps

Hold repair covers the rest, so sign-off's hold check passes (+9.2 ps at FF),
but the branch does not do its whole job. We tried two changes to the clock
tree step, each taken through routing and read with ``make checks`` on the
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
