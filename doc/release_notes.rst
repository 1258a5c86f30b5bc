Quillback-TXEQ Release Notes
============================

Quillback-TXEQ is released in six sign-off configurations. Each is built by the one flow from its
own settings folder and constraint numbers, and is judged by the installed sign-off command
against its own locked limits. Releases 1.2 to 1.6 keep release 1.2's function and are judged by
release 1.2's testbench, unchanged.

The current release of each configuration is its repair of the link resets and of two STATUS
faults (section Releases 1.1.1 to 1.6.2). The sections on releases 1.1 to 1.6 describe how each
configuration was built and give the figures of that release's own layout.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 12 18

   * - Release
     - Configuration
     - Built as
     - Commit
     - Record
   * - 1.1.1
     - txeq
     - the block as specified, at 1.2 GHz (replaces release 1.1, b98526c)
     - 482d188
     - runs/release_10.rst
   * - 1.2.1
     - txeq_eco1
     - release 1.1.1 with ECO 1, on release 1.1.1's routed database (replaces release 1.2, 79a0f9e)
     - 482d188
     - runs/release_10.rst
   * - 1.3.1
     - txeq_1400
     - the 1400 grade (tx_clk 714 ps) in its own outline (replaces release 1.3, c992429)
     - 482d188
     - runs/release_10.rst
   * - 1.4.1
     - txeq_1400_slot
     - the 1400 grade in release 1.2's slot (replaces release 1.4, 9df90ae)
     - 482d188
     - runs/release_10.rst
   * - 1.5.2
     - txeq_lp
     - release 1.2 with clock gates, in release 1.2's slot (replaces release 1.5.1, e8bb58b)
     - 482d188
     - runs/release_10.rst
   * - 1.6.2
     - txeq_1400_lp
     - release 1.5's RTL at the 1400 grade's clocks, in release 1.2's slot (replaces release 1.6,
       06ba69d)
     - 482d188
     - runs/release_10.rst

A configuration is built with ``make CONFIGURATION=NAME`` and checked with ``make
CONFIGURATION=NAME TARGET``, with the targets of section Rebuilding and checking a release. A
target named in a table below is run in that way for the section's configuration. Every
configuration builds under ``build/NAME/``, and its layout picture is ``build/NAME/layout/final.png``.
In each picture a register takes the colour of the unit whose instance holds it, and a gate the
colour of most of the registers that it feeds. The clock tree and repair buffers that the flow adds
are grey.

The layouts of releases 1.1.1 to 1.6.2 are layout run 46, ``make signoff`` on a fresh clone of
7502917 with an empty build folder. Each configuration was signed off on it with SIGNOFF PASS and
its figures recorded (sign-off runs 61 to 66). ``signoff run signoff/txeq_1400_lp.toml --release``
on the same layout gave SIGNOFF PASS with the lock and the recorded figures (sign-off run 67).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Release
     - Sign-off run
     - Final DEF (sha256)
   * - 1.1.1
     - 61
     - 96b5fe1a92ef883937933fa5025d6344edcc1c68e488d13478e1b71b0721cbb9
   * - 1.2.1
     - 62
     - cf67b8dc0f6ff34720e0d7c37c90818a584702d929e631c94aa24d5f497dcd2e
   * - 1.3.1
     - 63
     - 1f7ed30e534ad42722eb927433bd60b2dc739b04c3984b1562ff1340db765fd4
   * - 1.4.1
     - 64
     - 7bffcdd699eb7e53c2a58d0e07f8efdf7cf32d371e0d9b943ac3420706a67689
   * - 1.5.2
     - 65
     - 125ced162f4fb6084fe0cc67440d26aa5134826a35dafb6c4d88f527b88729e5
   * - 1.6.2
     - 66
     - 67803f8427173d78c3acbfdd4d8f4a6483394e453b3002e3ab2026be397f2b3c

Release 1.1
-----------

Release 1.1 is the block as the specification describes it, at tx_clk 833 ps, in the outline of
the specification's section Floorplan (die 155.52 x 99.09 um). Its final DEF was built by layout
run 16 (runs/layout_5.rst) and again by the clean rebuilds of layout runs 17 and 18, and its
release figures stand in runs/release_2.rst. It stays buildable and unchanged:
``make CONFIGURATION=txeq`` builds it from the same files. The committed picture
runs/txeq_final.png is drawn from it by ``make CONFIGURATION=txeq picture``.

