diff -ru a/tb/woodrush_psd_model_pkg.sv b/tb/woodrush_psd_model_pkg.sv
--- a/tb/woodrush_psd_model_pkg.sv	2026-12-24 10:28:31.510834999 +0000
+++ b/tb/woodrush_psd_model_pkg.sv	2026-12-24 14:50:29.145726569 +0000
@@ -325,6 +325,7 @@
     int             slot_before = -1;
     int             slot_after = -1;
     longint         slot_from;
+    longint         taken_at = -1;    // edge that the last allocation writes
 
     function int slot_at(longint cycle);
       return (cycle >= slot_from) ? slot_after : slot_before;
@@ -335,17 +336,31 @@
 
     // A free reaches the block three or six edges after the model makes it, and an
     // allocation six, so a change is placed by its edge rather than appended.
-    function void change_at(longint cycle, longint oldest);
+    function entry_change note_change(longint cycle, bit valid_then, int generation_then,
+                                      longint oldest);
       entry_change c = new();
       int k = changes.size();
       c.cycle = cycle;
-      c.valid = valid;
-      c.generation = generation;
+      c.valid = valid_then;
+      c.generation = generation_then;
       while (k > 0 && changes[k - 1].cycle > cycle)
         k--;
       changes.insert(k, c);
       while (changes.size() > 1 && changes[1].cycle <= oldest)
         void'(changes.pop_front());
+      return c;
+    endfunction
+
+    function entry_change change_at(longint cycle, longint oldest);
+      return note_change(cycle, valid, generation, oldest);
+    endfunction
+
+    function void forget_change(entry_change c);
+      foreach (changes[k])
+        if (changes[k] == c) begin
+          changes.delete(k);
+          return;
+        end
     endfunction
 
     function bit live_at(longint cycle, int record_generation);
@@ -356,6 +371,14 @@
       return live;
     endfunction
 
