Release 1.5 layout runs
=======================

Release 1.5 is release 1.2's RTL with the clock gates of the patch lp/lp_rtl.patch, built by the
flow variant flow/lp and the constraints constraints/lp in release 1.1's outline, at 833 ps, with 8
threads. Its power before the gates is in runs/lp_power_1.rst. The runs below are layout runs 31
to 38.

Trial synthesis
---------------

The floorplan's count of the gated RTL decides the starting utilization (P3). The synthesis lets
constant and duplicate register bits go and keeps the best of four draws, as the slot grade's does.
The table compares release 1.2's synthesized netlist (ECO 1's, every register kept) with release
1.5's of layout run 36, by unit and by cell type (scripts/synth_area.py, the cells' LEF outlines).

.. code-block:: text

   cells and um2 of each netlist; change from the first to the last
   unit                                eco1                lp  change um2
   u_prefilter               1667     257.0    1602     248.3        -8.7
   u_fb_ctrl                 2202     338.7    2235     331.3        -7.4
   u_eq_a                    8085    1265.8    7835    1260.5        -5.3
   u_lms                     4850     721.2    4809     717.6        -3.6
   (output ports)             720      48.3     644      45.1        -3.2
   u_fmt_a                    661      83.1     631      81.5        -1.6
   u_fmt_b                    663      83.0     635      81.4        -1.6
   u_eq_b                    8100    1263.1    7951    1262.0        -1.0
   u_ref_done_cdc             868     132.6     824     131.7        -0.8
   u_pass_done_cdc            653     105.7     655     105.2        -0.6
   u_ref_a_ram                  2       0.1       4       0.6         0.5
   u_prof_b_ram                 0       0.0       2       0.5         0.5
   u_ref_b_ram                  1       0.0       3       0.6         0.5
   u_prof_a_ram                 2       0.1       4       0.6         0.5
   u_config_cdc               202      32.0     211      32.7         0.7
   u_taps                    1214     196.9    1233     198.3         1.4
   u_regs                     757     141.3     835     143.5         2.2
   total                    33532    5181.0   32967    5155.9       -25.1
   cell type                           eco1                lp  change um2
   AO332x1                   1556     249.6     758     121.6      -128.0
   AO222x2                    640     112.0      47       8.2      -103.8
   OR3x1                      902      78.9     298      26.1       -52.8
   AO32x1                    3391     395.5    2943     343.3       -52.3
   OAI22x1                    639      93.2     490      71.4       -21.7
   DFFHQNx1                  6940    2023.7    6867    2002.4       -21.3
   OR2x2                      875      76.5     680      59.5       -17.1
   AO22x1                      81      10.6       4       0.5       -10.1
   AND2x2                     747      65.3     636      55.6        -9.7
   INVx2                      255      14.9      96       5.6        -9.3
   FAx1                      2444     498.9    2400     489.9        -9.0
   OA331x1                    194      28.3     135      19.7        -8.6
   INVx1                     5799     253.6    5673     248.1        -5.5
   NOR2x1                     568      49.7     526      46.0        -3.7
   AO21x1                     547      47.9     514      45.0        -2.9
   AND3x2                      33       3.4       7       0.7        -2.7
   OR4x1                       82       8.4      67       6.8        -1.5
   INVx3                       45       3.3      28       2.0        -1.2
   AOI21x1                    178      20.8     169      19.7        -1.0
   XNOR2x1                      6       1.0       0       0.0        -1.0
   AO331x1                    163      23.8     156      22.7        -1.0
   OA33x2                      81      11.8      74      10.8        -1.0
   OAI21x1                     74       8.6      84       9.8         1.2
   DFFHQNx3                     2       0.6       7       2.2         1.6
   AOI22x1                      5       0.7      19       2.8         2.0
   OR3x2                       25       2.6      57       5.8         3.3
   MAJx2                      158      20.7     185      24.3         3.5
   NAND2x1                    185      16.2     226      19.8         3.6
   AO221x1                    221      32.2     252      36.7         4.5
   XNOR2x2                    542      86.9     583      93.5         6.6
   OA211x2                    280      32.7     346      40.4         7.7
   XOR2x2                    1510     242.2    1563     250.7         8.5
   DFFHQNx2                    26       8.0      54      16.5         8.6
   OA21x2                     294      30.0     387      39.5         9.5
   ICGx1                        0       0.0      63      16.5        16.5
   AND3x1                     579      50.7    1220     106.7        56.1
   OA22x2                     561      81.8    1141     166.4        84.6
   OA332x1                   1437     230.5    1966     315.3        84.8
   OA222x2                    905     158.3    1723     301.5       143.1
   total                    33532    5181.0   32967    5155.9       -25.1


