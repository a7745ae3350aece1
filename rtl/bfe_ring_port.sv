module bfe_ring_port
  import bfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_rst,
  input  logic                 slices_in_reset,

  // ring ports
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // chain through the nodes
  output logic                 chain_out_valid,
  output logic [RING_BITS-1:0] chain_out_data,
  input  logic                 chain_in_valid,
  input  logic [RING_BITS-1:0] chain_in_data
);

  logic                 taken;
  logic [RING_BITS-1:0] in_data;
  logic                 data_pending;
  logic                 in_word;
  logic                 out_word;
  logic                 busy;
  logic                 busy_next;
  logic                 return_valid;
  logic [RING_BITS-1:0] return_data;

  // one command in the ring, from its data word until that frame has left ring_out
  assign taken = ring_in_valid & ring_in_ready;
  assign busy_next = (busy | (taken & in_word)) & ~(ring_out_valid & out_word);

  always_ff @(posedge clk)
    if (port_rst) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_in_ready <= ~busy_next & ~slices_in_reset;
      ring_out_valid <= return_valid;
      ring_out_data <= {RING_BITS{return_valid}} & return_data;
    end

  // the nodes take a frame as two consecutive words, so the header waits in the port register until the
  // data word arrives, and both then enter the ring back to back
  always_ff @(posedge clk)
    if (taken)
      in_data <= ring_in_data;

  always_ff @(posedge clk)
    if (rst) begin
      chain_out_valid <= 1'b0;
      data_pending <= 1'b0;
      in_word <= 1'b0;
      busy <= 1'b0;
      return_valid <= 1'b0;
      out_word <= 1'b0;
    end else begin
      chain_out_valid <= (taken & in_word) | data_pending;
      data_pending <= taken & in_word;
      in_word <= in_word ^ taken;
      busy <= busy_next;
      return_valid <= chain_in_valid;
      out_word <= out_word ^ ring_out_valid;
    end

  always_ff @(posedge clk) begin
    chain_out_data <= in_data;
    return_data <= chain_in_data;
  end

endmodule
