// Scan shift through every chain of the routed tile
module scan_shift_tb;
  import psc_pkg::*;

  localparam int MAX_LENGTH = 1200;
  localparam int EXTRA = 128;

  logic                   clk;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  // Functional inputs are held low, since every flop takes its scan input and
  // every clock gate is open while scan_en is high.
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

  // Expected chains, from the trace of the netlist
  int length [TILE_CHAINS];
  bit invert [TILE_CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < TILE_CHAINS; c++) begin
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
  bit pattern [TILE_CHAINS][MAX_LENGTH+EXTRA];

  initial begin
    void'($urandom(7));
    for (int c = 0; c < TILE_CHAINS; c++) begin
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
  int compared [TILE_CHAINS];

  initial begin
    errors = 0;
    scan_en = 1;
    scan_in = '0;
    #1;
    for (int k = 0; k < longest + EXTRA; k++) begin
      for (int c = 0; c < TILE_CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < TILE_CHAINS; c++) begin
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

    for (int c = 0; c < TILE_CHAINS; c++) begin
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
