module bfe_sync (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic [2:0] stages;

  always_ff @(posedge clk)
    if (rst)
      stages <= '0;
    else
      stages <= {stages[1:0], async_in};

  assign sync_out = stages[2];

endmodule