Release 1.5's netlist is 25.1 um2 smaller. The plan expected about 83 um2 back from the constant
registers and 79 um2 from the hold selection of the gated bits. Only 73 flops go (21.3 um2 of
DFFHQNx1) with their logic, because at 833 ps fewer register bits are constant or equal than in the
1400 grade, and the hold selection stays (specification, section Register groups of release 1.5),
now with the gate's enable feeding both the gate and the selection: AND3x1 and OA22x2 take the place
of AO332x1 and AO222x2 in the selections, and 63 ICGx1 add 16.5 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist in release 1.1's core (14,329.2 um\ :sup:`2`)
     - Layout run
     - Floorplan's count
     - Project check
   * - Release 1.2's RTL with release 1.5's synthesis settings
     - 31
     - 52.15%
     - 
   * - Gated RTL, group gates ICGx2, every handshake gated
     - 32
     - 52.32%
     - 
   * - Gated RTL, one-bit handshakes free
     - 34
     - 52.48%
     - 52.50% (fail, 7,523.3 um\ :sup:`2` against 7,522.8)
   * - Gated RTL, group gates ICGx1
     - 36
     - 52.39%
     - 52.40% (pass, 7,509.2 um\ :sup:`2`)

The difference between runs 32 and 34 (23 um2) is larger than the patch change between them (two
fewer gates): the four draws of synthesis land differently on each netlist.

Runs
----

