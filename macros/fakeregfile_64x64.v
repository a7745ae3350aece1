module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read that meets a write of the same word returns the inverted old word, so that a design that relies on
  // either order fails in simulation
  always @(posedge rclk) begin
    if (ren_in && wen_in && waddr_in == raddr_in)
      rdata_out <= ~mem[raddr_in];
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
