// Scan shift through every chain of a routed level, psc_tile or psc_top
module scan_shift_tb;
  import psc_pkg::*;

  parameter bit TOP_LEVEL = 0;

  localparam int CHAINS = TOP_LEVEL ? SCAN_CHAINS : TILE_CHAINS;
  localparam int MAX_LENGTH = 1200;
  localparam int EXTRA = 128;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held low, since every flop takes its scan input and
  // every clock gate is open while scan_en is high. At the top, test_mode
  // high gives the register domain clk, and the resets are held off.
  if (TOP_LEVEL) begin : g_top
    psc_top dut (
      .clk           (clk),
      .clk_reg_phase (1'b0),
      .rst_n         (1'b1),
      .cfg_rst_n     (1'b1),
      .drain0_valid  (1'b0),
      .drain0_tag    ('0),
      .drain0_data   ('0),
      .drain0_ready  (),
      .drain1_valid  (1'b0),
      .drain1_tag    ('0),
      .drain1_data   ('0),
      .drain1_ready  (),
      .drain2_valid  (1'b0),
      .drain2_tag    ('0),
      .drain2_data   ('0),
      .drain2_ready  (),
      .drain3_valid  (1'b0),
      .drain3_tag    ('0),
      .drain3_data   ('0),
      .drain3_ready  (),
      .drain4_valid  (1'b0),
      .drain4_tag    ('0),
      .drain4_data   ('0),
      .drain4_ready  (),
      .drain5_valid  (1'b0),
      .drain5_tag    ('0),
      .drain5_data   ('0),
      .drain5_ready  (),
      .drain6_valid  (1'b0),
      .drain6_tag    ('0),
      .drain6_data   ('0),
      .drain6_ready  (),
      .drain7_valid  (1'b0),
      .drain7_tag    ('0),
      .drain7_data   ('0),
      .drain7_ready  (),
      .res_req       (1'b0),
      .res_addr      ('0),
      .res_ready     (),
      .res_valid     (),
      .res_data      (),
      .s_axi_awvalid (1'b0),
      .s_axi_awready (),
      .s_axi_awaddr  ('0),
      .s_axi_wvalid  (1'b0),
      .s_axi_wready  (),
      .s_axi_wdata   ('0),
      .s_axi_wstrb   ('0),
      .s_axi_bvalid  (),
      .s_axi_bready  (1'b0),
      .s_axi_bresp   (),
      .s_axi_arvalid (1'b0),
      .s_axi_arready (),
      .s_axi_araddr  ('0),
      .s_axi_rvalid  (),
      .s_axi_rready  (1'b0),
      .s_axi_rdata   (),
      .s_axi_rresp   (),
      .test_mode     (1'b1),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_tile
    psc_tile dut (
      .clk               (clk),
      .scan_en           (scan_en),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .drain_lane        ('0),
      .leaf_merge        ('0),
      .mid_slot_write    ('0),
      .mid_write_ptr     ('0),
      .mid_read_ptr      ('0),
      .mid_bypass        ('0),
      .mid_sum_mask      ('0),
      .root_slot_write   ('0),
      .root_write_ptr    ('0),
      .root_read_ptr     ('0),
      .root_bypass       ('0),
      .root_sum_mask     ('0),
      .bank_steer        ('0),
      .bank_load         ('0),
      .bank_forward_sum  ('0),
      .bank_forward_hist ('0),
      .bank_add          ('0),
      .bank_chain        ('0),
      .bank_zero         ('0),
      .bank_retire       ('0),
      .sram_rdata        ('0),
      .sram_wdata        ()
    );
  end

  // Expected chains, from the trace of the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $fatal(1, "no +length%0d", c);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) begin
        $fatal(1, "no +invert%0d", c);
      end
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", c, length[c]);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
  end

  // Pattern
  bit pattern [CHAINS][MAX_LENGTH+EXTRA];

  initial begin
    void'($urandom(7));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < MAX_LENGTH + EXTRA; k++) begin
        pattern[c][k] = $urandom_range(1);
      end
    end
  end

  // Shift clock of 4 ns
  initial begin
    clk = 0;
    forever #2 clk = !clk;
  end

  // Stimulus and check
  // Input bit k enters on edge k+1, so after edge k the chain's output shows
  // input bit k - length. Outputs are compared at the falling edge.
  int errors;
  int compared [CHAINS];

  initial begin
    errors = 0;
    scan_en = 1;
    scan_in = '0;
    #1;
    for (int k = 0; k < longest + EXTRA; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int first;
        first = k + 1 - length[c];
        if (first >= 0 && first < EXTRA) begin
          if (scan_out[c] !== (pattern[c][first] ^ invert[c])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d, edge %0d: scan_out %b, expected input bit %0d = %b", c, k + 1,
                       scan_out[c], first, pattern[c][first] ^ invert[c]);
            end
          end
          compared[c]++;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared", c, length[c],
               invert[c] ? "inverting" : "not inverting", compared[c]);
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
