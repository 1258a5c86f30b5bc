# Quillback-TXEQ

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter, built in ASAP7 for 1.2 GHz and in grades for 1.4 GHz. It takes eight 16-bit samples
every tx_clk cycle, splits them into two 4-sample paths for DACs clocked on quadrature phases (path
B half an input sample later), equalizes each path with a 4-tap adaptive FIR and formats the result
for the DACs. A capture unit, an LMS engine and an AHB-Lite register block adapt the taps. The block
is one flat level, top module `txeq`, with six SRAM macros, and is placed once in each of the chip's
four channels.

![Routed layout of release 1.6 (layout run 42), cells coloured by unit, clock and repair buffers grey](runs/txeq_1400_lp.png)

## Configurations

Release 1.6.1 (commit accc6a6) builds all six configurations from one flow, one set of constraints
and one Makefile, with every final DEF as released. The figures in this README come from its clean
rebuild: layout run 44 (runs/release_9.rst), sign-off runs 52 to 57, and the project's checks on each
layout. They equal those of release 1.6's clean rebuild (layout run 43, sign-off runs 46 to 51).

| configuration | release | what it is | commit | tx_clk, fb_clk | die, LEF | power at TT | sign-off run | state |
|---|---|---|---|---|---|---|---|---|
| `txeq` | 1.1 | the block as specified | b98526c | 833, 1,250 ps | 155.52 x 99.09 um | 61.6 mW | 52 | SIGNOFF PASS |
| `txeq_eco1` | 1.2 | 1.1 with ECO 1 (selectable DAC coding) | 79a0f9e | 833, 1,250 ps | LEF equal to 1.1's | 61.7 mW | 53 | SIGNOFF PASS, one listed miss |
| `txeq_1400` | 1.3 | 1400 grade in its own outline | c992429 | 714, 1,071 ps | 156.816 x 99.63 um, own LEF | 74.2 mW | 54 | SIGNOFF PASS |
| `txeq_1400_slot` | 1.4 | 1400 grade in 1.2's slot | 9df90ae | 714, 1,071 ps | LEF equal to 1.2's | 73.4 mW | 55 | SIGNOFF PASS |
| `txeq_lp` | 1.5.1 | 1.2 with 63 clock gates | e8bb58b | 833, 1,250 ps | LEF equal to 1.2's | 33.3 mW | 56 | SIGNOFF PASS |
| `txeq_1400_lp` | 1.6 | 1.5's RTL at the 1400 grade's clocks | 06ba69d | 714, 1,071 ps | LEF equal to 1.2's | 38.8 mW | 57 | SIGNOFF PASS |

Power and IR drop rest in part on the kit's typical-only macro models, so they are estimates. Each
release, its build, targets tables and records are described in the
[release notes](doc/release_notes.rst).

## Targets and results

| target (specification) | limit | 1.1 | 1.2 | 1.3 | 1.4 | 1.5.1 | 1.6 |
|---|---|---|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | ≥ 0 ps | +33.0 | +33.3 | +20.3 | +20.1 | +31.0 | +23.9 |
| hold, every mode, FF | ≥ 0 ps | +11.4 | +9.9 | +13.3 | +9.6 | +9.9 | +3.1 |
| tx_clk, fb_clk insertion, SS | 350 ps | 246.6, 218.0 | 246.6, 218.0 | 246.3, 235.4 | 260.7, 234.9 | 312.3, 308.2 | 278.0, 319.9 |
| skew behind the controllers | 80 ps | 24.2, 20.0 | 24.1, 19.9 | 23.8, 23.6 | 41.7, 19.7 | 67.6, 49.1 | 32.3, 40.7 |
| port registers from their mean | 25 ps | 4.7 | 3.9 | 7.0 | 7.3 | 22.6 | 15.9 |
| SLVT share of cells | 35% | 2.0% | 2.0% | 9.7% | 7.4% | 4.5% | 6.2% |
| starting utilization | 52% ± 0.5 point | 52.45% | **52.52%** | 52.30% | 52.26% | 52.40% | 52.50% |
| static IR drop, VDD, VSS | 3% | 1.94, 2.15 | 1.94, 2.15 | 2.32, 2.38 | 2.29, 2.55 | 1.00, 1.03 | 1.29, 1.35 |

Every configuration routes signals on M2 to M7 in a core of 1.6:1 (1.595:1 in release 1.1's
outline) and passes DRC, LVS and the router with no marker. Each meets both latency bounds (8 of 13
and 4 of 5 tx_clk cycles) at 8 samples a cycle, passes the gating checks in all three modes, and
gives exactly two pulses per capture at the far flops with the routed delays.

## Open items

