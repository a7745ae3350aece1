module bfe_acc_bank_ram
  import bfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read,
  input  logic [5:0]              read_address,
  output logic [QUARTER_BITS-1:0] read_data,
  input  logic                    write,
  input  logic [5:0]              write_address,
  input  logic [QUARTER_BITS-1:0] write_data,
  input  logic [QUARTER_BITS-1:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // each port's clock runs only in the cycles that use it
  bfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  bfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
