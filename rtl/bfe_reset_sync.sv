module bfe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // the kit's flop has only QN, so stages alternate between set and reset and feed QN forward; every stage
  // asserts at once with raw_rst_n, and the output releases on the third edge
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (raw_rst_n),
    .RESETN (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .SETN   (1'b1),
    .RESETN (raw_rst_n),
    .QN     (stage2_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage3 (
    .CLK    (clk),
    .D      (stage2_n),
    .SETN   (raw_rst_n),
    .RESETN (1'b1),
    .QN     (rst_n)
  );

endmodule
