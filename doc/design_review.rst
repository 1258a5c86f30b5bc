Quillback-TXEQ Design Review
============================

Before design work the plan was reviewed against the requirements alone, by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the budgets. Each fault below
was shown with its failing case, and the plan was changed as stated. The last column names the
testbench runs (``test=NAME``, with ``reset=DOMAIN`` for the reset runs), the scripts and the run
records that cover the case. The testbench runs all pass in sign-off's bench check, and a covering
check that does not pass yet is marked as such.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The LMS write-back needs the row's current taps, which live only on the tx side, and a strobe
       during a capture mixes two rows into one gradient.
     - high
     - The reference capture latches the active row and the taps in effect for its first word,
       flags any strobe or active-row swap in the window given in the interface document, section
       Capture, and sends both with capture-done. An update whose capture was flagged, or whose
       row changed, writes nothing and sets update_discarded.
     - test=adapt compares each row written by an update with the reference model.
       test=collisions strobes inside a capture window and changes the row between passes, and
       expects CAPTURE_INFO's flag, no write-back and update_discarded.
   * - R2
     - The trigger reaches tx and fb with one destination cycle of uncertainty each, so the lag
       between the buffers moves by up to 2.1 ns (20 input samples) between captures, and a fixed
       alignment lets the taps drift.
     - high
     - Software finds the whole-sample lag from the readback after each capture and writes ALIGN.
       LMS_START gets ERROR unless ALIGN was written after the capture. tx_clk and fb_clk are
       assumed from one reference at exactly 3:2, with the phase set at integration.
     - test=adapt runs twenty captures at random trigger times through a channel of known delay,
       checks the lag found from the buffers against the channel's and the convergence of the
       taps, and expects ERROR for LMS_START before any capture and without an alignment written
       after the last capture.
   * - R3
     - One capture gives only about 171 aligned pairs a path (feedback sample k meets path A for
       k mod 4 = 0 and path B for k mod 4 = 3), not the 512 the engine was sized for.
     - medium
     - Path B's fraction is fixed at half an input sample. An update accumulates over a set number
       of passes (default 3, 507 to 513 pairs). The specification states the mapping and the count.
     - test=adapt checks with the reference model that every lag from 0 to 511 gives 169 to 171
       pairs a path for 2, 3 and 4 taps, and compares the rows written after updates of two and
       three passes, which depend on every pair, with the model. No run counts the engine's
       multiply-accumulates directly.
   * - R4
     - An AHB profile write in 32-bit words leaves a strobed row half-written, and an LMS
       write-back can overwrite a row that software wrote meanwhile.
     - medium
     - AHB stages the whole 96-bit row and sends it on a COMMIT write. A commit to the row under
       adaptation cancels the update and sets update_cancelled.
     - test=collisions strobes a row between the STAGE writes of a new row and expects the old
       taps until the commit, and commits the adapted row between passes, during the first and
       the last pass and around the write-back request. test=profiles strobes a row in every cycle
       of its commit.
   * - R5
     - A buffer read in the first hclk cycle after the trigger write sees the buffer unlocked and
       reads a word that the capture is writing.
     - medium
     - The lock is set at the edge that ends the trigger write's data phase and cleared when the
       capture finishes or is aborted.
     - test=capture reads each of the four buffers 0 to 7 idle cycles after a CAPTURE write and
       expects ERROR.
   * - R6
     - Leaving capture, scan_en rises while scan_clk is high, the mux moves from the closed gate to
       scan_clk, and every tx register sees a third edge. No timing mode sees it.
     - high
     - The specification states the tester protocol. scan_en, test_mode and the capture selects
       change only in cycles in which scan_clk stays low, and test_mode only while scan_en is 0
       and both capture selects are 1.
     - The controller simulation (``tests/occ``) runs both controllers through the protocol, in
       two states and in four states, with the fall of scan_en swept over every phase of each fast
       clock, and counts exactly two pulses a capture with no runt. Six runs outside the protocol
       (scan_en rising 3 ns into a scan_clk pulse among them) must fail, and do. The gating check
       (check-gating) times every gating pin of both controllers in func, shift and capture.
   * - R7
     - hresetn alone returns the hclk trigger toggle to 0 after a finished handshake, and tx and fb
       read that as a new capture request that overwrites the buffers under adaptation.
     - high
     - Every crossing is reset by either domain's reset, asserted from the partner's pin and
       released through the receiving domain's synchronizer. Extended to both ends of every
       handshake by S1.
     - test=resets with reset=tx, reset=fb and reset=h applies the reset alone in mid-traffic and
       at every cycle offset into the opening and the closing of each operation that crosses to
       that domain (capture, configuration write, commit, buffer read, LMS pass), then checks that
       the buffers and RESULT changed only with a trigger or an update.
   * - R8
     - In capture both tx_clk and scan_clk pass the controller mux to every tx register. Without
       clocks behind the mux, common-path pessimism is not removed across the tree (about 25 ps)
       and impossible paths between tx_clk and scan_clk are timed.
     - medium
     - A generated clock for each live mux input at each controller and test mux output, created
       after the tree, physically exclusive in pairs, and named after its master.
     - Sign-off's timing in capture mode at SS and FF, with the clocks behind the muxes from
       ``constraints/txeq_common.sdc``: every slack item passed on layout run 5, and the
       constrained and exceptions checks passed on layout run 3.
   * - R9
     - With a release synchronizer on hresetn, a write in the first cycle after reset completes
       OKAY and is lost.
     - medium
     - hresetn is synchronous to hclk, timed as an hclk input, with no release synchronizer.
     - test=registers, and test=resets with reset=h and reset=all, write and read back STAGE0 to
       STAGE2 in each of the first four cycles after hresetn rises, and expect ERROR for a CTRL
       write in the first three.
   * - R10
     - tx_clk entering at the east edge and a controller at the centroid give 55 ps of trunk, 84 to
       112 ps of controller and about 300 ps of tree, 439 ps against the 350 ps cap.
     - high
     - tx_clk pin at the centre of the south edge and fb_clk at the centre of the north, each
       controller beside its pin, low threshold voltage controller cells, a tree on M5 clock wire
       and macros on the register trees. Budget 20 + 70 + 250 ps.
     - The clock tree check (check-clock-tree) reads 281.9 ps on tx_clk and 234.7 ps on fb_clk at
       SS on the latest layout, estimates from placement parasitics after the tree and from the
       macros' typical-only views. Sign-off's clocks check
       passes insertion and skew but does not pass yet: on layout run 5 the clock slew at TT is
       64.3 ps at 7 register clock pins, against 60 ps. The run records Layout run 1 and Sign-off
       run 1 give the history.
   * - R11
     - With 80 ps of skew the west input flops can sit at -40 ps and the east DAC flops at +40 ps,
       46 ps from their mean, where sign-off allows 30 ps or 5% of the period.
     - medium
     - Port registers within 25 ps of their own mean at SS and FF, on balanced branches.
     - The clock tree check holds each clock's port registers to 25 ps of their mean at SS and FF,
       and passes on the latest layout (at most 6.8 ps). The flow prints the spread at each stage,
       and sign-off's port skew items passed on layout runs 3 and 5.
   * - R12
     - The unit table sums to 41,600 cells at 3 taps, so the nearest-to-48,000 rule picks 4 taps,
       with 13 partial-product rows a lane and bands at 59% before growth.
     - medium
     - Estimates for each value of TAPS, the compressor planned for 13 rows, the register block and
       the crossings moved into the macro row's free space, and every region starting at about 52%.
     - Run record Trial synthesis at 2, 3 and 4 taps. The utilization check (check-utilization)
       reads 52.10% on the floorplan. The density report after placement does not meet the plan's
       52% in every region: path A's band is at 57.5%, path B's at 49.0% and the macro row at
       30.5%, since no unit but the controllers is fenced.
   * - R13
     - Counting the profile bound to the swap register leaves the first use of the new taps at
       edge 5, with no margin.
     - low
     - Rows store taps already Booth recoded, so the swap is at edge 3 and the first use at edge 4.
       The interface document defines where the taps are in effect.
     - test=profiles strobes in each of the 12 phases that tx_clk, fb_clk and hclk repeat and in
       consecutive cycles, and checks the first DAC word that uses the new row. test=workload
       reports the profile latency, 4 cycles.

