module txeq_ref_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         trigger,
  input  logic [63:0]  path_a,
  input  logic [63:0]  path_b,
  input  logic [6:0]   active_row,
  input  logic [59:0]  taps_a,
  input  logic [59:0]  taps_b,
  input  logic         tap_event,
  output logic         ram_wen,
  output logic [6:0]   ram_waddr,
  output logic [63:0]  ram_wdata_a,
  output logic [63:0]  ram_wdata_b,
  output logic         done_req,
  output logic [127:0] done_data,
  input  logic         done_ready
);

  // the window closes 208 cycles after the first word
  localparam logic [7:0] WINDOW_END = 8'd208;

  logic        clear;
  logic        start;
  logic        running;
  logic        writing;
  logic        pending;
  logic        take_taps;
  logic [7:0]  count;
  logic        flag;
  logic [6:0]  row_q;
  logic [59:0] taps_a_q;
  logic [59:0] taps_b_q;

  assign clear = !rst_n || !link_rst_n;
  assign start = trigger && !running && !pending;

  // window and write address
  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      writing <= 1'b0;
      pending <= 1'b0;
      take_taps <= 1'b0;
      count <= 8'd0;
      flag <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      writing <= 1'b1;
      count <= 8'd0;
      flag <= tap_event;
    end else if (running) begin
      take_taps <= count == 8'd0;
      count <= count + 8'd1;
      flag <= flag || tap_event;
      if (count == 8'd127) begin
        writing <= 1'b0;
      end
      if (count == WINDOW_END) begin
        running <= 1'b0;
        pending <= 1'b1;
      end
    end else if (pending && done_ready) begin
      pending <= 1'b0;
    end
  end

  // taps and row are taken as the first word's partial products are registered, two edges after it is seen here
  always_ff @(posedge clk) begin
    if (take_taps) begin
      row_q <= active_row;
      taps_a_q <= taps_a;
      taps_b_q <= taps_b;
    end
  end

  assign ram_wen = writing;
  assign ram_waddr = count[6:0];
  assign ram_wdata_a = path_a;
  assign ram_wdata_b = path_b;

  assign done_req = pending && done_ready;
  assign done_data = {flag, row_q, taps_b_q, taps_a_q};

endmodule
