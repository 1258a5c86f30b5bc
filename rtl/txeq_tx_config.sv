module txeq_tx_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [27:0] data,
  output logic [1:0]  mode_a,
  output logic [1:0]  mode_b,
  output logic [11:0] dc_a,
  output logic [11:0] dc_b
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_a <= 2'd0;
      mode_b <= 2'd0;
      dc_a <= 12'd0;
      dc_b <= 12'd0;
    end else if (valid) begin
      mode_a <= data[1:0];
      mode_b <= data[3:2];
      dc_a <= data[15:4];
      dc_b <= data[27:16];
    end
  end

endmodule
