module bfe_slice_lane
  import bfe_pkg::*;
#(
  parameter int PAIRS = LANES * (LANES - 1) / 2,
  // steps that wait behind the lane select register, the steps in flight to it when it holds
  parameter int SKID = 3
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // step read in the banks
  input  logic                                     lookup_valid,
  input  logic [STEP_BITS-1:0]                     lookup_step,
  input  logic                                     lookup_buffer,
  input  logic                                     lookup_lap,
  input  logic [LANES-1:0]                         lookup_bits,
  input  logic [8:0]                               lookup_choice,
  input  logic                                     lookup_ring,
  input  logic                                     lookup_ring_write,
  input  logic [LANES-1:0]                         lookup_ring_lane,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]         bank_data,

  // ring table read
  output logic                                     table_done,
  output logic [ENTRY_BITS-1:0]                    table_read_data,

  // lane select register, the step that the arbiter works on
  input  logic                                     retire,
  output logic                                     select_valid,
  output logic [STEP_BITS-1:0]                     select_step,
  output logic                                     select_buffer,
  output logic                                     select_lap,
  output logic [LANES-1:0][NEIGHBOR_BITS-1:0]      select_neighbors,
  output logic [PAIRS-1:0]                         select_same_neighbor,
  output logic [PAIRS-1:0]                         select_same_bank,

  // requests of the step that loads with the register, for the remaining-lanes register
  output logic [LANES-1:0]                         next_requests
);

  typedef struct packed {
    logic [STEP_BITS-1:0]                number;
    logic                                buffer;
    logic                                lap;
    logic [LANES-1:0]                    requests;
    logic [LANES-1:0][NEIGHBOR_BITS-1:0] neighbors;
    logic [PAIRS-1:0]                    same_neighbor;
    logic [PAIRS-1:0]                    same_bank;
  } step_t;

  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  logic                              output_enable;
  logic                              output_clk;
  logic [LANES-1:0][ENTRY_BITS-1:0]  read_word;
  logic                              read_valid;
  logic [STEP_BITS-1:0]              read_step;
  logic                              read_buffer;
  logic                              read_lap;
  logic [LANES-1:0]                  read_bits;
  logic [8:0]                        read_choice;
  logic                              read_ring;
  logic                              read_ring_write;
  logic [LANES-1:0]                  read_ring_lane;
  logic [LANES-1:0][NEIGHBOR_BITS-1:0] neighbors;
  logic [PAIRS-1:0]                  same_neighbor;
  logic [PAIRS-1:0]                  same_bank;
  step_t                             incoming;
  logic [SKID-1:0]                   skid_valid;
  logic                              load;
  logic                              pop;
  logic                              push;
  logic                              next_valid;
  step_t                             next;
  logic                              select_enable;
  logic                              select_clk;

  // bank output register, loaded only after a read
  assign output_enable = lookup_valid | (lookup_ring & ~lookup_ring_write);

  bfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    read_word <= bank_data;

  always_ff @(posedge clk)
    if (rst) begin
      read_valid <= 1'b0;
      read_ring <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      read_ring <= lookup_ring;
    end

  always_ff @(posedge clk)
    if (lookup_valid) begin
      read_step <= lookup_step;
      read_buffer <= lookup_buffer;
      read_lap <= lookup_lap;
      read_bits <= lookup_bits;
      read_choice <= lookup_choice;
    end

  always_ff @(posedge clk)
    if (lookup_ring) begin
      read_ring_write <= lookup_ring_write;
      read_ring_lane <= lookup_ring_lane;
    end

  // ring read data
  assign table_done = read_ring;

  always_comb begin
    table_read_data = '0;
    for (int l = 0; l < LANES; l++)
      if (read_ring_lane[l] && !read_ring_write)
        table_read_data = table_read_data | read_word[l];
  end

  // candidate by hash, H mod (c + 1) for count c
  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [1:0] count;
    logic [3:0] counted;
    logic [3:0] pick;

    assign count = read_word[l][ENTRY_BITS-1 -: 2];
    assign counted = 4'(1) << count;
    assign pick[0] = counted[0] | (counted[1] & read_choice[0]) | (counted[2] & read_choice[2])
                     | (counted[3] & read_choice[5]);
    assign pick[1] = (counted[1] & read_choice[1]) | (counted[2] & read_choice[3]) | (counted[3] & read_choice[6]);
    assign pick[2] = (counted[2] & read_choice[4]) | (counted[3] & read_choice[7]);
    assign pick[3] = counted[3] & read_choice[8];

    always_comb begin
      neighbors[l] = '0;
      for (int k = 0; k < 4; k++)
        if (pick[k])
          neighbors[l] = neighbors[l] | read_word[l][NEIGHBOR_BITS*k +: NEIGHBOR_BITS];
    end
  end

  // pairwise compare
  for (genvar high = 1; high < LANES; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      localparam int P = pair(low, high);

      assign same_neighbor[P] = neighbors[low] == neighbors[high];
      assign same_bank[P] = neighbors[low][2:0] == neighbors[high][2:0];
    end
  end

  assign incoming.number = read_step;
  assign incoming.buffer = read_buffer;
  assign incoming.lap = read_lap;
  assign incoming.requests = read_bits;
  assign incoming.neighbors = neighbors;
  assign incoming.same_neighbor = same_neighbor;
  assign incoming.same_bank = same_bank;

  // skid for the steps that arrive while a step replays or the write path holds
  assign load = ~select_valid | retire;
  assign pop = load & skid_valid[0];
  assign push = read_valid & ~(load & ~skid_valid[0]);

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic  above;
    logic  kept;
    logic  below;
    logic  write;
    logic  shift;
    logic  entry_enable;
    logic  entry_clk;
    step_t stored;

    if (i == SKID - 1) begin : g_top
      assign above = 1'b0;
    end else begin : g_inner
      assign above = skid_valid[i+1];
    end

    if (i == 0) begin : g_bottom
      assign below = 1'b1;
    end else begin : g_upper
      assign below = g_skid[i-1].kept;
    end

    assign kept = pop ? above : skid_valid[i];
    assign write = push & ~kept & below;
    assign shift = pop & above;
    assign entry_enable = write | shift;

    always_ff @(posedge clk)
      if (rst)
        skid_valid[i] <= 1'b0;
      else
        skid_valid[i] <= kept | write;

    bfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == SKID - 1) begin : g_load_top
      always_ff @(posedge entry_clk)
        stored <= incoming;
    end else begin : g_load_inner
      always_ff @(posedge entry_clk)
        if (shift)
          stored <= g_skid[i+1].stored;
        else
          stored <= incoming;
    end
  end

  // lane select register
  assign next_valid = skid_valid[0] | read_valid;
  assign next = skid_valid[0] ? g_skid[0].stored : incoming;
  assign next_requests = next_valid ? next.requests : '0;

  always_ff @(posedge clk)
    if (rst)
      select_valid <= 1'b0;
    else if (load)
      select_valid <= next_valid;

  assign select_enable = load & next_valid;

  bfe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_step <= next.number;
    select_buffer <= next.buffer;
    select_lap <= next.lap;
    select_neighbors <= next.neighbors;
    select_same_neighbor <= next.same_neighbor;
    select_same_bank <= next.same_bank;
  end

endmodule
