// Register clock select: the core clock in test mode, else the divided clock
module psc_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic test_mode,
  output logic clk_reg
);

  // The kit has no 2:1 mux cell. We build it from two kit cells under fixed
  // names, so that synthesis keeps the select and the generated clock has a
  // driver pin to sit on.
  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (functional),
    .Y  (clk_reg)
  );

endmodule
