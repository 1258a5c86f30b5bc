module txeq_equalizer_lane #(
  parameter int TAPS = 3
) (
  input  logic                         clk,
  input  logic [TAPS*16-1:0]           times1,
  input  logic [TAPS*16-1:0]           times3,
  input  logic [TAPS*16-1:0]           times5,
  input  logic [TAPS*16-1:0]           times7,
  input  logic [TAPS*24-1:0]           select,
  input  logic [TAPS*3-1:0]            negative,
  input  logic [3*$clog2(TAPS+1)-1:0]  negative_count,
  output logic [29:0]                  acc
);

  localparam int COUNT_WIDTH = $clog2(TAPS + 1);

  // each product is at most 2^26 in magnitude, so two and three taps need 29 bits and four need 30
  localparam int ACC_WIDTH = $clog2(TAPS * 2 ** 26 + 1) + 1;

  // every row carries its sign bit inverted, which adds 2^18 at each digit offset (0, 4, 8) of each tap
  localparam logic [ACC_WIDTH-1:0] SIGN_OFFSET = ACC_WIDTH'(TAPS) * ACC_WIDTH'(32'h0444_0000);
  localparam logic [ACC_WIDTH-1:0] SIGN_CORRECTION = '0 - SIGN_OFFSET;

  // for two and four taps only the sign constant reaches the top bit of the sum row, a constant 1 that is not registered
  localparam int SUM_WIDTH = (TAPS == 3) ? ACC_WIDTH : ACC_WIDTH - 1;
  localparam logic [ACC_WIDTH-1:0] SUM_CONSTANT = (TAPS == 3) ? '0 : ACC_WIDTH'(1) << SUM_WIDTH;

  logic [18:0]           row [TAPS][3];
  logic [ACC_WIDTH-1:0]  first_row [3];
  logic [ACC_WIDTH-1:0]  second_row [3];
  logic [ACC_WIDTH-1:0]  correction;
  logic [ACC_WIDTH:0]    low_sum;
  logic [ACC_WIDTH:0]    low_carry;
  logic [ACC_WIDTH-1:0]  high_sum;
  logic [ACC_WIDTH:0]    high_carry;
  logic [ACC_WIDTH:0]    tree_sum;
  logic [ACC_WIDTH:0]    tree_carry;
  logic [SUM_WIDTH-1:0]  sum_q;
  logic [ACC_WIDTH-1:2]  carry_q;
  logic [ACC_WIDTH-1:0]  acc_q;

  // partial-product select
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar j = 0; j < 3; j++) begin : g_digit
      txeq_partial_product u_partial_product (
        .times1   (times1[16*t+15:16*t]),
        .times3   (times3[16*t+15:16*t]),
        .times5   (times5[16*t+15:16*t]),
        .times7   (times7[16*t+15:16*t]),
        .select   (select[8*(3*t+j)+7:8*(3*t+j)]),
        .negative (negative[3*t+j]),
        .row      (row[t][j])
      );
    end
  end

  // first level, the rows of one digit position into two
  for (genvar j = 0; j < 3; j++) begin : g_group
    if (TAPS == 4) begin : g_four
      logic [19:0] sum;
      logic [19:0] carry;
      logic [19:0] first_q;
      logic [19:1] second_q;

      txeq_compressor_42 #(
        .WIDTH (19)
      ) u_compressor (
        .a     (row[0][j]),
        .b     (row[1][j]),
        .c     (row[2][j]),
        .d     (row[3][j]),
        .sum   (sum),
        .carry (carry)
      );

      always_ff @(posedge clk) begin
        first_q <= sum;
        second_q <= carry[19:1];
      end

      assign first_row[j] = ACC_WIDTH'(first_q) << (4 * j);
      assign second_row[j] = ACC_WIDTH'({second_q, 1'b0}) << (4 * j);
    end else if (TAPS == 3) begin : g_three
      logic [18:0] sum;
      logic [19:0] carry;
      logic [18:0] first_q;
      logic [19:1] second_q;

      txeq_compressor_32 #(
        .WIDTH (19)
      ) u_compressor (
        .a     (row[0][j]),
        .b     (row[1][j]),
        .c     (row[2][j]),
        .sum   (sum),
        .carry (carry)
      );

      always_ff @(posedge clk) begin
        first_q <= sum;
        second_q <= carry[19:1];
      end

      assign first_row[j] = ACC_WIDTH'(first_q) << (4 * j);
      assign second_row[j] = ACC_WIDTH'({second_q, 1'b0}) << (4 * j);
    end else begin : g_two
      logic [18:0] first_q;
      logic [18:0] second_q;

      always_ff @(posedge clk) begin
        first_q <= row[0][j];
        second_q <= row[1][j];
      end

      assign first_row[j] = ACC_WIDTH'(first_q) << (4 * j);
      assign second_row[j] = ACC_WIDTH'(second_q) << (4 * j);
    end
  end

  // correction row, the +1 of every negated row in its digit column and the sign constant above them
  assign correction = SIGN_CORRECTION
                    | ACC_WIDTH'(negative_count[COUNT_WIDTH-1:0])
                    | (ACC_WIDTH'(negative_count[2*COUNT_WIDTH-1:COUNT_WIDTH]) << 4)
                    | (ACC_WIDTH'(negative_count[3*COUNT_WIDTH-1:2*COUNT_WIDTH]) << 8);

  // rest of the tree, seven rows to two
  txeq_compressor_42 #(
    .WIDTH (ACC_WIDTH)
  ) u_low (
    .a     (first_row[0]),
    .b     (second_row[0]),
    .c     (first_row[1]),
    .d     (second_row[1]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  txeq_compressor_32 #(
    .WIDTH (ACC_WIDTH)
  ) u_high (
    .a     (first_row[2]),
    .b     (second_row[2]),
    .c     (correction),
    .sum   (high_sum),
    .carry (high_carry)
  );

  txeq_compressor_42 #(
    .WIDTH (ACC_WIDTH)
  ) u_last (
    .a     (high_sum),
    .b     (high_carry[ACC_WIDTH-1:0]),
    .c     (low_sum[ACC_WIDTH-1:0]),
    .d     (low_carry[ACC_WIDTH-1:0]),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // no carry enters column 0, so bits 0 and 1 of the carry row are always zero
  always_ff @(posedge clk) begin
    sum_q <= tree_sum[SUM_WIDTH-1:0];
    carry_q <= tree_carry[ACC_WIDTH-1:2];
  end

  // carry-propagate adder
  always_ff @(posedge clk) begin
    acc_q <= (ACC_WIDTH'(sum_q) | SUM_CONSTANT) + {carry_q, 2'b00};
  end

  assign acc = 30'($signed(acc_q));

endmodule
