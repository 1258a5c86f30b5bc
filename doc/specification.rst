Quillback-TXEQ Specification
============================

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter. It takes eight 16-bit samples in every tx_clk cycle, splits them into two paths of
four samples for two DACs clocked on quadrature phases, equalizes each path with an adaptive FIR
of ``TAPS`` taps, and formats the result for the DACs. A capture unit, an LMS engine and an
AHB-Lite register block adapt the taps from the transmitter's own feedback ADC. The chip has four
transmit channels and places the block once in each.

The block is one flat ASAP7 level, top module ``txeq``, passing 8 samples every tx_clk cycle
(9.6 GS/s at 1.2 GHz) without stalls. Ports, registers and the exact arithmetic are in the
Quillback-TXEQ Interface document, and what the chip must provide is in the Quillback-TXEQ
Integration Notes.

Clocks
------

tx_clk (1.2 GHz, the DAC clock divided by four) clocks the datapath, the tap loader, the formatters
and the write side of the reference capture. fb_clk (800 MHz, from the feedback ADC) clocks the
feedback capture, the LMS engine, profile writes and buffer readback. hclk (400 MHz) clocks the
register block and its 32-bit AHB-Lite port. scan_clk (100 MHz) is the tester's shift clock and
the slow capture clock. All four are asynchronous in timing. tx_clk and fb_clk each pass through
an on-chip clock controller, and hclk through a test mux.

Units
-----

Each unit was synthesized on its own at its clock at the SS corner (833 ps for the tx units and the
clock controllers, 1.25 ns for the fb units, 2.5 ns for the register block), and the table gives
the unit's own cells in that result, at 4 taps. The fb units were synthesized together and counted
by module. The crossings row is the whole design less the other rows.

.. list-table::
   :header-rows: 1
   :widths: 26 8 50 16

   * - Unit (module)
     - Domain
     - Function
     - Cells
   * - Input register (``txeq_input``)
     - tx
     - West-edge flops for the waveform and profile select, with no logic before them.
     - 276
   * - Prefilter (``txeq_prefilter``)
     - tx
     - Image-steering split. Path A takes the even samples, path B the points half a sample later
       from a shift-and-add interpolator (-1, 9, 9, -1 over 16).
     - 1,839
   * - Equalizer, one per path (``txeq_equalizer``)
     - tx
     - Four lanes of a ``TAPS``-tap FIR with exact products and sums.
     - 2 x 8,751
   * - Tap loader (``txeq_taps``)
     - tx
     - Loads a profile row on a strobe and holds the handed-over copy of a row under write.
     - 1,290
   * - Formatter, one per path (``txeq_formatter``)
     - tx
     - Rounding, DC offset, 12-bit saturation and the DAC mode's sample inversion.
     - 2 x 544
   * - Configuration shadow (``txeq_tx_config``)
     - tx
     - Both paths' mode and DC offset, loaded whole from the configuration handshake.
     - 89
   * - Reference capture (``txeq_ref_capture``)
     - tx
     - Records 128 words of both paths' equalizer inputs and flags tap changes.
     - 466
   * - Feedback capture (``txeq_fb_capture``)
     - fb
     - Records 128 words of fb_data.
     - 278
   * - LMS engine (``txeq_lms``)
     - fb
     - Gradient accumulation and the new taps of an update.
     - 5,046
   * - fb control (``txeq_fb_ctrl``)
     - fb
     - Macro port arbitration, readback, capture completion, and the profile hand-over with its
       recoding.
     - 2,448
   * - Register block (``txeq_regs``)
     - h
     - AHB-Lite slave and registers.
     - 1,200
   * - Clock controllers (``txeq_occ``)
     - root
     - At-speed capture pulses and the switch to scan_clk.
     - 2 x 26
   * - Crossings (``txeq_cdc_sync``, ``txeq_cdc_handshake``, ``txeq_reset_sync``) and the hclk
       test mux
     - all
     - Synchronizers, handshakes, reset synchronizers and the hclk switch to scan_clk.
     - 1,669
   * - Whole design, synthesized as one
     -
     -
     - 33,243

The equalizer takes 7,137 cells at 3 taps and 5,401 at 2. The controller figure is the tx
controller's, and the fb controller has one synchronizer stage fewer on each test input. Clock
gates, clock muxes, synchronizers and memories sit behind wrappers (``txeq_clock_gate``,
``txeq_clock_mux``, ``txeq_cdc_sync``, ``txeq_regfile_128x64``, ``txeq_ram_128x64``).

``TAPS`` is 4. It was set after trial synthesis of the whole design at 2, 3 and 4 taps, which gave
25,637, 30,311 and 33,243 cells (run record Trial synthesis at 2, 3 and 4 taps), because 4 taps
comes nearest the first estimate of 48,000 cells. The planned size is corrected to about 33,000
cells after synthesis at 4 taps, and the locked cell ceiling is twice that, 66,000, because
synthesis settings alone move the count by half. The first estimate was about 31% high because
each equalizer came out at 8,751 cells, where the plan had estimated 17,350 at 4 taps. The Booth
selects are static, so no recode logic is needed, and the hard multiples of a sample are formed once
and shared by every tap and by the lanes that reuse the previous word. No logic is added to reach a
size. Scan insertion swaps flops one for one, and the clock trees and timing repair add buffers, so
the latest routed layout holds about 38,700 standard cells, tap and filler cells aside.

The RTL is frozen at commit f6e3154. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, and is recorded with it. The die outline that the frozen RTL
gives is 155.52 x 99.09 um (15,410 um2).

Pipeline and latency
--------------------

Edges are counted from the tx_clk edge that samples a word at the west pins (edge 0). The datapath
is pipelined for 833 ps at the SS corner with scan flops, clock gates, 5% OCV and 25 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Unit
     - Registered result
   * - 0
     - Input register
     - Word, valid, profile select and strobe.
   * - 1, 2
     - Prefilter
     - Path A and path B samples of the word. The interpolator needs the first sample of the next
       word, which is in the input register at edge 1.
   * - 3
     - Equalizer
     - Hard multiples x, 3x, 5x and 7x of each path sample, kept for the previous word as well.
   * - 4
     - Equalizer
     - Partial-product select and the first 4:2 compressor level.
   * - 5
     - Equalizer
     - Rest of the compressor tree, down to two rows per lane.
   * - 6
     - Equalizer
     - Carry-propagate adder, 30-bit sum per lane.
   * - 7
     - Formatter
     - Rounding, DC offset and saturation.
   * - 8
     - Formatter
     - Sample inversion, coding and the output register that drives the DAC pins.

A sample reaches the DAC pins 8 cycles after it is sampled, against the bound of 13. The layouts
close timing with these eight stages, so no stage has been split and the 5 spare cycles are unused.

The profile path is strobe register (edge 0), macro read (1), read data register (2), active taps
swapped (3) and first partial products from the new taps registered (4). The taps are in effect at
edge 4, against the bound of 5. The interface document defines where this is measured.

