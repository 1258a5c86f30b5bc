module txeq_fb_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         h_link_rst_n,
  input  logic         tx_link_rst_n,
  input  logic         trig_valid,
  input  logic         rb_req_valid,
  input  logic [9:0]   rb_req_data,
  input  logic         lms_start_valid,
  input  logic [20:0]  lms_start_data,
  input  logic         commit_valid,
  input  logic [102:0] commit_data,
  output logic         cap_done_req,
  output logic [9:0]   cap_done_data,
  input  logic         cap_done_ready,
  output logic         rb_resp_req,
  output logic [31:0]  rb_resp_data,
  input  logic         rb_resp_ready,
  output logic         pass_done_req,
  output logic [103:0] pass_done_data,
  input  logic         pass_done_ready,
  output logic         commit_done_req,
  output logic         commit_done_written,
  input  logic         commit_done_ready,
  input  logic         ref_done_valid,
  input  logic [127:0] ref_done_data,
  output logic         handover_req,
  output logic [126:0] handover_data,
  input  logic         handover_ready,
  input  logic         handover_done,
  output logic         written_req,
  input  logic         written_ready,
  input  logic         written_done,
  output logic         capture_start,
  output logic         capture_stop,
  input  logic         capture_done,
  input  logic         capture_gap,
  input  logic         capture_wen,
  input  logic [6:0]   capture_waddr,
  input  logic [63:0]  capture_wdata_lo,
  input  logic [63:0]  capture_wdata_hi,
  output logic         lms_start,
  output logic [20:0]  lms_start_fields,
  output logic [6:0]   lms_capture_row,
  output logic [119:0] lms_capture_taps,
  output logic         lms_capture_flag,
  output logic         lms_commit_seen,
  output logic [6:0]   lms_commit_row,
  input  logic         lms_fb_ren,
  input  logic         lms_fb_sel,
  input  logic [6:0]   lms_fb_raddr,
  output logic         lms_fb_grant,
  input  logic         lms_ref_ren_a,
  input  logic         lms_ref_ren_b,
  input  logic [6:0]   lms_ref_raddr,
  input  logic         lms_writeback_req,
  input  logic [6:0]   lms_writeback_row,
  input  logic [95:0]  lms_writeback_raw,
  output logic         lms_writeback_done,
  output logic         lms_writeback_written,
  input  logic         lms_done,
  input  logic [103:0] lms_result,
  output logic         fb_lo_ce,
  output logic         fb_lo_we,
  output logic [6:0]   fb_lo_addr,
  output logic [63:0]  fb_lo_wdata,
  input  logic [63:0]  fb_lo_rdata,
  output logic         fb_hi_ce,
  output logic         fb_hi_we,
  output logic [6:0]   fb_hi_addr,
  output logic [63:0]  fb_hi_wdata,
  input  logic [63:0]  fb_hi_rdata,
  output logic         ref_a_ren,
  output logic [6:0]   ref_a_raddr,
  input  logic [63:0]  ref_a_rdata,
  output logic         ref_b_ren,
  output logic [6:0]   ref_b_raddr,
  input  logic [63:0]  ref_b_rdata,
  output logic         prof_wen,
  output logic [6:0]   prof_waddr,
  output logic [63:0]  prof_wdata_a,
  output logic [63:0]  prof_wdata_b
);

  // capture: own 128 words and the tx bundle
  logic         cap_open;
  logic         cap_fb_done;
  logic         cap_ref_done;
  logic         cap_valid;
  logic         cap_complete;
  logic         cap_done_pend;
  logic [127:0] bundle;

  // a trigger that arrives while the tx link is in reset is answered as aborted at once
  assign capture_start = trig_valid & tx_link_rst_n;
  assign capture_stop = cap_open & (~h_link_rst_n | ~tx_link_rst_n);
  assign cap_complete = cap_open & cap_fb_done & cap_ref_done;
  assign cap_done_req = cap_done_pend & cap_done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_open <= 1'b0;
      cap_fb_done <= 1'b0;
      cap_ref_done <= 1'b0;
    end else if (capture_start) begin
      cap_open <= 1'b1;
      cap_fb_done <= 1'b0;
      cap_ref_done <= 1'b0;
    end else if (capture_stop | cap_complete) begin
      cap_open <= 1'b0;
    end else begin
      if (capture_done) begin
        cap_fb_done <= 1'b1;
      end
      if (ref_done_valid & cap_open) begin
        cap_ref_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_done_valid & cap_open) begin
      bundle <= ref_done_data;
    end
  end

  // a reset of the tx link leaves no capture to adapt from
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else if (trig_valid | ~tx_link_rst_n) begin
      cap_valid <= 1'b0;
    end else if (cap_complete) begin
      cap_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_done_pend <= 1'b0;
      cap_done_data <= '0;
    end else if (~h_link_rst_n) begin
      cap_done_pend <= 1'b0;
    end else if (trig_valid & ~capture_start) begin
      cap_done_pend <= 1'b1;
      cap_done_data <= 10'b10_0000_0000;
    end else if (capture_stop & ~trig_valid) begin
      cap_done_pend <= 1'b1;
      cap_done_data <= {1'b1, capture_gap, 8'h00};
    end else if (cap_complete & ~trig_valid) begin
      cap_done_pend <= 1'b1;
      cap_done_data <= {1'b0, capture_gap, bundle[127:120]};
    end else if (cap_done_req) begin
      cap_done_pend <= 1'b0;
    end
  end

  // lms engine
  logic pass_pend;

  assign lms_start = lms_start_valid;
  assign lms_start_fields = lms_start_data;
  assign lms_capture_row = bundle[126:120];
  assign lms_capture_taps = bundle[119:0];
  assign lms_capture_flag = bundle[127] | ~cap_valid;
  assign lms_commit_seen = commit_valid;
  assign lms_commit_row = commit_data[6:0];
  assign lms_fb_grant = ~capture_wen;
  assign pass_done_req = pass_pend & pass_done_ready;
  assign pass_done_data = lms_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pend <= 1'b0;
    end else if (~h_link_rst_n) begin
      pass_pend <= 1'b0;
    end else if (lms_done) begin
      pass_pend <= 1'b1;
    end else if (pass_done_req) begin
      pass_pend <= 1'b0;
    end
  end

  // readback request
  logic       rb_pend;
  logic [1:0] rb_buffer;
  logic [6:0] rb_word;
  logic       rb_half;
  logic       rb_grant;
  logic       rb_issue;

  always_comb begin
    case (rb_buffer)
      2'd0: rb_grant = ~lms_ref_ren_a;
      2'd1: rb_grant = ~lms_ref_ren_b;
      2'd2: rb_grant = ~capture_wen & ~(lms_fb_ren & ~lms_fb_sel);
      default: rb_grant = ~capture_wen & ~(lms_fb_ren & lms_fb_sel);
    endcase
  end

  assign rb_issue = rb_pend & rb_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_pend <= 1'b0;
    end else if (~h_link_rst_n) begin
      rb_pend <= 1'b0;
    end else if (rb_req_valid) begin
      rb_pend <= 1'b1;
    end else if (rb_issue) begin
      rb_pend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req_valid) begin
      rb_buffer <= rb_req_data[9:8];
      rb_word <= rb_req_data[7:1];
      rb_half <= rb_req_data[0];
    end
  end

  // readback data, three cycles after the grant
  logic [1:0]  rb_stage;
  logic [1:0]  rb_stage_buffer [2];
  logic [1:0]  rb_stage_half;
  logic [63:0] rb_word_data;
  logic        rb_resp_pend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_stage <= '0;
    end else if (~h_link_rst_n) begin
      rb_stage <= '0;
    end else begin
      rb_stage <= {rb_stage[0], rb_issue};
    end
  end

  always_ff @(posedge clk) begin
    rb_stage_buffer[0] <= rb_buffer;
    rb_stage_buffer[1] <= rb_stage_buffer[0];
    rb_stage_half <= {rb_stage_half[0], rb_half};
  end

  always_comb begin
    case (rb_stage_buffer[1])
      2'd0: rb_word_data = ref_a_rdata;
      2'd1: rb_word_data = ref_b_rdata;
      2'd2: rb_word_data = fb_lo_rdata;
      default: rb_word_data = fb_hi_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rb_stage[1]) begin
      rb_resp_data <= rb_stage_half[1] ? rb_word_data[63:32] : rb_word_data[31:0];
    end
  end

  assign rb_resp_req = rb_resp_pend & rb_resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_resp_pend <= 1'b0;
    end else if (~h_link_rst_n) begin
      rb_resp_pend <= 1'b0;
    end else if (rb_stage[1]) begin
      rb_resp_pend <= 1'b1;
    end else if (rb_resp_req) begin
      rb_resp_pend <= 1'b0;
    end
  end

  // feedback macros: capture, then lms, then readback
  logic lo_lms;
  logic hi_lms;
  logic lo_readback;
  logic hi_readback;

  assign lo_lms = ~capture_wen & lms_fb_ren & ~lms_fb_sel;
  assign hi_lms = ~capture_wen & lms_fb_ren & lms_fb_sel;
  assign lo_readback = rb_issue & (rb_buffer == 2'd2);
  assign hi_readback = rb_issue & (rb_buffer == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_lo_ce <= 1'b0;
      fb_lo_we <= 1'b0;
      fb_hi_ce <= 1'b0;
      fb_hi_we <= 1'b0;
    end else begin
      fb_lo_ce <= capture_wen | lo_lms | lo_readback;
      fb_lo_we <= capture_wen;
      fb_hi_ce <= capture_wen | hi_lms | hi_readback;
      fb_hi_we <= capture_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_wen) begin
      fb_lo_addr <= capture_waddr;
      fb_lo_wdata <= capture_wdata_lo;
      fb_hi_addr <= capture_waddr;
      fb_hi_wdata <= capture_wdata_hi;
    end else begin
      if (lo_lms) begin
        fb_lo_addr <= lms_fb_raddr;
      end else if (lo_readback) begin
        fb_lo_addr <= rb_word;
      end
      if (hi_lms) begin
        fb_hi_addr <= lms_fb_raddr;
      end else if (hi_readback) begin
        fb_hi_addr <= rb_word;
      end
    end
  end

  // reference macros: lms, then readback
  logic a_readback;
  logic b_readback;

  assign a_readback = rb_issue & (rb_buffer == 2'd0);
  assign b_readback = rb_issue & (rb_buffer == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_a_ren <= 1'b0;
      ref_b_ren <= 1'b0;
    end else begin
      ref_a_ren <= lms_ref_ren_a | a_readback;
      ref_b_ren <= lms_ref_ren_b | b_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (lms_ref_ren_a) begin
      ref_a_raddr <= lms_ref_raddr;
    end else if (a_readback) begin
      ref_a_raddr <= rb_word;
    end
    if (lms_ref_ren_b) begin
      ref_b_raddr <= lms_ref_raddr;
    end else if (b_readback) begin
      ref_b_raddr <= rb_word;
    end
  end

  // profile writes: commits and lms write-back queue in arrival order
  logic        commit_pend;
  logic [95:0] commit_raw;
  logic [6:0]  commit_row;
  logic        wb_pend;
  logic        wb_first;
  logic        pick_commit;
  logic        pick_wb;
  logic [95:0] pick_raw;
  logic [6:0]  pick_row;
  logic [59:0] pick_taps_a;
  logic [59:0] pick_taps_b;

  typedef enum logic [2:0] {
    HO_IDLE,
    HO_OFFER,
    HO_OFFERED,
    HO_WRITE,
    HO_SETTLE,
    HO_SIGNAL,
    HO_SIGNALLED
  } handover_state_t;

  handover_state_t ho_state;
  logic            ho_from_lms;
  logic            ho_notify;
  logic            ho_finish;
  logic            ho_written;
  logic            commit_done_pend;

  assign pick_commit = (ho_state == HO_IDLE) & commit_pend & (~wb_pend | ~wb_first);
  assign pick_wb = (ho_state == HO_IDLE) & wb_pend & (~commit_pend | wb_first);
  assign pick_raw = pick_wb ? lms_writeback_raw : commit_raw;
  assign pick_row = pick_wb ? lms_writeback_row : commit_row;

  for (genvar t = 0; t < 4; t++) begin : g_recode
    txeq_booth_encode u_encode_a (
      .raw     (pick_raw[12*t +: 12]),
      .recoded (pick_taps_a[15*t +: 15])
    );

    txeq_booth_encode u_encode_b (
      .raw     (pick_raw[48+12*t +: 12]),
      .recoded (pick_taps_b[15*t +: 15])
    );
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      commit_raw <= commit_data[102:7];
      commit_row <= commit_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pend <= 1'b0;
      wb_pend <= 1'b0;
      wb_first <= 1'b0;
    end else if (~h_link_rst_n) begin
      commit_pend <= 1'b0;
      wb_pend <= 1'b0;
      wb_first <= 1'b0;
    end else begin
      if (commit_valid) begin
        commit_pend <= 1'b1;
      end else if (pick_commit) begin
        commit_pend <= 1'b0;
      end
      if (lms_writeback_req) begin
        wb_pend <= 1'b1;
      end else if (pick_wb) begin
        wb_pend <= 1'b0;
      end
      if (lms_writeback_req) begin
        wb_first <= ~((commit_pend & ~pick_commit) | commit_valid);
      end else if (commit_valid) begin
        wb_first <= wb_pend & ~pick_wb;
      end
    end
  end

  // the row under hand-over stays in the write-port registers until it is written
  always_ff @(posedge clk) begin
    if (pick_commit | pick_wb) begin
      prof_waddr <= pick_row;
      prof_wdata_a <= {4'h0, pick_taps_a};
      prof_wdata_b <= {4'h0, pick_taps_b};
    end
  end

  assign handover_data = {prof_waddr, prof_wdata_b[59:0], prof_wdata_a[59:0]};
  assign handover_req = (ho_state == HO_OFFER) & tx_link_rst_n & handover_ready;
  assign written_req = (ho_state == HO_SIGNAL) & tx_link_rst_n & written_ready;

  // a tx link reset ends the hand-over; the row counts as written once its write cycle has passed
  always_comb begin
    ho_finish = 1'b0;
    ho_written = 1'b0;
    case (ho_state)
      HO_OFFER,
      HO_OFFERED,
      HO_WRITE: begin
        ho_finish = ~tx_link_rst_n;
      end
      HO_SETTLE: begin
        ho_finish = ~tx_link_rst_n;
        ho_written = 1'b1;
      end
      HO_SIGNAL: begin
        ho_finish = ~tx_link_rst_n;
        ho_written = 1'b1;
      end
      HO_SIGNALLED: begin
        ho_finish = ~tx_link_rst_n | written_done;
        ho_written = 1'b1;
      end
      default: begin
        ho_finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ho_state <= HO_IDLE;
    end else if (ho_finish) begin
      ho_state <= HO_IDLE;
    end else begin
      case (ho_state)
        HO_IDLE: begin
          if (pick_commit | pick_wb) begin
            ho_state <= HO_OFFER;
          end
        end
        HO_OFFER: begin
          if (handover_req) begin
            ho_state <= HO_OFFERED;
          end
        end
        HO_OFFERED: begin
          if (handover_done) begin
            ho_state <= HO_WRITE;
          end
        end
        HO_WRITE: begin
          ho_state <= HO_SETTLE;
        end
        HO_SETTLE: begin
          ho_state <= HO_SIGNAL;
        end
        HO_SIGNAL: begin
          if (written_req) begin
            ho_state <= HO_SIGNALLED;
          end
        end
        default: begin
          ho_state <= ho_state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_wen <= 1'b0;
    end else begin
      prof_wen <= (ho_state == HO_WRITE) & tx_link_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ho_from_lms <= 1'b0;
      ho_notify <= 1'b0;
    end else if (pick_commit | pick_wb) begin
      ho_from_lms <= pick_wb;
      ho_notify <= h_link_rst_n;
    end else if (~h_link_rst_n) begin
      ho_notify <= 1'b0;
    end
  end

  // completion to h or to the lms engine
  assign commit_done_req = commit_done_pend & commit_done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done_pend <= 1'b0;
      lms_writeback_done <= 1'b0;
      lms_writeback_written <= 1'b0;
    end else begin
      lms_writeback_done <= ho_finish & ho_from_lms & ho_notify & h_link_rst_n;
      lms_writeback_written <= ho_written;
      if (~h_link_rst_n) begin
        commit_done_pend <= 1'b0;
      end else if (ho_finish & ~ho_from_lms & ho_notify) begin
        commit_done_pend <= 1'b1;
      end else if (commit_done_req) begin
        commit_done_pend <= 1'b0;
      end
    end
  end

  // the pending flag qualifies it, so it needs no reset
  always_ff @(posedge clk) begin
    if (ho_finish & ~ho_from_lms & ho_notify & h_link_rst_n) begin
      commit_done_written <= ho_written;
    end
  end

endmodule
