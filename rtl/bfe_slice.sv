module bfe_slice
  import bfe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     ring_clk,
  input  logic                     ring_rst,

  // packet issue
  input  logic                     in_valid,
  input  logic                     in_buffer,
  input  logic [QUARTER_BITS-1:0]  in_quarter,
  input  logic [SET_BITS-1:0]      in_set,
  input  logic [SELECT_BITS-1:0]   in_select,
  output logic                     in_credit,

  // completion
  output logic                     acc_done,
  output logic                     acc_done_buffer,
  output logic [NEIGHBORS-1:0]     acc_touched,

  // emission read
  input  logic                     acc_rd_valid,
  input  logic                     acc_rd_buffer,
  input  logic [NEIGHBOR_BITS-1:0] acc_rd_neighbor,
  input  logic                     acc_release,
  input  logic                     acc_release_buffer,
  output logic [QUARTER_BITS-1:0]  acc_rd_data,

  // configuration ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,
  input  logic [1:0]               node_id,

  // scan
  input  logic                     scan_en,
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
);

endmodule
