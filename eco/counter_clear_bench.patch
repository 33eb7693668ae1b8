--- a/tb/chimaera_ecc_tb.sv
+++ b/tb/chimaera_ecc_tb.sv
@@ -306,6 +306,32 @@
   longint status_cycle [MAX_CODEWORDS];
   int statuses_sent = 0;
   int failures_sent = 0;
+  realtime status_time = 0;
+
+  // A time at which a core_clk rising edge is to take the waiting status word with st_ready high in that
+  // cycle alone, or 0 for none
+  realtime core_edge_time = 0;
+  realtime st_ready_pulse = 0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
+  function automatic logic st_ready_pulse_next();
+    return st_ready_pulse > 0 && $realtime + core_period > st_ready_pulse - 0.01 && $realtime + core_period < st_ready_pulse + 0.01;
+  endfunction
+
+  // Each counter counts the words sent since its last clear (release 1.1). The counts sent before the clear
+  // lie between those at reg_req rising and at reg_ack rising, equal when no word was sent meanwhile.
+  int codewords_base_low = 0;
+  int codewords_base_high = 0;
+  int failures_base_low = 0;
+  int failures_base_high = 0;
+  int statuses_at_ack = 0;
+  int failures_at_ack = 0;
+
+  always @(posedge reg_ack) begin
+    statuses_at_ack = statuses_sent;
+    failures_at_ack = failures_sent;
+  end
 
   // BIST window and start requests
   logic bist_requested = 0;
@@ -420,6 +446,7 @@
       last_activity = cycle;
       statuses_sent++;
       if (!st_word[31]) failures_sent++;
+      status_time = $realtime;
       if (status_seen >= stream_status_total) begin
         fail($sformatf("unexpected status word %s after all %0d expected words", status_text(st_word), stream_status_total));
       end else begin
@@ -434,7 +461,7 @@
       end
       status_seen++;
     end
-    st_ready <= #1 !st_ready_hold && $urandom_range(0, 99) < st_ready_percent;
+    st_ready <= #1 (!st_ready_hold && $urandom_range(0, 99) < st_ready_percent) || st_ready_pulse_next();
   end
 
   // stream building
@@ -629,9 +656,51 @@
     reg_expect(ITER_LIMIT_ADDR, set_limit[index] & ITER_LIMIT_MASK, $sformatf("set %s", set_name[index]));
   endtask
 
+  // Least and most count that a counter may hold now, from the words sent since its last clear
+  function automatic int counter_least(logic [7:0] address);
+    if (address == CODEWORDS_ADDR) return statuses_sent - codewords_base_high;
+    return failures_sent - failures_base_high;
+  endfunction
+
+  function automatic int counter_most(logic [7:0] address);
+    if (address == CODEWORDS_ADDR) return statuses_sent - codewords_base_low;
+    return failures_sent - failures_base_low;
+  endfunction
+
+  // Set where a counter's count starts: the words sent before its clear, within the given range.
+  function automatic void counter_base(logic [7:0] address, int low, int high);
+    if (address == CODEWORDS_ADDR) begin
+      codewords_base_low = low;
+      codewords_base_high = high;
+    end else begin
+      failures_base_low = low;
+      failures_base_high = high;
+    end
+  endfunction
+
+  // Read both counters while no status word is sent. A clear whose cycle is not known allows a range, and
+  // the value read then fixes where the count starts.
   task automatic expect_counters(string when);
