`timescale 1ps/1fs

module xstate_tb;

  localparam realtime TX_PS   = 833.333;
  localparam realtime FB_PS   = 1250.0;
  localparam realtime H_PS    = 2500.0;
  localparam realtime SCAN_PS = 10000.0;

  // minimum reset lengths, in cycles of each domain's own clock
  localparam int TX_RESET = 16;
  localparam int FB_RESET = 8;
  localparam int H_RESET  = 4;

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0004;
  localparam logic [15:0] REG_DC_OFFSET    = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_CAPTURE      = 16'h0010;
  localparam logic [15:0] REG_STAGE0       = 16'h0020;
  localparam logic [15:0] REG_COMMIT       = 16'h002C;
  localparam logic [15:0] REG_CAPTURE_INFO = 16'h0030;
  localparam logic [15:0] BUFFERS          = 16'h1000;
  localparam logic [15:0] UNMAPPED         = 16'h0800;

  localparam logic [31:0] CAPTURE_BUSY = 32'h0000_0001;
  localparam logic [31:0] COMMIT_BUSY  = 32'h0000_0100;
  localparam logic [31:0] LINKS_DOWN   = 32'h0000_0C00;

  logic         tx_clk      = 1'b0;
  logic         fb_clk      = 1'b0;
  logic         hclk        = 1'b0;
  logic         scan_clk    = 1'b0;
  logic         tx_rst_n    = 1'b1;
  logic         fb_rst_n    = 1'b1;
  logic         hresetn     = 1'b1;
  logic [127:0] wave_data   = '0;
  logic         wave_valid  = 1'b0;
  logic [6:0]   prof_sel    = '0;
  logic         prof_strobe = 1'b0;
  wire  [47:0]  dac_a_data;
  wire  [1:0]   dac_a_mode;
  wire  [47:0]  dac_b_data;
  wire  [1:0]   dac_b_mode;
  logic [111:0] fb_data     = '0;
  logic         fb_valid    = 1'b0;
  logic         hsel        = 1'b0;
  logic [15:0]  haddr       = '0;
  logic [1:0]   htrans      = 2'b00;
  logic         hwrite      = 1'b0;
  logic [2:0]   hsize       = 3'd2;
  logic [31:0]  hwdata      = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  txeq #(
    .TAPS (4)
  ) dut (
    .tx_clk          (tx_clk),
    .fb_clk          (fb_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .tx_rst_n        (tx_rst_n),
    .fb_rst_n        (fb_rst_n),
    .hresetn         (hresetn),
    .wave_data       (wave_data),
    .wave_valid      (wave_valid),
    .prof_sel        (prof_sel),
    .prof_strobe     (prof_strobe),
    .dac_a_data      (dac_a_data),
    .dac_a_mode      (dac_a_mode),
    .dac_b_data      (dac_b_data),
    .dac_b_mode      (dac_b_mode),
    .fb_data         (fb_data),
    .fb_valid        (fb_valid),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .test_tx_capture (1'b0),
    .test_fb_capture (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // the block is the only slave on the bus
  assign hready = hreadyout;

  string phase = "start from X";
  bit    tx_armed;
  bit    h_armed;
  bit    scan_armed;
  bit    strobes_on;
  int    tx_samples;
  int    h_samples;
  int    scan_samples;
  int    unknowns;
  int    refused;

  function automatic void unknown_seen(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("unknown: %s = %s at %0.3f ns (%s)", name, value, $realtime / 1000.0, phase);
    end
  endfunction

  // sampling, just before each rising edge of the output's clock
  function automatic void sample_tx();
    if (!tx_armed) begin
      return;
    end
    tx_samples++;
    if ($isunknown(dac_a_mode)) begin
      unknown_seen("dac_a_mode", $sformatf("%b", dac_a_mode));
    end
    if ($isunknown(dac_b_mode)) begin
      unknown_seen("dac_b_mode", $sformatf("%b", dac_b_mode));
    end
    if ($isunknown(dac_a_data)) begin
      unknown_seen("dac_a_data", $sformatf("%h", dac_a_data));
    end
    if ($isunknown(dac_b_data)) begin
      unknown_seen("dac_b_data", $sformatf("%h", dac_b_data));
    end
  endfunction

  function automatic void sample_h();
    if (!h_armed) begin
      return;
    end
    h_samples++;
    if ($isunknown(hreadyout)) begin
      unknown_seen("hreadyout", $sformatf("%b", hreadyout));
    end
    if ($isunknown(hresp)) begin
      unknown_seen("hresp", $sformatf("%b", hresp));
    end
  endfunction

  function automatic void sample_scan();
    if (!scan_armed) begin
      return;
    end
    scan_samples++;
    if ($isunknown(scan_out)) begin
      unknown_seen("scan_out", $sformatf("%b", scan_out));
    end
  endfunction

  // clocks, with uneven start phases
  initial begin
    #(TX_PS * 0.37);
    forever begin
      sample_tx();
      tx_clk = 1'b1;
      #(TX_PS / 2);
      tx_clk = 1'b0;
      #(TX_PS / 2);
    end
  end

  initial begin
    #(FB_PS * 0.61);
    forever begin
      fb_clk = 1'b1;
      #(FB_PS / 2);
      fb_clk = 1'b0;
      #(FB_PS / 2);
    end
  end

  initial begin
    #(H_PS * 0.23);
    forever begin
      sample_h();
      hclk = 1'b1;
      #(H_PS / 2);
      hclk = 1'b0;
      #(H_PS / 2);
    end
  end

  initial begin
    #(SCAN_PS * 0.5);
    forever begin
      sample_scan();
      scan_clk = 1'b1;
      #(SCAN_PS / 2);
      scan_clk = 1'b0;
      #(SCAN_PS / 2);
    end
  end

  // port traffic, changed half a cycle after each edge
  // strobes select row 0 only, which holds known taps once the first commit has finished
  always @(negedge tx_clk) begin
    for (int i = 0; i < 4; i++) begin
      wave_data[32*i +: 32] = $urandom;
    end
    wave_valid  = $urandom_range(7, 0) != 0;
    prof_strobe = strobes_on && $urandom_range(23, 0) == 0;
  end

  always @(negedge fb_clk) begin
    for (int i = 0; i < 4; i++) begin
      fb_data[28*i +: 28] = 28'($urandom);
    end
    fb_valid = $urandom_range(7, 0) != 0;
  end

  // AHB-Lite master, one transfer at a time, called and returning just after a falling edge
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits  = 0;
    while (hready !== 1'b1 && waits < 400) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 400) begin
      $display("transfer to %h still waiting after %0d cycles (%s)", address, waits, phase);
    end
    read_data = hrdata;
    error     = hresp;
    if (error === 1'b1) begin
      refused++;
    end
    @(negedge hclk);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic wait_status(input logic [31:0] mask, input int polls);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      read_reg(REG_STATUS, status);
      if ((status & mask) === 32'd0) begin
        return;
      end
    end
    $display("STATUS & %h not clear after %0d polls (%s)", mask, polls, phase);
  endtask

  task automatic commit_row0();
    write_reg(REG_STAGE0, $urandom);
    write_reg(REG_STAGE0 + 16'd4, $urandom);
    write_reg(REG_STAGE0 + 16'd8, $urandom);
    write_reg(REG_COMMIT, 32'd0);
  endtask

  task automatic traffic(input int count);
    logic [31:0] data;
    repeat (count) begin
      case ($urandom_range(9, 0))
        0: read_reg(REG_ID, data);
        1: read_reg(REG_STATUS, data);
        2: read_reg(REG_CAPTURE_INFO, data);
        3: read_reg(BUFFERS + 16'($urandom_range(511, 0) * 8 + $urandom_range(1, 0) * 4), data);
        4: write_reg(REG_CTRL, $urandom_range(15, 0));
        5: write_reg(REG_DC_OFFSET, $urandom & 32'h0FFF_0FFF);
        6: write_reg(REG_STAGE0 + 16'($urandom_range(2, 0) * 4), $urandom);
        7: read_reg(UNMAPPED, data);
        8: write_reg(REG_CAPTURE, 32'd1);
        9: write_reg(REG_COMMIT, 32'd0);
      endcase
    end
  endtask

  // a reset alone, asserted at a random point of its clock's cycle
  task automatic tx_reset();
    #(TX_PS * $urandom_range(90, 10) / 100.0);
    tx_rst_n = 1'b0;
    repeat (TX_RESET) @(posedge tx_clk);
    #(TX_PS * $urandom_range(90, 10) / 100.0);
    tx_rst_n = 1'b1;
  endtask

  task automatic fb_reset();
    #(FB_PS * $urandom_range(90, 10) / 100.0);
    fb_rst_n = 1'b0;
    repeat (FB_RESET) @(posedge fb_clk);
    #(FB_PS * $urandom_range(90, 10) / 100.0);
    fb_rst_n = 1'b1;
  endtask

  // hresetn is synchronous, so it changes between hclk edges
  task automatic h_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (H_RESET) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic report_phase(input string name);
    phase = name;
    $display("%0.3f ns: %s", $realtime / 1000.0, name);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_armed = 1'b1;

    // all three resets together, each for its minimum length
    #(3 * H_PS);
    @(posedge hclk);
    #(H_PS / 4);
    report_phase("all resets together");
    tx_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    hresetn  = 1'b0;
    fork
      begin
        repeat (TX_RESET) @(posedge tx_clk);
        #(TX_PS / 4);
        tx_rst_n = 1'b1;
        tx_armed = 1'b1;
      end
      begin
        repeat (FB_RESET) @(posedge fb_clk);
        #(FB_PS / 4);
        fb_rst_n = 1'b1;
      end
      begin
        repeat (H_RESET) @(posedge hclk);
        #(H_PS / 4);
        hresetn = 1'b1;
        h_armed = 1'b1;
      end
    join

    // start-up, then row 0 committed so that strobes load known taps
    @(negedge hclk);
    report_phase("start-up");
    wait_status(LINKS_DOWN, 40);
    write_reg(REG_CTRL, 32'h0000_0006);
    write_reg(REG_DC_OFFSET, 32'h0F80_0040);
    commit_row0();
    wait_status(COMMIT_BUSY, 200);
    strobes_on = 1'b1;
    report_phase("traffic");
    traffic(20);

    // tx reset alone, inside a capture
    write_reg(REG_CAPTURE, 32'd1);
    report_phase("tx reset alone");
    fork
      begin
        repeat ($urandom_range(200, 20)) @(posedge tx_clk);
        tx_reset();
      end
    join_none
    traffic(40);
    wait fork;
    wait_status(LINKS_DOWN, 40);
    traffic(20);

    // fb reset alone, inside a capture
    wait_status(CAPTURE_BUSY, 200);
    write_reg(REG_CAPTURE, 32'd1);
    report_phase("fb reset alone");
    fork
      begin
        repeat ($urandom_range(120, 10)) @(posedge fb_clk);
        fb_reset();
      end
    join_none
    traffic(40);
    wait fork;
    wait_status(LINKS_DOWN, 40);
    traffic(20);

    // hresetn alone, inside a commit and a capture
    wait_status(CAPTURE_BUSY, 200);
    commit_row0();
    write_reg(REG_CAPTURE, 32'd1);
    report_phase("hresetn alone");
    fork
      begin
        repeat ($urandom_range(12, 2)) @(posedge hclk);
        h_reset();
      end
    join_none
    traffic(40);
    wait fork;
    wait_status(LINKS_DOWN, 40);
    report_phase("traffic after the resets");
    traffic(30);

    $display("samples: %0d tx_clk, %0d hclk, %0d scan_clk; %0d refused transfers; %0d unknown",
             tx_samples, h_samples, scan_samples, refused, unknowns);
    if (unknowns == 0 && tx_samples > 0 && h_samples > 0 && scan_samples > 0) begin
      $display("XSTATE PASS (seed %0d)", seed);
    end else begin
      $display("XSTATE FAIL (seed %0d)", seed);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #(60us);
    $display("XSTATE FAIL: watchdog at %0.3f ns (%s)", $realtime / 1000.0, phase);
    $error("watchdog");
    $finish;
  end

endmodule
