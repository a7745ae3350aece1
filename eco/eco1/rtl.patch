diff --git a/rtl/bfe_drop_counter.sv b/rtl/bfe_drop_counter.sv
new file mode 100644
index 0000000..f2af061
--- /dev/null
+++ b/rtl/bfe_drop_counter.sv
@@ -0,0 +1,39 @@
+module bfe_drop_counter (
+  input  logic        clk,
+  input  logic        rst,
+
+  // replica port
+  input  logic        rp_valid,
+  input  logic        rp_ready,
+  input  logic        rp_drop,
+
+  // access from ring node 0
+  input  logic        access,
+  input  logic        write,
+  input  logic [31:0] write_data,
+  output logic        done,
+  output logic [31:0] count
+);
+
+  logic drop_taken;
+
+  // rp_valid is low throughout a core reset, so this register needs no reset of its own
+  always_ff @(posedge clk)
+    drop_taken <= rp_valid & rp_ready & rp_drop;
+
+  // a write wins over the drop counted at the same edge
+  always_ff @(posedge clk)
+    if (rst)
+      count <= '0;
+    else if (access && write)
+      count <= write_data;
+    else if (drop_taken && count != '1)
+      count <= count + 1'b1;
+
+  always_ff @(posedge clk)
+    if (rst)
+      done <= 1'b0;
+    else
+      done <= access;
+
+endmodule
diff --git a/rtl/bfe_ring_ring_side.sv b/rtl/bfe_ring_ring_side.sv
index 5cbdfef..41bd7cf 100644
--- a/rtl/bfe_ring_ring_side.sv
+++ b/rtl/bfe_ring_ring_side.sv
@@ -113,7 +113,11 @@ module bfe_ring_ring_side
   if (TOP_NODE) begin : g_top_range
     logic highest_chunk;
 
-    assign range_ok = command_select ? command_address[10:8] == '0 && command_chunk[2:1] == '0
+    logic counter_address;
+
+    // the drop counter, table 1 address 256 chunk 1, is never staged since chunk 1 is a record's highest
+    assign counter_address = command_address == 11'd256 && command_chunk == 3'd1;
+    assign range_ok = command_select ? command_address[10:8] == '0 && command_chunk[2:1] == '0 || counter_address
                                      : command_address[10:5] == '0;
     assign highest_chunk = command_select ? command_chunk[0] : command_chunk == 3'd7;
     assign stage_write = command_write & ~highest_chunk;
diff --git a/rtl/bfe_top.sv b/rtl/bfe_top.sv
index 43de2ee..d7ddb81 100644
--- a/rtl/bfe_top.sv
+++ b/rtl/bfe_top.sv
@@ -46,6 +46,7 @@ module bfe_top
   logic       ingress_core_rst;
   logic       emission_core_rst;
   logic [3:0] slice_core_rst;
+  logic       counter_core_rst;
   logic       core_rst_slices;
   logic       ring_rst_sync_n;
   logic       ring_rst_port;
@@ -59,13 +60,14 @@ module bfe_top
     .rst_n     (core_rst_sync_n)
   );
 
-  // the second flop has a copy for each strip and for each slice, so that every copy can sit next to the
+  // the second flop has a copy for each strip, each slice and the drop counter, so that every copy can sit next to the
   // logic it clears
   always_ff @(posedge core_clk) begin
     core_rst_port <= ~core_rst_sync_n;
     ingress_core_rst <= core_rst_port;
     emission_core_rst <= core_rst_port;
     slice_core_rst <= {4{core_rst_port}};
+    counter_core_rst <= core_rst_port;
     core_rst_slices <= ingress_core_rst;
   end
 
@@ -171,6 +173,11 @@ module bfe_top
   logic [RECORD_BITS-1:0]          record_read_data;
   logic                            record_response_done;
   logic [RECORD_BITS-1:0]          record_response_data;
+  logic                            record_select;
+  logic                            counter_access;
+  logic                            counter_done;
+  logic [RING_BITS-1:0]            counter_count;
+  logic [RECORD_BITS-1:0]          record_response_word;
 
   // ring chain and scan chain
   logic [5:0]                      chain_valid;
@@ -461,7 +468,7 @@ module bfe_top
     .handle_pop        (handle_pop),
     .table_request     (table_request),
     .table_write       (table_write),
-    .table_select      (table_select),
+    .table_select      (record_select),
     .table_address     (table_address[NEIGHBOR_BITS-1:0]),
     .table_write_data  (table_write_data[RECORD_BITS-1:0]),
     .record_hold       (record_hold),
@@ -538,6 +545,26 @@ module bfe_top
     .table_read_data  (table_read_data)
   );
 
+  // drop counter at table 1, address 256, which takes neither strip's table port
+  assign counter_access = table_request & table_select & table_address[8];
+  assign record_select = table_select & ~table_address[8];
+
+  bfe_drop_counter u_drop_counter (
+    .clk        (core_clk),
+    .rst        (counter_core_rst),
+    .rp_valid   (rp_valid),
+    .rp_ready   (rp_ready),
+    .rp_drop    (rp_drop),
+    .access     (counter_access),
+    .write      (table_write),
+    .write_data (table_write_data[2*RING_BITS-1:RING_BITS]),
+    .done       (counter_done),
+    .count      (counter_count)
+  );
+
+  // the count returns as chunk 1 of a record word
+  assign record_response_word = counter_done ? {counter_count, record_read_data[RING_BITS-1:0]} : record_read_data;
+
   // the egress record's response crosses from the emission strip to the node through a transport register,
   // which keeps the node's word and chunk select off the long wire
   bfe_transport #(
@@ -547,7 +574,7 @@ module bfe_top
     .clk      (core_clk),
     .rst      (emission_core_rst),
     .scan_en  (scan_en),
-    .data_in  ({record_read_data, record_done}),
+    .data_in  ({record_response_word, record_done | counter_done}),
     .data_out ({record_response_data, record_response_done})
   );
 
