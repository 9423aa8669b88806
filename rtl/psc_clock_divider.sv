// Register clock divider: the SoC's phase input retimed on the core clock
module psc_clock_divider (
  input  logic clk,
  input  logic clk_reg_phase,
  output logic divided_clk
);

  // No reset, so the register clock runs through both resets
  always_ff @(posedge clk) begin
    divided_clk <= clk_reg_phase;
  end

endmodule
