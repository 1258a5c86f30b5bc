`timescale 1ps/1ps

module occ_tb;

  parameter int FAST_PS     = 833;
  parameter int SYNC_STAGES = 3;

  localparam int FAST_HIGH = FAST_PS - FAST_PS / 2;
  localparam int FAST_LOW  = FAST_PS / 2;
  localparam int SCAN_PS   = 10000;
  localparam int SCAN_HIGH = SCAN_PS / 2;
  localparam int SCAN_LOW  = SCAN_PS - SCAN_HIGH;
  localparam int MARGIN    = 200;
  localparam int STEPS     = 32;

  localparam int NONE = 0;
  localparam int FAST = 1;
  localparam int SCAN = 2;

  logic fast_clk       = 1'b0;
  logic scan_clk       = 1'b0;
  logic test_mode      = 1'b0;
  logic scan_en        = 1'b0;
  logic capture_select = 1'b0;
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

  // mux pins: leg a passes the gated fast clock, leg b passes scan_clk
  wire fast_leg_clock  = dut.u_mux.u_leg_a.A;
  wire fast_leg_enable = dut.u_mux.u_leg_a.B;
  wire scan_leg_clock  = dut.u_mux.u_leg_b.A;
  wire scan_leg_enable = dut.u_mux.u_leg_b.B;

  int     seed;
  string  breach;
  int     errors;
  bit     checking;
  bit     func_check;
  longint fast_origin;
  longint last_fast_rise;
  longint last_fast_fall;
  longint last_scan_rise;
  longint last_scan_fall;
  longint last_out_change;
  int     last_out_source;
  int     fast_edges;
  int     scan_edges;
  int     stray_edges;
  int     runts;
  int     captures;
  int     func_samples;
  int     both_enabled;
  int     leg_changes;
  longint fast_rise_times [$];
  int     phases [$];
  bit     select_order [$] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};

  task automatic error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  // tester cycles of 10 ns, each starting where scan_clk would rise
  task automatic scan_pulse();
    last_scan_rise = $time;
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    last_scan_fall = $time;
    scan_clk = 1'b0;
    #(SCAN_LOW);
  endtask

  task automatic shift(input int cycles);
    repeat (cycles) scan_pulse();
  endtask

  task automatic quiet();
    #(SCAN_PS);
  endtask

  // a pin change at a random time in a cycle with scan_clk low throughout
  task automatic change(ref logic pin, input logic value);
    int offset;
    offset = $urandom_range(SCAN_PS - MARGIN, MARGIN);
    #(offset);
    pin = value;
    #(SCAN_PS - offset);
  endtask

  // edge sources: a domain clock edge must coincide with an edge of the clock its leg passes
  function automatic int rise_source();
    if ($time == last_scan_rise && scan_clk === 1'b1) begin
      return SCAN;
    end
    if ($time == last_fast_rise && fast_clk === 1'b1) begin
      return FAST;
    end
    return NONE;
  endfunction

  function automatic int fall_source();
    if ($time == last_scan_fall && scan_clk === 1'b0) begin
      return SCAN;
    end
    if ($time == last_fast_fall && fast_clk === 1'b0) begin
      return FAST;
    end
    return NONE;
  endfunction

  function automatic int shortest(input int source, input bit high);
    if (source == SCAN) begin
      return high ? SCAN_HIGH : SCAN_LOW;
    end
    if (source == FAST) begin
      return high ? FAST_HIGH : FAST_LOW;
    end
    return 0;
  endfunction

  // a phase bounded by edges of two clocks must last the longer of their matching phases
  function automatic int phase_needed(input int first, input int second, input bit high);
    int needed;
    needed = shortest(first, high);
    if (shortest(second, high) > needed) begin
      needed = shortest(second, high);
    end
    if (needed == 0) begin
      needed = high ? FAST_HIGH : FAST_LOW;
    end
    return needed;
  endfunction

  // domain clock behind the mux
  always @(clk_out) begin
    int     source;
    int     needed;
    longint width;
    width = $time - last_out_change;
    source = NONE;
    if (clk_out === 1'b1) begin
      source = rise_source();
      needed = phase_needed(last_out_source, source, 1'b0);
      if (checking) begin
        if (source == SCAN) begin
          scan_edges++;
        end else if (source == FAST) begin
          fast_edges++;
          fast_rise_times.push_back($time);
        end else begin
          stray_edges++;
          error("stray: rising edge at clk_out with no clock edge behind it");
        end
        if (width < needed) begin
          runts++;
          error($sformatf("runt: clk_out low for %0d ps, at least %0d expected", width, needed));
        end
      end
    end else if (clk_out === 1'b0) begin
      source = fall_source();
      needed = phase_needed(last_out_source, source, 1'b1);
      if (checking) begin
        if (source == NONE) begin
          stray_edges++;
          error("stray: falling edge at clk_out with no clock edge behind it");
        end
        if (width < needed) begin
          runts++;
          error($sformatf("runt: clk_out high for %0d ps, at least %0d expected", width, needed));
        end
      end
    end else if (checking) begin
      error("unknown: clk_out is X or Z");
    end
    last_out_source = source;
    last_out_change = $time;
  end

  // the legs are checked one picosecond after a change, when the time step has settled
  always @(test_mode or scan_en or fast_leg_enable or scan_leg_enable) begin
    #1;
    if (test_mode === 1'b1 && scan_en === 1'b0 && fast_leg_enable !== 1'b0 && scan_leg_enable !== 1'b0) begin
      both_enabled++;
      error($sformatf("both leg enables: fast %b and scan %b with test_mode 1 and scan_en 0",
                      fast_leg_enable, scan_leg_enable));
    end
  end

  // an enable launched by the fall of its clock changes in that time step, with the clock already low
  always @(fast_leg_enable) begin
    longint changed;
    changed = $time;
    #1;
    if (checking) begin
      if (fast_leg_clock !== 1'b0) begin
        leg_changes++;
        error($sformatf("fast leg enable changed at %0d ps while the gated fast clock was %b", changed, fast_leg_clock));
      end
      if ($isunknown(fast_leg_enable)) begin
        error("unknown: fast leg enable");
      end
    end
  end

  always @(scan_leg_enable) begin
    longint changed;
    changed = $time;
    #1;
    if (checking) begin
      if (scan_leg_clock !== 1'b0) begin
        leg_changes++;
        error($sformatf("scan leg enable changed at %0d ps while scan_clk was %b", changed, scan_leg_clock));
      end
      if ($isunknown(scan_leg_enable)) begin
        error("unknown: scan leg enable");
      end
    end
  end

  // in func the domain clock is the fast clock
  always @(fast_clk) begin
    if (func_check) begin
      #1;
      func_samples++;
      if (clk_out !== fast_clk) begin
        error("func: clk_out differs from the fast clock");
      end
    end
  end

  task automatic expect_edges(input string what, input int fast_expected, input int scan_expected,
                              input int fast_from, input int scan_from);
    int fast_seen;
    int scan_seen;
    fast_seen = fast_edges - fast_from;
    scan_seen = scan_edges - scan_from;
    if (fast_seen != fast_expected || scan_seen != scan_expected) begin
      error($sformatf("edges: %s: %0d fast and %0d scan edges, expected %0d and %0d",
                      what, fast_seen, scan_seen, fast_expected, scan_expected));
    end
  endtask

  // the pulses of one capture are one fast period apart and end within 8 fast cycles of the fall
  task automatic check_pulses(input string what, input longint fall);
    if (fast_rise_times.size() != 2) begin
      return;
    end
    if (fast_rise_times[1] - fast_rise_times[0] != FAST_PS) begin
      error($sformatf("pulse spacing: %s: pulses %0d ps apart", what, fast_rise_times[1] - fast_rise_times[0]));
    end
    if (fast_rise_times[1] + FAST_HIGH > fall + 8 * FAST_PS) begin
      error($sformatf("late pulse: %s: second pulse ends %0d ps after scan_en fell", what,
                      fast_rise_times[1] + FAST_HIGH - fall));
    end
  endtask

  // a time in the cycle from start at the given phase of the fast clock, or a random one for -1
  function automatic longint phase_time(input longint start, input int phase);
    longint base;
    longint late;
    if (phase < 0) begin
      return start + $urandom_range(SCAN_PS - MARGIN, MARGIN);
    end
    base = start + MARGIN;
    late = (base - fast_origin - phase) % FAST_PS;
    if (late < 0) begin
      late += FAST_PS;
    end
    return late == 0 ? base : base + FAST_PS - late;
  endfunction

  // one capture window: scan_en falls in C0, C1 stays low, C2 pulses scan_clk or not, scan_en
  // rises in C3. A domain on its fast clock takes two pulses by the end of C1, one on scan_clk
  // takes the C2 pulse only.
  task automatic capture(input int phase, input bit c2_pulse, input string fault);
    longint start;
    longint fall;
    bit     on_fast;
    int     fast0;
    int     scan0;
    string  what;
    on_fast = capture_select;
    start = $time;
    fall = phase_time(start, phase);
    what = $sformatf("capture %0d, select %0d, C2 pulse %0d, scan_en falling %0d ps into a fast cycle",
                     captures, on_fast, c2_pulse, (fall - fast_origin) % FAST_PS);
    fast0 = fast_edges;
    scan0 = scan_edges;
    fast_rise_times.delete();

    // C0, C1
    #(fall - start);
    scan_en = 1'b0;
    if (fault == "fast_en_high" && on_fast) begin
      // outside the protocol: scan_en rises inside the first pulse
      @(posedge fast_leg_clock);
      #(FAST_HIGH / 2);
      scan_en = 1'b1;
    end
    #(start + 2 * SCAN_PS - $time);
    expect_edges({what, ", C0 and C1"}, on_fast ? 2 : 0, 0, fast0, scan0);
    check_pulses(what, fall);

    // C2
    fast0 = fast_edges;
    scan0 = scan_edges;
    if (fault == "scan_en_high") begin
      // outside the protocol: scan_en rises 3 ns into a pulsing cycle
      last_scan_rise = $time;
      scan_clk = 1'b1;
      #3000;
      scan_en = 1'b1;
      #(SCAN_HIGH - 3000);
      last_scan_fall = $time;
      scan_clk = 1'b0;
      #(SCAN_LOW);
    end else if (c2_pulse) begin
      scan_pulse();
    end else begin
      quiet();
    end
    expect_edges({what, ", C2"}, 0, (!on_fast && c2_pulse) ? 1 : 0, fast0, scan0);

    // C3
    fast0 = fast_edges;
    scan0 = scan_edges;
    if (scan_en) begin
      quiet();
    end else begin
      change(scan_en, 1'b1);
    end
    expect_edges({what, ", C3"}, 0, 0, fast0, scan0);
    captures++;
  endtask

  task automatic shift_checked(input string what, input int cycles);
    int fast0;
    int scan0;
    fast0 = fast_edges;
    scan0 = scan_edges;
    shift(cycles);
    expect_edges(what, 0, cycles, fast0, scan0);
  endtask

  // a new select in shift, in a cycle with scan_clk low, and the given number of shift pulses after it
  task automatic select_in_shift(input logic value, input int pulses);
    change(capture_select, value);
    shift_checked($sformatf("shift after the select changed to %0d", value), pulses);
  endtask

  task automatic func_window(input string what, input bit pulses);
    int samples0;
    int scan0;
    samples0 = func_samples;
    scan0 = scan_edges;
    func_check = 1'b1;
    if (pulses) begin
      shift(4);
    end else begin
      repeat (4) quiet();
    end
    func_check = 1'b0;
    if (func_samples - samples0 < 8 * SCAN_PS / FAST_PS) begin
      error($sformatf("func: %s: only %0d samples of clk_out", what, func_samples - samples0));
    end
    if (scan_edges != scan0) begin
      error($sformatf("edges: %s: scan_clk reached clk_out", what));
    end
  endtask

  // entry: selects at 1 and one scan_clk pulse in func, test_mode up, a cycle for the gate to
  // close, then scan_en up
  task automatic entry(input string fault);
    int fast0;
    int scan0;
    change(capture_select, 1'b1);
    $display("entry: scan_select %b before the entry pulse", dut.scan_select);
    if (fault != "entry_no_pulse") begin
      scan_pulse();
    end
    change(test_mode, 1'b1);
    quiet();
    fast0 = fast_edges;
    scan0 = scan_edges;
    change(scan_en, 1'b1);
    expect_edges("entry, after the gate closed", 0, 0, fast0, scan0);
    shift_checked("first shift", 8);
  endtask

  // exit: selects at 1 in the last shift, scan_en down, scan_clk low until test_mode has fallen in
  // C1 (early) or in C3 (late)
  task automatic leave(input bit late, input string fault);
    int     fast0;
    int     scan0;
    longint start;
    longint fall;
    change(capture_select, 1'b1);
    if (fault != "exit_no_pulse") begin
      shift_checked("last shift", 1);
    end
    fast0 = fast_edges;
    scan0 = scan_edges;
    fast_rise_times.delete();
    start = $time;
    fall = phase_time(start, -1);
    #(fall - start);
    scan_en = 1'b0;
    #(start + SCAN_PS - $time);
    if (late) begin
      quiet();
      if (fault == "exit_no_pulse") begin
        scan_pulse();
      end else begin
        quiet();
      end
      expect_edges("exit capture", 2, 0, fast0, scan0);
      check_pulses("exit capture", fall);
      change(test_mode, 1'b0);
    end else begin
      change(test_mode, 1'b0);
    end
    quiet();
    $display("exit (test_mode falling %0s): %0d fast edges from the fall of scan_en to the cycle after test_mode fell",
             late ? "in C3" : "in C1", fast_edges - fast0);
    if (scan_edges != scan0 || fast_edges - fast0 < 2) begin
      error($sformatf("edges: exit: %0d fast and %0d scan edges, expected two fast edges or more and no scan edge",
                      fast_edges - fast0, scan_edges - scan0));
    end
    func_window("func after test mode", 1'b0);
  endtask

  initial begin
    int pick;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("outside=%s", breach)) begin
      breach = "";
    end
    void'($urandom(seed));
    last_fast_rise = -1;
    last_fast_fall = -1;
    last_scan_rise = -1;
    last_scan_fall = -1;
    last_out_change = 0;
    last_out_source = NONE;
    fast_origin = $urandom_range(FAST_PS - 1, 0);
    for (int k = 0; k < STEPS; k++) begin
      phases.push_back(k * FAST_PS / STEPS);
    end
    phases.push_back(1);
    phases.push_back(FAST_HIGH - 1);
    phases.push_back(FAST_HIGH);
    phases.push_back(FAST_HIGH + 1);
    phases.push_back(FAST_PS - 1);

    // free-running fast clock
    fork
      begin
        #(fast_origin);
        forever begin
          last_fast_rise = $time;
          fast_clk = 1'b1;
          #(FAST_HIGH);
          last_fast_fall = $time;
          fast_clk = 1'b0;
          #(FAST_LOW);
        end
      end
    join_none

    // from power-up, scan_clk low: scan_select is as the power-up left it
    repeat (4) quiet();
    checking = 1'b1;
    func_window("func from power-up", 1'b0);
    entry(breach);

    // scan_en falling in every phase of the fast clock, each select, with and without the C2 pulse
    for (int select = 1; select >= 0; select--) begin
      select_in_shift(select[0], 2);
      for (int c2 = 1; c2 >= 0; c2--) begin
        foreach (phases[k]) begin
          capture(phases[k], c2[0], "");
          shift_checked("shift between captures", 2);
        end
      end
    end

    // selects changed in shift with one shift pulse after, each followed by a capture
    foreach (select_order[k]) begin
      if (breach == "stale_to_scan" && select_order[k] == 1'b0 && capture_select == 1'b1) begin
        change(capture_select, 1'b0);
      end else if (breach == "stale_to_fast" && select_order[k] == 1'b1 && capture_select == 1'b0) begin
        change(capture_select, 1'b1);
      end else begin
        select_in_shift(select_order[k], 1);
      end
      capture(-1, 1'b1, "");
      shift_checked("shift between captures", 2);
    end

    // exit with the last pattern's select at 0, test_mode falling at the earliest
    if (capture_select !== 1'b0) begin
      error("bench: the last pattern's select is not 0");
    end
    leave(1'b0, "");

    // func with scan_clk pulsing and the select at 0 leaves scan_select at 1 before the next entry
    change(capture_select, 1'b0);
    func_window("func with scan_clk pulsing", 1'b1);
    entry(breach);

    // random patterns, then the captures outside the protocol when asked for
    repeat (16) begin
      pick = $urandom_range(1, 0);
      if (pick[0] != capture_select) begin
        select_in_shift(pick[0], $urandom_range(3, 1));
      end
      capture(phases[$urandom_range(phases.size() - 1, 0)], $urandom_range(1, 0), "");
      shift_checked("shift between captures", 2);
    end
    if (breach == "scan_en_high" || breach == "fast_en_high") begin
      if (capture_select != 1'b1) begin
        select_in_shift(1'b1, 1);
      end
      capture(-1, 1'b1, breach);
      shift_checked("shift after the capture outside the protocol", 2);
    end
    if (capture_select != 1'b0) begin
      select_in_shift(1'b0, 1);
    end
    capture(-1, 1'b1, "");
    shift_checked("shift before exit", 2);
    leave(1'b1, breach);

    $display("captures %0d, fast edges %0d, scan edges %0d, stray edges %0d, runts %0d, legs both on %0d, leg enables changed with the clock high %0d",
             captures, fast_edges, scan_edges, stray_edges, runts, both_enabled, leg_changes);
    if (errors == 0) begin
      $display("OCC PASS (fast period %0d ps, %0d sync stages, seed %0d)", FAST_PS, SYNC_STAGES, seed);
      $finish;
    end else begin
      $display("OCC FAIL: %0d errors (fast period %0d ps, seed %0d%s)", errors, FAST_PS, seed,
               breach == "" ? "" : {", outside the protocol: ", breach});
      $fatal(1, "controller check failed");
    end
  end

  initial begin
    #60000000;
    $display("OCC FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
