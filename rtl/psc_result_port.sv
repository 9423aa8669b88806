// East-edge result port registers
module psc_result_port
  import psc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,

  input  logic                          res_req,
  input  logic [BANK_W+ROW_W-1:0]       res_addr,
  output logic                          res_ready,
  output logic                          res_valid,
  output logic [VECTOR_W-1:0]           res_data,

  // To and from the spine
  input  logic                          read_allow,
  output logic                          read_valid,
  output logic [BANK_W+ROW_W-1:0]       read_addr,
  input  logic                          result_valid,
  input  logic [VECTOR_W-1:0]           result_data,
  output logic                          read_event
);

endmodule