The figures below are those of the clean rebuild of release 1.6 on the same final DEF (layout run
43, sign-off run 46, and the project's checks on that layout).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Measured
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +33.0 ps (func and capture), +227.1 ps (shift)
   * - Hold, every mode, FF
     - 0 ps or more
     - +16.0 ps (func), +11.4 ps (shift), +15.5 ps (capture)
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - 246.6 ps, 218.0 ps (``check-clock-tree``)
   * - Clock skew
     - 80 ps
     - 34.8 ps and 32.0 ps over all sinks, 24.2 ps and 20.0 ps behind the controllers
   * - Port registers from their mean, SS and FF
     - 25 ps
     - 4.7 ps
   * - SLVT share of cells
     - 35%
     - 2.0% (``check-slvt``)
   * - Starting utilization
     - 52% within 0.5 point
     - 52.45% (``check-utilization``)
   * - Static IR drop per rail, 1.8 mW a macro
     - 3%
     - VDD 1.94%, VSS 2.15%
   * - Cells after synthesis
     - 66,000 at most
     - 33,260 (38,239 placed)
   * - Power at the workload, TT
     - none
     - 61.6 mW (37.4 mW in the macros)

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which makes the coding on the DAC pins selectable for each
path (CTRL bits 4 and 5, two's complement or offset binary, kept through a tx reset so that the
pins rest at the coding's mid-scale). Its release commit is 79a0f9e (runs/release_3.rst). The ECO
was made on release 1.1's routed database. Its RTL, model and bench changes are the patches in
``eco/``, which ``make CONFIGURATION=txeq_eco1 sources`` applies to a copy, and ``flow/eco1.tcl``
adds the 52 cells of the netlist patch and 19 repair buffers in filler sites, with no start cell
moved, resized or removed (runs/eco1.rst). ``make CONFIGURATION=txeq_eco1`` builds the copy, its
synthesis, the netlist patch against release 1.1's final netlist, and the ECO's layout, GDS, views
and picture (runs/txeq_eco1.png).

The clean rebuild of the release, ``make signoff`` on a fresh clone of ec483bf with an empty build
folder (layout run 21), built release 1.1's database again (the same final DEF, sha256
4a97b16a...c4479a0) and then the ECO, whose final DEF is the same file as that of the development
run (sha256 ef0ffcf3...3d83d4). The installed sign-off command gave SIGNOFF PASS to both,
``signoff/txeq.toml`` on release 1.1 and ``signoff/txeq_eco1.toml`` on release 1.2, in func, shift
and capture at SS, TT and FF (sign-off runs 20 and 21). ``signoff run signoff/txeq_eco1.toml
--release`` on the release commit gave SIGNOFF PASS with the release bars as well (sign-off run
22, 30 checks passed). ``make signoff`` at ec483bf exited 1, on the starting utilization below and
on the hand-off read of the ECO, whose script looked for the signed-off GDS under release 1.1's
path. The script was mended in the release commit, and the read then passed on the rebuild's views.

Release 1.2 is not clean in one project check. Its starting utilization is 52.52%, 0.02 point over
the bound of 52% within 0.5 point that the project's check holds, because the ECO's cells join a
frozen floorplan that stood at 52.45%. The miss is listed in ``signoff/pending`` under the key
eco1-utilization.

The figures below are those of the ECO layout of the clean rebuild (layout run 21, commit ec483bf),
its sign-off run (sign-off run 21) and the project's own checks on it. The clean rebuild of release
1.6 (sign-off run 47) gave the same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 27 18 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +33.3 ps (func and capture), +227.1 ps (shift)
     - sign-off slack
   * - Hold, every mode, FF
     - 0 ps or more
     - +16.0 ps (func), +9.9 ps (shift), +15.8 ps (capture)
     - sign-off slack
   * - Clock-gating checks of both controllers
     - pass in func, shift and capture
     - every gating pin timed in every mode
     - ``check-gating``, sign-off slack
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - tx_clk 246.6 ps, fb_clk 218.0 ps (latest sink); sign-off's worst mean arrival 219 ps
     - ``check-clock-tree``, sign-off clocks
   * - Clock skew
     - 80 ps
     - tx_clk 34.8 ps, fb_clk 32.0 ps over all sinks (24.1 ps and 19.9 ps behind the controllers,
       layout run 43); sign-off 34.0 ps
     - ``check-clock-tree``, sign-off clocks
   * - Port registers from their mean
     - 25 ps
     - 3.9 ps (own check); 8.0 ps in sign-off, worst of all clocks
     - ``check-clock-tree``, sign-off clocks
   * - Clock pin slew at TT
     - 60 ps
     - 31.7 ps
     - sign-off clocks
   * - SLVT share of cells
     - 35%
     - 2.0%
     - ``check-slvt``
   * - Starting utilization, outline
     - 52%, 1.6:1
     - **52.52% (miss)**; core 151.20 x 94.77 um (1.595:1), die 155.52 x 99.09 um
     - ``check-utilization`` with the patch
   * - Die area (goal frozen with the RTL)
     - 15,410.5 um\ :sup:`2`
     - 15,410.5 um\ :sup:`2`
     - sign-off goals
   * - ECO: start cells moved, resized, removed; cells added
     - 0, 0, 0; 71
     - 0, 0, 0; 71 (52 of the patch, 19 of the repair)
     - sign-off frozen and goals
   * - Pins
     - fixed by the pin plan
     - 467 pins at their planned places, edges and order; LEF equal to release 1.1's
     - ``check``
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - sign-off routing, ``check``
   * - Static IR drop per rail
     - 3%
     - VDD 1.94%, VSS 2.15%
     - sign-off ir
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - sign-off drc, lvs, routing
   * - Throughput
     - 8 samples per tx_clk cycle
     - 8.0
     - testbench workload run
   * - Input sample to DAC pins
     - 13 tx_clk cycles
     - 8
     - testbench workload run
   * - Profile strobe to taps in effect
     - 5 tx_clk cycles
     - 4
     - testbench workload run
   * - Two pulses per capture, no runt
     - exactly 2
     - 2 in every window at the far flops of the ECO's netlist, with the routed delays and without;
       tests/occ 28 of 28
     - ``netlist-pulses``, tests/occ
   * - DAC coding
     - two's complement or offset binary per path, as the interface document states
     - each coding in every mode, changes in mid-traffic, tx resets and hresetn under each coding,
       CTRL in the first cycle after each reset; 10 deliberate RTL faults caught
     - bench test=coding and the reset runs
   * - Coverage, lines and branches
     - 90%
     - 98.8%, 98.2%
     - sign-off coverage
   * - Mutants caught, all and control
     - 85%, 70%
     - 30 of 30, 20 of 20 (29 of 30 by the design's bench alone)
     - sign-off mutants
   * - Gate-level runs, synthesized and final netlist
     - every bench run
     - 24 of 24
     - sign-off gatesim
   * - Scan chains
     - 8, each in one domain
     - 8 (623 to 1,000 flops, 6,943 in all), all flushed on the routed netlist
     - tests/scan
   * - Equivalence of the ECO's netlist with the patched RTL
     - proved
     - proved in two steps through the patched synthesis; sign-off equiv and rtl pass
     - ``equivalence``
   * - Hand-off views
     - read unchanged by the integrator's flow, with the chip's lines
     - pass, every mode and corner within 2.7 ps of sign-off; with the chip's lines every reset,
       select and scan_out path timed as the block times it; LEF equal to release 1.1's
     - ``handoff-check``
   * - Cells after synthesis
     - 66,000 at most
     - 33,532 (38,310 placed)
     - sign-off size
   * - Power at the workload, TT
     - none
     - 61.7 mW (37.4 mW counted in the macros)
     - sign-off power

The open items of releases 1.1 and 1.2 follow. Apart from the starting utilization, none of them
fails a check.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Open item
     - Figure
     - Where
   * - Starting utilization of release 1.2
     - 52.52% against 52% within 0.5 point: release 1.1's floorplan (52.45%) with the patch's
       9.1 um\ :sup:`2`
     - runs/eco1.rst, signoff/pending
   * - hresetn's assertion across a tx_clk edge
     - the shadow's clear is registered at one edge by design (review row E1), but no netlist run
       with the routed delays sweeps the fall across a period
     - Design Review, row E1; runs/eco1.rst
   * - Dead gates of the ECO
     - six start gates lost their last load to the patch and stay in place, since an ECO removes no
       cell
     - runs/eco1.rst
   * - Chip lines and model slack
     - with the chip's lines the models time every reset, select and scan_out path as the block
       does, but their slack includes the block's insertion delay (64 to 242 ps more on the reset
       and select paths, up to 196 ps less on scan_out), and in capture the data ports are timed
       against scan_clk, which the block leaves untimed
     - Integration Notes, Path exceptions at the chip
   * - Pulse width at the far flops
     - the bench holds each phase to 48% of a period, not half: with the routed delays the narrowest
       phases are 410 ps (tx_clk) and 624 ps (fb_clk), 6.7 and 1 ps under half a period
     - runs/netlist_pulses.rst
   * - Checks left out on the stitched netlist
     - a shift replaces the state, so the test-mode run's checks of function in test mode (116) and
       the bus monitor's misses there (427) are left out with a note; sign-off's own gate-level runs
       rename the netlist, run without delays and cannot count edges at the far flops
     - runs/netlist_pulses.rst
   * - Mutant survivor 18
     - ``rtl/txeq_occ.sv`` line 83 stuck at 1 is caught only by the extra bench that checks the
       controller leg rules at the mux leg pins; at a release sign-off counts the design's bench
       alone, which catches 29 of 30
     - signoff/txeq.toml, runs/layout_4.rst
   * - Reset cases the bench does not reach
     - a reset that falls exactly at an acknowledge edge is answered OKAY in every simulation, so
       the ERROR outcome allowed there is not reached; only CAPTURE writes are aimed to the tick,
       and only one-pass updates at the write-back. A tx reset in the cycle of a coding bundle's
       load is accepted with either coding, and the two-edge step of the resting level is not
       checked
     - Design Review, rows T2, T5, E2 and E3
   * - Sign-off's logic check
     - 37 of 22,204 compare points (in u_lms) rest on 20,000 random cycles, not on a proof; the
       project's own proof of the ECO's layout against the patched RTL passes
     - runs/eco1.rst
   * - tx fast leg gating margin
     - +38.1 ps in capture at SS (layout run 16): the leg register is clocked at the end of the
       balanced tree while the mux leg sits at the clock pin
     - runs/layout_5.rst
   * - Constant and duplicate registers
     - releases 1.1 and 1.2 keep 40 register bits that serve no function (constant from reset or
       equal to another, in the feedback controller's write data and the prefilter's carries),
       because their synthesis keeps every register for the register check; the slot grade's
       synthesis found them, and release 1.5 lets them go
     - runs/g1400_slot_layout_1.rst
   * - Datapath placement
     - the equalizers do not place as two east-west bands, path A above path B, as the plan has
       them: path A's cells gather in the west half and path B's in the east
     - flow placement, runs/txeq_eco1.png

Noticed and left alone: the DRC deck ran on 36 of 160 windows, and 27,459 markers in rules that
stock blocks break too were not judged (sign-off run 47). The kit has no LVS deck, so metal was
traced to the cells' pins and no devices were extracted. The macros have typical-only views, so
every figure through them is an estimate.

Release 1.3, speed grade 1400 in its own outline
------------------------------------------------

.. figure:: ../runs/txeq_1400.png
   :width: 60%

   Routed layout of release 1.3 (layout run 26), cells coloured by unit.

The 1400 grade is release 1.2's function, bit for bit, at tx_clk 1.4 GHz (714 ps, 11.2 GS/s), with
fb_clk at 1,071 ps to keep the 3:2 ratio that the adaptation's sample pairing needs. It is built
from a copy of ECO 1's patched sources with no RTL change of its own, under its own design file
(``g1400/txeq_1400.json``), constraint numbers, flow settings (``flow/txeq_1400/``) and sign-off
configuration (``signoff/txeq_1400.toml``, which includes the locked limits of that name), and is
judged by release 1.2's testbench unchanged. Its synthesis does not fit release 1.1's outline at
52% (52.88%), so it has its own outline, 156.816 x 99.63 um, with every pin on its release edge and
in its release order at a position scaled with the die. Below the macro row each path's equalizer
and formatter are placed as an east-west band, path A's above path B's, from the input and
prefilter at the west pins to each formatter beside its DAC pins, and the clock controllers'
registers hang on the clock root (specification, section Speed grade 1400). No stage was split:
the time came from synthesis and repair choosing SLVT for the critical cells and from the placement
by data flow.

Release 1.3 is the grade at commit c992429 (runs/release_4.rst). Its layout is layout run 26
(runs/g1400_layout_1.rst). The clean rebuild, ``make signoff`` on a fresh clone of c7411fc with an
empty build folder (layout run 27), built release 1.1 and ECO 1 again byte for byte and the grade's
layout again as the same final DEF (sha256 3fbc50a9...db35ab7), and the installed sign-off command
gave SIGNOFF PASS to all three configurations, ``signoff/txeq_1400.toml`` in func, shift and
capture at SS, TT and FF with the figures of sign-off run 25. ``signoff run
signoff/txeq_1400.toml --release`` on the release commit gave SIGNOFF PASS, 30 checks passed.

The figures below are those of layout run 27, and sign-off's are those of sign-off run 25.
Sign-off's clock latency and skew, which runs/signoff.csv does not record, are read from the
release run's report on the same layout, which repeats every figure that run 25 recorded. The
clean rebuild of release 1.6 (sign-off run 48) gave the same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 27 18 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +20.3 ps (func), +23.5 ps (capture), +183.9 ps (shift)
     - sign-off slack
   * - Hold, every mode, FF
     - 0 ps or more
     - +14.7 ps (func), +13.3 ps (shift), +13.9 ps (capture)
     - sign-off slack
   * - Clock-gating checks of both controllers
     - pass in func, shift and capture
     - pass in every mode and corner; the tx fast leg +171.8 ps in capture at SS, 43.3 ps of hold
       at FF
     - ``check-gating``, sign-off slack
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - tx_clk 246.3 ps, fb_clk 235.4 ps (latest sink); sign-off's worst mean arrival 208 ps
     - ``check-clock-tree``, sign-off clocks
   * - Clock skew
     - 80 ps
     - tx_clk 23.8 ps and fb_clk 23.6 ps behind the controllers, 0.4 and 0.3 ps among the
       controllers' own registers at the root; sign-off 170.3 ps over all tx_clk pins, from the
       controller's own registers at the root to the end of the tree (12.3 ps behind it, in
       capture)
     - ``check-clock-tree``, sign-off clocks
   * - Port registers from their mean
     - 25 ps
     - 7.0 ps (own check, SS); 9.3 ps in sign-off, worst of all clocks
     - ``check-clock-tree``, sign-off clocks
   * - Clock pin slew at TT
     - 60 ps
     - 37.1 ps
     - sign-off clocks
   * - SLVT share of cells
     - 35%
     - 9.7%
     - ``check-slvt``
   * - Starting utilization, outline
     - 52% within 0.5 point, 1.6:1
     - 52.30% (52.13% by the floorplan's count); core 152.496 x 95.31 um (1.600:1)
     - ``check-utilization``
   * - Die area (goal frozen with the RTL)
     - 15,623.6 um\ :sup:`2`
     - 15,623.6 um\ :sup:`2`
     - sign-off goals
   * - Pins
     - release 1.1's edges and order
     - 467 pins, 0 changes of order; each at its scaled place
     - sign-off frozen, floorplan check
   * - Datapath bands
     - 90% of each equalizer in its band, formatter within 10 um of its pins
     - 100%, 100%; formatter A 8.5 um, B 8.2 um (release 1.1: 53.9%, 72.7%, 88.7 um, 5.8 um)
     - ``check-bands``
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - sign-off routing, floorplan check
   * - Static IR drop per rail, 2.1 mW per macro
     - 3%
     - VDD 2.32%, VSS 2.38%
     - sign-off ir
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - sign-off drc, lvs, routing
   * - Throughput
     - 8 samples per tx_clk cycle
     - 8.0
     - testbench workload run
   * - Input sample to DAC pins, profile strobe to taps
     - 13, 5 tx_clk cycles
     - 8, 4
     - testbench workload run
   * - Two pulses per capture, no runt, at 1.4 GHz
     - exactly 2
     - 2 in every window at the 14 far flops of the final netlist, with the routed delays and
       without; tests/occ 28 of 28 at 714 and 1,071 ps
     - ``netlist-pulses``, tests/occ
   * - Pulse width at the far flops
     - 357 ps (half of 714)
     - narrowest tx_clk phase 355 ps, fb_clk 532 ps; the bench's bound is 48% of a period
       (342.7 ps)
     - ``netlist-pulses``
   * - Coverage, lines and branches
     - 90%
     - 98.8%, 98.2%
     - sign-off coverage
   * - Mutants caught, all and control
     - 85%, 70%
     - 30 of 30, 20 of 20
     - sign-off mutants
   * - Gate-level runs, synthesized and final netlist
     - every bench run
     - 24 of 24
     - sign-off gatesim
   * - Scan chains
     - 8, each in one domain
     - 8 (623 to 998 flops, 6,945 in all), all flushed on the routed netlist
     - tests/scan
   * - Equivalence of the final netlist with the grade's RTL
     - proved
     - proved
     - ``equivalence``, sign-off equiv and rtl
   * - Hand-off views
     - read unchanged by the integrator's flow, with the chip's lines
     - pass, every mode and corner within 4.0 ps of sign-off; with the chip's lines at the grade's
       periods every reset, select and scan_out path timed as the block times it
     - ``handoff-check``
   * - Cells after synthesis
     - 72,000 at most
     - 33,919 (40,566 placed)
     - sign-off size
   * - Power at the workload, TT
     - none
     - 74.2 mW (43.5 mW in the macros)
     - sign-off power

``make CONFIGURATION=txeq_1400 far-flops`` and ``make CONFIGURATION=txeq_1400 pin-table`` rewrite
the grade's committed far-flop list and its pin table (the Integration Notes' pin table of the
grade) from its layout.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Open item
     - Figure
     - Where
   * - Pulse width at the far flops
     - the narrowest tx_clk phase is 355 ps, 2 ps under half of 714 ps; the bench holds each phase
       to 48% of a period, as for release 1.1
     - runs/g1400_layout_1.rst
   * - Chip's reset length at 400 MHz
     - the grade asks fb_rst_n for 10 fb_clk cycles because the chip's hclk is 2.5 ns; the testbench
       runs hclk at 2.142 ns and cannot show the chip's case
     - Specification, Speed grade 1400, Reset lengths; Design Review, row H5
   * - LEF is no drop-in
     - the grade's outline and pin positions differ from release 1.2's, so the chip must take the
       grade's LEF and pin table
     - Integration Notes, Speed grade 1400

