Power of release 1.2 before the clock gates
============================================

Release 1.2 was rebuilt from the committed files at 0b82fa2 (release 1.1's final DEF sha256
4a97b16a..., ECO 1's ef0ffcf3..., both as released), and sign-off run 28 ran the power and IR groups of
ECO 1's configuration alone on it (``signoff run signoff/txeq_eco1.toml --only power,ir``). The
workload, mode (func), corner (TT) and window are release 1.2's sign-off run 21's, and the total,
61.66 mW, equals that run's 61.7 mW. The tables are written by ``scripts/power_table.py`` from the
run's instance powers and pin activity.

Cells that synthesis and repair left without a unit in their name are counted with the unit of the
first named register or macro that their output reaches, and clock buffers form rows of their own.
The macro rows rest on the kit's typical-only macro models, so they and every saving on them are
estimates. The models charge 1.345 pJ on every transition at every clock pin, enabled or not, which
is 3.23 mW at a tx_clk pin and 2.15 mW at an fb_clk pin, 25.8 mW for the ten pins. The
specification's 1.8 mW a macro (10.8 mW) comes on top.

Choice of the register groups
-----------------------------

The group table below lists each candidate group of release 1.5's RTL with the clock power that its
flops and their share of the tree draw in release 1.2. A gate that stays shut draws the internal
power of its clock pin, about 1.4 fJ a cycle for ICGx2 at TT by the library (1.7 uW on tx_clk,
1.1 uW on fb_clk, 0.6 uW on hclk, with its pin load). A group is gated where its flops and tree share
draw more than that, which holds for every group of two bits or more. The four one-bit handshake
bundles (trig_tx, trig_fb, commit_done, written) draw 0.001 mW or less a side, no more than their
gate, so they keep the free clock. The datapath units (equalizers, prefilter, input register,
formatters), whose registers load every cycle, are not candidates, and neither are the
synchronizers, reset synchronizers and controllers.

The candidate groups draw 4.49 mW together in release 1.2, 3,220 flops in 53 groups, against about
0.06 mW for their gates. With the ten macro gates (25.8 mW of clock-pin power, of which the workload's
enables keep about 1.0 mW) the recovery is estimated at 29 mW, so release 1.5 is expected near
33 mW against the 42.0 mW goal.

Release 1.2, sign-off figures
-----------------------------

====================== ======
figure                 mW
====================== ======
power_mw               61.661
internal_power_mw      40.495
switching_power_mw     9.577
leakage_power_mw       0.789
clock_power_mw         3.673
sequential_power_mw    12.234
combinational_power_mw 8.369
macro_power_mw         37.384
====================== ======

Release 1.2, by unit
--------------------

================================================ ===== =========== ============ ========== ========
unit                                             cells internal mW switching mW leakage mW total mW
================================================ ===== =========== ============ ========== ========
macros (models, without the counted macro power) 6     25.810      0.001        0.7734     26.584
u_eq_b                                           8792  3.698       2.935        0.0028     6.636
u_eq_a                                           8658  3.606       2.551        0.0027     6.160
clock tree and gates, tx_clk                     161   0.761       1.710        0.0004     2.471
u_prefilter                                      1694  1.078       0.644        0.0007     1.723
clock tree and gates, fb_clk                     103   0.336       0.719        0.0003     1.055
u_lms                                            4983  1.032       0.000        0.0047     1.037
u_input                                          714   0.509       0.170        0.0001     0.679
u_fb_ctrl                                        2796  0.575       0.029        0.0004     0.605
u_taps                                           1314  0.564       0.026        0.0011     0.591
(no unit: fill, taps, ties, port buffers)        48000 0.094       0.431        0.0001     0.524
u_fmt_a                                          644   0.287       0.111        0.0005     0.399
u_fmt_b                                          661   0.295       0.098        0.0004     0.393
u_ref_done_cdc                                   945   0.307       0.000        0.0001     0.308
u_handover_cdc                                   1063  0.304       0.002        0.0002     0.307
u_fb_capture                                     518   0.207       0.039        0.0001     0.246
u_ref_capture                                    530   0.197       0.004        0.0002     0.201
u_pass_done_cdc                                  726   0.158       0.000        0.0001     0.158
u_regs                                           1007  0.149       0.003        0.0003     0.153
u_commit_cdc                                     661   0.146       0.001        0.0001     0.147
clock tree and gates, hclk                       26    0.042       0.089        0.0001     0.131
u_config_cdc                                     280   0.065       0.004        0.0000     0.069
u_rb_resp_cdc                                    257   0.051       0.001        0.0000     0.052
u_tx_config                                      115   0.044       0.000        0.0004     0.044
u_lms_start_cdc                                  149   0.037       0.000        0.0000     0.037
u_tx_occ                                         41    0.023       0.002        0.0000     0.025
u_rb_req_cdc                                     93    0.021       0.001        0.0000     0.022
u_cap_done_cdc                                   104   0.021       0.000        0.0000     0.021
u_fb_occ                                         34    0.013       0.002        0.0000     0.015
u_written_cdc                                    30    0.012       0.000        0.0000     0.012
u_trig_tx_cdc                                    27    0.009       0.000        0.0000     0.009
u_commit_done_cdc                                36    0.008       0.000        0.0000     0.008
u_trig_fb_cdc                                    25    0.006       0.000        0.0000     0.006
u_txfb_tx_rst_sync                               7     0.004       0.000        0.0000     0.004
u_htx_tx_rst_sync                                6     0.004       0.000        0.0000     0.004
u_tx_rst_sync                                    9     0.004       0.000        0.0000     0.004
u_h_tx_rst_sync                                  8     0.004       0.000        0.0000     0.004
clock tree and gates, scan_clk                   8     0.002       0.002        0.0000     0.004
u_h_tx_clear_sync                                3     0.003       0.000        0.0000     0.003
u_h_mux                                          4     0.001       0.001        0.0000     0.002
u_txfb_fb_rst_sync                               6     0.002       0.000        0.0000     0.002
u_fb_rst_sync                                    6     0.002       0.000        0.0000     0.002
u_hfb_fb_rst_sync                                5     0.002       0.000        0.0000     0.002
u_htx_h_rst_sync                                 7     0.001       0.000        0.0000     0.001
u_hfb_h_rst_sync                                 4     0.001       0.000        0.0000     0.001
u_prof_a_ram                                     3     0.000       0.000        0.0000     0.000
u_fb_lo_ram                                      6     0.000       0.000        0.0000     0.000
u_fb_hi_ram                                      6     0.000       0.000        0.0000     0.000
u_ref_a_ram                                      4     0.000       0.000        0.0000     0.000
u_ref_b_ram                                      7     0.000       0.000        0.0000     0.000
u_prof_b_ram                                     2     0.000       0.000        0.0000     0.000
sum of instances                                 85294                                     50.861
counted macro power (the specification)                                                    10.800
================================================ ===== =========== ============ ========== ========

Release 1.2, by macro clock pin (estimates on the macro models)
---------------------------------------------------------------

==================== ==== ====== ============== ============= =====
macro                pin  clock  transitions/ns enable high % mW
==================== ==== ====== ============== ============= =====
u_fb_hi_ram.u_macro  clk  fb_clk 1.599          9.65          2.151
u_fb_lo_ram.u_macro  clk  fb_clk 1.599          9.95          2.151
u_prof_a_ram.u_macro rclk tx_clk 2.399          1.38          3.226
u_prof_a_ram.u_macro wclk fb_clk 1.599          0.27          2.151
u_prof_b_ram.u_macro rclk tx_clk 2.399          1.38          3.226
u_prof_b_ram.u_macro wclk fb_clk 1.599          0.27          2.151
u_ref_a_ram.u_macro  rclk fb_clk 1.599          0.59          2.151
u_ref_a_ram.u_macro  wclk tx_clk 2.399          6.24          3.226
u_ref_b_ram.u_macro  rclk fb_clk 1.599          0.29          2.151
u_ref_b_ram.u_macro  wclk tx_clk 2.399          6.24          3.226
==================== ==== ====== ============== ============= =====

Release 1.2, by register group (flops, their tree share by sink count where free, and the gate)
-----------------------------------------------------------------------------------------------

==================== ====== ===== ======== ============= ======= ======== ===================
group                clock  flops flops mW tree share mW gate mW total mW registers not found
==================== ====== ===== ======== ============= ======= ======== ===================
taps_copy            tx_clk 127   0.175    0.077         0.0000  0.252    0
taps_active          tx_clk 127   0.186    0.077         0.0000  0.263    0
ref_control          tx_clk 13    0.019    0.008         0.0000  0.027    0
ref_taps             tx_clk 127   0.176    0.077         0.0000  0.253    0
tx_settings          tx_clk 30    0.044    0.018         0.0000  0.062    0
fb_capture_control   fb_clk 10    0.010    0.004         0.0000  0.014    0
fb_bundle            fb_clk 128   0.118    0.056         0.0000  0.174    0
fb_capture_info      fb_clk 10    0.009    0.004         0.0000  0.014    0
fb_readback_request  fb_clk 10    0.009    0.004         0.0000  0.014    0
fb_readback_response fb_clk 32    0.029    0.014         0.0000  0.043    0
fb_capture_data      fb_clk 128   0.124    0.056         0.0000  0.180    0
fb_capture_address   fb_clk 14    0.013    0.006         0.0000  0.019    0
fb_reference_address fb_clk 14    0.013    0.006         0.0000  0.020    0
fb_commit            fb_clk 103   0.093    0.045         0.0000  0.138    0
fb_profile_write     fb_clk 135   0.124    0.059         0.0000  0.184    0
lms_pair             fb_clk 27    0.026    0.012         0.0000  0.038    0
lms_high_word        fb_clk 80    0.077    0.035         0.0000  0.112    0
lms_low_word         fb_clk 48    0.046    0.021         0.0000  0.067    0
lms_window           fb_clk 82    0.079    0.036         0.0000  0.115    0
lms_gradient_0       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_1       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_2       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_3       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_4       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_5       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_6       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_gradient_7       fb_clk 44    0.043    0.019         0.0000  0.062    0
lms_raw              fb_clk 96    0.093    0.042         0.0000  0.135    0
lms_latched          fb_clk 136   0.132    0.060         0.0000  0.192    0
lms_result           fb_clk 8     0.008    0.004         0.0000  0.011    0
regs_settings        hclk   30    0.014    0.006         0.0000  0.019    0
regs_adaptation      hclk   21    0.010    0.004         0.0000  0.014    0
regs_stage           hclk   96    0.043    0.019         0.0000  0.062    0
regs_capture_info    hclk   10    0.005    0.002         0.0000  0.007    0
regs_result          hclk   96    0.046    0.019         0.0000  0.065    0
config_hold          hclk   30    0.014    0.006         0.0000  0.019    0
config_data          tx_clk 30    0.040    0.018         0.0000  0.059    0
rb_req_hold          hclk   10    0.005    0.002         0.0000  0.007    0
rb_req_data          fb_clk 10    0.009    0.004         0.0000  0.014    0
lms_start_hold       hclk   21    0.010    0.004         0.0000  0.014    0
lms_start_data       fb_clk 21    0.020    0.009         0.0000  0.030    0
commit_hold          hclk   103   0.047    0.020         0.0000  0.067    0
commit_data          fb_clk 103   0.093    0.045         0.0000  0.138    0
cap_done_hold        fb_clk 10    0.009    0.004         0.0000  0.014    0
cap_done_data        hclk   10    0.005    0.002         0.0000  0.007    0
rb_resp_hold         fb_clk 32    0.029    0.014         0.0000  0.043    0
rb_resp_data         hclk   32    0.015    0.006         0.0000  0.021    0
pass_done_hold       fb_clk 104   0.101    0.046         0.0000  0.146    0
pass_done_data       hclk   104   0.050    0.020         0.0000  0.071    0
ref_done_hold        tx_clk 128   0.177    0.078         0.0000  0.255    0
ref_done_data        fb_clk 128   0.118    0.056         0.0000  0.174    0
handover_hold        fb_clk 127   0.117    0.056         0.0000  0.172    0
handover_data        tx_clk 127   0.175    0.077         0.0000  0.252    0
==================== ====== ===== ======== ============= ======= ======== ===================

