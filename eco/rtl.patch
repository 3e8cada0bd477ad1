diff -ruN a/rtl/dlt.sv b/rtl/dlt.sv
--- a/rtl/dlt.sv	2026-12-24 01:59:30.755399329 +0000
+++ b/rtl/dlt.sv	2026-12-24 01:59:46.042839523 +0000
@@ -397,6 +397,8 @@
   // bank scheduler and its SRAMs
   wire         clear_all_cmd;
   wire         overflow_pulse;
+  wire         lost_line_clear;
+  wire  [31:0] lost_line;
   wire [15:0]  bank_enable;
   wire [15:0]  bank_write;
   wire [127:0] bank_address;
@@ -487,7 +489,9 @@
     .watch_enable(watch_enable),
     .watch_cleared(watch_cleared),
     .overflow(overflow_pulse),
-    .busy(banks_busy)
+    .busy(banks_busy),
+    .lost_line_clear(lost_line_clear),
+    .lost_line(lost_line)
   );
 
   dlt_sram_256x64 u_bank_0 (
@@ -866,6 +870,8 @@
     .table_rdata(map_rdata_ingress_a | map_rdata_ingress_b | map_rdata_table | map_rdata_xbar),
     .no_row_pulse(no_row_a | no_row_b),
     .overflow_pulse(overflow_pulse),
+    .lost_line(lost_line),
+    .lost_line_clear(lost_line_clear),
     .overrun_pulse(overrun_a | overrun_b),
     .data_gap_pulse(data_gap_a | data_gap_b),
     .probe_status(probe_status),
diff -ruN a/rtl/dlt_bank_scheduler.sv b/rtl/dlt_bank_scheduler.sv
--- a/rtl/dlt_bank_scheduler.sv	2026-12-24 01:59:30.755542067 +0000
+++ b/rtl/dlt_bank_scheduler.sv	2026-12-24 01:59:46.042443841 +0000
@@ -62,6 +62,8 @@
   output wire [7:0]     tracker_busy_b,
   output wire           overflow,
   output wire           busy,
+  input  wire           lost_line_clear,
+  output wire [31:0]    lost_line,
 
   // bank SRAMs
   output wire [15:0]    bank_enable,
@@ -184,6 +186,8 @@
     .drop_tag       (drop_tag),
     .busy_a         (tracker_busy_a),
     .busy_b         (tracker_busy_b),
+    .lost_line_clear(lost_line_clear),
+    .lost_line      (lost_line),
     .set_valid      (set_valid),
     .set_slot       (set_slot),
     .active         (tracker_active)
diff -ruN a/rtl/dlt_line_tracker.sv b/rtl/dlt_line_tracker.sv
--- a/rtl/dlt_line_tracker.sv	2026-12-24 01:59:30.756053496 +0000
+++ b/rtl/dlt_line_tracker.sv	2026-12-24 01:59:46.042028853 +0000
@@ -53,7 +53,11 @@
   output wire [7:0]   busy_b,
   output wire         set_valid,
   output wire [8:0]   set_slot,
-  output wire         active
+  output wire         active,
+
+  // LOST_LINE
+  input  wire         lost_line_clear,
+  output wire [31:0]  lost_line
 );
 
   localparam int ENTRIES = 16;
@@ -263,6 +267,32 @@
   assign busy_b    = busy[15:8];
   assign active    = (|busy) | (|winner);
 