Release 1.4, 1400 grade in the release slot
-------------------------------------------

.. figure:: ../runs/txeq_1400_slot.png
   :width: 60%

   Routed layout of release 1.4 (layout run 29), cells coloured by unit.

The slot grade is the 1400 grade (release 1.3's function, RTL, clocks, modes, port names and
budgets) in release 1.1's die, core, pin plan, macro row, power grid and feed points, so that the
chip takes its LEF abstract in place of release 1.2's with no other change to its floorplan or power
feed. It builds from its own copy of the grade's sources with the grade's constraint numbers, under
its own design file (``g1400/txeq_1400_slot.json``), flow settings (``flow/txeq_1400_slot/``) and
sign-off configuration (``signoff/txeq_1400_slot.toml``, which includes the locked limits of that
name and freezes pins, pin order and outline against release 1.1's final layout), and is judged by
release 1.2's testbench unchanged. Release 1.3's netlist fills release 1.1's core to 53.05% by the
project's check, so the slot grade takes back 113 um\ :sup:`2` by the settings of synthesis and
floorplan, with the RTL unchanged. Synthesis lets the 40 constant, duplicate and unread register
bits go and keeps the best of four draws, and the floorplan no longer repairs under ideal clocks a
gating check that only the clock tree closes (specification, section 1400 grade in the release
slot; runs/g1400_slot_layout_1.rst). Rows along the two rail spans below the feedback macros that
lie far from the straps are kept empty, since a clock buffer there drove the VDD drop to 3.09% in
the first layout.

Release 1.4 is the slot grade at commit 9df90ae (runs/release_5.rst). Its layout is layout run 29
(runs/g1400_slot_layout_1.rst), signed off by sign-off run 27 with SIGNOFF PASS in func, shift and
capture at SS, TT and FF. The clean rebuild, ``make signoff`` on a fresh clone of 329ed13 with an
empty build folder (layout run 30), built the final DEFs of release 1.1, ECO 1 and release 1.3 again
byte for byte (4a97b16a..., ef0ffcf3..., 3fbc50a9...) and the slot grade's as the same file as run
29 (sha256 2b3a8b29...ebf76c4e). Sign-off passed release 1.1, ECO 1 and release 1.3, and on the slot
grade every group but record, with every figure of run 27, because that clone predates the commit of
the slot grade's row in runs/signoff.csv. ``signoff run signoff/txeq_1400_slot.toml --release`` on
the release commit 9df90ae gave SIGNOFF PASS, 30 checks passed, lock, frozen and record among them
(runs/release_5.rst).

The figures below are those of layout run 30 and sign-off run 27, the same layout. The clean
rebuild of release 1.6 (sign-off run 49) gave the same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 27 18 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +20.1 ps (func), +27.2 ps (capture), +183.5 ps (shift)
     - sign-off slack
   * - Hold, every mode, FF
     - 0 ps or more
     - +9.6 ps (func), +12.4 ps (shift), +15.7 ps (capture)
     - sign-off slack
   * - Clock-gating checks of both controllers
     - pass in func, shift and capture
     - pass in every mode and corner; the tx fast leg +172.1 ps in capture at SS, 43.0 ps of hold
       at FF
     - ``check-gating``, sign-off slack
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - tx_clk 260.7 ps, fb_clk 234.9 ps (latest sink); sign-off's worst mean arrival 217.6 ps
     - ``check-clock-tree``, sign-off clocks
   * - Clock skew
     - 80 ps
     - tx_clk 41.7 ps and fb_clk 19.7 ps behind the controllers, 0.9 and 0.7 ps among the
       controllers' own registers at the root; sign-off 166.7 ps over all pins of a clock, from the
       controllers' own registers at the root to the end of the tree
     - ``check-clock-tree``, sign-off clocks
   * - Port registers from their mean
     - 25 ps
     - 7.3 ps (own check); 14.9 ps in sign-off, worst of all clocks
     - ``check-clock-tree``, sign-off clocks
   * - Clock pin slew at TT
     - 60 ps
     - 35.5 ps
     - sign-off clocks
   * - SLVT share of cells
     - 35%
     - 7.4%
     - ``check-slvt``
   * - Starting utilization
     - 52% within 0.5 point
     - 52.26% (release 1.3's netlist would read 53.05% here)
     - ``check-utilization``
   * - Final utilization
     - none
     - 56.39%, 6,164.9 um\ :sup:`2` of standard cells (release 1.3: 56.78%, 6,338.2 um\ :sup:`2`)
     - sign-off size
   * - Die area (locked goal)
     - 15,410.5 um\ :sup:`2`
     - 15,410.5 um\ :sup:`2`, release 1.1's die and core
     - sign-off goals, floorplan check
   * - Pins and supply pins
     - release 1.2's LEF abstract
     - equal: outline, 467 signal pins, VDD and VSS on 7 M9 straps each, 481 pin shapes; the
       comparison fails on release 1.3's LEF (963 differences)
     - sign-off frozen, ``lef-check``, ``lef-check-fails``
   * - Datapath bands
     - 90% of each equalizer in its band, formatter within 10 um of its pins
     - 100%, 100%; formatter A 8.5 um, B 8.1 um
     - ``check-bands``
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - sign-off routing, floorplan check
   * - Static IR drop per rail, 2.1 mW per macro
     - 3%
     - VDD 2.29%, VSS 2.55%, fed at release 1.1's points
     - sign-off ir
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - sign-off drc, lvs, routing
   * - Throughput
     - 8 samples per tx_clk cycle
     - 8.0
     - testbench workload run
   * - Input sample to DAC pins, profile strobe to taps
     - 13, 5 tx_clk cycles
     - 8, 4
     - testbench workload run
   * - Two pulses per capture, no runt, at 1.4 GHz
     - exactly 2
     - 2 in every window at the 11 far flops of the final netlist, with the routed delays and
       without; tests/occ 28 of 28 at 714 and 1,071 ps
     - ``netlist-pulses``, tests/occ
   * - Pulse width at the far flops
     - 357 ps (half of 714)
     - narrowest tx_clk phase 355 ps, fb_clk 531 ps; the bench's bound is 48% of a period
       (342.7 ps)
     - ``netlist-pulses``
   * - Coverage, lines and branches
     - 90%
     - 98.8%, 98.2%
     - sign-off coverage
   * - Mutants caught, all and control
     - 85%, 70%
     - 30 of 30, 20 of 20
     - sign-off mutants
   * - Gate-level runs, synthesized and final netlist
     - every bench run
     - 24 of 24
     - sign-off gatesim
   * - Scan chains
     - 8, each in one domain
     - 8, 6,905 flops in all, all flushed on the routed netlist
     - tests/scan
   * - Equivalence of the final netlist with the grade's RTL
     - proved
     - proved, through the slot grade's synthesis
     - ``equivalence``, sign-off equiv and rtl
   * - Hand-off views
     - read unchanged by the integrator's flow, with the chip's lines
     - pass, every mode and corner within 4.9 ps of sign-off; with the chip's lines at the grade's
       periods every reset, select and scan_out path timed as the block times it; release 1.1's
       pin table holds
     - ``handoff-check``
   * - Cells after synthesis
     - 72,000 at most
     - 33,000 (39,413 placed)
     - sign-off size
   * - Power at the workload, TT
     - none
     - 73.4 mW (43.5 mW in the macros)
     - sign-off power

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Open item
     - Figure
     - Where
   * - Pulse width at the far flops
     - the narrowest tx_clk phase is 355 ps, 2 ps under half of 714 ps; the bench holds each phase
       to 48% of a period, as for releases 1.1 and 1.3
     - runs/g1400_slot_layout_1.rst
   * - Chip's reset length at 400 MHz
     - as for release 1.3: fb_rst_n for 10 fb_clk cycles rests on the specification's derivation,
       since the testbench runs hclk at 2.142 ns
     - Specification, Speed grade 1400, Reset lengths; Design Review, row H5
   * - Power above the grid's basis
     - 73.4 mW against the 70 mW per block on which the integration notes' grid figures rest; the
       drop still passes at release 1.1's feed points. A chip on the 70 mW grid takes release 1.6
       (38.8 mW) instead
     - Integration Notes, Power plan
   * - Spare cells
     - none: a later fix changes base layers, as ECO 1 did (review rows S1 to S4)
     - Design Review, 1400 grade in the release slot

Release 1.5.1, power recovery at 1.2 GHz
----------------------------------------

.. figure:: ../runs/txeq_lp.png
   :width: 60%

   Routed layout of release 1.5.1 (layout run 40), cells coloured by unit.

Release 1.5.1 is the 1.2 GHz block that a chip places in release 1.2's slot: release 1.2's function,
clocks, modes, port names and budgets, in release 1.1's die, core, pin plan, macro row, M9 straps,
supply pins and feed points, with clock gates on the ten macro clock pins and on 53 register groups
that hold. It takes 33.3 mW at TT on the testbench's workload against release 1.2's 61.7 mW. Its LEF
abstract equals release 1.2's, so the chip takes it in release 1.2's place and changes only its
power plan.

It is built from ECO 1's sources with the RTL patch ``lp/lp_rtl.patch``, which ``make
CONFIGURATION=txeq_lp sources`` applies to a copy: an integrated clock gate on each macro clock pin
inside the wrappers, enabled by the port's own enable, and 53 group gates with scan_en as test
enable, each enabled by exactly its group's load condition in release 1.2's RTL (specification,
section Release 1.5, power recovery at 1.2 GHz; the gates and their registers are listed in
``lp/clock_gates.json``). Its configuration is ``signoff/txeq_lp.toml``, which includes the locked
``signoff/txeq_lp.limits.toml`` and freezes pins, pin order and outline against release 1.1's final
layout, and it is judged by release 1.2's testbench unchanged. The release commit is e8bb58b.

Release 1.5.1 replaces release 1.5 (commit 8859c7f), which has the same RTL, floorplan and targets.
Release 1.5's shift constraints gave scan_en's budget a reference pin, and a chip flow's path search
from scan_en in shift never ended on its views, so its hand-off read failed on its own 30-minute
limit. Release 1.5 stays buildable from its own commit: ``make lp`` at 8859c7f, with that commit's
Makefile, rebuilds its final DEF (sha256 3af351e5...aeba8a8).

Its layout is that of the clean rebuild of the release: ``make signoff`` on a fresh clone of e8bb58b
with an empty build folder (layout run 41, runs/release_7.rst) built release 1.5.1's final DEF as
the same file as its development run, layout run 40 (sha256 a702e5ab...d6f6d84), and releases 1.1
to 1.4 byte for byte, and signed off all five configurations with SIGNOFF PASS (sign-off runs 38 to
42). Release 1.5.1 passed in func, shift and capture at SS, TT and FF, 29 checks passed (sign-off
run 42). Every project check and hand-off read passed on each layout but release 1.2's listed
starting-utilization miss. The release run, ``signoff run signoff/txeq_lp.toml --release`` on
e8bb58b, gave SIGNOFF PASS, 30 checks passed, lock, frozen and record included (sign-off run 37).

In shift the case analysis that selects scan_clk sits at the select pins of the controller muxes and
the hclk test mux, not at scan_en, so scan_clk passes every group gate and every one of 7,082
register clock pins is timed (``shift-clocks``). The scan flops' own enables are held at 1 and
their data checks cut, and scan_en's shift budget is a plain number, so the integrator's flat timing
in shift takes 109.5 s, where release 1.5's was stopped at 1,800 s (runs/lp_shift_1.rst).

The gated RTL is proved against release 1.2's, not against its own enables. Release 1.5's
synthesized netlist is proved against release 1.2's RTL with each group gate read as a load enable,
and each macro wrapper with its model against release 1.2's (``against-release``, shown failing on
a gate that misses a load by ``against-release-fails``). Every bench run is repeated on both RTLs
with the same seed, requiring an edge at each gate wherever release 1.2 loads the group or enables
the port and none at a macro gate while its enable is low (``edge-check``, 63 gates, no miss, and
failing on eleven broken copies, ``edge-check-fails``).

The figures below are those of sign-off run 42 and the clean rebuild's checks, at commit e8bb58b.
The clean rebuild of release 1.6 (sign-off run 50 and the checks on layout run 43) gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 27 18 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Power at TT, func, workload
     - 42.0 mW (locked goal)
     - **33.28 mW** (release 1.2: 61.66 mW)
     - sign-off power
   * - In the logic (total less the macros)
     - 22.0 mW
     - 20.76 mW (24.28 mW)
     - sign-off power
   * - In the macros, an estimate on the kit's models
     - none
     - 12.52 mW (37.38 mW)
     - sign-off power, runs/lp_power_2.rst
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +31.0 ps
     - sign-off slack
   * - Hold, every mode, FF
     - 0 ps or more
     - +9.9 ps
     - sign-off slack
   * - Gating checks, controllers and the 63 new gates
     - pass in func, shift and capture
     - 0 failed at SS and FF, worst figures below
     - ``check-gating``, ``gate-enables``, sign-off slack
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - 312.3 ps, 308.2 ps
     - ``check-clock-tree``
   * - Skew behind the controllers, gated sinks included
     - 80 ps
     - 67.6 ps, 49.1 ps
     - ``check-clock-tree``
   * - Port registers from their mean, SS and FF
     - 25 ps
     - tx 12.3, fb 9.3, hclk 22.6 ps (own); sign-off 12.5, 16.9, 23.1 ps
     - ``check-clock-tree``, sign-off clocks
   * - SLVT share of cells
     - 35%
     - 4.5%
     - ``check-slvt``
   * - Static IR drop per rail, 1.8 mW a macro
     - 3%
     - VDD 1.00%, VSS 1.03%
     - sign-off ir
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - sign-off routing
   * - Starting utilization
     - 52% within 0.5 point
     - 52.40%
     - ``check-utilization``
   * - Outline, pins, LEF
     - release 1.2's
     - die 155.52 x 99.09 um; LEF equal to release 1.2's (467 signal pins, 2 supply pins, 481
       shapes)
     - sign-off frozen, ``lef-check``
   * - Latencies, throughput
     - 13 and 5 cycles, 8 samples
     - 8 and 4 cycles, 8 samples every cycle
     - testbench workload run
   * - Two pulses at the far flops, routed delays
     - exactly 2, no runt
     - pass at 6 free far flops
     - ``netlist-pulses``
   * - Scan chains flushed on the routed netlist
     - 8
     - 8 of 8, 6,905 flops
     - tests/scan
   * - Every register clock pin timed in shift
     - 7,082
     - 7,082, no unconstrained endpoint
     - ``shift-clocks``
   * - Hand-off read
     - pass
     - pass, shift read at SS in 109.5 s
     - ``handoff-check``, ``handoff-times``
   * - Four-state check with the gates in
     - pass
     - 8 of 8 seeds
     - tests/xstate on release 1.5's RTL
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - sign-off drc, lvs, routing
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.7% lines, 97.6% branches; mutants 96.7% and 100% (one survivor in a macro gate's clock,
       caught by the edge comparison)
     - sign-off coverage, mutants

