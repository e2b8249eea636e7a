diff -ru a/rtl/entry_extractor.sv b/rtl/entry_extractor.sv
--- a/rtl/entry_extractor.sv	2026-12-24 09:42:37.710744463 +0000
+++ b/rtl/entry_extractor.sv	2026-12-24 10:45:02.094648936 +0000
@@ -25,6 +25,8 @@
   output flag_t                      reuse_flag,
   output logic                       command_pulse,
   output logic                       untracked_pulse,
+  output logic [1:0]                 taken_valid,       // a slot taken one and two edges ago
+  output logic [1:0][7:0]            taken_slot,
 
   // FIRST INSERTS AND LIST POINTERS, STAGE 5
   output logic                       push_valid,
@@ -133,6 +135,9 @@
     queue5  <= queue4;
   end
 
+  assign taken_valid = {tracked5, tracked4};
+  assign taken_slot  = {slot5, slot4};
+
   // ENTRY FIELDS
   logic [15:0]  command_id;
   logic [1:0]   transfer_type;
diff -ru a/rtl/list_tracker.sv b/rtl/list_tracker.sv
--- a/rtl/list_tracker.sv	2026-12-24 09:42:37.710944428 +0000
+++ b/rtl/list_tracker.sv	2026-12-24 10:45:02.096284402 +0000
@@ -73,6 +73,7 @@
   logic [ENTRIES-1:0]         release_mask;
   logic [ENTRIES-1:0]         reuse_free_mask;
   logic [ENTRIES-1:0]         drop_free_mask;
+  logic [ENTRIES-1:0]         late_free_mask;
   match_entry_t [ENTRIES-1:0] entries;
   logic [ENTRIES-1:0]         advance_mask;
 
@@ -103,6 +104,7 @@
     .update_offset       (update_offset),
     .update_walked       (update_walked),
     .free_mask           (free_mask),
+    .late_free_mask      (late_free_mask),
     .entries             (entries),
     .advance_mask        (advance_mask),
     .used                (match_entries_used)
@@ -140,6 +142,7 @@
   logic        lost_stale;
   logic        alias_pulse;
   logic        buffer_full_pulse;
+  logic [ENTRIES-1:0] advanced;
 
   tag_table u_tag_table (
     .clock             (clock),
@@ -150,6 +153,7 @@
     .read_tracked      (read_tracked),
     .read_record       (read_record),
     .advance_mask      (advance_mask),
+    .advanced          (advanced),
     .lookup_valid      (tag_lookup_valid),
     .lookup_tag        (tag_lookup_tag),
     .lookup_last       (tag_lookup_last),
@@ -251,6 +255,8 @@
   flag_t        reuse_flag;
   logic         new_command;
   logic         untracked_pulse;
+  logic [1:0]       taken_valid;
+  logic [1:0][7:0]  taken_slot;
 
   entry_extractor #(
     .ENTRIES (ENTRIES)
@@ -270,6 +276,8 @@
     .reuse_flag      (reuse_flag),
     .command_pulse   (new_command),
     .untracked_pulse (untracked_pulse),
+    .taken_valid     (taken_valid),
+    .taken_slot      (taken_slot),
     .push_valid      (extract_push_valid),
     .push_beat       (extract_push_beat),
     .alloc_valid     (extract_alloc_valid),
@@ -445,6 +453,25 @@
     next_stored <= write_late ? address_write_data : stored_read ? table_data : stored_data;
   end
 
+  // LATE FREES
+  // Entries taken, or given a new span, at the last edge are freed at this
+  // one in two cases. A walked Segment descriptor moved its own entry onto
+  // the next segment, and the segment's second page found no free entry: a
+  // segment is tracked whole or not at all, and the refusal is the only
+  // ARRAY_FULL of that edge. Or a new command took the slot of those entries
+  // one or two edges before: an old command's chain pointer or Segment
+  // descriptor was walked ahead of that free, and its stage-6 result took
+  // them at the free's own edge or one later. A new command's own entries
+  // come three edges after it takes its slot. Every entry taken at an edge
+  // comes with an address write at that edge, so the write buffer holds
+  // their slot.
+  logic late_free;
+
+  assign late_free      = event_pulse[REASON_ARRAY_FULL]
+                        | (taken_valid[0] & (waiting_slot == taken_slot[0]))
+                        | (taken_valid[1] & (waiting_slot == taken_slot[1]));
+  assign late_free_mask = advanced & {ENTRIES{late_free}};
+
   // REFUSED LIST FETCHES
   // The tag table reports an alias or a full write buffer one edge after the
   // read, so the command of the read's entry is kept for that edge.
diff -ru a/rtl/match_array.sv b/rtl/match_array.sv
--- a/rtl/match_array.sv	2026-12-24 09:42:37.711028576 +0000
+++ b/rtl/match_array.sv	2026-12-24 09:42:45.963914989 +0000
@@ -36,6 +36,7 @@
   input  logic [9:0]                 update_walked,
 
   input  logic [ENTRIES-1:0]         free_mask,
+  input  logic [ENTRIES-1:0]         late_free_mask, // taken at the last edge and freed now
 
   // STATE
   output match_entry_t [ENTRIES-1:0] entries,
@@ -238,7 +239,11 @@
         valid      <= 1'b0;
         generation <= '0;
       end else begin
-        if (alloc_here) begin
+        // An entry is never taken at the edge after it was taken, so the
+        // late free comes first.
+        if (late_free_mask[i]) begin
+          valid <= 1'b0;
+        end else if (alloc_here) begin
           valid <= 1'b1;
         end else if (free_mask[i]) begin
           valid <= 1'b0;
diff -ru a/rtl/tag_table.sv b/rtl/tag_table.sv
--- a/rtl/tag_table.sv	2026-12-24 09:42:37.711531960 +0000
+++ b/rtl/tag_table.sv	2026-12-24 09:42:45.962870070 +0000
@@ -14,6 +14,7 @@
 
   // MATCH ENTRIES WHOSE GENERATION CHANGES AT THIS EDGE
   input  logic [MATCH_ENTRIES-1:0] advance_mask,
+  output logic [MATCH_ENTRIES-1:0] advanced,      // changed at the last edge
 
   // COMPLETION SIDE, AT THE PORT REGISTER
   input  logic        lookup_valid,
@@ -194,6 +195,8 @@
 
   assign read_list = (read_record.kind == FETCH_PRP) | (read_record.kind == FETCH_SGL);
 
+  assign advanced = advance_late;
+
   always_ff @(posedge clock) begin
     if (reset) begin
       advance_late <= '0;
