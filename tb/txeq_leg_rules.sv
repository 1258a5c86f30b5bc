package txeq_leg_rules;

  timeunit 1ns;
  timeprecision 1ps;

  // legs by controller: 0 and 1 are the tx controller's fast and scan legs, 2 and 3 the fb controller's
  localparam int LEGS = 4;

  string leg_name [LEGS] = '{"u_tx_occ fast leg", "u_tx_occ scan leg", "u_fb_occ fast leg", "u_fb_occ scan leg"};
  int    probes [LEGS] = '{0, 0, 0, 0};
  logic  clock [LEGS];
  logic  enable [LEGS];
  realtime enable_changed_at [LEGS] = '{-1.0, -1.0, -1.0, -1.0};
  int    updates = 0;
  int    violations = 0;
  int    overlap_checks = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the hclk test mux has the same leg cells, and is not held to these rules
  function automatic int leg_index(string path);
    int controller;
    if (contains(path, "u_tx_occ.u_mux."))
      controller = 0;
    else if (contains(path, "u_fb_occ.u_mux."))
      controller = 1;
    else
      return -1;
    if (contains(path, "u_leg_a"))
      return 2 * controller;
    if (contains(path, "u_leg_b"))
      return 2 * controller + 1;
    return -1;
  endfunction

  function automatic void violation(string text);
    violations++;
    if (violations <= 20)
      $display("BENCH FAIL controller leg rule: %s at %.3f ns", text, $realtime);
  endfunction

  function automatic void pin_change(int index, logic clock_now, logic enable_now);
    logic enable_before;
    enable_before = enable[index];
    if (enable_now !== enable_before && !$isunknown({enable_before, enable_now}) && $realtime > 0) begin
      enable_changed_at[index] = $realtime;
      if (clock_now !== 1'b0)
        violation($sformatf("%s enable changed from %b to %b with its clock at %b", leg_name[index], enable_before,
                            enable_now, clock_now));
    end
    if (clock_now === 1'b1 && clock[index] === 1'b0 && enable_changed_at[index] == $realtime)
      violation($sformatf("%s clock rose in the time step in which its enable changed", leg_name[index]));
    clock[index] = clock_now;
    enable[index] = enable_now;
    updates++;
  endfunction

  function automatic int legs_found();
    int found;
    found = 0;
    for (int i = 0; i < LEGS; i++) begin
      if (probes[i] == 1)
        found++;
    end
    return found;
  endfunction

endpackage

// bound into every NAND2x1 cell, and active only in the four controller mux legs
module txeq_leg_probe (
  input wire A,
  input wire B
);

  timeunit 1ns;
  timeprecision 1ps;

  int index;

  initial begin
    index = txeq_leg_rules::leg_index($sformatf("%m"));
    if (index >= 0)
      txeq_leg_rules::probes[index]++;
  end

  always @(A or B) begin
    if (index >= 0)
      txeq_leg_rules::pin_change(index, A, B);
  end

endmodule

bind NAND2x1_ASAP7_75t_L txeq_leg_probe leg_probe (.A(A), .B(B));

module txeq_leg_monitor (
  input logic test_mode,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  bit overlap [2] = '{1'b0, 1'b0};

  // judged 1 ps after a change, once the zero-delay cells have settled, so that two enables moving in
  // one time step are not taken for an overlap
  always @(test_mode or scan_en or txeq_leg_rules::updates) begin
    #0.001;
    for (int controller = 0; controller < 2; controller++) begin
      bit both;
      both = test_mode === 1'b1 && scan_en === 1'b0 && txeq_leg_rules::enable[2 * controller] === 1'b1 &&
             txeq_leg_rules::enable[2 * controller + 1] === 1'b1;
      if (test_mode === 1'b1 && scan_en === 1'b0)
        txeq_leg_rules::overlap_checks++;
      if (both && !overlap[controller])
        txeq_leg_rules::violation($sformatf("%s and %s enables both 1 with test_mode 1 and scan_en 0",
                                            txeq_leg_rules::leg_name[2 * controller],
                                            txeq_leg_rules::leg_name[2 * controller + 1]));
      overlap[controller] = both;
    end
  end

  // the summary is printed as test mode ends, ahead of the bench's verdict, which must stay its last line
  always @(negedge test_mode) begin
    if ($realtime > 0)
      $display("controller leg rules: %0d of %0d legs found, %0d pin changes, %0d overlap checks, %0d violations",
               txeq_leg_rules::legs_found(), txeq_leg_rules::LEGS, txeq_leg_rules::updates,
               txeq_leg_rules::overlap_checks, txeq_leg_rules::violations);
  end

  // a run in which the legs were not all found, or a capture run that never judged test mode, has not
  // checked the rules
  final begin
    if (txeq_leg_rules::legs_found() != txeq_leg_rules::LEGS)
      $error("BENCH FAIL controller leg rule: %0d of %0d controller mux legs found", txeq_leg_rules::legs_found(),
             txeq_leg_rules::LEGS);
    if (txeq_leg_rules::overlap_checks == 0 && $test$plusargs("test=scan_capture"))
      $error("BENCH FAIL controller leg rule: no check in test mode with scan_en 0");
    if (txeq_leg_rules::violations > 0)
      $error("BENCH FAIL controller leg rule: %0d violations", txeq_leg_rules::violations);
  end

endmodule

bind txeq_tb txeq_leg_monitor leg_monitor (.test_mode(test_mode), .scan_en(scan_en));
