`timescale 1ns / 1ps

// Self-checking top-level testbench of psc_top against the reference model
module psc_tb;

  import psc_pkg::*;
  import psc_model_pkg::*;
  import psc_tb_pkg::*;

  // Run options
  string test_name;
  int    seed;
  real   period_ns;
  int    high_ps;
  int    low_ps;
  int    cycle_limit;

  // Clocks; the SoC register clock is ours, and clk_reg_phase is its next state
  logic clk;
  logic soc_clk_reg;
  wire  clk_reg_phase = ~soc_clk_reg;

  // Design pins
  logic                    rst_n;
  logic                    cfg_rst_n;
  logic [PORTS-1:0]        drain_valid;
  logic [TAG_W-1:0]        drain_tag [PORTS];
  logic [VECTOR_W-1:0]     drain_data [PORTS];
  logic [PORTS-1:0]        drain_ready;
  logic                    res_req;
  logic [DEST_W-1:0]       res_addr;
  logic                    res_ready;
  logic                    res_valid;
  logic [VECTOR_W-1:0]     res_data;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [11:0]             s_axi_awaddr;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [11:0]             s_axi_araddr;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  psc_top dut (
    .clk            (clk),
    .clk_reg_phase  (clk_reg_phase),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .drain0_valid   (drain_valid[0]),
    .drain0_tag     (drain_tag[0]),
    .drain0_data    (drain_data[0]),
    .drain0_ready   (drain_ready[0]),
    .drain1_valid   (drain_valid[1]),
    .drain1_tag     (drain_tag[1]),
    .drain1_data    (drain_data[1]),
    .drain1_ready   (drain_ready[1]),
    .drain2_valid   (drain_valid[2]),
    .drain2_tag     (drain_tag[2]),
    .drain2_data    (drain_data[2]),
    .drain2_ready   (drain_ready[2]),
    .drain3_valid   (drain_valid[3]),
    .drain3_tag     (drain_tag[3]),
    .drain3_data    (drain_data[3]),
    .drain3_ready   (drain_ready[3]),
    .drain4_valid   (drain_valid[4]),
    .drain4_tag     (drain_tag[4]),
    .drain4_data    (drain_data[4]),
    .drain4_ready   (drain_ready[4]),
    .drain5_valid   (drain_valid[5]),
    .drain5_tag     (drain_tag[5]),
    .drain5_data    (drain_data[5]),
    .drain5_ready   (drain_ready[5]),
    .drain6_valid   (drain_valid[6]),
    .drain6_tag     (drain_tag[6]),
    .drain6_data    (drain_data[6]),
    .drain6_ready   (drain_ready[6]),
    .drain7_valid   (drain_valid[7]),
    .drain7_tag     (drain_tag[7]),
    .drain7_data    (drain_data[7]),
    .drain7_ready   (drain_ready[7]),
    .res_req        (res_req),
    .res_addr       (res_addr),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  psc_model model;

  // Options and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.6734;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    soc_clk_reg = 1'b0;
  end

  always @(posedge clk) begin
    soc_clk_reg <= ~soc_clk_reg;
  end

  //--------------------------------------------------------------------------
  // Failures

  int cycle;
  int errors;

  function automatic void fail(string check, string detail);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] %s edge %0d: %s", test_name, check, cycle, detail);
    end
  endfunction

  function automatic void report(string text);
    $display("NOTE [%s] edge %0d: %s", test_name, cycle, text);
  endfunction

  // Watchdog in simulated time, beside the edge limit in the engine
  initial begin
    #1ps;
    #(real'(cycle_limit + 200) * period_ns * 1ns);
    $display("BENCH FAIL watchdog: run %s still going at edge %0d", test_name, cycle);
    $finish;
  end

  //--------------------------------------------------------------------------
  // Cycle engine. One step is the falling edge before edge `cycle`: it samples
  // the outputs that edge will see, checks them, and drives the inputs that
  // it samples. Every pin changes here, so the tests never race the design.

  bit  register_edge;
  bit  after_register_edge;
  bit  judging;
  logic rst_n_next;
  logic cfg_rst_n_next;
  logic rst_n_seen;
  logic cfg_rst_n_seen;

  // Outputs as sampled for the coming edge
  logic [PORTS-1:0]    ready_now;
  logic                res_ready_now;
  logic                res_valid_now;
  logic [VECTOR_W-1:0] res_data_now;
  logic                awready_now;
  logic                wready_now;
  logic                bvalid_now;
  logic [1:0]          bresp_now;
  logic                arready_now;
  logic                rvalid_now;
  logic [31:0]         rdata_now;
  logic [1:0]          rresp_now;
  logic [38:0]         axi_outputs_before;
  bit                  axi_outputs_known;
  int                  axi_output_changes;

  function automatic void engine();
    cycle++;
    register_edge = clk_reg_phase;
    after_register_edge = soc_clk_reg;

    ready_now = drain_ready;
    res_ready_now = res_ready;
    res_valid_now = res_valid;
    res_data_now = res_data;
    awready_now = s_axi_awready;
    wready_now = s_axi_wready;
    bvalid_now = s_axi_bvalid;
    bresp_now = s_axi_bresp;
    arready_now = s_axi_arready;
    rvalid_now = s_axi_rvalid;
    rdata_now = s_axi_rdata;
    rresp_now = s_axi_rresp;

    check_register_timing();
    check_results();

    // Resets: the core pin on any step, the register pin after a register edge
    rst_n = rst_n_next;
    if (after_register_edge) begin
      cfg_rst_n = cfg_rst_n_next;
    end
    if (rst_n !== rst_n_seen) begin
      if (!rst_n) begin
        model.core_reset_low(cycle);
        results_at_core_reset();
      end else begin
        model.core_reset_high(cycle);
      end
      rst_n_seen = rst_n;
    end

    if (register_edge) begin
      register_port_edge();
    end

    drive_drains();
    drive_reads();
    model.observe(cycle, drain_valid, ready_now, res_ready_now);
    model.end_edge(cycle);
    check_counter_reads();

    if (after_register_edge) begin
      drive_register_port();
    end

    if (cycle >= cycle_limit) begin
      fail("watchdog", $sformatf("run did not finish within %0d edges", cycle_limit));
      finish_report();
    end
  endfunction

  event engine_done;

  always @(negedge clk) begin
    engine();
    -> engine_done;
  end

  task automatic step();
    @(engine_done);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // Step until the step just taken was a register edge
  task automatic to_register_edge();
    step();
    while (!register_edge) begin
      step();
    end
  endtask

  // AXI outputs may change only after a rising edge of the SoC register clock
  function automatic void check_register_timing();
    logic [38:0] outputs;
    outputs = {awready_now, wready_now, bvalid_now, bresp_now, arready_now, rvalid_now, rdata_now, rresp_now};
    if (judging && axi_outputs_known && outputs !== axi_outputs_before) begin
      axi_output_changes++;
      if (!after_register_edge) begin
        fail("register clock phase", $sformatf("AXI outputs changed from %h to %h after edge %0d, which is not a rising edge of the SoC register clock",
                                               axi_outputs_before, outputs, cycle - 1));
      end
    end
    if (judging && register_edge && awready_now !== wready_now) begin
      fail("AXI write ready", $sformatf("awready %b and wready %b differ", awready_now, wready_now));
    end
    axi_outputs_before = outputs;
    axi_outputs_known = judging;
  endfunction

  //--------------------------------------------------------------------------
  // Drain ports

  drain_queues drains;
  bit          drain_junk;
  int          drain_gap_percent;
  int          accepted_now;
  longint      accepted_total;
  int          last_accept_edge [PORTS];
  int          accept_edges [$];
  bit          record_accept_edges;

  function automatic vector_t random_vector();
    return stimulus::random_vector();
  endfunction

  function automatic vector_t unit_vector(int index);
    return stimulus::unit_vector(index);
  endfunction

  function automatic void drive_drains();
    drain_item_t item;
    bit have;
    bit go;
    bit legal;
    accepted_now = 0;
    for (int p = 0; p < PORTS; p++) begin
      legal = 1'b1;
      if (judging && ready_now[p] && !model.drain_ready_allowed(cycle, p)) begin
        fail("drain ready", $sformatf("drain%0d_ready high while it must be low (%s)", p, model.note));
        legal = 1'b0;
      end
      have = drains.due(p, cycle);
      go = have && (drain_gap_percent == 0 || ($urandom % 100) >= drain_gap_percent);
      if (go || (have && !drain_junk && !ready_now[p])) begin
        item = drains.head(p);
        drain_valid[p] = 1'b1;
        drain_tag[p] = item.tag;
        drain_data[p] = item.data;
        if (ready_now[p] === 1'b1) begin
          model.drain(cycle, p, drain_tag[p], drain_data[p], legal);
          drains.pop(p);
          accepted_now++;
          last_accept_edge[p] = cycle;
          if (record_accept_edges) begin
            accept_edges.push_back(cycle * PORTS + p);
          end
        end
      end else if (drain_junk) begin
        drain_valid[p] = ready_now[p] ? 1'b0 : 1'($urandom);
        drain_tag[p] = TAG_W'($urandom);
        drain_data[p] = {LANES{32'($urandom)}};
      end else begin
        drain_valid[p] = 1'b0;
      end
    end
    accepted_total += accepted_now;
  endfunction

  function automatic void send(int port, logic [TAG_W-1:0] tag, vector_t data, int not_before = 0);
    drains.push(port, tag, data, not_before);
  endfunction

  function automatic bit drains_empty();
    return drains.empty();
  endfunction

  function automatic void drop_drains();
    for (int p = 0; p < PORTS; p++) begin
      drains.drop(p);
    end
  endfunction

  function automatic logic [TAG_W-1:0] tag_for(int bank, int row, int alias_bits = 0);
    logic [TAG_W-1:0] tag;
    if (!stimulus::find_tag(model.registers, bank, row, alias_bits, tag)) begin
      fail("bench", $sformatf("no tag reaches bank %0d under BANK_MAP %h", bank, model.registers.bank_map));
    end
    return tag;
  endfunction

  task automatic wait_drains(int limit = 4000);
    int waited;
    waited = 0;
    while (!drains_empty() && waited < limit) begin
      step();
      waited++;
    end
    if (!drains_empty()) begin
      fail("drain progress", $sformatf("vectors still waiting after %0d edges, ready %b", limit, ready_now));
      drop_drains();
    end
  endtask

  //--------------------------------------------------------------------------
  // Result port

  localparam int RESULT_MUST = 0;
  localparam int RESULT_OPTIONAL = 1;
  localparam int RESULT_NEVER = 2;

  typedef struct {
    logic [DEST_W-1:0] address;
    int                not_before;
  } read_request_t;

  typedef struct {
    int                due;
    int                accept_edge;
    logic [DEST_W-1:0] address;
    vector_t           data;
    bit                known;
    int                kind;
  } result_expect_t;

  read_request_t  read_queue [$];
  result_expect_t result_queue [$];
  int             read_gap_percent;
  bit             read_junk;
  int             last_read_edge;
  int             read_edges [$];
  int             results_checked;

  function automatic void drive_reads();
    bit have;
    bit legal;
    vector_t data;
    bit known;
    legal = 1'b1;
    if (judging && res_ready_now && !model.res_ready_allowed(cycle)) begin
      fail("result ready", $sformatf("res_ready high while it must be low (%s)", model.note));
      legal = 1'b0;
    end
    have = read_queue.size() > 0 && read_queue[0].not_before <= cycle;
    if (have && (read_gap_percent == 0 || ($urandom % 100) >= read_gap_percent)) begin
      res_req = 1'b1;
      res_addr = read_queue[0].address;
      if (res_ready_now === 1'b1) begin
        known = model.read(cycle, int'(res_addr), legal, data);
        result_queue.push_back('{due: cycle + RESULT_LATENCY + 1, accept_edge: cycle, address: res_addr, data: data,
                                 known: known, kind: model.core_in_reset ? RESULT_NEVER : legal ? RESULT_MUST : RESULT_OPTIONAL});
        void'(read_queue.pop_front());
        last_read_edge = cycle;
        read_edges.push_back(cycle);
      end
    end else begin
      res_req = 1'b0;
      if (read_junk) begin
        res_addr = DEST_W'($urandom);
      end
    end
  endfunction

  // A read accepted on edge e shows on the outputs after edge e+6, so the
  // step before edge e+7 sees it
  function automatic void check_results();
    result_expect_t expected;
    bit due_now;
    due_now = result_queue.size() > 0 && result_queue[0].due == cycle;
    if (due_now) begin
      expected = result_queue.pop_front();
      case (expected.kind)
        RESULT_MUST: begin
          if (res_valid_now !== 1'b1) begin
            fail("result timing", $sformatf("read of bank %0d row %0d accepted at edge %0d gave no res_valid six edges later",
                                            expected.address[8:7], expected.address[6:0], expected.accept_edge));
          end else if (expected.known && res_data_now !== expected.data) begin
            fail("result data", $sformatf("read of bank %0d row %0d accepted at edge %0d: expected %h got %h",
                                          expected.address[8:7], expected.address[6:0], expected.accept_edge,
                                          expected.data, res_data_now));
          end
          results_checked++;
        end
        RESULT_NEVER: begin
          if (res_valid_now !== 1'b0) begin
            fail("result in reset", $sformatf("read accepted at edge %0d, in the core reset, returned data", expected.accept_edge));
          end
        end
        default: begin
        end
      endcase
    end else if (judging && res_valid_now !== 1'b0) begin
      fail("result timing", $sformatf("res_valid set at edge %0d with no read accepted six edges before", cycle - 1));
    end
    if (judging && res_valid_now === 1'b0 && res_data_now !== '0) begin
      fail("result idle", $sformatf("res_data %h while res_valid is low", res_data_now));
    end
    while (result_queue.size() > 0 && result_queue[0].due < cycle) begin
      void'(result_queue.pop_front());
    end
  endfunction

  // With rst_n first seen low on edge r, reads accepted on r-4 or later
  // return nothing
  function automatic void results_at_core_reset();
    foreach (result_queue[i]) begin
      if (result_queue[i].accept_edge >= cycle - 4) begin
        result_queue[i].kind = RESULT_NEVER;
      end
    end
  endfunction

  function automatic void read_row(int address, int not_before = 0);
    read_queue.push_back('{address: DEST_W'(address), not_before: not_before});
  endfunction

  task automatic wait_reads(int limit = 3000);
    int waited;
    waited = 0;
    while ((read_queue.size() > 0 || result_queue.size() > 0) && waited < limit) begin
      step();
      waited++;
    end
    if (read_queue.size() > 0 || result_queue.size() > 0) begin
      fail("result progress", $sformatf("%0d reads still waiting after %0d edges, res_ready %b",
                                        read_queue.size(), limit, res_ready_now));
      read_queue.delete();
    end
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master on the SoC register clock

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          id;
  } axi_request_t;

  typedef struct {
    bit          done;
    bit          discarded;
    logic [1:0]  response;
    logic [31:0] data;
    int          handshake_edge;
  } axi_result_t;

  typedef struct {
    int          counter;
    logic [31:0] value;
    int          handshake_edge;
    logic [11:0] address;
  } counter_read_t;

  localparam int CHANNEL_IDLE = 0;
  localparam int CHANNEL_ADDRESS = 1;
  localparam int CHANNEL_RESPONSE = 2;

  axi_request_t  write_requests [$];
  axi_request_t  read_requests [$];
  axi_result_t   axi_results [int];
  counter_read_t counter_reads [$];
  int            axi_next_id;
  bit            axi_ready_random;

  int            write_state;
  axi_request_t  write_current;
  int            write_handshake;
  logic [1:0]    write_expected;
  bit            write_seen;
  logic [1:0]    write_seen_response;
  bit            write_late;

  int            read_state;
  axi_request_t  read_current;
  int            read_handshake;
  logic [31:0]   read_expected;
  logic [1:0]    read_expected_response;
  int            read_kind;
  int            read_counter;
  bit            read_seen;
  logic [31:0]   read_seen_data;
  logic [1:0]    read_seen_response;
  bit            read_late;

  function automatic void finish_axi(int id, bit discarded, logic [1:0] response, logic [31:0] data, int handshake);
    axi_results[id] = '{done: 1'b1, discarded: discarded, response: response, data: data, handshake_edge: handshake};
  endfunction

  function automatic void register_port_edge();
    logic [31:0] data;
    logic [1:0] response;

    // Responses to transfers of earlier register edges. The edge after the
    // one where the register reset is first seen may still show the response
    // to a transfer that the reset discards.
    if (bvalid_now === 1'b1) begin
      if (write_state != CHANNEL_RESPONSE) begin
        if (judging && cycle != model.register_low_edge + 2) begin
          fail("AXI write response", "bvalid high with no write outstanding");
        end
      end else begin
        if (!write_seen) begin
          if (cycle != write_handshake + 2) begin
            fail("AXI write response", $sformatf("response to the write of %h at edge %0d came at edge %0d, not one register cycle later",
                                                 write_current.address, write_handshake, cycle));
          end
          if (bresp_now !== write_expected) begin
            fail("AXI write response", $sformatf("write of %h with data %h strobe %b: bresp expected %b got %b",
                                                 write_current.address, write_current.data, write_current.strobe,
                                                 write_expected, bresp_now));
          end
          write_seen = 1'b1;
          write_seen_response = bresp_now;
        end else if (bresp_now !== write_seen_response) begin
          fail("AXI write response", "bresp changed while bvalid was held");
        end
        if (s_axi_bready) begin
          finish_axi(write_current.id, 1'b0, bresp_now, '0, write_handshake);
          write_state = CHANNEL_IDLE;
        end
      end
    end else if (write_state == CHANNEL_RESPONSE) begin
      if (write_seen) begin
        fail("AXI write response", "bvalid fell before bready");
        write_state = CHANNEL_IDLE;
        finish_axi(write_current.id, 1'b1, 2'bxx, '0, write_handshake);
      end else if (cycle >= write_handshake + 2 && !write_late) begin
        fail("AXI write response", $sformatf("no response one register cycle after the write of %h at edge %0d",
                                             write_current.address, write_handshake));
        write_late = 1'b1;
      end
    end

    if (rvalid_now === 1'b1) begin
      if (read_state != CHANNEL_RESPONSE) begin
        if (judging && cycle != model.register_low_edge + 2) begin
          fail("AXI read response", "rvalid high with no read outstanding");
        end
      end else begin
        if (!read_seen) begin
          if (cycle != read_handshake + 2) begin
            fail("AXI read response", $sformatf("data for the read of %h at edge %0d came at edge %0d, not one register cycle later",
                                                read_current.address, read_handshake, cycle));
          end
          check_register_data(rdata_now, rresp_now);
          read_seen = 1'b1;
          read_seen_data = rdata_now;
          read_seen_response = rresp_now;
        end else if (rdata_now !== read_seen_data || rresp_now !== read_seen_response) begin
          fail("AXI read response", "rdata or rresp changed while rvalid was held");
        end
        if (s_axi_rready) begin
          finish_axi(read_current.id, 1'b0, rresp_now, rdata_now, read_handshake);
          read_state = CHANNEL_IDLE;
        end
      end
    end else if (read_state == CHANNEL_RESPONSE) begin
      if (read_seen) begin
        fail("AXI read response", "rvalid fell before rready");
        read_state = CHANNEL_IDLE;
        finish_axi(read_current.id, 1'b1, 2'bxx, '0, read_handshake);
      end else if (cycle >= read_handshake + 2 && !read_late) begin
        fail("AXI read response", $sformatf("no data one register cycle after the read of %h at edge %0d",
                                            read_current.address, read_handshake));
        read_late = 1'b1;
      end
    end

    // Register reset, seen on this register edge
    if (cfg_rst_n !== cfg_rst_n_seen) begin
      if (!cfg_rst_n) begin
        model.register_reset_low(cycle);
        if (write_state == CHANNEL_RESPONSE) begin
          finish_axi(write_current.id, 1'b1, 2'bxx, '0, write_handshake);
          write_state = CHANNEL_IDLE;
        end
        if (read_state == CHANNEL_RESPONSE) begin
          finish_axi(read_current.id, 1'b1, 2'bxx, '0, read_handshake);
          read_state = CHANNEL_IDLE;
        end
      end else begin
        model.register_reset_high(cycle);
      end
      cfg_rst_n_seen = cfg_rst_n;
    end

    // Transfers on this edge; a read sees the value from before a write
    if (s_axi_arvalid && arready_now === 1'b1) begin
      if (judging && !model.register_port_open(cycle)) begin
        fail("AXI in reset", $sformatf("read of %h accepted in the register reset", read_current.address));
      end
      if (rvalid_now === 1'b1) begin
        fail("AXI read accept", "read accepted while read data was waiting");
      end
      if (cycle == model.register_low_edge) begin
        finish_axi(read_current.id, 1'b1, 2'bxx, '0, cycle);
        read_state = CHANNEL_IDLE;
      end else begin
        model.register_read(cycle, read_current.address, data, response, read_kind, read_counter);
        read_expected = data;
        read_expected_response = response;
        read_handshake = cycle;
        read_seen = 1'b0;
        read_late = 1'b0;
        read_state = CHANNEL_RESPONSE;
      end
    end

    if (s_axi_awvalid && s_axi_wvalid && awready_now === 1'b1 && wready_now === 1'b1) begin
      if (judging && !model.register_port_open(cycle)) begin
        fail("AXI in reset", $sformatf("write of %h accepted in the register reset", write_current.address));
      end
      if (bvalid_now === 1'b1) begin
        fail("AXI write accept", "write accepted while a write response was waiting");
      end
      if (cycle == model.register_low_edge) begin
        finish_axi(write_current.id, 1'b1, 2'bxx, '0, cycle);
        write_state = CHANNEL_IDLE;
      end else begin
        write_expected = model.write(cycle, write_current.address, write_current.data, write_current.strobe);
        write_handshake = cycle;
        write_seen = 1'b0;
        write_late = 1'b0;
        write_state = CHANNEL_RESPONSE;
      end
    end
  endfunction

  function automatic void check_register_data(logic [31:0] data, logic [1:0] response);
    if (response !== read_expected_response) begin
      fail("AXI read response", $sformatf("read of %h: rresp expected %b got %b", read_current.address, read_expected_response, response));
    end
    case (read_kind)
      READ_BUSY: begin
        if (!model.busy_ok(read_handshake, data)) begin
          fail("CLEAR.BUSY", $sformatf("read at edge %0d returned %h (%s)", read_handshake, data, model.note));
        end
      end
      READ_COUNTER: begin
        counter_reads.push_back('{counter: read_counter, value: data, handshake_edge: read_handshake, address: read_current.address});
      end
      default: begin
        if (data !== read_expected) begin
          fail("register value", $sformatf("read of %h at edge %0d: expected %h got %h", read_current.address, read_handshake,
                                           read_expected, data));
        end
      end
    endcase
  endfunction

  // Counts are judged once the model has the counts of the return edge
  function automatic void check_counter_reads();
    while (counter_reads.size() > 0) begin
      counter_read_t entry;
      entry = counter_reads.pop_front();
      if (!model.counter_ok(entry.counter, entry.value, entry.handshake_edge)) begin
        fail("counter", $sformatf("read of %h at edge %0d returned %0d (%s)", entry.address, entry.handshake_edge,
                                  entry.value, model.note));
      end
    end
  endfunction

  function automatic void drive_register_port();
    // Transfers of the last register edge end their address phase
    if (write_state != CHANNEL_ADDRESS) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (read_state != CHANNEL_ADDRESS) begin
      s_axi_arvalid = 1'b0;
    end

    if (write_state == CHANNEL_IDLE && write_requests.size() > 0) begin
      write_current = write_requests.pop_front();
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_awaddr = write_current.address;
      s_axi_wdata = write_current.data;
      s_axi_wstrb = write_current.strobe;
      write_state = CHANNEL_ADDRESS;
    end
    if (read_state == CHANNEL_IDLE && read_requests.size() > 0) begin
      read_current = read_requests.pop_front();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_current.address;
      read_state = CHANNEL_ADDRESS;
    end

    s_axi_bready = axi_ready_random ? 1'($urandom) : 1'b1;
    s_axi_rready = axi_ready_random ? 1'($urandom) : 1'b1;
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_next_id++;
    write_requests.push_back('{address: address, data: data, strobe: strobe, id: axi_next_id});
    return axi_next_id;
  endfunction

  function automatic int post_read(logic [11:0] address);
    axi_next_id++;
    read_requests.push_back('{address: address, data: '0, strobe: '0, id: axi_next_id});
    return axi_next_id;
  endfunction

  function automatic bit axi_done(int id);
    return axi_results.exists(id) && axi_results[id].done;
  endfunction

  task automatic wait_axi(int id, int limit = 400);
    int waited;
    waited = 0;
    while (!axi_done(id) && waited < limit) begin
      step();
      waited++;
    end
    if (!axi_done(id)) begin
      fail("AXI progress", $sformatf("register access %0d not complete after %0d edges", id, limit));
      finish_axi(id, 1'b1, 2'bxx, '0, -1);
      write_requests.delete();
      read_requests.delete();
      write_state = CHANNEL_IDLE;
      read_state = CHANNEL_IDLE;
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = post_write(address, data, strobe);
    wait_axi(id);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = post_read(address);
    wait_axi(id);
    data = axi_results[id].data;
  endtask

  task automatic check_all_registers();
    logic [31:0] value;
    logic [11:0] addresses [12] = '{REG_ID, REG_CTRL, REG_PORT_ENABLE, REG_BANK_MAP, REG_BANK_BASE0, REG_BANK_BASE1,
                                    REG_BANK_BASE2, REG_BANK_BASE3, REG_CLEAR, REG_ACCEPT_COUNT, REG_READ_COUNT,
                                    REG_STALL_COUNT};
    foreach (addresses[i]) begin
      register_read(addresses[i], value);
    end
  endtask

  //--------------------------------------------------------------------------
  // Common sequences

  task automatic set_core_reset(bit asserted);
    rst_n_next = !asserted;
  endtask

  task automatic set_register_reset(bit asserted);
    cfg_rst_n_next = !asserted;
  endtask

  // Both resets are first seen high on the same register edge
  task automatic release_resets_together();
    to_register_edge();
    cfg_rst_n_next = 1'b1;
    step();
    rst_n_next = 1'b1;
    step();
  endtask

  // Power-up: both resets from time zero, released on one edge, then a clear
  task automatic start_up();
    int duration;

    rst_n_next = 1'b0;
    cfg_rst_n_next = 1'b0;
    steps(8);
    judging = 1'b1;
    release_resets_together();
    steps(4);
    clear_idle_block(duration);
  endtask

  task automatic wait_clear(int limit = 60);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(REG_CLEAR, value);
      polls++;
    end while (value[0] === 1'b1 && polls < limit);
    if (value[0] !== 1'b0) begin
      fail("clear progress", $sformatf("CLEAR.BUSY still set after %0d polls", polls));
    end
  endtask

  task automatic clear_rows();
    register_write(REG_CLEAR, 32'h1);
    wait_clear();
  endtask

  // Clear on an idle block: BUSY falls and every ready that the enables
  // allow rises within CLEAR_IDLE_EDGES of the write, and none of them
  // changes again while we watch. A second START may be written meanwhile.
  task automatic clear_idle_block(output int duration, input int second_start = 0, input int watch = 200);
    logic [PORTS:0] expected;
    logic [PORTS:0] now;
    logic [PORTS:0] risen;
    int id;
    int busy_id;
    int write_edge;
    int drops;
    int first_drop;

    wait_idle();
    expected = {1'b1, model.registers.enable ? model.registers.port_enable : 8'h00};
    id = post_write(REG_CLEAR, 32'h1);
    wait_axi(id);
    write_edge = axi_results[id].handshake_edge;

    // Readies and BUSY polls
    risen = '0;
    drops = 0;
    first_drop = -1;
    duration = -1;
    busy_id = -1;
    while (cycle < write_edge + CLEAR_IDLE_EDGES + watch) begin
      step();
      if (second_start > 0 && cycle == write_edge + second_start) begin
        void'(post_write(REG_CLEAR, 32'h1));
      end
      // The slave takes a read one register cycle after it is offered
      if (cycle == write_edge + CLEAR_IDLE_EDGES - 2) begin
        busy_id = post_read(REG_CLEAR);
      end else if (cycle > write_edge + CLEAR_IDLE_EDGES && cycle % 24 == 0) begin
        void'(post_read(REG_CLEAR));
      end
      if (cycle >= write_edge + 4) begin
        now = {res_ready_now, ready_now} & expected;
        if ((risen & ~now) != '0) begin
          drops++;
          if (first_drop < 0) begin
            first_drop = cycle - 1;
          end
        end
        risen = risen | now;
        if (duration < 0 && risen == expected) begin
          duration = cycle - 1 - write_edge;
        end
      end
    end

    if (duration < 0 || duration > CLEAR_IDLE_EDGES) begin
      fail("clear duration", $sformatf("clear written at register edge %0d on an idle block: readies %b of %b up %0d edges later, not within %0d",
                                       write_edge, risen, expected, cycle - write_edge, CLEAR_IDLE_EDGES));
    end
    if (drops > 0) begin
      fail("clear duration", $sformatf("readies fell again at edge %0d, %0d times in all, after the clear written at edge %0d",
                                       first_drop, drops, write_edge));
    end
    wait_axi(busy_id);
    if (axi_results[busy_id].handshake_edge <= write_edge + CLEAR_IDLE_EDGES
        || axi_results[busy_id].handshake_edge > write_edge + CLEAR_IDLE_EDGES + 6) begin
      fail("case not reached", $sformatf("BUSY read planned for edge %0d was accepted at %0d", write_edge + CLEAR_IDLE_EDGES + 2,
                                         axi_results[busy_id].handshake_edge));
    end else if (axi_results[busy_id].data[0] !== 1'b0) begin
      fail("clear duration", $sformatf("BUSY read 1 at edge %0d, after the clear written at edge %0d", axi_results[busy_id].handshake_edge,
                                       write_edge));
    end
  endtask

  task automatic configure(logic [7:0] bank_map, logic [3:0][6:0] bank_base, logic [7:0] port_enable = 8'hFF,
                           bit enable = 1'b1);
    register_write(REG_BANK_MAP, {24'h0, bank_map});
    for (int b = 0; b < BANKS; b++) begin
      register_write(REG_BANK_BASE0 + 12'(4 * b), {25'h0, bank_base[b]});
    end
    register_write(REG_PORT_ENABLE, {24'h0, port_enable});
    register_write(REG_CTRL, {31'h0, enable});
    steps(2);
  endtask

  function automatic logic [3:0][6:0] random_bases();
    logic [3:0][6:0] value;
    for (int b = 0; b < BANKS; b++) begin
      value[b] = 7'($urandom);
    end
    return value;
  endfunction

  function automatic logic [7:0] random_permutation();
    int order [4] = '{0, 1, 2, 3};
    logic [7:0] value;
    order.shuffle();
    for (int t = 0; t < BANKS; t++) begin
      value[2*t +: 2] = 2'(order[t]);
    end
    return value;
  endfunction

  // The tree is empty once res_ready has been high for a few edges
  task automatic wait_idle(int limit = 2000);
    int quiet;
    int waited;
    wait_drains();
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      step();
      waited++;
      quiet = res_ready_now ? quiet + 1 : 0;
    end
    if (quiet < 16) begin
      fail("idle", $sformatf("res_ready not steady within %0d edges", limit));
    end
  endtask

  // Every row touched since the last read-back is read and compared
  task automatic read_back();
    int count;
    wait_idle();
    count = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (model.row_touched[i]) begin
        read_row(i);
        model.row_touched[i] = 1'b0;
        count++;
      end
    end
    wait_reads();
    report($sformatf("read back %0d rows", count));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    steps(4);
    register_read(REG_ACCEPT_COUNT, value);
    register_read(REG_READ_COUNT, value);
    register_read(REG_STALL_COUNT, value);
    if (!model.count_exact[COUNT_STALL]) begin
      report("STALL_COUNT left unchecked: a stall met an enable change or a reset edge");
    end
  endtask

  task automatic finish_run();
    read_back();
    check_counters();
    finish_report();
  endtask

  function automatic void finish_report();
    $display("FIGURE cycles %0d", cycle);
    report($sformatf("%0d results checked, %0d vectors accepted, %0d AXI output changes seen", results_checked,
                     accepted_total, axi_output_changes));
    if (errors > 0) begin
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Runs

  `include "psc_tb_runs.svh"

  initial begin
    model = new();
    drains = new();
    cycle = 0;
    errors = 0;
    judging = 1'b0;
    cycle_limit = 12000;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_n_next = 1'b0;
    cfg_rst_n_next = 1'b0;
    rst_n_seen = 1'b1;
    cfg_rst_n_seen = 1'b1;
    drain_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      drain_tag[p] = '0;
      drain_data[p] = '0;
      last_accept_edge[p] = -1;
    end
    res_req = 1'b0;
    res_addr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drain_junk = 1'b0;
    drain_gap_percent = 0;
    read_gap_percent = 0;
    read_junk = 1'b0;
    axi_ready_random = 1'b0;
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    axi_next_id = 0;
    accepted_total = 0;
    results_checked = 0;
    record_accept_edges = 1'b0;
    axi_outputs_known = 1'b0;
    axi_output_changes = 0;
    last_read_edge = -1;
    void'($urandom(seed));

    case (test_name)
      "workload": run_workload();
      "distinct": run_distinct();
      "hazard": run_hazard();
      "window": run_window();
      "resets": run_resets();
      "latency": run_latency();
      "ordering": run_ordering();
      "counters": run_counters();
      "registers": run_registers();
      "random": run_random();
      default: begin
        fail("bench", $sformatf("unknown run %s", test_name));
        finish_report();
      end
    endcase
  end

endmodule
