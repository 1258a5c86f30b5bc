module txeq #(
  parameter int TAPS = 4
) (
  input  logic         tx_clk,
  input  logic         fb_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         tx_rst_n,
  input  logic         fb_rst_n,
  input  logic         hresetn,

  input  logic [127:0] wave_data,
  input  logic         wave_valid,
  input  logic [6:0]   prof_sel,
  input  logic         prof_strobe,

  output logic [47:0]  dac_a_data,
  output logic [1:0]   dac_a_mode,
  output logic [47:0]  dac_b_data,
  output logic [1:0]   dac_b_mode,

  input  logic [111:0] fb_data,
  input  logic         fb_valid,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         test_tx_capture,
  input  logic         test_fb_capture,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock controllers and test mux
  logic tx_gclk;
  logic fb_gclk;
  logic h_gclk;

  txeq_occ #(
    .SYNC_STAGES (3)
  ) u_tx_occ (
    .fast_clk       (tx_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_tx_capture),
    .clk_out        (tx_gclk)
  );

  txeq_occ #(
    .SYNC_STAGES (2)
  ) u_fb_occ (
    .fast_clk       (fb_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (test_fb_capture),
    .clk_out        (fb_gclk)
  );

  // test_mode changes only at entry and exit, where a short hclk pulse does no harm
  txeq_clock_mux u_h_mux (
    .clk_a    (hclk),
    .clk_b    (scan_clk),
    .enable_a (!test_mode),
    .enable_b (test_mode),
    .clk_out  (h_gclk)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // domain resets
  logic tx_rst_sync_n;
  logic fb_rst_sync_n;

  txeq_reset_sync #(
    .STAGES (3)
  ) u_tx_rst_sync (
    .clk       (tx_gclk),
    .rst_in_n  (tx_rst_n),
    .rst_out_n (tx_rst_sync_n)
  );

  txeq_reset_sync #(
    .STAGES (2)
  ) u_fb_rst_sync (
    .clk       (fb_gclk),
    .rst_in_n  (fb_rst_n),
    .rst_out_n (fb_rst_sync_n)
  );

  // link resets
  // both ends of every crossing are cleared when either domain of the pair is reset
  logic htx_pins_n;
  logic hfb_pins_n;
  logic txfb_pins_n;
  logic htx_h_rst_n;
  logic htx_tx_rst_n;
  logic hfb_h_rst_n;
  logic hfb_fb_rst_n;
  logic txfb_tx_rst_n;
  logic txfb_fb_rst_n;

  assign htx_pins_n  = hresetn & tx_rst_n;
  assign hfb_pins_n  = hresetn & fb_rst_n;
  assign txfb_pins_n = tx_rst_n & fb_rst_n;

  txeq_reset_sync #(
    .STAGES (2)
  ) u_htx_h_rst_sync (
    .clk       (h_gclk),
    .rst_in_n  (htx_pins_n),
    .rst_out_n (htx_h_rst_n)
  );

  txeq_reset_sync #(
    .STAGES (3)
  ) u_htx_tx_rst_sync (
    .clk       (tx_gclk),
    .rst_in_n  (htx_pins_n),
    .rst_out_n (htx_tx_rst_n)
  );

  txeq_reset_sync #(
    .STAGES (2)
  ) u_hfb_h_rst_sync (
    .clk       (h_gclk),
    .rst_in_n  (hfb_pins_n),
    .rst_out_n (hfb_h_rst_n)
  );

  txeq_reset_sync #(
    .STAGES (2)
  ) u_hfb_fb_rst_sync (
    .clk       (fb_gclk),
    .rst_in_n  (hfb_pins_n),
    .rst_out_n (hfb_fb_rst_n)
  );

  txeq_reset_sync #(
    .STAGES (3)
  ) u_txfb_tx_rst_sync (
    .clk       (tx_gclk),
    .rst_in_n  (txfb_pins_n),
    .rst_out_n (txfb_tx_rst_n)
  );

  txeq_reset_sync #(
    .STAGES (2)
  ) u_txfb_fb_rst_sync (
    .clk       (fb_gclk),
    .rst_in_n  (txfb_pins_n),
    .rst_out_n (txfb_fb_rst_n)
  );

  // partners' link resets as fb and tx logic sees them
  // they assert at any phase of the clock, so the logic takes them through two more flops (three
  // into tx_clk), as the register block does, and every decision sees the assertion at one edge
  logic htx_tx_seen_n;
  logic txfb_tx_seen_n;
  logic hfb_fb_seen_n;
  logic txfb_fb_seen_n;

  txeq_cdc_sync #(
    .STAGES (3)
  ) u_htx_tx_seen_sync (
    .clk   (tx_gclk),
    .rst_n (1'b1),
    .d     (htx_tx_rst_n),
    .q     (htx_tx_seen_n)
  );

  txeq_cdc_sync #(
    .STAGES (3)
  ) u_txfb_tx_seen_sync (
    .clk   (tx_gclk),
    .rst_n (1'b1),
    .d     (txfb_tx_rst_n),
    .q     (txfb_tx_seen_n)
  );

  txeq_cdc_sync #(
    .STAGES (2)
  ) u_hfb_fb_seen_sync (
    .clk   (fb_gclk),
    .rst_n (1'b1),
    .d     (hfb_fb_rst_n),
    .q     (hfb_fb_seen_n)
  );

  txeq_cdc_sync #(
    .STAGES (2)
  ) u_txfb_fb_seen_sync (
    .clk   (fb_gclk),
    .rst_n (1'b1),
    .d     (txfb_fb_rst_n),
    .q     (txfb_fb_seen_n)
  );

  // crossing signals
  logic         trig_tx_send;
  logic         trig_tx_done;
  logic         trig_tx_valid;
  logic         trig_fb_send;
  logic         trig_fb_done;
  logic         trig_fb_valid;
  logic         config_send;
  logic [27:0]  config_data;
  logic         config_done;
  logic         config_valid;
  logic [27:0]  config_tx_data;
  logic         ref_done_req;
  logic [127:0] ref_done_data;
  logic         ref_done_ready;
  logic         ref_done_valid;
  logic [127:0] ref_done_fb_data;
  logic         cap_done_req;
  logic [9:0]   cap_done_data;
  logic         cap_done_ready;
  logic         cap_done_valid;
  logic [9:0]   cap_done_h_data;
  logic         rb_req_send;
  logic [9:0]   rb_req_data;
  logic         rb_req_valid;
  logic [9:0]   rb_req_fb_data;
  logic         rb_resp_req;
  logic [31:0]  rb_resp_data;
  logic         rb_resp_ready;
  logic         rb_resp_valid;
  logic [31:0]  rb_resp_h_data;
  logic         lms_start_send;
  logic [20:0]  lms_start_data;
  logic         lms_start_done;
  logic         lms_start_valid;
  logic [20:0]  lms_start_fb_data;
  logic         pass_done_req;
  logic [103:0] pass_done_data;
  logic         pass_done_ready;
  logic         pass_done_valid;
  logic [103:0] pass_done_h_data;
  logic         commit_send;
  logic [102:0] commit_data;
  logic         commit_resend_send;
  logic         commit_valid;
  logic [102:0] commit_fb_data;
  logic         commit_done_req;
  logic         commit_done_written;
  logic         commit_done_ready;
  logic         commit_done_valid;
  logic         commit_done_h_written;
  logic         handover_req;
  logic [126:0] handover_data;
  logic         handover_ready;
  logic         handover_done;
  logic         handover_valid;
  logic [126:0] handover_tx_data;
  logic         written_req;
  logic         written_ready;
  logic         written_done;
  logic         written_valid;

  // hclk to tx
  txeq_cdc_handshake #(
    .WIDTH            (1),
    .DST_STAGES       (3),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_trig_tx_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (htx_h_rst_n),
    .src_req    (trig_tx_send),
    .src_resend (1'b0),
    .src_data   (1'b0),
    .src_ready  (),
    .src_done   (trig_tx_done),
    .dst_clk    (tx_gclk),
    .dst_rst_n  (htx_tx_rst_n),
    .dst_valid  (trig_tx_valid),
    .dst_data   ()
  );

  txeq_cdc_handshake #(
    .WIDTH            (28),
    .DST_STAGES       (3),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_config_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (htx_h_rst_n),
    .src_req    (config_send),
    .src_resend (1'b0),
    .src_data   (config_data),
    .src_ready  (),
    .src_done   (config_done),
    .dst_clk    (tx_gclk),
    .dst_rst_n  (htx_tx_rst_n),
    .dst_valid  (config_valid),
    .dst_data   (config_tx_data)
  );

  // hclk to fb
  txeq_cdc_handshake #(
    .WIDTH            (1),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_trig_fb_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (hfb_h_rst_n),
    .src_req    (trig_fb_send),
    .src_resend (1'b0),
    .src_data   (1'b0),
    .src_ready  (),
    .src_done   (trig_fb_done),
    .dst_clk    (fb_gclk),
    .dst_rst_n  (hfb_fb_rst_n),
    .dst_valid  (trig_fb_valid),
    .dst_data   ()
  );

  txeq_cdc_handshake #(
    .WIDTH            (10),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_rb_req_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (hfb_h_rst_n),
    .src_req    (rb_req_send),
    .src_resend (1'b0),
    .src_data   (rb_req_data),
    .src_ready  (),
    .src_done   (),
    .dst_clk    (fb_gclk),
    .dst_rst_n  (hfb_fb_rst_n),
    .dst_valid  (rb_req_valid),
    .dst_data   (rb_req_fb_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (21),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_lms_start_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (hfb_h_rst_n),
    .src_req    (lms_start_send),
    .src_resend (1'b0),
    .src_data   (lms_start_data),
    .src_ready  (),
    .src_done   (lms_start_done),
    .dst_clk    (fb_gclk),
    .dst_rst_n  (hfb_fb_rst_n),
    .dst_valid  (lms_start_valid),
    .dst_data   (lms_start_fb_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (103),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_commit_cdc (
    .src_clk    (h_gclk),
    .src_rst_n  (hfb_h_rst_n),
    .src_req    (commit_send),
    .src_resend (commit_resend_send),
    .src_data   (commit_data),
    .src_ready  (),
    .src_done   (),
    .dst_clk    (fb_gclk),
    .dst_rst_n  (hfb_fb_rst_n),
    .dst_valid  (commit_valid),
    .dst_data   (commit_fb_data)
  );

  // fb to hclk
  txeq_cdc_handshake #(
    .WIDTH            (10),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1)
  ) u_cap_done_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (hfb_fb_rst_n),
    .src_req    (cap_done_req),
    .src_resend (1'b0),
    .src_data   (cap_done_data),
    .src_ready  (cap_done_ready),
    .src_done   (),
    .dst_clk    (h_gclk),
    .dst_rst_n  (hfb_h_rst_n),
    .dst_valid  (cap_done_valid),
    .dst_data   (cap_done_h_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (32),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1)
  ) u_rb_resp_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (hfb_fb_rst_n),
    .src_req    (rb_resp_req),
    .src_resend (1'b0),
    .src_data   (rb_resp_data),
    .src_ready  (rb_resp_ready),
    .src_done   (),
    .dst_clk    (h_gclk),
    .dst_rst_n  (hfb_h_rst_n),
    .dst_valid  (rb_resp_valid),
    .dst_data   (rb_resp_h_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (104),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1)
  ) u_pass_done_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (hfb_fb_rst_n),
    .src_req    (pass_done_req),
    .src_resend (1'b0),
    .src_data   (pass_done_data),
    .src_ready  (pass_done_ready),
    .src_done   (),
    .dst_clk    (h_gclk),
    .dst_rst_n  (hfb_h_rst_n),
    .dst_valid  (pass_done_valid),
    .dst_data   (pass_done_h_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (1),
    .DST_STAGES       (2),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1)
  ) u_commit_done_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (hfb_fb_rst_n),
    .src_req    (commit_done_req),
    .src_resend (1'b0),
    .src_data   (commit_done_written),
    .src_ready  (commit_done_ready),
    .src_done   (),
    .dst_clk    (h_gclk),
    .dst_rst_n  (hfb_h_rst_n),
    .dst_valid  (commit_done_valid),
    .dst_data   (commit_done_h_written)
  );

  // tx to fb
  txeq_cdc_handshake #(
    .WIDTH            (128),
    .DST_STAGES       (2),
    .SRC_STAGES       (3),
    .SRC_OUTPUT_FLOPS (1'b1),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_ref_done_cdc (
    .src_clk    (tx_gclk),
    .src_rst_n  (txfb_tx_rst_n),
    .src_req    (ref_done_req),
    .src_resend (1'b0),
    .src_data   (ref_done_data),
    .src_ready  (ref_done_ready),
    .src_done   (),
    .dst_clk    (fb_gclk),
    .dst_rst_n  (txfb_fb_rst_n),
    .dst_valid  (ref_done_valid),
    .dst_data   (ref_done_fb_data)
  );

  // fb to tx
  txeq_cdc_handshake #(
    .WIDTH            (127),
    .DST_STAGES       (3),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_handover_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (txfb_fb_rst_n),
    .src_req    (handover_req),
    .src_resend (1'b0),
    .src_data   (handover_data),
    .src_ready  (handover_ready),
    .src_done   (handover_done),
    .dst_clk    (tx_gclk),
    .dst_rst_n  (txfb_tx_rst_n),
    .dst_valid  (handover_valid),
    .dst_data   (handover_tx_data)
  );

  txeq_cdc_handshake #(
    .WIDTH            (1),
    .DST_STAGES       (3),
    .SRC_STAGES       (2),
    .SRC_OUTPUT_FLOPS (1'b1),
    .DST_OUTPUT_FLOPS (1'b1)
  ) u_written_cdc (
    .src_clk    (fb_gclk),
    .src_rst_n  (txfb_fb_rst_n),
    .src_req    (written_req),
    .src_resend (1'b0),
    .src_data   (1'b0),
    .src_ready  (written_ready),
    .src_done   (written_done),
    .dst_clk    (tx_gclk),
    .dst_rst_n  (txfb_tx_rst_n),
    .dst_valid  (written_valid),
    .dst_data   ()
  );

  // register block
  txeq_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .hclk                (h_gclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .tx_link_rst_n       (htx_h_rst_n),
    .fb_link_rst_n       (hfb_h_rst_n),
    .trig_tx_send        (trig_tx_send),
    .trig_tx_done        (trig_tx_done),
    .trig_fb_send        (trig_fb_send),
    .trig_fb_done        (trig_fb_done),
    .config_send         (config_send),
    .config_data         (config_data),
    .config_done         (config_done),
    .cap_done_valid      (cap_done_valid),
    .cap_done_data       (cap_done_h_data),
    .rb_req_send         (rb_req_send),
    .rb_req_data         (rb_req_data),
    .rb_resp_valid       (rb_resp_valid),
    .rb_resp_data        (rb_resp_h_data),
    .lms_start_send      (lms_start_send),
    .lms_start_data      (lms_start_data),
    .lms_start_done      (lms_start_done),
    .pass_done_valid     (pass_done_valid),
    .pass_done_data      (pass_done_h_data),
    .commit_send         (commit_send),
    .commit_data         (commit_data),
    .commit_resend_send  (commit_resend_send),
    .commit_done_valid   (commit_done_valid),
    .commit_done_written (commit_done_h_written)
  );

  // tx datapath
  logic [127:0] in_word;
  logic         in_valid;
  logic [6:0]   in_sel;
  logic         in_strobe;
  logic [63:0]  path_a;
  logic [63:0]  path_b;
  logic [59:0]  taps_a;
  logic [59:0]  taps_b;
  logic [6:0]   active_row;
  logic         tap_event;
  logic [119:0] acc_a;
  logic [119:0] acc_b;
  logic [1:0]   mode_a;
  logic [1:0]   mode_b;
  logic [11:0]  dc_a;
  logic [11:0]  dc_b;

  txeq_input u_input (
    .clk         (tx_gclk),
    .rst_n       (tx_rst_sync_n),
    .wave_data   (wave_data),
    .wave_valid  (wave_valid),
    .prof_sel    (prof_sel),
    .prof_strobe (prof_strobe),
    .word        (in_word),
    .word_valid  (in_valid),
    .sel         (in_sel),
    .strobe      (in_strobe)
  );

  txeq_prefilter u_prefilter (
    .clk        (tx_gclk),
    .word       (in_word),
    .word_valid (in_valid),
    .path_a     (path_a),
    .path_b     (path_b)
  );

  txeq_equalizer #(
    .TAPS (TAPS)
  ) u_eq_a (
    .clk     (tx_gclk),
    .samples (path_a),
    .taps    (taps_a),
    .acc     (acc_a)
  );

  txeq_equalizer #(
    .TAPS (TAPS)
  ) u_eq_b (
    .clk     (tx_gclk),
    .samples (path_b),
    .taps    (taps_b),
    .acc     (acc_b)
  );

  // the register block keeps its settings across a tx reset and sends them again after the release
  txeq_tx_config u_tx_config (
    .clk    (tx_gclk),
    .rst_n  (htx_tx_seen_n),
    .valid  (config_valid),
    .data   (config_tx_data),
    .mode_a (mode_a),
    .mode_b (mode_b),
    .dc_a   (dc_a),
    .dc_b   (dc_b)
  );

  txeq_formatter u_fmt_a (
    .clk      (tx_gclk),
    .rst_n    (tx_rst_sync_n),
    .acc      (acc_a),
    .mode     (mode_a),
    .dc       (dc_a),
    .dac_data (dac_a_data),
    .dac_mode (dac_a_mode)
  );

  txeq_formatter u_fmt_b (
    .clk      (tx_gclk),
    .rst_n    (tx_rst_sync_n),
    .acc      (acc_b),
    .mode     (mode_b),
    .dc       (dc_b),
    .dac_data (dac_b_data),
    .dac_mode (dac_b_mode)
  );

  // tap loader and profile memories
  logic        prof_ren;
  logic [6:0]  prof_raddr;
  logic [63:0] prof_rdata_a;
  logic [63:0] prof_rdata_b;
  logic        prof_wen;
  logic [6:0]  prof_waddr;
  logic [63:0] prof_wdata_a;
  logic [63:0] prof_wdata_b;

  txeq_taps u_taps (
    .clk            (tx_gclk),
    .rst_n          (tx_rst_sync_n),
    .sel            (in_sel),
    .strobe         (in_strobe),
    .ram_ren        (prof_ren),
    .ram_raddr      (prof_raddr),
    .ram_rdata_a    (prof_rdata_a),
    .ram_rdata_b    (prof_rdata_b),
    .handover_valid (handover_valid),
    .handover_data  (handover_tx_data),
    .written_valid  (written_valid),
    .taps_a         (taps_a),
    .taps_b         (taps_b),
    .active_row     (active_row),
    .tap_event      (tap_event)
  );

  txeq_regfile_128x64 u_prof_a_ram (
    .wclk  (fb_gclk),
    .wen   (prof_wen),
    .waddr (prof_waddr),
    .wdata (prof_wdata_a),
    .rclk  (tx_gclk),
    .ren   (prof_ren),
    .raddr (prof_raddr),
    .rdata (prof_rdata_a)
  );

  txeq_regfile_128x64 u_prof_b_ram (
    .wclk  (fb_gclk),
    .wen   (prof_wen),
    .waddr (prof_waddr),
    .wdata (prof_wdata_b),
    .rclk  (tx_gclk),
    .ren   (prof_ren),
    .raddr (prof_raddr),
    .rdata (prof_rdata_b)
  );

  // reference capture
  logic        ref_wen;
  logic [6:0]  ref_waddr;
  logic [63:0] ref_wdata_a;
  logic [63:0] ref_wdata_b;
  logic        ref_a_ren;
  logic [6:0]  ref_a_raddr;
  logic [63:0] ref_a_rdata;
  logic        ref_b_ren;
  logic [6:0]  ref_b_raddr;
  logic [63:0] ref_b_rdata;

  // a capture is abandoned when either partner of the trigger or of the done bundle is reset
  logic ref_link_rst_n;

  assign ref_link_rst_n = htx_tx_seen_n & txfb_tx_seen_n;

  txeq_ref_capture u_ref_capture (
    .clk         (tx_gclk),
    .rst_n       (tx_rst_sync_n),
    .link_rst_n  (ref_link_rst_n),
    .trigger     (trig_tx_valid),
    .path_a      (path_a),
    .path_b      (path_b),
    .active_row  (active_row),
    .taps_a      (taps_a),
    .taps_b      (taps_b),
    .tap_event   (tap_event),
    .ram_wen     (ref_wen),
    .ram_waddr   (ref_waddr),
    .ram_wdata_a (ref_wdata_a),
    .ram_wdata_b (ref_wdata_b),
    .done_req    (ref_done_req),
    .done_data   (ref_done_data),
    .done_ready  (ref_done_ready)
  );

  txeq_regfile_128x64 u_ref_a_ram (
    .wclk  (tx_gclk),
    .wen   (ref_wen),
    .waddr (ref_waddr),
    .wdata (ref_wdata_a),
    .rclk  (fb_gclk),
    .ren   (ref_a_ren),
    .raddr (ref_a_raddr),
    .rdata (ref_a_rdata)
  );

  txeq_regfile_128x64 u_ref_b_ram (
    .wclk  (tx_gclk),
    .wen   (ref_wen),
    .waddr (ref_waddr),
    .wdata (ref_wdata_b),
    .rclk  (fb_gclk),
    .ren   (ref_b_ren),
    .raddr (ref_b_raddr),
    .rdata (ref_b_rdata)
  );

  // fb side
  logic         fb_cap_start;
  logic         fb_cap_stop;
  logic         fb_cap_wen;
  logic [6:0]   fb_cap_waddr;
  logic [63:0]  fb_cap_wdata_lo;
  logic [63:0]  fb_cap_wdata_hi;
  logic         fb_cap_done;
  logic         fb_cap_gap;
  logic         lms_start;
  logic [20:0]  lms_start_fields;
  logic [6:0]   lms_capture_row;
  logic [119:0] lms_capture_taps;
  logic         lms_capture_flag;
  logic         lms_commit_seen;
  logic [6:0]   lms_commit_row;
  logic         lms_fb_ren;
  logic         lms_fb_sel;
  logic [6:0]   lms_fb_raddr;
  logic         lms_fb_grant;
  logic         lms_ref_ren_a;
  logic         lms_ref_ren_b;
  logic [6:0]   lms_ref_raddr;
  logic         lms_writeback_req;
  logic [6:0]   lms_writeback_row;
  logic [95:0]  lms_writeback_raw;
  logic         lms_writeback_done;
  logic         lms_writeback_written;
  logic         lms_done;
  logic [103:0] lms_result;
  logic         fb_lo_ce;
  logic         fb_lo_we;
  logic [6:0]   fb_lo_addr;
  logic [63:0]  fb_lo_wdata;
  logic [63:0]  fb_lo_rdata;
  logic         fb_hi_ce;
  logic         fb_hi_we;
  logic [6:0]   fb_hi_addr;
  logic [63:0]  fb_hi_wdata;
  logic [63:0]  fb_hi_rdata;

  txeq_fb_capture u_fb_capture (
    .clk      (fb_gclk),
    .rst_n    (fb_rst_sync_n),
    .fb_data  (fb_data),
    .fb_valid (fb_valid),
    .start    (fb_cap_start),
    .stop     (fb_cap_stop),
    .wen      (fb_cap_wen),
    .waddr    (fb_cap_waddr),
    .wdata_lo (fb_cap_wdata_lo),
    .wdata_hi (fb_cap_wdata_hi),
    .done     (fb_cap_done),
    .gap      (fb_cap_gap),
    .busy     ()
  );

  txeq_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk               (fb_gclk),
    .rst_n             (fb_rst_sync_n),
    .h_link_rst_n      (hfb_fb_seen_n),
    .tx_link_rst_n     (txfb_fb_seen_n),
    .start             (lms_start),
    .start_data        (lms_start_fields),
    .capture_row       (lms_capture_row),
    .capture_taps      (lms_capture_taps),
    .capture_flag      (lms_capture_flag),
    .commit_seen       (lms_commit_seen),
    .commit_row        (lms_commit_row),
    .fb_ren            (lms_fb_ren),
    .fb_sel            (lms_fb_sel),
    .fb_raddr          (lms_fb_raddr),
    .fb_grant          (lms_fb_grant),
    .fb_rdata_lo       (fb_lo_rdata),
    .fb_rdata_hi       (fb_hi_rdata),
    .ref_ren_a         (lms_ref_ren_a),
    .ref_ren_b         (lms_ref_ren_b),
    .ref_raddr         (lms_ref_raddr),
    .ref_rdata_a       (ref_a_rdata),
    .ref_rdata_b       (ref_b_rdata),
    .writeback_req     (lms_writeback_req),
    .writeback_row     (lms_writeback_row),
    .writeback_raw     (lms_writeback_raw),
    .writeback_done    (lms_writeback_done),
    .writeback_written (lms_writeback_written),
    .done              (lms_done),
    .result            (lms_result),
    .busy              ()
  );

  txeq_fb_ctrl u_fb_ctrl (
    .clk                   (fb_gclk),
    .rst_n                 (fb_rst_sync_n),
    .h_link_rst_n          (hfb_fb_seen_n),
    .tx_link_rst_n         (txfb_fb_seen_n),
    .trig_valid            (trig_fb_valid),
    .rb_req_valid          (rb_req_valid),
    .rb_req_data           (rb_req_fb_data),
    .lms_start_valid       (lms_start_valid),
    .lms_start_data        (lms_start_fb_data),
    .commit_valid          (commit_valid),
    .commit_data           (commit_fb_data),
    .cap_done_req          (cap_done_req),
    .cap_done_data         (cap_done_data),
    .cap_done_ready        (cap_done_ready),
    .rb_resp_req           (rb_resp_req),
    .rb_resp_data          (rb_resp_data),
    .rb_resp_ready         (rb_resp_ready),
    .pass_done_req         (pass_done_req),
    .pass_done_data        (pass_done_data),
    .pass_done_ready       (pass_done_ready),
    .commit_done_req       (commit_done_req),
    .commit_done_written   (commit_done_written),
    .commit_done_ready     (commit_done_ready),
    .ref_done_valid        (ref_done_valid),
    .ref_done_data         (ref_done_fb_data),
    .handover_req          (handover_req),
    .handover_data         (handover_data),
    .handover_ready        (handover_ready),
    .handover_done         (handover_done),
    .written_req           (written_req),
    .written_ready         (written_ready),
    .written_done          (written_done),
    .capture_start         (fb_cap_start),
    .capture_stop          (fb_cap_stop),
    .capture_done          (fb_cap_done),
    .capture_gap           (fb_cap_gap),
    .capture_wen           (fb_cap_wen),
    .capture_waddr         (fb_cap_waddr),
    .capture_wdata_lo      (fb_cap_wdata_lo),
    .capture_wdata_hi      (fb_cap_wdata_hi),
    .lms_start             (lms_start),
    .lms_start_fields      (lms_start_fields),
    .lms_capture_row       (lms_capture_row),
    .lms_capture_taps      (lms_capture_taps),
    .lms_capture_flag      (lms_capture_flag),
    .lms_commit_seen       (lms_commit_seen),
    .lms_commit_row        (lms_commit_row),
    .lms_fb_ren            (lms_fb_ren),
    .lms_fb_sel            (lms_fb_sel),
    .lms_fb_raddr          (lms_fb_raddr),
    .lms_fb_grant          (lms_fb_grant),
    .lms_ref_ren_a         (lms_ref_ren_a),
    .lms_ref_ren_b         (lms_ref_ren_b),
    .lms_ref_raddr         (lms_ref_raddr),
    .lms_writeback_req     (lms_writeback_req),
    .lms_writeback_row     (lms_writeback_row),
    .lms_writeback_raw     (lms_writeback_raw),
    .lms_writeback_done    (lms_writeback_done),
    .lms_writeback_written (lms_writeback_written),
    .lms_done              (lms_done),
    .lms_result            (lms_result),
    .fb_lo_ce              (fb_lo_ce),
    .fb_lo_we              (fb_lo_we),
    .fb_lo_addr            (fb_lo_addr),
    .fb_lo_wdata           (fb_lo_wdata),
    .fb_lo_rdata           (fb_lo_rdata),
    .fb_hi_ce              (fb_hi_ce),
    .fb_hi_we              (fb_hi_we),
    .fb_hi_addr            (fb_hi_addr),
    .fb_hi_wdata           (fb_hi_wdata),
    .fb_hi_rdata           (fb_hi_rdata),
    .ref_a_ren             (ref_a_ren),
    .ref_a_raddr           (ref_a_raddr),
    .ref_a_rdata           (ref_a_rdata),
    .ref_b_ren             (ref_b_ren),
    .ref_b_raddr           (ref_b_raddr),
    .ref_b_rdata           (ref_b_rdata),
    .prof_wen              (prof_wen),
    .prof_waddr            (prof_waddr),
    .prof_wdata_a          (prof_wdata_a),
    .prof_wdata_b          (prof_wdata_b)
  );

  txeq_ram_128x64 u_fb_lo_ram (
    .clk   (fb_gclk),
    .ce    (fb_lo_ce),
    .we    (fb_lo_we),
    .addr  (fb_lo_addr),
    .wdata (fb_lo_wdata),
    .rdata (fb_lo_rdata)
  );

  txeq_ram_128x64 u_fb_hi_ram (
    .clk   (fb_gclk),
    .ce    (fb_hi_ce),
    .we    (fb_hi_we),
    .addr  (fb_hi_addr),
    .wdata (fb_hi_wdata),
    .rdata (fb_hi_rdata)
  );

endmodule
