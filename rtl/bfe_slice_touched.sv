module bfe_slice_touched
  import bfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // grant register
  input  logic                                    advance,
  input  logic                                    grant_valid,
  input  logic                                    grant_last,
  input  logic                                    grant_buffer,
  input  logic                                    grant_lap,
  input  logic [ACC_BANKS-1:0]                    grant_bank_valid,
  input  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] grant_bank_neighbor,
  output logic                                    completion_wait,

  // writes landing in the banks
  input  logic [ACC_BANKS-1:0]                    write_enable,
  input  logic                                    write_buffer,
  input  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] write_neighbor,

  // release register
  input  logic                                    release_valid,
  input  logic                                    release_buffer,

  output logic [1:0]                              open_lap_next,
  output logic [1:0][NEIGHBORS-1:0]               write_map,
  output logic [1:0][NEIGHBORS-1:0]               write_map_next,

  // completion register
  output logic                                    acc_done,
  output logic                                    acc_done_buffer,
  output logic [NEIGHBORS-1:0]                    acc_touched
);

  logic [NEIGHBORS-1:0] grant_bits;
  logic [NEIGHBORS-1:0] write_bits;
  logic [NEIGHBORS-1:0] grant_map;
  logic                 grant_take;
  logic                 packet_end;
  logic                 grant_map_enable;
  logic                 grant_map_clk;
  logic                 touched_clk;
  logic                 pending;
  logic                 pending_lap;
  logic                 end_open;
  logic                 pending_open;
  logic [1:0]           open_lap;

  // neighbors of this grant and of the writes landing now
  for (genvar n = 0; n < NEIGHBORS; n++) begin : g_neighbor
    localparam int BANK = n % ACC_BANKS;
    localparam logic [NEIGHBOR_BITS-4:0] WORD = (NEIGHBOR_BITS-3)'(n / ACC_BANKS);

    assign grant_bits[n] = grant_bank_valid[BANK] && grant_bank_neighbor[BANK] == WORD;
    assign write_bits[n] = write_enable[BANK] && write_neighbor[BANK] == WORD;
  end

  // grant map of the packet
  assign grant_take = grant_valid & advance;
  assign packet_end = grant_take & grant_last;
  assign grant_map_enable = grant_take | rst;

  bfe_clock_gate u_grant_map_gate (
    .clk         (clk),
    .enable      (grant_map_enable),
    .test_enable (scan_en),
    .gated_clk   (grant_map_clk)
  );

  always_ff @(posedge grant_map_clk)
    if (rst || grant_last)
      grant_map <= '0;
    else
      grant_map <= grant_map | grant_bits;

  // completion register, loaded at the packet's last grant
  bfe_clock_gate u_touched_gate (
    .clk         (clk),
    .enable      (packet_end),
    .test_enable (scan_en),
    .gated_clk   (touched_clk)
  );

  always_ff @(posedge touched_clk)
    acc_touched <= grant_map | grant_bits;

  // the next packet's last grant waits while this packet's acc_done is pending, so the completion register is
  // never overwritten and no write runs two laps ahead of its buffer, which packets without writes in this
  // slice would otherwise allow
  assign completion_wait = grant_valid & grant_last & pending;

  // acc_done once the packet's lap has been open since the edge before
  assign end_open = open_lap[grant_buffer] == grant_lap;
  assign pending_open = open_lap[acc_done_buffer] == pending_lap;

  always_ff @(posedge clk)
    if (rst) begin
      acc_done <= 1'b0;
      pending <= 1'b0;
    end else if (packet_end) begin
      acc_done <= end_open;
      pending <= ~end_open;
    end else begin
      acc_done <= pending & pending_open;
      pending <= pending & ~pending_open;
    end

  always_ff @(posedge clk)
    if (rst) begin
      acc_done_buffer <= 1'b0;
      pending_lap <= 1'b0;
    end else if (packet_end) begin
      acc_done_buffer <= grant_buffer;
      pending_lap <= grant_lap;
    end

  // open lap and write map of each buffer, changed by the release after the last read has sampled the map
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic clear;
    logic set;
    logic map_enable;
    logic map_clk;
    logic [NEIGHBORS-1:0] map;

    assign clear = release_valid & (release_buffer == 1'(b));
    assign set = |write_enable & (write_buffer == 1'(b));
    assign map_enable = rst | clear | set;

    assign open_lap_next[b] = open_lap[b] ^ clear;

    always_ff @(posedge clk)
      if (rst)
        open_lap[b] <= 1'b0;
      else
        open_lap[b] <= open_lap_next[b];

    bfe_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    assign write_map_next[b] = clear ? '0 : set ? map | write_bits : map;

    always_ff @(posedge map_clk)
      if (rst)
        map <= '0;
      else
        map <= write_map_next[b];

    assign write_map[b] = map;
  end

endmodule