The plan was reviewed again after it changed the crossings, the adaptation and the constraints.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Resetting only the receiving domain of a handshake turns an old toggle level at the source
       into a new event.
     - high
     - Both ends of every handshake are reset from either domain's reset, by a link reset in each
       domain. The minimum reset lengths cover every pipeline and handshake that a reset clears and
       at least 4 cycles of every other clock.
     - test=resets applies each reset at its minimum length, alone (reset=tx, fb, h) and together
       and overlapping (reset=all), in each cycle of a transfer between clocks. The four-state
       check (``tests/xstate``) starts from an unknown state and finds no unknown control output
       after each reset. Sign-off's gate-level runs repeat every bench run, these included, on the
       synthesized and the final netlist from three random two-state starts and from all ones,
       and pass (sign-off runs 4 and 5, runs/signoff_3.rst).
   * - S2
     - A capture trigger during an LMS pass overwrites the buffers that the pass reads.
     - high
     - lms_busy is set in hclk at the pass request and cleared at pass-done, and a CAPTURE write
       meanwhile gets ERROR.
     - test=collisions writes CAPTURE throughout a pass and expects ERROR each time, reads the
       buffers during the pass, and compares the written row with the model.
   * - S3
     - New taps for the active row never reach the equalizer without a strobe.
     - medium
     - When the handed-over row is the active row, tx swaps the active taps at hand-over and flags
       the swap to a running capture like a strobe.
     - test=profiles commits the active row without a strobe and checks that the DAC words use the
       new taps before commit_busy clears. test=collisions commits the active row during a capture
       and expects the capture's flag.
   * - S4
     - Hold false paths on the crossings hide capture-mode hold between domains that are both
       clocked by scan_clk.
     - medium
     - The crossing exceptions are limited to the functional clocks, so capture mode times setup
       and hold between domains clocked by scan_clk.
     - ``constraints/txeq_common.sdc`` sets the crossing exceptions only between tx_clk, fb_clk
       and hclk in func and between tx_clk_fast and fb_clk_fast in capture, and keeps hold
       between a fast clock and another domain's scan_clk clock. Sign-off's timing in capture
       mode times scan_clk_tx, scan_clk_fb and scan_clk_h against each other for setup and hold
       at SS, TT and FF, and every slack item passed on layout runs 5 to 10.

The controller mux was changed so that its gating checks can be timed in capture mode, and the
changed sections of the specification (Test and Tester protocol) were reviewed before the RTL was
written.

