module bfe_reach_mask_ram
  import bfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      write,
  input  logic [5:0]                address,
  input  logic [BITSTRING_BITS-1:0] write_data,
  output logic [BITSTRING_BITS-1:0] read_data
);

  logic macro_clk;

  // the macro's clock runs only in the cycles that access it
  bfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
