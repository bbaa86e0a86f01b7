Release 1.3 testbench change, against the testbench of release 1.2.

Adds phases to the end of raw_one and changes no existing expectation. After
a core and APB reset, with rings of 65,536 slots, lines in random order, no
idle cycle on the eviction streams and B responses 20 to 80 cycles after the
last W beat, one slice sends 60 raw superblocks while the other three send
superblocks of one slot count, with the raw slice on each slice in turn. At
four lanes the counts are 1, 2, 3 and 4 slots, every count whose beats leave
the port room, and at two lanes 3 and 15. Every slice must keep full rate,
measured over superblocks 10 to 50. Two slices then send 60 raw superblocks
while the other two send 90 of 1, 2 or 3 slots (3 alone at two lanes), with
the raw pair on slices 0 and 3, then on 1 and 2. The two other slices must
keep full rate, and each raw slice takes the port's remaining beats. Last,
with awready low 60% of the cycles, slice 0 sends 60 raw superblocks beside
90 of 3 slots on each other slice, and those three must keep full rate.

diff -ruN a/tb/thyme_fbc_tb.sv b/tb/thyme_fbc_tb.sv
--- a/tb/thyme_fbc_tb.sv
+++ b/tb/thyme_fbc_tb.sv
@@ -871,6 +871,120 @@
     drain("raw on every slice");
 
     packer_queue();
+    raw_beside();
+  endtask
+
+  // One slice sends raw superblocks while the other three send superblocks of one slot count,
+  // for every count that leaves the port room, with the raw slice on each slice in turn. The
+  // raw slice's link has no idle cycle to spare at four lanes, so its slots must not wait
+  // behind the neighbours' bursts. Then two slices send raw data, and the two others must keep
+  // their input rate while the port throttles the raw ones.
+  int beside_images[$] = '{40, 56, 57, 58, 0, 16, 68};
+  int pair_images[$] = '{40, 56, 57};
+  int raw_pairs[2][2] = '{'{0, 3}, '{1, 2}};
+
+  // At four lanes every count that leaves the port room is run. At two lanes, where a link
+  // needs a slot only every 8 cycles, the 3-slot case and the largest count that fits.
+  function automatic bit beside_count(int slots);
+    if (port_beats(16) + (ENCODERS - 1) * port_beats(slots) > FULL_RATE_CYCLES)
+      return 0;
+    return LANES == 4 || slots == 3 || slots == 15;
+  endfunction
+
+  // The other slices send more superblocks than the raw ones where the port binds, so that
+  // they are still sending when the raw slices reach their fiftieth.
+  task automatic beside_phase(bit raw_slice[4], int image, int others, int sb, output int base[4]);
+    for (int i = 0; i < slices; i++)
+      base[i] = slice_units(i);
+    for (int n = 0; n < others; n++)
+      for (int i = 0; i < slices; i++)
+        if (n < 60 || !raw_slice[i])
+          push_superblock(i, i, sb + n, raw_slice[i] ? all_raw[n % all_raw.size()] : image, 1);
+    while (!slices_idle())
+      @(posedge clk);
+  endtask
+
+  function automatic real beside_interval(int i, int base[4]);
+    return real'(slice_unit_cycle(i, base[i] + 50) - slice_unit_cycle(i, base[i] + 10)) / 40.0;
+  endfunction
+
+  task automatic raw_beside();
+    int phase;
+    int base[4];
+    cycle_limit = cycle + superblock_time(70 * 4 * beside_images.size() + 120 * 2 * pair_images.size() + 400);
+    u_axi.configure(0, 0, 20, 80, 0, random_next());
+    slices_configure(0, 0);
+    bring_up(65536);
+    phase = 0;
+
+    foreach (beside_images[k]) begin
+      int slots;
+      real expected;
+      slots = int'(vector_slots[beside_images[k]]);
+      if (!beside_count(slots))
+        continue;
+      expected = FULL_RATE_CYCLES;
+      for (int raw = 0; raw < slices; raw++) begin
+        bit raw_slice[4];
+        for (int i = 0; i < slices; i++)
+          raw_slice[i] = i == raw;
+        beside_phase(raw_slice, beside_images[k], 60, 'h10000 + 128 * phase, base);
+        for (int i = 0; i < slices; i++) begin
+          $display("raw_one: slice %0d raw, neighbours at %0d slots, slice %0d takes %0.2f cycles per superblock",
+                   raw, slots, i, beside_interval(i, base));
+          check_interval($sformatf("superblocks of slice %0d (%s) with slice %0d raw and the others at %0d slots",
+                                   i, raw_slice[i] ? "raw" : "neighbour", raw, slots), beside_interval(i, base), expected);
+        end
+        drain($sformatf("slice %0d raw beside %0d-slot superblocks", raw, slots));
+        phase++;
+      end
+    end
+
+    // The other two slices keep full rate, and the raw pair shares what the port has left.
+    foreach (pair_images[k]) begin
+      int slots;
+      real left;
+      real raw_expected;
+      slots = int'(vector_slots[pair_images[k]]);
+      if (LANES != 4 && slots != 3)
+        continue;
+      left = FULL_RATE_CYCLES - real'(2 * port_beats(slots));
+      raw_expected = real'(2 * port_beats(16)) * FULL_RATE_CYCLES / left;
+      if (raw_expected < FULL_RATE_CYCLES)
+        raw_expected = FULL_RATE_CYCLES;
+      foreach (raw_pairs[p]) begin
+        bit raw_slice[4];
+        for (int i = 0; i < slices; i++)
+          raw_slice[i] = i == raw_pairs[p][0] || i == raw_pairs[p][1];
+        beside_phase(raw_slice, pair_images[k], 90, 'h10000 + 128 * phase, base);
+        for (int i = 0; i < slices; i++) begin
+          $display("raw_one: slices %0d and %0d raw, others at %0d slots, slice %0d takes %0.2f cycles per superblock",
+                   raw_pairs[p][0], raw_pairs[p][1], slots, i, beside_interval(i, base));
+          check_interval($sformatf("superblocks of slice %0d (%s) with slices %0d and %0d raw and the others at %0d slots",
+                                   i, raw_slice[i] ? "raw" : "compressed", raw_pairs[p][0], raw_pairs[p][1], slots),
+                         beside_interval(i, base), raw_slice[i] ? raw_expected : FULL_RATE_CYCLES);
+        end
+        drain($sformatf("slices %0d and %0d raw beside %0d-slot superblocks", raw_pairs[p][0], raw_pairs[p][1], slots));
+        phase++;
+      end
+    end
+
+    // With awready low 60% of the cycles the address channel binds, and the slices at
+    // 3 slots must still keep full rate beside the raw one.
+    u_axi.configure(60, 0, 20, 80, 0, random_next());
+    begin
+      bit raw_slice[4];
+      raw_slice = '{1'b1, 1'b0, 1'b0, 1'b0};
+      beside_phase(raw_slice, 57, 90, 'h10000 + 128 * phase, base);
+      for (int i = 0; i < slices; i++) begin
+        $display("raw_one: slice 0 raw, the others at 3 slots, awready stalled, slice %0d takes %0.2f cycles per superblock",
+                 i, beside_interval(i, base));
+        if (!raw_slice[i])
+          check_interval($sformatf("superblocks of slice %0d at 3 slots beside a raw slice with awready stalled", i),
+                         beside_interval(i, base), FULL_RATE_CYCLES);
+      end
+      drain("raw slice beside 3-slot superblocks with awready stalled");
+    end
   endtask
 
   // The packer has no back-pressure into the coder, so a queue that overflows shows only as
