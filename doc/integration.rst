Quillback-TXEQ Integration Notes
================================

Quillback-TXEQ (``txeq``) is placed once in each of the chip's four transmit channels. The
synthesizer drives it from the west, the channel's DAC abuts it on the east, the feedback ADC
interface arrives from the north, and the fabric and the tester reach it from the south. The
figures below are those of the latest layout. The floorplan script sizes the outline from each
synthesis, so the LEF abstract of the hand-off is the reference for the outline and the pins.

Outline and pins
----------------

The die is 155.52 x 99.09 um, wider east-west, with a core of 151.20 x 94.77 um inside a margin of
2.16 um. The six SRAM macros stand in a row along the north edge. Signal pins are on M4 on the west
and east edges and on M5 on the north and south edges. Coordinates are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Side
     - Pins
     - Placement
   * - West
     - wave_data[127:0] in bit order, wave_valid, prof_sel[6:0], prof_strobe
     - Within y 2.16 to 63.22, below the macro row. wave_data lies over y 24.9 to 37.1 with bit
       127 southmost, and prof_sel and prof_strobe near y 62.5 to 63.2.
   * - East
     - dac_a_data[47:0], dac_a_mode[1:0], dac_b_data[47:0], dac_b_mode[1:0]
     - Path A's pins within y 32.69 to 63.22 and path B's within y 2.16 to 32.69, facing the
       abutting DAC. They lie over y 25.4 to 37.5.
   * - North
     - fb_data[111:0] in bit order, fb_valid, fb_clk
     - fb_data and fb_valid within x 54.00 to 101.45, above the feedback macros, over x 66.2 to
       77.7 with bit 0 eastmost. fb_clk at x 77.77, the centre of the edge.
   * - South
     - tx_clk, hclk, scan_clk, the resets, the tester pins and the AHB-Lite port
     - tx_clk at x 77.77, the centre of the edge. The others anywhere along the edge, placed by
       the pin placer, most of them over x 65 to 102 and scan_in spread along the whole edge.

Signals use M1 to M7 inside the block. M7 also carries supply straps, and M8 and M9 carry only the
supply straps.

The block's timing assumes that every input is driven as by a BUFx4_ASAP7_75t_R (BUFx8_ASAP7_75t_R
for the four clocks) and that every output drives 5 fF. Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Clock
     - Outside delay the chip must meet
   * - wave_data, wave_valid
     - tx_clk
     - 540 ps input delay (65% of the period). The synthesizer drives them unregistered, and the
       block has no logic before its first flop.
   * - prof_sel, prof_strobe
     - tx_clk
     - 375 ps input delay.
   * - dac_a_*, dac_b_*
     - tx_clk
     - 333 ps output delay to the abutting DAC. Driven straight from flops.
   * - fb_data, fb_valid
     - fb_clk
     - 625 ps input delay.
   * - AHB-Lite inputs and hresetn
     - hclk
     - 1.0 ns input delay.
   * - hreadyout, hresp, hrdata
     - hclk
     - 1.1 ns output delay.
   * - Tester pins
     - scan_clk
     - 3.0 ns input and output delay.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Clock
     - Frequency
     - Source
   * - tx_clk
     - 1.2 GHz
     - The DAC clock divided by four, through the block's own clock controller.
   * - fb_clk
     - 800 MHz
     - The feedback ADC's clock, through the block's own clock controller.
   * - hclk
     - 400 MHz
     - The fabric clock of the AHB-Lite port.
   * - scan_clk
     - 100 MHz
     - The tester's shift clock.

The insertion delay of tx_clk and fb_clk, controller included, is capped as the specification states
in section Clocking. The port delays above count from the mean clock arrival at the block's own port
registers, that is, from the pin clock plus the block's insertion delay. The chip must account for
that insertion when it clocks the synthesizer, the DAC and the feedback interface, using the figures
in the block's timing views for each corner.

The adaptation assumes that tx_clk and fb_clk come from one reference at exactly 3:2, and that the
feedback ADC's sampling phase is set at integration so that its sample instants fall on input
sample instants (one feedback sample every 1.5 input samples). The block still treats the two
clocks as asynchronous in timing, so no timing relation between them is required, only the
frequency ratio and the phase. hclk and scan_clk are asynchronous to all other clocks.