The gating checks of the 63 new gates (``gate-enables``) cover the enable pin ENA of every gate
and, in shift, the test enable SE of the group gates. The table gives the worst slack over the
gates, with the gate, on layout run 40.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 20 20 20

   * - Mode
     - Corner
     - ENA setup
     - ENA hold
     - SE setup
     - SE hold
   * - func
     - SS
     - +195.2 ps (taps_active)
     - +161.0 ps (fb_capture_info)
     -
     -
   * - func
     - FF
     - +480.2 ps (taps_active)
     - +76.5 ps (fb_capture_info)
     -
     -
   * - shift
     - SS
     - +7,805.8 ps (regs_settings)
     - +161.0 ps (fb_capture_info)
     - +1,215.5 ps (commit_data)
     - +4,836.3 ps (lms_result)
   * - shift
     - FF
     - +8,258.0 ps (regs_settings)
     - +76.5 ps (fb_capture_info)
     - +1,287.2 ps (commit_data)
     - +4,912.1 ps (lms_result)
   * - capture
     - SS
     - +195.2 ps (taps_active)
     - +161.0 ps (fb_capture_info)
     -
     -
   * - capture
     - FF
     - +480.2 ps (taps_active)
     - +76.5 ps (fb_capture_info)
     -
     -

The ten gates with the least enable setup slack at SS are the same in func and in capture (there on
tx_clk_fast and fb_clk_fast), and are release 1.6's baseline at 714 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 40 20

   * - Gate
     - Clock
     - Enable's start point
     - Setup at SS
   * - taps_active
     - tx_clk
     - u_handover_cdc.dst_data[122]
     - +195.2 ps
   * - fb_reference_address
     - fb_clk
     - u_lms.pair_s[7]
     - +201.3 ps
   * - tx_settings
     - tx_clk
     - u_h_tx_clear_sync.stage[1]
     - +219.7 ps
   * - ref_control
     - tx_clk
     - u_txfb_tx_rst_sync.stage[2]
     - +229.2 ps
   * - ref_taps
     - tx_clk
     - u_ref_capture.take_taps
     - +254.8 ps
   * - handover_data
     - tx_clk
     - u_handover_cdc.u_req_sync.stage[2]
     - +282.4 ps
   * - prof_b_ram_read (macro)
     - tx_clk
     - u_input.strobe
     - +301.1 ps
   * - prof_a_ram_read (macro)
     - tx_clk
     - u_input.strobe
     - +303.0 ps
   * - fb_capture_info
     - fb_clk
     - u_hfb_fb_rst_sync.stage[1]
     - +316.3 ps
   * - taps_copy
     - tx_clk
     - u_handover_cdc.dst_valid
     - +328.8 ps

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Open item
     - Figure
     - Where
   * - Hold selection of the gated registers
     - kept, because the testbench's scan_capture run clocks the RTL with scan_en high and every
       group gate open; without it release 1.5 failed that run (111 errors). About
       79 um\ :sup:`2` that the plan expected back stay, and the start is 52.40% rather than about
       51.5%
     - Specification, Register groups
   * - One-bit handshake bundles
     - four one-bit bundles keep the free clock (their gate would draw as much as it saves), which
       leaves scan_en unread in those instances of the handshake module, one new lint warning
     - runs/lp_power_1.rst
   * - Flow's and check's clock views
     - the tree step judges gates and port registers by the flow's own timing, which read up to
       50 ps less spread than the project's check; the final layout passes the check, but a rebuild
       with other inputs may need the step's thresholds again
     - runs/lp_layout_1.rst, layout runs 36 to 38
   * - Delivered SPEF against sign-off's extraction
     - the read of the views gives up to 7.5 ps less setup slack than sign-off on a 20-stage path in
       capture, from about 4% more load in the delivered SPEF; the hand-off read's tolerance is
       10 ps
     - runs/lp_shift_1.rst
   * - Power figures on the macros
     - rest on the kit's typical-only models, so the 24.86 mW saved on them is an estimate
     - runs/lp_power_2.rst
   * - Mutant survivors
     - the release run's mutants left two: the macro write gate's clock inverted, which the edge
       comparison catches (``edge-check-fails``, case macro_clock_inverted), and the controller's
       stuck term in ``txeq_occ.sv`` line 83, release 1.2's listed survivor, which only the
       leg-rule bench catches
     - runs/release_7.rst
   * - Scan flop swap time
     - the first pass of the scan script at the floorplan takes about 12 of the 13 minutes of each
       placement in CI; its cause was not measured, and the script is a released flow's
     - runs/ci_times.rst

