// Collision buffer slot of one node position
//
// The slot holds BUFFER_DEPTH entries of one lane. Each entry has its own
// clock gate and takes the incoming value on an edge where the slot is written
// at that entry. The head is an AND-OR select of the entry that read_ptr names,
// and reads zero for a pointer at or above BUFFER_DEPTH.
module psc_tile_slot
  import psc_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write,
  input  logic [PTR_W-1:0]  write_ptr,
  input  logic [PTR_W-1:0]  read_ptr,
  input  logic [LANE_W-1:0] incoming,
  output logic [LANE_W-1:0] head
);

  logic [BUFFER_DEPTH-1:0][LANE_W-1:0] head_term;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic              entry_enable;
    logic              entry_clk;
    logic [LANE_W-1:0] entry;

    assign entry_enable = write & (write_ptr == PTR_W'(e));

    psc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign head_term[e] = {LANE_W{read_ptr == PTR_W'(e)}} & entry;
  end

  // Head select
  always_comb begin
    head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      head = head | head_term[e];
    end
  end

endmodule