Supplies and IR drop
--------------------

VDD and VSS are pins on the block's M9 straps, seven for each net, 1.6 um wide and 21.6 um apart,
running north to south over the core's height (y 2.15 to 96.94). The VDD straps are centred at
x = 7.76 + 21.6k um and the VSS straps at x = 4.16 + 21.6k um, for k = 0 to 6. The macros take
their supply from the same grid. The block's static drop is at most 3% of the 0.7 V nominal supply
per rail (21 mV), counted from feed points at both ends and the middle of each M9 strap, about
47 um apart. The chip must feed every strap at such points or more densely, for example from a bump
or pad grid above the block, and its own drop to the feed points is part of the chip's budget, not
the block's. The two drops add at the cells.

The planned power is 70 mW per block, 100 mA per rail, an estimate that the sign-off workload power
replaces. At that power each M9 strap carries about 14.3 mA. Fed only at its two ends, a strap
would drop about 38 mV along its own length, more than the block's whole budget, so end feeding
alone is not acceptable. Between feed points about 47 um apart the drop along M9 is about 9.4 mV,
and the block's figure includes it. The specification derives the block's drop as 15.2 mV at this
power, an estimate. Sign-off's analysis at the workload power of 61.7 mW, fed at these points,
reads 1.97% on VDD and 2.20% on VSS (layout run 9).

Resets
------

tx_rst_n and fb_rst_n are asynchronous, active low, and may come from any source. hresetn must be
synchronous to hclk, for example from an hclk register, because it is used without a
synchronizer. The minimum lengths, given in the specification, section Resets, are counted in
cycles of a running clock, so each clock must run while its reset is held, and the release of
tx_rst_n and fb_rst_n needs their clocks as well.

At power-up all three resets are held low until the clocks run and each reset has had its minimum
length, then released in any order. Afterwards each reset may be applied alone, at any time and in
mid-traffic. What a reset of one domain alone does is given in the specification, section Resets.
After the block has been in test mode, all three resets must be applied before functional use.

During shift and capture the three resets are held high, and tx_clk and fb_clk keep running,
because the controllers take their capture pulses from them.

Test access
-----------

The block has eight scan chains, scan_in[i] to scan_out[i], each within one clock domain, shifted
by scan_clk at up to 100 MHz. In functional operation test_mode and scan_en must be held at 0. In
capture, test_tx_capture and test_fb_capture select two at-speed pulses of tx_clk or fb_clk for
their domain, and the hclk domain and unselected domains capture on scan_clk.

The tester must follow the protocol in the specification, section Tester protocol. scan_en,
test_mode, test_tx_capture and test_fb_capture change only in scan_clk cycles in which scan_clk
stays low, test_mode changes only while scan_en is 0 and both capture selects are 1, and the pins
change in the order given there for entering test mode, for each capture and for leaving test mode.
A change in a cycle in which scan_clk rises can clip a pulse or add a third edge in a whole domain,
and no timing mode covers that case.

Hand-off views
--------------

The Makefile builds these from the final routed database of one clean rebuild.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed block. The kit's fake SRAMs have no layout, so their cells are empty in the GDS,
       and the chip must substitute real memories with the same abstract.
   * - LEF abstract
     - Outline, signal pins on M4 and M5, supply pins on the M9 straps, and obstructions over the
       whole block on M1 to M9, so no chip wiring crosses the block.
   * - Liberty
     - A timing model for the SS corner (0.63 V, 100 C) and one for FF, in func mode, with the
       clock insertion of tx_clk and fb_clk. Each corner is written in its own session from
       constraints without driving cells, so that the chip's own drivers are not counted twice.
   * - Netlist
     - Verilog of the routed block with the scan chains stitched.
   * - SPEF
     - Extracted parasitics, under a slow and a fast name. The kit has one set of extraction
       rules, so the two files hold the same extraction.
   * - SDC
     - The constraints of each mode, func, shift and capture, as signed off.

Timing figures that rest on the macros' views are estimates, because the kit's views are typical
only. Each macro carries a 10% derate in the block's constraints, and the chip should carry the
same until real memories replace them.