Each equalizer lane follows the multiplier organization of the thesis *Proiectare și implementare
bloc rapid de înmulțire utilizând Virtex-7 FPGA* (a fast multiplier with redundant binary
arithmetic): radix-16 modified Booth recoding of one operand in overlapping 5-bit groups (section
3.4, Table 3.3), partial products summed in a tree of 4:2 compressors (section 3.5), and one final
conversion adder (section 3.7). Two departures suit an FIR with stored coefficients. The taps are
recoded once, when a profile row is written, so the digit selects are static and need no recode
stage. The partial products are ordinary two's complement rows chosen from hard multiples of the
sample, formed once per sample and shared by every tap, in place of the thesis' redundant binary
pairs. A lane has 13 partial-product rows at 4 taps (three digits a tap and a sign-correction row).

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Quantity
     - Width
     - Format
   * - Input and path samples
     - 16
     - Signed two's complement.
   * - Feedback sample (fb_data)
     - 14
     - Signed. Padded to 16 bits as ``{fb, 2'b00}`` in the feedback buffer and the LMS engine.
   * - Raw tap
     - 12
     - Signed, Q1.10 (1024 is 1.0).
   * - Recoded tap
     - 15
     - Three radix-16 Booth digits of 5 bits (sign and magnitude).
   * - Equalizer sum
     - 30
     - Signed, exact.
   * - DAC sample
     - 12
     - Signed two's complement, or offset binary (bit 11 inverted) on a path whose coding bit in
       CTRL is 1.
   * - DC offset
     - 12
     - Signed, in DAC steps.
   * - LMS error
     - 17
     - Signed, exact.
   * - Gradient accumulator
     - 44
     - Signed, one per path and tap.
   * - Alignment lag
     - 12
     - Signed, in input samples.
   * - Step size
     - 6
     - Right shift of the gradient.

The bit-level rules are in the interface document, section Arithmetic.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 12 12 26

   * - Use
     - Macro
     - Count
     - Write clock
     - Read clock
     - Users of the read port
   * - Reference capture
     - fakeregfile_128x64 (two clocks, 8.36 x 33.6 um)
     - 2 (path A, path B)
     - tx_clk
     - fb_clk
     - LMS engine first, then readback
   * - Tap profiles
     - fakeregfile_128x64
     - 2 (path A, path B)
     - fb_clk
     - tx_clk
     - Tap loader
   * - Feedback capture
     - fakeram7_128x64 (single port, 16.72 x 21.6 um)
     - 2 (samples 0 to 3, 4 to 7)
     - fb_clk
     - fb_clk
     - Capture first, then LMS engine, then readback

Each macro has its own wrapper and behavioural model, since the kit ships none with the right pins.
The kit's views are typical only, so each macro carries a 10% timing derate, every figure resting
on them is an estimate, and each macro counts 1.8 mW in IR analysis.

A buffer is never written and read at once, because buffer reads are refused under the lock that
the trigger write sets. A profile row is written only through the hand-over to tx described under
Adaptation, so a strobe never reads a half-written row.

Adaptation
----------

The block assumes that tx_clk and fb_clk come from one reference at exactly 3:2, with the feedback
ADC's phase set at integration so that feedback instants fall on input sample instants. Timing
still treats the two clocks as asynchronous. Feedback sample k then falls at input time 1.5k - L,
where L is the lag in input samples, and path A sample m lies at input time 2m and path B sample m
at 2m + 0.5. So feedback sample k meets path A when 3k - 2L is a multiple of 4 and path B when it
is one more, and other feedback samples have no partner (the exact rule is in the interface
document, section LMS pass). For 0 <= L <= 511 and any ``TAPS`` from 2 to 4, a capture yields 169
to 171 pairs a path.

The trigger crosses into tx and fb with up to one destination cycle of uncertainty each, so the lag
between the two buffers moves by up to 2.1 ns (20 input samples) from capture to capture. Software
therefore reads both buffers after each capture, finds the whole-sample lag and writes it to the
ALIGN register. The LMS engine refuses a pass whose capture has no alignment written after it.

An update runs a set number of passes, each on its own capture (default 3, so 507 to 513 pairs a
path, about 512 fb_clk cycles a tap). The first pass latches the row and taps that were active at
its capture. Each pass accumulates the error times each path's delayed samples, and after the last
pass the engine adds the accumulated gradient, shifted right by the step size, to the latched taps
and writes the row back. It writes nothing if the row or the taps it adapts changed during the
update. The exact rules and the reported outcome are in the interface document, sections LMS pass
and Actions and requests that meet.

Profile rows are written only through one path, which serves AHB commits and LMS write-backs in
arrival order, one at a time. The fb side recodes the raw taps and hands the row to tx, which keeps
it as the handed-over copy and, if the row is the active row, swaps the active taps to it at once.
tx acknowledges, fb writes both profile macros and then signals that the row is written, and tx
drops the copy. A strobe of the row while the copy is held reads the copy.

Crossings
---------

Every signal between domains is a two-flop synchronizer (three flops into tx) on a toggle, or a
bundle held stable by its source from the request toggle until the acknowledge toggle returns.
The handshakes are listed below with their payload widths.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Handshake
     - From, to
     - Bits
     - Carries
   * - trig_tx
     - h, tx
     - event
     - Capture trigger.
   * - trig_fb
     - h, fb
     - event
     - Capture trigger.
   * - config
     - h, tx
     - 30
     - Both paths' mode, DC offset and coding.
   * - ref_done
     - tx, fb
     - 128
     - Flag, row and taps of a capture.
   * - cap_done
     - fb, h
     - 10
     - Capture result.
   * - rb_req
     - h, fb
     - 10
     - Readback address.
   * - rb_resp
     - fb, h
     - 32
     - Readback data.
   * - lms_start
     - h, fb
     - 21
     - Passes, step size and lag.
   * - pass_done
     - fb, h
     - 104
     - Pass result and taps written.
   * - commit
     - h, fb
     - 103
     - Row and staged taps.
   * - commit_done
     - fb, h
     - 1
     - Commit finished, and whether its row was written.
   * - handover
     - fb, tx
     - 127
     - Row and recoded taps.
   * - written
     - fb, tx
     - event
     - Row written.

In timing, a crossing is bounded by one period of the receiving clock with
``set_max_delay -ignore_clock_latency`` and has no hold check. The exception is limited to the
functional clocks. In func it covers the pairs of tx_clk, fb_clk and hclk. In capture it covers
the pair of fast clocks behind the two controllers, and between a fast clock and a scan_clk clock
of another domain only the maximum delay applies, with hold kept. Paths between domains that are
both clocked by scan_clk in capture are timed for setup and hold at 100 MHz.

Resets
------

tx_rst_n and fb_rst_n assert asynchronously and are released through a reset synchronizer of three
stages (tx) or two (fb). hresetn is synchronous to hclk, as AHB-Lite requires, and is used without
a synchronizer, so a transfer in the first cycle after its release is served.

Each pair of domains, (h, tx), (h, fb) and (tx, fb), is joined by a link with a link reset in each
of its two domains. A link reset asserts asynchronously when the reset pin of either domain is low
and is released through the synchronizer of its own domain. It resets both ends of every handshake
on the link, so after any reset both toggle levels start equal and no old level is taken for a
new event. A domain in reset makes its partners abandon open handshakes. A link reset asserts at
any phase of the receiving clock, so no logic takes it, or an output of a handshake flop that it
clears, straight into registers whose cones differ. The register block passes the h ends of its two
links through two more hclk stages, so that every decision in a cycle sees one value, and it
therefore sees a reset of tx or fb two hclk cycles after the link's own h end. fb and tx do the
same with the ends that a partner's reset asserts: fb takes the fb ends of the (h, fb) and (tx, fb)
links through two more fb_clk stages, and tx takes the tx ends of the (h, tx) and (tx, fb) links
through three more tx_clk stages, so the capture, hand-over and LMS decisions in fb and the
reference capture and configuration shadow in tx each see a partner's reset at one edge. The
handshakes' outputs to fb and tx logic (a destination's valid, a source's ready and done) each pass
one flop that no link reset clears, so they also change only at a clock edge. That flop adds one
destination cycle to every message into fb and tx. It can go metastable when a link reset asserts
at its edge, and it has the cycle less its loads' logic to resolve, where the register block keeps
a second flop.

In those two cycles the register block may still send a request into a link that is already in
reset, so no response rests on that view alone. State that software owns (CTRL, DC_OFFSET and a
commit) stays in h, untouched by a reset of tx or fb, and the register block sends it again after
each release until the partner confirms it. A write that starts an action in tx or fb (CAPTURE,
LMS_START) and a buffer read wait until every domain that they need has acknowledged the request or
answered it, so an OKAY means that the domain took it, and a reset that falls before then ends the
transfer with ERROR. Each acknowledge and each message from fb (readback response, capture-done,
pass-done, commit-done) is taken by one hclk flop that no link reset clears, and passes through one
more such flop before it reaches hreadyout, hresp or any state of the register block. The first
flop may go metastable when a link reset asserts at its edge, and the second gives it a cycle to
resolve. hreadyout and hresp depend only on the second flops, the address-phase registers, the
register block's own state and the synchronized link states, so a link reset that asserts in
mid-cycle never changes a response within the cycle. One that asserts at the edge of the first flop
may let the acknowledge through or not, and the response follows the resolved value, which is one
of the two outcomes that the interface document, section Resets, allows for that case. A payload
is used only in the cycle that the second flop selects. The payload registers at each end of a
handshake have no reset and change only on a new event, so they are stable from the edge at which
the destination's valid flop is set until the next request.

The register block sends a request only into an idle handshake. Every request except a capture
trigger is acknowledged before the register block can send the next one, or its link is reset. A
capture whose write ended in ERROR may leave one domain's trigger acknowledge crossing, and
capture_busy, which refuses the next CAPTURE write, stays 1 until that acknowledge has arrived or its
link has been reset (interface document, section Capture). No timing margin is needed for a late
acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Clears
   * - tx_rst_n
     - 16 tx_clk cycles
     - The 8-stage datapath (zero words enter while it is held), the 3-stage release synchronizer,
       and every tx end of the (h, tx) and (tx, fb) handshakes.
   * - fb_rst_n
     - 8 fb_clk cycles
     - The feedback capture, the LMS pipeline, the 2-stage release synchronizer, and every fb end
       of the (h, fb) and (tx, fb) handshakes.
   * - hresetn
     - 4 hclk cycles
     - Every h register, the h ends of the (h, tx) and (h, fb) handshakes, and the coding bits of
       tx's configuration shadow, through their own synchronizer.

Each length also covers at least 4 cycles of every other clock, so every partner's link reset sees
clock edges and the register block sees every reset of tx and fb. The lengths also hold each end
of the (tx, fb) link in reset, as the capture unit sees it, until a trigger sent before the
register block saw the reset has reached that capture unit. The register block sees a fall within
5 ns, so a trigger is sent at most 5 ns after the pin falls, and a capture unit acts on it at most
6 tx_clk cycles (5.0 ns) or 5 fb_clk cycles (6.25 ns) after it is sent. A capture unit's view of
its end of the link is released at least two cycles (tx) or one (fb) of its clock after that end,
and that end as long after the pin. An fb reset of 10 ns therefore holds tx's view for
at least 10 + 1.7 + 1.7 = 13.3 ns, against 10.0 ns needed, and a tx reset of 13.3 ns holds fb's view
for at least 13.3 + 1.25 + 1.25 = 15.8 ns, against 11.25 ns. A capture unit therefore either took the
trigger before its view of the reset and is stopped by it, or ignores it, and never starts a capture
that the register block no longer waits for.

Every clock must run whenever its reset pin is high. A clock is stopped only with its reset held
low, from before the last edge until after the clock runs again. A transfer that waits for a domain
whose clock stops while its reset is high keeps hreadyout at 0 until that clock runs again, and
the bus is held.

A DAC at rest expects mid-scale, which is 0x000 in two's complement and 0x800 in offset binary, so
tx keeps each path's coding through its own reset and drives that mid-scale while the datapath is
held. The coding bits of tx's shadow are therefore cleared by hresetn alone. hresetn passes a
three-stage reset synchronizer in tx, which asserts asynchronously and holds the clear while tx_clk
is stopped, and then two plain flops, which turn that assertion into one clear at one tx_clk edge.
The clear returns all six settings of the shadow to NRZ, zero offset and two's complement at the
same edge, while tx's own reset returns only the modes and offsets. The formatter's coding
register, which stands beside its mode register, has no reset and follows the shadow in every
cycle, and the output registers load the mid-scale of that register's coding while tx is held in
reset. Both resets are asserted when the block is powered up, so the coding starts at two's
complement.

The resets may come alone or together, in any order. A reset of one domain alone has the effects
below, and the port-level timing of each release is in the interface document, section Resets.

tx_rst_n alone
   The DAC pins carry mode 0 and the mid-scale of each path's coding (0x000 in two's complement,
   0x800 in offset binary), the active row is 0 with unity taps, the handed-over copy and any
   reference capture are dropped, and the configuration shadow returns to NRZ with zero offset and
   keeps its coding.
   In h, a CAPTURE write still waiting for tx's acknowledge ends with ERROR, a running capture ends
   as aborted once fb has reported its own part stopped, and accesses that need tx are refused
   while STATUS shows tx in reset. CTRL and
   DC_OFFSET keep their values, and the register block reloads the shadow from them after the
   release, with config_busy at 1 until tx acknowledges. In fb, an open LMS update is discarded
   unless its write-back has already written the row, and so is a later update whose pass runs on
   a capture taken before the reset. An open hand-over is dropped. Its row counts as written if the
   macro write had taken place and otherwise keeps its old contents. commit-done tells the register
   block which, and it sends a commit whose row was not written again once tx is out of reset.

