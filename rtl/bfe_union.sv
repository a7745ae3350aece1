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

  // neighbor taken by find-next in the buffer in emission, and release
  input  logic [1:0]                   take,
  input  logic [1:0][NEIGHBORS-1:0]    take_map,
  input  logic [1:0][GROUPS-1:0]       emptied_groups,
  input  logic                         released,
  input  logic                         released_buffer,

  output logic [1:0][NEIGHBORS-1:0]    union_map,
  output logic [1:0][GROUPS-1:0]       summary,
  output logic [1:0]                   complete
);

  logic [3:0][GROUPS-1:0] touched_groups;

  // group summary of each slice's map, ahead of the buffer decode
  always_comb
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < GROUPS; g++)
        touched_groups[s][g] = |touched[s][g*GROUP_WIDTH +: GROUP_WIDTH];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [3:0]             arrive;
    logic [NEIGHBORS-1:0]   incoming;
    logic [GROUPS-1:0]      incoming_groups;
    logic                   gated_clk;
    logic [NEIGHBORS-1:0]   map_q;
    logic [GROUPS-1:0]      summary_q;
    logic [3:0]             arrived;

    // completions for this buffer
    always_comb begin
      incoming = '0;
      incoming_groups = '0;
      for (int s = 0; s < 4; s++) begin
        arrive[s] = done[s] & (done_buffer[s] == 1'(b));
        incoming = incoming | ({NEIGHBORS{arrive[s]}} & touched[s]);
        incoming_groups = incoming_groups | ({GROUPS{arrive[s]}} & touched_groups[s]);
      end
    end

    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (|arrive) | take[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      if (rst) begin
        map_q <= '0;
        summary_q <= '0;
      end else begin
        map_q <= (map_q & ~({NEIGHBORS{take[b]}} & take_map[b])) | incoming;
        summary_q <= (summary_q & ~({GROUPS{take[b]}} & emptied_groups[b])) | incoming_groups;
      end

    // completion count, kept as one flag a slice since each slice completes a buffer once before its
    // release, and cleared one edge after the release from the find-next register, which is before
    // find-next can return to this buffer
    always_ff @(posedge clk)
      if (rst)
        arrived <= '0;
      else if (released && released_buffer == 1'(b))
        arrived <= arrive;
      else
        arrived <= arrived | arrive;

    assign union_map[b] = map_q;
    assign summary[b] = summary_q;
    assign complete[b] = &arrived;
  end

endmodule
