// Four-state reset check: no output of psc_top is unknown once both resets have acted
`timescale 1ns / 1ps
module psc_reset_check;
  import psc_pkg::*;

  localparam real PERIOD_NS = 0.6734;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 40;

  logic clk = 1'b0;
  logic soc_clk_reg = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SoC register clock and its next state
  always @(posedge clk) soc_clk_reg <= ~soc_clk_reg;

  wire clk_reg_phase = ~soc_clk_reg;

  // Quiet inputs
  logic [PORTS-1:0] drain_ready;
  logic res_ready;
  logic res_valid;
  logic [VECTOR_W-1:0] res_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  psc_top dut (
    .clk           (clk),
    .clk_reg_phase (clk_reg_phase),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .drain0_valid  (1'b0),
    .drain0_tag    ('0),
    .drain0_data   ('0),
    .drain0_ready  (drain_ready[0]),
    .drain1_valid  (1'b0),
    .drain1_tag    ('0),
    .drain1_data   ('0),
    .drain1_ready  (drain_ready[1]),
    .drain2_valid  (1'b0),
    .drain2_tag    ('0),
    .drain2_data   ('0),
    .drain2_ready  (drain_ready[2]),
    .drain3_valid  (1'b0),
    .drain3_tag    ('0),
    .drain3_data   ('0),
    .drain3_ready  (drain_ready[3]),
    .drain4_valid  (1'b0),
    .drain4_tag    ('0),
    .drain4_data   ('0),
    .drain4_ready  (drain_ready[4]),
    .drain5_valid  (1'b0),
    .drain5_tag    ('0),
    .drain5_data   ('0),
    .drain5_ready  (drain_ready[5]),
    .drain6_valid  (1'b0),
    .drain6_tag    ('0),
    .drain6_data   ('0),
    .drain6_ready  (drain_ready[6]),
    .drain7_valid  (1'b0),
    .drain7_tag    ('0),
    .drain7_data   ('0),
    .drain7_ready  (drain_ready[7]),
    .res_req       (1'b0),
    .res_addr      ('0),
    .res_ready     (res_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  wire [PORTS+VECTOR_W+43-1:0] observed = {
    drain_ready, res_ready, res_valid, res_data, s_axi_awready, s_axi_wready,
    s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
    s_axi_rresp
  };

  int errors = 0;

  task automatic expect_known(input string case_name);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(observed)) begin
        $display("RESET CHECK FAIL %s cycle %0d: drain_ready=%b res_ready=%b res_valid=%b axi=%b%b%b%b rvalid=%b",
                 case_name, cycle, drain_ready, res_ready, res_valid,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        errors++;
        return;
      end
    end
    $display("reset check %s: outputs known for %0d cycles", case_name, CHECK_CYCLES);
  endtask

  // Cases: both released on one edge, register domain first, core first
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expect_known("both_on_one_edge");

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expect_known("register_domain_first");

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expect_known("core_first");

    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL: %0d cases with unknown outputs", errors);
    $finish;
  end

endmodule
