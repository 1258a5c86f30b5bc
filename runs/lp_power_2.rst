Power of release 1.5 after the clock gates
==========================================

Sign-off run 35 measured release 1.5's routed layout (layout run 38) on the same workload, mode
(func), corner (TT) and window as release 1.2's (sign-off run 28 and run 21), and ``make
lp-power-table`` wrote the tables below from its instance powers and pin activity, as
runs/lp_power_1.rst has them for release 1.2. The macro figures rest on the kit's typical-only
models and are estimates, and so is every saving on them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (run 28)
     - Release 1.5 (run 35)
     - Change
   * - Power at TT, workload
     - 61.66 mW
     - 33.29 mW
     - -28.37 mW (-46%)
   * - In the macros (the models and 1.8 mW a macro), an estimate
     - 37.38 mW
     - 12.52 mW
     - -24.86 mW
   * - At the ten macro clock pins, an estimate
     - 25.81 mW
     - 0.95 mW
     - -24.86 mW
   * - In the logic (total less the macros)
     - 24.28 mW
     - 20.77 mW
     - -3.51 mW
   * - Internal, switching, leakage
     - 40.50, 9.58, 0.79 mW
     - 12.57, 9.12, 0.80 mW
     - 
   * - Clock, sequential, combinational
     - 3.67, 12.23, 8.37 mW
     - 2.70, 9.17, 8.90 mW
     - 
   * - The 53 gated groups (flops, tree share, gates)
     - 4.49 mW
     - 0.05 mW
     - -4.44 mW

The goal of at most 42.0 mW and the project's target of at most 22.0 mW in the logic are met. Of
the logic's saving, 4.44 mW comes from the gated groups, while the datapath (equalizers, prefilter)
draws about 0.5 mW more than in release 1.2, from its own placement and repair, and the 63 gates
draw 0.035 mW between them.

Release 1.5, sign-off figures
-----------------------------

====================== ======
figure                 mW
====================== ======
power_mw               33.292
internal_power_mw      12.570
switching_power_mw     9.123
leakage_power_mw       0.799
clock_power_mw         2.704
sequential_power_mw    9.170
combinational_power_mw 8.897
macro_power_mw         12.520
====================== ======

Release 1.5, by unit
--------------------

