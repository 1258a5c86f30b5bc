Releases 1.1.1 to 1.6.2: the RTL repair of every configuration
================================================================

Three faults of the RTL were found on releases 1.2 and 1.6. Their causes sit in rtl/ and in ECO 1's
and the low-power patches, so every configuration carries the repair and was laid out again:
release 1.1.1 (txeq), 1.2.1 (txeq_eco1, ECO 1 on release 1.1.1's routed database), 1.3.1
(txeq_1400), 1.4.1 (txeq_1400_slot), 1.5.2 (txeq_lp) and 1.6.2 (txeq_1400_lp). The layouts are
layout run 46, ``make signoff`` on a fresh clone of 7502917, and the sign-off runs are 61 to 66.

Link resets used as logic in fb and tx
--------------------------------------

Each link reset asserts asynchronously from the pins. In fb, txeq_fb_ctrl and txeq_lms took the fb
ends of the (h, fb) and (tx, fb) links straight into registers without an asynchronous reset, and
every handshake's outputs to fb and tx (a destination's valid, a source's ready and done) came from
flops that the same link resets clear. A reset that falls in the window before an edge was then
sampled at different edges by registers of one decision: capture_stop could clear cap_open without
setting cap_done_pend, the hand-over state could leave HO_WRITE without prof_wen, and in tx a fall
inside the hand-over's one valid cycle loaded part of the copy or the active taps. The register block
had always passed its link resets and messages through two hclk flops; fb and tx did not.

The repair gives fb and tx the register block's rule. fb takes the fb ends of its two links through
two more fb_clk stages and tx takes the tx ends through three more tx_clk stages (txeq_cdc_sync
without a reset, u_*_seen_sync in txeq.sv), and the fb_ctrl, LMS, reference capture and release
1.1's configuration shadow read those. Each handshake has one flop that no link reset clears on its
outputs into fb and tx (parameters SRC_OUTPUT_FLOPS and DST_OUTPUT_FLOPS): valid_q, done_q, and
busy_q, which loads busy's next state, so src_ready equals !busy but while a link reset holds busy at
0. A message into fb or tx takes one destination cycle more. The trigger's flight against the
minimum reset lengths was worked again (specification, section Resets): the stated lengths hold.

STATUS after LMS passes
-----------------------

The register block kept passes_done from the last update when an LMS_START opened a new one, and
the LMS engine sent the discard and cancel bits with every pass-done, which the register block set in
STATUS whatever the pass. Now an accepted LMS_START that opens an update returns passes_done to 0,
the engine sends the outcome only with its last pass-done, and the register block takes
update_discarded and update_cancelled only from a last pass-done.

Tests
-----

tests/lms_status drives the interface document's sequences at the AHB-Lite port. On the RTL before
the repair (release 1.1's, ECO 1's and release 1.5's copies alike) every case failed on the value
the fault gives, and after it every case passes on all three copies:

.. code-block:: text

   passes_after_one: FAIL: new update, at its first LMS_START: STATUS 0x00001012, expected 0x00000012
   passes_after_three: FAIL: new update, at its first LMS_START: STATUS 0x00003012, expected 0x00000012
   discarded_at_last_pass: FAIL: pass 1 of 2 done: STATUS 0x00001042, expected 0x00001002
   cancelled_at_last_pass: FAIL: pass 1 of 2 done: STATUS 0x00001082, expected 0x00001002
   row_change_at_pass_two: FAIL: pass 2 of 3 done: STATUS 0x00002042, expected 0x00002002

tests/link_reset runs the synthesized netlist with a delay of its own on every register's data
input, a clock gate's enable and every macro input but the clocks (0 to 45% of tx_clk, drawn per
seed), so a reset whose fall comes in the window before an edge reaches registers of one decision on
either side of it. It sweeps the fall over every receiving-clock edge of an open capture and of a
commit's hand-over, with more phases in the cycle in which tx takes the hand-over. Seeds 1 to 4:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Before the repair
     - Before, no delays
     - After the repair
   * - capture_abort_tx
     - 17 of 192 failed
     - 0 of 192
     - 0 of 192
   * - capture_abort_h
     - 0 of 96
     - 0 of 96
     - 0 of 96
   * - handover_tx
     - 27 of 444
     - 0 of 408
     - 0 of 468
   * - handover_fb
     - 31 of 690
     - 0 of 636
     - 0 of 726

Before the repair capture_abort_tx failed at seed 4 for falls 85 to 228 ps before an fb_clk edge,
between the drawn delays on cap_open (80 ps) and cap_done_pend (231 ps): STATUS stayed 0x00000001
and the next CAPTURE got ERROR. handover_tx left commit_busy at 1 for good (26 trials) or cleared it
with no macro write (one trial, a 13 ps window between prof_wen's and ho_state[0]'s delays), and
handover_fb gave DAC words that matched neither row, only for falls in the cycle in which tx takes
the hand-over. The run before the repair was made on the netlist of the RTL at afd9c01 and the one
after it on release 1.1.1's synthesized netlist (layout run 46). ``make link-reset-fails`` builds the
failing case in the tree: release 1.1.1's RTL with tests/cases/link_reset_unsynchronized.patch (fb
and tx on the raw link resets, the handshakes without their output flops), synthesized as the
release is. It failed capture_abort_tx 80 of 192, handover_tx 28 of 444 and handover_fb 27 of 690.

