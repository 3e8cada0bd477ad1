diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 03:50:04.178409470 +0000
+++ b/tb/README.rst	2026-12-24 09:24:59.242107816 +0000
@@ -48,6 +48,32 @@
 that reads not valid must come with ``STATUS.OVERFLOW``. Everywhere else the line must be
 valid and ``OVERFLOW`` must stay clear.
 
+``LOST_LINE`` is checked against the writes that may lose a word, which are the ones the
+bench lets fail as above. Each has a span from its command to 30 core cycles after its
+last beat, and a clear (a write of 1 to ``STATUS.OVERFLOW``) keeps only the spans that
+reach past its start. At every read the register must hold 0 with ``LOGGED`` clear, or a
+``SLOT`` of one of those writes and a ``COUNT`` from 1 up to their number. The register is
+read between two reads of ``STATUS``, and when both show the same ``OVERFLOW`` (so no drop
+and no clear fell between them) ``LOGGED`` must match it. Where the lines read back tell
+which writes lost a word, the value is exact: ``COUNT`` is the number of lost lines and
+``SLOT`` the slot of the last of them in decode order. A core reset clears the log.
+
+A drop is logged against the tracker entry that owns the dropped word, and every queue
+compares each entry's subchannel and tag on its own. The lost-line run therefore makes
+every queue drop for both subchannels: rows of pairs in each half, first with b and then
+with a as the younger write, under each of the four word pairs in chunk 0. A lone write
+on a to the other half before each row moves a's entries one place against b's, so an
+entry of the wrong subchannel holds another slot, and its write has not been logged.
+Logging that entry, as well as or in place of the right one, changes ``COUNT`` or
+``SLOT``.
+
+Whether a lone pair of same-phase writes loses a word depends on which beat the read
+engine offers when the pair's first chunk reaches the banks, and the bench cannot choose
+that beat from the compute port. A pair that loses nothing leaves words queued that hold
+the beats back by three core cycles, so a second pair an even number of cycles later
+meets the other beat. Under one of the two beats every burst order drops, so of two such
+pairs at least one loses its line. The rounds with the clock gates closed rely on this.
+
 AXI outputs are taken at the core edge that is a cfg edge, before that edge updates the
 core flops. AXI ready must be low from 6 core cycles after ``rst_core_n`` falls until a core
 cycle after it rises, and ``cmp_req_ready`` from 9 core cycles after. In a cmp reset,
@@ -59,7 +85,10 @@
 ----
 
 Every run gets ``+period_ns`` of ``clk_core`` last. ``clk_cmp`` is 1.25 ns, at a random
-phase. Each run takes under a second in Verilator, and the twelve about 5 s together.
+phase. Each run takes under a second in Verilator, and the twelve about 7 s together.
+Sign-off takes twelve runs at most, and all twelve are in use, so the lost-line run has
+no entry of its own and runs at the end of the overflow run. ``+test=lost_line`` runs it
+alone.
 
 ==================================  ==============================================================
 run                                 covers
@@ -101,8 +130,25 @@
                                     ``STATUS.OVERFLOW``, lost lines reading not valid, and only
                                     the younger line of a pair lost; pairs a phase apart with a
                                     ahead and then b ahead, where only the one decoded second may
-                                    lose its line; reads held in a nearly full response FIFO
-                                    while their line is rewritten
+                                    lose its line; ``LOST_LINE`` exact after each round; reads
+                                    held in a nearly full response FIFO while their line is
+                                    rewritten; then the lost-line run below
+``+test=lost_line``                 the ``LOST_LINE`` log, with ``FORCE_ON`` clear: a clear swept
+                                    a core cycle at a time across a pair's drops (logged again
+                                    after the clear, or cleared for good, and ``LOGGED`` equal to
+                                    ``OVERFLOW``); rows of eight pairs 10 core cycles apart, where
+                                    ``COUNT`` is the number of lost lines and ``SLOT`` the last;
+                                    a ``LOST_LINE`` read racing the clear (old value or 0); a b
+                                    write missing a data phase (not the first) that then loses a
+                                    word, and a lone write missing a phase (``DATA_GAP`` only,
+                                    log 0); three rounds of drops and clears with the clock gates
+                                    closed (``BUSY`` clear, then 40 idle cycles), each with two
+                                    pairs 10 core cycles apart and at least one lost line;
+                                    refused writes to ``LOST_LINE``, a write of 0 to ``OVERFLOW``
+                                    and a store disable that leave it, and a core reset that
+                                    clears it; rows of pairs in both halves, with a and then b as
+                                    the younger write, under every word pair in chunk 0, each
+                                    logged exactly
 ``+test=inflight +seed=7``          WRP and store disable between a write's decode and its last
                                     SRAM write at ``WR_LAT`` 63; ``STATUS.BUSY``; the 20-cycle
                                     valid rule at ``WR_LAT`` 63 and 9; full-rate writes at
