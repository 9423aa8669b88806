// Result bus from the SRAM read data to the spine pipeline register
module psc_result_path
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,

  // Read data of every SRAM, bank b slice s at [64*(SLICES*b+s) +: 64]
  input  logic [BANKS*SLICES*2*LANE_W-1:0] sram_rdata,

  input  logic [BANK_W-1:0]             result_bank,
  input  logic                          result_load,
  input  logic                          result_zero,

  output logic                          result_valid,
  output logic [VECTOR_W-1:0]           result_data
);

endmodule
