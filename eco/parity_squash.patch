Parity-squash revision of the instruction slice, its model and its testbench

diff --git a/designs/imem_slice.json b/designs/imem_slice.json
index d077e5f..6008122 100644
--- a/designs/imem_slice.json
+++ b/designs/imem_slice.json
@@ -50,7 +50,8 @@
       "+test=cfg_reset",
       "+test=dt_update",
       "+test=regmap",
-      "+test=held_write"
+      "+test=held_write",
+      "+test=squash"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/zeolite_imem.json b/designs/zeolite_imem.json
index 8073d43..0b1dc2c 100644
--- a/designs/zeolite_imem.json
+++ b/designs/zeolite_imem.json
@@ -54,7 +54,8 @@
       "+test=cfg_reset",
       "+test=dt_update",
       "+test=regmap",
-      "+test=held_write"
+      "+test=held_write",
+      "+test=squash"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/imem_slice.sv b/rtl/imem_slice.sv
index 67a7ac2..bea642c 100644
--- a/rtl/imem_slice.sv
+++ b/rtl/imem_slice.sv
@@ -155,7 +155,8 @@ module imem_slice
   logic [NLANE-1:0] valid_e5;
   logic [NLANE-1:0] perr_e5;
 
-  assign lane_valid_rd = read_valid;
+  // Squash a lane that fails parity, so that the merge passes over it.
+  assign lane_valid_rd = read_valid & ~lane_parity_error;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -187,8 +188,8 @@ module imem_slice
   logic [3:0] squash_flags;
   logic [3:0] lane_squash;
 
-  // The base revision never squashes a lane, so its squash flags only clear.
-  assign lane_squash = '0;
+  // A lane is squashed exactly when its E5 error register is set.
+  assign lane_squash = perr_e5;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
diff --git a/tb/imem_model.sv b/tb/imem_model.sv
index 7fafcc1..e901f7f 100644
--- a/tb/imem_model.sv
+++ b/tb/imem_model.sv
@@ -51,7 +51,7 @@ module imem_model
   logic [15:0] ecc_flags;
   logic [15:0] ecc_corr_count;
   logic [15:0] ecc_uncorr_count;
-  logic [NLANE-1:0] slice_flags [NSLICE];
+  logic [2*NLANE-1:0] slice_flags [NSLICE];
   logic [15:0] perr_count [NSLICE];
 
   // entry under update, seen by misses until the commit is acknowledged
@@ -202,12 +202,13 @@ module imem_model
   // read, merge and decode every slice for the current lane view
   function automatic logic [ALU_W-1:0] slice_outputs(logic record);
     logic [ALU_W-1:0] result;
-    logic [WORD_W-1:0] data [NLANE];
+    logic [WORD_W-1:0] data [NBANK][NLANE];
     logic [WORD_W-1:0] folded;
     logic [SLOT_W-1:0] slot;
     logic [SLOT_W-1:0] winning_slot;
     logic [15:0] immediate;
     logic [BANK_SLOTS-1:0] used;
+    logic [NLANE-1:0] enabled;
     int index;
     int winner;
     int select;
@@ -219,20 +220,19 @@ module imem_model
       return result;
     end
     for (int s = 0; s < NSLICE; s++) begin
+      // fetch each valid lane's words and fold them to one parity bit a slot
       for (int b = 0; b < NBANK; b++) begin
         used = used_slots(b);
-
-        // fetch each valid lane's word and fold it to one parity bit a slot
         for (int l = 0; l < NLANE; l++) begin
