// Control spine of the reduction tree
//
// The spine follows every accepted vector by its destination alone, two cycles
// ahead of the data in the tiles. It looks up the destination from the tag,
// decides the leaf merges, the middle nodes and the root, and sends each
// decision to the tiles as a registered control word. Credits keep the middle
// outputs within the room of the root slots, and each drain ready is judged
// from the count of the middle slot that its port feeds.
module psc_spine
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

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

  // Ready registers and port registers
  localparam int TAG_USED_W = BANK_W + ROW_W;

  logic [PORTS-1:0]                 ready_q;
  logic [PORTS-1:0]                 port_valid;
  logic [PORTS-1:0][TAG_USED_W-1:0] port_tag;

  assign drain_ready = ready_q & {PORTS{core_rst_n}};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= drain_valid & drain_ready;
    end
  end

  // tag[13:9] takes no part in the destination
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      port_tag[p] <= drain_tag[TAG_W*p +: TAG_USED_W];
    end
  end

  // Lookup tables, two core cycles late
  // A vector accepted on the edge after a register write must still be looked
  // up with the old values, so the copies run two edges behind the register
  // block, also through a core reset.
  logic [2*BANKS-1:0]     bank_map_d1;
  logic [2*BANKS-1:0]     bank_map_d2;
  logic [BANKS*ROW_W-1:0] bank_base_d1;
  logic [BANKS*ROW_W-1:0] bank_base_d2;

  always_ff @(posedge clk) begin
    bank_map_d1 <= bank_map;
    bank_map_d2 <= bank_map_d1;
    bank_base_d1 <= bank_base;
    bank_base_d2 <= bank_base_d1;
  end

  // Destination lookup
  logic [PORTS-1:0][DEST_W-1:0] port_dest;
  logic [PORTS-1:0][BANK_W-1:0] port_bank;

  for (genvar p = 0; p < PORTS; p++) begin : g_lookup
    logic [ROW_W-1:0] row;

    assign port_bank[p] = bank_map_d2[BANK_W*port_tag[p][BANK_W-1:0] +: BANK_W];
    assign row = port_tag[p][TAG_USED_W-1:BANK_W] + bank_base_d2[ROW_W*port_bank[p] +: ROW_W];
    assign port_dest[p] = {port_bank[p], row};
  end

  // Leaf decisions
  // A merged pair travels in the even position of its link, so we clear the
  // odd one here and the middle nodes see it empty.
  // Two vectors have one destination exactly when they have one bank and one
  // tag[8:2], because the row adds that bank's base to tag[8:2] modulo 128,
  // which maps distinct values to distinct rows. Comparing those keeps the
  // row adder off the merge decision, which placed timing found 516 ps deep.
  logic [LEAVES-1:0] merge;
  logic [PORTS-1:0]  position_valid;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    assign merge[i] = port_valid[2*i] & port_valid[2*i+1]
                    & (port_bank[2*i] == port_bank[2*i+1])
                    & (port_tag[2*i][TAG_USED_W-1:BANK_W] == port_tag[2*i+1][TAG_USED_W-1:BANK_W]);
    assign position_valid[2*i] = port_valid[2*i];
    assign position_valid[2*i+1] = port_valid[2*i+1] & ~merge[i];

    a_merge_dest : assert property (@(posedge clk) disable iff (!core_rst_n)
      1'b1 |=> (merge[i] == (port_valid[2*i] & port_valid[2*i+1] & (port_dest[2*i] == port_dest[2*i+1]))))
      else $error("leaf merge differs from the destination compare");
  end

  // Lookup registers
  logic [PORTS-1:0]             lookup_valid;
  logic [PORTS-1:0][DEST_W-1:0] lookup_dest;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_valid <= '0;
      leaf_merge <= '0;
    end else begin
      lookup_valid <= position_valid;
      leaf_merge <= merge;
    end
  end

  always_ff @(posedge clk) begin
    lookup_dest <= port_dest;
  end

  // Middle nodes
  logic [MIDDLES-1:0][POSITIONS-1:0]              mid_taken;
  logic [MIDDLES-1:0][1:0]                        mid_send;
  logic [MIDDLES-1:0][POSITIONS-1:0][COUNT_W-1:0] mid_count;
  logic [MIDDLES-1:0]                             mid_busy;
  logic [MIDDLES-1:0][1:0]                        mid_result_valid;
  logic [MIDDLES-1:0][1:0][DEST_W-1:0]            mid_result_dest;
  logic [POSITIONS-1:0]                           credit_available;

  for (genvar m = 0; m < MIDDLES; m++) begin : g_middle
    psc_spine_node #(
      .ROOT (1'b0)
    ) u_node (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .output_enable  (credit_available[2*m +: 2]),
      .incoming_valid (lookup_valid[POSITIONS*m +: POSITIONS]),
      .incoming_dest  (lookup_dest[POSITIONS*m +: POSITIONS]),
      .taken          (mid_taken[m]),
      .send           (mid_send[m]),
      .count          (mid_count[m]),
      .busy           (mid_busy[m]),
      .slot_write     (mid_slot_write[POSITIONS*m +: POSITIONS]),
      .write_ptr      (mid_write_ptr[POSITIONS*PTR_W*m +: POSITIONS*PTR_W]),
      .read_ptr       (mid_read_ptr[POSITIONS*PTR_W*m +: POSITIONS*PTR_W]),
      .bypass         (mid_bypass[POSITIONS*m +: POSITIONS]),
      .sum_mask       (mid_sum_mask[2*POSITIONS*m +: 2*POSITIONS]),
      .result_valid   (mid_result_valid[m]),
      .result_dest    (mid_result_dest[m])
    );
  end

  // Middle add stage, as the tiles see it
  logic [POSITIONS-1:0]             sum_valid;
  logic [POSITIONS-1:0][DEST_W-1:0] sum_dest;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= mid_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_dest <= mid_result_dest;
  end

  // Root
  logic [POSITIONS-1:0]             root_taken;
  logic [1:0][DEST_W-1:0]           root_dest;
  logic                             root_busy;

  psc_spine_node #(
    .ROOT (1'b1)
  ) u_root (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .output_enable  (2'b11),
    .incoming_valid (sum_valid),
    .incoming_dest  (sum_dest),
    .taken          (root_taken),
    .send           (),
    .count          (),
    .busy           (root_busy),
    .slot_write     (root_slot_write),
    .write_ptr      (root_write_ptr),
    .read_ptr       (root_read_ptr),
    .bypass         (root_bypass),
    .sum_mask       (root_sum_mask),
    .result_valid   (root_valid),
    .result_dest    (root_dest)
  );

  for (genvar k = 0; k < 2; k++) begin : g_root_result
    assign root_bank[BANK_W*k +: BANK_W] = root_dest[k][DEST_W-1 -: BANK_W];
    assign root_row[ROW_W*k +: ROW_W] = root_dest[k][ROW_W-1:0];
  end

  // Credits
  for (genvar q = 0; q < POSITIONS; q++) begin : g_credit
    psc_spine_credit u_credit (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .send       (mid_send[q/2][q%2]),
      .returned   (root_taken[q]),
      .available  (credit_available[q])
    );
  end

  // Drain ready
  // We count the slot's entries after this cycle's decision, the port
  // register and a possible transfer on the coming edge. The decision then
  // only picks one of two bounds on a sum of registers, which keeps the adder
  // off the path behind the node's selects.
  localparam int PENDING_W = $clog2(BUFFER_DEPTH + 4);

  for (genvar p = 0; p < PORTS; p++) begin : g_ready
    localparam int M = p / POSITIONS;
    localparam int Q = p % POSITIONS;

    logic [PENDING_W-1:0] pending;
    logic                 room;

    assign pending = PENDING_W'(mid_count[M][Q]) + PENDING_W'(lookup_valid[p])
                   + PENDING_W'(port_valid[p]) + PENDING_W'(ready_q[p]);
    assign room = mid_taken[M][Q] ? (pending <= PENDING_W'(BUFFER_DEPTH))
                                  : (pending <= PENDING_W'(BUFFER_DEPTH - 1));

    always_ff @(posedge clk) begin
      ready_q[p] <= core_rst_n & block_enable & port_enable[p] & ~hold & room;
    end
  end

  // Status
  assign tree_busy = |port_valid | |lookup_valid | |mid_busy | |mid_result_valid | |sum_valid | root_busy;

  always_comb begin
    accept_events = '0;
    for (int p = 0; p < PORTS; p++) begin
      accept_events = accept_events + 4'(port_valid[p]);
    end
  end

  // The readies at an edge were loaded with ~hold one edge before it, so a
  // stall at edge e is the clear's own when hold was high at edge e-1. Such
  // stalls are not counted.
  logic clear_seen;

  always_ff @(posedge clk) begin
    clear_seen <= hold;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= block_enable & ~clear_seen & |(port_enable & drain_valid & ~drain_ready);
    end
  end

endmodule
