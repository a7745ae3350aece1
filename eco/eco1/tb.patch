diff --git a/tb/bfe_reference.sv b/tb/bfe_reference.sv
index 2142bf1..48b10f3 100644
--- a/tb/bfe_reference.sv
+++ b/tb/bfe_reference.sv
@@ -6,6 +6,9 @@ package bfe_reference_pkg;
   localparam int BIT_BASE = 768;
   localparam int ENTRY_IDS = BIT_BASE + 4 * 2048;
   localparam real NEVER = 1.0e30;
+  localparam int COUNTER_ADDRESS = 256;
+  localparam int COUNTER_CHUNK = 1;
+  localparam longint COUNT_LIMIT = 64'hFFFFFFFF;
 
   typedef struct {
     logic [33:0] value;
@@ -39,7 +42,8 @@ package bfe_reference_pkg;
     KIND_PASS,
     KIND_BAD,
     KIND_STAGING,
-    KIND_TABLE
+    KIND_TABLE,
+    KIND_COUNTER
   } command_kind_t;
 
   function automatic logic [15:0] entropy_hash(logic [19:0] entropy);
@@ -89,6 +93,7 @@ package bfe_reference_pkg;
         if (header[30] && chunk != 7) return KIND_STAGING;
         return KIND_TABLE;
       end
+      if (address == COUNTER_ADDRESS && chunk == COUNTER_CHUNK) return KIND_COUNTER;
       if (address >= 256 || chunk > 1) return KIND_BAD;
       if (header[30] && chunk != 1) return KIND_STAGING;
       return KIND_TABLE;
@@ -144,11 +149,21 @@ package bfe_reference_pkg;
 
     bit undefined_seen;
 
+    // drop counter, as the range of counts that it may hold
+    longint count_low;
+    longint count_high;
+    longint window_low;
+    longint window_high;
+    longint window_drops;
+    bit window_reset;
+
     function new();
       revision = 0;
       command_open = 0;
       serial_next = 0;
       prepared_serial = -1;
+      count_low = 0;
+      count_high = 0;
       foreach (newest[i]) newest[i] = -1;
       for (int c = 0; c < 7; c++) begin
         staging[c] = '0;
@@ -237,6 +252,43 @@ package bfe_reference_pkg;
       revision++;
     endfunction
 
