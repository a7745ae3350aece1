module bfe_ring_node
  import bfe_pkg::*;
#(
  parameter bit TOP_NODE = 1'b0,
  parameter int WORD_BITS = TOP_NODE ? 256 : 34
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [2:0]            node,
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_data,
  output logic                  table_request,
  output logic                  table_write,
  output logic                  table_select,
  output logic [10:0]           table_address,
  output logic [WORD_BITS-1:0]  table_write_data,
  input  logic                  table_done,
  input  logic [WORD_BITS-1:0]  table_read_data
);

  logic                 command_request;
  logic                 command_write;
  logic                 command_select;
  logic [10:0]          command_address;
  logic [2:0]           command_chunk;
  logic [WORD_BITS-1:0] command_word;
  logic                 response_acknowledge;
  logic [RING_BITS-1:0] response_data;
  logic [1:0]           response_count;

  bfe_ring_ring_side #(
    .TOP_NODE  (TOP_NODE),
    .WORD_BITS (WORD_BITS)
  ) u_ring_side (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .core_rst             (core_rst),
    .node                 (node),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .command_request      (command_request),
    .command_write        (command_write),
    .command_select       (command_select),
    .command_address      (command_address),
    .command_chunk        (command_chunk),
    .command_word         (command_word),
    .response_acknowledge (response_acknowledge),
    .response_data        (response_data),
    .response_count       (response_count)
  );

  bfe_ring_core_side #(
    .TOP_NODE  (TOP_NODE),
    .WORD_BITS (WORD_BITS)
  ) u_core_side (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .ring_rst             (ring_rst),
    .command_request      (command_request),
    .command_write        (command_write),
    .command_select       (command_select),
    .command_address      (command_address),
    .command_chunk        (command_chunk),
    .command_word         (command_word),
    .response_acknowledge (response_acknowledge),
    .response_data        (response_data),
    .response_count       (response_count),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_select         (table_select),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data)
  );

endmodule
