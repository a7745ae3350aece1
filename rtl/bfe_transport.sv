module bfe_transport #(
  parameter int WIDTH = 1,
  // the low FLAGS bits are cleared by the reset, and the rest loads only while one of them is set
  parameter int FLAGS = 1
) (
  input  logic             clk,
  // the plain form has neither reset nor clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (FLAGS == 0) begin : g_plain
    always_ff @(posedge clk)
      data_out <= data_in;
  end else if (FLAGS == WIDTH) begin : g_flags
    always_ff @(posedge clk)
      if (rst)
        data_out <= '0;
      else
        data_out <= data_in;
  end else begin : g_gated
    logic [FLAGS-1:0]     flags;
    logic [WIDTH-1:FLAGS] payload;
    logic                 payload_clk;

    always_ff @(posedge clk)
      if (rst)
        flags <= '0;
      else
        flags <= data_in[FLAGS-1:0];

    bfe_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (|data_in[FLAGS-1:0]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk)
      payload <= data_in[WIDTH-1:FLAGS];

    assign data_out = {payload, flags};
  end

endmodule