+  // lost-line log
+  logic [143:0] slot_flat;
+  logic [63:0]  older_flat;
+
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      slot_flat[9*e +: 9] = slot[e];
+    end
+    for (int i = 0; i < 8; i++) begin
+      older_flat[8*i +: 8] = older[i];
+    end
+  end
+
+  dlt_lost_line u_lost_line (
+    .clk          (clk),
+    .reset        (reset),
+    .clear        (lost_line_clear),
+    .drop_valid   (drop_valid),
+    .drop_sub     (drop_sub),
+    .drop_tag     (drop_tag),
+    .entry_busy   (busy),
+    .entry_slot   (slot_flat),
+    .entry_a_older(older_flat),
+    .value        (lost_line)
+  );
+
   // checks
   a_free_tag_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_a |-> !busy[{1'b0, tag_a}]);
   a_free_tag_b: assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_b |-> !busy[{1'b1, tag_b}]);
diff -ruN a/rtl/dlt_lost_line.sv b/rtl/dlt_lost_line.sv
--- a/rtl/dlt_lost_line.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dlt_lost_line.sv	2026-12-24 01:59:37.219967065 +0000
@@ -0,0 +1,124 @@
+`default_nettype none
+
+// LOST_LINE log of the line tracker. A staged write is logged at its first
+// queue drop since the last clear: the log takes its slot, sets LOGGED and
+// counts it. Every queue of one cycle drops the same younger arrival, so at
+// most one write per subchannel is logged in a cycle. Of an a and a b write
+// logged together, the slot of the one decoded later is kept.
+module dlt_lost_line (
+  input  wire         clk,
+  input  wire         reset,
+  input  wire         clear,
+
+  input  wire [9:0]   drop_valid,
+  input  wire [9:0]   drop_sub,
+  input  wire [29:0]  drop_tag,
+
+  input  wire [15:0]  entry_busy,
+  input  wire [143:0] entry_slot,
+  input  wire [63:0]  entry_a_older,
+
+  output wire [31:0]  value
+);
+
+  localparam int ENTRIES = 16;
+
+  logic [ENTRIES-1:0] entry_logged;
+  logic [8:0]         slot;
+  logic               logged;
+  logic [15:0]        count;
+
+  // queue drops per entry
+  logic [ENTRIES-1:0] queue_drop;
+
+  always_comb begin
+    queue_drop = '0;
+    for (int q = 0; q < 10; q++) begin
+      for (int e = 0; e < ENTRIES; e++) begin
+        if (drop_valid[q] && {drop_sub[q], drop_tag[3*q +: 3]} == 4'(e)) begin
+          queue_drop[e] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // A drop in the cycle of a clear counts as after it.
+  logic [ENTRIES-1:0] log_now;
+
+  assign log_now = queue_drop & (~entry_logged | {ENTRIES{clear}});
+
+  // logged write of each subchannel
+  logic       log_a;
+  logic       log_b;
+  logic [8:0] slot_a;
+  logic [8:0] slot_b;
+
+  always_comb begin
+    slot_a = '0;
+    slot_b = '0;
+    for (int e = 0; e < 8; e++) begin
+      slot_a = slot_a | ({9{log_now[e]}} & entry_slot[9*e +: 9]);
+      slot_b = slot_b | ({9{log_now[8 + e]}} & entry_slot[9*(8 + e) +: 9]);
+    end
+  end
+
+  assign log_a = |log_now[7:0];
+  assign log_b = |log_now[15:8];
+
+  // decode order of the two, entry_a_older[8*i + j] = a entry i before b entry j
+  logic a_before_b;
+
+  always_comb begin
+    a_before_b = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      for (int j = 0; j < 8; j++) begin
+        a_before_b = a_before_b | (log_now[i] & log_now[8 + j] & entry_a_older[8*i + j]);
+      end
+    end
+  end
+
+  // saturating count
+  logic [1:0]  count_step;
+  logic [15:0] count_base;
+  logic [16:0] count_sum;
+
+  assign count_step = {1'b0, log_a} + {1'b0, log_b};
+  assign count_base = clear ? 16'd0 : count;
+  assign count_sum  = {1'b0, count_base} + {15'd0, count_step};
+
+  // per-entry flags follow the entry, so an allocation starts clear
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      entry_logged <= '0;
+    end else begin
+      entry_logged <= entry_busy & (queue_drop | (entry_logged & ~{ENTRIES{clear}}));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      slot <= '0;
+      logged <= 1'b0;
+      count <= '0;
+    end else begin
+      if (log_b & ~(log_a & ~a_before_b)) begin
+        slot <= slot_b;
+      end else if (log_a) begin
+        slot <= slot_a;
+      end else if (clear) begin
+        slot <= '0;
+      end
+      logged <= log_a | log_b | (logged & ~clear);
+      count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
+    end
+  end
+
+  assign value = {count, logged, 6'd0, slot};
+
+  // checks
+  a_one_write_a: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(log_now[7:0]));
+  a_one_write_b: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(log_now[15:8]));
+
+endmodule
+
+`default_nettype wire
diff -ruN a/rtl/dlt_map_control.sv b/rtl/dlt_map_control.sv
--- a/rtl/dlt_map_control.sv	2026-12-24 01:59:30.756094132 +0000
+++ b/rtl/dlt_map_control.sv	2026-12-24 01:59:46.043182757 +0000
@@ -23,6 +23,8 @@
 
   input  wire         no_row_pulse,
   input  wire         overflow_pulse,
+  input  wire  [31:0] lost_line,
+  output wire         lost_line_clear,
   input  wire         overrun_pulse,
   input  wire         data_gap_pulse,
 
@@ -51,6 +53,7 @@
   localparam logic [11:2] ADDR_STATUS = 10'h001;
   localparam logic [11:2] ADDR_WR_LAT = 10'h002;
   localparam logic [11:2] ADDR_BURST_ORDER = 10'h003;
+  localparam logic [11:2] ADDR_LOST_LINE = 10'h009;
   localparam logic [11:2] ADDR_PROBE_CTRL = 10'h0C0;
   localparam logic [11:2] ADDR_PROBE_STATUS = 10'h0C1;
   localparam logic [11:2] ADDR_PROBE_MISSING = 10'h0C2;
@@ -81,6 +84,7 @@
   wire is_map = is_table || cfg_addr == ADDR_WR_LAT;
   wire is_own = cfg_addr == ADDR_CTRL
              || cfg_addr == ADDR_STATUS
+             || cfg_addr == ADDR_LOST_LINE
              || cfg_addr == ADDR_PROBE_CTRL
              || cfg_addr == ADDR_PROBE_STATUS
              || cfg_addr == ADDR_PROBE_MISSING;
@@ -123,6 +127,7 @@
       ADDR_CTRL: own_rdata = {30'd0, force_on, store_en};
       ADDR_STATUS: own_rdata = {23'd0, busy_q, 4'd0, data_gap, overrun, overflow, no_row};
       ADDR_WR_LAT: own_rdata = {26'd0, wr_lat};
+      ADDR_LOST_LINE: own_rdata = lost_line;
       ADDR_PROBE_CTRL: own_rdata = {28'd0, probe_nibble_bit, probe_mode};
       ADDR_PROBE_STATUS: own_rdata = {14'd0, probe_status};
       ADDR_PROBE_MISSING: own_rdata = probe_missing;
@@ -187,6 +192,8 @@
   // sticky status; an event wins over a clear in the same cycle
   wire clear_status = do_write & cfg_addr == ADDR_STATUS;
 
+  assign lost_line_clear = clear_status & cfg_wdata[1];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       no_row <= 1'b0;
--- a/design.json	2026-12-24 01:59:30.759841440 +0000
+++ b/design.json	2026-12-24 02:14:31.279418473 +0000
@@ -13,6 +13,7 @@
     "rtl/dlt_dfi_ingress.sv",
     "rtl/dlt_fifo_ram_64x64.sv",
     "rtl/dlt_gray_pointer.sv",
+    "rtl/dlt_lost_line.sv",
     "rtl/dlt_line_tracker.sv",
     "rtl/dlt_map_control.sv",
     "rtl/dlt_nibble_unswizzle.sv",
