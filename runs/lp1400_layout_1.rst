Release 1.6 layout runs
=======================

Release 1.6 is release 1.5's RTL (ECO 1's sources with lp/lp_rtl.patch, no patch of its own) built
by the flow variant flow/lp1400 and the constraints constraints/lp1400 in release 1.1's outline, at
the grade's clocks (tx_clk 714 ps, fb_clk 1,071 ps, hclk 2,142 ps, scan_clk 8,568 ps), with 8
threads. Its power before the gates is release 1.4's, in runs/lp1400_power_1.rst. The tree step
reads the clock tree check's figure (runs/lp1400_clock_views.rst) and the scan script reads the
clocks before it swaps (runs/lp1400_scan_time.rst). The run below is layout run 42.

Trial synthesis
---------------

The synthesis of the gated RTL with the grade's constraints and settings (constant and duplicate
register bits let go, best of four draws) decides the starting utilization before any layout (L2).
The table compares release 1.4's synthesized netlist (the clean rebuild at e8bb58b), release 1.5's
and release 1.6's, by unit and by cell type (``scripts/synth_area.py`` with the cells' LEF outlines):

.. code-block:: text

   cells and um2 of each netlist; change from the first to the last
   unit                          g1400_slot                lp            lp1400  change um2
   (output ports)             742      49.3     644      45.1     685      47.0        -2.3
   u_commit_cdc               610     102.6     559     101.0     569     101.4        -1.1
   u_pass_done_cdc            659     106.2     655     105.2     657     105.4        -0.8
   u_handover_cdc             787     127.6     786     128.1     784     128.1         0.5
   u_prof_b_ram                 0       0.0       2       0.5       2       0.5         0.5
   u_prof_a_ram                 2       0.1       4       0.6       4       0.6         0.5
   u_ref_a_ram                  2       0.1       4       0.6       4       0.6         0.5
   u_ref_b_ram                  1       0.0       3       0.6       3       0.6         0.5
   u_lms_start_cdc            138      23.5     140      24.0     141      24.0         0.5
   u_rb_resp_cdc              231      34.0     231      34.4     234      34.6         0.6
   u_config_cdc               207      32.1     211      32.7     208      32.7         0.6
   u_rb_req_cdc                74      13.6      76      14.1      82      14.4         0.8
   u_taps                    1220     193.0    1233     198.3    1223     194.0         1.0
   u_fmt_a                    600      81.2     631      81.5     619      82.6         1.4
   u_ref_done_cdc             812     130.9     824     131.7     864     132.9         2.0
   u_regs                     743     140.3     835     143.5     836     143.5         3.2
   u_fb_ctrl                 2008     325.1    2235     331.3    2114     328.5         3.3
   u_eq_a                    8059    1259.4    7835    1260.5    7954    1264.4         5.0
   u_eq_b                    8041    1258.5    7951    1262.0    7962    1264.7         6.2
   u_lms                     4775     716.4    4809     717.6    4907     726.3         9.9
   total                    33000    5135.0   32967    5155.9   33110    5169.3        34.3

   cell type                     g1400_slot                lp            lp1400  change um2
   AO332x1                   1485     238.2     758     121.6     651     104.4      -133.8
   OAI22x1                    759     110.7     490      71.4     517      75.4       -35.3
   XNOR2x2                    805     129.1     583      93.5     592      94.9       -34.2
   OR3x1                      626      54.8     298      26.1     355      31.1       -23.7
   AO32x1                    3114     363.2    2943     343.3    2971     346.5       -16.7
   ...
   ICGx1                        0       0.0      63      16.5      63      16.5        16.5
   AND3x1                     908      79.4    1220     106.7    1270     111.1        31.7
   XOR2x2                    1245     199.7    1563     250.7    1538     246.7        47.0
   OA22x2                     869     126.7    1141     166.4    1235     180.1        53.4
   OA332x1                   2149     344.7    1966     315.3    2567     411.7        67.0
   OA222x2                    708     123.9    1723     301.5    1139     199.3        75.4
   total                    33000    5135.0   32967    5155.9   33110    5169.3        34.3

(Units under 0.5 um2 of change and cell types under 1 um2 are left out here.) The gated netlist is
34.3 um2 larger than release 1.4's: the 63 gates (16.5 um2) and the hold selections, which the
synthesis maps to other AND-OR cells in front of the gated registers (OA22, OA222, OA332 against
AO332). The floorplan and the project's check read:

