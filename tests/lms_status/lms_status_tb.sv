`timescale 1ns/1ps

module lms_status_tb;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_DC_OFFSET = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_CAPTURE = 16'h0010;
  localparam logic [15:0] REG_ALIGN = 16'h0014;
  localparam logic [15:0] REG_LMS_CTRL = 16'h0018;
  localparam logic [15:0] REG_LMS_START = 16'h001C;
  localparam logic [15:0] REG_STAGE0 = 16'h0020;
  localparam logic [15:0] REG_COMMIT = 16'h002C;
  localparam logic [15:0] REG_CAPTURE_INFO = 16'h0030;

  // STATUS bits
  localparam logic [31:0] CAPTURE_BUSY = 32'h0000_0001;
  localparam logic [31:0] CAPTURE_DONE = 32'h0000_0002;
  localparam logic [31:0] LMS_BUSY = 32'h0000_0010;
  localparam logic [31:0] UPDATE_WRITTEN = 32'h0000_0020;
  localparam logic [31:0] UPDATE_DISCARDED = 32'h0000_0040;
  localparam logic [31:0] UPDATE_CANCELLED = 32'h0000_0080;
  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0100;
  localparam logic [31:0] CONFIG_BUSY = 32'h0000_0200;
  localparam logic [31:0] LINKS_IN_RESET = 32'h0000_0C00;
  localparam logic [31:0] STICKY_BITS = 32'h0000_00E6;
  localparam logic [31:0] ALL_BITS = 32'h0000_FFFF;

  // CAPTURE_INFO fields
  localparam logic [31:0] INFO_FLAG = 32'h0000_0100;

  // LMS_CTRL: mu 20 with 1, 2 or 3 passes
  localparam logic [31:0] ONE_PASS = 32'h0000_0114;
  localparam logic [31:0] TWO_PASSES = 32'h0000_0214;
  localparam logic [31:0] THREE_PASSES = 32'h0000_0314;

  localparam logic [31:0] LAG = 32'd100;

  // strobe of the flagged capture, counted from the edge that takes the CAPTURE address phase
  localparam int STROBE_DELAY = 30;

  // hclk cycles between a strobe and the next capture trigger, so the new row is in effect first
  localparam int STROBE_SETTLE = 20;

  localparam int WAIT_LIMIT = 400;

  logic         tx_clk;
  logic         fb_clk;
  logic         hclk;
  logic         tx_rst_n;
  logic         fb_rst_n;
  logic         hresetn;
  logic [127:0] wave_data;
  logic         wave_valid;
  logic [6:0]   prof_sel;
  logic         prof_strobe;
  wire  [47:0]  dac_a_data;
  wire  [1:0]   dac_a_mode;
  wire  [47:0]  dac_b_data;
  wire  [1:0]   dac_b_mode;
  logic [111:0] fb_data;
  logic         fb_valid;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [7:0]   scan_out;

  txeq dut (
    .tx_clk          (tx_clk),
    .fb_clk          (fb_clk),
    .hclk            (hclk),
    .scan_clk        (1'b0),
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
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // the block is the only slave on the bus
  assign hready = hreadyout;

  string case_name;
  int    errors;
  int    checks;
  int    h_edge;

  // clocks from one reference, a tick being a twelfth of the tx_clk period: tx_clk 12 ticks,
  // fb_clk 18 (3:2), hclk 36 (1:3 of tx_clk), all rising together every 36 ticks
  initial begin
    real tick_ns;
    longint tick;
    tick_ns = 0.833333 / 12.0;
    tx_clk = 1'b0;
    fb_clk = 1'b0;
    hclk = 1'b0;
    h_edge = -1;
    tick = 0;
    forever begin
      #((real'(tick) + 36.0) * tick_ns - $realtime);
      if (tick % 6 == 0)
        tx_clk = !tx_clk;
      if (tick % 9 == 0)
        fb_clk = !fb_clk;
      if (tick % 18 == 0) begin
        if (!hclk)
          h_edge++;
        hclk = !hclk;
      end
      tick++;
      while (tick % 6 != 0 && tick % 9 != 0)
        tick++;
    end
  end

  // west and north pins change at the falling edge of their clock, every word valid
  initial begin
    wave_data = '0;
    wave_valid = 1'b0;
    prof_sel = '0;
    prof_strobe = 1'b0;
    fb_data = '0;
    fb_valid = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(negedge tx_clk) begin
    for (int i = 0; i < 4; i++)
      wave_data[32 * i +: 32] = $urandom;
    wave_valid = 1'b1;
  end

  always @(negedge fb_clk) begin
    for (int i = 0; i < 4; i++)
      fb_data[28 * i +: 28] = 28'($urandom);
    fb_valid = 1'b1;
  end

  function automatic void fail(string message);
    errors++;
    $display("%s: FAIL: %s", case_name, message);
  endfunction

  function automatic logic [31:0] passes(int count);
    return 32'(count) << 12;
  endfunction

  function automatic string status_text(logic [31:0] value);
    string names [12] = '{"capture_busy", "capture_done", "capture_aborted", "align_fresh", "lms_busy",
                          "update_written", "update_discarded", "update_cancelled", "commit_busy",
                          "config_busy", "tx_in_reset", "fb_in_reset"};
    string text;
    if ($isunknown(value))
      return "unknown bits";
    text = $sformatf("passes_done %0d", value[15:12]);
    for (int i = 0; i < 12; i++)
      if (value[i])
        text = {text, " ", names[i]};
    if (value[31:16] != 0)
      text = {text, " upper bits set"};
    return text;
  endfunction

  // AHB-Lite master, one transfer at a time, called and returning just after a falling edge of hclk
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    read_data = hrdata;
    error = hresp;
    if (waits >= WAIT_LIMIT)
      error = 1'bx;
    @(negedge hclk);
  endtask

  task automatic write_okay(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("bench: write 0x%08h to 0x%04h got %s", data, address,
                     error === 1'b1 ? "ERROR" : "no response"));
  endtask

  task automatic read_okay(logic [15:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0 || $isunknown(data))
      fail($sformatf("bench: read of 0x%04h got %s, data %h", address,
                     error === 1'b0 ? "OKAY" : error === 1'b1 ? "ERROR" : "no response", data));
  endtask

  // reads STATUS and compares the bits in mask
  task automatic expect_status(string step, logic [31:0] expected, logic [31:0] mask = ALL_BITS);
    logic [31:0] status;
    read_okay(REG_STATUS, status);
    checks++;
    if ((status & mask) === (expected & mask) && status[31:16] === 16'd0) begin
      $display("%s: %s: STATUS 0x%08h (%s) as expected", case_name, step, status, status_text(status));
    end else begin
      fail($sformatf("%s: STATUS 0x%08h (%s), expected 0x%08h (%s)%s", step, status, status_text(status),
                     expected, status_text(expected),
                     mask == ALL_BITS ? "" : $sformatf(" in the bits 0x%04h", mask[15:0])));
    end
  endtask

  task automatic poll_clear(string what, logic [31:0] mask, int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_okay(REG_STATUS, status);
      if ((status & mask) === 32'd0)
        return;
    end
    fail($sformatf("bench: %s: STATUS 0x%08h still has 0x%04h after %0d polls", what, status, mask[15:0], limit));
  endtask

  // one strobe of row on prof_sel, held for exactly one tx_clk edge
  task automatic strobe(int row);
    @(negedge tx_clk);
    prof_sel = 7'(row);
    prof_strobe = 1'b1;
    @(negedge tx_clk);
    prof_strobe = 1'b0;
  endtask

  task automatic strobe_and_settle(int row);
    strobe(row);
    @(negedge hclk);
    repeat (STROBE_SETTLE) @(negedge hclk);
  endtask

  function automatic logic [95:0] row_taps(int a [4], int b [4]);
    logic [95:0] raw;
    for (int t = 0; t < 4; t++) begin
      raw[12 * t +: 12] = 12'(a[t]);
      raw[48 + 12 * t +: 12] = 12'(b[t]);
    end
    return raw;
  endfunction

  task automatic stage_and_commit(int row, logic [95:0] raw);
    for (int i = 0; i < 3; i++)
      write_okay(REG_STAGE0 + 16'(4 * i), raw[32 * i +: 32]);
    write_okay(REG_COMMIT, 32'(row));
  endtask

  task automatic commit_row(int row, logic [95:0] raw);
    stage_and_commit(row, raw);
    poll_clear($sformatf("commit of row %0d", row), COMMIT_BUSY, 200);
  endtask

  task automatic check_info(string step, int row, logic flag);
    logic [31:0] info;
    logic [31:0] expected;
    read_okay(REG_CAPTURE_INFO, info);
    expected = 32'(row) | (flag ? INFO_FLAG : 32'd0);
    checks++;
    if (info === expected)
      $display("%s: %s: CAPTURE_INFO 0x%08h (row %0d, flag %0d) as expected", case_name, step, info, row, flag);
    else
      fail($sformatf("%s: CAPTURE_INFO 0x%08h, expected 0x%08h (row %0d, flag %0d, fb_gap 0, aborted 0)", step,
                     info, expected, row, flag));
  endtask

  // a capture, with a strobe of strobe_row STROBE_DELAY hclk edges after its address phase if
  // strobe_row is not negative
  task automatic capture(string step, int row, int strobe_row = -1);
    int address_edge;
    address_edge = h_edge + 1;
    fork
      begin
        if (strobe_row >= 0) begin
          while (h_edge < address_edge + STROBE_DELAY)
            @(posedge hclk);
          strobe(strobe_row);
          $display("%s: %s: strobe of row %0d at hclk edge %0d after the address phase", case_name, step,
                   strobe_row, h_edge - address_edge);
        end
      end
      begin
        write_okay(REG_CAPTURE, 32'd1);
        poll_clear({step, " capture"}, CAPTURE_BUSY, 400);
      end
    join
    check_info(step, row, strobe_row >= 0);
  endtask

  task automatic start_pass();
    write_okay(REG_ALIGN, LAG);
    write_okay(REG_LMS_START, 32'd1);
  endtask

  task automatic run_pass(string step, int row, logic [31:0] expected);
    capture(step, row);
    start_pass();
    poll_clear({step, " pass"}, LMS_BUSY, 4000);
    expect_status({step, " done"}, expected);
  endtask

  // start-up as in the programming sequences
  task automatic start_up();
    tx_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (20) @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
      begin
        repeat (12) @(negedge fb_clk);
        fb_rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    @(negedge hclk);
    poll_clear("links leaving reset", LINKS_IN_RESET, 40);
    write_okay(REG_CTRL, 32'd0);
    write_okay(REG_DC_OFFSET, 32'd0);
    poll_clear("settings reloaded", CONFIG_BUSY, 100);
    expect_status("after start-up", 32'd0);
  endtask

  // one update of update_passes passes, then the first pass of a new update
  task automatic passes_after(int update_passes);
    logic [31:0] lms_ctrl;
    lms_ctrl = update_passes == 1 ? ONE_PASS : THREE_PASSES;
    write_okay(REG_LMS_CTRL, lms_ctrl);
    for (int pass = 1; pass < update_passes; pass++)
      run_pass($sformatf("pass %0d of %0d", pass, update_passes), 0, passes(pass) | CAPTURE_DONE);
    run_pass($sformatf("pass %0d of %0d", update_passes, update_passes), 0,
             passes(update_passes) | CAPTURE_DONE | UPDATE_WRITTEN);

    // passes_done keeps the ended update's count until the next update opens
    write_okay(REG_STATUS, STICKY_BITS);
    expect_status("sticky bits cleared", passes(update_passes));
    capture("new update", 0);
    expect_status("new update captured", passes(update_passes) | CAPTURE_DONE);
    start_pass();
    expect_status("new update, at its first LMS_START", LMS_BUSY | CAPTURE_DONE);
    poll_clear("new update pass", LMS_BUSY, 4000);
    if (update_passes == 1)
      expect_status("new update done", passes(1) | CAPTURE_DONE | UPDATE_WRITTEN);
    else
      expect_status("new update, pass 1 done", passes(1) | CAPTURE_DONE);
  endtask

  task automatic discarded_at_last_pass();
    commit_row(1, row_taps('{900, 40, -20, 8}, '{1100, -60, 30, -10}));
    strobe_and_settle(1);
    write_okay(REG_LMS_CTRL, TWO_PASSES);

    // the strobe repeats the active row, so only the capture's flag can discard the update
    capture("pass 1 of 2", 1, 1);
    start_pass();
    poll_clear("pass 1 of 2", LMS_BUSY, 4000);
    expect_status("pass 1 of 2 done", passes(1) | CAPTURE_DONE);
    run_pass("pass 2 of 2", 1, passes(2) | CAPTURE_DONE | UPDATE_DISCARDED);
  endtask

  task automatic cancelled_at_last_pass();
    logic [95:0] raw;
    raw = row_taps('{900, 40, -20, 8}, '{1100, -60, 30, -10});
    commit_row(1, raw);
    strobe_and_settle(1);
    write_okay(REG_LMS_CTRL, TWO_PASSES);

    // the commit goes to the latched row while pass 1 runs
    capture("pass 1 of 2", 1);
    start_pass();
    raw[47:36] = raw[47:36] + 12'd3;
    stage_and_commit(1, raw);

    // commit_busy is left free here, because the commit may or may not have been written yet
    expect_status("commit during pass 1", passes(0) | CAPTURE_DONE | LMS_BUSY, ALL_BITS & ~COMMIT_BUSY);
    poll_clear("pass 1 of 2 and the commit", LMS_BUSY | COMMIT_BUSY, 4000);
    expect_status("pass 1 of 2 done", passes(1) | CAPTURE_DONE);
    run_pass("pass 2 of 2", 1, passes(2) | CAPTURE_DONE | UPDATE_CANCELLED);
  endtask

  // the row strobes fall between the passes, outside every capture window
  task automatic row_change_at_pass_two();
    commit_row(1, row_taps('{900, 40, -20, 8}, '{1100, -60, 30, -10}));
    commit_row(2, row_taps('{700, -30, 12, 0}, '{1300, 20, -8, 4}));
    strobe_and_settle(1);
    write_okay(REG_LMS_CTRL, THREE_PASSES);
    run_pass("pass 1 of 3", 1, passes(1) | CAPTURE_DONE);
    strobe_and_settle(2);
    run_pass("pass 2 of 3", 2, passes(2) | CAPTURE_DONE);
    strobe_and_settle(1);
    run_pass("pass 3 of 3", 1, passes(3) | CAPTURE_DONE | UPDATE_DISCARDED);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "passes_after_one";
    start_up();
    case (case_name)
      "passes_after_one": passes_after(1);
      "passes_after_three": passes_after(3);
      "discarded_at_last_pass": discarded_at_last_pass();
      "cancelled_at_last_pass": cancelled_at_last_pass();
      "row_change_at_pass_two": row_change_at_pass_two();
      default: fail("bench: no such case");
    endcase
    if (errors == 0 && checks > 0) begin
      $display("case %s: PASS (reads checked %0d)", case_name, checks);
    end else begin
      $display("case %s: FAIL (failures %0d, reads checked %0d)", case_name, errors, checks);
      $error("case %s failed", case_name);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("case %s: FAIL (watchdog at %0.0f ns)", case_name, $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