diff -ruN a/tb/dlt_tb_env.sv b/tb/dlt_tb_env.sv
--- a/tb/dlt_tb_env.sv	2026-12-24 03:50:04.179764862 +0000
+++ b/tb/dlt_tb_env.sv	2026-12-24 09:29:38.593717820 +0000
@@ -108,6 +108,17 @@
     longint    last_cmd_phase [2];
     bit        burst_starts [2][longint];
 
+    // Staged writes that may lose a word to a full queue, each with the span in which its
+    // words reach the banks, and the earliest time the last clear of LOST_LINE can act.
+    typedef struct {
+      int      slot;
+      realtime lo;
+      realtime hi;
+    } drop_window_t;
+
+    drop_window_t drop_windows [$];
+    realtime      log_cleared = 0.0;
+
     function void add_epoch(int slot, epoch_t e);
       int i = history[slot].size();
       while (i > 0 && history[slot][i - 1].key > e.key) i--;
@@ -418,6 +429,7 @@
                        d, a, resp, expect_resp, ctrl, status, probe));
       end
       if (resp == RESP_OKAY) mirror_write(a, d);
+      if (resp == RESP_OKAY && a == A_STATUS && d[S_OVERFLOW]) log_clear(axi.write_start);
       if (versioned) begin
         if (resp == RESP_OKAY) map_versions[map_versions.size() - 1].hi = $realtime + 4.0 * core_period;
         else void'(map_versions.pop_back());
@@ -442,10 +454,63 @@
       reg_expect(a, mirror_read(a));
     endtask
 