| open item | figure | where |
|---|---|---|
| `eco1-utilization` (signoff/pending) | release 1.2 starts at 52.52%: 1.1's frozen floorplan (52.45%) with the patch's 9.1 um2 | runs/eco1.rst |
| 1.6 start at the bound | 52.495%, 0.6 um2 under 52.5% | runs/lp1400_layout_1.rst |
| hold at scan_in[3], 1.6 | +3.1 ps at FF in shift; the ECO stage read +15.5 ps, since it chose shift's reference pin on scenes without wires, so it did not repair it; the fix waits for the next layout change | runs/lp1400_scan_in_hold.rst |
| flow's and check's clock views | 1.5.1's tree step read up to 50 ps less spread; in 1.6 placement estimates differ by up to 29 ps of insertion and 6 ps of skew; the flow's port lines now read as the check does on routed layouts, means 1.5 to 10.5 ps earlier | runs/lp_layout_1.rst, runs/lp1400_clock_views.rst, runs/port_report_reading.rst |
| delivered SPEF, 1.5.1 | up to 7.5 ps less setup than sign-off from about 4% more load (tolerance 10 ps) | runs/lp_shift_1.rst |
| pulse width at the far flops | narrowest phase 410 and 624 ps at 833 ps (1.1, 1.2), 6.7 and 1 ps under half; 355 ps at 714 ps (1.3, 1.4, 1.6), 2 ps under; the bench holds 48% | runs/netlist_pulses.rst, runs/g1400_layout_1.rst |
| chip reset length, 1400 grades | fb_rst_n 10 fb_clk cycles for a 2.5 ns hclk; the bench runs hclk at 2.142 ns | Design Review, H5 |
| power above the 70 mW grid | 1.3 74.2 mW, 1.4 73.4 mW; 1.6 takes 38.8 mW | Integration Notes, Power plan |
| LEF of 1.3 | not a drop-in for 1.2's | Integration Notes, Speed grade 1400 |
| macro power | estimates on typical-only models (24.86 mW saved in 1.5.1, 29.0 mW in 1.6) | runs/lp_power_2.rst, runs/lp1400_power_2.rst |
| hold selection kept, 1.5.1 and 1.6 | about 79 um2 stay, so 1.5.1 starts at 52.40%, not about 51.5%; without it scan_capture failed (111 errors) | Specification, Register groups |
| one-bit handshake bundles | four keep the free clock, one lint warning | runs/lp_power_1.rst |
| mutant survivors | `txeq_occ.sv` line 83 stuck at 1 (29 of 30 by the design's bench); macro write gate clock inverted in 1.5.1 and 1.6, caught by the edge comparison | runs/layout_4.rst, runs/release_7.rst |
| hresetn across a tx_clk edge | no routed-delay run sweeps it | Design Review, E1 |
| ECO dead gates | six, kept | runs/eco1.rst |
| chip lines and model slack | 64 to 242 ps more on reset and select paths, up to 196 ps less on scan_out | Integration Notes, Path exceptions at the chip |
| checks left out on the stitched netlist | 116 test-mode checks, 427 bus-monitor misses | runs/netlist_pulses.rst |
| reset cases not reached | ERROR at an acknowledge edge, coding bundle load | Design Review, T2, T5, E2, E3 |
| sign-off logic check, 1.2 | 37 of 22,204 points on random cycles | runs/eco1.rst |
| tx fast leg gating, 1.1 and 1.2 | +38.1 ps in capture at SS | runs/layout_5.rst |
| unused registers, 1.1 and 1.2 | 40 constant or duplicate bits | runs/g1400_slot_layout_1.rst |
| datapath placement, 1.1 and 1.2 | not in bands | runs/txeq_eco1.png |
| spare cells | none | Design Review, S1 to S4 |
| noticed | the tree builder counts a gate 262 ps early as skew; DRC on 36 of 160 windows, 27,459 stock markers unjudged (1.2); no LVS deck; macro views typical only | release notes |

## Building

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make -f scripts/ci.mk ci`, 30 steps in three lanes, ending `N passed, N failed` |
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
| `rtl/` | release 1.1's SystemVerilog RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `macros/` | behavioural models of the two kit memories |
| `eco/` | ECO 1's RTL and bench patches and design file |
| `g1400/` | design files and far-flop lists of releases 1.3 and 1.4 |
| `lp/` | release 1.5.1's RTL patch, clock gate list, design file and far-flop list |
| `lp1400/` | release 1.6's design file and far-flop list |
| `constraints/` | the SDC of each mode, with the numbers of each configuration |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and view scripts, and `flow/NAME/` settings |
| `scripts/` | the project's own checks and CI |
| `tests/` | controller, four-state, scan, netlist and edge tests; `tests/cases/` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the run tables and records |
| `tools/` | all that names the synthesis, layout, simulation and equivalence tools |
