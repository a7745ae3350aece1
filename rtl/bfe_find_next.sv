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
  output logic                         take,
  output logic                         take_buffer,
  output logic [GROUPS-1:0]            take_group,
  output logic [NEIGHBORS-1:0]         take_map,
  output logic                         take_group_empty,
  output logic                         release_now,

  // find-next register
  output logic                         rd_valid,
  output logic                         rd_drop,
  output logic                         rd_last,
  output logic                         rd_buffer,
  output logic [NEIGHBOR_BITS-1:0]     rd_neighbor
);

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (one_hot[i])
        index = index | 4'(i);
    return index;
  endfunction

  logic                     active;
  logic [NEIGHBORS-1:0]     map;
  logic [GROUPS-1:0]        groups;
  logic [NEIGHBORS-1:0]     lowest;
  logic [GROUPS-1:0]        group_multiple;
  logic                     groups_multiple;
  logic [GROUP_WIDTH-1:0]   take_bit;
  logic                     seen_group;
  logic                     empty;
  logic                     last;
  logic                     drop;

  // buffer of the packet in emission
  assign map = union_map[active];
  assign groups = summary[active];

  // the lowest bit of every group is found in parallel with the lowest group, so that the clear of the
  // union waits for one priority only
  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      logic seen_bit;
      seen_bit = 1'b0;
      for (int i = 0; i < GROUP_WIDTH; i++) begin
        lowest[g*GROUP_WIDTH + i] = map[g*GROUP_WIDTH + i] & ~seen_bit;
        seen_bit = seen_bit | map[g*GROUP_WIDTH + i];
      end
    end

  always_comb begin
    seen_group = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      take_group[g] = groups[g] & ~seen_group;
      seen_group = seen_group | groups[g];
    end
  end

  always_comb
    for (int g = 0; g < GROUPS; g++)
      take_map[g*GROUP_WIDTH +: GROUP_WIDTH] = {GROUP_WIDTH{take_group[g]}} & lowest[g*GROUP_WIDTH +: GROUP_WIDTH];

  always_comb begin
    take_bit = '0;
    for (int g = 0; g < GROUPS; g++)
      take_bit = take_bit | take_map[g*GROUP_WIDTH +: GROUP_WIDTH];
  end

  // group and packet end
  always_comb
    for (int g = 0; g < GROUPS; g++)
      group_multiple[g] = |(map[g*GROUP_WIDTH +: GROUP_WIDTH] & ~lowest[g*GROUP_WIDTH +: GROUP_WIDTH]);

  assign groups_multiple = |(groups & ~take_group);
  assign take_group_empty = ~|(take_group & group_multiple);
  assign empty = ~|groups;
  assign last = ~groups_multiple & take_group_empty;

  // one read or one drop a cycle
  assign issue = complete[active] & space & ~hold;
  assign take = issue & ~empty;
  assign drop = issue & empty;
  assign release_now = drop | (take & last);
  assign take_buffer = active;

  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      rd_valid <= 1'b0;
      rd_drop <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      active <= active ^ release_now;
      rd_valid <= take;
      rd_drop <= drop;
      rd_last <= release_now;
    end

  always_ff @(posedge clk)
    if (issue) begin
      rd_buffer <= active;
      rd_neighbor <= {encode(take_group), encode(take_bit)};
    end

endmodule
