module txeq_multiples (
  input  logic [15:0] sample,
  output logic [16:1] times3,
  output logic [17:2] times5,
  output logic [17:2] times7
);

  logic [18:0] times1;
  logic [18:0] product3;
  logic [18:0] product5;
  logic [18:0] product7;

  assign times1 = {{3{sample[15]}}, sample};
  assign product3 = times1 + {times1[17:0], 1'b0};
  assign product5 = times1 + {times1[16:0], 2'b00};
  assign product7 = {times1[15:0], 3'b000} - times1;

  // the sign and the lowest bits equal the sample's (bit 1 of 7x equals bit 1 of 3x), so only the bits between are kept
  assign times3 = product3[16:1];
  assign times5 = product5[17:2];
  assign times7 = product7[17:2];

endmodule
