module txeq_prefilter (
  input  logic         clk,
  input  logic [127:0] word,
  input  logic         word_valid,
  output logic [63:0]  path_a,
  output logic [63:0]  path_b
);

  logic [20:0] sample [0:7];
  logic [20:0] last;
  logic [15:0] even_q [0:3];
  logic [15:0] last_q;
  logic [20:0] sum_q [0:3];
  logic [20:0] carry_q [0:3];

  function automatic logic [20:0] csa_sum(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [20:0] csa_carry(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    csa_carry = {(x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]), 1'b0};
  endfunction

  // -a + 9b + 9c - d + 8 in carry-save form, returned as {carry, sum}
  // the 8 and the +1 of both complements make 10, which sits in the free low bits of 8b and 8c
  function automatic logic [41:0] interpolate(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c, input logic [20:0] d);
    logic [20:0] eight_b;
    logic [20:0] eight_c;
    logic [20:0] sum_1;
    logic [20:0] carry_1;
    logic [20:0] sum_2;
    logic [20:0] carry_2;
    logic [20:0] sum_3;
    logic [20:0] carry_3;
    eight_b = {b[17:0], 3'b110};
    eight_c = {c[17:0], 3'b100};
    sum_1 = csa_sum(eight_b, eight_c, b);
    carry_1 = csa_carry(eight_b, eight_c, b);
    sum_2 = csa_sum(c, ~a, ~d);
    carry_2 = csa_carry(c, ~a, ~d);
    sum_3 = csa_sum(sum_1, carry_1, sum_2);
    carry_3 = csa_carry(sum_1, carry_1, sum_2);
    interpolate = {csa_carry(sum_3, carry_3, carry_2), csa_sum(sum_3, carry_3, carry_2)};
  endfunction

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if (value[20] == value[19]) begin
      saturate = value[19:4];
    end else if (value[20]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  for (genvar i = 0; i < 8; i++) begin : extend
    assign sample[i] = {{5{word[16*i+15]}}, word[16*i +: 16]};
  end

  // an invalid word enters as zeros, so each register picks between the sums of the raw word and of a zero word
  assign last = {{5{last_q[15]}}, last_q};

  always_ff @(posedge clk) begin
    last_q <= word_valid ? word[127:112] : 16'd0;
  end

  // even samples and interpolator sums at edge 1
  for (genvar l = 0; l < 4; l++) begin : lane
    logic [20:0] far_left;
    logic [20:0] far_right;
    logic [20:0] empty_left;
    logic [41:0] full;
    logic [41:0] empty;

    // lane 0 takes x[-1] from the previous word, lane 3 gets x[8] at edge 2
    if (l == 0) begin : left_edge
      assign far_left = last;
      assign empty_left = last;
    end else begin : left_inner
      assign far_left = sample[2*l-1];
      assign empty_left = 21'd0;
    end

    if (l == 3) begin : right_edge
      assign far_right = 21'd0;
    end else begin : right_inner
      assign far_right = sample[2*l+2];
    end

    assign full = interpolate(far_left, sample[2*l], sample[2*l+1], far_right);
    assign empty = interpolate(empty_left, 21'd0, 21'd0, 21'd0);

    always_ff @(posedge clk) begin
      even_q[l] <= word_valid ? word[32*l +: 16] : 16'd0;
      sum_q[l] <= word_valid ? full[20:0] : empty[20:0];
      carry_q[l] <= word_valid ? full[41:21] : empty[41:21];
    end
  end

  // both paths at edge 2, with the next word in the input register
  for (genvar l = 0; l < 4; l++) begin : out
    logic [20:0] total;

    if (l == 3) begin : right_edge
      logic [20:0] sum_4;
      logic [20:0] carry_4;
      logic [20:0] full;
      logic [20:0] empty;

      // -x[8] is its complement plus one in the free carry bit, and the next word's valid picks the sum at the end
      assign sum_4 = csa_sum(sum_q[l], carry_q[l], ~sample[0]);
      assign carry_4 = csa_carry(sum_q[l], carry_q[l], ~sample[0]);
      assign full = sum_4 + {carry_4[20:1], 1'b1};
      assign empty = sum_q[l] + carry_q[l];
      assign total = word_valid ? full : empty;
    end else begin : right_inner
      assign total = sum_q[l] + carry_q[l];
    end

    always_ff @(posedge clk) begin
      path_a[16*l +: 16] <= even_q[l];
      path_b[16*l +: 16] <= saturate(total);
    end
  end

endmodule
