// Two-port 128x64 SRAM of one bank slice, both ports on the core clock
module psc_sram_2p
  import psc_pkg::*;
(
  input  logic                clk,
  input  logic                read,
  input  logic [ROW_W-1:0]    read_row,
  input  logic                write,
  input  logic [ROW_W-1:0]    write_row,
  input  logic [2*LANE_W-1:0] write_data,
  output logic [2*LANE_W-1:0] read_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_row),
    .wen_in    (write),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({2*LANE_W{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