.. list-table:: Controller mux review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The exit sequence set both capture selects to 1 and lowered scan_en with no scan_clk pulse
       between, so a scan_select left at 1 by the last pattern enabled both legs in the exit
       capture, and a scan_clk pulse before test_mode fell reached tx as a third edge.
     - medium
     - The selects are set during the last shift with at least one shift pulse after them, and
       scan_clk stays low from the exit's fall of scan_en until test_mode has fallen.
     - tests/occ: exit with the last pattern's select at 0, counting edges and checking that the
       legs are never both enabled.
   * - C2
     - The fast leg's enable is a half-period path, and a register balanced with the domain's tree
       would leave about 12 ps of setup slack at the 350 ps insertion cap.
     - medium
     - The controller registers are clocked at the root, ahead of the gate, and the specification
       states the setup and hold budgets of both legs.
     - make check-gating in capture at SS and FF; sign-off timing in capture.
   * - C3
     - At entry, scan_select still held what func left (unknown after power-up), so the scan leg
       could turn on while the fast leg still passed clocks.
     - low
     - Entry pulses scan_clk once in func after the selects are set to 1, so scan_select starts at
       0 before test_mode rises.
     - tests/occ: entry from an unknown scan_select, checking that the legs are never both enabled
       once test_mode is 1.
   * - C4
     - The hclk test mux follows the test_mode pin, so hclk's domain can see a short pulse when test
       mode is entered or left.
     - low
     - None in the RTL, because shift follows entry and hresetn follows exit. The specification
       states it and exempts hclk from the runt rule at those two changes.
     - Specification, Tester protocol.
   * - C5
     - The integration notes restated the tester rules without the scan_clk pulse now needed after a
       select change.
     - low
     - The integration notes give the new rule.
     - doc/integration.rst, Test access.
   * - C6
     - The register counts in the specification predate the two new registers of each controller,
       and scan_select needs scan_clk defined in func.
     - low
     - The counts are updated from the new synthesis, and the specification states that scan_clk is
       defined in every mode.
     - Specification, Test; sign-off's early constraint check finds no unclocked register.

The register block's handling of tx and fb resets was reviewed after the interface was changed so
that no OKAY is undone by a reset. The failing case that started the change is T0, and T1 to T7 are
the faults that the review found in the first version of that change.

.. list-table:: Register block reset review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T0
     - tx_rst_n falls half an hclk cycle before the data phase of a DC_OFFSET write ends. The
       register block sees the reset two hclk edges later, answers OKAY, and the reset then clears
       the register. A CAPTURE, COMMIT or LMS_START taken in the same window is answered OKAY and
       then dropped.
     - high
     - CTRL, DC_OFFSET and a commit are kept in h and sent again after each release until the
       partner confirms them. CAPTURE and LMS_START with bit 0 at 1 and buffer reads wait for the
       acknowledge or answer of every domain they need, and a reset before it gives ERROR.
     - test=resets with reset=tx (222 trials) and reset=fb (132 trials): the reset at its minimum
       length falls in every hclk cycle from two before the address phase to three after the data
       phase of a CTRL, DC_OFFSET, CAPTURE, LMS_START, COMMIT and buffer-window transfer, after
       random traffic, and each response and effect is checked against the interface document.
       The same runs fail on the RTL before the change.
   * - T1
     - A CAPTURE write ends in ERROR because tx was reset, after fb has taken its trigger. The
       buffer lock was set only at OKAY, so fb's capture and its late acknowledge and capture-done
       were left running with the buffers unlocked, and only a timing margin of about one hclk
       edge kept the acknowledge away from the next trigger.
     - high
     - capture_busy is set when the trigger is sent and cleared only when every domain that is not
       in reset has ended its part: fb's aborted capture-done after a tx reset, tx's acknowledge
       after an fb reset. A capture unit ignores a trigger while its end of the (tx, fb) link is in
       reset, and the minimum reset lengths are shown to cover the trigger's flight.
     - test=resets with reset=tx and reset=fb: a reset in each cycle of a CAPTURE write's wait
       states, expecting ERROR, capture_busy until the abort, capture_aborted, and ERROR for
       buffer reads until capture_busy clears.
   * - T2
     - For a CAPTURE write, tx can acknowledge before fb. A tx reset that falls after tx's
       acknowledge but before the last wait state was specified as ERROR, although tx had taken
       the trigger. An abort rule tied to the edge where tx_in_reset rises misses a capture whose
       trigger is sent at or after that edge.
     - medium
     - The OKAY/ERROR boundary is given per domain, at the edge where that domain's acknowledge is
       registered, with both outcomes allowed at that edge. The abort, discard and resend rules act
       at every edge at which the reset is seen.
     - test=resets with reset=tx and reset=fb, with a reset in every hclk cycle on each side of
       each domain's acknowledge. The same runs take the acknowledge edge of a CAPTURE write from
       the wait states seen without a reset and place the fall from 3 ticks (69 ps) before that edge
       to 3 ticks after it, in both hclk phases for fb and in the phase where the edge meets a
       falling edge of tx_clk for tx (14 and 7 trials). Every fall before the edge must give ERROR
       and every fall after it OKAY, each with the abort checked. A fall on the edge itself (2 fb
       trials and 1 tx trial) is answered OKAY in the four-state simulation and in sign-off's bench
       runs alike, because every flop at that edge samples before the reset acts. The ERROR
       outcome that the interface also allows there is therefore not reached, and no tx fall is
       placed on a rising edge of tx_clk.
   * - T3
     - A link reset that asserts at the hclk edge that registers an acknowledge can leave that
       flop metastable, and it drove hreadyout, hresp and the busy bits directly. A readback valid
       and its data taken from different flops could disagree.
     - medium
     - Each acknowledge and each message from fb is taken by one flop that no link reset clears
       and passes one more hclk flop before the response or any state, at the cost of one wait
       state. Payloads are used only in the cycle that this second flop selects, and the payload
       registers have no reset.
     - test=resets with reset=tx and reset=fb, with a reset at and around each acknowledge edge,
       and a check of the wait states of each class against the interface document (1 for a
       CAPTURE or LMS_START of 0, 5 or 6 of 1, 9 or 10 for a buffer read). Metastability itself is
       not simulated.
   * - T4
     - tx_clk or fb_clk stops while its reset is high. A CAPTURE, LMS_START or buffer read waiting
       for that domain never completes, and the bus is held.
     - medium
     - None in the design, since the waiting transfer cannot tell a stopped clock from a slow one.
       The specification and the integration notes require each clock to run whenever its reset
       is high, and the reset to be asserted before a clock is stopped.
     - Integration rule. No testbench run stops a clock.
   * - T5
     - fb is reset while the last pass-done of an update is crossing, after the row was written.
       update_discarded was described as no write, but the row may hold the new taps.
     - low
     - update_discarded now means that no write was confirmed, and the interface document says
       that the row may hold its old taps or the new ones after an fb reset.
     - test=resets with reset=fb during an LMS pass, expecting update_discarded, RESULT unchanged
       and passes_done back at 0. The same run finds the end of a one-pass update as the first
       STATUS read with lms_busy at 0, then drops fb_rst_n at both fb_clk falling edges of each of
       the 14 hclk cycles before it. Each trial expects update_written with the new RESULT or
       update_discarded with RESULT unchanged, and passes_done at 0. It tells old from new taps by
       the DAC words, after another row's hand-over has replaced tx's copy. Of the 28 trials, 4
       leave the old taps, 18 fall after the row write and find the new taps with update_discarded,
       and 6 find the update written. Only one-pass updates are aimed at, so the last pass-done of a
       longer update is not.
   * - T6
     - STATUS was given a reset value of 0, but a read in the first cycles after hresetn shows
       tx_in_reset, fb_in_reset and config_busy at 1.
     - low
     - The reset value is given as read after hresetn, 0x0000_0E00, with the rule for each of the
       three bits.
     - test=resets with reset=h, reading STATUS in each of the first cycles after hresetn and
       expecting 0x0000_0E00.
   * - T7
     - A CTRL write after tx_rst_n rises is sent to tx after the reload bundle, so a DAC word at
       E28 can still carry the old setting, against the rule that every word from E28 on uses the
       registers.
     - low
     - The E28 bound covers the settings written before the release. A later write is governed by
       config_busy, as in normal operation.
     - test=resets with reset=tx, writing CTRL while tx is in reset and in the first hclk cycle
       after the release, and checking the DAC output settings from E28 on.

