module txeq_booth_decode (
  input  logic [14:0] recoded,
  output logic [11:0] raw
);

  logic [4:0] digit [3];

  for (genvar j = 0; j < 3; j++) begin : g_digit
    logic       negative;
    logic [4:0] magnitude;

    assign negative = recoded[5*j+4];
    assign magnitude = {1'b0, recoded[5*j +: 4]};
    assign digit[j] = negative ? 5'(-magnitude) : magnitude;
  end

  // weights 1, 16 and 256, taken modulo 4096
  assign raw = {{7{digit[0][4]}}, digit[0]} + {{3{digit[1][4]}}, digit[1], 4'b0000} + {digit[2][3:0], 8'b0000_0000};

endmodule
