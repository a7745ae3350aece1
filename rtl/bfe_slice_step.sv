module bfe_slice_step
  import bfe_pkg::*;
#(
  // steps that the lane select register and its skid can hold
  parameter int SLOTS = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  // oldest packet
  input  logic                      head_valid,
  input  logic                      head_buffer,
  input  logic                      head_lap,
  input  logic [QUARTER_BITS-1:0]   head_quarter,
  input  logic [SET_BITS-1:0]       head_set,
  input  logic [SELECT_BITS-1:0]    head_select,
  output logic                      head_done,
  output logic                      step_lost,

  // a step leaves the lane select register at the next edge
  input  logic                      retire,

  // table access from the ring node
  input  logic                      table_request,
  input  logic                      table_write,
  input  logic [10:0]               table_address,
  input  logic [ENTRY_BITS-1:0]     table_write_data,

  // bit-index banks
  output logic [LANES-1:0]          bank_enable,
  output logic                      bank_write,
  output logic [BANK_ADDR_BITS-1:0] bank_address,
  output logic [ENTRY_BITS-1:0]     bank_write_data,

  // step read in the banks, aligned with the macro read
  output logic                      lookup_valid,
  output logic [STEP_BITS-1:0]      lookup_step,
  output logic                      lookup_buffer,
  output logic                      lookup_lap,
  output logic [LANES-1:0]          lookup_bits,
  output logic [8:0]                lookup_choice,
  output logic                      lookup_ring,
  output logic                      lookup_ring_write,
  output logic [LANES-1:0]          lookup_ring_lane
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                      ring_pending;
  logic                      ring_write;
  logic [LANES-1:0]          ring_lane;
  logic [BANK_ADDR_BITS-1:0] ring_address;
  logic [ENTRY_BITS-1:0]     ring_data;
  logic [STEP_BITS-1:0]      step;
  logic [2:0]                outstanding;
  logic                      room;
  logic                      issue;
  logic                      last_step;
  logic [LANES-1:0]          step_bits;

  // ring command, one bank port for one cycle
  always_ff @(posedge clk)
    if (rst)
      ring_pending <= 1'b0;
    else
      ring_pending <= table_request;

  always_ff @(posedge clk)
    if (table_request) begin
      ring_write <= table_write;
      ring_lane <= LANES'(1) << table_address[LANE_BITS-1:0];
      ring_address <= {table_address[10:6], table_address[5:LANE_BITS]};
      ring_data <= table_write_data;
    end

  // a step issues only with a slot for its result, and the count leaves out a step that retires in the same
  // cycle, so the decision rests on registers alone
  assign room = outstanding != 3'(SLOTS);
  assign issue = head_valid & ~ring_pending & room;
  assign last_step = step == STEP_BITS'(STEPS - 1);
  assign head_done = issue & last_step;

  // a step that was ready lost this cycle to the ring command
  always_ff @(posedge clk)
    if (rst)
      step_lost <= 1'b0;
    else
      step_lost <= head_valid & ring_pending & room;

  always_ff @(posedge clk)
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + {2'b0, issue} - {2'b0, retire};

  always_ff @(posedge clk)
    if (rst)
      step <= '0;
    else if (issue)
      step <= step + 1'b1;

  // bank port; a lookup reads only the banks whose bit of the quarter is set
  assign step_bits = head_quarter[LANES*step +: LANES];
  assign bank_enable = ring_pending ? ring_lane : {LANES{issue}} & step_bits;
  assign bank_write = ring_pending & ring_write;
  assign bank_address = ring_pending ? ring_address : {head_set, step};
  assign bank_write_data = ring_data;

  // step record, with the hash residues mod 2, 3 and 4 as one-hot choices
  always_ff @(posedge clk)
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_ring <= 1'b0;
    end else begin
      lookup_valid <= issue;
      lookup_ring <= ring_pending;
    end

  always_ff @(posedge clk)
    if (issue) begin
      lookup_step <= step;
      lookup_buffer <= head_buffer;
      lookup_lap <= head_lap;
      lookup_bits <= step_bits;
      lookup_choice <= {4'(1) << head_select[5:4], 3'(1) << head_select[3:2], 2'(1) << head_select[1:0]};
    end

  always_ff @(posedge clk)
    if (ring_pending) begin
      lookup_ring_write <= ring_write;
      lookup_ring_lane <= ring_lane;
    end

endmodule
