--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=counters",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=stall_clear"
     ]
   },
   "spec": "doc/interface.rst",
--- a/model/psc_model.sv
+++ b/model/psc_model.sv
@@ -26,6 +26,10 @@
 
   localparam logic [7:0] BANK_MAP_RESET = 8'hE4;
 
+  // Release 1.2 (metal revision 0x02), from the interface's Registers table;
+  // the model keeps its own value rather than the RTL's package constant
+  localparam logic [31:0] MODEL_ID_VALUE = 32'h5053_4302;
+
   // How a register read is judged
   localparam int READ_EXACT = 0;
   localparam int READ_COUNTER = 1;
@@ -117,6 +121,18 @@
     bit clear_zero_due;
     bit clear_uncertain;
     int clear_write_edge;
+
+    // Stalled edges that a clear leaves out of STALL_COUNT (release 1.2):
+    // CLEAR.BUSY rises after the register edge W of the write and falls after
+    // the register edge F that ends the clear, and the readies, registered
+    // from it, are low at W+2 to F+1. An edge e counts only if BUSY was low at
+    // e-1, so edges from W+2 until the first edge with a drain ready up
+    // (F+2) are left out. After a register reset that meets the hold, its
+    // end is not known to the edge.
+    bit clear_hold_open;
+    bit clear_hold_unsure;
+    int clear_hold_from;
+    int clear_stalls_left_out;
     int clear_hold_until;
     int clear_first_ready;
     int clears_dropped;
@@ -155,6 +171,10 @@
       clear_zero_due = 1'b0;
       clear_uncertain = 1'b0;
       clear_write_edge = -100;
+      clear_hold_open = 1'b0;
+      clear_hold_unsure = 1'b0;
+      clear_hold_from = -100;
+      clear_stalls_left_out = 0;
       clear_hold_until = -100;
       clear_first_ready = -1;
       clears_dropped = 0;
@@ -336,7 +356,7 @@
       kind = READ_EXACT;
       counter = 0;
       case (word)
-        REG_ID: data = ID_VALUE;
+        REG_ID: data = MODEL_ID_VALUE;
         REG_CTRL: data[0] = registers.enable;
         REG_PORT_ENABLE: data[7:0] = registers.port_enable;
         REG_BANK_MAP: data[7:0] = registers.bank_map;
@@ -368,6 +388,9 @@
       clear_zero_due = 1'b1;
       clear_write_edge = at_edge;
       clear_first_ready = -1;
+      clear_hold_open = 1'b1;
+      clear_hold_unsure = 1'b0;
+      clear_hold_from = at_edge + 2;
       clear_hold_until = core_in_reset ? (1 << 30) : at_edge + CLEAR_EDGES;
     endfunction
 
