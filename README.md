# Quillback-TXEQ

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter, built in ASAP7 for 1.2 GHz and in grades for 1.4 GHz. It takes eight 16-bit samples
every tx_clk cycle, splits them into two 4-sample paths for DACs clocked on quadrature phases (path
B half an input sample later), equalizes each path with a 4-tap adaptive FIR and formats the result
for the DACs. A capture unit, an LMS engine and an AHB-Lite register block adapt the taps. The block
is one flat level, top module `txeq`, with six SRAM macros, and is placed once in each of the chip's
four channels.

![Routed layout of release 1.6.2 (layout run 46), cells coloured by unit, clock and repair buffers grey](runs/release_10_txeq_1400_lp.png)

## Configurations

Releases 1.1.1 to 1.6.2 (commit 482d188) are the six configurations with one RTL repair: fb
and tx take a partner's link reset through a synchronizer of their own and each handshake's outputs
through a flop that no link reset clears, and STATUS reports passes_done and an update's outcome as
the interface document states. The figures in this README come from layout run 46 (`make signoff`
on a fresh clone of 7502917, whose layout inputs the release commit keeps), sign-off runs 61 to 66
and the project's checks on each layout (runs/release_10.rst). Release 1.6.2's release run (sign-off
run 67, `--release`, with the lock) gave SIGNOFF PASS. The commits after 482d188 change documents and
records only (97c6a4e: the interface document's capture flag window, reset edges and hand-over word).

| configuration | release | what it is | tx_clk, fb_clk | die, LEF | power at TT | sign-off run | state |
|---|---|---|---|---|---|---|---|
| `txeq` | 1.1.1 | the block as specified | 833, 1,250 ps | 155.52 x 99.09 um | 61.7 mW | 61 | SIGNOFF PASS |
| `txeq_eco1` | 1.2.1 | 1.1.1 with ECO 1 (selectable DAC coding) | 833, 1,250 ps | LEF equal to 1.1.1's | 61.8 mW | 62 | SIGNOFF PASS, one listed miss |
| `txeq_1400` | 1.3.1 | 1400 grade in its own outline | 714, 1,071 ps | 156.816 x 99.63 um, own LEF | 73.4 mW | 63 | SIGNOFF PASS |
| `txeq_1400_slot` | 1.4.1 | 1400 grade in 1.2.1's slot | 714, 1,071 ps | LEF equal to 1.2.1's | 73.8 mW | 64 | SIGNOFF PASS |
| `txeq_lp` | 1.5.2 | 1.2.1 with 63 clock gates | 833, 1,250 ps | LEF equal to 1.2.1's | 33.7 mW | 65 | SIGNOFF PASS |
| `txeq_1400_lp` | 1.6.2 | 1.5.2's RTL at the 1400 grade's clocks | 714, 1,071 ps | LEF equal to 1.2.1's | 38.9 mW | 66 | SIGNOFF PASS, one listed miss |

Each replaces the release of its configuration before the repair (1.1 to 1.6, whose commits the
[release notes](doc/release_notes.rst) list with their build, targets tables and records). Power and
IR drop rest in part on the kit's typical-only macro models, so they are estimates.

## Targets and results

| figure (specification) | 1.1.1 | 1.2.1 | 1.3.1 | 1.4.1 | 1.5.2 | 1.6.2 |
|---|---|---|---|---|---|---|
| setup at SS, func, shift, capture (ps) | +81.2, +238.8, +85.4 | +59.9, +238.8, +59.9 | +23.1, +184.6, +23.2 | +15.3, +182.4, +28.7 | +31.1, +236.4, +34.4 | +21.6, +181.1, +35.3 |
| hold at FF, func, shift, capture (ps) | +11.3, +11.0, +12.3 | +11.5, +10.9, +12.4 | +14.2, +12.9, +14.2 | +12.3, +11.3, +15.7 | +15.6, +11.4, +15.1 | +9.8, +11.3, +16.4 |
| tx_clk, fb_clk insertion at SS (ps) | 237.8, 218.4 | 237.9, 218.4 | 237.3, 238.6 | 251.7, 243.8 | 271.3, 333.8 | 279.4, 319.4 |
| skew behind the controllers (ps) | 32.1, 18.6 | 32.1, 18.5 | 23.3, 24.5 | 24.0, 25.8 | 43.0, 61.0 | 53.1, 45.7 |
| port registers from their mean (ps) | 5.8 | 5.7 | 5.3 | 7.8 | 22.7 | 14.0 |
| SLVT share | 4.1% | 4.1% | 7.3% | 9.9% | 5.0% | 6.7% |
| starting utilization | 52.50% | **52.59%** | 52.07% | 52.47% | 52.44% | **52.76%** |
| static IR drop, VDD, VSS (%) | 1.98, 2.21 | 1.98, 2.21 | 2.32, 2.38 | 2.29, 2.55 | 1.01, 1.04 | 1.32, 1.16 |
| power at TT (macros), mW | 61.67 (37.38) | 61.80 (37.38) | 73.38 (43.50) | 73.77 (43.50) | 33.71 (12.52) | 38.85 (14.47) |
| cells after synthesis, placed | 33,427, 38,463 | 33,163, 38,568 | 33,592, 39,523 | 33,273, 39,837 | 32,965, 42,569 | 33,199, 41,474 |
| mutants killed | 96.7% | 96.7% | 96.7% | 96.7% | 96.7% | 96.7% |
| sign-off | PASS | PASS | PASS | PASS | PASS | PASS |

The limits are the specification's: setup and hold of 0 ps or more, insertion at most 350 ps, skew
at most 80 ps, port registers within 25 ps of their mean, SLVT at most 35% of cells, starting
utilization 52% within half a point, static IR drop at most 3% per rail. Every configuration routes
signals on M2 to M7 in a core of 1.6:1 (1.595:1 in release 1.1.1's outline) and passes DRC, LVS and
the router with no marker. Each meets both latency bounds (8 of 13 and 4 of 5 tx_clk cycles) at 8
samples a cycle, passes the gating checks in all three modes, and gives exactly two pulses per
capture at the far flops with the routed delays. The STATUS bench and the link reset bench pass on
every configuration and fail on the RTL before the repair.

## Open items

| open item | figure | where |
|---|---|---|
| `eco1-utilization` (signoff/pending) | 1.2.1 starts at 52.59%: 1.1.1's frozen floorplan (52.50%) with the patch's 12.8 um2 | runs/release_10.rst |
| `lp1400-utilization` (signoff/pending) | 1.6.2 starts at 52.76%, 37 um2 over the bound: the repair's 10 um2 and the synthesis's draw, after the area goal took back 41 um2 | runs/release_10.rst |
| 1.1.1 start at the bound | 52.50% (52.496%), 0.5 um2 under 52.5% | runs/release_10.rst |
| one output flop on the handshakes into fb and tx | a link reset that asserts at its edge can leave it metastable for its loads; the register block has two; a second flop on fb-bound outputs would lengthen buffer reads past the documented 9 or 10 wait states | Design Review, K1 |
| committed far-flop lists | those of releases 1.1 to 1.6; the netlist check reads each layout's own list and prints that the committed one differs (tb/ is locked) | tests/README.rst |
| flow's shift reference pin | the ECO, tree and global-route steps choose shift's reference pin for the port budgets on scenes without wires (release 1.6's ECO stage read +15.5 ps where sign-off read +3.1 ps); the fix is written down and was not part of this repair; 1.6.2 reads +11.3 ps of shift hold at FF | runs/lp1400_scan_in_hold.rst |
| flow's and check's clock views | measured on releases 1.5.1 and 1.6: the tree step read up to 50 ps less spread; placement estimates differ by up to 29 ps of insertion and 6 ps of skew; the flow's port lines read as the check does, means 1.5 to 10.5 ps earlier | runs/lp_layout_1.rst, runs/lp1400_clock_views.rst, runs/port_report_reading.rst |
| delivered SPEF | on release 1.5.1 up to 7.5 ps less setup than sign-off from about 4% more load (tolerance 10 ps); not read again on 1.5.2 | runs/lp_shift_1.rst |
| pulse width at the far flops | narrowest phase with routed delays 411 to 412 and 621 to 623 ps at 833 ps (1.1.1, 1.2.1, 1.5.2), up to 6 and 4 ps under half; 355 and 530 ps at 714 ps (1.3.1, 1.4.1), 2 and 6 ps under; the bench holds 48% | runs/release_10.rst |
| chip reset length, 1400 grades | fb_rst_n 10 fb_clk cycles for a 2.5 ns hclk; the bench runs hclk at 2.142 ns | Design Review, H5 |
| power above the 70 mW grid | 1.3.1 73.4 mW, 1.4.1 73.8 mW; 1.6.2 takes 38.9 mW | Integration Notes, Power plan |
| LEF of 1.3.1 | not a drop-in for 1.2.1's | Integration Notes, Speed grade 1400 |
| macro power | estimates on typical-only models | runs/lp_power_2.rst, runs/lp1400_power_2.rst |
| hold selection kept, 1.5.2 and 1.6.2 | about 79 um2 stay, so 1.5.2 starts at 52.44%, not about 51.5%; without it scan_capture failed (111 errors) | Specification, Register groups |
| one-bit handshake bundles | four keep the free clock, one lint warning | runs/lp_power_1.rst |
| mutant survivors | in every configuration a macro clock pin driven inverted, which zero-delay simulation cannot tell (caught in 1.5.2 and 1.6.2 by the edge comparison); `~commit_pend` stuck at 0 in `pick_wb`, which needs a commit waiting while a write-back request arrives and is unreachable with one commit and one write-back outstanding; `rb_req_valid` stuck at 1 as rb_word's load, equivalent since the bundle holds between events (1.1.1 to 1.4.1) | runs/release_10.rst |
| hresetn across a tx_clk edge | no routed-delay run sweeps it | Design Review, E1 |
| ECO dead gates | six in ECO 1 on release 1.1; not counted in 1.2.1's patch | runs/eco1.rst |
| chip lines and model slack | measured on releases 1.1 to 1.6: 64 to 242 ps more on reset and select paths, up to 196 ps less on scan_out | Integration Notes, Path exceptions at the chip |
| checks left out on the stitched netlist | 116 test-mode checks, 427 bus-monitor misses (release 1.1's run) | runs/netlist_pulses.rst |
| reset cases not reached | ERROR at an acknowledge edge, coding bundle load; the link reset bench leaves out falls before a CAPTURE's OKAY, LMS write-backs, the configuration reload and metastability | Design Review, T2, T5, E2, E3; runs/release_10.rst |
| sign-off logic check | 37 of 22,243 compare points (1.1.1, 22,288 in 1.2.1, 22,241 in 1.5.2) rest on 20,000 random cycles, all in u_lms | sign-off runs 61, 62, 65 |
| unused registers, 1.1.1 and 1.2.1 | 40 constant or duplicate bits | runs/g1400_slot_layout_1.rst |
| datapath placement, 1.1.1 and 1.2.1 | not in bands | runs/txeq_eco1.png |
| spare cells | none | Design Review, S1 to S4 |
| noticed | the tree builder counts a gate 262 ps early as skew; DRC stock markers unjudged; no LVS deck; macro views typical only | release notes |

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make -f scripts/ci.mk ci`, 36 steps in three lanes, ending `N passed, N failed` |
| `make CONFIGURATION=txeq_1400_lp` | one configuration to GDS, views and picture under `build/txeq_1400_lp/` (default `txeq`) |
| `make CONFIGURATION=txeq_1400_lp own-checks` | the project's checks on its layout; `handoff-check` reads its hand-off views |
| `make CONFIGURATION=txeq_1400_lp configuration-signoff` | its sign-off, own checks and hand-off read alone |
| `make signoff` | rebuilds all six, runs sign-off and every project check and hand-off read |

The targets of each configuration are listed in the release notes, section Rebuilding and checking
a release. Sign-off is the installed `signoff` command, which the project needs, configured in
`signoff/NAME.toml` with the locked `signoff/NAME.limits.toml`. The tools of synthesis, layout,
simulation and equivalence, their versions and the step each runs are in
[tools/README.rst](tools/README.rst). The layout runs OpenROAD-flow-scripts for ASAP7 with the team's
scripts in `flow/`, and Verilator, OpenROAD and KLayout do the rest.

## Repository

| folder | contents |
|---|---|
| `rtl/` | release 1.1.1's SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `macros/` | behavioural models of the two kit memories |
| `eco/` | ECO 1's RTL and bench patches and design file |
| `g1400/` | design files and far-flop lists of releases 1.3 and 1.4 |
| `lp/` | the low-power RTL patch, clock gate list, design file and far-flop list |
| `lp1400/` | release 1.6.2's design file and far-flop list |
| `constraints/` | the SDC of each mode, with the numbers of each configuration |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and view scripts, and `flow/NAME/` settings |
| `scripts/` | the project's own checks and CI |
| `tests/` | controller, four-state, STATUS, link reset, scan, netlist and edge tests; `tests/cases/` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the run tables and records |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
