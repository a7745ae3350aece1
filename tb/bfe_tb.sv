module tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bfe_reference_pkg::*;

  localparam int LOW_FROM_EDGE = 4;
  localparam int LOW_AFTER_RISE_EDGES = 4;
  localparam int READY_WITHIN_EDGES = 10;
  localparam int MIN_RESET_RING_PERIODS = 16;
  localparam int STATUS_WINDOW_RING_CYCLES = 12;
  localparam int STREAM_PACKETS = 1024;

  // parser styles that the handshake allows
  localparam int PARSER_EVERY_CYCLE = 0;
  localparam int PARSER_ALTERNATE = 1;
  localparam int PARSER_AFTER_READY = 2;

  // clocks, resets, ports
  real core_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pr_valid = 1'b0;
  logic pr_ready;
  logic [255:0] pr_bitstring = '0;
  logic [4:0] pr_set = '0;
  logic [19:0] pr_entropy = '0;
  logic [15:0] pr_handle = '0;
  logic rp_valid;
  logic rp_ready = 1'b0;
  logic [7:0] rp_neighbor;
  logic [255:0] rp_bitstring;
  logic [63:0] rp_record;
  logic [15:0] rp_handle;
  logic rp_last;
  logic rp_drop;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  bfe_top dut (
    .core_clk,
    .core_rst_n,
    .ring_clk,
    .ring_rst_n,
    .pr_valid,
    .pr_ready,
    .pr_bitstring,
    .pr_set,
    .pr_entropy,
    .pr_handle,
    .rp_valid,
    .rp_ready,
    .rp_neighbor,
    .rp_bitstring,
    .rp_record,
    .rp_handle,
    .rp_last,
    .rp_drop,
    .ring_in_valid,
    .ring_in_ready,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  bfe_reference model;
  string test_name = "workload";
  bit trace = 0;
  int seed = 1;
  bit failed = 0;

  // random streams: sequence, core port, ring host, traffic
  longint unsigned rng[4];

  function automatic int unsigned draw(int stream);
    longint unsigned x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[63:32];
  endfunction

  function automatic int below(int stream, int n);
    if (n <= 1) return 0;
    return int'(draw(stream) % n);
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  function automatic logic [255:0] draw_bits(int stream, int percent);
    logic [255:0] bits;
    for (int i = 0; i < 256; i++) bits[i] = chance(stream, percent);
    return bits;
  endfunction

  function automatic logic [63:0] draw64(int stream);
    return {draw(stream), draw(stream)};
  endfunction

  // A missed limit or port rule that leaves the scoreboard sound lets the run go on, so that every figure and
  // later check still prints. The first miss of each check is shown, and the run fails at its end.
  string misses[$];
  int miss_counts[string];

  function automatic void miss(string check, string message);
    if (!miss_counts.exists(check)) begin
      miss_counts[check] = 0;
      misses.push_back(check);
      $display("check %s:%s missed: %s (at %0.3f ns)", test_name, check, message, $realtime / 1ns);
    end
    miss_counts[check]++;
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime / 1ns);
      $finish;
    end
  endtask

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    rng[0] = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    rng[1] = 64'hD1B54A32D192ED03 ^ (longint'(seed) << 8);
    rng[2] = 64'hA0761D6478BD642F ^ (longint'(seed) << 16);
    rng[3] = 64'hE7037ED1A0B428DB ^ (longint'(seed) << 24);
    for (int i = 0; i < 4; i++) repeat (8) void'(draw(i));

    // the ring clock runs within 0.5% of its nominal period, at a phase drawn per seed
    ring_period = 10.0 * (1.0 + (real'(below(0, 1001)) - 500.0) / 100000.0);
    ring_phase = ring_period * real'(below(0, 1000)) / 1000.0;

    // The counter test runs the ring at exactly ten core periods, with its edges a fifth of a core period or more
    // off the core edges, so that edge A keeps one offset from the edge that takes a command's data word.
    if (test_name == "counter") begin
      ring_period = 10.0 * core_period;
      ring_phase = core_period * (real'(1 + below(0, 4)) / 5.0 + 0.5);
    end
  end

  initial begin
    #(0.001ns);
    forever begin
      #(core_period / 2.0 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.001ns);
    #(ring_phase * 1ns);
    forever begin
      #(ring_period / 2.0 * 1ns);
      ring_clk = ~ring_clk;
    end
  end

  // edge times, for placing reset edges away from clock edges
  real core_edge_time = 0.0;
  real ring_edge_time = 0.0;
  always @(posedge core_clk) core_edge_time = $realtime / 1ns;
  always @(posedge ring_clk) ring_edge_time = $realtime / 1ns;

  // core reset history, for the status a ring command may get
  real core_fall_times[$];
  real core_rise_times[$];
  always @(negedge core_rst_n) core_fall_times.push_back($realtime / 1ns);
  always @(posedge core_rst_n) core_rise_times.push_back($realtime / 1ns);

  function automatic bit core_reset_may(real t_start, real t_done);
    real margin;
    real rise;

    // a command whose data word is taken up to the 12th ring edge after the rise may still see the reset
    margin = real'(STATUS_WINDOW_RING_CYCLES) * ring_period;
    foreach (core_fall_times[i]) begin
      rise = i < core_rise_times.size() ? core_rise_times[i] : NEVER;
      if (core_fall_times[i] <= t_done && rise + margin >= t_start) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_reset_must(real t_start, real t_done);
    real rise;
    foreach (core_fall_times[i]) begin
      rise = i < core_rise_times.size() ? core_rise_times[i] : NEVER;
      if (core_fall_times[i] + 6.0 * core_period <= t_start && rise >= t_done) return 1;
    end
    return 0;
  endfunction

  // packet side state
  packet_t offers[$];
  int handle_next = 0;
  longint core_cycle = 0;
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  bit core_was_low = 1;
  bit core_judging = 0;
  int offer_gap_percent = 0;
  int parser_style = PARSER_EVERY_CYCLE;
  int parser_parity = 0;
  int rp_ready_percent = 100;
  int stall_percent = 0;
  int stall_max = 0;
  int stall_left = 0;
  bit rp_hold_low = 0;
  bit hold_pending = 0;
  logic [7:0] held_neighbor;
  logic [255:0] held_bitstring;
  logic [63:0] held_record;
  logic [15:0] held_handle;
  logic held_last;
  logic held_drop;
  int stuck_cycles = 0;
  int pr_ready_wait = -1;

  // a held replica is taken at exactly one core edge, release_offset edges after the next command's data word
  int release_offset = -1;
  longint release_cycle = -1;

  // counters and figures
  int packets_accepted = 0;
  int packets_returned = 0;
  int packets_discarded = 0;
  int replicas_seen = 0;
  int drops_seen = 0;
  int drops_at_core_rise = 0;
  int core_resets = 0;
  int ring_resets = 0;
  bit measuring = 0;
  bit latency_on = 0;
  bit saturating = 0;
  int parser_gaps = 0;
  longint accept_cycles[$];
  int latency_max = -1;
  int latency_last = -1;
  longint offer_first_cycle = 0;

  // pr_valid for the next edge, which is edge core_cycle + 1; pr_ready is the value that this edge sampled
  function automatic bit parser_offers();
    case (parser_style)
      PARSER_ALTERNATE: return (core_cycle + 1) % 2 == parser_parity;
      PARSER_AFTER_READY: return pr_ready === 1'b1;
      default: return 1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    string message;
    bit withdrawn;
    packet_t packet;

    core_cycle++;

    // reset bookkeeping
    if (!core_rst_n) begin
      model.counter_clear();
      core_fall_edges++;
      core_rise_edges = 0;
      core_was_low = 1;
      if (core_fall_edges == LOW_FROM_EDGE) core_judging = 1;
    end else begin
      if (core_was_low) begin
        core_was_low = 0;
        core_fall_edges = 0;
        core_rise_edges = 0;
        if (core_judging) begin
          packets_discarded += model.flights.size();
          model.packet_flush();
          pr_ready_wait = READY_WITHIN_EDGES;
          drops_at_core_rise = drops_seen;
          core_resets++;
        end
      end
      if (core_rise_edges < 1000000) core_rise_edges++;
    end

    if (core_judging) begin
      // control outputs are never unknown once reset has acted
      if ($isunknown(pr_ready) || $isunknown(rp_valid)) fail("pr_ready or rp_valid unknown");
      if (rp_valid === 1'b1 &&
          $isunknown({rp_neighbor, rp_bitstring, rp_record, rp_handle, rp_last, rp_drop}))
        fail("replica outputs unknown while rp_valid is high");

      // no transfer while the core logic is in reset
      if ((!core_rst_n && core_fall_edges >= LOW_FROM_EDGE) ||
          (core_rst_n && core_rise_edges <= LOW_AFTER_RISE_EDGES)) begin
        if (pr_ready !== 1'b0) fail("pr_ready high while the core logic is in reset");
        if (rp_valid !== 1'b0) fail("rp_valid high while the core logic is in reset");
      end

      // pr_ready returns after a core reset
      if (pr_ready_wait >= 0) begin
        if (pr_ready === 1'b1 || !ring_rst_n || !core_rst_n) pr_ready_wait = -1;
        else if (pr_ready_wait == 0) fail("pr_ready still low 10 cycles after core_rst_n rose");
        else pr_ready_wait--;
      end

      // an offered replica holds until taken
      withdrawn = !core_rst_n || core_rise_edges < 2;
      if (hold_pending && !withdrawn) begin
        if (rp_valid !== 1'b1) fail("rp_valid fell before the replica was taken");
        else if (rp_neighbor !== held_neighbor || rp_bitstring !== held_bitstring || rp_record !== held_record ||
                 rp_handle !== held_handle || rp_last !== held_last || rp_drop !== held_drop)
          fail("replica outputs changed while rp_valid waited for rp_ready");
      end
      if (rp_valid === 1'b1 && !hold_pending) offer_first_cycle = core_cycle;
      hold_pending = rp_valid === 1'b1 && rp_ready !== 1'b1;
      held_neighbor = rp_neighbor;
      held_bitstring = rp_bitstring;
      held_record = rp_record;
      held_handle = rp_handle;
      held_last = rp_last;
      held_drop = rp_drop;

      // a saturating parser offers a packet in every cycle while any is queued
      if (saturating && offers.size() > 0 && pr_valid !== 1'b1) parser_gaps++;

      // packet accepted
      if (pr_valid && pr_ready === 1'b1) begin
        packet.bitstring = pr_bitstring;
        packet.set = pr_set;
        packet.entropy = pr_entropy;
        packet.handle = pr_handle;
        model.packet_accept(packet, $realtime / 1ns, core_cycle);
        if (trace) $display("%0.3f packet %h set %0d accepted", $realtime / 1ns, packet.handle, packet.set);
        void'(offers.pop_front());
        packets_accepted++;
        stuck_cycles = 0;
        if (measuring) accept_cycles.push_back(core_cycle);
      end

      // replica taken
      if (rp_valid === 1'b1 && rp_ready) begin
        // latency counts to the edge that raised rp_valid, one before the edge that first saw it high
        if (model.flights.size() > 0 && model.flights[0].replicas == 0) begin
          latency_last = int'(offer_first_cycle - 1 - model.flights[0].cycle_accept);
          if (latency_on && latency_last > latency_max) latency_max = latency_last;
        end
        message = model.check_replica(rp_neighbor, rp_bitstring, rp_record, rp_handle, rp_last, rp_drop);
        if (message != "") fail(message);
        replicas_seen++;
        if (rp_drop) begin
          drops_seen++;
          model.drop_counted();
        end
        if (model.completed) packets_returned++;
        stuck_cycles = 0;
      end

      // no progress
      if (core_rst_n && core_rise_edges > 40 && rp_ready && (model.flights.size() > 0 || offers.size() > 0)) begin
        stuck_cycles++;
        if (stuck_cycles > 6000)
          fail($sformatf("no progress for 6000 cycles with %0d packets in flight and %0d offered",
                         model.flights.size(), offers.size()));
      end
    end

    // drive the parser port
    if (offers.size() > 0 && parser_offers() && !chance(1, offer_gap_percent)) begin
      pr_valid <= 1'b1;
      pr_bitstring <= offers[0].bitstring;
      pr_set <= offers[0].set;
      pr_entropy <= offers[0].entropy;
      pr_handle <= offers[0].handle;
    end else begin
      pr_valid <= 1'b0;
    end

    // drive the replica port
    if (release_cycle == core_cycle + 1) begin
      rp_ready <= 1'b1;
    end else if (rp_hold_low) begin
      rp_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      rp_ready <= 1'b0;
    end else if (stall_percent > 0 && chance(1, stall_percent)) begin
      stall_left = below(1, stall_max);
      rp_ready <= 1'b0;
    end else begin
      rp_ready <= chance(1, rp_ready_percent);
    end
  end

  // ring side state
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
  } frame_t;

  frame_t host_queue[$];
  int host_phase = 0;
  int host_gap_percent = 0;
  int data_gap = 0;
  int data_gap_left = 0;
  int commands_sent = 0;
  int commands_done = 0;
  int commands_lost = 0;
  int commands_queued = 0;
  logic [31:0] command_log[int];
  logic [31:0] response_headers[int];
  logic [31:0] response_data[int];
  longint ring_cycle = 0;
  int ring_fall_edges = 0;
  int ring_rise_edges = 0;
  bit ring_was_low = 1;
  bit ring_judging = 0;
  bit out_half = 0;
  logic [31:0] out_header;
  int ring_stuck = 0;
  logic ring_ready_seen = 1'b0;
  int ring_ready_wait = -1;
  real command_taken_time = 0.0;
  real command_response_time = 0.0;

  always @(posedge ring_clk) begin
    string message;
    real now;
    now = $realtime / 1ns;
    ring_cycle++;

    // reset bookkeeping
    if (!ring_rst_n) begin
      ring_fall_edges++;
      ring_rise_edges = 0;
      ring_was_low = 1;
      if (ring_fall_edges == LOW_FROM_EDGE) ring_judging = 1;
    end else begin
      if (ring_was_low) begin
        ring_was_low = 0;
        ring_fall_edges = 0;
        ring_rise_edges = 0;
        if (ring_judging) begin
          // the frame in the ring is discarded
          if (model.command_open) begin
            model.command_lost();
            commands_lost++;
            commands_done++;
          end
          out_half = 0;
          host_phase = 0;
          model.ring_reset();
          ring_ready_wait = READY_WITHIN_EDGES;
          ring_resets++;
        end
      end
      if (ring_rise_edges < 1000000) ring_rise_edges++;
    end

    if (ring_judging) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid)) fail("ring_in_ready or ring_out_valid unknown");
      // a data word may be unknown only where it reads an entry that may never have been written
      if (ring_out_valid === 1'b1 && !out_half && $isunknown(ring_out_data[31:2])) fail("ring_out_data unknown in a header");
      if (ring_out_valid === 1'b0 && ring_out_data !== '0)
        miss("ring_out_data_idle", $sformatf("ring_out_data %h while ring_out_valid is low%s", ring_out_data,
                                             ring_rst_n ? "" : ", in ring reset"));

      if ((!ring_rst_n && ring_fall_edges >= LOW_FROM_EDGE) ||
          (ring_rst_n && ring_rise_edges <= LOW_AFTER_RISE_EDGES)) begin
        if (ring_in_ready !== 1'b0) fail("ring_in_ready high while the ring logic is in reset");
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring logic is in reset");
      end

      if (ring_ready_wait >= 0) begin
        if (ring_in_ready === 1'b1 || !ring_rst_n || !core_rst_n) ring_ready_wait = -1;
        else if (ring_ready_wait == 0) fail("ring_in_ready still low 10 cycles after ring_rst_n rose");
        else ring_ready_wait--;
      end

      // responses
      if (ring_out_valid === 1'b1) begin
        if (!out_half) begin
          out_header = ring_out_data;
          out_half = 1;
        end else begin
          out_half = 0;
          if (!model.command_open) begin
            fail($sformatf("frame %h %h left the ring with no command outstanding", out_header, ring_out_data));
          end else begin
            message = model.command_response(out_header, ring_out_data, now,
                                             core_reset_may(command_taken_time, now),
                                             core_reset_must(command_taken_time, now));
            if (message != "") fail(message);
            if (trace) $display("%0.3f ring response %0d: %h %h", now, commands_done, out_header, ring_out_data);
            response_headers[commands_done] = out_header;
            response_data[commands_done] = ring_out_data;
            commands_done++;
            command_response_time = now;
            ring_stuck = 0;
          end
        end
      end else if (out_half && ring_rst_n && ring_rise_edges > 1) begin
        fail("ring_out_valid fell between the words of a frame");
      end

      // one command at a time; ready may rise in the cycle that carries the response's last word
      if (ring_in_ready === 1'b1 && model.command_open)
        fail("ring_in_ready high before the outstanding command's frame left ring_out");

      if (trace && (ring_in_valid || ring_out_valid || ring_in_ready !== ring_ready_seen))
        $display("%0.3f ring port: in %b/%b %h out %b %h", now, ring_in_valid, ring_in_ready, ring_in_data, ring_out_valid,
                 ring_out_data);
      ring_ready_seen = ring_in_ready;

      // words taken
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (host_phase == 0) begin
          host_phase = 1;
        end else begin
          host_phase = 0;
          model.command_start(host_queue[0].header, host_queue[0].data, now);
          command_log[commands_sent] = host_queue[0].header;
          if (trace) $display("%0.3f ring command %0d: %h %h", now, commands_sent, host_queue[0].header, host_queue[0].data);
          command_taken_time = now;
          if (release_offset >= 0) begin
            release_cycle = core_cycle + release_offset;
            release_offset = -1;
          end
          void'(host_queue.pop_front());
          commands_sent++;
          ring_stuck = 0;
        end
      end

      if (model.command_open && ring_rst_n) begin
        ring_stuck++;
        if (ring_stuck > 2000) fail($sformatf("no response to ring command %h", model.command_header));
      end
    end

    // drive the ring input, with data_gap idle cycles between a header and its data word
    if (host_phase == 0) data_gap_left = data_gap;
    if (host_queue.size() > 0 && host_phase == 1 && data_gap_left > 0) begin
      data_gap_left--;
      ring_in_valid <= 1'b0;
    end else if (host_queue.size() > 0 && !chance(2, host_gap_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= host_phase == 1 ? host_queue[0].data : host_queue[0].header;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // ring commands

  function automatic int ring_send(logic [31:0] header, logic [31:0] data);
    frame_t frame;
    frame.header = header;
    frame.data = data;
    host_queue.push_back(frame);
    return commands_queued++;
  endfunction

  task automatic ring_wait(int index);
    while (commands_done <= index) @(negedge ring_clk);
  endtask

  task automatic ring_idle();
    while (host_queue.size() > 0 || model.command_open || host_phase != 0) @(negedge ring_clk);
  endtask

  bit written[ENTRY_IDS] = '{default: 1'b0};

  // reuse asks the ring to be idle first, so that the staging register is known
  task automatic write_egress(int neighbor, logic [63:0] record, bit reuse_low = 0);
    if (reuse_low) ring_idle();
    if (!reuse_low || !model.staging_known[0] || model.staging[0] !== record[31:0])
      void'(ring_send(ring_header(1, 0, 1, neighbor, 0, 0), record[31:0]));
    void'(ring_send(ring_header(1, 0, 1, neighbor, 1, 0), record[63:32]));
    written[EGRESS_BASE + 2 * neighbor] = 1;
    written[EGRESS_BASE + 2 * neighbor + 1] = 1;
  endtask

  // lower chunks that the staging register already holds are skipped when reuse is asked for
  task automatic write_reach(int set, logic [255:0] word, bit reuse = 0);
    if (reuse) ring_idle();
    for (int c = 0; c < 7; c++)
      if (!reuse || !model.staging_known[c] || model.staging[c] !== word[32*c +: 32])
        void'(ring_send(ring_header(1, 0, 0, set, c, 0), word[32*c +: 32]));
    void'(ring_send(ring_header(1, 0, 0, set, 7, 0), word[255:224]));
    for (int c = 0; c < 8; c++) written[REACH_BASE + set * 8 + c] = 1;
  endtask

  task automatic write_entry(int slice, int set, int bit_index, logic [31:0] candidates, int count);
    void'(ring_send(ring_header(1, slice + 1, 0, set * 64 + bit_index, 0, count), candidates));
    written[bit_entry(slice, set, bit_index)] = 1;
  endtask

  function automatic logic [31:0] read_header(int id);
    if (id < EGRESS_BASE) return ring_header(0, 0, 0, (id - REACH_BASE) / 8, (id - REACH_BASE) % 8, 0);
    if (id < BIT_BASE) return ring_header(0, 0, 1, (id - EGRESS_BASE) / 2, (id - EGRESS_BASE) % 2, 0);
    return ring_header(0, (id - BIT_BASE) / 2048 + 1, 0, (id - BIT_BASE) % 2048, 0, 0);
  endfunction

  // a written entry in [first, last], since a read of an unwritten one returns unknown data
  function automatic int pick_written(int first, int last);
    int id;
    for (int tries = 0; tries < 100000; tries++) begin
      id = first + below(0, last - first + 1);
      if (written[id]) return id;
    end
    return first;
  endfunction

  task automatic read_entry(int id);
    void'(ring_send(read_header(id), 32'h0));
  endtask

  task automatic read_back_written();
    for (int id = 0; id < ENTRY_IDS; id++) if (written[id]) read_entry(id);
    ring_idle();
  endtask

  // drop counter

  function automatic logic [31:0] counter_header(bit write);
    return ring_header(write, 0, 1, COUNTER_ADDRESS, COUNTER_CHUNK, 0);
  endfunction

  function automatic int counter_write(logic [31:0] value);
    return ring_send(counter_header(1), value);
  endfunction

  task automatic counter_read(output logic [31:0] value, output int status);
    int index;
    index = ring_send(counter_header(0), 32'h0);
    ring_wait(index);
    value = response_data[index];
    status = int'(response_headers[index][3:2]);
  endtask

  task automatic counter_expect(string check, longint expected);
    logic [31:0] value;
    int status;
    counter_read(value, status);
    if (status != 0 || longint'(value) != expected)
      miss(check, $sformatf("counter read %h with status %0d, expected %h", value, status, expected));
  endtask

  task automatic counter_preset(logic [31:0] value);
    ring_idle();
    void'(counter_write(value));
    ring_idle();
  endtask

  // packets

  function automatic void offer(logic [255:0] bitstring, int set, logic [19:0] entropy);
    packet_t packet;
    packet.bitstring = bitstring;
    packet.set = 5'(set);
    packet.entropy = entropy;
    packet.handle = 16'(handle_next);
    handle_next++;
    offers.push_back(packet);
  endfunction

  task automatic drain(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (offers.size() > 0 || model.flights.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit_cycles) fail("packets did not drain");
    end
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // background traffic over the listed sets
  bit traffic_on = 0;
  int traffic_sets[$];
  int traffic_density = 20;
  int traffic_drop_percent = 0;
  int traffic_sent = 0;
  int traffic_limit = 0;

  task automatic traffic_loop();
    forever begin
      @(negedge core_clk);
      if (traffic_on && offers.size() < 2 && traffic_sets.size() > 0 &&
          (traffic_limit == 0 || traffic_sent < traffic_limit)) begin
        int set;
        int density;
        logic [255:0] bits;
        set = traffic_sets[below(3, traffic_sets.size())];
        if (!model.reach_usable(set, $realtime / 1ns)) continue;
        density = below(3, traffic_density * 2 + 1);
        bits = draw_bits(3, density);
        if (chance(3, traffic_drop_percent)) bits = bits & ~model.reach_value(set, $realtime / 1ns);
        offer(bits, set, 20'(draw(3)));
        traffic_sent++;
      end
    end
  endtask

  // resets

  function automatic real edge_distance(real t, real last_edge, real period);
    real phase;
    phase = t - last_edge;
    while (phase >= period) phase -= period;
    while (phase < 0.0) phase += period;
    return phase < period - phase ? phase : period - phase;
  endfunction

  // delay from now to the first time at which t and t + length both keep off every clock edge
  function automatic real clear_delay(real length);
    real now;
    real t;
    now = $realtime / 1ns;
    for (int i = 0; i < 400; i++) begin
      t = now + 0.05 * i;
      if (edge_distance(t, core_edge_time, core_period) > 0.12 && edge_distance(t, ring_edge_time, ring_period) > 0.12 &&
          edge_distance(t + length, core_edge_time, core_period) > 0.12 &&
          edge_distance(t + length, ring_edge_time, ring_period) > 0.12)
        return t - now;
    end
    return 0.0;
  endfunction

  real minimum_reset;

  // asserts the chosen resets for length ns, with both edges off the clock edges
  task automatic pulse_reset(bit core, bit ring, real length);
    #(clear_delay(length) * 1ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length * 1ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // both resets, overlapping, each at its own length and start
  task automatic pulse_overlapping(real core_start, real core_length, real ring_start, real ring_length);
    fork
      begin
        #(core_start * 1ns);
        pulse_reset(1, 0, core_length);
      end
      begin
        #(ring_start * 1ns);
        pulse_reset(0, 1, ring_length);
      end
    join
  endtask

  // configuration shapes

  int pool[$];

  function automatic void choose_pool(int count);
    bit taken[256];
    int neighbor;
    taken = '{default: 1'b0};
    pool.delete();
    while (pool.size() < count) begin
      neighbor = below(0, 256);
      if (!taken[neighbor]) begin
        taken[neighbor] = 1;
        pool.push_back(neighbor);
      end
    end
  endfunction

  task automatic config_pool();
    foreach (pool[i]) write_egress(pool[i], draw64(0), chance(0, 30));
    ring_idle();
  endtask

  function automatic logic [31:0] random_candidates();
    logic [31:0] candidates;
    for (int k = 0; k < 4; k++) candidates[8*k +: 8] = 8'(pool[below(0, pool.size())]);
    return candidates;
  endfunction

  // sparse random entries over the pool, then the set's mask covering exactly them
  task automatic config_random_set(int set, int per_slice);
    logic [255:0] mask;
    int bit_index;
    mask = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int n = 0; n < per_slice; n++) begin
        bit_index = below(0, 64);
        if (mask[64 * slice + bit_index]) continue;
        mask[64 * slice + bit_index] = 1'b1;
        write_entry(slice, set, bit_index, random_candidates(), below(0, 4));
      end
    end
    ring_idle();
    write_reach(set, mask, 1);
    ring_idle();
  endtask

  bit set_used[32] = '{default: 1'b0};

  function automatic int pick_set();
    int set;
    do set = below(0, 32); while (set_used[set]);
    set_used[set] = 1;
    return set;
  endfunction

  // tests

  task automatic passed(string check);
    if (!failed) $display("check %s:%s passed at %0.1f ns", test_name, check, $realtime / 1ns);
  endtask

  task automatic judge(string check, bit ok, string message);
    if (ok) passed(check);
    else miss(check, message);
  endtask

  task automatic settled(string check);
    if (!miss_counts.exists(check)) passed(check);
  endtask

  task automatic start_reset();
    minimum_reset = real'(MIN_RESET_RING_PERIODS) * ring_period;
    core_fall_times.push_back(0.0);
    #(minimum_reset * 1ns);
    #(clear_delay(0.0) * 1ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(20);
  endtask

  task automatic finish_test();
    logic [31:0] count;
    int status;
    drain();
    ring_idle();
    core_cycles(50);
    counter_read(count, status);
    if (model.flights.size() != 0) fail("packets still outstanding at the end");
    if (commands_done != commands_queued) fail("ring commands without a response at the end");
    $display("packets %0d accepted, %0d returned, %0d discarded by core resets; %0d transfers, %0d drops",
             packets_accepted, packets_returned, packets_discarded, replicas_seen, drops_seen);
    $display("ring commands %0d sent, %0d answered or lost, %0d lost to ring resets; resets: %0d core, %0d ring",
             commands_sent, commands_done, commands_lost, core_resets, ring_resets);
    $display("drop counter %h at the end", count);
    if (packets_accepted != packets_returned + packets_discarded) fail("handles lost or duplicated");
    if (misses.size() > 0) begin
      string names;
      names = "";
      foreach (misses[i])
        names = {names, i > 0 ? ", " : "", test_name, ":", misses[i],
                 miss_counts[misses[i]] > 1 ? $sformatf(" (%0d times)", miss_counts[misses[i]]) : ""};
      fail($sformatf("%0d checks missed: %s", misses.size(), names));
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // conflict-free workload, at most eight replicas, rp_ready high

  task automatic test_workload();
    int sets[2];
    int groups[2][8][2];
    int counts[2][8];
    logic [255:0] mask[2];
    logic [31:0] candidates;
    bit needed[256];
    int bit_index;
    int warm;
    real start_ns;
    real end_ns;
    real rate;
    int spacing;
    int idle_latency;
    int idle_fastest;
    int latency_limit;
    int pipeline_edges;
    int stream_drops;
    logic [31:0] count;
    int status;

    latency_limit = 64 / bfe_pkg::LANES + 20;

    // accept edge to replica register, idle engine
    pipeline_edges = 64 / bfe_pkg::LANES + 19;

    // lane l of every step serves neighbors of bank l, and one neighbor per lane and hash
    needed = '{default: 1'b0};
    for (int s = 0; s < 2; s++) begin
      sets[s] = pick_set();
      mask[s] = '0;
      for (int l = 0; l < 8; l++) begin
        counts[s][l] = below(0, 2);
        groups[s][l][0] = below(0, 32);
        do groups[s][l][1] = below(0, 32); while (groups[s][l][1] == groups[s][l][0]);
        for (int k = 0; k <= counts[s][l]; k++) needed[8 * groups[s][l][k] + l] = 1;
      end
    end
    for (int n = 0; n < 256; n++) if (needed[n]) write_egress(n, draw64(0), chance(0, 40));
    ring_idle();

    for (int s = 0; s < 2; s++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int l = 0; l < 8; l++) begin
          for (int k = 0; k < 4; k++) candidates[8*k +: 8] = 8'(8 * groups[s][l][k % 2] + l);
          for (int j = 0; j < 2; j++) begin
            bit_index = 8 * ((l + slice + 4 * j) % 8) + l;
            write_entry(slice, sets[s], bit_index, candidates, counts[s][l]);
            mask[s][64 * slice + bit_index] = 1'b1;
          end
        end
      end
    end
    ring_idle();
    write_reach(sets[0], mask[0], 1);
    write_reach(sets[1], mask[1], 1);
    ring_idle();
    core_cycles(20);
    latency_max = -1;
    latency_on = 1;

    // packets that find the engine idle
    idle_latency = -1;
    idle_fastest = 1000000;
    for (int i = 0; i < 16; i++) begin
      offer(i % 4 == 0 ? mask[i % 2] : draw_bits(3, 50), sets[i % 2], 20'(draw(3)));
      drain();
      if (latency_last > idle_latency) idle_latency = latency_last;
      if (latency_last < idle_fastest) idle_fastest = latency_last;
      core_cycles(10 + below(0, 8));
    end
    $display("FIGURE idle_first_replica_latency %0d", idle_latency);
    judge("idle_latency", idle_latency <= latency_limit,
          $sformatf("first replica of an idle engine %0d cycles after the accept edge, limit %0d", idle_latency,
                    latency_limit));
    judge("idle_edges", idle_fastest == pipeline_edges && idle_latency == pipeline_edges,
          $sformatf("first replica of an idle engine %0d to %0d cycles after the accept edge, the pipeline has %0d",
                    idle_fastest, idle_latency, pipeline_edges));

    // saturating parser: the whole stream is queued at once, so pr_valid stays high until its last accept
    stream_drops = 0;
    for (int i = 0; i < STREAM_PACKETS; i++) begin
      packet_t probe;
      int side;
      side = below(3, 2);
      probe.set = 5'(sets[side]);
      probe.bitstring = draw_bits(3, 20 + below(3, 41));
      probe.entropy = 20'(draw(3));
      if (chance(0, 6)) begin
        probe.bitstring = probe.bitstring & ~mask[side];
        stream_drops++;
      end
      if (model.lookup_cycles(probe, $realtime / 1ns) != 64 / bfe_pkg::LANES)
        fail("stimulus: a workload packet meets a bank conflict");
      offer(probe.bitstring, int'(probe.set), probe.entropy);
    end
    accept_cycles.delete();
    measuring = 1;
    @(posedge core_clk iff pr_valid === 1'b1);
    start_ns = $realtime / 1ns;
    parser_gaps = 0;
    saturating = 1;

    // counter reads in the stream, which take no lookup cycle
    fork
      for (int part = 1; part < 4; part++) begin
        logic [31:0] value;
        int result;
        while (offers.size() > STREAM_PACKETS - part * STREAM_PACKETS / 4) @(negedge ring_clk);
        counter_read(value, result);
        $display("drop counter %h in the stream, %0d drops taken by its response", value, drops_seen);
      end
    join_none
    drain();
    saturating = 0;
    measuring = 0;
    latency_on = 0;
    end_ns = $realtime / 1ns;
    if (parser_gaps != 0) fail($sformatf("stimulus: pr_valid low in %0d cycles of the stream", parser_gaps));
    if (accept_cycles.size() != STREAM_PACKETS)
      fail($sformatf("stimulus: %0d of %0d stream packets accepted", accept_cycles.size(), STREAM_PACKETS));
    passed("sustained");

    // the count of the stream's drops
    ring_idle();
    counter_read(count, status);
    judge("count_stream", status == 0 && count == 32'(stream_drops) && drops_seen == stream_drops,
          $sformatf("counter %h after %0d drops in the stream, %0d seen", count, stream_drops, drops_seen));

    warm = 32;
    rate = real'(accept_cycles[STREAM_PACKETS - 1] - accept_cycles[warm]) / real'(STREAM_PACKETS - 1 - warm);
    spacing = 1000000;
    for (int i = 1; i < STREAM_PACKETS; i++) begin
      int gap;
      gap = int'(accept_cycles[i] - accept_cycles[i - 1]);
      if (gap < spacing) spacing = gap;
    end
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE cycles_per_bitstring %0.2f", rate);
    $display("FIGURE first_replica_latency %0d", latency_max);

    // the interface's rate and latency, 64 / LANES and 64 / LANES + 20 cycles
    judge("rate", rate <= real'(64 / bfe_pkg::LANES) + 0.05,
          $sformatf("conflict-free stream takes %0.2f cycles a packet", rate));
    judge("accept_spacing", spacing >= 64 / bfe_pkg::LANES,
          $sformatf("two packets accepted %0d cycles apart under a saturating parser", spacing));
    judge("latency", latency_max <= latency_limit,
          $sformatf("first replica %0d cycles after the accept edge, limit %0d", latency_max, latency_limit));
  endtask

  // conflicts and replays, with merges

  // saturating stream of one packet, at exactly the replay rule's rate
  task automatic stream_rate(string check, logic [255:0] bits, int set, int packets, string figure);
    packet_t probe;
    int expected;
    real measured;
    probe.bitstring = bits;
    probe.set = 5'(set);
    probe.entropy = '0;
    expected = model.lookup_cycles(probe, $realtime / 1ns);
    measuring = 1;
    accept_cycles.delete();
    for (int i = 0; i < packets; i++) offer(bits, set, 20'(draw(0)));
    drain();
    measuring = 0;
    measured = real'(accept_cycles[packets - 1] - accept_cycles[8]) / real'(packets - 9);
    $display("FIGURE %s_cycles_per_bitstring %0.2f", figure, measured);
    $display("FIGURE %s_expected_cycles %0d", figure, expected);
    judge(check, measured <= real'(expected) + 0.25 && measured >= real'(expected) - 0.25,
          $sformatf("stream takes %0.2f cycles a packet, the replay rule gives %0d", measured, expected));
  endtask

  task automatic test_conflicts();
    int sets[3];
    int dense;
    int directed;
    int slice;
    int bank;
    int same_bank[8];
    int lanes;
    int lane_neighbor[8];
    logic [255:0] mask;
    logic [31:0] candidates;

    choose_pool(40);
    config_pool();
    for (int s = 0; s < 3; s++) begin
      sets[s] = pick_set();
      config_random_set(sets[s], 24);
    end

    // neighbors of one bank, for replays
    bank = below(0, 8);
    for (int j = 0; j < 8; j++) begin
      same_bank[j] = 8 * (4 * j + below(0, 4)) + bank;
      write_egress(same_bank[j], draw64(0));
    end
    ring_idle();

    // every slice dense with neighbors of one bank
    dense = pick_set();
    mask = '0;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 20; n++) begin
        int position;
        position = below(0, 64);
        for (int k = 0; k < 4; k++) candidates[8*k +: 8] = 8'(same_bank[below(0, 6)]);
        write_entry(s, dense, position, candidates, below(0, 4));
        mask[64 * s + position] = 1'b1;
      end
    end
    ring_idle();
    write_reach(dense, mask, 1);

    // directed steps in one slice (eight-way replay, full merge, pairs, three-way mix)
    directed = pick_set();
    slice = below(0, 4);
    mask = '0;
    for (int l = 0; l < 8; l++) begin
      write_entry(slice, directed, 8 + l, {4{8'(same_bank[l])}}, 0);
      write_entry(slice, directed, 24 + l, {4{8'(same_bank[2])}}, 0);
      write_entry(slice, directed, 40 + l, {4{8'(same_bank[(l / 2) % 3])}}, 0);
      write_entry(slice, directed, 48 + l, {4{8'(same_bank[below(0, 3) + 3])}}, 0);
      mask[64 * slice + 8 + l] = 1'b1;
      mask[64 * slice + 24 + l] = 1'b1;
      mask[64 * slice + 40 + l] = 1'b1;
      mask[64 * slice + 48 + l] = 1'b1;
    end
    write_entry((slice + 1) % 4, directed, 5, {4{8'(pool[0])}}, 0);
    mask[64 * ((slice + 1) % 4) + 5] = 1'b1;
    ring_idle();
    write_reach(directed, mask, 1);
    ring_idle();

    for (int i = 0; i < 6; i++) offer('1, directed, 20'(draw(0)));
    drain();
    passed("directed_steps");

    // a stream of one conflicting packet is accepted at the rate that its replays allow
    stream_rate("replay_rate", '1, directed, 40, "replay");
    for (int i = 0; i < 6; i++) offer(draw_bits(0, 70), dense, 20'(draw(0)));
    drain();
    passed("dense_banks");

    // mixed traffic
    rp_ready_percent = 90;
    traffic_sets.delete();
    foreach (sets[s]) traffic_sets.push_back(sets[s]);
    traffic_sets.push_back(dense);
    traffic_sets.push_back(directed);
    traffic_density = 30;
    traffic_limit = 260;
    traffic_sent = 0;
    traffic_on = 1;
    while (traffic_sent < traffic_limit) core_cycles(32);
    drain();
    traffic_on = 0;
    passed("mixed");

    // full steps, each lane in a bank of its own
    rp_ready_percent = 100;
    lanes = pick_set();
    for (int l = 0; l < 8; l++) begin
      lane_neighbor[l] = 8 * below(0, 32) + l;
      write_egress(lane_neighbor[l], draw64(0));
    end
    ring_idle();
    mask = '0;
    for (int s = 0; s < 4; s++) begin
      int steps[2];
      steps[0] = below(0, 8);
      do steps[1] = below(0, 8); while (steps[1] == steps[0]);
      foreach (steps[j]) begin
        for (int l = 0; l < 8; l++) begin
          write_entry(s, lanes, 8 * steps[j] + l, {4{8'(lane_neighbor[l])}}, below(0, 4));
          mask[64 * s + 8 * steps[j] + l] = 1'b1;
        end
      end
    end
    ring_idle();
    write_reach(lanes, mask, 1);
    ring_idle();
    stream_rate("lane_banks", '1, lanes, 40, "lane_banks");
  endtask

  // back pressure, large packets, the 24-replica buffer case

  task automatic test_backpressure();
    int wide;
    int folded;
    logic [31:0] low;
    logic [255:0] mask;
    logic [255:0] first;
    logic [255:0] third;
    int position;

    // every bit its own neighbor, records sharing one low word through the staging register
    wide = pick_set();
    low = draw(0);
    for (int n = 0; n < 256; n++) write_egress(n, {draw(0), low}, 1);
    ring_idle();
    for (int i = 0; i < 256; i++) write_entry(i / 64, wide, i % 64, {4{8'(i)}}, 0);
    ring_idle();
    write_reach(wide, '1, 1);

    // positions 0 to 31 of each slice fold onto neighbors 0 to 31
    folded = pick_set();
    mask = '0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 32; p++) begin
        write_entry(s, folded, p, {4{8'(p)}}, 0);
        mask[64 * s + p] = 1'b1;
      end
    end
    ring_idle();
    write_reach(folded, mask, 1);
    ring_idle();

    // full packets
    offer('1, wide, 20'(draw(0)));
    offer('1, wide, 20'(draw(0)));
    offer('1, folded, 20'(draw(0)));
    drain();
    passed("full_packets");

    // a 24-replica packet holds its buffer, and the packet after next reuses it at the same neighbors
    for (int round = 0; round < 6; round++) begin
      first = '0;
      while ($countones(first) < (round % 2 == 0 ? 24 : 8)) first[below(0, 32)] = 1'b1;
      third = '0;
      for (int p = 0; p < 32; p++) if (first[p] || chance(0, 20)) third[64 * (1 + below(0, 3)) + p] = 1'b1;
      if (round >= 2) third[below(0, 32)] = 1'b1;
      offer(first, wide, 20'(draw(0)));
      offer(256'(1) << (200 + round), wide, 20'(draw(0)));
      offer(third, folded, 20'(draw(0)));
      offer(draw_bits(0, 30), folded, 20'(draw(0)));
      if (round >= 4) begin
        while (model.flights.size() == 0) @(negedge core_clk);
        core_cycles(20 + below(0, 10));
        rp_hold_low = 1;
        core_cycles(100 + below(0, 100));
        rp_hold_low = 0;
      end
      drain();
    end
    passed("buffer_reuse");

    // random sizes under random and long stalls
    rp_ready_percent = 70;
    stall_percent = 2;
    stall_max = 400;
    offer_gap_percent = 10;
    traffic_sets.delete();
    traffic_sets.push_back(wide);
    traffic_sets.push_back(folded);
    traffic_density = 50;
    traffic_limit = 110;
    traffic_sent = 0;
    traffic_on = 1;
    while (traffic_sent < traffic_limit) core_cycles(64);
    drain(400000);
    traffic_on = 0;
    passed("stalls");

    // a lone neighbor in every group, at every position, in both buffers
    rp_ready_percent = 100;
    stall_percent = 0;
    offer_gap_percent = 0;
    for (int position = 0; position < 16; position++) begin
      logic [255:0] singles;
      singles = '0;
      for (int group = 0; group < 16; group++) singles[16 * group + (position + group) % 16] = 1'b1;
      offer(singles, wide, 20'(draw(0)));
      offer(singles, wide, 20'(draw(0)));
    end
    drain();
    passed("group_singles");
  endtask

  // configuration in traffic

  task automatic config_rewrite_entry(int set);
    int slice;
    int position;
    slice = below(0, 4);
    position = below(0, 64);
    write_entry(slice, set, position, random_candidates(), below(0, 4));
  endtask

  function automatic logic [255:0] usable_bits(int set);
    logic [255:0] bits;
    real now;
    now = $realtime / 1ns;
    for (int i = 0; i < 256; i++) bits[i] = model.entry_usable(i / 64, set, i % 64, now);
    return bits;
  endfunction

  task automatic config_bad_command();
    case (below(0, 6))
      0: void'(ring_send(ring_header(chance(0, 50), 1 + below(0, 4), 1, below(0, 2048), 0, below(0, 4)), draw(0)));
      1: void'(ring_send(ring_header(chance(0, 50), 1 + below(0, 4), 0, below(0, 2048), 1 + below(0, 7), 0), draw(0)));
      2: void'(ring_send(ring_header(chance(0, 50), 0, 0, 32 + below(0, 2016), below(0, 8), 0), draw(0)));
      3: void'(ring_send(ring_header(chance(0, 50), 0, 1, 256 + below(0, 1792), below(0, 2), 0), draw(0)));
      4: void'(ring_send(ring_header(chance(0, 50), 0, 1, below(0, 256), 2 + below(0, 6), 0), draw(0)));
      default: void'(ring_send(ring_header(chance(0, 50), 5 + below(0, 3), chance(0, 50), below(0, 2048), below(0, 8),
                                           below(0, 4)), draw(0)));
    endcase
  endtask

  task automatic config_random_op(int sets[$]);
    int set;
    int id;
    set = sets[below(0, sets.size())];
    case (below(0, 10))
      0, 1: config_rewrite_entry(set);
      2: write_reach(set, usable_bits(set) & draw_bits(0, 60), chance(0, 50));
      3: write_egress(pool[below(0, pool.size())], draw64(0), chance(0, 50));
      4, 5, 6: begin
        read_entry(pick_written(0, ENTRY_IDS - 1));
      end
      7: config_bad_command();
      8: for (int i = 0; i < 4; i++) read_entry(REACH_BASE + set * 8 + below(0, 8));
      default: begin
        id = EGRESS_BASE + 2 * pool[below(0, pool.size())];
        read_entry(id);
        read_entry(id + 1);
      end
    endcase
  endtask

  // refused writes of lower chunks, between the lower chunks of a word and its highest, must leave staging alone
  task automatic config_refused_staging();
    int set;
    int neighbor;
    logic [255:0] word;
    logic [63:0] record;
    set = pick_set();
    word = {draw64(0), draw64(0), draw64(0), draw64(0)};
    ring_idle();
    for (int c = 0; c < 7; c++) void'(ring_send(ring_header(1, 0, 0, set, c, 0), word[32*c +: 32]));
    void'(ring_send(ring_header(1, 0, 0, 32 + below(0, 2016), below(0, 7), 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 1, below(0, 256), 2 + below(0, 5), 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 1, 256 + below(0, 1792), 0, 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 0, set, 7, 0), word[255:224]));
    for (int c = 0; c < 8; c++) written[REACH_BASE + set * 8 + c] = 1;
    ring_idle();
    for (int c = 0; c < 8; c++) read_entry(REACH_BASE + set * 8 + c);

    neighbor = pool[below(0, pool.size())];
    record = draw64(0);
    ring_idle();
    void'(ring_send(ring_header(1, 0, 1, neighbor, 0, 0), record[31:0]));
    void'(ring_send(ring_header(1, 0, 1, 256 + below(0, 1792), below(0, 2), 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 0, 32 + below(0, 2016), 0, 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 1, neighbor, 1, 0), record[63:32]));
    ring_idle();
    read_entry(EGRESS_BASE + 2 * neighbor);
    read_entry(EGRESS_BASE + 2 * neighbor + 1);
    ring_idle();
  endtask

  // an entry that was never written answers status 0, with undefined data and count
  task automatic config_unwritten_read();
    int first[3] = '{REACH_BASE, EGRESS_BASE, BIT_BASE};
    int last[3] = '{EGRESS_BASE - 1, BIT_BASE - 1, ENTRY_IDS - 1};
    int id;
    int found;
    ring_idle();
    for (int table_index = 0; table_index < 3; table_index++) begin
      found = 0;
      for (int tries = 0; tries < 1000 && found < 2; tries++) begin
        id = first[table_index] + below(0, last[table_index] - first[table_index] + 1);
        if (model.newest[id] >= 0) continue;
        read_entry(id);
        found++;
      end
      if (found == 0) fail("stimulus: no entry left unwritten");
    end
    ring_idle();
  endtask

  // A saturating stream of drops keeps every slice stepping in each cycle, so a ring command that held a table port
  // for more than its one cycle would slow the stream. Each command may cost it at most that cycle.
  task automatic config_table_steal();
    int empty;
    int packets;
    int slice;
    int commands;
    int loss;
    int span;
    empty = pick_set();
    write_reach(empty, '0, 1);
    ring_idle();
    rp_ready_percent = 100;
    offer_gap_percent = 0;
    packets = 240;
    for (int i = 0; i < packets; i++) offer(draw_bits(0, 40), empty, 20'(draw(0)));
    accept_cycles.delete();
    measuring = 1;
    while (accept_cycles.size() == 0) @(negedge core_clk);
    commands = commands_sent;
    slice = 0;
    while (offers.size() > 0) begin
      if (host_queue.size() == 0) begin
        read_entry(pick_written(bit_entry(slice, 0, 0), bit_entry(slice, 31, 63)));
        slice = (slice + 1) % 4;
      end
      @(negedge ring_clk);
    end
    commands = commands_sent - commands + 1;
    drain();
    measuring = 0;
    ring_idle();
    span = int'(accept_cycles[packets - 1] - accept_cycles[0]);
    loss = span - (packets - 1) * (64 / bfe_pkg::LANES);
    $display("FIGURE table_steal_cycles %0d", loss);
    $display("FIGURE table_steal_commands %0d", commands);
    judge("table_steal", loss <= commands + 64 / bfe_pkg::LANES,
          $sformatf("%0d packets took %0d cycles more than the conflict-free rate with %0d table commands", packets,
                    loss, commands));
  endtask

  task automatic test_config();
    int sets[$];
    choose_pool(48);
    config_pool();
    for (int s = 0; s < 3; s++) begin
      sets.push_back(pick_set());
      config_random_set(sets[s], 16);
    end

    // commands queue back to back, so ring_in_ready alone spaces them
    rp_ready_percent = 85;
    offer_gap_percent = 10;
    traffic_sets = sets;
    traffic_density = 20;
    traffic_on = 1;
    for (int op = 0; op < 320; op++) begin
      config_random_op(sets);
      while (host_queue.size() > 2) @(negedge ring_clk);
    end
    ring_idle();
    traffic_on = 0;
    drain();
    passed("writes_in_traffic");

    // every chunk and entry written, read back
    read_back_written();
    passed("read_back");

    config_refused_staging();
    passed("refused_staging");
    config_unwritten_read();
    passed("unwritten_read");

    // idle ring cycles before a header and between a header and its data word
    host_gap_percent = 30;
    for (int gap = 1; gap <= 3; gap++) begin
      data_gap = gap;
      for (int i = 0; i < 4; i++) config_random_op(sets);
      ring_idle();
    end
    data_gap = 0;
    host_gap_percent = 0;
    passed("header_gap");

    config_table_steal();
  endtask

  // drops

  task automatic test_drops();
    int normal;
    int empty;
    logic [255:0] mask;
    choose_pool(24);
    config_pool();
    normal = pick_set();
    config_random_set(normal, 12);
    empty = pick_set();
    write_reach(empty, '0, 1);
    ring_idle();
    mask = model.reach_value(normal, $realtime / 1ns);

    // a drop followed by two packets
    for (int i = 0; i < 6; i++) begin
      case (i % 3)
        0: offer(draw_bits(0, 50), empty, 20'(draw(0)));
        1: offer(draw_bits(0, 50) & ~mask, normal, 20'(draw(0)));
        default: offer('0, normal, 20'(draw(0)));
      endcase
      offer(draw_bits(0, 30) | mask & (256'(1) << below(0, 256)), normal, 20'(draw(0)));
      offer(mask, normal, 20'(draw(0)));
      drain();
    end
    passed("drop_then_two");

    // drops back to back
    for (int i = 0; i < 16; i++) offer(i % 2 ? draw_bits(0, 50) & ~mask : draw_bits(0, 50), i % 2 ? normal : empty,
                                       20'(draw(0)));
    drain();
    passed("back_to_back");

    // alternating, then random with stalls
    for (int i = 0; i < 20; i++) offer(i % 2 ? mask : '0, normal, 20'(draw(0)));
    drain();
    passed("alternating");

    // a drop right behind a packet whose reads are still in flight, with the replica port stalling now and then
    for (int i = 0; i < 8; i++) begin
      offer(mask, normal, 20'(draw(0)));
      offer(draw_bits(0, 50), empty, 20'(draw(0)));
      offer(mask & draw_bits(0, 50), normal, 20'(draw(0)));
      if (i % 2 == 1) begin
        while (model.flights.size() == 0 || model.flights[0].replicas < 2) @(negedge core_clk);
        rp_hold_low = 1;
        core_cycles(3 + i);
        rp_hold_low = 0;
      end
      drain();
    end
    passed("drop_after_replicas");
    rp_ready_percent = 75;
    stall_percent = 1;
    stall_max = 60;
    traffic_sets.delete();
    traffic_sets.push_back(normal);
    traffic_sets.push_back(empty);
    traffic_drop_percent = 40;
    traffic_density = 20;
    traffic_limit = 400;
    traffic_sent = 0;
    traffic_on = 1;
    while (traffic_sent < traffic_limit) core_cycles(32);
    drain();
    traffic_on = 0;
    passed("mixed");
  endtask

  // reads and rewrites that keep a command in the ring
  bit chatter_on = 0;
  int chatter_sets[$];

  // counter reads that keep a command in the ring
  bit counter_chatter = 0;

  task automatic counter_chatter_loop();
    forever begin
      @(negedge ring_clk);
      if (counter_chatter && host_queue.size() == 0 && ring_rst_n) void'(ring_send(counter_header(0), 32'h0));
    end
  endtask

  task automatic chatter_loop();
    int id;
    forever begin
      @(negedge ring_clk);
      if (chatter_on && host_queue.size() == 0 && ring_rst_n) begin
        case (below(2, 4))
          0: write_entry(below(2, 4), chatter_sets[below(2, chatter_sets.size())], below(2, 64), random_candidates(),
                         below(2, 4));
          1: write_egress(pool[below(2, pool.size())], draw64(2), chance(2, 50));
          default: begin
            read_entry(pick_written(0, ENTRY_IDS - 1));
          end
        endcase
      end
    end
  endtask

  // keeps a packet and a ring word waiting, so both are offered in the first cycle after a reset
  task automatic queue_accesses();
    if (offers.size() == 0) offer(draw_bits(0, 20), traffic_sets[0], 20'(draw(0)));
    if (host_queue.size() == 0) read_entry(REACH_BASE + traffic_sets[0] * 8 + below(0, 8));
  endtask

  // a ring reset lands inside a command whenever commands are flowing
  task automatic reset_in_traffic(bit core, bit ring, real length);
    int started;
    core_cycles(200 + below(0, 400));
    if (ring && (host_queue.size() > 0 || model.command_open)) begin
      started = commands_sent;
      while (commands_sent == started) @(negedge ring_clk);
      #(real'(below(0, 150)) * 1ns);
    end
    queue_accesses();
    pulse_reset(core, ring, length);
    core_cycles(30);
  endtask

  // commands whose data word is taken 3 to 16 ring edges after core_rst_n rises, status 0 only after the 12th
  task automatic reset_status_window(int sets[$]);
    int index;
    int edge_count;
    real rise;
    string line;
    line = "";
    for (int wait_edges = 0; wait_edges < 14; wait_edges++) begin
      ring_idle();
      pulse_reset(1, 0, minimum_reset);
      rise = $realtime / 1ns;
      repeat (wait_edges) @(posedge ring_clk);
      if (wait_edges > 0) @(negedge ring_clk);
      case (wait_edges % 3)
        0: index = ring_send(read_header(pick_written(BIT_BASE, ENTRY_IDS - 1)), 32'h0);
        1: index = ring_send(read_header(pick_written(REACH_BASE, BIT_BASE - 1)), 32'h0);
        default: begin
          write_entry(below(0, 4), sets[below(0, sets.size())], below(0, 64), random_candidates(), below(0, 4));
          index = commands_queued - 1;
        end
      endcase
      ring_wait(index);
      edge_count = int'($floor((command_taken_time - rise) / ring_period)) + 1;
      line = {line, $sformatf(" %0d:%0d", edge_count, response_headers[index][3:2])};
      core_cycles(20);
    end
    $display("status by ring edge of the data word after core_rst_n rose:%s", line);
  endtask

  task automatic test_resets();
    int sets[$];
    real length;
    choose_pool(32);
    config_pool();
    for (int s = 0; s < 3; s++) begin
      sets.push_back(pick_set());
      config_random_set(sets[s], 10);
    end

    rp_ready_percent = 85;
    traffic_sets = sets;
    chatter_sets = sets;
    traffic_density = 25;
    traffic_on = 1;
    chatter_on = 1;

    // each reset alone at the minimum length, then every written entry read back
    reset_in_traffic(1, 0, minimum_reset);
    chatter_on = 0;
    read_back_written();
    passed("core_alone");
    chatter_on = 1;
    reset_in_traffic(0, 1, minimum_reset);
    chatter_on = 0;
    read_back_written();
    passed("ring_alone");
    chatter_on = 1;

    // both at once, and overlapping either way round
    reset_in_traffic(1, 1, minimum_reset);
    core_cycles(300);
    queue_accesses();
    pulse_overlapping(0.0, minimum_reset, 37.0, minimum_reset);
    core_cycles(300);
    queue_accesses();
    pulse_overlapping(53.0, minimum_reset, 0.0, minimum_reset);
    passed("both");

    // longer and random ones
    for (int i = 0; i < 10; i++) begin
      length = minimum_reset * (1.0 + real'(below(0, 200)) / 100.0);
      case (below(0, 3))
        0: reset_in_traffic(1, 0, length);
        1: reset_in_traffic(0, 1, length);
        default: reset_in_traffic(1, 1, length);
      endcase
    end

    chatter_on = 0;
    ring_idle();
    traffic_on = 0;
    drain();
    read_back_written();
    passed("random_lengths");

    traffic_on = 1;
    reset_status_window(sets);
    traffic_on = 0;
    drain();
    passed("status_window");
  endtask

  // resets swept over a ring command, each kind in each ring cycle of the command

  task automatic test_reset_sweep();
    int set;
    int steps;
    int index;
    int id;
    real target;
    real duration;
    logic [255:0] mask;

    choose_pool(16);
    config_pool();
    set = pick_set();
    config_random_set(set, 8);
    mask = model.reach_value(set, $realtime / 1ns);
    traffic_sets.push_back(set);
    traffic_density = 10;
    traffic_on = 1;

    index = ring_send(read_header(pick_written(bit_entry(3, set, 0), bit_entry(3, set, 63))), 32'h0);
    ring_wait(index);
    duration = command_response_time - command_taken_time;
    steps = int'(duration / ring_period) + 3;
    $display("a command to slice 3 takes %0.1f ns; sweeping %0d ring cycles", duration, steps);

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < steps; k++) begin
        case ((k + kind) % 4)
          0: begin
            id = bit_entry(3, set, below(0, 64));
            write_entry(3, set, id % 64, random_candidates(), below(0, 4));
          end
          1: begin
            id = pick_written(bit_entry(0, set, 0), bit_entry(3, set, 63));
            read_entry(id);
          end
          2: begin
            id = REACH_BASE + set * 8 + 7;
            write_reach(set, mask, 1);
          end
          default: begin
            id = EGRESS_BASE + 2 * pool[below(0, pool.size())] + 1;
            write_egress((id - EGRESS_BASE) / 2, draw64(0), 1);
          end
        endcase
        index = commands_queued - 1;
        while (commands_sent <= index) @(negedge core_clk);
        target = command_taken_time + (real'(k) + real'((k * 7 + kind * 3) % 10) / 10.0) * ring_period;
        if (target > $realtime / 1ns) #((target - $realtime / 1ns) * 1ns);
        queue_accesses();
        pulse_reset(kind != 1, kind != 0, minimum_reset);
        ring_idle();
        read_entry(id);
        ring_idle();
        core_cycles(20);
      end
      passed(kind == 0 ? "core_sweep" : kind == 1 ? "ring_sweep" : "both_sweep");
    end
    traffic_on = 0;
  endtask

  // ring read-back of all 2048 entries of one slice, across a core and a ring reset

  task automatic test_readback();
    int slice;
    int sets[$];
    logic [255:0] mask;
    choose_pool(32);
    config_pool();
    slice = below(0, 4);
    for (int a = 0; a < 2048; a++) write_entry(slice, a / 64, a % 64, random_candidates(), below(0, 4));
    ring_idle();
    for (int s = 0; s < 4; s++) begin
      sets.push_back(pick_set());
      mask = '0;
      mask[64 * slice +: 64] = {draw(0), draw(0)};
      write_reach(sets[s], mask, 1);
    end
    ring_idle();

    traffic_sets = sets;
    traffic_density = 30;
    rp_ready_percent = 90;
    traffic_on = 1;
    reset_in_traffic(1, 0, minimum_reset);
    for (int a = 0; a < 40; a++) read_entry(bit_entry(slice, below(0, 32), below(0, 64)));
    while (commands_done < commands_queued - 20) @(negedge ring_clk);
    reset_in_traffic(0, 1, minimum_reset);
    ring_idle();
    traffic_on = 0;
    drain();

    for (int a = 0; a < 2048; a++) read_entry(bit_entry(slice, a / 64, a % 64));
    ring_idle();
    passed("full_slice");
  endtask

  // design review cases

  task automatic review_shared_neighbor();
    int set;
    int groups[8];
    logic [255:0] mask;
    logic [255:0] low;
    logic [255:0] high;
    set = pick_set();
    mask = '0;
    for (int l = 0; l < 8; l++) begin
      groups[l] = below(0, 32);
      write_egress(8 * groups[l] + l, draw64(0));
    end
    ring_idle();
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 8; l++) begin
        write_entry(s, set, 8 * (s + 2) + l, {4{8'(8 * groups[l] + l)}}, 0);
        mask[64 * s + 8 * (s + 2) + l] = 1'b1;
      end
    end
    ring_idle();
    write_reach(set, mask, 1);
    ring_idle();

    // packet k serves eight neighbors from slices 0 and 1, k+2 shares some of them from slices 2 and 3
    for (int round = 0; round < 4; round++) begin
      low = mask & {128'h0, {128{1'b1}}};
      high = mask & {{128{1'b1}}, 128'h0} & draw_bits(0, 40);
      offer(low, set, 20'(draw(0)));
      offer(mask & draw_bits(0, 15), set, 20'(draw(0)));
      offer(high | (256'(1) << (64 * 2 + 32 + below(0, 8))), set, 20'(draw(0)));
      offer(low & draw_bits(0, 50), set, 20'(draw(0)));
      drain();
    end
  endtask

  task automatic review_late_lowest();
    int first;
    int single;
    int late;
    logic [255:0] mask;
    first = pick_set();
    single = pick_set();
    late = pick_set();
    for (int n = 8; n < 28; n++) write_egress(n, draw64(0));
    write_egress(100, draw64(0));
    ring_idle();

    // packet 0 with twenty neighbors, 8 to 27, conflict-free
    mask = '0;
    for (int i = 0; i < 20; i++) begin
      write_entry(i / 8, first, i % 8, {4{8'(8 + i)}}, 0);
      mask[64 * (i / 8) + i % 8] = 1'b1;
    end
    write_reach(first, mask, 1);

    // packet 1 with one neighbor
    write_entry(3, single, 0, {4{8'd100}}, 0);
    write_reach(single, 256'(1) << 192, 1);

    // packet 2, whose slice 0 bits are in steps 4 to 7 and whose lowest neighbor (8) is in step 7
    mask = '0;
    write_entry(0, late, 8 * 7 + 0, {4{8'd8}}, 0);
    write_entry(0, late, 8 * 4 + 1, {4{8'd9}}, 0);
    write_entry(0, late, 8 * 5 + 2, {4{8'd10}}, 0);
    write_entry(0, late, 8 * 6 + 3, {4{8'd11}}, 0);
    write_entry(0, late, 8 * 7 + 4, {4{8'd12}}, 0);
    write_entry(1, late, 2, {4{8'd18}}, 0);
    write_entry(2, late, 63, {4{8'd27}}, 0);
    mask[56] = 1'b1;
    mask[33] = 1'b1;
    mask[42] = 1'b1;
    mask[51] = 1'b1;
    mask[60] = 1'b1;
    mask[64 + 2] = 1'b1;
    mask[128 + 63] = 1'b1;
    ring_idle();
    write_reach(late, mask, 1);
    ring_idle();

    for (int round = 0; round < 4; round++) begin
      offer('1, first, 20'(draw(0)));
      offer('1, single, 20'(draw(0)));
      offer('1, late, 20'(draw(0)));
      if (round == 3) begin
        while (model.flights.size() == 0) @(negedge core_clk);
        core_cycles(25);
        rp_hold_low = 1;
        core_cycles(60);
        rp_hold_low = 0;
      end
      drain();
    end
  endtask

  task automatic review_dense_slice();
    int dense[4];
    logic [255:0] mask;
    for (int n = 0; n < 68; n++) write_egress(n, draw64(0));
    ring_idle();

    // in slice d every step sends its eight lanes to eight neighbors of one bank
    for (int d = 0; d < 4; d++) begin
      dense[d] = pick_set();
      mask = '0;
      for (int t = 0; t < 8; t++) begin
        for (int l = 0; l < 8; l++) begin
          write_entry(d, dense[d], 8 * t + l, {4{8'(8 * l + t)}}, 0);
          mask[64 * d + 8 * t + l] = 1'b1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (s == d) continue;
        write_entry(s, dense[d], 17 + s, {4{8'(64 + s)}}, 0);
        mask[64 * s + 17 + s] = 1'b1;
      end
      ring_idle();
      write_reach(dense[d], mask, 1);
    end
    ring_idle();

    for (int round = 0; round < 3; round++) begin
      for (int d = 0; d < 4; d++) offer('1, dense[d], 20'(draw(0)));
      for (int d = 3; d >= 0; d--) offer(draw_bits(0, 50), dense[d], 20'(draw(0)));
      drain();
    end
  endtask

  task automatic review_core_reset_command();
    int index;
    int id;
    int set;

    // a core reset while a slice command is in its crossing
    set = pick_set();
    for (int round = 0; round < 4; round++) begin
      id = bit_entry(round, set, 5);
      write_entry(round, set, 5, draw(0), below(0, 4));
      index = commands_queued - 1;
      while (commands_sent <= index) @(negedge ring_clk);
      #((real'(round) * 7.3 + 5.0) * 1ns);
      #(clear_delay(0.0) * 1ns);
      core_rst_n = 1'b0;
      ring_wait(index);
      core_cycles(50);
      #(clear_delay(0.0) * 1ns);
      core_rst_n = 1'b1;
      core_cycles(40);
      read_entry(id);
      ring_idle();
    end

    // commands that arrive while the core logic is in reset
    #(clear_delay(0.0) * 1ns);
    core_rst_n = 1'b0;
    core_cycles(20);
    read_entry(bit_entry(1, set, 5));
    write_entry(2, set, 9, draw(0), 1);
    void'(ring_send(ring_header(1, 0, 0, 3, 2, 0), draw(0)));
    void'(ring_send(ring_header(0, 0, 1, 4, 0, 0), 32'h0));
    void'(ring_send(ring_header(0, 6, 0, 4, 0, 0), 32'h5A5A5A5A));
    void'(ring_send(ring_header(1, 2, 1, 4, 0, 0), 32'h0));
    index = commands_queued - 1;
    ring_wait(index);
    for (int i = index - 5; i <= index; i++)
      $display("command in core reset: %h -> %h %h", command_log[i], response_headers[i], response_data[i]);
    #(clear_delay(0.0) * 1ns);
    core_rst_n = 1'b1;
    core_cycles(40);
    read_entry(bit_entry(2, set, 9));
    ring_idle();
  endtask

  task automatic review_ring_first_cycle();
    int index;
    for (int round = 0; round < 4; round++) begin
      #(clear_delay(0.0) * 1ns);
      ring_rst_n = 1'b0;
      if (round == 3) core_rst_n = 1'b0;
      #(minimum_reset * 1ns);
      index = ring_send(read_header(pick_written(REACH_BASE, EGRESS_BASE - 1)), 32'h0);
      #(clear_delay(0.0) * 1ns);
      ring_rst_n = 1'b1;
      core_rst_n = 1'b1;
      ring_wait(index);
      if (response_headers[index][31] !== 1'b1) fail("the command offered after the ring reset was not answered");
      core_cycles(30);
    end
  endtask

  // packets 2 and 3 have no bits in one slice while packet 0 is still read, and packet 4 reuses packet 0's buffer
  task automatic review_lap_alias();
    int plain;
    int swapped;
    int quiet;
    logic [255:0] mask;
    logic [255:0] quiet_quarter;
    for (int q = 0; q < 4; q++) for (int p = 0; p < 16; p++) write_egress(64 * q + p, draw64(0));
    ring_idle();
    plain = pick_set();
    swapped = pick_set();
    mask = '0;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 16; p++) begin
        write_entry(q, plain, p, {4{8'(64 * q + p)}}, 0);
        write_entry(q, swapped, p, {4{8'(64 * q + (p ^ 1))}}, 0);
        mask[64 * q + p] = 1'b1;
      end
    end
    ring_idle();
    write_reach(plain, mask, 1);
    write_reach(swapped, mask, 1);
    ring_idle();

    for (int round = 0; round < 4; round++) begin
      quiet = round;
      quiet_quarter = ~(256'({64{1'b1}}) << (64 * quiet));
      offer(mask, plain, 20'(draw(0)));
      offer(draw_bits(0, 30), plain, 20'(draw(0)));
      offer(draw_bits(0, 30) & quiet_quarter, plain, 20'(draw(0)));
      offer(draw_bits(0, 30) & quiet_quarter, swapped, 20'(draw(0)));
      offer(draw_bits(0, 60) & ~quiet_quarter, swapped, 20'(draw(0)));
      offer(draw_bits(0, 60), swapped, 20'(draw(0)));
      while (model.flights.size() == 0 || model.flights[0].replicas < 3 + round) @(negedge core_clk);
      rp_hold_low = 1;
      core_cycles(150 + 50 * round);
      rp_hold_low = 0;
      drain();
    end
  endtask

  // The slice model's counterexample with acc_done one edge after the release, at D = 6: the packet after next
  // fills the whole delay line at the write gate with its last grant in the grant register. Its lowest neighbor is
  // written first in step 2 and last in step 7, over a stale word of the same buffer, so its first read comes one
  // edge after that last write. The packet ahead has 9 to 16 replicas, which moves its release across the edge at
  // which the gate starts to wait, and then the replica port stalls.
  task automatic review_full_line();
    int wide;
    int single;
    int late;
    int slice;
    int lowest;
    int replicas;
    logic [255:0] wide_mask;
    logic [255:0] late_mask;
    logic [255:0] first;
    wide = pick_set();
    single = pick_set();
    late = pick_set();
    lowest = 24;
    for (int n = lowest; n < lowest + 16; n++) write_egress(n, draw64(0));
    write_egress(200, draw64(0));
    ring_idle();

    // wide: position p of every slice goes to neighbor 24 + p; late: one or two bits in each of steps 2 to 7
    wide_mask = '0;
    late_mask = '0;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 16; p++) begin
        write_entry(q, wide, p, {4{8'(lowest + p)}}, 0);
        wide_mask[64 * q + p] = 1'b1;
      end
      write_entry(q, late, 8 * 2 + 0, {4{8'(lowest)}}, 0);
      late_mask[64 * q + 8 * 2 + 0] = 1'b1;
      for (int t = 2; t < 7; t++) begin
        write_entry(q, late, 8 * t + t, {4{8'(lowest + 8 + t)}}, 0);
        late_mask[64 * q + 8 * t + t] = 1'b1;
      end
      write_entry(q, late, 8 * 7 + 7, {4{8'(lowest)}}, 0);
      late_mask[64 * q + 8 * 7 + 7] = 1'b1;
    end
    write_entry(0, single, 40, {4{8'd200}}, 0);
    ring_idle();
    write_reach(wide, wide_mask, 1);
    write_reach(single, 256'(1) << 40, 1);
    write_reach(late, late_mask, 1);
    ring_idle();

    for (int round = 0; round < 40; round++) begin
      slice = round % 4;
      replicas = round < 32 ? 9 + round / 4 : 16;
      first = '0;
      for (int p = 0; p < replicas; p++) first[64 * slice + p] = 1'b1;
      offer(first, wide, 20'(draw(0)));
      offer('1, single, 20'(draw(0)));
      offer(late_mask & (256'({64{1'b1}}) << (64 * slice)), late, 20'(draw(0)));
      if (round >= 32) begin
        while (model.flights.size() == 0 || model.flights[0].replicas < 1) @(negedge core_clk);
        rp_hold_low = 1;
        core_cycles(round - 28);
        rp_hold_low = 0;
      end
      drain();
    end
  endtask

  task automatic test_review();
    choose_pool(16);
    config_pool();
    review_shared_neighbor();
    passed("shared_neighbor");
    review_late_lowest();
    passed("late_lowest");
    review_dense_slice();
    passed("dense_slice");
    review_core_reset_command();
    passed("core_reset_command");
    review_ring_first_cycle();
    passed("ring_first_cycle");
    review_lap_alias();
    passed("lap_alias");
    review_full_line();
    passed("full_line");
  endtask

  // drop counter: edge A, write against drop, saturation, range and staging

  // one drop packet waits at the replica port until release_cycle
  task automatic hold_drop(int set);
    rp_hold_low = 1;
    offer(draw_bits(0, 30), set, 20'(draw(0)));
    while (rp_valid !== 1'b1) @(negedge core_clk);
  endtask

  task automatic take_held();
    while (model.flights.size() > 0) @(negedge core_clk);
    rp_hold_low = 0;
    release_cycle = -1;
  endtask

  task automatic counter_drops(int set, int count);
    for (int i = 0; i < count; i++) offer(draw_bits(0, 30), set, 20'(draw(0)));
    drain();
  endtask

  // A read counts a drop taken up to edge A - 1 and a write loses it, so both turn at the same offset.
  task automatic counter_edge(int empty);
    localparam int FIRST = 2;
    localparam int LAST = 48;
    bit counted[LAST + 1];
    longint previous;
    longint preset;
    logic [31:0] value;
    int status;
    int index;
    int edge_offset;
    real lag;
    string line;

    for (int offset = FIRST; offset <= LAST; offset++) begin
      previous = model.count_exact();
      hold_drop(empty);
      release_offset = offset;
      counter_read(value, status);
      take_held();
      counted[offset] = longint'(value) == previous + 1;
      if (status != 0 || (longint'(value) != previous && !counted[offset]))
        miss("read_edge", $sformatf("read with a drop %0d edges after its data word: %h status %0d, count was %h",
                                    offset, value, status, previous));
    end

    edge_offset = FIRST;
    while (edge_offset <= LAST && counted[edge_offset]) edge_offset++;
    for (int offset = edge_offset; offset <= LAST; offset++)
      if (counted[offset])
        miss("read_edge", $sformatf("a drop %0d edges after the data word is counted, one at %0d is not", offset,
                                    edge_offset));
    if (edge_offset == FIRST || edge_offset > LAST)
      fail($sformatf("no edge A found %0d to %0d core edges after a read's data word", FIRST, LAST));
    lag = ring_phase + core_period / 2.0;
    while (lag >= core_period) lag -= core_period;
    $display("edge A of a counter command: %0d core edges after the edge that takes its data word, %0.1f ns later",
             edge_offset, lag);
    settled("read_edge");

    // writes with a drop at the same offsets
    line = "";
    for (int offset = edge_offset - 3; offset <= edge_offset + 2; offset++) begin
      if (offset < FIRST) continue;
      preset = longint'(draw(0) >> 1);
      hold_drop(empty);
      release_offset = offset;
      index = counter_write(32'(preset));
      ring_wait(index);
      take_held();
      counter_read(value, status);
      line = {line, $sformatf(" %0d:%0d", offset - edge_offset, longint'(value) - preset)};
      if (status != 0 || longint'(value) != preset + (offset >= edge_offset ? 1 : 0))
        miss("write_meets_drop", $sformatf("write of %h with a drop %0d edges after its data word: read %h", preset,
                                           offset, value));
    end
    $display("write with a drop, offset from edge A:count above the written data:%s", line);
    settled("write_meets_drop");
  endtask

  task automatic counter_saturation(int empty);
    counter_preset(32'hFFFFFFFD);
    counter_drops(empty, 6);
    counter_expect("saturation", COUNT_LIMIT);
    counter_drops(empty, 3);
    counter_expect("saturation", COUNT_LIMIT);
    settled("saturation");

    // a write loads its data at the limit, and a write of zero clears
    counter_preset(32'h00000005);
    counter_drops(empty, 2);
    counter_expect("load_at_limit", 7);
    counter_preset(32'hFFFFFFFF);
    counter_drops(empty, 1);
    void'(counter_write(32'h00000000));
    counter_expect("load_at_limit", 0);
    counter_drops(empty, 1);
    counter_expect("load_at_limit", 1);
    settled("load_at_limit");
  endtask

  // other chunks at address 256, addresses 257 to 2047 and the counter's address in other tables are refused
  task automatic counter_range();
    int addresses[$] = '{257, 258, 260, 264, 272, 288, 320, 384, 511, 512, 768, 1024, 1280, 1536, 1792, 2047};
    logic [31:0] preset;
    preset = draw(0);
    counter_preset(preset);
    for (int i = 0; i < 4; i++) addresses.push_back(257 + below(0, 1791));
    for (int chunk = 0; chunk < 8; chunk++) begin
      if (chunk == COUNTER_CHUNK) continue;
      void'(ring_send(ring_header(0, 0, 1, COUNTER_ADDRESS, chunk, 0), 32'h0));
      void'(ring_send(ring_header(1, 0, 1, COUNTER_ADDRESS, chunk, 0), draw(0)));
    end
    foreach (addresses[i]) begin
      void'(ring_send(ring_header(0, 0, 1, addresses[i], COUNTER_CHUNK, 0), 32'h0));
      void'(ring_send(ring_header(1, 0, 1, addresses[i], COUNTER_CHUNK, 0), draw(0)));
      void'(ring_send(ring_header(1, 0, 1, addresses[i], below(0, 8), 0), draw(0)));
    end
    void'(ring_send(ring_header(1, 0, 0, COUNTER_ADDRESS, COUNTER_CHUNK, 0), draw(0)));
    void'(ring_send(ring_header(0, 0, 0, COUNTER_ADDRESS, COUNTER_CHUNK, 0), 32'h0));
    for (int node = 1; node < 8; node++) begin
      void'(ring_send(ring_header(1, node, 1, COUNTER_ADDRESS, COUNTER_CHUNK, 0), draw(0)));
      void'(ring_send(ring_header(0, node, below(0, 2), COUNTER_ADDRESS, COUNTER_CHUNK, 0), 32'h0));
    end
    ring_idle();
    counter_expect("refused_range", longint'(preset));
    settled("refused_range");
  endtask

  // counter commands between the chunks of a mask and a record leave the staging register alone
  task automatic counter_staging();
    int set;
    int neighbor;
    logic [255:0] word;
    logic [63:0] record;
    logic [31:0] value;
    set = pick_set();
    neighbor = pool[below(0, pool.size())];
    word = {draw64(0), draw64(0), draw64(0), draw64(0)};
    record = draw64(0);
    ring_idle();
    for (int c = 0; c < 7; c++) begin
      void'(ring_send(ring_header(1, 0, 0, set, c, 0), word[32*c +: 32]));
      if (c % 2 == 0) void'(counter_write(draw(0)));
      else void'(ring_send(counter_header(0), 32'h0));
    end
    void'(ring_send(ring_header(1, 0, 0, set, 7, 0), word[255:224]));
    void'(ring_send(ring_header(1, 0, 1, neighbor, 0, 0), record[31:0]));
    void'(counter_write(draw(0)));
    void'(ring_send(counter_header(0), 32'h0));
    void'(ring_send(ring_header(1, 0, 1, COUNTER_ADDRESS, 0, 0), draw(0)));
    void'(ring_send(ring_header(1, 0, 1, neighbor, 1, 0), record[63:32]));
    written[EGRESS_BASE + 2 * neighbor] = 1;
    written[EGRESS_BASE + 2 * neighbor + 1] = 1;
    for (int c = 0; c < 8; c++) written[REACH_BASE + set * 8 + c] = 1;
    ring_idle();
    for (int c = 0; c < 8; c++) read_entry(REACH_BASE + set * 8 + c);
    read_entry(EGRESS_BASE + 2 * neighbor);
    read_entry(EGRESS_BASE + 2 * neighbor + 1);

    // a record after a counter write reuses the low word left in the staging register
    value = draw(0);
    void'(counter_write(value));
    ring_idle();
    neighbor = (neighbor + 1 + below(0, 255)) % 256;
    write_egress(neighbor, {draw(0), record[31:0]}, 1);
    ring_idle();
    read_entry(EGRESS_BASE + 2 * neighbor);
    read_entry(EGRESS_BASE + 2 * neighbor + 1);
    ring_idle();
    counter_expect("staging_kept", longint'(value));
    settled("staging_kept");
  endtask

  task automatic test_counter();
    int empty;
    choose_pool(8);
    config_pool();
    empty = pick_set();
    write_reach(empty, '0, 1);
    ring_idle();
    rp_ready_percent = 100;
    counter_expect("reset_value", 0);
    settled("reset_value");
    counter_edge(empty);
    counter_saturation(empty);
    counter_range();
    counter_staging();
  endtask

  // drop counter across resets

  // a read and a write while the core logic is in reset, then the count cleared and counting again
  task automatic counter_in_reset(int empty);
    int first;
    int last;
    bit refused;
    counter_preset(draw(0) | 32'h1);
    #(clear_delay(0.0) * 1ns);
    core_rst_n = 1'b0;
    core_cycles(30);
    first = ring_send(counter_header(0), 32'h0);
    void'(counter_write(draw(0)));
    last = ring_send(counter_header(0), 32'h0);
    ring_wait(last);
    refused = 1;
    for (int i = first; i <= last; i++) if (response_headers[i][3:2] != 2'd1) refused = 0;
    judge("in_reset", refused, "a counter command in core reset was not refused with status 1");
    #(clear_delay(0.0) * 1ns);
    core_rst_n = 1'b1;
    core_cycles(40);
    repeat (STATUS_WINDOW_RING_CYCLES) @(posedge ring_clk);
    counter_expect("cleared", 0);
    counter_drops(empty, 3);
    counter_expect("cleared", 3);
    settled("cleared");
  endtask

  // a counter command whose data word is taken at ring edge 1 to 14 after core_rst_n rises
  task automatic counter_after_core_reset(int empty);
    int lead;
    int index;
    int edge_count;
    real rise;
    logic [31:0] data;
    logic [31:0] value;
    int status;
    string line;
    line = "";
    for (int round = 0; round < 28; round++) begin
      int wait_edges;
      bit write;
      wait_edges = 1 + round / 2;
      write = round % 2;
      data = draw(0) >> 1;
      counter_preset(draw(0) | 32'h1);
      #(clear_delay(0.0) * 1ns);
      core_rst_n = 1'b0;
      #(minimum_reset * 1ns);

      // a read meets a drop taken in the first cycles after the reset
      if (!write) offer(draw_bits(0, 30), empty, 20'(draw(0)));

      // the data word is taken at the third ring edge after the frame is queued
      @(negedge ring_clk);
      lead = 3 - wait_edges;
      if (lead >= 0) begin
        index = ring_send(counter_header(write), write ? data : 32'h0);
        repeat (lead) @(posedge ring_clk);
        #(clear_delay(0.0) * 1ns);
        core_rst_n = 1'b1;
        rise = $realtime / 1ns;
      end else begin
        #(clear_delay(0.0) * 1ns);
        core_rst_n = 1'b1;
        rise = $realtime / 1ns;
        repeat (-lead) @(posedge ring_clk);
        @(negedge ring_clk);
        index = ring_send(counter_header(write), write ? data : 32'h0);
      end
      ring_wait(index);
      drain();
      edge_count = int'($floor((command_taken_time - rise) / ring_period)) + 1;
      status = int'(response_headers[index][3:2]);
      line = {line, $sformatf(" %0d%s:%0d", edge_count, write ? "w" : "r", status)};
      if (edge_count != wait_edges)
        fail($sformatf("stimulus: data word taken at ring edge %0d after the rise, not %0d", edge_count, wait_edges));

      // a refused write leaves no count, a done one loads; a read gives the count after the reset or zero
      counter_read(value, status);
      if (write && response_headers[index][3:2] == 2'd0 && value !== data)
        miss("after_core_reset", $sformatf("write of %h done at ring edge %0d after the rise, count %h", data,
                                           edge_count, value));
      if (write && response_headers[index][3:2] == 2'd1 && value !== 32'h0)
        miss("after_core_reset", $sformatf("write of %h refused at ring edge %0d after the rise, count %h", data,
                                           edge_count, value));
      if (!write && (response_data[index] > 32'h1 || value !== 32'h1))
        miss("after_core_reset", $sformatf("read at ring edge %0d after the rise gave %h, count then %h",
                                           edge_count, response_data[index], value));
    end
    $display("counter status by ring edge of the data word after core_rst_n rose:%s", line);
    settled("after_core_reset");
  endtask

  // a counter command waiting while the ring is in reset is taken in the first cycle after it
  task automatic counter_after_ring_reset();
    int index;
    logic [31:0] preset;
    logic [31:0] data;
    for (int round = 0; round < 4; round++) begin
      preset = draw(0);
      data = draw(0);
      counter_preset(preset);
      #(clear_delay(0.0) * 1ns);
      ring_rst_n = 1'b0;
      #(minimum_reset * 1ns);
      index = ring_send(counter_header(round % 2), round % 2 ? data : 32'h0);
      #(clear_delay(0.0) * 1ns);
      ring_rst_n = 1'b1;
      ring_wait(index);
      if (response_headers[index][3:2] != 2'd0 || (round % 2 == 0 && response_data[index] !== preset))
        miss("after_ring_reset", $sformatf("counter command first after a ring reset: %h %h, count %h",
                                           response_headers[index], response_data[index], preset));
      counter_expect("after_ring_reset", round % 2 ? longint'(data) : longint'(preset));
    end
    settled("after_ring_reset");
  endtask

  // drops flow and counter reads keep a command in the ring while each reset lands
  task automatic counter_reset_in_traffic(bit core, bit ring, string check);
    longint base;
    int start;
    int previous;
    int resets;
    longint expected;
    logic [31:0] value;
    int status;
    base = model.count_exact();
    start = drops_seen;
    resets = core_resets + ring_resets;
    traffic_on = 1;
    counter_chatter = 1;
    reset_in_traffic(core, ring, minimum_reset);
    previous = core ? drops_at_core_rise : drops_seen;
    core_cycles(400);
    counter_chatter = 0;
    traffic_on = 0;
    drain();
    ring_idle();
    counter_read(value, status);
    expected = core ? longint'(drops_seen - drops_at_core_rise) : base + longint'(drops_seen - start);
    judge(check, status == 0 && longint'(value) == expected && previous > start && drops_seen > previous &&
          base >= 0 && core_resets + ring_resets == resets + int'(core) + int'(ring),
          $sformatf("counter %h after %0d drops before the reset and %0d after, expected %h", value, previous - start,
                    drops_seen - previous, expected));
  endtask

  // a counter command with each reset at each ring cycle of it
  task automatic counter_sweep();
    int index;
    int steps;
    bit write;
    logic [31:0] preset;
    logic [31:0] data;
    logic [31:0] value;
    int status;
    real duration;
    real target;
    counter_preset(32'h1);
    index = ring_send(counter_header(0), 32'h0);
    ring_wait(index);
    duration = command_response_time - command_taken_time;
    steps = int'(duration / ring_period) + 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < steps; k++) begin
        write = (k + kind) % 2 == 0;
        preset = draw(0);
        data = draw(0);
        counter_preset(preset);
        index = ring_send(counter_header(write), write ? data : 32'h0);
        while (commands_sent <= index) @(negedge core_clk);
        target = command_taken_time + (real'(k) + real'((k * 7 + kind * 3) % 10) / 10.0) * ring_period;
        if (target > $realtime / 1ns) #((target - $realtime / 1ns) * 1ns);
        pulse_reset(kind != 1, kind != 0, minimum_reset);
        ring_idle();
        core_cycles(20);
        counter_read(value, status);
        if (kind != 1 ? value !== 32'h0 : value !== preset && !(write && value === data))
          miss("reset_sweep", $sformatf("%s of the counter with a %s reset %0d ring cycles in: count %h, was %h",
                                        write ? "write" : "read", kind == 0 ? "core" : kind == 1 ? "ring" : "double",
                                        k, value, preset));
      end
    end
    settled("reset_sweep");
  endtask

  // A ring reset cuts a frame on its way round the ring, at each ring cycle of its travel. A node that kept half a
  // frame would take the next header as its data word.
  task automatic ring_reset_in_frame(int set);
    int index;
    real target;
    for (int k = 0; k < 24; k++) begin
      ring_idle();
      data_gap = k < 4 ? 16 : 0;
      if (k % 2 == 0) index = ring_send(ring_header(chance(0, 50), 5 + below(0, 3), 0, below(0, 2048), 0, 0), draw(0));
      else index = ring_send(read_header(pick_written(bit_entry(3, set, 0), bit_entry(3, set, 63))), 32'h0);
      if (k < 4) begin
        while (host_phase == 0) @(negedge ring_clk);
        data_gap = 0;
        repeat (k) @(negedge ring_clk);
      end else begin
        while (commands_sent <= index) @(negedge ring_clk);
        target = command_taken_time + (real'(k - 4) + real'((k * 7) % 10) / 10.0) * ring_period;
        if (target > $realtime / 1ns) #((target - $realtime / 1ns) * 1ns);
      end
      pulse_reset(0, 1, minimum_reset);
      ring_idle();
      read_entry(pick_written(bit_entry(3, set, 0), bit_entry(3, set, 63)));
      void'(ring_send(ring_header(0, 5 + below(0, 3), 1, below(0, 2048), below(0, 8), 0), draw(0)));
      void'(ring_send(counter_header(0), 32'h0));
      ring_idle();
    end
    passed("ring_reset_in_frame");
  endtask

  task automatic test_counter_resets();
    int normal;
    int empty;
    logic [31:0] value;
    int status;
    choose_pool(16);
    config_pool();
    normal = pick_set();
    config_random_set(normal, 10);
    empty = pick_set();
    write_reach(empty, '0, 1);
    ring_idle();
    rp_ready_percent = 100;

    counter_in_reset(empty);
    counter_after_core_reset(empty);
    counter_after_ring_reset();
    ring_reset_in_frame(normal);

    // each reset alone and both together in traffic with drops
    rp_ready_percent = 85;
    traffic_sets.delete();
    traffic_sets.push_back(normal);
    traffic_sets.push_back(empty);
    traffic_drop_percent = 40;
    traffic_density = 20;
    counter_reset_in_traffic(1, 0, "core_alone");
    counter_reset_in_traffic(0, 1, "ring_alone");
    counter_reset_in_traffic(1, 1, "both");

    // both at the minimum length from a known count, then a read
    rp_ready_percent = 100;
    counter_preset(draw(0) | 32'h1);
    pulse_reset(1, 1, minimum_reset);
    counter_read(value, status);
    counter_expect("both_then_read", 0);
    judge("both_then_read", value == 32'h0 && status <= 1,
          $sformatf("first read after both resets: %h status %0d", value, status));

    counter_sweep();
  endtask

  // pr_ready when the input register can take a packet, and parsers that offer only now and then

  // one step in each slice whose lane l maps to neighbor 8 * g + l of bank l, so any packet is conflict-free
  task automatic config_lane_step(int set, int neighbors[8], output logic [255:0] mask);
    int step;
    mask = '0;
    for (int slice = 0; slice < 4; slice++) begin
      step = below(0, 8);
      for (int l = 0; l < 8; l++) begin
        write_entry(slice, set, 8 * step + l, {4{8'(neighbors[l])}}, 0);
        mask[64 * slice + 8 * step + l] = 1'b1;
      end
    end
    ring_idle();
    write_reach(set, mask, 1);
    ring_idle();
  endtask

  // pr_ready must be high in each of the next cycles
  task automatic ready_window(string check, int cycles);
    int low;
    longint first_low;
    low = 0;
    first_low = -1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (pr_ready !== 1'b1) begin
        low++;
        if (first_low < 0) first_low = i;
      end
    end
    $display("FIGURE %s_low_cycles %0d", check, low);
    if (low > 0)
      miss(check, $sformatf("pr_ready low in %0d of %0d cycles of an idle engine, first in cycle %0d", low, cycles,
                            first_low));
  endtask

  // A lone packet into an idle engine: pr_ready is high again from the 64 / LANES-th edge after its accept.
  task automatic ready_after_lone(string check, int set, logic [255:0] mask, int cycles);
    longint accepted_at;
    int low;
    int first_low;
    accept_cycles.delete();
    measuring = 1;
    offer(mask & draw_bits(0, 60), set, 20'(draw(0)));
    while (accept_cycles.size() == 0) @(negedge core_clk);
    measuring = 0;
    accepted_at = accept_cycles[0];
    low = 0;
    first_low = -1;

    // at a negedge after edge n, pr_ready holds the value that edge n + 1 samples
    while (core_cycle + 1 < accepted_at + 64 / bfe_pkg::LANES) @(negedge core_clk);
    for (int i = 0; i < cycles; i++) begin
      if (pr_ready !== 1'b1) begin
        low++;
        if (first_low < 0) first_low = int'(core_cycle + 1 - accepted_at);
      end
      @(negedge core_clk);
    end
    if (low > 0)
      miss(check, $sformatf("pr_ready low at %0d of the %0d edges from %0d after a lone accept, first at edge %0d",
                            low, cycles, 64 / bfe_pkg::LANES, first_low));
    drain();
  endtask

  // a parser of the given style offers packets and must have every one taken within the bound
  task automatic parser_run(string check, int style, int parity, int set, logic [255:0] mask, int packets);
    longint start;
    int bound;
    int taken;
    int span;
    drain();
    core_cycles(16 + below(0, 2));

    // 64 / LANES cycles a packet at the conflict-free rate, one for the parser's parity or reaction, one spare
    bound = packets * (64 / bfe_pkg::LANES + 2);
    accept_cycles.delete();
    measuring = 1;
    parser_style = style;
    parser_parity = parity;
    start = core_cycle;
    for (int i = 0; i < packets; i++) offer(mask & draw_bits(0, 60), set, 20'(draw(0)));
    while (accept_cycles.size() < packets && core_cycle < start + 6 * bound) @(negedge core_clk);
    taken = 0;
    foreach (accept_cycles[i]) if (accept_cycles[i] <= start + bound) taken++;
    span = accept_cycles.size() > 0 ? int'(accept_cycles[accept_cycles.size() - 1] - start) : -1;
    $display("FIGURE %s_taken %0d", check, taken);
    $display("FIGURE %s_last_accept_cycle %0d", check, span);
    judge(check, taken == packets,
          $sformatf("%0d of %0d packets taken within %0d cycles (%0d within %0d)", taken, packets, bound,
                    accept_cycles.size(), 6 * bound));

    // the remaining packets leave through the plain parser, so the scoreboard still sees them all
    parser_style = PARSER_EVERY_CYCLE;
    drain();
    measuring = 0;
  endtask

  task automatic test_pacing();
    int set;
    int neighbors[8];
    logic [255:0] mask;
    for (int l = 0; l < 8; l++) begin
      neighbors[l] = 8 * below(0, 32) + l;
      write_egress(neighbors[l], draw64(0));
    end
    ring_idle();
    set = pick_set();
    config_lane_step(set, neighbors, mask);
    rp_ready_percent = 100;
    core_cycles(20);

    // idle engine before its first packet, after lone packets, and after a drain
    ready_window("idle_ready", 64);
    settled("idle_ready");
    for (int i = 0; i < 4; i++) begin
      core_cycles(10 + below(0, 8));
      ready_after_lone("ready_after_accept", set, mask, 64);
    end
    settled("ready_after_accept");
    core_cycles(40);
    ready_window("idle_ready_after_packets", 64);
    settled("idle_ready_after_packets");

    parser_run("alternate_even", PARSER_ALTERNATE, 0, set, mask, 10);
    parser_run("alternate_odd", PARSER_ALTERNATE, 1, set, mask, 10);
    parser_run("after_ready", PARSER_AFTER_READY, 0, set, mask, 10);
  endtask

  // a sustained conflict-free stream while ring reads take table port cycles

  bit steal_on = 0;
  bit steal_running = 0;
  int steal_sent = 0;

  // bit-index reads of the slices in turn and egress record reads, alternating, one command at a time
  task automatic steal_commands(bit spaced, int set, int neighbors[8]);
    int slice;
    slice = 0;
    while (steal_on) begin
      if (spaced) begin
        ring_idle();
        core_cycles(20 + below(0, 300));
      end else begin
        while (host_queue.size() > 0) @(negedge ring_clk);
      end
      if (!steal_on) break;
      if (steal_sent % 2 == 0) begin
        read_entry(pick_written(bit_entry(slice, set, 0), bit_entry(slice, set, 63)));
        slice = (slice + 1) % 4;
      end else begin
        read_entry(EGRESS_BASE + 2 * neighbors[below(0, 8)] + below(0, 2));
      end
      steal_sent++;
    end
    steal_running = 0;
  endtask

  // core cycles in which a command was between its data word and its response
  longint command_starts[$];
  longint command_ends[$];

  task automatic command_windows();
    bit open;
    open = 0;
    forever begin
      @(negedge core_clk);
      if (model.command_open && !open) command_starts.push_back(core_cycle);
      if (!model.command_open && open) command_ends.push_back(core_cycle);
      open = model.command_open;
    end
  endtask

  int stream_packets = 0;
  int stream_commands = 0;
  int stream_lost = 0;
  int quiet_intervals = 0;

  // A saturating stream of one packet shape. A lost table cycle lowers pr_ready for one cycle between the
  // command's data word and its response, so an accept interval that meets no command must be 64 / LANES.
  task automatic steal_stream(int set, logic [255:0] bits, int packets, int style, int steal_set, int neighbors[8]);
    packet_t probe;
    int sent;
    longint earlier;
    longint later;
    bit quiet;
    probe.bitstring = bits;
    probe.set = 5'(set);
    probe.entropy = '0;

    // the reference counts steps of eight lanes, and a step free of conflicts at 8 lanes is free at 4 too
    if (model.lookup_cycles(probe, $realtime / 1ns) != 8) fail("stimulus: a stream packet meets a bank conflict");
    drain();
    ring_idle();
    core_cycles(20);
    for (int i = 0; i < packets; i++) offer(bits, set, 20'(draw(3)));
    accept_cycles.delete();
    measuring = 1;
    @(posedge core_clk iff pr_valid === 1'b1);
    parser_gaps = 0;
    saturating = 1;
    sent = steal_sent;
    if (style != 0) begin
      steal_on = 1;
      steal_running = 1;
      fork
        steal_commands(style == 2, steal_set, neighbors);
      join_none
    end
    while (offers.size() > 0) @(negedge core_clk);
    steal_on = 0;
    while (steal_running) @(negedge core_clk);
    drain();
    saturating = 0;
    measuring = 0;
    ring_idle();
    if (parser_gaps != 0) fail($sformatf("stimulus: pr_valid low in %0d cycles of the stream", parser_gaps));
    if (accept_cycles.size() != packets)
      fail($sformatf("stimulus: %0d of %0d stream packets accepted", accept_cycles.size(), packets));
    stream_packets += packets;
    stream_commands += steal_sent - sent;
    stream_lost += int'(accept_cycles[packets - 1] - accept_cycles[0]) - (packets - 1) * (64 / bfe_pkg::LANES);

    for (int i = 1; i < packets; i++) begin
      earlier = accept_cycles[i - 1];
      later = accept_cycles[i];
      quiet = 1;
      foreach (command_starts[c])
        if (command_starts[c] <= later && (c >= command_ends.size() || command_ends[c] >= earlier)) quiet = 0;
      if (!quiet) continue;
      quiet_intervals++;
      if (later - earlier != 64 / bfe_pkg::LANES)
        miss("quiet_interval", $sformatf("accepts at cycles %0d and %0d with no ring command in flight, %0d apart",
                                         earlier, later, later - earlier));
    end
  endtask

  task automatic test_ring_latency();
    int sparse;
    int full;
    int slice;
    int neighbors[8];
    logic [255:0] sparse_mask;
    longint command_cycles;
    int latency_limit;
    latency_limit = 64 / bfe_pkg::LANES + 20;

    // neighbor l in bank l; full: every bit of the set, bit 8k + l to neighbor l; sparse: one bit of each lane class
    for (int l = 0; l < 8; l++) begin
      neighbors[l] = 8 * below(0, 32) + l;
      write_egress(neighbors[l], draw64(0));
    end
    ring_idle();
    full = pick_set();
    for (int i = 0; i < 256; i++) write_entry(i / 64, full, i % 64, {4{8'(neighbors[i % 8])}}, 0);
    sparse = pick_set();
    slice = below(0, 4);
    sparse_mask = '0;
    for (int l = 0; l < 8; l++) begin
      int position;
      position = 8 * below(0, 8) + l;
      write_entry(slice, sparse, position, {4{8'(neighbors[l])}}, 0);
      sparse_mask[64 * slice + position] = 1'b1;
    end
    ring_idle();
    write_reach(full, '1, 1);
    write_reach(sparse, sparse_mask, 1);
    ring_idle();
    rp_ready_percent = 100;
    core_cycles(20);

    fork
      command_windows();
    join_none
    latency_max = -1;
    latency_on = 1;

    // quiet, back to back over both shapes, then spaced
    steal_stream(sparse, sparse_mask | draw_bits(3, 30), 64, 0, full, neighbors);
    steal_stream(sparse, sparse_mask, 256, 1, full, neighbors);
    steal_stream(full, '1, 256, 1, full, neighbors);
    steal_stream(full, '1, 128, 2, full, neighbors);
    steal_stream(sparse, sparse_mask, 128, 2, full, neighbors);
    latency_on = 0;

    command_cycles = 0;
    foreach (command_ends[c]) command_cycles += command_ends[c] - command_starts[c];
    $display("FIGURE ring_latency_first_replica_max %0d", latency_max);
    $display("FIGURE ring_latency_limit %0d", latency_limit);
    $display("FIGURE ring_latency_packets %0d", stream_packets);
    $display("FIGURE ring_latency_commands %0d", stream_commands);
    $display("FIGURE ring_latency_command_cycles_mean %0d", command_ends.size() > 0 ?
             int'(command_cycles / command_ends.size()) : -1);
    $display("FIGURE ring_latency_accept_cycles_lost %0d", stream_lost);
    $display("FIGURE ring_latency_quiet_intervals %0d", quiet_intervals);
    if (stream_commands < 16 || quiet_intervals < 100)
      fail($sformatf("stimulus: %0d commands and %0d quiet intervals in the streams", stream_commands,
                     quiet_intervals));
    judge("first_replica", latency_max >= 0 && latency_max <= latency_limit,
          $sformatf("first replica %0d cycles after the accept edge at worst, limit %0d", latency_max, latency_limit));
    settled("quiet_interval");

    // each command takes at most one cycle from a packet, and costs the port at most that cycle
    judge("command_cost", stream_lost <= stream_commands,
          $sformatf("%0d accept cycles lost to %0d table commands", stream_lost, stream_commands));
  endtask

  initial begin
    model = new();
    fork
      traffic_loop();
      chatter_loop();
      counter_chatter_loop();
    join_none
    #(0.002ns);
    $display("test %s seed %0d core %0.3f ns ring %0.4f ns", test_name, seed, core_period, ring_period);
    if (entropy_hash(20'h00000) != 16'hC0D1 || entropy_hash(20'h12345) != 16'hBC35 ||
        entropy_hash(20'hFFFFF) != 16'hF1EF)
      fail("reference hash disagrees with the hash examples");
    start_reset();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "backpressure": test_backpressure();
      "config": test_config();
      "drops": test_drops();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "readback": test_readback();
      "review": test_review();
      "counter": test_counter();
      "counter_resets": test_counter_resets();
      "pacing": begin
        test_pacing();
        test_ring_latency();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // watchdog, about twice each run's simulated time
  initial begin
    real limit_us;
    #(0.01ns);
    case (test_name)
      "workload", "drops", "counter": limit_us = 120.0;
      "pacing": limit_us = 180.0;
      "counter_resets": limit_us = 250.0;
      "conflicts", "reset_sweep": limit_us = 250.0;
      "backpressure", "resets", "review": limit_us = 450.0;
      "config": limit_us = 600.0;
      default: limit_us = 1700.0;
    endcase
    #(limit_us * 1000.0 * 1ns);
    fail($sformatf("watchdog: the test did not finish in %0.0f us of simulated time", limit_us));
  end

endmodule