Noticed and left alone: the tree builder's own report counts a clock gate 262 ps before its last
register as skew. The DRC deck ran on a share of the windows, as for the other releases. The kit
has no LVS deck.

Release 1.6, low-power 1400 grade in the release slot
-----------------------------------------------------

.. figure:: ../runs/txeq_1400_lp.png
   :width: 60%

   Routed layout of release 1.6 (layout run 42), cells coloured by unit.

Release 1.6 is release 1.5's RTL exactly, with its ten macro clock gates and 53 register-group
gates, built with the 1400 grade's clocks (tx_clk 714 ps, fb_clk 1,071 ps at 3:2), modes, port
names and budgets in release 1.2's slot, so its LEF abstract equals release 1.2's. It takes 38.8 mW
at TT on the workload where release 1.4 takes 73.4 mW, so a chip that runs the block at 1.4 GHz on
the integration notes' 70 mW grid takes release 1.6, and release 1.4 only with a larger grid. Its
configuration is ``signoff/txeq_1400_lp.toml``, which includes the locked
``signoff/txeq_1400_lp.limits.toml`` and freezes pins, pin order and outline against release 1.1's
final layout, and it is judged by release 1.2's testbench unchanged. ``make
CONFIGURATION=txeq_1400_lp`` builds it under ``build/txeq_1400_lp/`` from a copy of ECO 1's patched
sources with ``lp/lp_rtl.patch``, with the flow settings ``flow/txeq_1400_lp/``. The release commit
is 06ba69d.

