module fakeram7_128x64 (
  input             clk,
  output reg [63:0] rd_out,
  input             we_in,
  input             ce_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in
);

  reg [63:0] mem [0:127];

  // a write leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
