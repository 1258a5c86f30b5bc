# Quillback-TXEQ

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter, built in ASAP7 for 1.2 GHz. It takes eight 16-bit samples every tx_clk cycle, splits
them into two 4-sample paths for DACs clocked on quadrature phases (path B half an input sample
later), equalizes each path with a 4-tap FIR whose taps adapt, and formats the result for the DACs.
A capture unit records 1,024 reference and 1,024 feedback samples, an LMS engine adapts the tap
profiles from them, and an AHB-Lite register block controls it all. The block is one flat level,
top module `txeq`, with six SRAM macros, and is placed once in each of the chip's four channels.

![Routed layout of release 1.5.1, cells coloured by unit](runs/txeq_lp.png)

Release 1.5.1 is the 1.2 GHz block that a chip places in release 1.2's slot: release 1.2's function,
clocks, modes, port names and budgets, in release 1.1's die, core, pin plan, macro row, M9 straps,
supply pins and feed points, with clock gates on the ten macro clock pins and on 53 register groups
that hold, so that it takes 33.3 mW at TT on the testbench's workload against release 1.2's
61.7 mW. Its LEF abstract equals release 1.2's, so the chip takes it in release 1.2's place and
changes only its power plan. The picture above is `make lp`'s `build/lp/layout/final.png`; `make
picture` draws release 1.1, and `make eco1-picture` release 1.2. A register takes the colour of the
unit whose instance holds it, and a gate the colour of most of the registers that it feeds. The
clock tree and repair buffers that the flow adds are grey.

Release 1.5.1 replaces release 1.5 (commit 8859c7f), which has the same RTL, floorplan and targets.
Release 1.5's shift constraints gave scan_en's budget a reference pin, and a chip flow's path search
from scan_en in shift never ended on its views, so its hand-off read failed on its own 30-minute
limit. Release 1.5 stays buildable from its own commit: `make lp` at 8859c7f rebuilds its final DEF
(sha256 3af351e5...aeba8a8).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip integrator's notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). The documents describe release 1.2, and release 1.5
with release 1.5.1, the 1400 grade, the slot grade and release 1.6 in sections of their own. The run records are
in [runs/](runs/).

## Release 1.5.1, power recovery at 1.2 GHz

Release 1.5.1 is built from ECO 1's sources with the RTL patch `lp/lp_rtl.patch`, which `make
lp-sources` applies to a copy: an integrated clock gate on each macro clock pin inside the wrappers,
enabled by the port's own enable, and 53 group gates with scan_en as test enable, each enabled by
exactly its group's load condition in release 1.2's RTL (doc/specification.rst, section Release 1.5;
the gates and their registers in `lp/clock_gates.json`). Its configuration is
`signoff/txeq_lp.toml`, which includes the locked `signoff/txeq_lp.limits.toml` and freezes pins,
pin order and outline against release 1.1's final layout, and it is judged by release 1.2's
testbench unchanged. The release commit is e8bb58b.

Its layout is the clean rebuild's: `make signoff` on a fresh clone of e8bb58b with an empty build
folder (layout run 41, runs/release_7.rst) built release 1.5.1's final DEF as the same file as its
development run, layout run 40 (sha256 a702e5ab...d6f6d84), and releases 1.1 to 1.4 byte for byte,
and signed off all five configurations with **SIGNOFF PASS** (sign-off runs 38 to 42; release 1.5.1
in func, shift and capture at SS, TT and FF, 29 checks passed, sign-off run 42). Every project check
and hand-off read passed on each layout but release 1.2's listed starting-utilization miss. The
release run, `signoff run signoff/txeq_lp.toml --release` on e8bb58b, gave **SIGNOFF PASS**, 30
checks passed, lock, frozen and record included (sign-off run 37). The figures below are those of
sign-off run 42 and the clean rebuild's checks, at commit e8bb58b.

In shift the case analysis that selects scan_clk sits at the select pins of the controller muxes and
the hclk test mux, not at scan_en, so scan_clk passes every group gate and every one of 7,082
register clock pins is timed (`make lp-shift-clocks`). The scan flops' own enables are held at 1 and
their data checks cut, and scan_en's shift budget is a plain number, so the integrator's flat timing
in shift takes 109.5 s, where release 1.5's was stopped at 1,800 s (runs/lp_shift_1.rst).

The gated RTL is proved against release 1.2's, not against its own enables: release 1.5's
synthesized netlist against release 1.2's RTL with each group gate read as a load enable, and each
macro wrapper with its model against release 1.2's (`make lp-against-release`, and failing on a
gate that misses a load, `lp-against-release-fails`); and every bench run on both RTLs with the same
seed, requiring an edge at each gate wherever release 1.2 loads the group or enables the port and
none at a macro gate while its enable is low (`make lp-edge-check`, 63 gates, no miss, and failing on
eleven broken copies, `lp-edge-check-fails`).

| target | limit | measured | source |
|---|---|---|---|
| power at TT, func, workload | 42.0 mW (locked goal) | **33.28 mW** (release 1.2: 61.66 mW) | sign-off power |
| in the logic (total less the macros) | 22.0 mW | 20.76 mW (24.28 mW) | sign-off power |
| in the macros, an estimate on the kit's models | none | 12.52 mW (37.38 mW) | sign-off power, runs/lp_power_2.rst |
| setup, every mode, SS with 5% OCV | 0 ps or more | +31.0 ps | sign-off slack |
| hold, every mode, FF | 0 ps or more | +9.9 ps | sign-off slack |
| gating checks, controllers and the 63 new gates | pass in func, shift and capture | 0 failed at SS and FF, worst figures below | `make check-gating`, `make lp-gate-enables`, sign-off slack |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | 312.3 ps, 308.2 ps | `make check-clock-tree` |
| skew behind the controllers, gated sinks included | 80 ps | 67.6 ps, 49.1 ps | `make check-clock-tree` |
| port registers from their mean, SS and FF | 25 ps | tx 12.3, fb 9.3, hclk 22.6 ps (own); sign-off 12.5, 16.9, 23.1 ps | `make check-clock-tree`, sign-off clocks |
| SLVT share of cells | 35% | 4.5% | `make check-slvt` |
| static IR drop per rail, 1.8 mW a macro | 3% | VDD 1.00%, VSS 1.03% | sign-off ir |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| starting utilization | 52% within 0.5 point | 52.40% | `make check-utilization` |
| outline, pins, LEF | release 1.2's | die 155.52 x 99.09 um; LEF equal to release 1.2's (467 signal pins, 2 supply pins, 481 shapes) | sign-off frozen, `make lp-lef-check` |
| latencies, throughput | 13 and 5 cycles, 8 samples | 8 and 4 cycles, 8 samples every cycle | testbench workload run |
| two pulses at the far flops, routed delays | exactly 2, no runt | pass at 6 free far flops | `make lp-netlist-pulses` |
| scan chains flushed on the routed netlist | 8 | 8 of 8, 6,905 flops | `tests/scan` |
| every register clock pin timed in shift | 7,082 | 7,082, no unconstrained endpoint | `make lp-shift-clocks` |
| hand-off read | pass | pass, shift read at SS in 109.5 s | `make lp-handoff-check`, `make lp-handoff-times` |
| four-state check with the gates in | pass | 8 of 8 seeds | `tests/xstate` on release 1.5's RTL |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| coverage, mutants | 90%; 85% and 70% | 98.7% lines, 97.6% branches; mutants 96.7% and 100% (one survivor in a macro gate's clock, caught by the edge comparison) | sign-off coverage, mutants |

The gating checks of the 63 new gates (`make lp-gate-enables`, the enable pin ENA of every gate and,
in shift, the test enable SE of the group gates), worst slack over the gates, with the gate:

| mode | corner | ENA setup | ENA hold | SE setup | SE hold |
|---|---|---|---|---|---|
| func | SS | +195.2 ps (taps_active) | +161.0 ps (fb_capture_info) | | |
| func | FF | +480.2 ps (taps_active) | +76.5 ps (fb_capture_info) | | |
| shift | SS | +7,805.8 ps (regs_settings) | +161.0 ps (fb_capture_info) | +1,215.5 ps (commit_data) | +4,836.3 ps (lms_result) |
| shift | FF | +8,258.0 ps (regs_settings) | +76.5 ps (fb_capture_info) | +1,287.2 ps (commit_data) | +4,912.1 ps (lms_result) |
| capture | SS | +195.2 ps (taps_active) | +161.0 ps (fb_capture_info) | | |
| capture | FF | +480.2 ps (taps_active) | +76.5 ps (fb_capture_info) | | |

The ten gates with the least enable setup slack at SS, the same in func and in capture (there on
tx_clk_fast and fb_clk_fast), are release 1.6's baseline at 714 ps:

| gate | clock | enable's start point | setup at SS |
|---|---|---|---|
| taps_active | tx_clk | u_handover_cdc.dst_data[122] | +195.2 ps |
| fb_reference_address | fb_clk | u_lms.pair_s[7] | +201.3 ps |
| tx_settings | tx_clk | u_h_tx_clear_sync.stage[1] | +219.7 ps |
| ref_control | tx_clk | u_txfb_tx_rst_sync.stage[2] | +229.2 ps |
| ref_taps | tx_clk | u_ref_capture.take_taps | +254.8 ps |
| handover_data | tx_clk | u_handover_cdc.u_req_sync.stage[2] | +282.4 ps |
| prof_b_ram_read (macro) | tx_clk | u_input.strobe | +301.1 ps |
| prof_a_ram_read (macro) | tx_clk | u_input.strobe | +303.0 ps |
| fb_capture_info | fb_clk | u_hfb_fb_rst_sync.stage[1] | +316.3 ps |
| taps_copy | tx_clk | u_handover_cdc.dst_valid | +328.8 ps |

Open items of release 1.5.1:

| open item | figure | where |
|---|---|---|
| hold selection of the gated registers | kept, because the testbench's scan_capture run clocks the RTL with scan_en high and every group gate open; without it release 1.5 failed that run (111 errors). About 79 um2 that the plan expected back stay, and the start is 52.40% rather than about 51.5% | doc/specification.rst, Register groups |
| one-bit handshake bundles | four one-bit bundles keep the free clock (their gate would draw as much as it saves), which leaves scan_en unread in those instances of the handshake module, one new lint warning | runs/lp_power_1.rst |
| flow's and check's clock views | the tree step judges gates and port registers by the flow's own timing, which read up to 50 ps less spread than the project's check; the final layout passes the check, but a rebuild with other inputs may need the step's thresholds again | runs/lp_layout_1.rst, runs 36 to 38 |
| delivered SPEF against sign-off's extraction | the read of the views gives up to 7.5 ps less setup slack than sign-off on a 20-stage path in capture, from about 4% more load in the delivered SPEF; the hand-off read's tolerance is 10 ps | runs/lp_shift_1.rst |
| power figures on the macros | rest on the kit's typical-only models, so the 24.86 mW saved on them is an estimate | runs/lp_power_2.rst |
| mutant survivors | the release run's mutants left two: the macro write gate's clock inverted, which the edge comparison catches (`lp-edge-check-fails`, case macro_clock_inverted), and the controller's stuck term in `txeq_occ.sv` line 83, release 1.2's listed survivor, which only the leg-rule bench catches | runs/release_7.rst |
| scan flop swap time | the first pass of the scan script at the floorplan takes about 12 of the 13 minutes of each placement in CI; its cause was not measured, and the script is a released flow's | runs/ci_times.rst |

Noticed and left alone: the tree builder's own report counts a clock gate 262 ps before its
last register as skew; the DRC deck ran on a share of the windows as for the other releases; asap7
has no LVS deck.

## Release 1.6, low-power 1400 grade in the release slot

![Routed layout of release 1.6, cells coloured by unit](runs/txeq_1400_lp.png)

Release 1.6 is release 1.5's RTL exactly, with its ten macro clock gates and 53 register-group gates,
built with the 1400 grade's clocks (tx_clk 714 ps, fb_clk 1,071 ps at 3:2), modes, port names and
budgets in release 1.2's slot, so its LEF abstract equals release 1.2's. It takes 38.8 mW at TT on
the workload where release 1.4 takes 73.4 mW, so a chip that runs the block at 1.4 GHz on the
integration notes' 70 mW grid takes release 1.6, and release 1.4 only with a larger grid. Its
configuration is `signoff/txeq_1400_lp.toml`, which includes the locked
`signoff/txeq_1400_lp.limits.toml` and freezes pins, pin order and outline against release 1.1's
final layout, and it is judged by release 1.2's testbench unchanged. `make lp1400` builds it under
`build/lp1400/` from the flow variant `flow/lp1400/` and the constraints `constraints/lp1400/`, and
the picture above is its `build/lp1400/layout/final.png`. The release commit is 06ba69d.

The trial synthesis decided the gate list before any layout: the gated netlist starts at 52.50%
(52.495%, 0.6 um2 under the bound), so release 1.6 keeps release 1.5's gate list and carries no RTL
or gate patch of its own (runs/lp1400_layout_1.rst). The tree step now reads each clock arrival as
the project's clock tree check does (the pin's own functional clock, rising, late, at SS with the
derate), where it had read the latest over every mode and clock (runs/lp1400_clock_views.rst). Its
scan script reads every flop's clock before the first swap, which took the swap from 472 s to 0.2 s
with the same databases (runs/lp1400_scan_time.rst).

Its layout is layout run 42, signed off by sign-off run 44 with **SIGNOFF PASS** (29 checks passed)
in func, shift and capture at SS, TT and FF. The clean rebuild, `make signoff` on a fresh clone of
06ba69d with an empty build folder (layout run 43, runs/release_8.rst, 172 min), built release 1.6's
final DEF as the same file as layout run 42 (sha256 f116fc7b...2cb63f41) and the final DEFs of
releases 1.1 to 1.5.1 byte for byte, and signed off all six configurations with **SIGNOFF PASS**
(sign-off runs 46 to 51). Every project check and hand-off read passed on each layout but release
1.2's listed starting-utilization miss. The release run, `signoff run signoff/txeq_1400_lp.toml
--release` on 06ba69d, gave **SIGNOFF PASS**, 30 checks passed, lock, frozen and record included
(sign-off run 45). The figures below are those of sign-off run 51 and the clean rebuild's checks,
at commit 06ba69d (the same as sign-off run 44's).

| target | limit | measured | source |
|---|---|---|---|
| power at TT, func, workload | 44.0 mW (locked goal) | **38.84 mW** (release 1.4: 73.40 mW) | sign-off power, runs/lp1400_power_2.rst |
| in the logic (total less the macros) | 27.0 mW | 24.36 mW (29.90 mW) | sign-off power |
| in the macros, an estimate on the kit's models | none | 14.48 mW (43.50 mW) | sign-off power |
| setup, every mode, SS with 5% OCV | 0 ps or more | +23.9 ps in func, +35.7 ps in capture, +182.4 ps in shift | sign-off slack |
| hold, every mode, FF | 0 ps or more | +3.1 ps in shift at scan_in[3]; +9.9 ps in func, +15.5 ps in capture | sign-off slack |
| gating checks, controllers and the 63 gates | pass in func, shift and capture | 0 failed at SS and FF; worst gate enable +96.5 ps at SS (taps_active) | `make check-gating`, `make lp1400-gate-enables` |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | 278.0 ps, 319.9 ps | `make check-clock-tree` |
| skew behind the controllers, gated sinks included | 80 ps (plan 55 ps) | 32.3 ps, 40.7 ps | `make check-clock-tree` |
| port registers from their mean, SS and FF | 25 ps | tx 15.9, fb 14.4, hclk 5.7 ps | `make check-clock-tree` |
| SLVT share of cells | 35% | 6.2% | `make check-slvt` |
| static IR drop per rail, 2.1 mW a macro | 3% | VDD 1.29%, VSS 1.35% | sign-off ir |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| starting utilization | 52% within 0.5 point | 52.50% | `make check-utilization` |
| outline, pins, LEF | release 1.2's | die 155.52 x 99.09 um; LEF equal to release 1.2's (467 signal pins, 2 supply pins, 481 shapes) | sign-off frozen, `make lp1400-lef-check` |
| latencies, throughput | 13 and 5 cycles, 8 samples | 8 and 4 cycles, 8 samples every cycle | testbench workload run |
| two pulses at the far flops, routed delays | exactly 2, no runt | pass at 6 free far flops; narrowest tx_clk phase 355 ps | `make lp1400-netlist-pulses` |
| scan chains flushed on the routed netlist | 8 | 8 of 8, 6,905 flops | `tests/scan` |
| every register clock pin timed in shift | 7,082 | 7,082, no unconstrained endpoint | `make lp1400-shift-clocks` |
| hand-off read | pass | pass | `make lp1400-handoff-check` |
| four-state check with the gates in | pass | 8 of 8 seeds | `tests/xstate` |
| proofs | proved | synthesized netlist against release 1.2's RTL (gates as load enables) and both wrappers; final netlist against its RTL | `make lp1400-against-release`, `make lp1400-equivalence` |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| coverage, mutants | 90%; 85% and 70% | 98.7% lines, 97.6% branches; mutants 93.3% and 100% (one survivor in a macro gate's clock, caught by the edge comparison) | sign-off coverage, mutants |

Power before and after, by kind, class, unit, macro clock pin and register group, is in
runs/lp1400_power_1.rst (release 1.4) and runs/lp1400_power_2.rst (release 1.6); the macro share and
its 29.0 mW saving are estimates on the kit's typical-only models.

The tx_clk groups' gate enables at SS in func (capture gives the same figures):

| gate | enable's start point | setup | hold |
|---|---|---|---|
| taps_active (tap loader) | u_taps.active_row[6] | +96.5 ps | +375.5 ps |
| ref_control (reference capture) | u_tx_rst_sync.stage[2] | +128.0 ps | +328.6 ps |
| taps_copy (tap loader) | u_handover_cdc.dst_valid | +169.0 ps | +378.5 ps |
| ref_done_hold | u_ref_done_cdc.busy | +220.5 ps | +294.1 ps |
| tx_settings | u_tx_rst_sync.stage[2] | +228.4 ps | +254.5 ps |
| config_data | u_config_cdc.u_req_sync.stage[2] | +286.0 ps | +265.1 ps |
| ref_taps (reference capture) | u_ref_capture.take_taps | +298.0 ps | +294.7 ps |
| handover_data | u_handover_cdc.req_seen | +348.8 ps | +216.8 ps |

The ten least enable setup slacks beside release 1.5.1's at 833 ps are in runs/lp1400_layout_1.rst.

Open items of release 1.6:

| open item | figure | where |
|---|---|---|
| starting utilization at the bound | 52.495% against 52.5%, 0.6 um2 of margin; a change of the synthesis or its draws can cross it, and the first recovery is then the plan's (leave the nine smallest handshake and status groups ungated) | runs/lp1400_layout_1.rst |
| hold at a tester pin in shift | +3.1 ps at FF from scan_in[3] to the first flop of chain 3, a gated register; the flow's ECO stage read +11.1 ps with its own port constraints, so it did not repair it | runs/lp1400_layout_1.rst, doc/integration.rst |
| clock views before routing | the tree step and the check now read the same arrival, but placement estimates still differ from the check's M5 wire by up to 29 ps of insertion and 6 ps of skew after the tree | runs/lp1400_clock_views.rst |
| power figures on the macros | rest on the kit's typical-only models | runs/lp1400_power_2.rst |
| mutant survivor | the macro write gate's clock inverted, as for release 1.5.1, caught by the edge comparison | runs/lp1400_layout_1.rst |

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, which makes the coding on the DAC pins selectable for each
path (CTRL bits 4 and 5, two's complement or offset binary, kept through a tx reset so that the
pins rest at the coding's mid-scale). It is commit 79a0f9e (runs/release_3.rst). The ECO was
made on release 1.1's routed database: its RTL, model and bench changes are the patches in `eco/`,
which `make` applies to a copy, and `flow/eco1.tcl` adds the 52 cells of the netlist patch and 19
repair buffers in filler sites, with no start cell moved, resized or removed (runs/eco1.rst). The
clean rebuild, `make signoff` on a fresh clone of ec483bf with an empty build folder, built
release 1.1's database again (the same final DEF, sha256 4a97b16a...c4479a0) and then the ECO, and
the installed sign-off command gave **SIGNOFF PASS** to both: `signoff/txeq.toml` on release 1.1
and `signoff/txeq_eco1.toml` on release 1.2, in func, shift and capture at SS, TT and FF (sign-off
runs 20 and 21). The ECO's final DEF is the same file as that of the development run (sha256
ef0ffcf3...3d83d4). `signoff run signoff/txeq_eco1.toml --release` on the release commit gave
SIGNOFF PASS with the release bars as well (sign-off run 22, 30 checks passed). `make signoff` at
ec483bf exited 1, on the starting utilization below and on the hand-off read of the ECO, whose
script looked for the signed-off GDS under release 1.1's path. The script was mended in the release
commit, and the read then passed on the rebuild's views. The figures below are those of the
rebuild's ECO layout.

Release 1.2 is not clean in one project check. Its starting utilization is 52.52%, 0.02 point
over the bound of 52% within 0.5 point that the project's check holds, because the ECO's cells join
a frozen floorplan that stood at 52.45% (listed in `signoff/pending`).

The 1400 grade in release 1.2's slot, release 1.4, and the 1400 grade in its own outline, release 1.3, follow in sections of their own below.

Release 1.1 (commit b98526c, runs/release_2.rst) stays buildable and unchanged: `make` builds it
from the same files, and its figures stand in runs/release_2.rst.

These weaknesses remain. Apart from the starting utilization, none of them fails a check.

| open item | figure | where |
|---|---|---|
| starting utilization of release 1.2 | 52.52% against 52% within 0.5 point: release 1.1's floorplan (52.45%) with the patch's 9.1 um2 | runs/eco1.rst, signoff/pending |
| hresetn's assertion across a tx_clk edge | the shadow's clear is registered at one edge by design (review row E1), but no netlist run with the routed delays sweeps the fall across a period | doc/design_review.rst, runs/eco1.rst |
| dead gates of the ECO | six start gates lost their last load to the patch and stay in place, since an ECO removes no cell | runs/eco1.rst |
| chip lines and model slack | with the chip's lines the models time every reset, select and scan_out path as the block does, but their slack includes the block's insertion delay (64 to 242 ps more on the reset and select paths, up to 196 ps less on scan_out), and in capture the data ports are timed against scan_clk, which the block leaves untimed | doc/integration.rst, Path exceptions at the chip |
| pulse width at the far flops | the bench holds each phase to 48% of a period, not half: with the routed delays the narrowest phases are 410 ps (tx_clk) and 624 ps (fb_clk), 6.7 and 1 ps under half a period | runs/netlist_pulses.rst |
| checks left out on the stitched netlist | a shift replaces the state, so the test-mode run's checks of function in test mode (116) and the bus monitor's misses there (427) are left out with a note; sign-off's own gate-level runs rename the netlist, run without delays and cannot count edges at the far flops | runs/netlist_pulses.rst |
| mutant survivor 18 | `rtl/txeq_occ.sv:83` stuck at 1 is caught only by the extra bench that checks the controller leg rules at the mux leg pins; at a release sign-off counts the design's bench alone, which catches 29 of 30 | signoff/txeq.toml, runs/layout_4.rst |
| reset cases the bench does not reach | a reset that falls exactly at an acknowledge edge is answered OKAY in every simulation, so the ERROR outcome allowed there is not reached; only CAPTURE writes are aimed to the tick, and only one-pass updates at the write-back. A tx reset in the cycle of a coding bundle's load is accepted with either coding, and the two-edge step of the resting level is not checked | doc/design_review.rst, T2, T5, E2, E3 |
| sign-off's logic check | 37 of 22,204 compare points (in u_lms) rest on 20,000 random cycles, not on a proof; the project's own proof of the ECO's layout against the patched RTL passes | runs/eco1.rst |
| tx fast leg gating margin | +38.1 ps in capture at SS: the leg register is clocked at the end of the balanced tree while the mux leg sits at the clock pin | runs/layout_5.rst |
| constant and duplicate registers | releases 1.1 and 1.2 keep 40 register bits that serve no function (constant from reset or equal to another, in the feedback controller's write data and the prefilter's carries), because their synthesis keeps every register for the register check; the slot grade's synthesis found them, and release 1.5 lets them go | runs/g1400_slot_layout_1.rst |
| datapath placement | the equalizers do not place as two east-west bands, path A above path B, as the plan has them: path A's cells gather in the west half and path B's in the east (see the picture) | flow placement, runs/txeq_eco1.png |

Noticed and left alone: the DRC deck ran on 36 of 160 windows, and 27,459 markers in rules that
stock blocks break too were not judged; asap7 has no LVS deck, so metal was traced to the cells'
pins and no devices were extracted; the macros have typical-only views, so every figure through
them is an estimate.

### Targets and results of release 1.2

From the ECO layout of the clean rebuild (layout run 21, commit ec483bf), its sign-off run
(sign-off run 21) and the project's own checks on it. Release 1.1's figures are in
runs/release_2.rst.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | 0 ps or more | +33.3 ps (func and capture), +227.1 ps (shift) | sign-off slack |
| hold, every mode, FF | 0 ps or more | +16.0 ps (func), +9.9 ps (shift), +15.8 ps (capture) | sign-off slack |
| clock-gating checks of both controllers | pass in func, shift and capture | every gating pin timed in every mode | `make check-gating`, sign-off slack |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | tx_clk 246.6 ps, fb_clk 218.0 ps (latest sink); sign-off's worst mean arrival 219 ps | `make check-clock-tree`, sign-off clocks |
| clock skew | 80 ps | tx_clk 34.8 ps, fb_clk 32.0 ps over all sinks; sign-off 34.0 ps | `make check-clock-tree`, sign-off clocks |
| port registers from their mean | 25 ps | 3.9 ps (own check); 8.0 ps in sign-off, worst of all clocks | `make check-clock-tree`, sign-off clocks |
| clock pin slew at TT | 60 ps | 31.7 ps | sign-off clocks |
| SLVT share of cells | 35% | 2.0% | `make check-slvt` |
| starting utilization, outline | 52%, 1.6:1 | **52.52% (miss)**; core 151.20 x 94.77 um (1.595:1), die 155.52 x 99.09 um | `make check-utilization` with the patch |
| die area (goal frozen with the RTL) | 15,410.5 um2 | 15,410.5 um2 | sign-off goals |
| ECO: start cells moved, resized, removed; cells added | 0, 0, 0; 71 | 0, 0, 0; 71 (52 of the patch, 19 of the repair) | sign-off frozen and goals |
| pins | fixed by the pin plan | 467 pins at their planned places, edges and order; LEF equal to release 1.1's | `make eco1-check` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing, `make eco1-check` |
| static IR drop per rail | 3% | VDD 1.94%, VSS 2.15% | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins | 13 tx_clk cycles | 8 | testbench workload run |
| profile strobe to taps in effect | 5 tx_clk cycles | 4 | testbench workload run |
| two pulses per capture, no runt | exactly 2 | 2 in every window at the far flops of the ECO's netlist, with the routed delays and without; `tests/occ` 28 of 28 | `make eco1-netlist-pulses`, `tests/occ` |
| DAC coding | two's complement or offset binary per path, as the interface document states | each coding in every mode, changes in mid-traffic, tx resets and hresetn under each coding, CTRL in the first cycle after each reset; 10 deliberate RTL faults caught | bench test=coding and the reset runs |
| coverage, lines and branches | 90% | 98.8%, 98.2% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 (29 of 30 by the design's bench alone) | sign-off mutants |
| gate-level runs, synthesized and final netlist | every bench run | 24 of 24 | sign-off gatesim |
| scan chains | 8, each in one domain | 8 (623 to 1,000 flops, 6,943 in all), all flushed on the routed netlist | `tests/scan` |
| equivalence of the ECO's netlist with the patched RTL | proved | proved in two steps through the patched synthesis; sign-off equiv and rtl pass | `make eco1-equivalence` |
| hand-off views | read unchanged by the integrator's flow, with the chip's lines | pass, every mode and corner within 2.7 ps of sign-off; with the chip's lines every reset, select and scan_out path timed as the block times it; LEF equal to release 1.1's | `make eco1-handoff-check` |
| cells after synthesis | 66,000 at most | 33,532 (38,310 placed) | sign-off size |
| power at the workload, TT | none | 61.7 mW (37.4 mW counted in the macros) | sign-off power |

## 1400 grade in the release slot (release 1.4)

![Routed layout of the slot grade, cells coloured by unit](runs/txeq_1400_slot.png)

The slot grade is the 1400 grade (release 1.3's function, RTL, clocks, modes, port names and
budgets) in release 1.1's die, core, pin plan, macro row, power grid and feed points, so that the
chip takes its LEF abstract in place of release 1.2's with no other change to its floorplan or power
feed. It builds from the grade's copy of the sources with the grade's constraints, under its own
design file (`g1400/txeq_1400_slot.json`), flow variant (`flow/g1400_slot/`) and sign-off
configuration (`signoff/txeq_1400_slot.toml`, which includes the locked limits of that name and
freezes pins, pin order and outline against release 1.1's final layout), and is judged by release
1.2's testbench unchanged. Release 1.3's netlist fills release 1.1's core to 53.05% by the project's
check, so the slot grade takes back 113 um2 by the settings of synthesis and floorplan, with the RTL
unchanged: synthesis lets the 40 constant, duplicate and unread register bits go and keeps the best of
four draws, and the floorplan no longer repairs under ideal clocks a gating check that only the clock
tree closes (doc/specification.rst, section 1400 grade in the release slot; runs/g1400_slot_layout_1.rst).
Rows along the two rail spans below the feedback macros that lie far from the straps are kept
empty, since a clock buffer there drove the VDD drop to 3.09% in the first layout. The picture above
is `make slot`'s `build/g1400_slot/layout/final.png`.

Release 1.4 is the slot grade at commit 9df90ae (runs/release_5.rst). Its layout is
layout run 29 (runs/g1400_slot_layout_1.rst), signed off by sign-off run 27 with **SIGNOFF PASS** in
func, shift and capture at SS, TT and FF. The clean rebuild, `make signoff` on a fresh clone of
329ed13 with an empty build folder (layout run 30), built the final DEFs of release 1.1, ECO 1 and
release 1.3 again byte for byte (4a97b16a..., ef0ffcf3..., 3fbc50a9...) and the slot grade's as the
same file as run 29 (sha256 2b3a8b29...ebf76c4e). Sign-off passed release 1.1, ECO 1 and release
1.3, and on the slot grade every group but record, with every figure of run 27: that clone predates
the commit of the slot grade's row in runs/signoff.csv. `signoff run signoff/txeq_1400_slot.toml
--release` on the release commit 9df90ae gave SIGNOFF PASS, 30 checks passed, lock, frozen and
record among them (runs/release_5.rst). The figures below are those of layout run 30 and sign-off run 27, the
same layout.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | 0 ps or more | +20.1 ps (func), +27.2 ps (capture), +183.5 ps (shift) | sign-off slack |
| hold, every mode, FF | 0 ps or more | +9.6 ps (func), +12.4 ps (shift), +15.7 ps (capture) | sign-off slack |
| clock-gating checks of both controllers | pass in func, shift and capture | pass in every mode and corner; the tx fast leg +172.1 ps in capture at SS, 43.0 ps of hold at FF | `make check-gating`, sign-off slack |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | tx_clk 260.7 ps, fb_clk 234.9 ps (latest sink); sign-off's worst mean arrival 217.6 ps | `make check-clock-tree`, sign-off clocks |
| clock skew | 80 ps | tx_clk 41.7 ps and fb_clk 19.7 ps behind the controllers, 0.9 and 0.7 ps among the controllers' own registers at the root; sign-off 166.7 ps over all pins of a clock, from the controllers' own registers at the root to the end of the tree | `make check-clock-tree`, sign-off clocks |
| port registers from their mean | 25 ps | 7.3 ps (own check); 14.9 ps in sign-off, worst of all clocks | `make check-clock-tree`, sign-off clocks |
| clock pin slew at TT | 60 ps | 35.5 ps | sign-off clocks |
| SLVT share of cells | 35% | 7.4% | `make check-slvt` |
| starting utilization | 52% within 0.5 point | 52.26% (release 1.3's netlist would read 53.05% here) | `make check-utilization` |
| final utilization | none | 56.39%, 6,164.9 um2 of standard cells (release 1.3: 56.78%, 6,338.2 um2) | sign-off size |
| die area (locked goal) | 15,410.5 um2 | 15,410.5 um2, release 1.1's die and core | sign-off goals, floorplan check |
| pins and supply pins | release 1.2's LEF abstract | equal: outline, 467 signal pins, VDD and VSS on 7 M9 straps each, 481 pin shapes; the comparison fails on release 1.3's LEF (963 differences) | sign-off frozen, `make slot-lef-check`, `slot-lef-check-fails` |
| datapath bands | 90% of each equalizer in its band, formatter within 10 um of its pins | 100%, 100%; formatter A 8.5 um, B 8.1 um | `make check-bands` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing, floorplan check |
| static IR drop per rail, 2.1 mW per macro | 3% | VDD 2.29%, VSS 2.55%, fed at release 1.1's points | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins, profile strobe to taps | 13, 5 tx_clk cycles | 8, 4 | testbench workload run |
| two pulses per capture, no runt, at 1.4 GHz | exactly 2 | 2 in every window at the 11 far flops of the final netlist, with the routed delays and without; `tests/occ` 28 of 28 at 714 and 1,071 ps | `make slot-netlist-pulses`, `tests/occ` |
| pulse width at the far flops | 357 ps (half of 714) | narrowest tx_clk phase 355 ps, fb_clk 531 ps; the bench's bound is 48% of a period (342.7 ps) | `make slot-netlist-pulses` |
| coverage, lines and branches | 90% | 98.8%, 98.2% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | sign-off mutants |
| gate-level runs, synthesized and final netlist | every bench run | 24 of 24 | sign-off gatesim |
| scan chains | 8, each in one domain | 8, 6,905 flops in all, all flushed on the routed netlist | `tests/scan` |
| equivalence of the final netlist with the grade's RTL | proved | proved, through the slot grade's synthesis | `make slot-equivalence`, sign-off equiv and rtl |
| hand-off views | read unchanged by the integrator's flow, with the chip's lines | pass, every mode and corner within 4.9 ps of sign-off; with the chip's lines at the grade's periods every reset, select and scan_out path timed as the block times it; release 1.1's pin table holds | `make slot-handoff-check` |
| cells after synthesis | 72,000 at most | 33,000 (39,413 placed) | sign-off size |
| power at the workload, TT | none | 73.4 mW (43.5 mW in the macros) | sign-off power |

These remain open for the slot grade:

| open item | figure | where |
|---|---|---|
| pulse width at the far flops | the narrowest tx_clk phase is 355 ps, 2 ps under half of 714 ps; the bench holds each phase to 48% of a period, as for releases 1.1 and 1.3 | runs/g1400_slot_layout_1.rst |
| chip's reset length at 400 MHz | as for release 1.3: fb_rst_n for 10 fb_clk cycles rests on the specification's derivation, since the testbench runs hclk at 2.142 ns | doc/specification.rst, doc/design_review.rst H5 |
| power above the grid's basis | 73.4 mW against the 70 mW per block on which the integration notes' grid figures rest; the drop still passes at release 1.1's feed points. A chip on the 70 mW grid takes release 1.6 (38.8 mW) instead | doc/integration.rst, Power plan |
| spare cells | none: a later fix changes base layers, as ECO 1 did (review rows S1 to S4) | doc/design_review.rst |

## Speed grade 1400 in its own outline (release 1.3)

![Routed layout of the 1400 grade, cells coloured by unit](runs/txeq_1400.png)

The 1400 grade is release 1.2's function, bit for bit, at tx_clk 1.4 GHz (714 ps, 11.2 GS/s), with
fb_clk at 1,071 ps to keep the 3:2 ratio that the adaptation's sample pairing needs. It is built
from a copy of ECO 1's patched sources with no RTL change of its own, under its own design file
(`g1400/txeq_1400.json`), constraints (`constraints/g1400/`), flow variant (`flow/g1400/`) and
sign-off configuration (`signoff/txeq_1400.toml`, which includes the locked limits of that name),
and is judged by release 1.2's testbench unchanged. Its synthesis does not fit release 1.1's outline
at 52% (52.88%), so it has its own outline, 156.816 x 99.63 um, with every pin on its release edge
and in its release order at a position scaled with the die. Below the macro row each path's
equalizer and formatter are placed as an east-west band, path A's above path B's, from the input
and prefilter at the west pins to each formatter beside its DAC pins, and the clock controllers'
registers hang on the clock root (doc/specification.rst, section Speed grade 1400). The picture
above is `make g1400`'s `build/g1400/layout/final.png`.

Release 1.3 is the grade at commit c992429 (runs/release_4.rst). Its layout is layout run 26
(runs/g1400_layout_1.rst). The clean rebuild, `make signoff` on a fresh clone of c7411fc with an
empty build folder (layout run 27), built release 1.1 and ECO 1 again byte for byte and the grade's
layout again as the same final DEF (sha256 3fbc50a9...db35ab7), and the installed sign-off command
gave **SIGNOFF PASS** to all three configurations, `signoff/txeq_1400.toml` in func, shift and
capture at SS, TT and FF with the figures of sign-off run 25. `signoff run
signoff/txeq_1400.toml --release` on the release commit gave SIGNOFF PASS, 30 checks passed. The
figures below are those of layout run 27, and sign-off's are those of sign-off run 25. Sign-off's
clock latency and skew, which runs/signoff.csv does not record, are read from the release run's
report on the same layout, which repeats every figure that run 25 recorded. No stage was split: the
time came from synthesis and repair choosing SLVT for the critical cells and from the placement by
data flow.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | 0 ps or more | +20.3 ps (func), +23.5 ps (capture), +183.9 ps (shift) | sign-off slack |
| hold, every mode, FF | 0 ps or more | +14.7 ps (func), +13.3 ps (shift), +13.9 ps (capture) | sign-off slack |
| clock-gating checks of both controllers | pass in func, shift and capture | pass in every mode and corner; the tx fast leg +171.8 ps in capture at SS, 43.3 ps of hold at FF | `make check-gating`, sign-off slack |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | tx_clk 246.3 ps, fb_clk 235.4 ps (latest sink); sign-off's worst mean arrival 208 ps | `make check-clock-tree`, sign-off clocks |
| clock skew | 80 ps | tx_clk 23.8 ps and fb_clk 23.6 ps behind the controllers, 0.4 and 0.3 ps among the controllers' own registers at the root; sign-off 170.3 ps over all tx_clk pins, from the controller's own registers at the root to the end of the tree (12.3 ps behind it, in capture) | `make check-clock-tree`, sign-off clocks |
| port registers from their mean | 25 ps | 7.0 ps (own check, SS); 9.3 ps in sign-off, worst of all clocks | `make check-clock-tree`, sign-off clocks |
| clock pin slew at TT | 60 ps | 37.1 ps | sign-off clocks |
| SLVT share of cells | 35% | 9.7% | `make check-slvt` |
| starting utilization, outline | 52% within 0.5 point, 1.6:1 | 52.30% (52.13% by the floorplan's count); core 152.496 x 95.31 um (1.600:1) | `make check-utilization` |
| die area (goal frozen with the RTL) | 15,623.6 um2 | 15,623.6 um2 | sign-off goals |
| pins | release 1.1's edges and order | 467 pins, 0 changes of order; each at its scaled place | sign-off frozen, floorplan check |
| datapath bands | 90% of each equalizer in its band, formatter within 10 um of its pins | 100%, 100%; formatter A 8.5 um, B 8.2 um (release 1.1: 53.9%, 72.7%, 88.7 um, 5.8 um) | `make check-bands` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing, floorplan check |
| static IR drop per rail, 2.1 mW per macro | 3% | VDD 2.32%, VSS 2.38% | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins, profile strobe to taps | 13, 5 tx_clk cycles | 8, 4 | testbench workload run |
| two pulses per capture, no runt, at 1.4 GHz | exactly 2 | 2 in every window at the 14 far flops of the final netlist, with the routed delays and without; `tests/occ` 28 of 28 at 714 and 1,071 ps | `make g1400-netlist-pulses`, `tests/occ` |
| pulse width at the far flops | 357 ps (half of 714) | narrowest tx_clk phase 355 ps, fb_clk 532 ps; the bench's bound is 48% of a period (342.7 ps) | `make g1400-netlist-pulses` |
| coverage, lines and branches | 90% | 98.8%, 98.2% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | sign-off mutants |
| gate-level runs, synthesized and final netlist | every bench run | 24 of 24 | sign-off gatesim |
| scan chains | 8, each in one domain | 8 (623 to 998 flops, 6,945 in all), all flushed on the routed netlist | `tests/scan` |
| equivalence of the final netlist with the grade's RTL | proved | proved | `make g1400-equivalence`, sign-off equiv and rtl |
| hand-off views | read unchanged by the integrator's flow, with the chip's lines | pass, every mode and corner within 4.0 ps of sign-off; with the chip's lines at the grade's periods every reset, select and scan_out path timed as the block times it | `make g1400-handoff-check` |
| cells after synthesis | 72,000 at most | 33,919 (40,566 placed) | sign-off size |
| power at the workload, TT | none | 74.2 mW (43.5 mW in the macros) | sign-off power |

These remain open for the grade:

| open item | figure | where |
|---|---|---|
| pulse width at the far flops | the narrowest tx_clk phase is 355 ps, 2 ps under half of 714 ps; the bench holds each phase to 48% of a period, as for release 1.1 | runs/g1400_layout_1.rst |
| chip's reset length at 400 MHz | the grade asks fb_rst_n for 10 fb_clk cycles because the chip's hclk is 2.5 ns; the testbench runs hclk at 2.142 ns and cannot show the chip's case | doc/specification.rst, doc/design_review.rst H5 |
| LEF is no drop-in | the grade's outline and pin positions differ from release 1.2's, so the chip must take the grade's LEF and pin table | doc/integration.rst, doc/integration_pins_1400.rst |

## Building

| command | what it does |
|---|---|
| `make -f scripts/ci.mk ci` | the test command, in three lanes side by side, 30 steps (897 s on this machine beside other runs, runs/ci_times.rst). Release 1.1's lane: the flow through global placement, sign-off's early constraint check on the placed DEF and the scan tests. Release 1.6's lane: its flow through global placement in release 1.1's outline and sign-off's early check on its placed DEF. The third lane: sign-off's function group with coverage and mutants, the lock, design and bench groups of ECO 1's, the 1400 grade's, the slot grade's, release 1.5.1's and release 1.6's configurations on their patched copies, the RTL tests, release 1.5.1's edge comparison with release 1.2's RTL and its proof against release 1.2's RTL, and then, as each placement ends, the placed-design checks and the equivalence proofs of both placed netlists, the starting-utilization, band and floorplan checks of release 1.6, each shown failing once on a bad input. The own flows of releases 1.3, 1.4 and 1.5.1 are left to `make signoff`. It ends with a line `N passed, N failed`. `bash .ci/run`, the landing check, installs what the scripts need and runs it |
| `make` | every stage to GDS, the hand-off views under `build/flow/views/` and the picture `build/flow/final.png`, of which runs/txeq_final.png is a copy |
| `make synth`, `floorplan`, `place`, `cts`, ... | one stage of the flow; each saves its database under `build/flow/` and is redone only when the content of its inputs changes |
| `make signoff` | rebuilds release 1.1 to GDS and the hand-off views, ECO 1 on it and release 1.5.1, and beside them the 1400 grade, the slot grade and release 1.6, then runs each configuration's whole sign-off in turn (`txeq`, `txeq_eco1`, `txeq_1400`, `txeq_1400_slot`, `txeq_lp`, `txeq_1400_lp`), with the project's own checks and the reading of the hand-off of each layout alongside the next sign-off (the own checks of releases 1.5.1 and 1.6 beside their own sign-off), and release 1.6's hand-off read and power table last |
| `make lp1400`, `lp1400-synth`, `lp1400-place`, ... | release 1.6's copy of the sources (`lp1400-sources`: ECO 1's patches and `lp/lp_rtl.patch`), its stages to GDS, its views and picture under `build/lp1400/` |
| `make lp1400-signoff`, `lp1400-own-checks`, `lp1400-handoff-check`, `lp1400-far-flops`, `lp1400-power-table`, `lp1400-against-release` | release 1.6's sign-off, the project's checks on its final layout (those of release 1.5.1 at the grade's periods, with the shift clock check and the gate enable report and their failing twins), the hand-off read with the grade's chip lines, its committed far-flop list, its power table and the proof of its synthesized netlist against release 1.2's RTL |
| `make lp1400-shift-clocks`, `lp1400-gate-enables`, `lp1400-handoff-times`, `lp1400-handoff-check-fails`, `lp1400-handoff-check-exceptions-fails` | the same reads as release 1.5.1's on release 1.6's views, with their failing twins |
| `make lp`, `lp-synth`, `lp-place`, ... | release 1.5.1's copy of the sources (`lp-sources`: ECO 1's patches and `lp/lp_rtl.patch`), its stages to GDS, its views and picture under `build/lp/` |
| `make lp-signoff`, `lp-own-checks`, `lp-handoff-check`, `lp-far-flops`, `lp-power-table` | release 1.5.1's sign-off, the project's checks on its final layout (those of the slot grade, the proof against release 1.2's RTL, the edge comparison, the shift clock check and the gate enable report, with their failing twins), the hand-off read with release 1.1's pin table, its committed far-flop list, and its power table by kind, class, unit, register group and macro clock pin |
| `make lp-shift-clocks`, `lp-gate-enables`, `lp-handoff-times` | every register clock pin clocked with a rising edge in shift and no endpoint unconstrained on the delivered views (`-fails` with scan_en held at the port); the setup and hold of the 63 gates' enables in each mode at SS and FF with the ten least setup slacks (`-fails` with a gate that is not in the netlist); the wall time of each step of the hand-off read in shift on release 1.5.1's and release 1.2's views |
| `make lp-handoff-check-fails`, `lp-handoff-check-exceptions-fails` | the hand-off read on release 1.5.1's views failing on a renamed LEF pin and on chip lines without the reset bound |
| `make lp-against-release`, `lp-against-release-fails` | release 1.5's synthesized netlist proved against release 1.2's RTL with each group gate read as a load enable, each macro wrapper with its model proved against release 1.2's, and both proofs finding a changed copy different |
| `make lp-edge-check`, `lp-edge-check-fails` | every bench run on release 1.2's and release 1.5's RTL with the same seed, requiring an edge at each gate wherever release 1.2 loads its group or enables its macro port and none at a macro gate while its enable is low, and the same check failing on eleven broken copies |
| `make g1400`, `g1400-synth`, `g1400-place`, ... | the 1400 grade's copy of the sources (`g1400-sources`), its stages to GDS, its views and picture under `build/g1400/` |
| `make g1400-signoff`, `g1400-own-checks`, `g1400-handoff-check` | the grade's sign-off, the project's checks on its final layout (equivalence, clock tree, gating, SLVT, utilization, bands, floorplan, `tests/occ` at 714 and 1,071 ps, the four-state check, the scan flush and the netlist pulses) and the hand-off read with the chip's lines at the grade's periods |
| `make g1400-far-flops`, `g1400-pin-table` | the grade's committed far-flop list and pin table, rewritten from its layout |
| `make slot`, `slot-synth`, `slot-place`, ... | the slot grade's stages to GDS, its views and picture under `build/g1400_slot/`, from the grade's copy of the sources |
| `make slot-signoff`, `slot-own-checks`, `slot-handoff-check`, `slot-far-flops` | the slot grade's sign-off, the project's checks on its final layout (those of the 1400 grade, and the LEF comparison with release 1.2's, `slot-lef-check`, with its failing run on release 1.3's LEF, `slot-lef-check-fails`), the hand-off read with release 1.1's pin table, and its committed far-flop list |
| `make eco1-sources`, `eco1-synth`, `eco1-patch`, `eco1` | the patches of `eco/` applied to a copy of the RTL, model and bench, its synthesis, the netlist patch against release 1.1's final netlist, and the ECO's layout, GDS, views and picture under `build/eco1/` |
| `make eco1-own-checks`, `eco1-handoff-check` | the project's checks and the hand-off read on the ECO's layout |
| `make handoff-check` | reads the hand-off views as the channel integrator's flow would, on the kit's files alone, and compares each mode's and corner's slack with the sign-off report; `make handoff-check-fails` shows it failing on a renamed pin. `make signoff` runs it last |
| `make pin-table` | writes the outline and pin tables of the integration notes from the LEF abstract |
| `make equivalence`, `make checks` | the equivalence proof and the target checks that sign-off does not measure |
| `make netlist-pulses`, `make far-flops` | the bench's test-mode run on the final netlist with the routed delays, counting the clock edges at the flops near the far end of each tree (`netlist-pulses-fails` shows the count failing), and the committed list of those flops rewritten from the layout |
| `bash tests/occ/run.sh`, `tests/xstate/run.sh`, `tests/scan/run.sh` | the clock controller simulation, the four-state reset check and the scan shift simulation |

`build/` may be a link to a folder elsewhere, so that a fresh checkout starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which judges release 1.1 from
`signoff/txeq.toml`, release 1.2 from `signoff/txeq_eco1.toml`, the 1400 grade from
`signoff/txeq_1400.toml`, the slot grade from `signoff/txeq_1400_slot.toml` and release 1.5.1 from
`signoff/txeq_lp.toml` and release 1.6 from `signoff/txeq_1400_lp.toml`, each with its locked
limits.
Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs; the layout runs OpenROAD-flow-scripts for ASAP7
with the team's floorplan, power grid, scan, clock tree and repair scripts in `flow/`. Verilator,
OpenROAD and KLayout do the rest.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.1, one module per file |
| `eco/` | ECO 1: the RTL and bench patches that make applies to a copy, and the design file of the patched copy |
| `g1400/` | the design files and far-flop lists of the 1400 grade and the slot grade; `constraints/g1400/` holds their constraints, `flow/g1400/` and `flow/g1400_slot/` their flow variants |
| `lp/` | release 1.5.1: its RTL patch, the list of its clock gates with their registers and enables, its design file and far-flop list; `constraints/lp/` holds its constraints, `flow/lp/` its flow variant |
| `lp1400/` | release 1.6: its design file and far-flop list; `constraints/lp1400/` holds its constraints, `flow/lp1400/` its flow variant |
| `macros/` | behavioural models of the two kit memories, under the kit's pin names |
| `model/`, `tb/` | the reference model and the self-checking top-level testbench |
| `tests/` | the clock controller simulation, the four-state reset check, the scan shift simulation, the netlist run with the routed delays and release 1.5's edge comparison (`tests/gating/`); `tests/cases/` holds the project's own test inputs |
| `constraints/` | the SDC of each mode (func, shift, capture) and of the flow |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks of the layout and of the targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of release 1.1 (`txeq.toml`), ECO 1 (`txeq_eco1.toml`), the 1400 grade (`txeq_1400.toml`), the slot grade (`txeq_1400_slot.toml`), release 1.5.1 (`txeq_lp.toml`) and release 1.6 (`txeq_1400_lp.toml`), the locked limits and the pending list |
| `doc/`, `runs/` | the specification and the run records |
