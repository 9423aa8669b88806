// One 32-bit lane of the reduction tree and of the four bank accumulate paths
//
// The tile has no reset and decides nothing itself. Drain lanes pass a
// three-register delay into the leaves, which add port pairs into four links.
// The middle nodes and the root buffer, select and add under the control words
// that the spine broadcasts, and the root outputs feed one accumulate pipeline
// per bank. Every control input is registered at the tile's edge.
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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Drain lane delay
  logic [PORTS*LANE_W-1:0] d0;
  logic [PORTS*LANE_W-1:0] d1;
  logic [PORTS*LANE_W-1:0] d2;

  always_ff @(posedge clk) begin
    d0 <= drain_lane;
    d1 <= d0;
    d2 <= d1;
  end

  // Leaves
  logic [LEAVES-1:0]          leaf_merge_q;
  logic [LEAVES*2*LANE_W-1:0] link;

  always_ff @(posedge clk) begin
    leaf_merge_q <= leaf_merge;
  end

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    logic [LANE_W-1:0] even;
    logic [LANE_W-1:0] odd;

    assign even = d2[LANE_W*(2*i) +: LANE_W];
    assign odd = d2[LANE_W*(2*i+1) +: LANE_W];

    always_ff @(posedge clk) begin
      link[LANE_W*(2*i) +: LANE_W] <= leaf_merge_q[i] ? even + odd : even;
      link[LANE_W*(2*i+1) +: LANE_W] <= odd;
    end
  end

  // Middle nodes
  logic [MIDDLES*2*LANE_W-1:0] mid_result;

  for (genvar m = 0; m < MIDDLES; m++) begin : g_middle
    psc_tile_node u_node (
      .clk        (clk),
      .scan_en    (scan_en),
      .slot_write (mid_slot_write[POSITIONS*m +: POSITIONS]),
      .write_ptr  (mid_write_ptr[POSITIONS*PTR_W*m +: POSITIONS*PTR_W]),
      .read_ptr   (mid_read_ptr[POSITIONS*PTR_W*m +: POSITIONS*PTR_W]),
      .bypass     (mid_bypass[POSITIONS*m +: POSITIONS]),
      .sum_mask   (mid_sum_mask[2*POSITIONS*m +: 2*POSITIONS]),
      .incoming   (link[POSITIONS*LANE_W*m +: POSITIONS*LANE_W]),
      .result     (mid_result[2*LANE_W*m +: 2*LANE_W])
    );
  end

  // Root
  logic [2*LANE_W-1:0] root_result;

  psc_tile_node u_root (
    .clk        (clk),
    .scan_en    (scan_en),
    .slot_write (root_slot_write),
    .write_ptr  (root_write_ptr),
    .read_ptr   (root_read_ptr),
    .bypass     (root_bypass),
    .sum_mask   (root_sum_mask),
    .incoming   (mid_result),
    .result     (root_result)
  );

  // Bank pipelines
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    psc_tile_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .root_result  (root_result),
      .steer        (bank_steer[b]),
      .load         (bank_load[b]),
      .forward_sum  (bank_forward_sum[b]),
      .forward_hist (bank_forward_hist[b]),
      .add          (bank_add[b]),
      .chain        (bank_chain[b]),
      .zero         (bank_zero[b]),
      .retire       (bank_retire[b]),
      .sram_rdata   (sram_rdata[LANE_W*b +: LANE_W]),
      .sram_wdata   (sram_wdata[LANE_W*b +: LANE_W])
    );
  end

endmodule
