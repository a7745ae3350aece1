module bfe_ring_core_side
  import bfe_pkg::*;
#(
  parameter bit TOP_NODE = 1'b0,
  parameter int WORD_BITS = TOP_NODE ? 256 : 34
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 ring_rst,

  input  logic                 command_request,
  input  logic                 command_write,
  input  logic                 command_select,
  input  logic [10:0]          command_address,
  // a slice answers chunk 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           command_chunk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0] command_word,
  output logic                 response_acknowledge,
  output logic [RING_BITS-1:0] response_data,
  output logic [1:0]           response_count,

  output logic                 table_request,
  output logic                 table_write,
  output logic                 table_select,
  output logic [10:0]          table_address,
  output logic [WORD_BITS-1:0] table_write_data,
  input  logic                 table_done,
  input  logic [WORD_BITS-1:0] table_read_data
);

  logic ring_in_reset;
  logic crossing_clear;
  logic request_sync;
  logic request_seen;
  logic start;
  logic in_flight;
  logic finish;

  // other domain's reset and request
  bfe_sync u_ring_reset_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (ring_rst),
    .sync_out (ring_in_reset)
  );

  assign crossing_clear = core_rst | ring_in_reset;

  bfe_sync u_request_sync (
    .clk      (core_clk),
    .rst      (crossing_clear),
    .async_in (command_request),
    .sync_out (request_sync)
  );

  // act on a rising request only
  always_ff @(posedge core_clk)
    if (crossing_clear)
      request_seen <= 1'b0;
    else
      request_seen <= request_sync;

  assign start = request_sync & ~request_seen;

  always_ff @(posedge core_clk)
    if (crossing_clear)
      table_request <= 1'b0;
    else
      table_request <= start;

  always_ff @(posedge core_clk)
    if (crossing_clear)
      in_flight <= 1'b0;
    else if (start)
      in_flight <= 1'b1;
    else if (table_done)
      in_flight <= 1'b0;

  // command fields, stable while the request is high
  always_ff @(posedge core_clk)
    if (start) begin
      table_write <= command_write;
      table_select <= command_select;
      table_address <= command_address;
      table_write_data <= command_word;
    end

  // response, held under the acknowledge
  assign finish = table_done & in_flight;

  always_ff @(posedge core_clk)
    if (crossing_clear)
      response_acknowledge <= 1'b0;
    else if (!request_sync)
      response_acknowledge <= 1'b0;
    else if (finish)
      response_acknowledge <= 1'b1;

  if (TOP_NODE) begin : g_top_response
    logic [2:0] chunk;

    always_ff @(posedge core_clk)
      if (start)
        chunk <= command_chunk;

    always_ff @(posedge core_clk)
      if (finish)
        response_data <= table_read_data[32*chunk +: 32];

    assign response_count = 2'd0;
  end else begin : g_slice_response
    always_ff @(posedge core_clk)
      if (finish) begin
        response_data <= table_read_data[31:0];
        response_count <= table_read_data[33:32];
      end
  end

endmodule