+    function bit valid_at(longint cycle);
+      bit valid_then = 0;
+      foreach (changes[k])
+        if (changes[k].cycle <= cycle)
+          valid_then = changes[k].valid;
+      return valid_then;
+    endfunction
+
     function bit [63:0] first_address();
       return {frame, 12'h0} + 64'(start_byte);
     endfunction
@@ -398,6 +421,32 @@
     int        generation;            // of the beat's tag record
   endclass
 
+  // WALKED LIST BEAT
+  // A new command that takes the beat's slot one or two edges after the beat frees the
+  // beat's entries before its walk or before its walk result, so the model keeps what the
+  // beat did for two edges and can undo it.
+  class beat_walk;
+    longint         cycle;
+    command_context command;
+    int             stage;            // 5 for the walk, 6 for the walk result
+    longint         last_early;
+    int             early_in_cycle;
+    longint         last_late;
+    interval_insert inserts [$];
+    queue_beat      beat;
+    flag_entry      flags [$];
+    int             flag_stages [$];
+    bit             flag_counted [$];  // counted in event_min
+    int             renewed [$];       // entries taken or given a new span
+    entry_change    renewals [$];
+    bit             taken [$];
+    int             slots_before [$];
+    int             slots_after [$];
+    longint         slots_from [$];
+    longint         taken_before [$];
+    next_write      arrivals [$];
+  endclass
+
   // TIMED EVENT IN THE BLOCK
   class next_event;
     longint    cycle;
@@ -454,6 +503,8 @@
     next_event      tag_losses [$];
     bit             port_lookups [longint];
     bit             lost_pending;
+    beat_walk       walk;               // the list beat being walked
+    beat_walk       recent_walks [$];
 
     // current completion
     bit             cpl_active;
@@ -538,6 +589,8 @@
       tag_losses.delete();
       port_lookups.delete();
       lost_pending = 0;
+      walk = null;
+      recent_walks.delete();
       cpl_active = 0;
       expected.delete();
       flag_log.delete();
@@ -601,6 +654,11 @@
       count(reason, optional || count_optional);
       if (flag_log.size() < FLAG_LOG_DEPTH)
         flag_log.push_back(f);
+      if (walk != null) begin
+        walk.flags.push_back(f);
+        walk.flag_stages.push_back(walk.stage);
+        walk.flag_counted.push_back(!(optional || count_optional));
+      end
     endfunction
 
     // INSERT SCHEDULE
@@ -681,6 +739,10 @@
       q.early_last = inserts[inserts.size() - 1].early;
       q.late_last = inserts[inserts.size() - 1].late;
       beats.push_back(q);
+      if (walk != null) begin
+        walk.inserts = inserts;
+        walk.beat = q;
+      end
       return 1;
     endfunction
 
@@ -790,7 +852,7 @@
       entries[e].valid = 0;
       generation_count++;
       entries[e].generation = generation_count;
-      entries[e].change_at(now + delay, now - 1);
+      void'(entries[e].change_at(now + delay, now - 1));
     endfunction
 
     function void free_command(command_context c, int delay = 6);
@@ -799,17 +861,16 @@
           free(e, delay);
     endfunction
 
-    function bit command_tracked(command_context c);
-      for (int e = 0; e < MATCH_ENTRIES; e++)
-        if (entries[e].valid && entries[e].command == c)
-          return 1;
-      return 0;
-    endfunction
-
     function int take_entry(command_context c, bit sgl, bit [63:0] pointer, int end_byte);
       int e = free_entry();
       if (e < 0)
         return -1;
+      if (walk != null) begin
+        walk.slots_before.push_back(entries[e].slot_before);
+        walk.slots_after.push_back(entries[e].slot_after);
+        walk.slots_from.push_back(entries[e].slot_from);
+        walk.taken_before.push_back(entries[e].taken_at);
+      end
       generation_count++;
       entries[e].valid = 1;
       entries[e].generation = generation_count;
@@ -827,10 +888,49 @@
       entries[e].slot_before = entries[e].slot_at(now + 6);
       entries[e].slot_after = c.slot;
       entries[e].slot_from = now + 6;
-      entries[e].change_at(now + 6, now - 1);
+      entries[e].taken_at = now + 6;
+      note_renewal(e, entries[e].change_at(now + 6, now - 1), 1);
       return e;
     endfunction
 
+    // A walked Segment descriptor gives its own entry the next segment's first page, with a
+    // new generation, at the sixth edge after the beat.
+    function void retarget(int e, bit [63:0] pointer, int end_byte);
+      match_entry m = entries[e];
+      generation_count++;
+      m.generation = generation_count;
+      m.frame = pointer[63:12];
+      m.start_byte = int'(pointer[11:0]);
+      m.end_byte = end_byte;
+      m.visible_from = now + CHAIN_VISIBLE;
+      m.partner = -1;
+      m.waiting = 0;
+      m.lost = 0;
+      m.walked = 0;
+      if (walk != null) begin
+        walk.slots_before.push_back(m.slot_before);
+        walk.slots_after.push_back(m.slot_after);
+        walk.slots_from.push_back(m.slot_from);
+        walk.taken_before.push_back(m.taken_at);
+      end
+      note_renewal(e, m.change_at(now + 6, now - 1), 0);
+    endfunction
+
+    function void note_renewal(int e, entry_change c, bit taken);
+      if (walk == null)
+        return;
+      walk.renewed.push_back(e);
+      walk.renewals.push_back(c);
+      walk.taken.push_back(taken);
+    endfunction
+
+    // The entry of a segment's second page, while its first page still holds it.
+    function void free_partner(int e);
+      int p = entries[e].partner;
+      if (p >= 0 && entries[p].valid && entries[p].command == entries[e].command)
+        free(p);
+    endfunction
+
     function void set_prp_span(int e, longint remaining);
       int slots_left = (4096 - entries[e].start_byte) / 8;
       entries[e].remaining = remaining;
@@ -863,6 +963,8 @@
       w.enter = now + 6;
       w.slot = c.slot;
       next_arrivals.push_back(w);
+      if (walk != null)
+        walk.arrivals.push_back(w);
     endfunction
 
     // The write buffer holds one address, written in a cycle without a read. An address of
@@ -933,21 +1035,35 @@
       return next_valid[c.slot] && next_address[c.slot][63:3] == pointer[63:3];
     endfunction
 
+    // A segment from SGL1 takes free entries. A walked Segment descriptor moves its own entry,
+    // `own`, onto the next segment, and the old segment's second page is freed only after the
+    // new second page is given, so it is not free for it. A segment is tracked whole or not
+    // at all: the moved entry of a refused second page is freed one edge after the move.
     function void start_segment(command_context c, bit [63:0] pointer, longint length,
-                                longint running_offset);
+                                longint running_offset, int own = -1);
       bit [63:0] last = pointer + 64'(length) - 1;
       int first_end;
       int e;
       int second = -1;
       if (pointer[3:0] != 0 || length < 16) begin
+        if (own >= 0) begin
+          free_partner(own);
+          free(own);
+        end
         flag(BAD_DESCRIPTOR, c);
         return;
       end
       first_end = (last[63:12] == pointer[63:12]) ? int'(last[11:0]) + 1 : 4096;
-      e = take_entry(c, 1, pointer, first_end);
-      if (e < 0) begin
-        flag(ARRAY_FULL, c);
-        return;
+      if (own >= 0) begin
+        e = own;
+        second = entries[own].partner;
+        retarget(e, pointer, first_end);
+      end else begin
+        e = take_entry(c, 1, pointer, first_end);
+        if (e < 0) begin
+          flag(ARRAY_FULL, c);
+          return;
+        end
       end
       give_next(c, pointer);
       entries[e].next_descriptor = pointer;
