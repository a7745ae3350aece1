module bfe_drop_counter (
  input  logic        clk,
  input  logic        rst,

  // replica port
  input  logic        rp_valid,
  input  logic        rp_ready,
  input  logic        rp_drop,

  // access from ring node 0
  input  logic        access,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [31:0] count
);

  logic drop_taken;

  // rp_valid is low throughout a core reset, so this register needs no reset of its own
  always_ff @(posedge clk)
    drop_taken <= rp_valid & rp_ready & rp_drop;

  // a write wins over the drop counted at the same edge
  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else if (access && write)
      count <= write_data;
    else if (drop_taken && count != '1)
      count <= count + 1'b1;

  always_ff @(posedge clk)
    if (rst)
      done <= 1'b0;
    else
      done <= access;

endmodule
