Quillback-TXEQ Integration Notes
================================

Quillback-TXEQ (``txeq``) is placed once in each of the chip's four transmit channels. The
synthesizer drives it from the west, the channel's DAC abuts it on the east, the feedback ADC
interface arrives from the north, and the fabric and the tester reach it from the south. The
figures below are those of the latest layout. The outline and every signal pin are fixed by the
floorplan, so a new synthesis moves neither, and the LEF abstract of the hand-off shows the same
outline and pins.

Outline and pins
----------------

The die is 155.52 x 99.09 um, wider east-west, with a core of 151.20 x 94.77 um inside a margin of
2.16 um. The six SRAM macros stand in a row along the north edge. Signal pins are on M4 on the west
and east edges and on M5 on the north and south edges, at a pitch of 0.096 um within each group,
and the supply pins are the M9 straps over the core. Coordinates are the pin centres along the
edge, in um from the die's south-west corner, and a bus runs from its most significant bit at the
first coordinate to bit 0 at the last.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Side
     - Pins, in order
     - Position along the edge
   * - West
     - wave_data[127:0], wave_valid
     - y 26.604 to 38.796, and 38.892
   * - West
     - prof_strobe, prof_sel[6:0]
     - y 62.508, and 62.604 to 63.180
   * - East
     - dac_b_data[47:0], dac_b_mode[1:0]
     - y 27.948 to 32.460, and 32.556 to 32.652
   * - East
     - dac_a_data[47:0], dac_a_mode[1:0]
     - y 32.748 to 37.260, and 37.356 to 37.452
   * - North
     - fb_valid, fb_data[111:56]
     - x 72.204, and 72.300 to 77.580
   * - North
     - fb_clk, the centre of the edge
     - x 77.772
   * - North
     - fb_data[55:0]
     - x 77.964 to 83.244
   * - South
     - scan_in[7:0], scan_out[7:0], test_fb_capture, test_tx_capture, test_mode, scan_en, scan_clk
     - x 75.660 to 77.580
   * - South
     - tx_clk, the centre of the edge
     - x 77.772
   * - South
     - tx_rst_n, fb_rst_n
     - x 77.964 and 78.060
   * - South
     - hclk, hresetn, hsel, htrans[1:0], hwrite, hsize[2:0], hready, haddr[15:0], hwdata[31:0],
       hreadyout, hresp, hrdata[31:0]
     - x 78.252 to 86.988

The tables that follow are generated from the LEF abstract of the hand-off by
``scripts/pin_table.py`` (``make pin-table``), and the reading of the hand-off below fails when they
differ from that LEF.

.. include:: integration_pins.rst

Routing over and around the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7 inside the block. M7 also carries supply straps, and M8 and M9 carry only the
supply straps: M8 straps beside every feed point and the M9 straps that are the block's supply pins.
The LEF abstract obstructs M1 to M9 over the whole outline, so chip wiring goes around the block,
and the chip reaches the signal pins on M4 (west and east) and M5 (north and south) from outside the
outline. The chip's supply reaches the M9 straps from above, through V9 from the kit's Pad layer
or from bumps, at the feed points stated under Supplies and IR drop. Inside the block each macro
carries a 1 um halo, and the block assumes no keep-out outside its outline. The DAC abuts the east
edge, so the east pins face it directly, and the other three edges need a channel wide enough for
their buses.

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

The chip delivers each clock at its pin as a free-running clock with no gate or mux of its own,
driven as by a BUFx8_ASAP7_75t_R. The clock controllers of tx_clk and fb_clk and the hclk test mux
sit inside the block at the root of each tree, beside the tx_clk pin at the centre of the south edge
and the fb_clk pin at the centre of the north edge, so the chip's own source latency ends at the
pins and the block's insertion follows from the Liberty model of the corner. The block's budgets
assume an ideal edge at the pin plus the driver's delay, so any skew between the chip's clock
arrivals at the four channels' pins belongs to the chip's clock budget. tx_clk and fb_clk must keep
running in shift and capture, because the controllers take their capture pulses from them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Pin
     - Delivered by the chip
     - Inside the block
   * - tx_clk
     - 1.2 GHz, driven as by BUFx8_ASAP7_75t_R
     - The tx controller at the root, then the tx tree; insertion at most 350 ps at SS, controller
       included
   * - fb_clk
     - 800 MHz, driven as by BUFx8_ASAP7_75t_R
     - The fb controller at the root, then the fb tree; insertion at most 350 ps at SS
   * - hclk
     - 400 MHz, with hresetn from an hclk register
     - The hclk test mux, then the hclk tree
   * - scan_clk
     - 100 MHz from the tester, low in func
     - Into each controller's scan leg and the hclk test mux, and the two controllers' scan_select
       registers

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
power, an estimate. Sign-off's analysis at the workload power of 61.6 mW, fed at these points,
reads 1.94% on VDD and 2.15% on VSS on the release layout (layout run 18).