The trial synthesis decided the gate list before any layout. The gated netlist starts at 52.50%
(52.495%, 0.6 um\ :sup:`2` under the bound), so release 1.6 keeps release 1.5's gate list and
carries no RTL or gate patch of its own (runs/lp1400_layout_1.rst). The tree step reads each clock
arrival as the project's clock tree check does (the pin's own functional clock, rising, late, at SS
with the derate), where it had read the latest over every mode and clock
(runs/lp1400_clock_views.rst). Its scan script reads every flop's clock before the first swap,
which took the swap from 472 s to 0.2 s with the same databases (runs/lp1400_scan_time.rst).

Its layout is layout run 42, signed off by sign-off run 44 with SIGNOFF PASS (29 checks passed) in
func, shift and capture at SS, TT and FF. The clean rebuild, ``make signoff`` on a fresh clone of
06ba69d with an empty build folder (layout run 43, runs/release_8.rst, 172 min), built release 1.6's
final DEF as the same file as layout run 42 (sha256 f116fc7b...2cb63f41) and the final DEFs of
releases 1.1 to 1.5.1 byte for byte, and signed off all six configurations with SIGNOFF PASS
(sign-off runs 46 to 51). Every project check and hand-off read passed on each layout but release
1.2's listed starting-utilization miss. The release run, ``signoff run
signoff/txeq_1400_lp.toml --release`` on 06ba69d, gave SIGNOFF PASS, 30 checks passed, lock, frozen
and record included (sign-off run 45).

The figures below are those of sign-off run 51 and the clean rebuild's checks, at commit 06ba69d
(the same as sign-off run 44's).

.. list-table::
   :header-rows: 1
   :widths: 27 18 35 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Power at TT, func, workload
     - 44.0 mW (locked goal)
     - **38.84 mW** (release 1.4: 73.40 mW)
     - sign-off power, runs/lp1400_power_2.rst
   * - In the logic (total less the macros)
     - 27.0 mW
     - 24.36 mW (29.90 mW)
     - sign-off power
   * - In the macros, an estimate on the kit's models
     - none
     - 14.48 mW (43.50 mW)
     - sign-off power
   * - Setup, every mode, SS with 5% OCV
     - 0 ps or more
     - +23.9 ps in func, +35.7 ps in capture, +182.4 ps in shift
     - sign-off slack
   * - Hold, every mode, FF
     - 0 ps or more
     - +3.1 ps in shift at scan_in[3]; +9.9 ps in func, +15.5 ps in capture
     - sign-off slack
   * - Gating checks, controllers and the 63 gates
     - pass in func, shift and capture
     - 0 failed at SS and FF; worst gate enable +96.5 ps at SS (taps_active)
     - ``check-gating``, ``gate-enables``
   * - tx_clk and fb_clk insertion with the controller, SS
     - 350 ps
     - 278.0 ps, 319.9 ps
     - ``check-clock-tree``
   * - Skew behind the controllers, gated sinks included
     - 80 ps (plan 55 ps)
     - 32.3 ps, 40.7 ps
     - ``check-clock-tree``
   * - Port registers from their mean, SS and FF
     - 25 ps
     - tx 15.9, fb 14.4, hclk 6.7 ps (hclk 5.7 ps at SS)
     - ``check-clock-tree``
   * - SLVT share of cells
     - 35%
     - 6.2%
     - ``check-slvt``
   * - Static IR drop per rail, 2.1 mW a macro
     - 3%
     - VDD 1.29%, VSS 1.35%
     - sign-off ir
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - sign-off routing
   * - Starting utilization
     - 52% within 0.5 point
     - 52.50%
     - ``check-utilization``
   * - Outline, pins, LEF
     - release 1.2's
     - die 155.52 x 99.09 um; LEF equal to release 1.2's (467 signal pins, 2 supply pins, 481
       shapes)
     - sign-off frozen, ``lef-check``
   * - Latencies, throughput
     - 13 and 5 cycles, 8 samples
     - 8 and 4 cycles, 8 samples every cycle
     - testbench workload run
   * - Two pulses at the far flops, routed delays
     - exactly 2, no runt
     - pass at 6 free far flops; narrowest tx_clk phase 355 ps
     - ``netlist-pulses``
   * - Scan chains flushed on the routed netlist
     - 8
     - 8 of 8, 6,905 flops
     - tests/scan
   * - Every register clock pin timed in shift
     - 7,082
     - 7,082, no unconstrained endpoint
     - ``shift-clocks``
   * - Hand-off read
     - pass
     - pass
     - ``handoff-check``
   * - Four-state check with the gates in
     - pass
     - 8 of 8 seeds
     - tests/xstate
   * - Proofs
     - proved
     - synthesized netlist against release 1.2's RTL (gates as load enables) and both wrappers;
       final netlist against its RTL
     - ``against-release``, ``equivalence``
   * - DRC, LVS, router markers
     - none
     - pass, pass, 0
     - sign-off drc, lvs, routing
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 98.7% lines, 97.6% branches; mutants 96.7% and 100% (29 of 30 and 20 of 20; 93.3% of all by
       the design's own bench alone, which binds at a release), one survivor in a macro gate's clock,
       caught by the edge comparison
     - sign-off coverage, mutants

Power before and after, by kind, class, unit, macro clock pin and register group, is in
runs/lp1400_power_1.rst (release 1.4) and runs/lp1400_power_2.rst (release 1.6), and ``make
CONFIGURATION=txeq_1400_lp power-table`` writes the table from the sign-off report. The macro share
and its 29.0 mW saving are estimates on the kit's typical-only models.

The tx_clk groups' gate enables at SS in func are given below from the gate enable report on layout
run 43. Capture gives the same figures. The specification, section Enable timing at 714 ps, gives
the setup slacks with the least fb_clk and macro figures.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Gate
     - Enable's start point
     - Setup
     - Hold
   * - taps_active (tap loader)
     - u_taps.active_row[6]
     - +96.5 ps
     - +375.5 ps
   * - ref_control (reference capture)
     - u_tx_rst_sync.stage[2]
     - +128.0 ps
     - +328.6 ps
   * - taps_copy (tap loader)
     - u_handover_cdc.dst_valid
     - +169.0 ps
     - +378.5 ps
   * - ref_done_hold
     - u_ref_done_cdc.busy
     - +220.5 ps
     - +294.1 ps
   * - tx_settings
     - u_tx_rst_sync.stage[2]
     - +228.4 ps
     - +254.5 ps
   * - config_data
     - u_config_cdc.u_req_sync.stage[2]
     - +286.0 ps
     - +265.1 ps
   * - ref_taps (reference capture)
     - u_ref_capture.take_taps
     - +298.0 ps
     - +294.7 ps
   * - handover_data
     - u_handover_cdc.req_seen
     - +348.8 ps
     - +216.8 ps

The ten least enable setup slacks beside release 1.5.1's at 833 ps are in runs/lp1400_layout_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Open item
     - Figure
     - Where
   * - Starting utilization at the bound
     - 52.495% against 52.5%, 0.6 um\ :sup:`2` of margin; a change of the synthesis or its draws
       can cross it, and the first recovery is then the plan's (leave the nine smallest handshake
       and status groups ungated)
     - runs/lp1400_layout_1.rst
   * - Hold at a tester pin in shift
     - +3.1 ps at FF from scan_in[3] to the first flop of chain 3, a gated register; the flow's ECO
       stage read +15.5 ps, because it chose shift's reference pin for the scan inputs on scenes
       without wires (+11.1 ps is its worst shift hold, at another endpoint), so it did not repair
       it; the fix waits for the next layout change
     - runs/lp1400_scan_in_hold.rst, runs/lp1400_layout_1.rst; Integration Notes, Release 1.6, the low-power 1400 grade
   * - Clock views before routing
     - the tree step and the check now read the same arrival, but placement estimates still differ
       from the check's M5 wire by up to 29 ps of insertion and 6 ps of skew after the tree
     - runs/lp1400_clock_views.rst
   * - Power figures on the macros
     - rest on the kit's typical-only models
     - runs/lp1400_power_2.rst
   * - Mutant survivor
     - the macro write gate's clock inverted, as for release 1.5.1, caught by the edge comparison
     - runs/lp1400_layout_1.rst

