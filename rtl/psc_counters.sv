// Core-domain event counters, read by the register block
module psc_counters (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [3:0]  accept_events,
  input  logic        read_event,
  input  logic        stall_event,
  output logic [31:0] accept_count,
  output logic [31:0] read_count,
  output logic [31:0] stall_count
);

endmodule
