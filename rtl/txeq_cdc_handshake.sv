module txeq_cdc_handshake #(
  parameter int WIDTH      = 1,
  parameter int DST_STAGES = 2,
  parameter int SRC_STAGES = 2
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

  // source side
  assign ack_event = ack_sync ^ ack_seen;
  assign src_ready = !busy;
  assign src_done  = ack_event;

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
      dst_valid <= 1'b0;
    end else begin
      req_seen  <= req_sync;
      dst_valid <= req_event;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (req_event) begin
      dst_data <= hold;
    end
  end

endmodule
