// Runs of psc_tb, one task each, included inside the bench module

  function automatic logic [TAG_W-1:0] distinct_tag(int index, int alias_bits);
    return {5'(alias_bits), 9'(index % DESTINATIONS)};
  endfunction

  // Port p sends tags equal to p modulo 8, so every vector in the tree has
  // its own destination and each middle node holds all four banks
  function automatic void queue_distinct(int per_port, int offset, int first_index = 0);
    for (int j = 0; j < per_port; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, distinct_tag(8 * (first_index + j) + p + offset, $urandom), random_vector());
      end
    end
  endfunction

  // Keeps every port offered distinct tags for a number of edges; ports are
  // served unequally, so we top up each queue rather than fill it once
  task automatic sustain_distinct(int edges, int offset, ref int next_index [PORTS], output longint count);
    longint start;
    start = accepted_total;
    for (int e = 0; e < edges; e++) begin
      for (int p = 0; p < PORTS; p++) begin
        while (drains.size(p) < 8) begin
          send(p, distinct_tag(8 * next_index[p] + p + offset, $urandom), random_vector());
          next_index[p]++;
        end
      end
      step();
    end
    count = accepted_total - start;
  endtask

  // Each cycle carries two destinations in different banks, spread over the ports
  function automatic void queue_merging(int cycles);
    int bank0;
    int bank1;
    int row0;
    int row1;
    logic [PORTS-1:0] pattern;
    for (int c = 0; c < cycles; c++) begin
      bank0 = $urandom % BANKS;
      bank1 = (bank0 + 1 + $urandom % 3) % BANKS;
      row0 = $urandom % ROWS;
      row1 = $urandom % ROWS;
      pattern = PORTS'($urandom);
      for (int p = 0; p < PORTS; p++) begin
        if (pattern[p]) begin
          send(p, tag_for(bank1, row1, $urandom), random_vector());
        end else begin
          send(p, tag_for(bank0, row0, $urandom), random_vector());
        end
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Sustained workload: a merging phase, then every destination distinct

  task automatic run_workload();
    localparam int MERGE_CYCLES = 1100;
    localparam int MERGE_SETTLE = 50;
    localparam int DISTINCT_SETTLE = 200;
    localparam int WINDOW = 1000;
    int next_index [PORTS];
    int first_edge;
    longint merge_start;
    longint merge_count;
    longint distinct_count;
    int short_edges;

    start_up();
    configure(8'hE4, '0);

    // Merging phase: eight vectors a cycle while every port is ready
    queue_merging(MERGE_CYCLES);
    first_edge = -1;
    merge_count = -1;
    short_edges = 0;
    while (!drains_empty()) begin
      step();
      if (first_edge < 0 && accepted_total > 0) begin
        first_edge = cycle;
      end
      if (first_edge >= 0) begin
        if (cycle == first_edge + MERGE_SETTLE) begin
          merge_start = accepted_total - accepted_now;
        end
        if (cycle >= first_edge + MERGE_SETTLE && cycle < first_edge + MERGE_SETTLE + WINDOW && ready_now !== '1) begin
          short_edges++;
        end
        if (cycle == first_edge + MERGE_SETTLE + WINDOW - 1) begin
          merge_count = accepted_total - merge_start;
        end
      end
    end
    if (merge_count < 0) begin
      fail("workload", "merging traffic ended before its window closed");
    end
    if (short_edges > 0) begin
      fail("merge rate", $sformatf("%0d of %0d edges in the merging phase had a drain ready low", short_edges, WINDOW));
    end

    // All-distinct phase straight after, every port offered a vector every cycle
    next_index = '{default: 0};
    sustain_distinct(DISTINCT_SETTLE, 0, next_index, distinct_count);
    sustain_distinct(WINDOW, 0, next_index, distinct_count);
    wait_drains();

    $display("FIGURE merge_vectors_per_kcycle %0d", merge_count * 1000 / WINDOW);
    $display("FIGURE distinct_vectors_per_kcycle %0d", distinct_count * 1000 / WINDOW);

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Sustained all-distinct traffic, full slots and fair service, exact contents

  // The ports of one middle node send distinct rows of one bank into an idle
  // tree. The root passes one vector of a bank a cycle, so every slot of the
  // node fills to its depth while its port offers the next vector.
  task automatic fill_middle_slots(int middle, int bank, int per_port);
    int port;
    int start;
    int absorbed [POSITIONS];
    int stalled [POSITIONS];
    bit fell [POSITIONS];
    string text;

    wait_idle();
    start = cycle + 3;
    for (int j = 0; j < per_port; j++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        send(POSITIONS * middle + q, tag_for(bank, (POSITIONS * j + q) % ROWS, $urandom), random_vector(), start);
      end
    end

    // Alone, the node serves each slot every fourth cycle, just as its refill
    // arrives, so a slot is full for one edge at a time. The other node's
    // ports then join on the same bank and the root serves each node every
    // other cycle, which leaves two slots of each node full for many edges
    // while their links carry the waiting vectors.
    for (int j = 0; j < per_port / 2; j++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        send(POSITIONS * (1 - middle) + q, tag_for(bank, (POSITIONS * j + q + ROWS / 2) % ROWS, $urandom), random_vector(),
             start + 40);
      end
    end

    absorbed = '{default: 0};
    stalled = '{default: 0};
    fell = '{default: 1'b0};
    while (!drains_empty()) begin
      step();
      for (int q = 0; q < POSITIONS; q++) begin
        port = POSITIONS * middle + q;
        if (drain_valid[port] && !ready_now[port]) begin
          stalled[q]++;
          fell[q] = 1'b1;
        end else if (!fell[q] && last_accept_edge[port] == cycle) begin
          absorbed[q]++;
        end
      end
    end

    // A port's ready falls only once its slot is full or one cycle short of it
    text = "";
    for (int q = 0; q < POSITIONS; q++) begin
      port = POSITIONS * middle + q;
      text = {text, $sformatf(" port %0d %0d/%0d", port, absorbed[q], stalled[q])};
      if (absorbed[q] < BUFFER_DEPTH) begin
        fail("burst absorption", $sformatf("drain%0d_ready fell after %0d vectors into an empty tree, with a slot of %0d entries",
                                           port, absorbed[q], BUFFER_DEPTH));
      end
      if (stalled[q] < per_port) begin
        fail("case not reached", $sformatf("drain%0d waited only %0d edges, so its slot was seldom full", port, stalled[q]));
      end
    end
    report($sformatf("middle node %0d on bank %0d, vectors before ready fell and edges waited:%s", middle, bank, text));
  endtask

  // Every port holds valid with distinct rows of one bank, or of two banks in
  // turn, and we count each port's transfers and its longest wait. Port p
  // takes rows p, p+8 and so on, so no two vectors in the tree share a row.
  task automatic fair_service(int bank_count);
    localparam int SETTLE = 200;
    localparam int WINDOW = 1000;

    // A node serves a waiting head within four of its sends. The root sends
    // every cycle and so serves each of its slots within four edges, and each
    // of those sends returns a credit to the middle output that feeds the
    // slot. A middle node thus sends at least every fourth edge, and a port
    // waits about 4 * 4 edges and a few more for the pipeline and the
    // registered ready. We allow 64.
    localparam int WAIT_LIMIT = 64;

    // At one bank, round robin at each node gives each port an eighth, give
    // or take what its slots hold at either end of the window (up to ten of
    // some 125 vectors). At two banks the root's pointer moves past its first
    // pick only, and the shares come out a few percent apart. We allow a fifth.
    localparam int SHARE_PERCENT = 20;

    // One vector a cycle at one bank, and at two banks no less than that and
    // no more than the root's two. The window's count differs from the root's
    // by the change in buffer occupancy, a few entries.
    localparam int RATE_PERCENT = 5;

    int banks [2];
    int next_index [PORTS];
    int accepted [PORTS];
    int waiting [PORTS];
    int longest [PORTS];
    int held;
    int total;
    int lowest;
    int highest;
    int index;
    string text;

    wait_idle();
    banks[0] = $urandom % BANKS;
    banks[1] = (banks[0] + 1 + $urandom % (BANKS - 1)) % BANKS;
    next_index = '{default: 0};
    accepted = '{default: 0};
    waiting = '{default: 0};
    longest = '{default: 0};
    held = 0;

    for (int e = 0; e < SETTLE + WINDOW; e++) begin
      for (int p = 0; p < PORTS; p++) begin
        while (drains.size(p) < 4) begin
          index = next_index[p];
          send(p, tag_for(banks[index % bank_count], (PORTS * (index / bank_count) + p) % ROWS, $urandom), random_vector());
          next_index[p]++;
        end
      end
      step();

      for (int p = 0; p < PORTS; p++) begin
        if (last_accept_edge[p] == cycle) begin
          longest[p] = (waiting[p] > longest[p]) ? waiting[p] : longest[p];
          waiting[p] = 0;
          if (e >= SETTLE) begin
            accepted[p]++;
          end
        end else if (drain_valid[p]) begin
          waiting[p]++;
        end
      end
      if (e >= SETTLE && drain_valid == '1) begin
        held++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      longest[p] = (waiting[p] > longest[p]) ? waiting[p] : longest[p];
    end

    total = 0;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      total += accepted[p];
      text = {text, $sformatf(" %0d/%0d", accepted[p], longest[p])};
    end
    report($sformatf("fair service on bank %0d%s: %0d vectors in %0d edges, per port and longest wait:%s", banks[0],
                     (bank_count > 1) ? $sformatf(" and %0d", banks[1]) : "", total, WINDOW, text));

    if (held != WINDOW) begin
      fail("case not reached", $sformatf("all eight ports held valid on only %0d of %0d edges", held, WINDOW));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] == 0) begin
        fail("fair service", $sformatf("drain%0d took no vector in %0d edges while every port held valid", p, WINDOW));
      end
      if (longest[p] > WAIT_LIMIT) begin
        fail("fair service", $sformatf("drain%0d held valid for %0d edges without a transfer, over the bound of %0d", p,
                                       longest[p], WAIT_LIMIT));
      end
      if (100 * (PORTS * accepted[p] - total) > SHARE_PERCENT * total
          || 100 * (total - PORTS * accepted[p]) > SHARE_PERCENT * total) begin
        fail("fair service", $sformatf("drain%0d took %0d of %0d vectors, not an eighth within %0d%%", p, accepted[p], total,
                                       SHARE_PERCENT));
      end
    end
    lowest = WINDOW * (100 - RATE_PERCENT) / 100;
    highest = bank_count * WINDOW * (100 + RATE_PERCENT) / 100;
    if (total < lowest || total > highest) begin
      fail("fair service", $sformatf("%0d vectors in %0d edges on %0d banks, outside %0d to %0d", total, WINDOW, bank_count,
                                     lowest, highest));
    end

    // Vectors still queued go in, and every sum is read back
    wait_drains();
    read_back();
  endtask

  task automatic run_distinct();
    int order [DESTINATIONS];
    int next_index [PORTS];
    longint count;

    start_up();
    configure(random_permutation(), random_bases());
    drain_junk = 1'b1;

    next_index = '{default: 0};
    sustain_distinct(800, $urandom % DESTINATIONS, next_index, count);
    report($sformatf("%0d vectors in 800 edges of all-distinct traffic", count));

    // Shuffled windows put any two banks side by side at the root
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < DESTINATIONS; i++) begin
        order[i] = i;
      end
      order.shuffle();
      for (int i = 0; i < DESTINATIONS; i++) begin
        send(i % PORTS, distinct_tag(order[i], $urandom), random_vector());
      end
    end
    wait_drains();

    // Slots of each middle node full, the links carrying the waiting vectors
    for (int m = 0; m < MIDDLES; m++) begin
      fill_middle_slots(m, $urandom % BANKS, 64);
    end

    // Every port waiting on one bank, then on two
    fair_service(1);
    fair_service(2);

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // One row at gaps of 1 to 4 updates with other rows of its bank between

  task automatic run_hazard();
    int row [2];
    int bank [2];
    int port [2] = '{0, 4};
    int previous [2];
    int breaks;
    int rows [3];
    logic [3:0][6:0] bases;

    start_up();
    bases = random_bases();
    configure(8'hE4, bases);

    // Ports 0 and 4 run the same pattern on banks b and b+2 side by side
    for (int b = 0; b < BANKS; b++) begin
      bank[0] = b;
      bank[1] = (b + 2) % BANKS;
      for (int gap = 1; gap <= 4; gap++) begin
        for (int k = 0; k < 2; k++) begin
          row[k] = $urandom % ROWS;
          for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
            send(port[k], tag_for(bank[k], row[k]), random_vector());
            for (int filler = 1; filler < gap; filler++) begin
              send(port[k], tag_for(bank[k], (row[k] + filler) % ROWS), random_vector());
            end
          end
        end
      end
    end

    // Random hazards among three rows of one bank per port
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 3; i++) begin
        rows[i] = $urandom % ROWS;
      end
      for (int i = 0; i < 300; i++) begin
        send(port[k], tag_for(2 * k + ($urandom % 2), rows[$urandom % 3]), random_vector());
      end
    end

    // The patterns rely on one update a cycle per port
    previous = '{-1, -1};
    breaks = 0;
    while (!drains_empty()) begin
      step();
      for (int k = 0; k < 2; k++) begin
        if (last_accept_edge[port[k]] == cycle) begin
          if (previous[k] >= 0 && previous[k] != cycle - 1 && drains.size(port[k]) > 0) begin
            breaks++;
          end
          previous[k] = cycle;
        end
      end
    end
    if (breaks > 0) begin
      fail("hazard pattern", $sformatf("ports 0 and 4 missed %0d edges with one vector a cycle and no collision", breaks));
    end

    // Merged updates on the same few rows, four ports per destination
    for (int i = 0; i < 3; i++) begin
      rows[i] = $urandom % ROWS;
    end
    for (int c = 0; c < 200; c++) begin
      int low_row;
      int high_row;
      low_row = rows[$urandom % 3];
      high_row = rows[$urandom % 3];
      for (int p = 0; p < PORTS; p++) begin
        if (p < 4) begin
          send(p, tag_for(c % 2, low_row, $urandom), random_vector());
        end else begin
          send(p, tag_for(2 + c % 2, high_row, $urandom), random_vector());
        end
      end
    end
    wait_drains();

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Full tag window, and settings changes with one tag in flight

  // Port 0 streams unit vectors of one tag; the other ports optionally keep
  // the tree busy with distinct tags that never reach the rows under test
  task automatic stream_one_tag(logic [TAG_W-1:0] tag, int first_index, int count, bit backlog,
                                logic [7:0] maps [3], logic [3:0][6:0] bases [3]);
    int avoid [$];
    int candidate;
    int target;
    bit clash;
    for (int s = 0; s < 3; s++) begin
      avoid.push_back(stimulus::destination_under(maps[s], bases[s], tag));
    end
    for (int i = 0; i < count; i++) begin
      send(0, tag, unit_vector(first_index + i));
    end
    if (backlog) begin
      candidate = $urandom % DESTINATIONS;
      for (int j = 0; j < count; j++) begin
        for (int p = 1; p < PORTS; p++) begin
          do begin
            candidate = (candidate + 1) % DESTINATIONS;
            clash = 1'b0;
            for (int s = 0; s < 3; s++) begin
              target = stimulus::destination_under(maps[s], bases[s], 9'(candidate));
              foreach (avoid[a]) begin
                if (target == avoid[a]) begin
                  clash = 1'b1;
                end
              end
            end
          end while (clash);
          send(p, distinct_tag(candidate, $urandom), random_vector());
        end
      end
    end
  endtask

  // Port 0 must take the vectors of the edges around a change
  function automatic void expect_port0_accepts(int first, int last, string what);
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      bit found;
      found = 1'b0;
      foreach (accept_edges[i]) begin
        if (accept_edges[i] == edge_number * PORTS) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail("case not reached", $sformatf("port 0 took no vector at edge %0d, next to the %s", edge_number, what));
      end
    end
  endfunction

  function automatic string port0_accepts_text();
    string text;
    text = "";
    foreach (accept_edges[i]) begin
      if (accept_edges[i] % PORTS == 0) begin
        text = {text, $sformatf(" %0d", accept_edges[i] / PORTS)};
      end
    end
    return text;
  endfunction

  task automatic run_window();
    int order [DESTINATIONS];
    logic [7:0] first_map;
    logic [7:0] second_map;
    logic [3:0][6:0] first_bases;
    logic [3:0][6:0] second_bases;
    logic [7:0] maps [3];
    logic [3:0][6:0] bases [3];
    logic [TAG_W-1:0] tag;
    int id;
    int write_edge;
    int low_edge;
    int t;

    start_up();
    first_map = 8'h93;
    first_bases = random_bases();
    configure(first_map, first_bases);

    // Every tag of an aligned window once, then half of them again under
    // other high bits, which share the rows
    for (int i = 0; i < DESTINATIONS; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int i = 0; i < DESTINATIONS; i++) begin
      send(i % PORTS, {5'h0B, 9'(order[i])}, random_vector());
    end
    order.shuffle();
    for (int i = 0; i < DESTINATIONS / 2; i++) begin
      send(i % PORTS, {5'h15, 9'(order[i])}, random_vector());
    end
    wait_drains();
    read_back();

    // Table write with the tag streaming and no collisions
    tag = {5'h02, 7'($urandom), 2'd1};
    t = 1;
    second_map = first_map;
    second_map[2*t +: 2] = first_map[2*((t + 1) % 4) +: 2];
    second_map[2*((t + 1) % 4) +: 2] = first_map[2*t +: 2];
    maps = '{first_map, second_map, second_map};
    bases = '{first_bases, first_bases, first_bases};
    record_accept_edges = 1'b1;
    accept_edges.delete();
    stream_one_tag(tag, 0, 40, 1'b0, maps, bases);
    steps(12);
    id = post_write(REG_BANK_MAP, {24'h0, second_map});
    wait_axi(id);
    write_edge = axi_results[id].handshake_edge;
    wait_drains();
    expect_port0_accepts(write_edge, write_edge + 3, "BANK_MAP write");
    report($sformatf("BANK_MAP written at register edge %0d; port 0 vectors 0 to 39 at edges%s", write_edge, port0_accepts_text()));
    read_back();

    // Base and table writes while the tag waits behind collisions
    second_bases = first_bases;
    second_bases[second_map[2*t +: 2]] = first_bases[second_map[2*t +: 2]] + 7'd37;
    maps = '{second_map, second_map, first_map};
    bases = '{first_bases, second_bases, second_bases};
    accept_edges.delete();
    stream_one_tag(tag, 64, 64, 1'b1, maps, bases);
    steps(40);
    id = post_write(REG_BANK_BASE0 + 12'(4 * second_map[2*t +: 2]), {25'h0, second_bases[second_map[2*t +: 2]]});
    wait_axi(id);
    report($sformatf("BANK_BASE written at register edge %0d", axi_results[id].handshake_edge));
    steps(20);
    id = post_write(REG_BANK_MAP, {24'h0, first_map});
    wait_axi(id);
    report($sformatf("BANK_MAP written at register edge %0d; port 0 vectors 64 to 127 at edges%s",
                     axi_results[id].handshake_edge, port0_accepts_text()));
    wait_drains();
    read_back();

    // Register reset with the tag streaming, without and with collisions
    for (int backlog = 0; backlog < 2; backlog++) begin
      maps = '{first_map, BANK_MAP_RESET, BANK_MAP_RESET};
      bases = '{second_bases, '0, '0};
      accept_edges.delete();
      stream_one_tag(tag, 128 + 64 * backlog, 64, 1'(backlog), maps, bases);
      steps(backlog ? 40 : 12);
      to_register_edge();
      set_register_reset(1'b1);
      to_register_edge();
      low_edge = cycle;
      steps(6);
      set_register_reset(1'b0);
      to_register_edge();
      register_write(REG_PORT_ENABLE, 32'hFF);
      register_write(REG_CTRL, 32'h1);
      if (backlog == 0) begin
        expect_port0_accepts(low_edge, low_edge, "register reset");
      end
      report($sformatf("register reset seen at edge %0d; port 0 vectors %0d on at edges%s", low_edge, 128 + 64 * backlog,
                       port0_accepts_text()));
      wait_drains();
      read_back();
      configure(first_map, second_bases);
    end
    record_accept_edges = 1'b0;

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Each reset alone in mid-traffic, both together, and the register clock phase

  function automatic void queue_rows(int first_row, int rows_per_bank, int per_port);
    for (int j = 0; j < per_port; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, tag_for($urandom % BANKS, first_row + $urandom % rows_per_bank, $urandom), random_vector());
      end
    end
  endfunction

  task automatic run_resets();
    int low_edge;
    int high_edge;
    int ids [$];
    int id;
    int reads_in_reset;
    logic [31:0] value;

    // Register values straight after both resets are released on one edge
    rst_n_next = 1'b0;
    cfg_rst_n_next = 1'b0;
    steps(8);
    judging = 1'b1;
    id = post_read(REG_BANK_MAP);
    release_resets_together();
    high_edge = cycle - 1;
    wait_axi(id);
    report($sformatf("first register read after both resets accepted at edge %0d, resets seen high at %0d",
                     axi_results[id].handshake_edge, high_edge));
    check_all_registers();
    clear_rows();
    configure(random_permutation(), random_bases());

    // Rows 0 to 31 of each bank hold sums that must survive
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 32; r++) begin
        send((b * 32 + r) % PORTS, tag_for(b, r, $urandom), random_vector());
      end
    end
    wait_idle();

    // Core reset alone, with valid held on every port and register traffic going on
    queue_rows(64, 64, 60);
    steps(30);
    for (int i = 0; i < 4; i++) begin
      ids.push_back(post_write(REG_BANK_BASE0 + 12'(4 * i), {25'h0, model.registers.bank_base[i]}));
      ids.push_back(post_read(REG_ACCEPT_COUNT));
    end
    set_core_reset(1'b1);
    step();
    low_edge = cycle;
    report($sformatf("core reset seen at edge %0d with %0d vectors taken on it", low_edge, accepted_now));
    steps(6);
    set_core_reset(1'b0);
    step();
    high_edge = cycle;
    read_row($urandom % 32, high_edge + 1);
    foreach (ids[i]) begin
      wait_axi(ids[i]);
    end
    ids.delete();
    wait_drains();
    report($sformatf("core reset seen high at edge %0d; the read held from edge %0d was accepted at %0d", high_edge,
                     high_edge + 1, last_read_edge));
    read_back();

    // Register reset alone: a write held across the reset edge, result reads
    // going on through it, drains stopped only by the enables
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 32; r++) begin
        send((b * 32 + r) % PORTS, tag_for(b, r, $urandom), random_vector());
      end
    end
    wait_idle();
    queue_rows(64, 64, 40);
    steps(30);
    to_register_edge();
    id = post_write(REG_BANK_BASE2, 32'h55);
    set_register_reset(1'b1);
    to_register_edge();
    low_edge = cycle;
    read_edges.delete();
    for (int i = 0; i < 8; i++) begin
      read_row(i * 4, low_edge + 2 + 4 * i);
    end
    steps(120);
    set_register_reset(1'b0);
    to_register_edge();
    high_edge = cycle;
    ids.push_back(post_read(REG_ID));
    wait_axi(id);
    wait_axi(ids[0]);
    ids.delete();
    reads_in_reset = 0;
    foreach (read_edges[i]) begin
      if (read_edges[i] > low_edge && read_edges[i] <= high_edge) begin
        reads_in_reset++;
      end
    end
    if (reads_in_reset == 0) begin
      fail("case not reached", "no result read was accepted during the register reset");
    end
    report($sformatf("register reset seen at edge %0d, high at %0d; held write accepted at %0d, first read after at %0d",
                     low_edge, high_edge, axi_results[id].handshake_edge, axi_results[axi_next_id].handshake_edge));
    configure(random_permutation(), random_bases());
    wait_drains();
    read_back();

    // Both resets together in mid-traffic, released on one edge
    queue_rows(0, 128, 30);
    steps(20);
    to_register_edge();
    set_register_reset(1'b1);
    step();
    set_core_reset(1'b1);
    steps(12);
    release_resets_together();
    check_all_registers();
    configure(random_permutation(), random_bases());
    wait_drains();

    if (axi_output_changes == 0) begin
      fail("register clock phase", "no AXI output change was seen, so the phase check never ran");
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Drain to result without collisions, and with a same-bank collision

  localparam int SEQUENCER_OFFSET = 14;

  // After drains ending on edge a, a read of the first row is held from a+3,
  // the first edge at which it is ordered after them, and the second row is
  // read at the sequencer's offset, where it must be taken at once
  task automatic read_after_drains(int last, int first_address, int second_address, output int read_edge);
    read_edges.delete();
    read_row(first_address, last + 3);
    read_row(second_address, last + SEQUENCER_OFFSET);
    wait_reads();
    read_edge = read_edges.size() > 0 ? read_edges[0] : -1;
    if (read_edges.size() != 2 || read_edges[1] != last + SEQUENCER_OFFSET) begin
      fail("sequencer read", $sformatf("read at the sequencer's offset, edge %0d, accepted at %0d", last + SEQUENCER_OFFSET,
                                       read_edges.size() > 1 ? read_edges[1] : -1));
    end
  endtask

  // A burst of merging drains on all ports, two destinations a cycle
  task automatic burst(int cycles, int bank0, int row0, int bank1, int row1, output int last);
    int start;
    start = cycle + 3;
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p < 4) begin
          send(p, tag_for(bank0, row0, $urandom), random_vector(), start + c);
        end else begin
          send(p, tag_for(bank1, row1, $urandom), random_vector(), start + c);
        end
      end
    end
    last = start + cycles - 1;
  endtask

  function automatic void expect_last_accept(int port, int last);
    if (last_accept_edge[port] != last) begin
      fail("case not reached", $sformatf("port %0d took its last vector at edge %0d, not %0d", port, last_accept_edge[port], last));
    end
  endfunction

  function automatic void check_drain_to_read(string what, int last, int read_edge);
    if (read_edge < last + 3 || read_edge > last + 7) begin
      fail("drain to read", $sformatf("%s: last drain at edge %0d, read held from edge %0d accepted at %0d, not by %0d",
                                      what, last, last + 3, read_edge, last + 7));
    end
  endfunction

  task automatic run_latency();
    int worst;
    int last;
    int read_edge;
    int row;
    int bank;
    int ports [2] = '{0, 5};

    start_up();
    configure(8'hE4, random_bases());

    // Single vectors on each bank
    worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      foreach (ports[i]) begin
        wait_idle();
        row = $urandom % ROWS;
        last = cycle + 3;
        send(ports[i], tag_for(b, row, $urandom), random_vector(), last);
        read_after_drains(last, b * ROWS + row, ((b + 1) % BANKS) * ROWS + row, read_edge);
        expect_last_accept(ports[i], last);
        check_drain_to_read($sformatf("port %0d, bank %0d", ports[i], b), last, read_edge);
        worst = (read_edge - last > worst) ? read_edge - last : worst;
      end
    end

    // Merging bursts, two destinations in different banks every cycle
    for (int n = 0; n < 4; n++) begin
      wait_idle();
      row = $urandom % ROWS;
      bank = (n + 1 + $urandom % 3) % BANKS;
      burst(6, n, row, bank, (row + 9) % ROWS, last);
      read_after_drains(last, n * ROWS + row, bank * ROWS + (row + 9) % ROWS, read_edge);
      for (int p = 0; p < PORTS; p++) begin
        expect_last_accept(p, last);
      end
      check_drain_to_read("merging burst", last, read_edge);
      worst = (read_edge - last > worst) ? read_edge - last : worst;
    end
    $display("FIGURE drain_to_read_edges %0d", worst);

    // Two rows of one bank at the root in the last six drain cycles
    wait_idle();
    row = $urandom % ROWS;
    burst(6, 1, row, 1, (row + 5) % ROWS, last);
    read_after_drains(last, ROWS + row, ROWS + (row + 5) % ROWS, read_edge);
    $display("FIGURE same_bank_read_edges %0d", read_edge - last);

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Reads meeting drains, clears meeting traffic and resets

  function automatic void queue_set_traffic(int rows [$], int per_port);
    for (int j = 0; j < per_port; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        int address;
        address = rows[(j * PORTS + p) % rows.size()];
        send(p, tag_for(address / ROWS, address % ROWS, $urandom), random_vector());
      end
    end
  endfunction

  task automatic run_ordering();
    int address;
    int start;
    int rows [$];
    int met_before;
    int met_same;
    int id;
    int low_edge;
    int bank;
    int dropped;
    logic [31:0] value;
    logic [3:0][6:0] bases;

    start_up();
    bases = random_bases();
    configure(8'hE4, bases);

    // A read held from various edges against six drains of its row
    met_before = 0;
    met_same = 0;
    for (int d = 0; d <= 8; d++) begin
      wait_idle();
      address = (d % BANKS) * ROWS + $urandom % ROWS;
      start = cycle + 3;
      for (int i = 0; i < 6; i++) begin
        send(0, tag_for(address / ROWS, address % ROWS), unit_vector(16 * d + i), start + i);
      end
      read_row(address, start + d);
      wait_drains();
      wait_reads();
      for (int i = 0; i < 6; i++) begin
        if (start + i == last_read_edge - 2 || start + i == last_read_edge - 1) begin
          met_before++;
        end
        if (start + i == last_read_edge) begin
          met_same++;
        end
      end
      report($sformatf("drains at edges %0d to %0d, read held from %0d accepted at %0d", start, start + 5, start + d,
                       last_read_edge));
    end
    if (met_before == 0 || met_same == 0) begin
      fail("case not reached", "no read was accepted with a drain of its row two or one edges before and on its own edge");
    end

    // A read on the edge after a drain to a row that holds a sum
    wait_idle();
    address = 2 * ROWS + $urandom % ROWS;
    send(3, tag_for(2, address % ROWS), random_vector());
    wait_idle();
    start = cycle + 3;
    send(3, tag_for(2, address % ROWS), random_vector(), start);
    read_row(address, start + 1);
    wait_reads();
    if (last_accept_edge[3] != start || last_read_edge != start + 1) begin
      fail("case not reached", $sformatf("drain at %0d and read at %0d, planned %0d and %0d", last_accept_edge[3],
                                         last_read_edge, start, start + 1));
    end

    // Two reads of one row one, two and three edges apart
    for (int gap = 1; gap <= 3; gap++) begin
      wait_idle();
      address = (gap % BANKS) * ROWS + $urandom % ROWS;
      send(gap, tag_for(gap % BANKS, address % ROWS), random_vector());
      wait_idle();
      start = cycle + 3;
      read_edges.delete();
      read_row(address, start);
      read_row(address, start + gap);
      wait_reads();
      if (read_edges.size() != 2 || read_edges[1] - read_edges[0] != gap) begin
        fail("case not reached", $sformatf("reads %0d edges apart were planned, accepted at %0d and %0d", gap,
                                           read_edges[0], read_edges[read_edges.size() - 1]));
      end
    end

    // Clear meeting traffic that waits behind collisions
    read_back();
    for (int b = 0; b < BANKS; b++) begin
      rows.push_back(b * ROWS);
      rows.push_back(b * ROWS + ROWS - 1);
      for (int i = 0; i < 10; i++) begin
        rows.push_back(b * ROWS + 1 + $urandom % (ROWS - 2));
      end
    end
    queue_set_traffic(rows, 40);
    steps(40);
    id = post_write(REG_CLEAR, 32'h1);
    wait_axi(id);
    drop_drains();
    report($sformatf("clear written at register edge %0d with the tree busy", axi_results[id].handshake_edge));
    wait_clear();
    read_back();

    // Register reset while a clear waits behind collisions. Every row of one
    // bank is in the backlog, which the root passes one a cycle, so the clear
    // cannot have started; it is dropped and the rows keep their sums.
    bank = $urandom % BANKS;
    for (int j = 0; j < 24; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, tag_for(bank, (PORTS * j + p) % ROWS, $urandom), random_vector());
      end
    end
    steps(30);
    dropped = model.clears_dropped;
    id = post_write(REG_CLEAR, 32'h1);
    wait_axi(id);
    to_register_edge();
    set_register_reset(1'b1);
    to_register_edge();
    low_edge = cycle;
    steps(6);
    set_register_reset(1'b0);
    to_register_edge();
    drop_drains();
    register_read(REG_CLEAR, value);
    if (value[0] !== 1'b0) begin
      fail("clear dropped", $sformatf("CLEAR.BUSY reads 1 after a register reset seen at edge %0d, before the clear started", low_edge));
    end
    if (model.clears_dropped == dropped) begin
      fail("case not reached", $sformatf("clear written at edge %0d may have started before the register reset at %0d",
                                         axi_results[id].handshake_edge, low_edge));
    end
    report($sformatf("clear written at register edge %0d, register reset seen at %0d, %0d vectors accepted in all",
                     axi_results[id].handshake_edge, low_edge, accepted_total));
    configure(8'hE4, bases);
    read_back();

    // Clear written while the core is in reset, the register reset released first
    queue_set_traffic(rows, 6);
    wait_idle();
    to_register_edge();
    set_register_reset(1'b1);
    step();
    set_core_reset(1'b1);
    steps(10);
    set_register_reset(1'b0);
    steps(8);
    register_write(REG_CLEAR, 32'h1);
    for (int i = 0; i < 3; i++) begin
      register_read(REG_CLEAR, value);
    end
    set_core_reset(1'b0);
    step();
    report($sformatf("clear written in the core reset, core reset seen high at edge %0d", cycle));
    wait_clear();
    configure(8'hE4, bases);
    read_back();

    // Core reset in the middle of a clear
    queue_set_traffic(rows, 6);
    wait_idle();
    id = post_write(REG_CLEAR, 32'h1);
    wait_axi(id);
    steps(50);
    set_core_reset(1'b1);
    steps(5);
    set_core_reset(1'b0);
    step();
    report($sformatf("clear written at edge %0d, core reset seen high at edge %0d", axi_results[id].handshake_edge, cycle));
    wait_clear();
    read_back();

    // Result reads on the six edges before rst_n is first seen low, on that
    // edge and on the next: those up to r-5 return, the others do not
    for (int i = 0; i < 8; i++) begin
      send(i, tag_for(i % BANKS, 10 + i), random_vector());
    end
    wait_idle();
    start = cycle + 3;
    read_edges.delete();
    for (int i = 0; i < 8; i++) begin
      read_row((i % BANKS) * ROWS + 10 + i, start + i);
    end
    while (cycle < start + 5) begin
      step();
    end
    set_core_reset(1'b1);
    step();
    low_edge = cycle;
    step();
    for (int i = 0; i < 8; i++) begin
      if (read_edges.size() != 8 || read_edges[i] != low_edge - 6 + i) begin
        fail("case not reached", $sformatf("eight reads planned from edge %0d, with the core reset seen at %0d; %0d taken",
                                           start, low_edge, read_edges.size()));
        break;
      end
    end
    steps(4);
    set_core_reset(1'b0);
    steps(12);
    read_queue.delete();

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Counters against the events sent

  task automatic run_counters();
    int start;
    int id;
    logic [31:0] value;

    start_up();
    configure(8'hE4, '0);
    check_counters();

    // Single transfers at both phases of the register clock, some on several ports
    start = cycle + 3;
    for (int i = 0; i < 41; i++) begin
      start += 1 + $urandom % 4;
      send($urandom % PORTS, tag_for($urandom % BANKS, $urandom % ROWS), random_vector(), start);
      if (i % 7 == 0) begin
        send(i % PORTS, tag_for($urandom % BANKS, $urandom % ROWS), random_vector(), start);
        send((i + 3) % PORTS, tag_for($urandom % BANKS, $urandom % ROWS), random_vector(), start);
      end
    end
    wait_idle();
    check_counters();

    // Single result reads
    start = cycle + 3;
    for (int i = 0; i < 23; i++) begin
      start += 1 + $urandom % 4;
      read_row($urandom % DESTINATIONS, start);
    end
    wait_reads();
    check_counters();

    // A disabled port with valid high is no stall
    register_write(REG_PORT_ENABLE, 32'h7F);
    steps(6);
    send(7, tag_for(0, 1), random_vector());
    steps(30);
    drains.drop(7);
    steps(6);
    register_write(REG_PORT_ENABLE, 32'hFF);
    check_counters();

    // Stalls through a clear
    id = post_write(REG_CLEAR, 32'h1);
    wait_axi(id);
    send(1, tag_for(1, 7), random_vector());
    wait_clear();
    wait_idle();
    check_counters();

    // Collision stalls, with counts read while the traffic runs
    queue_distinct(40, 0);
    for (int i = 0; i < 6; i++) begin
      steps(9);
      void'(post_read(REG_ACCEPT_COUNT));
      void'(post_read(REG_STALL_COUNT));
    end
    wait_idle();
    check_counters();

    // A register reset keeps the counts, a core reset clears them
    to_register_edge();
    set_register_reset(1'b1);
    steps(8);
    set_register_reset(1'b0);
    steps(6);
    check_counters();
    configure(8'hE4, '0);
    set_core_reset(1'b1);
    steps(6);
    set_core_reset(1'b0);
    steps(6);
    check_counters();

    // Counting again after the reset
    for (int i = 0; i < 9; i++) begin
      send(i % PORTS, tag_for(i % BANKS, 20 + i), random_vector());
    end
    queue_distinct(12, 100);
    wait_idle();
    read_row(0, cycle + 2);
    read_row(1, cycle + 3);
    wait_reads();
    check_counters();

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Register port

  task automatic run_registers();
    logic [11:0] writable [7] = '{REG_CTRL, REG_PORT_ENABLE, REG_BANK_MAP, REG_BANK_BASE0, REG_BANK_BASE1,
                                  REG_BANK_BASE2, REG_BANK_BASE3};
    logic [11:0] read_only [4] = '{REG_ID, REG_ACCEPT_COUNT, REG_READ_COUNT, REG_STALL_COUNT};
    logic [11:0] unused [12] = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h104, 12'h800,
                                 12'h830, 12'hFFC, 12'h7E0};
    logic [11:0] same_edge [6] = '{REG_CTRL, REG_PORT_ENABLE, REG_BANK_MAP, REG_BANK_BASE1, REG_BANK_BASE3, REG_CLEAR};
    logic [31:0] value;
    logic [3:0] strobes [4] = '{4'b0000, 4'b1110, 4'b0001, 4'b1010};
    int write_id;
    int read_id;
    int low_ready;
    int last_edge;
    int write_edge;
    int durations [2];
    int ids [$];

    start_up();
    check_all_registers();

    // Every writable register: ones, zeros, random, and each strobe pattern
    foreach (writable[i]) begin
      register_write(writable[i], 32'hFFFF_FFFF);
      register_read(writable[i], value);
      register_write(writable[i], 32'h0);
      register_read(writable[i], value);
      register_write(writable[i], $urandom);
      register_read(writable[i], value);
      foreach (strobes[s]) begin
        register_write(writable[i], $urandom, strobes[s]);
        register_read(writable[i], value);
      end
    end

    // Address bits [1:0] are ignored
    register_write(REG_BANK_MAP | 12'h1, 32'h0000_001B);
    register_read(REG_BANK_MAP | 12'h2, value);
    register_write(REG_BANK_BASE2 | 12'h3, 32'h0000_0041);
    register_read(REG_BANK_BASE2 | 12'h1, value);

    // Other addresses and read-only registers
    foreach (unused[i]) begin
      register_write(unused[i], $urandom);
      register_read(unused[i], value);
    end
    foreach (read_only[i]) begin
      register_write(read_only[i], 32'hFFFF_FFFF);
    end
    check_all_registers();

    // CLEAR writes that do not start a clear leave the readies up
    configure(8'hE4, '0);
    register_write(REG_CLEAR, 32'h0);
    register_write(REG_CLEAR, 32'h1, 4'b1110);
    register_write(REG_CLEAR, 32'hFFFF_FFFE);
    low_ready = 0;
    for (int i = 0; i < 20; i++) begin
      step();
      if (ready_now !== '1 || res_ready_now !== 1'b1) begin
        low_ready++;
      end
    end
    if (low_ready > 0) begin
      fail("CLEAR.START", $sformatf("readies low on %0d of 20 edges after CLEAR writes without START", low_ready));
    end
    register_read(REG_CLEAR, value);

    // A read and a write of one register on one register edge
    foreach (same_edge[i]) begin
      to_register_edge();
      write_id = post_write(same_edge[i], (same_edge[i] == REG_CLEAR) ? 32'h1 : $urandom);
      read_id = post_read(same_edge[i]);
      wait_axi(write_id);
      wait_axi(read_id);
      if (axi_results[write_id].handshake_edge != axi_results[read_id].handshake_edge) begin
        fail("case not reached", $sformatf("read and write of %h accepted at edges %0d and %0d", same_edge[i],
                                           axi_results[read_id].handshake_edge, axi_results[write_id].handshake_edge));
      end
      register_read(same_edge[i], value);
      if (same_edge[i] == REG_CLEAR) begin
        wait_clear();
      end
    end

    // Writes while the block is enabled and traffic flows
    configure(random_permutation(), random_bases());
    record_accept_edges = 1'b1;
    for (int j = 0; j < 60; j++) begin
      for (int p = 0; p < PORTS; p++) begin
        send(p, TAG_W'($urandom % 64), random_vector());
      end
    end
    steps(20);
    register_write(REG_BANK_MAP, {24'h0, random_permutation()});
    register_write(REG_BANK_BASE1, $urandom);
    register_write(REG_PORT_ENABLE, 32'h5A);
    steps(10);
    register_write(REG_PORT_ENABLE, 32'hFF);
    accept_edges.delete();
    write_id = post_write(REG_CTRL, 32'h0);
    wait_axi(write_id);
    write_edge = axi_results[write_id].handshake_edge;
    steps(10);
    last_edge = -1;
    foreach (accept_edges[i]) begin
      last_edge = accept_edges[i] / PORTS;
    end
    report($sformatf("CTRL.ENABLE cleared at register edge %0d, last transfer at edge %0d", write_edge, last_edge));
    accept_edges.delete();
    write_id = post_write(REG_CTRL, 32'h1);
    wait_axi(write_id);
    steps(4);
    report($sformatf("CTRL.ENABLE set at register edge %0d, first transfer at edge %0d", axi_results[write_id].handshake_edge,
                     accept_edges.size() > 0 ? accept_edges[0] / PORTS : -1));
    record_accept_edges = 1'b0;
    wait_drains();

    // Responses held against bready and rready
    axi_ready_random = 1'b1;
    for (int i = 0; i < 24; i++) begin
      ids.push_back(post_write(writable[$urandom % 7], $urandom));
      ids.push_back(post_read(writable[$urandom % 7]));
    end
    foreach (ids[i]) begin
      wait_axi(ids[i]);
    end
    axi_ready_random = 1'b0;
    check_all_registers();

    // Clears on the idle enabled block; a second START while busy has no
    // further effect on the clear
    configure(8'hE4, '0);
    clear_idle_block(durations[0]);
    clear_idle_block(durations[1], 30);
    report($sformatf("readies up %0d edges after a clear, %0d with a second START", durations[0], durations[1]));
    if (durations[1] > durations[0] + 2 || durations[1] < durations[0] - 2) begin
      fail("CLEAR.START while busy", $sformatf("clear took %0d edges alone and %0d with a second START", durations[0],
                                               durations[1]));
    end

    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Random traffic, reads, settings and backpressure

  // Ports 0 and 1 of one middle node send a row of one bank, and its ports 2
  // and 3 other rows of that bank. The root passes one of them a cycle, so
  // its slots for that node fill. The other node's ports stream the same row
  // in the bank that differs in the high bank bit, which the root takes at
  // once from an empty slot beside the waiting heads. The two destinations
  // differ in that bit alone and must never merge.
  task automatic paired_bank_backlog(int busy_middle, int per_port);
    int bank;
    int row;
    int first_other;
    int port;
    int waited;

    wait_idle();
    bank = $urandom % BANKS;
    row = $urandom % ROWS;
    first_other = row + 1 + $urandom % (ROWS - per_port);
    for (int j = 0; j < per_port; j++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        port = POSITIONS * busy_middle + q;
        send(port, tag_for(bank, (q < 2) ? row : (first_other + j) % ROWS, $urandom), random_vector());
      end
    end

    // The streaming ports are never held, so they get twice as many vectors
    // to last while the backlog drains
    for (int j = 0; j < 2 * per_port; j++) begin
      for (int q = 0; q < POSITIONS; q++) begin
        port = POSITIONS * (1 - busy_middle) + q;
        send(port, tag_for(bank ^ 2, row, $urandom), random_vector());
      end
    end

    // The node's readies fall only once the root's slots are full
    waited = 0;
    while (!drains_empty()) begin
      step();
      for (int q = 0; q < POSITIONS; q++) begin
        port = POSITIONS * busy_middle + q;
        if (drains.size(port) > 0 && !ready_now[port]) begin
          waited++;
        end
      end
    end
    report($sformatf("middle node %0d on row %0d and others of bank %0d beside row %0d of bank %0d: readies low on %0d port edges",
                     busy_middle, row, bank, row, bank ^ 2, waited));
    if (waited < per_port / 4) begin
      fail("case not reached", $sformatf("readies of middle node %0d low on only %0d port edges, so the root's slots never filled",
                                         busy_middle, waited));
    end
  endtask

  // Each middle node streams its own row of one bank. The root passes one of
  // them a cycle, so the root slots that the nodes' outputs feed hold queues of
  // these rows, while every port is still ready because each root send takes
  // all the heads of its row. Partway through, one node's ports switch to a
  // row of the bank that differs in the high bank bit, either the row that the
  // node sent or the other node's. The node then sends the new row on the
  // output that has credit, often into an empty root slot beside waiting heads
  // of the old bank and the same row. Rows that differ in that bit alone must
  // never merge.
  task automatic switched_bank_pair(int switching_middle, bit own_row, int old_count, int new_count);
    // Latest res_ready after the last drain without collisions
    localparam int READY_LATEST = 7;

    int bank;
    int rows [MIDDLES];
    int new_row;
    int port;
    int last;
    int ready_edge;

    wait_idle();
    bank = $urandom % BANKS;
    rows[0] = $urandom % ROWS;
    rows[1] = (rows[0] + 1 + $urandom % (ROWS - 1)) % ROWS;
    new_row = own_row ? rows[switching_middle] : rows[1 - switching_middle];
    for (int j = 0; j < old_count + new_count; j++) begin
      for (int m = 0; m < MIDDLES; m++) begin
        for (int q = 0; q < POSITIONS; q++) begin
          port = POSITIONS * m + q;
          if (m == switching_middle && j >= old_count) begin
            send(port, tag_for(bank ^ 2, new_row, $urandom), random_vector());
          end else begin
            send(port, tag_for(bank, rows[m], $urandom), random_vector());
          end
        end
      end
    end
    wait_drains();

    // Queues left in the root's slots hold res_ready low past that bound
    last = -1;
    for (int p = 0; p < PORTS; p++) begin
      last = (last_accept_edge[p] > last) ? last_accept_edge[p] : last;
    end
    while (!res_ready_now && cycle < last + 100) begin
      step();
    end
    ready_edge = cycle;
    report($sformatf("middle node %0d from row %0d of bank %0d to row %0d of bank %0d, beside row %0d: res_ready up %0d edges after the last drain",
                     switching_middle, rows[switching_middle], bank, new_row, bank ^ 2, rows[1 - switching_middle],
                     ready_edge - last));
    if (ready_edge - last <= READY_LATEST) begin
      fail("case not reached", $sformatf("res_ready up %0d edges after the last drain, so no vectors waited in the root's slots",
                                         ready_edge - last));
    end
  endtask

  task automatic run_random();
    logic [TAG_W-1:0] pool [$];
    logic [7:0] bank_map;
    int pool_size;
    int length;
    int id;

    start_up();
    bank_map = ($urandom % 3 == 0) ? 8'($urandom) : random_permutation();
    configure(bank_map, random_bases());
    drain_junk = 1'b1;
    drain_gap_percent = 15;
    read_gap_percent = 30;
    read_junk = 1'b1;
    axi_ready_random = 1'b1;

    for (int phase = 0; phase < 10; phase++) begin
      pool.delete();
      pool_size = 2 + $urandom % 40;
      for (int i = 0; i < pool_size; i++) begin
        pool.push_back(TAG_W'($urandom));
      end
      for (int p = 0; p < PORTS; p++) begin
        length = 10 + $urandom % 40;
        for (int j = 0; j < length; j++) begin
          send(p, pool[$urandom % pool_size], random_vector());
        end
      end
      for (int i = 0; i < 4 + $urandom % 8; i++) begin
        read_row($urandom % DESTINATIONS);
      end

      steps(10 + $urandom % 40);
      case ($urandom % 5)
        0: id = post_write(REG_BANK_MAP, $urandom);
        1: id = post_write(REG_BANK_BASE0 + 12'(4 * ($urandom % 4)), $urandom);
        2: begin
          register_write(REG_PORT_ENABLE, $urandom);
          steps($urandom % 30);
          id = post_write(REG_PORT_ENABLE, 32'hFF);
        end
        3: begin
          register_write(REG_CTRL, 32'h0);
          steps($urandom % 20);
          id = post_write(REG_CTRL, 32'h1);
        end
        default: id = post_read(REG_ACCEPT_COUNT);
      endcase
      wait_axi(id);
      wait_drains();
      if ($urandom % 3 == 0) begin
        steps(20);
      end
    end

    // Paired banks at the root, every port offered each cycle, under a map
    // that reaches every bank
    register_write(REG_BANK_MAP, {24'h0, random_permutation()});
    steps(2);
    drain_gap_percent = 0;
    paired_bank_backlog(0, 64);
    paired_bank_backlog(1, 64);
    for (int m = 0; m < MIDDLES; m++) begin
      switched_bank_pair(m, 1'b0, 48, 32);
      switched_bank_pair(m, 1'b1, 48, 32);
    end

    wait_reads();
    axi_ready_random = 1'b0;

    finish_run();
  endtask