================================================ ===== =========== ============ ========== ========
unit                                             cells internal mW switching mW leakage mW total mW
================================================ ===== =========== ============ ========== ========
u_eq_b                                           8939  3.746       3.037        0.0061     6.788
u_eq_a                                           8946  3.711       2.884        0.0058     6.601
clock tree and gates, tx_clk                     147   0.756       1.459        0.0004     2.216
macros (models, without the counted macro power) 6     0.946       0.001        0.7734     1.720
u_prefilter                                      1655  1.044       0.623        0.0006     1.668
u_input                                          797   0.551       0.149        0.0001     0.700
u_fmt_b                                          647   0.294       0.117        0.0006     0.411
u_fmt_a                                          653   0.289       0.108        0.0005     0.398
clock tree and gates, fb_clk                     78    0.148       0.234        0.0003     0.382
(no unit: fill, taps, ties, port buffers)        49558 0.094       0.283        0.0002     0.377
u_taps                                           1535  0.229       0.067        0.0018     0.298
u_fb_capture                                     684   0.210       0.059        0.0001     0.269
u_lms                                            5161  0.227       0.000        0.0038     0.231
u_fb_ctrl                                        2712  0.059       0.026        0.0007     0.086
clock tree and gates, hclk                       38    0.035       0.032        0.0001     0.068
u_regs                                           2535  0.034       0.004        0.0005     0.039
u_tx_occ                                         43    0.023       0.009        0.0000     0.032
u_ref_done_cdc                                   1026  0.014       0.003        0.0002     0.017
u_fb_occ                                         34    0.013       0.002        0.0000     0.015
u_handover_cdc                                   1344  0.013       0.001        0.0002     0.015
u_config_cdc                                     272   0.011       0.002        0.0001     0.012
u_written_cdc                                    33    0.012       0.000        0.0000     0.012
clock tree and gates, scan_clk                   26    0.005       0.007        0.0001     0.012
u_rb_resp_cdc                                    300   0.009       0.002        0.0001     0.011
u_trig_tx_cdc                                    39    0.009       0.000        0.0000     0.009
u_commit_cdc                                     899   0.007       0.001        0.0004     0.009
u_ref_capture                                    637   0.003       0.005        0.0006     0.009
u_rb_req_cdc                                     104   0.007       0.001        0.0000     0.009
u_commit_done_cdc                                38    0.008       0.000        0.0000     0.008
clock tree and gates, gated                      165   0.003       0.004        0.0007     0.007
u_pass_done_cdc                                  1026  0.007       0.000        0.0002     0.007
u_lms_start_cdc                                  202   0.007       0.000        0.0000     0.007
u_cap_done_cdc                                   100   0.007       0.000        0.0000     0.007
u_trig_fb_cdc                                    28    0.006       0.000        0.0000     0.006
u_tx_rst_sync                                    12    0.005       0.000        0.0000     0.005
u_h_tx_rst_sync                                  11    0.004       0.000        0.0000     0.004
u_txfb_tx_rst_sync                               10    0.004       0.000        0.0000     0.004
u_htx_tx_rst_sync                                6     0.004       0.000        0.0000     0.004
u_h_tx_clear_sync                                3     0.003       0.000        0.0000     0.003
u_h_mux                                          5     0.001       0.002        0.0000     0.003
u_tx_config                                      126   0.001       0.001        0.0003     0.002
u_fb_rst_sync                                    6     0.002       0.000        0.0000     0.002
u_txfb_fb_rst_sync                               5     0.002       0.000        0.0000     0.002
u_hfb_fb_rst_sync                                9     0.002       0.000        0.0000     0.002
u_hfb_h_rst_sync                                 5     0.001       0.000        0.0000     0.001
u_htx_h_rst_sync                                 5     0.001       0.000        0.0000     0.001
clock tree and gates, stopped                    103   0.000       0.000        0.0004     0.000
u_prof_a_ram                                     6     0.000       0.000        0.0000     0.000
u_fb_lo_ram                                      4     0.000       0.000        0.0000     0.000
u_fb_hi_ram                                      6     0.000       0.000        0.0000     0.000
u_ref_a_ram                                      7     0.000       0.000        0.0000     0.000
u_ref_b_ram                                      5     0.000       0.000        0.0000     0.000
u_prof_b_ram                                     4     0.000       0.000        0.0000     0.000
sum of instances                                 90745                                     22.492
counted macro power (the specification)                                                    10.800
================================================ ===== =========== ============ ========== ========

Release 1.5, by macro clock pin (estimates on the macro models)
---------------------------------------------------------------

==================== ==== ============= ============== ============= =====
macro                pin  clock         transitions/ns enable high % mW
==================== ==== ============= ============== ============= =====
u_fb_hi_ram.u_macro  clk  fb_clk, gated 0.154          9.65          0.208
u_fb_lo_ram.u_macro  clk  fb_clk, gated 0.159          9.95          0.214
u_prof_a_ram.u_macro rclk tx_clk, gated 0.033          1.38          0.045
u_prof_a_ram.u_macro wclk fb_clk, gated 0.004          0.27          0.006
u_prof_b_ram.u_macro rclk tx_clk, gated 0.033          1.38          0.045
u_prof_b_ram.u_macro wclk fb_clk, gated 0.004          0.27          0.006
u_ref_a_ram.u_macro  rclk fb_clk, gated 0.009          0.59          0.013
u_ref_a_ram.u_macro  wclk tx_clk, gated 0.150          6.24          0.201
u_ref_b_ram.u_macro  rclk fb_clk, gated 0.005          0.29          0.006
u_ref_b_ram.u_macro  wclk tx_clk, gated 0.150          6.24          0.201
==================== ==== ============= ============== ============= =====

Release 1.5, by register group (flops, their tree share by sink count where free, and the gate)
-----------------------------------------------------------------------------------------------

