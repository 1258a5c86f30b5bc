Quillback-TXEQ Interface
========================

The block ``txeq`` has one parameter, ``TAPS`` (2, 3 or 4, set to 4), the number of equalizer taps
that each path uses. Profile rows always hold four taps, and every rule below holds for each value
of ``TAPS``. Cycle counts are in cycles of the clock named, and an edge is a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 7 50

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - tx_clk
     - in
     - 1
     -
     - S
     - 1.2 GHz datapath clock.
   * - fb_clk
     - in
     - 1
     -
     - N
     - 800 MHz feedback clock.
   * - hclk
     - in
     - 1
     -
     - S
     - 400 MHz AHB-Lite clock.
   * - scan_clk
     - in
     - 1
     -
     - S
     - 100 MHz tester clock.
   * - tx_rst_n
     - in
     - 1
     - async
     - S
     - tx domain reset, active low, asynchronous assertion.
   * - fb_rst_n
     - in
     - 1
     - async
     - S
     - fb domain reset, active low, asynchronous assertion.
   * - hresetn
     - in
     - 1
     - hclk
     - S
     - AHB-Lite reset, active low, synchronous to hclk.
   * - wave_data
     - in
     - 128
     - tx_clk
     - W
     - Eight input samples. Sample i is bits [16i+15:16i], sample 0 is the oldest.
   * - wave_valid
     - in
     - 1
     - tx_clk
     - W
     - wave_data holds a valid word.
   * - prof_sel
     - in
     - 7
     - tx_clk
     - W
     - Profile row to load.
   * - prof_strobe
     - in
     - 1
     - tx_clk
     - W
     - Load the row prof_sel.
   * - dac_a_data
     - out
     - 48
     - tx_clk
     - E
     - Path A output. Lane l is bits [12l+11:12l], lane 0 is the oldest.
   * - dac_a_mode
     - out
     - 2
     - tx_clk
     - E
     - Path A DAC mode of the word on dac_a_data.
   * - dac_b_data
     - out
     - 48
     - tx_clk
     - E
     - Path B output, laid out as dac_a_data.
   * - dac_b_mode
     - out
     - 2
     - tx_clk
     - E
     - Path B DAC mode of the word on dac_b_data.
   * - fb_data
     - in
     - 112
     - fb_clk
     - N
     - Eight feedback samples. Sample i is bits [14i+13:14i], sample 0 is the oldest.
   * - fb_valid
     - in
     - 1
     - fb_clk
     - N
     - fb_data holds a valid word.
   * - hsel
     - in
     - 1
     - hclk
     - S
     - AHB-Lite slave select.
   * - haddr
     - in
     - 16
     - hclk
     - S
     - Byte address.
   * - htrans
     - in
     - 2
     - hclk
     - S
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3.
   * - hwrite
     - in
     - 1
     - hclk
     - S
     - 1 for a write.
   * - hsize
     - in
     - 3
     - hclk
     - S
     - Must be 2 (32 bits).
   * - hwdata
     - in
     - 32
     - hclk
     - S
     - Write data, in the data phase.
   * - hready
     - in
     - 1
     - hclk
     - S
     - The previous transfer on the bus has completed.
   * - hreadyout
     - out
     - 1
     - hclk
     - S
     - 0 inserts a wait state.
   * - hresp
     - out
     - 1
     - hclk
     - S
     - 0 OKAY, 1 ERROR.
   * - hrdata
     - out
     - 32
     - hclk
     - S
     - Read data, valid in the last cycle of an OKAY read.
   * - test_mode
     - in
     - 1
     - scan_clk
     - S
     - 1 in shift and capture, 0 in functional operation.
   * - scan_en
     - in
     - 1
     - scan_clk
     - S
     - 1 in shift, 0 in functional operation and during capture.
   * - test_tx_capture
     - in
     - 1
     - scan_clk
     - S
     - In capture, 1 gives the tx domain two tx_clk pulses, 0 puts it on scan_clk.
   * - test_fb_capture
     - in
     - 1
     - scan_clk
     - S
     - The same for the fb domain.
   * - scan_in
     - in
     - 8
     - scan_clk
     - S
     - Chain inputs. Unconnected in the RTL, joined to the chains at scan insertion.
   * - scan_out
     - out
     - 8
     - scan_clk
     - S
     - Chain outputs. Driven 0 in the RTL.

All samples and taps are signed two's complement. The block accepts a word every tx_clk cycle and
never stalls. In functional operation test_mode and scan_en must be 0, and the capture selects are
then ignored. The tester protocol and the minimum reset lengths are in the Quillback-TXEQ
Specification, sections Test and Resets.

Sample streams
--------------

The n-th word sampled at the west pins carries input samples x[8n] to x[8n+7], sample i of the
word being x[8n+i]. A word sampled with wave_valid at 0 contributes eight zero samples. The
prefilter produces the path streams pA[j] and pB[j], four samples a word, and the equalizers and
formatters produce the output streams yA[j] and yB[j]. Lane l of the DAC word that carries word n
is yA[4n+l] on dac_a_data and yB[4n+l] on dac_b_data.