Resets
------

tx_rst_n and fb_rst_n are asynchronous, active low, and may come from any source. hresetn must be
synchronous to hclk, for example from an hclk register, because it is used without a
synchronizer. The minimum lengths, given in the specification, section Resets, are counted in
cycles of a running clock, so each clock must run while its reset is held, and the release of
tx_rst_n and fb_rst_n needs their clocks as well.

Each clock must also run whenever its reset is high. To stop tx_clk or fb_clk, assert its reset
before the clock stops and release it only after the clock runs again. A register transfer that
waits for a domain whose clock has stopped with its reset high holds hreadyout at 0, and so the
whole bus, until the clock runs again.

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
stays low, test_mode changes only while scan_en is 0 and both capture selects are 1, and a capture
select changed in test mode must be followed by at least one scan_clk pulse before scan_en falls,
so that the controller's scan leg register holds it. Entry pulses scan_clk once in func after both
capture selects are set to 1, and exit sets both selects to 1 during the last shift and keeps
scan_clk low until test_mode has fallen. A change in a cycle in which scan_clk rises can clip a
pulse or add a third edge in a whole domain, and no timing mode covers that case.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Mode
     - test_mode
     - scan_en
     - test_tx_capture, test_fb_capture
     - Clocks and resets
   * - func
     - 0
     - 0
     - 0 (any static value is allowed)
     - All four clocks free-running, scan_clk may idle low
   * - shift
     - 1
     - 1
     - May change, each change followed by a shift pulse
     - scan_clk pulses once a bit, tx_clk and fb_clk running, resets high
   * - capture
     - 1
     - 0
     - Static through the capture, 1 selects the fast pulses for that domain
     - scan_clk low in the cycle after the fall of scan_en, one optional pulse in the next

The three sign-off modes fix these pins by case analysis: func holds all four at 0, shift holds
test_mode and scan_en at 1 and the selects at 0, and capture holds test_mode at 1 and scan_en at 0
with the selects live.

Release 1.2 and ECO 1
---------------------

Release 1.2 is release 1.1 with ECO 1, which makes the coding on the DAC pins selectable for each
path. CTRL gains code_a (bit 4) and code_b (bit 5), read and write, reset 0. At 0 a path's pins
carry two's complement as in release 1.1, and at 1 offset binary, with bit 11 of every sample
inverted after rounding, DC offset, saturation and the mode's sample inversion, so that the zero
sample reads 0x800. The coding must match what the channel's DAC is set to expect, and software
writes it before the DAC output is enabled. While tx_rst_n is held, the pins rest at the mid-scale
of the coding that tx holds (0x000 or 0x800), because a tx reset keeps the coding. hresetn returns
both paths to two's complement, so a DAC set for offset binary receives two's complement words
after an hresetn until CTRL is written again. The interface document gives the exact edges.

The ECO was made on release 1.1's routed database without moving, resizing or removing any of its
cells, so the outline, the pins and the LEF abstract are unchanged, and ``txeq.lef`` of release 1.2
equals that of release 1.1 byte for byte. Every other view is rebuilt from the ECO's database under
``build/eco1/layout/views/`` (``make CONFIGURATION=txeq_eco1``): the GDS and netlist hold the ECO's cells, the SPEF its
wires, and the Liberty models its timing. The SDC of each mode holds the same constraints. The
false hold path from hresetn to the reset pins of synchronizers names the three flops of the new
synchronizer as well, and the reference registers that the port budgets count from, which the
writer picks from the tree, are named differently. The chip lines under Path exceptions at the chip apply to both releases.

Hand-off views
--------------