fb_rst_n alone
   The LMS engine loses its pass and update, and queued commits and write-backs are dropped. A
   macro write is a single fb_clk edge, so a profile row is written in both macros or in neither.
   No capture is available for adaptation afterwards. In h, a running capture ends as aborted once
   tx has acknowledged its trigger, lms_busy clears, the pass count returns to 0, an open update
   is reported as discarded, and a CAPTURE or LMS_START write or a buffer read still waiting for
   fb ends with ERROR. Accesses that
   need fb are refused while STATUS shows fb in reset. A commit that fb had not reported written is
   sent again after the release, and commit_busy stays 1 until it is. In tx, a reference capture is
   dropped and the datapath is not disturbed. If the reset interrupts a hand-over, tx keeps the
   handed-over copy, so strobes of that row read the new taps until the next hand-over replaces the
   copy. For a commit that is the commit sent again. After an LMS write-back, strobes read the
   macro once the copy is replaced, and the macro holds the new taps only if its write had taken
   place, so software should commit such a row or run the update again.

hresetn alone
   Every register of the register block returns to its reset value, and a commit that the register
   block still held is forgotten. In tx, a reference capture is dropped and the configuration shadow
   returns to NRZ with zero offset and two's complement, matching CTRL and DC_OFFSET. In fb, the feedback capture and the
   LMS pass and update are abandoned, and commits and write-backs not yet handed to tx are dropped.
   A hand-over already offered to tx is completed, so its row is written whole. The datapath and the
   active taps are not disturbed.

Test
----

The timing modes are func, shift (every scan flop on scan_clk) and capture. In capture a domain
whose select (test_tx_capture or test_fb_capture) is 1 receives exactly two pulses of its fast
clock, and the hclk domain and unselected domains capture on one scan_clk pulse, so hclk paths and
cross-domain paths are captured on scan_clk only.

Both controllers are alike. Each has an ICG clock gate on the fast clock, a pulse generator on the
free-running fast clock, and a glitch-free mux of two NAND legs that passes either the gated fast
clock or scan_clk. The pulse generator synchronizes scan_en, test_mode and the capture select into
the fast domain (two stages, three into tx_clk), and on a fall of scan_en in test mode with the
select at 1 it opens the gate for exactly two fast edges. In func the gate is enabled by a register
driven from the synchronized test_mode, not by a constant, because an ICG held enabled by a
constant passes no edge in the timer. The two pulses are whole fast-clock cycles and end within 8
fast-clock cycles after scan_en falls.

Each leg of the mux has its own enable, and each enable is launched by a register on the falling
edge of the clock that its leg passes, so that it changes only while that clock is low.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Leg
     - Enable
     - Retiming register
   * - fast
     - not test_mode, or fast_select while scan_en is 0
     - fast_select, on the falling edge of the free-running fast clock, loads 1 when the
       synchronized test_mode is 0 or the synchronized capture select is 1
   * - scan
     - test_mode, and scan_en or scan_select
     - scan_select, on the falling edge of scan_clk, loads the inverse of the capture select

test_mode and scan_en enter the enables directly, as the terms that the timing modes fix by case
analysis. In func the fast leg is on and the scan leg off, and in shift the reverse, whatever the
registers hold. In capture both legs follow their registers, so every clock-gating check at the
mux is a check within one clock: the fast leg's enable against the gated fast clock, from the fast
clock's falling edge, and the scan leg's enable against scan_clk, from its falling edge. The ICG's
own enable is launched on the fast clock as well. A change of test_mode or scan_en moves a leg only
while its clock is low, which the tester protocol guarantees for scan_clk and the closed gate for
the fast clock. The registers are loaded during shift, so the fast leg and the scan leg are never
both enabled in a capture.

The hclk test mux has the same two legs, with the enables fixed by test_mode alone, and selects
scan_clk whenever test_mode is 1. Its enables are constant in every timing mode.

The controller registers are clocked at the root, ahead of the ICG and the mux, and are not
balanced with the domain's tree. scan_clk is defined in every timing mode, func included, so
scan_select is always clocked. The budgets of the enables at the mux follow from that:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Budget
   * - fast leg, setup
     - Half a fast period, less the setup uncertainty, the register's clock-to-output and the
       enable logic, plus the ICG's delay: about 330 ps for tx_clk and 560 ps for fb_clk at SS.
   * - fast leg, hold
     - The register's clock-to-output and the enable logic must exceed the ICG's falling delay and
       the 8 ps hold uncertainty. At FF that margin is a few picoseconds, so the flow may place a
       delay cell in the path.
   * - scan leg
     - Half of scan_clk's 10 ns period less 300 ps of uncertainty for setup; hold as for the fast
       leg.

Tester protocol
~~~~~~~~~~~~~~~

The tester drives scan_clk in cycles of 10 ns and may leave it low for a whole cycle. tx_rst_n,
fb_rst_n and hresetn are held high during shift and capture, and tx_clk and fb_clk run throughout.
The test pins follow three rules:

- scan_en, test_mode, test_tx_capture and test_fb_capture change only in a cycle in which scan_clk
  stays low,
- test_mode changes only while scan_en is 0 and both capture selects are 1, so that its change
  never moves a controller mux,
- a capture select changes only while scan_en is 1 or test_mode is 0, and in test mode at least
  one scan_clk pulse follows the change before scan_en falls, so that scan_select holds the new
  value for the next capture.

The sequences below keep these rules.

1. Entry. From func, with scan_en at 0, set both capture selects to 1 and pulse scan_clk once, so
   that both scan_select registers hold 0 (test_mode at 0 keeps the scan legs off meanwhile). Then
   raise test_mode in a cycle with scan_clk low. Wait one more such cycle, so that both gates close,
   then raise scan_en.
2. Shift. With scan_en at 1, pulse scan_clk once per bit. The capture selects for the next capture
   may be changed in any cycle with scan_clk low that at least one shift pulse follows.
3. Capture. Lower scan_en in a cycle with scan_clk low (C0) and keep scan_clk low in the next cycle
   (C1), in which the selected controllers finish their two pulses. In C2 pulse scan_clk once for
   the domains on scan_clk, or leave it low. In C3, with scan_clk low, raise scan_en.
4. Exit. Set both capture selects to 1 during the last shift, with at least one shift pulse after
   the change. Then lower scan_en in a cycle with scan_clk low, and keep scan_clk low from there
   until test_mode has fallen. Lower test_mode in a cycle with scan_clk low, no earlier than the
   cycle after the fall of scan_en, and reset all three domains before functional use. Both domains
   get a last capture of two pulses when test_mode falls 8 or more fast-clock cycles after scan_en.
   When it falls earlier, the two synchronizers can fall together and the fast clock returns
   free-running without the two pulses, with no runt, which does no harm because the resets
   follow.

A change in a cycle in which scan_clk rises can give every register of a domain a third edge or a
runt pulse, which no timing mode covers. A capture select changed with no scan_clk pulse before the
fall of scan_en leaves scan_select stale: a domain moved to scan_clk then gets no capture edge, and
a domain moved to its fast clock gets its two pulses and also the C2 scan_clk pulse.

Kept to this protocol, a controller behaves as follows, which the controller simulation checks at
the domain clock behind each mux:

- while test_mode is 1 and scan_en is 0, the fast leg's enable and the scan leg's enable are never
  both 1,
- each leg's enable changes only while the clock that the leg passes is low,
- every high and every low phase of a domain clock lasts at least the matching phase of its source
  clock (half a period for tx_clk and fb_clk, 5 ns for scan_clk),
- each capture gives a domain on its fast clock exactly two edges, and a domain on scan_clk exactly
  the C2 edge if scan_clk pulses there.

The hclk test mux is not glitch-free. Its enables follow the test_mode pin, which changes out of
step with hclk, so hclk's domain can see a short pulse when test mode is entered or left. This does
no harm, because shift follows entry and hresetn follows exit, and the runt rule above does not
apply to hclk at those two changes.

Scan is inserted by script after the floorplan (ASAP7 scan flops have no asynchronous reset and an
inverting output). Every flop that scan_clk reaches through a controller or the hclk test mux takes
its scan twin. Controller flops are clocked ahead of the muxes (scan_select by scan_clk itself),
and the kit has no scan twin for a flop with an asynchronous reset (the handshake toggles and their
synchronizers, and the reset synchronizers), so these stay off the chains. After the first global placement the scan flops are stitched by location
into 8 chains, scan_in[i] to scan_out[i], each within one clock domain, so no lockup latch is
needed. The chains are shared out by flop count, with at least one a domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0
     - hclk
     - 619
   * - 1 to 3
     - fb_clk
     - 777, 778, 778
   * - 4 to 7
     - tx_clk
     - 995, 995, 995, 996

