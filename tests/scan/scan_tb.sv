`timescale 1ps/1ps

module scan_tb;

  localparam int SCAN_PS    = 10000;
  localparam int MAX_CYCLES = 16384;

  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  int         cycles;
  string      stimulus_file;

  // the fast clocks and hclk stay low, so scan_clk is the only clock
  txeq dut (
    .tx_clk          (1'b0),
    .fb_clk          (1'b0),
    .hclk            (1'b0),
    .scan_clk        (scan_clk),
    .tx_rst_n        (1'b1),
    .fb_rst_n        (1'b1),
    .hresetn         (1'b1),
    .wave_data       (128'd0),
    .wave_valid      (1'b0),
    .prof_sel        (7'd0),
    .prof_strobe     (1'b0),
    .dac_a_data      (),
    .dac_a_mode      (),
    .dac_b_data      (),
    .dac_b_mode      (),
    .fb_data         (112'd0),
    .fb_valid        (1'b0),
    .hsel            (1'b0),
    .haddr           (16'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (),
    .hresp           (),
    .hrdata          (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_tx_capture (1'b1),
    .test_fb_capture (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // scan_out is read at the end of each low phase, so cycle c shows the chains after c edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "+cycles and +stimulus are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // entry: test_mode, then scan_en, each in a cycle with scan_clk low
    #(SCAN_PS);
    test_mode = 1'b1;
    #(2 * SCAN_PS);
    scan_en = 1'b1;
    #(SCAN_PS);

    for (int c = 0; c < cycles; c++) begin
      scan_in = stimulus[c];
      #(SCAN_PS / 2);
      $display("shift %0d %b", c, scan_out);
      scan_clk = 1'b1;
      #(SCAN_PS / 2);
      scan_clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule
