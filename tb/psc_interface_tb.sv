`timescale 1ns / 1ps

// Interface figures of psc_top at its pins, one case a run (+case=NAME)
module psc_interface_tb;

  import psc_pkg::*;

  localparam int DESTINATIONS = BANKS * ROWS;
  localparam int EDGE_LIMIT = 30000;

  // Rows from here up are kept out of generated traffic in the reset and
  // clear cases, for the reads that those cases hold high
  localparam int RESERVED_ROW = 120;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h008;
  localparam logic [11:0] REG_BANK_MAP = 12'h00C;
  localparam logic [11:0] REG_BANK_BASE0 = 12'h010;
  localparam logic [11:0] REG_CLEAR = 12'h020;

  localparam logic [7:0]      BANK_MAP_RESET = 8'hE4;
  localparam logic [7:0]      OTHER_MAP = 8'h93;
  localparam logic [3:0][6:0] OTHER_BASES = {7'd37, 7'd99, 7'd64, 7'd11};

  typedef logic [VECTOR_W-1:0] vector_t;

  // Clocks, with clk_reg_phase the next state of our SoC register clock
  logic clk = 1'b0;
  logic soc_clk_reg = 1'b0;
  wire  clk_reg_phase = ~soc_clk_reg;

  initial begin
    forever begin
      #0.336;
      clk = 1'b1;
      #0.337;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    soc_clk_reg <= ~soc_clk_reg;
  end

  // Design pins
  logic                   rst_n;
  logic                   cfg_rst_n;
  logic [PORTS-1:0]       drain_valid;
  logic [TAG_W-1:0]       drain_tag [PORTS];
  vector_t                drain_data [PORTS];
  logic [PORTS-1:0]       drain_ready;
  logic                   res_req;
  logic [DEST_W-1:0]      res_addr;
  logic                   res_ready;
  logic                   res_valid;
  vector_t                res_data;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  //--------------------------------------------------------------------------
  // Reporting

  string case_name;
  string label;
  int    seed;
  int    errors;
  int    current_edge;
  int    rows_checked;

  function automatic void fail(string check, string detail);
    errors++;
    if (errors <= 30) begin
      $error("INTERFACE FAIL [%s] %s at edge %0d: %s", label, check, current_edge, detail);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE [%s] edge %0d: %s", label, current_edge, text);
  endfunction

  // One figure a line, its value a single word
  function automatic void figure(string name, string value);
    $display("FIGURE %s_%s %s", label, name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    figure(name, $sformatf("%0d", value));
  endfunction

  function automatic void finish();
    if (errors == 0) begin
      $display("INTERFACE PASS [%s] %0d edges, %0d rows checked", label, current_edge, rows_checked);
    end else begin
      $display("INTERFACE FAIL [%s] %0d failures", label, errors);
    end
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Edge engine. One step is the falling edge before edge current_edge: it
  // samples the outputs that the edge will see and drives the inputs that it
  // samples, so every transfer is known at the step of its own edge.

  bit   register_edge;
  bit   after_register_edge;
  bit   judging;
  event stepped;

  logic [PORTS-1:0] ready_now;
  logic             res_ready_now;
  logic             res_valid_now;
  vector_t          res_data_now;
  logic             awready_now;
  logic             wready_now;
  logic             bvalid_now;
  logic [1:0]       bresp_now;
  logic             arready_now;
  logic             rvalid_now;
  logic [31:0]      rdata_now;
  logic [1:0]       rresp_now;

  // Pin history by edge
  logic [PORTS-1:0] ready_at [int];
  logic             res_ready_at [int];
  int               transfers_at [int];
  int               read_at [int];

  function automatic void engine();
    current_edge++;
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
    ready_at[current_edge] = ready_now;
    res_ready_at[current_edge] = res_ready_now;

    check_results();
    drive_resets();
    register_port();
    drive_drains();
    drive_reads();

    if (current_edge >= EDGE_LIMIT) begin
      fail("watchdog", $sformatf("case %s still running at edge %0d", case_name, current_edge));
      finish();
    end
  endfunction

  // The engine draws the traffic, so its own process takes the seed
  bit seeded = 1'b0;

  always @(negedge clk) begin
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end
    engine();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic step_to(int edge_number);
    while (current_edge < edge_number) begin
      step();
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets. The core pin may change on any step, the register pin only on
  // the step after a register edge, so that it is synchronous to clk_reg.

  logic rst_n_next;
  logic cfg_rst_n_next;
  logic rst_n_seen;
  logic cfg_rst_n_seen;
  int   core_low_edge;
  int   core_high_edge;
  int   register_low_edge;
  int   register_high_edge;

  function automatic void drive_resets();
    rst_n = rst_n_next;
    if (after_register_edge) begin
      cfg_rst_n = cfg_rst_n_next;
    end
    if (rst_n !== rst_n_seen) begin
      if (rst_n === 1'b0) begin
        core_low_edge = current_edge;
        results_at_core_reset();
      end else begin
        core_high_edge = current_edge;
      end
      rst_n_seen = rst_n;
    end
    if (register_edge && cfg_rst_n !== cfg_rst_n_seen) begin
      if (cfg_rst_n === 1'b0) begin
        register_low_edge = current_edge;
      end else begin
        register_high_edge = current_edge;
      end
      cfg_rst_n_seen = cfg_rst_n;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Settings as the bench last wrote them, and destinations

  logic [7:0]      map_value;
  logic [3:0][6:0] base_value;

  function automatic int destination(logic [TAG_W-1:0] tag, logic [7:0] bank_map, logic [3:0][6:0] bank_base);
    int bank;
    bank = int'(bank_map[2*tag[1:0] +: 2]);
    return bank * ROWS + ((int'(tag[8:2]) + int'(bank_base[bank])) % ROWS);
  endfunction

  // tag[8:0] of a row under the bench's settings
  function automatic logic [8:0] tag_bits(int bank, int row);
    for (int t = 0; t < BANKS; t++) begin
      if (int'(map_value[2*t +: 2]) == bank) begin
        return {7'((row - int'(base_value[bank])) & 7'h7F), 2'(t)};
      end
    end
    fail("bench", $sformatf("BANK_MAP %h reaches no bank %0d", map_value, bank));
    return '0;
  endfunction

  function automatic logic [TAG_W-1:0] tag_for(int bank, int row);
    return {5'($urandom), tag_bits(bank, row)};
  endfunction

  //--------------------------------------------------------------------------
  // Row sums

  vector_t expected [DESTINATIONS];
  bit      touched [DESTINATIONS];
  int      row_last_edge [DESTINATIONS];
  vector_t captured [DESTINATIONS];
  vector_t sum_at_read [DESTINATIONS];

  function automatic vector_t add_lanes(vector_t left, vector_t right);
    vector_t sum;
    for (int lane = 0; lane < LANES; lane++) begin
      sum[LANE_W*lane +: LANE_W] = left[LANE_W*lane +: LANE_W] + right[LANE_W*lane +: LANE_W];
    end
    return sum;
  endfunction

  function automatic vector_t subtract_lanes(vector_t left, vector_t right);
    vector_t difference;
    for (int lane = 0; lane < LANES; lane++) begin
      difference[LANE_W*lane +: LANE_W] = left[LANE_W*lane +: LANE_W] - right[LANE_W*lane +: LANE_W];
    end
    return difference;
  endfunction

  function automatic vector_t random_vector();
    vector_t value;
    for (int lane = 0; lane < LANES; lane++) begin
      value[LANE_W*lane +: LANE_W] = $urandom;
    end
    return value;
  endfunction

  function automatic void forget_rows();
    for (int i = 0; i < DESTINATIONS; i++) begin
      expected[i] = '0;
      touched[i] = 1'b0;
      row_last_edge[i] = -1;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Drain ports. A port either offers the vectors queued for it, or, with
  // generated traffic, holds valid and picks the vector on an edge at which
  // its ready is high. The row is then the next one of its bank, so a row
  // comes round again only after ROWS transfers to its bank. The middle
  // slots with their port registers, the root slots by their credits and a
  // bank pipeline hold at most 8 x 10 + 4 x 10 + 6 vectors, fewer than that.

  typedef struct {
    logic [TAG_W-1:0] tag;
    vector_t          data;
  } item_t;

  typedef struct {
    int      edge_number;
    int      port;
    int      dest;
    int      alternate;
    vector_t data;
  } transfer_t;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_LAYOUT = 1;
  localparam int TRAFFIC_MERGE = 2;

  item_t            items [PORTS][$];
  int               traffic;
  logic [PORTS-1:0] offer;
  int               drain_start_edge;
  int               layout_bank [PORTS][2];
  bit               layout_random;
  int               port_count [PORTS];
  int               next_row [BANKS];
  int               row_limit;
  int               merge_bank [2][2];
  int               merge_edge [2];
  logic [8:0]       merge_tag [2];
  longint           accepted_total;

  // Vectors accepted from defer_edge on are kept apart with their
  // destination under the reset values, for the register reset case
  int               defer_edge;
  transfer_t        deferred [$];
  bit               record;
  transfer_t        transfers [$];

  // Window counts and waits
  int               window_first;
  int               window_last;
  int               window_accepted [PORTS];
  int               window_held;
  int               wait_run [PORTS];
  int               longest_wait;
  int               longest_port;
  int               longest_edge;
  int               longest_wait_run;

  function automatic int take_row(int bank);
    int row;
    row = next_row[bank];
    next_row[bank] = (row + 1) % row_limit;
    return row;
  endfunction

  function automatic logic [TAG_W-1:0] generated_tag(int port);
    int bank;
    int group;
    if (traffic == TRAFFIC_MERGE) begin
      group = port / POSITIONS;
      if (merge_edge[group] != current_edge) begin
        bank = merge_bank[group][current_edge % 2];
        merge_tag[group] = tag_bits(bank, take_row(bank));
        merge_edge[group] = current_edge;
      end
      return {5'($urandom), merge_tag[group]};
    end
    bank = layout_random ? int'($urandom % BANKS) : layout_bank[port][port_count[port] % 2];
    return tag_for(bank, take_row(bank));
  endfunction

  function automatic void accept(int port, logic [TAG_W-1:0] tag, vector_t data);
    transfer_t transfer;
    transfer = '{edge_number: current_edge, port: port, dest: destination(tag, map_value, base_value),
                 alternate: destination(tag, BANK_MAP_RESET, '0), data: data};
    if (defer_edge >= 0 && current_edge >= defer_edge) begin
      deferred.push_back(transfer);
    end else begin
      expected[transfer.dest] = add_lanes(expected[transfer.dest], data);
    end
    touched[transfer.dest] = 1'b1;
    row_last_edge[transfer.dest] = current_edge;
    if (record) begin
      transfers.push_back(transfer);
    end
    if (transfers_at.exists(current_edge)) begin
      transfers_at[current_edge]++;
    end else begin
      transfers_at[current_edge] = 1;
    end
    port_count[port]++;
    accepted_total++;
  endfunction

  function automatic void drive_drains();
    bit in_window;
    bit taken;
    in_window = window_first >= 0 && current_edge >= window_first && current_edge <= window_last;
    for (int p = 0; p < PORTS; p++) begin
      taken = 1'b0;
      if (items[p].size() > 0) begin
        drain_valid[p] = 1'b1;
        drain_tag[p] = items[p][0].tag;
        drain_data[p] = items[p][0].data;
        if (ready_now[p] === 1'b1) begin
          accept(p, drain_tag[p], drain_data[p]);
          void'(items[p].pop_front());
          taken = 1'b1;
        end
      end else if (traffic != TRAFFIC_OFF && offer[p] && current_edge >= drain_start_edge) begin
        // A waiting port keeps its last tag and data on the pins
        drain_valid[p] = 1'b1;
        if (ready_now[p] === 1'b1) begin
          drain_tag[p] = generated_tag(p);
          drain_data[p] = random_vector();
          accept(p, drain_tag[p], drain_data[p]);
          taken = 1'b1;
        end
      end else begin
        drain_valid[p] = 1'b0;
      end

      if (drain_valid[p]) begin
        if (taken) begin
          longest_wait_run = (wait_run[p] > longest_wait_run) ? wait_run[p] : longest_wait_run;
          if (in_window) begin
            window_accepted[p]++;
            if (wait_run[p] > longest_wait) begin
              longest_wait = wait_run[p];
              longest_port = p;
              longest_edge = current_edge;
            end
          end
          wait_run[p] = 0;
        end else begin
          wait_run[p]++;
        end
      end else begin
        wait_run[p] = 0;
      end
    end
    if (in_window && drain_valid == '1) begin
      window_held++;
    end
  endfunction

  task automatic wait_items(int limit = 4000);
    int waited;
    bit empty;
    waited = 0;
    do begin
      empty = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        empty &= items[p].size() == 0;
      end
      if (!empty) begin
        step();
        waited++;
      end
    end while (!empty && waited < limit);
    if (!empty) begin
      fail("drain progress", $sformatf("queued vectors still waiting after %0d edges", limit));
    end
  endtask

  //--------------------------------------------------------------------------
  // Result port. A read accepted on edge e is returned after edge e+6, so the
  // step of edge e+7 sees it.

  localparam int RESULT_CHECK = 0;
  localparam int RESULT_CAPTURE = 1;
  localparam int RESULT_OBSERVE = 2;

  typedef struct {
    int      due;
    int      accept_edge;
    int      dest;
    vector_t data;
    int      kind;
  } result_t;

  typedef struct {
    int accept_edge;
    int dest;
    bit returned;
  } outcome_t;

  int       read_addresses [$];
  int       read_kind;
  int       read_start_edge;
  result_t  results [$];
  outcome_t outcomes [$];

  function automatic void drive_reads();
    int dest;
    if (read_addresses.size() > 0 && current_edge >= read_start_edge) begin
      res_req = 1'b1;
      res_addr = DEST_W'(read_addresses[0]);
      if (res_ready_now === 1'b1) begin
        dest = read_addresses.pop_front();
        results.push_back('{due: current_edge + RESULT_LATENCY + 1, accept_edge: current_edge, dest: dest,
                            data: expected[dest], kind: read_kind});
        expected[dest] = '0;
        read_at[current_edge] = dest;
      end
    end else begin
      res_req = 1'b0;
    end
  endfunction

  function automatic void check_results();
    result_t result;
    bit returned;
    if (results.size() > 0 && results[0].due == current_edge) begin
      result = results.pop_front();
      returned = res_valid_now === 1'b1;
      case (result.kind)
        RESULT_CHECK: begin
          if (!returned) begin
            fail("result timing", $sformatf("read of bank %0d row %0d accepted at edge %0d returned nothing",
                                            result.dest / ROWS, result.dest % ROWS, result.accept_edge));
          end else if (res_data_now !== result.data) begin
            fail("row contents", $sformatf("bank %0d row %0d read at edge %0d: expected %h got %h", result.dest / ROWS,
                                           result.dest % ROWS, result.accept_edge, result.data, res_data_now));
          end
          rows_checked++;
        end
        RESULT_CAPTURE: begin
          if (!returned) begin
            fail("result timing", $sformatf("read of bank %0d row %0d accepted at edge %0d returned nothing",
                                            result.dest / ROWS, result.dest % ROWS, result.accept_edge));
          end
          captured[result.dest] = res_data_now;
          sum_at_read[result.dest] = result.data;
        end
        default: begin
          outcomes.push_back('{accept_edge: result.accept_edge, dest: result.dest, returned: returned});
          if (returned && res_data_now !== result.data) begin
            fail("row contents", $sformatf("read of bank %0d row %0d at edge %0d returned %h, expected %h",
                                           result.dest / ROWS, result.dest % ROWS, result.accept_edge, res_data_now,
                                           result.data));
          end
        end
      endcase
    end else if (judging && res_valid_now !== 1'b0) begin
      fail("result timing", "res_valid high with no read accepted seven edges before");
    end
    if (judging && res_valid_now === 1'b0 && res_data_now !== '0) begin
      fail("result idle", "res_data not zero while res_valid is low");
    end
  endfunction

  // Reads near a core reset may return nothing, so they are observed and not checked
  function automatic void results_at_core_reset();
    foreach (results[i]) begin
      if (results[i].accept_edge >= current_edge - 6) begin
        results[i].kind = RESULT_OBSERVE;
      end
    end
  endfunction

  task automatic wait_reads(int limit = 4000);
    int waited;
    waited = 0;
    while ((read_addresses.size() > 0 || results.size() > 0) && waited < limit) begin
      step();
      waited++;
    end
    if (read_addresses.size() > 0 || results.size() > 0) begin
      fail("result progress", $sformatf("%0d reads still waiting after %0d edges", read_addresses.size(), limit));
      read_addresses.delete();
    end
  endtask

  // Every row of every bank, one read an edge
  task automatic read_all(int kind);
    wait_reads();
    read_kind = kind;
    read_start_edge = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      read_addresses.push_back(i);
    end
    wait_reads();
    read_kind = RESULT_CHECK;
  endtask

  task automatic check_all_rows();
    int checked;
    checked = rows_checked;
    read_all(RESULT_CHECK);
    note($sformatf("%0d rows read back against the sums", rows_checked - checked));
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master on the SoC register clock, one access at a time

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          id;
  } access_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    int          handshake;
  } access_result_t;

  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_ADDRESS = 1;
  localparam int ACCESS_RESPONSE = 2;

  access_t        access_queue [$];
  access_result_t access_results [int];
  access_t        access_current;
  int             access_state;
  int             access_handshake;
  int             access_next_id;

  // Drain and read start edges counted from the next CLEAR.START handshake
  bit             clear_arm;
  int             clear_drain_delay;
  int             clear_read_delay;

  function automatic void register_port();
    bit handshake;
    if (register_edge) begin
      if (access_state == ACCESS_ADDRESS) begin
        handshake = access_current.write ? (awready_now === 1'b1 && wready_now === 1'b1) : (arready_now === 1'b1);
        if (handshake) begin
          access_handshake = current_edge;
          access_state = ACCESS_RESPONSE;
          if (access_current.write && access_current.address == REG_CLEAR && access_current.data[0]) begin
            clear_handshake();
          end
        end
      end else if (access_state == ACCESS_RESPONSE) begin
        if (access_current.write && bvalid_now === 1'b1) begin
          access_results[access_current.id] = '{data: '0, response: bresp_now, handshake: access_handshake};
          access_state = ACCESS_IDLE;
        end else if (!access_current.write && rvalid_now === 1'b1) begin
          access_results[access_current.id] = '{data: rdata_now, response: rresp_now, handshake: access_handshake};
          access_state = ACCESS_IDLE;
        end
      end
    end

    if (after_register_edge) begin
      if (access_state != ACCESS_ADDRESS) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (access_state == ACCESS_IDLE && access_queue.size() > 0) begin
        access_current = access_queue.pop_front();
        if (access_current.write) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_awaddr = access_current.address;
          s_axi_wdata = access_current.data;
          s_axi_wstrb = 4'hF;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = access_current.address;
        end
        access_state = ACCESS_ADDRESS;
      end
    end
  endfunction

  // Nothing is in flight when a case writes CLEAR.START, so every row is
  // zero from the handshake on
  function automatic void clear_handshake();
    for (int i = 0; i < DESTINATIONS; i++) begin
      expected[i] = '0;
    end
    if (clear_arm) begin
      drain_start_edge = current_edge + clear_drain_delay;
      read_start_edge = current_edge + clear_read_delay;
      clear_arm = 1'b0;
    end
  endfunction

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, output access_result_t result);
    int id;
    int waited;
    access_next_id++;
    id = access_next_id;
    access_queue.push_back('{write: write, address: address, data: data, id: id});
    waited = 0;
    while (!access_results.exists(id) && waited < 1000) begin
      step();
      waited++;
    end
    if (!access_results.exists(id)) begin
      fail("AXI progress", $sformatf("access to %h not complete after %0d edges", address, waited));
      result = '{data: 'x, response: 2'bxx, handshake: -1};
    end else begin
      result = access_results[id];
      if (result.response !== 2'b00) begin
        fail("AXI response", $sformatf("access to %h answered %b", address, result.response));
      end
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, output int handshake);
    access_result_t result;
    register_access(1'b1, address, data, result);
    handshake = result.handshake;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data, output int handshake);
    access_result_t result;
    register_access(1'b0, address, '0, result);
    data = result.data;
    handshake = result.handshake;
  endtask

  //--------------------------------------------------------------------------
  // Common sequences

  // Both resets from time zero, first seen high on one register edge
  task automatic release_resets();
    rst_n_next = 1'b0;
    cfg_rst_n_next = 1'b0;
    steps(8);
    step();
    while (!register_edge) begin
      step();
    end
    cfg_rst_n_next = 1'b1;
    step();
    rst_n_next = 1'b1;
    step();
    judging = 1'b1;
    steps(4);
  endtask

  task automatic clear_rows();
    logic [31:0] value;
    int handshake;
    int polls;
    register_write(REG_CLEAR, 32'h1, handshake);
    polls = 0;
    do begin
      register_read(REG_CLEAR, value, handshake);
      polls++;
    end while (value[0] !== 1'b0 && polls < 80);
    if (value[0] !== 1'b0) begin
      fail("clear progress", $sformatf("CLEAR.BUSY still set after %0d polls", polls));
    end
    forget_rows();
  endtask

  task automatic configure(logic [7:0] bank_map, logic [3:0][6:0] bank_base);
    int handshake;
    register_write(REG_BANK_MAP, {24'h0, bank_map}, handshake);
    for (int b = 0; b < BANKS; b++) begin
      register_write(REG_BANK_BASE0 + 12'(4 * b), {25'h0, bank_base[b]}, handshake);
    end
    register_write(REG_PORT_ENABLE, 32'hFF, handshake);
    register_write(REG_CTRL, 32'h1, handshake);
    map_value = bank_map;
    base_value = bank_base;
    steps(4);
  endtask

  // Power-up, a clear, then the block and all ports enabled
  task automatic start_up(logic [7:0] bank_map, logic [3:0][6:0] bank_base);
    release_resets();
    clear_rows();
    configure(bank_map, bank_base);
  endtask

  // The tree is empty once res_ready has been high for a few edges
  task automatic wait_idle(int limit = 4000);
    int quiet;
    int waited;
    wait_items();
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      step();
      waited++;
      quiet = (res_ready_now === 1'b1) ? quiet + 1 : 0;
    end
    if (quiet < 16) begin
      fail("idle", $sformatf("res_ready not steady within %0d edges", limit));
    end
  endtask

  task automatic stop_traffic();
    offer = '0;
    step();
  endtask

  // Known sums in the reserved rows of every bank, for the reads of a case
  task automatic preload_rows(int count, output int addresses [$]);
    int bank;
    int row;
    addresses.delete();
    for (int i = 0; i < count; i++) begin
      bank = i % BANKS;
      row = RESERVED_ROW + (i / BANKS) % (ROWS - RESERVED_ROW);
      items[i % PORTS].push_back('{tag: tag_for(bank, row), data: random_vector()});
      addresses.push_back(bank * ROWS + row);
    end
    wait_idle();
  endtask

  function automatic void use_merging(int even_banks [2], int odd_banks [2]);
    traffic = TRAFFIC_MERGE;
    for (int g = 0; g < 2; g++) begin
      merge_bank[g][0] = even_banks[g];
      merge_bank[g][1] = odd_banks[g];
      merge_edge[g] = -1;
    end
  endfunction

  // First edge in [first, last] with a drain transfer, or -1
  function automatic int first_transfer(int first, int last);
    for (int e = first; e <= last; e++) begin
      if (transfers_at.exists(e)) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int last_transfer(int first, int last);
    for (int e = last; e >= first; e--) begin
      if (transfers_at.exists(e)) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int first_read(int first, int last);
    for (int e = first; e <= last; e++) begin
      if (read_at.exists(e)) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int count_transfers(int first, int last);
    int count;
    count = 0;
    for (int e = first; e <= last; e++) begin
      if (transfers_at.exists(e)) begin
        count += transfers_at[e];
      end
    end
    return count;
  endfunction

  function automatic string edge_list(int edges [$], int origin);
    string text;
    text = "";
    foreach (edges[i]) begin
      text = {text, (i > 0) ? "," : "", $sformatf("%0d", edges[i] - origin)};
    end
    return (edges.size() > 0) ? text : "none";
  endfunction

  //--------------------------------------------------------------------------
  // Bank layouts of the rate cases: port p sends to layout_bank[p][0] and
  // layout_bank[p][1] in turn, or to a random bank

  function automatic bit set_layout(string layout);
    int digit;
    bit [BANKS-1:0] seen [2];
    layout_random = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      case (layout)
        "split": layout_bank[p] = '{2 * (p / POSITIONS) + p % 2, 2 * (p / POSITIONS) + p % 2};
        "workload": layout_bank[p] = '{p % BANKS, p % BANKS};
        "pair_port": layout_bank[p] = '{p % 2, p % 2};
        "pair_leaf": layout_bank[p] = '{(p / 2) % 2, (p / 2) % 2};
        "pair_alternate": layout_bank[p] = '{p % 2, 1 - p % 2};
        "one_bank": layout_bank[p] = '{1, 1};
        "random": layout_random = 1'b1;
        default: begin
          // perm_ABCD_EFGH: the banks of ports 0 to 3 and of ports 4 to 7
          if (layout.len() != 14 || layout.substr(0, 4) != "perm_" || layout.getc(9) != "_") begin
            return 1'b0;
          end
          digit = layout.getc(5 + p + p / POSITIONS) - "0";
          if (digit < 0 || digit >= BANKS || seen[p / POSITIONS][digit]) begin
            return 1'b0;
          end
          seen[p / POSITIONS][digit] = 1'b1;
          layout_bank[p] = '{digit, digit};
        end
      endcase
    end
    return 1'b1;
  endfunction

  //--------------------------------------------------------------------------
  // Rates, waits and shares of all-distinct traffic

  task automatic run_rate(string layout);
    localparam int WARM_UP = 300;
    localparam int WINDOW = 2000;
    int total;
    string text;

    if (layout == "workload") begin
      start_up(BANK_MAP_RESET, '0);
    end else begin
      start_up(OTHER_MAP, OTHER_BASES);
    end
    if (!set_layout(layout)) begin
      fail("bench", $sformatf("unknown layout %s", layout));
      finish();
    end
    row_limit = ROWS;
    traffic = TRAFFIC_LAYOUT;
    offer = '1;
    window_first = current_edge + 1 + WARM_UP;
    window_last = window_first + WINDOW - 1;
    step_to(window_last);

    // Waits still open at the window's end count as well
    for (int p = 0; p < PORTS; p++) begin
      if (wait_run[p] > longest_wait) begin
        longest_wait = wait_run[p];
        longest_port = p;
        longest_edge = -1;
      end
    end
    stop_traffic();

    total = 0;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      total += window_accepted[p];
      text = {text, $sformatf(" %0d", window_accepted[p])};
    end
    note($sformatf("window edges %0d to %0d: %0d vectors, per port%s; longest wait %0d edges on port %0d ending at edge %0d",
                   window_first, window_last, total, text, longest_wait, longest_port, longest_edge));
    if (window_held != WINDOW) begin
      fail("case not reached", $sformatf("all eight ports held valid on %0d of %0d edges", window_held, WINDOW));
    end

    figure("vectors_per_kedge", $sformatf("%0.1f", 1000.0 * total / WINDOW));
    figure("window", $sformatf("%0d-%0d", window_first, window_last));
    figure_int("window_vectors", total);
    figure_int("longest_wait", longest_wait);
    figure_int("longest_wait_port", longest_port);
    figure_int("longest_wait_end_edge", longest_edge);
    figure_int("longest_wait_from_first_valid", (longest_wait > longest_wait_run) ? longest_wait : longest_wait_run);
    if (layout == "one_bank") begin
      for (int p = 0; p < PORTS; p++) begin
        figure($sformatf("share_port%0d_percent", p), $sformatf("%0.2f", 100.0 * window_accepted[p] / total));
      end
    end

    wait_idle();
    check_all_rows();
    finish();
  endtask

  //--------------------------------------------------------------------------
  // Readies from an empty block under the workload's layout

  task automatic run_burst();
    int first;
    int low;

    start_up(BANK_MAP_RESET, '0);
    void'(set_layout("workload"));
    row_limit = ROWS;
    wait_idle();
    traffic = TRAFFIC_LAYOUT;
    offer = '1;
    first = current_edge + 1;
    low = -1;
    while (low < 0 && current_edge < first + 1000) begin
      step();
      if (ready_now !== '1) begin
        low = current_edge;
      end
    end
    if (low < 0) begin
      fail("case not reached", "every ready stayed high for 1000 edges of all-distinct traffic");
    end
    figure_int("first_valid_edge", first);
    figure_int("first_ready_low_edge", low);
    figure_int("edges_all_ready", low - first);
    figure_int("vectors_before_ready_low", count_transfers(first, low - 1));
    figure("ports_low_at_first", $sformatf("%02h", ~ready_now));

    steps(100);
    stop_traffic();
    wait_idle();
    check_all_rows();
    finish();
  endtask

  //--------------------------------------------------------------------------
  // First transfers after a core reset of an idle block. Drains are valid
  // and res_req is high from the edge after the pin is first seen low.

  task automatic run_core_reset(int low_edges);
    int addresses [$];
    int low;
    int high;
    int drain_edge;
    int read_edge;
    int ready_edge;
    int res_ready_edge;
    int reads [$];

    start_up(OTHER_MAP, OTHER_BASES);
    preload_rows(32, addresses);
    use_merging('{0, 1}, '{2, 3});
    row_limit = RESERVED_ROW;
    read_kind = RESULT_CHECK;
    read_start_edge = EDGE_LIMIT;
    read_addresses = addresses;

    rst_n_next = 1'b0;
    step();
    low = current_edge;
    offer = '1;
    read_start_edge = low + 1;
    steps(low_edges - 1);
    rst_n_next = 1'b1;
    step();
    high = current_edge;
    step_to(high + 40);
    stop_traffic();

    drain_edge = first_transfer(low, high + 40);
    read_edge = first_read(low, high + 40);
    ready_edge = -1;
    res_ready_edge = -1;
    for (int e = high + 40; e > low; e--) begin
      if (ready_at[e] != '0) begin
        ready_edge = e;
      end
      if (res_ready_at[e] === 1'b1) begin
        res_ready_edge = e;
      end
      if (read_at.exists(e)) begin
        reads.push_front(e);
      end
    end
    figure_int("r", low);
    figure_int("k", high);
    figure_int("first_drain_transfer", drain_edge);
    figure_int("first_drain_transfer_after_k", drain_edge - high);
    figure_int("first_result_read", read_edge);
    figure_int("first_result_read_after_k", read_edge - high);
    figure_int("first_drain_ready_after_k", ready_edge - high);
    figure_int("first_res_ready_after_k", res_ready_edge - high);
    figure("result_reads_to_k_plus_40_after_k", edge_list(reads, high));
    figure_int("vectors_to_k_plus_40", int'(accepted_total) - 32);
    if (drain_edge < 0 || read_edge < 0) begin
      fail("case not reached", "no drain transfer or no result read within 40 edges of the reset");
    end

    wait_idle();
    wait_reads();
    check_all_rows();
    finish();
  endtask

  //--------------------------------------------------------------------------
  // Clear on an idle block. Drains are valid from edge W+2 and res_req is
  // high from W+3, the first edges at which their readies must be low.

  task automatic run_clear_idle();
    int addresses [$];
    int write_edge;
    int drain_edge;
    int read_edge;
    int ready_low;
    int ready_back;
    int res_low;
    int res_back;
    int reads [$];
    logic [31:0] value;
    int handshake;

    start_up(OTHER_MAP, OTHER_BASES);
    preload_rows(32, addresses);
    use_merging('{0, 1}, '{2, 3});
    row_limit = RESERVED_ROW;
    read_kind = RESULT_CHECK;
    read_start_edge = EDGE_LIMIT;
    read_addresses = addresses;
    drain_start_edge = EDGE_LIMIT;
    offer = '1;
    clear_arm = 1'b1;
    clear_drain_delay = 2;
    clear_read_delay = 3;

    register_write(REG_CLEAR, 32'h1, write_edge);
    drain_edge = -1;
    read_edge = -1;
    while ((drain_edge < 0 || read_edge < 0) && current_edge < write_edge + 400) begin
      step();
      if (drain_edge < 0 && transfers_at.exists(current_edge)) begin
        drain_edge = current_edge;
      end
      if (read_edge < 0 && read_at.exists(current_edge)) begin
        read_edge = current_edge;
      end
    end
    steps(20);
    stop_traffic();

    ready_low = -1;
    ready_back = -1;
    res_low = -1;
    res_back = -1;
    for (int e = write_edge + 1; e <= write_edge + 400 && ready_at.exists(e); e++) begin
      if (ready_low < 0 && ready_at[e] !== '1) begin
        ready_low = e;
      end
      if (ready_low >= 0 && ready_back < 0 && ready_at[e] === '1) begin
        ready_back = e;
      end
      if (res_low < 0 && res_ready_at[e] !== 1'b1) begin
        res_low = e;
      end
      if (res_low >= 0 && res_back < 0 && res_ready_at[e] === 1'b1) begin
        res_back = e;
      end
    end
    figure_int("w", write_edge);
    figure_int("drain_ready_low_after_w", ready_low - write_edge);
    figure_int("drain_ready_high_again_after_w", ready_back - write_edge);
    figure_int("res_ready_low_after_w", res_low - write_edge);
    figure_int("res_ready_high_again_after_w", res_back - write_edge);
    figure_int("first_drain_transfer", drain_edge);
    figure_int("first_drain_transfer_after_w", drain_edge - write_edge);
    figure_int("first_result_read", read_edge);
    figure_int("first_result_read_after_w", read_edge - write_edge);
    if (drain_edge < 0 || read_edge < 0) begin
      fail("case not reached", "no drain transfer or no result read within 400 edges of the clear");
    end
    for (int e = write_edge; e <= current_edge; e++) begin
      if (read_at.exists(e)) begin
        reads.push_back(e);
      end
    end
    figure("result_reads_with_drains_after_w", edge_list(reads, write_edge));

    wait_idle();
    wait_reads();
    register_read(REG_CLEAR, value, handshake);
    if (value[0] !== 1'b0) begin
      fail("CLEAR.BUSY", $sformatf("reads %h after the clear and its traffic", value));
    end
    check_all_rows();
    finish();
  endtask

  //--------------------------------------------------------------------------
  // Register reset under merging traffic, and during a clear

  // Each group of deferred vectors (one edge, one destination) went either to
  // its destination under the old values or to the one under the reset values
  task automatic resolve_deferred(int origin, output string text, output string used_at [int]);
    vector_t group_sum [int];
    int      group_alternate [int];
    int      group_edge [int];
    vector_t old_part;
    vector_t new_part;
    string   used;
    int      offset;

    foreach (deferred[i]) begin
      if (!group_sum.exists(deferred[i].dest)) begin
        group_sum[deferred[i].dest] = '0;
      end
      group_sum[deferred[i].dest] = add_lanes(group_sum[deferred[i].dest], deferred[i].data);
      group_alternate[deferred[i].dest] = deferred[i].alternate;
      group_edge[deferred[i].dest] = deferred[i].edge_number;
    end

    foreach (group_sum[dest]) begin
      old_part = subtract_lanes(captured[dest], sum_at_read[dest]);
      new_part = subtract_lanes(captured[group_alternate[dest]], sum_at_read[group_alternate[dest]]);
      if (old_part === group_sum[dest] && new_part === '0) begin
        used = "old";
        sum_at_read[dest] = captured[dest];
      end else if (new_part === group_sum[dest] && old_part === '0) begin
        used = "new";
        sum_at_read[group_alternate[dest]] = captured[group_alternate[dest]];
      end else begin
        used = "lost";
        fail("destination", $sformatf("vectors of edge %0d are in neither bank %0d row %0d nor bank %0d row %0d alone",
                                      group_edge[dest], dest / ROWS, dest % ROWS, group_alternate[dest] / ROWS,
                                      group_alternate[dest] % ROWS));
      end
      offset = group_edge[dest] - origin;
      if (used_at.exists(offset) && used_at[offset] != used) begin
        used_at[offset] = "mixed";
      end else begin
        used_at[offset] = used;
      end
    end

    text = "";
    foreach (used_at[offset]) begin
      text = {text, (text.len() > 0) ? "," : "", $sformatf("%0d:%s", offset, used_at[offset])};
    end
  endtask

  task automatic run_register_reset_drain();
    localparam logic [7:0] OLD_MAP = 8'h1B;
    localparam logic [3:0][6:0] OLD_BASES = {7'd17, 7'd90, 7'd45, 7'd3};
    int low;
    int high;
    int last;
    int any_low;
    int all_low;
    int mismatches;
    string used_at [int];
    string text;

    // Under the old map tag[1:0] = 0 and 1 reach banks 3 and 2, under the
    // reset map banks 0 and 1, so every vector shows which values it used
    start_up(OLD_MAP, OLD_BASES);
    use_merging('{3, 2}, '{3, 2});
    row_limit = RESERVED_ROW;
    offer = '1;
    steps(30);
    defer_edge = current_edge + 1;
    steps(10);

    register_low_edge = -1;
    cfg_rst_n_next = 1'b0;
    while (register_low_edge < 0) begin
      step();
    end
    low = register_low_edge;
    step_to(low + 16);
    register_high_edge = -1;
    cfg_rst_n_next = 1'b1;
    step_to(low + 40);
    high = register_high_edge;
    stop_traffic();
    defer_edge = -1;

    last = last_transfer(low - 10, low + 40);
    any_low = -1;
    all_low = -1;
    for (int e = low; e <= low + 40; e++) begin
      if (any_low < 0 && ready_at[e] !== '1) begin
        any_low = e;
      end
      if (all_low < 0 && ready_at[e] === '0) begin
        all_low = e;
      end
    end

    wait_idle();
    read_all(RESULT_CAPTURE);
    resolve_deferred(low, text, used_at);
    mismatches = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (captured[i] !== sum_at_read[i]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail("row contents", $sformatf("bank %0d row %0d: expected %h got %h", i / ROWS, i % ROWS, sum_at_read[i],
                                         captured[i]));
        end
      end
      rows_checked++;
    end

    figure_int("r", low);
    figure_int("reset_seen_high", high);
    figure_int("last_drain_transfer", last);
    figure_int("last_drain_transfer_after_r", last - low);
    figure_int("first_ready_low_after_r", any_low - low);
    figure_int("all_readies_low_after_r", all_low - low);
    figure("values_by_edge_after_r", text);
    figure("last_vector_used", used_at.exists(last - low) ? used_at[last - low] : "unknown");
    finish();
  endtask

  task automatic run_register_reset_clear();
    int write_edge;
    int low;
    int high;
    int handshake;
    int polls;
    int zero_rows;
    logic [31:0] value;
    string text;

    start_up(OTHER_MAP, OTHER_BASES);
    use_merging('{0, 1}, '{2, 3});
    row_limit = RESERVED_ROW;
    next_row = '{default: 60};
    offer = '1;
    steps(100);
    stop_traffic();
    wait_idle();

    // The clear starts at once on the idle block and writes a row an edge,
    // so the reset comes about a third of the way through
    register_write(REG_CLEAR, 32'h1, write_edge);
    step_to(write_edge + 36);
    register_low_edge = -1;
    cfg_rst_n_next = 1'b0;
    while (register_low_edge < 0) begin
      step();
    end
    low = register_low_edge;
    step_to(low + 12);
    register_high_edge = -1;
    cfg_rst_n_next = 1'b1;
    while (register_high_edge < 0) begin
      step();
    end
    high = register_high_edge;

    text = "";
    polls = 0;
    do begin
      register_read(REG_CLEAR, value, handshake);
      text = {text, (polls > 0) ? "," : "", $sformatf("%0d:%0d", handshake - write_edge, value[0])};
      polls++;
    end while (value[0] !== 1'b0 && polls < 80);
    register_read(REG_CLEAR, value, handshake);
    text = {text, $sformatf(",%0d:%0d", handshake - write_edge, value[0])};
    if (value[0] !== 1'b0) begin
      fail("clear progress", $sformatf("CLEAR.BUSY still set %0d edges after the write", handshake - write_edge));
    end

    wait_idle();
    read_all(RESULT_CAPTURE);
    zero_rows = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (captured[i] === '0) begin
        zero_rows++;
      end else if (DESTINATIONS - zero_rows <= 4) begin
        note($sformatf("bank %0d row %0d reads %h after the clear", i / ROWS, i % ROWS, captured[i]));
      end
    end
    if (zero_rows != DESTINATIONS) begin
      fail("clear", $sformatf("%0d of %0d rows not zero after the clear", DESTINATIONS - zero_rows, DESTINATIONS));
    end
    rows_checked += DESTINATIONS;

    figure_int("w", write_edge);
    figure_int("r", low);
    figure_int("r_after_w", low - write_edge);
    figure_int("reset_seen_high_after_w", high - write_edge);
    figure("busy_reads_after_w", text);
    figure("rows_zero", $sformatf("%0d/%0d", zero_rows, DESTINATIONS));
    finish();
  endtask

  //--------------------------------------------------------------------------
  // Rows after a core reset in mid-traffic, by the acceptance edge of the
  // last vector bound for them

  task automatic classify_rows(int origin);
    int exact [int];
    int total [int];
    int earliest_wrong;
    int latest_exact;
    int wrong;
    int lost;
    int other;
    int stray;
    int offset;
    vector_t prefix;
    bit partial;
    string text;

    earliest_wrong = 1;
    latest_exact = -1000000;
    wrong = 0;
    lost = 0;
    other = 0;
    stray = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (!touched[i]) begin
        if (captured[i] !== '0) begin
          stray++;
          fail("row contents", $sformatf("bank %0d row %0d took no vector and reads %h", i / ROWS, i % ROWS, captured[i]));
        end
        continue;
      end
      offset = row_last_edge[i] - origin;
      if (!total.exists(offset)) begin
        total[offset] = 0;
        exact[offset] = 0;
      end
      total[offset]++;
      if (captured[i] === sum_at_read[i]) begin
        exact[offset]++;
        latest_exact = (offset > latest_exact) ? offset : latest_exact;
      end else begin
        wrong++;
        earliest_wrong = (offset < earliest_wrong) ? offset : earliest_wrong;

        // Lost: the row holds the sum of its vectors up to some edge
        prefix = '0;
        partial = captured[i] === '0;
        foreach (transfers[t]) begin
          if (transfers[t].dest == i) begin
            prefix = add_lanes(prefix, transfers[t].data);
            partial |= captured[i] === prefix;
          end
        end
        if (partial) begin
          lost++;
        end else begin
          other++;
        end
      end
    end

    text = "";
    for (int d = -20; d <= 0; d++) begin
      if (total.exists(d)) begin
        text = {text, (text.len() > 0) ? "," : "", $sformatf("%0d:%0d/%0d", d, exact[d], total[d])};
      end
    end
    figure_int("r", origin);
    figure_int("rows_touched", count_touched());
    figure_int("rows_wrong", wrong);
    figure_int("rows_wrong_lost", lost);
    figure_int("rows_wrong_other", other);
    figure_int("earliest_wrong_offset", (wrong > 0) ? earliest_wrong : 0);
    figure_int("latest_exact_offset", latest_exact);
    figure("exact_by_offset", (text.len() > 0) ? text : "none");
  endtask

  function automatic int count_touched();
    int count;
    count = 0;
    for (int i = 0; i < DESTINATIONS; i++) begin
      count += touched[i];
    end
    return count;
  endfunction

  task automatic run_midreset(string kind);
    int lead;
    int low;

    if (kind == "merge") begin
      start_up(OTHER_MAP, OTHER_BASES);
      use_merging('{0, 1}, '{2, 3});
      row_limit = RESERVED_ROW;
      lead = 60;
    end else if (kind == "distinct") begin
      start_up(BANK_MAP_RESET, '0);
      void'(set_layout("workload"));
      traffic = TRAFFIC_LAYOUT;
      row_limit = RESERVED_ROW;
      lead = 100;
    end else begin
      start_up(OTHER_MAP, OTHER_BASES);
      void'(set_layout("one_bank"));
      traffic = TRAFFIC_LAYOUT;
      row_limit = ROWS;
      lead = 200;
    end

    record = 1'b1;
    offer = '1;
    steps(lead);
    rst_n_next = 1'b0;
    step();
    low = current_edge;
    offer = '0;
    steps(3);
    rst_n_next = 1'b1;
    step();
    record = 1'b0;
    note($sformatf("core reset seen low at edge %0d and high at edge %0d, %0d vectors accepted", low, core_high_edge,
                   accepted_total));

    figure_int("transfers_at_r", count_transfers(low, low));
    figure("readies_at_offset_1", $sformatf("%02h", ready_at[low + 1]));

    wait_idle();
    read_all(RESULT_CAPTURE);
    classify_rows(low);

    // Every row is zero after the read-back, and traffic after the reset
    // must come out exact
    forget_rows();
    offer = '1;
    steps(100);
    stop_traffic();
    wait_idle();
    check_all_rows();
    finish();
  endtask

  // Reads on every edge into a core reset, of rows that hold known sums
  task automatic run_midreset_reads();
    int addresses [$];
    int low;
    int first;
    int after [int];
    string returned;
    string discarded;
    string rows_after;
    vector_t kept [int];

    start_up(OTHER_MAP, OTHER_BASES);
    preload_rows(16, addresses);
    foreach (addresses[i]) begin
      kept[addresses[i]] = expected[addresses[i]];
    end
    read_kind = RESULT_OBSERVE;
    first = current_edge + 1;
    read_start_edge = first;
    read_addresses = addresses;
    step_to(first + 9);
    rst_n_next = 1'b0;
    step();
    low = current_edge;
    step();
    read_addresses.delete();
    steps(2);
    rst_n_next = 1'b1;
    step();
    wait_idle();
    wait_reads();

    returned = "";
    discarded = "";
    foreach (outcomes[i]) begin
      if (outcomes[i].returned) begin
        returned = {returned, (returned.len() > 0) ? "," : "", $sformatf("%0d", outcomes[i].accept_edge - low)};
      end else begin
        discarded = {discarded, (discarded.len() > 0) ? "," : "", $sformatf("%0d", outcomes[i].accept_edge - low)};
      end
      after[outcomes[i].dest] = outcomes[i].accept_edge - low;
    end

    // A row read in the reset keeps its sum or reads zero, and every other
    // row must be exact
    read_all(RESULT_CAPTURE);
    for (int i = 0; i < DESTINATIONS; i++) begin
      if (after.exists(i)) begin
        if (captured[i] !== '0 && captured[i] !== kept[i]) begin
          fail("row contents", $sformatf("bank %0d row %0d read at edge %0d holds neither zero nor its sum", i / ROWS,
                                         i % ROWS, after[i] + low));
        end
      end else if (captured[i] !== sum_at_read[i]) begin
        fail("row contents", $sformatf("bank %0d row %0d: expected %h got %h", i / ROWS, i % ROWS, sum_at_read[i],
                                       captured[i]));
      end
      rows_checked++;
    end
    rows_after = "";
    foreach (outcomes[i]) begin
      rows_after = {rows_after, (i > 0) ? "," : "", $sformatf("%0d:%s", outcomes[i].accept_edge - low,
                    (captured[outcomes[i].dest] === '0) ? "zero" : "kept")};
    end

    figure_int("r", low);
    figure("reads_returned_offsets", (returned.len() > 0) ? returned : "none");
    figure("reads_discarded_offsets", (discarded.len() > 0) ? discarded : "none");
    figure("rows_after_by_offset", rows_after);
    figure("res_ready_at_offset_1", $sformatf("%b", res_ready_at[low + 1]));
    finish();
  endtask

  //--------------------------------------------------------------------------
  // Cases

  initial begin
    current_edge = 0;
    errors = 0;
    judging = 1'b0;
    rows_checked = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_n_next = 1'b0;
    cfg_rst_n_next = 1'b0;
    rst_n_seen = 1'b1;
    cfg_rst_n_seen = 1'b1;
    core_low_edge = -1;
    core_high_edge = -1;
    register_low_edge = -1;
    register_high_edge = -1;
    drain_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      drain_tag[p] = '0;
      drain_data[p] = '0;
      window_accepted[p] = 0;
      wait_run[p] = 0;
      port_count[p] = 0;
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
    access_state = ACCESS_IDLE;
    access_next_id = 0;
    clear_arm = 1'b0;
    traffic = TRAFFIC_OFF;
    offer = '0;
    drain_start_edge = 0;
    read_start_edge = 0;
    read_kind = RESULT_CHECK;
    next_row = '{default: 0};
    row_limit = ROWS;
    merge_edge = '{default: -1};
    accepted_total = 0;
    defer_edge = -1;
    record = 1'b0;
    window_first = -1;
    window_last = -1;
    window_held = 0;
    longest_wait = 0;
    longest_port = -1;
    longest_edge = -1;
    longest_wait_run = 0;
    map_value = BANK_MAP_RESET;
    base_value = '0;
    forget_rows();

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    label = case_name;
    if ($value$plusargs("seed=%d", seed)) begin
      label = $sformatf("%s_seed%0d", case_name, seed);
    end else begin
      seed = 1;
    end
    void'($urandom(seed));

    if (case_name.len() > 5 && case_name.substr(0, 4) == "rate_") begin
      run_rate(case_name.substr(5, case_name.len() - 1));
    end else begin
      case (case_name)
        "fair_one_bank": run_rate("one_bank");
        "burst": run_burst();
        "core_reset_1": run_core_reset(1);
        "core_reset_6": run_core_reset(6);
        "clear_idle": run_clear_idle();
        "register_reset_drain": run_register_reset_drain();
        "register_reset_clear": run_register_reset_clear();
        "midreset_merge": run_midreset("merge");
        "midreset_distinct": run_midreset("distinct");
        "midreset_one_bank": run_midreset("one_bank");
        "midreset_reads": run_midreset_reads();
        default: begin
          fail("bench", $sformatf("unknown case %s", case_name));
          finish();
        end
      endcase
    end
  end

endmodule