The chains hold 6,933 flops of the 7,101 registers that synthesis gives. The other 168 are the
controllers' flops and those with an asynchronous reset. The register block's handling of
partner resets added 24 flops to chain 0 and 4 to the fb chains, and the controllers' leg registers
added 4 off the chains.

Floorplan
---------

Data flows west to east. The outline is frozen with the RTL: the die is 155.52 x 99.09 um and the
core 151.20 x 94.77 um (351 rows of 2,800 sites) inside a margin of 2.16 um. The flow's settings
fix both, so that a new synthesis does not move the outline, and the floorplan script reports the
starting utilization that the netlist gives in the fixed core. The outline was derived from the
frozen RTL's synthesis (32,981 cells with the flow's constraints) as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - Standard-cell area
     - 32,981 cells, 5,098.1 um\ :sup:`2` by their LEF outlines, or 0.155 um\ :sup:`2` a cell
       (the plan had assumed 0.3 um\ :sup:`2`)
   * - Scan growth
     - 6,905 flops swapped for their scan twins, 505.1 um\ :sup:`2`
   * - Macro area
     - 4 x 8.36 x 33.6 + 2 x 16.72 x 21.6 = 1,123.6 + 722.3 = 1,845.9 um\ :sup:`2`
   * - Core area at the 52% starting utilization
     - (5,098.1 + 505.1 + 1,845.9) / 0.52 = 7,449.1 / 0.52 = 14,325 um\ :sup:`2`
   * - Core at 1.6:1
     - Height (14,325 / 1.6)\ :sup:`1/2` = 94.62 um, rounded up to 351 rows of 0.27 um, 94.77 um.
       Width 14,325 / 94.77 = 151.16 um, rounded up to 2,800 sites of 0.054 um, 151.20 um.
       The core is 151.20 x 94.77 um (14,329 um\ :sup:`2`, 1.60:1).
   * - Starting utilization
     - 7,449.1 / 14,329 = 51.99%
   * - Die
     - The core with a margin of 2.16 um (8 rows) on each side, 155.52 x 99.09 um
       (15,410.5 um\ :sup:`2`, 1.57:1)

The utilization check reads the floorplan after scan insertion, so it also counts the buffers at
the ports and the tie cells. It holds the starting utilization to 52% within half a point, so a
netlist that no longer fits the frozen core fails there rather than moving the outline. The two RTL
changes after the freeze (the controllers' leg registers and the register block's handling of
partner resets) added 285 cells, which took the check to 52.52%. The constant write-mask pins of
the four register files therefore share their tie cells, eight neighbouring bits to one, where
the flow's tie repair would give each of the 256 pins its own. The check then reads 52.45%.

Macro row
~~~~~~~~~

The six macros stand in a row along the north edge of the core, in mirrored pairs whose pin edges
face a shared logic channel of 14 um, so that the channel's rows get well taps. Both macros have
their signal pins on the west edge in R0, so the west macro of each pair is placed MY. The
reference pair starts at the core's west edge. The feedback pair is centred on the core, so that
its channel lies under the fb_clk pin, and the profile pair follows it on the east. The profile
pair starts on the 0.432 um grid that the sites and the M3 and M5 tracks share, counted from the
core's west edge as the reference pair is, because the router reaches the register file's pins
cleanly only at that offset. Each macro is placed with its lower edge on the row grid, moved onto
the routing tracks, and given a 1 um halo. Coordinates are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Macro
     - Orient
     - x
     - y
   * - Reference, path A
     - MY
     - 2.160 to 10.520
     - 63.216 to 96.816
   * - Reference, path B
     - R0
     - 24.570 to 32.930
     - 63.216 to 96.816
   * - Feedback, samples 4 to 7
     - MY
     - 54.000 to 70.720
     - 75.360 to 96.960
   * - Feedback, samples 0 to 3
     - R0
     - 84.726 to 101.446
     - 75.360 to 96.960
   * - Profile, path A
     - MY
     - 101.520 to 109.880
     - 63.216 to 96.816
   * - Profile, path B
     - R0
     - 123.930 to 132.290
     - 63.216 to 96.816

The macro row is the north 33.7 um of the core (y 63.2 to 96.9). Its free space is the 21 um
between the reference and feedback pairs, the 21 um east of the profile pair and the 12 um pocket
under the feedback pair. Half-density placement blockages over each pair's channel keep room for
the pins' buffers and the macro wiring, except in the channel's top 10.8 um, which in the feedback
pair's channel is left for the fb controller and the fb_data registers.

Datapath bands
~~~~~~~~~~~~~~

Below the row the datapath runs west to east, from the input flops at the west pins to the output
flops at the east pins. Only the two controllers are fenced, each into a box 12 um wide and 10.8 um
deep beside its clock pin, the tx controller at the centre of the south edge and the fb controller
at the centre of the north edge. Other cells may share the boxes, and the placer places every other
unit by its connections and timing. The density report after placement splits the core below the
macro row at its middle, and the table names the two halves after the bands that the plan drew,
path A's above path B's.

Release 1.1 does not build those bands. Its placer puts equalizer A in the west half of the region
below the macro row and equalizer B in the east half, each across both halves in height, so only
53.9% of equalizer A's registers and 72.7% of equalizer B's lie in their planned bands. Formatter
A's cells lie 88.7 um from its DAC pins and formatter B's 5.8 um, centroid to centroid. The release
closes timing at 833 ps with this placement. The 1400 grade holds each path's equalizer and
formatter in regions of their own during global placement, so that its layout follows the data
flow, with each formatter beside its DAC pins at the shorter period (section Speed grade 1400).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - y (um)
     - Density after placement
   * - Macro row
     - 63.2 to 96.9
     - 30.5%
   * - Path A band
     - 32.7 to 63.2
     - 57.5%
   * - Path B band
     - 2.2 to 32.7
     - 49.0%
   * - Whole core
     - 2.2 to 96.9
     - 54.1%, macros included

Each density is of the region's free area, with the cells that placement adds for timing. The plan
had every region start at about 52%. Without fences the placer fills path A's band further and
leaves part of the macro row's free space empty.

Pins
~~~~

Every signal pin has a fixed place in the pin plan, a table by interface that the floorplan script
reads. Each row gives an edge, the position of its first pin on a routing track and its pins in
order, and the pins of a row follow at two tracks (0.096 um). The script places each pin there and
fixes it, so that the pin placement of the place stage finds no pin to move. The floorplan check
holds every pin to its edge, its position and its order. The table below lists the pins in their
order along the edge, south to north on the west and east edges and west to east on the north and
south edges. A bus runs in bit order from its most significant bit.

.. list-table::
   :header-rows: 1
   :widths: 18 9 8 65

   * - Interface
     - Edge
     - Layer
     - Pins in order
   * - Waveform
     - West
     - M4
     - wave_data[127:0], wave_valid
   * - Profile select
     - West
     - M4
     - prof_strobe, prof_sel[6:0]
   * - DAC, path B
     - East
     - M4
     - dac_b_data[47:0], dac_b_mode[1:0]
   * - DAC, path A
     - East
     - M4
     - dac_a_data[47:0], dac_a_mode[1:0]
   * - Feedback
     - North
     - M5
     - fb_valid, fb_data[111:56], fb_clk, fb_data[55:0]
   * - Tester
     - South
     - M5
     - scan_in[7:0], scan_out[7:0], test_fb_capture, test_tx_capture, test_mode, scan_en,
       scan_clk
   * - tx_clk and resets
     - South
     - M5
     - tx_clk, tx_rst_n, fb_rst_n
   * - AHB-Lite
     - South
     - M5
     - hclk, hresetn, hsel, htrans[1:0], hwrite, hsize[2:0], hready, haddr[15:0], hwdata[31:0],
       hreadyout, hresp, hrdata[31:0]

The waveform pins are centred on the middle height of the core below the macro row, the boundary
that the plan drew between the two paths' bands, because the prefilter feeds both paths, and the
profile select pins lie at the north end of the west edge, just below the macro row. On the east
edge path B's DAC pins end just below the boundary and path A's start just above it. fb_clk and
tx_clk are at the centres of their edges, beside their controllers. The feedback pins lie over the
feedback pair's channel and are split at fb_clk, samples 4 to 7 to the west, toward the macro that
stores them, and samples 0 to 3 to the east. On the south edge the tester pins lie west of tx_clk,
near the tx controller and the test logic, and the AHB-Lite port lies east of it, toward the
register block. tx_clk and fb_clk each have one free place on either side. The integration notes
give the positions.

Clocking
--------

tx_clk and fb_clk each have an insertion cap of 350 ps at SS, controller included, and 80 ps of
skew over all sinks. The insertion budget is the same for both.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Budget (ps)
     - Basis
   * - Trunk, pin to controller
     - 20
     - Controller placed beside its pin, under 10 um of wire.
   * - Controller
     - 70
     - ICGx8DC gate and a NAND-gate mux two gates deep, in low threshold voltage cells.
   * - Tree
     - 250
     - LVT or SLVT buffers on M5 clock wire. The longest runs are about 170 um, from the centre
       of the south edge (tx) or the north edge (fb) to the far corners of the core.
   * - Total
     - 340
     - 10 ps under the cap.

