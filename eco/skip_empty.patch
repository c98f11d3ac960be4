--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -8,6 +8,7 @@
   input  logic [8:0]  close_count,
   input  logic        close_collided,
   input  logic        close_dropped,
+  input  logic        skip_empty,
   output logic        busy,
   output logic        bank,
 
@@ -125,7 +126,8 @@
       count_q <= close_count;
       collided_q <= close_collided;
       dropped_q <= close_dropped;
-      empty_q <= close_count == 9'd0;
+      // with skip_empty set, an empty slot gives a descriptor only if a record was dropped
+      empty_q <= close_count == 9'd0 && (!skip_empty || close_dropped);
       read_addr_q <= '0;
       index_q <= '0;
     end else begin
--- a/rtl/meilen_core.sv
+++ b/rtl/meilen_core.sv
@@ -109,6 +109,7 @@
   logic [7:0]  guard;
   logic [11:0] slot_len;
   logic        bist_start;
+  logic        skip_empty;
   logic        ev_drop_queue;
   logic        ev_drop_bank_full;
   logic        ev_drop_bank_busy;
@@ -357,6 +358,7 @@
     .close_count(close_count),
     .close_collided(close_collided),
     .close_dropped(close_dropped),
+    .skip_empty(skip_empty),
     .busy(drain_busy),
     .bank(drain_bank),
     .list_write(list_write),
@@ -444,6 +446,7 @@
     .guard(guard),
     .slot_len(slot_len),
     .bist_start(bist_start),
+    .skip_empty(skip_empty),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
     .bist_fail(bist_fail),
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -12,6 +12,7 @@
   output logic [7:0]  guard,
   output logic [11:0] slot_len,
   output logic        bist_start,
+  output logic        skip_empty,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic [6:0]  bist_fail,
@@ -51,6 +52,7 @@
   logic [7:0]  guard_q;
   logic [11:0] slot_len_q;
   logic        bist_start_q;
+  logic        skip_empty_q;
   logic        bist_done_q;
   logic [3:0]  irq_status_q;
   logic [3:0]  irq_enable_q;
@@ -127,6 +129,17 @@
 
   assign bist_start = bist_start_q;
 
+  // CTRL.skip_empty, read-write; the drain samples it when a slot closes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_empty_q <= 1'b0;
+    end else if (write_request && req_addr == ADDR_CTRL) begin
+      skip_empty_q <= req_data[2];
+    end
+  end
+
+  assign skip_empty = skip_empty_q;
+
   // event counters, saturating
   assign events = {ev_slot, ev_desc, ev_stale, ev_drop_report, ev_drop_late,
                    ev_drop_bank_busy, ev_drop_bank_full, ev_drop_queue, ev_overrun};
@@ -177,6 +190,7 @@
     read_value = 16'h0000;
     case (req_addr)
       ADDR_ID: read_value = 16'h4d42;
+      ADDR_CTRL: read_value = {13'h0000, skip_empty_q, 2'b00};
       ADDR_ALPHA: read_value = {8'h00, alpha_q};
       ADDR_GAP: read_value = {10'h000, gap_q};
       ADDR_GUARD: read_value = {8'h00, guard_q};
