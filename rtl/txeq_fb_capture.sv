module txeq_fb_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] fb_data,
  input  logic         fb_valid,
  input  logic         start,
  input  logic         stop,
  output logic         wen,
  output logic [6:0]   waddr,
  output logic [63:0]  wdata_lo,
  output logic [63:0]  wdata_hi,
  output logic         done,
  output logic         gap,
  output logic         busy
);

  logic [111:0] data_q;
  logic         valid_q;
  logic         armed;
  logic         running;
  logic [6:0]   count;
  logic         last;

  // port registers
  always_ff @(posedge clk) begin
    data_q <= fb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fb_valid;
    end
  end

  // samples padded to 16 bits
  for (genvar i = 0; i < 4; i++) begin : g_pad
    assign wdata_lo[16*i +: 16] = {data_q[14*i +: 14], 2'b00};
    assign wdata_hi[16*i +: 16] = {data_q[14*(i+4) +: 14], 2'b00};
  end

  // the first word with fb_valid opens the window, then 128 words in a row
  assign wen = running | (armed & valid_q);
  assign waddr = count;
  assign last = running & (count == 7'd127);
  assign busy = armed | running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      count <= '0;
      gap <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last & ~start & ~stop;
      if (start) begin
        armed <= 1'b1;
        running <= 1'b0;
        count <= '0;
        gap <= 1'b0;
      end else if (stop) begin
        armed <= 1'b0;
        running <= 1'b0;
        count <= '0;
      end else if (wen) begin
        armed <= 1'b0;
        running <= ~last;
        count <= count + 7'd1;
        gap <= gap | ~valid_q;
      end
    end
  end

endmodule
