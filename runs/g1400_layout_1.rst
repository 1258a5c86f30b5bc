Layout runs 22 to 26: the 1400 grade from trial to sign-off
==========================================================

The 1400 grade is release 1.2's RTL (ECO 1's patched copy, no RTL change of its own) at tx_clk
714 ps and fb_clk 1,071 ps, built by ``make g1400`` on 8 threads under ``build/g1400``. Each run
below was judged at placement, the tree or global routing before it went further, and each change
came from the report lines quoted with it.

Run 22: trial on release 1.1's floorplan
----------------------------------------

Synthesis at the grade's constraints gave 33,925 cells, the release's floorplan and placement
scripts, and release 1.1's outline. The controllers' registers were already taken off the tree
(G3). After the tree and its repair the grade met setup, so neither SLVT beyond what synthesis and
repair chose (6.6% of cells) nor a stage split was needed, and the grade has no RTL patch:

.. code-block:: text

   timing: func    slow setup worst 16.09 ps
   timing: func    fast hold  worst 10.13 ps
   floorplan: core 151.200 x 94.770 um (351 rows of 2800 sites), starting utilization 52.88% (52% planned)

The outline fails the specification's 52% within half a point, so the grade takes its own core of
353 rows of 2,824 sites (152.496 x 95.310 um, 52.13%). The placement also fails the band check
(equalizer A 31.7% in its band, B 41.4%, formatter A 58.2 um and B 26.6 um from their pins).

Run 23: datapath bands at 58%
-----------------------------

``flow/g1400/bands.tcl`` holds each path's equalizer and formatter (registers and their fan-in
cones) in placement regions through global placement, sized at 58% density. The band check passed
(99.8%, 99.4%, 7.5 um, 7.1 um) and the tree gained 8 ps, but the first routes overflowed along the
boundary between the bands, where both paths' data crosses:

.. code-block:: text

   timing: func    slow setup worst 24.13 ps          (after the tree)
   [INFO GRT-9038] Overflow of the first routes: 19851 tracks on 10882 gcell edges
   Total          2010282        630440           31.36%             4 /  0 / 184
   congestion at y 20 to 40 um, x 40 to 100 um (congestion report, 10 um by 20 um bins)

Run 24: bands at 50% with a channel
-----------------------------------

The regions were sized at 50%, a channel of ten rows was left between the equalizers for the
shared gates and buffers, and the tx controller's fence was cut out of path B's region. Global
routing ended with 40 tracks of overflow (23 gcells after repair, 8 of them at the profile pair's
pin channel, as in the release), and the detailed router finished with no violation. Sign-off run
23 failed two groups:

.. code-block:: text

   FAIL  clocks       tree/func: fb_clk: drives 11 registers with no tree between; scan_clk: drives 2
                      registers with no tree between; tx_clk: drives 14 registers with no tree between
   FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: fb_clk, scan_clk, tx_clk

The controllers' registers had been connected straight to the clock port nets. The project's clock
tree check also failed, on a skew of 231.6 ps over all tx_clk sinks, from the controller's registers
at the root (14.9 ps) to the tree's end, which G3 makes deliberate. The check now holds skew within
the sinks behind each controller and within the controller's own registers, and insertion over all
of them. It was seen to fail with one controller register moved onto a leaf net of the tree (own
registers 190.3 ps apart against 80 ps). The floorplan check still held release 1.1's frozen
outline and now takes the grade's.

Run 25: controller registers on a buffer
----------------------------------------

After the tree, each clock's controller registers share one BUFx4 beside the gate (or the scan_clk
mux leg). Sign-off run 24 (whole, ``--record``) gave SIGNOFF PASS, 29 groups:

.. code-block:: text

   PASS  slack        setup/func/SS 0.013905 ns, wave_data[101] to u_input.word[101]$_DFF_P_/D
                      gating_setup/capture/SS 0.17229 ns, u_tx_occ.fast_select$_DFF_N_/QN to u_tx_occ.u_mux.u_leg_a/B
                      hold/func/FF 0.009834 ns, u_fb_ctrl.prof_wdata_a[2]$_DFFE_PP_/QN to u_prof_a_ram.u_macro/wdata_in[2]
   PASS  ir           drop/VDD: 2.3233 %, drop/VSS: 2.3781 % (at most 3)
   SIGNOFF PASS txeq_1400: 29 passed

