# Quillback-TXEQ

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter, built in ASAP7 for 1.2 GHz. It takes eight 16-bit samples every tx_clk cycle, splits
them into two 4-sample paths for DACs clocked on quadrature phases (path B half an input sample
later), equalizes each path with a 4-tap FIR whose taps adapt, and formats the result for the DACs.
A capture unit records 1,024 reference and 1,024 feedback samples, an LMS engine adapts the tap
profiles from them, and an AHB-Lite register block controls it all. The block is one flat level,
top module `txeq`, with six SRAM macros, and is placed once in each of the chip's four channels.

![Routed layout, cells coloured by unit](runs/txeq_final.png)

`make picture` draws the routed layout from the final DEF. A register takes the colour of the unit
whose instance holds it, and a gate the colour of most of the registers that it feeds. The clock
tree and repair buffers that the flow adds are grey.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip integrator's notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Status

The RTL is frozen at commit f6e3154; later RTL changes need a reason from a report, a review or
a failing test. The die outline that the freeze gives is 155.52 x 99.09 um (15,410 um2), with a
core of 151.20 x 94.77 um.

The installed sign-off command gives **SIGNOFF PASS** on layout run 11, built by `make gds views`
from commit 3ecc8d8 (the frozen RTL of f6e3154 with the flow of 3ecc8d8), in its whole runs 6
and 7 (runs/signoff_3.rst; run 7 compares the figures with runs/signoff.csv): every check of function, logic, timing, layout, decks, power and IR drop
passes in func, shift and capture at SS, TT and FF. The figures below come from that run and from
the project's own checks on the same layout. What stays open lies outside sign-off's checks:

| open item | figure | where |
|---|---|---|
| clock-gating check of the controller muxes' fast legs in capture mode | the capture constraints disable the fast legs' select pins, so the project's check finds them untimed; func and shift pass, and the slow legs' gating checks in capture pass (hold +16.1 ps at FF) | `signoff/pending` (check-gating), `make check-gating` |
| register block and a partner's reset | the RTL no longer takes a transfer that a reset undoes, but the testbench still expects the earlier responses (CTRL refused during a tx reset, no wait states on CAPTURE, STATUS at 0 once the links are up), so every bench run fails at start-up until the bench follows the interface document, and the sign-off above predates the change | doc/interface.rst, Resets; doc/design_review.rst, T0 to T7 |
| the bench's test-mode run on the final netlist | on the stitched netlist a shift replaces the state, so the run's checks of function in test mode (107 of them, and 438 to 442 bus protocol misses there) are left out with a note. The clock edges at 15 flops near the far end of the tx_clk and fb_clk trees are counted in every capture window of that run on the final netlist, with the routed delays, by `make netlist-pulses`; sign-off's own gate-level runs, which flatten and rename the netlist, cannot name those pins and run without delays | runs/netlist_pulses.rst |
| mutant survivor 97 | rtl/txeq_regs.sv:378, `u_lms_start_cdc.src_req` stuck at 0 in the condition that sets lms_busy; by reasoning it cannot be reached from the ports, which was not proved | sign-off mutants |
| sign-off's logic check | 37 of 22,075 compare points (in u_lms) rest on 20,000 random cycles, not on a proof | sign-off rtl note, runs/signoff_3.rst |
| datapath band density | path A's band places at 57.2% against the plan's 52% | flow placement log |
| cell count | 32,975 synthesized and 38,510 placed, against the plan's 48,000; no logic is added to reach a size | runs/trial_synthesis.rst |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| tx_clk setup, every mode, SS with 5% OCV | 0 ps or more | +23.5 ps (func and capture), +403 ps (shift) | sign-off run 6, layout run 11 |
| hold, every mode, FF | 0 ps or more | +13.2 ps (shift), +15.6 ps (func), +16.1 ps (capture) | sign-off run 6, layout run 11 |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | tx_clk 234.7 ps, fb_clk 220.1 ps (latest sink); sign-off's worst mean arrival 206 ps | `make check-clock-tree`, sign-off clocks |
| clock skew | 80 ps | tx_clk 28.0 ps, fb_clk 26.1 ps at SS; sign-off 20 ps | `make check-clock-tree`, sign-off clocks |
| port registers from their mean | 25 ps | 7.1 ps (own check); 9.5 ps in sign-off, worst of all clocks | `make check-clock-tree`, sign-off clocks |
| clock pin slew at TT | 60 ps | 29.3 ps | sign-off run 6 |
| SLVT share of cells | 35% | 3.0% | `make check-slvt`, layout run 11 |
| starting utilization, outline | 52%, 1.6:1 | 52.1%, 151.20 x 94.77 um core (1.595:1) | `make check-utilization`, `make check` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| static IR drop per rail | 3% | VDD 1.97%, VSS 2.20% | sign-off run 6 |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off run 6 |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins | 13 tx_clk cycles | 8 | testbench workload run |
| profile strobe to taps in effect | 5 tx_clk cycles | 4 | testbench workload run |
| two pulses per capture, no runt | exactly 2 | 2 in every window at every far flop of the final netlist, narrowest phase 414 ps (tx) and 622 ps (fb) with the routed delays; protocol breach caught | `make netlist-pulses`, `tests/occ`, bench run test=scan_capture on the RTL |
| coverage, lines and branches | 90% | 98.4%, 97.75% | sign-off run 6 |
| mutants caught, all and control | 85%, 70% | 30 of 30, 19 of 20 | sign-off run 6 |
| gate-level runs, synthesized and final netlist | every bench run | 22 of 22 | sign-off run 6 |
| scan chains | 8, each in one domain | 8 (595 to 996 flops), all flushed on the routed netlist | `tests/scan`, `make check` |
| equivalence of the placed netlist with the RTL | proved | proved in two steps through the synthesized netlist | `make equivalence` |
| power at the workload, TT | none | 61.8 mW (37.4 mW counted in the macros) | sign-off run 6 |