ECO 1, selectable DAC sample coding
-----------------------------------

The change that adds CTRL's coding bits was reviewed against the specification before its RTL was
written, by working the bundle's crossing, the word boundary and every reset through it cycle by
cycle. The plan then cleared the shadow's coding with hresetn's synchronizer in tx directly, and
its modes and offsets with both resets.

.. list-table:: ECO 1 review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - hresetn falls at a random phase of tx_clk. Its synchronizer in tx asserts asynchronously and
       reaches the coding bits and the mode and offset bits of the shadow through different gates,
       so a fall inside that spread clears the coding at one edge and the mode and offset at the
       next, or splits bits of one offset. One DAC word then leaves with a mixed set, and a bit
       whose clear changes inside its setup window can go metastable. The timer does not see the
       path.
     - medium
     - The synchronizer of hresetn in tx is followed by two plain flops, and their output clears
       all six settings at one edge. The interface document gives the third or fourth tx_clk edge
       after the fall for the shadow and two more for the pins.
     - test=coding and test=resets with reset=h and reset=all. Every hresetn, with random coding
       bits, must switch the pins to NRZ, zero offset and two's complement in one whole word, four
       edges after the first tx_clk edge after the fall. The asynchronous spread itself cannot show
       in RTL simulation, and no netlist run with the routed delays sweeps the fall across a
       tx_clk period. Sign-off timing holds the two flops' paths.
   * - E2
     - tx_rst_n falls within about 200 ps before the edge at which a bundle with a new coding
       loads. The mode and offset are cleared at that edge, while the coding bits, which only
       hresetn clears, may load the new value. The interface document said the pins carry the
       coding held when the reset began.
     - low
     - The interface document says that a bundle that is crossing when tx_rst_n falls may set the
       kept coding at the first tx_clk edge after the fall, and that the reload after the release
       restores CTRL's.
     - test=resets with reset=tx and reset=all, with tx resets in every cycle of a CTRL write with
       random coding bits, accept either coding at the reset's edge and require the reload by E28.
       RTL simulation gives only the outcome in which the clear wins.
   * - E3
     - A bundle sets the coding at edge N and tx_rst_n falls before N+1. The word loaded at N+1
       carries the old coding's mid-scale, because the formatter's coding register follows the
       shadow one edge later, while the document said every word of the reset carries the kept
       coding.
     - low
     - The interface document says that each word in a reset carries the coding that the shadow
       held two edges earlier, as every word does.
     - The same runs accept the old coding's mid-scale and then the new one, in that order. In 2
       of the 18 resets that fell with a coding bundle in flight the resting level moved to the
       new coding. The exact two-edge step is not checked.

Speed grade 1400
----------------

The grade's section of the plan was read by a reviewer with no part in the grade before the grade's
constraints and floorplan were written, against the requirements, the released figures and the
grade's limits (G1 to G5). A second reading checked the same section and G1 to G5 against the
released specification and testbench and the grade's first constraints, pin plan and configuration
(H1 to H7). Each fault was shown with its failing case, and the plan, the grade's limits and its
files were changed as stated. The last column names the groups of the sign-off configuration
txeq_1400 and the targets that ``make CONFIGURATION=txeq_1400 own-checks`` runs. Each ran on the grade's layout
(layout run 26): sign-off run 25 gave SIGNOFF PASS and every one of those checks passed
(runs/g1400_layout_1.rst).