The macros' clock pins hang on the register trees. The port registers of tx_clk and fb_clk must
lie within 25 ps of their own mean arrival at SS and FF, on balanced branches, because sign-off
holds them to 30 ps or 5% of the period. The port budgets below count from that mean, less this
offset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 14 12 24

   * - Ports
     - Period
     - Outside delay
     - Uncertainty
     - Offset
     - Left inside the block
   * - wave_data, wave_valid
     - 833.3
     - 540 in
     - 25
     - 25
     - 243 ps to the first flop
   * - prof_sel, prof_strobe
     - 833.3
     - 375 in
     - 25
     - 25
     - 408 ps
   * - dac_a_*, dac_b_*
     - 833.3
     - 333 out
     - 25
     - 25
     - 450 ps from the clock pin
   * - fb_data, fb_valid
     - 1,250
     - 625 in
     - 37.5
     - 25
     - 562 ps
   * - AHB inputs
     - 2,500
     - 1,000 in
     - 75
     - 0
     - 1,425 ps
   * - AHB outputs
     - 2,500
     - 1,100 out
     - 75
     - 0
     - 1,325 ps, which covers the route from the register block to the south pins

Times are in ps. With minimum input delays of 0, a west input flop whose clock is 25 ps late
needs 33 ps plus its hold time of input path delay, which comes out of the 243 ps.

