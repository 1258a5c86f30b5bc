module txeq_booth_encode (
  input  logic [11:0] raw,
  output logic [14:0] recoded
);

  logic [12:0] bits;

  assign bits = {raw, 1'b0};

  for (genvar j = 0; j < 3; j++) begin : g_digit
    logic [4:0]        window;
    logic signed [4:0] value;
    logic              negative;
    logic [3:0]        magnitude;

    // window is b[4j+3] .. b[4j-1]
    assign window = bits[4*j+4 -: 5];
    assign value = $signed({window[4], window[4:1]}) + $signed({4'b0000, window[0]});
    assign negative = value[4];
    assign magnitude = negative ? 4'(-value) : value[3:0];
    assign recoded[5*j +: 5] = {negative, magnitude};
  end

endmodule