.. list-table:: Speed grade 1400, plan review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan kept fb_clk at 800 MHz. The adaptation pairs samples at exactly 3:2, and the
       testbench derives fb_clk, hclk and scan_clk from the tx_clk period, so at 714 ps it drives
       fb_clk at 1.071 ns. Sign-off's bench check, which holds each clock to 1% of the design
       file, fails, and on the chip an 800 MHz ADC pairs the wrong samples.
     - high
     - fb_clk is 1,071 ps (933 MHz), with its port budget kept at 50% of the period (535.5 ps).
       The design file and the constraints time hclk at 2,142 ps and scan_clk at 8,568 ps, which
       covers the chip's 400 and 100 MHz.
     - Sign-off's bench group of txeq_1400 at 714 ps, test=adapt's convergence to the model's taps
       among its runs, and its sdc and clocks groups.
   * - G2
     - Splitting a compressor level adds a stage after the partial-product register. The testbench
       reads the profile latency as the strobe offset plus the sample latency less 4, so one split
       reads 5 (true latency 4), and a second split, or one split and a stage on the profile path,
       reads 6 against the bound of 5.
     - high
     - Stages are added only ahead of the partial-product register, with logic rebalanced among
       the four stages after it. One unavoidable split after it excludes any stage on the profile
       path. No stage is split so far, because the trial run met setup at +16.1 ps with the eight
       released stages.
     - The workload run of sign-off's bench group of txeq_1400, against the grade's goals of at
       most 5 cycles for bench_profile_latency_cycles and 13 for bench_sample_latency_cycles.
   * - G3
     - The tx fast leg's gating check in capture is a half-period check, which release 1.1 passes
       by 38.1 ps with the leg register 246 ps late at the end of the balanced tree. At 714 ps the
       half period is 59.7 ps shorter, which leaves about -18 ps, beyond the reach of SLVT or
       placement.
     - high
     - The controllers' 27 registers leave the tree builder and are connected after the tree at
       the clock root, beside the gate and mux, as the specification states. Hold repair may add a
       delay cell where FF hold needs one.
     - make check-gating in func, shift and capture at SS and FF on the grade's layout, the
       controller simulation (``tests/occ``) at 714 and 1,071 ps and make CONFIGURATION=txeq_1400 netlist-pulses, all
       three in make CONFIGURATION=txeq_1400 own-checks, and sign-off's slack group of txeq_1400 in capture.
   * - G4
     - The plan kept release 1.1's outline and allowed 60% starting utilization. Release 1.2
       already stands at 52.52% there, and the grade's larger netlist goes further over the
       requirement of 52%.
     - high
     - The outline follows from the grade's own synthesis at 52% within half a point and 1.6:1.
       That synthesis reads 52.88% in release 1.1's core, so the grade has its own core of
       152.496 x 95.310 um (52.13%), and the pins keep their edges and order. The die-area goal
       joins txeq_1400 at the grade's RTL freeze.
     - make check-utilization on the grade's floorplan. Sign-off's frozen group of txeq_1400, which
       keeps the pin order of release 1.1's final layout. The floorplan check (make check-final)
       of the grade's final layout.
   * - G5
     - The plan put the grade's RTL changes into the releases' RTL behind parameters. That
       RTL is frozen, ECO 1's patch applies to a copy of those files, and only the final DEF hashes
       would show that the defaults still build the releases.
     - medium
     - rtl/ and eco/ stay as released. make CONFIGURATION=txeq_1400 sources copies the sources under build/g1400 and
       applies ECO 1's patches and the grade's own, of which there are none so far, to the copy.
     - A make signoff from a clean checkout, whose final DEFs of release 1.1 and ECO 1 must keep
       the sha256 in the run record of release 1.2.