-    reg_expect(CODEWORDS_ADDR, statuses_sent, when);
-    reg_expect(FAILURES_ADDR, failures_sent, when);
+    logic [7:0] address;
+    logic [31:0] value;
+    int least;
+    int most;
+
+    for (int c = 0; c < 2; c++) begin
+      address = c == 0 ? CODEWORDS_ADDR : FAILURES_ADDR;
+      reg_read(address, value);
+      least = counter_least(address);
+      most = counter_most(address);
+      if (least == most && value != 32'(least)) begin
+        fail($sformatf("%s: %s reads %08h, expected %08h", when, register_name(address), value, 32'(least)));
+      end else if (int'(value) < least || int'(value) > most) begin
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d, as words were sent while it was cleared",
+                       when, register_name(address), value, least, most));
+      end else begin
+        least = (address == CODEWORDS_ADDR ? statuses_sent : failures_sent) - int'(value);
+        counter_base(address, least, least);
+      end
+    end
   endtask
 
   // Forget the traffic that a core reset drops.
@@ -642,6 +711,8 @@
     stream_clear();
     statuses_sent = 0;
     failures_sent = 0;
+    counter_base(CODEWORDS_ADDR, 0, 0);
+    counter_base(FAILURES_ADDR, 0, 0);
   endtask
 
   // one set, start to end
@@ -754,7 +825,7 @@
   task automatic test_registers();
     int index;
     logic [31:0] value;
-    logic [7:0] read_only [5];
+    logic [7:0] read_only [3];
 
     // reset values
     expect_reset_registers("after reset", 1);
@@ -776,13 +847,17 @@
     reg_expect(ITER_LIMIT_ADDR, 32'h2A, "0x2A written");
     reg_expect(FLIP_THRESHOLD_ADDR, 32'h5, "after writes to ITER_LIMIT");
 
-    // read-only registers and CONTROL without a start
-    read_only = '{CONFIG_ADDR, BIST_STATUS_ADDR, BIST_FAIL_ADDR, CODEWORDS_ADDR, FAILURES_ADDR};
+    // read-only registers, the counters, which a write clears, and CONTROL without a start
+    read_only = '{CONFIG_ADDR, BIST_STATUS_ADDR, BIST_FAIL_ADDR};
     foreach (read_only[r]) begin
       reg_read(read_only[r], value);
       reg_write(read_only[r], ~value);
       reg_expect(read_only[r], value, "read-only register written");
     end
+    for (int c = 0; c < 2; c++) begin
+      reg_write(c == 0 ? CODEWORDS_ADDR : FAILURES_ADDR, 32'hFFFF_FFFF);
+      expect_counters("counter written after reset");
+    end
     reg_write(CONTROL_ADDR, 32'h0);
     reg_write(CONTROL_ADDR, 32'hFFFF_FFFE);
     reg_expect(CONTROL_ADDR, 0, "CONTROL written without bit 0");
@@ -823,11 +898,19 @@
     test_counter_reads();
     if (errors > 0) return;
 
-    // counters ignore writes
+    // A write clears the counter written and leaves the other one.
     expect_counters("after traffic");
+    if (counter_least(CODEWORDS_ADDR) == 0 || counter_least(FAILURES_ADDR) == 0)
+      fail("the counters are 0 after traffic, so clearing them shows nothing");
     reg_write(CODEWORDS_ADDR, 0);
+    counter_base(CODEWORDS_ADDR, statuses_sent, statuses_sent);
+    expect_counters("CODEWORDS written");
     reg_write(FAILURES_ADDR, 32'hFFFF_FFFF);
-    expect_counters("counters written");
+    counter_base(FAILURES_ADDR, failures_sent, failures_sent);
+    expect_counters("FAILURES written");
+    if (errors > 0) return;
+
+    test_counter_clear();
   endtask
 
   // R2-4: a codeword keeps the threshold and limit that it started with
@@ -885,9 +968,9 @@
     last_activity = cycle;
     while (!stream_done() && errors == 0) begin
       address = reads % 2 == 0 ? CODEWORDS_ADDR : FAILURES_ADDR;
-      low = address == CODEWORDS_ADDR ? statuses_sent : failures_sent;
+      low = counter_least(address);
       reg_read(address, value);
-      high = address == CODEWORDS_ADDR ? statuses_sent : failures_sent;
+      high = counter_most(address);
       if (int'(value) < low || int'(value) > high)
         fail($sformatf("%s reads %0d during traffic, with %0d to %0d status words sent meanwhile", register_name(address), value, low, high));
       reads++;
@@ -1220,6 +1303,299 @@
     expect_counters($sformatf("traffic after %s", what));
   endtask
 
+  // Release 1.1: a write of any value to CODEWORDS or FAILURES clears that counter and leaves the other, and
+  // a status word sent in the cycle the core performs the write is counted after the clear.
+
+  // Clear a counter, raising reg_req at once, so the caller chooses the time. Words sent between reg_req
+  // rising and reg_ack rising may fall before or after the clear, and the counter's base takes that range.
+  task automatic clear_counter(logic [7:0] address, logic [31:0] data);
+    int statuses_before;
+    int failures_before;
+    logic [31:0] unused;
+    logic acknowledged;
+
+    statuses_before = statuses_sent;
+    failures_before = failures_sent;
+    reg_access(1, address, data, 1, unused, acknowledged);
+    if (!acknowledged) fail($sformatf("the clearing write of %s was not acknowledged", register_name(address)));
+    if (address == CODEWORDS_ADDR) counter_base(address, statuses_before, statuses_at_ack);
+    else counter_base(address, failures_before, failures_at_ack);
+  endtask
+
+  // Read both counters during traffic. Each read returns the count at a cycle between reg_req rising and
+  // reg_ack rising, and the count starts somewhere in its clear's range.
+  task automatic expect_counters_in_traffic(string when);
+    logic [7:0] address;
+    logic [31:0] value;
+    int least;
+    int most;
+
+    for (int c = 0; c < 2; c++) begin
+      address = c == 0 ? CODEWORDS_ADDR : FAILURES_ADDR;
+      least = counter_least(address);
+      reg_read(address, value);
+      most = counter_most(address);
+      if (int'(value) < least || int'(value) > most)
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d from the words sent since its clear",
+                       when, register_name(address), value, least, most));
+    end
+  endtask
+
+  // Wait for a status word at the port, which stays there while st_ready is held low.
+  task automatic wait_word();
+    int waited;
+
+    waited = 0;
+    if (status_seen >= stream_status_total) fail("counter clear: the stream has no status word left");
+    while (!st_valid && errors == 0) begin
+      @(negedge core_clk);
+      if (++waited > STALL_CYCLES) fail($sformatf("counter clear: no status word arrives; %s", stream_progress()));
+    end
+  endtask
+
+  // Send the waiting status word alone, st_ready high for one core_clk cycle.
+  task automatic send_word();
+    int sent;
+
+    wait_word();
+    if (errors > 0) return;
+    sent = statuses_sent;
+    @(negedge core_clk);
+    st_ready_pulse = core_edge_time + 2.0 * core_period;
+    repeat (3) @(negedge core_clk);
+    st_ready_pulse = 0;
+    if (statuses_sent != sent + 1) fail("counter clear: a status word was not sent with st_ready high for one cycle");
+  endtask
+
+  // Send words until the counter holds at least the given count and the waiting word has the wanted
+  // success bit, so that a clear that is lost or ignored shows.
+  task automatic prepare_word(logic [7:0] address, int count, logic success);
+    while (errors == 0 && (counter_least(address) < count || stream_status[status_seen][31] != success)) send_word();
+    wait_word();
+  endtask
+
+  // The register port performs an access a fixed number of core_clk cycles after reg_req rises when the
+  // request always rises at the same point of the core_clk cycle. Requests wait for a reg_clk falling edge at
+  // that point, which repeats every 7 reg_clk cycles for periods of 7 and 20 ns.
+  real request_phase = -1.0;
+
+  task automatic align_request();
+    real phase;
+
+    for (int n = 0; n < 100; n++) begin
+      @(negedge reg_clk);
+      phase = $realtime - core_edge_time;
+      if (request_phase < 0) request_phase = phase;
+      if (phase > request_phase - 0.01 && phase < request_phase + 0.01) return;
+    end
+    fail("counter clear: no reg_clk falling edge comes back to the same point of the core_clk cycle");
+  endtask
+
+  // One access from an aligned request, with the waiting status word sent at the given core_clk rising edge,
+  // counted from 1 at the first edge after reg_req rises. The st_ready driver sets st_ready one edge ahead,
+  // so edge 2 is the earliest.
+  task automatic access_with_word(logic write, logic [7:0] address, logic [31:0] data, int at_edge, output logic [31:0] read_data);
+    int sent;
+    realtime edge_time;
+    logic acknowledged;
+
+    align_request();
+    sent = statuses_sent;
+    edge_time = core_edge_time + at_edge * core_period;
+    st_ready_pulse = edge_time;
+    reg_access(write, address, data, 1, read_data, acknowledged);
+    st_ready_pulse = 0;
+    if (!acknowledged) fail($sformatf("counter clear: the %s of %s was not acknowledged", access_text(write), register_name(address)));
+    if (statuses_sent != sent + 1 || status_time < edge_time - 0.01 || status_time > edge_time + 0.01)
+      fail($sformatf("counter clear: the status word was not sent at edge %0d after the request", at_edge));
+  endtask
+
+  // Find the edge at which a read samples CODEWORDS: a word sent at that edge is not in the value read (the
+  // count before that transfer), and a word sent at the edge before it is.
+  task automatic find_access_edge(output int found);
+    logic [31:0] value;
+    int count_before;
+
+    found = 0;
+    for (int at_edge = 2; at_edge < 40 && found == 0 && errors == 0; at_edge++) begin
+      wait_word();
+      count_before = counter_least(CODEWORDS_ADDR);
+      access_with_word(0, CODEWORDS_ADDR, 0, at_edge, value);
+      if (value == 32'(count_before)) found = at_edge;
+      else if (value != 32'(count_before + 1))
+        fail($sformatf("counter clear: CODEWORDS reads %0d with a word sent at edge %0d of the read, expected %0d or %0d",
+                       value, at_edge, count_before, count_before + 1));
+    end
+    if (found == 2) fail("counter clear: the read samples at the second edge after the request, too early to place a word before it");
+    else if (found == 0 && errors == 0) fail("counter clear: no read edge found in 40 core_clk cycles");
+  endtask
+
+  // A clearing write with one status word sent at the given edge. The access edge is where a read from the
+  // same aligned request samples. A word sent before it is cleared, and one sent at or after it counts.
+  task automatic clear_with_word(logic [7:0] address, int at_edge, int access_edge, logic success);
+    logic [31:0] unused;
+    logic counted;
+    string when;
+
+    prepare_word(address, 2, success);
+    if (errors > 0) return;
+    counted = at_edge >= access_edge && (address == CODEWORDS_ADDR || !success);
+    if (at_edge < access_edge) when = "in the cycle before the write";
+    else if (at_edge == access_edge) when = "in the cycle of the write";
+    else when = "in the cycle after the write";
+    when = $sformatf("%s cleared with a status word of success %0d sent %s", register_name(address), success, when);
+    access_with_word(1, address, $urandom_range(0, 2) == 0 ? 32'h0 : $urandom, at_edge, unused);
+    if (address == CODEWORDS_ADDR) counter_base(address, statuses_sent - int'(counted), statuses_sent - int'(counted));
+    else counter_base(address, failures_sent - int'(counted), failures_sent - int'(counted));
+    expect_counters(when);
+    $display("counter clear: %s, %s reads %0d", when, register_name(address), counted);
+  endtask
+
+  // A clearing write in the first cycle after a reset ends, with the counters checked after it and after one
+  // more status word.
+  task automatic clear_after_reset(int index, logic core, logic port, logic [7:0] address);
+    string what;
+
+    if (core && port) what = "core and register port reset";
+    else if (core) what = "core reset";
+    else what = "register port reset";
+    what = $sformatf("%s cleared in the first cycle after a %s", register_name(address), what);
+    prepare_word(CODEWORDS_ADDR, 2, 0);
+    prepare_word(FAILURES_ADDR, 2, 1);
+    if (errors > 0) return;
+    @(negedge core_clk);
+    if (core) core_rst_n = 0;
+    if (port) reg_rst_n = 0;
+    if (core) flush_after_core_reset();
+    #(RESET_NS);
+    if (core) @(negedge core_clk);
+    else @(negedge reg_clk);
+    core_rst_n = 1;
+    reg_rst_n = 1;
+    clear_counter(address, $urandom);
+    expect_counters(what);
+    if (core) begin
+      stream_clear();
+      for (int copy = 0; copy < 4; copy++) stream_add_set(index);
+      source_run = 1;
+    end
+    prepare_word(FAILURES_ADDR, 0, 0);
+    send_word();
+    expect_counters($sformatf("one status word after %s", what));
+    $display("counter clear: %s", what);
+  endtask
+
+  task automatic test_counter_clear();
+    int index;
+    int access_edge;
+    int in_flight;
+    logic [7:0] address;
+    logic [7:0] other;
+    logic [7:0] near [15];
+
+    load_set("frame", 1, index);
+    if (index < 0) return;
+    program_set(index);
+    expect_counters("before the counter clears");
+
+    // Status words wait at the port and leave one at a time.
+    st_ready_hold = 1;
+    stream_clear();
+    for (int copy = 0; copy < 8; copy++) stream_add_set(index);
+    source_run = 1;
+
+    // A write to one counter leaves the other, in both orders, and writes to other addresses clear neither.
+    near = '{8'h19, 8'h1A, 8'h1B, 8'h1D, 8'h1E, 8'h1F, 8'h38, 8'h58, 8'h98, 8'h3C, 8'h5C, 8'h9C, CONFIG_ADDR, BIST_STATUS_ADDR, BIST_FAIL_ADDR};
+    for (int order = 0; order < 2 && errors == 0; order++) begin
+      address = order == 0 ? CODEWORDS_ADDR : FAILURES_ADDR;
+      other = order == 0 ? FAILURES_ADDR : CODEWORDS_ADDR;
+      prepare_word(CODEWORDS_ADDR, 2, 0);
+      prepare_word(FAILURES_ADDR, 2, 0);
+      if (order == 0) begin
+        foreach (near[n]) reg_write(near[n], 32'hFFFF_FFFE);
+        expect_counters("writes to addresses near the counters");
+      end
+      for (int step = 0; step < 2; step++) begin
+        @(negedge reg_clk);
+        clear_counter(step == 0 ? address : other, step == 0 ? 32'hFFFF_FFFF : 32'h0);
+        if (step == 0) expect_counters($sformatf("%s written", register_name(address)));
+        else expect_counters($sformatf("%s written, then %s", register_name(address), register_name(other)));
+        if (step == 0) send_word();
+      end
+      $display("counter clear: %s written, then %s", register_name(address), register_name(other));
+    end
+    if (errors > 0) return;
+
+    // A word sent in the cycle of the clearing write. The bench reaches no signal inside the block, so that
+    // the case runs alike on the RTL and on the gate netlists. It finds the core_clk edge at which a read from
+    // an aligned request samples CODEWORDS, and takes a write from an aligned request to be performed at
+    // that edge too, as both are one access of the same handshake. The edges before and after are checked
+    // as well.
+    find_access_edge(access_edge);
+    if (errors > 0) return;
+    $display("counter clear: a read samples at core_clk edge %0d after reg_req rises at %0.1f ns into the core_clk cycle",
+             access_edge, request_phase);
+    for (int trial = 0; trial < 8 && errors == 0; trial++) begin
+      address = trial < 4 ? CODEWORDS_ADDR : FAILURES_ADDR;
+      case (trial % 4)
+        0: clear_with_word(address, access_edge - 1, access_edge, 0);
+        1: clear_with_word(address, access_edge, access_edge, 0);
+        2: clear_with_word(address, access_edge, access_edge, 1);
+        default: clear_with_word(address, access_edge + 1, access_edge, 0);
+      endcase
+    end
+    if (errors > 0) return;
+
+    // clearing writes after a core reset, a register port reset and both
+    for (int kind = 0; kind < 3 && errors == 0; kind++) begin
+      for (int c = 0; c < 2 && errors == 0; c++) clear_after_reset(index, 1'(kind != 1), 1'(kind != 0), c == 0 ? CODEWORDS_ADDR : FAILURES_ADDR);
+    end
+    st_ready_hold = 0;
+    wait_stream("status words after the counter clears");
+    wait_quiet(200);
+    source_run = 0;
+    expect_counters("after the counter clears");
+    if (errors > 0) return;
+
+    // Clearing writes in mid-traffic, at random times with status words flowing
+    st_ready_percent = 30;
+    stream_clear();
+    for (int copy = 0; copy < 4; copy++) stream_add_set(index);
+    source_run = 1;
+    in_flight = 0;
+    for (int n = 0; n < 16 && errors == 0; n++) begin
+      address = n % 2 == 0 ? CODEWORDS_ADDR : FAILURES_ADDR;
+      if (n % 4 >= 2 && status_seen + STATUS_QUEUE < stream_status_total) begin
+        // Words wait at the port and leave back to back from a random cycle near the write.
+        st_ready_hold = 1;
+        wait_word();
+        repeat ($urandom_range(1, 300)) @(posedge core_clk);
+        @(negedge reg_clk);
+        fork
+          clear_counter(address, $urandom);
+          begin
+            repeat ($urandom_range(0, 12)) @(posedge core_clk);
+            st_ready_percent = 100;
+            st_ready_hold = 0;
+          end
+        join
+        st_ready_percent = 30;
+      end else begin
+        repeat ($urandom_range(20, 400)) @(posedge core_clk);
+        @(negedge reg_clk);
+        clear_counter(address, $urandom);
+      end
+      if (counter_least(address) != counter_most(address)) in_flight++;
+      expect_counters_in_traffic($sformatf("%s cleared in traffic", register_name(address)));
+    end
+    wait_stream("traffic with counter clears");
+    wait_quiet(200);
+    source_run = 0;
+    st_ready_percent = 100;
+    expect_counters("after the clears in traffic");
+    $display("counter clear: 16 clears in traffic, %0d with status words sent while the write was in flight", in_flight);
+  endtask
+
   // memory BIST, alone and over traffic
   localparam int MARCH_CYCLES = 5120;
   int bist_cycles = 0;
@@ -1680,6 +2056,7 @@
         "frame": run_named_set("frame", 1);
         "backpressure": test_backpressure();
         "registers": test_registers();
+        "counter_clear": test_counter_clear();
         "resets": test_resets();
         "mbist": test_mbist();
         "contention": begin