Layout run 31 (release 1.2's RTL, synthesis and floorplan only). The floorplan reads 52.15%. The
feedback macros' grid halo on their lower side is 0.8 um instead of 1.0 um, so the core's M5 straps
reach the VDD rail at y 74.25 um with vias at x 56.65 to 67.45 and 83.65 to 99.85 um. The grid
tool's warning about that rail (PDN-0257) is gone, and the rail-row step finds no span, so no row
is blocked (release 1.1's grid: two spans, six blockages in the slot grade).

Layout run 32 (gated RTL, to the tree). Placement put the LMS engine in the three places of the
slot grade's picture: a west column (x 2 to 15 um), the gap between the reference and feedback pairs
and a strip below path B's band, and the reference capture along the south edge, 60 to 90 um from
its macros, because the crossings, the register block and the feedback control had taken the room
under the macro row. The clock tree check failed: an ICGx1 driving a macro clock pin (25 fF) put
the pin 150 ps after the registers, so tx_clk reached 384.2 ps of insertion and 133.9 ps of skew,
fb_clk 448.5 and 167.2 ps. Group-gated registers were balanced with the free ones (tx 250 to
272 ps, fb 281 to 324 ps). Setup after the tree +5.7 ps.

Layout run 33 (same netlist). The LMS engine and the reference capture are held in a region under
the macro row, and each macro gate is sized to ICGx8DC and hung where a leaf buffer would be. Setup
after the tree went from +5.7 to +23.6 ps, insertion to 306.3 and 306.4 ps, skew to 52.3 and
50.9 ps. The profile select flops hung on a leaf 43 ps after the other west port registers, so
the tree step now moves a port register that lies more than 15 ps from its group's mean to the
nearest on-time leaf behind the same gate.

Layout run 34 (patch with the one-bit handshakes free, to global route). Setup +31.4 ps after the
tree, +12.6 ps at global route. hclk's port registers failed the 25 ps spread (-88.3/+55.7 ps):
the free hclk leaves arrived at 210 to 230 ps and the gated branches of the register block and
the handshakes' hold registers at 260 to 350 ps. The fb controller's mux lay 35 um below its fence,
because the region script's fan-in search reached it through the clock pins of the macro-row unit
and took it out of the controller's group; cells already fenced now stay out of the units.

Layout run 35 (same netlist, to global route). The mux is back in its fence. At global route 29
edges were over the adjusted capacity by 29 tracks after repair, all with free tracks, none short
of tracks; setup +42.5 ps (func, SS), hold +10.6 ps (FF) after 499 hold buffers. Insertion 294.2
and 335.0 ps, skew 41.3 and 53.5 ps. hclk's port registers still failed (-76.8/+41.5 ps at SS).
In shift, with the case analysis on the mux selects, all 7,082 register clock pins had a clock and
a rising edge and no endpoint was unconstrained; with release 1.2's shift constraints on the same
layout 3,198 gated clock pins had no rising edge. The early sign-off check passed lock, placement,
constrained (26 of 26), exceptions and sdc.

Layout run 36 (group gates as ICGx1, to the tree, several tree steps on one placement). The floorplan
reads 52.39% and the project check 52.40%. The tree step gained three things, each judged on the same
placement with the project's clock tree check:

- A step that raises a group gate one level up its tree while its registers come more than 15 ps
  after the mean of the free registers of its clock. After the tree builder the gates were within
  26 ps of the free registers (four were raised), but after repair and legalizing the register
  block's gates were 130 to 155 ps late (u_regs.u_gate_stage behind four buffers, its staging
  registers at 381.6 ps against 224.2 ps for the free hclk registers). The step therefore runs again
  after repair: hclk's port registers went from -114.0/+55.0 ps to -25.8/+15.8 ps.
- A skew bound of 40 ps for the tree builder (CTS-0911), in place of its default of 10% of the
  shortest period.
- The port-register step now puts at most a few moved registers on one leaf and undoes a move that
  leaves a register farther from the mean.

A step that raised late leaves in the same way moved none, because the flow's timing view after
repair (its scenes and derates) put no leaf 30 ps late where the project's check saw 80 ps, and it
was taken out again. The check then read tx_clk skew 87.5 ps, fb_clk port registers -32.3 ps and
hclk's -25.8 ps at SS, with setup +14.3 ps after the tree in the flow's view.

Layout run 37 (the same, routed). Global routing ended with 324 tracks over the adjusted capacity on
324 edges, none short of tracks (tightest area 103% of what detailed routing can fill, at
(123.1, 60.4) um, where the tap loader meets path A's band), and detailed routing left no marker.
The scripted ECO stage found shift and capture hold at FF under its margins (6.76 and 7.96 ps) and
repaired them in one round. Sign-off run 34 (``--record``) failed two groups and passed
every other, with 33.47 mW on the workload:

.. code-block:: text

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: region placement (4): u_fb_hi_ram.u_clk_icg, u_fb_hi_ram.u_clk_icg_9 and 2 more
   FAIL  sdc          31 of 32 items passed
           fail input_delay/shift: scan_en: [-0.2853, 2.715] ns against the mean clock arrival at SS (min at most 0, max at least 3)

The macro gates' fences still held the gates after the tree step sized them up and repair copied
one, so the fences are now removed before the tree. In shift scan_en is live, and its budget counted
from scan_clk's ideal falling edge like the other test mode pins; in shift it now counts from the
registers' mean arrival, as the scan inputs' does. The project's checks on run 37 passed but two: the
clock tree check (fb_clk port registers -35.6 ps at SS, u_fb_capture.data_q[63]; tx_clk skew 70.1
ps, insertion 322.6 and 321.6 ps) and the scan flush, whose chain trace stopped at the group gates
and read each as a clock of its own; it now passes through a gate to the gate's own clock, and
flushed all 8 chains (6,905 flops) on run 37's netlist. The tree step's per-leaf limit for moved
port registers went from four to eight.

Layout run 38 (fences removed before the tree, scan_en's shift budget from the mean arrival). The
constraint change reran synthesis and the floorplan, which gave the same netlist and floorplan, and
placement was kept; the tree and everything after it are new. Global routing ended with 39 tracks
over the adjusted capacity on 39 edges, none short of tracks (tightest area 97%), and detailed routing
left no marker. Final DEF sha256
3af351e59c3803a37c6ab3813a9a4eafa60313644147f21454d71eac4aeba8a8. Sign-off run 35 (``--record``):

.. code-block:: text

   SIGNOFF PASS txeq_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=33.292 setup_slack_ns=0.024028 hold_slack_ns=0.01054 cell_area_um2=6442.9
            wire_length_um=3.8378e+05 synth_cells=32967 timed_endpoints=37429

Every check of ``make lp-own-checks`` passed on it. ``make lp-handoff-check`` did not: its flat
timing of the netlist in shift ran into the check's own 30-minute time-out (runs/release_6.rst), and
release 1.5.1 mends that (runs/lp_shift_1.rst). The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37
     - Run 38
   * - Setup, SS, worst mode (sign-off)
     - +34.4 ps
     - +24.0 ps
   * - Hold, FF, worst mode (sign-off)
     - +10.6 ps
     - +10.5 ps
   * - tx_clk insertion and skew behind the controller, SS (own check)
     - 322.6, 70.1 ps
     - 311.8, 65.7 ps
   * - fb_clk insertion and skew behind the controller, SS
     - 321.6, 57.0 ps
     - 315.1, 53.4 ps
   * - Port registers from their mean, SS: tx, fb, hclk
     - 13.7, 35.6 (fail), 21.7 ps
     - 11.7, 10.5, 21.9 ps
   * - Power at TT, workload (sign-off)
     - 33.47 mW
     - 33.29 mW
   * - Static IR drop, VDD and VSS
     - 
     - 1.06%, 1.00%

The remaining figures of run 38 are in the README's table of release 1.5. What limits it: the
tree's insertion of 312 and 315 ps, 35 ps under the bound, and setup at +24.0 ps.