## Building

| command | what it does |
|---|---|
| `make -f scripts/ci.mk ci` | the test command: sign-off's function group with coverage and mutants, the flow through global placement, sign-off's early constraint check on the placed DEF, the equivalence proof of the placed netlist (and that proof failing on a changed gate), and the project's own checks, each shown failing once on a bad input; it ends with a line `N passed, N failed`. `bash .ci/run`, the landing check, installs what the scripts need and runs it |
| `make` | every stage to GDS, the hand-off views under `build/flow/views/` and the picture `build/flow/final.png`, of which runs/txeq_final.png is a copy |
| `make synth`, `floorplan`, `place`, `cts`, ... | one stage of the flow; each saves its database under `build/flow/` and is redone only when the content of its inputs changes |
| `make signoff` | rebuilds every stage to GDS and the hand-off views and runs the whole sign-off, the project's own checks and the reading of the hand-off |
| `make handoff-check` | reads the hand-off views as the channel integrator's flow would, on the kit's files alone, and compares each mode's and corner's slack with the sign-off report; `make handoff-check-fails` shows it failing on a renamed pin. `make signoff` runs it last |
| `make pin-table` | writes the outline and pin tables of the integration notes from the LEF abstract |
| `make equivalence`, `make checks` | the equivalence proof and the target checks that sign-off does not measure |
| `make netlist-pulses`, `make far-flops` | the bench's test-mode run on the final netlist with the routed delays, counting the clock edges at the flops near the far end of each tree (`netlist-pulses-fails` shows the count failing), and the committed list of those flops rewritten from the layout |
| `bash tests/occ/run.sh`, `tests/xstate/run.sh`, `tests/scan/run.sh` | the clock controller simulation, the four-state reset check and the scan shift simulation |

`build/` may be a link to a folder elsewhere, so that a fresh checkout starts empty.

## Tools

The project needs the installed sign-off command `signoff`, which judges the design from
`signoff/txeq.toml` and the locked limits in `signoff/txeq.limits.toml`. Synthesis, placement and
routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst),
with their versions and the step each one runs; the layout runs OpenROAD-flow-scripts for ASAP7
with the team's floorplan, power grid, scan, clock tree and repair scripts in `flow/`. Verilator,
OpenROAD and KLayout do the rest.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two kit memories, under the kit's pin names |
| `model/`, `tb/` | the reference model and the self-checking top-level testbench |
| `tests/` | the clock controller simulation, the four-state reset check and the scan shift simulation |
| `constraints/` | the SDC of each mode (func, shift, capture) and of the flow |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks of the layout and of the targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/`, `runs/` | the specification and the run records |