A word sampled at edge E is driven on the DAC pins by the registers that load at edge E+8, so the
sample latency is 8 tx_clk cycles. The DAC pins change only at tx_clk edges and come straight from
flops.

The testbench's workload run reports three figures from the ports, which sign-off holds to the
specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Measured as
   * - bench_dac_samples_per_cycle
     - DAC samples (both paths, four lanes each) that leave the pins per tx_clk cycle over a run of
       valid words in every cycle. Expected 8.
   * - bench_sample_latency_cycles
     - tx_clk edges from the edge that samples a word to the edge whose DAC registers load its
       output. Expected 8.
   * - bench_profile_latency_cycles
     - The profile latency defined under Profiles. Expected 4.

Arithmetic
----------

In the formulas, ``>>>`` is an arithmetic right shift (rounding toward minus infinity), every sum
and product is exact before any shift or saturation, and ``satN(v)`` limits v to the range of an
N-bit signed number, -2\ :sup:`N-1` to 2\ :sup:`N-1` - 1.

Prefilter
~~~~~~~~~

For word n and lane l (0 to 3)::

   pA[4n+l] = x[8n+2l]
   pB[4n+l] = sat16((-x[8n+2l-1] + 9*x[8n+2l] + 9*x[8n+2l+1] - x[8n+2l+2] + 8) >>> 4)

