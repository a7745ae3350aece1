module bfe_handle_queue
  import bfe_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // issue register, within the credits that ingress holds
  input  logic                   push,
  input  logic [HANDLE_BITS-1:0] push_handle,

  input  logic                   pop,
  output logic [HANDLE_BITS-1:0] head_handle,
  output logic                   returned
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [HANDLE_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;

  always_ff @(posedge clk)
    if (push)
      entry[write_index] <= push_handle;

  // an entry is returned to ingress one edge after its handle has left, from a register that can sit
  // between the strips
  always_ff @(posedge clk)
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      returned <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      read_index <= read_index + INDEX_BITS'(pop);
      returned <= pop;
    end

  assign head_handle = entry[read_index];

endmodule
