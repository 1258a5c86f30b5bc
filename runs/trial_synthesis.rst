Trial synthesis at 2, 3 and 4 taps
==================================

The whole design was synthesized once for each value of ``TAPS`` to set the parameter, as the
specification asks, at commit 993c2cb with only the parameter changed. Each run used the team's
synthesis script with registers kept as written, the slow-corner LVT, RVT and SLVT libraries,
the platform's excluded cells, and a short constraint file with the three functional clocks at
their periods, 45 ps of setup uncertainty on tx_clk (the specification's 25 ps plus 20 ps for the
scan flops that are swapped in later), the port budgets and 5% derates. Three threads each.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Cell area (um2)
     - Synthesis estimate of the worst clock
   * - 2
     - 25,637
     - 6,519
     - 5,831.6
     - tx_clk met with 0 ps to spare
   * - 3
     - 30,311
     - 6,775
     - 6,378.9
     - fb_clk missed by 21 ps, tx_clk by 13 ps
   * - 4
     - 33,243
     - 7,069
     - 6,886.4
     - tx_clk missed by 3 ps

Four taps gives the count nearest 48,000, so ``TAPS`` is set to 4. The count stays 31% under the
plan's 48,000 because the equalizers came out at about 8,750 cells each against the planned
13,000 to 17,350: the static Booth selects need no recode logic, and the odd multiples are
shared by all four taps and by the lanes that reuse the previous word. Scan, the clock trees and
timing repair add cells after this point. No logic is added to reach the planned size.

The estimates are the synthesizer's own, with ideal clocks and wires by fan-out, and are not
placement results. The worst paths were the hard-multiple stage of the equalizer (tx_clk) and the
partial-product register of the LMS multiplier (fb_clk).
