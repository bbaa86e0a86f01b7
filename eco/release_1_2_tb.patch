Release 1.2 testbench change, against the testbench of release 1.1.

In release 1.2 a write to a read-only register is ignored and answers OKAY,
and REVISION at 0x00C reads 0x00000102. The change overturns these
expectations of the registers test, which the patch changes:

  The writes to ID, STATUS, PROTOCOL_ERRORS 2 and WRITE_ERRORS expected
  pslverr (reg_write_rejected). They now expect OKAY with prdata 0
  (reg_write_ignored).
  The ID read that follows them is named "ID after an ignored write"
  instead of "ID after a rejected write". Its expected value is unchanged.
  0x00C is taken out of the list of unmapped addresses, whose reads expected
  pslverr with data 0 and whose writes expected pslverr.

Every other expectation stands. Tests added to registers: REVISION at byte
offsets 0, 1 and 3. Writes of 0 and of all ones to ID, STATUS, the four
PROTOCOL_ERRORS, WRITE_ERRORS and REVISION, each answering OKAY with prdata
0. Reads and writes of 0x03C, 0x040, 0x080, 0x174, 0x178, 0x17C, 0x1F4,
0x1F8, 0x1FE, 0x300 and 0x800, each answering pslverr with data 0. RING_SIZE
writes of 0, 1, 8 and 15 to surfaces 0 and 7. The 49 registers of the map
are read before and after these accesses and compared, and again around
writes of 0 to the read-only and unmapped addresses with FORCE_RAW set. A
read of REVISION, a write of REVISION, a read of ID and a write of
WRITE_ERRORS each follow a waiting commit without an idle cycle. A STATUS
read straight after a commit to each surface shows PENDING of that surface
alone.

At its end the registers test saves the whole map, resets the APB domain
alone and writes the image back. Every write answers OKAY, the map then
reads as saved, and traffic runs afterwards. The RING_SIZE words of an image
saved straight after presetn hold 0, and a write of them still answers
pslverr.

Test added to apb_reset: a third APB reset in mid-traffic, with REVISION
read in the first pclk cycle after presetn, then REVISION and ID written
back to back.

diff -ruN a/tb/thyme_fbc_tb.sv b/tb/thyme_fbc_tb.sv
--- a/tb/thyme_fbc_tb.sv
+++ b/tb/thyme_fbc_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CONTROL = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
+  localparam logic [11:0] REG_REVISION = 12'h00c;
   localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h010;
   localparam logic [11:0] REG_WRITE_ERRORS = 12'h020;
   localparam logic [11:0] REG_SURFACE = 12'h100;
@@ -46,6 +47,7 @@
   localparam logic [11:0] HEADER_BASE_LO = 12'h0c;
   localparam logic [11:0] HEADER_BASE_HI = 12'h10;
   localparam logic [31:0] ID_VALUE = 32'h46424331;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
 
   // clocks and resets
   real    period_ns;
@@ -554,6 +556,26 @@
       checks++;
   endtask
 
