Power of release 1.6
====================

Sign-off run 44 on layout run 42 measured release 1.6 at TT in func on the testbench's workload,
in the same mode, corner and window as release 1.4's sign-off runs 27 and 41. The tables after the
summary are written by ``make lp1400-power-table`` (``scripts/power_table.py`` with release 1.5's
gate list) from that run. Release 1.4's tables are in runs/lp1400_power_1.rst. The macro rows rest
on the kit's typical-only macro models, so the macro figures and the saving on them are estimates.

.. list-table::
   :header-rows: 1

   * - Figure, mW
     - Release 1.4 (sign-off run 41)
     - Release 1.6 (sign-off run 44)
     - Change
   * - Total (locked goal 44.0)
     - 73.40
     - 38.84
     - -34.56
   * - Macros, counted 12.6 included (estimate)
     - 43.50
     - 14.48
     - -29.02
   * - Logic, total less macros (project target 27.0)
     - 29.90
     - 24.36
     - -5.54
   * - Internal
     - 47.81
     - 14.79
     - -33.02
   * - Switching
     - 12.17
     - 10.64
     - -1.53
   * - Leakage
     - 0.82
     - 0.82
     - 0.00
   * - Clock
     - 4.58
     - 3.17
     - -1.41
   * - Sequential
     - 14.14
     - 10.68
     - -3.46
   * - Combinational
     - 11.18
     - 10.51
     - -0.67
   * - Ten macro clock pins (estimate)
     - 30.12
     - 1.10
     - -29.02
   * - 53 register groups with their tree share and gates
     - 5.31
     - 0.07
     - -5.24

The logic saving of 5.54 mW is 7/6 of release 1.5's 3.51 mW (4.10 mW) and 1.4 mW more, most of it
in the register groups (5.24 mW). The estimate of the plan (about 40 mW, 25.8 mW of logic) is met
with 5.2 mW under the goal and 2.6 mW under the logic target.

release 1.6, sign-off figures
-----------------------------

====================== ======
figure                 mW
====================== ======
power_mw               38.836
internal_power_mw      14.786
switching_power_mw     10.635
leakage_power_mw       0.815
clock_power_mw         3.169
sequential_power_mw    10.679
combinational_power_mw 10.509
macro_power_mw         14.479
====================== ======

release 1.6, by unit
--------------------

