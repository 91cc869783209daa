Placement density
=================

The first placement (p01) used a target density of 0.62 and met the clock with
25 ps to spare. Its picture showed the cells packed into one mass in the
middle of the core, with the south-west and south-east corners, the east
channel and the space under the fifth RGB SRAM empty. The cells take only
about 30% of the free area, so at 0.62 the placer leaves half of the core
unused.

The same netlist was placed at densities 0.50, 0.62 and 0.70 and with three
seeds at the first two:

.. list-table::
   :header-rows: 1

   * - Density
     - Seed 1
     - Seed 2
     - Seed 3
   * - 0.62
     - 25.1
     - 42.0
     - -60.8 (TNS -1,018)
   * - 0.50
     - 53.3
     - 55.8
     - 60.8
   * - 0.70
     - 43.9
     -
     -

(WNS on ``clk_pix`` after legalization, ps.)

At 0.62 the result swings over 100 ps with the seed; at 0.50 it stays within
8 ps and is better on every seed. The spread placement also fills the east
channel and the area under the fifth SRAM, which leaves room near the port
registers for the clock tree and hold buffers. Legalized wire length grew from
263 mm to 290 mm (HPWL), and the trial global route still has no overflow.

Fix: ``GPL_DENSITY`` is 0.50 from run p04 on.

Not checked: whether 0.50 still holds once the clock tree and hold repair have
added their cells.
