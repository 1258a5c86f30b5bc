module txeq_cdc_handshake #(
  parameter int WIDTH      = 1,
  parameter int DST_STAGES = 2,
  parameter int SRC_STAGES = 2,
  parameter bit SRC_OUTPUT_FLOPS = 1'b0,
  parameter bit DST_OUTPUT_FLOPS = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_req,
  input  logic             src_resend,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_done,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_toggle;
  logic [WIDTH-1:0] hold;
  logic             busy;
  logic             ack_sync;
  logic             ack_seen;
  logic             ack_event;
  logic             req_sync;
  logic             req_seen;
  logic             req_event;
  logic             req_taken;

  // source side
  assign ack_event = ack_sync ^ ack_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_toggle <= 1'b0;
      busy       <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if ((src_req || src_resend) && !busy) begin
        req_toggle <= !req_toggle;
        busy       <= 1'b1;
      end else if (ack_event) begin
        busy <= 1'b0;
      end
    end
  end

  // the bundle registers need no reset: the toggles qualify them, and without a reset they can join the scan chains
  // a resend keeps the held bundle, which survives a reset of the link
  always_ff @(posedge src_clk) begin
    if (src_req && !busy) begin
      hold <= src_data;
    end
  end

  // req_seen is also the acknowledge toggle, so the destination acks in the cycle it takes the data
  txeq_cdc_sync #(
    .STAGES (SRC_STAGES)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (req_seen),
    .q     (ack_sync)
  );

  // destination side
  txeq_cdc_sync #(
    .STAGES (DST_STAGES)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign req_event = req_sync ^ req_seen;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      req_seen  <= 1'b0;
      req_taken <= 1'b0;
    end else begin
      req_seen  <= req_sync;
      req_taken <= req_event;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (req_event) begin
      dst_data <= hold;
    end
  end

  // outputs to fb and tx logic
  // a partner's reset clears the flops above at any phase of the clock, so fb and tx take these
  // outputs through one flop that no link reset clears, and every register behind it sees the
  // change at the same edge. busy_q loads busy's next state, so it equals busy but in a link reset.
  if (SRC_OUTPUT_FLOPS) begin : g_src_flops
    logic busy_q;
    logic done_q;

    always_ff @(posedge src_clk) begin
      busy_q <= busy ? !ack_event : (src_req || src_resend);
      done_q <= ack_event;
    end

    assign src_ready = !busy_q;
    assign src_done  = done_q;
  end else begin : g_src_direct
    assign src_ready = !busy;
    assign src_done  = ack_event;
  end

  if (DST_OUTPUT_FLOPS) begin : g_dst_flops
    logic valid_q;

    always_ff @(posedge dst_clk) begin
      valid_q <= req_taken;
    end

    assign dst_valid = valid_q;
  end else begin : g_dst_direct
    assign dst_valid = req_taken;
  end

endmodule
