module bfe_ingress
  import bfe_pkg::*;
#(
  parameter int HANDLES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      slices_in_reset,
  input  logic                      scan_en,

  // parser
  input  logic                      pr_valid,
  output logic                      pr_ready,
  input  logic [BITSTRING_BITS-1:0] pr_bitstring,
  input  logic [SET_BITS-1:0]       pr_set,
  input  logic [ENTROPY_BITS-1:0]   pr_entropy,
  input  logic [HANDLE_BITS-1:0]    pr_handle,

  // credits of the slices and the handle queue
  input  logic [3:0]                slice_credit,
  input  logic                      handle_returned,

  // a lookup or emission cycle taken by a table command
  input  logic                      cycle_lost,

  // issue register, to the slices and the handle queue
  output logic                      in_valid,
  output logic                      in_buffer,
  output logic [BITSTRING_BITS-1:0] in_bitstring,
  output logic [SET_BITS-1:0]       in_set,
  output logic [SELECT_BITS-1:0]    in_select,
  output logic [HANDLE_BITS-1:0]    in_handle,

  // ring access to the reachability mask
  input  logic                      table_request,
  input  logic                      table_write,
  input  logic                      table_select,
  input  logic [5:0]                table_address,
  input  logic [BITSTRING_BITS-1:0] table_write_data,
  output logic                      reach_done,
  output logic [BITSTRING_BITS-1:0] reach_read_data
);

  function automatic logic [15:0] entropy_hash(input logic [ENTROPY_BITS-1:0] entropy);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = ENTROPY_BITS - 1; i >= 0; i--) begin
      if (crc[15] ^ entropy[i])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // base-4 digits all weigh 1 mod 3, so the residue is a tree of small mod-3 adders
  function automatic logic [1:0] residue3(input logic [15:0] value);
    logic [7:0][1:0] digit;
    logic [3:0][1:0] pair;
    for (int i = 0; i < 8; i++)
      digit[i] = (value[2*i +: 2] == 2'd3) ? 2'd0 : value[2*i +: 2];
    for (int i = 0; i < 4; i++)
      pair[i] = add3(digit[2*i], digit[2*i + 1]);
    return add3(add3(pair[0], pair[1]), add3(pair[2], pair[3]));
  endfunction

  localparam int PACE_CYCLES = STEPS - 3;
  localparam int HANDLE_COUNT_BITS = $clog2(HANDLES + 1);

  logic                      input_valid;
  logic [BITSTRING_BITS-1:0] input_bitstring;
  logic [SET_BITS-1:0]       input_set;
  logic [ENTROPY_BITS-1:0]   input_entropy;
  logic [HANDLE_BITS-1:0]    input_handle;
  logic                      input_clk;

  logic                      accepted;
  logic [STEP_BITS-1:0]      pace;
  logic                      lag;
  logic                      lag_taken;
  logic                      ring_request;
  logic                      ring_write;
  logic [5:0]                ring_address;
  logic                      ring_want;
  logic                      ring_pending;
  logic                      ring_access;
  logic                      read_go;
  logic                      lookup_valid;
  logic [15:0]               hash;
  logic [BITSTRING_BITS-1:0] reach_word;

  logic                      mask_valid;
  logic [BITSTRING_BITS-1:0] mask_word;
  logic [BITSTRING_BITS-1:0] mask_bitstring;
  logic [SET_BITS-1:0]       mask_set;
  logic [HANDLE_BITS-1:0]    mask_handle;
  logic [SELECT_BITS-1:0]    mask_select;
  logic                      mask_clk;

  logic [3:0][1:0]           credit;
  logic                      credit_ok;
  logic                      issue;
  logic                      next_buffer;
  logic                      issue_clk;

  logic [HANDLE_COUNT_BITS-1:0] handle_credit;

  logic                      ring_access_q;
  logic                      ring_data_clk;

  // input register
  // pr_ready stays low for 64 / LANES - 1 cycles after an accept, which paces the engine at its conflict-free
  // rate, and for one more cycle for each lookup or emission cycle that a table command took, so that the
  // packets behind it wait at the port rather than in the engine
  assign lag_taken = lag & (pace == '0) & ~accepted & ~(pr_valid & pr_ready);

  always_ff @(posedge clk)
    if (port_rst)
      pr_ready <= 1'b0;
    else
      pr_ready <= ~(pr_valid & pr_ready) & ~accepted & (pace == '0) & ~lag & (~input_valid | read_go) & ~slices_in_reset;

  always_ff @(posedge clk)
    if (rst) begin
      accepted <= 1'b0;
      pace <= '0;
      lag <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      accepted <= pr_valid & pr_ready;
      pace <= accepted ? STEP_BITS'(PACE_CYCLES) : pace - STEP_BITS'(pace != '0);
      lag <= cycle_lost | (lag & ~lag_taken);
      input_valid <= (pr_valid & pr_ready) | (input_valid & ~read_go);
    end

  bfe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pr_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_bitstring <= pr_bitstring;
    input_set <= pr_set;
    input_entropy <= pr_entropy;
    input_handle <= pr_handle;
  end

  // reach-mask read and hash
  // pr_ready is low in the cycle before a read and the mask register loads in the cycle after it, so the
  // input register still holds the packet when its fields move to the mask register
  assign read_go = input_valid & ~lookup_valid & (~mask_valid | issue);

  // the node's request and its address are registered here, wherever the node is placed, and the node holds
  // the write word until table_done
  always_ff @(posedge clk)
    if (rst)
      ring_request <= 1'b0;
    else
      ring_request <= table_request & ~table_select;

  always_ff @(posedge clk)
    if (table_request) begin
      ring_write <= table_write;
      ring_address <= table_address;
    end

  // a ring command takes the port in a cycle without a read, at most one cycle late because reads are
  // never back to back
  assign ring_want = ring_pending | ring_request;
  assign ring_access = ring_want & ~read_go;

  always_ff @(posedge clk)
    if (rst)
      ring_pending <= 1'b0;
    else
      ring_pending <= ring_want & read_go;

  bfe_reach_mask_ram u_reach_mask (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_go | ring_access),
    .write      (ring_access & ring_write),
    .address    (ring_access ? ring_address : {1'b0, input_set}),
    .write_data (table_write_data),
    .read_data  (reach_word)
  );

  always_ff @(posedge clk)
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= read_go;

  always_ff @(posedge clk)
    hash <= entropy_hash(input_entropy);

  // mask register
  always_ff @(posedge clk)
    if (rst)
      mask_valid <= 1'b0;
    else
      mask_valid <= lookup_valid | (mask_valid & ~issue);

  bfe_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_word <= reach_word;
    mask_bitstring <= input_bitstring;
    mask_set <= input_set;
    mask_handle <= input_handle;
    mask_select <= {hash[1:0], residue3(hash), 1'b0, hash[0]};
  end

  // credits, two per slice
  always_comb begin
    credit_ok = 1'b1;
    for (int s = 0; s < 4; s++)
      credit_ok = credit_ok & (credit[s] != 2'd0);
  end

  assign issue = mask_valid & credit_ok & (handle_credit != '0);

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (rst)
        credit[s] <= 2'd2;
      else
        credit[s] <= credit[s] - {1'b0, issue} + {1'b0, slice_credit[s]};

  // one credit for each entry of the handle queue
  always_ff @(posedge clk)
    if (rst)
      handle_credit <= HANDLE_COUNT_BITS'(HANDLES);
    else
      handle_credit <= handle_credit - HANDLE_COUNT_BITS'(issue) + HANDLE_COUNT_BITS'(handle_returned);

  // issue register
  always_ff @(posedge clk)
    if (rst) begin
      in_valid <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      in_valid <= issue;
      next_buffer <= next_buffer ^ issue;
    end

  bfe_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    in_buffer <= next_buffer;
    in_bitstring <= mask_bitstring & mask_word;
    in_set <= mask_set;
    in_select <= mask_select;
    in_handle <= mask_handle;
  end

  // ring read data
  always_ff @(posedge clk)
    if (rst) begin
      ring_access_q <= 1'b0;
      reach_done <= 1'b0;
    end else begin
      ring_access_q <= ring_access;
      reach_done <= ring_access_q;
    end

  bfe_clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      (ring_access_q),
    .test_enable (scan_en),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk)
    reach_read_data <= reach_word;

endmodule
