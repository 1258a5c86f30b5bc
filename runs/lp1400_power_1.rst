Power of release 1.4 before the clock gates
===========================================

Release 1.4, the 1400 grade in release 1.2's slot, takes 73.4 mW at TT in func on the workload
(sign-off run 41 of the clean rebuild at e8bb58b, the same figure as sign-off run 27). The tables
below are written by ``scripts/power_table.py`` from that run's instance powers and pin activity, with
release 1.5's gate list (lp/clock_gates.json) naming the register groups, so that each group of
release 1.6 can be set beside its figure at 714 ps:

.. code-block:: sh

   python3 scripts/power_table.py build/signoff/txeq_1400_slot build/g1400_slot/layout/final.v \
       --groups lp/clock_gates.json --title "release 1.4" --out table.rst

The macro rows rest on the kit's typical-only macro models and are estimates. The ten macro clock
pins draw 30.1 mW by the models (4 x 3.77 mW on tx_clk, 6 x 2.51 mW on fb_clk), 7/6 of release 1.2's
25.8 mW, and the counted macro power is 12.6 mW (2.1 mW a macro). The 53 register groups of release
1.5 hold 3,196 flops here and draw 5.31 mW with their share of the tree, against 4.49 mW at 1.2 GHz.
Every group of two bits or more draws more than its gate would (about 1.4 fJ a cycle, 2.0 uW at 1.4
GHz), so the criterion of release 1.5 keeps all 53 groups.

The release's logic is 29.9 mW (73.4 less the 43.5 mW macro group). Release 1.5 took 3.51 mW from
release 1.2's logic, so release 1.6 is expected near 29.9 - 7/6 x 3.51 = 25.8 mW of logic, under the
project's 27.0 mW, and near 40 mW in all.

release 1.4, sign-off figures
-----------------------------

====================== ======
figure                 mW
====================== ======
power_mw               73.397
internal_power_mw      47.810
switching_power_mw     12.169
leakage_power_mw       0.817
clock_power_mw         4.578
sequential_power_mw    14.139
combinational_power_mw 11.182
macro_power_mw         43.498
====================== ======

release 1.4, by unit
--------------------