Area of the slot grades
-----------------------

The first layouts of the repaired RTL (layout run 45, on 13dc5f9) started the two slot grades over
the bound: the floorplan read 52.78% for release 1.4.1 and 53.03% for release 1.6.2. Trial
synthesis of the RTL before and after the repair with the same settings (four draws, balanced
goal), by ``python3 scripts/synth_area.py`` and the synthesis's own figures:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Synthesized area with macros (um2)
     - Before the repair
     - After, balanced
     - After, area goal
   * - txeq_1400_slot
     - 6,923.7
     - 6,998.1
     - 6,952.0
   * - txeq_1400_lp
     - 6,958.0
     - 7,034.6
     - 6,993.4

The repair's own cells are 28 flops and their logic, about 10 um2: the four link synchronizers
(10 flops, 3.2 um2) and the handshakes' 18 output flops (about 5 um2). The rest of the balanced growth came from the
draw: the partial-product selects of both equalizers mapped to AO222 and OA222 in place of AO332 and
OA332 (+33 um2 in u_eq_a and u_eq_b) and the LMS engine grew 14.5 um2, in logic that the repair does
not touch. The area goal, which keeps the smaller of each draw's area and balanced builds, now stands
in both slot grades' settings (SYNTH_GOAL). The project's check gives 52.47% for release 1.4.1, within
the bound, and 52.76% for release 1.6.2, 37 um2 over it. Leaving the nine smallest register groups
ungated, the recovery that the design review's row L2 names, saves a few of the 34 um2 that all 63
gates and their selections cost, so it cannot reach the bound and was not made. Release 1.6.2's
start stands in signoff/pending (lp1400-utilization), and so does ECO 1's (52.59%, on release
1.1.1's floorplan at 52.50% with the patch's 12.8 um2). The synthesis goal left the other four
configurations unchanged: their final DEFs in layout runs 45 and 46 are equal byte for byte.

Layouts and sign-off
--------------------

Layout run 45 (a fresh clone of 13dc5f9) built every configuration with the repaired RTL and was
stopped for the slot grades' area. Layout run 46 is ``make signoff`` on a fresh clone of 7502917
with an empty build folder: the six layouts took 985 s side by side in two lanes. That run was then
stopped after release 1.1.1's sign-off (sign-off run 60), which passed every check but record, since
the recorded figures were release 1.1's (setup 0.081 against 0.033 ns recorded). Each configuration
was then signed off on layout run 46 with ``signoff run signoff/NAME.toml --record`` (sign-off runs
61 to 66), two at a time, with the project's own checks and hand-off reads alongside, and the
figures went to runs/signoff.csv. The release commit 482d188 keeps every stage input of 7502917:
``make CONFIGURATION=NAME gds views`` on a copy of the build at 482d188 rebuilt nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 38

   * - Configuration
     - Run
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Verdict
   * - txeq
     - 61
     - +81.2 (func)
     - +11.0 (shift)
     - SIGNOFF PASS, 28 passed
   * - txeq_eco1
     - 62
     - +59.9 (func)
     - +10.9 (shift)
     - SIGNOFF PASS, 29 passed
   * - txeq_1400
     - 63
     - +23.1 (func)
     - +12.9 (shift)
     - SIGNOFF PASS, 29 passed
   * - txeq_1400_slot
     - 64
     - +15.3 (func)
     - +11.3 (shift)
     - SIGNOFF PASS, 29 passed
   * - txeq_lp
     - 65
     - +31.1 (func)
     - +11.4 (shift)
     - SIGNOFF PASS, 29 passed
   * - txeq_1400_lp
     - 66
     - +21.6 (func)
     - +9.8 (func, from wave_data[63])
     - SIGNOFF PASS, 29 passed

