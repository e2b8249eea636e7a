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
@@ -1429,15 +1434,193 @@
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
 
+  // A list at the address that a slot's last owner kept is new to the slot's next owner. In the
+  // first pass one command in every slot keeps the address of its list and walks it: a segment
+  // for every other command, a PRP list page for the rest. The host then rewrites each old list,
+  // and the slot's new owner reaches it from a list of its own, by a Last Segment descriptor or
+  // a chain pointer. The old list must be walked as new, at the new owner's offsets, with no
+  // flag. Each command has a megabyte of its own, with its data pages 64 KiB apart, so that no
+  // two pages of a batch share an interval set.
+  task automatic case_kept_address_every_slot(bit [63:0] base);
+    core_script s;
+    bit [511:0] cmds [$];
+    bit [63:0] area;
+    bit [63:0] old_list;
+    bit [63:0] own_list;
+    bit [9:0] tag;
+    bit [15:0] cid;
+    int bytes;
+    int k;
+    int t;
+
+    // first owners, sixteen commands a batch
+    for (int batch = 0; batch < 16; batch++) begin
+      s = new();
+      cmds.delete();
+      for (int i = 0; i < 16; i++) begin
+        k = 16 * batch + i;
+        area = base + 64'(k) * 64'h10_0000;
+        old_list = area + 64'hFF0;
+        cid = 16'h2000 + 16'(k);
+        if (k % 2 == 0) begin
+          host.write_descriptor(old_list, descriptor(area + 64'h2_0000, 32'h1000, 4'h0));
+          cmds.push_back(sgl_command(8'h02, cid, 2, descriptor(old_list, 16, 4'h3), 0));
+        end else begin
+          host.write64(old_list, area + 64'h2_0000);
+          host.write64(old_list + 8, area + 64'h3_0000);
+          cmds.push_back(prp_command(8'h02, cid, 2, area + 64'h1_0000, old_list, 2));
+        end
+      end
+      t = submit(s, 4, 0, cmds) + 20;
+      for (int i = 0; i < 16; i++) begin
+        old_list = base + 64'(16 * batch + i) * 64'h10_0000 + 64'hFF0;
+        tag = fresh_tag();
+        read_at(s, t + 3 * i, old_list, 16, tag);
+        void'(s.completion(t + 3 * i + 20, completion(tag, old_list, 16, 16)));
+      end
+      run(s);
+    end
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, "kept address in every slot: STATUS after the first owners");
+
+    // new owners, whose own lists lead back to the rewritten old ones
+    for (int batch = 0; batch < 16; batch++) begin
+      s = new();
+      cmds.delete();
+      for (int i = 0; i < 16; i++) begin
+        k = 16 * batch + i;
+        area = base + 64'(k) * 64'h10_0000;
+        old_list = area + 64'hFF0;
+        cid = 16'h2100 + 16'(k);
+        if (k % 2 == 0) begin
+          own_list = area + 64'h1FE0;
+          host.write_descriptor(own_list, descriptor(area + 64'h5_0000, 32'h1000, 4'h0));
+          host.write_descriptor(own_list + 16, descriptor(old_list, 16, 4'h3));
+          host.write_descriptor(old_list, descriptor(area + 64'h6_0000, 32'h800, 4'h0));
+          cmds.push_back(sgl_command(8'h02, cid, 2, descriptor(own_list, 32, 4'h3), 0));
+        end else begin
+          own_list = area + 64'h1FF0;
+          host.write64(own_list, area + 64'h5_0000);
+          host.write64(own_list + 8, old_list);
+          host.write64(old_list, area + 64'h6_0000);
+          host.write64(old_list + 8, area + 64'h7_0000);
+          cmds.push_back(prp_command(8'h02, cid, 2, area + 64'h4_0000, own_list, 3));
+        end
+      end
+      t = submit(s, 4, 0, cmds) + 20;
+
+      // own lists, then the old lists once every chain element is walked
+      for (int i = 0; i < 16; i++) begin
+        k = 16 * batch + i;
+        own_list = base + 64'(k) * 64'h10_0000 + ((k % 2 == 0) ? 64'h1FE0 : 64'h1FF0);
+        bytes = (k % 2 == 0) ? 32 : 16;
+        tag = fresh_tag();
+        read_at(s, t + 3 * i, own_list, bytes, tag);
+        void'(s.completion(t + 3 * i + 20, completion(tag, own_list, bytes, bytes)));
+      end
+      t += 3 * 16 + 40;
+      for (int i = 0; i < 16; i++) begin
+        old_list = base + 64'(16 * batch + i) * 64'h10_0000 + 64'hFF0;
+        tag = fresh_tag();
+        read_at(s, t + 3 * i, old_list, 16, tag);
+        void'(s.completion(t + 3 * i + 20, completion(tag, old_list, 16, 16)));
+      end
+      t += 3 * 16 + 60;
+
+      // the old lists' pages belong to the new owners
+      for (int i = 0; i < 16; i++) begin
+        k = 16 * batch + i;
+        area = base + 64'(k) * 64'h10_0000;
+        cid = 16'h2100 + 16'(k);
+        if (k % 2 == 0) begin
+          probe_expect(s, t + 2 * i, area + 64'h6_07FC, hit(cid, 0, 64'h17FC), 1);
+          probe_expect(s, t + 2 * i + 1, area + 64'h6_0800, miss());
+        end else begin
+          probe_expect(s, t + 2 * i, area + 64'h6_0010, hit(cid, 0, 64'h2010));
+          probe_expect(s, t + 2 * i + 1, area + 64'h7_0FFC, hit(cid, 0, 64'h3FFC), 1);
+        end
+      end
+      run(s);
+    end
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, "kept address in every slot: STATUS at the end");
+    expect_no_flags("kept address in every slot");
+    check_state("kept address in every slot");
+  endtask
+
+  // An old command's list beat is sampled `gap` edges before the SQ beat of the command that
+  // takes its slot. The beat comes first, so its data element is walked and its chain pointer
+  // takes an entry for the next page. The new command then frees every entry that holds the
+  // slot and flags the old command, so a later read of the next page is not tracked.
+  task automatic case_slot_taken_behind_list_beat(bit [63:0] base, int gap);
+    core_script s;
+    bit [511:0] cmds [$];
+    bit [63:0] list = base + 64'h5000_0FF0;
+    bit [63:0] next_list = base + 64'h5000_1000;
+    bit [63:0] new_entry;
+    bit [9:0] list_tag;
+    bit [9:0] new_tag;
+    string where = $sformatf("slot taken %0d edges behind a list beat", gap);
+    int left = 255;
+    int t;
+    int q;
+    host.write64(list, base + 64'h6000_0000);
+    host.write64(list + 8, next_list);
+    host.write64(next_list, base + 64'h7000_0000);
+    host.write64(next_list + 8, base + 64'h7100_0000);
+
+    // the old command's list read waits while its slot comes round
+    s = new();
+    t = tagged_fetch(s, 4, sq_entry(0, prp_command(8'h02, 16'h0E00, 2, base + 64'h4000_0000, list, 3)),
+                     64, fresh_tag(), 20) + 20;
+    list_tag = fresh_tag();
+    read_at(s, t, list, 16, list_tag);
+    t += 20;
+    while (left > 0) begin
+      cmds.delete();
+      for (int i = 0; i < 16 && left > 0; i++) begin
+        cmds.push_back(prp_command(8'h02, 16'h0F00 + 16'(left), 1, base + 64'h4800_0000, 0, 0));
+        left--;
+      end
+      t = submit(s, t, 1, cmds) + 20;
+    end
+
+    // list beat, then the new owner of the slot
+    new_entry = sq_entry(3, prp_command(8'h02, 16'h0E01, 1, base + 64'h4900_0000, 0, 0));
+    new_tag = fresh_tag();
+    read_at(s, t, new_entry, 64, new_tag);
+    q = t + 30;
+    void'(s.completion(q - gap, completion(list_tag, list, 16, 16)));
+    void'(s.completion(q, completion(new_tag, new_entry, 64, 64)));
+    t = tagged_fetch(s, q + 20, next_list, 16, fresh_tag(), 20) + 40;
+    probe_expect(s, t, base + 64'h6000_0000, hit(16'h0E00, 0, 64'h1000));
+    probe_expect(s, t + 1, base + 64'h7000_0000, miss());
+    probe_expect(s, t + 2, base + 64'h7100_0000, miss());
+    probe_expect(s, t + 3, base + 64'h4900_0000, hit(16'h0E01, 3, 0));
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, {where, ": STATUS"});
+    expect_flags(where, '{SLOT_REUSED}, '{16'h0E00});
+    check_state(where);
+  endtask
+
   // Eight one-beat completions of an earlier list read keep the tag table's port busy, so the
   // write buffer cannot drain. Four list fetches fill it and the fifth is refused.
   task automatic case_buffer_full(bit [63:0] base);
@@ -1742,6 +1925,16 @@
     check_state("sgl");
   endtask
 
+  // SLOT RACE
+  // A listed miss of both releases: a new command that takes the slot a few edges behind an
+  // old command's list beat leaves the old command's next-page entry live. The run is not
+  // part of the passing set.
+  task automatic test_slot_race();
+    configure();
+    for (int gap = 1; gap <= 4; gap++)
+      case_slot_taken_behind_list_beat(64'h9_0000_0000 + 64'(gap) * 64'h1_0000_0000, gap);
+  endtask
+
   // LIMITS
   task automatic test_limits();
       core_script s;
@@ -1751,6 +1944,9 @@
     bit [9:0] burst_tags [$];
     configure();
 
+    // every slot, before the array holds anything
+    case_kept_address_every_slot(64'h8_0000_0000);
+
     // several lists in one page, then two overlapping lists
     s = new();
     cmds = '{prp_with_list(16'hC001, 3000, 0, 4, 3001, list_page(30) + 64'h100),
@@ -2961,12 +3157,45 @@
     check_state(where);
   endtask
 
+  // Every tag row holds a live list record once: 256 reads of one list page, one element each,
+  // with tag bits 7:0 running through all rows and bits 9:8 changing with them. Each completion
+  // returns 4 to 11 edges after its read, while the entry keeps its generation, so every element
+  // must be walked and its page attributed, and the entry is freed after the last.
+  task automatic case_live_rows(bit [63:0] base);
+    core_script s;
+    bit [63:0] list = base + 64'h5000_0000;
+    bit [63:0] data = base + 64'h7000_0000;
+    bit [15:0] cid = 16'h0D00;
+    bit [9:0] tag;
+    int t;
+    for (int row = 0; row < 256; row++)
+      host.write64(list + 64'(8 * row), data + 64'(row) * 64'h1000);
+
+    s = new();
+    t = tagged_fetch(s, 4, sq_entry(0, prp_command(8'h02, cid, 2, base + 64'h4000_0000, list, 256)),
+                     64, fresh_tag(), 20) + 20;
+    for (int row = 0; row < 256; row++) begin
+      tag = {2'(row % 3), 8'(row)};
+      read_at(s, t + 3 * row, list + 64'(8 * row), 8, tag);
+      void'(s.completion(t + 3 * row + 4 + row % 8, completion(tag, list + 64'(8 * row), 8, 8)));
+    end
+    t += 3 * 256 + 60;
+    for (int row = 0; row < 256; row++)
+      probe_expect(s, t + row, data + 64'(row) * 64'h1000 + 64'h40,
+                   hit(cid, 0, 64'(row + 1) * 64'h1000 + 64'h40));
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, "live list record in every tag row: STATUS");
+    expect_no_flags("live list record in every tag row");
+    check_state("live list record in every tag row");
+  endtask
+
   task automatic test_generation_wrap();
     configure();
     for (int owners = 1; owners <= 16; owners++)
       case_generation_wrap(64'h1_0000_0000 * owners, owners);
     case_generation_wrap_rows(64'h20_0000_0000, 0);
     case_generation_wrap_rows(64'h21_0000_0000, 224);
+    case_live_rows(64'h22_0000_0000);
   endtask
 
   // Each test runs in a process of its own, which keeps every generated function small.
@@ -3053,6 +3282,14 @@
     end
   end
 
+  initial begin : slot_race_process
+    wait (test_go);
+    if (test_name == "slot_race") begin
+      test_slot_race();
+      test_done = 1;
+    end
+  end
+
   initial begin : generation_wrap_process
     wait (test_go);
     if (test_name == "generation_wrap") begin
@@ -3080,7 +3317,7 @@
     power_on();
     core_wait(8);
     if (!(test_name inside {"workload", "gen4", "prp", "sgl", "limits", "errors", "core_reset",
-                            "ring_reset", "random", "scan_mode", "generation_wrap"}))
+                            "ring_reset", "random", "scan_mode", "generation_wrap", "slot_race"}))
       fail({"no test named ", test_name});
     else begin
       test_go = 1;