+    // drop counter
+
+    function longint saturate(longint count);
+      return count > COUNT_LIMIT ? COUNT_LIMIT : count;
+    endfunction
+
+    function void drop_counted();
+      count_low = saturate(count_low + 1);
+      count_high = saturate(count_high + 1);
+      window_drops++;
+      if (count_high > window_high) window_high = count_high;
+    endfunction
+
+    function void counter_clear();
+      count_low = 0;
+      count_high = 0;
+      window_low = 0;
+      window_reset = 1;
+    endfunction
+
+    // the count where the counter holds one value, else -1
+    function longint count_exact();
+      return count_low == count_high ? count_low : -1;
+    endfunction
+
+    // a write may land at any edge of its command, so drops in the command count on top or not
+    function void counter_load(logic [31:0] data, bit certain);
+      if (certain) begin
+        count_low = longint'(data);
+        count_high = saturate(longint'(data) + window_drops);
+      end else begin
+        if (longint'(data) < count_low) count_low = longint'(data);
+        if (saturate(longint'(data) + window_drops) > count_high)
+          count_high = saturate(longint'(data) + window_drops);
+      end
+    endfunction
+
     // ring commands
 
     function void ring_reset();
@@ -254,6 +306,10 @@ package bfe_reference_pkg;
       command_start_time = t;
       kind = command_kind(header);
       command_ids.delete();
+      window_low = count_low;
+      window_high = count_high;
+      window_drops = 0;
+      window_reset = 0;
       if (kind != KIND_TABLE || !header[30]) return;
       id = command_entry(header);
       if (int'(header[29:27]) != 0) begin
@@ -277,6 +333,7 @@ package bfe_reference_pkg;
     // the command's writes stay possible but unconfirmed
     function void command_lost();
       command_open = 0;
+      if (kind == KIND_COUNTER && command_header[30]) counter_load(command_data, 0);
       revision++;
     endfunction
 
@@ -329,7 +386,9 @@ package bfe_reference_pkg;
         if (data !== command_data)
           return $sformatf("write response to %h carries data %h, expected %h", command_header, data,
                            command_data);
-        if (kind == KIND_STAGING) begin
+        if (kind == KIND_COUNTER) begin
+          counter_load(command_data, !window_reset);
+        end else if (kind == KIND_STAGING) begin
           staging[int'(command_header[14:12])] = command_data;
           staging_known[int'(command_header[14:12])] = 1;
         end else begin
@@ -346,6 +405,18 @@ package bfe_reference_pkg;
         return "";
       end
 
+      // a counter read sees the count at one edge of its command, and pins the count
+      if (kind == KIND_COUNTER) begin
+        if ($isunknown(data) || longint'(data) < window_low || longint'(data) > window_high)
+          return $sformatf("counter read returned %h, expected %h to %h", data, window_low, window_high);
+        if (!window_reset) begin
+          if (longint'(data) > count_low) count_low = longint'(data);
+          if (saturate(longint'(data) + window_drops) < count_high)
+            count_high = saturate(longint'(data) + window_drops);
+        end
+        return "";
+      end
+
       // a read sees one of the values that the entry may hold, and pins it
       id = command_entry(command_header);
       values = allowed(id, command_start_time);
diff --git a/tb/bfe_tb.sv b/tb/bfe_tb.sv
index 45b2cb7..aee85ee 100644
--- a/tb/bfe_tb.sv
+++ b/tb/bfe_tb.sv
@@ -147,6 +147,13 @@ module tb;
     // the ring clock runs within 0.5% of its nominal period, at a phase drawn per seed
     ring_period = 10.0 * (1.0 + (real'(below(0, 1001)) - 500.0) / 100000.0);
     ring_phase = ring_period * real'(below(0, 1000)) / 1000.0;
+
+    // The counter test runs the ring at exactly ten core periods, with its edges a fifth of a core period or more
+    // off the core edges, so that edge A keeps one offset from the edge that takes a command's data word.
+    if (test_name == "counter") begin
+      ring_period = 10.0 * core_period;
+      ring_phase = core_period * (real'(1 + below(0, 4)) / 5.0 + 0.5);
+    end
   end
 
   initial begin
@@ -224,12 +231,17 @@ module tb;
   int stuck_cycles = 0;
   int pr_ready_wait = -1;
 
+  // a held replica is taken at exactly one core edge, release_offset edges after the next command's data word
+  int release_offset = -1;
+  longint release_cycle = -1;
+
   // counters and figures
   int packets_accepted = 0;
   int packets_returned = 0;
   int packets_discarded = 0;
   int replicas_seen = 0;
   int drops_seen = 0;
+  int drops_at_core_rise = 0;
   int core_resets = 0;
   int ring_resets = 0;
   bit measuring = 0;
@@ -250,6 +262,7 @@ module tb;
 
     // reset bookkeeping
     if (!core_rst_n) begin
+      model.counter_clear();
       core_fall_edges++;
       core_rise_edges = 0;
       core_was_low = 1;
@@ -263,6 +276,7 @@ module tb;
           packets_discarded += model.flights.size();
           model.packet_flush();
           pr_ready_wait = READY_WITHIN_EDGES;
+          drops_at_core_rise = drops_seen;
           core_resets++;
         end
       end
@@ -334,7 +348,10 @@ module tb;
         message = model.check_replica(rp_neighbor, rp_bitstring, rp_record, rp_handle, rp_last, rp_drop);
         if (message != "") fail(message);
         replicas_seen++;
-        if (rp_drop) drops_seen++;
+        if (rp_drop) begin
+          drops_seen++;
+          model.drop_counted();
+        end
         if (model.completed) packets_returned++;
         stuck_cycles = 0;
       end
@@ -360,7 +377,9 @@ module tb;
     end
 
     // drive the replica port
-    if (rp_hold_low) begin
+    if (release_cycle == core_cycle + 1) begin
+      rp_ready <= 1'b1;
+    end else if (rp_hold_low) begin
       rp_ready <= 1'b0;
     end else if (stall_left > 0) begin
       stall_left--;
@@ -503,6 +522,10 @@ module tb;
           command_log[commands_sent] = host_queue[0].header;
           if (trace) $display("%0.3f ring command %0d: %h %h", now, commands_sent, host_queue[0].header, host_queue[0].data);
           command_taken_time = now;
+          if (release_offset >= 0) begin
+            release_cycle = core_cycle + release_offset;
+            release_offset = -1;
+          end
           void'(host_queue.pop_front());
           commands_sent++;
           ring_stuck = 0;
@@ -598,6 +621,38 @@ module tb;
     ring_idle();
   endtask
 
+  // drop counter
+
+  function automatic logic [31:0] counter_header(bit write);
+    return ring_header(write, 0, 1, COUNTER_ADDRESS, COUNTER_CHUNK, 0);
+  endfunction
+
+  function automatic int counter_write(logic [31:0] value);
+    return ring_send(counter_header(1), value);
+  endfunction
+
+  task automatic counter_read(output logic [31:0] value, output int status);
+    int index;
+    index = ring_send(counter_header(0), 32'h0);
+    ring_wait(index);
+    value = response_data[index];
+    status = int'(response_headers[index][3:2]);
+  endtask
+
+  task automatic counter_expect(string check, longint expected);
+    logic [31:0] value;
+    int status;
+    counter_read(value, status);
+    if (status != 0 || longint'(value) != expected)
+      miss(check, $sformatf("counter read %h with status %0d, expected %h", value, status, expected));
+  endtask
+
+  task automatic counter_preset(logic [31:0] value);
+    ring_idle();
+    void'(counter_write(value));
+    ring_idle();
+  endtask
+
   // packets
 
   function automatic void offer(logic [255:0] bitstring, int set, logic [19:0] entropy);
@@ -769,6 +824,10 @@ module tb;
     else miss(check, message);
   endtask
 
+  task automatic settled(string check);
+    if (!miss_counts.exists(check)) passed(check);
+  endtask
+
   task automatic start_reset();
     minimum_reset = real'(MIN_RESET_RING_PERIODS) * ring_period;
     core_fall_times.push_back(0.0);
@@ -780,15 +839,19 @@ module tb;
   endtask
 
   task automatic finish_test();
+    logic [31:0] count;
+    int status;
     drain();
     ring_idle();
     core_cycles(50);
+    counter_read(count, status);
     if (model.flights.size() != 0) fail("packets still outstanding at the end");
     if (commands_done != commands_queued) fail("ring commands without a response at the end");
     $display("packets %0d accepted, %0d returned, %0d discarded by core resets; %0d transfers, %0d drops",
              packets_accepted, packets_returned, packets_discarded, replicas_seen, drops_seen);
     $display("ring commands %0d sent, %0d answered or lost, %0d lost to ring resets; resets: %0d core, %0d ring",
              commands_sent, commands_done, commands_lost, core_resets, ring_resets);
+    $display("drop counter %h at the end", count);
     if (packets_accepted != packets_returned + packets_discarded) fail("handles lost or duplicated");
     if (misses.size() > 0) begin
       string names;
@@ -821,6 +884,9 @@ module tb;
     int idle_fastest;
     int latency_limit;
     int pipeline_edges;
+    int stream_drops;
+    logic [31:0] count;
+    int status;
 
     latency_limit = 64 / bfe_pkg::LANES + 20;
 
@@ -881,11 +947,18 @@ module tb;
                     idle_fastest, idle_latency, pipeline_edges));
 
     // saturating parser: the whole stream is queued at once, so pr_valid stays high until its last accept
+    stream_drops = 0;
     for (int i = 0; i < STREAM_PACKETS; i++) begin
       packet_t probe;
-      probe.set = 5'(sets[below(3, 2)]);
+      int side;
+      side = below(3, 2);
+      probe.set = 5'(sets[side]);
       probe.bitstring = draw_bits(3, 20 + below(3, 41));
       probe.entropy = 20'(draw(3));
+      if (chance(0, 6)) begin
+        probe.bitstring = probe.bitstring & ~mask[side];
+        stream_drops++;
+      end
       if (model.lookup_cycles(probe, $realtime / 1ns) != 64 / bfe_pkg::LANES)
         fail("stimulus: a workload packet meets a bank conflict");
       offer(probe.bitstring, int'(probe.set), probe.entropy);
@@ -896,6 +969,17 @@ module tb;
     start_ns = $realtime / 1ns;
     parser_gaps = 0;
     saturating = 1;
+
+    // counter reads in the stream, which take no lookup cycle
+    fork
+      for (int part = 1; part < 4; part++) begin
+        logic [31:0] value;
+        int result;
+        while (offers.size() > STREAM_PACKETS - part * STREAM_PACKETS / 4) @(negedge ring_clk);
+        counter_read(value, result);
+        $display("drop counter %h in the stream, %0d drops taken by its response", value, drops_seen);
+      end
+    join_none
     drain();
     saturating = 0;
     measuring = 0;
@@ -906,6 +990,12 @@ module tb;
       fail($sformatf("stimulus: %0d of %0d stream packets accepted", accept_cycles.size(), STREAM_PACKETS));
     passed("sustained");
 
+    // the count of the stream's drops
+    ring_idle();
+    counter_read(count, status);
+    judge("count_stream", status == 0 && count == 32'(stream_drops) && drops_seen == stream_drops,
+          $sformatf("counter %h after %0d drops in the stream, %0d seen", count, stream_drops, drops_seen));
+
     warm = 32;
     rate = real'(accept_cycles[STREAM_PACKETS - 1] - accept_cycles[warm]) / real'(STREAM_PACKETS - 1 - warm);
     spacing = 1000000;
@@ -1422,6 +1512,16 @@ module tb;
   bit chatter_on = 0;
   int chatter_sets[$];
 
+  // counter reads that keep a command in the ring
+  bit counter_chatter = 0;
+
+  task automatic counter_chatter_loop();
+    forever begin
+      @(negedge ring_clk);
+      if (counter_chatter && host_queue.size() == 0 && ring_rst_n) void'(ring_send(counter_header(0), 32'h0));
+    end
+  endtask
+
   task automatic chatter_loop();
     int id;
     forever begin
@@ -1965,11 +2065,459 @@ module tb;
     passed("full_line");
   endtask
 
+  // drop counter: edge A, write against drop, saturation, range and staging
+
+  // one drop packet waits at the replica port until release_cycle
+  task automatic hold_drop(int set);
+    rp_hold_low = 1;
+    offer(draw_bits(0, 30), set, 20'(draw(0)));
+    while (rp_valid !== 1'b1) @(negedge core_clk);
+  endtask
+
+  task automatic take_held();
+    while (model.flights.size() > 0) @(negedge core_clk);
+    rp_hold_low = 0;
+    release_cycle = -1;
+  endtask
+
+  task automatic counter_drops(int set, int count);
+    for (int i = 0; i < count; i++) offer(draw_bits(0, 30), set, 20'(draw(0)));
+    drain();
+  endtask
+
+  // A read counts a drop taken up to edge A - 1 and a write loses it, so both turn at the same offset.
+  task automatic counter_edge(int empty);
+    localparam int FIRST = 2;
+    localparam int LAST = 48;
+    bit counted[LAST + 1];
+    longint previous;
+    longint preset;
+    logic [31:0] value;
+    int status;
+    int index;
+    int edge_offset;
+    real lag;
+    string line;
+
+    for (int offset = FIRST; offset <= LAST; offset++) begin
+      previous = model.count_exact();
+      hold_drop(empty);
+      release_offset = offset;
+      counter_read(value, status);
+      take_held();
+      counted[offset] = longint'(value) == previous + 1;
+      if (status != 0 || (longint'(value) != previous && !counted[offset]))
+        miss("read_edge", $sformatf("read with a drop %0d edges after its data word: %h status %0d, count was %h",
+                                    offset, value, status, previous));
+    end
+
+    edge_offset = FIRST;
+    while (edge_offset <= LAST && counted[edge_offset]) edge_offset++;
+    for (int offset = edge_offset; offset <= LAST; offset++)
+      if (counted[offset])
+        miss("read_edge", $sformatf("a drop %0d edges after the data word is counted, one at %0d is not", offset,
+                                    edge_offset));
+    if (edge_offset == FIRST || edge_offset > LAST)
+      fail($sformatf("no edge A found %0d to %0d core edges after a read's data word", FIRST, LAST));
+    lag = ring_phase + core_period / 2.0;
+    while (lag >= core_period) lag -= core_period;
+    $display("edge A of a counter command: %0d core edges after the edge that takes its data word, %0.1f ns later",
+             edge_offset, lag);
+    settled("read_edge");
+
+    // writes with a drop at the same offsets
+    line = "";
+    for (int offset = edge_offset - 3; offset <= edge_offset + 2; offset++) begin
+      if (offset < FIRST) continue;
+      preset = longint'(draw(0) >> 1);
+      hold_drop(empty);
+      release_offset = offset;
+      index = counter_write(32'(preset));
+      ring_wait(index);
+      take_held();
+      counter_read(value, status);
+      line = {line, $sformatf(" %0d:%0d", offset - edge_offset, longint'(value) - preset)};
+      if (status != 0 || longint'(value) != preset + (offset >= edge_offset ? 1 : 0))
+        miss("write_meets_drop", $sformatf("write of %h with a drop %0d edges after its data word: read %h", preset,
+                                           offset, value));
+    end
+    $display("write with a drop, offset from edge A:count above the written data:%s", line);
+    settled("write_meets_drop");
+  endtask
+
+  task automatic counter_saturation(int empty);
+    counter_preset(32'hFFFFFFFD);
+    counter_drops(empty, 6);
+    counter_expect("saturation", COUNT_LIMIT);
+    counter_drops(empty, 3);
+    counter_expect("saturation", COUNT_LIMIT);
+    settled("saturation");
+
+    // a write loads its data at the limit, and a write of zero clears
+    counter_preset(32'h00000005);
+    counter_drops(empty, 2);
+    counter_expect("load_at_limit", 7);
+    counter_preset(32'hFFFFFFFF);
+    counter_drops(empty, 1);
+    void'(counter_write(32'h00000000));
+    counter_expect("load_at_limit", 0);
+    counter_drops(empty, 1);
+    counter_expect("load_at_limit", 1);
+    settled("load_at_limit");
+  endtask
+
+  // other chunks at address 256, addresses 257 to 2047 and the counter's address in other tables are refused
+  task automatic counter_range();
+    int addresses[$] = '{257, 258, 260, 264, 272, 288, 320, 384, 511, 512, 768, 1024, 1280, 1536, 1792, 2047};
+    logic [31:0] preset;
+    preset = draw(0);
+    counter_preset(preset);
+    for (int i = 0; i < 4; i++) addresses.push_back(257 + below(0, 1791));
+    for (int chunk = 0; chunk < 8; chunk++) begin
+      if (chunk == COUNTER_CHUNK) continue;
+      void'(ring_send(ring_header(0, 0, 1, COUNTER_ADDRESS, chunk, 0), 32'h0));
+      void'(ring_send(ring_header(1, 0, 1, COUNTER_ADDRESS, chunk, 0), draw(0)));
+    end
+    foreach (addresses[i]) begin
+      void'(ring_send(ring_header(0, 0, 1, addresses[i], COUNTER_CHUNK, 0), 32'h0));
+      void'(ring_send(ring_header(1, 0, 1, addresses[i], COUNTER_CHUNK, 0), draw(0)));
+      void'(ring_send(ring_header(1, 0, 1, addresses[i], below(0, 8), 0), draw(0)));
+    end
+    void'(ring_send(ring_header(1, 0, 0, COUNTER_ADDRESS, COUNTER_CHUNK, 0), draw(0)));
+    void'(ring_send(ring_header(0, 0, 0, COUNTER_ADDRESS, COUNTER_CHUNK, 0), 32'h0));
+    for (int node = 1; node < 8; node++) begin
+      void'(ring_send(ring_header(1, node, 1, COUNTER_ADDRESS, COUNTER_CHUNK, 0), draw(0)));
+      void'(ring_send(ring_header(0, node, below(0, 2), COUNTER_ADDRESS, COUNTER_CHUNK, 0), 32'h0));
+    end
+    ring_idle();
+    counter_expect("refused_range", longint'(preset));
+    settled("refused_range");
+  endtask
+
+  // counter commands between the chunks of a mask and a record leave the staging register alone
+  task automatic counter_staging();
+    int set;
+    int neighbor;
+    logic [255:0] word;
+    logic [63:0] record;
+    logic [31:0] value;
+    set = pick_set();
+    neighbor = pool[below(0, pool.size())];
+    word = {draw64(0), draw64(0), draw64(0), draw64(0)};
+    record = draw64(0);
+    ring_idle();
+    for (int c = 0; c < 7; c++) begin
+      void'(ring_send(ring_header(1, 0, 0, set, c, 0), word[32*c +: 32]));
+      if (c % 2 == 0) void'(counter_write(draw(0)));
+      else void'(ring_send(counter_header(0), 32'h0));
+    end
+    void'(ring_send(ring_header(1, 0, 0, set, 7, 0), word[255:224]));
+    void'(ring_send(ring_header(1, 0, 1, neighbor, 0, 0), record[31:0]));
+    void'(counter_write(draw(0)));
+    void'(ring_send(counter_header(0), 32'h0));
+    void'(ring_send(ring_header(1, 0, 1, COUNTER_ADDRESS, 0, 0), draw(0)));
+    void'(ring_send(ring_header(1, 0, 1, neighbor, 1, 0), record[63:32]));
+    written[EGRESS_BASE + 2 * neighbor] = 1;
+    written[EGRESS_BASE + 2 * neighbor + 1] = 1;
+    for (int c = 0; c < 8; c++) written[REACH_BASE + set * 8 + c] = 1;
+    ring_idle();
+    for (int c = 0; c < 8; c++) read_entry(REACH_BASE + set * 8 + c);
+    read_entry(EGRESS_BASE + 2 * neighbor);
+    read_entry(EGRESS_BASE + 2 * neighbor + 1);
+
+    // a record after a counter write reuses the low word left in the staging register
+    value = draw(0);
+    void'(counter_write(value));
+    ring_idle();
+    neighbor = (neighbor + 1 + below(0, 255)) % 256;
+    write_egress(neighbor, {draw(0), record[31:0]}, 1);
+    ring_idle();
+    read_entry(EGRESS_BASE + 2 * neighbor);
+    read_entry(EGRESS_BASE + 2 * neighbor + 1);
+    ring_idle();
+    counter_expect("staging_kept", longint'(value));
+    settled("staging_kept");
+  endtask
+
+  task automatic test_counter();
+    int empty;
+    choose_pool(8);
+    config_pool();
+    empty = pick_set();
+    write_reach(empty, '0, 1);
+    ring_idle();
+    rp_ready_percent = 100;
+    counter_expect("reset_value", 0);
+    settled("reset_value");
+    counter_edge(empty);
+    counter_saturation(empty);
+    counter_range();
+    counter_staging();
+  endtask
+
+  // drop counter across resets
+
+  // a read and a write while the core logic is in reset, then the count cleared and counting again
+  task automatic counter_in_reset(int empty);
+    int first;
+    int last;
+    bit refused;
+    counter_preset(draw(0) | 32'h1);
+    #(clear_delay(0.0) * 1ns);
+    core_rst_n = 1'b0;
+    core_cycles(30);
+    first = ring_send(counter_header(0), 32'h0);
+    void'(counter_write(draw(0)));
+    last = ring_send(counter_header(0), 32'h0);
+    ring_wait(last);
+    refused = 1;
+    for (int i = first; i <= last; i++) if (response_headers[i][3:2] != 2'd1) refused = 0;
+    judge("in_reset", refused, "a counter command in core reset was not refused with status 1");
+    #(clear_delay(0.0) * 1ns);
+    core_rst_n = 1'b1;
+    core_cycles(40);
+    repeat (STATUS_WINDOW_RING_CYCLES) @(posedge ring_clk);
+    counter_expect("cleared", 0);
+    counter_drops(empty, 3);
+    counter_expect("cleared", 3);
+    settled("cleared");
+  endtask
+
+  // a counter command whose data word is taken at ring edge 1 to 14 after core_rst_n rises
+  task automatic counter_after_core_reset(int empty);
+    int lead;
+    int index;
+    int edge_count;
+    real rise;
+    logic [31:0] data;
+    logic [31:0] value;
+    int status;
+    string line;
+    line = "";
+    for (int round = 0; round < 28; round++) begin
+      int wait_edges;
+      bit write;
+      wait_edges = 1 + round / 2;
+      write = round % 2;
+      data = draw(0) >> 1;
+      counter_preset(draw(0) | 32'h1);
+      #(clear_delay(0.0) * 1ns);
+      core_rst_n = 1'b0;
+      #(minimum_reset * 1ns);
+
+      // a read meets a drop taken in the first cycles after the reset
+      if (!write) offer(draw_bits(0, 30), empty, 20'(draw(0)));
+
+      // the data word is taken at the third ring edge after the frame is queued
+      @(negedge ring_clk);
+      lead = 3 - wait_edges;
+      if (lead >= 0) begin
+        index = ring_send(counter_header(write), write ? data : 32'h0);
+        repeat (lead) @(posedge ring_clk);
+        #(clear_delay(0.0) * 1ns);
+        core_rst_n = 1'b1;
+        rise = $realtime / 1ns;
+      end else begin
+        #(clear_delay(0.0) * 1ns);
+        core_rst_n = 1'b1;
+        rise = $realtime / 1ns;
+        repeat (-lead) @(posedge ring_clk);
+        @(negedge ring_clk);
+        index = ring_send(counter_header(write), write ? data : 32'h0);
+      end
+      ring_wait(index);
+      drain();
+      edge_count = int'($floor((command_taken_time - rise) / ring_period)) + 1;
+      status = int'(response_headers[index][3:2]);
+      line = {line, $sformatf(" %0d%s:%0d", edge_count, write ? "w" : "r", status)};
+      if (edge_count != wait_edges)
+        fail($sformatf("stimulus: data word taken at ring edge %0d after the rise, not %0d", edge_count, wait_edges));
+
+      // a refused write leaves no count, a done one loads; a read gives the count after the reset or zero
+      counter_read(value, status);
+      if (write && response_headers[index][3:2] == 2'd0 && value !== data)
+        miss("after_core_reset", $sformatf("write of %h done at ring edge %0d after the rise, count %h", data,
+                                           edge_count, value));
+      if (write && response_headers[index][3:2] == 2'd1 && value !== 32'h0)
+        miss("after_core_reset", $sformatf("write of %h refused at ring edge %0d after the rise, count %h", data,
+                                           edge_count, value));
+      if (!write && (response_data[index] > 32'h1 || value !== 32'h1))
+        miss("after_core_reset", $sformatf("read at ring edge %0d after the rise gave %h, count then %h",
+                                           edge_count, response_data[index], value));
+    end
+    $display("counter status by ring edge of the data word after core_rst_n rose:%s", line);
+    settled("after_core_reset");
+  endtask
+
+  // a counter command waiting while the ring is in reset is taken in the first cycle after it
+  task automatic counter_after_ring_reset();
+    int index;
+    logic [31:0] preset;
+    logic [31:0] data;
+    for (int round = 0; round < 4; round++) begin
+      preset = draw(0);
+      data = draw(0);
+      counter_preset(preset);
+      #(clear_delay(0.0) * 1ns);
+      ring_rst_n = 1'b0;
+      #(minimum_reset * 1ns);
+      index = ring_send(counter_header(round % 2), round % 2 ? data : 32'h0);
+      #(clear_delay(0.0) * 1ns);
+      ring_rst_n = 1'b1;
+      ring_wait(index);
+      if (response_headers[index][3:2] != 2'd0 || (round % 2 == 0 && response_data[index] !== preset))
+        miss("after_ring_reset", $sformatf("counter command first after a ring reset: %h %h, count %h",
+                                           response_headers[index], response_data[index], preset));
+      counter_expect("after_ring_reset", round % 2 ? longint'(data) : longint'(preset));
+    end
+    settled("after_ring_reset");
+  endtask
+
+  // drops flow and counter reads keep a command in the ring while each reset lands
+  task automatic counter_reset_in_traffic(bit core, bit ring, string check);
+    longint base;
+    int start;
+    int previous;
+    int resets;
+    longint expected;
+    logic [31:0] value;
+    int status;
+    base = model.count_exact();
+    start = drops_seen;
+    resets = core_resets + ring_resets;
+    traffic_on = 1;
+    counter_chatter = 1;
+    reset_in_traffic(core, ring, minimum_reset);
+    previous = core ? drops_at_core_rise : drops_seen;
+    core_cycles(400);
+    counter_chatter = 0;
+    traffic_on = 0;
+    drain();
+    ring_idle();
+    counter_read(value, status);
+    expected = core ? longint'(drops_seen - drops_at_core_rise) : base + longint'(drops_seen - start);
+    judge(check, status == 0 && longint'(value) == expected && previous > start && drops_seen > previous &&
+          base >= 0 && core_resets + ring_resets == resets + int'(core) + int'(ring),
+          $sformatf("counter %h after %0d drops before the reset and %0d after, expected %h", value, previous - start,
+                    drops_seen - previous, expected));
+  endtask
+
+  // a counter command with each reset at each ring cycle of it
+  task automatic counter_sweep();
+    int index;
+    int steps;
+    bit write;
+    logic [31:0] preset;
+    logic [31:0] data;
+    logic [31:0] value;
+    int status;
+    real duration;
+    real target;
+    counter_preset(32'h1);
+    index = ring_send(counter_header(0), 32'h0);
+    ring_wait(index);
+    duration = command_response_time - command_taken_time;
+    steps = int'(duration / ring_period) + 3;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int k = 0; k < steps; k++) begin
+        write = (k + kind) % 2 == 0;
+        preset = draw(0);
+        data = draw(0);
+        counter_preset(preset);
+        index = ring_send(counter_header(write), write ? data : 32'h0);
+        while (commands_sent <= index) @(negedge core_clk);
+        target = command_taken_time + (real'(k) + real'((k * 7 + kind * 3) % 10) / 10.0) * ring_period;
+        if (target > $realtime / 1ns) #((target - $realtime / 1ns) * 1ns);
+        pulse_reset(kind != 1, kind != 0, minimum_reset);
+        ring_idle();
+        core_cycles(20);
+        counter_read(value, status);
+        if (kind != 1 ? value !== 32'h0 : value !== preset && !(write && value === data))
+          miss("reset_sweep", $sformatf("%s of the counter with a %s reset %0d ring cycles in: count %h, was %h",
+                                        write ? "write" : "read", kind == 0 ? "core" : kind == 1 ? "ring" : "double",
+                                        k, value, preset));
+      end
+    end
+    settled("reset_sweep");
+  endtask
+
+  // A ring reset cuts a frame on its way round the ring, at each ring cycle of its travel. A node that kept half a
+  // frame would take the next header as its data word.
+  task automatic ring_reset_in_frame(int set);
+    int index;
+    real target;
+    for (int k = 0; k < 24; k++) begin
+      ring_idle();
+      data_gap = k < 4 ? 16 : 0;
+      if (k % 2 == 0) index = ring_send(ring_header(chance(0, 50), 5 + below(0, 3), 0, below(0, 2048), 0, 0), draw(0));
+      else index = ring_send(read_header(pick_written(bit_entry(3, set, 0), bit_entry(3, set, 63))), 32'h0);
+      if (k < 4) begin
+        while (host_phase == 0) @(negedge ring_clk);
+        data_gap = 0;
+        repeat (k) @(negedge ring_clk);
+      end else begin
+        while (commands_sent <= index) @(negedge ring_clk);
+        target = command_taken_time + (real'(k - 4) + real'((k * 7) % 10) / 10.0) * ring_period;
+        if (target > $realtime / 1ns) #((target - $realtime / 1ns) * 1ns);
+      end
+      pulse_reset(0, 1, minimum_reset);
+      ring_idle();
+      read_entry(pick_written(bit_entry(3, set, 0), bit_entry(3, set, 63)));
+      void'(ring_send(ring_header(0, 5 + below(0, 3), 1, below(0, 2048), below(0, 8), 0), draw(0)));
+      void'(ring_send(counter_header(0), 32'h0));
+      ring_idle();
+    end
+    passed("ring_reset_in_frame");
+  endtask
+
+  task automatic test_counter_resets();
+    int normal;
+    int empty;
+    logic [31:0] value;
+    int status;
+    choose_pool(16);
+    config_pool();
+    normal = pick_set();
+    config_random_set(normal, 10);
+    empty = pick_set();
+    write_reach(empty, '0, 1);
+    ring_idle();
+    rp_ready_percent = 100;
+
+    counter_in_reset(empty);
+    counter_after_core_reset(empty);
+    counter_after_ring_reset();
+    ring_reset_in_frame(normal);
+
+    // each reset alone and both together in traffic with drops
+    rp_ready_percent = 85;
+    traffic_sets.delete();
+    traffic_sets.push_back(normal);
+    traffic_sets.push_back(empty);
+    traffic_drop_percent = 40;
+    traffic_density = 20;
+    counter_reset_in_traffic(1, 0, "core_alone");
+    counter_reset_in_traffic(0, 1, "ring_alone");
+    counter_reset_in_traffic(1, 1, "both");
+
+    // both at the minimum length from a known count, then a read
+    rp_ready_percent = 100;
+    counter_preset(draw(0) | 32'h1);
+    pulse_reset(1, 1, minimum_reset);
+    counter_read(value, status);
+    counter_expect("both_then_read", 0);
+    judge("both_then_read", value == 32'h0 && status <= 1,
+          $sformatf("first read after both resets: %h status %0d", value, status));
+
+    counter_sweep();
+  endtask
+
   initial begin
     model = new();
     fork
       traffic_loop();
       chatter_loop();
+      counter_chatter_loop();
     join_none
     #(0.002ns);
     $display("test %s seed %0d core %0.3f ns ring %0.4f ns", test_name, seed, core_period, ring_period);
@@ -1987,6 +2535,8 @@ module tb;
       "reset_sweep": test_reset_sweep();
       "readback": test_readback();
       "review": test_review();
+      "counter": test_counter();
+      "counter_resets": test_counter_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
@@ -1997,7 +2547,8 @@ module tb;
     real limit_us;
     #(0.01ns);
     case (test_name)
-      "workload", "drops": limit_us = 120.0;
+      "workload", "drops", "counter": limit_us = 120.0;
+      "counter_resets": limit_us = 250.0;
       "conflicts", "reset_sweep": limit_us = 250.0;
       "backpressure", "resets", "review": limit_us = 450.0;
       "config": limit_us = 600.0;
