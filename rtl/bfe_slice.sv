module bfe_slice
  import bfe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     ring_clk,
  input  logic                     ring_rst,

  // packet issue
  input  logic                     in_valid,
  input  logic                     in_buffer,
  input  logic [QUARTER_BITS-1:0]  in_quarter,
  input  logic [SET_BITS-1:0]      in_set,
  input  logic [SELECT_BITS-1:0]   in_select,
  output logic                     in_credit,
  output logic                     in_lost,

  // completion
  output logic                     acc_done,
  output logic                     acc_done_buffer,
  output logic [NEIGHBORS-1:0]     acc_touched,

  // emission read
  input  logic                     acc_rd_valid,
  input  logic                     acc_rd_buffer,
  input  logic [NEIGHBOR_BITS-1:0] acc_rd_neighbor,
  input  logic                     acc_release,
  input  logic                     acc_release_buffer,
  output logic [QUARTER_BITS-1:0]  acc_rd_data,

  // configuration ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,
  input  logic [1:0]               node_id,

  // scan
  input  logic                     scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                scan_out
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic                                    core_reset;
  logic                                    ring_reset;

  logic                                    ring_valid;
  logic [RING_BITS-1:0]                    ring_data;
  logic [1:0]                              slice_number;
  logic [2:0]                              node;
  logic                                    table_request;
  logic                                    table_write;
  logic [10:0]                             table_address;
  logic [ENTRY_BITS-1:0]                   table_write_data;
  logic                                    table_done;
  logic [ENTRY_BITS-1:0]                   table_read_data;

  logic                                    head_valid;
  logic                                    head_buffer;
  logic                                    head_lap;
  logic [QUARTER_BITS-1:0]                 head_quarter;
  logic [SET_BITS-1:0]                     head_set;
  logic [SELECT_BITS-1:0]                  head_select;
  logic                                    head_done;

  logic [LANES-1:0]                        bank_enable;
  logic                                    bank_write;
  logic [BANK_ADDR_BITS-1:0]               bank_address;
  logic [ENTRY_BITS-1:0]                   bank_write_data;
  logic [LANES-1:0][ENTRY_BITS-1:0]        bank_data;
  logic                                    lookup_valid;
  logic [STEP_BITS-1:0]                    lookup_step;
  logic                                    lookup_buffer;
  logic                                    lookup_lap;
  logic [LANES-1:0]                        lookup_bits;
  logic [8:0]                              lookup_choice;
  logic                                    lookup_ring;
  logic                                    lookup_ring_write;
  logic [LANES-1:0]                        lookup_ring_lane;

  logic                                    retire;
  logic                                    select_valid;
  logic [STEP_BITS-1:0]                    select_step;
  logic                                    select_buffer;
  logic                                    select_lap;
  logic [LANES-1:0][NEIGHBOR_BITS-1:0]     select_neighbors;
  logic [PAIRS-1:0]                        select_same_neighbor;
  logic [PAIRS-1:0]                        select_same_bank;
  logic [LANES-1:0]                        next_requests;

  logic                                    gate_wait;
  logic                                    completion_wait;
  logic                                    advance;
  logic                                    grant_valid;
  logic                                    grant_last;
  logic [STEP_BITS-1:0]                    grant_step;
  logic                                    grant_buffer;
  logic                                    grant_lap;
  logic [ACC_BANKS-1:0]                    grant_bank_valid;
  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] grant_bank_neighbor;
  logic [ACC_BANKS-1:0][LANES-1:0]         grant_bank_lanes;

  logic [1:0]                              open_lap_next;
  logic [1:0][NEIGHBORS-1:0]               write_map;
  logic [1:0][NEIGHBORS-1:0]               write_map_next;
  logic [ACC_BANKS-1:0]                    write_enable;
  logic                                    write_buffer;
  logic [ACC_BANKS-1:0][NEIGHBOR_BITS-4:0] write_neighbor;
  logic [ACC_BANKS-1:0][5:0]               write_address;
  logic [ACC_BANKS-1:0][QUARTER_BITS-1:0]  write_data;
  logic [ACC_BANKS-1:0][QUARTER_BITS-1:0]  write_mask;
  logic                                    release_valid;
  logic                                    release_buffer;
  logic [ACC_BANKS-1:0]                    read_enable;
  logic [5:0]                              read_address;
  logic [ACC_BANKS-1:0][QUARTER_BITS-1:0]  read_data;

  // resets, registered once more in the slice
  always_ff @(posedge core_clk)
    core_reset <= core_rst;

  always_ff @(posedge ring_clk)
    ring_reset <= ring_rst;

  // ring input register and strap
  always_ff @(posedge ring_clk)
    if (ring_reset)
      ring_valid <= 1'b0;
    else
      ring_valid <= ring_in_valid;

  always_ff @(posedge ring_clk) begin
    ring_data <= ring_in_data;
    slice_number <= node_id;
  end

  assign node = {1'b0, slice_number} + 3'd1;

  bfe_ring_node #(
    .TOP_NODE (1'b0)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_reset),
    .core_clk         (core_clk),
    .core_rst         (core_reset),
    .node             (node),
    .ring_in_valid    (ring_valid),
    .ring_in_data     (ring_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .table_request    (table_request),
    .table_write      (table_write),
    // a slice node has one table
    /* verilator lint_off PINCONNECTEMPTY */
    .table_select     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // issue queue and steps
  bfe_slice_issue u_issue (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_buffer    (in_buffer),
    .in_quarter   (in_quarter),
    .in_set       (in_set),
    .in_select    (in_select),
    .in_credit    (in_credit),
    .head_valid   (head_valid),
    .head_buffer  (head_buffer),
    .head_lap     (head_lap),
    .head_quarter (head_quarter),
    .head_set     (head_set),
    .head_select  (head_select),
    .head_done    (head_done)
  );

  bfe_slice_step u_step (
    .clk               (core_clk),
    .rst               (core_reset),
    .head_valid        (head_valid),
    .head_buffer       (head_buffer),
    .head_lap          (head_lap),
    .head_quarter      (head_quarter),
    .head_set          (head_set),
    .head_select       (head_select),
    .head_done         (head_done),
    .step_lost         (in_lost),
    .retire            (retire),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .lookup_valid      (lookup_valid),
    .lookup_step       (lookup_step),
    .lookup_buffer     (lookup_buffer),
    .lookup_lap        (lookup_lap),
    .lookup_bits       (lookup_bits),
    .lookup_choice     (lookup_choice),
    .lookup_ring       (lookup_ring),
    .lookup_ring_write (lookup_ring_write),
    .lookup_ring_lane  (lookup_ring_lane)
  );

  // bit-index table banks
  bfe_bit_bank_ram u_bit_bank [LANES-1:0] (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_data)
  );

  // lane select and compare
  bfe_slice_lane u_lane (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_step          (lookup_step),
    .lookup_buffer        (lookup_buffer),
    .lookup_lap           (lookup_lap),
    .lookup_bits          (lookup_bits),
    .lookup_choice        (lookup_choice),
    .lookup_ring          (lookup_ring),
    .lookup_ring_write    (lookup_ring_write),
    .lookup_ring_lane     (lookup_ring_lane),
    .bank_data            (bank_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .retire               (retire),
    .select_valid         (select_valid),
    .select_step          (select_step),
    .select_buffer        (select_buffer),
    .select_lap           (select_lap),
    .select_neighbors     (select_neighbors),
    .select_same_neighbor (select_same_neighbor),
    .select_same_bank     (select_same_bank),
    .next_requests        (next_requests)
  );

  // grants
  bfe_slice_arbiter u_arbiter (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .select_valid         (select_valid),
    .select_step          (select_step),
    .select_buffer        (select_buffer),
    .select_lap           (select_lap),
    .select_neighbors     (select_neighbors),
    .select_same_neighbor (select_same_neighbor),
    .select_same_bank     (select_same_bank),
    .next_requests        (next_requests),
    .retire               (retire),
    .gate_wait            (gate_wait),
    .completion_wait      (completion_wait),
    .advance              (advance),
    .grant_valid          (grant_valid),
    .grant_last           (grant_last),
    .grant_step           (grant_step),
    .grant_buffer         (grant_buffer),
    .grant_lap            (grant_lap),
    .grant_bank_valid     (grant_bank_valid),
    .grant_bank_neighbor  (grant_bank_neighbor),
    .grant_bank_lanes     (grant_bank_lanes)
  );

  // touched maps and completion
  bfe_slice_touched u_touched (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .advance             (advance),
    .grant_valid         (grant_valid),
    .grant_last          (grant_last),
    .grant_buffer        (grant_buffer),
    .grant_lap           (grant_lap),
    .grant_bank_valid    (grant_bank_valid),
    .grant_bank_neighbor (grant_bank_neighbor),
    .completion_wait     (completion_wait),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_neighbor      (write_neighbor),
    .release_valid       (release_valid),
    .release_buffer      (release_buffer),
    .open_lap_next       (open_lap_next),
    .write_map           (write_map),
    .write_map_next      (write_map_next),
    .acc_done            (acc_done),
    .acc_done_buffer     (acc_done_buffer),
    .acc_touched         (acc_touched)
  );

  // write delay line and expansion
  bfe_slice_crossbar u_crossbar (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .advance             (advance),
    .grant_step          (grant_step),
    .grant_buffer        (grant_buffer),
    .grant_lap           (grant_lap),
    .grant_bank_valid    (grant_bank_valid),
    .grant_bank_neighbor (grant_bank_neighbor),
    .grant_bank_lanes    (grant_bank_lanes),
    .open_lap_next       (open_lap_next),
    .write_map_next      (write_map_next),
    .gate_wait           (gate_wait),
    .write_enable        (write_enable),
    .write_buffer        (write_buffer),
    .write_neighbor      (write_neighbor),
    .write_data          (write_data),
    .write_mask          (write_mask)
  );

  // accumulator banks
  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_write_address
    assign write_address[b] = {write_buffer, write_neighbor[b]};
  end

  bfe_acc_bank_ram u_acc_bank [ACC_BANKS-1:0] (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read          (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // readout
  bfe_slice_readout u_readout (
    .clk                (core_clk),
    .rst                (core_reset),
    .acc_rd_valid       (acc_rd_valid),
    .acc_rd_buffer      (acc_rd_buffer),
    .acc_rd_neighbor    (acc_rd_neighbor),
    .acc_release        (acc_release),
    .acc_release_buffer (acc_release_buffer),
    .acc_rd_data        (acc_rd_data),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .write_map          (write_map),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  assign scan_out = '0;

endmodule
