module txeq_lms #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         h_link_rst_n,
  input  logic         tx_link_rst_n,
  input  logic         start,
  input  logic [20:0]  start_data,
  input  logic [6:0]   capture_row,
  input  logic [119:0] capture_taps,
  input  logic         capture_flag,
  input  logic         commit_seen,
  input  logic [6:0]   commit_row,
  output logic         fb_ren,
  output logic         fb_sel,
  output logic [6:0]   fb_raddr,
  input  logic         fb_grant,
  input  logic [63:0]  fb_rdata_lo,
  input  logic [63:0]  fb_rdata_hi,
  output logic         ref_ren_a,
  output logic         ref_ren_b,
  output logic [6:0]   ref_raddr,
  input  logic [63:0]  ref_rdata_a,
  input  logic [63:0]  ref_rdata_b,
  output logic         writeback_req,
  output logic [6:0]   writeback_row,
  output logic [95:0]  writeback_raw,
  input  logic         writeback_done,
  input  logic         writeback_written,
  output logic         done,
  output logic [103:0] result,
  output logic         busy
);

  localparam logic [1:0] SLOT_LAST = 2'(TAPS - 1);
  localparam logic signed [12:0] M_FIRST = 13'(TAPS - 1);
  localparam logic signed [12:0] M_LAST = 13'sd511;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH,
    SCALE,
    WRITEBACK
  } state_t;

  state_t state;
  logic   clear;

  assign clear = ~rst_n | ~h_link_rst_n;
  assign busy = (state != IDLE);

  // start fields
  logic [2:0]         start_passes;
  logic [5:0]         start_mu;
  logic signed [11:0] start_lag;

  assign start_passes = start_data[20:18];
  assign start_mu = start_data[17:12];
  assign start_lag = start_data[11:0];

  // update bookkeeping
  logic         update_active;
  logic [3:0]   passes_done;
  logic [6:0]   latched_row;
  logic [119:0] latched_taps;
  logic [5:0]   latched_mu;
  logic [2:0]   latched_passes;
  logic         discard;
  logic         cancel;
  logic         first_pass;
  logic         commit_hit;
  logic [3:0]   passes_next;
  logic         final_pass;

  assign first_pass = start & (state == IDLE) & ~update_active;
  assign commit_hit = commit_seen & (commit_row == latched_row);
  assign passes_next = passes_done + 4'd1;
  assign final_pass = (passes_next == {1'b0, latched_passes});

  // pair generator, s = 3k - 2L
  logic [10:0]        pair_k;
  logic signed [14:0] pair_s;
  logic               pair_b;
  logic [1:0]         slot;
  logic signed [12:0] pair_m;
  logic [6:0]         pair_word;
  logic [1:0]         pair_lane;
  logic               pair_end;
  logic               pair_valid;
  logic               need_lo;
  logic               issue_hi;
  logic               issue_lo;
  logic               advance;
  logic signed [14:0] first_s;

  assign pair_m = pair_s[14:2];
  assign pair_word = pair_m[8:2];
  assign pair_lane = pair_m[1:0];
  assign pair_end = pair_k[10] | (pair_m > M_LAST);
  assign pair_valid = ~pair_end & (pair_m >= M_FIRST);
  assign need_lo = (pair_lane < SLOT_LAST);
  assign first_s = -(15'(start_lag) <<< 1);

  assign issue_hi = (state == RUN) & pair_valid & (slot == 2'd0) & fb_grant;
  assign issue_lo = (state == RUN) & pair_valid & (slot == 2'd1) & need_lo;
  assign advance = (state == RUN) & ~pair_end & (~pair_valid | (slot == SLOT_LAST));

  assign fb_ren = (state == RUN) & pair_valid & (slot == 2'd0);
  assign fb_sel = pair_k[2];
  assign fb_raddr = pair_k[9:3];
  assign ref_ren_a = (issue_hi | issue_lo) & ~pair_b;
  assign ref_ren_b = (issue_hi | issue_lo) & pair_b;
  assign ref_raddr = (slot == 2'd0) ? pair_word : pair_word - 7'd1;

  always_ff @(posedge clk) begin
    if (start & (state == IDLE)) begin
      if (start_lag[0]) begin
        pair_k <= 11'd1;
        pair_s <= first_s + 15'sd3;
        pair_b <= 1'b1;
      end else begin
        pair_k <= 11'd0;
        pair_s <= first_s;
        pair_b <= 1'b0;
      end
    end else if (advance) begin
      if (pair_b) begin
        pair_k <= pair_k + 11'd1;
        pair_s <= pair_s + 15'sd3;
        pair_b <= 1'b0;
      end else begin
        pair_k <= pair_k + 11'd3;
        pair_s <= pair_s + 15'sd9;
        pair_b <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear | advance | (state != RUN)) begin
      slot <= 2'd0;
    end else if (pair_valid & ((slot != 2'd0) | fb_grant)) begin
      slot <= slot + 2'd1;
    end
  end

  // read tags; data returns in the third cycle after the request
  logic [3:0] hi_valid;
  logic [3:0] hi_b;
  logic [1:0] hi_sel;
  logic [1:0] hi_fb_lane [2];
  logic [1:0] hi_lane [4];
  logic [1:0] lo_valid;
  logic [1:0] lo_b;

  always_ff @(posedge clk) begin
    if (clear) begin
      hi_valid <= '0;
      lo_valid <= '0;
    end else begin
      hi_valid <= {hi_valid[2:0], issue_hi};
      lo_valid <= {lo_valid[0], issue_lo};
    end
  end

  always_ff @(posedge clk) begin
    hi_b <= {hi_b[2:0], pair_b};
    hi_sel <= {hi_sel[0], pair_k[2]};
    hi_fb_lane[0] <= pair_k[1:0];
    hi_fb_lane[1] <= hi_fb_lane[0];
    hi_lane[0] <= pair_lane;
    hi_lane[1] <= hi_lane[0];
    hi_lane[2] <= hi_lane[1];
    hi_lane[3] <= hi_lane[2];
    lo_b <= {lo_b[0], pair_b};
  end

  // read data registers
  logic [63:0]        hi_word;
  logic [63:0]        lo_word;
  logic signed [15:0] fb16;
  logic [63:0]        fb_word;

  assign fb_word = hi_sel[1] ? fb_rdata_hi : fb_rdata_lo;

  always_ff @(posedge clk) begin
    if (hi_valid[1]) begin
      hi_word <= hi_b[1] ? ref_rdata_b : ref_rdata_a;
      fb16 <= fb_word[16*hi_fb_lane[1] +: 16];
    end
    if (lo_valid[1]) begin
      lo_word <= lo_b[1] ? ref_rdata_b : ref_rdata_a;
    end
  end

  // sample window p(m - t) and error
  logic [127:0]       lanes;
  logic [15:0]        window_next [TAPS];
  logic [15:0]        window [TAPS];
  logic signed [16:0] error_next;
  logic signed [16:0] error;
  logic               window_b;

  assign lanes = {hi_word, lo_word};
  assign error_next = 17'($signed(window_next[0])) - 17'(fb16);

  for (genvar t = 0; t < TAPS; t++) begin : g_window
    logic [2:0] index;

    assign index = 3'd4 + {1'b0, hi_lane[3]} - 3'(t);
    assign window_next[t] = lanes[16*index +: 16];

    always_ff @(posedge clk) begin
      if (hi_valid[3]) begin
        window[t] <= window_next[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hi_valid[3]) begin
      error <= error_next;
      window_b <= hi_b[3];
    end
  end

  // one multiply-accumulate a cycle, taps in turn
  logic       mac_run;
  logic [1:0] mac_t;

  always_ff @(posedge clk) begin
    if (clear) begin
      mac_run <= 1'b0;
      mac_t <= 2'd0;
    end else if (hi_valid[3]) begin
      mac_run <= 1'b1;
      mac_t <= 2'd0;
    end else if (mac_run) begin
      mac_run <= (mac_t != SLOT_LAST);
      mac_t <= (mac_t == SLOT_LAST) ? 2'd0 : mac_t + 2'd1;
    end
  end

  logic [15:0] mac_sample;

  always_comb begin
    mac_sample = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (mac_t == 2'(t)) begin
        mac_sample = window[t];
      end
    end
  end

  // multiplier, split on the sample byte
  logic               op_valid;
  logic [2:0]         op_index;
  logic signed [16:0] op_error;
  logic [15:0]        op_sample;
  logic               part_valid;
  logic [2:0]         part_index;
  logic signed [25:0] part_lo;
  logic signed [24:0] part_hi;
  logic               prod_valid;
  logic [2:0]         prod_index;
  logic signed [32:0] product;

  always_ff @(posedge clk) begin
    if (clear) begin
      op_valid <= 1'b0;
      part_valid <= 1'b0;
      prod_valid <= 1'b0;
    end else begin
      op_valid <= mac_run;
      part_valid <= op_valid;
      prod_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_index <= {window_b, mac_t};
    op_error <= error;
    op_sample <= mac_sample;
    part_index <= op_index;
    part_lo <= op_error * $signed({1'b0, op_sample[7:0]});
    part_hi <= op_error * $signed(op_sample[15:8]);
    prod_index <= part_index;
    product <= {part_hi, 8'h00} + 33'(part_lo);
  end

  // gradient accumulators, index {path, tap}
  logic [351:0]       gradient;
  logic signed [43:0] accumulated;

  assign accumulated = $signed(gradient[44*prod_index +: 44]) + 44'(product);

  for (genvar i = 0; i < 8; i++) begin : g_gradient
    if ((i % 4) < TAPS) begin : g_used
      logic signed [43:0] value;

      always_ff @(posedge clk) begin
        if (first_pass) begin
          value <= '0;
        end else if (prod_valid & (prod_index == 3'(i))) begin
          value <= accumulated;
        end
      end

      assign gradient[44*i +: 44] = value;
    end else begin : g_unused
      assign gradient[44*i +: 44] = '0;
    end
  end

  logic pipe_busy;

  assign pipe_busy = (|hi_valid) | (|lo_valid) | mac_run | op_valid | part_valid | prod_valid;

  // new taps c + (G >>> mu), one tap a cycle
  logic [3:0]         scale_index;
  logic               scale_valid;
  logic [2:0]         scale_slot;
  logic signed [43:0] scaled;
  logic [11:0]        tap_raw;
  logic signed [11:0] tap_old;
  logic signed [44:0] tap_sum;
  logic [11:0]        tap_new;
  logic [95:0]        raw;
  logic               scale_last;

  txeq_booth_decode u_decode (
    .recoded (latched_taps[15*scale_index[2:0] +: 15]),
    .raw     (tap_raw)
  );

  assign scale_last = (scale_index == 4'd9);

  always_ff @(posedge clk) begin
    if (state != SCALE) begin
      scale_index <= 4'd0;
    end else if (~scale_last) begin
      scale_index <= scale_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    scale_valid <= (state == SCALE) & ~scale_index[3];
    scale_slot <= scale_index[2:0];
    scaled <= $signed(gradient[44*scale_index[2:0] +: 44]) >>> latched_mu;
    tap_old <= tap_raw;
  end

  assign tap_sum = 45'(tap_old) + 45'(scaled);

  always_comb begin
    if (tap_sum > 45'sd2047) begin
      tap_new = 12'h7ff;
    end else if (tap_sum < -45'sd2048) begin
      tap_new = 12'h800;
    end else begin
      tap_new = tap_sum[11:0];
    end
  end

  // one register per slot, since a write at a variable part-select was read two ways by the tools
  for (genvar i = 0; i < 8; i++) begin : raw_slot
    always_ff @(posedge clk) begin
      if (scale_valid && scale_slot == 3'(i)) begin
        raw[12*i +: 12] <= tap_new;
      end
    end
  end

  assign writeback_row = latched_row;
  assign writeback_raw = raw;

  // pass sequence
  logic stop_now;
  logic report;
  logic report_final;
  logic report_written;
  logic report_discarded;

  assign stop_now = cancel | commit_hit | discard | ~tx_link_rst_n;
  assign report = ((state == FINISH) & (~final_pass | discard | cancel)) | ((state == SCALE) & scale_last & stop_now) | ((state == WRITEBACK) & writeback_done);
  assign report_final = (state != FINISH) | final_pass;
  assign report_written = (state == WRITEBACK) & writeback_written;
  assign report_discarded = (state == WRITEBACK) ? ~writeback_written : discard | (update_active & ~tx_link_rst_n);

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (pair_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~pipe_busy) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (final_pass & ~discard & ~cancel) begin
            state <= SCALE;
          end else begin
            state <= IDLE;
          end
        end
        SCALE: begin
          if (scale_last & stop_now) begin
            state <= IDLE;
          end else if (scale_last) begin
            state <= WRITEBACK;
          end
        end
        WRITEBACK: begin
          if (writeback_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign writeback_req = (state == SCALE) & scale_last & ~stop_now;

  // update state across passes
  always_ff @(posedge clk) begin
    if (clear) begin
      update_active <= 1'b0;
      passes_done <= 4'd0;
      discard <= 1'b0;
      cancel <= 1'b0;
    end else begin
      if (first_pass) begin
        update_active <= 1'b1;
        passes_done <= 4'd0;
        discard <= capture_flag | ~tx_link_rst_n;
        cancel <= commit_seen & (commit_row == capture_row);
      end else begin
        if (start & (state == IDLE)) begin
          discard <= discard | capture_flag | (capture_row != latched_row);
        end
        if (update_active & ~tx_link_rst_n) begin
          discard <= 1'b1;
        end
        if (update_active & commit_hit & (state != WRITEBACK)) begin
          cancel <= 1'b1;
        end
        if (state == FINISH) begin
          passes_done <= passes_next;
        end
        if (report & report_final) begin
          update_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_pass) begin
      latched_row <= capture_row;
      latched_taps <= capture_taps;
      latched_mu <= start_mu;
      latched_passes <= (start_passes == 3'd0) ? 3'd1 : start_passes;
    end
  end

  // pass-done payload {raw, passes done, cancelled, discarded, written, final}
  logic       result_final;
  logic       result_written;
  logic       result_discarded;
  logic       result_cancelled;
  logic [3:0] result_passes;

  always_ff @(posedge clk) begin
    if (clear) begin
      done <= 1'b0;
      result_final <= 1'b0;
      result_written <= 1'b0;
      result_discarded <= 1'b0;
      result_cancelled <= 1'b0;
      result_passes <= 4'd0;
    end else begin
      done <= report;
      if (report) begin
        result_final <= report_final;
        result_written <= report_written;
        result_discarded <= report_final & report_discarded;
        result_cancelled <= report_final & (cancel | (commit_hit & (state != WRITEBACK)));
        result_passes <= (state == FINISH) ? passes_next : passes_done;
      end
    end
  end

  assign result = {result_written ? raw : 96'd0, result_passes, result_cancelled, result_discarded, result_written, result_final};

endmodule