.. list-table:: Speed grade 1400, second reading
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The grade's constraints set one maximum port delay for every mode (464.1, 321.3, 285.6 and
       535.5 ps), timed on scan_clk in shift. Shift budgets copied from release 1.2's
       configuration (540, 375, 333 and 625 ps) fail sign-off's sdc check, and budgets written as
       shares are shares of scan_clk (65% of 8,568 ps is 5,569 ps) and fail as well. The plan also
       rounded two budgets below their shares, 464 and 321 ps.
     - low
     - The grade's configuration gives the shift budgets in ns at the grade's values (0.4641,
       0.3213 and 0.5355 ns in, 0.2856 ns out, 1.0 and 1.1 ns on AHB-Lite), and the specification
       gives 464.1 and 321.3 ps.
     - Sign-off's sdc group of txeq_1400 in shift.
   * - H2
     - With the LMS engine under the feedback and profile pairs and the tap loader at path A's band,
       release 1.2's unit counts put path A's half of the region below the macro row at 61.4% at
       the start and path B's at 38.1%, against the plan's 52%.
     - medium
     - The regions hold only each path's equalizer and formatter, each sized from the unit's own
       cell area at half density (58% overflowed the first routes in layout run 23). The LMS engine, the
       tap loader and the gates that both paths share are
       placed by connections and timing, and the regions are removed after global placement.
     - The band lines that the flow prints before global placement (cells, area and box of each
       region). make check-bands: on layout run 26 every register of each equalizer lies in its
       path's half. The density report after placement.
   * - H3
     - A whole formatter within 10 um of its DAC pins does not fit. Inside the core about
       151 um\ :sup:`2` lies within 10 um of each path's pins, 189 um\ :sup:`2` for both since the
       areas overlap, while the two formatters take 185 um\ :sup:`2` of cells and 356 um\ :sup:`2`
       at 52%.
     - medium
     - The bound is on the formatter's centroid, within 10 um of its DAC pins' centroid. Each
       formatter is held in a region 12 um wide against the east end of the core, sized at the
       same density as the equalizers.
     - make check-bands: formatter A 8.5 um and formatter B 8.2 um from their pins on layout run 26.
       The check also prints each path's farthest output flop from its nearest DAC pin, which it
       does not bound.
   * - H4
     - The plan put wave_data and the DAC pins at the middle of the west and east edges, about
       y 49.5 um, inside path A's band, so path B would be fed and drained across path A. It also
       contradicted the plan's own rule of pins scaled with the outline.
     - medium
     - The grade keeps release 1.1's pin rows, with the waveform pins centred on the boundary
       between the paths and the DAC rows meeting there. Each row's first pin moves along its edge
       in proportion to the die, onto the nearest track.
     - Sign-off's frozen group of txeq_1400 (pin order against release 1.1's final layout). The
       floorplan script stops on a pin off its planned track, and the floorplan check (make
       check-final) holds every pin to its edge, position and order on the grade's final layout.
   * - H5
     - On the chip hclk stays at 400 MHz. fb_rst_n's minimum of 8 fb_clk cycles is 8.57 ns at
       1,071 ps, 3.4 cycles of a 2.5 ns hclk, where each reset must cover at least 4 cycles of
       every other clock, and the derivation still assumed an fb reset of 10 ns. The testbench
       cannot show it, because its hclk is 2,142 ps, and 8 fb_clk cycles are then exactly 4 hclk
       cycles.
     - low
     - fb_rst_n is held for at least 10 fb_clk cycles (10.71 ns) in the grade. The specification
       restates the minimum lengths and the derivation at the grade's periods, and the released
       rules stay as they are.
     - test=resets with reset=fb and reset=all at the testbench's clocks in sign-off's bench group
       of txeq_1400. No run applies a 2.5 ns hclk, because the testbench derives hclk from tx_clk,
       so the chip's case rests on the derivation.
   * - H6
     - An added input stage also delays prof_sel and prof_strobe, which the input register takes
       with the word, and so adds a stage to the profile path. A stage between the prefilter and
       the partial-product register moves the products of a capture's first word one edge later,
       while the reference capture still takes the taps two edges after that word, so a strobe
       just before the capture reaches every captured word while CAPTURE_INFO names the old row.
       The testbench treats strobes near a capture start as unsure and does not see it.
     - low
     - None needed while no stage is split. The specification states both conditions for a later
       stage: an input stage retimes only wave_data and wave_valid, and a stage ahead of the
       partial-product register delays the reference capture's taps by as many edges.
     - The workload run of sign-off's bench group of txeq_1400 (bench_profile_latency_cycles).
       A stage ahead of the partial-product register needs a testbench run with a strobe at each
       edge from three before to three after a capture start, checking CAPTURE_INFO's row.
   * - H7
     - Logic and macro power both scale by 7/6, so release 1.2's 61.7 mW at TT becomes about
       72 mW, above the 70 mW and 100 mA per rail on which the integration notes' grid and strap
       currents rest. Static IR still passes by estimate.
     - low
     - The integration notes give the grade's power, rail current and strap current, first as
       estimates and since sign-off run 25 as measured (74.2 mW, 2.32% and 2.38%), and each macro
       counts 2.1 mW in IR analysis.
     - Sign-off's ir group of txeq_1400 and its power at the workload, on the grade's routed
       layout.

1400 grade in the release slot
------------------------------

The plan's section for the slot grade, as first written with 24 islands of spare cells, was read by
one reviewer against the requirements and the plan (S1 to S5). Each finding was checked, and the plan
was changed as stated. The reviewer also found the slot core 1.4% smaller than release 1.3's, not
1.3%. The last column names the runs of the slot grade's layout (layout run 29) and the targets of
``make CONFIGURATION=txeq_1400_slot own-checks``, in which every one passed, and sign-off run 27, which gave SIGNOFF PASS
(runs/g1400_slot_layout_1.rst).

.. list-table:: 1400 grade in the release slot, plan review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The spare islands had 33 tied inputs each, and the floorplan's tie repair gives every tied
       pin a tie cell of its own: 792 ties, 34.6 um\ :sup:`2`, missing from the area table. With
       them the spares need about 85 um\ :sup:`2`, while recovering the grade's whole growth over
       release 1.2 reaches only 52.42%, so the slot grade with spares lands near 53.0% against the
       bound of 52.5%.
     - high
     - Spare cells are left out. The recovery target is the grade's growth, at least
       54.3 um\ :sup:`2` from release 1.3's synthesis. Counted as the project's check counts (with
       the floorplan's tie cells and repair), release 1.3 reads 53.05% in release 1.1's core, so
       78.7 um\ :sup:`2` had to come back. Synthesis lets the 40 constant, duplicate and unread
       register bits go and keeps the best of four draws, and the floorplan no longer repairs under
       ideal clocks: 52.26%.
     - make check-utilization on the slot grade's floorplan (52.26%, limit 52.5%), and the area
       table of synthesis by unit and cell type in runs/g1400_slot_layout_1.rst, made by
       scripts/synth_area.py.
   * - S2
     - Spare flops with tied clock pins are on no clock in scan shift, against "every flop on
       scan_clk", and cells with open outputs serve no function. The floorplan's removal of unused
       logic would also delete them.
     - high
     - Spare cells are left out. A later fix of the block changes base layers, as ECO 1 did.
     - The floorplan check's scan-chain items (make CONFIGURATION=txeq_1400_slot check-final) and the scan flush of the slot
       grade's routed netlist (tests/scan in make CONFIGURATION=txeq_1400_slot own-checks): 6,905 of 6,905 scan flops on
       8 chains.
   * - S3
     - The spare grid's top row sat near y 52 um, 47 um from the register block and the crossings
       in the macro row's free space, where reset flops would be needed.
     - medium
     - None needed: spare cells are left out (S1, S2).
     - None.
   * - S4
     - The spare mix lacked the AO32, AO33 and AO332 that ECO 1 used, each of which would take up
       to seven spare gates over several islands.
     - medium
     - None needed: spare cells are left out (S1, S2).
     - None.
   * - S5
     - Sign-off's frozen check keeps signal pins, pin order and outline but not supply shapes. A
       widened or added M9 strap passes sign-off yet changes the LEF's supply pins, so the chip
       could not take the LEF unchanged.
     - low
     - scripts/check_lef_abstract.py compares the slot grade's LEF abstract with release 1.2's:
       the outline and every signal and supply pin's direction, use, layer and shape.
     - make CONFIGURATION=txeq_1400_slot lef-check on the slot grade's views (467 signal pins, 2 supply pins and 481 pin
       shapes equal), and make CONFIGURATION=txeq_1400_slot lef-check-fails, in which the same comparison fails on release
       1.3's LEF (963 differences).

