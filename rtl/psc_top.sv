// Partial-sum collector: eight drain ports reduced in a 4-2-1 tree into four SRAM banks
module psc_top
  import psc_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   clk_reg_phase,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,

  // Drain ports
  input  logic                   drain0_valid,
  input  logic [TAG_W-1:0]       drain0_tag,
  input  logic [VECTOR_W-1:0]    drain0_data,
  output logic                   drain0_ready,
  input  logic                   drain1_valid,
  input  logic [TAG_W-1:0]       drain1_tag,
  input  logic [VECTOR_W-1:0]    drain1_data,
  output logic                   drain1_ready,
  input  logic                   drain2_valid,
  input  logic [TAG_W-1:0]       drain2_tag,
  input  logic [VECTOR_W-1:0]    drain2_data,
  output logic                   drain2_ready,
  input  logic                   drain3_valid,
  input  logic [TAG_W-1:0]       drain3_tag,
  input  logic [VECTOR_W-1:0]    drain3_data,
  output logic                   drain3_ready,
  input  logic                   drain4_valid,
  input  logic [TAG_W-1:0]       drain4_tag,
  input  logic [VECTOR_W-1:0]    drain4_data,
  output logic                   drain4_ready,
  input  logic                   drain5_valid,
  input  logic [TAG_W-1:0]       drain5_tag,
  input  logic [VECTOR_W-1:0]    drain5_data,
  output logic                   drain5_ready,
  input  logic                   drain6_valid,
  input  logic [TAG_W-1:0]       drain6_tag,
  input  logic [VECTOR_W-1:0]    drain6_data,
  output logic                   drain6_ready,
  input  logic                   drain7_valid,
  input  logic [TAG_W-1:0]       drain7_tag,
  input  logic [VECTOR_W-1:0]    drain7_data,
  output logic                   drain7_ready,

  // Result read port
  input  logic                   res_req,
  input  logic [BANK_W+ROW_W-1:0] res_addr,
  output logic                   res_ready,
  output logic                   res_valid,
  output logic [VECTOR_W-1:0]    res_data,

  // Register port, AXI4-Lite on clk_reg
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
