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

Release 1.1 is commit b98526c (runs/release_2.rst). Its layout, layout run 18, was rebuilt from a fresh clone with an
empty build folder by `make signoff` at commit 2c751b7 (the same design files; the later commits
change only records and documents). On it the installed sign-off command gives **SIGNOFF PASS** in
func, shift and capture at SS, TT and FF (sign-off run 15, 29 checks passed, record 18 of 18), every
project check passes, and `signoff run --release` on the release commit gave SIGNOFF PASS as well
(sign-off run 16, runs/release_2.rst). The figures below come from that rebuild.

Release 1.0 (commit ee198b4, runs/release_1.rst) went out with two of the project's own checks
failing. Release 1.1 closes both. The constant write-mask pins of the register files now share
their tie cells, which brings the starting utilization back to 52.45%, and the testbench samples
the DAC pins within the outside delay's window, so the test-mode run on the final netlist passes
with the routed delays (runs/layout_5.rst, runs/netlist_pulses.rst). `signoff/pending` is gone,
because no row is left in it.

Since the RTL freeze at f6e3154, two RTL changes were made, each reviewed before it was written
(doc/design_review.rst): the clock controllers' mux now launches each leg's enable on the falling
edge of the clock that the leg passes, so every gating check of both controllers is timed in all
three modes, and the register block no longer answers a transfer with an OKAY that a tx or fb reset
then undoes. The die and pins are fixed by the floorplan and the pin plan.

These weaknesses remain. None of them fails a check.

| open item | figure | where |
|---|---|---|
| pulse width at the far flops | the bench holds each phase to 48% of a period, not half: with the routed delays the narrowest phases are 410 ps (tx_clk) and 624 ps (fb_clk), 6.7 and 1 ps under half a period | runs/netlist_pulses.rst |
| checks left out on the stitched netlist | a shift replaces the state, so the test-mode run's checks of function in test mode (116) and the bus monitor's misses there (427) are left out with a note; sign-off's own gate-level runs rename the netlist, run without delays and cannot count edges at the far flops | runs/netlist_pulses.rst |
| mutant survivor 18 | `rtl/txeq_occ.sv:83` stuck at 1 is caught only by the extra bench that checks the controller leg rules at the mux leg pins; at a release sign-off counts the design's bench alone, which catches 29 of 30 | signoff/txeq.toml, runs/layout_4.rst |
| reset cases the bench does not reach | a reset that falls exactly at an acknowledge edge is answered OKAY in every simulation, so the ERROR outcome allowed there is not reached; only CAPTURE writes are aimed to the tick, and only one-pass updates at the write-back | doc/design_review.rst, T2 and T5 |
| sign-off's logic check | 36 of 22,159 compare points (in u_lms) rest on 20,000 random cycles, not on a proof; the project's own proof of the placed netlist against the RTL (`make equivalence`) passes | runs/release_2.rst |
| tx fast leg gating margin | +38.1 ps in capture at SS: the leg register is clocked at the end of the balanced tree while the mux leg sits at the clock pin | runs/layout_5.rst |
| datapath placement | the equalizers do not place as two east-west bands, path A above path B, as the plan has them: path A's cells gather in the west half and path B's in the east (see the picture) | flow placement, runs/txeq_final.png |

Noticed and left alone: the DRC deck ran on 36 of 160 windows, and 27,424 markers in rules that
stock blocks break too were not judged; asap7 has no LVS deck, so metal was traced to the cells'
pins and no devices were extracted; the macros have typical-only views, so every figure through
them is an estimate; the Liberty models drop the path exceptions given with `-through` or `-to`.

## Targets and results

From layout run 18 (commit 2c751b7), sign-off run 15 and the project's own checks on it.

| target | limit | measured | source |
|---|---|---|---|
| setup, every mode, SS with 5% OCV | 0 ps or more | +33.0 ps (func and capture), +227.1 ps (shift) | sign-off slack |
| hold, every mode, FF | 0 ps or more | +16.0 ps (func), +11.4 ps (shift), +15.5 ps (capture) | sign-off slack |
| clock-gating checks of both controllers | pass in func, shift and capture | every gating pin timed in every mode; capture SS: tx fast leg +37.4 ps, fb +225.8 ps, scan legs over +4.2 ns | `make check-gating`, sign-off slack (gating_setup/capture/SS +38.1 ps) |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | tx_clk 246.6 ps, fb_clk 218.0 ps (latest sink); sign-off's worst mean arrival 219 ps | `make check-clock-tree`, sign-off clocks |
| clock skew | 80 ps | tx_clk 34.8 ps, fb_clk 32.0 ps over all sinks (24.2 and 20.0 ps behind the controllers); sign-off 33.8 ps | `make check-clock-tree`, sign-off clocks |
| port registers from their mean | 25 ps | 3.5 ps (own check); 8.1 ps in sign-off, worst of all clocks | `make check-clock-tree`, sign-off clocks |
| clock pin slew at TT | 60 ps | 31.5 ps | sign-off clocks |
| SLVT share of cells | 35% | 2.0% | `make check-slvt` |
| starting utilization, outline | 52%, 1.6:1 | 52.45%; core 151.20 x 94.77 um (1.595:1), die 155.52 x 99.09 um | `make check-utilization`, `make check` |
| die area (goal frozen with the RTL) | 15,410.5 um2 | 15,410.5 um2 | sign-off goals |
| pins | fixed by the pin plan | 467 pins at their planned places, edges and order | `make check` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| static IR drop per rail | 3% | VDD 1.94%, VSS 2.15% | sign-off ir |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off drc, lvs, routing |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins | 13 tx_clk cycles | 8 | testbench workload run |
| profile strobe to taps in effect | 5 tx_clk cycles | 4 | testbench workload run |
| two pulses per capture, no runt | exactly 2 | 2 in every window at the 8 far flops of the final netlist, with the routed delays and without; narrowest phase 410 ps (tx) and 624 ps (fb); `tests/occ` 28 of 28, protocol breaches caught | `make netlist-pulses`, `tests/occ` |
| no transfer taken by a domain in reset | every outcome as the interface document states | resets swept over every cycle of each register transfer class, and aimed to the tick across the CAPTURE acknowledge edge (7 tx and 14 fb trials) and an update's write-back (28 fb trials); pass on the RTL and both netlists | bench test=resets, sign-off bench and gatesim |
| coverage, lines and branches | 90% | 98.8%, 98.2% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 (29 of 30 by the design's bench alone) | sign-off mutants |
| gate-level runs, synthesized and final netlist | every bench run | 22 of 22 | sign-off gatesim |
| scan chains | 8, each in one domain | 8 (619 to 996 flops, 6,933 in all), all flushed on the routed netlist | `tests/scan`, `make check` |
| equivalence of the placed netlist with the RTL | proved | proved in two steps through the synthesized netlist | `make equivalence` |
| hand-off views | read unchanged by the integrator's flow | pass, every mode and corner within 2.4 ps of sign-off | `make handoff-check` |
| cells after synthesis | 66,000 at most | 33,260 (38,433 placed) | sign-off size |
| power at the workload, TT | none | 61.6 mW (37.4 mW counted in the macros) | sign-off power |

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
| `tests/` | the clock controller simulation, the four-state reset check, the scan shift simulation and the netlist run with the routed delays; `tests/cases/` holds the project's own test inputs |
| `constraints/` | the SDC of each mode (func, shift, capture) and of the flow |
| `flow/` | floorplan, power grid, scan, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks of the layout and of the targets |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/`, `runs/` | the specification and the run records |
