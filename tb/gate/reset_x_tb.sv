module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.37;
  localparam int RESET_RING_PERIODS = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #RING_PHASE;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

`ifdef GATE_TOP
  localparam int CONTROLS = 4;
  localparam int GROUPS = 8;

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire pr_ready;
  wire rp_valid;
  wire [7:0] rp_neighbor;
  wire [255:0] rp_bitstring;
  wire [63:0] rp_record;
  wire [15:0] rp_handle;
  wire rp_last;
  wire rp_drop;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [4:0] scan_out;

  // idle parser, ready egress, no ring traffic, functional mode
  bfe_top dut (
    .core_clk,
    .core_rst_n,
    .ring_clk,
    .ring_rst_n,
    .pr_valid(1'b0),
    .pr_ready,
    .pr_bitstring(256'd0),
    .pr_set(5'd0),
    .pr_entropy(20'd0),
    .pr_handle(16'd0),
    .rp_valid,
    .rp_ready(1'b1),
    .rp_neighbor,
    .rp_bitstring,
    .rp_record,
    .rp_handle,
    .rp_last,
    .rp_drop,
    .ring_in_valid(1'b0),
    .ring_in_ready,
    .ring_in_data(32'd0),
    .ring_out_valid,
    .ring_out_data,
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out
  );

  string control_name [CONTROLS] = '{"pr_ready", "rp_valid", "ring_in_ready", "ring_out_valid"};
  wire [CONTROLS-1:0] control = {ring_out_valid, ring_in_ready, rp_valid, pr_ready};

  // data outputs: the control that qualifies each (-1 for none), and whether it must be zero while that is low
  string group_name [GROUPS] = '{"rp_neighbor", "rp_bitstring", "rp_record", "rp_handle", "rp_last", "rp_drop",
                                 "ring_out_data", "scan_out"};
  int group_valid [GROUPS] = '{1, 1, 1, 1, 1, 1, 3, -1};
  bit group_zero_when_invalid [GROUPS] = '{0, 0, 0, 0, 0, 0, 1, 0};
  wire [GROUPS-1:0] group_known = {^scan_out !== 1'bx, ^ring_out_data !== 1'bx, ^rp_drop !== 1'bx,
                                   ^rp_last !== 1'bx, ^rp_handle !== 1'bx, ^rp_record !== 1'bx,
                                   ^rp_bitstring !== 1'bx, ^rp_neighbor !== 1'bx};
  wire [GROUPS-1:0] group_zero = {scan_out === '0, ring_out_data === '0, rp_drop === '0, rp_last === '0,
                                  rp_handle === '0, rp_record === '0, rp_bitstring === '0, rp_neighbor === '0};

  // The raw resets are asserted together from power-up and released together after exactly the minimum
  // length, away from both clocks' edges.
  task automatic apply_reset();
    #(RESET_RING_PERIODS * RING_PERIOD + 0.2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask
`else
  localparam int CONTROLS = 3;
  localparam int GROUPS = 5;

  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;
  wire in_credit;
  wire acc_done;
  wire acc_done_buffer;
  wire [255:0] acc_touched;
  wire [63:0] acc_rd_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [4:0] scan_out;

  // no issue, no read, no ring traffic, functional mode, strapped as slice 0
  bfe_slice dut (
    .core_clk,
    .ring_clk,
    .core_rst,
    .ring_rst,
    .in_valid(1'b0),
    .in_buffer(1'b0),
    .in_quarter(64'd0),
    .in_set(5'd0),
    .in_select(6'd0),
    .in_credit,
    .acc_done,
    .acc_done_buffer,
    .acc_touched,
    .acc_rd_valid(1'b0),
    .acc_rd_buffer(1'b0),
    .acc_rd_neighbor(8'd0),
    .acc_release(1'b0),
    .acc_release_buffer(1'b0),
    .acc_rd_data,
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid,
    .ring_out_data,
    .node_id(2'd0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out
  );

  string control_name [CONTROLS] = '{"in_credit", "acc_done", "ring_out_valid"};
  wire [CONTROLS-1:0] control = {ring_out_valid, acc_done, in_credit};

  string group_name [GROUPS] = '{"acc_done_buffer", "acc_touched", "acc_rd_data", "ring_out_data", "scan_out"};
  int group_valid [GROUPS] = '{1, 1, -1, 2, -1};
  bit group_zero_when_invalid [GROUPS] = '{0, 0, 0, 0, 0};
  wire [GROUPS-1:0] group_known = {^scan_out !== 1'bx, ^ring_out_data !== 1'bx, ^acc_rd_data !== 1'bx,
                                   ^acc_touched !== 1'bx, ^acc_done_buffer !== 1'bx};
  wire [GROUPS-1:0] group_zero = {scan_out === '0, ring_out_data === '0, acc_rd_data === '0,
                                  acc_touched === '0, acc_done_buffer === '0};

  // The slice's resets come from registers of the top, so each is released after a falling edge of its own clock
  // once the minimum length has passed.
  task automatic apply_reset();
    #(RESET_RING_PERIODS * RING_PERIOD);
    fork
      begin
        @(negedge core_clk);
        core_rst = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_rst = 1'b0;
      end
    join
  endtask
`endif

  int window = 400;
  int control_unknown [CONTROLS];
  int control_high [CONTROLS];
  int control_first_high [CONTROLS];
  real control_known_since [CONTROLS];
  int group_unknown_valid [GROUPS];
  int group_unknown_invalid [GROUPS];
  int group_nonzero_invalid [GROUPS];
  int group_unknown_always [GROUPS];
  bit failed = 0;

  // time from power-up after which each control output stays known, for the report
  initial begin
    for (int index = 0; index < CONTROLS; index++)
      control_known_since[index] = -1.0;
    forever begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index]))
          control_known_since[index] = -1.0;
        else if (control_known_since[index] < 0.0)
          control_known_since[index] = $realtime;
      end
    end
  end

  initial begin
    string rule;
    real release_time;

    void'($value$plusargs("window=%d", window));
    for (int index = 0; index < CONTROLS; index++)
      control_first_high[index] = -1;

    apply_reset();
    release_time = $realtime;
    $display("resets asserted at 0 ns, released at %0.2f ns (%0d ring periods)", release_time, RESET_RING_PERIODS);

    for (int cycle = 0; cycle < window; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          control_unknown[index]++;
          if (control_unknown[index] <= 3)
            $display("cycle %0d after release: %s is %b", cycle, control_name[index], control[index]);
        end else if (control[index]) begin
          control_high[index]++;
          if (control_first_high[index] < 0)
            control_first_high[index] = cycle;
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (group_valid[group] < 0) begin
          if (!group_known[group])
            group_unknown_always[group]++;
        end else if (control[group_valid[group]] === 1'b1) begin
          if (!group_known[group])
            group_unknown_valid[group]++;
        end else begin
          if (!group_known[group])
            group_unknown_invalid[group]++;
          if (group_zero_when_invalid[group] && !group_zero[group])
            group_nonzero_invalid[group]++;
        end
      end
    end

    $display("");
    $display("control outputs over %0d core cycles after release", window);
    $display("%16s %8s %8s %11s %14s", "output", "unknown", "high", "first high", "known since ns");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%16s %8d %8d %11d %14.2f", control_name[index], control_unknown[index], control_high[index],
               control_first_high[index], control_known_since[index]);
      if (control_unknown[index] != 0)
        failed = 1;
    end

    $display("");
    $display("data outputs over the same cycles (unknown cycles, split by their valid)");
    $display("%16s %16s %13s %15s %12s  %s", "output", "valid", "while valid", "while invalid", "unqualified",
             "rule");
    for (int group = 0; group < GROUPS; group++) begin
      if (group_valid[group] < 0)
        rule = "not qualified, reported only";
      else if (group_zero_when_invalid[group])
        rule = $sformatf("zero while invalid (%0d nonzero)", group_nonzero_invalid[group]);
      else
        rule = "don't care while invalid";
      $display("%16s %16s %13d %15d %12d  %s", group_name[group],
               group_valid[group] < 0 ? "-" : control_name[group_valid[group]], group_unknown_valid[group],
               group_unknown_invalid[group], group_unknown_always[group], rule);
      if (group_unknown_valid[group] != 0 || group_nonzero_invalid[group] != 0)
        failed = 1;
      if (group_zero_when_invalid[group] && group_unknown_invalid[group] != 0)
        failed = 1;
    end

    if (failed) begin
      $error("an output is unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
