module txeq_partial_product (
  input  logic [15:0] times1,
  input  logic [16:1] times3,
  input  logic [17:2] times5,
  input  logic [17:2] times7,
  input  logic [7:0]  select,
  input  logic        negative,
  output logic [18:0] row
);

  logic        sign;
  logic [18:0] multiple [1:8];
  logic [18:0] magnitude;
  logic [18:0] product;

  // odd multiples keep the sign and low bits of the sample, and bit 1 of 7x equals bit 1 of 3x
  assign sign = times1[15];
  assign multiple[1] = {{3{sign}}, times1};
  assign multiple[2] = {{2{sign}}, times1, 1'b0};
  assign multiple[3] = {{2{sign}}, times3, times1[0]};
  assign multiple[4] = {sign, times1, 2'b00};
  assign multiple[5] = {sign, times5, times1[1:0]};
  assign multiple[6] = {sign, times3, times1[0], 1'b0};
  assign multiple[7] = {sign, times7, times3[1], times1[0]};
  assign multiple[8] = {times1, 3'b000};

  // select is one-hot on the digit magnitude, all zero for a zero digit
  assign magnitude = (multiple[1] & {19{select[0]}})
                   | (multiple[2] & {19{select[1]}})
                   | (multiple[3] & {19{select[2]}})
                   | (multiple[4] & {19{select[3]}})
                   | (multiple[5] & {19{select[4]}})
                   | (multiple[6] & {19{select[5]}})
                   | (multiple[7] & {19{select[6]}})
                   | (multiple[8] & {19{select[7]}});

  // ones' complement here, the +1 goes into the correction row
  assign product = magnitude ^ {19{negative}};

  // sign bit inverted, the matching -2^18 is part of the correction constant
  assign row = {~product[18], product[17:0]};

endmodule
