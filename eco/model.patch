diff -ruN a/model/dlt_model.py b/model/dlt_model.py
--- a/model/dlt_model.py	2026-12-24 02:27:38.600021873 +0000
+++ b/model/dlt_model.py	2026-12-24 02:27:38.605896381 +0000
@@ -444,6 +444,7 @@
     check: bytes
     right: bool = True
     bad: bool = False
+    logged: bool = False
     done: set = field(default_factory=set)
 
 
@@ -460,12 +461,15 @@
 # Register addresses
 CTRL, STATUS, WR_LAT, BURST_ORDER = 0x000, 0x004, 0x008, 0x00C
 WINDOW_BASE, WINDOW_MASK, SLOT_SEL0, SLOT_SEL1, U_CONST = 0x010, 0x014, 0x018, 0x01C, 0x020
+LOST_LINE = 0x024
 U_ROW, LANE, NIBBLE = 0x080, 0x100, 0x200
 PROBE_CTRL, PROBE_STATUS, PROBE_MISSING = 0x300, 0x304, 0x308
 OKAY, SLVERR = 0, 2
 
 NO_ROW, OVERFLOW, OVERRUN, DATA_GAP = 1, 2, 4, 8
 BUSY = 1 << 8
+LOGGED = 1 << 15
+COUNT_MAX = 0xFFFF
 
 
 class Dlt:
@@ -483,6 +487,8 @@
         self.store_en = False
         self.force_on = False
         self.status = 0
+        self.lost_slot = 0
+        self.lost_count = 0
         self.probe = Probe()
         self.open_rows = [[[None] * 32 for _ in range(2)] for _ in range(2)]
         self.valid = [False] * SLOTS
@@ -568,6 +574,7 @@
         if dropped:
             write.bad = True
             self.status |= OVERFLOW
+            self._log_lost(write)
         elif unit < WORDS:
             self.sram_words[write.slot][unit] = write.words[unit]
         else:
@@ -577,6 +584,26 @@
             if write.right and not write.bad:
                 self.valid[write.slot] = True
 
+    def _log_lost(self, write):
+        """A write counts once between two clears of LOST_LINE, at its first dropped word."""
+        if write.logged:
+            return
+        write.logged = True
+        self.lost_slot = write.slot
+        self.lost_count = min(self.lost_count + 1, COUNT_MAX)
+
+    def _clear_lost(self):
+        self.lost_slot = 0
+        self.lost_count = 0
+        for write in self.in_flight:
+            write.logged = False
+
+    @property
+    def lost_line(self):
+        if not self.lost_count:
+            return 0
+        return self.lost_count << 16 | LOGGED | self.lost_slot
+
     def data_gap(self, write):
         write.bad = True
         self.status |= DATA_GAP
@@ -627,11 +654,14 @@
             self.set_store_enable(enable)
             return OKAY
         if addr == STATUS:
+            # a drop in the cycle of the clear comes after it: call sram_write after this
             self.status &= ~(value & 0xF)
+            if value & OVERFLOW:
+                self._clear_lost()
             return OKAY
         if addr == PROBE_CTRL:
             return self._probe_ctrl(value)
-        if addr in (PROBE_STATUS, PROBE_MISSING):
+        if addr in (LOST_LINE, PROBE_STATUS, PROBE_MISSING):
             return SLVERR
         if not self._is_map_register(addr):
             return SLVERR
@@ -715,6 +745,8 @@
             return sum(s << 5 * k for k, s in enumerate(address.slot_sel[6:9])), OKAY
         if addr == U_CONST:
             return sum((row >> CONST & 1) << i for i, row in enumerate(address.rows)), OKAY
