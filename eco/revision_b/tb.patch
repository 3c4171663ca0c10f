--- a/tb/fdir_model_pkg.sv
+++ b/tb/fdir_model_pkg.sv
@@ -1,7 +1,7 @@
 package fdir_model_pkg;
   import fdir_pkg::*;
 
-  parameter bit REVISION_B = 1'b0;  // 1 models revision B, as eco/revision_b/tb.patch sets it
+  parameter bit REVISION_B = 1'b1;  // 1 models revision B, as eco/revision_b/tb.patch sets it
 
   // MISMATCH REPORTING
   int mismatches = 0;
--- a/tb/fdir_top_tb.sv
+++ b/tb/fdir_top_tb.sv
@@ -119,6 +119,13 @@
   bit [KEY_BITS-1:0] lookup_keys [$];
   bit [KEY_BITS-1:0] directed_keys [$];
 
+  typedef struct {
+    bit [KEY_BITS-1:0] key;
+    bit [FLAG_BITS-1:0] flags;
+  } directed_tuple_t;
+
+  directed_tuple_t directed_tuples [$];     // ahead of directed_keys, with their own flags
+
   // Alternatives allowed while a command is between its COMMAND write and the STATUS read that shows it done.
   bit key_window = 0;
   bit [KEY_BITS-1:0] window_key;
@@ -168,7 +175,7 @@
     bit settling = cycle <= enable_settle_cycle;
     bit enabled = lookup_enable_core || settling;
     bit disabled = !lookup_enable_core || settling;