@@ -955,17 +1071,104 @@
       if (last[63:12] != pointer[63:12]) begin
         bit [63:0] second_page = {pointer[63:12] + 52'd1, 12'h0};
         int second_end = (last[63:12] == second_page[63:12]) ? int'(last[11:0]) + 1 : 4096;
-        if (last[63:12] > second_page[63:12])
-          flag(LONG_SEGMENT, c);
-        second = take_entry(c, 1, second_page, second_end);
-        if (second < 0) begin
-          free(e);
+        int next = take_entry(c, 1, second_page, second_end);
+        if (next < 0) begin
+          free(e, (own >= 0) ? 7 : 6);
           flag(ARRAY_FULL, c);
-          return;
+        end else begin
+          if (last[63:12] > second_page[63:12])
+            flag(LONG_SEGMENT, c);
+          entries[next].waiting = 1;
+          entries[next].next_descriptor = second_page;
+          if (own >= 0)
+            entries[next].visible_from = now + CHAIN_VISIBLE;
+          entries[e].partner = next;
+        end
+      end
+      if (own >= 0 && second >= 0 && entries[second].valid && entries[second].command == c &&
+          second != entries[e].partner)
+        free(second);
+    endfunction
+
+    // SLOT REUSE
+    // A new command frees every entry of its slot at the third edge after its beat, F. The
+    // block walks a list beat at its fifth edge and acts on the walk at its sixth, so the old
+    // command's beat sampled at F - 4 is not walked and one sampled at F - 5 is walked
+    // without its result. An entry that a walk result takes at F itself is freed at F + 1.
+    function void take_slot(command_context old);
+      bit reused = 0;
+      for (int k = recent_walks.size() - 1; k >= 0; k--)
+        if (recent_walks[k].command == old && now - recent_walks[k].cycle <= 2)
+          undo_walk(recent_walks[k], now - recent_walks[k].cycle == 1);
+      for (int e = 0; e < MATCH_ENTRIES; e++) begin
+        match_entry m = entries[e];
+        if (m.valid_at(now + 2) && m.slot_at(now + 2) == old.slot) begin
+          reused = 1;
+          if (!(m.valid && (m.command == old || m.taken_at == now + 3)))
+            void'(m.note_change(now + 3, 0, m.generation, now - 1));
         end
-        entries[second].waiting = 1;
-        entries[second].next_descriptor = second_page;
-        entries[e].partner = second;
+        if (m.valid && m.command == old)
+          free(e, (m.taken_at == now + 3) ? 4 : 3);
+      end
+      if (reused)
+        flag(SLOT_REUSED, old);
+    endfunction
+
+    function void undo_walk(beat_walk w, bit whole);
+      for (int k = w.renewed.size() - 1; k >= 0; k--) begin
+        match_entry m = entries[w.renewed[k]];
+        m.forget_change(w.renewals[k]);
+        m.slot_before = w.slots_before[k];
+        m.slot_after = w.slots_after[k];
+        m.slot_from = w.slots_from[k];
+        m.taken_at = w.taken_before[k];
+        if (w.taken[k]) begin
+          m.valid = 0;
+          generation_count++;
+          m.generation = generation_count;
+        end
+      end
+      w.renewed.delete();
+      foreach (w.arrivals[k])
+        foreach (next_arrivals[i])
+          if (next_arrivals[i] == w.arrivals[k]) begin
+            next_arrivals.delete(i);
+            break;
+          end
+      w.arrivals.delete();
+      for (int k = w.flags.size() - 1; k >= 0; k--)
+        if (whole || w.flag_stages[k] == 6) begin
+          int reason = w.flags[k].reason;
+          foreach (flag_log[i])
+            if (flag_log[i] == w.flags[k]) begin
+              flag_log.delete(i);
+              break;
+            end
+          if (event_max[reason] > 0)
+            event_max[reason]--;
+          if (w.flag_counted[k] && event_min[reason] > 0)
+            event_min[reason]--;
+          w.flags.delete(k);
+          w.flag_stages.delete(k);
+          w.flag_counted.delete(k);
+        end
+      if (whole && w.inserts.size() > 0) begin
+        for (int k = w.inserts.size() - 1; k >= 0; k--) begin
+          if (pending.size() == 0 || pending[pending.size() - 1] != w.inserts[k]) begin
+            error("a walk to undo is not the last one queued");
+            return;
+          end
+          void'(pending.pop_back());
+        end
+        foreach (beats[i])
+          if (beats[i] == w.beat) begin
+            beats.delete(i);
+            break;
+          end
+        last_early = w.last_early;
+        early_in_cycle = w.early_in_cycle;
+        last_late = w.last_late;
+        w.inserts.delete();
       end
     endfunction
 
