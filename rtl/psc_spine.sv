// Tag pipeline, tree decisions, credits and drain ready, two cycles ahead of the tiles
module psc_spine
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,

  // Drain ports (tags and handshakes; the data goes straight to the tiles)
  input  logic [PORTS-1:0]              drain_valid,
  input  logic [PORTS*TAG_W-1:0]        drain_tag,
  output logic [PORTS-1:0]              drain_ready,

  // Register block, used directly; the spine keeps the delayed copies for the lookup
  input  logic                          block_enable,
  input  logic [PORTS-1:0]              port_enable,
  input  logic [2*BANKS-1:0]            bank_map,
  input  logic [BANKS*ROW_W-1:0]        bank_base,
  input  logic                          hold,

  // Tile broadcast, each a register output
  output logic [LEAVES-1:0]             leaf_merge,
  output logic [MIDDLES*POSITIONS-1:0]       mid_slot_write,
  output logic [MIDDLES*POSITIONS*PTR_W-1:0] mid_write_ptr,
  output logic [MIDDLES*POSITIONS*PTR_W-1:0] mid_read_ptr,
  output logic [MIDDLES*POSITIONS-1:0]       mid_bypass,
  output logic [MIDDLES*2*POSITIONS-1:0]     mid_sum_mask,
  output logic [POSITIONS-1:0]          root_slot_write,
  output logic [POSITIONS*PTR_W-1:0]    root_write_ptr,
  output logic [POSITIONS*PTR_W-1:0]    root_read_ptr,
  output logic [POSITIONS-1:0]          root_bypass,
  output logic [2*POSITIONS-1:0]        root_sum_mask,

  // Root results, registered on the same edge as the root controls (a+4)
  output logic [1:0]                    root_valid,
  output logic [2*BANK_W-1:0]           root_bank,
  output logic [2*ROW_W-1:0]            root_row,

  // Status
  output logic                          tree_busy,
  output logic [3:0]                    accept_events,
  output logic                          stall_event
);

endmodule