Power recovery at 1.2 GHz
-------------------------

The plan's section for release 1.5 was read by one reviewer against the requirements and the plan
(P1 to P4). Each finding was checked, and the plan was changed as stated. The last column names the
runs of release 1.5's layout (layout run 38), sign-off run 35 and the project's
checks of release 1.5.

.. list-table:: Power recovery at 1.2 GHz, plan review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The shift constraints held scan_en at 1 to put every flop on scan_clk, and scan_en is the
       test enable of every group gate. The timer passes no edge through a clock gate whose test
       enable is held at 1, so in shift the gated flops and their chain segments would go untimed.
     - high
     - The shift constraints set the case analysis on the select pins of the two controller muxes
       and the hclk test mux, and leave scan_en free (constraints/lp/txeq_common.sdc).
     - On layout run 35 every one of 7,082 register clock pins had a clock and a rising edge in
       shift and no endpoint was unconstrained, against 3,198 gated clock pins with no edge under
       release 1.2's shift constraints on the same layout. Sign-off run 35: constrained
       and slack in shift at SS and FF. The scan flush of the routed netlist: 8 of 8 chains, 6,905 flops, through the group gates.
   * - P2
     - A check that compares each gate with its group's load condition reads the gate's own enable,
       so an enable that misses a load (the reference capture's strobe flag for 64 tx_clk cycles
       after the last write, a request register after its capture ends) passes the workload, that
       check and a proof against the gated RTL alike.
     - high
     - Release 1.5's netlist is proved against release 1.2's RTL with each group gate read as a
       load enable, and each macro wrapper with its model against release 1.2's. Every bench run
       is simulated on both RTLs, and an edge is required at a group's gate wherever release 1.2
       changes the group, at a macro's gate wherever release 1.2 enables the port, and none at a
       macro's gate while its enable is low.
     - make CONFIGURATION=txeq_lp against-release (53 group gates and both wrappers proved), make
       lp-against-release-fails (a gate that misses the strobe window and one that misses odd rows
       are found). make CONFIGURATION=txeq_lp edge-check (passed, 63 gates on 12 bench runs and three seeds of the
       focused bench), make CONFIGURATION=txeq_lp edge-check-fails (eleven broken copies and a partial gate list fail,
       among them the enable forced high, the missed strobe window and the missed request reload).
   * - P3
     - The plan gave 51.9% starting utilization. From release 1.2's 52.52%, the constant registers
       and the gates give 52.05%, and removing the hold selection of about 470 gated bits gives
       about 51.5%, the lower edge of the band, before the LMS and configuration groups count.
     - medium
     - The starting utilization comes from a trial synthesis of the gated RTL. The hold selection
       stays, because the testbench's scan_capture run needs it in the RTL (section Register
       groups of release 1.5 in the specification), and the constant registers took back less
       than in the slot grade, so release 1.5 starts at 52.40%, near the upper edge of the band.
     - The area table by unit and cell type in runs/lp_layout_1.rst (scripts/synth_area.py) and
       make check-utilization on release 1.5's floorplan (52.40%, limit 52.5%).
   * - P4
     - The plan split the ten macro clock pins five and five between the clocks. By the memories
       table tx_clk drives four and fb_clk six, so the models' clock-pin power is
       4 x 3.23 + 6 x 2.15 = 25.8 mW.
     - low
     - The split and the figures are corrected in the plan; the 42.0 mW goal is unchanged.
     - The power table by macro clock pin of sign-off run 28 on release 1.2 (runs/lp_power_1.rst:
       four pins at 3.226 mW, six at 2.151 mW) and of sign-off run 35 on release 1.5 (runs/lp_power_2.rst: the same pins at 0.006 to 0.214 mW, 0.95 mW in all).

Low-power 1400 grade in the release slot
----------------------------------------

The plan's section for the low-power 1400 grade was read by one reviewer against the requirements,
the plan and the released records (L1 to L4). Each finding was checked, and the plan was changed as
stated. Row L1 changes release 1.5 and is covered by release 1.5.1. Rows L2 to L4 are covered by
release 1.6 (layout run 42, sign-off run 44).

