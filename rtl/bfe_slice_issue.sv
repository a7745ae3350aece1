module bfe_slice_issue
  import bfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // slice port
  input  logic                    in_valid,
  input  logic                    in_buffer,
  input  logic [QUARTER_BITS-1:0] in_quarter,
  input  logic [SET_BITS-1:0]     in_set,
  input  logic [SELECT_BITS-1:0]  in_select,
  output logic                    in_credit,

  // oldest packet, to the steps
  output logic                    head_valid,
  output logic                    head_buffer,
  output logic                    head_lap,
  output logic [QUARTER_BITS-1:0] head_quarter,
  output logic [SET_BITS-1:0]     head_set,
  output logic [SELECT_BITS-1:0]  head_select,
  input  logic                    head_done
);

  typedef struct packed {
    logic                    buffer;
    logic                    lap;
    logic [QUARTER_BITS-1:0] quarter;
    logic [SET_BITS-1:0]     set;
    logic [SELECT_BITS-1:0]  select;
  } packet_t;

  logic                    input_valid;
  logic                    input_buffer;
  logic [QUARTER_BITS-1:0] input_quarter;
  logic [SET_BITS-1:0]     input_set;
  logic [SELECT_BITS-1:0]  input_select;
  logic [1:0]              next_lap;
  packet_t                 incoming;
  packet_t                 first;
  packet_t                 second;
  logic [1:0]              count;
  logic                    slot;
  logic                    load_first;
  logic                    load_second;
  logic                    first_clk;
  logic                    second_clk;
  packet_t                 head;

  // input register
  always_ff @(posedge clk)
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;

  always_ff @(posedge clk) begin
    input_buffer <= in_buffer;
    input_quarter <= in_quarter;
    input_set <= in_set;
    input_select <= in_select;
  end

  // lap of each buffer's next packet
  always_ff @(posedge clk)
    if (rst)
      next_lap <= '0;
    else if (input_valid)
      next_lap[input_buffer] <= ~next_lap[input_buffer];

  assign incoming.buffer = input_buffer;
  assign incoming.lap = next_lap[input_buffer];
  assign incoming.quarter = input_quarter;
  assign incoming.set = input_set;
  assign incoming.select = input_select;

  // two-entry queue, which the credits keep to two packets with the input register
  assign slot = count[1] | (count[0] & ~head_done);
  assign load_first = (input_valid & ~slot) | (head_done & count[1]);
  assign load_second = input_valid & slot;

  always_ff @(posedge clk)
    if (rst)
      count <= '0;
    else
      count <= count + {1'b0, input_valid} - {1'b0, head_done};

  bfe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  bfe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk)
    if (head_done && count[1])
      first <= second;
    else
      first <= incoming;

  always_ff @(posedge second_clk)
    second <= incoming;

  // an empty queue passes the input register straight to the steps
  assign head = count == '0 ? incoming : first;
  assign head_valid = count != '0 || input_valid;
  assign head_buffer = head.buffer;
  assign head_lap = head.lap;
  assign head_quarter = head.quarter;
  assign head_set = head.set;
  assign head_select = head.select;

  // credit
  always_ff @(posedge clk)
    if (rst)
      in_credit <= 1'b0;
    else
      in_credit <= head_done;

endmodule
