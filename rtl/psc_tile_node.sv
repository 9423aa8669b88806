// One lane of a middle node or of the root
//
// The node registers its control word on arrival. On the next edge each
// position writes its incoming value into its slot when told to, and its
// operand register takes either the incoming value or the slot head, while
// the output masks are registered beside the operands. On the edge after that
// each of the two outputs takes the sum of the operands that its mask selects.
module psc_tile_node
  import psc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // Control word, position p at the p-th field
  input  logic [POSITIONS-1:0]        slot_write,
  input  logic [POSITIONS*PTR_W-1:0]  write_ptr,
  input  logic [POSITIONS*PTR_W-1:0]  read_ptr,
  input  logic [POSITIONS-1:0]        bypass,
  input  logic [2*POSITIONS-1:0]      sum_mask,

  // Incoming value of position p at [32*p +: 32], output k at [32*k +: 32]
  input  logic [POSITIONS*LANE_W-1:0] incoming,
  output logic [2*LANE_W-1:0]         result
);

  // Control registers
  logic [POSITIONS-1:0]       slot_write_q;
  logic [POSITIONS*PTR_W-1:0] write_ptr_q;
  logic [POSITIONS*PTR_W-1:0] read_ptr_q;
  logic [POSITIONS-1:0]       bypass_q;
  logic [2*POSITIONS-1:0]     sum_mask_q;

  always_ff @(posedge clk) begin
    slot_write_q <= slot_write;
    write_ptr_q <= write_ptr;
    read_ptr_q <= read_ptr;
    bypass_q <= bypass;
    sum_mask_q <= sum_mask;
  end

  // Slots and operand select
  logic [POSITIONS-1:0][LANE_W-1:0] operand;
  logic [2*POSITIONS-1:0]           add_mask;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic [LANE_W-1:0] head;

    psc_tile_slot u_slot (
      .clk       (clk),
      .scan_en   (scan_en),
      .write     (slot_write_q[p]),
      .write_ptr (write_ptr_q[PTR_W*p +: PTR_W]),
      .read_ptr  (read_ptr_q[PTR_W*p +: PTR_W]),
      .incoming  (incoming[LANE_W*p +: LANE_W]),
      .head      (head)
    );

    always_ff @(posedge clk) begin
      operand[p] <= bypass_q[p] ? incoming[LANE_W*p +: LANE_W] : head;
    end
  end

  always_ff @(posedge clk) begin
    add_mask <= sum_mask_q;
  end

  // Masked adds
  for (genvar k = 0; k < 2; k++) begin : g_output
    logic [POSITIONS-1:0][LANE_W-1:0] term;

    for (genvar p = 0; p < POSITIONS; p++) begin : g_term
      assign term[p] = {LANE_W{add_mask[POSITIONS*k+p]}} & operand[p];
    end

    always_ff @(posedge clk) begin
      result[LANE_W*k +: LANE_W] <= term[0] + term[1] + term[2] + term[3];
    end
  end

endmodule