================================================ ===== =========== ============ ========== ========
unit                                             cells internal mW switching mW leakage mW total mW
================================================ ===== =========== ============ ========== ========
u_eq_b                                           9119  4.463       3.501        0.0125     7.976
u_eq_a                                           9016  4.421       3.407        0.0129     7.842
clock tree and gates, tx_clk                     159   0.843       1.704        0.0004     2.548
u_prefilter                                      1654  1.235       0.689        0.0012     1.926
macros (models, without the counted macro power) 6     1.104       0.002        0.7734     1.879
u_input                                          677   0.562       0.187        0.0001     0.749
clock tree and gates, fb_clk                     98    0.206       0.304        0.0003     0.511
u_fmt_b                                          620   0.339       0.133        0.0006     0.473
u_fmt_a                                          636   0.336       0.123        0.0005     0.460
(no unit: fill, taps, ties, port buffers)        50510 0.125       0.324        0.0005     0.449
u_taps                                           1616  0.266       0.083        0.0041     0.353
u_fb_capture                                     614   0.239       0.063        0.0001     0.302
u_lms                                            5351  0.265       0.000        0.0039     0.269
u_fb_ctrl                                        2651  0.070       0.022        0.0007     0.093
clock tree and gates, hclk                       37    0.034       0.039        0.0001     0.074
u_regs                                           1338  0.038       0.005        0.0003     0.044
u_tx_occ                                         42    0.027       0.005        0.0001     0.032
u_ref_done_cdc                                   1135  0.024       0.003        0.0002     0.026
u_config_cdc                                     278   0.013       0.006        0.0001     0.020
u_ref_capture                                    594   0.008       0.010        0.0008     0.018
u_handover_cdc                                   1228  0.016       0.002        0.0003     0.018
u_fb_occ                                         35    0.015       0.002        0.0000     0.017
u_written_cdc                                    37    0.014       0.000        0.0000     0.014
u_rb_resp_cdc                                    306   0.011       0.003        0.0001     0.014
u_trig_tx_cdc                                    29    0.011       0.000        0.0000     0.011
clock tree and gates, scan_clk                   16    0.004       0.007        0.0000     0.011
u_rb_req_cdc                                     116   0.009       0.002        0.0000     0.010
u_commit_cdc                                     832   0.009       0.001        0.0001     0.010
u_commit_done_cdc                                39    0.010       0.000        0.0000     0.010
clock tree and gates, gated                      158   0.003       0.005        0.0007     0.009
u_pass_done_cdc                                  777   0.008       0.000        0.0001     0.008
u_lms_start_cdc                                  191   0.008       0.000        0.0001     0.008
u_cap_done_cdc                                   96    0.008       0.000        0.0000     0.008
u_trig_fb_cdc                                    25    0.007       0.000        0.0000     0.007
u_txfb_tx_rst_sync                               11    0.005       0.000        0.0000     0.005
u_tx_rst_sync                                    14    0.005       0.000        0.0000     0.005
u_h_tx_rst_sync                                  8     0.005       0.000        0.0000     0.005
u_htx_tx_rst_sync                                6     0.005       0.000        0.0000     0.005
u_h_tx_clear_sync                                3     0.003       0.000        0.0000     0.003
u_h_mux                                          5     0.001       0.001        0.0000     0.003
u_txfb_fb_rst_sync                               10    0.002       0.000        0.0000     0.003
u_fb_rst_sync                                    6     0.002       0.000        0.0000     0.002
u_hfb_fb_rst_sync                                9     0.002       0.000        0.0000     0.002
u_tx_config                                      127   0.001       0.000        0.0004     0.001
u_htx_h_rst_sync                                 7     0.001       0.000        0.0000     0.001
u_hfb_h_rst_sync                                 4     0.001       0.000        0.0000     0.001
u_prof_a_ram                                     6     0.000       0.000        0.0000     0.000
clock tree and gates, stopped                    108   0.000       0.000        0.0004     0.000
u_fb_lo_ram                                      8     0.000       0.000        0.0000     0.000
u_ref_a_ram                                      8     0.000       0.000        0.0000     0.000
u_fb_hi_ram                                      6     0.000       0.000        0.0000     0.000
u_ref_b_ram                                      5     0.000       0.000        0.0000     0.000
u_prof_b_ram                                     2     0.000       0.000        0.0000     0.000
sum of instances                                 90389                                     26.236
counted macro power (the specification)                                                    12.600
================================================ ===== =========== ============ ========== ========

release 1.6, by macro clock pin (estimates on the macro models)
---------------------------------------------------------------

==================== ==== ============= ============== ============= =====
macro                pin  clock         transitions/ns enable high % mW
==================== ==== ============= ============== ============= =====
u_fb_hi_ram.u_macro  clk  fb_clk, gated 0.180          9.65          0.242
u_fb_lo_ram.u_macro  clk  fb_clk, gated 0.186          9.95          0.250
u_prof_a_ram.u_macro rclk tx_clk, gated 0.039          1.38          0.052
u_prof_a_ram.u_macro wclk fb_clk, gated 0.005          0.27          0.007
u_prof_b_ram.u_macro rclk tx_clk, gated 0.039          1.38          0.052
u_prof_b_ram.u_macro wclk fb_clk, gated 0.005          0.27          0.007
u_ref_a_ram.u_macro  rclk fb_clk, gated 0.011          0.59          0.015
u_ref_a_ram.u_macro  wclk tx_clk, gated 0.175          6.24          0.235
u_ref_b_ram.u_macro  rclk fb_clk, gated 0.005          0.29          0.007
u_ref_b_ram.u_macro  wclk tx_clk, gated 0.175          6.24          0.235
==================== ==== ============= ============== ============= =====

release 1.6, by register group (flops, their tree share by sink count where free, and the gate)
-----------------------------------------------------------------------------------------------