+        if addr == LOST_LINE:
+            return self.lost_line, OKAY
         if U_ROW <= addr < U_ROW + 0x80 and addr % 4 == 0:
             return address.rows[(addr - U_ROW) // 4] & COORD_MASK, OKAY
         if LANE <= addr < LANE + 0x80 and addr % 4 == 0:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 02:27:38.600546347 +0000
+++ b/model/test_model.py	2026-12-24 02:27:38.606597816 +0000
@@ -518,6 +518,7 @@
     first, second, third = writes
     assert drops == [(third.tag, dm.WORDS)]
     assert dlt.status & dm.OVERFLOW
+    assert dlt.axi_read(dm.LOST_LINE)[0] == lost_word(1, third.slot)
     assert statuses == [dm.VALID, dm.VALID, dm.NOT_VALID]
 
     # the first check entry arrives at 13 under a claim and is still queued at 17
@@ -631,8 +632,17 @@
     assert dlt.axi_write(dm.BURST_ORDER, 0xE0) == dm.SLVERR
     assert dlt.axi_write(dm.BURST_ORDER, 0x1B) == dm.OKAY
     assert dlt.axi_write(dm.U_ROW, 1, strobe=0x3) == dm.SLVERR
-    assert dlt.axi_read(0x024) == (0, dm.SLVERR)
-    assert dlt.axi_write(0x024, 0) == dm.SLVERR
+    assert dlt.axi_read(0x040) == (0, dm.SLVERR)
+    assert dlt.axi_write(0x040, 0) == dm.SLVERR
+
+
+@pytest.mark.parametrize("addr", [dm.LOST_LINE, dm.PROBE_STATUS, dm.PROBE_MISSING])
+def test_read_only_registers(addr):
+    dlt = dm.Dlt()
+    value, resp = dlt.axi_read(addr)
+    assert resp == dm.OKAY
+    assert dlt.axi_write(addr, ~value & 0xFFFFFFFF) == dm.SLVERR
+    assert dlt.axi_read(addr) == (value, dm.OKAY)
 
 
 def test_reset_values():
@@ -644,6 +654,7 @@
     assert dlt.axi_read(dm.LANE + 4)[0] == 0x07060504
     assert dlt.axi_read(dm.NIBBLE)[0] == 0xE4E4E4E4
     assert dlt.axi_read(dm.NIBBLE + 8)[0] == 0xE4E4
+    assert dlt.axi_read(dm.LOST_LINE) == (0, dm.OKAY)
 
 
 def test_register_image_round_trip():
@@ -652,3 +663,118 @@
     dlt = dm.Dlt()
     dlt.load_map(regs)
     assert dlt.regs == regs
+
+
+# Lost-line log
+
+def lost_word(count, slot):
+    return count << 16 | dm.LOGGED | slot if count else 0
+
+
+def lost_line(dlt):
+    value, resp = dlt.axi_read(dm.LOST_LINE)
+    assert resp == dm.OKAY
+    assert bool(value & dm.LOGGED) == bool(dlt.status & dm.OVERFLOW)
+    return value
+
+
+def line_writes(dlt, count, sub=0):
+    return [staged(dlt, sub, WINDOW_X | sub << 30 | c, bytes(64)) for c in range(count)]
+
+
+def test_clear_between_two_drops_of_one_write():
+    dlt = new_block(race_map())
+    write, = line_writes(dlt, 1, sub=1)
+    for unit in range(5):
+        dlt.sram_write(write, unit)
+    dlt.sram_write(write, 5, dropped=True)
+    assert lost_line(dlt) == lost_word(1, write.slot)
+    assert dlt.axi_write(dm.STATUS, dm.OVERFLOW) == dm.OKAY
+    assert lost_line(dlt) == 0
+    dlt.sram_write(write, 6)
+    dlt.sram_write(write, 7, dropped=True)
+    dlt.sram_write(write, dm.WORDS, dropped=True)
+    assert lost_line(dlt) == lost_word(1, write.slot)
+
+
+def test_drop_in_the_cycle_of_the_clear_stays():
+    dlt = new_block(race_map())
+    first, second = line_writes(dlt, 2)
+    dlt.sram_write(first, 0, dropped=True)
+    assert dlt.axi_write(dm.STATUS, dm.OVERFLOW) == dm.OKAY
+    dlt.sram_write(second, 0, dropped=True)
+    assert lost_line(dlt) == lost_word(1, second.slot)
+
+
+def test_count_is_writes_and_slot_the_last():
+    dlt = new_block(race_map())
+    writes = line_writes(dlt, 4)
+    for write in writes[:3]:
+        for unit in (1, 4, dm.WORDS):
+            dlt.sram_write(write, unit, dropped=True)
+    dlt.complete(writes[3])
+    assert lost_line(dlt) == lost_word(3, writes[2].slot)
+    assert not dlt.valid[writes[0].slot] and dlt.valid[writes[3].slot]
+
+
+def test_count_saturates():
+    dlt = new_block(race_map())
+    dlt.lost_count = dm.COUNT_MAX - 1
+    for write in line_writes(dlt, 3):
+        dlt.sram_write(write, 0, dropped=True)
+    assert lost_line(dlt) >> 16 == dm.COUNT_MAX
+
+
+def test_data_gap_alone_is_not_logged():
+    dlt = new_block(race_map())
+    gap, = line_writes(dlt, 1)
+    dlt.data_gap(gap)
+    dlt.complete(gap)
+    assert dlt.status == dm.DATA_GAP
+    assert lost_line(dlt) == 0
+
+
+def test_data_gap_then_drop_is_logged():
+    dlt = new_block(race_map())
+    write, = line_writes(dlt, 1, sub=1)
+    dlt.data_gap(write)
+    dlt.sram_write(write, 3, dropped=True)
+    dlt.complete(write)
+    assert dlt.status == dm.DATA_GAP | dm.OVERFLOW
+    assert lost_line(dlt) == lost_word(1, write.slot)
+
+
+def test_log_survives_all_but_a_clear_and_a_reset():
+    dlt = new_block(race_map())
+    write, = line_writes(dlt, 1)
+    dlt.sram_write(write, 2, dropped=True)
+    value = lost_line(dlt)
+    assert dlt.axi_write(dm.LOST_LINE, 0) == dm.SLVERR
+    assert dlt.axi_write(dm.STATUS, 0xF & ~dm.OVERFLOW) == dm.OKAY
+    assert dlt.axi_write(dm.CTRL, 0) == dm.OKAY
+    assert dlt.axi_write(dm.CTRL, 1) == dm.OKAY
+    assert lost_line(dlt) == value
+    dlt.reset()
+    assert lost_line(dlt) == 0
+
+
+def test_logged_follows_overflow():
+    rng = random.Random(70)
+    dlt = new_block(race_map())
+    live = []
+    for step in range(3000):
+        action = rng.randrange(10)
+        if action < 3 and sum(w.subchannel == 0 for w in live) < dm.MAX_IN_FLIGHT:
+            live.append(staged(dlt, 0, WINDOW_X | rng.getrandbits(7), bytes(64)))
+        elif action < 8 and live:
+            write = rng.choice(live)
+            unit = rng.choice([u for u in range(dm.UNITS) if u not in write.done])
+            dlt.sram_write(write, unit, dropped=rng.random() < 0.2)
+            if len(write.done) == dm.UNITS:
+                live.remove(write)
+        elif action == 8:
+            dlt.axi_write(dm.STATUS, rng.choice([dm.OVERFLOW, 0xF, dm.DATA_GAP]))
+        elif live:
+            dlt.data_gap(rng.choice(live))
+        value = lost_line(dlt)
+        assert value >> 16 <= step + 1
