module txeq_equalizer #(
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic [63:0]  samples,
  input  logic [59:0]  taps,
  output logic [119:0] acc
);

  localparam int COUNT_WIDTH = $clog2(TAPS + 1);

  logic [16:1]                    times3 [4];
  logic [17:2]                    times5 [4];
  logic [17:2]                    times7 [4];
  logic [15:0]                    times1_q [4];
  logic [16:1]                    times3_q [4];
  logic [17:2]                    times5_q [4];
  logic [17:2]                    times7_q [4];
  logic [15:0]                    times1_previous [4];
  logic [16:1]                    times3_previous [4];
  logic [17:2]                    times5_previous [4];
  logic [17:2]                    times7_previous [4];
  logic [TAPS*24-1:0]             select;
  logic [TAPS*3-1:0]              negative;
  logic [COUNT_WIDTH-1:0]         negative_count [3];
  logic [3*COUNT_WIDTH-1:0]       negative_count_q;
  logic [TAPS*16-1:0]             lane_times1 [4];
  logic [TAPS*16-1:0]             lane_times3 [4];
  logic [TAPS*16-1:0]             lane_times5 [4];
  logic [TAPS*16-1:0]             lane_times7 [4];

  // hard multiples, one set per sample, kept one more word for the older taps
  for (genvar l = 0; l < 4; l++) begin : g_multiples
    txeq_multiples u_multiples (
      .sample         (samples[16*l+15:16*l]),
      .times3         (times3[l]),
      .times5         (times5[l]),
      .times7         (times7[l])
    );

    always_ff @(posedge clk) begin
      times1_q[l] <= samples[16*l+15:16*l];
      times3_q[l] <= times3[l];
      times5_q[l] <= times5[l];
      times7_q[l] <= times7[l];
    end

    if (l >= 5 - TAPS) begin : g_previous
      always_ff @(posedge clk) begin
        times1_previous[l] <= times1_q[l];
        times3_previous[l] <= times3_q[l];
        times5_previous[l] <= times5_q[l];
        times7_previous[l] <= times7_q[l];
      end
    end
  end

  // digit decode, shared by the four lanes
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar j = 0; j < 3; j++) begin : g_digit
      logic [4:0] digit;

      assign digit = taps[15*t+5*j+4:15*t+5*j];
      assign negative[3*t+j] = digit[4];

      for (genvar k = 0; k < 8; k++) begin : g_select
        assign select[8*(3*t+j)+k] = digit[3:0] == 4'(k + 1);
      end
    end
  end

  // negated digits per digit position, for the +1 corrections
  for (genvar j = 0; j < 3; j++) begin : g_count
    always_comb begin
      negative_count[j] = '0;
      for (int t = 0; t < TAPS; t++) begin
        negative_count[j] = negative_count[j] + COUNT_WIDTH'(negative[3*t+j]);
      end
    end

    always_ff @(posedge clk) begin
      negative_count_q[COUNT_WIDTH*j+COUNT_WIDTH-1:COUNT_WIDTH*j] <= negative_count[j];
    end
  end

  // lanes, tap t takes the sample t places older, from the previous word below lane 0
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar t = 0; t < TAPS; t++) begin : g_source
      if (l >= t) begin : g_current
        assign lane_times1[l][16*t+15:16*t] = times1_q[l-t];
        assign lane_times3[l][16*t+15:16*t] = times3_q[l-t];
        assign lane_times5[l][16*t+15:16*t] = times5_q[l-t];
        assign lane_times7[l][16*t+15:16*t] = times7_q[l-t];
      end else begin : g_previous
        assign lane_times1[l][16*t+15:16*t] = times1_previous[l-t+4];
        assign lane_times3[l][16*t+15:16*t] = times3_previous[l-t+4];
        assign lane_times5[l][16*t+15:16*t] = times5_previous[l-t+4];
        assign lane_times7[l][16*t+15:16*t] = times7_previous[l-t+4];
      end
    end

    txeq_equalizer_lane #(
      .TAPS           (TAPS)
    ) u_lane (
      .clk            (clk),
      .times1         (lane_times1[l]),
      .times3         (lane_times3[l]),
      .times5         (lane_times5[l]),
      .times7         (lane_times7[l]),
      .select         (select),
      .negative       (negative),
      .negative_count (negative_count_q),
      .acc            (acc[30*l+29:30*l])
    );
  end

endmodule