+    // LOST_LINE against the writes that may have lost a word since the last clear. Its
+    // two STATUS reads agree only if no drop and no clear fell between them, and LOGGED
+    // must then match OVERFLOW.
+    function void check_lost_line(string where, logic [31:0] lost, logic [31:0] first_status,
+                                  logic [31:0] second_status);
+      int count = 0;
+      bit named = 0;
+      foreach (drop_windows[i])
+        if (drop_windows[i].hi >= log_cleared && drop_windows[i].lo <= $realtime) begin
+          count++;
+          if (drop_windows[i].slot == int'(lost[8:0])) named = 1;
+        end
+      if (lost[14:9] != 0 || (!lost[L_LOGGED] && lost != 0) || (lost[L_LOGGED] && lost[31:16] == 0))
+        fail($sformatf("%s: LOST_LINE %h is not a value the log can hold", where, lost));
+      if (int'(lost[31:16]) > count)
+        fail($sformatf("%s: LOST_LINE %h counts more writes than the %0d that may have lost a word",
+                       where, lost, count));
+      if (lost[L_LOGGED] && !named)
+        fail($sformatf("%s: LOST_LINE %h names slot %0d, which no write that may have lost a word had",
+                       where, lost, lost[8:0]));
+      if (first_status[S_OVERFLOW] == second_status[S_OVERFLOW]
+          && lost[L_LOGGED] != second_status[S_OVERFLOW])
+        fail($sformatf("%s: LOST_LINE %h between two reads of STATUS %h", where, lost, second_status));
+    endfunction
+
+    task read_lost_line(string where, output logic [31:0] lost, output logic [31:0] status);
+      logic [31:0] first_status;
+      reg_read(A_STATUS, first_status);
+      reg_read(A_LOST_LINE, lost);
+      reg_read(A_STATUS, status);
+      check_lost_line(where, lost, first_status, status);
+    endtask
+
+    function logic [31:0] log_word(int count, int slot);
+      if (count == 0) return 32'h0;
+      return {16'(count), 1'b1, 6'h0, 9'(slot)};
+    endfunction
+
+    // where the writes that lost a word are known: count of them, the last in decode order
+    function void expect_log(string where, logic [31:0] lost, int count, int last_slot);
+      if (lost !== log_word(count, last_slot))
+        fail($sformatf("%s: LOST_LINE %h, expected %h for %0d lost lines, the last in slot %0d",
+                       where, lost, log_word(count, last_slot), count, last_slot));
+    endfunction
+
+    function void log_clear(realtime t);
+      drop_window_t keep [$];
+      foreach (drop_windows[i]) if (drop_windows[i].hi >= t) keep.push_back(drop_windows[i]);
+      drop_windows = keep;
+      log_cleared = t;
+    endfunction
+
     // Every sticky bit that must be set is set, none that may not be set is, then all clear.
     task check_status(string where);
       logic [31:0] d;
-      reg_read(A_STATUS, d);
+      logic [31:0] lost;
+      read_lost_line(where, lost, d);
       if ((d[3:0] & status_must) != status_must || (d[3:0] & ~(status_must | status_may)) != 0)
         fail($sformatf("%s: STATUS %h, expected sticky bits %b (also allowed %b)",
                        where, d, status_must, status_may));
@@ -656,6 +721,9 @@
               e.set_lo = cycle_time(last + 1);
               e.set_hi = cycle_time(last + 1) + (valid_after + lookup_delay) * core_period;
               if (enable != 8'hFF) status_must[S_DATA_GAP] = 1;
+              if (may_fail)
+                drop_windows.push_back('{int'(slot_of(cur_map, pa)), lo,
+                                         cycle_time(last + 1) + 30.0 * core_period});
             end
             add_epoch(int'(slot_of(cur_map, pa)), e);
           end
@@ -817,6 +885,8 @@
       force_on = 0;
       status_must = '0;
       status_may = '0;
+      drop_windows.delete();
+      log_cleared = fall;
       host[0].core_reset(fall, core_period);
       host[1].core_reset(fall, core_period);
       #(real'(cycles) * core_period);
@@ -903,6 +973,7 @@
       for (int a = 0; a < 'h80; a += 4) reg_expect_mirror(A_LANE + 12'(a));
       for (int s = 0; s < 2; s++)
         for (int q = 0; q < 3; q++) reg_expect_mirror(A_NIBBLE + 12'(16*s + 4*q));
+      reg_expect(A_LOST_LINE, 32'h0);
       reg_expect(A_PROBE_CTRL, 32'h0);
       reg_expect(A_PROBE_STATUS, 32'h0);
       reg_expect(A_PROBE_MISSING, 32'h0);
@@ -925,19 +996,25 @@
       reg_expect_mirror(A_U_ROW + 12'(4 * $urandom_range(31)));
       reg_expect_mirror(A_LANE + 12'(4 * $urandom_range(31)));
       reg_expect_mirror(A_NIBBLE + 12'(16 * $urandom_range(1) + 4 * $urandom_range(2)));
+      reg_expect(A_LOST_LINE, 32'h0);
       reg_expect(A_PROBE_STATUS, 32'h0);
     endtask
 
     // Refused accesses change nothing.
     task register_errors();
-      logic [11:0] unmapped [12] = '{12'h024, 12'h040, 12'h07C, 12'h180, 12'h1FC, 12'h20C,
-                                   12'h21C, 12'h220, 12'h2FC, 12'h30C, 12'h400, 12'hFFC};
+      logic [11:0] unmapped [11] = '{12'h040, 12'h07C, 12'h180, 12'h1FC, 12'h20C, 12'h21C,
+                                   12'h220, 12'h2FC, 12'h30C, 12'h400, 12'hFFC};
+      logic [11:0] read_only [3] = '{A_LOST_LINE, A_PROBE_STATUS, A_PROBE_MISSING};
       logic [31:0] d;
       foreach (unmapped[i]) begin
         reg_read(unmapped[i], d, RESP_SLVERR);
         if (d !== 32'h0) fail($sformatf("unmapped read of %h returned %h", unmapped[i], d));
         reg_write(unmapped[i], $urandom, RESP_SLVERR);
       end
+      foreach (read_only[i]) begin
+        reg_write(read_only[i], $urandom, RESP_SLVERR);
+        reg_expect(read_only[i], 32'h0);
+      end
 
       reg_write(A_WR_LAT, 32'h9, RESP_SLVERR, 4'h1);
       reg_write(A_CTRL, 32'h1, RESP_SLVERR, 4'h7);
@@ -1665,6 +1742,7 @@
       int          met = 0;
       bit          may;
       realtime     from;
+      logic [31:0] lost;
 
       if (!coords_for_slot(slot, sa, x1, pa) || sa != s1) return;
       if (!coords_for_slot(slot, sb, x2, pa) || sb != s2) return;
@@ -1715,7 +1793,7 @@
       read_wait(id, status);
 
       // A line is lost only by a drop, and a drop needs two writes meeting at a queue.
-      reg_read(A_STATUS, d);
+      read_lost_line($sformatf("race %0d/%0d at %0d cycles", s1, s2, offset), lost, d);
       note($sformatf("race %0d/%0d at %0d cycles (phases %0d, %0d), partner %0d: status %0d, STATUS %h",
                      s1, s2, offset, p1, p2, met, status, d));
       if (d[S_OVERFLOW]) overflow_seen = 1;
@@ -1881,6 +1959,7 @@
       bit          seen = 0;
       logic [31:0] x;
       logic [31:0] d;
+      logic [31:0] log_value;
       longint      cmd_phase;
 
       setup(shared_map(), 32'hFFFF_FFFF, random_layout(0), 8 + $urandom_range(6));
@@ -1906,6 +1985,7 @@
       for (int attempt = 0; attempt < 4 && !seen; attempt++) begin
         longint first = write_slot(0, next_free_phase() + 30, 0);
         int     lost = 0;
+        int     last_lost = 0;
         written = valid_slots;
         sides.delete();
         ids.delete();
@@ -1913,16 +1993,18 @@
         repeat (120) void'(read_pa(pa_of_slot(cur_map, 9'(valid_slots[$urandom_range(valid_slots.size() - 1)]))));
         paired_writes(half, first, 12, avoid, 1, written, sides);
         drain();
-        reg_read(A_STATUS, d);
+        read_lost_line("overflow", log_value, d);
         foreach (written[i]) ids.push_back(read_pa(pa_of_slot(cur_map, 9'(written[i]))));
         drain();
         foreach (ids[i]) begin
           if (sides[i] < 0 || read_status[ids[i]] == ST_VALID) continue;
           lost++;
+          last_lost = written[i];
           if (sides[i] == 0)
             fail($sformatf("overflow: line of slot %0d from subchannel a, the older of its pair, reads status %0d",
                            written[i], read_status[ids[i]]));
         end
+        expect_log("overflow", log_value, lost, last_lost);
         if (d[S_OVERFLOW]) begin
           seen = 1;
           if (lost == 0) fail("overflow: STATUS.OVERFLOW set but every line reads valid");
@@ -1942,6 +2024,8 @@
         for (int attempt = 0; attempt < 2; attempt++) begin
           longint first = write_slot(0, next_free_phase() + 30, 0);
           bit     any = 0;
+          int     count = 0;
+          int     last_lost = 0;
           written = valid_slots;
           sides.delete();
           ids.delete();
@@ -1949,18 +2033,21 @@
           repeat (120) void'(read_pa(pa_of_slot(cur_map, 9'(valid_slots[$urandom_range(valid_slots.size() - 1)]))));
           paired_writes(half, first, 12, avoid, 1, written, sides, lead);
           drain();
-          reg_read(A_STATUS, d);
+          read_lost_line("overflow", log_value, d);
           foreach (written[i]) ids.push_back(read_pa(pa_of_slot(cur_map, 9'(written[i]))));
           drain();
           foreach (ids[i]) begin
             if (sides[i] < 0 || read_status[ids[i]] == ST_VALID) continue;
             lost[sides[i]]++;
+            count++;
+            last_lost = written[i];
             any = 1;
             if (sides[i] == lead)
               fail($sformatf("overflow: line of slot %0d from subchannel %s, decoded a phase before its partner, reads status %0d",
                              written[i], lead ? "b" : "a", read_status[ids[i]]));
           end
           if (any && !d[S_OVERFLOW]) fail("overflow: lines of pairs a phase apart lost with STATUS.OVERFLOW clear");
+          expect_log("overflow, pairs a phase apart", log_value, count, last_lost);
           reg_write(A_STATUS, 32'hF);
         end
         note($sformatf("pairs with %s a phase ahead: %0d lines of a and %0d of b lost", lead ? "b" : "a",
@@ -1996,6 +2083,425 @@
       end
     endtask
 
+
+    // ---------------------------------------------------------------------------
+    // lost-line log
+
+    int reader_slots [$];
+    int older_slots [$];
+    int younger_slots [$];
+    bit younger_lost [$];
+    int younger_sub;
+    int taken_slots [$];
+
+    // Tallies of the lost-line tests. They are members and are zeroed by a function,
+    // because Verilator carried a zero that a task had just assigned past a loop that
+    // waits, and read it after the loop in place of the count.
+    int          logged_after;
+    int          cleared_before;
+    int          long_rows;
+    int          raced_old;
+    int          raced_new;
+    int          gap_logged;
+    int          gate_drops;
+    int          lost_of_a;
+    int          lost_of_b;
+    logic [31:0] kept_log;
+
+    function void clear_tallies();
+      logged_after = 0;
+      cleared_before = 0;
+      long_rows = 0;
+      raced_old = 0;
+      raced_new = 0;
+      gap_logged = 0;
+      gate_drops = 0;
+      lost_of_a = 0;
+      lost_of_b = 0;
+      kept_log = 32'h0;
+    endfunction
+
+    function logic [31:0] reader_pa();
+      return pa_of_slot(cur_map, 9'(reader_slots[$urandom_range(reader_slots.size() - 1)]));
+    endfunction
+
+    task fresh_coords(int sub, output logic [31:0] x, output int slot);
+      for (int tries = 0; tries < 40; tries++) begin
+        bit fresh = 1;
+        if (!coords_in_half(reader_slots[0] & 1, sub, -1, x, slot)) break;
+        foreach (taken_slots[i]) if (taken_slots[i] == slot) fresh = 0;
+        if (fresh) begin
+          taken_slots.push_back(slot);
+          return;
+        end
+      end
+      slot = -1;
+    endtask
+
+    // Pairs on a and b, spacing phases apart, to fresh slots of the readers' half, while
+    // the readers hold its banks. At WQ_DEPTH 1 only the younger write of a pair can lose a
+    // word. With younger 1 both are in the same phase and b is decoded second. With younger
+    // 0, b goes a phase ahead with its burst in phase 1, so a is decoded second and its
+    // chunks still meet b's at the banks. The younger write of the last pair takes
+    // last_enable.
+    task start_pairs(int pairs, int spacing, int reads, logic [7:0] last_enable, int lead,
+                     output longint first, input int younger = 1);
+      longint cmd_phase;
+      taken_slots = reader_slots;
+      younger_sub = younger;
+      older_slots.delete();
+      younger_slots.delete();
+      younger_lost.delete();
+      if (younger == 1) first = write_slot(0, next_free_phase() + lead, $urandom_range(1));
+      else first = write_slot(0, next_free_phase() + lead, 0) + (1 - wr_lat % 2);
+      repeat (reads) void'(read_pa(reader_pa()));
+      for (int j = 0; j < pairs; j++) begin
+        logic [31:0] x_old;
+        logic [31:0] x_young;
+        int          slot_old;
+        int          slot_young;
+        longint      p = first + spacing * j;
+        fresh_coords(1 - younger, x_old, slot_old);
+        fresh_coords(younger, x_young, slot_young);
+        if (slot_old < 0 || slot_young < 0) begin
+          fail("lost line: no fresh slot left in the half");
+          return;
+        end
+        issue_write(1 - younger, K_WR, x_old, 0, p, random_line(), 8'hFF, 1, 1, 0, cmd_phase);
+        issue_write(younger, K_WR, x_young, 0, younger == 1 ? p : p + 1, random_line(),
+                    j == pairs - 1 ? last_enable : 8'hFF, 1, 1, 0, cmd_phase);
+        older_slots.push_back(slot_old);
+        younger_slots.push_back(slot_young);
+      end
+    endtask
+
+    // Every older line must be valid. A younger line reads not valid when it lost a word.
+    task collect_pairs(string where);
+      int ids [$];
+      drain();
+      foreach (older_slots[i]) ids.push_back(read_pa(pa_of_slot(cur_map, 9'(older_slots[i]))));
+      foreach (younger_slots[i]) ids.push_back(read_pa(pa_of_slot(cur_map, 9'(younger_slots[i]))));
+      drain();
+      foreach (older_slots[i])
+        if (read_status[ids[i]] != ST_VALID)
+          fail($sformatf("%s: line of slot %0d from subchannel %s, the older of its pair, reads status %0d",
+                         where, older_slots[i], younger_sub ? "a" : "b", read_status[ids[i]]));
+      foreach (younger_slots[i]) younger_lost.push_back(read_status[ids[older_slots.size() + i]] != ST_VALID);
+    endtask
+
+    function int lost_count(int upto);
+      int n = 0;
+      for (int i = 0; i < upto; i++) if (younger_lost[i]) n++;
+      return n;
+    endfunction
+
+    function int last_lost_slot(int upto);
+      int slot = 0;
+      for (int i = 0; i < upto; i++) if (younger_lost[i]) slot = younger_slots[i];
+      return slot;
+    endfunction
+
+    // A clear swept one core cycle at a time across the cycles in which a pair's words
+    // reach the banks. A write whose drops fall on both sides of the clear is logged again
+    // after it, so whatever the clear leaves must agree with OVERFLOW. An AXI read and a
+    // write that does not overlap it are more than a write's drop span apart, so the bench
+    // cannot tell from the pins which clear fell between two drops.
+    task clear_sweep();
+      clear_tallies();
+      for (int offset = -14; offset <= 6; offset++)
+        for (int attempt = 0; attempt < 2; attempt++) begin
+          longint      first;
+          logic [31:0] value;
+          logic [31:0] d;
+          logic [31:0] word;
+          start_pairs(1, 8, 80, 8'hFF, 30, first);
+          word = log_word(1, younger_slots[0]);
+          wait_until_cycle(last_data_cycle(first) + offset);
+          reg_write(A_STATUS, 32'h2);
+          collect_pairs("clear sweep");
+          read_lost_line("clear sweep", value, d);
+          note($sformatf("clear sweep at %0d: LOST_LINE %h, STATUS %h, line of b %s", offset, value, d,
+                         younger_lost[0] ? "lost" : "valid"));
+          if (value != 0 && value != word)
+            fail($sformatf("clear sweep: LOST_LINE %h after the clear, expected 0 or %h", value, word));
+          if (!younger_lost[0] && (value != 0 || d[S_OVERFLOW]))
+            fail($sformatf("clear sweep: line of b valid, but LOST_LINE %h and STATUS %h", value, d));
+          if (value != 0) logged_after = logged_after + 1;
+          if (value == 0 && younger_lost[0]) cleared_before = cleared_before + 1;
+          check_status("clear sweep");
+        end
+      note($sformatf("clear sweep: %0d lost lines logged after the clear, %0d lost before it",
+                     logged_after, cleared_before));
+      if (logged_after == 0 || cleared_before == 0) fail("clear sweep: the clears did not cross the drops of a write");
+    endtask
+
+    // Rows of pairs 10 core cycles apart, so no two pairs meet at the banks. Every write
+    // that lost a word is counted once, however many words it lost, and SLOT names the
+    // last. The log is then cleared by a write that races a read of LOST_LINE, whose
+    // answer must be the value before or after the clear.
+    task drops_in_a_row();
+      clear_tallies();
+      for (int round = 0; round < 8 && (long_rows < 2 || raced_old + raced_new < 4); round++) begin
+        longint      first;
+        logic [31:0] value;
+        logic [31:0] raced;
+        logic [31:0] d;
+        int          read_resp;
+        int          write_resp;
+        int          skew = $urandom_range(2);
+        start_pairs(8, 20, 150, 8'hFF, 30, first);
+        collect_pairs("drops in a row");
+        read_lost_line("drops in a row", value, d);
+        expect_log("drops in a row", value, lost_count(8), last_lost_slot(8));
+        note($sformatf("drops in a row: %0d of 8 lines of b lost, LOST_LINE %h", lost_count(8), value));
+        if (lost_count(8) >= 2) long_rows = long_rows + 1;
+
+        fork
+          begin
+            if (skew == 1) wait_cycles(2);
+            axi.read(A_LOST_LINE, raced, read_resp);
+          end
+          begin
+            if (skew == 2) wait_cycles(2);
+            axi.write(A_STATUS, 32'h2, 4'hF, write_resp);
+          end
+        join
+        if (write_resp != RESP_OKAY) fail($sformatf("drops in a row: clear response %0d", write_resp));
+        log_clear(axi.write_start);
+        if (read_resp != RESP_OKAY || (raced != value && raced != 32'h0))
+          fail($sformatf("drops in a row: LOST_LINE read with the clear returned %h (response %0d), expected %h or 0",
+                         raced, read_resp, value));
+        if (value != 0 && raced != 0) raced_old = raced_old + 1;
+        if (value != 0 && raced == 0) raced_new = raced_new + 1;
+        read_lost_line("drops in a row", value, d);
+        if (value != 0 || d[S_OVERFLOW])
+          fail($sformatf("drops in a row: LOST_LINE %h, STATUS %h after the clear", value, d));
+        check_status("drops in a row");
+      end
+      note($sformatf("drops in a row: %0d rows with two lost lines or more; reads racing a clear returned the old value %0d times, 0 %0d times",
+                     long_rows, raced_old, raced_new));
+      if (long_rows == 0) fail("drops in a row: no row lost two lines");
+    endtask
+
+    // A b write that misses its last data phase must be logged if it then loses a word,
+    // and a lone write that only misses a phase is not logged. The gap is the last phase
+    // because a b write without its first phase was never seen to lose a word (nor to set
+    // OVERFLOW), and the pair is alone so that OVERFLOW can only come from it.
+    task data_gaps();
+      logic [31:0] value;
+      logic [31:0] d;
+      clear_tallies();
+      for (int round = 0; round < 12 && gap_logged == 0; round++) begin
+        longint first;
+        start_pairs(1, 8, 80, 8'h7F, 30, first);
+        collect_pairs("data gap");
+        read_lost_line("data gap", value, d);
+        note($sformatf("data gap: LOST_LINE %h, STATUS %h", value, d));
+        if (!younger_lost[0]) fail("data gap: line with a missing data phase reads valid");
+        if (value != 0 && value != log_word(1, younger_slots[0]))
+          fail($sformatf("data gap: LOST_LINE %h, expected 0 or %h", value, log_word(1, younger_slots[0])));
+        if (value != 0) gap_logged = gap_logged + 1;
+        check_status("data gap");
+      end
+      if (gap_logged == 0) fail("data gap: the write with a missing data phase never lost a word");
+
+      for (int round = 0; round < 2; round++) begin
+        int          sub = $urandom_range(1);
+        int          slot;
+        logic [31:0] x;
+        longint      cmd_phase;
+        taken_slots = reader_slots;
+        repeat (60) void'(read_pa(reader_pa()));
+        fresh_coords(sub, x, slot);
+        issue_write(sub, K_WR, x, 0, write_slot(sub, next_free_phase() + 20, $urandom_range(1)), random_line(),
+                    ~(8'h1 << $urandom_range(7)), 0, 1, 0, cmd_phase);
+        drain();
+        read_lost_line("data gap alone", value, d);
+        if (value != 0 || d[3:0] != 4'b1000)
+          fail($sformatf("data gap alone: LOST_LINE %h, STATUS %h", value, d));
+        check_status("data gap alone");
+      end
+    endtask
+
+    // With FORCE_ON clear, drops and clears that come after every regional clock gate has
+    // been idle long enough to close: no write in flight and DFI idle while the reads go
+    // on, then two pairs 10 core cycles apart. A lone pair may drop under only one of the
+    // two read beats, and a pair that drops nothing holds the beats back by three cycles,
+    // so the second pair meets the other beat.
+    task idle_gates();
+      clear_tallies();
+      for (int round = 0; round < 3; round++) begin
+        longint      first;
+        logic [31:0] value;
+        logic [31:0] d;
+        gates_closed("clock gates, before the pairs");
+        start_pairs(2, 20, 100, 8'hFF, 80, first);
+        collect_pairs("clock gates");
+        wait_cycles(40);
+        read_lost_line("clock gates", value, d);
+        expect_log("clock gates", value, lost_count(2), last_lost_slot(2));
+        note($sformatf("clock gates: %0d of 2 lines of b lost, LOST_LINE %h", lost_count(2), value));
+        if (lost_count(2) == 0) fail("clock gates: no write lost a word after the gates had closed");
+        gate_drops = gate_drops + lost_count(2);
+
+        // clear with everything idle, and again with only reads going on
+        gates_closed("clock gates, before the clear");
+        reg_write(A_STATUS, 32'h2);
+        read_lost_line("clock gates", value, d);
+        if (value != 0 || d[S_OVERFLOW])
+          fail($sformatf("clock gates: LOST_LINE %h, STATUS %h after a clear with the gates closed", value, d));
+        repeat (40) void'(read_pa(reader_pa()));
+        wait_cycles(20);
+        reg_write(A_STATUS, 32'h2);
+        read_lost_line("clock gates", value, d);
+        if (value != 0) fail($sformatf("clock gates: LOST_LINE %h after a clear under reads", value));
+        drain();
+        check_status("clock gates");
+      end
+      note($sformatf("clock gates: %0d lines lost in 3 rounds", gate_drops));
+    endtask
+
+    // The gates close once the units are idle. STATUS.BUSY clear shows that no write is in
+    // flight, and nothing reaches the block for 40 core cycles after that read.
+    task gates_closed(string where);
+      logic [31:0] d;
+      if (!hosts_idle() || !cmp.idle()) fail($sformatf("%s: DFI or compute traffic still going", where));
+      reg_read(A_STATUS, d);
+      if (d[S_BUSY]) fail($sformatf("%s: STATUS %h, a write still in flight", where, d));
+      wait_cycles(40);
+    endtask
+
+    // Rows of pairs in both halves, with b and then a as the younger write, and chunk 0
+    // carrying each word pair in turn, so that every data and check queue drops words of
+    // both subchannels. The log must name exactly the writes that lost their lines. A lone
+    // write on a to the other half before each row moves a's tracker entries one place
+    // against b's, so the other subchannel's entry with the same tag holds another slot.
+    task drop_owner();
+      layout_t start = cur_layout;
+      clear_tallies();
+      for (int turn = 0; turn < 4; turn++) begin
+        layout_t h = start;
+        for (int k = 0; k < 4; k++) h.order[k] = start.order[(k + turn) % 4];
+        board = h;
+        settle();
+        store_enable(0);
+        reg_write(A_BURST_ORDER, order_reg(h));
+        store_enable(1);
+
+        for (int half = 0; half < 2; half++) begin
+          logic [31:0] x;
+          longint      cmd_phase;
+          reader_slots.delete();
+          repeat (8) begin
+            int slot;
+            int sub = $urandom_range(1);
+            if (coords_in_half(half, sub, -1, x, slot)) begin
+              write_line(sub, x, random_line(), next_free_phase(), cmd_phase);
+              reader_slots.push_back(slot);
+            end
+          end
+          drain();
+
+          for (int younger = 1; younger >= 0; younger--) begin
+            string       where = $sformatf("drop owner, half %0d, chunk 0 on words %0d and %0d, %s younger",
+                                           half, 2 * h.order[0], 2 * h.order[0] + 1, younger ? "b" : "a");
+            longint      first;
+            int          slot;
+            logic [31:0] value;
+            logic [31:0] d;
+            if (coords_in_half(1 - half, 0, -1, x, slot))
+              issue_write(0, K_WR, x, 0, next_free_phase() + 10, random_line(), 8'hFF, 0, 0, 0, cmd_phase);
+            start_pairs(8, 20, 150, 8'hFF, 30, first, younger);
+            collect_pairs(where);
+            read_lost_line(where, value, d);
+            expect_log(where, value, lost_count(8), last_lost_slot(8));
+            note($sformatf("%s: %0d of 8 younger lines lost, LOST_LINE %h", where, lost_count(8), value));
+            if (younger) lost_of_b = lost_of_b + lost_count(8);
+            else lost_of_a = lost_of_a + lost_count(8);
+            check_status(where);
+          end
+        end
+      end
+      note($sformatf("drop owner: %0d lines of a and %0d of b lost", lost_of_a, lost_of_b));
+      if (lost_of_a == 0 || lost_of_b == 0)
+        fail($sformatf("drop owner: %0d lines of a and %0d of b lost, both must lose one", lost_of_a, lost_of_b));
+    endtask
+
+    // A write to LOST_LINE and a write of 0 to OVERFLOW change nothing, nor does a store
+    // disable. A core reset clears the log.
+    task log_survives();
+      logic [31:0] value;
+      logic [31:0] kept;
+      logic [31:0] d;
+      clear_tallies();
+      for (int round = 0; round < 8 && kept_log == 0; round++) begin
+        longint first;
+        start_pairs(8, 20, 150, 8'hFF, 30, first);
+        collect_pairs("log protection");
+        read_lost_line("log protection", kept_log, d);
+        expect_log("log protection", kept_log, lost_count(8), last_lost_slot(8));
+      end
+      value = kept_log;
+      if (value == 0) begin
+        fail("log protection: no write lost a word");
+        return;
+      end
+      reg_write(A_LOST_LINE, ~value, RESP_SLVERR);
+      reg_write(A_LOST_LINE, 32'h0, RESP_SLVERR);
+      reg_write(A_STATUS, 32'hD);
+      read_lost_line("log protection", kept, d);
+      if (kept != value || !d[S_OVERFLOW])
+        fail($sformatf("LOST_LINE %h, STATUS %h after refused writes, expected %h", kept, d, value));
+      store_enable(0);
+      read_lost_line("log protection", kept, d);
+      if (kept != value) fail($sformatf("LOST_LINE %h after a store disable, expected %h", kept, value));
+      store_enable(1);
+      core_reset(16 + $urandom_range(8));
+      wait_cycles(40);
+      check_reset_sample();
+      read_lost_line("log protection", kept, d);
+      if (kept != 0 || d[3:0] != 0) fail($sformatf("LOST_LINE %h, STATUS %h after a core reset", kept, d));
+    endtask
+
+    task test_lost_line();
+      int          half = $urandom_range(1);
+      logic [31:0] x;
+      longint      cmd_phase;
+
+      setup(shared_map(), 32'hFFFF_FFFF, random_layout(0), 8 + $urandom_range(6));
+      force_on = 0;
+      cmp.gap_pct = 0;
+      cmp.stall_pct = 0;
+      reader_slots.delete();
+      repeat (8) begin
+        int slot;
+        int sub = $urandom_range(1);
+        if (coords_in_half(half, sub, -1, x, slot)) begin
+          write_line(sub, x, random_line(), next_free_phase(), cmd_phase);
+          reader_slots.push_back(slot);
+        end
+      end
+      drain();
+      check_status("lost line setup");
+
+      drops_possible = 1;
+      status_may = 4'b0010;
+      note("lost line: clear sweep");
+      clear_sweep();
+      note("lost line: drops in a row");
+      drops_in_a_row();
+      note("lost line: data gaps");
+      data_gaps();
+      note("lost line: clock gates");
+      idle_gates();
+      note("lost line: drop owner");
+      drop_owner();
+      note("lost line: protection");
+      log_survives();
+      drops_possible = 0;
+      status_may = 4'b0000;
+    endtask
+
     // ---------------------------------------------------------------------------
     // writes in flight when their line is cleared
 
@@ -2529,7 +3035,11 @@
         "basic":    test_basic();
         "probe":    test_probe(map_index);
         "races":    test_races();
-        "overflow": test_overflow();
+        "overflow": begin
+          test_overflow();
+          test_lost_line();
+        end
+        "lost_line": test_lost_line();
         "inflight": test_inflight();
         "resets":   test_resets();
         "aborts":   test_aborts();
diff -ruN a/tb/dlt_tb_pkg.sv b/tb/dlt_tb_pkg.sv
--- a/tb/dlt_tb_pkg.sv	2026-12-24 03:50:04.179963254 +0000
+++ b/tb/dlt_tb_pkg.sv	2026-12-24 03:50:04.187201319 +0000
@@ -14,6 +14,7 @@
   localparam logic [11:0] A_SLOT_SEL0     = 12'h018;
   localparam logic [11:0] A_SLOT_SEL1     = 12'h01C;
   localparam logic [11:0] A_U_CONST       = 12'h020;
+  localparam logic [11:0] A_LOST_LINE     = 12'h024;
   localparam logic [11:0] A_U_ROW         = 12'h080;
   localparam logic [11:0] A_LANE          = 12'h100;
   localparam logic [11:0] A_NIBBLE        = 12'h200;
@@ -32,6 +33,9 @@
   localparam int S_DATA_GAP = 3;
   localparam int S_BUSY     = 8;
 
+  // LOST_LINE fields
+  localparam int L_LOGGED = 15;
+
   localparam realtime FOREVER = 1.0e9;
   localparam realtime TINY = 0.001;
 