The Makefile builds the views under ``build/flow/views/`` from the final routed database
(``make views``). Each is cut in a session of its own, and each Liberty model in a session that
loads its corner alone, because with several corners loaded the fast model gets the slow corner's
delays and hides hold misses at the chip. The run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Files
     - Contents
   * - GDS
     - ``txeq.gds``
     - The routed block, with one top cell, ``txeq``. The kit's fake SRAMs have no layout, so their
       cells (``fakeram7_128x64``, ``fakeregfile_128x64``) are empty, and the chip must substitute
       real memories with the same abstract.
   * - LEF abstract
     - ``txeq.lef``
     - Outline, signal pins on M4 and M5, supply pins on the M9 straps, and obstructions over the
       whole block on M1 to M9, so no chip wiring crosses the block.
   * - Liberty
     - ``txeq_MODE_CORNER.lib``
     - A timing model for each mode (func, shift, capture) at each corner (ss, tt, ff), library
       ``txeq_MODE_CORNER`` and cell ``txeq``, with the clock insertion of every clock and the die
       area as the cell's area.
   * - Netlist
     - ``txeq.v``
     - Verilog of the routed block with the scan chains stitched.
   * - SPEF
     - ``txeq.spef``
     - Parasitics extracted with the kit's rules. The kit has one set of extraction rules, so there
       is one SPEF, which serves SS, TT and FF alike.
   * - SDC
     - ``txeq_func.sdc``, ``txeq_shift.sdc``, ``txeq_capture.sdc``
     - The constraints of each mode as signed off, written by the timer from the mode's constraints
       on the routed design.

Timing models
~~~~~~~~~~~~~

The chip times the block through the model of the analysis at hand. The func models serve mission
timing, the shift and capture models the chip's scan shift and at-speed capture timing. The SS
models (0.63 V, 100 C) serve setup, the FF models hold, and the TT models typical timing and power.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Chip-level analysis
     - Setup (SS)
     - Typical (TT)
     - Hold (FF)
   * - Functional
     - ``txeq_func_ss.lib``
     - ``txeq_func_tt.lib``
     - ``txeq_func_ff.lib``
   * - Scan shift
     - ``txeq_shift_ss.lib``
     - ``txeq_shift_tt.lib``
     - ``txeq_shift_ff.lib``
   * - At-speed capture
     - ``txeq_capture_ss.lib``
     - ``txeq_capture_tt.lib``
     - ``txeq_capture_ff.lib``

The models are written from constraints without driving cells, so that the chip's own drivers are
not counted twice, and their clock pins carry the insertion delay of the trees at that corner. The
model writer leaves out path exceptions given with ``-through`` or ``-to``. In these constraints
they are the bounds on paths from the reset and test mode pins and to scan_out, and the hold
exceptions at the links' reset pins, so the models time those paths as ordinary clocked paths,
which can read more or less slack than the block's bounds. The chip restores the bounds with the
lines under Path exceptions at the chip.

The kit's macro views are typical only, and the block uses the same views at every corner with a
10% derate. Every path through a macro, in every model and in the block's own figures, therefore
rests on typical-only views and is an estimate. The chip should carry the same derate until real
memories replace them.

Constraints
~~~~~~~~~~~

Each mode's SDC reads alone in a fresh timer on the netlist, with nothing sourced from elsewhere,
and names only objects of the hand-off netlist. It keeps the drivers and loads that the block was
signed off with, and names library cells by cell name (``*/CELL``), so that it reads at every
corner. Its port delays count from a fixed register of each domain, the one nearest the domain's
mean clock arrival at SS. The clocks are the block's own:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Clocks
   * - func, shift
     - tx_clk, fb_clk, hclk, scan_clk on their ports
   * - capture
     - The four above, and behind the controllers tx_clk_fast and scan_clk_tx (tx controller
       output), fb_clk_fast and scan_clk_fb (fb controller output) and scan_clk_h (hclk test mux
       output)

Path exceptions at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints bound the paths from its reset pins and capture selects, and those to
scan_out, by ``set_max_delay -ignore_clock_latency``, and take the hold check off some of them. The
Liberty models leave out every exception given with ``-through`` or ``-to``, so a chip that times the
block through a model must add these exceptions itself, on the pins of the block's instance. The lines
below do so in every mode. They are sourced after the chip's own constraints, with these variables
set:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Value
   * - ``txeq_instance``
     - The block's instance, for example ``u_channel0/u_txeq``
   * - ``txeq_mode``
     - ``func``, ``shift`` or ``capture``, the mode of the model in use
   * - ``txeq_tx_clock``, ``txeq_fb_clock``, ``txeq_h_clock``, ``txeq_scan_clock``
     - The chip's clock at tx_clk, fb_clk, hclk and scan_clk

.. include:: integration_exceptions.sdc
   :literal:

