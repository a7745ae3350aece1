module bfe_top
  import bfe_pkg::*;
(
  // clocks and resets
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // parser
  input  logic                      pr_valid,
  output logic                      pr_ready,
  input  logic [BITSTRING_BITS-1:0] pr_bitstring,
  input  logic [SET_BITS-1:0]       pr_set,
  input  logic [ENTROPY_BITS-1:0]   pr_entropy,
  input  logic [HANDLE_BITS-1:0]    pr_handle,

  // replicas
  output logic                      rp_valid,
  input  logic                      rp_ready,
  output logic [NEIGHBOR_BITS-1:0]  rp_neighbor,
  output logic [BITSTRING_BITS-1:0] rp_bitstring,
  output logic [RECORD_BITS-1:0]    rp_record,
  output logic [HANDLE_BITS-1:0]    rp_handle,
  output logic                      rp_last,
  output logic                      rp_drop,

  // configuration ring
  input  logic                      ring_in_valid,
  output logic                      ring_in_ready,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  // scan
  input  logic                      scan_en,
  input  logic [4:0]                scan_in,
  output logic [4:0]                scan_out
);

  // resets
  // the first plain flop clears the port handshake registers and the second everything else, and a third
  // copy of the slices' own reset register holds pr_ready and ring_in_ready low until the slices are out
  logic       core_rst_sync_n;
  logic       core_rst_port;
  logic       ingress_core_rst;
  logic       emission_core_rst;
  logic [3:0] slice_core_rst;
  logic       counter_core_rst;
  logic       core_rst_slices;
  logic       ring_rst_sync_n;
  logic       ring_rst_port;
  logic       ring_rst;
  logic [3:0] slice_ring_rst;
  logic       ring_rst_slices;

  bfe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  // the second flop has a copy for each strip, each slice and the drop counter, so that every copy can sit next to the
  // logic it clears
  always_ff @(posedge core_clk) begin
    core_rst_port <= ~core_rst_sync_n;
    ingress_core_rst <= core_rst_port;
    emission_core_rst <= core_rst_port;
    slice_core_rst <= {4{core_rst_port}};
    counter_core_rst <= core_rst_port;
    core_rst_slices <= ingress_core_rst;
  end

  bfe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .rst_n     (ring_rst_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_port <= ~ring_rst_sync_n;
    ring_rst <= ring_rst_port;
    slice_ring_rst <= {4{ring_rst_port}};
    ring_rst_slices <= ring_rst;
  end

  // issue to the slices, at the ingress strip
  logic                            in_valid;
  logic                            in_buffer;
  logic [BITSTRING_BITS-1:0]       in_bitstring;
  logic [SET_BITS-1:0]             in_set;
  logic [SELECT_BITS-1:0]          in_select;
  logic [HANDLE_BITS-1:0]          in_handle;
  logic [3:0]                      in_credit;
  logic [3:0]                      in_lost;

  // completion and read data, at the emission strip
  logic [3:0]                      acc_done;
  logic [3:0]                      acc_done_buffer;
  logic [3:0][NEIGHBORS-1:0]       acc_touched;
  logic [3:0][QUARTER_BITS-1:0]    acc_rd_data;

  // transport registers between the strips and each slice
  localparam int ISSUE_BITS = SELECT_BITS + SET_BITS + QUARTER_BITS + 2;
  localparam int DONE_BITS = NEIGHBORS + 2;
  localparam int READ_BITS = NEIGHBOR_BITS + 3;

  logic [3:0][ISSUE_BITS-1:0]      issue_strip;
  logic [3:0][ISSUE_BITS-1:0]      issue_slice;
  logic [3:0][DONE_BITS-1:0]       done_slice;
  logic [3:0][DONE_BITS-1:0]       done_strip;
  logic [3:0][READ_BITS-1:0]       read_strip;
  logic [3:0][READ_BITS-1:0]       read_slice;

  // slice pins
  logic [3:0]                      slice_in_valid;
  logic [3:0]                      slice_in_buffer;
  logic [3:0][QUARTER_BITS-1:0]    slice_in_quarter;
  logic [3:0][SET_BITS-1:0]        slice_in_set;
  logic [3:0][SELECT_BITS-1:0]     slice_in_select;
  logic [3:0]                      slice_in_credit;
  logic [3:0]                      slice_in_lost;
  logic [3:0]                      slice_acc_done;
  logic [3:0]                      slice_acc_done_buffer;
  logic [3:0][NEIGHBORS-1:0]       slice_acc_touched;
  logic [3:0]                      slice_acc_rd_valid;
  logic [3:0]                      slice_acc_rd_buffer;
  logic [3:0][NEIGHBOR_BITS-1:0]   slice_acc_rd_neighbor;
  logic [3:0]                      slice_acc_release;
  logic [3:0][QUARTER_BITS-1:0]    slice_acc_rd_data;

  // handle queue
  localparam int HANDLES = 8;

  logic                            handle_returned;
  logic                            handle_pop;
  logic [HANDLE_BITS-1:0]          head_handle;

  // union and find-next
  logic [1:0][NEIGHBORS-1:0]       union_map;
  logic [1:0][15:0]                summary;
  logic [1:0]                      complete;
  logic                            issue_lost;
  logic                            cycle_lost;
  logic                            read_issue;
  logic [1:0]                      take;
  logic [1:0][NEIGHBORS-1:0]       take_map;
  logic [1:0][15:0]                emptied_groups;
  logic                            rd_valid;
  logic                            rd_drop;
  logic                            rd_last;
  logic                            rd_buffer;
  logic [NEIGHBOR_BITS-1:0]        rd_neighbor;

  // capture and replica queue
  logic                            queue_space;
  logic                            capture_valid;
  logic                            capture_drop;
  logic                            capture_last;
  logic [NEIGHBOR_BITS-1:0]        capture_neighbor;
  logic [BITSTRING_BITS-1:0]       capture_bitstring;
  logic [RECORD_BITS-1:0]          capture_record;
  logic [HANDLE_BITS-1:0]          capture_handle;

  // table access from ring node 0
  logic                            table_request;
  logic                            table_write;
  logic                            table_select;
  logic [10:0]                     table_address;
  logic [BITSTRING_BITS-1:0]       table_write_data;
  logic                            table_done;
  logic [BITSTRING_BITS-1:0]       table_read_data;
  logic                            reach_done;
  logic [BITSTRING_BITS-1:0]       reach_read_data;
  logic                            record_hold;
  logic                            record_done;
  logic [RECORD_BITS-1:0]          record_read_data;
  logic                            record_response_done;
  logic [RECORD_BITS-1:0]          record_response_data;
  logic                            record_select;
  logic                            counter_access;
  logic                            counter_done;
  logic [RING_BITS-1:0]            counter_count;
  logic [RECORD_BITS-1:0]          record_response_word;

  // ring chain and scan chain
  logic [5:0]                      chain_valid;
  logic [5:0][RING_BITS-1:0]       chain_data;
  logic [4:0][4:0]                 scan_chain;

  // ingress
  assign cycle_lost = (|in_lost) | issue_lost;

  bfe_ingress #(
    .HANDLES (HANDLES)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (ingress_core_rst),
    .port_rst         (core_rst_port),
    .slices_in_reset  (core_rst_slices),
    .scan_en          (scan_en),
    .pr_valid         (pr_valid),
    .pr_ready         (pr_ready),
    .pr_bitstring     (pr_bitstring),
    .pr_set           (pr_set),
    .pr_entropy       (pr_entropy),
    .pr_handle        (pr_handle),
    .slice_credit     (in_credit),
    .handle_returned  (handle_returned),
    .cycle_lost       (cycle_lost),
    .in_valid         (in_valid),
    .in_buffer        (in_buffer),
    .in_bitstring     (in_bitstring),
    .in_set           (in_set),
    .in_select        (in_select),
    .in_handle        (in_handle),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address[5:0]),
    .table_write_data (table_write_data),
    .reach_done       (reach_done),
    .reach_read_data  (reach_read_data)
  );

  bfe_handle_queue #(
    .DEPTH (HANDLES)
  ) u_handle_queue (
    .clk         (core_clk),
    .rst         (ingress_core_rst),
    .push        (in_valid),
    .push_handle (in_handle),
    .pop         (handle_pop),
    .head_handle (head_handle),
    .returned    (handle_returned)
  );

  // transport registers, the same for every slice so that all four see one latency
  for (genvar s = 0; s < 4; s++) begin : g_transport
    assign issue_strip[s] = {in_select, in_set, in_bitstring[s*QUARTER_BITS +: QUARTER_BITS], in_buffer, in_valid};
    assign {slice_in_select[s], slice_in_set[s], slice_in_quarter[s]} = issue_slice[s][ISSUE_BITS-1:2];
    assign {slice_in_buffer[s], slice_in_valid[s]} = issue_slice[s][1:0];

    assign done_slice[s] = {slice_acc_touched[s], slice_acc_done_buffer[s], slice_acc_done[s]};
    assign {acc_touched[s], acc_done_buffer[s], acc_done[s]} = done_strip[s];

    assign read_strip[s] = {rd_neighbor, rd_buffer, rd_last, rd_valid};
    assign {slice_acc_rd_neighbor[s], slice_acc_rd_buffer[s]} = read_slice[s][READ_BITS-1:2];
    assign {slice_acc_release[s], slice_acc_rd_valid[s]} = read_slice[s][1:0];
  end

  bfe_transport #(
    .WIDTH (ISSUE_BITS),
    .FLAGS (1)
  ) u_issue_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (issue_strip),
    .data_out (issue_slice)
  );

  bfe_transport #(
    .WIDTH (1),
    .FLAGS (1)
  ) u_credit_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (slice_in_credit),
    .data_out (in_credit)
  );

  bfe_transport #(
    .WIDTH (1),
    .FLAGS (1)
  ) u_lost_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (slice_in_lost),
    .data_out (in_lost)
  );

  bfe_transport #(
    .WIDTH (DONE_BITS),
    .FLAGS (1)
  ) u_done_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (done_slice),
    .data_out (done_strip)
  );

  bfe_transport #(
    .WIDTH (READ_BITS),
    .FLAGS (2)
  ) u_read_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (read_strip),
    .data_out (read_slice)
  );

  bfe_transport #(
    .WIDTH (QUARTER_BITS),
    .FLAGS (0)
  ) u_data_transport [3:0] (
    .clk      (core_clk),
    .rst      (slice_core_rst),
    .scan_en  (scan_en),
    .data_in  (slice_acc_rd_data),
    .data_out (acc_rd_data)
  );

  // slices
  bfe_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst           (slice_core_rst[0]),
    .ring_clk           (ring_clk),
    .ring_rst           (slice_ring_rst[0]),
    .in_valid           (slice_in_valid[0]),
    .in_buffer          (slice_in_buffer[0]),
    .in_quarter         (slice_in_quarter[0]),
    .in_set             (slice_in_set[0]),
    .in_select          (slice_in_select[0]),
    .in_credit          (slice_in_credit[0]),
    .in_lost            (slice_in_lost[0]),
    .acc_done           (slice_acc_done[0]),
    .acc_done_buffer    (slice_acc_done_buffer[0]),
    .acc_touched        (slice_acc_touched[0]),
    .acc_rd_valid       (slice_acc_rd_valid[0]),
    .acc_rd_buffer      (slice_acc_rd_buffer[0]),
    .acc_rd_neighbor    (slice_acc_rd_neighbor[0]),
    .acc_release        (slice_acc_release[0]),
    .acc_release_buffer (slice_acc_rd_buffer[0]),
    .acc_rd_data        (slice_acc_rd_data[0]),
    .ring_in_valid      (chain_valid[1]),
    .ring_in_data       (chain_data[1]),
    .ring_out_valid     (chain_valid[2]),
    .ring_out_data      (chain_data[2]),
    .node_id            (2'd0),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  bfe_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst           (slice_core_rst[1]),
    .ring_clk           (ring_clk),
    .ring_rst           (slice_ring_rst[1]),
    .in_valid           (slice_in_valid[1]),
    .in_buffer          (slice_in_buffer[1]),
    .in_quarter         (slice_in_quarter[1]),
    .in_set             (slice_in_set[1]),
    .in_select          (slice_in_select[1]),
    .in_credit          (slice_in_credit[1]),
    .in_lost            (slice_in_lost[1]),
    .acc_done           (slice_acc_done[1]),
    .acc_done_buffer    (slice_acc_done_buffer[1]),
    .acc_touched        (slice_acc_touched[1]),
    .acc_rd_valid       (slice_acc_rd_valid[1]),
    .acc_rd_buffer      (slice_acc_rd_buffer[1]),
    .acc_rd_neighbor    (slice_acc_rd_neighbor[1]),
    .acc_release        (slice_acc_release[1]),
    .acc_release_buffer (slice_acc_rd_buffer[1]),
    .acc_rd_data        (slice_acc_rd_data[1]),
    .ring_in_valid      (chain_valid[2]),
    .ring_in_data       (chain_data[2]),
    .ring_out_valid     (chain_valid[3]),
    .ring_out_data      (chain_data[3]),
    .node_id            (2'd1),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  bfe_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst           (slice_core_rst[2]),
    .ring_clk           (ring_clk),
    .ring_rst           (slice_ring_rst[2]),
    .in_valid           (slice_in_valid[2]),
    .in_buffer          (slice_in_buffer[2]),
    .in_quarter         (slice_in_quarter[2]),
    .in_set             (slice_in_set[2]),
    .in_select          (slice_in_select[2]),
    .in_credit          (slice_in_credit[2]),
    .in_lost            (slice_in_lost[2]),
    .acc_done           (slice_acc_done[2]),
    .acc_done_buffer    (slice_acc_done_buffer[2]),
    .acc_touched        (slice_acc_touched[2]),
    .acc_rd_valid       (slice_acc_rd_valid[2]),
    .acc_rd_buffer      (slice_acc_rd_buffer[2]),
    .acc_rd_neighbor    (slice_acc_rd_neighbor[2]),
    .acc_release        (slice_acc_release[2]),
    .acc_release_buffer (slice_acc_rd_buffer[2]),
    .acc_rd_data        (slice_acc_rd_data[2]),
    .ring_in_valid      (chain_valid[3]),
    .ring_in_data       (chain_data[3]),
    .ring_out_valid     (chain_valid[4]),
    .ring_out_data      (chain_data[4]),
    .node_id            (2'd2),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  bfe_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst           (slice_core_rst[3]),
    .ring_clk           (ring_clk),
    .ring_rst           (slice_ring_rst[3]),
    .in_valid           (slice_in_valid[3]),
    .in_buffer          (slice_in_buffer[3]),
    .in_quarter         (slice_in_quarter[3]),
    .in_set             (slice_in_set[3]),
    .in_select          (slice_in_select[3]),
    .in_credit          (slice_in_credit[3]),
    .in_lost            (slice_in_lost[3]),
    .acc_done           (slice_acc_done[3]),
    .acc_done_buffer    (slice_acc_done_buffer[3]),
    .acc_touched        (slice_acc_touched[3]),
    .acc_rd_valid       (slice_acc_rd_valid[3]),
    .acc_rd_buffer      (slice_acc_rd_buffer[3]),
    .acc_rd_neighbor    (slice_acc_rd_neighbor[3]),
    .acc_release        (slice_acc_release[3]),
    .acc_release_buffer (slice_acc_rd_buffer[3]),
    .acc_rd_data        (slice_acc_rd_data[3]),
    .ring_in_valid      (chain_valid[4]),
    .ring_in_data       (chain_data[4]),
    .ring_out_valid     (chain_valid[5]),
    .ring_out_data      (chain_data[5]),
    .node_id            (2'd3),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  // emission
  bfe_union u_union (
    .clk             (core_clk),
    .rst             (emission_core_rst),
    .scan_en         (scan_en),
    .done            (acc_done),
    .done_buffer     (acc_done_buffer),
    .touched         (acc_touched),
    .take            (take),
    .take_map        (take_map),
    .emptied_groups  (emptied_groups),
    .released        (rd_last),
    .released_buffer (rd_buffer),
    .union_map       (union_map),
    .summary         (summary),
    .complete        (complete)
  );

  bfe_find_next u_find_next (
    .clk            (core_clk),
    .rst            (emission_core_rst),
    .union_map      (union_map),
    .summary        (summary),
    .complete       (complete),
    .space          (queue_space),
    .hold           (record_hold),
    .issue          (read_issue),
    .issue_lost     (issue_lost),
    .take           (take),
    .take_map       (take_map),
    .emptied_groups (emptied_groups),
    .rd_valid       (rd_valid),
    .rd_drop        (rd_drop),
    .rd_last        (rd_last),
    .rd_buffer      (rd_buffer),
    .rd_neighbor    (rd_neighbor)
  );

  bfe_emission u_emission (
    .clk               (core_clk),
    .rst               (emission_core_rst),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_drop           (rd_drop),
    .rd_last           (rd_last),
    .rd_neighbor       (rd_neighbor),
    .slice_data        (acc_rd_data),
    .head_handle       (head_handle),
    .handle_pop        (handle_pop),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_select      (record_select),
    .table_address     (table_address[NEIGHBOR_BITS-1:0]),
    .table_write_data  (table_write_data[RECORD_BITS-1:0]),
    .record_hold       (record_hold),
    .record_done       (record_done),
    .record_read_data  (record_read_data),
    .capture_valid     (capture_valid),
    .capture_drop      (capture_drop),
    .capture_last      (capture_last),
    .capture_neighbor  (capture_neighbor),
    .capture_bitstring (capture_bitstring),
    .capture_record    (capture_record),
    .capture_handle    (capture_handle)
  );

  bfe_replica_queue u_replica_queue (
    .clk            (core_clk),
    .rst            (emission_core_rst),
    .port_rst       (core_rst_port),
    .scan_en        (scan_en),
    .reserve        (read_issue),
    .space          (queue_space),
    .push           (capture_valid),
    .push_drop      (capture_drop),
    .push_last      (capture_last),
    .push_neighbor  (capture_neighbor),
    .push_bitstring (capture_bitstring),
    .push_record    (capture_record),
    .push_handle    (capture_handle),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_ready),
    .rp_neighbor    (rp_neighbor),
    .rp_bitstring   (rp_bitstring),
    .rp_record      (rp_record),
    .rp_handle      (rp_handle),
    .rp_last        (rp_last),
    .rp_drop        (rp_drop)
  );

  // configuration ring
  bfe_ring_port u_ring_port (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .port_rst        (ring_rst_port),
    .slices_in_reset (ring_rst_slices),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_data   (chain_data[5])
  );

  bfe_ring_node #(
    .TOP_NODE (1'b1)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_clk         (core_clk),
    .core_rst         (ingress_core_rst),
    .node             (NODE_TOP),
    .ring_in_valid    (chain_valid[0]),
    .ring_in_data     (chain_data[0]),
    .ring_out_valid   (chain_valid[1]),
    .ring_out_data    (chain_data[1]),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // drop counter at table 1, address 256, which takes neither strip's table port
  assign counter_access = table_request & table_select & table_address[8];
  assign record_select = table_select & ~table_address[8];

  bfe_drop_counter u_drop_counter (
    .clk        (core_clk),
    .rst        (counter_core_rst),
    .rp_valid   (rp_valid),
    .rp_ready   (rp_ready),
    .rp_drop    (rp_drop),
    .access     (counter_access),
    .write      (table_write),
    .write_data (table_write_data[2*RING_BITS-1:RING_BITS]),
    .done       (counter_done),
    .count      (counter_count)
  );

  // the count returns as chunk 1 of a record word
  assign record_response_word = counter_done ? {counter_count, record_read_data[RING_BITS-1:0]} : record_read_data;

  // the egress record's response crosses from the emission strip to the node through a transport register,
  // which keeps the node's word and chunk select off the long wire
  bfe_transport #(
    .WIDTH (RECORD_BITS + 1),
    .FLAGS (1)
  ) u_record_transport (
    .clk      (core_clk),
    .rst      (emission_core_rst),
    .scan_en  (scan_en),
    .data_in  ({record_response_word, record_done | counter_done}),
    .data_out ({record_response_data, record_response_done})
  );

  assign table_done = reach_done | record_response_done;
  assign table_read_data = record_response_done ? BITSTRING_BITS'(record_response_data) : reach_read_data;

  // scan, the top's own segment is stitched in by the flow
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

endmodule
