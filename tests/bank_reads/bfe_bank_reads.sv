module bfe_bank_reads
  import bfe_pkg::*;
(
  input logic                    clk,
  input logic                    rst,
  input logic [1:0]              slice,
  input logic                    in_valid,
  input logic [QUARTER_BITS-1:0] in_quarter,
  input logic [LANES-1:0]        bank_enable,
  input logic                    lookup,
  input logic                    ring,
  input logic                    ring_write,
  input logic [LANES-1:0]        ring_lane
);

  int unsigned edge_counts [LANES][MACROS_PER_BANK];
  logic        chip_enable [LANES][MACROS_PER_BANK];

  // macro clock edges and enables, taken at the macro pins
  for (genvar l = 0; l < LANES; l++) begin : g_bank
    for (genvar m = 0; m < MACROS_PER_BANK; m++) begin : g_macro
      int unsigned edges = 0;

      always @(posedge u_bit_bank[l].g_macro[m].u_macro.clk)
        edges++;

      assign edge_counts[l][m] = edges;
      assign chip_enable[l][m] = u_bit_bank[l].g_macro[m].u_macro.ce_in;
    end
  end

  // counts
  logic [QUARTER_BITS-1:0] quarters [$];
  int                      step_index = 0;
  int                      packets = 0;
  int                      packets_walked = 0;
  int                      packets_discarded = 0;
  int                      lookups [LANES] = '{default: 0};
  int                      expected [LANES] = '{default: 0};
  int                      unread [LANES] = '{default: 0};
  int                      ring_reads [LANES] = '{default: 0};
  int                      ring_writes [LANES] = '{default: 0};
  int                      mismatches = 0;

  // the cycle under evaluation, sampled in its second half
  bit                      armed = 0;
  logic                    cycle_rst;
  logic                    cycle_in_valid;
  logic [QUARTER_BITS-1:0] cycle_quarter;
  logic [LANES-1:0]        cycle_enable;
  logic                    cycle_lookup;
  logic                    cycle_ring;
  logic                    cycle_ring_write;
  logic [LANES-1:0]        cycle_ring_lane;
  logic                    cycle_chip_enable [LANES][MACROS_PER_BANK];
  int unsigned             seen_edges [LANES][MACROS_PER_BANK] = '{default: '{default: 0}};
  realtime                 edge_time = 0.0;

  always @(posedge clk)
    edge_time = $realtime;

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches == 1)
      $display("bank-reads mismatch: slice %0d, edge at %0.3f ns: %s", slice, edge_time / 1ns, message);
  endfunction

  // reads at the last edge, against the cycle before it
  always @(negedge clk) begin
    int pulses [LANES][MACROS_PER_BANK];
    int reads [LANES];
    logic [LANES-1:0] bits;

    for (int l = 0; l < LANES; l++) begin
      reads[l] = 0;
      for (int m = 0; m < MACROS_PER_BANK; m++) begin
        pulses[l][m] = int'(edge_counts[l][m] - seen_edges[l][m]);
        seen_edges[l][m] = edge_counts[l][m];
        reads[l] += pulses[l][m];
      end
    end

    // The slice's state is arbitrary until the first edge in reset, so counting starts after that edge.
    if (!armed) begin
      armed = cycle_rst === 1'b1;
    end else begin
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < MACROS_PER_BANK; m++)
          if (pulses[l][m] != int'(cycle_chip_enable[l][m] === 1'b1))
            mismatch($sformatf("bank %0d macro %0d: %0d clock edges with ce_in %b", l, m, pulses[l][m],
                               cycle_chip_enable[l][m]));

      if (cycle_lookup === 1'b1 && cycle_ring === 1'b1)
        mismatch("a lookup and a ring access in one cycle");

      if (cycle_lookup === 1'b1) begin
        if (quarters.size() == 0) begin
          mismatch("a lookup with no packet accepted at the slice port");
          for (int l = 0; l < LANES; l++)
            lookups[l] += reads[l];
        end else begin
          bits = quarters[0][LANES*step_index +: LANES];
          if (cycle_enable !== bits)
            mismatch($sformatf("step %0d of packet %0d: bank enables %b, quarter bits %b", step_index,
                               packets_walked + packets_discarded, cycle_enable, bits));
          for (int l = 0; l < LANES; l++) begin
            lookups[l] += reads[l];
            if (reads[l] != int'(bits[l]))
              mismatch($sformatf("step %0d of packet %0d: bank %0d read %0d times, quarter bit %b", step_index,
                                 packets_walked + packets_discarded, l, reads[l], bits[l]));
          end
          step_index++;
          if (step_index == STEPS) begin
            void'(quarters.pop_front());
            step_index = 0;
            packets_walked++;
          end
        end
      end else if (cycle_ring === 1'b1) begin
        for (int l = 0; l < LANES; l++) begin
          if (cycle_ring_write === 1'b1)
            ring_writes[l] += reads[l];
          else
            ring_reads[l] += reads[l];
          if (reads[l] != int'(cycle_ring_lane[l] === 1'b1))
            mismatch($sformatf("ring access to lanes %b read bank %0d %0d times", cycle_ring_lane, l, reads[l]));
        end
      end else begin
        for (int l = 0; l < LANES; l++)
          if (reads[l] != 0)
            mismatch($sformatf("bank %0d clock pulses %0d times in a cycle without lookup or ring access", l,
                               reads[l]));
      end

      // a core reset drops the slice's packets with the steps they have not read
      if (cycle_rst !== 1'b0) begin
        foreach (quarters[i])
          for (int t = (i == 0 ? step_index : 0); t < STEPS; t++)
            for (int l = 0; l < LANES; l++)
              unread[l] += int'(quarters[i][LANES*t + l]);
        packets_discarded += quarters.size();
        quarters.delete();
        step_index = 0;
      end

      if (cycle_rst === 1'b0 && cycle_in_valid === 1'b1) begin
        quarters.push_back(cycle_quarter);
        packets++;
        for (int t = 0; t < STEPS; t++)
          for (int l = 0; l < LANES; l++)
            expected[l] += int'(cycle_quarter[LANES*t + l]);
      end
    end

    cycle_rst = rst;
    cycle_in_valid = in_valid;
    cycle_quarter = in_quarter;
    cycle_enable = bank_enable;
    cycle_lookup = lookup;
    cycle_ring = ring;
    cycle_ring_write = ring_write;
    cycle_ring_lane = ring_lane;
    cycle_chip_enable = chip_enable;
  end

  // per bank and per slice, where the make target reads them
  final begin
    int lookup_sum;
    int expected_sum;
    int unread_sum;
    int ring_sum;
    string counts;

    lookup_sum = 0;
    expected_sum = 0;
    unread_sum = 0;
    ring_sum = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lookups[l] + unread[l] != expected[l])
        mismatch($sformatf("bank %0d: %0d lookups and %0d unread at core resets, %0d expected", l, lookups[l],
                           unread[l], expected[l]));
      counts = $sformatf("lookups %0d, expected %0d, unread at reset %0d", lookups[l], expected[l], unread[l]);
      $display("bank-reads slice %0d bank %0d: %s, ring reads %0d, ring writes %0d", slice, l, counts, ring_reads[l],
               ring_writes[l]);
      lookup_sum += lookups[l];
      expected_sum += expected[l];
      unread_sum += unread[l];
      ring_sum += ring_reads[l] + ring_writes[l];
    end

    counts = $sformatf("packets %0d, lookups %0d, expected %0d, unread at reset %0d", packets, lookup_sum,
                       expected_sum, unread_sum);
    $display("bank-reads slice %0d: %s, ring accesses %0d, lookups per packet %0.2f, mismatches %0d", slice, counts,
             ring_sum, packets > 0 ? real'(lookup_sum) / real'(packets) : 0.0, mismatches);
  end

endmodule

bind bfe_slice bfe_bank_reads u_bank_reads (
  .clk         (core_clk),
  .rst         (core_reset),
  .slice       (node_id),
  .in_valid    (in_valid),
  .in_quarter  (in_quarter),
  .bank_enable (bank_enable),
  .lookup      (u_step.issue),
  .ring        (u_step.ring_pending),
  .ring_write  (u_step.ring_write),
  .ring_lane   (u_step.ring_lane)
);