================================================ ===== =========== ============ ========== ========
unit                                             cells internal mW switching mW leakage mW total mW
================================================ ===== =========== ============ ========== ========
macros (models, without the counted macro power) 6     30.123      0.001        0.7734     30.898
u_eq_b                                           9144  4.445       3.744        0.0136     8.203
u_eq_a                                           9181  4.421       3.713        0.0140     8.147
clock tree and gates, tx_clk                     150   1.075       2.053        0.0005     3.129
u_prefilter                                      1670  1.253       0.712        0.0017     1.967
clock tree and gates, fb_clk                     95    0.373       0.846        0.0002     1.219
u_lms                                            5059  1.201       0.000        0.0048     1.206
u_input                                          669   0.559       0.190        0.0001     0.750
u_taps                                           1400  0.676       0.048        0.0031     0.727
u_fb_ctrl                                        2263  0.636       0.014        0.0006     0.651
(no unit: fill, taps, ties, port buffers)        50236 0.147       0.374        0.0004     0.522
u_fmt_a                                          613   0.338       0.124        0.0009     0.463
u_fmt_b                                          616   0.338       0.118        0.0008     0.457
u_handover_cdc                                   1113  0.356       0.004        0.0005     0.360
u_ref_done_cdc                                   984   0.359       0.000        0.0003     0.359
u_fb_capture                                     528   0.268       0.059        0.0001     0.328
u_ref_capture                                    597   0.232       0.019        0.0008     0.251
clock tree and gates, hclk                       34    0.085       0.127        0.0001     0.212
u_pass_done_cdc                                  741   0.184       0.000        0.0001     0.184
u_regs                                           1078  0.174       0.006        0.0003     0.181
u_commit_cdc                                     797   0.171       0.001        0.0001     0.172
u_config_cdc                                     265   0.075       0.001        0.0000     0.076
u_rb_resp_cdc                                    269   0.059       0.002        0.0000     0.062
u_tx_config                                      118   0.051       0.000        0.0004     0.051
u_lms_start_cdc                                  172   0.043       0.000        0.0000     0.043
u_tx_occ                                         40    0.027       0.003        0.0000     0.030
u_rb_req_cdc                                     85    0.024       0.001        0.0000     0.025
u_cap_done_cdc                                   96    0.024       0.000        0.0000     0.024
u_fb_occ                                         34    0.015       0.003        0.0000     0.017
u_written_cdc                                    31    0.014       0.000        0.0000     0.014
u_trig_tx_cdc                                    33    0.011       0.000        0.0000     0.011
u_commit_done_cdc                                35    0.009       0.000        0.0000     0.010
u_trig_fb_cdc                                    22    0.007       0.000        0.0000     0.007
u_tx_rst_sync                                    8     0.005       0.000        0.0000     0.006
u_h_tx_rst_sync                                  8     0.005       0.000        0.0000     0.005
u_txfb_tx_rst_sync                               7     0.005       0.000        0.0000     0.005
u_htx_tx_rst_sync                                8     0.005       0.000        0.0000     0.005
u_h_mux                                          5     0.001       0.002        0.0000     0.003
u_h_tx_clear_sync                                3     0.003       0.000        0.0000     0.003
clock tree and gates, scan_clk                   2     0.001       0.002        0.0000     0.003
u_hfb_fb_rst_sync                                7     0.002       0.000        0.0000     0.002
u_fb_rst_sync                                    7     0.002       0.000        0.0000     0.002
u_txfb_fb_rst_sync                               7     0.002       0.000        0.0000     0.002
u_htx_h_rst_sync                                 8     0.001       0.000        0.0000     0.001
u_hfb_h_rst_sync                                 4     0.001       0.000        0.0000     0.001
u_prof_a_ram                                     4     0.000       0.000        0.0000     0.000
u_ref_a_ram                                      6     0.000       0.000        0.0000     0.000
u_fb_lo_ram                                      3     0.000       0.000        0.0000     0.000
u_fb_hi_ram                                      6     0.000       0.000        0.0000     0.000
u_ref_b_ram                                      4     0.000       0.000        0.0000     0.000
sum of instances                                 88271                                     60.797
counted macro power (the specification)                                                    12.600
================================================ ===== =========== ============ ========== ========

release 1.4, by macro clock pin (estimates on the macro models)
---------------------------------------------------------------

==================== ==== ====== ============== ============= =====
macro                pin  clock  transitions/ns enable high % mW
==================== ==== ====== ============== ============= =====
u_fb_hi_ram.u_macro  clk  fb_clk 1.866          9.65          2.510
u_fb_lo_ram.u_macro  clk  fb_clk 1.866          9.95          2.510
u_prof_a_ram.u_macro rclk tx_clk 2.800          1.38          3.765
u_prof_a_ram.u_macro wclk fb_clk 1.866          0.27          2.510
u_prof_b_ram.u_macro rclk tx_clk 2.800          1.38          3.765
u_prof_b_ram.u_macro wclk fb_clk 1.866          0.27          2.510
u_ref_a_ram.u_macro  rclk fb_clk 1.866          0.59          2.510
u_ref_a_ram.u_macro  wclk tx_clk 2.800          6.24          3.765
u_ref_b_ram.u_macro  rclk fb_clk 1.866          0.29          2.510
u_ref_b_ram.u_macro  wclk tx_clk 2.800          6.24          3.765
==================== ==== ====== ============== ============= =====

release 1.4, by register group (flops, their tree share by sink count where free, and the gate)
-----------------------------------------------------------------------------------------------

