deliberate test bug: the slice's range check also admits chunk 1, which the slice's release netlist refuses
--- a/rtl/bfe_ring_ring_side.sv
+++ b/rtl/bfe_ring_ring_side.sv
@@ -122,7 +122,7 @@
     assign highest_chunk = command_select ? command_chunk[0] : command_chunk == 3'd7;
     assign stage_write = command_write & ~highest_chunk;
   end else begin : g_slice_range
-    assign range_ok = ~command_select & (command_chunk == '0);
+    assign range_ok = ~command_select & (command_chunk[2:1] == '0);
     assign stage_write = 1'b0;
   end
 