Release 1.6.1, one flow for the six configurations
--------------------------------------------------

Release 1.6.1 (commit accc6a6, runs/release_9.rst) changes no design, layout or view. The six
configurations are built from one set of flow scripts in flow/, with each configuration's settings in
flow/NAME/config.mk, from one file of constraints for each mode, with each configuration's clock
numbers in constraints/txeq_configurations.sdc, and from one Makefile whose configuration is chosen by
``CONFIGURATION``. What makes each configuration what it is stands in the specification, section
Configurations. Release 1.5.1 keeps its own clock tree script, since release 1.6's reading of the
arrivals would change its tree (runs/release_9.rst).

Every configuration's scan step now reads the flops' clocks before the first swap, so the floorplan
step takes 2 to 4 s where it took up to 897 s. The flow's port report reads each register's late
arrival of its own clock, as the clock tree check does (runs/port_report_reading.rst).

Every released final DEF comes out byte for byte, and every hand-off view equals release 1.6's clean
rebuild but for the GDS date stamps (runs/release_9.rst).

Releases 1.1.1 to 1.6.2, the repair of the link resets
------------------------------------------------------

Releases 1.1.1 (txeq), 1.2.1 (txeq_eco1), 1.3.1 (txeq_1400), 1.4.1 (txeq_1400_slot), 1.5.2
(txeq_lp) and 1.6.2 (txeq_1400_lp) are releases 1.1 to 1.6 with one RTL repair, in rtl/ and in ECO
1's and the low-power patches alike. fb and tx take a partner's link reset through a synchronizer
of their own and each handshake's outputs through one flop that no link reset clears, so every
register of a decision sees a reset's assertion at one edge (specification, section Resets).
STATUS.passes_done returns to 0 when an LMS_START opens a new update, and update_discarded and
update_cancelled are set only by an update's last pass-done. Function, clocks, modes, pins, outlines
and budgets are as released. Each configuration was laid out again from its own settings; ECO 1 was
applied again to release 1.1.1's routed database, with a netlist patch of 92 cells and 13 repair
buffers. A message into fb or tx takes one cycle of its destination's clock more than before.

Two synthesis settings changed. The slot grades (txeq_1400_slot, txeq_1400_lp) synthesize with the
area goal, since the repaired RTL's balanced draws started them at 52.78% and 53.03%; the area goal
gives 52.47% and 52.76%. Release 1.6.2 therefore starts over the bound, and so does ECO 1 on release
1.1.1's 52.50% floorplan (52.59%); both stand in signoff/pending. ECO 1's own cell target is its new
patch, 105 cells.

The tests of the repair run on every configuration's own checks and in CI: tests/lms_status drives
the STATUS sequences at the AHB-Lite port, and tests/link_reset runs the synthesized netlist with a
delay of its own on every register input, so that registers sample a reset's fall at different
edges. Both fail on the RTL before the repair and pass after it (runs/release_10.rst).

The figures below are those of sign-off runs 61 to 66 and of the project's checks on layout run 46.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.1.1
     - 1.2.1
     - 1.3.1
     - 1.4.1
     - 1.5.2
     - 1.6.2
   * - setup at SS, func, shift, capture (ps)
     - +81.2, +238.8, +85.4
     - +59.9, +238.8, +59.9
     - +23.1, +184.6, +23.2
     - +15.3, +182.4, +28.7
     - +31.1, +236.4, +34.4
     - +21.6, +181.1, +35.3
   * - hold at FF, func, shift, capture (ps)
     - +11.3, +11.0, +12.3
     - +11.5, +10.9, +12.4
     - +14.2, +12.9, +14.2
     - +12.3, +11.3, +15.7
     - +15.6, +11.4, +15.1
     - +9.8, +11.3, +16.4
   * - tx_clk, fb_clk insertion at SS (ps)
     - 237.8, 218.4
     - 237.9, 218.4
     - 237.3, 238.6
     - 251.7, 243.8
     - 271.3, 333.8
     - 279.4, 319.4
   * - skew behind the controllers (ps)
     - 32.1, 18.6
     - 32.1, 18.5
     - 23.3, 24.5
     - 24.0, 25.8
     - 43.0, 61.0
     - 53.1, 45.7
   * - port registers from their mean (ps)
     - 5.8
     - 5.7
     - 5.3
     - 7.8
     - 22.7
     - 14.0
   * - SLVT share
     - 4.1%
     - 4.1%
     - 7.3%
     - 9.9%
     - 5.0%
     - 6.7%
   * - starting utilization
     - 52.50%
     - 52.59%
     - 52.07%
     - 52.47%
     - 52.44%
     - 52.76%
   * - static IR drop, VDD, VSS (%)
     - 1.98, 2.21
     - 1.98, 2.21
     - 2.32, 2.38
     - 2.29, 2.55
     - 1.01, 1.04
     - 1.32, 1.16
   * - power at TT (macros), mW
     - 61.67 (37.38)
     - 61.80 (37.38)
     - 73.38 (43.50)
     - 73.77 (43.50)
     - 33.71 (12.52)
     - 38.85 (14.47)
   * - cells after synthesis, placed
     - 33,427, 38,463
     - 33,163, 38,568
     - 33,592, 39,523
     - 33,273, 39,837
     - 32,965, 42,569
     - 33,199, 41,474
   * - mutants killed
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
     - 96.7%
   * - sign-off
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