==================== ====== ===== ======== ============= ======= ======== ===================
group                clock  flops flops mW tree share mW gate mW total mW registers not found
==================== ====== ===== ======== ============= ======= ======== ===================
taps_copy            tx_clk 127   0.001    0.000         0.0005  0.001    0
taps_active          tx_clk 127   0.006    0.000         0.0006  0.007    0
ref_control          tx_clk 13    0.003    0.000         0.0008  0.004    0
ref_taps             tx_clk 127   0.000    0.000         0.0007  0.001    0
tx_settings          tx_clk 30    0.001    0.000         0.0006  0.001    0
fb_capture_control   fb_clk 10    0.001    0.000         0.0005  0.002    0
fb_bundle            fb_clk 128   0.000    0.000         0.0004  0.001    0
fb_capture_info      fb_clk 10    0.000    0.000         0.0004  0.000    0
fb_readback_request  fb_clk 10    0.000    0.000         0.0004  0.001    0
fb_readback_response fb_clk 32    0.001    0.000         0.0003  0.001    0
fb_capture_data      fb_clk 112   0.018    0.000         0.0005  0.019    0
fb_capture_address   fb_clk 14    0.002    0.000         0.0005  0.002    0
fb_reference_address fb_clk 14    0.000    0.000         0.0004  0.000    0
fb_commit            fb_clk 103   0.001    0.000         0.0003  0.001    0
fb_profile_write     fb_clk 127   0.001    0.000         0.0004  0.001    0
lms_pair             fb_clk 27    0.000    0.000         0.0003  0.000    0
lms_high_word        fb_clk 80    0.000    0.000         0.0004  0.000    0
lms_low_word         fb_clk 48    0.000    0.000         0.0003  0.000    0
lms_window           fb_clk 82    0.000    0.000         0.0004  0.000    0
lms_gradient_0       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_1       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_2       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_3       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_4       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_5       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_6       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_gradient_7       fb_clk 44    0.000    0.000         0.0003  0.000    0
lms_raw              fb_clk 96    0.000    0.000         0.0004  0.000    0
lms_latched          fb_clk 136   0.000    0.000         0.0004  0.000    0
lms_result           fb_clk 8     0.000    0.000         0.0005  0.000    0
regs_settings        hclk   30    0.000    0.000         0.0002  0.001    0
regs_adaptation      hclk   21    0.000    0.000         0.0002  0.000    0
regs_stage           hclk   96    0.001    0.000         0.0002  0.001    0
regs_capture_info    hclk   10    0.000    0.000         0.0002  0.000    0
regs_result          hclk   96    0.000    0.000         0.0002  0.000    0
config_hold          hclk   30    0.000    0.000         0.0002  0.000    0
config_data          tx_clk 30    0.000    0.000         0.0005  0.001    0
rb_req_hold          hclk   10    0.000    0.000         0.0002  0.000    0
rb_req_data          fb_clk 10    0.000    0.000         0.0003  0.001    0
lms_start_hold       hclk   21    0.000    0.000         0.0002  0.000    0
lms_start_data       fb_clk 21    0.000    0.000         0.0004  0.000    0
commit_hold          hclk   103   0.001    0.000         0.0002  0.001    0
commit_data          fb_clk 103   0.001    0.000         0.0003  0.001    0
cap_done_hold        fb_clk 10    0.000    0.000         0.0003  0.000    0
cap_done_data        hclk   10    0.000    0.000         0.0002  0.000    0
rb_resp_hold         fb_clk 32    0.001    0.000         0.0003  0.001    0
rb_resp_data         hclk   32    0.001    0.000         0.0002  0.001    0
pass_done_hold       fb_clk 104   0.000    0.000         0.0003  0.000    0
pass_done_data       hclk   104   0.000    0.000         0.0002  0.000    0
ref_done_hold        tx_clk 128   0.000    0.000         0.0004  0.001    0
ref_done_data        fb_clk 128   0.000    0.000         0.0004  0.001    0
handover_hold        fb_clk 127   0.001    0.000         0.0004  0.001    0
handover_data        tx_clk 127   0.001    0.000         0.0006  0.001    0
==================== ====== ===== ======== ============= ======= ======== ===================
