// AXI4-Lite edges of the register port, judged at the pins of psc_top
module psc_axil_check (
  input logic        clk,
  input logic        clk_reg_phase,
  input logic        cfg_rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int MESSAGE_LIMIT = 20;

  string run_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      run_name = $sformatf("%s seed %0d", run_name, seed);
    end
  end

  // Edges numbered as the bench numbers them, from its falling-edge steps
  int edge_number;

  always @(negedge clk) begin
    edge_number++;
  end

  // Counts
  int register_edges;
  int writes;
  int reads;
  int write_responses;
  int read_responses;
  int same_edge_pairs;
  int same_register_pairs;
  int changing_pairs;
  int writes_offered;
  int reads_offered;
  int failures;

  function automatic void flag(string rule, string detail);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $error("AXI CHECK FAIL [%s] %s at edge %0d: %s", run_name, rule, edge_number, detail);
    end
  endfunction

  // Register map by word address
  function automatic bit write_allowed(logic [9:0] word);
    return word >= 10'h001 && word <= 10'h008;
  endfunction

  function automatic bit read_allowed(logic [9:0] word);
    return word <= 10'h008 || (word >= 10'h00C && word <= 10'h00E);
  endfunction

  // CTRL, PORT_ENABLE, BANK_MAP and BANK_BASE0 to BANK_BASE3 read back what
  // was written. ID, CLEAR and the counters are judged by the bench itself.
  function automatic bit shadowed(logic [9:0] word);
    return word >= 10'h001 && word <= 10'h007;
  endfunction

  function automatic logic [7:0] field_mask(logic [9:0] word);
    case (word)
      10'h001: return 8'h01;
      10'h002: return 8'hFF;
      10'h003: return 8'hFF;
      default: return 8'h7F;
    endcase
  endfunction

  logic [7:0] shadow [1:7];

  function automatic void reset_shadow();
    for (int word = 1; word <= 7; word++) begin
      shadow[word] = 8'h00;
    end
    shadow[3] = 8'hE4;
  endfunction

  // Register edges. The block registers clk_reg_phase on every edge and its
  // divider takes the complement of that copy one edge later, so clk_reg
  // rises on edge n exactly when the phase was high at edge n-2 and low at
  // edge n-1. We take it from the two samples rather than from the SoC's
  // clock, so that a stopped phase is followed as the block follows it.
  logic phase_1;
  logic phase_2;
  int   phase_samples;
  bit   register_edge;
  bit   previous_register_edge;

  // Outputs at the previous edge
  function automatic string show(logic [40:0] outputs);
    return $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rdata %h rresp %b",
                     outputs[40], outputs[39], outputs[38], outputs[37:36], outputs[35], outputs[34],
                     outputs[33:2], outputs[1:0]);
  endfunction

  logic [40:0] outputs_before;
  logic [40:0] outputs_now;
  bit          outputs_before_judged;

  // Pins at the previous register edge
  bit          have_previous;
  logic        cfg_rst_n_before;
  logic        awvalid_before;
  logic        awready_before;
  logic [11:0] awaddr_before;
  logic        wvalid_before;
  logic        wready_before;
  logic [31:0] wdata_before;
  logic [3:0]  wstrb_before;
  logic        bvalid_before;
  logic        bready_before;
  logic [1:0]  bresp_before;
  logic        arvalid_before;
  logic        arready_before;
  logic [11:0] araddr_before;
  logic        rvalid_before;
  logic        rready_before;
  logic [1:0]  rresp_before;
  logic [31:0] rdata_before;

  // Outputs expected at this register edge, from the previous one
  bit          expect_known;
  logic        expect_write_ready;
  logic        expect_read_ready;
  logic        expect_bvalid;
  logic [1:0]  expect_bresp;
  logic        expect_rvalid;
  logic [1:0]  expect_rresp;
  logic [31:0] expect_rdata;
  bit          expect_rdata_known;

  always @(posedge clk) begin
    bit functional;
    bit reset_seen;
    bit port_open;
    bit write_handshake;
    bit read_handshake;
    logic [9:0] write_word;
    logic [9:0] read_word;

    functional = test_mode === 1'b0 && scan_en === 1'b0;
    register_edge = phase_samples >= 2 && phase_2 === 1'b1 && phase_1 === 1'b0;
    outputs_now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rdata, s_axi_rresp};

    if (!functional) begin
      expect_known = 1'b0;
      have_previous = 1'b0;
    end

    // Outputs move only just after a register edge
    if (expect_known && outputs_before_judged && !previous_register_edge && outputs_now !== outputs_before) begin
      flag("register clock", $sformatf("outputs changed after edge %0d, which is not a register edge, from %s to %s",
                                       edge_number - 1, show(outputs_before), show(outputs_now)));
    end
    if (expect_known && s_axi_awready !== s_axi_wready) begin
      flag("write readies", $sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    end

    if (functional && register_edge) begin
      reset_seen = have_previous && cfg_rst_n_before === 1'b0;
      port_open = have_previous && cfg_rst_n_before === 1'b1;
      write_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      read_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      write_word = s_axi_awaddr[11:2];
      read_word = s_axi_araddr[11:2];

      if (s_axi_awvalid === 1'b1 || s_axi_wvalid === 1'b1) begin
        writes_offered++;
      end
      if (s_axi_arvalid === 1'b1) begin
        reads_offered++;
      end

      // Responses in the register reset
      if (reset_seen && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        flag("response in reset", $sformatf("bvalid %b rvalid %b after a register edge with cfg_rst_n low", s_axi_bvalid,
                                            s_axi_rvalid));
      end

      if (expect_known) begin
        register_edges++;

        // Readies and responses expected from the previous register edge
        if (s_axi_awready !== expect_write_ready || s_axi_wready !== expect_write_ready) begin
          flag("write ready", $sformatf("awready %b wready %b, expected %b", s_axi_awready, s_axi_wready, expect_write_ready));
        end
        if (s_axi_arready !== expect_read_ready) begin
          flag("read ready", $sformatf("arready %b, expected %b", s_axi_arready, expect_read_ready));
        end
        if (s_axi_bvalid !== expect_bvalid) begin
          flag("write response", $sformatf("bvalid %b, expected %b", s_axi_bvalid, expect_bvalid));
        end else if (expect_bvalid && s_axi_bresp !== expect_bresp) begin
          flag("write response", $sformatf("bresp %b, expected %b", s_axi_bresp, expect_bresp));
        end
        if (s_axi_rvalid !== expect_rvalid) begin
          flag("read response", $sformatf("rvalid %b, expected %b", s_axi_rvalid, expect_rvalid));
        end else if (expect_rvalid && s_axi_rresp !== expect_rresp) begin
          flag("read response", $sformatf("rresp %b, expected %b", s_axi_rresp, expect_rresp));
        end else if (expect_rvalid && expect_rdata_known && s_axi_rdata !== expect_rdata) begin
          flag("read data", $sformatf("rdata %h, expected %h", s_axi_rdata, expect_rdata));
        end

        // Protocol rules across two register edges with the reset pin high
        if (cfg_rst_n_before === 1'b1 && cfg_rst_n === 1'b1) begin
          if (bvalid_before === 1'b1 && bready_before !== 1'b1
              && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_before)) begin
            flag("write response held", "bvalid fell or bresp changed before bready");
          end
          if (rvalid_before === 1'b1 && rready_before !== 1'b1
              && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_before || s_axi_rdata !== rdata_before)) begin
            flag("read response held", "rvalid fell or rdata or rresp changed before rready");
          end
          if (awvalid_before === 1'b1 && awready_before !== 1'b1
              && (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== awaddr_before)) begin
            flag("master write address held", "awvalid fell or awaddr changed before awready");
          end
          if (wvalid_before === 1'b1 && wready_before !== 1'b1
              && (s_axi_wvalid !== 1'b1 || s_axi_wdata !== wdata_before || s_axi_wstrb !== wstrb_before)) begin
            flag("master write data held", "wvalid fell or wdata or wstrb changed before wready");
          end
          if (arvalid_before === 1'b1 && arready_before !== 1'b1
              && (s_axi_arvalid !== 1'b1 || s_axi_araddr !== araddr_before)) begin
            flag("master read address held", "arvalid fell or araddr changed before arready");
          end
        end

        if (write_handshake) begin
          writes++;
        end
        if (read_handshake) begin
          reads++;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
          write_responses++;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
          read_responses++;
        end
        if (write_handshake && read_handshake) begin
          same_edge_pairs++;
          if (write_word == read_word) begin
            same_register_pairs++;
            if (shadowed(write_word) && s_axi_wstrb[0] === 1'b1
                && (s_axi_wdata[7:0] & field_mask(write_word)) != shadow[write_word[2:0]]) begin
              changing_pairs++;
            end
          end
        end
      end

      // Outputs after this edge. A ready rises one register cycle after its
      // valids, so the handshake is on the second register edge that sees
      // them. The registered reset gates the readies and the responses at
      // once.
      if (reset_seen) begin
        expect_write_ready = 1'b0;
        expect_read_ready = 1'b0;
        expect_bvalid = 1'b0;
        expect_rvalid = 1'b0;
        expect_rdata_known = 1'b0;
        reset_shadow();
        expect_known = 1'b1;
      end else if (port_open && expect_known) begin
        expect_write_ready = cfg_rst_n === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1
                             && s_axi_bvalid === 1'b0 && s_axi_awready === 1'b0;
        expect_read_ready = cfg_rst_n === 1'b1 && s_axi_arvalid === 1'b1 && s_axi_rvalid === 1'b0
                            && s_axi_arready === 1'b0;

        if (write_handshake) begin
          expect_bvalid = 1'b1;
          expect_bresp = write_allowed(write_word) ? OKAY : SLVERR;
        end else begin
          expect_bvalid = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
          expect_bresp = s_axi_bresp;
        end

        // A read on the edge of a write returns the value from before it
        if (read_handshake) begin
          expect_rvalid = 1'b1;
          expect_rresp = read_allowed(read_word) ? OKAY : SLVERR;
          expect_rdata_known = !read_allowed(read_word) || shadowed(read_word);
          if (!read_allowed(read_word)) begin
            expect_rdata = '0;
          end else if (shadowed(read_word)) begin
            expect_rdata = {24'h0, shadow[read_word[2:0]]};
          end
        end else begin
          expect_rvalid = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
          expect_rresp = s_axi_rresp;
          expect_rdata = s_axi_rdata;
          expect_rdata_known = 1'b1;
        end

        if (cfg_rst_n !== 1'b1) begin
          expect_bvalid = 1'b0;
          expect_rvalid = 1'b0;
        end

        if (write_handshake && s_axi_wstrb[0] === 1'b1 && shadowed(write_word)) begin
          shadow[write_word[2:0]] = s_axi_wdata[7:0] & field_mask(write_word);
        end
      end else begin
        expect_known = 1'b0;
      end

      have_previous = 1'b1;
      cfg_rst_n_before = cfg_rst_n;
      awvalid_before = s_axi_awvalid;
      awready_before = s_axi_awready;
      awaddr_before = s_axi_awaddr;
      wvalid_before = s_axi_wvalid;
      wready_before = s_axi_wready;
      wdata_before = s_axi_wdata;
      wstrb_before = s_axi_wstrb;
      bvalid_before = s_axi_bvalid;
      bready_before = s_axi_bready;
      bresp_before = s_axi_bresp;
      arvalid_before = s_axi_arvalid;
      arready_before = s_axi_arready;
      araddr_before = s_axi_araddr;
      rvalid_before = s_axi_rvalid;
      rready_before = s_axi_rready;
      rresp_before = s_axi_rresp;
      rdata_before = s_axi_rdata;
    end

    outputs_before = outputs_now;
    outputs_before_judged = expect_known;
    previous_register_edge = register_edge;
    phase_2 = phase_1;
    phase_1 = clk_reg_phase;
    if (phase_samples < 2) begin
      phase_samples++;
    end
  end

  // Counts of the run. A run that offered transfers and saw none of them
  // judged has checked nothing, which fails as well.
  final begin
    $display("AXI CHECK [%s] %0d register edges judged, %0d writes, %0d reads, %0d write responses, %0d read responses, %0d reads on the edge of a write (%0d of the same register, %0d changing it), %0d failures",
             run_name, register_edges, writes, reads, write_responses, read_responses, same_edge_pairs,
             same_register_pairs, changing_pairs, failures);
    if (writes_offered > 0 && writes == 0) begin
      $error("AXI CHECK FAIL [%s] the run offered writes and none was judged", run_name);
    end
    if (reads_offered > 0 && reads == 0) begin
      $error("AXI CHECK FAIL [%s] the run offered reads and none was judged", run_name);
    end
  end

endmodule

// Bound to the bench's nets on the pins of dut. The design itself takes no
// bound module, so that every run holds the same design as synthesis.
bind psc_tb psc_axil_check u_axil_check (
  .clk           (clk),
  .clk_reg_phase (clk_reg_phase),
  .cfg_rst_n     (cfg_rst_n),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .s_axi_awvalid (s_axi_awvalid),
  .s_axi_awready (s_axi_awready),
  .s_axi_awaddr  (s_axi_awaddr),
  .s_axi_wvalid  (s_axi_wvalid),
  .s_axi_wready  (s_axi_wready),
  .s_axi_wdata   (s_axi_wdata),
  .s_axi_wstrb   (s_axi_wstrb),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bready  (s_axi_bready),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arvalid (s_axi_arvalid),
  .s_axi_arready (s_axi_arready),
  .s_axi_araddr  (s_axi_araddr),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rready  (s_axi_rready),
  .s_axi_rdata   (s_axi_rdata),
  .s_axi_rresp   (s_axi_rresp)
);