Release 1.6.2's shift hold at FF is +11.3 ps, where release 1.6 read +3.1 ps at scan_in[3]. The
flow's reading of shift's reference pin on scenes without wires (runs/lp1400_scan_in_hold.rst) was
not changed by this repair. ECO 1 on release 1.1.1's routed database added 105 cells, 92 of its
netlist patch and 13 of repair; no start cell moved or changed (sign-off's frozen and goals checks).
The figures of each release against its targets are in the release notes, section Releases 1.1.1 to
1.6.2. Lines of the reports:

.. code-block:: text

   SIGNOFF PASS txeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  crossings    10 of 10 items passed, 165 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txeq_1400_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco1: cells added 105 (92 of the patch, 13 of the repair); no start cell moved, resized or removed but fillers

Own checks and hand-off reads
-----------------------------

``make -k CONFIGURATION=NAME own-checks`` passed on every layout but the two listed starting
utilizations (release 1.2.1 52.59%, release 1.6.2 52.76%): the equivalence proofs, clock tree,
gating, SLVT, floorplan, band and LEF checks, tests/occ, the four-state check, the STATUS bench, the
scan flush and the netlist pulses, and for releases 1.5.2 and 1.6.2 the proof against release
1.2.1's RTL, the edge comparison (1.5.2), the shift clock and gate enable checks with their twins.
``make CONFIGURATION=NAME report-checks`` (the hand-off read, and the power table of releases 1.5.2
and 1.6.2) passed on all six. The committed far-flop lists are those of releases 1.1 to 1.6, so the
netlist run read each new layout's own list and printed that the committed one differs; tb/, which
holds release 1.1's list, is locked. The link reset bench, which the own checks of 7502917 did not
yet hold, was run on each configuration's synthesized netlist of layout run 46 with the release
commit's bench: 1,482 trials without a failure on releases 1.1.1, 1.5.2 and 1.6.2, and 1,452 on
releases 1.2.1, 1.3.1 and 1.4.1.

Mutants
-------

Sign-off's mutants check passed in all six (96.7% killed, 93.3% by the design's own bench). Its
draw changed with the RTL and left three survivors. A macro clock pin driven inverted (the fb
clock at u_fb_lo_ram, or in releases 1.5.2 and 1.6.2 the write clock at u_prof_a_ram's gate) gives
the same cycles in zero-delay simulation; in the gated releases the edge comparison's case
macro_clock_inverted catches it. ``~commit_pend`` stuck at 0 in u_fb_ctrl.pick_wb changes the
order only when a commit waits while the LMS engine asks for a write-back, which needs the hand-over
busy with a third request; the register block sends one commit at a time and the engine one
write-back, so no input reaches it. u_fb_ctrl.rb_req_valid stuck at 1 as rb_word's load (releases
1.1.1 to 1.4.1) loads the readback request's bundle in every cycle, and the bundle holds between
events, so the mutant is equivalent.

Release run
-----------

``signoff run signoff/txeq_1400_lp.toml --release`` on a clone of 453c9aa beside the lock folder,
on a copy of layout run 46's build (sign-off run 67): SIGNOFF PASS, 30 passed, with the lock (3 of 3),
frozen (3 of 3), mutants and record (18 of 18, the figures of sign-off run 66) among them.

Landing check
-------------

``env HOME=$(mktemp -d) bash .ci/run`` on a fresh clone of 4afb8e4 (the tests and CI steps of the
release commit, before the link reset bench took the register groups' gates): 35 passed, 0 failed,
one listed miss (lp1400-utilization), 1,885 s, beside sign-off runs 63 and 66 and three own-check
lanes. The link reset bench and its twin took 622 s and 602 s of it. The same on a fresh clone of
453c9aa, beside sign-off run 67 alone: 35 passed, 0 failed, one listed miss, 996 s (early 402 s,
lp1400-early 366 s, link-reset-fails 325 s, link-reset 320 s).

Not checked
-----------

Metastability of the handshakes' output flop (design review, K1) is modelled by no test. The link
reset bench leaves out falls before a CAPTURE write's OKAY, the DAC's mid-scale words in a reset,
LMS write-backs, the configuration reload and the routed delays. A tx reset after a write-back's
macro write reports the update as written (design review, section RTL repair of the link resets),
as it did before the repair.