@@ -530,6 +553,9 @@
       register_high_edge = 1 << 30;
       registers = reset_settings();
       history.push_back('{at_edge: at_edge + 2, value: registers});
+      if (clear_hold_open) begin
+        clear_hold_unsure = 1'b1;
+      end
 
       // Whether a clear had started is not seen at the pins, unless the
       // vectors ahead of it still need the root for longer
@@ -558,6 +584,7 @@
       settings_t later;
       bit stall;
       bit doubtful;
+      bit held;
       now = settings_at(at_edge);
       earlier = settings_at(at_edge - 1);
       later = settings_at(at_edge + 1);
@@ -575,13 +602,36 @@
           end
         end
       end
-      if (stall && core_low_edge >= 0 && at_edge >= core_low_edge - 1 && at_edge <= core_high_edge + 3) begin
+      // A stall that a clear holds is left out on the edges around a core
+      // reset as well, because CLEAR.BUSY stays high through it
+      if (stall && core_low_edge >= 0 && at_edge >= core_low_edge - 1 && at_edge <= core_high_edge + 3
+          && !clear_holds(at_edge)) begin
         doubtful = 1'b1;
       end
       if (doubtful) begin
         count_exact[COUNT_STALL] = 1'b0;
       end
-      if (stall && !core_in_reset) begin
+
+      // Edges W+2 to F+1 of a clear are left out. The first edge with a
+      // drain ready up is F+2. res_ready, which falls and rises an edge
+      // later than the drain readies on the pins, ends the hold from W+3 on
+      // as well, for a clear that ends with no drain port enabled.
+      held = 1'b0;
+      if (clear_hold_open && at_edge >= clear_hold_from) begin
+        if (ready != 0 || (res_ready && at_edge > clear_hold_from)) begin
+          clear_hold_open = 1'b0;
+          clear_hold_unsure = 1'b0;
+        end else begin
+          held = 1'b1;
+        end
+      end
+      if (stall && held && clear_hold_unsure) begin
+        count_exact[COUNT_STALL] = 1'b0;
+      end
+      if (stall && held && !core_in_reset) begin
+        clear_stalls_left_out++;
+      end
+      if (stall && !held && !core_in_reset) begin
         count[COUNT_STALL] = count[COUNT_STALL] + 1;
       end
 
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1120,6 +1120,7 @@
       "counters": run_counters();
       "registers": run_registers();
       "random": run_random();
+      "stall_clear": run_stall_clear();
       default: begin
         fail("bench", $sformatf("unknown run %s", test_name));
         finish_report();
--- a/tb/psc_tb_runs.svh
+++ b/tb/psc_tb_runs.svh
@@ -1440,3 +1440,305 @@
 
     finish_run();
   endtask
+
+  //--------------------------------------------------------------------------
+  // Release 1.2: ID revision, and STALL_COUNT leaving out the edges at which a
+  // clear holds the readies low (W+2 to F+1, where W is the register edge of
+  // the CLEAR.START write and F the one that ends the clear)
+
+  localparam logic [31:0] ID_RELEASE_1V2 = 32'h5053_4302;
+
+  // Stalled edges and readies seen around the clears of this run, by edge
+  bit clear_edge_stalled [int];
+  bit clear_edge_ready [int];
+
+  // A stalled edge as the interface defines it: CTRL.ENABLE set, and some
+  // port with its PORT_ENABLE bit set holding valid while its ready is low
+  function automatic bit stalled_edge_now();
+    settings_t now;
+    now = model.settings_at(cycle);
+    return now.enable && (drain_valid & ~ready_now & now.port_enable) != '0;
+  endfunction
+
+  function automatic void record_clear_edge();
+    clear_edge_stalled[cycle] = stalled_edge_now();
+    clear_edge_ready[cycle] = ready_now != '0;
+  endfunction
+
+  function automatic void expect_stalled(int edge_number, bit stalled, string what);
+    if (!clear_edge_stalled.exists(edge_number) || clear_edge_stalled[edge_number] != stalled) begin
+      fail("case not reached", $sformatf("edge %0d, %s, was %0s a stalled edge", edge_number, what, stalled ? "not" : "still"));
+    end
+  endfunction
+
+  function automatic bit stalled_between(int first, int last);
+    for (int e = first; e <= last; e++) begin
+      if (clear_edge_stalled.exists(e) && clear_edge_stalled[e]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A CLEAR.START write under watch. Port i (of the offsets given) offers a
+  // vector of bank i modulo 4 from edge W + offset[i], as a sequencer that
+  // starts draining while the clear runs, and a result read may be offered
+  // from W + read_at. STALL_COUNT is read during the clear and just after
+  // it, and a second START may be written while it runs. We step until
+  // `after` edges past the first edge R with a drain ready up, which is F+2.
+  task automatic watched_clear(output int write_edge, output int rise_edge, input int offsets [$], input int after = 40,
+                               input int second_start = 0, input int read_at = 0);
+    int id;
+    int limit;
+    write_edge = -1;
+    rise_edge = -1;
+    id = post_write(REG_CLEAR, 32'h1);
+    limit = cycle + 3000;
+    while (cycle < limit && (rise_edge < 0 || cycle < rise_edge + after)) begin
+      step();
+      record_clear_edge();
+      if (write_edge < 0 && write_state == CHANNEL_RESPONSE && write_current.id == id) begin
+        write_edge = write_handshake;
+        foreach (offsets[i]) begin
+          send(i % PORTS, tag_for(i % BANKS, $urandom % ROWS, $urandom), random_vector(), write_edge + offsets[i]);
+        end
+        if (read_at > 0) begin
+          read_row($urandom % DESTINATIONS, write_edge + read_at);
+        end
+      end
+      if (write_edge >= 0) begin
+        if (cycle == write_edge + 30 || cycle == write_edge + 100) begin
+          void'(post_read(REG_STALL_COUNT));
+        end
+        if (second_start > 0 && cycle == write_edge + second_start) begin
+          void'(post_write(REG_CLEAR, 32'h1));
+        end
+        if (rise_edge < 0 && cycle >= write_edge + 2 && clear_edge_ready[cycle]) begin
+          rise_edge = cycle;
+          void'(post_read(REG_STALL_COUNT));
+        end
+      end
+    end
+    wait_axi(id);
+    if (write_edge < 0 || rise_edge < 0) begin
+      fail("clear", $sformatf("clear written at edge %0d: no ready up by edge %0d", write_edge, cycle));
+      return;
+    end
+    // The drain readies are low from W+2, and the 128 rows take as many edges
+    if (rise_edge - write_edge - 2 < 128) begin
+      fail("clear", $sformatf("clear written at edge %0d held the drain readies low on %0d edges from W+2, fewer than its 128 rows",
+                              write_edge, rise_edge - write_edge - 2));
+    end
+    report($sformatf("clear written at register edge %0d, readies low from %0d, first up at %0d; %0d stalled edges left out so far",
+                     write_edge, write_edge + 2, rise_edge, model.clear_stalls_left_out));
+  endtask
+
+  // STALL_COUNT must have been checked exactly, and the clear must have left
+  // stalled edges out
+  task automatic check_stall_exact(string what, int left_out_before);
+    check_counters();
+    if (!model.count_exact[COUNT_STALL]) begin
+      fail("case not reached", $sformatf("%s: STALL_COUNT could not be checked exactly", what));
+    end
+    if (model.clear_stalls_left_out == left_out_before) begin
+      fail("case not reached", $sformatf("%s: no stalled edge fell inside a clear's window", what));
+    end
+  endtask
+
+  task automatic run_stall_clear();
+    logic [31:0] value;
+    int w;
+    int r;
+    int idle_rise;
+    int left_out;
+    int no_offsets [$];
+    int bank;
+    int quiet;
+    int limit;
+    int id;
+    int high;
+
+    start_up();
+
+    // ID of the metal revision
+    register_read(REG_ID, value);
+    if (value !== ID_RELEASE_1V2) begin
+      fail("ID", $sformatf("ID reads %h, release 1.2 is %h", value, ID_RELEASE_1V2));
+    end
+    configure(8'hE4, random_bases());
+    check_counters();
+
+    // 1. Idle block; the sequencer starts draining while the clear runs: at
+    // W+1 (still taken, and the clear waits for it), W+2 (the first edge
+    // held), W+3 and in mid-clear, with a result read waiting as well
+    left_out = model.clear_stalls_left_out;
+    watched_clear(w, r, '{1, 2, 3, 60, 61, 90}, 30, 0, 5);
+    idle_rise = r - w;
+    expect_stalled(w + 1, 1'b0, "W+1 on an idle block");
+    expect_stalled(w + 2, 1'b1, "W+2 with the sequencer waiting");
+    expect_stalled(r - 1, 1'b1, "F+1 with the sequencer waiting");
+    if (last_accept_edge[0] != w + 1) begin
+      fail("case not reached", $sformatf("port 0 took its vector at edge %0d, not at W+1 = %0d", last_accept_edge[0], w + 1));
+    end
+    wait_idle();
+    read_back();
+    check_stall_exact("drains while a clear runs", left_out);
+
+    // 2. The same clear, with the sequencer starting at the end of the
+    // window: edges F-1, F, F+1 (the last held edge), F+2 (the first edge up)
+    // and F+3, and a second START while the clear runs, which must not move
+    // its end. Port 0 again gives the clear a vector to wait for at W+1.
+    left_out = model.clear_stalls_left_out;
+    watched_clear(w, r, '{1, idle_rise - 3, idle_rise - 2, idle_rise - 1, idle_rise, idle_rise + 1}, 30, 50);
+    if (r - w != idle_rise) begin
+      fail("case not reached", $sformatf("idle clears held the readies for %0d and then %0d edges", idle_rise, r - w));
+    end
+    expect_stalled(r - 1, 1'b1, "F+1 with the sequencer waiting");
+    expect_stalled(r, 1'b0, "F+2, the first edge up");
+    wait_idle();
+    read_back();
+    check_stall_exact("drains at the end of a clear", left_out);
+
+    // 3. Clear during back-pressure: every port sends distinct rows of one
+    // bank, which the root passes one a cycle, so the readies fall and the
+    // ports wait. The clear is written into that, waits for the backlog and
+    // leaves more waiting vectors that stall again straight after it.
+    left_out = model.clear_stalls_left_out;
+    bank = $urandom % BANKS;
+    for (int j = 0; j < 48; j++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        send(p, tag_for(bank, (PORTS * j + p) % ROWS, $urandom), random_vector());
+      end
+    end
+    quiet = 0;
+    limit = cycle + 400;
+    while (quiet < 12 && cycle < limit) begin
+      step();
+      quiet = stalled_edge_now() ? quiet + 1 : 0;
+    end
+    watched_clear(w, r, no_offsets, 60);
+    expect_stalled(w - 1, 1'b1, "W-1 under back-pressure");
+    expect_stalled(w, 1'b1, "W under back-pressure");
+    expect_stalled(w + 1, 1'b1, "W+1, the last edge counted before the clear");
+    expect_stalled(w + 2, 1'b1, "W+2, the first edge left out");
+    expect_stalled(r - 1, 1'b1, "F+1, the last edge left out");
+    if (!stalled_between(r, r + 60)) begin
+      fail("case not reached", $sformatf("no stalled edge in the 60 edges after the readies rose at %0d", r));
+    end
+    if (r - w <= idle_rise) begin
+      fail("case not reached", $sformatf("clear under back-pressure held the readies %0d edges, no longer than on an idle block",
+                                         r - w));
+    end
+    wait_idle();
+    read_back();
+    check_stall_exact("clear during back-pressure", left_out);
+
+    // 4. Several clears in a row under colliding traffic, with junk valids
+    // on ports whose ready is low and two ports disabled, the next clear
+    // written soon after the readies rise
+    left_out = model.clear_stalls_left_out;
+    register_write(REG_PORT_ENABLE, 32'hDB);
+    steps(4);
+    drain_junk = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      for (int j = 0; j < 24; j++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          if (p != 2 && p != 5) begin
+            send(p, distinct_tag(8 * j + p + 64 * k, $urandom), random_vector());
+          end
+        end
+      end
+      steps(10 + $urandom % 20);
+      watched_clear(w, r, no_offsets, 6 + 8 * k);
+    end
+    wait_drains();
+    drain_junk = 1'b0;
+    register_write(REG_PORT_ENABLE, 32'hFF);
+    wait_idle();
+    read_back();
+    check_stall_exact("clears in a row", left_out);
+
+    // 5. A core reset in the middle of a clear clears the counts, and the
+    // clear starts again after it with BUSY still high: the sequencer's
+    // stalls while it runs again are left out as well. No port is valid
+    // around the reset, whose own edges count loosely.
+    left_out = model.clear_stalls_left_out;
+    id = post_write(REG_CLEAR, 32'h1);
+    wait_axi(id);
+    w = axi_results[id].handshake_edge;
+    while (cycle < w + 40) begin
+      step();
+    end
+    set_core_reset(1'b1);
+    steps(5);
+    set_core_reset(1'b0);
+    step();
+    high = cycle;
+    for (int p = 0; p < PORTS; p++) begin
+      send(p, tag_for(p % BANKS, $urandom % ROWS, $urandom), random_vector(), high + 6 + 2 * p);
+    end
+    r = -1;
+    while (r < 0 && cycle < high + 400) begin
+      step();
+      if (cycle == high + 60) begin
+        void'(post_read(REG_STALL_COUNT));
+      end
+      if (ready_now != '0) begin
+        r = cycle;
+      end
+    end
+    report($sformatf("clear written at register edge %0d, core reset seen high at %0d, drain readies up at %0d", w, high, r));
+    if (r < high + 128) begin
+      fail("clear after a core reset", $sformatf("drain readies up at edge %0d, less than 128 rows after the core reset seen high at %0d",
+                                                 r, high));
+    end
+    wait_idle();
+    read_back();
+    check_stall_exact("core reset in a clear", left_out);
+
+    // 6. A core reset released while the clear is still pending. Every port
+    // is valid from the last edges of the reset on, so the first edges after
+    // the release stall with CLEAR.BUSY high and are left out. STALL_COUNT
+    // is read while the clear runs again and after it.
+    left_out = model.clear_stalls_left_out;
+    id = post_write(REG_CLEAR, 32'h1);
+    wait_axi(id);
+    w = axi_results[id].handshake_edge;
+    while (cycle < w + 20) begin
+      step();
+    end
+    set_core_reset(1'b1);
+    steps(3);
+    for (int p = 0; p < PORTS; p++) begin
+      send(p, tag_for(p % BANKS, $urandom % ROWS, $urandom), random_vector(), cycle + 1);
+    end
+    steps(2);
+    set_core_reset(1'b0);
+    step();
+    high = cycle;
+    record_clear_edge();
+    r = -1;
+    while (r < 0 && cycle < high + 400) begin
+      step();
+      record_clear_edge();
+      if (cycle == high + 4 || cycle == high + 60) begin
+        void'(post_read(REG_STALL_COUNT));
+      end
+      if (ready_now != '0) begin
+        r = cycle;
+      end
+    end
+    report($sformatf("clear written at register edge %0d, core reset seen high at %0d, drain readies up at %0d", w, high, r));
+    expect_stalled(high, 1'b1, "the edge at which the core reset is first seen high");
+    expect_stalled(high + 1, 1'b1, "the first edge after the core reset");
+    expect_stalled(high + 2, 1'b1, "the second edge after the core reset");
+    if (r < high + 128) begin
+      fail("clear after a core reset", $sformatf("drain readies up at edge %0d, less than 128 rows after the core reset seen high at %0d",
+                                                 r, high));
+    end
+    wait_idle();
+    read_back();
+    check_stall_exact("core reset released with a clear pending", left_out);
+
+    finish_run();
+  endtask
