// Bank issue, hazard forwarding, SRAM addressing, result read issue and the clear engine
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

endmodule
