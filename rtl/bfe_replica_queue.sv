module bfe_replica_queue
  import bfe_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      scan_en,

  // reads issued into the emission pipeline
  input  logic                      reserve,
  output logic                      space,

  // capture register
  input  logic                      push,
  input  logic                      push_drop,
  input  logic                      push_last,
  input  logic [NEIGHBOR_BITS-1:0]  push_neighbor,
  input  logic [BITSTRING_BITS-1:0] push_bitstring,
  input  logic [RECORD_BITS-1:0]    push_record,
  input  logic [HANDLE_BITS-1:0]    push_handle,

  // replica port
  output logic                      rp_valid,
  input  logic                      rp_ready,
  output logic [NEIGHBOR_BITS-1:0]  rp_neighbor,
  output logic [BITSTRING_BITS-1:0] rp_bitstring,
  output logic [RECORD_BITS-1:0]    rp_record,
  output logic [HANDLE_BITS-1:0]    rp_handle,
  output logic                      rp_last,
  output logic                      rp_drop
);

  localparam int SLOT_BITS = 2 + HANDLE_BITS + NEIGHBOR_BITS + RECORD_BITS + BITSTRING_BITS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  logic [SLOT_BITS-1:0]   push_entry;
  logic [SLOT_BITS-1:0]   slot [DEPTH];
  logic [INDEX_BITS-1:0]  write_index;
  logic                   write_lap;
  logic [DEPTH-1:0]       read_select;
  logic                   read_lap;
  logic [SLOT_BITS-1:0]   read_entry;
  logic                   stored_any;
  logic [COUNT_BITS-1:0]  reserved;
  logic                   pop_parity;
  logic                   pop_parity_seen;
  logic [SLOT_BITS-1:0]   next_entry;
  logic                   output_clk;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1))
      return '0;
    else
      return index + 1'b1;
  endfunction

  assign push_entry = {push_drop, push_last, push_handle, push_neighbor, push_record, push_bitstring};

  // storage, written on every push
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_q;

    bfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_q <= push_entry;

    assign slot[i] = slot_q;
  end

  always_ff @(posedge clk)
    if (rst) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (push) begin
      write_index <= advance(write_index);
      write_lap <= write_lap ^ (write_index == INDEX_BITS'(DEPTH - 1));
    end

  assign stored_any = ~read_select[write_index] | (write_lap != read_lap);

  // entries reserved by reads in flight or held, freed one edge after the replica leaves, as seen from a
  // parity that the output register flips with every replica taken
  always_ff @(posedge clk)
    if (rst) begin
      pop_parity_seen <= 1'b0;
      reserved <= '0;
    end else begin
      pop_parity_seen <= pop_parity;
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop_parity ^ pop_parity_seen);
    end

  assign space = reserved < COUNT_BITS'(DEPTH + 1);

  // output register
  // rp_ready enters only the enable of this clock gate, so that a replica is replaced at the edge that
  // takes it, and a capture that finds the storage empty bypasses it and is consumed from it at once
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      read_entry = read_entry | ({SLOT_BITS{read_select[i]}} & slot[i]);
  end

  assign next_entry = stored_any ? read_entry : push_entry;

  bfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rp_ready | ~rp_valid | port_rst | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    if (port_rst)
      rp_valid <= 1'b0;
    else
      rp_valid <= stored_any | push;

  always_ff @(posedge output_clk)
    if (rst) begin
      read_select <= DEPTH'(1);
      read_lap <= 1'b0;
      pop_parity <= 1'b0;
      rp_last <= 1'b0;
      rp_drop <= 1'b0;
    end else begin
      pop_parity <= pop_parity ^ rp_valid;
      if (stored_any || push) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        read_lap <= read_lap ^ read_select[DEPTH-1];
        {rp_drop, rp_last, rp_handle, rp_neighbor, rp_record, rp_bitstring} <= next_entry;
      end
    end

endmodule
