// Register clock divider: the SoC's phase input retimed on the core clock
//
// The phase input goes into a port register like any other input, and the
// divider takes that register's complement. While the SoC alternates the
// phase every core cycle, this equals the phase input of the same edge, and
// the divider, which drives a clock rather than a port path, can then be
// clocked well ahead of the core registers.
module psc_clock_divider (
  input  logic clk,
  input  logic clk_reg_phase,
  output logic divided_clk
);

  logic phase_q;

  // No reset, so the register clock runs through both resets
  always_ff @(posedge clk) begin
    phase_q <= clk_reg_phase;
    divided_clk <= ~phase_q;
  end

endmodule
