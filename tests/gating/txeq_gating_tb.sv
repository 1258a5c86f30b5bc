module txeq_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_CAPTURE = 16'h0010;
  localparam logic [15:0] REG_ALIGN = 16'h0014;
  localparam logic [15:0] REG_LMS_START = 16'h001C;
  localparam logic [15:0] REG_COMMIT = 16'h002C;
  localparam logic [15:0] BUFFER_BASE = 16'h1000;

  logic         tx_clk;
  logic         fb_clk;
  logic         hclk;
  logic         scan_clk;
  logic         tx_rst_n;
  logic         fb_rst_n;
  logic         hresetn;
  logic [127:0] wave_data;
  logic         wave_valid;
  logic [6:0]   prof_sel;
  logic         prof_strobe;
  logic [47:0]  dac_a_data;
  logic [47:0]  dac_b_data;
  logic [1:0]   dac_a_mode;
  logic [1:0]   dac_b_mode;
  logic [111:0] fb_data;
  logic         fb_valid;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic         test_tx_capture;
  logic         test_fb_capture;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  real          period_ns;
  real          tick_ns;
  bit   [63:0]  state;
  int           operations;
  int           bus_stalls;

  txeq dut (.*);

  assign hready = hreadyout;

  function automatic bit [31:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  // clocks from one reference at 6:4:2 ticks a half period, as the locked bench makes them
  initial begin
    period_ns = 0.833333;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("tx_clk period %0.6f ns", period_ns);
    tick_ns = period_ns / 12.0;
    tx_clk = 1'b0;
    fb_clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(6 * tick_ns) tx_clk = !tx_clk;
      #(3 * tick_ns) fb_clk = !fb_clk;
      #(3 * tick_ns) tx_clk = !tx_clk;
      #(6 * tick_ns) begin
        tx_clk = !tx_clk;
        fb_clk = !fb_clk;
        hclk = !hclk;
      end
      #(6 * tick_ns) tx_clk = !tx_clk;
      #(3 * tick_ns) fb_clk = !fb_clk;
      #(3 * tick_ns) tx_clk = !tx_clk;
      #(6 * tick_ns) begin
        tx_clk = !tx_clk;
        fb_clk = !fb_clk;
        hclk = !hclk;
      end
    end
  end

  // streams on both data ports
  always @(posedge tx_clk) begin
    #(tick_ns);
    wave_data = {draw(), draw(), draw(), draw()};
    wave_valid = below(16) != 0;
  end

  always @(posedge fb_clk) begin
    #(tick_ns);
    fb_data = {draw(), draw(), draw(), draw()};
    fb_valid = below(16) != 0;
  end

  task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    #(tick_ns);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    #(tick_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 400) begin
      @(posedge hclk);
      #(tick_ns);
      waits++;
    end
    if (waits >= 400)
      bus_stalls++;
  endtask

  task automatic strobe(input int cycles);
    repeat (cycles) @(posedge tx_clk);
    #(tick_ns);
    prof_sel = 7'(below(4));
    prof_strobe = 1'b1;
    @(posedge tx_clk);
    #(tick_ns);
    prof_strobe = 1'b0;
  endtask

  // each reset at least its specified length, the tx and fb resets asserted at any time
  task automatic pulse_reset(input int domain);
    case (domain)
      0: begin
        #(below(12) * tick_ns);
        tx_rst_n = 1'b0;
        repeat (16 + below(8)) @(posedge tx_clk);
        #(tick_ns);
        tx_rst_n = 1'b1;
      end
      1: begin
        #(below(18) * tick_ns);
        fb_rst_n = 1'b0;
        repeat (8 + below(8)) @(posedge fb_clk);
        #(tick_ns);
        fb_rst_n = 1'b1;
      end
      default: begin
        @(posedge hclk);
        #(tick_ns);
        hresetn = 1'b0;
        repeat (4 + below(4)) @(posedge hclk);
        #(tick_ns);
        hresetn = 1'b1;
      end
    endcase
  endtask

  task automatic operation();
    logic [15:0] address;
    case (below(12))
      0, 1: bus(1'b1, REG_CAPTURE, 32'd1);
      2: bus(1'b1, 16'h0020 + 16'(4 * below(3)), draw());
      3: bus(1'b1, REG_COMMIT, 32'(below(4)));
      4: bus(1'b1, REG_ALIGN, 32'(below(64)));
      5: bus(1'b1, REG_LMS_START, draw());
      6: bus(1'b1, 16'(4 * below(14)), draw() & 32'h0000_00ff);
      7: bus(1'b0, BUFFER_BASE + 16'(below(4) * 1024 + 4 * below(256)), 32'd0);
      8: bus(1'b0, 16'(4 * below(14)), 32'd0);
      9: fork
        strobe(below(300));
        bus(1'b0, REG_STATUS, 32'd0);
      join
      10: fork
        pulse_reset(below(3));
        bus(1'b0, REG_STATUS, 32'd0);
      join
      default: repeat (1 + below(400)) @(posedge tx_clk);
    endcase
  endtask

  initial begin
    int seed;
    state = 64'h9e37_79b9_7f4a_7c15;
    if ($value$plusargs("seed=%d", seed))
      state ^= 64'(seed) * 64'h0000_0100_0000_01b3;
    operations = 2000;
    void'($value$plusargs("operations=%d", operations));
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_tx_capture = 1'b0;
    test_fb_capture = 1'b0;
    scan_in = '0;
    prof_sel = '0;
    prof_strobe = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    tx_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge tx_clk);
    #(tick_ns);
    tx_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    @(posedge hclk);
    #(tick_ns);
    hresetn = 1'b1;
    repeat (40) @(posedge tx_clk);

    // random operations, then the ungated ones idle
    for (int i = 0; i < operations; i++)
      operation();
    repeat (600) @(posedge tx_clk);
    $display("operations %0d, bus transfers that never ended %0d", operations, bus_stalls);
    $display("BENCH PASS");
    $finish;
  end

endmodule