Every configuration routes on M2 to M7 with no router marker and no DRC marker beyond the deck's
stock ones, meets both latency bounds (8 of 13 and 4 of 5 tx_clk cycles) at 8 samples a cycle, and
passes the gating checks in all three modes. The one finding of the repair's review that stays open
is K1 (design review): the handshakes' output flop is a single one.

Rebuilding and checking a release
---------------------------------

Every target below is written once and takes the configuration from ``CONFIGURATION`` (default
txeq). A target that applies to some configurations only says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - What it does
   * - ``make CONFIGURATION=NAME``
     - every stage to GDS, the hand-off views under ``build/NAME/layout/views/`` and the picture
       ``build/NAME/layout/final.png``; runs/txeq_final.png is the copy of release 1.1's picture.
       For txeq_eco1 it applies ECO 1's netlist patch to release 1.1's routed database and builds
       the ECO's GDS, views and picture
   * - ``make CONFIGURATION=NAME synth``, ``floorplan``, ``place``, ``cts``, ...
     - one stage of the flow; each saves its database under ``build/NAME/layout/`` and is redone
       only when the content of its inputs changes
   * - ``make CONFIGURATION=NAME sources``
     - the patched copy of the RTL, model and bench under ``build/NAME/src/``: ECO 1's patches for
       every configuration but txeq, and ``lp/lp_rtl.patch`` after them for txeq_lp and
       txeq_1400_lp
   * - ``make signoff``
     - rebuilds release 1.1 to GDS and the hand-off views, ECO 1 on it and release 1.5.1, and beside
       them the 1400 grade, the slot grade and release 1.6, then runs each configuration's whole
       sign-off in turn (txeq, txeq_eco1, txeq_1400, txeq_1400_slot, txeq_lp, txeq_1400_lp), with
       the project's own checks and the hand-off read of each layout alongside the next sign-off
       (the own checks of releases 1.5.1 and 1.6 beside their own sign-off), and release 1.6's
       hand-off read and power table last. A failing check fails it
   * - ``make CONFIGURATION=NAME configuration-signoff``
     - the configuration's sign-off, its own checks and the read of its hand-off alone
   * - ``make CONFIGURATION=NAME own-checks``
     - the project's checks on the configuration's final layout: the equivalence proof and the
       target checks that sign-off does not measure (clock tree, gating, SLVT, utilization,
       floorplan), tests/occ at the configuration's periods, the four-state check, the STATUS
       bench, the link reset bench on the synthesized netlist, the scan flush and the netlist
       pulses; for the 1400 grades and releases 1.5.1 and 1.6 also the band check;
       for txeq_1400_slot, txeq_lp and txeq_1400_lp also the LEF comparison with release 1.2's;
       for txeq_lp and txeq_1400_lp also the proof against release 1.2's RTL, and the shift clock
       check and the gate enable report with their failing twins; for txeq_lp the edge comparison
   * - ``make CONFIGURATION=NAME check``, ``check-final``
     - the floorplan check of the placed (``check``) or final (``check-final``) design: outline, macros, keep-outs, pins on their edges,
       layers and places, chains and routing layers
   * - ``make CONFIGURATION=NAME equivalence``
     - the proof of the final netlist against the configuration's RTL, through its synthesis (in two
       steps through the patched synthesis for txeq_eco1)
   * - ``make CONFIGURATION=NAME handoff-check``
     - reads the hand-off views as the channel integrator's flow would, on the kit's files alone,
       with the configuration's pin table and chip lines, and compares each mode's and corner's
       slack with the sign-off report; ``handoff-check-fails`` shows it failing on a renamed pin,
       and ``handoff-check-exceptions-fails`` on chip lines without the reset bound
   * - ``make CONFIGURATION=NAME handoff-times``
     - txeq_lp and txeq_1400_lp: the wall time of each step of the hand-off read in shift on the
       configuration's views and on release 1.2's
   * - ``make CONFIGURATION=NAME shift-clocks``
     - txeq_lp and txeq_1400_lp: every register clock pin clocked with a rising edge in shift and no
       endpoint unconstrained on the delivered views; ``shift-clocks-fails`` with scan_en held at
       the port
   * - ``make CONFIGURATION=NAME gate-enables``
     - txeq_lp and txeq_1400_lp: the setup and hold of the 63 gates' enables in each mode at SS and
       FF, with the ten least setup slacks; ``gate-enables-fails`` with a gate that is not in the
       netlist
   * - ``make CONFIGURATION=NAME against-release``
     - txeq_lp and txeq_1400_lp: the synthesized netlist proved against release 1.2's RTL with each
       group gate read as a load enable, and each macro wrapper with its model proved against
       release 1.2's; ``against-release-fails`` shows both proofs finding a changed copy different
   * - ``make CONFIGURATION=txeq_lp edge-check``
     - every bench run on release 1.2's and release 1.5's RTL with the same seed, requiring an edge
       at each gate wherever release 1.2 loads its group or enables its macro port and none at a
       macro gate while its enable is low; ``edge-check-fails`` shows it failing on eleven broken
       copies
   * - ``make CONFIGURATION=NAME lef-check``
     - txeq_1400_slot, txeq_lp and txeq_1400_lp: the LEF abstract compared with release 1.2's, size
       and every signal and supply pin shape; ``lef-check-fails`` runs it on release 1.3's LEF
   * - ``make CONFIGURATION=NAME power-table``
     - txeq_lp and txeq_1400_lp: the power table by kind, class, unit, register group and macro clock
       pin, from the sign-off report
   * - ``make CONFIGURATION=NAME netlist-pulses``, ``far-flops``
     - the bench's test-mode run on the final netlist with the routed delays, counting the clock
       edges at the flops near the far end of each tree (``netlist-pulses-fails`` shows the count
       failing), and the committed list of those flops rewritten from the layout
   * - ``make CONFIGURATION=NAME pin-table``
     - writes the outline and pin tables of the integration notes from the LEF abstract
   * - ``make CONFIGURATION=NAME lms-status``, ``link-reset``
     - the STATUS bench on the configuration's RTL copy and the link reset bench on its synthesized
       netlist; ``lms-status-fails`` and ``link-reset-fails`` show each failing on release 1.1.1's
       RTL without the matching part of the repair
   * - ``bash tests/occ/run.sh``, ``tests/xstate/run.sh``, ``tests/scan/run.sh``
     - the clock controller simulation, the four-state reset check and the scan shift simulation

``build/`` may be a link to a folder elsewhere, so that a fresh checkout starts empty.

Landing check
-------------

``.ci/run`` is the landing check. It installs what the scripts need and runs ``make -f
scripts/ci.mk ci``, 36 steps in three lanes side by side, which ends with a line ``N passed, N
failed``. Release 1.1's lane runs the flow through global placement, sign-off's early constraint
check on the placed DEF, the scan tests and the link reset bench on the synthesized netlist. Release
1.6's lane runs its flow through global placement in release 1.1's outline, sign-off's early check on
its placed DEF and the link reset bench's failing twin. The third lane runs sign-off's function
group with coverage and mutants, the lock, design and bench groups of the configurations of ECO 1,
the 1400 grade, the slot grade and releases 1.5.1 and 1.6 on their patched copies, the RTL tests
(the STATUS bench on release 1.1's, ECO 1's and release 1.5's copies), release 1.5.1's edge
comparison with release 1.2's RTL and its proof against
release 1.2's RTL. As each placement ends it runs the placed-design checks and the equivalence
proofs of both placed netlists, and the starting-utilization, band and floorplan checks of release
1.6, each shown failing once on a bad input. The own flows of releases 1.3, 1.4 and 1.5.1 are left
to ``make signoff``. On 453c9aa, with the repair's tests, it took 996 s beside one sign-off run, 35
passed and one listed miss (runs/ci_times.rst). On release 1.6.1
(accc6a6) it took 924 s beside sign-off runs, against
1,093 s for 416be5e under the same load, since release 1.1's placement no longer spends 12 minutes
in the scan swap (runs/ci_times.rst). Release 1.6's check took 897 s on a fresh clone of 8500f23
beside other runs and 582 s on a fresh clone of 2ea9ccb with no other run on the machine
(runs/release_8.rst).