The picture showed the hclk test mux in the channel between the bands, 33 um from the hclk pin,
drawn there by its loads.

Run 26: hclk test mux beside its pin
------------------------------------

The hclk test mux now shares the tx controller's fence beside the hclk and scan_clk pins, as the
test logic should. It placed 5.7 um from the south edge. After the first tree, on the placed wires, the tx fast
leg's gating check in capture passed by 170.4 ps at SS with 43.3 ps of hold at FF (fb: 296.0 and
57.8 ps), where G3 foresaw about -18 ps with the leg register at the end of the tree. Global routing took 6% more wire
(500,789 um against 471,504) and ended with 10 congested gcells after repair, and the detailed
router again finished with no violation. Sign-off run 25 (whole, ``--record``) gave SIGNOFF PASS,
and this is the grade's layout:

.. code-block:: text

   PASS  slack        setup/func/SS 0.020282 ns, wave_data[89] to u_input.word[89]$_DFF_P_/D
                      setup/capture/SS 0.023523 ns, u_prefilter.path_b[18]$_DFF_P_/QN to u_eq_b.times7_q[1][17]$_DFF_P_/D
                      gating_setup/capture/SS 0.1723 ns, u_tx_occ.fast_select$_DFF_N_/QN to u_tx_occ.u_mux.u_leg_a/B
                      hold/shift/FF 0.013308 ns, u_eq_a.times1_q[0][10]$_DFF_P_/QN to u_eq_a.times3_q[1][16]$_DFF_P_/SI
   PASS  ir           drop/VDD: 2.3224 %, drop/VSS: 2.3776 % (at most 3)
   PASS  power        total 74.22 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS txeq_1400: 29 passed

The project's checks on it (``make g1400-own-checks`` by its parts) all pass: the proof of the
final netlist against the grade's RTL, the clock tree (tx_clk 246.3 ps insertion, 23.8 ps skew
behind the controller, port registers within 7.0 ps of their mean), gating in every mode and corner
(the tx fast leg +171.8 ps at SS and +43.3 ps of hold at FF, where release 1.1 had +38.1 ps at 833
ps), SLVT 9.7%, starting utilization 52.30%, the band check (100%, 100%, 8.5 um, 8.2 um), the
floorplan and pins, the scan flush of 8 chains, the four-state check (8 of 8), the controller
simulation at 714 and 1,071 ps (28 of 28) and two pulses at the 14 far flops with the routed
delays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
     - Run 24
     - Run 25
     - Run 26
   * - Setup after the tree, SS (flow)
     - +16.1 ps
     - +24.1 ps
     - +13.5 ps
     - +5.2 ps
     - +6.5 ps
   * - Setup at global route, SS (flow)
     - not run
     - +9.8 ps
     - +15.5 ps
     - +14.0 ps
     - +15.6 ps
   * - Global route overflow, after rip-up
     - not run
     - 184 tracks
     - 40 tracks
     - 46 tracks
     - 103 tracks
   * - Setup, SS, extracted (flow)
     - not run
     - not run
     - +14.7 ps
     - +19.9 ps
     - +20.2 ps
   * - Sign-off
     - not run
     - not run
     - run 23, FAIL
     - run 24, PASS
     - run 25, PASS
   * - Band check (A, B, formatter A, B)
     - 31.7%, 41.4%, 58.2, 26.6 um
     - 99.8%, 99.4%, 7.5, 7.1 um
     - 100%, 100%, 9.6, 8.2 um
     - pass
     - pass

What limits the grade: the waveform inputs' 65% budget (464.1 ps of 714) leaves 20 ps between the
west pins and the input register, through the port buffer. In capture the worst path is path B's
odd multiple (prefilter to ``u_eq_b.times7_q``, +23.5 ps). fb_clk's worst path in run 24's report
was the LMS engine's multiply (+95 ps). The narrowest clock phase at the far tx flops is 355 ps with the routed delays,
2 ps under half the period, which the bench's bound of 48% of a period passes (runs/netlist_pulses.rst
explains the bound).

Not checked in these runs: a second placement seed, and the grade's bands against release 1.1's
arrangement at the same outline past the tree (run 22 stopped at the tree, 8 ps below run 23).
