// AXI4-Lite register block on the register clock
module psc_regs
  import psc_pkg::*;
(
  input  logic                          clk_reg,
  input  logic                          cfg_rst_n,

  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // Configuration, read by core logic directly
  output logic                          block_enable,
  output logic [PORTS-1:0]              port_enable,
  output logic [2*BANKS-1:0]            bank_map,
  output logic [BANKS*ROW_W-1:0]        bank_base,

  // Clear handshake and core status
  output logic                          clear_request,
  input  logic                          clear_done,
  input  logic                          clear_active,
  input  logic [31:0]                   accept_count,
  input  logic [31:0]                   read_count,
  input  logic [31:0]                   stall_count
);

endmodule
