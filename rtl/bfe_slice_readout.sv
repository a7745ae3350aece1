module bfe_slice_readout
  import bfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // slice port
  input  logic                                   acc_rd_valid,
  input  logic                                   acc_rd_buffer,
  input  logic [NEIGHBOR_BITS-1:0]               acc_rd_neighbor,
  input  logic                                   acc_release,
  input  logic                                   acc_release_buffer,
  output logic [QUARTER_BITS-1:0]                acc_rd_data,

  // release register
  output logic                                   release_valid,
  output logic                                   release_buffer,

  // accumulator bank read ports
  input  logic [1:0][NEIGHBORS-1:0]              write_map,
  output logic [ACC_BANKS-1:0]                   read_enable,
  output logic [5:0]                             read_address,
  input  logic [ACC_BANKS-1:0][QUARTER_BITS-1:0] read_data
);

  logic                     read_valid;
  logic                     read_buffer;
  logic [NEIGHBOR_BITS-1:0] read_neighbor;
  logic                     written;
  logic [ACC_BANKS-1:0]     read_select;
  logic [QUARTER_BITS-1:0]  read_word;

  // read address register
  always_ff @(posedge clk)
    if (rst) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= acc_rd_valid;
      release_valid <= acc_release;
    end

  always_ff @(posedge clk) begin
    read_buffer <= acc_rd_buffer;
    read_neighbor <= acc_rd_neighbor;
    release_buffer <= acc_release_buffer;
  end

  // register file read, and the write-map bit sampled at the same edge
  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_bank
    assign read_enable[b] = read_valid & (read_neighbor[2:0] == 3'(b));
  end

  assign read_address = {read_buffer, read_neighbor[NEIGHBOR_BITS-1:3]};
  assign written = write_map[read_buffer][read_neighbor];

  always_ff @(posedge clk)
    if (rst)
      read_select <= '0;
    else
      read_select <= read_enable & {ACC_BANKS{written}};

  // output register, zero for a word that the buffer's write map lacks
  // the bank select and the forcing sit between the macro outputs and this register, because the read latency
  // leaves no edge for a register behind each bank, and the registered one-hot select leaves one AND-OR level
  always_comb begin
    read_word = '0;
    for (int b = 0; b < ACC_BANKS; b++)
      if (read_select[b])
        read_word = read_word | read_data[b];
  end

  always_ff @(posedge clk)
    acc_rd_data <= read_word;

endmodule
