module txeq_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic leg_a_n;
  logic leg_b_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  NAND2x1_ASAP7_75t_L u_leg_a (
    .A (clk_a),
    .B (select_n),
    .Y (leg_a_n)
  );

  NAND2x1_ASAP7_75t_L u_leg_b (
    .A (clk_b),
    .B (select),
    .Y (leg_b_n)
  );

  // generated clocks of the mux are created on u_out/Y
  NAND2x2_ASAP7_75t_L u_out (
    .A (leg_a_n),
    .B (leg_b_n),
    .Y (clk_out)
  );

endmodule
