--- a/tb/woodrush_psd_model_pkg.sv
+++ b/tb/woodrush_psd_model_pkg.sv
@@ -288,6 +288,13 @@
     int        generation;
   endclass
 
+  // MATCH ENTRY CHANGE, AT THE EDGE THAT WRITES IT
+  class entry_change;
+    longint    cycle;
+    bit        valid;
+    int        generation;
+  endclass
+
   // MATCH ENTRY
   class match_entry;
     bit             valid;
@@ -323,6 +330,32 @@
       return (cycle >= slot_from) ? slot_after : slot_before;
     endfunction
 
+    // valid and generation as the table read sees them, oldest change first
+    entry_change    changes [$];
+
+    // A free reaches the block three or six edges after the model makes it, and an
+    // allocation six, so a change is placed by its edge rather than appended.
+    function void change_at(longint cycle, longint oldest);
+      entry_change c = new();
+      int k = changes.size();
+      c.cycle = cycle;
+      c.valid = valid;
+      c.generation = generation;
+      while (k > 0 && changes[k - 1].cycle > cycle)
+        k--;
+      changes.insert(k, c);
+      while (changes.size() > 1 && changes[1].cycle <= oldest)
+        void'(changes.pop_front());
+    endfunction
+
+    function bit live_at(longint cycle, int record_generation);
+      bit live = 0;
+      foreach (changes[k])
+        if (changes[k].cycle <= cycle)
+          live = changes[k].valid && changes[k].generation == record_generation;
+      return live;
+    endfunction
+
     function bit [63:0] first_address();
       return {frame, 12'h0} + 64'(start_byte);
     endfunction
@@ -358,6 +391,13 @@
     int        slot;
   endclass
 
+  // LIST BEAT THAT MAY READ THE NEXT-ADDRESS TABLE
+  class table_request;
+    longint    cycle;                 // edge that registers the read
+    int        entry;
+    int        generation;            // of the beat's tag record
+  endclass
+
   // TIMED EVENT IN THE BLOCK
   class next_event;
     longint    cycle;
@@ -406,7 +446,7 @@
     bit             next_reads [longint];
     bit             table_valid [256];  // kept-address valid flops, in the block's own timing
     next_event      table_clears [$];
-    next_event      read_requests [$];
+    table_request   read_requests [$];
     tag_record      tags [256];
     int             tag_buffer [$];     // tag bits 7:0 of the buffered records, oldest first
     tag_decision    tag_decisions [$];
@@ -477,8 +517,10 @@
       for (int i = 0; i < 256; i++)
         slots[i] = null;
       next_slot = 0;
-      for (int e = 0; e < MATCH_ENTRIES; e++)
+      for (int e = 0; e < MATCH_ENTRIES; e++) begin
         entries[e].valid = 0;
+        entries[e].changes.delete();
+      end
       for (int i = 0; i < 256; i++)
         next_valid[i] = 0;
       next_arrivals.delete();
@@ -740,18 +782,21 @@
       return n;
     endfunction
 
-    function void free(int e);
+    // The walk stage ends an entry at the sixth edge after its beat, and a new command in
+    // the entry's slot at the third.
+    function void free(int e, int delay = 6);
       if (e < 0 || !entries[e].valid)
         return;
       entries[e].valid = 0;
       generation_count++;
       entries[e].generation = generation_count;
+      entries[e].change_at(now + delay, now - 1);
     endfunction
 
-    function void free_command(command_context c);
+    function void free_command(command_context c, int delay = 6);
       for (int e = 0; e < MATCH_ENTRIES; e++)
         if (entries[e].valid && entries[e].command == c)
-          free(e);
+          free(e, delay);
     endfunction
 
     function bit command_tracked(command_context c);
@@ -782,6 +827,7 @@
       entries[e].slot_before = entries[e].slot_at(now + 6);
       entries[e].slot_after = c.slot;
       entries[e].slot_from = now + 6;
+      entries[e].change_at(now + 6, now - 1);
       return e;
     endfunction
 
@@ -840,11 +886,15 @@
       while (table_clears.size() > 0 && table_clears[0].cycle <= now)
         table_valid[table_clears.pop_front().value] = 0;
 
-      // A beat reads the table only for a slot with a kept address that is not the waiting one.
+      // A beat reads the table only while its entry is live with the record's generation, and
+      // only for a slot with a kept address that is not the waiting one. Model generations never
+      // repeat, so the tag table's live flag adds nothing to the compare.
       while (read_requests.size() > 0 && read_requests[0].cycle <= now) begin
-        next_event r = read_requests.pop_front();
-        int slot = entries[r.value].slot_at(now - 1);
-        if (slot >= 0 && table_valid[slot] && !(next_buffer_valid && next_buffer_slot == slot))
+        table_request r = read_requests.pop_front();
+        match_entry m = entries[r.entry];
+        int slot = m.slot_at(now - 1);
+        if (m.live_at(now - 1, r.generation) && slot >= 0 && table_valid[slot] &&
+            !(next_buffer_valid && next_buffer_slot == slot))
           next_reads[now] = 1;
       end
     endfunction
@@ -858,8 +908,8 @@
     endfunction
 
     // Beats of a list fetch that hold qword 511 or a segment descriptor may read the table.
-    function void next_table_read(bit sgl, int e, bit [63:0] first_byte, int data_bytes, int beat,
-                                  bit [511:0] payload);
+    function void next_table_read(bit sgl, int e, int generation, bit [63:0] first_byte,
+                                  int data_bytes, int beat, bit [511:0] payload);
       int left = data_bytes - 64 * beat;
       bit read = 0;
       if (!sgl) begin
@@ -871,9 +921,10 @@
           if (left >= 16 * (d + 1) && payload[128*d+125 +: 3] == 3'b001)
             read = 1;
       if (read) begin
-        next_event r = new();
+        table_request r = new();
         r.cycle = now + 3;
-        r.value = e;
+        r.entry = e;
+        r.generation = generation;
         read_requests.push_back(r);
       end
     endfunction
@@ -936,7 +987,7 @@
 
       // slot allocation
       if (slots[next_slot] != null && command_tracked(slots[next_slot])) begin
-        free_command(slots[next_slot]);
+        free_command(slots[next_slot], 3);
         flag(SLOT_REUSED, slots[next_slot]);
       end
       c = new();
@@ -1302,7 +1353,7 @@
       if (!cpl_active)
         return;
       if (cpl_list)
-        next_table_read(cpl_list_sgl, cpl_record.entry, cpl_first_byte,
+        next_table_read(cpl_list_sgl, cpl_record.entry, cpl_record.generation, cpl_first_byte,
                         (cpl.byte_count < 4 * cpl.dwords) ? cpl.byte_count : 4 * cpl.dwords,
                         cpl_beat, payload);
       if (!cpl_ignore && cpl_record.sq) begin
--- a/tb/woodrush_psd_tb.sv
+++ b/tb/woodrush_psd_tb.sv
@@ -1315,9 +1315,10 @@
   endtask
 
   // A freed command's list beat arrives between the list pointers of two new commands, while
-  // the first pointer waits in the next-address write buffer. The beat's slot has no kept
-  // address, so the beat must not take the table port from the waiting write. The first new
-  // command's Last Segment points back at its own segment and must be found as repeated.
+  // the first pointer waits in the next-address write buffer. The beat's entry is free, so the
+  // beat leaves the table port to the waiting write and the first command keeps its address.
+  // Its Last Segment points back at its own segment, is found as repeated and frees the entry,
+  // so the segment is walked once, at offsets 0 to 0xFFF, and a second read walks nothing.
   task automatic case_stale_table_read(bit [63:0] base);
     core_script s;
     bit [63:0] old_list = base + 64'h5000_0FF0;
@@ -1377,7 +1378,9 @@
   // The stale beat above, once for every slot. In each round sixteen old commands keep a list
   // read outstanding while the slots come round, and each read then completes between the list
   // pointers of two new commands. A round moves the slots on by 304, so sixteen rounds give the
-  // old commands every slot once.
+  // old commands every slot once. The second old beat of a round names a free entry whose last
+  // owner, the first pair's PRP command, still keeps an address. No stale beat may read the
+  // table, so every segment keeps its address, is found as repeated and is walked once.
   task automatic case_stale_beat_every_slot(bit [63:0] base);
     core_script s;
     bit [511:0] cmds [$];
@@ -1386,6 +1389,8 @@
     bit [63:0] segment;
     bit [63:0] y_list;
     bit [15:0] cid;
+    int reasons [$];
+    bit [15:0] command_ids [$];
     int t;
     int c;
     for (int round = 0; round < 16; round++) begin
@@ -1429,11 +1434,22 @@
       end
       t += 40;
       for (int k = 0; k < 16; k++) begin
-        probe(s, t + 2 * k, area + 64'h30_0000 + 64'(k) * 64'h1000 + 64'h800);
+        cid = 16'(round * 256 + 16 + 2 * k);
+        probe_expect(s, t + 2 * k, area + 64'h30_0000 + 64'(k) * 64'h1000 + 64'h800,
+                     hit(cid, 2, 64'h800));
         probe(s, t + 2 * k + 1, area + 64'h50_0000 + 64'(k) * 64'h1000);
       end
       run(s);
       reg_expect(REG_STATUS, 32'h3F, 32'h0, $sformatf("stale beat in every slot, round %0d: STATUS", round));
+
+      // the fillers take the old commands' slots in order, and a repeated segment is not flagged
+      reasons.delete();
+      command_ids.delete();
+      for (int k = 0; k < 16; k++) begin
+        reasons.push_back(SLOT_REUSED);
+        command_ids.push_back(16'(round * 256 + k));
+      end
+      expect_flags($sformatf("stale beat in every slot, round %0d", round), reasons, command_ids);
       check_state($sformatf("stale beat in every slot, round %0d", round));
     end
   endtask
