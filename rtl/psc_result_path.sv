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

  // Slice multiplexers
  logic [BANKS-1:0][SLICES-1:0][2*LANE_W-1:0] bank_data;
  logic [SLICES-1:0][2*LANE_W-1:0]            selected;

  assign bank_data = sram_rdata;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign selected[s] = bank_data[result_bank][s];
  end

  // Spine result register, edge e+5
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_data <= result_zero ? '0 : selected;
    end
  end

endmodule
