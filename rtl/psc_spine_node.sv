// Decision and control word of one middle node or of the root
//
// Each cycle the node looks at one candidate per position: the slot head, or
// the incoming vector when the slot is empty. Counting from the rotating
// pointer, the first valid candidate gives the first destination and the next
// candidate with another destination gives the second; the root also requires
// another bank. Every candidate with a picked destination is added into that
// output, and the control word for the tiles is registered with the results.
module psc_spine_node
  import psc_pkg::*;
#(
  parameter bit ROOT = 1'b0
) (
  input  logic                              clk,
  input  logic                              core_rst_n,
  input  logic                              scan_en,

  input  logic [1:0]                        output_enable,
  input  logic [POSITIONS-1:0]              incoming_valid,
  input  logic [POSITIONS-1:0][DEST_W-1:0]  incoming_dest,

  // Decision of the current cycle
  output logic [POSITIONS-1:0]              taken,
  output logic [1:0]                        send,
  output logic [POSITIONS-1:0][COUNT_W-1:0] count,
  output logic                              busy,

  // Control word for the tiles
  output logic [POSITIONS-1:0]              slot_write,
  output logic [POSITIONS*PTR_W-1:0]        write_ptr,
  output logic [POSITIONS*PTR_W-1:0]        read_ptr,
  output logic [POSITIONS-1:0]              bypass,
  output logic [2*POSITIONS-1:0]            sum_mask,

  // Destinations of the two outputs, registered with the control word
  output logic [1:0]                        result_valid,
  output logic [1:0][DEST_W-1:0]            result_dest
);

  // Slots
  logic [POSITIONS-1:0]             empty;
  logic [POSITIONS-1:0][DEST_W-1:0] head;
  logic [POSITIONS-1:0][PTR_W-1:0]  slot_read_ptr;
  logic [POSITIONS-1:0][PTR_W-1:0]  slot_write_ptr;
  logic [POSITIONS-1:0]             write;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_slot
    psc_spine_slot u_slot (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .incoming_valid (incoming_valid[p]),
      .incoming_dest  (incoming_dest[p]),
      .taken          (taken[p]),
      .empty          (empty[p]),
      .head           (head[p]),
      .count          (count[p]),
      .read_ptr       (slot_read_ptr[p]),
      .write_ptr      (slot_write_ptr[p]),
      .write          (write[p])
    );
  end

  assign busy = ~&empty;

  // Candidates
  logic [POSITIONS-1:0]             candidate_valid;
  logic [POSITIONS-1:0][DEST_W-1:0] candidate_dest;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_candidate
    assign candidate_valid[p] = ~empty[p] | incoming_valid[p];
    assign candidate_dest[p] = empty[p] ? incoming_dest[p] : head[p];
  end

  // Rotating priority and destination compares
  // The pointer moves past the first position served, so a waiting head is
  // served within four sends. A pointer that stepped every cycle locked into
  // step with the ready logic and starved some ports of a busy bank.
  logic [1:0]                          pointer;
  logic [POSITIONS-1:0][POSITIONS-1:0] ahead;
  logic [POSITIONS-1:0][POSITIONS-1:0] same_dest;
  logic [POSITIONS-1:0][POSITIONS-1:0] same_bank;

  // Each compare is made on the registered heads and incoming destinations,
  // all four ways, and the empty flags then pick one, so that the candidate
  // select is not in front of the compares.
  function automatic logic pick(input logic empty_p, input logic empty_q, input logic [3:0] same);
    // same: {head-head, head-incoming, incoming-head, incoming-incoming}
    return empty_p ? (empty_q ? same[0] : same[1]) : (empty_q ? same[2] : same[3]);
  endfunction

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        ahead[p][q] = 2'(q - pointer) < 2'(p - pointer);
        same_dest[p][q] = pick(empty[p], empty[q], {
          head[p] == head[q], head[p] == incoming_dest[q],
          incoming_dest[p] == head[q], incoming_dest[p] == incoming_dest[q]});
        same_bank[p][q] = pick(empty[p], empty[q], {
          head[p][DEST_W-1 -: BANK_W] == head[q][DEST_W-1 -: BANK_W],
          head[p][DEST_W-1 -: BANK_W] == incoming_dest[q][DEST_W-1 -: BANK_W],
          incoming_dest[p][DEST_W-1 -: BANK_W] == head[q][DEST_W-1 -: BANK_W],
          incoming_dest[p][DEST_W-1 -: BANK_W] == incoming_dest[q][DEST_W-1 -: BANK_W]});
      end
    end
  end

  // First and second destination
  // The first destination needs only the valid flags. The second is picked
  // for each position that could be first, side by side, and the first then
  // selects one of the four picks, so that the first's compares and the
  // second's priority chain are not in series on the loop through the slots.
  logic [POSITIONS-1:0]                first;
  logic [POSITIONS-1:0]                with_first;
  logic [POSITIONS-1:0][POSITIONS-1:0] eligible_if;
  logic [POSITIONS-1:0][POSITIONS-1:0] second_if;
  logic [POSITIONS-1:0][POSITIONS-1:0] with_second_if;
  logic [POSITIONS-1:0]                second;
  logic [POSITIONS-1:0]                with_second;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      first[p] = candidate_valid[p] & ~|(candidate_valid & ahead[p]);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      with_first[p] = candidate_valid[p] & |(first & same_dest[p]);
    end
    // eligible_if[f][p]: candidate p may give the second destination when
    // candidate f gives the first
    for (int f = 0; f < POSITIONS; f++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        if (ROOT) begin
          eligible_if[f][p] = candidate_valid[p] & ~same_bank[p][f];
        end else begin
          eligible_if[f][p] = candidate_valid[p] & ~same_dest[p][f];
        end
      end
      for (int p = 0; p < POSITIONS; p++) begin
        second_if[f][p] = eligible_if[f][p] & ~|(eligible_if[f] & ahead[p]);
      end
      for (int p = 0; p < POSITIONS; p++) begin
        with_second_if[f][p] = candidate_valid[p] & |(second_if[f] & same_dest[p]);
      end
    end
    second = '0;
    with_second = '0;
    for (int f = 0; f < POSITIONS; f++) begin
      second = second | ({POSITIONS{first[f]}} & second_if[f]);
      with_second = with_second | ({POSITIONS{first[f]}} & with_second_if[f]);
    end
  end

  logic              first_found;
  logic              second_found;
  logic [DEST_W-1:0] first_dest;
  logic [DEST_W-1:0] second_dest;

  always_comb begin
    first_dest = '0;
    second_dest = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      first_dest = first_dest | ({DEST_W{first[p]}} & candidate_dest[p]);
      second_dest = second_dest | ({DEST_W{second[p]}} & candidate_dest[p]);
    end
  end

  assign first_found = |first;
  assign second_found = |second;

  // Outputs
  // An output without credit is skipped, so the first destination goes to
  // output 1 when only output 1 may send.
  logic [1:0][POSITIONS-1:0] mask;
  logic [1:0][DEST_W-1:0]    dest;

  always_comb begin
    if (output_enable[0]) begin
      mask[0] = with_first;
      mask[1] = output_enable[1] ? with_second : '0;
      send[0] = first_found;
      send[1] = output_enable[1] & second_found;
      dest[1] = second_dest;
    end else begin
      mask[0] = '0;
      mask[1] = output_enable[1] ? with_first : '0;
      send[0] = 1'b0;
      send[1] = output_enable[1] & first_found;
      dest[1] = first_dest;
    end
    dest[0] = first_dest;
  end

  assign taken = mask[0] | mask[1];

  // Priority pointer
  logic [1:0] first_index;

  always_comb begin
    first_index = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (first[p]) begin
        first_index = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
    end else if (|send) begin
      pointer <= first_index + 2'd1;
    end
  end

  // Control word and result registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_write <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      bypass <= '0;
      sum_mask <= '0;
      result_valid <= '0;
    end else begin
      slot_write <= write;
      write_ptr <= slot_write_ptr;
      read_ptr <= slot_read_ptr;
      bypass <= empty;
      sum_mask <= mask;
      result_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    result_dest <= dest;
  end

  // Operand use
  a_one_output : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> ((mask[0] & mask[1]) == '0))
    else $error("operand added into both outputs");

  a_operand_held : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> ((taken & empty & ~incoming_valid) == '0))
    else $error("operand taken from an empty head or an absent vector");

  a_outputs_apart : assert property (@(posedge clk) disable iff (!core_rst_n)
    1'b1 |=> (!(&send) || dest[0] != dest[1]))
    else $error("both outputs carry one destination");

  if (ROOT) begin : g_bank_rule
    a_banks_apart : assert property (@(posedge clk) disable iff (!core_rst_n)
      1'b1 |=> (!(&send) || dest[0][DEST_W-1 -: BANK_W] != dest[1][DEST_W-1 -: BANK_W]))
      else $error("root outputs in one bank");
  end

endmodule
