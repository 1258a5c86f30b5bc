Quillback-TXEQ Integration Notes
================================

Quillback-TXEQ (``txeq``) is placed once in each of the chip's four transmit channels. The
synthesizer drives it from the west, the channel's DAC abuts it on the east, the feedback ADC
interface arrives from the north, and the fabric and the tester reach it from the south. The
figures below are planned from the Quillback-TXEQ Specification, section Floorplan, and are
corrected after trial synthesis together with the hand-off views.

Outline and pins
----------------

The die is 228 x 144 um, with a core of 224 x 140 um inside a 2 um margin, wider east-west. The
six SRAM macros stand in a row along the north edge. Signal pins are on M4 on the west and east
edges and on M5 on the north and south edges. Coordinates are in um from the die's south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Side
     - Pins, in order
     - Placement
   * - West
     - prof_strobe, prof_sel[6:0], wave_valid, wave_data[127:0], from north to south with
       bit 127 northmost
     - Spread over y 2 to 102, the height of the datapath bands.
   * - East
     - dac_a_mode[1:0], dac_a_data[47:0], then dac_b_mode[1:0], dac_b_data[47:0], from north to
       south with bit 47 northmost in each group
     - Path A's pins over y 50 to 102 and path B's over y 2 to 50, facing the abutting DAC.
   * - North
     - fb_valid, fb_data[111:0] with bit 0 westmost, and fb_clk
     - fb_data and fb_valid over x 90 to 138, above the feedback macros. fb_clk at x 114, the
       centre of the edge.
   * - South
     - tx_clk at the centre. West of it, from the centre outward: scan_clk, tx_rst_n, scan_en,
       test_mode, test_tx_capture, test_fb_capture, scan_in[7:0], scan_out[7:0]. East of it, from
       the centre outward: hclk, hresetn, fb_rst_n, hsel, htrans, hwrite, hsize, hready, haddr,
       hwdata, hreadyout, hresp, hrdata.
     - tx_clk at x 114. The AHB-Lite port over the east half of the edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply straps.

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

VDD and VSS are pins on the block's M9 straps, 1.6 um wide at a pitch of 10.8 um per net,
running north to south over the whole height. The macros take their supply from the same grid.
The block's static drop is at most 3% of the 0.7 V nominal supply per rail (21 mV), measured from
these pins with every M9 strap held at the supply along its whole length. The chip must feed the
straps that way, for example from a bump or pad grid above the block, and its own drop to the
pins is part of the chip's budget, not the block's. The two drops add at the cells.

The planned power is 70 mW per block, 100 mA per rail, an estimate that the sign-off workload power
replaces. At that power each M9 strap carries about 4.8 mA. Fed only at its two ends, a strap would
drop about 22 mV along its own length, more than the block's whole budget, so end feeding alone
is not acceptable. Fed at points no more than 50 um apart along each strap, the drop along the
block's M9 is about 2.7 mV, which the chip must count in its share.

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

The tester must follow the protocol in the specification, section Tester protocol. Its rule is
that scan_en, test_mode, test_tx_capture and test_fb_capture change only in scan_clk cycles in which
scan_clk stays low, in the order given there for entering test mode, for each capture and for
leaving test mode. A change in a cycle in which scan_clk rises can clip a pulse or add a third edge
in a whole domain, and no timing mode covers that case.

Hand-off views
--------------

The Makefile builds these from the final routed database of one clean rebuild.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed block. The kit's fake SRAMs have no layout, so their places hold only the
       outline from their LEF, and the chip must substitute real memories with the same abstract.
   * - LEF abstract
     - Outline, signal pins on M4 and M5, supply pins on the M9 straps, and routing obstructions
       over the core on M1 to M7.
   * - Liberty
     - A timing model for each corner (SS at 0.63 V and 100 C, TT, FF) in func mode, with the
       clock insertion of tx_clk and fb_clk. Each corner is written in its own session from
       constraints without driving cells, so that the chip's own drivers are not counted twice.
   * - Netlist
     - Verilog of the routed block with the scan chains stitched.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - The constraints of each mode, func, shift and capture, as signed off.

Timing figures that rest on the macros' views are estimates, because the kit's views are typical
only. Each macro carries a 10% derate in the block's constraints, and the chip should carry the
same until real memories replace them.
