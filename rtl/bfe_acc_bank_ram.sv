module bfe_acc_bank_ram
  import bfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    read,
  input  logic [5:0]              read_address,
  output logic [QUARTER_BITS-1:0] read_data,
  input  logic                    write,
  input  logic [5:0]              write_address,
  input  logic [QUARTER_BITS-1:0] write_data,
  input  logic [QUARTER_BITS-1:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
