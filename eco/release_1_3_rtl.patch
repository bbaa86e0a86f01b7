Release 1.3 write combiner change, against the RTL of release 1.2.

At four lanes the combiner picks payload bursts by the work that each
encoder has requested from the slot allocator and not yet written. While
the port has room, the slots of the encoder with the most such work go
first, and the slots of other encoders leave one write-order entry free for
it. A cycle shows room only when W has nothing to send and no address
waits. Once the port has shown no room for a superblock time, the pick is
round robin, as before. The allocator's request pulses and slot counts are wired
into the combiner for the count.

At two lanes the pick is round robin as before, and the new inputs are left
unread, so the logic is release 1.2's. Sign-off's equivalence holds release
1.2's fixed netlist to the netlist synthesized from these sources.

diff -ruN a/rtl/fbc_write_combiner.sv b/rtl/fbc_write_combiner.sv
--- a/rtl/fbc_write_combiner.sv
+++ b/rtl/fbc_write_combiner.sv
@@ -14,6 +14,10 @@
   output logic [ENCODERS-1:0]                   wr_credit,
   output logic [ENCODERS-1:0]                   wr_credit_early,
 
+  // slot requests to the allocator
+  input  logic [ENCODERS-1:0]                   request,
+  input  logic [ENCODERS-1:0][SLOT_COUNT_W-1:0] request_slots,
+
   // header links
   input  logic [ENCODERS-1:0]                   hdr_valid,
   input  logic [ENCODERS-1:0][BEAT_W-1:0]       hdr_data,
@@ -223,15 +227,79 @@
   end
 
   // round robin, a waiting header first
-  always_comb begin
-    header_pick = header_last;
-    slot_pick = slot_last;
-    for (int i = ENCODERS; i >= 1; i--) begin
-      if (header_candidate[2'(header_last + 2'(i))]) begin
-        header_pick = 2'(header_last + 2'(i));
+  if (LANES == 4) begin : g_favour
+    localparam int RUN_W = $clog2(SUPERBLOCK_CYCLES) + 1;
+
+    logic [ENCODERS-1:0][5:0] work;
+    logic [ENCODERS-1:0]      slot_favoured;
+    logic [ENCODERS-1:0]      favoured_candidate;
+    logic [RUN_W-1:0]         busy_run;
+    logic                     port_room;
+    logic                     favour;
+
+    // At four lanes a link can bring a slot every four cycles, and an encoder
+    // with raw data keeps it that busy for a whole superblock, so its credits
+    // cover only a few cycles of waiting. While the port has room, the slots
+    // of the encoder with the most work requested and not yet written go
+    // first, and other slots leave an order entry free for its next one.
+    // Once the port has shown no room for a superblock time it binds, and
+    // plain round robin keeps the encoders with little work at their input
+    // rate. These counts steer the order alone, never the data written.
+    for (genvar e = 0; e < ENCODERS; e++) begin : g_work
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          work[e] <= '0;
+        end else begin
+          work[e] <= work[e] + (request[e] ? 6'(request_slots[e]) : 6'd0) - 6'(wr_credit_early[e]);
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        slot_favoured[e] <= (work[e] >= work[0]) & (work[e] >= work[1]) & (work[e] >= work[2]) & (work[e] >= work[3]);
+      end
+    end
+
+    // Only W idle with no address waiting shows room. Bursts whose W beats ran
+    // ahead of a stalled AW leave W idle while AW binds.
+    always_ff @(posedge clk) begin
+      if (!rst_n || (data_load && !head_valid && !awvalid)) begin
+        busy_run <= '0;
+      end else if (!busy_run[RUN_W-1]) begin
+        busy_run <= busy_run + 1'b1;
       end
-      if (slot_candidate[2'(slot_last + 2'(i))]) begin
-        slot_pick = 2'(slot_last + 2'(i));
+    end
+
+    assign port_room = !busy_run[RUN_W-1];
+    assign favoured_candidate = slot_candidate & slot_favoured;
+    assign favour = port_room & (|favoured_candidate);
+    assign slot_order_space = order_count < ((port_room & !slot_favoured[slot_pick]) ? 3'(ORDER_DEPTH - 2)
+                                                                                      : 3'(ORDER_DEPTH - 1));
+
+    always_comb begin
+      header_pick = header_last;
+      slot_pick = slot_last;
+      for (int i = ENCODERS; i >= 1; i--) begin
+        if (header_candidate[2'(header_last + 2'(i))]) begin
+          header_pick = 2'(header_last + 2'(i));
+        end
+        if (favour ? favoured_candidate[2'(slot_last + 2'(i))] : slot_candidate[2'(slot_last + 2'(i))]) begin
+          slot_pick = 2'(slot_last + 2'(i));
+        end
+      end
+    end
+  end else begin : g_plain
+    assign slot_order_space = order_count < 3'(ORDER_DEPTH - 1);
+
+    always_comb begin
+      header_pick = header_last;
+      slot_pick = slot_last;
+      for (int i = ENCODERS; i >= 1; i--) begin
+        if (header_candidate[2'(header_last + 2'(i))]) begin
+          header_pick = 2'(header_last + 2'(i));
+        end
+        if (slot_candidate[2'(slot_last + 2'(i))]) begin
+          slot_pick = 2'(slot_last + 2'(i));
+        end
       end
     end
   end
@@ -295,7 +363,6 @@
   assign head_valid = order_count != '0;
   assign head_last = head.header | beat;
   // the last order entry is kept for a header, so a header never waits for payload data to drain
-  assign slot_order_space = order_count < 3'(ORDER_DEPTH - 1);
   assign header_order_space = order_count < 3'(ORDER_DEPTH);
   assign order_shifted = {order_t'(0), order[ORDER_DEPTH-1:1]};
 
diff -ruN a/rtl/thyme_fbc.sv b/rtl/thyme_fbc.sv
--- a/rtl/thyme_fbc.sv
+++ b/rtl/thyme_fbc.sv
@@ -565,6 +565,8 @@
     .wr_entry             (spine_wr_entry),
     .wr_credit            (spine_wr_credit),
     .wr_credit_early      (spine_wr_credit_early),
+    .request              (spine_alloc_req),
+    .request_slots        (spine_alloc_slots),
     .hdr_valid            (spine_hdr_valid),
     .hdr_data             (spine_hdr_data),
     .hdr_surf             (spine_hdr_surf),
