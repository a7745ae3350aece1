module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 5;
  localparam int RING_CHAIN = 4;

  // shift clocks at 100 MHz, the ring clock a third of a period behind
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5.0 core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

`ifdef GATE_TOP
  bfe_top dut (
    .core_clk,
    .core_rst_n(1'b1),
    .ring_clk,
    .ring_rst_n(1'b1),
    .pr_valid(1'b0),
    .pr_ready(),
    .pr_bitstring(256'd0),
    .pr_set(5'd0),
    .pr_entropy(20'd0),
    .pr_handle(16'd0),
    .rp_valid(),
    .rp_ready(1'b0),
    .rp_neighbor(),
    .rp_bitstring(),
    .rp_record(),
    .rp_handle(),
    .rp_last(),
    .rp_drop(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );
`else
  bfe_slice dut (
    .core_clk,
    .ring_clk,
    .core_rst(1'b0),
    .ring_rst(1'b0),
    .in_valid(1'b0),
    .in_buffer(1'b0),
    .in_quarter(64'd0),
    .in_set(5'd0),
    .in_select(6'd0),
    .in_credit(),
    .acc_done(),
    .acc_done_buffer(),
    .acc_touched(),
    .acc_rd_valid(1'b0),
    .acc_rd_buffer(1'b0),
    .acc_rd_neighbor(8'd0),
    .acc_release(1'b0),
    .acc_release_buffer(1'b0),
    .acc_rd_data(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .node_id(2'd0),
    .scan_en(1'b1),
    .scan_in,
    .scan_out
  );
`endif

  int bits_after_fill = 500;
  int seed = 1;
  int length [CHAINS];
  int parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit failed = 0;

  // Each chain is sampled and then driven at the falling edge of its own clock, so the bit driven at falling
  // edge n leaves scan_out by falling edge n + length.
  task automatic shift(input int chain);
    logic [30:0] lfsr;
    logic sent [$];
    logic expected;
    logic observed;

    lfsr = 31'h2545F491 ^ 31'(seed * 7919 + chain * 104729);
    if (lfsr == '0)
      lfsr = 31'h1;
    for (int cycle = 0; cycle < length[chain] + bits_after_fill; cycle++) begin
      if (chain == RING_CHAIN)
        @(negedge ring_clk);
      else
        @(negedge core_clk);

      if (cycle >= length[chain]) begin
        expected = sent[cycle - length[chain]] ^ parity[chain][0];
        observed = scan_out[chain];
        checked[chain]++;
        if (observed !== expected) begin
          mismatches[chain]++;
          if ($isunknown(observed))
            unknown[chain]++;
          if (mismatches[chain] <= 5)
            $display("chain %0d bit %0d: scan_out %b, expected %b", chain, cycle - length[chain], observed, expected);
        end
      end

      scan_in[chain] = lfsr[0];
      sent.push_back(lfsr[0]);
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bits=%d", bits_after_fill));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_parity%0d=%%d", chain), parity[chain])
          || length[chain] <= 0) begin
        $display("chain %0d: no length or parity given", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1, "scan shift not run");
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;

    $display("%5s %8s %7s %6s %8s %10s %7s", "chain", "clock", "length", "parity", "checked", "mismatches", "unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %8s %7d %6d %8d %10d %7d", chain, chain == RING_CHAIN ? "ring_clk" : "core_clk", length[chain],
               parity[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || checked[chain] != bits_after_fill)
        failed = 1;
    end
    if (failed) begin
      $error("scan shift failed");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
