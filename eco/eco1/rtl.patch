--- a/rtl/chain_walker.sv
+++ b/rtl/chain_walker.sv
@@ -223,7 +223,20 @@
   assign context_slot = entries[record.entry].slot;
 
   // Beats that may hold a chain pointer or segment descriptor read the slot's
-  // next address at stage 4.
+  // next address at stage 4, but only for a live entry of the beat's
+  // generation: a stale beat must not take the table port from a waiting
+  // write, nor read a slot that its entry has left.
+  // The entry field is wider than the array needs; its upper bits are 0.
+  localparam int ENTRY_BITS = $clog2(ENTRIES);
+
+  logic [ENTRY_BITS-1:0] live_index3;
+  logic                  read_live3;
+
+  assign live_index3 = current3.entry[ENTRY_BITS-1:0];
+  assign read_live3  = entries[live_index3].valid
+                     & (entries[live_index3].generation == current3.generation)
+                     & ~current3.stale;
+
   logic [9:0]  beat3_qword;
   logic [13:0] beat3_bytes_left;
   logic [7:0]  chain_lane3;
@@ -247,7 +260,7 @@
     if (reset) begin
       next_read <= 1'b0;
     end else begin
-      next_read <= beat3_valid
+      next_read <= beat3_valid & read_live3
                  & (((current3.kind == FETCH_PRP) & (|chain_lane3))
                   | ((current3.kind == FETCH_SGL) & (|segment_lane3)));
     end