The lines are fitted to what the models hold at each pin:

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Pins
     - Modes
     - The model holds
     - The lines give
   * - tx_rst_n, fb_rst_n
     - all
     - A setup check against each clock pin whose registers the reset reaches, and no hold check
     - A bound of one period of the receiving clock
   * - hresetn
     - all
     - Setup and hold checks against each clock pin
     - Towards tx_clk and fb_clk a bound of 1.0 ns and one period, and no hold check. The checks
       against hclk (scan_clk in shift and capture) stay.
   * - test_tx_capture, test_fb_capture
     - capture
     - Checks against the falling edge of scan_clk, and against tx_clk or fb_clk
     - Towards tx_clk or fb_clk a bound of 3.0 ns and one period, and no hold check. The scan_clk
       checks stay.
   * - test_tx_capture, test_fb_capture, test_mode, scan_en
     - where the mode fixes them
     - No check
     - Nothing. The chip holds the values of the mode.
   * - scan_out
     - func, capture
     - Clock-to-output arcs from the clock pins of each chain's domain
     - From tx_clk, fb_clk and hclk a bound of 10 ns. In capture the tx chains have no hold check from
       tx_clk, because their flops take either tx_clk pulses or scan_clk.

The model cannot separate hresetn's removal checks at the hclk ends of the links, which the block
does not time, from its hold checks at the hclk registers, and keeps both. In capture at SS, the one
case compared, the removal checks have 99.1 ps of slack and the hold checks 76.0 ps, so the hold
checks bind.

A model counts the block's clock insertion into each check and arc. Under a bound that ignores clock
latency the chip therefore reads a reset or select path with the receiving register's insertion as
added slack, and a path to scan_out with the launching register's insertion as added delay. On the
release views the chip reads 64 to 242 ps more slack than the block on the reset and select paths,
and up to 196 ps less on scan_out. Any delay that the chip adds up to a reset or select pin beyond
the block's budget must fit in the block's slack of the path, not in the slack that the chip reads.

In capture the model also times the tx and fb data pins (wave_data, wave_valid, prof_sel,
prof_strobe, fb_data, fb_valid, dac_a_*, dac_b_*) against scan_clk, for the registers that capture
on scan_clk while their domain's select is 0. The block's constraints leave those paths untimed,
because each domain takes either its fast pulses or scan_clk, and the lines do not cover them. The
chip decides them with its own test clocking. At SS the model reads them as misses of up to 236 ps
(wave_valid), on the pins compared (wave_valid, prof_strobe, fb_valid, dac_a_mode[0] and
dac_b_mode[0]).

The reading of the hand-off places each model as the instance ``u_channel/u_txeq`` of a chip whose
ports drive the block's pins, with clock names of the chip's own, the drivers and loads given above,
the mode's pin values, and the block's budgets at these pins. It sources the lines and compares the
worst path of each clock through these pins with the block's own timing of it on the netlist. Each
must be timed in the same way, by a bound, by a clock check or not at all, and a bound must have the
same value to 0.01 ps. It reads the models once more without the lines and lists what differs then.
``make handoff-check-exceptions-fails`` shows the reading failing on lines without the bound on
tx_rst_n and fb_rst_n. The figures below come from the release views (layout run 18) at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Path, mode
     - Block
     - Model with the lines
     - Model without them
   * - tx_rst_n to fb_clk, setup, func
     - 1250 ps bound, +1171.9 ps
     - 1250 ps bound, +1327.7 ps
     - single-cycle, +464.0 ps
   * - hresetn to tx_clk, setup, func
     - 1833.333 ps bound, +489.8 ps
     - 1833.333 ps bound, +672.6 ps
     - single-cycle, -346.7 ps
   * - hresetn to tx_clk, hold, func
     - not timed
     - not timed
     - +29.9 ps
   * - hclk to scan_out[0], setup, func
     - 10 ns bound, +6829.7 ps
     - 10 ns bound, +6713.5 ps
     - single-cycle, -1090.5 ps
   * - test_tx_capture to tx_clk, setup, capture
     - 3833.333 ps bound, +533.6 ps
     - 3833.333 ps bound, +730.1 ps
     - single-cycle, -2289.2 ps
   * - test_tx_capture to tx_clk, hold, capture
     - not timed
     - not timed
     - -45.0 ps
   * - tx_clk to scan_out[7], hold, capture
     - not timed
     - not timed
     - +166.2 ps

