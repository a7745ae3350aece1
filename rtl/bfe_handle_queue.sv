module bfe_handle_queue
  import bfe_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   push,
  input  logic [HANDLE_BITS-1:0] push_handle,
  output logic                   space,

  input  logic                   pop,
  output logic [HANDLE_BITS-1:0] head_handle
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [HANDLE_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS:0]    count;

  always_ff @(posedge clk)
    if (push)
      entry[write_index] <= push_handle;

  always_ff @(posedge clk)
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index <= read_index + INDEX_BITS'(pop);
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end

  assign space = count != (INDEX_BITS+1)'(DEPTH);
  assign head_handle = entry[read_index];

endmodule
