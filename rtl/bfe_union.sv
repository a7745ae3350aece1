module bfe_union
  import bfe_pkg::*;
#(
  parameter int GROUPS = 16,
  parameter int GROUP_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // completions of the four slices
  input  logic [3:0]                   done,
  input  logic [3:0]                   done_buffer,
  input  logic [3:0][NEIGHBORS-1:0]    touched,

  // neighbor taken by find-next, and release
  input  logic                         take,
  input  logic                         take_buffer,
  input  logic [GROUPS-1:0]            take_group,
  input  logic [NEIGHBORS-1:0]         take_map,
  input  logic                         take_group_empty,
  input  logic                         release_now,
  input  logic                         release_buffer,

  output logic [1:0][NEIGHBORS-1:0]    union_map,
  output logic [1:0][GROUPS-1:0]       summary,
  output logic [1:0]                   complete
);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [3:0]             arrive;
    logic [NEIGHBORS-1:0]   incoming;
    logic [GROUPS-1:0]      incoming_groups;
    logic [2:0]             arrivals;
    logic                   clear;
    logic [NEIGHBORS-1:0]   clear_map;
    logic [GROUPS-1:0]      clear_groups;
    logic                   gated_clk;
    logic [NEIGHBORS-1:0]   map_q;
    logic [GROUPS-1:0]      summary_q;
    logic [2:0]             count;

    // completions for this buffer
    always_comb begin
      incoming = '0;
      arrivals = '0;
      for (int s = 0; s < 4; s++) begin
        arrive[s] = done[s] & (done_buffer[s] == 1'(b));
        incoming = incoming | ({NEIGHBORS{arrive[s]}} & touched[s]);
        arrivals = arrivals + {2'b00, arrive[s]};
      end
      for (int g = 0; g < GROUPS; g++)
        incoming_groups[g] = |incoming[g*GROUP_WIDTH +: GROUP_WIDTH];
    end

    // clear of the neighbor taken
    assign clear = take & (take_buffer == 1'(b));

    assign clear_map = {NEIGHBORS{clear}} & take_map;
    assign clear_groups = {GROUPS{clear & take_group_empty}} & take_group;

    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (|arrive) | clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      if (rst) begin
        map_q <= '0;
        summary_q <= '0;
      end else begin
        map_q <= (map_q & ~clear_map) | incoming;
        summary_q <= (summary_q & ~clear_groups) | incoming_groups;
      end

    // completion count, cleared by the release
    always_ff @(posedge clk)
      if (rst)
        count <= '0;
      else if (release_now && release_buffer == 1'(b))
        count <= arrivals;
      else
        count <= count + arrivals;

    assign union_map[b] = map_q;
    assign summary[b] = summary_q;
    assign complete[b] = count[2];
  end

endmodule