Reading the hand-off
~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the views as the channel integrator's flow would, in fresh OpenROAD
sessions with only the kit's files and the views. It reads the LEF on the kit's technology LEF, the
nine Liberty models, the GDS with the kit's layer map, and, at each corner and in each mode, the
netlist on the kit's cells with the SPEF and the mode's SDC. It fails on a pin that one view has and
another lacks, on a direction, layer or shape that differs, on an outline or model area that
differs from the LEF's, on a GDS with another top cell than ``txeq``, on an SDC warning (an object
that matches nothing) and on a clock not named after its port or master. It also fails when the
pin tables above differ from the LEF.

The worst setup and hold slack of each mode and corner must lie within 6 ps of the sign-off run's
figure, and the check fails when the sign-off report is missing, lacks a figure, or judged another
GDS than the hand-off's. Sign-off extracts the layout again with settings of its own and picks the
reference register of each port budget at each corner. On the release layout (layout run 18) the
hand-off reads up to 2.4 ps less setup slack than sign-off and lies within 2.4 ps of it elsewhere,
so a gap of more than 6 ps means views or constraints other than those signed off. This is a
reading of the hand-off, not a second sign-off, and it repeats none of the sign-off checks.
``make handoff-check-fails`` shows it failing on a copy of the views whose LEF names wave_valid
wave_vld.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func, SS
     - +30.8 ps
     - +33.0 ps
     - +49.1 ps
     - +47.5 ps
   * - func, TT
     - +117.5 ps
     - +119.0 ps
     - +30.9 ps
     - +29.1 ps
   * - func, FF
     - +157.1 ps
     - +158.3 ps
     - +17.3 ps
     - +16.0 ps
   * - shift, SS
     - +224.7 ps
     - +227.1 ps
     - +34.2 ps
     - +33.6 ps
   * - shift, TT
     - +270.5 ps
     - +272.0 ps
     - +22.1 ps
     - +19.7 ps
   * - shift, FF
     - +299.1 ps
     - +300.1 ps
     - +12.2 ps
     - +11.4 ps
   * - capture, SS
     - +30.8 ps
     - +33.0 ps
     - +47.3 ps
     - +45.5 ps
   * - capture, TT
     - +126.8 ps
     - +128.0 ps
     - +30.1 ps
     - +28.9 ps
   * - capture, FF
     - +164.1 ps
     - +165.2 ps
     - +16.7 ps
     - +15.5 ps

Speed grade 1400
----------------

The 1400 grade is release 1.2's function at tx_clk 1.4 GHz, described in the specification, section
Speed grade 1400. Its function, registers, modes, port names, pin layers and test access are those
of release 1.2, but it is a new layout, so every hand-off view differs from release 1.2's and the
block is not a drop-in replacement. ``make CONFIGURATION=txeq_1400`` builds the grade's views under
``build/g1400/layout/views/``, with the file names of the release's views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Difference from release 1.2
   * - GDS
     - The grade's own layout, 156.816 x 99.630 um. The fake SRAM cells are empty, as released.
   * - LEF abstract
     - The outline and every signal pin position. Pins keep their edges, layers, pitch and order,
       and the supply pins are the M9 straps at the release's x positions over the grade's core.
   * - Liberty
     - A model for each mode at each corner, timed at the grade's clocks on the grade's netlist,
       with the grade's insertion delays and die area.
   * - Netlist
     - The grade's synthesis, scan chains, clock trees and repair.
   * - SPEF
     - The grade's wires.
   * - SDC
     - Each mode with the grade's periods, uncertainties and port budgets.

The chip must change the following for the grade:

- The outline. The die is 156.816 x 99.630 um, with a core of 152.496 x 95.310 um inside a margin
  of 2.16 um.
- The pin positions. Each row of pins keeps its edge and order, and its first pin moves along its
  edge in proportion to the die, onto the nearest track. The positions are in the grade's pin
  table, ``integration_pins_1400.rst`` beside these notes, generated from the grade's LEF abstract.
  The reading of the grade's hand-off (``make CONFIGURATION=txeq_1400 handoff-check``) fails when the table and the
  LEF differ.
- The clocks. tx_clk runs at 1.4 GHz (714 ps, the 5.6 GHz DAC clock divided by four) and fb_clk at
  933 MHz (1,071 ps), from one reference at exactly 3:2 with the feedback ADC's phase set as for
  release 1.2. hclk stays at 400 MHz and scan_clk at up to 100 MHz. The grade's views time them at
  2,142 ps and 8,568 ps, the periods that the testbench derives from tx_clk, which covers the
  chip's slower clocks.
