// Reference model of the PSC as seen at its pins
package psc_model_pkg;

  import psc_pkg::*;

  typedef logic [VECTOR_W-1:0] vector_t;

  localparam int DESTINATIONS = BANKS * ROWS;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h008;
  localparam logic [11:0] REG_BANK_MAP = 12'h00C;
  localparam logic [11:0] REG_BANK_BASE0 = 12'h010;
  localparam logic [11:0] REG_BANK_BASE1 = 12'h014;
  localparam logic [11:0] REG_BANK_BASE2 = 12'h018;
  localparam logic [11:0] REG_BANK_BASE3 = 12'h01C;
  localparam logic [11:0] REG_CLEAR = 12'h020;
  localparam logic [11:0] REG_ACCEPT_COUNT = 12'h030;
  localparam logic [11:0] REG_READ_COUNT = 12'h034;
  localparam logic [11:0] REG_STALL_COUNT = 12'h038;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] BANK_MAP_RESET = 8'hE4;

  // How a register read is judged
  localparam int READ_EXACT = 0;
  localparam int READ_COUNTER = 1;
  localparam int READ_BUSY = 2;

  // Event counters
  localparam int COUNT_ACCEPT = 0;
  localparam int COUNT_READ = 1;
  localparam int COUNT_STALL = 2;
  localparam int COUNTERS = 3;
  localparam int COUNT_HISTORY = 64;

  // Edges of the bank write pipeline after the root that we allow for a
  // vector that has passed it, and the edges a read is in flight
  localparam int ROOT_TO_WRITE = 10;
  localparam int READ_IN_FLIGHT = 8;

  // Shortest clear: 128 rows at one a cycle after the readies fall
  localparam int CLEAR_EDGES = 130;

  // Longest clear on an idle block, from the register edge of the write
  localparam int CLEAR_IDLE_EDGES = 140;

  // Edges we allow a register reset to reach a clear that waits
  localparam int CLEAR_DROP_EDGES = 6;

  typedef struct packed {
    logic            enable;
    logic [7:0]      port_enable;
    logic [7:0]      bank_map;
    logic [3:0][6:0] bank_base;
  } settings_t;

  typedef struct {
    int        at_edge;
    settings_t value;
  } settings_change_t;

  typedef struct {
    int      at_edge;
    int      destination;
    vector_t data;
  } update_t;

  typedef struct {
    int at_edge;
    int destination;
  } touch_t;

  function automatic vector_t add_lanes(vector_t a, vector_t b);
    vector_t sum;
    for (int lane = 0; lane < LANES; lane++) begin
      sum[LANE_W*lane +: LANE_W] = a[LANE_W*lane +: LANE_W] + b[LANE_W*lane +: LANE_W];
    end
    return sum;
  endfunction

  function automatic settings_t reset_settings();
    settings_t value;
    value.enable = 1'b0;
    value.port_enable = '0;
    value.bank_map = BANK_MAP_RESET;
    value.bank_base = '0;
    return value;
  endfunction

  class psc_model;

    // Bank rows, indexed {bank, row} as on res_addr
    vector_t row_value [DESTINATIONS];
    bit      row_known [DESTINATIONS];
    bit      row_touched [DESTINATIONS];

    // Vectors accepted but not yet ordered against reads
    update_t pending [$];

    // Vectors and reads that a core reset may still catch in flight
    touch_t  recent_drains [$];
    touch_t  recent_reads [$];
    int      ready_edges [$];
    int      drained_edge;

    // Register block
    settings_t        registers;
    settings_change_t history [$];

    // Clear
    bit clear_busy;
    bit clear_zero_due;
    bit clear_uncertain;
    int clear_write_edge;
    int clear_hold_until;
    int clear_first_ready;
    int clears_dropped;

    // Rows as they stood before the clear zeroed them, for a clear that is dropped
    vector_t before_clear_value [DESTINATIONS];
    bit      before_clear_known [DESTINATIONS];

    // Resets, by the edge at which the pin is first seen low and high
    bit core_in_reset;
    int core_low_edge;
    int core_high_edge;
    bit register_in_reset;
    int register_low_edge;
    int register_high_edge;

    // Counters
    logic [31:0] count [COUNTERS];
    bit          count_exact [COUNTERS];
    logic [31:0] count_history [COUNTERS][COUNT_HISTORY];
    int          count_history_edge [COUNT_HISTORY];

    // Last finding, for the bench's report
    string note;

    function new();
      for (int i = 0; i < DESTINATIONS; i++) begin
        row_value[i] = '0;
        row_known[i] = 1'b0;
        row_touched[i] = 1'b0;
      end
      registers = reset_settings();
      history.push_back('{at_edge: -100, value: registers});
      drained_edge = -100;
      clear_busy = 1'b0;
      clear_zero_due = 1'b0;
      clear_uncertain = 1'b0;
      clear_write_edge = -100;
      clear_hold_until = -100;
      clear_first_ready = -1;
      clears_dropped = 0;
      core_in_reset = 1'b0;
      core_low_edge = -100;
      core_high_edge = -100;
      register_in_reset = 1'b0;
      register_low_edge = -100;
      register_high_edge = -100;
      for (int c = 0; c < COUNTERS; c++) begin
        count[c] = '0;
        count_exact[c] = 1'b1;
        for (int i = 0; i < COUNT_HISTORY; i++) begin
          count_history[c][i] = '0;
        end
      end
      for (int i = 0; i < COUNT_HISTORY; i++) begin
        count_history_edge[i] = -1000;
      end
      note = "";
    endfunction

    // Settings seen by a vector accepted on this edge: a change at register
    // edge W reaches vectors accepted on W+2 and later
    function settings_t settings_at(int at_edge);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].at_edge <= at_edge - 2) begin
          return history[i].value;
        end
      end
      return history[0].value;
    endfunction

    function int destination(int at_edge, logic [TAG_W-1:0] tag);
      settings_t value;
      int bank;
      int row;
      value = settings_at(at_edge);
      bank = int'(value.bank_map[2*tag[1:0] +: 2]);
      row = (int'(tag[8:2]) + int'(value.bank_base[bank])) % ROWS;
      return bank * ROWS + row;
    endfunction

    function void apply(update_t update);
      if (row_known[update.destination]) begin
        row_value[update.destination] = add_lanes(row_value[update.destination], update.data);
      end
    endfunction

    // Adds the drains accepted up to an edge; a read at e takes those up to e-3
    function void apply_until(int at_edge);
      while (pending.size() > 0 && pending[0].at_edge <= at_edge) begin
        apply(pending.pop_front());
      end
    endfunction

    function void zero_all_rows();
      for (int i = 0; i < DESTINATIONS; i++) begin
        row_value[i] = '0;
        row_known[i] = 1'b1;
      end
    endfunction

    // Drain port
    function void drain(int at_edge, int port, logic [TAG_W-1:0] tag, vector_t data, bit legal);
      int target;
      target = destination(at_edge, tag);
      row_touched[target] = 1'b1;
      recent_drains.push_back('{at_edge: at_edge, destination: target});
      if (!legal || core_in_reset) begin
        row_known[target] = 1'b0;
        return;
      end
      count[COUNT_ACCEPT] = count[COUNT_ACCEPT] + 1;
      pending.push_back('{at_edge: at_edge, destination: target, data: data});
    endfunction

    // Result port; returns whether the data is known
    function bit read(int at_edge, int address, bit legal, output vector_t data);
      bit known;
      apply_until(at_edge - 3);
      data = row_value[address];
      known = row_known[address];
      row_touched[address] = 1'b1;
      recent_reads.push_back('{at_edge: at_edge, destination: address});
      if (!legal || core_in_reset) begin
        row_known[address] = 1'b0;
        return 1'b0;
      end
      row_value[address] = '0;
      row_known[address] = 1'b1;
      count[COUNT_READ] = count[COUNT_READ] + 1;
      return known;
    endfunction

    // Readies that the pins must show low
    function bit drain_ready_allowed(int at_edge, int port);
      settings_t value;
      if (core_low_edge >= 0 && at_edge >= core_low_edge + 1 && (core_in_reset || at_edge <= core_high_edge)) begin
        note = "core reset";
        return 1'b0;
      end
      value = settings_at(at_edge);
      if (!value.enable || !value.port_enable[port]) begin
        note = $sformatf("enables %0d and %02h", value.enable, value.port_enable);
        return 1'b0;
      end
      if (clear_holds(at_edge)) begin
        note = $sformatf("clear written at edge %0d", clear_write_edge);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit res_ready_allowed(int at_edge);
      if (core_low_edge >= 0 && at_edge >= core_low_edge + 2 && (core_in_reset || at_edge <= core_high_edge + 1)) begin
        note = "core reset";
        return 1'b0;
      end
      if (clear_holds(at_edge)) begin
        note = $sformatf("clear written at edge %0d", clear_write_edge);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit register_port_open(int at_edge);
      if (register_low_edge >= 0 && at_edge >= register_low_edge + 2 && (register_in_reset || at_edge <= register_high_edge)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit clear_holds(int at_edge);
      return clear_busy && !clear_uncertain && at_edge >= clear_write_edge + 3 && at_edge <= clear_hold_until;
    endfunction

    // Register writes take effect at their register edge
    function logic [1:0] write(int at_edge, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [11:0] word;
      logic [31:0] mask;
      bit settings_written;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      word = {address[11:2], 2'b00};
      settings_written = 1'b1;
      case (word)
        REG_CTRL: begin
          if (strobe[0]) registers.enable = data[0];
        end
        REG_PORT_ENABLE: begin
          if (strobe[0]) registers.port_enable = data[7:0];
        end
        REG_BANK_MAP: begin
          if (strobe[0]) registers.bank_map = data[7:0];
        end
        REG_BANK_BASE0, REG_BANK_BASE1, REG_BANK_BASE2, REG_BANK_BASE3: begin
          if (strobe[0]) registers.bank_base[word[3:2]] = data[6:0];
        end
        REG_CLEAR: begin
          settings_written = 1'b0;
          if (strobe[0] && data[0]) start_clear(at_edge);
        end
        default: begin
          return RESP_SLVERR;
        end
      endcase
      if (settings_written) begin
        history.push_back('{at_edge: at_edge, value: registers});
      end
      return RESP_OKAY;
    endfunction

    function void register_read(int at_edge, logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response, output int kind, output int counter);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      data = '0;
      response = RESP_OKAY;
      kind = READ_EXACT;
      counter = 0;
      case (word)
        REG_ID: data = ID_VALUE;
        REG_CTRL: data[0] = registers.enable;
        REG_PORT_ENABLE: data[7:0] = registers.port_enable;
        REG_BANK_MAP: data[7:0] = registers.bank_map;
        REG_BANK_BASE0, REG_BANK_BASE1, REG_BANK_BASE2, REG_BANK_BASE3: data[6:0] = registers.bank_base[word[3:2]];
        REG_CLEAR: kind = READ_BUSY;
        REG_ACCEPT_COUNT: begin
          kind = READ_COUNTER;
          counter = COUNT_ACCEPT;
        end
        REG_READ_COUNT: begin
          kind = READ_COUNTER;
          counter = COUNT_READ;
        end
        REG_STALL_COUNT: begin
          kind = READ_COUNTER;
          counter = COUNT_STALL;
        end
        default: response = RESP_SLVERR;
      endcase
    endfunction

    // Clear
    function void start_clear(int at_edge);
      if (clear_busy && clear_first_ready < 0) begin
        return;
      end
      clear_busy = 1'b1;
      clear_uncertain = 1'b0;
      clear_zero_due = 1'b1;
      clear_write_edge = at_edge;
      clear_first_ready = -1;
      clear_hold_until = core_in_reset ? (1 << 30) : at_edge + CLEAR_EDGES;
    endfunction

    // BUSY reads 1 from the write until the last row is written, and the
    // readies rise only after it has fallen
    function bit busy_ok(int at_edge, logic [31:0] value);
      if (value[31:1] != 0) begin
        note = "unused bits of CLEAR set";
        return 1'b0;
      end
      if (clear_uncertain) begin
        return 1'b1;
      end
      if (!clear_busy || at_edge <= clear_write_edge) begin
        note = "no clear running";
        return value[0] == 1'b0;
      end
      if (clear_first_ready >= 0 && at_edge >= clear_first_ready + 2) begin
        note = $sformatf("readies rose at edge %0d", clear_first_ready);
        clear_busy = 1'b0;
        return value[0] == 1'b0;
      end
      if (at_edge <= clear_hold_until - 4) begin
        note = $sformatf("clear written at edge %0d takes at least 128 rows", clear_write_edge);
        return value[0] == 1'b1;
      end
      if (value[0] == 1'b1 && clear_first_ready >= 0 && clear_first_ready < at_edge - 4) begin
        note = $sformatf("readies rose at edge %0d while BUSY still reads 1", clear_first_ready);
        return 1'b0;
      end
      if (value[0] == 1'b0) begin
        clear_busy = 1'b0;
      end
      return 1'b1;
    endfunction

    function bit clear_running();
      return clear_busy && clear_first_ready < 0;
    endfunction

    // A count read returns the count of some edge from four edges before
    // the read's handshake to its data
    function bit counter_ok(int counter, logic [31:0] value, int at_edge);
      if (!count_exact[counter]) begin
        return 1'b1;
      end
      for (int n = at_edge - 4; n <= at_edge + 2; n++) begin
        if (count_history_edge[n % COUNT_HISTORY] == n && count_history[counter][n % COUNT_HISTORY] == value) begin
          return 1'b1;
        end
      end
      note = $sformatf("counts %0d to %0d over edges %0d to %0d",
                       count_history[counter][(at_edge - 4) % COUNT_HISTORY],
                       count_history[counter][(at_edge + 2) % COUNT_HISTORY], at_edge - 4, at_edge + 2);
      return 1'b0;
    endfunction

    // Resets
    function void core_reset_low(int at_edge);
      core_in_reset = 1'b1;
      core_low_edge = at_edge;
      core_high_edge = 1 << 30;

      // Rows with updates that may still be in flight
      foreach (recent_drains[i]) begin
        if (recent_drains[i].at_edge > drained_edge) begin
          row_known[recent_drains[i].destination] = 1'b0;
        end
      end
      foreach (recent_reads[i]) begin
        if (recent_reads[i].at_edge >= at_edge - READ_IN_FLIGHT) begin
          row_known[recent_reads[i].destination] = 1'b0;
        end
      end
      apply_until(drained_edge);
      pending.delete();

      for (int c = 0; c < COUNTERS; c++) begin
        count[c] = '0;
        count_exact[c] = 1'b1;
      end

      // A pending or running clear starts again once the reset ends
      if (clear_running() && !clear_uncertain) begin
        clear_first_ready = -1;
        clear_hold_until = 1 << 30;
        zero_all_rows();
      end
    endfunction

    function void core_reset_high(int at_edge);
      core_in_reset = 1'b0;
      core_high_edge = at_edge;
      if (at_edge - core_low_edge < 3) begin
        for (int c = 0; c < COUNTERS; c++) begin
          count_exact[c] = 1'b0;
        end
      end
      if (clear_busy && !clear_uncertain && clear_first_ready < 0) begin
        clear_hold_until = at_edge + CLEAR_EDGES;
      end
    endfunction

    // Lower bound on the edge at which the vectors accepted before a clear
    // have all passed the root. The root passes at most one destination of
    // a bank a cycle, so the distinct destinations of one bank accepted since
    // the first of them need as many edges.
    function int clear_waits_until();
      int first [BANKS];
      bit seen [DESTINATIONS];
      int distinct [BANKS];
      int bound;
      for (int b = 0; b < BANKS; b++) begin
        first[b] = -1;
        distinct[b] = 0;
      end
      for (int i = 0; i < DESTINATIONS; i++) begin
        seen[i] = 1'b0;
      end
      foreach (recent_drains[i]) begin
        int target;
        int bank;
        target = recent_drains[i].destination;
        bank = target / ROWS;
        if (recent_drains[i].at_edge <= clear_write_edge + 2 && !seen[target]) begin
          seen[target] = 1'b1;
          distinct[bank]++;
          if (first[bank] < 0 || recent_drains[i].at_edge < first[bank]) begin
            first[bank] = recent_drains[i].at_edge;
          end
        end
      end
      bound = -1;
      for (int b = 0; b < BANKS; b++) begin
        if (first[b] >= 0 && first[b] + distinct[b] - 1 > bound) begin
          bound = first[b] + distinct[b] - 1;
        end
      end
      return bound;
    endfunction

    // A clear not yet started is dropped, and the rows keep their sums
    function void drop_clear();
      if (!clear_zero_due) begin
        for (int i = 0; i < DESTINATIONS; i++) begin
          row_value[i] = before_clear_value[i];
          row_known[i] = before_clear_known[i];
        end
      end
      clear_zero_due = 1'b0;
      clear_busy = 1'b0;
      clears_dropped++;
    endfunction

    // The register block takes its reset values on the register edge after
    // the one at which the pin is first seen low
    function void register_reset_low(int at_edge);
      register_in_reset = 1'b1;
      register_low_edge = at_edge;
      register_high_edge = 1 << 30;
      registers = reset_settings();
      history.push_back('{at_edge: at_edge + 2, value: registers});

      // Whether a clear had started is not seen at the pins, unless the
      // vectors ahead of it still need the root for longer
      if (clear_busy && clear_first_ready < 0 && !clear_uncertain && !core_in_reset && core_low_edge < clear_write_edge
          && clear_waits_until() >= at_edge + 2 + CLEAR_DROP_EDGES) begin
        drop_clear();
      end else if (clear_busy && clear_first_ready < 0) begin
        clear_uncertain = 1'b1;
        clear_busy = 1'b0;
        for (int i = 0; i < DESTINATIONS; i++) begin
          row_known[i] = 1'b0;
        end
      end
    endfunction

    function void register_reset_high(int at_edge);
      register_in_reset = 1'b0;
      register_high_edge = at_edge;
    endfunction

    // Pins seen on each edge: stalls, the first ready after a clear, and
    // the reads that show the tree empty
    function void observe(int at_edge, logic [PORTS-1:0] valid, logic [PORTS-1:0] ready, logic res_ready);
      settings_t earlier;
      settings_t now;
      settings_t later;
      bit stall;
      bit doubtful;
      now = settings_at(at_edge);
      earlier = settings_at(at_edge - 1);
      later = settings_at(at_edge + 1);
      stall = 1'b0;
      doubtful = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (valid[p] && !ready[p]) begin
          if (now.port_enable[p] && now.enable) begin
            stall = 1'b1;
          end
          if ((now.port_enable[p] && !now.enable)
              || earlier.port_enable[p] != now.port_enable[p] || later.port_enable[p] != now.port_enable[p]
              || earlier.enable != now.enable || later.enable != now.enable) begin
            doubtful = 1'b1;
          end
        end
      end
      if (stall && core_low_edge >= 0 && at_edge >= core_low_edge - 1 && at_edge <= core_high_edge + 3) begin
        doubtful = 1'b1;
      end
      if (doubtful) begin
        count_exact[COUNT_STALL] = 1'b0;
      end
      if (stall && !core_in_reset) begin
        count[COUNT_STALL] = count[COUNT_STALL] + 1;
      end

      if (clear_busy && clear_first_ready < 0 && at_edge >= clear_write_edge + 3 && (ready != 0 || res_ready)) begin
        clear_first_ready = at_edge;
      end

      if (res_ready && !core_in_reset) begin
        ready_edges.push_back(at_edge);
      end
    endfunction

    function void end_edge(int at_edge);
      apply_until(at_edge - 3);

      // The clear is ordered after everything accepted up to the second edge after its write
      if (clear_zero_due && at_edge >= clear_write_edge + 3) begin
        apply_until(clear_write_edge + 2);
        pending.delete();
        before_clear_value = row_value;
        before_clear_known = row_known;
        zero_all_rows();
        clear_zero_due = 1'b0;
      end

      // Vectors ahead of a read that res_ready allowed have left the tree
      while (ready_edges.size() > 0 && ready_edges[0] <= at_edge - ROOT_TO_WRITE) begin
        drained_edge = ready_edges.pop_front() - 3;
      end
      while (recent_drains.size() > 0 && recent_drains[0].at_edge <= drained_edge) begin
        void'(recent_drains.pop_front());
      end
      while (recent_reads.size() > 0 && recent_reads[0].at_edge < at_edge - 2 * READ_IN_FLIGHT) begin
        void'(recent_reads.pop_front());
      end
      while (history.size() > 2 && history[1].at_edge < at_edge - 8) begin
        void'(history.pop_front());
      end

      if (core_in_reset) begin
        for (int c = 0; c < COUNTERS; c++) begin
          count[c] = '0;
        end
      end
      count_history_edge[at_edge % COUNT_HISTORY] = at_edge;
      for (int c = 0; c < COUNTERS; c++) begin
        count_history[c][at_edge % COUNT_HISTORY] = count[c];
      end
    endfunction

  endclass

endpackage