.. code-block:: text

   floorplan: cells 5169.3 um2, scan growth 505.1 um2, macros 1845.9 um2
   floorplan: core 151.200 x 94.770 um (351 rows of 2800 sites), starting utilization 52.48% (52% planned)
   utilization: 33283 standard cells 5676.3 um2, macros 1845.9 um2, taps and other physical cells 68.9 um2 (not counted)
   utilization: pass  starting utilization 52.50% in build/lp1400/layout/floorplan.def (52%, within 0.5 point)

The start is 52.495% (7,522.2 of 14,329.2 um2, 0.6 um2 under the bound), as the plan expected from
release 1.4's 52.26% and release 1.5's +0.24 point. It is not over 52.5%, so release 1.5's gate list
stands, release 1.6 carries no gate list of its own, and its RTL is release 1.5's exactly. The
margin is 0.6 um2: a later change to the synthesis or its draws can cross the bound, and the first
recovery would then be the one the plan names (the nine smallest handshake and status groups).

Layout run 42
-------------

Placement. The bands and the region under the macro row came out as in release 1.5: path A's band
52.8% of its free area, path B's 49.1%, the macro row 40.3%, 39,017 cells, 7.3% SLVT. The placed
design timed with ideal clocks and placement estimates at SS in func read -90.1 ps worst and
-2,495 ps total, all of the worst endpoints in the tap loader (release 1.4's placement, read the same
way: -78.1 ps, -115.2 ps, in path A's hard multiples):

.. code-block:: text

   Startpoint: u_taps.active_row[6]$_DFFE_PP_
   Endpoint: u_taps.taps_a[32]$_DFFE_PP_
     3   10.2  168.6  143.1  143.1 ^ u_taps.active_row[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    24   22.3  120.9   56.7  496.6 ^ _37553_/Y (INVx2_ASAP7_75t_SL)
    41   41.4  118.0   85.7  588.8 ^ rebuffer3457/Y (BUFx6f_ASAP7_75t_R)
     1    3.9   70.1  110.4  733.3 ^ _44240_/Y (OA332x1_ASAP7_75t_R)
                             -90.1   slack (VIOLATED)

The row comparison that decides whether the handover replaces the active taps fans out to the 120
active tap bits through one select net of 41 loads. That is a buffering problem, which the repair
after the tree took (setup +15.5 ps in the flow's view after the tree). The early sign-off check on
the placement passed lock, placement, exceptions, constrained (26 of 26) and sdc (32 of 32).

Clock tree. The step's closing lines and the project's check on the tree with placement estimates:

.. code-block:: text

   cts: 10 macro clock pins held back from the tree, 10 of them behind their gates
   cts: u_ref_capture.u_gate_control 13 registers from +32.8 to -13.2 ps of the free registers of u_tx_occ.u_mux.u_out
   cts: tx_clk, 4017 sinks behind u_tx_occ: insertion 276.3 ps, skew 35.4 ps (240.8 to 276.3 ps), late at the slow corner
   cts: fb_clk, 2369 sinks behind u_fb_occ: insertion 311.1 ps, skew 31.7 ps (279.4 to 311.1 ps), late at the slow corner
   clock tree: pass  tx_clk, 4017 sinks behind u_tx_occ: skew 37.5 ps (264.6 to 302.2 ps ...); limit 80.0 ps
   clock tree: pass  fb_clk, 2369 sinks behind u_fb_occ: skew 37.0 ps (302.8 to 339.9 ps ...); limit 80.0 ps

Every macro pin landed within 7 ps of the registers beside it, at leaf depth, one group gate was
raised one level, and the others stayed within 17.4 ps of their clock's free registers. The check's
insertion on placement estimates is 26 and 29 ps above the step's because it prices every clock net
as M5 wire; on the routed layout the two agree within 2 and 9 ps (below). Both skews are within the
55 ps that the plan set for 714 ps.

Global route. The first routes had 12,851 tracks over, and the router's passes ended with 68 tracks
over on 68 edges (53 on M6), then 20 edges over the adjusted capacity by 20 tracks after repair,
each with free tracks and none short. The tightest area is at (123.1, 60.4) um, 106% of what
detailed routing can fill, at the lower left corner of the profile B macro, as in release 1.5.
Setup +20.5 ps and hold +10.0 ps in the flow's view. Detailed routing left no marker.

ECO stage. The routed database at FF read hold 8.01, 8.74 and 9.47 ps in func, shift and capture,
under the stage's 10 ps margin; one round took them to 12.26, 11.13 and 11.30 ps, with setup at SS
+28.46 ps (func) and +23.86 ps (capture).

The flow's stages took 2 s (scan swap), 20 s (global placement and stitching), 92 s (tree), 66 s
(global route) and 8 s (detailed route) by their logs. Built once with 4 threads and once with 8,
the final DEF is the same file (sha256 f116fc7b...).

Clock tree on the routed layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure at SS, behind the controllers
     - Tree step, after the tree
     - Check, after the tree (placement estimates)
     - Check, final layout and SPEF
   * - tx_clk insertion
     - 276.3 ps
     - 302.2 ps
     - 278.0 ps
   * - tx_clk skew, gated sinks included
     - 35.4 ps
     - 37.5 ps
     - 32.3 ps
   * - fb_clk insertion
     - 311.1 ps
     - 339.9 ps
     - 319.9 ps
   * - fb_clk skew, gated sinks included
     - 31.7 ps
     - 37.0 ps
     - 40.7 ps
   * - port registers about their mean (tx, fb, hclk)
     - -7.4..+19.7, -6.3..+13.2, -5.5..+3.9 ps
     - -8.1..+22.1, -8.1..+18.8, -10.3..+7.7 ps
     - -8.3..+15.9, -7.8..+14.4, -5.7..+4.5 ps

Release 1.4 had 260.7 and 234.9 ps of insertion and release 1.5.1 312.3 and 308.2 ps. The gates
added 17.3 ps on tx_clk and 85.0 ps on fb_clk over release 1.4, within the 350 ps cap by 72.0 and
30.1 ps.

Enable timing at 714 ps
-----------------------

``make lp1400-gate-enables`` timed every gate's enable on the final layout with the delivered SPEF,
in each mode at SS and FF: 63 gates, 968 checks, none violated. The worst ENA setup is +96.5 ps at SS
in func and capture (taps_active), the worst ENA hold +80.9 ps at FF (regs_adaptation), and in shift
the test enables have +512.2 ps of setup and +4,127.4 ps of hold. The tx_clk groups first, at SS in
func, then the ten least setup slacks beside release 1.5.1's at 833 ps (layout run 41):

.. list-table::
   :header-rows: 1

   * - tx_clk group
     - Enable's start point
     - Setup at SS
     - Hold at SS
   * - taps_active (tap loader)
     - u_taps.active_row[6]
     - +96.5 ps
     - +375.5 ps
   * - taps_copy (tap loader)
     - u_handover_cdc.dst_valid
     - +169.0 ps
     - +378.5 ps
   * - ref_control (reference capture)
     - u_tx_rst_sync.stage[2]
     - +128.0 ps
     - +328.6 ps
   * - ref_taps (reference capture)
     - u_ref_capture.take_taps
     - +298.0 ps
     - +294.7 ps
   * - handover_data
     - u_handover_cdc.req_seen
     - +348.8 ps
     - +216.8 ps
   * - ref_done_hold
     - u_ref_done_cdc.busy
     - +220.5 ps
     - +294.1 ps
   * - config_data
     - u_config_cdc.u_req_sync.stage[2]
     - +286.0 ps
     - +265.1 ps
   * - tx_settings
     - u_tx_rst_sync.stage[2]
     - +228.4 ps
     - +254.5 ps

.. list-table::
   :header-rows: 1

   * - Gate
     - Release 1.6, 714 ps (start point)
     - Release 1.5.1, 833 ps (start point)
   * - taps_active
     - +96.5 ps (u_taps.active_row[6])
     - +195.2 ps (u_handover_cdc.dst_data[122])
   * - ref_control
     - +128.0 ps (u_tx_rst_sync.stage[2])
     - +229.2 ps (u_txfb_tx_rst_sync.stage[2])
   * - taps_copy
     - +169.0 ps (u_handover_cdc.dst_valid)
     - +328.8 ps (u_handover_cdc.dst_valid)
   * - fb_reference_address
     - +169.0 ps (u_lms.pair_s[5])
     - +201.3 ps (u_lms.pair_s[7])
   * - fb_capture_info
     - +183.4 ps (u_txfb_fb_rst_sync.stage[1])
     - +316.3 ps (u_hfb_fb_rst_sync.stage[1])
   * - prof_b_ram_read (macro)
     - +191.6 ps (u_input.strobe)
     - +301.1 ps (u_input.strobe)
   * - prof_a_ram_read (macro)
     - +193.2 ps (u_input.strobe)
     - +303.0 ps (u_input.strobe)
   * - fb_capture_address
     - +201.6 ps (u_lms.pair_s[5])
     - not among the ten
   * - ref_done_hold
     - +220.5 ps (u_ref_done_cdc.busy)
     - not among the ten
   * - fb_capture_control
     - +225.5 ps (u_txfb_fb_rst_sync.stage[1])
     - not among the ten

The tx_clk period is 119 ps shorter and the enables lost 99 to 160 ps, as the cycle and the earlier
gate clock pins take it. No enable failed, so no gate was hung lower, split or given an enable a
cycle early, and the gate list and RTL stay release 1.5's. taps_active's enable and the tap loader's
worst data path (at placement) share the row comparison from u_taps.active_row.

Sign-off
--------

Sign-off run 43 was stopped after 14 minutes: the project checks had been started with another
thread count, which is part of each stage's input hash, so the layout was rebuilt under the
sign-off run. That rebuild gave the same final DEF, and the run was not judged. Sign-off run 44
(``signoff run signoff/txeq_1400_lp.toml --record``) on layout run 42:

.. code-block:: text

   SIGNOFF PASS txeq_1400_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_dac_samples_per_cycle=8 bench_sample_latency_cycles=8 bench_profile_latency_cycles=4
            synth_cells=33110 die_area_um2=15410 core_area_um2=14329 cell_area_um2=6332.1
            wire_length_um=3.8865e+05 power_mw=38.836 period_ns=0.714 setup_slack_ns=0.023891
            hold_slack_ns=0.003066 timed_endpoints=23619

The least hold slack is +3.1 ps at FF in shift, from the tester pin scan_in[3] to the scan input of
u_lms.latched_taps[41], the first flop of chain 3, which is a gated register (its clock comes one gate
later than a free register's). The flow's ECO stage read that mode at +11.1 ps with its own port
constraints, so the stage did not see it under its 10 ps margin. The next least hold slack at FF is +9.9 ps in
func, also from a port (wave_data[108] into u_input.word[108]), and every removal check has +15.9 ps
or more. The scan_in margin is listed as an open item of the release. The
mutants group left one survivor, the macro write gate's clock inverted at u_prof_a_ram.u_wclk_icg,
which release 1.5's edge comparison catches (``make lp-edge-check-fails``, case
macro_clock_inverted).

Every project check passed on layout run 42 (``make lp1400-own-checks``, 31 min beside the
sign-off run): the final netlist equal to its RTL, the synthesized netlist against release 1.2's RTL
and both wrappers, the clock tree at SS and FF, the gating checks in three modes at SS and FF, SLVT
6.2%, starting utilization 52.50%, bands (equalizers 100%/100%, formatters 8.1 um from their pins),
the floorplan check, the LEF comparison with release 1.2's (467 signal pins, 2 supply pins, 481
shapes), tests/occ at 714 and 1,071 ps, the four-state check (8 of 8 seeds), the scan flush (8 of 8
chains, 6,905 flops), the netlist pulses at the six far flops with routed delays and without, the
shift clock check (7,082 of 7,082) and its twin, and the gate enable report and its twin.

Hand-off read
-------------

``make lp1400-handoff-check`` read release 1.6's views in fresh OpenROAD sessions on the kit's files
alone against sign-off run 44 and passed, with the grade's chip lines (which now bound scan_en in
shift as release 1.2's do) and release 1.1's pin table. In shift at SS the read gave setup +179.4 ps
and hold +10.6 ps against sign-off's +182.4 and +13.6 ps. The timed read in shift at SS (``make
lp1400-handoff-times``) took 110.8 s, release 1.5.1's 109.5 s:

.. code-block:: text

   views build/lp1400/layout/views, mode shift, corner ss, limit 1800 s
           6.1 s  read Liberty
           6.9 s  read SPEF
          20.3 s  worst slack max (the first update for max)
          18.5 s  paths scan_en max
          14.3 s  paths scan_en min
          15.7 s  paths test_mode max
         110.8 s  whole read, with the LEF files

Both failing twins failed as they must: on a LEF with wave_valid renamed (``make
lp1400-handoff-check-fails``, 23 disagreements) and on chip lines without the reset bound (``make
lp1400-handoff-check-exceptions-fails``, 42 disagreements, the tx_rst_n bound of 1,071 ps named).