- The port budgets. The chip must meet input delays of 464.1 ps on wave_data and wave_valid,
  321.3 ps on prof_sel and prof_strobe and 535.5 ps on fb_data and fb_valid, and an output delay of
  285.6 ps to the DAC. The AHB-Lite and tester budgets are unchanged.
- The path exceptions. The lines under Path exceptions at the chip carry release 1.2's periods. The
  grade's constraints bound the same paths by one period of the grade's clocks (714, 1,071, 2,142
  and 8,568 ps), with the same 1.0 ns on hresetn and 3.0 ns on the capture selects, so lines used
  with the grade's models must carry those periods.
- The resets. fb_rst_n must be held for at least 10 fb_clk cycles, as the specification's section
  Speed grade 1400 states, so that it covers 4 cycles of a 2.5 ns hclk. The other minimum lengths
  are in cycles as released.
- The power. The grade takes more power than release 1.2, as given under Power and IR drop of the
  grade below. The feed points stay at both ends and the middle of each M9 strap, at y 2.5, 49.8
  and 97.1 um on the grade's die.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1, the grade with the link reset repair, takes 73.38 mW with a static drop of 2.32% on
VDD and 2.38% on VSS (sign-off run 63). The rest of this section gives release 1.3's figures, from
which the repair moved the total by 0.84 mW. Sign-off run 25 measured 74.22 mW on release 1.3's
routed layout (layout run 26), at TT in func with the testbench's workload at 714 and 1,071 ps. At that power, fed at the points above, the static
drop is 2.32% on VDD and 2.38% on VSS (16.3 and 16.6 mV, both at the profile macro
``u_prof_a_ram``), under the 3% limit. The split below and the place of the worst drop are read
from the report of the release run on the same layout (runs/release_4.rst), whose total and drops
equal those of run 25.

.. list-table::
   :header-rows: 1
   :widths: 34 16 34 16

   * - By kind
     - Power
     - By group
     - Power
   * - Internal
     - 48.2 mW
     - Clock
     - 4.6 mW
   * - Switching
     - 12.6 mW
     - Sequential
     - 14.1 mW
   * - Leakage
     - 0.8 mW
     - Combinational
     - 12.0 mW
   * - Added for the macros, 2.1 mW each
     - 12.6 mW
     - Macros
     - 43.5 mW
   * - Total
     - 74.2 mW
     - Total
     - 74.2 mW

The grade's 74.2 mW is above the 70 mW per block on which the figures under Supplies and IR drop
rest, and for which the specification derives the drop (section Power grid and IR drop). It draws
about 106 mA per rail and 15.1 mA on each of the seven M9 straps of a net, against 100 mA and
14.3 mA.

The six macros take 43.5 mW of it, against the 2.1 mW a macro (12.6 mW in all) that the
specification counts for IR analysis (section Speed grade 1400, Supply and IR drop). Sign-off adds
those 2.1 mW to each macro's own figure. The other 30.9 mW comes from the kit's typical-only macro
models, nearly all of it the internal energy of each edge at the macros' clock pins. The IR
analysis carries the whole 74.2 mW, so the macro share, and the drop at and near the macros,
are estimates.

Power plan
~~~~~~~~~~

