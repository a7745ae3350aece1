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

  logic [3:1]                     stage_valid;
  logic [3:1]                     stage_drop;
  logic [3:1]                     stage_last;
  logic [3:1][NEIGHBOR_BITS-1:0]  stage_neighbor;

  logic                           ring_access;
  logic [3:1]                     ring_stage;
  logic                           ring_write;
  logic [NEIGHBOR_BITS-1:0]       ring_address;
  logic [RECORD_BITS-1:0]         ring_write_data;

  logic                           record_read;
  logic [RECORD_BITS-1:0]         record_word;
  logic [RECORD_BITS-1:0]         record_q;
  logic                           capture_clk;

  // read pipeline, in step with the slices' read address, register file and output registers
  always_ff @(posedge clk)
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= rd_valid | rd_drop;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end

  always_ff @(posedge clk) begin
    stage_drop[1] <= rd_drop;
    stage_last[1] <= rd_last;
    stage_neighbor[1] <= rd_neighbor;
    stage_drop[2] <= stage_drop[1];
    stage_last[2] <= stage_last[1];
    stage_neighbor[2] <= stage_neighbor[1];
    stage_drop[3] <= stage_drop[2];
    stage_last[3] <= stage_last[2];
    stage_neighbor[3] <= stage_neighbor[2];
  end

  // ring command for the egress records
  // the request stops find-next for one cycle, which frees the record port two cycles later, when the
  // command has reached ring_stage[2]
  assign ring_access = table_request & table_select;
  assign record_hold = ring_access;

  always_ff @(posedge clk)
    if (rst) begin
      ring_stage <= '0;
      record_done <= 1'b0;
    end else begin
      ring_stage <= {ring_stage[2:1], ring_access};
      record_done <= ring_stage[3];
    end

  always_ff @(posedge clk)
    if (ring_access) begin
      ring_write <= table_write;
      ring_address <= table_address;
      ring_write_data <= table_write_data;
    end

  // egress record read, in the cycle the slices read their register files
  assign record_read = stage_valid[1] & ~stage_drop[1];

  bfe_egress_record_ram u_egress_record (
    .clk        (clk),
    .enable     (record_read | ring_stage[2]),
    .write      (ring_stage[2] & ring_write),
    .address    (ring_stage[2] ? ring_address : stage_neighbor[1]),
    .write_data (ring_write_data),
    .read_data  (record_word)
  );

  always_ff @(posedge clk)
    record_q <= record_word;

  assign record_read_data = record_q;

  // capture register
  assign handle_pop = stage_valid[3] & stage_last[3];

  always_ff @(posedge clk)
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= stage_valid[3];

  bfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_drop <= stage_drop[3];
    capture_last <= stage_last[3];
    capture_neighbor <= stage_neighbor[3];
    capture_bitstring <= stage_drop[3] ? '0 : slice_data;
    capture_record <= stage_drop[3] ? '0 : record_q;
    capture_handle <= head_handle;
  end

endmodule