x[8n-1] is sample 7 of word n-1 and x[8n+8] is sample 0 of word n+1, whether those words were valid
or not (an invalid word's samples are zero). Path B lies half an input sample after path A.

Taps and profile rows
~~~~~~~~~~~~~~~~~~~~~

A raw tap is a 12-bit signed number in Q1.10, so 1024 is a gain of 1.0. The fb side recodes it as
three radix-16 Booth digits. With b[i] the bits of the raw tap and b[-1] = 0, digit j (0 to 2) is::

   d[j] = -8*b[4j+3] + 4*b[4j+2] + 2*b[4j+1] + b[4j] + b[4j-1]

and lies in -8 to 8. A digit is encoded in 5 bits as {neg, mag[3:0]}, with neg = 1 only for a
negative digit and mag = \|d[j]\|, so zero is always 5'b00000. A recoded tap is 15 bits with digit
0 in bits [4:0], digit 1 in [9:5] and digit 2 in [14:10]. Its value is d[0] + 16*d[1] + 256*d[2],
which equals the raw tap.

A profile row is 64 bits per path. Tap t (0 to 3) is bits [15t+14:15t] and bits [63:60] are 0.
Row r of the path A profile macro holds path A's taps of profile r, and likewise for path B. The
equalizer uses taps 0 to ``TAPS``-1. The unity tap 1024 recodes to 15'h1000 (digit 2 = +4), so
unity taps on a path are the 60-bit value 60'h000_0000_0000_1000.

.. list-table:: Recoding examples
   :header-rows: 1
   :widths: 20 20 30 30

   * - Raw tap
     - Bits
     - Digits d[0], d[1], d[2]
     - Recoded tap
   * - 0
     - 12'h000
     - 0, 0, 0
     - 15'h0000
   * - 1
     - 12'h001
     - 1, 0, 0
     - 15'h0001
   * - -1
     - 12'hFFF
     - -1, 0, 0
     - 15'h0011
   * - 300
     - 12'h12C
     - -4, 3, 1
     - 15'h0474
   * - -300
     - 12'hED4
     - 4, -3, -1
     - 15'h4664
   * - 1024
     - 12'h400
     - 0, 0, 4
     - 15'h1000
   * - 2047
     - 12'h7FF
     - -1, 0, 8
     - 15'h2011
   * - -2048
     - 12'h800
     - 0, 0, -8
     - 15'h6000

Equalizer
~~~~~~~~~

For each path, with p its sample stream (pA or pB) and c[t] the value of tap t of the path's taps
in effect for word n (see Profiles)::

   acc[4n+l] = sum over t = 0 to TAPS-1 of c[t] * p[4n+l-t]

acc is 30 bits signed and exact. Tap 0 multiplies the newest sample. When 4n+l-t is below 4n the
sample belongs to an earlier word, and all taps of the sum are those in effect for word n.

Formatter
~~~~~~~~~

For each path, with dc the path's DC offset and mode the path's mode in effect for the word::

   y[j] = sat12(((acc[j] + 8192) >>> 14) + dc)

Sample inversion is then applied per lane with ``neg(v) = -v`` for v > -2048 and ``neg(-2048) =
2047``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - mode
     - Name
     - Lanes driven
   * - 0
     - NRZ
     - y unchanged.
   * - 1
     - RTZ
     - y unchanged. The DAC returns to zero itself, told by the mode pins.
   * - 2
     - Mixed mode
     - Lanes 1 and 3 negated, lanes 0 and 2 unchanged.
   * - 3
     - Inverted
     - Every lane negated.

Each path's coding bit then selects the number format on its DAC pins. Bit 11 is inverted last,
after rounding, DC offset, saturation and the mode's sample inversion.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - code
     - Coding
     - Sample driven
   * - 0
     - Two's complement
     - y after inversion, as above. The zero sample reads 0x000.
   * - 1
     - Offset binary
     - The same word with bit 11 inverted, so -2048 reads 0x000, the zero sample 0x800 and 2047
       0xFFF.

dac_a_mode and dac_b_mode carry the mode with which the word on the same pins was formatted.
The six settings (mode_a, mode_b, dc_a, dc_b, code_a, code_b) change together, at a word boundary,
so every DAC word is formatted with one set of settings. A CTRL write carries a path's mode and
coding in one bundle, so the first word that leaves the path's pins with the new mode on dac_a_mode
or dac_b_mode is also the first with the new coding.

Profiles
--------

After a tx reset the active row is 0 and both paths' active taps are unity, whatever the profile
macros hold. Profile contents are unknown until a commit or an LMS write-back writes them.

A strobe is prof_strobe at 1 at the edge that samples it, with the row number on prof_sel at the
same edge. A strobe sampled at edge S together with word n makes row prof_sel the active row, and
its taps are in effect for word n and every later word until the next strobe or hand-over. Word n
reaches the DAC pins at edge S+8, and word n-1 is the last one formatted with the previous taps.
A strobe may come in every cycle, and each takes effect for its own word, in order.

The taps are in effect at edge S+4, when the first partial products from them are registered. The
testbench measures this at the DAC pins, as the edge of the first DAC word computed with the new
taps less S and less 4, the number of stages from the partial-product register to the DAC pins.
The testbench must choose rows whose taps give different outputs for the words around the strobe.

A strobe reads the row from the profile macros, except while tx holds a handed-over copy of that
row, when it reads the copy. Either way the taps come from one whole row, never a mix of old and
new taps.

A commit or an LMS write-back reaches tx as a hand-over. If its row is the active row, tx swaps the
active taps to the new ones without a strobe, at a word boundary, and the active row number stays
the same. Once STATUS.commit_busy (or lms_busy, for a write-back) is read as 0 after the request,
the swap has taken place, so every DAC word leaving the pins after that read was computed with the
new taps, unless a later strobe changed the row or the tx side was reset meanwhile. The swap sets
a running capture's flag as given under Capture.

Register interface
------------------

The register block is an AHB-Lite slave on hclk. A transfer is taken at an hclk edge where hsel,
hready and htrans[1] are all 1 (NONSEQ or SEQ, which are treated alike), and its data phase
follows. IDLE and BUSY transfers get OKAY with no wait state. While the block is not in a data
phase hreadyout is 1. There are no hburst, hprot or hmastlock ports, so a burst is served as a
sequence of single transfers.

Responses are OKAY with no wait state, OKAY after wait states (hreadyout 0, hresp 0), or ERROR.
ERROR takes two cycles, the first with hreadyout 0 and hresp 1 and the second with hreadyout 1 and
hresp 1, as AHB-Lite requires, and it may follow wait states. A transfer that ends in ERROR changes
no register and starts no action, with one exception: a CAPTURE write that ends in ERROR after its
trigger was sent leaves a capture that ends as aborted (see Capture). A transfer that ends in OKAY
is never undone by a reset of tx or fb. Either the register block keeps its effect and delivers it
once the domain is out of reset, or the domain has acknowledged the request before the response.

A transfer gets ERROR when:

- hsize is not 2 or haddr[1:0] is not 0,
- haddr is outside 0x0000 to 0x003F and 0x1000 to 0x1FFF,
- it writes to a buffer window (0x1000 to 0x1FFF),
- it is refused by the register's own rule in the table of actions below,
- a domain that it waits for is reset before its last wait state ends (see Resets).

The shape, address and refusal checks are made in the first cycle of the data phase and look only
at the address phase and the register block's own state, never at hwdata. The table gives the
response of each transfer that is not refused. Wait states are counted with no LMS pass using the
macro that a buffer read needs, and each range allows for the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Transfer
     - Waits for
     - Response
   * - Read of 0x000 to 0x03C, write of ID, STATUS, ALIGN, LMS_CTRL, STAGE0 to STAGE2,
       CAPTURE_INFO or RESULT0 to RESULT2
     - nothing
     - OKAY with no wait state.
   * - CTRL or DC_OFFSET write
     - nothing
     - OKAY with no wait state, whatever the state of tx. The register block sends the settings to
       tx, again after every tx reset, as described under Actions.
   * - COMMIT write
     - nothing
     - OKAY with no wait state. The register block keeps the commit and sends it until fb reports
       its row written, across resets of tx and fb.
   * - CAPTURE or LMS_START write with bit 0 at 0
     - nothing
     - OKAY after 1 wait state. Nothing else happens.
   * - CAPTURE write with bit 0 at 1
     - tx and fb
     - OKAY after 5 or 6 wait states, once tx and fb have both acknowledged the trigger.
   * - LMS_START write with bit 0 at 1
     - fb
     - OKAY after 5 or 6 wait states, once fb has acknowledged the start.
   * - Buffer read
     - fb
     - OKAY after 9 or 10 wait states, with the word that fb read. While an LMS pass uses the macro
       the wait is longer (see Actions).

The CAPTURE and LMS_START writes always have the first wait state, because hwdata arrives 1.0 ns
into the 2.5 ns data phase and hreadyout must leave by 1.4 ns. The request is sent at the edge that
ends that cycle if bit 0 is 1. The register block registers each acknowledge, and fb's answer to a
buffer read, at one hclk edge, the acknowledge edge of that domain, and takes one more hclk stage
before it answers, so the cycle after the acknowledge edge is the last wait state. A simulation that
does not model a synchronizer resolving early gives 6 wait states for CAPTURE and LMS_START, with
the acknowledge edge of tx and of fb 4 edges after the request is sent, and 9 or 10 for a buffer
read, depending on the phase of fb_clk.

A write updates its register at the edge that ends the data phase, so a read in the next transfer
returns the new value. Reads of the write-only registers CAPTURE, LMS_START and COMMIT return 0
with OKAY. Writes to ID, CAPTURE_INFO and RESULT0 to RESULT2 are ignored with OKAY. Unused bits
read as 0 and are ignored on write. Reads have no side effect.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 32'h5458_000T
     - 32'h5458_0000 with ``TAPS`` in bits [3:0].
   * - 0x004
     - CTRL
     - RW
     - 0
     - [1:0] mode_a, [3:2] mode_b, [4] code_a, [5] code_b. Bits [31:6] read 0.
   * - 0x008
     - DC_OFFSET
     - RW
     - 0
     - [11:0] dc_a, [27:16] dc_b, signed.
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0x0000_0E00
     - See the STATUS table.
   * - 0x010
     - CAPTURE
     - WO
     -
     - A write with bit 0 at 1 triggers a capture, and one with bit 0 at 0 does nothing. A write
       that the rules under Actions refuse gets ERROR whatever its data.
   * - 0x014
     - ALIGN
     - RW
     - 0
     - [11:0] lag L, signed, in input samples.
   * - 0x018
     - LMS_CTRL
     - RW
     - 0x0000_0320
     - [5:0] mu, the step size as a right shift (reset 32). [10:8] passes per update (reset 3,
       0 acts as 1).
   * - 0x01C
     - LMS_START
     - WO
     -
     - A write with bit 0 at 1 runs one LMS pass on the last capture, and one with bit 0 at 0 does
       nothing. A write that the rules under Actions refuse gets ERROR whatever its data.
   * - 0x020
     - STAGE0
     - RW
     - 0
     - Staged row bits s[31:0].
   * - 0x024
     - STAGE1
     - RW
     - 0
     - Staged row bits s[63:32].
   * - 0x028
     - STAGE2
     - RW
     - 0
     - Staged row bits s[95:64].
   * - 0x02C
     - COMMIT
     - WO
     -
     - A write sends the staged row to profile row [6:0].
   * - 0x030
     - CAPTURE_INFO
     - RO
     - 0
     - [6:0] row of the last capture, [8] flag, [9] fb_gap, [10] aborted.
   * - 0x034
     - RESULT0
     - RO
     - 0
     - Raw taps of the last row written by the LMS engine, bits [31:0].
   * - 0x038
     - RESULT1
     - RO
     - 0
     - The same, bits [63:32].
   * - 0x03C
     - RESULT2
     - RO
     - 0
     - The same, bits [95:64].
   * - 0x1000
     - REF_A
     - RO
     -
     - Path A reference buffer, 128 words.
   * - 0x1400
     - REF_B
     - RO
     -
     - Path B reference buffer, 128 words.
   * - 0x1800
     - FB_LO
     - RO
     -
     - Feedback samples 0 to 3 of each word, 128 words.
   * - 0x1C00
     - FB_HI
     - RO
     -
     - Feedback samples 4 to 7 of each word, 128 words.

The staged row s[95:0] and RESULT hold raw 12-bit taps. Tap t (0 to 3) of path A is
s[12t+11:12t] and tap t of path B is s[48+12t+11:48+12t], so A0 is s[11:0], A3 is s[47:36], B0 is
s[59:48] and B3 is s[95:84]. For taps at or above ``TAPS``, RESULT holds the taps that the update
started from.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Name
     - Type
     - Meaning
   * - 0
     - capture_busy
     - RO
     - A capture is running. This is the buffer lock.
   * - 1
     - capture_done
     - W1C
     - A capture has finished.
   * - 2
     - capture_aborted
     - W1C
     - A capture ended without completing, because a domain was reset.
   * - 3
     - align_fresh
     - RO
     - ALIGN was written after the last capture or pass was started.
   * - 4
     - lms_busy
     - RO
     - An LMS pass is running.
   * - 5
     - update_written
     - W1C
     - An update ended by writing its row. RESULT holds the row's raw taps.
   * - 6
     - update_discarded
     - W1C
     - An update ended and no write of its row was confirmed, because a capture saw a strobe or
       an active-row swap, the capture row changed between passes, the tx side was reset, the
       write-back was dropped, or fb was reset while the update was open. After an fb reset the
       row may hold its old taps or the update's new ones.
   * - 7
     - update_cancelled
     - W1C
     - An update ended without a write, because a commit went to its row.
   * - 8
     - commit_busy
     - RO
     - A commit is waiting to be written. It stays 1 across resets of tx and fb.
   * - 9
     - config_busy
     - RO
     - tx may not yet use the settings in CTRL and DC_OFFSET, after a write to them, a tx reset
       or hresetn.
   * - 10
     - tx_in_reset
     - RO
     - The register block sees the link to tx in reset (see Resets).
   * - 11
     - fb_in_reset
     - RO
     - The register block sees the link to fb in reset (see Resets).
   * - 15:12
     - passes_done
     - RO
     - Passes finished in the current update, or in the last one once it has ended.

Writing 1 to a W1C bit clears it, and writing 0 leaves it. An event that sets a W1C bit in the
same cycle as a write that clears it leaves the bit set.

The reset value of STATUS is the value read by a transfer whose address phase is taken at the first
edge with hresetn at 1. tx_in_reset and fb_in_reset then read 1 until the links are released (see
Resets), and config_busy until tx has acknowledged the settings sent after that release. Every
other bit reads 0.

Buffer windows
--------------

Buffer word w (0 to 127) is read as two 32-bit halves at window base + 8w (lanes or samples 0 and
1) and base + 8w + 4 (2 and 3), with the lower-numbered one in bits [15:0]. In REF_A and REF_B lane
l of word w is the path sample p[4w+l] of the capture, 16 bits signed. In FB_LO sample i (0 to 3)
of word w is feedback sample 8w+i, and in FB_HI sample i (4 to 7) is feedback sample 8w+i, each
padded to 16 bits as {fb_data sample, 2'b00}. Buffers hold unknown data until a capture has
written them.

A buffer read is answered after wait states, while the fb side fetches the word, and returns the
word as stored. It is refused while capture_busy is 1 or fb is in reset, and it ends with ERROR if
fb is reset before its acknowledge edge (see Resets).

Capture
-------

A CAPTURE write with bit 0 at 1 starts a capture unless refused (see Actions). The trigger is sent
to tx and fb at the edge that ends the write's first data-phase cycle, and capture_busy is set and
align_fresh cleared at that edge. The write completes with OKAY once tx and fb have both
acknowledged the trigger. On the trigger:

- The feedback capture waits for the first word with fb_valid at 1 and records it and the 127
  words after it into FB_LO and FB_HI, words 0 to 127. A word with fb_valid at 0 among them is
  recorded anyway and sets fb_gap.
- The reference capture records the next 128 prefilter output words into REF_A and REF_B, words 0
  to 127. It latches the active row and both paths' taps in effect for its first word, word n0.
  It sets the flag if a strobe is sampled with any of words n0+1 to n0+210, or a swap of the active
  row by hand-over takes effect for any of words n0-1 to n0+208, which covers the 160 ns feedback
  window and the crossing. It then sends the row, taps and flag to fb.

Word 0 of the reference buffers is the first prefilter word after the trigger reaches tx, and word 0
of the feedback buffers is the first valid feedback word after the trigger reaches fb. The two
arrivals differ by up to one cycle of each destination clock, which is why the lag must be found for
each capture. The tx bundle leaves no earlier than 208 tx_clk cycles after the reference capture
starts, so a capture takes at least 173 ns. The capture finishes when fb has its own 128 words and
the tx bundle. capture_busy then clears, capture_done is set and CAPTURE_INFO is loaded with the
row, flag and fb_gap, with aborted at 0. The capture is then the one that LMS passes run on, until
the next capture starts, an abort or a reset of h or fb.

A capture is aborted when tx or fb is reset while capture_busy is 1, whether its CAPTURE write got
OKAY or ended in ERROR. The rule is level-sensitive: a capture is marked as aborted at every edge at
which capture_busy is 1 and STATUS shows tx or fb in reset. capture_busy stays 1, and the buffers
stay locked, until the capture has ended in every domain that is not in reset:

- After a tx reset, capture_busy clears when fb's capture-done message arrives. fb stops a running
  capture when tx is reset, and a trigger that reaches fb while fb's end of the (tx, fb) link is in
  reset is ignored, and in both cases fb sends capture-done at once, marked aborted. capture_done is
  set with capture_aborted, and CAPTURE_INFO reads fb_gap as fb saw it.
- After an fb reset, capture_busy clears at the first edge at which STATUS shows fb in reset and tx
  has acknowledged the trigger or has been seen in reset since it was sent. tx ignores a trigger
  that reaches it while its end of the (tx, fb) link is in reset, and a reference capture is
  dropped. capture_done is not set, and CAPTURE_INFO reads fb_gap at 0.

When an aborted capture clears capture_busy, capture_aborted is set, CAPTURE_INFO reads aborted at
1 with row and flag at 0, and no capture is available for LMS passes. The buffers hold unknown data
until the next capture that completes. When tx and fb are both reset, the capture ends by whichever
of the two rules applies first. If fb_valid never rises, the capture does not finish, and only a
reset of one of the domains ends it.

LMS pass
--------

An LMS_START write with bit 0 at 1 starts one pass on the last capture unless refused (see Actions).
The lag L from ALIGN, with mu and passes from LMS_CTRL, crosses to fb during the write's wait
states, and the write completes with OKAY once fb has acknowledged it. lms_busy is then set and
align_fresh cleared at the edge that ends the data phase. The first pass of an update (the first
after a reset or after the previous update has ended) clears the accumulators and latches the
capture's row and taps, mu and the pass count. Later passes of the update use their own lag, and
their mu and passes fields are ignored. The fields sent are those in ALIGN and LMS_CTRL at the
LMS_START write, with passes at 0 sent as 1.

A pass visits feedback samples k = 0 to 1023, where sample k is sample k mod 8 of feedback word
k/8 (rounded down), with f[k] its 16-bit padded value. For each k::

   s = 3k - 2L
   s mod 4 = 0:  path A, m = s / 4
   s mod 4 = 1:  path B, m = (s - 1) / 4
   otherwise:    no pair
   the pair is used only if TAPS-1 <= m <= 511
   e = p(m) - f[k]                          17 bits signed
   G[path][t] = G[path][t] + e * p(m - t)   for t = 0 to TAPS-1, 44 bits signed

Here s mod 4 is taken as 0 to 3 for negative s as well, and p(m) is lane m mod 4 of word m/4
(rounded down) of the path's reference buffer. The sums are exact and the order of accumulation
does not matter. The engine does one multiply-accumulate per fb_clk cycle.

After the last pass of the update, unless the update is discarded or cancelled, the new raw taps
are::

   c'[t] = sat12(c[t] + (G[t] >>> mu))    for t = 0 to TAPS-1
   c'[t] = c[t]                           for t = TAPS to 3

for each path, where c[t] is the value of the latched recoded tap. The row is recoded and written
to the latched row through the hand-over. The update is discarded if the capture of any of its
passes has its flag set, if the capture row of a later pass differs from the latched row, if the tx
side is reset while the update is open and before its write-back has written the row, or if a pass
runs on a capture taken before a tx reset. It is cancelled by a commit to the latched row (see
Actions). Every pass runs, and the outcome is reported at the end of the last one. Each pass ends with pass-done, which clears lms_busy and sets
passes_done. The last pass-done comes after the write-back, if any, has finished. It sets
update_written and loads RESULT if the row was written, and otherwise sets update_discarded,
update_cancelled or both.

An update is open from the OKAY of its first LMS_START until its last pass-done is taken. A reset
of fb ends a running pass and the open update. The rule is level-sensitive: at every edge at which
STATUS shows fb in reset, lms_busy clears, passes_done returns to 0 and an open update is closed
with update_discarded set. A pass-done that is still crossing when the register block sees the
reset is lost. update_discarded then means that no write was confirmed, and the row holds either
its old taps or the update's new ones.

Programming sequences
---------------------

These sequences use only the rules above and are the ones the testbench follows.

Start-up
   After hresetn, poll STATUS until tx_in_reset and fb_in_reset read 0. Write CTRL and
   DC_OFFSET, then commit every profile row that will be strobed, one COMMIT at a time, waiting
   for commit_busy to read 0 before the next. The datapath runs with unity taps on row 0 until the
   first strobe.

Commit a row
   Write STAGE0, STAGE1 and STAGE2, then write the row number to COMMIT. The row takes effect at
   its next strobe, or at once if it is the active row. commit_busy reads 0 when it is written.

Adaptation update
   For each pass, write CAPTURE with bit 0 at 1 and poll STATUS until capture_busy reads 0, also
   after an ERROR response to that write. If capture_aborted is set, clear it and capture_done,
   wait for tx_in_reset and fb_in_reset to read 0, and capture again. Read REF_A, REF_B, FB_LO and FB_HI, find
   the whole-sample lag L between feedback and reference (the lag at which feedback sample k
   matches input time 1.5k - L), and write it to ALIGN. Write LMS_START with bit 0 at 1 and poll
   until lms_busy reads 0. After the number of passes set in LMS_CTRL, read STATUS. update_written
   means the row now holds the taps in RESULT0 to RESULT2. update_discarded or update_cancelled
   means nothing was written and the update must be run again. Clear the W1C bits that were read
   as 1.

Any strobe during the capture windows of an update discards it, so the synthesizer should hold
the profile steady while an update runs.

Actions and requests that meet
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request or case
     - Outcome
   * - CAPTURE write
     - ERROR if capture_busy, lms_busy, or tx or fb in reset, whatever the write data. Otherwise a
       write with bit 0 at 1 starts the capture as described under Capture, and a write with bit 0
       at 0 does nothing and gets OKAY. The refusal does not look at the data because hwdata
       arrives 1.0 ns into the 2.5 ns data phase and hresp must leave by 1.4 ns.
   * - Capture trigger during an LMS pass
     - ERROR, since lms_busy is 1, so the buffers that the pass reads are never overwritten.
   * - Capture trigger between the passes of an update
     - Accepted. This is how each later pass gets its own capture.
   * - Buffer read while the buffer is locked
     - ERROR, two cycles, and the fb side is not accessed. The lock is set at the edge that sends
       the trigger and covers every read until capture_busy clears, also after a CAPTURE write
       that ended in ERROR. No read can meet the trigger earlier, because the CAPTURE write holds
       the bus in wait states until it completes.
   * - Buffer read during an LMS pass
     - Served with wait states. On the feedback macros the capture has priority, then the LMS
       pass, then readback, and on the reference macros the LMS pass comes before readback. The
       wait can last until the pass leaves the macro free, at worst to the end of the pass. The
       data is the stored word, which no pass changes.
   * - Capture and LMS pass on the feedback macros
     - They never meet, because each is refused while the other runs.
   * - ALIGN write
     - ERROR if capture_busy. Otherwise L is written and align_fresh is set.
   * - LMS_START write
     - ERROR if lms_busy, capture_busy, align_fresh at 0, fb in reset, or no capture available,
       whatever the write data. Otherwise a write with bit 0 at 1 starts the pass as described
       under LMS pass, and a write with bit 0 at 0 does nothing and gets OKAY.
   * - CTRL or DC_OFFSET write
     - Never refused. The register is written and config_busy is set. Whenever config_busy is 1,
       tx is not in reset and no bundle is crossing, the register block sends all six current
       settings to tx's shadow as one bundle. config_busy clears when tx has acknowledged a bundle
       that holds the current settings. CTRL and DC_OFFSET are reset only by hresetn.
   * - CTRL or DC_OFFSET write while a bundle is crossing
     - OKAY with no wait state. The bundle in flight is applied whole, and a new bundle with the
       settings then in CTRL and DC_OFFSET follows it. After a read of STATUS that returns
       config_busy at 0 and tx_in_reset at 0, every DAC word leaving the pins uses the settings in
       CTRL and DC_OFFSET until the next write or tx reset.
   * - CTRL or DC_OFFSET write while tx is in reset
     - OKAY with no wait state. The settings are sent after the release (see Resets).
   * - COMMIT write
     - ERROR if commit_busy, or tx or fb in reset. Otherwise commit_busy is set and the row number
       and staged row cross to fb, which recodes and writes them through the hand-over.
       commit_busy clears when fb reports the row written. The staged row is copied at the write,
       so STAGE0 to STAGE2 may be written again at once.
   * - Commit met by a reset of tx or fb
     - commit_busy stays 1. If fb reports that the hand-over ended before the macro write, or
       STATUS shows fb in reset at any edge while commit_busy is 1, the register block sends the
       same commit again once tx and fb are both out of reset. A row may be written twice with the same taps
       this way, and never with a mix of old and new taps.
   * - Commit during an update, to the latched row, before the write-back is requested
     - The update is cancelled, no row is written by it, RESULT is unchanged, and the commit is
       written. This holds from the moment the first pass reaches fb, including the time between
       passes.
   * - Commit during an update, to the latched row, after the write-back is requested
     - The commit is written after the write-back, so the row ends with the committed taps. The
       update reports update_written.
   * - Commit to the captured row after its capture but before the update's first pass
     - Not detected. The update starts from the taps latched at the capture, and its write-back
       replaces the committed taps. Software should capture again after such a commit.
   * - Commit to another row during an update
     - The update is not affected. A commit of the active row during a capture window flags that
       capture.
   * - Commit and LMS write-back at the fb side
     - Served one at a time in order of arrival, each through its own hand-over.
   * - Strobe of a row during its commit or write-back
     - The strobe reads the handed-over copy if tx holds it, from the hand-over's arrival in tx
       until the written signal, and the macro otherwise. The row's taps change at one word
       boundary, at the first word that the hand-over's swap reaches, or would reach if the row
       were active. A strobe with an earlier word gets the old row, and a strobe with that word or
       a later one gets the new row, so the taps never return to the old row and are never a mix.
       If fb is reset before the written signal, tx keeps the copy until the next hand-over
       reaches it (see Resets).
   * - Hand-over of the active row
     - The active taps are swapped at a word boundary without a strobe, and the swap sets a
       running reference capture's flag as given under Capture.
   * - Hand-over of the active row in the same cycle as a strobe of that row
     - The new taps are loaded.
   * - Hand-over of the active row in the same cycle as a strobe of another row
     - The strobed row becomes the active row with its own taps. The handed-over row is used when
       it is next strobed.
   * - Strobe during a capture window
     - Any strobe, of any row, sampled within the window given under Capture sets the capture's
       flag, so an update using that capture is discarded.
   * - STATUS write
     - W1C bits are cleared where the data has 1s. Other bits are ignored.

Where taps are in effect is defined under Profiles.

Resets
------

While a domain or its link is in reset, no port of that domain accepts a transfer. The minimum
reset lengths and the effect of each reset on the other domains are in the specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the release
   * - tx_rst_n
     - From the first tx_clk edge after tx_rst_n falls, each path's DAC pins carry mode 0 and the
       mid-scale of the path's coding in every lane: 0x000 in two's complement and 0x800 in offset
       binary, because a DAC at rest expects mid-scale. The coding of each such word is the one
       that tx's shadow held two edges earlier, as for any word. wave_valid and prof_strobe are
       ignored. tx's shadow of CTRL and DC_OFFSET returns to NRZ with zero offset and keeps its
       coding bits, and CTRL and DC_OFFSET keep their values. A bundle that is crossing when
       tx_rst_n falls may set the kept coding at the first tx_clk edge after the fall, and the
       reload after the release restores the coding in CTRL.
     - With E1 the first tx_clk edge after tx_rst_n rises, words and strobes sampled at E1, E2 and
       E3 are ignored, those at E4 may be taken or ignored, and from E5 on they are taken. Until
       the first taken word reaches the pins, the DAC pins carry the formatter's output for zero
       samples, which is mid-scale in the kept coding until the reload. Words are formatted with NRZ, zero offset
       and the coding that tx held when the reset began, until the register block has reloaded the
       shadow from CTRL and DC_OFFSET, and every DAC word that leaves the pins at E28 or later uses
       the settings written to those registers before tx_rst_n rose. For a write after the
       rise, config_busy tells when tx uses it, as under Actions. The active row is 0 with unity
       taps.
   * - fb_rst_n
     - fb_valid is ignored and no feedback word is recorded. tx keeps a handed-over copy that it
       holds, and strobes of its row read it until the next hand-over reaches tx.
     - With E1 the first fb_clk edge after fb_rst_n rises, fb_valid sampled at E1 and E2 is
       ignored, at E3 may be taken, and from E4 on is taken.
   * - hresetn
     - At every hclk edge that samples hresetn at 0, the register block resets and takes no
       transfer. hreadyout is 1 and hresp is 0. tx's shadow returns to NRZ, zero offset and two's
       complement on both paths, matching CTRL and DC_OFFSET. The six settings change at one word
       boundary. The shadow changes at the third tx_clk edge after the fall, or at the fourth when
       the fall comes close to the first, and the DAC pins show the change two edges later. A
       bundle that is crossing when hresetn falls may set all six settings at the first tx_clk
       edge after the fall, before that change. The
       datapath keeps running, so a DAC set for offset binary receives two's complement words
       until CTRL is written again.
     - A transfer that needs neither tx nor fb is served from the first edge with hresetn at 1 on,
       and so are CTRL and DC_OFFSET writes. CAPTURE, LMS_START and COMMIT writes and buffer reads
       get ERROR if their address phase is sampled at the first, second or third such edge,
       because the links to tx and fb are released through two synchronizer stages and the
       register block's own two. STATUS bits 10 and 11 read 1 for those transfers.

After tx_rst_n or fb_rst_n falls, the register block sees the reset at the second hclk edge, or at
the third when the fall comes close to the first, and STATUS.tx_in_reset or fb_in_reset rises
there. After the pin rises, the bit falls 4 or 5 hclk edges later. Wherever a rule of the register
block names tx or fb in reset, it means STATUS.tx_in_reset or fb_in_reset at 1. A refusal or
ERROR follows the bit as a STATUS read in the same cycle returns it. A change of state that a rule
places at an edge at which STATUS shows a domain in reset is made at each edge that samples the bit
at 1, so it is first seen in the cycle after the bit rises. config_busy reads 1 from the cycle
after tx_in_reset rises until tx has acknowledged the reload of its shadow.

Each clock must run whenever its reset pin is high. To stop tx_clk or fb_clk, assert its reset
first and keep it asserted until the clock runs again. A transfer that waits for a domain whose
clock is stopped while its reset is high holds hreadyout at 0 until the clock runs again.

Transfers and resets
~~~~~~~~~~~~~~~~~~~~

A transfer waits for tx, fb or both as listed under Register interface. For a reset of a domain D
that a transfer waits for, the response depends only on when D's reset pin falls, compared with the
edge that takes the address phase and with D's acknowledge edge. A CAPTURE write has one
acknowledge edge for tx and one for fb, and the table applies to each domain on its own. Without a
reset, the acknowledge edge of the domain that acknowledges last is the edge that begins the last
wait state, and in a simulation that models no early synchronizer resolution both domains of a
CAPTURE write acknowledge at that edge (see Register interface).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Reset pin of D falls
     - Response and effect
   * - Early enough that STATUS shows D in reset at the edge that takes the address phase
     - ERROR with no wait state. Nothing is sent.
   * - Later, but before D's acknowledge edge
     - Wait states until the edge at which STATUS shows D in reset, then ERROR, whose first cycle
       follows that edge. D keeps nothing of the request. After an LMS_START or a buffer read no
       register changes. After a CAPTURE write the capture ends as aborted (see Capture), and the
       other domain may have taken its trigger, so the buffers hold unknown data.
   * - After D's acknowledge edge
     - D took the request before the reset, and the response is that of the other domain, or OKAY
       if there is none. A capture then ends as aborted (see Capture), a pass ends as described
       under LMS pass, and a buffer read returns the word that fb read before the reset.
   * - At D's acknowledge edge
     - Either of the two rows above. The register block's state always agrees with the response
       that it gave.

A reset of a domain that the transfer does not wait for leaves its response as in the table under
Register interface. A CTRL or DC_OFFSET write is then reloaded into tx after the release, a COMMIT
is handled as under Actions, an LMS pass met by a tx reset has its update discarded unless its
write-back has already written the row, and a buffer read is not affected by a tx reset. A
CAPTURE or LMS_START write with bit 0 at 0 that is not refused in its first cycle gets OKAY
whatever resets follow.

From the edge at which STATUS.tx_in_reset or fb_in_reset falls, transfers that need that domain are
served as in normal operation, including a transfer whose first data-phase cycle follows that edge.
Both ends of every link and the domain's own logic are out of reset by then.