The chip's power plan must take each block at the measured power of the release that it places,
as given below (sign-off runs 61 to 66, at TT in func on the testbench's workload). Release 1.2.1
takes 61.8 mW. Release 1.3.1 takes 73.4 mW and release 1.4.1, the slot grade, 73.8 mW. In both
grades 43.5 mW is in the macros and rests on the kit's typical-only models, so the plan must be
revised when real memories replace them. Release 1.5.2, the low-power release, takes 33.7 mW, 12.5
mW of it in the macros, with the macro clock pins gated by their port enables; a memory with real
clock-pin power changes that figure too. Both grades are above the 70 mW per block on which the
figures under Supplies and IR drop rest: a chip that places the slot grade in release 1.2.1's slot
keeps the grid and feed points, but must supply about 105 mA per rail to the block instead of 88 mA.
Release 1.6.2, the low-power 1400 grade, takes 38.9 mW, 14.5 mW of it in the macros, so a chip that
runs the block at 1.4 GHz on the 70 mW grid takes release 1.6.2 in place of release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 14 14 16

   * - Release
     - tx_clk
     - Power at TT
     - In the macros
     - IR drop, VDD
     - IR drop, VSS
     - Sign-off run
   * - 1.2.1
     - 833 ps
     - 61.8 mW
     - 37.4 mW
     - 1.98%
     - 2.21%
     - 62
   * - 1.3.1
     - 714 ps
     - 73.4 mW
     - 43.5 mW
     - 2.32%
     - 2.38%
     - 63
   * - 1.4.1
     - 714 ps
     - 73.8 mW
     - 43.5 mW
     - 2.29%
     - 2.55%
     - 64
   * - 1.5.2
     - 833 ps
     - 33.7 mW
     - 12.5 mW
     - 1.01%
     - 1.04%
     - 65
   * - 1.6.2
     - 714 ps
     - 38.9 mW
     - 14.5 mW
     - 1.32%
     - 1.16%
     - 66

1400 grade in the release slot
------------------------------

Release 1.4, the slot grade, is the 1400 grade in release 1.1's outline, described in the
specification, section 1400 grade in the release slot. Its function, registers, modes, port names,
clocks and port budgets are those of the 1400 grade, and its outline, pins and supply pins are
those of release 1.2, so the chip takes its LEF abstract in place of release 1.2's with no change
to its floorplan, channels or power feed. ``make CONFIGURATION=txeq_1400_slot`` builds its views under
``build/g1400_slot/layout/views/``, with the file names of the release's views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Against release 1.2
   * - LEF abstract
     - Equal: the outline, every signal pin's layer and shape, and the VDD and VSS pins on the
       seven M9 straps of each net. ``make CONFIGURATION=txeq_1400_slot lef-check`` compares the two abstracts shape by
       shape, and the pin table ``integration_pins.rst`` holds for both.
   * - GDS
     - The slot grade's own layout in the same outline. The fake SRAM cells are empty, as released.
   * - Liberty
     - A model for each mode at each corner, timed at the grade's clocks on the slot grade's
       netlist, with its own insertion delays.
   * - Netlist
     - The slot grade's synthesis, scan chains, clock trees and repair.
   * - SPEF
     - The slot grade's wires.
   * - SDC
     - Each mode with the grade's periods, uncertainties and port budgets, as for release 1.3.

The chip must change the following for the slot grade, and nothing else:

- The clocks, as for the 1400 grade: tx_clk at 1.4 GHz (714 ps) and fb_clk at 933 MHz (1,071 ps)
  from one reference at exactly 3:2, with hclk at 400 MHz and scan_clk at up to 100 MHz.
- The port budgets, as for the 1400 grade: input delays of 464.1 ps on wave_data and wave_valid,
  321.3 ps on prof_sel and prof_strobe and 535.5 ps on fb_data and fb_valid, and an output delay of
  285.6 ps to the DAC.
- The path exceptions, with the grade's periods as for the 1400 grade
  (``integration_exceptions_1400.sdc``).
- The resets. fb_rst_n must be held for at least 10 fb_clk cycles, as for the 1400 grade.
- The power, 73.4 mW at TT instead of 61.7 mW, as given under Power plan. The feed points stay at
  both ends and the middle of each M9 strap, at y 2.5, 49.5 and 96.5 um, as released.

``make CONFIGURATION=txeq_1400_slot handoff-check`` reads the slot grade's views against its own sign-off report with the
chip's lines at the grade's periods and with release 1.1's pin table.

Release 1.5, the low-power release
----------------------------------

Release 1.5 is release 1.2's function with clock gates on the macro clock pins and on the register
groups that hold, described in the specification, section Release 1.5, power recovery at 1.2 GHz.
Its registers, modes, port names, clocks, port budgets, resets and path exceptions are release
1.2's, and its outline, pins and supply pins are release 1.1's, so the chip takes its LEF abstract
in place of release 1.2's with no change to its floorplan, channels, clocks or power feed. ``make
lp`` builds its views under ``build/lp/layout/views/``, with the file names of the release's views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Against release 1.2
   * - LEF abstract
     - Equal: the outline, every signal pin's layer and shape, and the VDD and VSS pins on the
       seven M9 straps of each net. ``make CONFIGURATION=txeq_lp lef-check`` compares the two abstracts shape by shape,
       and the pin table ``integration_pins.rst`` holds for both.
   * - Pin table
     - Equal (``integration_pins.rst``).
   * - GDS
     - Release 1.5's own layout in the same outline. The fake SRAM cells are empty, as released.
   * - Liberty
     - A model for each mode at each corner, timed on release 1.5's netlist with its own insertion
       delays; the arcs and budgets are release 1.2's.
   * - Netlist
     - Release 1.5's synthesis with its clock gates, scan chains, clock trees and repair.
   * - SPEF
     - Release 1.5's wires.
   * - SDC
     - Release 1.2's, but for shift mode, which selects scan_clk at the select pins of the
       controller muxes and the hclk test mux and leaves scan_en free, so that scan_clk passes
       every group gate. From release 1.5.1 the scan flops' enable pins are held at 1 and their
       data checks cut in shift, and scan_en's shift budget is a plain number (3.35 ns after
       scan_clk's falling edge), with no reference pin.

The chip must change nothing but its power plan, which takes release 1.5 at its measured power
(under Power plan). The tester protocol is unchanged: scan_en, test_mode and the capture selects
change only in scan_clk cycles with scan_clk low, and scan_en also opens every group gate in
shift. In shift scan_en reaches the controllers' synchronizers on tx_clk, fb_clk and hclk, so the
chip's lines bound it there at the tester's 3.0 ns and one period of the receiving clock, with no
hold check, as the block's own constraints do. The lines do nothing for the earlier releases, whose
shift views hold scan_en at 1. ``make CONFIGURATION=txeq_lp handoff-check`` reads release 1.5.1's views against its own
sign-off report with the chip's lines and release 1.1's pin table.

Release 1.5.1 replaces release 1.5. Release 1.5's shift views carried scan_en's budget with a
reference pin, and a chip flow that searches paths from scan_en in shift does not finish on them.
Release 1.5.1's views are read in shift in about 110 s, as release 1.2's are in about 90 s. Its LEF,
pin table and ports are release 1.5's.

Release 1.6, the low-power 1400 grade
-------------------------------------

Release 1.6 is the slot grade's clocks, modes, port names and budgets with release 1.5's RTL and
clock gates, described in the specification, section Release 1.6. Its outline, pins and supply pins
are release 1.1's, so the chip takes its LEF abstract in place of release 1.2's or release 1.4's
with no change to its floorplan, channels or power feed. ``make CONFIGURATION=txeq_1400_lp`` builds its views under
``build/lp1400/layout/views/``, with the file names of the release's views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Against release 1.2
   * - LEF abstract
     - Equal: the outline, every signal pin's layer and shape, and the VDD and VSS pins on the
       seven M9 straps of each net (``make CONFIGURATION=txeq_1400_lp lef-check``).
   * - Pin table
     - Equal (``integration_pins.rst``).
   * - GDS
     - Release 1.6's own layout in the same outline. The fake SRAM cells are empty, as released.
   * - Liberty
     - A model for each mode at each corner, timed at the grade's clocks on release 1.6's netlist,
       with its own insertion delays.
   * - Netlist
     - Release 1.6's synthesis with its clock gates, scan chains, clock trees and repair.
   * - SPEF
     - Release 1.6's wires.
   * - SDC
     - The slot grade's periods, uncertainties and port budgets, with release 1.5.1's shift mode
       (scan_en free, the scan flops' enables held at 1 and their data checks cut, scan_en's
       budget 3.35 ns after scan_clk's falling edge).

The chip must make the changes listed for the slot grade (clocks, port budgets, the grade's path
exceptions in ``integration_exceptions_1400.sdc``, the fb_rst_n hold) and take the power given
under Power plan. In shift scan_en reaches the controllers' synchronizers, so the grade's chip lines
bound it there at the tester's 3.0 ns and one period of the receiving clock, with no hold check, as
release 1.2's lines do for release 1.5.1. The lines do nothing for releases 1.3 and 1.4, whose shift
views hold scan_en at 1. The chip's scan_in drivers must meet the hold that the shift models give at
scan_in: release 1.6.2 has at least +11.3 ps at FF in shift, its least hold in that mode (sign-off
run 66), with the tester's budget of 0 ns. ``make
lp1400-handoff-check`` reads release 1.6's views against its own sign-off report with the grade's
chip lines and release 1.1's pin table.

Figures that are estimates
--------------------------

Every figure that rests on the kit's macro views is an estimate, because those views are typical
only and the layouts of the fake SRAMs are empty: the timing of every path into or out of a macro
(with the 10% derate), the macros' share of the power (their models' internal power in the workload
figure, to which the IR analysis adds 1.8 mW a macro, 2.1 mW in the 1400 grades), and the IR drop at
and near the macros. The power at the
workload comes from the testbench's activity at TT, and the IR-drop figure assumes the feed points
stated under Supplies and IR drop. The block was not timed at the chip level with its models, and
no chip router has read its LEF.