@@ -986,10 +1189,8 @@
       end
 
       // slot allocation
-      if (slots[next_slot] != null && command_tracked(slots[next_slot])) begin
-        free_command(slots[next_slot], 3);
-        flag(SLOT_REUSED, slots[next_slot]);
-      end
+      if (slots[next_slot] != null)
+        take_slot(slots[next_slot]);
       c = new();
       c.slot = next_slot;
       next_slot = (next_slot + 1) % 256;
@@ -1190,14 +1391,48 @@
     endfunction
 
     // COMPLETIONS
+    // A bad or out-of-order completion frees its entry and the second page of its segment,
+    // and leaves a next page that a chain pointer of the page took earlier.
     function void drop(int e, int reason);
       command_context c = entries[e].command;
-      free_command(c);
+      free_partner(e);
+      free(e);
       flag(reason, c);
       cpl_ignore = 1;
       cpl_record.valid = 0;
     endfunction
 
+    // A walked PRP beat that finds the queue full frees its own entry only, so a next page
+    // that an earlier chain pointer of the page took stays tracked.
+    function void drop_beat(int e);
+      command_context c = entries[e].command;
+      entries[e].chain_walked = 0;
+      free(e);
+      flag(QUEUE_FULL, c);
+      cpl_ignore = 1;
+      cpl_record.valid = 0;
+    endfunction
+
+    function void open_walk(command_context c);
+      if (walk != null)
+        return;
+      walk = new();
+      walk.cycle = now;
+      walk.command = c;
+      walk.stage = 5;
+      walk.last_early = last_early;
+      walk.early_in_cycle = early_in_cycle;
+      walk.last_late = last_late;
+    endfunction
+
+    function void close_walk();
+      while (recent_walks.size() > 0 && recent_walks[0].cycle < now - 2)
+        void'(recent_walks.pop_front());
+      if (walk != null)
+        recent_walks.push_back(walk);
+      walk = null;
+    endfunction
+
     function void walk_prp_element(int e, bit [63:0] address, bit [63:0] value,
                                    ref interval_insert inserts [$]);
       match_entry m = entries[e];
@@ -1231,6 +1466,8 @@
       bit chain_walked = m.chain_walked;
       int next;
       m.chain_walked = 0;
+      if (walk != null)
+        walk.stage = 6;
       if (m.walked >= (m.end_byte - m.start_byte) / 8)
         free(e);
       if (!chain_walked || repeated_next(c, pointer))
@@ -1265,10 +1502,13 @@
         end
         4'h1: m.running_offset += length;
         4'h2, 4'h3: begin
-          longint running = m.running_offset;
-          free_command(c);
-          if (!(block_address[3:0] == 0 && length >= 16 && repeated_next(c, block_address)))
-            start_segment(c, block_address, length, running);
+          if (walk != null)
+            walk.stage = 6;
+          if (block_address[3:0] == 0 && length >= 16 && repeated_next(c, block_address)) begin
+            free_partner(e);
+            free(e);
+          end else
+            start_segment(c, block_address, length, m.running_offset, e);
           return 0;
         end
         default: begin
@@ -1336,6 +1576,7 @@
         if (!cpl_ignore && !cpl_record.sq) begin
           int size = entries[e].sgl ? 16 : 8;
           bit [63:0] end_byte = cpl_first_byte + 64'(4 * cpl.dwords);
+          open_walk(entries[e].command);
           if (cpl.status != 0 || cpl.poisoned || !cpl.data ||
               cpl_first_byte[6:0] != cpl.lower_address ||
               cpl_first_byte % size != 0 || end_byte % size != 0)
@@ -1368,6 +1609,7 @@
           command_context c = entries[e].command;
           bit [63:0] beat_address = cpl_first_byte + 64'(64 * cpl_beat);
           int valid_bytes = 4 * cpl.dwords - 64 * cpl_beat;
+          open_walk(c);
           if (!entries[e].sgl) begin
             for (int k = 0; k < 8; k++) begin
               bit [63:0] address = beat_address + 64'(8 * k);
@@ -1375,10 +1617,9 @@
                   address < entries[e].last_address())
                 walk_prp_element(e, address, payload[64*k +: 64], inserts);
             end
-            if (!push_beat(inserts)) begin
-              entries[e].chain_walked = 0;
-              drop(e, QUEUE_FULL);
-            end else
+            if (!push_beat(inserts))
+              drop_beat(e);
+            else
               prp_entry_done(e);
           end else begin
             bit going = 1;
@@ -1388,6 +1629,7 @@
                   address < entries[e].last_address())
                 going = walk_sgl_descriptor(e, address, payload[128*k +: 128], inserts);
             end