+  task automatic reg_write_ignored(logic [11:0] addr, logic [31:0] value, string what);
+    logic [31:0] data;
+    bit error;
+    u_apb.access(1'b1, addr, value, data, error);
+    if (error || data !== 32'h0)
+      fail($sformatf("APB write of %h to %h (%s) answered pslverr %b, prdata %h", value, addr, what, error, data));
+    else
+      checks++;
+  endtask
+
+  task automatic reg_refused(bit write, logic [11:0] addr, logic [31:0] value, string what);
+    logic [31:0] data;
+    bit error;
+    u_apb.access(write, addr, value, data, error);
+    if (!error || data !== 32'h0)
+      fail($sformatf("APB %s %h (%s) answered pslverr %b, prdata %h", write ? "write to" : "read of", addr, what, error, data));
+    else
+      checks++;
+  endtask
+
   function automatic logic [11:0] surface_reg(int surf, logic [11:0] offset);
     return REG_SURFACE + 12'(32 * surf) + offset;
   endfunction
@@ -648,6 +670,20 @@
     end
   endtask
 
+  task automatic apb_reset_revision();
+    logic [31:0] value;
+    bit error;
+    apb_reset(APB_RESET_CYCLES, 1'b0);
+    u_apb.access(1'b0, REG_REVISION, 32'h0, value, error, 1'b1);
+    if (error || value !== REVISION_VALUE)
+      fail($sformatf("REVISION read in the first cycle after APB reset returned %h (pslverr %b)", value, error));
+    else
+      pass("REVISION read in the first cycle after APB reset");
+    reg_write_ignored(REG_REVISION, 32'hffffffff, "REVISION right after APB reset");
+    reg_write_ignored(REG_ID, 32'h0, "ID right after APB reset");
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION after APB reset and a write");
+  endtask
+
   task automatic both_reset();
     fork
       core_reset(CORE_RESET_CYCLES);
@@ -1638,6 +1674,17 @@
     drain("second APB reset");
     for (int s = 0; s < surfaces; s++)
       wait_applied(s);
+
+    random_traffic(3, 1200, 1);
+    clocks(200);
+    expect_traffic("APB reset with REVISION read after it");
+    apb_reset_revision();
+    for (int s = 0; s < surfaces; s++)
+      write_record(s);
+    every_surface(1500);
+    drain("APB reset with REVISION read after it");
+    for (int s = 0; s < surfaces; s++)
+      wait_applied(s);
   endtask
 
   // kinds: 0 core reset, 1 APB reset, 2 both, during a commit; 3 APB reset during the reload after a core reset.
@@ -1756,10 +1803,61 @@
       transfer_reset(3, offset, 3200 + 2 * offset);
   endtask
 
+  // accesses that start in the cycle after the previous one completed
+  longint apb_back_to_back;
+  bit     apb_completed;
+
+  always @(posedge pclk) begin
+    if (apb_psel && !apb_penable && apb_completed)
+      apb_back_to_back++;
+    apb_completed = apb_psel && apb_penable && apb_pready;
+  end
+
+  // the whole map, read while the core is idle so that STATUS holds still
+  logic [11:0] map_address[$];
+  logic [31:0] map_saved[$];
+  logic [11:0] image_address[$];
+  logic [31:0] image_value[$];
+
+  task automatic map_save();
+    logic [11:0] fields[5] = '{RING_BASE_LO, RING_BASE_HI, RING_SIZE, HEADER_BASE_LO, HEADER_BASE_HI};
+    logic [31:0] value;
+    map_address = '{REG_ID, REG_CONTROL, REG_STATUS, REG_REVISION, REG_WRITE_ERRORS};
+    for (int e = 0; e < ENCODERS; e++)
+      map_address.push_back(REG_PROTOCOL_ERRORS + 12'(4 * e));
+    for (int s = 0; s < surfaces; s++)
+      foreach (fields[f])
+        map_address.push_back(surface_reg(s, fields[f]));
+    map_saved.delete();
+    foreach (map_address[n]) begin
+      reg_read(map_address[n], value);
+      map_saved.push_back(value);
+    end
+  endtask
+
+  task automatic map_compare(string what);
+    logic [31:0] value;
+    int changed;
+    changed = 0;
+    foreach (map_address[n]) begin
+      reg_read(map_address[n], value);
+      if (value !== map_saved[n]) begin
+        fail($sformatf("%s: %h reads %h, before %h", what, map_address[n], value, map_saved[n]));
+        changed++;
+      end
+    end
+    if (changed == 0)
+      pass($sformatf("%s: %0d registers unchanged", what, map_address.size()));
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     bit error;
-    logic [11:0] unmapped[$] = '{12'h00c, 12'h024, 12'h030, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h200, 12'h400, 12'hffc};
+    logic [11:0] unmapped[$] = '{12'h024, 12'h030, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h200, 12'h400, 12'hffc};
+    logic [11:0] read_only[$] = '{REG_ID, REG_STATUS, REG_PROTOCOL_ERRORS, REG_PROTOCOL_ERRORS + 12'h4,
+                                  REG_PROTOCOL_ERRORS + 12'h8, REG_PROTOCOL_ERRORS + 12'hc, REG_WRITE_ERRORS, REG_REVISION};
+    logic [11:0] refused[$] = '{12'h03c, 12'h040, 12'h080, 12'h174, 12'h178, 12'h17c, 12'h1f4, 12'h1f8, 12'h1fe,
+                                12'h300, 12'h800};
     cycle_limit = superblock_time(600);
     u_axi.configure(0, 0, 10, 60, 0, random_next());
     slices_configure(0, 0);
@@ -1768,11 +1866,17 @@
     // identification, byte offsets within a register ignored
     reg_expect(REG_ID + 12'h1, ID_VALUE, "ID at offset 1");
     reg_expect(REG_ID + 12'h3, ID_VALUE, "ID at offset 3");
-    reg_write_rejected(REG_ID, 32'h0, "ID is read-only");
-    reg_write_rejected(REG_STATUS, 32'hffffffff, "STATUS is read-only");
-    reg_write_rejected(REG_PROTOCOL_ERRORS + 12'h8, 32'h1, "PROTOCOL_ERRORS is read-only");
-    reg_write_rejected(REG_WRITE_ERRORS, 32'h1, "WRITE_ERRORS is read-only");
-    reg_expect(REG_ID, ID_VALUE, "ID after a rejected write");
+    reg_expect(REG_REVISION, REVISION_VALUE, "REVISION");
+    reg_expect(REG_REVISION + 12'h1, REVISION_VALUE, "REVISION at offset 1");
+    reg_expect(REG_REVISION + 12'h3, REVISION_VALUE, "REVISION at offset 3");
+
+    // writes to read-only registers and refused accesses leave the whole map as it was
+    map_save();
+    reg_write_ignored(REG_ID, 32'h0, "ID is read-only");
+    reg_write_ignored(REG_STATUS, 32'hffffffff, "STATUS is read-only");
+    reg_write_ignored(REG_PROTOCOL_ERRORS + 12'h8, 32'h1, "PROTOCOL_ERRORS is read-only");
+    reg_write_ignored(REG_WRITE_ERRORS, 32'h1, "WRITE_ERRORS is read-only");
+    reg_expect(REG_ID, ID_VALUE, "ID after an ignored write");
     foreach (unmapped[n]) begin
       u_apb.read(unmapped[n], value, error);
       if (!error || value !== 32'h0)
@@ -1782,6 +1886,30 @@
       reg_write_rejected(unmapped[n], 32'hffffffff, "unmapped");
     end
 
+    foreach (read_only[n]) begin
+      reg_write_ignored(read_only[n], 32'h0, "read-only");
+      reg_write_ignored(read_only[n], 32'hffffffff, "read-only");
+    end
+    foreach (refused[n]) begin
+      reg_refused(1'b0, refused[n], 32'h0, "unmapped");
+      reg_refused(1'b1, refused[n], 32'hffffffff, "unmapped");
+    end
+    ring_size_rejected(0);
+    ring_size_rejected(7);
+    map_compare("writes to read-only registers and refused accesses");
+
+    // the same writes of 0 with FORCE_RAW set
+    reg_write(REG_CONTROL, 32'h1);
+    map_save();
+    foreach (read_only[n])
+      reg_write_ignored(read_only[n], 32'h0, "read-only");
+    foreach (unmapped[n])
+      reg_refused(1'b1, unmapped[n], 32'h0, "unmapped");
+    foreach (refused[n])
+      reg_refused(1'b1, refused[n], 32'h0, "unmapped");
+    map_compare("writes of 0 with FORCE_RAW set");
+    reg_write(REG_CONTROL, 32'h0);
+
     // field widths
     reg_write(REG_CONTROL, 32'hffffffff);
     reg_expect(REG_CONTROL, 32'h1, "CONTROL keeps FORCE_RAW alone");
@@ -1810,8 +1938,44 @@
     else
       pass($sformatf("back-to-back commit waited %0d pclk cycles", u_apb.last_waits));
     wait_applied(4);
+
+    // read-only accesses straight behind a commit that waits for the previous record
+    for (int kind = 0; kind < 4; kind++) begin
+      int waits;
+      longint chained;
+      reg_write(surface_reg(4, HEADER_BASE_HI), 32'(shadow_header_base[4][39:32]));
+      reg_write(surface_reg(4, HEADER_BASE_HI), 32'(shadow_header_base[4][39:32]));
+      waits = u_apb.last_waits;
+      chained = apb_back_to_back;
+      case (kind)
+        0: reg_expect(REG_REVISION, REVISION_VALUE, "REVISION read behind a waiting commit");
+        1: reg_write_ignored(REG_REVISION, 32'hffffffff, "REVISION written behind a waiting commit");
+        2: reg_expect(REG_ID, ID_VALUE, "ID read behind a waiting commit");
+        default: reg_write_ignored(REG_WRITE_ERRORS, 32'hffffffff, "WRITE_ERRORS written behind a waiting commit");
+      endcase
+      if (waits == 0 || apb_back_to_back != chained + 1)
+        fail($sformatf("access %0d behind a commit: the commit waited %0d cycles, %0d accesses followed back to back",
+                       kind, waits, apb_back_to_back - chained));
+      else
+        pass($sformatf("access %0d straight behind a commit that waited %0d pclk cycles", kind, waits));
+    end
+    reg_expect(REG_WRITE_ERRORS, 32'h0, "WRITE_ERRORS after a write behind a commit");
+    wait_applied(4);
     u_score.reset_pointer(4);
 
+    // PENDING rises with the commit, on the committed surface alone
+    for (int s = 0; s < surfaces; s++) begin
+      logic [31:0] status;
+      reg_write(surface_reg(s, HEADER_BASE_HI), 32'(shadow_header_base[s][39:32]));
+      read_status(status);
+      if (status !== (32'h1_0000 | (32'h100 << s)))
+        fail($sformatf("STATUS reads %h straight after a commit to surface %0d", status, s));
+      else
+        checks++;
+      wait_applied(s);
+      u_score.reset_pointer(s);
+    end
+
     // every subblock raw on request
     reg_write(REG_CONTROL, 32'h1);
     repeat (20) @(posedge pclk);
@@ -1827,6 +1991,36 @@
       for (int i = 0; i < slices; i++)
         push_superblock(i, i + 4 * (n % 2), 100 + 16 * i + n, pick(seven_slot), 0);
     drain("FORCE_RAW cleared");
+
+    // A saved image of every register is written back after presetn alone, and
+    // every write answers OKAY. The RING_SIZE words of an image saved straight
+    // after presetn are 0, and a write of them is still refused.
+    map_save();
+    image_address = map_address;
+    image_value = map_saved;
+    apb_reset(APB_RESET_CYCLES, 1'b0);
+    map_save();
+    foreach (map_address[n])
+      if (map_address[n] >= REG_SURFACE && map_address[n][4:0] == RING_SIZE[4:0])
+        reg_refused(1'b1, map_address[n], map_saved[n], "RING_SIZE of 0 from an image of unprogrammed surfaces");
+    foreach (image_address[n]) begin
+      logic [31:0] data;
+      u_apb.access(1'b1, image_address[n], image_value[n], data, error);
+      if (error)
+        fail($sformatf("restore of %h with %h answered pslverr", image_address[n], image_value[n]));
+      else
+        checks++;
+    end
+    for (int s = 0; s < surfaces; s++) begin
+      wait_applied(s);
+      u_score.reset_pointer(s);
+    end
+    map_address = image_address;
+    map_saved = image_value;
+    map_compare("register image restored after APB reset");
+    for (int i = 0; i < slices; i++)
+      push_superblock(i, i, 400 + i, pick(seven_slot), 0);
+    drain("traffic after the restored image");
   endtask
 
   task automatic test_mixed();
@@ -1886,6 +2080,8 @@
     slices = ENCODERS;
     booted = 0;
     expect_ev_ready_low = 0;
+    apb_back_to_back = 0;
+    apb_completed = 0;
     trace_armed = 0;
     core_low_edges = 0;
     since_core_release = 0;
