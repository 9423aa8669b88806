// Destination store and pointers of one collision buffer slot
//
// The slot mirrors the entries that the tiles hold for one node position, but
// keeps only each vector's destination, with a copy of the head entry in a
// register of its own. An incoming vector is written at the tail unless the
// slot is empty and the node takes it at once, and a taken head leaves by
// advancing the read pointer.
module psc_spine_slot
  import psc_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               incoming_valid,
  input  logic [DEST_W-1:0]  incoming_dest,
  input  logic               taken,

  output logic               empty,
  output logic [DEST_W-1:0]  head,
  output logic [COUNT_W-1:0] count,
  output logic [PTR_W-1:0]   read_ptr,
  output logic [PTR_W-1:0]   write_ptr,
  output logic               write
);

  localparam logic [PTR_W-1:0] LAST = PTR_W'(BUFFER_DEPTH - 1);

  logic occupied;
  logic leave;

  assign empty = ~occupied;
  assign write = incoming_valid & ~(empty & taken);
  assign leave = taken & occupied;

  // Entries
  // The tail entry takes every incoming destination, also one that the node
  // takes at once, to keep the decision off the entry enables. The tail is
  // free then, because a full slot never has an incoming vector.
  logic [BUFFER_DEPTH-1:0][DEST_W-1:0] entry;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [DEST_W-1:0] stored;

    psc_clock_gate u_gate (
      .clk       (clk),
      .enable    (incoming_valid & (write_ptr == PTR_W'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming_dest;
    end

    assign entry[e] = stored;
  end

  // Head register
  // We load the head copy with the entry after the head, or with the incoming
  // destination, because a select by the read pointer in front of the node's
  // compares would not fit the cycle.
  logic [PTR_W-1:0]  next_read_ptr;
  logic [DEST_W-1:0] following;

  assign next_read_ptr = (read_ptr == LAST) ? '0 : read_ptr + PTR_W'(1);

  always_comb begin
    following = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      following = following | ({DEST_W{next_read_ptr == PTR_W'(e)}} & entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      head <= (count == COUNT_W'(1)) ? incoming_dest : following;
    end else if (empty && incoming_valid) begin
      head <= incoming_dest;
    end
  end

  // Pointers and count
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  assign count_up = count + COUNT_W'(1);
  assign count_down = count - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      occupied <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + PTR_W'(1);
      end
      if (leave) begin
        read_ptr <= next_read_ptr;
      end
      // The late write and leave select among sums made ahead of them
      unique case ({write, leave})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: count <= count;
      endcase
      occupied <= write | (occupied & ~(leave & count == COUNT_W'(1)));
    end
  end

  // Slot bounds
  a_write_not_full : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (!incoming_valid || count < COUNT_W'(BUFFER_DEPTH)))
    else $error("slot written while full");

  a_head : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (!occupied || head == entry[read_ptr]))
    else $error("head register differs from the head entry");

  a_occupied : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (occupied == (count != '0)))
    else $error("occupied flag differs from count");

  a_count_bound : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (count <= COUNT_W'(BUFFER_DEPTH)))
    else $error("slot count above depth");

endmodule
