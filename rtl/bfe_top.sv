module bfe_top
  import bfe_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // parser
  input  logic                      pr_valid,
  output logic                      pr_ready,
  input  logic [BITSTRING_BITS-1:0] pr_bitstring,
  input  logic [SET_BITS-1:0]       pr_set,
  input  logic [ENTROPY_BITS-1:0]   pr_entropy,
  input  logic [HANDLE_BITS-1:0]    pr_handle,

  // replicas
  output logic                      rp_valid,
  input  logic                      rp_ready,
  output logic [NEIGHBOR_BITS-1:0]  rp_neighbor,
  output logic [BITSTRING_BITS-1:0] rp_bitstring,
  output logic [RECORD_BITS-1:0]    rp_record,
  output logic [HANDLE_BITS-1:0]    rp_handle,
  output logic                      rp_last,
  output logic                      rp_drop,

  // configuration ring
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  // scan
  input  logic                      scan_en,
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
);

endmodule
