module txeq_occ #(
  parameter int SYNC_STAGES = 2
) (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic clk_out
);

  logic test_mode_sync;
  logic scan_en_sync;
  logic capture_sync;
  logic scan_en_last;
  logic trigger;
  logic func_enable;
  logic pulse_first;
  logic pulse_enable;
  logic gate_enable;
  logic fast_gated;
  logic fast_select;
  logic scan_select;
  logic fast_enable;
  logic scan_enable;

  // test inputs into the fast domain
  txeq_cdc_sync #(
    .STAGES (SYNC_STAGES)
  ) u_test_mode_sync (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (test_mode),
    .q     (test_mode_sync)
  );

  txeq_cdc_sync #(
    .STAGES (SYNC_STAGES)
  ) u_scan_en_sync (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  txeq_cdc_sync #(
    .STAGES (SYNC_STAGES)
  ) u_capture_sync (
    .clk   (fast_clk),
    .rst_n (1'b1),
    .d     (capture_select),
    .q     (capture_sync)
  );

  // functional enable
  // a register and not a tie, so that the timer passes edges through the gate in func
  always_ff @(posedge fast_clk) begin
    func_enable <= !test_mode_sync;
  end

  // pulse generator
  assign trigger = scan_en_last && !scan_en_sync && test_mode_sync && capture_sync;

  // pulse_enable is high for exactly two cycles, which the gate turns into two edges one cycle later
  always_ff @(posedge fast_clk) begin
    scan_en_last <= scan_en_sync;
    pulse_first  <= trigger;
    pulse_enable <= trigger || pulse_first;
  end

  // clock gate
  assign gate_enable = func_enable || pulse_enable;

  txeq_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  // leg enables, each retimed on the falling edge of the clock its leg passes
  always_ff @(negedge fast_clk) begin
    fast_select <= !test_mode_sync || capture_sync;
  end

  always_ff @(negedge scan_clk) begin
    scan_select <= !capture_select;
  end

  // test_mode and scan_en stay direct terms, so case analysis fixes both legs in func and shift;
  // the tester protocol and the closed gate keep each leg's clock low whenever they change
  assign fast_enable = !test_mode || (!scan_en && fast_select);
  assign scan_enable = test_mode && (scan_en || scan_select);

  // scan clock mux
  txeq_clock_mux u_mux (
    .clk_a    (fast_gated),
    .clk_b    (scan_clk),
    .enable_a (fast_enable),
    .enable_b (scan_enable),
    .clk_out  (clk_out)
  );

endmodule