==================== ====== ===== ======== ============= ======= ======== ===================
group                clock  flops flops mW tree share mW gate mW total mW registers not found
==================== ====== ===== ======== ============= ======= ======== ===================
taps_copy            tx_clk 127   0.204    0.098         0.0000  0.303    0
taps_active          tx_clk 127   0.231    0.098         0.0000  0.330    0
ref_control          tx_clk 13    0.022    0.010         0.0000  0.032    0
ref_taps             tx_clk 127   0.205    0.098         0.0000  0.304    0
tx_settings          tx_clk 30    0.051    0.023         0.0000  0.074    0
fb_capture_control   fb_clk 10    0.012    0.005         0.0000  0.017    0
fb_bundle            fb_clk 128   0.138    0.065         0.0000  0.203    0
fb_capture_info      fb_clk 10    0.011    0.005         0.0000  0.016    0
fb_readback_request  fb_clk 10    0.011    0.005         0.0000  0.016    0
fb_readback_response fb_clk 32    0.034    0.016         0.0000  0.050    0
fb_capture_data      fb_clk 112   0.128    0.057         0.0000  0.185    0
fb_capture_address   fb_clk 14    0.016    0.007         0.0000  0.023    0
fb_reference_address fb_clk 14    0.016    0.007         0.0000  0.023    0
fb_commit            fb_clk 103   0.109    0.053         0.0000  0.162    0
fb_profile_write     fb_clk 127   0.136    0.065         0.0000  0.201    0
lms_pair             fb_clk 27    0.030    0.014         0.0000  0.044    0
lms_high_word        fb_clk 80    0.090    0.041         0.0000  0.131    0
lms_low_word         fb_clk 48    0.054    0.025         0.0000  0.079    0
lms_window           fb_clk 82    0.093    0.042         0.0000  0.134    0
lms_gradient_0       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_1       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_2       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_3       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_4       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_5       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_6       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_gradient_7       fb_clk 44    0.050    0.023         0.0000  0.072    0
lms_raw              fb_clk 96    0.108    0.049         0.0000  0.157    0
lms_latched          fb_clk 136   0.154    0.070         0.0000  0.223    0
lms_result           fb_clk 8     0.009    0.004         0.0000  0.013    0
regs_settings        hclk   30    0.016    0.009         0.0000  0.025    0
regs_adaptation      hclk   21    0.012    0.007         0.0000  0.018    0
regs_stage           hclk   96    0.051    0.030         0.0000  0.081    0
regs_capture_info    hclk   10    0.005    0.003         0.0000  0.009    0
regs_result          hclk   96    0.054    0.030         0.0000  0.085    0
config_hold          hclk   30    0.016    0.009         0.0000  0.025    0
config_data          tx_clk 30    0.047    0.023         0.0000  0.070    0
rb_req_hold          hclk   10    0.006    0.003         0.0000  0.009    0
rb_req_data          fb_clk 10    0.011    0.005         0.0000  0.016    0
lms_start_hold       hclk   21    0.012    0.007         0.0000  0.018    0
lms_start_data       fb_clk 21    0.024    0.011         0.0000  0.034    0
commit_hold          hclk   103   0.055    0.032         0.0000  0.087    0
commit_data          fb_clk 103   0.109    0.053         0.0000  0.162    0
cap_done_hold        fb_clk 10    0.011    0.005         0.0000  0.016    0
cap_done_data        hclk   10    0.005    0.003         0.0000  0.009    0
rb_resp_hold         fb_clk 32    0.034    0.016         0.0000  0.050    0
rb_resp_data         hclk   32    0.017    0.010         0.0000  0.027    0
pass_done_hold       fb_clk 104   0.117    0.053         0.0000  0.171    0
pass_done_data       hclk   104   0.059    0.033         0.0000  0.092    0
ref_done_hold        tx_clk 128   0.207    0.099         0.0000  0.306    0
ref_done_data        fb_clk 128   0.138    0.065         0.0000  0.203    0
handover_hold        fb_clk 127   0.136    0.065         0.0000  0.201    0
handover_data        tx_clk 127   0.205    0.098         0.0000  0.303    0
==================== ====== ===== ======== ============= ======= ======== ===================
