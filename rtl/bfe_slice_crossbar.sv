module bfe_slice_crossbar
  import bfe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // grant register
  input  logic                                    advance,
  input  logic [STEP_BITS-1:0]                    grant_step,
  input  logic                                    grant_buffer,
  input  logic                                    grant_lap,
  input  logic [ACC_BANKS-1:0]                    grant_bank_valid,
  input  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] grant_bank_neighbor,
  input  logic [ACC_BANKS-1:0][LANES-1:0]         grant_bank_lanes,

  // write gate and first writes
  input  logic [1:0]                              open_lap_next,
  input  logic [1:0][NEIGHBORS-1:0]               write_map_next,
  output logic                                    gate_wait,

  // accumulator bank write ports
  output logic [ACC_BANKS-1:0]                    write_enable,
  output logic                                    write_buffer,
  output logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] write_neighbor,
  output logic [ACC_BANKS-1:0][QUARTER_BITS-1:0]  write_data,
  output logic [ACC_BANKS-1:0][QUARTER_BITS-1:0]  write_mask
);

  typedef struct packed {
    logic [STEP_BITS-1:0]                    step;
    logic                                    buffer;
    logic                                    lap;
    logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] neighbor;
    logic [ACC_BANKS-1:0][LANES-1:0]         lanes;
  } write_t;

  localparam int STAGES = WRITE_DELAY - 1;

  write_t               grant;
  logic                 last_valid;
  logic [ACC_BANKS-1:0] last_bank_valid;
  write_t               last;
  logic                 wait_valid;
  logic                 wait_buffer;
  logic                 wait_lap;
  logic [ACC_BANKS-1:0] first;

  assign grant.step = grant_step;
  assign grant.buffer = grant_buffer;
  assign grant.lap = grant_lap;
  assign grant.neighbor = grant_bank_neighbor;
  assign grant.lanes = grant_bank_lanes;

  // delay line behind the grant register, WRITE_DELAY edges from grant to bank
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                 in_valid;
    logic [ACC_BANKS-1:0] in_bank_valid;
    write_t               in_write;
    logic [ACC_BANKS-1:0] bank_valid;
    write_t               stage_write;
    logic                 stage_enable;
    logic                 stage_clk;

    if (s == 0) begin : g_first
      assign in_bank_valid = grant_bank_valid;
      assign in_write = grant;
    end else begin : g_next
      assign in_bank_valid = g_stage[s-1].bank_valid;
      assign in_write = g_stage[s-1].stage_write;
    end

    assign in_valid = |in_bank_valid;

    always_ff @(posedge clk)
      if (rst)
        bank_valid <= '0;
      else if (advance)
        bank_valid <= in_bank_valid;

    assign stage_enable = advance & in_valid;

    bfe_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk)
      stage_write <= in_write;
  end

  assign last_bank_valid = g_stage[STAGES-1].bank_valid;
  assign last_valid = |last_bank_valid;
  assign last = g_stage[STAGES-1].stage_write;

  // the gate holds a write of the buffer's next lap until the release, and its decision is registered for the
  // write that holds the end of the line in the next cycle, against that cycle's open lap
  assign wait_valid = advance ? |g_stage[STAGES-2].bank_valid : last_valid;
  assign wait_buffer = advance ? g_stage[STAGES-2].stage_write.buffer : last.buffer;
  assign wait_lap = advance ? g_stage[STAGES-2].stage_write.lap : last.lap;

  always_ff @(posedge clk)
    if (rst)
      gate_wait <= 1'b0;
    else
      gate_wait <= wait_valid & (wait_lap != open_lap_next[wait_buffer]);

  // a neighbor's first write in a buffer takes the whole mask, which clears an older packet's word, and the flag
  // is registered like the gate's decision, against the write map of the next cycle
  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_first
    logic [NEIGHBOR_BITS-4:0] neighbor;

    assign neighbor = advance ? g_stage[STAGES-2].stage_write.neighbor[b] : last.neighbor[b];

    always_ff @(posedge clk)
      first[b] <= ~write_map_next[wait_buffer][{neighbor, 3'(b)}];
  end

  // expansion at the bank: bit LANES * step + lane
  assign write_buffer = last.buffer;

  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_bank
    assign write_enable[b] = last_bank_valid[b] & advance;
    assign write_neighbor[b] = last.neighbor[b];

    for (genvar i = 0; i < QUARTER_BITS; i++) begin : g_bit
      assign write_data[b][i] = last.step == STEP_BITS'(i / LANES) && last.lanes[b][i % LANES];
      assign write_mask[b][i] = first[b] | write_data[b][i];
    end
  end

endmodule
