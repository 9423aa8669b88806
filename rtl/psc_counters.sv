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

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      accept_count <= '0;
      read_count <= '0;
      stall_count <= '0;
    end else begin
      accept_count <= accept_count + 32'(accept_events);
      read_count <= read_count + 32'(read_event);
      stall_count <= stall_count + 32'(stall_event);
    end
  end

endmodule
