module bfe_emission
  import bfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // find-next register
  input  logic                          rd_valid,
  input  logic                          rd_drop,
  input  logic                          rd_last,
  input  logic [NEIGHBOR_BITS-1:0]      rd_neighbor,

  // slice read data and handle queue head
  input  logic [3:0][QUARTER_BITS-1:0]  slice_data,
  input  logic [HANDLE_BITS-1:0]        head_handle,
  output logic                          handle_pop,

  // ring access to the egress records
  input  logic                          table_request,
  input  logic                          table_write,
  input  logic                          table_select,
  input  logic [NEIGHBOR_BITS-1:0]      table_address,
  input  logic [RECORD_BITS-1:0]        table_write_data,
  output logic                          record_hold,
  output logic                          record_done,
  output logic [RECORD_BITS-1:0]        record_read_data,

  // capture register
  output logic                          capture_valid,
  output logic                          capture_drop,
  output logic                          capture_last,
  output logic [NEIGHBOR_BITS-1:0]      capture_neighbor,
  output logic [BITSTRING_BITS-1:0]     capture_bitstring,
  output logic [RECORD_BITS-1:0]        capture_record,
  output logic [HANDLE_BITS-1:0]        capture_handle
);

  // find-next register to top capture register: read transport, slice read address, register file, slice
  // output and data transport
  localparam int STAGES = 5;

  logic [STAGES:1]                     stage_valid;
  logic [STAGES:1]                     stage_drop;
  logic [STAGES:1]                     stage_last;
  logic [STAGES:1][NEIGHBOR_BITS-1:0]  stage_neighbor;

  logic [5:1]                          ring_stage;
  logic                                ring_access;
  logic                                ring_write;
  logic [NEIGHBOR_BITS-1:0]            ring_address;
  logic [RECORD_BITS-1:0]              ring_write_data;

  logic                                record_read;
  logic [RECORD_BITS-1:0]              record_word;
  logic [RECORD_BITS-1:0]              record_q;
  logic [RECORD_BITS-1:0]              record_aligned;
  logic [4:0]                          capture_clk;

  // read pipeline, in step with the slices
  always_ff @(posedge clk)
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], rd_valid | rd_drop};

  always_ff @(posedge clk) begin
    stage_drop <= {stage_drop[STAGES-1:1], rd_drop};
    stage_last <= {stage_last[STAGES-1:1], rd_last};
    stage_neighbor <= {stage_neighbor[STAGES-1:1], rd_neighbor};
  end

  // ring command for the egress records
  // the node's request is registered here before it holds find-next, so that no path runs from the node
  // into the emission loops, and the hold frees the record port when the command reaches ring_stage[4]
  always_ff @(posedge clk)
    if (rst) begin
      ring_stage <= '0;
      record_done <= 1'b0;
    end else begin
      ring_stage <= {ring_stage[4:1], table_request & table_select};
      record_done <= ring_stage[5];
    end

  assign record_hold = ring_stage[1];
  assign ring_access = ring_stage[4];

  // the fields are taken with every request, so that ring_stage[1] drives only the emission's own logic
  always_ff @(posedge clk)
    if (table_request) begin
      ring_write <= table_write;
      ring_address <= table_address;
      ring_write_data <= table_write_data;
    end

  // egress record read, in the cycle the slices read their register files
  assign record_read = stage_valid[2] & ~stage_drop[2];

  bfe_egress_record_ram u_egress_record (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (record_read | ring_access),
    .write      (ring_access & ring_write),
    .address    (ring_access ? ring_address : stage_neighbor[2]),
    .write_data (ring_write_data),
    .read_data  (record_word)
  );

  always_ff @(posedge clk) begin
    record_q <= record_word;
    record_aligned <= record_q;
  end

  assign record_read_data = record_q;

  // capture register, with the handle popped from a register at the same edge
  always_ff @(posedge clk)
    if (rst)
      handle_pop <= 1'b0;
    else
      handle_pop <= stage_valid[STAGES-1] & stage_last[STAGES-1];

  always_ff @(posedge clk)
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= stage_valid[STAGES];

  // A gate for each slice's quarter of the bitstring, whose registers stand by that slice's read pins, and one
  // for the other fields. Under a single gate the tree spread over 220 um, and the clock's insertion passed
  // its limit.
  for (genvar gate = 0; gate < 5; gate++) begin : g_capture_gate
    bfe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (stage_valid[STAGES]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[gate])
    );
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_capture_quarter
    logic [QUARTER_BITS-1:0] word;

    always_ff @(posedge capture_clk[quarter])
      word <= stage_drop[STAGES] ? '0 : slice_data[quarter];

    assign capture_bitstring[QUARTER_BITS*quarter +: QUARTER_BITS] = word;
  end

  always_ff @(posedge capture_clk[4]) begin
    capture_drop <= stage_drop[STAGES];
    capture_last <= stage_last[STAGES];
    capture_neighbor <= stage_neighbor[STAGES];
    capture_record <= stage_drop[STAGES] ? '0 : record_aligned;
    capture_handle <= head_handle;
  end

endmodule