.. list-table:: Low-power 1400 grade, plan review
   :header-rows: 1
   :widths: 5 27 8 29 31

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Release 1.5's shift constraints leave scan_en free so that scan_clk passes the group gates,
       which also frees the scan flops' enable pins, so shift times every functional path at
       scan_clk. The integrator's flat timing of release 1.5 in shift did not finish within its
       check's 30-minute limit, and the grade was to be read the same way.
     - high
     - The scan flops' enable pins are held at 1 in shift, found by query, and only the gates' test
       enables stay live. Timing each step of the read showed a second cause, which was the one
       that stopped it: scan_en's shift budget carried a reference pin, and a path search from an
       input that gates the clock ahead of its reference pin does not end. The budget is now a plain
       number. The kit's scan flops also check D with SE held, so their CLK-to-D checks are cut in
       shift. Release 1.5 takes the change as release 1.5.1 (constraints/lp/txeq_common.sdc).
     - Release 1.5's views: the read killed at 1,800 s in its first path query from scan_en, and
       at 900 s with only the enable pins held; 93.6 s with the budget as a number
       (runs/lp_shift_1.rst). Release 1.5.1 (layout run 40, final DEF a702e5ab...): the read in
       shift at SS in 109.5 s (release 1.2's 87.2 s), ``make CONFIGURATION=txeq_lp handoff-check`` passing, and
       ``make CONFIGURATION=txeq_lp shift-clocks`` with 7,082 of 7,082 register clock pins clocked with a rising edge
       and no unconstrained endpoint (its twin with scan_en held fails on 3,196 pins). Sign-off
       runs 36 and 42 (the clean rebuild): SIGNOFF PASS, shift at SS +234.1 ps setup, at FF +9.9 ps hold. Release 1.6
       with the same shift constraints (constraints/lp1400): sign-off run 44 SIGNOFF PASS in shift
       (setup +182.4 ps at SS, hold +3.1 ps at FF), ``make CONFIGURATION=txeq_1400_lp shift-clocks`` with 7,082 of 7,082
       pins and its twin failing on 3,196, and the hand-off read with its step times
       (runs/lp1400_layout_1.rst).
   * - L2
     - The plan put the start at 52.29%. Release 1.5's runs measure the gating at +0.24 point with the
       same synthesis settings, so the grade starts at about 52.50% from its 52.26%, with draws from
       52.43% to 52.59%.
     - medium
     - A trial synthesis decides before layout; over 52.5% the nine smallest handshake and status
       groups are left ungated, with the proofs run on that gate list.
     - The trial synthesis of release 1.6 (layout run 42): 34.3 um2 over release 1.4's netlist by
       unit and cell type (runs/lp1400_layout_1.rst), starting utilization 52.50% by ``make
       check-utilization`` (52.495%, 0.6 um2 under the bound), so release 1.5's gate list stands and
       no gate list of its own was needed. Release 1.6.2, with the link reset repair, starts at
       52.76% (signoff/pending, lp1400-utilization): it is 37 um2 over, more than all 63 gates with
       their selections cost (about 34 um2), so leaving the nine smallest groups ungated cannot reach
       the bound and was not done.
   * - L3
     - The plan gave release 1.6 a gate patch of its own, but the grade has no RTL patch, and an
       enable moved by a stage would be wrong.
     - low
     - Release 1.6's RTL is release 1.5's exactly.
     - ``make CONFIGURATION=txeq_1400_lp sources`` applies ECO 1's patches and lp/lp_rtl.patch alone. Release 1.6's
       synthesized netlist proved equal to release 1.2's RTL with the gates read as load enables, and
       both wrappers against release 1.2's (``make CONFIGURATION=txeq_1400_lp against-release``, the proof passed), and its
       final netlist equal to its RTL, which is release 1.5's (``make CONFIGURATION=txeq_1400_lp own-checks``, the proof
       passed); the edge comparison of release 1.5's RTL carries over (``make CONFIGURATION=txeq_lp edge-check`` in CI).
   * - L4
     - Lowering a gate can win at most the insertion headroom (24 ps on tx_clk, 18 ps on fb_clk
       over release 1.4), and three large tx_clk handshake groups were called slow.
     - low
     - The headroom is stated; beyond it the group is split or its enable computed a cycle early.
       Each gate takes the place of a tree level, and insertion is read after the tree.
     - ``make CONFIGURATION=txeq_1400_lp gate-enables`` on release 1.6's final layout: 63 gates, 968 checks, none
       violated, worst ENA setup at SS +96.5 ps (taps_active, from u_taps.active_row), and
       handover_data +348.8 ps, ref_done_hold +220.5 ps, config_data +286.0 ps. No enable needed a
       fix. Insertion after the tree 276.3 and 311.1 ps by the tree step, 278.0 and 319.9 ps by
       ``make check-clock-tree`` on the final layout (72.0 and 30.1 ps under the cap).

RTL repair of the link resets and STATUS
----------------------------------------

The repair of releases 1.1.1 to 1.6.2 (fb and tx taking a partner's link reset through their own
synchronizer and the handshakes' outputs through one flop, passes_done at a new update, the
outcome bits at the last pass) was read by one reviewer with no part in it, against the
specification and the interface document, working the hand-over, the capture, the commit path and
each reset through it cycle by cycle in the RTL and in both patched copies. Two findings were
checked and are listed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 22 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - Each handshake's output flop into fb and tx is the first flop to sample a net that a
       partner's reset clears between edges. If fb_rst_n asserts in the aperture of valid_q's edge
       in the cycle after tx takes a hand-over, valid_q can go metastable and the tap loader's
       registers behind it can resolve it differently, a copy that mixes old and new taps. The
       register block keeps a second flop for the same case.
     - low
     - None in these releases. The flop has a cycle less its loads' logic to resolve, and only a
       link reset's assertion can reach its aperture. A second flop on the tx-bound outputs would
       keep the reset lengths and the E28 bound (10.83 against 13.3 ns, 12.5 against 15.8 ns), but
       on the fb-bound ones it would give buffer reads 10 or 11 wait states against the documented
       9 or 10. Listed as open.
     - None: neither the RTL nor the link reset bench models metastability.
   * - K2
     - The specification said that a capture unit's view of its link end is released at least two
       cycles after that end. fb's view has two stages, so it is released at least one fb_clk
       cycle after it.
     - low
     - Corrected in section Resets; the figures already took one fb_clk cycle, so the lengths stand.
     - The derivation recomputed by the reviewer at both grades' periods.

The reviewer also found a case outside the repair: a tx reset that comes after the macro write of
an LMS write-back, while fb waits for the written acknowledge, reports the update as written, and
the row holds the new taps. The interface document, section LMS pass, and the specification,
section Resets, give that rule.