-          data[l] = '0;
+          data[b][l] = '0;
           if (lane_valid[l]) begin
             index = word_index(s, l, b, int'(lane_address[l]));
             if (!memory_known[index]) begin
               fail($sformatf("slice %0d lane %0d bank %0d reads address %0d, which was never written",
                              s, l, b, lane_address[l]));
             end
-            data[l] = memory[index];
-            folded = data[l] ^ (data[l] >> 8);
+            data[b][l] = memory[index];
+            folded = data[b][l] ^ (data[b][l] >> 8);
             folded = folded ^ (folded >> 4);
             folded = folded ^ (folded >> 2);
             folded = folded ^ (folded >> 1);
@@ -243,15 +243,22 @@ module imem_model
             end
           end
         end
+      end
+
+      // squash the lanes with a parity error in any bank
+      enabled = lane_valid & ~lane_parity[s];
+
+      for (int b = 0; b < NBANK; b++) begin
+        used = used_slots(b);
 
-        // highest valid lane with a write mask wins the slot
+        // highest enabled lane with a write mask wins the slot
         for (int m = 0; m < BANK_SLOTS; m++) begin
           if (used[m]) begin
             winner = -1;
             winning_slot = '0;
             for (int l = 0; l < NLANE; l++) begin
-              slot = data[l][SLOT_W*m +: SLOT_W];
-              if (lane_valid[l] && slot[14:11] != 4'd0) begin
+              slot = data[b][l][SLOT_W*m +: SLOT_W];
+              if (enabled[l] && slot[14:11] != 4'd0) begin
                 winner = l;
                 winning_slot = slot;
               end
@@ -356,6 +363,7 @@ module imem_model
       for (int l = 0; l < NLANE; l++) begin
         if (lane_parity[s][l]) begin
           slice_flags[s][l] = 1'b1;
+          slice_flags[s][NLANE + l] = 1'b1;
         end
       end
       perr_count[s] = saturating_add(perr_count[s], $countones(lane_parity[s]));
@@ -455,7 +463,7 @@ module imem_model
       return {1'b1, {16'h0, ecc_uncorr_count}};
     end
     if (a >= A_SLICE_FLAGS && a < A_SLICE_FLAGS + 16'h10) begin
-      return {1'b1, {28'h0, slice_flags[a[3:2]]}};
+      return {1'b1, {24'h0, slice_flags[a[3:2]]}};
     end
     if (a >= A_PERR_CNT && a < A_PERR_CNT + 16'h10) begin
       return {1'b1, {16'h0, perr_count[a[3:2]]}};
@@ -527,7 +535,7 @@ module imem_model
     end else if (a == A_ECC_UNCORR_CNT) begin
       ecc_uncorr_count = '0;
     end else if (a >= A_SLICE_FLAGS && a < A_SLICE_FLAGS + 16'h10) begin
-      slice_flags[a[3:2]] = slice_flags[a[3:2]] & ~wdata[3:0];
+      slice_flags[a[3:2]] = slice_flags[a[3:2]] & ~wdata[7:0];
     end else if (a >= A_PERR_CNT && a < A_PERR_CNT + 16'h10) begin
       perr_count[a[3:2]] = '0;
     end
diff --git a/tb/zeolite_imem_tb.sv b/tb/zeolite_imem_tb.sv
index 071e861..9a7364a 100644
--- a/tb/zeolite_imem_tb.sv
+++ b/tb/zeolite_imem_tb.sv
@@ -983,7 +983,7 @@ module zeolite_imem_tb;
 
   task automatic clear_parity_status();
     for (int s = 0; s < NSLICE; s++) begin
-      write_register(A_SLICE_FLAGS + 16'(4*s), 32'hF);
+      write_register(A_SLICE_FLAGS + 16'(4*s), 32'hFF);
       write_register(A_PERR_CNT + 16'(4*s), 32'h0);
     end
   endtask
@@ -1008,8 +1008,8 @@ module zeolite_imem_tb;
     check_register(A_PERR_CNT + 16'h4, 32'd2);
     check_register(A_PERR_CNT + 16'hC, 32'd2);
     check_register(A_PERR_CNT + 16'h0, 32'd0);
-    check_register(A_SLICE_FLAGS + 16'h4, 32'h2);
-    check_register(A_SLICE_FLAGS + 16'hC, 32'h2);
+    check_register(A_SLICE_FLAGS + 16'h4, 32'h22);
+    check_register(A_SLICE_FLAGS + 16'hC, 32'h22);
 
     // an error between the read and the clear is kept
     $display("%t error between status read and clear", $time);
@@ -1019,7 +1019,7 @@ module zeolite_imem_tb;
     send_manual();
     settle();
     write_register(A_SLICE_FLAGS + 16'h4, flags);
-    check_register(A_SLICE_FLAGS + 16'h4, 32'h4);
+    check_register(A_SLICE_FLAGS + 16'h4, 32'h44);
 
     // four lanes in error in one cycle
     manual_clear();
@@ -1033,7 +1033,7 @@ module zeolite_imem_tb;
 
     // errors every cycle while the flag is cleared
     $display("%t clears under continuous errors", $time);
-    write_register(A_SLICE_FLAGS + 16'h4, 32'hF);
+    write_register(A_SLICE_FLAGS + 16'h4, 32'hFF);
     check_register(A_SLICE_FLAGS + 16'h4, 32'h0);
     busy_lanes = 4'b0100;
     idle_lanes = 4'b1011;
@@ -1041,15 +1041,15 @@ module zeolite_imem_tb;
     traffic_on = 1'b1;
     wait_cycles(20);
     for (int i = 0; i < 4; i++) begin
-      write_register(A_SLICE_FLAGS + 16'h4, 32'h4);
+      write_register(A_SLICE_FLAGS + 16'h4, 32'h44);
       read_register(A_SLICE_FLAGS + 16'h4, rdata);
-      if (rdata[2] !== 1'b1) begin
-        fail("a parity flag cleared under continuous errors reads 0");
+      if (rdata[2] !== 1'b1 || rdata[6] !== 1'b1) begin
+        fail("a parity or squash flag cleared under continuous errors reads 0");
       end
     end
     stop_traffic();
-    check_register(A_SLICE_FLAGS + 16'h4, 32'h4);
-    write_register(A_SLICE_FLAGS + 16'h4, 32'h4);
+    check_register(A_SLICE_FLAGS + 16'h4, 32'h44);
+    write_register(A_SLICE_FLAGS + 16'h4, 32'h44);
     check_register(A_SLICE_FLAGS + 16'h4, 32'h0);
     check_status();
 
@@ -1086,7 +1086,7 @@ module zeolite_imem_tb;
       end
       settle();
       for (int s = 0; s < NSLICE; s++) begin
-        check_register(A_SLICE_FLAGS + 16'(4*s), 32'h1 << l);
+        check_register(A_SLICE_FLAGS + 16'(4*s), 32'h11 << l);
         check_register(A_PERR_CNT + 16'(4*s), 32'd3);
       end
       clear_parity_status();
@@ -1100,7 +1100,7 @@ module zeolite_imem_tb;
     send_manual();
     settle();
     for (int s = 0; s < NSLICE; s++) begin
-      check_register(A_SLICE_FLAGS + 16'(4*s), 32'hF);
+      check_register(A_SLICE_FLAGS + 16'(4*s), 32'hFF);
       check_register(A_PERR_CNT + 16'(4*s), 32'd4);
     end
     check_status();
@@ -1962,6 +1962,270 @@ module zeolite_imem_tb;
     check_status();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Parity squash
+
+  logic [ADDR_W-1:0] squash_address = 6'd27;
+  realtime clk_rise_ns = 0.0;
+  realtime transfer_phase_ns = -1.0;
+
+  // note the time of every clk rise
+  always @(posedge clk) begin
+    clk_rise_ns = $realtime;
+  end
+
+  // Every lane of every slice holds one bad slot at squash_address, in bank (slice + lane) mod 3.
+  task automatic load_squash_words();
+    logic [31:0] word;
+    $display("%t loading one bad slot at address %0d in every lane", $time, squash_address);
+    for (int l = 0; l < NLANE; l++) begin
+      for (int s = 0; s < NSLICE; s++) begin
+        for (int b = 0; b < NBANK; b++) begin
+          word = random_buffer_word(l != 0);
+          if (b == (s + l) % NBANK) begin
+            word[16*(s % 2) + 15] = ~word[16*(s % 2) + 15];
+          end
+          buffer_word(s, b, 2, word);
+          commit(s, l, b, squash_address);
+        end
+      end
+    end
+    for (int s = 0; s < NSLICE; s++) begin
+      for (int b = 0; b < NBANK; b++) begin
+        buffer_word(s, b, 2, random_buffer_word(1'b0));
+      end
+    end
+    wait_commits();
+  endtask
+
+  // Lanes in bad hit squash_address. The other lanes in valid hit a good address or miss.
+  function automatic void squash_set(logic [NLANE-1:0] valid, logic [NLANE-1:0] bad);
+    manual_clear();
+    for (int l = 0; l < NLANE; l++) begin
+      if (bad[l]) begin
+        manual_hit_lane(l, squash_address, '0, '0);
+      end else if (valid[l] && test_range(4) == 0) begin
+        manual_miss_lane(l, test_range(16));
+      end else if (valid[l]) begin
+        manual_hit_lane(l, good_address[test_range(NGOOD)], '0, '0);
+      end
+    end
+  endfunction
+
+  // count the ALU words that the manual set issues on its own
+  task automatic issued_by_set(output longint ops);
+    @(negedge clk);
+    measured_ops = 0;
+    measured_cycles = 0;
+    measure_on = 1'b1;
+    send_manual();
+    wait_cycles(10);
+    @(negedge clk);
+    measure_on = 1'b0;
+    ops = measured_ops;
+  endtask
+
+  // Return half a cfg_clk period before a cfg_clk rise at the same phase of clk as on the first call, so that a
+  // transfer started now meets the clk edges as the first one did. Both periods are whole picoseconds, which makes
+  // the phase recur.
+  task automatic wait_cfg_phase();
+    realtime phase;
+    int edges;
+    logic found;
+    edges = 0;
+    found = 1'b0;
+    while (!found && edges < 2000) begin
+      @(posedge cfg_clk);
+      edges++;
+      phase = $realtime - clk_rise_ns;
+      phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+      if (transfer_phase_ns < 0.0) begin
+        found = phase > 0.2 * clk_period_ns && phase < 0.8 * clk_period_ns;
+      end else begin
+        found = phase > transfer_phase_ns - 0.0005 && phase < transfer_phase_ns + 0.0005;
+      end
+    end
+    if (!found) begin
+      fail("no cfg_clk rise at the chosen phase of clk within 2000 cycles");
+    end
+    if (transfer_phase_ns < 0.0) begin
+      transfer_phase_ns = phase;
+    end
+    @(negedge cfg_clk);
+  endtask
+
+  task automatic check_squash_flags(input int slice, input logic [NLANE-1:0] lanes, input int errors);
+    check_register(A_SLICE_FLAGS + 16'(4*slice), {24'h0, lanes, lanes});
+    check_register(A_PERR_CNT + 16'(4*slice), errors);
+  endtask
+
+  task automatic run_squash();
+    logic [31:0] rdata;
+    logic [32:0] expected;
+    longint ops;
+    int cleared;
+    int kept;
+    load_instructions();
+    load_default_table();
+    load_squash_words();
+    check_status();
+
+    // every failing set of lanes, first with all four lanes valid, then alone in the next cycle
+    $display("%t each set of failing lanes, under all lanes valid and alone", $time);
+    for (int bad = 1; bad < 16; bad++) begin
+      squash_set(4'hF, 4'(bad));
+      send_manual();
+      squash_set(4'(bad), 4'(bad));
+      send_manual();
+      settle();
+      for (int s = 0; s < NSLICE; s++) begin
+        check_squash_flags(s, 4'(bad), 2 * $countones(4'(bad)));
+      end
+      clear_parity_status();
+    end
+
+    // a squashed lane that is the only valid lane issues nothing, and the same lane on a good word issues
+    $display("%t squash of the only valid lane", $time);
+    for (int l = 0; l < NLANE; l++) begin
+      squash_set(4'h1 << l, 4'h1 << l);
+      issued_by_set(ops);
+      if (ops != 0) begin
+        fail($sformatf("lane %0d squashed alone issued %0d ALU words", l, ops));
+      end
+      squash_set(4'h1 << l, 4'h0);
+      issued_by_set(ops);
+      if (ops == 0) begin
+        fail($sformatf("lane %0d alone on a good word issued nothing", l));
+      end
+    end
+
+    // Lane 0 drives every slot, so slots of squashed upper lanes fall through and every ALU issues.
+    $display("%t squashed upper lanes over a good lane 0", $time);
+    for (int bad = 2; bad < 16; bad += 2) begin
+      squash_set(4'hF, 4'(bad));
+      issued_by_set(ops);
+      if (ops != NALU) begin
+        fail($sformatf("lanes 0x%0h squashed over lane 0 issued %0d ALU words, not %0d", bad, ops, NALU));
+      end
+    end
+    settle();
+    check_status();
+    clear_parity_status();
+
+    // random failing sets in back-to-back cycles
+    $display("%t squashes in back-to-back cycles", $time);
+    for (int i = 0; i < 48; i++) begin
+      squash_set(4'(test_random()), 4'(test_random()));
+      send_manual();
+    end
+    settle();
+    check_status();
+
+    // lane 3 squashed in every cycle under traffic on all lanes
+    $display("%t lane 3 squashed in every cycle", $time);
+    busy_lanes = 4'hF;
+    hit_percent = 60;
+    force_address[3] = squash_address;
+    traffic_on = 1'b1;
+    wait_cycles(32);
+    @(negedge clk);
+    measured_ops = 0;
+    measured_cycles = 0;
+    measure_on = 1'b1;
+    wait_cycles(400);
+    @(negedge clk);
+    measure_on = 1'b0;
+    stop_traffic();
+    if (measured_ops != longint'(NALU) * measured_cycles) begin
+      fail("not every ALU issued while lane 3 was squashed in every cycle");
+    end
+    check_status();
+
+    // A squash in the cycle of its flag's clear leaves the flag set. The parity flag is set by the same E5 error and
+    // cleared by the same write, so the two must agree at every offset. Each clear starts at the same phase of clk,
+    // so the offsets step through the cycle of the clear one at a time.
+    $display("%t squashes at each offset from a clear of slice 0's flags", $time);
+    cleared = 0;
+    kept = 0;
+    for (int offset = 0; offset < 32; offset++) begin
+      wait_cfg_phase();
+      fork
+        write_register(A_SLICE_FLAGS, 32'hFF);
+        begin
+          @(posedge reg_req);
+          repeat (offset) @(posedge clk);
+          squash_set(4'hF, 4'hF);
+          send_manual();
+        end
+      join
+      settle();
+      transfer(1'b0, A_SLICE_FLAGS, 32'h0, rdata, expected);
+      if (rdata !== 32'h0 && rdata !== 32'hFF) begin
+        fail($sformatf("slice 0 flags read 0x%08h after a squash of all lanes at offset %0d", rdata, offset));
+      end
+      if (rdata === 32'hFF) begin
+        kept++;
+      end else begin
+        cleared++;
+        if (kept != 0) begin
+          fail($sformatf("a squash at offset %0d was cleared, after one at an earlier offset was kept", offset));
+        end
+      end
+      model.slice_flags[0] = rdata[7:0];
+    end
+    $display("%t the clear removed %0d squashes and %0d were kept", $time, cleared, kept);
+    if (cleared == 0 || kept == 0) begin
+      fail("the squashes did not fall on both sides of the clear");
+    end
+    check_status();
+
+    // no flag from a result set dropped by a core reset, and a squash in the first one taken
+    $display("%t squashes around a core reset", $time);
+    core_reset(8);
+    squash_set(4'b0011, 4'b0011);
+    repeat (2) @(negedge clk);
+    manual_armed = 1'b1;
+    @(negedge clk);
+    squash_set(4'b1101, 4'b1100);
+    manual_armed = 1'b1;
+    settle();
+    for (int s = 0; s < NSLICE; s++) begin
+      check_squash_flags(s, 4'b1100, 2);
+    end
+
+    // a core reset in mid-traffic clears the flags, and a clear in the first cfg_clk cycle after it is served
+    busy_lanes = 4'b0110;
+    force_address[2] = squash_address;
+    traffic_on = 1'b1;
+    wait_cycles(50);
+    core_reset(10);
+    write_register(A_SLICE_FLAGS + 16'h4, 32'hF0);
+    stop_traffic();
+    check_status();
+    core_reset(10);
+    check_register(A_SLICE_FLAGS + 16'h8, 32'h0);
+    check_status();
+
+    // the flags keep through a register-port reset, with a squash during it, and clear by halves after it
+    $display("%t squashes around a register-port reset", $time);
+    squash_set(4'hF, 4'b0101);
+    send_manual();
+    settle();
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    squash_set(4'hF, 4'b1000);
+    send_manual();
+    repeat (4) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    write_register(A_SLICE_FLAGS + 16'h8, 32'h0F);
+    check_register(A_SLICE_FLAGS + 16'h8, 32'hD0);
+    write_register(A_SLICE_FLAGS + 16'h4, 32'hF0);
+    check_register(A_SLICE_FLAGS + 16'h4, 32'h0D);
+    check_register(A_SLICE_FLAGS + 16'h0, 32'hDD);
+    check_register(A_SLICE_FLAGS + 16'hC, 32'hDD);
+    check_status();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Sequence
 
@@ -2002,6 +2266,8 @@ module zeolite_imem_tb;
       run_regmap();
     end else if (test_name == "held_write") begin
       run_held_write();
+    end else if (test_name == "squash") begin
+      run_squash();
     end else begin
       fail($sformatf("unknown test %s", test_name));
     end