-    if (revision_b && record.flags[1:0] == 2'b11) begin
+    if (forced_miss(record.flags)) begin
       enabled = 0;
       disabled = 1;
     end
@@ -191,8 +198,14 @@
     if (valid) begin
       tuple_record_t record;
       bit [31:0] draw = random.next32();
-      record.key = pick_key();
-      record.flags = draw[7:0];
+      if (directed_tuples.size() > 0) begin
+        directed_tuple_t directed = directed_tuples.pop_front();
+        record.key = directed.key;
+        record.flags = directed.flags;
+      end else begin
+        record.key = pick_key();
+        record.flags = draw[7:0];
+      end
       record.tag = {draw[25:16], index[5:0]};
       record.cycle = cycle;
       record.may_drop = 0;
@@ -252,8 +265,15 @@
     foreach (slot[i])
       slot[i].present = 0;
 
+  longint core_edge_ps = 0;                 // last falling edge of core_clk
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
   always @(negedge core_clk) begin
     cycle++;
+    core_edge_ps = now_ps();
     if (checking)
       check_result();
     drive_tuple();
@@ -1297,6 +1317,447 @@
       set_lookup_enable(1);
       core_cycles(100);
     endtask
+
+    // REVISION B HELPERS
+    // Keys of one hash class that differ in KEY1 and KEY0 only, so that each costs two frames to load.
+    function automatic bit [KEY_BITS-1:0] class_sibling(input bit [KEY_BITS-1:0] base, input bit [31:0] crc);
+      base[63:32] = random.next32();
+      return key_with_crc(base, crc);
+    endfunction
+
+    task automatic expect_insert_failed(input bit expected, input string what);
+      bit [31:0] value;
+      ring_read(REG_STATUS, value);
+      if (value[STATUS_INSERT_FAILED] != expected)
+        mismatch($sformatf("%s: insert failed read %0d, expected %0d", what, value[STATUS_INSERT_FAILED], expected));
+    endtask
+
+    task automatic drain_directed();
+      while (directed_tuples.size() > 0 || directed_keys.size() > 0)
+        core_cycles(1);
+      core_cycles(LATENCY + 2);
+    endtask
+
+    // FRAGMENTS WITH PORTS
+    task automatic test_fragment_miss();
+      bit [FLAG_BITS-1:0] patterns [11] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h07, 8'h0B, 8'h83, 8'hFC, 8'hFD, 8'hFE,
+                                            8'hFF};
+      bit [KEY_BITS-1:0] base = random.key();
+      bit [31:0] crc = random.next32();
+      bit [KEY_BITS-1:0] stored [$];
+      bit [KEY_BITS-1:0] absent [$];
+      int slice, level, row, way;
+      int level1 = 0;
+      startup();
+      traffic_on = 1;
+      idle_every = 21;
+      set_miss_queue(10'h2C3);
+
+      // one hash class through level 0 of every slice into a linked row, and keys of other rows
+      for (int i = 0; i < WAYS * SLICES + 2; i++)
+        stored.push_back(class_sibling(base, crc));
+      for (int i = 0; i < 4; i++)
+        stored.push_back(sibling(base));
+      foreach (stored[i])
+        insert_random(stored[i]);
+      foreach (stored[i])
+        if (!filters.find(stored[i], slice, level, row, way))
+          mismatch("bench: a stored key is not in the model");
+        else
+          level1 += level;
+      if (level1 == 0)
+        mismatch("bench: no stored key in level 1");
+      absent.push_back(class_sibling(base, crc));
+      absent.push_back(class_sibling(base, crc));
+      absent.push_back(random.key());
+      absent.push_back(sibling(base));
+      drain_directed();
+
+      // every key with each flag pattern, first among idle cycles, then back to back
+      for (int pass = 0; pass < 2; pass++) begin
+        idle_every = pass == 0 ? 21 : 0;
+        foreach (stored[i])
+          foreach (patterns[f])
+            directed_tuples.push_back('{key: stored[i], flags: patterns[f]});
+        foreach (absent[i])
+          foreach (patterns[f])
+            directed_tuples.push_back('{key: absent[i], flags: patterns[f]});
+        drain_directed();
+      end
+
+      // bits 1 and 0 counting through every cycle on keys that hit
+      for (int i = 0; i < 256; i++)
+        directed_tuples.push_back('{key: stored[(i / 4) % stored.size()], flags: 8'(i)});
+      drain_directed();
+
+      // a new miss queue, then the pair again while an insert and a delete run
+      idle_every = 21;
+      set_miss_queue(10'h0F5);
+      for (int i = 0; i < 40; i++)
+        directed_tuples.push_back('{key: stored[i % stored.size()], flags: 8'h03});
+      insert_random(absent[2]);
+      for (int i = 0; i < 40; i++)
+        directed_tuples.push_back('{key: absent[2], flags: 8'(i)});
+      remove(stored[0]);
+      for (int i = 0; i < 20; i++)
+        directed_tuples.push_back('{key: stored[0], flags: 8'(i)});
+      drain_directed();
+
+      // with lookup_enable low
+      set_lookup_enable(0);
+      core_cycles(40);
+      for (int i = 0; i < 64; i++)
+        directed_tuples.push_back('{key: stored[1 + i % (stored.size() - 1)], flags: 8'(i)});
+      drain_directed();
+      set_lookup_enable(1);
+      core_cycles(40);
+
+      // during a clear, and back to back into a core reset
+      start_command(CMD_CLEAR);
+      for (int i = 0; i < 300; i++)
+        directed_tuples.push_back('{key: stored[1 + i % (stored.size() - 1)], flags: 8'(i)});
+      finish_command();
+      drain_directed();
+      idle_every = 0;
+      for (int i = 0; i < 200; i++)
+        directed_tuples.push_back('{key: absent[i % absent.size()], flags: 8'(i)});
+      core_cycles(20);
+      assert_core_reset();
+      core_cycles(20);
+      release_core_reset();
+      drain_directed();
+      idle_every = 21;
+      wait_ready();
+      core_cycles(40);
+    endtask
+
+    // INSERT FAILED
+    // Releases the core reset between the ring_clk edge that drives a symbol and the one that samples it, away from
+    // core_clk edges. A release after a core_clk rising edge reaches the core one cycle later.
+    task automatic release_core_reset_now();
+      longint half_ps = longint'(core_period * 500.0);
+      longint phase = now_ps() - core_edge_ps;
+      if (phase % half_ps < 50 || phase % half_ps > half_ps - 50)
+        #0.1;
+      phase = now_ps() - core_edge_ps;
+      drive_core_rst_n(1'b1);
+      drop_until_cycle = cycle + (phase >= half_ps ? 2 : 1);
+      force_until_cycle = drop_until_cycle + 3;
+    endtask
+
+    // A STATUS write whose CRC byte is sampled by the first ring_clk edge after core_rst_n rises.
+    task automatic status_write_at_core_release();
+      int ended = host.frames_ended;
+      @(negedge ring_clk);
+      #(ring_period / 4);
+      host.send_frame(NODE_ID, host.frame_bytes(REG_STATUS, 8'h01, 32'h0));
+      ring_cycles(FRAME_BYTES + 2);
+      #(ring_period / 4);
+      release_core_reset_now();
+      host.wait_sent();
+      if (host.frames_ended != ended + 1)
+        fail_run("bench: the STATUS write at the core reset's end was not answered");
+      void'(registers.write(REG_STATUS, 32'h0, 0));
+    endtask
+
+    // A ring reset release with a STATUS write as the first frame, right behind the initialize symbol.
+    task automatic release_ring_reset_with_write();
+      int ended = host.frames_ended;
+      @(negedge ring_clk);
+      #(ring_period / 4);
+      drive_ring_rst_n(1'b1);
+      #(ring_period / 2);
+      host.send_data(8'hA5);
+      host.send_command(SYM_INITIALIZE);
+      host.send_frame(NODE_ID, host.frame_bytes(REG_STATUS, 8'h01, 32'hFFFF_FFFF));
+      host.wait_sent();
+      if (host.frames_ended != ended + 1)
+        fail_run("bench: the STATUS write after the ring reset was not answered");
+      void'(registers.write(REG_STATUS, 32'hFFFF_FFFF, 0));
+      if (enable_settle_cycle == NEVER)
+        enable_settle_cycle = cycle + settle_cycles();
+    endtask
+
+    task automatic test_insert_failed();
+      bit [31:0] value;
+      bit [KEY_BITS-1:0] base = random.key();
+      bit [31:0] crc = random.next32();
+      bit [KEY_BITS-1:0] stored [$];
+      bit [KEY_BITS-1:0] others [$];
+      bit [KEY_BITS-1:0] key;
+      startup();
+      traffic_on = 1;
+      idle_every = 21;
+      expect_insert_failed(0, "after the resets");
+
+      // set by a full insert
+      for (int i = 0; i < 2 * WAYS * SLICES; i++) begin
+        key = class_sibling(base, crc);
+        insert_random(key);
+        stored.push_back(key);
+      end
+      for (int i = 0; i < 3; i++) begin
+        key = random.key();
+        insert_random(key);
+        others.push_back(key);
+      end
+      expect_insert_failed(0, "after inserts that were done");
+      insert_random(class_sibling(base, crc));
+      expect_result(RESULT_FULL, "insert into a full hash class");
+      expect_insert_failed(1, "after a full insert");
+
+      // held across reads, register writes and other commands
+      for (int address = 0; address <= REG_COUNT; address++)
+        ring_read(8'(address), value);
+      set_lookup_enable(1);
+      load_entry(10'h12A, 16'h5A5A);
+      run_command(CMD_NOP);
+      insert_random(random.key());
+      expect_result(RESULT_DONE, "insert beside a full class");
+      remove(others[0]);
+      expect_result(RESULT_DONE, "delete");
+      remove(random.key());
+      expect_result(RESULT_NOT_FOUND, "delete of an absent key");
+      run_command(3'd6);
+      expect_result(RESULT_INVALID, "unknown command code");
+      set_miss_queue(10'h0F0);
+      expect_insert_failed(1, "after other commands");
+
+      // cleared by any STATUS write, never set by one
+      ring_write(REG_STATUS, 32'h0000_0000);
+      expect_insert_failed(0, "after a STATUS write of zero");
+      ring_write(REG_STATUS, 32'hFFFF_FFFF);
+      expect_insert_failed(0, "after a STATUS write of ones");
+
+      // set by an exists result, and by no other command
+      insert_random(stored[1]);
+      expect_result(RESULT_EXISTS, "duplicate insert");
+      expect_insert_failed(1, "after an exists result");
+      ring_write(REG_STATUS, 32'h0000_0080);
+      expect_insert_failed(0, "after a STATUS write of bit 7");
+      remove(others[0]);
+      run_command(3'd5);
+      run_command(CMD_NOP);
+      expect_insert_failed(0, "after a not-found delete and an invalid command");
+
+      // a failing insert held by back-to-back tuples, with a rejected key write beside it
+      key = class_sibling(base, crc);
+      load_key(key);
+      idle_every = 0;
+      start_command(CMD_INSERT);
+      ring_write(REG_KEY0 + 8'd1, ~key[63:32], 1);
+      ring_read(REG_STATUS, value);
+      idle_every = 21;
+      finish_command();
+      expect_result(RESULT_FULL, "insert held by tuples");
+      ring_read(REG_STATUS, value);
+      if (!value[STATUS_WRITE_REJECTED] || !value[STATUS_INSERT_FAILED])
+        mismatch($sformatf("STATUS 0x%08h after a rejected write beside a full insert", value));
+      ring_write(REG_STATUS, 32'h0);
+      expect_insert_failed(0, "after a STATUS write that cleared both");
+
+      // a clear keeps it
+      insert_random(stored[2]);
+      run_command(CMD_CLEAR);
+      expect_insert_failed(1, "after a clear command");
+
+      // core reset alone, in mid-traffic, with a STATUS write in the first ring cycle after it
+      idle_every = 0;
+      assert_core_reset();
+      ring_cycles(10);
+      registers.busy = EXPECT_LOW;
+      registers.ready = EXPECT_LOW;
+      expect_insert_failed(1, "during a core reset");
+      core_cycles(20);
+      status_write_at_core_release();
+      registers.busy = EXPECT_EITHER;
+      registers.ready = EXPECT_EITHER;
+      expect_insert_failed(0, "after a STATUS write in the first ring cycle after a core reset");
+      idle_every = 21;
+      wait_ready();
+
+      // a duplicate insert cut by a core reset runs again on the empty table and is done
+      key = random.key();
+      insert_random(key);
+      load_key(key);
+      idle_every = 0;
+      start_command(CMD_INSERT);
+      ring_cycles(20);
+      assert_core_reset();
+      core_cycles(20);
+      release_core_reset();
+      idle_every = 21;
+      finish_command();
+      expect_result(RESULT_DONE, "duplicate insert cut by a core reset");
+      wait_ready();
+      expect_insert_failed(0, "after an insert that the core reset turned into done");
+      insert_random(key);
+      expect_result(RESULT_EXISTS, "duplicate insert after a core reset");
+      expect_insert_failed(1, "after an exists result following a core reset");
+
+      // held through a whole core reset and its clear
+      idle_every = 0;
+      assert_core_reset();
+      core_cycles(20);
+      release_core_reset();
+      idle_every = 21;
+      wait_ready();
+      expect_insert_failed(1, "after a core reset and its clear");
+      insert_random(key);
+
+      // ring reset alone, in mid-traffic, with a STATUS write as the first frame after it
+      idle_every = 0;
+      assert_ring_reset();
+      ring_cycles(6);
+      release_ring_reset_with_write();
+      idle_every = 21;
+      ring_read(REG_STATUS, value);
+      if (value[STATUS_INSERT_FAILED])
+        mismatch("insert failed read 1 after a ring reset");
+      wait_ready();
+
+      // a duplicate insert cut by a ring reset is finished but not reported
+      ring_write(REG_STATUS, 32'h0);
+      load_key(key);
+      idle_every = 0;
+      start_command(CMD_INSERT);
+      ring_cycles(20);
+      assert_ring_reset();
+      ring_cycles(4);
+      release_ring_reset();
+      registers.busy = EXPECT_HIGH;
+      ring_read(REG_STATUS, value);
+      registers.busy = EXPECT_EITHER;
+      idle_every = 21;
+      wait_ready();
+      close_windows();
+      expect_insert_failed(0, "after an unreported duplicate insert");
+      insert_random(key);
+      expect_result(RESULT_EXISTS, "duplicate insert after a ring reset");
+      expect_insert_failed(1, "after an exists result following a ring reset");
+      ring_write(REG_STATUS, 32'h0);
+      expect_insert_failed(0, "at the end");
+      core_cycles(60);
+    endtask
+
+    // INSERT FAILED AGAINST A STATUS WRITE
+    // Every trial starts at one phase of ring_clk against core_clk and runs the same full insert, so the flag is set
+    // in the same ring_clk cycle each time. STATUS reads find that cycle, and STATUS writes in and around it must
+    // lose to the set in it and clear the flag after it. Back-to-back tuples hold the insert for MEET_HOLD ring_clk
+    // cycles after the COMMAND frame, so that a write frame behind it can still meet the set.
+    localparam int MEET_HOLD = 12;
+    localparam int MEET_LAST = 80;
+
+    task automatic wait_phase(inout longint phase_ps);
+      for (int i = 0; i < 1000; i++) begin
+        @(negedge ring_clk);
+        if (phase_ps < 0)
+          phase_ps = now_ps() - core_edge_ps;
+        if (now_ps() - core_edge_ps == phase_ps)
+          return;
+      end
+      fail_run("bench: ring_clk did not return to the phase of the first trial");
+    endtask
+
+    // Slot 0 is the first ring_clk cycle after the COMMAND frame. A STATUS read is captured in its slot (byte 1) and
+    // shows a set made one slot earlier or before, so the set lies one slot ahead of the first read that shows it. A
+    // STATUS write commits in its slot (byte 8). Returns the read's value, or STATUS after a write's command.
+    task automatic meet_trial(input bit write_probe, input int slot, inout longint phase_ps, output bit [31:0] value);
+      int gap = slot - (write_probe ? FRAME_BYTES + 1 : 3);
+      int ended;
+      bit [2:0] predicted;
+      if (gap < 0)
+        fail_run($sformatf("bench: no STATUS frame fits before slot %0d", slot));
+      run_command(CMD_NOP);
+      if (registers.insert_failed || !registers.insert_failed_known)
+        ring_write(REG_STATUS, 32'h0);
+
+      // command and probe, in consecutive symbols
+      idle_every = 0;
+      wait_phase(phase_ps);
+      #(ring_period / 4);
+      ended = host.frames_ended;
+      predicted = apply_command(CMD_INSERT);
+      registers.start(predicted, filters.count);
+      host.send_frame(NODE_ID, host.frame_bytes(REG_COMMAND, 8'h01, 32'(CMD_INSERT)));
+      host.send_idle(gap);
+      host.send_frame(NODE_ID, host.frame_bytes(REG_STATUS, {7'b0, write_probe}, 32'h0));
+      ring_cycles(FRAME_BYTES + 2 + MEET_HOLD);
+      traffic_on = 0;
+      host.wait_sent();
+      if (host.frames_ended != ended + 2)
+        fail_run($sformatf("bench: %0d of the trial's two frames answered", host.frames_ended - ended));
+      void'(registers.write(REG_COMMAND, 32'(CMD_INSERT), 0));
+      if (write_probe) begin
+        void'(registers.write(REG_STATUS, 32'h0, 0));
+      end else begin
+        value = host.last_data;
+        registers.check_read(REG_STATUS, value);
+      end
+      finish_command();
+      traffic_on = 1;
+      idle_every = 21;
+      if (last_result != RESULT_FULL)
+        mismatch($sformatf("trial insert: result %0d, the test intended %0d", last_result, RESULT_FULL));
+      if (write_probe)
+        ring_read(REG_STATUS, value);
+    endtask
+
+    task automatic test_insert_failed_meet();
+      bit [KEY_BITS-1:0] base = random.key();
+      bit [31:0] crc = random.next32();
+      bit [31:0] value;
+      longint phase_ps = -1;
+      int first_set = -1;
+      int first_result = -1;
+      string text = "";
+      startup();
+      traffic_on = 1;
+      idle_every = 21;
+      for (int i = 0; i < 2 * WAYS * SLICES; i++)
+        insert_random(class_sibling(base, crc));
+      load_key(class_sibling(base, crc));
+      check_count = 0;
+
+      // the first slot whose read shows the flag
+      for (int slot = 3; slot <= MEET_LAST && first_set < 0; slot++) begin
+        meet_trial(0, slot, phase_ps, value);
+        if (first_result < 0 && value[STATUS_RESULT_LSB +: 3] == RESULT_FULL)
+          first_result = slot;
+        if (value[STATUS_INSERT_FAILED])
+          first_set = slot;
+      end
+      if (first_set < 0) begin
+        mismatch($sformatf("insert failed not read as 1 up to slot %0d after a full insert", MEET_LAST));
+        return;
+      end
+      $display("full insert: result read from slot %0d, insert failed from slot %0d", first_result, first_set);
+      if (first_set - 3 < FRAME_BYTES + 1)
+        fail_run($sformatf("bench: the set in slot %0d is too early for a write frame", first_set - 1));
+
+      // the same phase gives the same slot
+      meet_trial(0, first_set - 1, phase_ps, value);
+      if (value[STATUS_INSERT_FAILED])
+        mismatch("bench: the set moved to an earlier slot between trials");
+      meet_trial(0, first_set, phase_ps, value);
+      if (!value[STATUS_INSERT_FAILED])
+        mismatch("bench: the set moved to a later slot between trials");
+
+      // writes before, in and after the set's slot
+      for (int slot = first_set - 3; slot <= first_set + 1; slot++) begin
+        bit expected = slot < first_set;
+        meet_trial(1, slot, phase_ps, value);
+        text = {text, value[STATUS_INSERT_FAILED] ? "1" : "0"};
+        if (value[STATUS_INSERT_FAILED] != expected)
+          mismatch($sformatf("STATUS write in slot %0d, the set in slot %0d: insert failed %0d, expected %0d", slot,
+                             first_set - 1, value[STATUS_INSERT_FAILED], expected));
+      end
+      $display("insert failed after a STATUS write in slots %0d to %0d (set in slot %0d): %s", first_set - 3,
+               first_set + 1, first_set - 1, text);
+      check_count = 1;
+      ring_write(REG_STATUS, 32'h0);
+      core_cycles(40);
+    endtask
   endclass
 
   fdir_bench bench = new();
@@ -1311,7 +1772,7 @@
     void'($value$plusargs("ring_ns=%f", ring_period));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    revision_b = $test$plusargs("revision_b");
+    revision_b = REVISION_B;
     verbose = $test$plusargs("verbose");
     registers.revision_b = revision_b;
     random = new(seed);
@@ -1354,6 +1815,12 @@
         bench.test_handshake();
       "random":
         bench.test_random();
+      "fragment_miss":
+        bench.test_fragment_miss();
+      "insert_failed":
+        bench.test_insert_failed();
+      "insert_failed_meet":
+        bench.test_insert_failed_meet();
       default:
         bench.fail_run($sformatf("unknown test %s", test_name));
     endcase