In capture, each controller output gets a combinational generated clock for each live input
(tx_clk_fast and scan_clk_tx, fb_clk_fast and scan_clk_fb), and the hclk test mux output gets
scan_clk_h. Each pair at one mux is physically exclusive, which keeps common-path pessimism removal
on the tree behind the mux. The clocks are created after the tree, because two generated clocks on
one mux output stop the tree builder, and each name begins with its master's so that the master's
limits bind it. Clock-gating checks on both controllers must pass in all three modes.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails on every row, M5 and M6 straps at a pitch of 5.4 um per net, M7 straps
at 10.8 um, M8 straps at 11.28 um and M9 straps at 21.6 um, with the block's VDD and VSS pins on
its M9 straps. The M8 pitch puts an M8 strap of each net at or just beside every feed point on the
M9 straps.
Signals use M1 to M7, so M7 carries straps and signals, and M8 and M9 carry only supply. The
macros' M4 supply rails connect to M5 straps over each macro, 0.312 um wide at a pitch of 2.16 um
(five V5 cuts at each M6 crossing, for a register file's 10 mA), which join the core grid's M6. The
static drop is at most 3% per rail of the nominal 0.7 V, which is 21 mV, counted from feed points
at both ends and the middle of each M9 strap, as the integration notes require of the chip.

The drop is derived for 70 mW, the planned power, which covers the built design's estimate of
59 mW (38,700 cells at an estimated 1.25 uW each at 1.2 GHz, and 10.8 mW for the macros). That is
100 mA per rail, or 6.98 uA/um\ :sup:`2` over the core. Each strap is taken as a uniform load fed
from the straps above it, with the kit's resistances as the flow uses them, and the via counts are
those that the grid script places. The figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Level
     - Width and pitch per net (um)
     - Span, or area served
     - Drop (mV)
   * - M1 and M2 rails
     - 0.018 each, 0.54
     - 5.4 between M5 straps
     - 0.38
   * - Vias M2 to M5
     - 3, 2 and 2 cuts a crossing
     - 2.9 um\ :sup:`2` a crossing
     - 0.41
   * - M5 straps
     - 0.12, 5.4
     - 5.4 between M6 straps
     - 0.53
   * - Vias M5 to M6
     - 2 long cuts, each taken as one cut
     - 29 um\ :sup:`2` a crossing
     - 1.20
   * - M6 straps
     - 0.288, 5.4
     - 10.8 between M7 straps
     - 0.72
   * - Vias M6 to M7
     - 6 cuts a crossing
     - 58 um\ :sup:`2` a crossing
     - 0.56
   * - M7 straps
     - 0.544, 10.8
     - 11.28 between M8 straps
     - 0.88
   * - Vias M7 to M8
     - 147 cuts a crossing
     - 122 um\ :sup:`2` a crossing
     - 0.05
   * - M8 straps
     - 1.6, 11.28
     - 21.6 between M9 straps
     - 0.97
   * - Vias M8 to M9
     - 196 cuts a crossing
     - 244 um\ :sup:`2` a crossing
     - 0.05
   * - M9 straps
     - 1.6, 21.6
     - 47 between feed points
     - 9.42
   * - Total at average density
     -
     -
     - 15.2 (2.2%)

The derivation is conservative, since each level is fed only from the level above; its margin is
5.8 mV. The M9 straps between feed points are most of it, so the grid rests on the chip feeding
them at least as densely as the integration notes ask. The flow's
own analysis of the routed layout, also an estimate, at its own power figure of 38.2 mW at SS and
with every M9 strap held at the supply along its whole length, reads 7.8 mV on VDD and 8.1 mV on
VSS. Sign-off's analysis at the workload power (61.7 mW, with the macros at their stated power),
fed at the points above, reads 13.8 mV (1.97%) on VDD and 15.4 mV (2.20%) on VSS, both at the
profile register file u_prof_a_ram, on layout run 9 (runs/signoff_3.rst). With M8 straps at 21.6 um
and macro straps of 0.12 um (layout run 8) it read 2.43% and 3.23%. The
chip's drop to the feed points adds to the block's and belongs to the chip's budget. The
integration notes give the figures.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Design
     - Limit
     - Margin
   * - Sample to DAC pins
     - 8 cycles
     - 13 cycles
     - 5 cycles
   * - Profile strobe to taps in effect
     - 4 cycles
     - 5 cycles
     - 1 cycle
   * - tx_clk and fb_clk insertion at SS
     - 340 ps
     - 350 ps
     - 10 ps
   * - Port registers from their mean
     - 25 ps
     - 30 ps
     - 5 ps
   * - Starting utilization
     - 51.99%
     - 52%
     - 0.01 points
   * - Static IR drop per rail
     - 15.2 mV
     - 21 mV
     - 5.8 mV
   * - Cells after synthesis
     - 33,243
     - 66,000
     - 32,757
   * - Die area
     - 15,410.5 um2
     - 15,410.5 um2
     - none, the outline is frozen
   * - SLVT share of cells
     - set by synthesis
     - 35%
     - checked on each layout

The insertion and port-register figures are the budgets of Clocking, and the IR drop is the
derivation of Power grid and IR drop. The corrected 33,000 cells set the locked ceiling of twice that
figure, and the die area is held to the outline frozen with the RTL. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, with hold at FF as well. Setup
uncertainty is 3% of each period and hold uncertainty is 8 ps. The figures measured on each layout
are in the run records.

Configurations
--------------

The block is built in six configurations, one for each release. Each is a sign-off configuration
(signoff/NAME.toml) and the value of the Makefile's CONFIGURATION variable. Every configuration runs
the same flow scripts and constraints. What makes one configuration differ from another is listed
below and nothing else: its sources (the released RTL or a patched copy of it), the settings in
flow/NAME/config.mk, the clock numbers that the constraints choose by the configuration's name, and
one script of its own where its commands differ.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 50

   * - Configuration
     - Release
     - Sources
     - Outline and clocks
   * - txeq
     - 1.1.1
     - rtl/
     - 155.52 x 99.09 um, 833 ps
   * - txeq_eco1
     - 1.2.1
     - ECO 1's patches on a copy
     - an ECO stage on release 1.1.1's routed database, 833 ps
   * - txeq_1400
     - 1.3.1
     - as release 1.2
     - 156.816 x 99.63 um, 714 ps
   * - txeq_1400_slot
     - 1.4.1
     - as release 1.2
     - release 1.1's outline, pins and grid, 714 ps
   * - txeq_lp
     - 1.5.2
     - release 1.2's and lp/lp_rtl.patch
     - release 1.1's outline, pins and grid, 833 ps
   * - txeq_1400_lp
     - 1.6.2
     - as release 1.5.1
     - release 1.1's outline, pins and grid, 714 ps

The flow settings that differ between configurations are these. A dash means that the setting is
absent or off.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 38

   * - Setting
     - txeq
     - txeq_1400
     - txeq_1400_slot
     - txeq_lp
     - txeq_1400_lp
     - Reason
   * - DIE_AREA, CORE_AREA
     - 1.1
     - own
     - 1.1
     - 1.1
     - 1.1
     - The 1400 grade's outline follows from its own synthesis at 52% (Outline). The others keep release 1.1's die so that the chip takes them in its slot.
   * - SYNTH_KEEP_CONSTANT_REGISTERS, SYNTH_DRAWS
     - keep, 1
     - keep, 1
     - 0, 4
     - 0, 4
     - 0, 4
     - Constant and duplicate registers go in the slot, so that the netlist starts within half a point of 52% in release 1.1's core. The best of four draws is kept.
   * - SYNTH_GOAL
     - \-
     - \-
     - area
     - \-
     - area
     - The two 1400 grades in the slot keep the smaller of each draw's area and balanced builds, since their start binds the area.
   * - REMOVE_ABC_BUFFERS
     - \-
     - \-
     - 1
     - 1
     - 1
     - Under ideal clocks the floorplan's repair chased only the tx controller's gating check, which the tree closes, and resized some 4,700 cells for it.
   * - PDN_FEEDBACK_MACRO_HALO
     - 1.0
     - 1.0
     - 1.0
     - 0.8 below
     - 0.8 below
     - With a 1 um halo no strap via fits on the VDD rail 1.06 um below the feedback macros. At 0.8 um the core's M5 straps reach it (Supply and IR drop).
   * - POST_PDN_TCL (rail_rows.tcl)
     - \-
     - \-
     - set
     - set
     - set
     - Row spans along a rail far from any via stay empty, since a clock buffer there drove the slot grade's first layout to 3.09% drop.
   * - DATAPATH_BANDS, PRE_GLOBAL_PLACE_TCL (bands.tcl)
     - \-
     - 1
     - 1
     - 1
     - 1
     - The datapath bands hold each path's equalizer and formatter through global placement (Datapath regions), and are removed after it. The hclk test mux joins the tx controller's fence, which the bands would otherwise pull to the middle of the die.
   * - MACRO_ROW_UNITS
     - \-
     - \-
     - \-
     - u_lms, u_ref_capture
     - u_lms, u_ref_capture
     - Without a region under the macro row, the LMS engine and the reference capture spread up to 60 um from their macros.
   * - CLOCK_GATING
     - \-
     - \-
     - \-
     - 1
     - 1
     - The RTL gates register groups and macro clocks. The floorplan fences each macro gate beside its macro, and the tree step removes the fences, puts each macro gate in a leaf buffer's place and raises late group gates (Macro clock gates, Clock tree).
   * - CTS_MAX_SKEW
     - \-
     - \-
     - \-
     - 40 ps
     - 40 ps
     - Without a bound the tree builder spent up to 10% of the period as skew between the gated and free hclk branches.
   * - CONTROLLER_REGISTERS_ON_ROOT
     - \-
     - 1
     - 1
     - 1
     - 1
     - The tx fast leg's gating check in capture is a half-period check, which the leg register at the end of the balanced tree misses at 714 ps.
   * - PORT_BUFFER_DONT_TOUCH
     - \-
     - \-
     - 1
     - 1
     - 1
     - Repair hung two of tx_rst_n's synchronizer pins straight on the port net, which sign-off's port buffer item fails.
   * - BALANCE_PORT_REGISTERS
     - \-
     - \-
     - \-
     - 1
     - 1
     - The profile select flops came 43 ps after the other west registers, against the 25 ps that the port budgets allow.

The constraints choose the clock periods, the tx_clk and fb_clk setup uncertainty and the west, east
and north port budgets by the configuration's name: the figures of Clocks for txeq, txeq_eco1 and
txeq_lp, and those of Speed grade 1400 (Clocks and budgets) for txeq_1400, txeq_1400_slot and
txeq_1400_lp. In txeq_lp and txeq_1400_lp, whose group gates take scan_en as their test enable,
shift mode holds the controller mux legs and the scan flops' enable pins instead of the scan_en port
(Shift constraints).

txeq_lp keeps its own clock tree script (flow/txeq_lp/cts.tcl), which release 1.6 changed after
release 1.5.1 was signed off. It reads each arrival with the latest over every scene, mode and clock
(get_property arrival_max_rise), where the shared script reads the late arrival of the pin's own
functional clock at the slow corner (Clock tree). It also estimates the parasitics of a gated macro
pin after it averages the registers beside it, and takes the port registers without removing
repeated and gate clock pins. Any of these changes release 1.5.1's tree and so its final DEF, which
must stay as released.

Speed grade 1400
----------------

The 1400 grade is release 1.2's function at tx_clk 1.4 GHz (714 ps), for a DAC clock of 5.6 GHz and
11.2 GS/s. It is built from a copy of ECO 1's patched sources, with its own design file, constraints,
flow settings and sign-off configuration (txeq_1400), and has no RTL change of its own. The
function, the RTL, the three modes, the port, register and level names, the register map, the eight
pipeline stages, the tester protocol and the eight scan chains are those of release 1.2, and the
grade is judged by release 1.2's testbench, unchanged. The sections above hold for the grade except
where this section states otherwise.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

tx_clk and fb_clk stay at exactly 3:2, because the adaptation pairs feedback and reference samples
on that ratio, so the grade's feedback ADC runs at 933 MHz. The testbench derives fb_clk, hclk and
scan_clk from the tx_clk period (3:2, 1:3 and 1:12), and sign-off holds the design file's clocks to
the testbench's, so the design file and the constraints time hclk at 2,142 ps and scan_clk at
8,568 ps. The grade's limits give 2.5 ns and 10 ns as the longest periods of these two clocks, so
the shorter periods also cover the chip's 400 MHz and 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Clock
     - Period in the design file and constraints
     - On the chip
     - Setup uncertainty
   * - tx_clk
     - 714 ps
     - 1.4 GHz
     - 21.5 ps
   * - fb_clk
     - 1,071 ps
     - 933 MHz
     - 32.2 ps
   * - hclk
     - 2,142 ps
     - 400 MHz
     - 75 ps
   * - scan_clk
     - 8,568 ps
     - 100 MHz from the tester
     - 300 ps

The setup uncertainty is 3% of the tx_clk and fb_clk periods, rounded up, and for hclk and scan_clk
3% of the chip's periods, as released. Hold uncertainty stays 8 ps. The insertion cap, the skew, the
port registers' spread, the SLVT share and both latency bounds are those of the sections above. The
port budgets keep the release's shares of each period:

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 12 10 24

   * - Ports
     - Period
     - Share
     - Outside delay
     - Uncertainty
     - Offset
     - Left inside the block
   * - wave_data, wave_valid
     - 714
     - 65%
     - 464.1 in
     - 21.5
     - 25
     - 203.4 ps to the first flop
   * - prof_sel, prof_strobe
     - 714
     - 45%
     - 321.3 in
     - 21.5
     - 25
     - 346.2 ps
   * - dac_a_*, dac_b_*
     - 714
     - 40%
     - 285.6 out
     - 21.5
     - 25
     - 381.9 ps from the clock pin
   * - fb_data, fb_valid
     - 1,071
     - 50%
     - 535.5 in
     - 32.2
     - 25
     - 478.3 ps
   * - AHB inputs
     - 2,142
     -
     - 1,000 in
     - 75
     - 0
     - 1,067 ps
   * - AHB outputs
     - 2,142
     -
     - 1,100 out
     - 75
     - 0
     - 967 ps

Times are in ps. The AHB-Lite and tester budgets stay in ns as released, and in shift every port
keeps its functional budget, timed on scan_clk.

Outline
~~~~~~~

The grade's synthesis at its own constraints gives 33,925 cells, which do not fit release 1.1's
core at 52% within half a point. The grade therefore has its own outline, derived as the release's
was.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - Standard-cell area
     - 33,925 cells, 5,223.4 um\ :sup:`2` by their LEF outlines
   * - Scan growth
     - 508.0 um\ :sup:`2`
   * - Macro area
     - 1,845.9 um\ :sup:`2`, as released
   * - In release 1.1's core
     - 7,577.3 / 14,329 = 52.88%, more than half a point over 52%
   * - Core area at 52%
     - 7,577.3 / 0.52 = 14,571.7 um\ :sup:`2`
   * - Core at 1.6:1
     - Height (14,571.7 / 1.6)\ :sup:`1/2` = 95.43 um, to the nearest row 353 rows of 0.27 um,
       95.310 um. Width 1.6 x 95.310 = 152.496 um, 2,824 sites of 0.054 um. The core is
       152.496 x 95.310 um (14,534.4 um\ :sup:`2`, 1.600:1).
   * - Starting utilization
     - 7,577.3 / 14,534.4 = 52.13%
   * - Die
     - The core with a margin of 2.16 um on each side, 156.816 x 99.630 um
       (15,623.6 um\ :sup:`2`)

The macro row, its channels and the controller boxes are placed by the same queries in the grade's
core. The pins keep their edges, layers, pitch and order. The first pin of each row of the pin plan
moves along its edge in proportion to the die, onto the nearest track, so the waveform pins stay
centred on the boundary between the two paths and the DAC rows still meet there. The grade's LEF
abstract is therefore not a drop-in for release 1.2's, and the integration notes give what the chip
must change.

Datapath regions
~~~~~~~~~~~~~~~~

Below the macro row the grade places each path's datapath by data flow. Before global placement the
flow finds each path's equalizer and formatter by query: the registers by their instance names
(u_eq_a, u_eq_b, u_fmt_a and u_fmt_b), and the gates as the fan-in cones of those registers, less
every gate that lies in the cones of more than one unit. Each unit is held in a placement region
sized from its own cell area at half density. The boundary between the paths is the middle height
of the rows below the macro row, rounded down to a row, y 32.94 um. The equalizers' regions stand
ten rows (2.7 um) apart, a channel for the gates both paths share and for buffers, and the tx
controller's fence is cut out of path B's region. The west
14 um of the core are left to the input register and the prefilter beside the waveform pins, and each
formatter's region is 12 um wide against the east end of the core, on its path's side of the
boundary. The regions of layout run 26 are given below, in um from the die's south-west corner.
At 58% density (layout run 23) the first routes overflowed along the boundary, where both paths'
data crosses (runs/g1400_layout_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x (um)
     - y (um)
   * - Equalizer, path A
     - 16.16 to 142.66
     - 34.29 to 55.85
   * - Equalizer, path B
     - 16.16 to 142.66
     - 9.98 to 31.59, less the tx controller's fence
   * - Formatter, path A
     - 142.66 to 154.66
     - 32.94 to 48.48
   * - Formatter, path B
     - 142.66 to 154.66
     - 17.48 to 32.94

A region closes its rows to every other cell, so the regions are removed once global placement is
done, and clock, repair and scan buffers can then go anywhere. The LMS engine, the tap loader and
every other unit are placed by their connections and timing. The band check holds at least 90% of
each equalizer's registers in its path's half of the core below the macro row, and each formatter's
centroid within 10 um of the centroid of its DAC pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Bound
     - Layout run 26
     - Release 1.1
   * - Equalizer A registers in path A's half
     - 90% at least
     - 100%
     - 53.9%
   * - Equalizer B registers in path B's half
     - 90% at least
     - 100%
     - 72.7%
   * - Formatter A from its DAC pins
     - 10 um at most
     - 8.5 um
     - 88.7 um
   * - Formatter B from its DAC pins
     - 10 um at most
     - 8.2 um
     - 5.8 um

Clock controllers
~~~~~~~~~~~~~~~~~

Section Test places the controllers' registers at the clock root, ahead of the gate and the mux.
In release 1.1 the tree builder nevertheless balanced them with the domain's tree, so the tx fast
leg's register was 246 ps late and the leg's gating check in capture, a half-period check, passed
by 38.1 ps (layout run 16). At 714 ps the half period is 59.7 ps shorter. In the grade the 27
registers of the two controllers leave the tree builder. After the tree the registers of each clock
share one buffer on the net that clocks their controller's gate (the fast clock registers) or the
scan_clk leg of the mux, since a register straight on a clock port meets the port with no buffer.
Hold repair may add a delay cell where FF hold needs one. On layout run 26 the tx fast leg passes
its gating check in capture by 171.8 ps at SS, with 43.3 ps of hold at FF. The controllers' own
registers sit about 50 ps after the clock pin and about 190 ps ahead of the tree's end, so the
clock skew limit of 80 ps is held within the sinks behind each controller (23.8 ps for tx_clk) and
within each controller's own registers, and the insertion limit over all of them. The hclk test mux
shares the tx controller's fence beside the hclk and scan_clk pins. The fast leg's setup budget is then half of 714 ps less the
setup uncertainty, the register's clock-to-output and the enable logic, plus the ICG's delay.
Capture mode times both controllers and the scan muxes at 714 and 1,071 ps, and the controller
simulation and the two-pulse netlist run are repeated at those periods.

Pipeline
~~~~~~~~

The grade keeps the eight stages, and the latencies stay 8 and 4 cycles. The trial at 714 ps
(layout run 22, release 1.1's floorplan without the bands) met setup after the clock tree at
+16.1 ps at SS, with synthesis and repair choosing SLVT for the critical cells (6.6% of the cells
at placement, against the cap of 35%), so no stage is split. The grade's layout (run 26) signs off
at +20.3 ps of setup, through the waveform inputs' 65% budget, with 9.7% of its cells SLVT.

A stage that proves necessary later is added ahead of the partial-product register, and logic is
rebalanced among the four stages after it, because the testbench reads the profile latency as the
strobe offset plus the sample latency less 4. An added input stage retimes only wave_data and
wave_valid, since prof_sel and prof_strobe enter the same input register and would lengthen the
profile path. A stage between the prefilter output and the partial-product register delays the
first products of each word, so the reference capture must take the taps in effect as many edges
later. If one split after the partial-product register cannot be avoided, the profile latency reads
5 cycles, and no stage may then be added on the profile path.

Reset lengths
~~~~~~~~~~~~~

The rules of section Resets hold, with the minimum lengths below. On the chip hclk can be as slow
as 2.5 ns, and 8 fb_clk cycles (8.57 ns) are only 3.4 of its cycles, short of the 4 cycles of every
other clock that each length must cover. fb_rst_n is therefore held for 10 fb_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Reset
     - Minimum length
     - At the grade's periods
     - Cycles of the other clocks
   * - tx_rst_n
     - 16 tx_clk cycles
     - 11.42 ns
     - 10.7 fb_clk, 4.6 hclk at 2.5 ns
   * - fb_rst_n
     - 10 fb_clk cycles
     - 10.71 ns
     - 15.0 tx_clk, 4.3 hclk at 2.5 ns
   * - hresetn
     - 4 hclk cycles
     - 10 ns at 400 MHz, 8.57 ns at 2,142 ps
     - 12.0 tx_clk and 8.0 fb_clk at 2,142 ps

The lengths also cover a trigger's flight. The register block sees a fall within two hclk cycles
(5 ns at 400 MHz), and a capture unit acts on a trigger at most 6 tx_clk cycles (4.28 ns) or
5 fb_clk cycles (5.36 ns) after it is sent. An fb reset of 10.71 ns, with at least 1.43 ns for the
release of tx's end and 1.43 ns more for the capture unit's view of it, holds that view for
13.57 ns, against 9.28 ns needed, and a tx reset of 11.42 ns, with at least 1.07 ns for each of fb's
two releases, holds fb's view for 13.57 ns, against 10.36 ns. The testbench, whose hclk runs at 2,142 ps, holds fb_rst_n for 8 fb_clk cycles,
exactly 4 of its hclk cycles, so no testbench run applies the chip's 2.5 ns hclk.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The grid is release 1.1's, laid on the grade's core with seven M9 straps for each net. Each macro
counts 2.1 mW in IR analysis, release 1.2's 1.8 mW scaled by 7/6 with both clocks. The feed points
stay at both ends and the middle of each M9 strap and move with the outline to y 2.5, 49.8 and
97.1 um, 47.3 um apart. The static drop is held to 3% per rail, as released, and the integration
notes give the grade's power and drop as sign-off measured them.

1400 grade in the release slot
------------------------------

The slot grade is the 1400 grade built into release 1.1's outline, so that a chip can take its LEF
abstract in place of release 1.2's with no change to its floorplan or power feed. Its function,
RTL, clocks, modes, port names and budgets are those of the 1400 grade, built from the same copy of
ECO 1's patched sources with the same constraints, and it is judged by release 1.2's testbench,
unchanged. Its die (155.52 x 99.09 um), core (151.20 x 94.77 um), pin plan, macro row, power grid
and M9 straps are release 1.1's, and so are the feed points at both ends and the middle of each M9
strap (y 2.5, 49.5 and 96.5 um). Its sign-off configuration is txeq_1400_slot, with release 1.1's
final layout as the frozen start for pins, pin order and outline. The sections above hold for the
slot grade except where this section states otherwise.

Area
~~~~

The starting utilization is counted as in section Sizes and margins: the standard cells after scan
and tie insertion and the macros, over the core. The 1400 grade's netlist does not fit release 1.1's
core within half a point of 52%, so the slot grade recovers area at its causes, without cutting
function or spare logic.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist in release 1.1's core (14,329.2 um\ :sup:`2`)
     - Cells and macros
     - Starting utilization
   * - Bound, 52% within half a point
     - 7,522.8 um\ :sup:`2`
     - 52.50%
   * - Release 1.1
     - 7,515.8 um\ :sup:`2`
     - 52.45%
   * - 1400 grade (release 1.3), with the floorplan's tie cells and repair
     - 7,601.5 um\ :sup:`2`
     - 53.05%
   * - Slot grade
     - 7,488.5 um\ :sup:`2`
     - 52.26%

Three changes to the settings of synthesis and floorplan take back 113.0 um\ :sup:`2`, with the RTL
unchanged:

- Synthesis pairs every register with the RTL by name but lets the register bits go that are
  constant from reset or equal to another (32 constant bits of the feedback controller's write data
  and the prefilter's carries, two duplicates), with six more that only those bits read. The logic
  behind them becomes constants, and 34 fewer flops need scan.
- Synthesis builds four netlists from other seeds and keeps the best by its own estimate.
- The floorplan removes synthesis's buffers and does not repair timing. Under ideal clocks that
  repair chased only the tx controller's gating check, which the clock tree closes (section Clock
  controllers of the 1400 grade), and resized or added some 4,700 cells for it.

Release 1.3's synthesis by the floorplan's own count, without its tie cells and repair, reads
52.88% in release 1.1's core. The area by unit and cell type of each step is recorded in
runs/g1400_slot_layout_1.rst.

Floorplan
~~~~~~~~~

The macro row, the controllers' fences and the datapath regions of the 1400 grade are placed by the
same queries in release 1.1's core, which is 1.4% smaller than the grade's. The regions keep half
density and the channel of ten rows, because the congestion map of the first run showed fewer
overflowed tracks than release 1.3's, 59 against 103 at the end of the first global route, spread
over the bands and the profile macros' pin channel, and after repair only edges over the adjusted
capacity that still had free tracks. The regions of layout run 29 are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x (um)
     - y (um)
   * - Equalizer, path A
     - 16.16 to 141.36
     - 34.02 to 55.56
   * - Equalizer, path B
     - 16.16 to 141.36
     - 9.79 to 31.32, less the tx controller's fence
   * - Formatter, path A
     - 141.36 to 153.36
     - 32.67 to 47.42
   * - Formatter, path B
     - 141.36 to 153.36
     - 17.83 to 32.67

Under the feedback macros the core's M5 straps stop at the macros' halo, so the VDD rail at
y 74.25 um has no via to the straps for 17 um below the low feedback macro and 11 um below the high
one. In the first layout the clock tree put buffers on that rail and the static drop reached
3.09%. The rows along every rail span that lies more than half a strap pitch (5.4 um) from a via
are blocked, as the floorplan finds them after the grid is built.

Release 1.5, power recovery at 1.2 GHz
--------------------------------------

Release 1.5 is release 1.2's function, cycle for cycle at every port, with clock gates on the macro
clock pins and on the register groups that hold. Its clocks, modes, port names, budgets and
outline are release 1.2's: release 1.1's die and core, pin plan, macro row, M9 straps, supply pins
and feed points, so that a chip takes its LEF abstract in place of release 1.2's. It is built from
ECO 1's patched sources with one more RTL patch, and is judged by release 1.2's testbench,
unchanged. Its sign-off configuration is txeq_lp, with release 1.1's final layout as the frozen
start for pins, pin order and outline. The sections above hold for release 1.5 except where this
section states otherwise.

Release 1.2 draws 61.7 mW at TT on the testbench's workload. The macro models charge 1.345 pJ on
every transition of every macro clock pin, enabled or not, which is 25.8 mW for the ten pins, while
the workload reads a profile row in about 1.4% of tx_clk cycles, writes the reference buffers in
6.2% and the feedback buffers in 10%, and runs no LMS pass. Most of the rest is the clock of
registers that hold.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin has an integrated clock gate inside its wrapper, enabled by the port's own
enable in the same cycle. The macro models act on an edge only with the enable high and hold their
read data otherwise, so the wrappers behave as before at their pins. The macros are not on the scan
chains, and the gates' test enables are tied low, so the gates follow the port enables in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macro pin
     - Clock
     - Gate enable
   * - Profile macros, wclk
     - fb_clk
     - wen, a profile row write
   * - Profile macros, rclk
     - tx_clk
     - ren, the read after a strobe
   * - Reference macros, wclk
     - tx_clk
     - wen, the capture's write window
   * - Reference macros, rclk
     - fb_clk
     - ren, an LMS or readback read
   * - Feedback macros, clk
     - fb_clk
     - ce, a capture write, LMS read or readback read

The RTL instantiates ICGx1 in each wrapper. A macro clock pin loads its gate with 25 fF, so the
clock tree step sizes each macro gate to ICGx8DC and hangs it where a leaf buffer of the register
tree would be, with the macro pin within about 10 ps of the registers beside it.

Register groups
~~~~~~~~~~~~~~~

A group of registers that loads under one condition has one clock gate, ICGx1 with scan_en as its
test enable. The gate's enable is the group's load condition in release 1.2's RTL, with every
synchronous reset and clear of the group, and with loads that outlast the event that starts them:
the reference capture's control registers load until the count reaches the end of the feedback
window, 64 tx_clk cycles after the last reference write, and a handshake's request register loads
after its capture ends. While the gate is shut, the group's next state is its state.

The hold selection in front of each gated register stays. The testbench's scan_capture run clocks
the RTL on scan_clk with scan_en high, where every group gate is open, and release 1.2's registers
hold through those cycles; without the selection release 1.5 failed that run with 111 errors in
5,357 checks. In the netlist the scan flop's own mux takes the scan input while scan_en is high, so
the selection serves only the RTL in that mode, and it costs area (section Area of release 1.5).

Groups are chosen where the clock power that the group's flops and their share of the tree draw
exceeds the gate's own, about 1.4 fJ a cycle for a shut ICG. That holds for every group of two bits
or more. The one-bit bundles of four handshakes keep the free clock. Datapath pipeline registers
load every cycle and are not gated, nor are the synchronizers, reset synchronizers and the clock
controllers. The 53 gates are listed with their registers and enables in lp/clock_gates.json.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Gates
     - Flops in release 1.2
     - Groups and enables
   * - Tap loader
     - 2
     - 254
     - handed-over copy (on the handover), active row and taps (reset, load, fresh row)
   * - Reference capture
     - 2
     - 140
     - control (clear, start, until the window's end, pending request with the handshake ready),
       latched row and taps (at the capture's start)
   * - tx configuration
     - 1
     - 30
     - settings (reset, hresetn clear, new bundle)
   * - Feedback capture
     - 1
     - 10
     - control (reset, start, stop, write)
   * - Feedback controller
     - 9
     - 574
     - capture bundle, capture status, readback request and response, capture write data and
       addresses, reference read addresses, commit, profile write
   * - LMS engine
     - 15
     - 829
     - pair generator, read words, window, eight gradients, raw products, latched row, result
   * - Register block
     - 5
     - 253
     - settings, adaptation, staging row, capture status, result
   * - Handshakes, bundles of 10 bits or more
     - 18
     - 1,130
     - source bundle (request taken), destination bundle (request seen)
   * - Macro wrappers
     - 10
     - 
     - the port enables above

Shift constraints
~~~~~~~~~~~~~~~~~

In shift mode every scan flop is on scan_clk. The case analysis that selects scan_clk is set on the
select pins of the two controller muxes and the hclk test mux (the scan_clk leg open, the fast leg
closed), with test_mode at 1, and not on the scan_en port. The timer passes no edge through a gate
whose test enable is held at 1, so with scan_en held every gated register and its chain segment
would go untimed. scan_en is then free in shift and is timed as a tester input into every clock.

Release 1.5.1 corrects the rest of shift mode. The scan flops' own enable pins are held at 1, found
by their cell type, so scan_en reaches only the group gates' test enables and the controllers. The
kit's scan flops keep a data check on D that no condition on SE turns off, so the CLK-to-D checks
of the scan flops are cut in shift, as the CLK-to-SI checks are in func and capture. Shift then
times the chains, the gates' test enables and the controllers' own paths, and capture times every
functional path on scan_clk. scan_en's shift budget is written as a number, 3.35 ns after scan_clk's
falling edge at the port and 0 before it. That covers the tester's 3.0 ns after the registers' mean
arrival, which the 350 ps insertion cap bounds at every corner. A ``-reference_pin`` on an input that
gates the clock stops a path search from that input from ending, which is how release 1.5's shift
views failed the integrator's read.

Floorplan
~~~~~~~~~

The datapath bands are the slot grade's, drawn by the same script at 833 ps. The LMS engine and the
reference capture are held in a region under the macro row, from the west edge of the core to the
east side of the feedback pair, between path A's band and the macros. Without it they spread into
three places as in the slot grade (a west column, the gap between the reference and feedback pairs,
and a strip below path B's band), 60 to 90 um from the macros that they read and write. Each macro's
clock gates are fenced beside its clock pins in the pin channel.

The feedback macros' grid halo is 0.8 um on their lower side instead of 1.0 um, so the core's M5
straps reach the VDD rail below them with vias at the usual pitch. In release 1.1's grid that rail
ran 17 and 11 um from its nearest via below the two feedback macros. The rows beside it are
therefore not blocked. The straps, supply pins and feed points are release 1.1's.

Area of release 1.5
~~~~~~~~~~~~~~~~~~~

The starting utilization is counted as in section Sizes and margins. Synthesis lets constant and
duplicate register bits go and keeps the best of four draws, as the slot grade's does.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist in release 1.1's core (14,329.2 um\ :sup:`2`)
     - Cells and macros
     - Starting utilization
   * - Bound, 52% within half a point
     - 7,522.8 um\ :sup:`2`
     - 52.50%
   * - Release 1.2 (release 1.1's floorplan with the ECO's cells)
     - 7,525.7 um\ :sup:`2`
     - 52.52%
   * - Release 1.5
     - 7,509.2 um\ :sup:`2`
     - 52.40%

Release 1.5's synthesized netlist is 25.1 um\ :sup:`2` smaller than release 1.2's. 73 register bits
go, fewer than in the 1400 grade, and the 63 clock gates add 16.5 um\ :sup:`2`. The hold selection of
the gated registers stays (section Register groups), so the 79 um\ :sup:`2` that its removal would
have taken back stay in the netlist, and release 1.5 starts near the upper edge of the band rather
than at its lower edge. The area by unit and cell type is recorded in runs/lp_layout_1.rst.

Release 1.6, low-power 1400 grade in the release slot
-----------------------------------------------------

Release 1.6 is release 1.5's RTL exactly, with its ten macro clock gates and 53 register-group gates
(lp/clock_gates.json), built with the 1400 grade's clocks, modes, port names and budgets (section
Speed grade 1400) in release 1.2's slot, as release 1.4 is. Its LEF abstract equals release 1.2's,
and a chip on the 70 mW power grid of the integration notes takes it in place of release 1.4. It is
judged by release 1.2's testbench, unchanged. Its sign-off configuration is txeq_1400_lp, with
release 1.1's final layout as the frozen start for pins, pin order and outline. The sections on
release 1.5 hold for release 1.6 except where this section states otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Power at TT, func, workload (at most 44.0 mW)
     - 73.4 mW
     - 38.8 mW
   * - In the logic (at most 27.0 mW)
     - 29.9 mW
     - 24.4 mW
   * - In the macros, an estimate on the kit's models
     - 43.5 mW
     - 14.5 mW
   * - tx_clk and fb_clk insertion with the controller, SS (at most 350 ps)
     - 260.7 ps, 234.9 ps
     - 278.0 ps, 319.9 ps
   * - Skew behind the controllers, gated sinks included (at most 80 ps)
     - 41.7 ps, 19.7 ps
     - 32.3 ps, 40.7 ps
   * - Starting utilization (52% within half a point)
     - 52.26%
     - 52.50%

Gate list and area
~~~~~~~~~~~~~~~~~~

The gate list is release 1.5's. The synthesis of the gated RTL with the grade's constraints is
34.3 um\ :sup:`2` larger than release 1.4's (the gates and the selections in front of the gated
registers), and starts at 52.495% (7,522.2 um\ :sup:`2` of 14,329.2 um\ :sup:`2`), 0.6 um\ :sup:`2`
under the bound. No group is left ungated.

Enable timing at 714 ps
~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable must meet the gate's setup at its clock pin, which the tree reaches before the
registers that launch the enable, so each enable path has the period less that lead, the
uncertainty and the gate's setup. Every group gate's enable is timed at SS in func and capture, and
the tx_clk groups have the least slack. The figures are those of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate (group)
     - Enable's start point
     - Setup slack at SS
   * - taps_active (tap loader)
     - u_taps.active_row
     - +96.5 ps
   * - ref_control (reference capture)
     - u_tx_rst_sync
     - +128.0 ps
   * - taps_copy (tap loader)
     - u_handover_cdc.dst_valid
     - +169.0 ps
   * - ref_done_hold
     - u_ref_done_cdc.busy
     - +220.5 ps
   * - config_data
     - u_config_cdc request synchronizer
     - +286.0 ps
   * - ref_taps (reference capture)
     - u_ref_capture.take_taps
     - +298.0 ps
   * - handover_data
     - u_handover_cdc.req_seen
     - +348.8 ps

The least fb_clk figure is +169.0 ps (fb_reference_address, from u_lms.pair_s), and the macro read
gates of the profile memories have +191.6 ps. A failing enable would be fixed by hanging its gate
lower within the insertion left under the cap, then by splitting the group or computing the enable
a cycle early from registered state.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.5. The tree step reads each clock arrival as the clock tree check
does: the late arrival of the rising edge of the pin's own functional clock at SS, with the
constraints' 5% derate. Only the parasitics differ before routing (placement estimates against the
check's M5 wire), by up to 29 ps of insertion and 6 ps of skew.