==================== ====== ===== ======== ============= ======= ======== ===================
group                clock  flops flops mW tree share mW gate mW total mW registers not found
==================== ====== ===== ======== ============= ======= ======== ===================
taps_copy            tx_clk 127   0.001    0.000         0.0005  0.001    0
taps_active          tx_clk 127   0.009    0.000         0.0008  0.010    0
ref_control          tx_clk 13    0.003    0.000         0.0010  0.004    0
ref_taps             tx_clk 127   0.000    0.000         0.0005  0.001    0
tx_settings          tx_clk 30    0.001    0.000         0.0006  0.002    0
fb_capture_control   fb_clk 10    0.002    0.000         0.0006  0.002    0
fb_bundle            fb_clk 128   0.000    0.000         0.0003  0.001    0
fb_capture_info      fb_clk 10    0.000    0.000         0.0004  0.000    0
fb_readback_request  fb_clk 10    0.000    0.000         0.0004  0.001    0
fb_readback_response fb_clk 32    0.001    0.000         0.0004  0.001    0
fb_capture_data      fb_clk 112   0.022    0.000         0.0006  0.022    0
fb_capture_address   fb_clk 14    0.002    0.000         0.0006  0.003    0
fb_reference_address fb_clk 14    0.000    0.000         0.0004  0.001    0
fb_commit            fb_clk 103   0.001    0.000         0.0004  0.001    0
fb_profile_write     fb_clk 127   0.001    0.000         0.0004  0.001    0
lms_pair             fb_clk 27    0.000    0.000         0.0004  0.000    0
lms_high_word        fb_clk 80    0.000    0.000         0.0004  0.000    0
lms_low_word         fb_clk 48    0.000    0.000         0.0004  0.000    0
lms_window           fb_clk 82    0.000    0.000         0.0004  0.000    0
lms_gradient_0       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_1       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_2       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_3       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_4       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_5       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_6       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_gradient_7       fb_clk 44    0.000    0.000         0.0004  0.000    0
lms_raw              fb_clk 96    0.000    0.000         0.0004  0.000    0
lms_latched          fb_clk 136   0.000    0.000         0.0004  0.000    0
lms_result           fb_clk 8     0.000    0.000         0.0004  0.000    0
regs_settings        hclk   30    0.000    0.000         0.0002  0.001    0
regs_adaptation      hclk   21    0.000    0.000         0.0002  0.000    0
regs_stage           hclk   96    0.001    0.000         0.0003  0.002    0
regs_capture_info    hclk   10    0.000    0.000         0.0002  0.000    0
regs_result          hclk   96    0.000    0.000         0.0003  0.000    0
config_hold          hclk   30    0.000    0.000         0.0002  0.001    0
config_data          tx_clk 30    0.000    0.000         0.0006  0.001    0
rb_req_hold          hclk   10    0.000    0.000         0.0002  0.000    0
rb_req_data          fb_clk 10    0.000    0.000         0.0004  0.001    0
lms_start_hold       hclk   21    0.000    0.000         0.0002  0.000    0
lms_start_data       fb_clk 21    0.000    0.000         0.0004  0.000    0
commit_hold          hclk   103   0.001    0.000         0.0003  0.001    0
commit_data          fb_clk 103   0.001    0.000         0.0004  0.001    0
cap_done_hold        fb_clk 10    0.000    0.000         0.0004  0.000    0
cap_done_data        hclk   10    0.000    0.000         0.0002  0.000    0
rb_resp_hold         fb_clk 32    0.001    0.000         0.0004  0.002    0
rb_resp_data         hclk   32    0.001    0.000         0.0003  0.001    0
pass_done_hold       fb_clk 104   0.000    0.000         0.0004  0.000    0
pass_done_data       hclk   104   0.000    0.000         0.0003  0.000    0
ref_done_hold        tx_clk 128   0.000    0.000         0.0005  0.001    0
ref_done_data        fb_clk 128   0.000    0.000         0.0004  0.001    0
handover_hold        fb_clk 127   0.001    0.000         0.0004  0.001    0
handover_data        tx_clk 127   0.001    0.000         0.0005  0.001    0
==================== ====== ===== ======== ============= ======= ======== ===================
