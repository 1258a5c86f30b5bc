module txeq_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] wave_data,
  input  logic         wave_valid,
  input  logic [6:0]   prof_sel,
  input  logic         prof_strobe,
  output logic [127:0] word,
  output logic         word_valid,
  output logic [6:0]   sel,
  output logic         strobe
);

  always_ff @(posedge clk) begin
    word <= wave_data;
    sel <= prof_sel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      strobe <= 1'b0;
    end else begin
      word_valid <= wave_valid;
      strobe <= prof_strobe;
    end
  end

endmodule
