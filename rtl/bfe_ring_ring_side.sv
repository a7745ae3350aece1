module bfe_ring_ring_side
  import bfe_pkg::*;
#(
  parameter bit TOP_NODE = 1'b0,
  parameter int WORD_BITS = TOP_NODE ? 256 : 34
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 core_rst,
  input  logic [2:0]           node,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  output logic                 command_request,
  output logic                 command_write,
  output logic                 command_select,
  output logic [10:0]          command_address,
  output logic [2:0]           command_chunk,
  output logic [WORD_BITS-1:0] command_word,
  input  logic                 response_acknowledge,
  input  logic [RING_BITS-1:0] response_data,
  input  logic [1:0]           response_count
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_HOLD,
    STATE_REQUEST,
    STATE_TAIL
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   expect_data;
  logic                   forward_data;
  logic [1:0]             command_count;
  logic [RING_BITS-1:0]   command_data;

  logic                   core_in_reset;
  logic                   crossing_clear;
  logic                   acknowledge_seen;

  logic                   header_word;
  logic                   data_word;
  logic                   header_for_node;
  logic                   take_header;
  logic                   forward_word;

  logic                   range_ok;
  logic                   stage_write;
  logic                   respond;
  logic                   respond_stage;
  logic                   respond_done;
  logic                   refuse_range;
  logic                   refuse_reset;
  logic                   raise_request;
  logic [1:0]             response_status;
  logic [1:0]             header_count;
  logic [RING_BITS-1:0]   response_header;

  // other domain's reset and acknowledge
  // the flag's synchronizer has no reset of its own, so it follows the core reset through a ring reset
  bfe_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  assign crossing_clear = ring_rst | core_in_reset;

  bfe_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst      (crossing_clear),
    .async_in (response_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // framing
  assign header_word = ring_in_valid & ~expect_data;
  assign data_word = ring_in_valid & expect_data;
  assign header_for_node = ~ring_in_data[HDR_RESPONSE] & (ring_in_data[HDR_NODE_LSB +: 3] == node);
  assign take_header = header_word & header_for_node & (state == STATE_IDLE);
  assign forward_word = header_word ? ~header_for_node : data_word & forward_data;

  always_ff @(posedge ring_clk)
    if (ring_rst)
      expect_data <= 1'b0;
    else
      expect_data <= ring_in_valid & ~expect_data;

  always_ff @(posedge ring_clk)
    if (ring_rst)
      forward_data <= 1'b0;
    else if (header_word)
      forward_data <= ~header_for_node;

  // command header
  always_ff @(posedge ring_clk)
    if (take_header) begin
      command_write <= ring_in_data[HDR_WRITE];
      command_select <= ring_in_data[HDR_TABLE];
      command_address <= ring_in_data[HDR_ADDR_LSB +: 11];
      command_chunk <= ring_in_data[HDR_CHUNK_LSB +: 3];
      command_count <= ring_in_data[HDR_HIGH_LSB +: 2];
    end

  // range check and staging decision
  if (TOP_NODE) begin : g_top_range
    logic highest_chunk;

    logic counter_address;

    // the drop counter, table 1 address 256 chunk 1, is never staged since chunk 1 is a record's highest
    assign counter_address = command_address == 11'd256 && command_chunk == 3'd1;
    assign range_ok = command_select ? command_address[10:8] == '0 && command_chunk[2:1] == '0 || counter_address
                                     : command_address[10:5] == '0;
    assign highest_chunk = command_select ? command_chunk[0] : command_chunk == 3'd7;
    assign stage_write = command_write & ~highest_chunk;
  end else begin : g_slice_range
    assign range_ok = ~command_select & (command_chunk == '0);
    assign stage_write = 1'b0;
  end

  // command sequence
  always_comb begin
    state_next = state;
    refuse_range = 1'b0;
    refuse_reset = 1'b0;
    respond_stage = 1'b0;
    respond_done = 1'b0;
    raise_request = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (take_header)
          state_next = STATE_DATA;
      end
      STATE_DATA: begin
        if (!ring_in_valid)
          state_next = STATE_IDLE;
        else if (!range_ok)
          refuse_range = 1'b1;
        else if (stage_write)
          respond_stage = 1'b1;
        else if (core_in_reset)
          refuse_reset = 1'b1;
        else
          state_next = STATE_HOLD;
      end
      STATE_HOLD: begin
        if (core_in_reset)
          refuse_reset = 1'b1;
        else if (!acknowledge_seen)
          raise_request = 1'b1;
      end
      // an acknowledge seen together with the flag means the access finished, so it is answered as done
      STATE_REQUEST: begin
        if (acknowledge_seen)
          respond_done = 1'b1;
        else if (core_in_reset)
          refuse_reset = 1'b1;
      end
      STATE_TAIL: begin
        state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
    respond = refuse_range | refuse_reset | respond_stage | respond_done;
    if (respond)
      state_next = STATE_TAIL;
    else if (raise_request)
      state_next = STATE_REQUEST;
  end

  always_ff @(posedge ring_clk)
    if (ring_rst)
      state <= STATE_IDLE;
    else
      state <= state_next;

  // request, cleared by either reset
  always_ff @(posedge ring_clk)
    if (crossing_clear)
      command_request <= 1'b0;
    else if (raise_request)
      command_request <= 1'b1;
    else if (respond_done)
      command_request <= 1'b0;

  // write data, later the response's data word
  always_ff @(posedge ring_clk)
    if (refuse_range || refuse_reset)
      command_data <= '0;
    else if (state == STATE_DATA && ring_in_valid)
      command_data <= ring_in_data;
    else if (respond_done && !command_write)
      command_data <= response_data;

  // staging of lower chunks
  if (TOP_NODE) begin : g_staging
    logic [223:0] staging;

    for (genvar k = 0; k < 7; k++) begin : g_chunk
      always_ff @(posedge ring_clk)
        if (ring_rst)
          staging[32*k +: 32] <= '0;
        else if (respond_stage && command_chunk == k)
          staging[32*k +: 32] <= ring_in_data;
    end

    // a record's chunk 1 lands in bits 63:32, a mask word's chunk 7 in bits 255:224
    assign command_word[255:224] = command_data;
    assign command_word[223:64] = staging[223:64];
    assign command_word[63:32] = command_select ? command_data : staging[63:32];
    assign command_word[31:0] = staging[31:0];
  end else begin : g_entry
    assign command_word = {command_count, command_data};
  end

  // response header
  assign response_status = refuse_range ? STATUS_BAD_ADDRESS : refuse_reset ? STATUS_CORE_RESET : STATUS_OK;
  assign header_count = !TOP_NODE && respond_done && !command_write ? response_count : command_count;
  assign response_header = {1'b1, command_write, node, command_select, command_address, command_chunk, 8'd0,
                            response_status, header_count};

  // output register
  always_ff @(posedge ring_clk)
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= respond | (state == STATE_TAIL) | forward_word;

  always_ff @(posedge ring_clk)
    if (ring_rst)
      ring_out_data <= '0;
    else if (respond)
      ring_out_data <= response_header;
    else if (state == STATE_TAIL)
      ring_out_data <= command_data;
    else if (forward_word)
      ring_out_data <= ring_in_data;
    else
      ring_out_data <= '0;

endmodule
