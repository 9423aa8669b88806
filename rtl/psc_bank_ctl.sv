// Bank issue, hazard forwarding, SRAM addressing, result read issue and the clear engine
//
// Each bank's issue stage takes root results one edge after the spine registers
// them, result reads two edges after the east port register, and the rows of a
// clear. Result reads and clear rows are zero updates, so they write zero and
// are forwarded like any other update. Reads are allowed only while the tree is
// empty and no clear is pending, so the three sources never meet in one bank.
module psc_bank_ctl
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,

  // Root results from the spine (a+4)
  input  logic [1:0]                    root_valid,
  input  logic [2*BANK_W-1:0]           root_bank,
  input  logic [2*ROW_W-1:0]            root_row,
  input  logic                          tree_busy,

  // Result reads from the east port register (e)
  input  logic                          read_valid,
  input  logic [BANK_W+ROW_W-1:0]       read_addr,
  output logic                          read_allow,

  // Clear handshake with the register block
  input  logic                          clear_request,
  output logic                          clear_done,
  output logic                          clear_active,

  // Tile bank controls, each a register output
  output logic [BANKS-1:0]              bank_steer,
  output logic [BANKS-1:0]              bank_load,
  output logic [BANKS-1:0]              bank_forward_sum,
  output logic [BANKS-1:0]              bank_forward_hist,
  output logic [BANKS-1:0]              bank_add,
  output logic [BANKS-1:0]              bank_chain,
  output logic [BANKS-1:0]              bank_zero,
  output logic [BANKS-1:0]              bank_retire,

  // SRAM ports of each bank, shared by its eight slices, each a register output
  output logic [BANKS-1:0]              sram_read,
  output logic [BANKS*ROW_W-1:0]        sram_read_row,
  output logic [BANKS-1:0]              sram_write,
  output logic [BANKS*ROW_W-1:0]        sram_write_row,

  // Result path controls
  output logic [BANK_W-1:0]             result_bank,
  output logic                          result_load,
  output logic                          result_zero
);

  // Read allow, and our copy of the result port's ready register
  logic port_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_allow <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      read_allow <= !tree_busy & !clear_request & !clear_active;
      port_ready <= read_allow;
    end
  end

  // Result read, edge e+1
  logic              read_pending;
  logic [BANK_W-1:0] read_bank;
  logic [ROW_W-1:0]  read_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_bank <= '0;
      read_row <= '0;
    end else begin
      read_pending <= read_valid;
      read_bank <= read_addr[ROW_W +: BANK_W];
      read_row <= read_addr[0 +: ROW_W];
    end
  end

  // Clear engine
  // A read can still be accepted on the second edge after read_allow falls,
  // so we also wait for the port's ready register before the first row.
  logic             quiet;
  logic             clear_issue;
  logic [ROW_W-1:0] clear_row;

  assign quiet = !tree_busy & !(|root_valid) & !port_ready & !read_valid & !read_pending;

  psc_clear_engine u_clear (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .clear_request (clear_request),
    .quiet         (quiet),
    .clear_active  (clear_active),
    .clear_done    (clear_done),
    .clear_issue   (clear_issue),
    .clear_row     (clear_row)
  );

  // Bank pipelines
  logic [BANKS-1:0] read_repeat;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0] root_hit;
    logic       read_hit;

    assign root_hit[0] = root_valid[0] & (root_bank[0 +: BANK_W] == BANK_W'(b));
    assign root_hit[1] = root_valid[1] & (root_bank[BANK_W +: BANK_W] == BANK_W'(b));
    assign read_hit = read_pending & (read_bank == BANK_W'(b));

    psc_bank_issue u_issue (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .root_hit       (root_hit),
      .root_row       (root_row),
      .read_hit       (read_hit),
      .read_row       (read_row),
      .clear_hit      (clear_issue),
      .clear_row      (clear_row),
      .steer          (bank_steer[b]),
      .load           (bank_load[b]),
      .forward_sum    (bank_forward_sum[b]),
      .forward_hist   (bank_forward_hist[b]),
      .add            (bank_add[b]),
      .chain          (bank_chain[b]),
      .zero           (bank_zero[b]),
      .retire         (bank_retire[b]),
      .sram_read      (sram_read[b]),
      .sram_read_row  (sram_read_row[ROW_W*b +: ROW_W]),
      .sram_write     (sram_write[b]),
      .sram_write_row (sram_write_row[ROW_W*b +: ROW_W]),
      .read_repeat    (read_repeat[b])
    );
  end

  // Result path controls, edge e+4
  // A bank that reads its SRAM without loading an operand holds a result read.
  logic [BANKS-1:0]  result_fetch;
  logic [BANK_W-1:0] result_fetch_bank;

  assign result_fetch = sram_read & ~bank_load;

  always_comb begin
    result_fetch_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      result_fetch_bank = result_fetch_bank | ({BANK_W{result_fetch[b]}} & BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_load <= 1'b0;
      result_bank <= '0;
      result_zero <= 1'b0;
    end else begin
      result_load <= |result_fetch;
      result_bank <= result_fetch_bank;
      result_zero <= |read_repeat;
    end
  end

endmodule
