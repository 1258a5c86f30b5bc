module txeq_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [119:0] acc,
  input  logic [1:0]   mode,
  input  logic [11:0]  dc,
  output logic [47:0]  dac_data,
  output logic [1:0]   dac_mode
);

  logic [47:0] level_q;
  logic [1:0]  mode_q;

  // round, offset and saturate at edge 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 2'd0;
    end else begin
      mode_q <= mode;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : lane
    logic [16:0] sum;
    logic [11:0] level;
    logic [11:0] negated;
    logic        invert;

    // (acc + 8192) >>> 14 is acc[29:14] plus the carry out of acc[13:0] + 8192, which is acc[13]
    assign sum = {acc[30*l+29], acc[30*l+14 +: 16]} + {{5{dc[11]}}, dc} + {16'd0, acc[30*l+13]};

    always_ff @(posedge clk) begin
      if (sum[16:11] == 6'b000000 || sum[16:11] == 6'b111111) begin
        level_q[12*l +: 12] <= sum[11:0];
      end else if (sum[16]) begin
        level_q[12*l +: 12] <= 12'h800;
      end else begin
        level_q[12*l +: 12] <= 12'h7ff;
      end
    end

    // inversion and output register at edge 8
    assign level = level_q[12*l +: 12];
    assign negated = (level == 12'h800) ? 12'h7ff : ~level + 12'd1;

    // mode 2 negates lanes 1 and 3, mode 3 every lane
    if (l % 2 == 1) begin : odd
      assign invert = mode_q[1];
    end else begin : even
      assign invert = mode_q == 2'd3;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dac_data[12*l +: 12] <= 12'd0;
      end else if (invert) begin
        dac_data[12*l +: 12] <= negated;
      end else begin
        dac_data[12*l +: 12] <= level;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_mode <= 2'd0;
    end else begin
      dac_mode <= mode_q;
    end
  end

endmodule