+            walk.stage = 5;
             if (!push_beat(inserts)) begin
               free_command(c);
               flag(QUEUE_FULL, c);
@@ -1398,6 +1640,7 @@
           end
         end
       end
+      close_walk();
       cpl_beat++;
       if (last)
         cpl_active = 0;
diff -ru a/tb/woodrush_psd_tb.sv b/tb/woodrush_psd_tb.sv
--- a/tb/woodrush_psd_tb.sv	2026-12-24 10:28:31.511531295 +0000
+++ b/tb/woodrush_psd_tb.sv	2026-12-24 14:50:29.147343231 +0000
@@ -1108,6 +1108,83 @@
     check_state("chain array full");
   endtask
 
+  // A walked Last Segment descriptor whose next segment crosses its page finds no free entry
+  // for the second page. The segment is tracked whole or not at all, so neither page of the
+  // next segment is tracked and the command is flagged.
+  task automatic case_segment_second_page_refused(bit [63:0] base);
+    core_script s;
+    bit [63:0] segment = base + 64'h5000_0100;
+    bit [63:0] next_segment = base + 64'h5100_0FE0;
+    bit [511:0] cmds [$];
+    int fillers = MATCH_ENTRIES - model.entries_in_use() - 1;
+    int t = 4;
+    host.write_descriptor(segment, descriptor(base + 64'h6000_0000, 32'h1000, 4'h0));
+    host.write_descriptor(segment + 16, descriptor(next_segment, 64, 4'h3));
+    for (int k = 0; k < 4; k++)
+      host.write_descriptor(next_segment + 64'(16 * k),
+                            descriptor(base + 64'h7000_0000 + 64'(k) * 64'h100_0000, 32'h1000, 4'h0));
+    s = new();
+    for (int i = 0; i < fillers; i++)
+      cmds.push_back(prp_command(8'h02, 16'h0140 + 16'(i), 2, base + 64'h4100_0000,
+                                 base + 64'h5800_0000 + 64'(32 * i), 3));
+    cmds.push_back(sgl_command(8'h02, 16'h0014, 2, descriptor(segment, 32, 4'h3), 5));
+    t = submit(s, t, 0, cmds) + 40;
+    t = tagged_fetch(s, t, segment, 32, 10'h024, 20) + 20;
+
+    // both pages of the next segment are read, and neither is a list fetch
+    t = tagged_fetch(s, t, next_segment, 32, 10'h025, 20) + 20;
+    t = tagged_fetch(s, t, next_segment + 64'h20, 32, 10'h026, 20) + 40;
+    probe_expect(s, t, base + 64'h6000_0000, hit(16'h0014, 0, 0));
+    for (int k = 0; k < 4; k++)
+      probe_expect(s, t + 1 + k, base + 64'h7000_0000 + 64'(k) * 64'h100_0000, miss());
+    run(s);
+    expect_flags("segment second page refused", '{ARRAY_FULL}, '{16'h0014});
+    check_state("segment second page refused");
+  endtask
+
+  // A chained PRP list under full request load. The beat that holds the chain pointer is
+  // walked first and its next page takes an entry. The page's earlier beats then find the
+  // queue full and are dropped, which frees their own entry only, so the next page stays
+  // tracked.
+  task automatic case_chain_kept_after_queue_full();
+    core_script s;
+    bit [511:0] cmds [$];
+    bit [63:0] list = list_page(50) + 64'hF00;
+    string where = "chain pointer kept after a queue full drop";
+    int t;
+    int c;
+    cmds = '{prp_with_list(16'hC700, 7000, 0, 40, 7100, list),
+             prp_with_list(16'hC701, 7200, 0, 249, 7300, list_page(54))};
+    s = new();
+    t = submit(s, 4, 1, cmds) + 80;
+    s.request(t, request_header(0, list + 64'hC0, 16, 10'h0A1));
+    s.request(t + 1, request_header(0, list_page(54), 496, 10'h0A2));
+    s.request(t + 2, request_header(0, list, 48, 10'h0A3));
+    for (int k = 3; k < 200; k++)
+      probe(s, t + k, page(7900 + k % 16));
+
+    // the chain pointer's beat, the filler's 31 beats, then the page's first beats
+    c = s.completion(t + 30, completion(10'h0A1, list + 64'hC0, 64, 64));
+    begin
+      cpl_packet parts [$];
+      split_read(10'h0A2, list_page(54), 1984, 512, parts);
+      foreach (parts[i])
+        c = s.completion(c, parts[i]);
+    end
+    void'(s.completion(c + 4, completion(10'h0A3, list, 192, 192)));
+    run(s);
+
+    // the next page is still a list fetch of the command
+    s = new();
+    t = fetch(s, 4, list_page(52), 64) + 60;
+    probe_expect(s, t, page(7131), hit(16'hC700, 1, 64'h2_0000));
+    probe_expect(s, t + 1, page(7124), hit(16'hC700, 1, 64'h1_9000));
+    probe_expect(s, t + 2, page(7100), miss());
+    run(s);
+    expect_flags(where, '{QUEUE_FULL}, '{16'hC700});
+    check_state(where);
+  endtask
+
   // model_prp_element_reread
   task automatic case_element_reread(bit [63:0] base);
     core_script s;
@@ -1287,6 +1364,35 @@
     check_state(where);
   endtask
 
+  // A chain pointer's beat takes the next page's entry, then a read of the page's first element
+  // completes with an error. The drop frees the page's entry only, so the next page is still
+  // a list fetch of the command.
+  task automatic case_bad_completion_keeps_next_page(bit [63:0] base);
+    core_script s;
+    bit [63:0] list = base + 64'h5000_0FF0;
+    bit [63:0] next_list = base + 64'h5000_1000;
+    bit [9:0] bad = fresh_tag();
+    int t;
+    host.write64(list, base + 64'h6000_0000);
+    host.write64(list + 8, next_list);
+    host.write64(next_list, base + 64'h7000_0000);
+    host.write64(next_list + 8, base + 64'h7100_0000);
+    s = new();
+    t = tagged_fetch(s, 4, sq_entry(0, prp_command(8'h02, 16'h0E30, 2, base + 64'h4000_0000, list, 3)),
+                     64, fresh_tag(), 20) + 20;
+    t = tagged_fetch(s, t, list + 8, 8, fresh_tag(), 20) + 20;
+    read_at(s, t, list, 8, bad);
+    t = s.completion(t + 20, completion(bad, list, 8, 8, 3'b001, 0, 0)) + 20;
+    t = tagged_fetch(s, t, next_list, 16, fresh_tag(), 20) + 40;
+    probe_expect(s, t, base + 64'h6000_0000, miss());
+    probe_expect(s, t + 1, base + 64'h7000_0040, hit(16'h0E30, 0, 64'h2040));
+    probe_expect(s, t + 2, base + 64'h7100_0FFC, hit(16'h0E30, 0, 64'h3FFC), 1);
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, "bad completion keeps the next page: STATUS");
+    expect_flags("bad completion keeps the next page", '{BAD_COMPLETION}, '{16'h0E30});
+    check_state("bad completion keeps the next page");
+  endtask
+
   // model_generation_stale_fetch
   task automatic case_generation_stale_fetch(bit [63:0] base);
     core_script s;
@@ -1375,6 +1481,65 @@
     check_state("stale table read, end");
   endtask
 
+  // A list read sampled three edges after the beat whose Segment descriptor moves its entry
+  // reads the entry's old generation, and the tag table stores the record live, because the
+  // live flag follows the move one edge late. Its completion then finds the entry valid with a
+  // new generation while one command's list pointer waits in the next-address write buffer
+  // and another's arrives an edge later. Only the generation compare keeps the beat off the
+  // table port, so the waiting command keeps its address, finds its looping Last Segment
+  // repeated and walks its segment once.
+  task automatic case_old_generation_record(bit [63:0] base);
+    core_script s;
+    bit [63:0] segment = base + 64'h5000_0100;
+    bit [63:0] next_segment = base + 64'h5100_0100;
+    bit [63:0] loop = base + 64'h5200_0100;
+    bit [63:0] z_list = base + 64'h5300_0000;
+    bit [511:0] cmds [$];
+    bit [9:0] moving_tag = fresh_tag();
+    bit [9:0] old_tag = fresh_tag();
+    int t;
+    int b;
+    int c;
+    host.write_descriptor(segment, descriptor(base + 64'h6000_0000, 32'h1000, 4'h0));
+    host.write_descriptor(segment + 16, descriptor(next_segment, 16, 4'h3));
+    host.write_descriptor(next_segment, descriptor(base + 64'h6100_0000, 32'h1000, 4'h0));
+    host.write_descriptor(loop, descriptor(base + 64'h6200_0000, 32'h1000, 4'h0));
+    host.write_descriptor(loop + 16, descriptor(loop, 32, 4'h3));
+    host.write64(z_list, base + 64'h6300_0000);
+    host.write64(z_list + 8, base + 64'h6400_0000);
+
+    s = new();
+    t = tagged_fetch(s, 4, sq_entry(0, sgl_command(8'h02, 16'h0E20, 2, descriptor(segment, 32, 4'h2), 1)),
+                     64, fresh_tag(), 20) + 20;
+
+    // the segment's beat at b moves the entry at b + 6, and the read at b + 3 sees it unmoved
+    read_at(s, t, segment, 32, moving_tag);
+    b = s.completion(t + 20, completion(moving_tag, segment, 32, 32)) - 1;
+    read_at(s, b + 3, segment, 32, old_tag);
+
+    // list pointers written at c + 3 and c + 4, the old record's beat at c
+    c = b + 12;
+    cmds = '{sgl_command(8'h02, 16'h0E21, 2, descriptor(loop, 32, 4'h3), 1),
+             prp_command(8'h02, 16'h0E22, 2, base + 64'h4100_0000, z_list, 2)};
+    void'(submit(s, c - 23, 2, cmds));
+    void'(s.completion(c, completion(old_tag, segment, 32, 32)));
+
+    // the loop is walked once, and a second read of it walks nothing
+    t = tagged_fetch(s, c + 40, loop, 32, fresh_tag(), 20) + 20;
+    t = tagged_fetch(s, t, z_list, 16, fresh_tag(), 20) + 20;
+    t = tagged_fetch(s, t, loop, 32, fresh_tag(), 20) + 20;
+    t = tagged_fetch(s, t, next_segment, 16, fresh_tag(), 20) + 40;
+    probe_expect(s, t, base + 64'h6200_0FFC, hit(16'h0E21, 2, 64'hFFC), 1);
+    probe_expect(s, t + 1, base + 64'h6000_0000, hit(16'h0E20, 0, 0));
+    probe_expect(s, t + 2, base + 64'h6100_0000, hit(16'h0E20, 0, 64'h1000));
+    probe_expect(s, t + 3, base + 64'h6300_0000, hit(16'h0E22, 2, 64'h1000));
+    probe_expect(s, t + 4, base + 64'h6400_0FFC, hit(16'h0E22, 2, 64'h2FFC), 1);
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, "old generation record: STATUS");
+    expect_no_flags("old generation record");
+    check_state("old generation record");
+  endtask
+
   // The stale beat above, once for every slot. In each round sixteen old commands keep a list
   // read outstanding while the slots come round, and each read then completes between the list
   // pointers of two new commands. A round moves the slots on by 304, so sixteen rounds give the
@@ -1566,10 +1731,10 @@
     check_state("kept address in every slot");
   endtask
 
-  // An old command's list beat is sampled `gap` edges before the SQ beat of the command that
-  // takes its slot. The beat comes first, so its data element is walked and its chain pointer
-  // takes an entry for the next page. The new command then frees every entry that holds the
-  // slot and flags the old command, so a later read of the next page is not tracked.
+  // An old command's list beat, a data element and a chain pointer, is sampled `gap` edges
+  // before the SQ beat of the command that takes its slot. The free at the SQ beat's third
+  // edge comes before the walk at the list beat's fifth when the gap is one edge, so the
+  // element is then not attributed. With any gap the next page is not tracked.
   task automatic case_slot_taken_behind_list_beat(bit [63:0] base, int gap);
     core_script s;
     bit [511:0] cmds [$];
@@ -1610,8 +1775,13 @@
     q = t + 30;
     void'(s.completion(q - gap, completion(list_tag, list, 16, 16)));
     void'(s.completion(q, completion(new_tag, new_entry, 64, 64)));
-    t = tagged_fetch(s, q + 20, next_list, 16, fresh_tag(), 20) + 40;
-    probe_expect(s, t, base + 64'h6000_0000, hit(16'h0E00, 0, 64'h1000));
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, {where, ": STATUS after the new command"});
+
+    // the next page is not a list fetch
+    s = new();
+    t = tagged_fetch(s, 4, next_list, 16, fresh_tag(), 20) + 40;
+    probe_expect(s, t, base + 64'h6000_0000, (gap == 1) ? miss() : hit(16'h0E00, 0, 64'h1000));
     probe_expect(s, t + 1, base + 64'h7000_0000, miss());
     probe_expect(s, t + 2, base + 64'h7100_0000, miss());
     probe_expect(s, t + 3, base + 64'h4900_0000, hit(16'h0E01, 3, 0));
@@ -1621,6 +1791,67 @@
     check_state(where);
   endtask
 
+  // The same race with a Segment descriptor whose next segment crosses its page. The walk
+  // result moves the old command's entry and takes a second entry, neither of which may
+  // outlive the new command's free.
+  task automatic case_slot_taken_behind_segment_beat(bit [63:0] base, int gap);
+    core_script s;
+    bit [511:0] cmds [$];
+    bit [63:0] segment = base + 64'h5000_0100;
+    bit [63:0] next_segment = base + 64'h5100_0FE0;
+    bit [63:0] new_entry;
+    bit [9:0] list_tag;
+    bit [9:0] new_tag;
+    string where = $sformatf("slot taken %0d edges behind a segment beat", gap);
+    int left = 255;
+    int t;
+    int q;
+    host.write_descriptor(segment, descriptor(base + 64'h6000_0000, 32'h1000, 4'h0));
+    host.write_descriptor(segment + 16, descriptor(next_segment, 64, 4'h3));
+    for (int k = 0; k < 4; k++)
+      host.write_descriptor(next_segment + 64'(16 * k),
+                            descriptor(base + 64'h7000_0000 + 64'(k) * 64'h100_0000, 32'h1000, 4'h0));
+
+    // the old command's segment read waits while its slot comes round
+    s = new();
+    t = tagged_fetch(s, 4, sq_entry(0, sgl_command(8'h02, 16'h0E10, 2, descriptor(segment, 32, 4'h3), 5)),
+                     64, fresh_tag(), 20) + 20;
+    list_tag = fresh_tag();
+    read_at(s, t, segment, 32, list_tag);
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
+    // segment beat, then the new owner of the slot
+    new_entry = sq_entry(3, prp_command(8'h02, 16'h0E11, 1, base + 64'h4900_0000, 0, 0));
+    new_tag = fresh_tag();
+    read_at(s, t, new_entry, 64, new_tag);
+    q = t + 30;
+    void'(s.completion(q - gap, completion(list_tag, segment, 32, 32)));
+    void'(s.completion(q, completion(new_tag, new_entry, 64, 64)));
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, {where, ": STATUS after the new command"});
+
+    // neither page of the next segment is a list fetch
+    s = new();
+    t = tagged_fetch(s, 4, next_segment, 32, fresh_tag(), 20) + 20;
+    t = tagged_fetch(s, t, next_segment + 64'h20, 32, fresh_tag(), 20) + 40;
+    probe_expect(s, t, base + 64'h6000_0000, (gap == 1) ? miss() : hit(16'h0E10, 0, 0));
+    for (int k = 0; k < 4; k++)
+      probe_expect(s, t + 1 + k, base + 64'h7000_0000 + 64'(k) * 64'h100_0000, miss());
+    probe_expect(s, t + 5, base + 64'h4900_0000, hit(16'h0E11, 3, 0));
+    run(s);
+    reg_expect(REG_STATUS, 32'h3F, 32'h0, {where, ": STATUS"});
+    expect_flags(where, '{SLOT_REUSED}, '{16'h0E10});
+    check_state(where);
+  endtask
+
   // Eight one-beat completions of an earlier list read keep the tag table's port busy, so the
   // write buffer cannot drain. Four list fetches fill it and the fifth is refused.
   task automatic case_buffer_full(bit [63:0] base);
@@ -1834,6 +2065,7 @@
     case_stale_beat_every_slot(64'hC_0000_0000);
     case_newest_hit_flops(64'h0);
     case_segment_loop(64'h1_0000_0000);
+    case_old_generation_record(64'h2_0000_0000);
 
     // data block in the command, a segment chain with a bit bucket
     s = new();
@@ -1926,13 +2158,18 @@
   endtask
 
   // SLOT RACE
-  // A listed miss of both releases: a new command that takes the slot a few edges behind an
-  // old command's list beat leaves the old command's next-page entry live. The run is not
-  // part of the passing set.
-  task automatic test_slot_race();
-    configure();
+  // The cases also open the limits run, which the sign-off set holds; this run gives them
+  // alone.
+  task automatic slot_race_cases();
     for (int gap = 1; gap <= 4; gap++)
       case_slot_taken_behind_list_beat(64'h9_0000_0000 + 64'(gap) * 64'h1_0000_0000, gap);
+    for (int gap = 1; gap <= 4; gap++)
+      case_slot_taken_behind_segment_beat(64'h19_0000_0000 + 64'(gap) * 64'h1_0000_0000, gap);
+  endtask
+
+  task automatic test_slot_race();
+    configure();
+    slot_race_cases();
   endtask
 
   // LIMITS
@@ -1944,7 +2181,12 @@
     bit [9:0] burst_tags [$];
     configure();
 
-    // every slot, before the array holds anything
+    // slot taken behind a list beat, and a chain pointer kept after a queue full drop, before
+    // the array holds anything
+    slot_race_cases();
+    case_chain_kept_after_queue_full();
+
+    // every slot
     case_kept_address_every_slot(64'h8_0000_0000);
 
     // several lists in one page, then two overlapping lists
@@ -2108,6 +2350,7 @@
     case_stale_entry_reused_page(64'h4_0000_0000, 10'h00A);
     case_buffer_full(64'h6_0000_0000);
     case_chain_array_full(64'h5_0000_0000);
+    case_segment_second_page_refused(64'h7_0000_0000);
   endtask
 
   // ERRORS
@@ -2119,6 +2362,7 @@
 
     // model case
     case_generation_stale_fetch(64'h0);
+    case_bad_completion_keeps_next_page(64'h1_0000_0000);
 
     // SQ fetches answered with an error status or poisoned data
     s = new();
