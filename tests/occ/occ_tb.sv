`timescale 1ps/1ps

module occ_tb;

  parameter int FAST_PS     = 833;
  parameter int SYNC_STAGES = 3;

  localparam int SCAN_PS   = 10000;
  localparam int MIN_PHASE = FAST_PS * 4 / 10;
  localparam int PATTERNS  = 16;

  logic fast_clk       = 1'b0;
  logic scan_clk       = 1'b0;
  logic test_mode      = 1'b0;
  logic scan_en        = 1'b0;
  logic capture_select = 1'b1;
  wire  clk_out;

  txeq_occ #(
    .SYNC_STAGES (SYNC_STAGES)
  ) dut (
    .fast_clk       (fast_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_select),
    .clk_out        (clk_out)
  );

  int     seed;
  bit     violate;
  int     errors;
  bit     checking;
  bit     func_check;
  longint last_fast_rise;
  longint last_scan_rise;
  longint last_change;
  int     fast_rises;
  int     fast_edges;
  int     scan_edges;
  int     stray_edges;
  int     runts;
  int     windows;
  int     func_samples;

  task automatic error(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  // free-running fast clock with a random start phase
  initial begin
    int phase;
    phase = $urandom_range(FAST_PS - 1, 0);
    #(phase);
    forever begin
      last_fast_rise = $time;
      fast_rises++;
      fast_clk = 1'b1;
      #(FAST_PS - FAST_PS / 2);
      fast_clk = 1'b0;
      #(FAST_PS / 2);
    end
  end

  // tester cycles; the recorded rise time comes before the edge it names
  task automatic scan_pulse();
    last_scan_rise = $time;
    scan_clk = 1'b1;
    #(SCAN_PS / 2);
    scan_clk = 1'b0;
    #(SCAN_PS / 2);
  endtask

  task automatic shift(input int cycles);
    repeat (cycles) scan_pulse();
  endtask

  // a cycle with scan_clk low throughout; a pin change lands at a random time in it
  task automatic quiet();
    #(SCAN_PS);
  endtask

  task automatic change(ref logic pin, input logic value);
    int offset;
    offset = $urandom_range(SCAN_PS - 200, 200);
    #(offset);
    pin = value;
    #(SCAN_PS - offset);
  endtask

  // classify every rising edge at the controller output
  always @(posedge clk_out) begin
    if (checking) begin
      if ($time == last_scan_rise && scan_clk === 1'b1) begin
        scan_edges++;
      end else if ($time == last_fast_rise && fast_clk === 1'b1) begin
        fast_edges++;
      end else begin
        stray_edges++;
        error("rising edge at clk_out with no clock edge behind it");
      end
    end
  end

  // runt: any phase shorter than 40% of the fast period
  always @(clk_out) begin
    if (checking && (($time - last_change) < MIN_PHASE)) begin
      runts++;
      error($sformatf("runt: clk_out phase of %0d ps", $time - last_change));
    end
    last_change = $time;
  end

  // in func the output is the fast clock
  always @(fast_clk) begin
    if (func_check) begin
      #1;
      func_samples++;
      if (clk_out !== fast_clk) begin
        error("clk_out differs from the fast clock in func");
      end
    end
  end

  task automatic expect_edges(input string what, input int fast_expected, input int scan_expected,
                              input int fast_seen, input int scan_seen);
    if (fast_seen != fast_expected || scan_seen != scan_expected) begin
      error($sformatf("%s: %0d fast and %0d scan edges, expected %0d and %0d",
                      what, fast_seen, scan_seen, fast_expected, scan_expected));
    end
  endtask

  // one at-speed capture: scan_en falls, two pulses, scan_en rises, then shift
  task automatic capture_at_speed(input bit outside);
    int fast0;
    int scan0;
    fast0 = fast_edges;
    scan0 = scan_edges;
    change(scan_en, 1'b0);
    quiet();
    // the slow capture pulse, which this controller must block
    scan_pulse();
    if (outside) begin
      // scan_en rises 3 ns into a pulsing cycle, outside the protocol
      last_scan_rise = $time;
      scan_clk = 1'b1;
      #3000;
      scan_en = 1'b1;
      #(SCAN_PS / 2 - 3000);
      scan_clk = 1'b0;
      #(SCAN_PS / 2);
    end else begin
      change(scan_en, 1'b1);
    end
    expect_edges("capture window", 2, 0, fast_edges - fast0, scan_edges - scan0);
    windows++;
    fast0 = fast_edges;
    scan0 = scan_edges;
    shift(4);
    expect_edges("shift after capture", 0, 4, fast_edges - fast0, scan_edges - scan0);
  endtask

  // capture of the other domain: this one takes the slow scan_clk pulse
  task automatic capture_on_scan_clock();
    int fast0;
    int scan0;
    change(capture_select, 1'b0);
    fast0 = fast_edges;
    scan0 = scan_edges;
    change(scan_en, 1'b0);
    quiet();
    scan_pulse();
    change(scan_en, 1'b1);
    expect_edges("capture on scan_clk", 0, 1, fast_edges - fast0, scan_edges - scan0);
    change(capture_select, 1'b1);
    shift(2);
  endtask

  task automatic func_window(input string what);
    int samples0;
    int scan0;
    samples0 = func_samples;
    scan0 = scan_edges;
    func_check = 1'b1;
    shift(4);
    func_check = 1'b0;
    if (func_samples - samples0 < 8 * SCAN_PS / FAST_PS) begin
      error($sformatf("%s: only %0d samples of clk_out", what, func_samples - samples0));
    end
    if (scan_edges != scan0) begin
      error($sformatf("%s: scan_clk reached clk_out", what));
    end
  endtask

  initial begin
    int fast0;
    int scan0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    violate = $test$plusargs("outside");
    void'($urandom(seed));
    last_fast_rise = -1;
    last_scan_rise = -1;
    last_change = 0;

    // functional mode, scan_clk toggling but blocked
    shift(4);
    checking = 1'b1;
    func_window("func");

    // enter test mode while the mux stays on the fast leg, then start shift
    change(test_mode, 1'b1);
    quiet();
    fast0 = fast_edges;
    scan0 = scan_edges;
    quiet();
    expect_edges("gate closed in test mode", 0, 0, fast_edges - fast0, scan_edges - scan0);
    change(scan_en, 1'b1);
    scan0 = scan_edges;
    shift(8);
    expect_edges("shift", 0, 8, fast_edges - fast0, scan_edges - scan0);

    // at-speed captures
    repeat (PATTERNS) begin
      capture_at_speed(1'b0);
    end
    capture_on_scan_clock();
    capture_at_speed(1'b0);
    if (violate) begin
      capture_at_speed(1'b1);
    end

    // leave test mode: a last capture, then test_mode falls with the mux on the fast leg
    capture_at_speed(1'b0);
    fast0 = fast_edges;
    change(scan_en, 1'b0);
    quiet();
    quiet();
    expect_edges("capture before leaving test mode", 2, 0, fast_edges - fast0, 0);
    change(test_mode, 1'b0);
    quiet();
    func_window("func after test mode");

    $display("capture windows %0d, fast edges %0d, scan edges %0d, stray edges %0d, runts %0d",
             windows + 1, fast_edges, scan_edges, stray_edges, runts);
    if (errors == 0) begin
      $display("OCC PASS (fast period %0d ps, %0d sync stages, seed %0d)", FAST_PS, SYNC_STAGES, seed);
      $finish;
    end else begin
      $display("OCC FAIL: %0d errors (fast period %0d ps, seed %0d)", errors, FAST_PS, seed);
      $fatal(1, "controller check failed");
    end
  end

  initial begin
    #5000000;
    $display("OCC FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
