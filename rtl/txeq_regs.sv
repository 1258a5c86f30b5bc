module txeq_regs #(
  parameter int TAPS = 3
) (
  input  logic         hclk,
  input  logic         hresetn,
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
  input  logic         tx_link_rst_n,
  input  logic         fb_link_rst_n,
  output logic         trig_tx_send,
  input  logic         trig_tx_done,
  output logic         trig_fb_send,
  input  logic         trig_fb_done,
  output logic         config_send,
  output logic [27:0]  config_data,
  input  logic         config_done,
  input  logic         cap_done_valid,
  input  logic [9:0]   cap_done_data,
  output logic         rb_req_send,
  output logic [9:0]   rb_req_data,
  input  logic         rb_resp_valid,
  input  logic [31:0]  rb_resp_data,
  output logic         lms_start_send,
  output logic [20:0]  lms_start_data,
  input  logic         lms_start_done,
  input  logic         pass_done_valid,
  input  logic [103:0] pass_done_data,
  output logic         commit_send,
  output logic [102:0] commit_data,
  output logic         commit_resend_send,
  input  logic         commit_done_valid,
  input  logic         commit_done_written
);

  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_CTRL         = 4'd1;
  localparam logic [3:0] REG_DC_OFFSET    = 4'd2;
  localparam logic [3:0] REG_STATUS       = 4'd3;
  localparam logic [3:0] REG_CAPTURE      = 4'd4;
  localparam logic [3:0] REG_ALIGN        = 4'd5;
  localparam logic [3:0] REG_LMS_CTRL     = 4'd6;
  localparam logic [3:0] REG_LMS_START    = 4'd7;
  localparam logic [3:0] REG_STAGE0       = 4'd8;
  localparam logic [3:0] REG_STAGE1       = 4'd9;
  localparam logic [3:0] REG_STAGE2       = 4'd10;
  localparam logic [3:0] REG_COMMIT       = 4'd11;
  localparam logic [3:0] REG_CAPTURE_INFO = 4'd12;
  localparam logic [3:0] REG_RESULT0      = 4'd13;
  localparam logic [3:0] REG_RESULT1      = 4'd14;
  localparam logic [3:0] REG_RESULT2      = 4'd15;

  localparam logic [31:0] ID_VALUE = 32'h5458_0000 | 32'(TAPS);

  // link state
  logic tx_up;
  logic fb_up;

  // address phase
  logic        pending;
  logic        error_second;
  logic [15:0] addr_q;
  logic        write_q;
  logic        shape_ok_q;

  // data phase decode
  logic [3:0]  index;
  logic        in_regs;
  logic        in_buffer;
  logic        active;
  logic        first;
  logic        write_ctrl;
  logic        write_dc;
  logic        write_config;
  logic        write_status;
  logic        write_capture;
  logic        write_align;
  logic        write_lms_start;
  logic        write_commit;
  logic        capture_refused;
  logic        lms_refused;
  logic        commit_refused;
  logic        error_first;
  logic        error_late;
  logic        answered;
  logic        needs_wait;
  logic        error_now;
  logic        stall;
  logic        done;
  logic        send_ok;

  // wait states
  logic        wait_q;
  logic        go_q;

  // acknowledges and messages, each taken by one flop and used one stage later
  logic        tx_acked;
  logic        tx_acked_q;
  logic        fb_acked;
  logic        fb_acked_q;
  logic        lms_acked;
  logic        lms_acked_q;
  logic        config_acked;
  logic        config_acked_q;
  logic        rb_back;
  logic        rb_back_q;
  logic        cap_done_seen;
  logic        cap_done_q;
  logic        pass_done_seen;
  logic        pass_done_q;
  logic        commit_done_seen;
  logic        commit_done_q;
  logic        cap_done_take;
  logic        pass_done_take;
  logic        commit_done_take;

  // registers
  logic [1:0]  mode_a;
  logic [1:0]  mode_b;
  logic [11:0] dc_a;
  logic [11:0] dc_b;
  logic [11:0] lag;
  logic [5:0]  mu;
  logic [2:0]  passes;
  logic [2:0]  passes_used;
  logic [95:0] stage;
  logic [9:0]  capture_info;
  logic [95:0] result;
  logic [3:0]  passes_done;

  // status
  logic        start_capture;
  logic        capture_busy;
  logic        capture_done;
  logic        capture_aborted;
  logic        capture_valid;
  logic        capture_lost;
  logic        capture_end_reset;
  logic        capture_end_done;
  logic        capture_abort;
  logic        align_fresh;
  logic        lms_okay;
  logic        lms_busy;
  logic        update_open;
  logic        update_written;
  logic        update_discarded;
  logic        update_cancelled;
  logic        commit_first;
  logic        commit_retry;
  logic        commit_busy;
  logic        commit_resend;
  logic        config_pending;
  logic        config_wait;
  logic        config_busy;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // the link resets assert asynchronously, so they pass one more synchronizer here and every
  // decision below sees their edge in the same cycle
  txeq_cdc_sync #(
    .STAGES (2)
  ) u_tx_link_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (tx_link_rst_n),
    .q     (tx_up)
  );

  txeq_cdc_sync #(
    .STAGES (2)
  ) u_fb_link_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (fb_link_rst_n),
    .q     (fb_up)
  );

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending    <= 1'b0;
      addr_q     <= '0;
      write_q    <= 1'b0;
      shape_ok_q <= 1'b0;
    end else if (hready) begin
      pending    <= hsel && htrans[1];
      addr_q     <= haddr;
      write_q    <= hwrite;
      shape_ok_q <= (hsize == 3'b010) && (haddr[1:0] == 2'b00);
    end
  end

  // data phase decode
  assign index     = addr_q[5:2];
  assign in_regs   = (addr_q[15:6] == 10'd0);
  assign in_buffer = (addr_q[15:12] == 4'h1);
  assign active    = pending && !error_second;
  assign first     = active && !wait_q;

  assign write_ctrl      = write_q && in_regs && (index == REG_CTRL);
  assign write_dc        = write_q && in_regs && (index == REG_DC_OFFSET);
  assign write_config    = write_ctrl || write_dc;
  assign write_status    = write_q && in_regs && (index == REG_STATUS);
  assign write_capture   = write_q && in_regs && (index == REG_CAPTURE);
  assign write_align     = write_q && in_regs && (index == REG_ALIGN);
  assign write_lms_start = write_q && in_regs && (index == REG_LMS_START);
  assign write_commit    = write_q && in_regs && (index == REG_COMMIT);

  assign capture_refused = capture_busy || lms_busy || !tx_up || !fb_up;
  assign lms_refused     = lms_busy || capture_busy || !align_fresh || !capture_valid || !fb_up;
  assign commit_refused  = commit_busy || !tx_up || !fb_up;

  // refusal in the first data-phase cycle
  // the checks leave hwdata out, so that no path runs from an AHB input to hresp or hreadyout
  always_comb begin
    error_first = 1'b0;
    if (!shape_ok_q) begin
      error_first = 1'b1;
    end else if (!in_regs && !in_buffer) begin
      error_first = 1'b1;
    end else if (in_buffer) begin
      error_first = write_q || capture_busy || !fb_up;
    end else if (write_capture) begin
      error_first = capture_refused;
    end else if (write_align) begin
      error_first = capture_busy;
    end else if (write_lms_start) begin
      error_first = lms_refused;
    end else if (write_commit) begin
      error_first = commit_refused;
    end
  end

  assign needs_wait = in_buffer || write_capture || write_lms_start;

  // later wait states end when every domain that the transfer needs has answered, or with ERROR
  // once one that has not answered is seen in reset
  always_comb begin
    if (in_buffer) begin
      answered   = rb_back_q;
      error_late = !rb_back_q && !fb_up;
    end else if (write_capture) begin
      answered   = !go_q || (tx_acked_q && fb_acked_q);
      error_late = go_q && ((!tx_acked_q && !tx_up) || (!fb_acked_q && !fb_up));
    end else begin
      answered   = !go_q || lms_acked_q;
      error_late = go_q && !lms_acked_q && !fb_up;
    end
  end

  assign error_now = wait_q ? error_late : error_first;
  assign stall     = wait_q ? !answered : needs_wait;
  assign done      = active && !error_now && !stall;

  // response
  assign hreadyout = !(active && (error_now || stall));
  assign hresp     = error_second || (active && error_now);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
      wait_q       <= 1'b0;
    end else begin
      error_second <= active && error_now;
      wait_q       <= active && !error_now && stall;
    end
  end

  always_ff @(posedge hclk) begin
    if (first) begin
      go_q <= hwdata[0];
    end
  end

  // requests, sent at the end of the first data-phase cycle
  assign send_ok        = first && !error_now;
  assign start_capture  = send_ok && write_capture && hwdata[0];
  assign trig_tx_send   = start_capture;
  assign trig_fb_send   = start_capture;
  assign lms_start_send = send_ok && write_lms_start && hwdata[0];
  assign rb_req_send    = send_ok && in_buffer;
  assign rb_req_data    = addr_q[11:2];

  assign passes_used    = (passes == 3'd0) ? 3'd1 : passes;
  assign lms_start_data = {passes_used, mu, lag};

  // acknowledges, cleared at their request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tx_acked    <= 1'b0;
      tx_acked_q  <= 1'b0;
      fb_acked    <= 1'b0;
      fb_acked_q  <= 1'b0;
      lms_acked   <= 1'b0;
      lms_acked_q <= 1'b0;
    end else begin
      if (trig_tx_send) begin
        tx_acked <= 1'b0;
      end else if (trig_tx_done) begin
        tx_acked <= 1'b1;
      end
      if (trig_fb_send) begin
        fb_acked <= 1'b0;
      end else if (trig_fb_done) begin
        fb_acked <= 1'b1;
      end
      if (lms_start_send) begin
        lms_acked <= 1'b0;
      end else if (lms_start_done) begin
        lms_acked <= 1'b1;
      end
      tx_acked_q  <= tx_acked && !trig_tx_send;
      fb_acked_q  <= fb_acked && !trig_fb_send;
      lms_acked_q <= lms_acked && !lms_start_send;
    end
  end

  // messages from the handshakes; their payloads hold until the next event
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_acked     <= 1'b0;
      config_acked_q   <= 1'b0;
      rb_back          <= 1'b0;
      rb_back_q        <= 1'b0;
      cap_done_seen    <= 1'b0;
      cap_done_q       <= 1'b0;
      pass_done_seen   <= 1'b0;
      pass_done_q      <= 1'b0;
      commit_done_seen <= 1'b0;
      commit_done_q    <= 1'b0;
    end else begin
      config_acked     <= config_done;
      config_acked_q   <= config_acked;
      rb_back          <= wait_q && in_buffer && rb_resp_valid;
      rb_back_q        <= rb_back;
      cap_done_seen    <= cap_done_valid;
      cap_done_q       <= cap_done_seen;
      pass_done_seen   <= pass_done_valid;
      pass_done_q      <= pass_done_seen;
      commit_done_seen <= commit_done_valid;
      commit_done_q    <= commit_done_seen;
    end
  end

  // a message that fb sent before a reset that the register block already sees is dropped
  assign cap_done_take    = cap_done_q && fb_up;
  assign pass_done_take   = pass_done_q && fb_up;
  assign commit_done_take = commit_done_q && fb_up;

  // formatter settings, kept across tx resets and sent again after each release
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode_a <= 2'd0;
      mode_b <= 2'd0;
      dc_a   <= 12'd0;
      dc_b   <= 12'd0;
    end else if (done && write_ctrl) begin
      mode_a <= hwdata[1:0];
      mode_b <= hwdata[3:2];
    end else if (done && write_dc) begin
      dc_a <= hwdata[11:0];
      dc_b <= hwdata[27:16];
    end
  end

  assign config_send = config_pending && tx_up && !config_wait;
  assign config_data = {dc_b, dc_a, mode_b, mode_a};
  assign config_busy = config_pending || config_wait;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
      config_wait    <= 1'b0;
    end else begin
      if ((done && write_config) || !tx_up) begin
        config_pending <= 1'b1;
      end else if (config_send) begin
        config_pending <= 1'b0;
      end
      if (!tx_up) begin
        config_wait <= 1'b0;
      end else if (config_send) begin
        config_wait <= 1'b1;
      end else if (config_acked_q) begin
        config_wait <= 1'b0;
      end
    end
  end

  // adaptation settings and staged row
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lag    <= 12'd0;
      mu     <= 6'd32;
      passes <= 3'd3;
      stage  <= '0;
    end else if (done && write_q && in_regs) begin
      case (index)
        REG_ALIGN: begin
          lag <= hwdata[11:0];
        end
        REG_LMS_CTRL: begin
          mu     <= hwdata[5:0];
          passes <= hwdata[10:8];
        end
        REG_STAGE0: begin
          stage[31:0] <= hwdata;
        end
        REG_STAGE1: begin
          stage[63:32] <= hwdata;
        end
        REG_STAGE2: begin
          stage[95:64] <= hwdata;
        end
        default: begin
        end
      endcase
    end
  end

  // capture
  // the lock stays until every domain not in reset has ended its part, so no trigger
  // acknowledge or capture-done is still crossing when the next capture is sent
  assign capture_end_reset = capture_busy && !fb_up && (tx_acked_q || capture_lost || !tx_up);
  assign capture_end_done  = capture_busy && cap_done_take;
  assign capture_abort     = cap_done_data[9] || capture_lost || !tx_up;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      capture_busy    <= 1'b0;
      capture_done    <= 1'b0;
      capture_aborted <= 1'b0;
      capture_valid   <= 1'b0;
      capture_lost    <= 1'b0;
      capture_info    <= '0;
    end else begin
      if (done && write_status && hwdata[1]) begin
        capture_done <= 1'b0;
      end
      if (done && write_status && hwdata[2]) begin
        capture_aborted <= 1'b0;
      end
      if (capture_busy && !tx_up) begin
        capture_lost <= 1'b1;
      end
      if (start_capture) begin
        capture_busy  <= 1'b1;
        capture_valid <= 1'b0;
        capture_lost  <= 1'b0;
      end else if (capture_end_reset) begin
        capture_busy    <= 1'b0;
        capture_aborted <= 1'b1;
        capture_info    <= 10'b10_0000_0000;
      end else if (capture_end_done) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
        if (capture_abort) begin
          capture_aborted <= 1'b1;
          capture_info    <= {1'b1, cap_done_data[8], 8'h00};
        end else begin
          capture_valid <= 1'b1;
          capture_info  <= cap_done_data;
        end
      end
      if (!fb_up) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // alignment
  assign lms_okay = done && write_lms_start && go_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      align_fresh <= 1'b0;
    end else if (start_capture || lms_okay) begin
      align_fresh <= 1'b0;
    end else if (done && write_align) begin
      align_fresh <= 1'b1;
    end
  end

  // LMS passes
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lms_busy         <= 1'b0;
      update_open      <= 1'b0;
      update_written   <= 1'b0;
      update_discarded <= 1'b0;
      update_cancelled <= 1'b0;
      passes_done      <= 4'd0;
      result           <= '0;
    end else begin
      if (done && write_status && hwdata[5]) begin
        update_written <= 1'b0;
      end
      if (done && write_status && hwdata[6]) begin
        update_discarded <= 1'b0;
      end
      if (done && write_status && hwdata[7]) begin
        update_cancelled <= 1'b0;
      end
      if (!fb_up) begin
        lms_busy    <= 1'b0;
        update_open <= 1'b0;
        passes_done <= 4'd0;
        if (update_open || lms_okay) begin
          update_discarded <= 1'b1;
        end
      end else if (lms_okay) begin
        lms_busy    <= 1'b1;
        update_open <= 1'b1;
        if (!update_open) begin
          passes_done <= 4'd0;
        end
      end else if (pass_done_take) begin
        lms_busy    <= 1'b0;
        passes_done <= pass_done_data[7:4];
        if (pass_done_data[0]) begin
          update_open <= 1'b0;
        end
        if (pass_done_data[1]) begin
          update_written <= 1'b1;
          result         <= pass_done_data[103:8];
        end
        // the outcome is reported with the last pass only
        if (pass_done_data[0] && pass_done_data[2]) begin
          update_discarded <= 1'b1;
        end
        if (pass_done_data[0] && pass_done_data[3]) begin
          update_cancelled <= 1'b1;
        end
      end
    end
  end

  // profile commit
  // a retry resends the handshake's own copy, since the staged row may have changed meanwhile
  assign commit_first       = done && write_commit;
  assign commit_retry       = commit_resend && tx_up && fb_up;
  assign commit_send        = commit_first;
  assign commit_resend_send = commit_retry;
  assign commit_data        = {stage, hwdata[6:0]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_busy   <= 1'b0;
      commit_resend <= 1'b0;
    end else begin
      if (commit_first) begin
        commit_busy <= 1'b1;
      end else if (commit_done_take && commit_done_written) begin
        commit_busy <= 1'b0;
      end
      if (commit_busy && (!fb_up || (commit_done_take && !commit_done_written))) begin
        commit_resend <= 1'b1;
      end else if (commit_retry) begin
        commit_resend <= 1'b0;
      end
    end
  end

  // read data
  assign status_value = {16'd0, passes_done, !fb_up, !tx_up, config_busy, commit_busy,
                         update_cancelled, update_discarded, update_written, lms_busy,
                         align_fresh, capture_aborted, capture_done, capture_busy};

  always_comb begin
    case (index)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value = {28'd0, mode_b, mode_a};
      end
      REG_DC_OFFSET: begin
        read_value = {4'd0, dc_b, 4'd0, dc_a};
      end
      REG_STATUS: begin
        read_value = status_value;
      end
      REG_ALIGN: begin
        read_value = {20'd0, lag};
      end
      REG_LMS_CTRL: begin
        read_value = {21'd0, passes, 2'd0, mu};
      end
      REG_STAGE0: begin
        read_value = stage[31:0];
      end
      REG_STAGE1: begin
        read_value = stage[63:32];
      end
      REG_STAGE2: begin
        read_value = stage[95:64];
      end
      REG_CAPTURE_INFO: begin
        read_value = {21'd0, capture_info[9:7], 1'b0, capture_info[6:0]};
      end
      REG_RESULT0: begin
        read_value = result[31:0];
      end
      REG_RESULT1: begin
        read_value = result[63:32];
      end
      REG_RESULT2: begin
        read_value = result[95:64];
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  assign hrdata = in_buffer ? rb_resp_data : read_value;

endmodule
