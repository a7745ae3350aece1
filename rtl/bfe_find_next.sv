module bfe_find_next
  import bfe_pkg::*;
#(
  parameter int GROUPS = 16,
  parameter int GROUP_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  // union of both buffers
  input  logic [1:0][NEIGHBORS-1:0]    union_map,
  input  logic [1:0][GROUPS-1:0]       summary,
  input  logic [1:0]                   complete,

  // issue conditions
  input  logic                         space,
  input  logic                         hold,

  // neighbor taken, to the union and the replica queue
  output logic                         issue,
  output logic                         issue_lost,
  output logic [1:0]                   take,
  output logic [1:0][NEIGHBORS-1:0]    take_map,
  output logic [1:0][GROUPS-1:0]       emptied_groups,

  // find-next register
  output logic                         rd_valid,
  output logic                         rd_drop,
  output logic                         rd_last,
  output logic                         rd_buffer,
  output logic [NEIGHBOR_BITS-1:0]     rd_neighbor
);

  // the priorities and counts below are written as trees of four levels, since a ripple form is what
  // synthesis keeps
  function automatic logic [15:0] lowest_one(input logic [15:0] value);
    logic [15:0] below;
    below = {value[14:0], 1'b0};
    for (int d = 1; d < 16; d = d * 2)
      below = below | (below << d);
    return value & ~below;
  endfunction

  function automatic logic multiple_ones(input logic [15:0] value);
    logic [15:0] any;
    logic [15:0] two;
    any = value;
    two = '0;
    for (int w = 1; w < 16; w = w * 2)
      for (int i = 0; i < 16; i = i + 2 * w) begin
        two[i] = two[i] | two[i + w] | (any[i] & any[i + w]);
        any[i] = any[i] | any[i + w];
      end
    return two[0];
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (one_hot[i])
        index = index | 4'(i);
    return index;
  endfunction

  logic [1:0]                     empty;
  logic [1:0]                     last;
  logic [1:0][NEIGHBOR_BITS-1:0]  neighbor;
  logic                           active;
  logic                           drop;
  logic                           release_now;

  // both buffers are searched at once, so that the buffer in emission selects only the results and the
  // union registers see no multiplexer in the loop
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [NEIGHBORS-1:0]   lowest;
    logic [GROUPS-1:0]      take_group;
    logic [GROUPS-1:0]      group_multiple;
    logic [GROUPS-1:0][3:0] lowest_index;
    logic [3:0]             take_index;

    // lowest bit of every group, in parallel with the lowest group
    always_comb
      for (int g = 0; g < GROUPS; g++) begin
        lowest[g*GROUP_WIDTH +: GROUP_WIDTH] = lowest_one(union_map[b][g*GROUP_WIDTH +: GROUP_WIDTH]);
        group_multiple[g] = multiple_ones(union_map[b][g*GROUP_WIDTH +: GROUP_WIDTH]);
        lowest_index[g] = encode(lowest[g*GROUP_WIDTH +: GROUP_WIDTH]);
      end

    assign take_group = lowest_one(summary[b]);

    always_comb
      for (int g = 0; g < GROUPS; g++)
        take_map[b][g*GROUP_WIDTH +: GROUP_WIDTH] = {GROUP_WIDTH{take_group[g]}} & lowest[g*GROUP_WIDTH +: GROUP_WIDTH];

    always_comb begin
      take_index = '0;
      for (int g = 0; g < GROUPS; g++)
        take_index = take_index | ({4{take_group[g]}} & lowest_index[g]);
    end

    // group and packet end
    assign emptied_groups[b] = take_group & ~group_multiple;
    assign empty[b] = ~|summary[b];
    assign last[b] = ~multiple_ones(summary[b]) & ~|(take_group & group_multiple);
    assign neighbor[b] = {encode(take_group), take_index};
  end

  // one read or one drop a cycle, with the take of each buffer decoded from its own registers so that the
  // other buffer stays out of the path to the union
  assign issue = complete[active] & space & ~hold;
  assign take[0] = ~active & complete[0] & ~empty[0] & space & ~hold;
  assign take[1] = active & complete[1] & ~empty[1] & space & ~hold;
  assign drop = issue & empty[active];
  assign release_now = drop | (|take & last[active]);

  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      rd_valid <= 1'b0;
      rd_drop <= 1'b0;
      rd_last <= 1'b0;
      issue_lost <= 1'b0;
    end else begin
      active <= active ^ release_now;
      rd_valid <= |take;
      rd_drop <= drop;
      rd_last <= release_now;
      issue_lost <= complete[active] & space & hold;
    end

  always_ff @(posedge clk)
    if (issue) begin
      rd_buffer <= active;
      rd_neighbor <= neighbor[active];
    end

endmodule
