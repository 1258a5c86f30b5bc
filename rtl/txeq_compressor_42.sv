module txeq_compressor_42 #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] lateral;
  logic [WIDTH:0]   lateral_in;
  logic [WIDTH-1:0] majority;

  // first full adder, its carry goes sideways to the next column and never ripples
  assign partial = a ^ b ^ c;
  assign lateral = (a & b) | (a & c) | (b & c);
  assign lateral_in = {lateral, 1'b0};

  // second full adder
  assign sum = {1'b0, partial ^ d} ^ lateral_in;
  assign majority = (partial & d) | (partial & lateral_in[WIDTH-1:0]) | (d & lateral_in[WIDTH-1:0]);
  assign carry = {majority, 1'b0};

endmodule
