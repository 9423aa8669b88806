// One 32-bit lane of the reduction tree and of the four bank accumulate paths
module psc_tile
  import psc_pkg::*;
(
  input  logic                          clk,

  // Scan
  input  logic                          scan_en,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,

  // Drain lane of ports 0 to 7, port p at [32*p +: 32]
  input  logic [PORTS*LANE_W-1:0]       drain_lane,

  // Leaf controls
  input  logic [LEAVES-1:0]             leaf_merge,

  // Middle node controls, node m at the m-th field
  input  logic [MIDDLES*POSITIONS-1:0]       mid_slot_write,
  input  logic [MIDDLES*POSITIONS*PTR_W-1:0] mid_write_ptr,
  input  logic [MIDDLES*POSITIONS*PTR_W-1:0] mid_read_ptr,
  input  logic [MIDDLES*POSITIONS-1:0]       mid_bypass,
  input  logic [MIDDLES*2*POSITIONS-1:0]     mid_sum_mask,

  // Root controls
  input  logic [POSITIONS-1:0]          root_slot_write,
  input  logic [POSITIONS*PTR_W-1:0]    root_write_ptr,
  input  logic [POSITIONS*PTR_W-1:0]    root_read_ptr,
  input  logic [POSITIONS-1:0]          root_bypass,
  input  logic [2*POSITIONS-1:0]        root_sum_mask,

  // Bank pipeline controls, one bit per bank
  input  logic [BANKS-1:0]              bank_steer,
  input  logic [BANKS-1:0]              bank_load,
  input  logic [BANKS-1:0]              bank_forward_sum,
  input  logic [BANKS-1:0]              bank_forward_hist,
  input  logic [BANKS-1:0]              bank_add,
  input  logic [BANKS-1:0]              bank_chain,
  input  logic [BANKS-1:0]              bank_zero,
  input  logic [BANKS-1:0]              bank_retire,

  // SRAM data of this lane, bank b at [32*b +: 32]
  input  logic [BANKS*LANE_W-1:0]       sram_rdata,
  output logic [BANKS*LANE_W-1:0]       sram_wdata
);

endmodule
