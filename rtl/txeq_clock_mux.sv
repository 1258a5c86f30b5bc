module txeq_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic enable_a,
  input  logic enable_b,
  output logic clk_out
);

  logic leg_a_n;
  logic leg_b_n;

  // each enable changes only while its own clock is low, so neither leg can glitch
  NAND2x1_ASAP7_75t_L u_leg_a (
    .A (clk_a),
    .B (enable_a),
    .Y (leg_a_n)
  );

  NAND2x1_ASAP7_75t_L u_leg_b (
    .A (clk_b),
    .B (enable_b),
    .Y (leg_b_n)
  );

  // generated clocks of the mux are created on u_out/Y
  NAND2x2_ASAP7_75t_L u_out (
    .A (leg_a_n),
    .B (leg_b_n),
    .Y (clk_out)
  );

endmodule
