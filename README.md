# Quillback-TXEQ

Quillback-TXEQ is the equalizer and combiner block of one transmit channel of a direct-RF radar
transmitter, built in ASAP7 for 1.2 GHz. It takes eight 16-bit samples every tx_clk cycle, splits
them into two 4-sample paths for DACs clocked on quadrature phases (path B half an input sample
later), equalizes each path with a 4-tap FIR whose taps adapt, and formats the result for the DACs.
A capture unit records 1,024 reference and 1,024 feedback samples, an LMS engine adapts the tap
profiles from them, and an AHB-Lite register block controls it all. The block is one flat level,
top module `txeq`, with six SRAM macros, and is placed once in each of the chip's four channels.

![Routed layout](runs/txeq_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the chip integrator's notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/).

## Status

The RTL is frozen at commit f6e3154; later RTL changes need a reason from a report, a review or
a failing test. The die outline that the freeze gives is 155.52 x 99.09 um (15,410 um2), with a
core of 151.20 x 94.77 um.

The block is **not signed off**. The figures below come from layout run 8, built from commit
f6e3154's RTL with the flow of commit 116a7b9, and from sign-off's whole run 2 and its later
partial runs on that layout (runs/signoff_2.rst). Every function, logic, timing, layout and deck
check passes there except the static drop on VSS. What stays open is listed in `signoff/pending`
and below.

| open item | figure | where |
|---|---|---|
| static IR drop on VSS | 3.23% against 3% (VDD 2.43%) | `signoff/pending`, runs/signoff_2.rst |
| clock-gating check of the controller muxes' fast leg in capture mode | the check is disabled in the capture SDC, so it is not timed; func and shift pass | `make check-gating` |
| equivalence proof of the placed netlist in the landing check | inconclusive after 570 s since commit f6e3154 (it passed in 87 s before); sign-off's own equiv and rtl checks pass on the final netlist | `make eqcheck` |
| register block and a partner's reset | for two hclk cycles after tx_rst_n or fb_rst_n falls, the register block still takes a transfer to that domain, which the reset then undoes | doc/specification.rst, Resets |
| datapath band density | path A's band places at 57.5% against the plan's 52% | runs/layout_2.rst |
| cell count | 33,243 synthesized and 38,693 placed, against the plan's 48,000; no logic is added to reach a size | runs/trial_synthesis.rst |

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| tx_clk setup, every mode, SS with 5% OCV | 0 ps or more | +37.8 ps (func and capture), +383 ps (shift) | sign-off, layout run 8 |
| hold, every mode, FF | 0 ps or more | +12.2 ps (shift), +15.9 ps (func, capture) | sign-off, layout run 8 |
| tx_clk and fb_clk insertion with the controller, SS | 350 ps | 222 ps worst mean arrival (tx 213, fb 178) | sign-off clocks, layout run 8 |
| clock skew | 80 ps | 17 ps | sign-off clocks, layout run 8 |
| port registers from their mean | 25 ps | 8.5 ps | sign-off clocks, layout run 8 |
| clock pin slew at TT | 60 ps | 28.6 ps | sign-off clocks, layout run 8 |
| SLVT share of cells | 35% | 3.7% | `make check-slvt` |
| starting utilization, outline | 52%, 1.6:1 | 52.1%, 151.20 x 94.77 um core (1.595:1) | `make check-utilization`, `make check` |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| static IR drop per rail | 3% | VDD 2.43%, **VSS 3.23%** | sign-off ir, layout run 8 |
| DRC, LVS, router markers | none | pass, pass, 0 | sign-off, layout run 8 |
| throughput | 8 samples per tx_clk cycle | 8.0 | testbench workload run |
| input sample to DAC pins | 13 tx_clk cycles | 8 | testbench workload run |
| profile strobe to taps in effect | 5 tx_clk cycles | 4 | testbench workload run |
| two pulses per capture, no runt | exactly 2 | 2 in every window, protocol breach caught | `tests/occ`, bench run test=scan_capture |
| coverage, lines and branches | 90% | 98.4%, 97.8% | sign-off coverage |
| mutants caught, all and control | 85%, 70% | 30 of 30, 19 of 20 | sign-off mutants (build of commit d22887c) |
| power at the workload, TT | none | 61.8 mW | sign-off power, layout run 8 |

## Building

| command | what it does |
|---|---|
| `make -f scripts/ci.mk ci` | the test command: sign-off's function group with coverage and mutants, the flow through global placement, sign-off's early constraint check on the placed DEF, the equivalence proof of the placed netlist (and that proof failing on a changed gate), and the project's own checks, each shown failing once on a bad input; it ends with a line `N passed, N failed`. `bash .ci/run`, the landing check, installs what the scripts need and runs it |
| `make synth`, `floorplan`, `place`, `cts`, ... | one stage of the flow; each saves its database under `build/flow/` and is redone only when the content of its inputs changes |
| `make signoff` | rebuilds every stage to GDS and the hand-off views and runs the whole sign-off and the project's own checks |
| `make eqcheck`, `make checks` | the equivalence proof and the target checks that sign-off does not measure |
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
