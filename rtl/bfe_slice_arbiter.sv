module bfe_slice_arbiter
  import bfe_pkg::*;
#(
  parameter int PAIRS = LANES * (LANES - 1) / 2
) (
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           scan_en,

  // lane select register
  input  logic                                           select_valid,
  input  logic [STEP_BITS-1:0]                           select_step,
  input  logic                                           select_buffer,
  input  logic                                           select_lap,
  input  logic [LANES-1:0][NEIGHBOR_BITS-1:0]            select_neighbors,
  input  logic [PAIRS-1:0]                               select_same_neighbor,
  input  logic [PAIRS-1:0]                               select_same_bank,
  input  logic [LANES-1:0]                               next_requests,
  output logic                                           retire,

  // holds from the write gate and the completion register
  input  logic                                           gate_wait,
  input  logic                                           completion_wait,
  output logic                                           advance,

  // grant register
  output logic                                           grant_valid,
  output logic                                           grant_last,
  output logic [STEP_BITS-1:0]                           grant_step,
  output logic                                           grant_buffer,
  output logic                                           grant_lap,
  output logic [ACC_BANKS-1:0]                           grant_bank_valid,
  output logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0]        grant_bank_neighbor,
  output logic [ACC_BANKS-1:0][LANES-1:0]                grant_bank_lanes
);

  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  logic                                    load;
  logic [LANES-1:0]                        remaining;
  logic [PAIRS-1:0]                        conflict;
  logic                                    single;
  logic [LANES-1:0]                        leader;
  logic [LANES-1:0]                        granted;
  logic [LANES-1:0]                        left;
  logic [ACC_BANKS-1:0][LANES-1:0]         in_bank;
  logic [ACC_BANKS-1:0]                    bank_valid;
  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] bank_neighbor;
  logic [ACC_BANKS-1:0][LANES-1:0]         bank_lanes;
  logic                                    payload_enable;
  logic                                    payload_clk;

  // a step whose remaining lanes hold one neighbor per bank is granted whole and leaves at this edge
  for (genvar high = 1; high < LANES; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      localparam int P = pair(low, high);

      assign conflict[P] = remaining[low] & remaining[high] & select_same_bank[P] & ~select_same_neighbor[P];
    end
  end

  assign single = ~|conflict;
  assign advance = ~(gate_wait | completion_wait);
  assign retire = select_valid & single & advance;
  assign load = ~select_valid | retire;

  // leader per bank, the lowest remaining lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANES-1:0] blocked;
    logic [LANES-1:0] joined;

    for (genvar j = 0; j < LANES; j++) begin : g_other
      if (j < l) begin : g_lower
        assign blocked[j] = remaining[j] & select_same_bank[pair(j, l)];
        assign joined[j] = leader[j] & select_same_neighbor[pair(j, l)];
      end else begin : g_upper
        assign blocked[j] = 1'b0;
        assign joined[j] = 1'b0;
      end
    end

    assign leader[l] = remaining[l] & ~|blocked;
    assign granted[l] = leader[l] | (remaining[l] & |joined);
  end

  // remaining-lanes register, the one-cycle loop
  assign left = remaining & ~granted;

  always_ff @(posedge clk)
    if (rst)
      remaining <= '0;
    else if (load)
      remaining <= next_requests;
    else if (advance)
      remaining <= left;

  // grants per bank
  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign in_bank[b][l] = select_neighbors[l][2:0] == 3'(b);
    end

    assign bank_valid[b] = |(leader & in_bank[b]);
    assign bank_lanes[b] = granted & in_bank[b];

    always_comb begin
      bank_neighbor[b] = '0;
      for (int l = 0; l < LANES; l++)
        if (leader[l] && in_bank[b][l])
          bank_neighbor[b] = bank_neighbor[b] | select_neighbors[l][NEIGHBOR_BITS-1:3];
    end
  end

  // grant register
  always_ff @(posedge clk)
    if (rst) begin
      grant_valid <= 1'b0;
      grant_last <= 1'b0;
      grant_bank_valid <= '0;
    end else if (advance) begin
      grant_valid <= select_valid;
      grant_last <= retire & (select_step == STEP_BITS'(STEPS - 1));
      grant_bank_valid <= bank_valid;
    end

  assign payload_enable = advance & select_valid;

  bfe_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    grant_step <= select_step;
    grant_buffer <= select_buffer;
    grant_lap <= select_lap;
    grant_bank_neighbor <= bank_neighbor;
    grant_bank_lanes <= bank_lanes;
  end

endmodule
