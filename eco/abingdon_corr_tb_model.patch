--- a/model/corr_model.sv
+++ b/model/corr_model.sv
@@ -53,6 +53,8 @@
     bit ixq_zero;
     bit bist_zero;
     bit overrun;
+    // zero-filled slots, the last slot included
+    int zero_count;
     bit completed;
     bit cancelled;
     int closed;
@@ -220,6 +222,7 @@
     bit frame_overrun;
     bit frame_bist_zero;
     int frame_header_drops;
+    int frame_zero_count;
     readout_word_t expected [$];
     frame_record_t records [$];
     int dropped_frames [$];
@@ -331,6 +334,7 @@
       frame_overrun = 0;
       frame_bist_zero = 0;
       frame_header_drops = 0;
+      frame_zero_count = 0;
       expected.delete();
       in_bist = 0;
       bist_leaving = 0;
@@ -508,7 +512,7 @@
       dropped_frames.push_back(number);
       record = '{number: number, length: integration_length[number], reject: integration_reject[number],
                  header_drops: 0, waits: 0, zero_slots: 0, ixq_zero: 0, bist_zero: 0, overrun: 0,
-                 completed: 0, cancelled: cancelled, closed: T};
+                 zero_count: 0, completed: 0, cancelled: cancelled, closed: T};
       records.push_back(record);
     endfunction
 
@@ -523,6 +527,7 @@
       frame_overrun = 0;
       frame_bist_zero = 0;
       frame_header_drops = 0;
+      frame_zero_count = 0;
     endfunction
 
     function void close_frame(input bit completed);
@@ -531,7 +536,7 @@
                  reject: integration_reject.exists(frame_number) ? integration_reject[frame_number] : 0,
                  header_drops: frame_header_drops, waits: frame_waits, zero_slots: frame_zero_slots,
                  ixq_zero: frame_ixq_zero, bist_zero: frame_bist_zero, overrun: frame_overrun,
-                 completed: completed, cancelled: 0, closed: T};
+                 zero_count: frame_zero_count, completed: completed, cancelled: 0, closed: T};
       records.push_back(record);
       frame_active = 0;
     endfunction
@@ -609,6 +614,7 @@
         end
         if (zero) begin
           frame_zero_slots++;
+          frame_zero_count++;
           frame_overrun = 1;
         end
         frame_slot++;
@@ -624,9 +630,10 @@
         end
         if (zero) begin
           frame_ixq_zero = 1;
+          frame_zero_count++;
           frame_overrun = 1;
         end
-        push_word({3'b110, 28'd0, frame_overrun}, 1, WORD_TRAILER, 0, 0, 0, 0, 0);
+        push_word({3'b110, 22'd0, 6'(frame_zero_count), frame_overrun}, 1, WORD_TRAILER, 0, 0, 0, 0, 0);
         close_frame(1);
       end
     endfunction
--- a/tb/abingdon_corr_tb.sv
+++ b/tb/abingdon_corr_tb.sv
@@ -653,6 +653,13 @@
   } header_word_t;
   header_word_t headers [$];
 
+  // trailers as taken at the port
+  typedef struct {
+    int frame;
+    logic [31:0] data;
+  } trailer_word_t;
+  trailer_word_t trailers [$];
+
   // readout monitor
   logic previous_valid;
   logic previous_ready;
@@ -667,6 +674,7 @@
       frame_first.delete();
       frame_last.delete();
       headers.delete();
+      trailers.delete();
       previous_valid = 1'b0;
       return;
     end
@@ -708,6 +716,12 @@
         frame_first.push_back(head.first_sample);
         frame_last.push_back(head.last_sample);
       end
+      if (head.kind == WORD_TRAILER) begin
+        trailers.push_back('{frame: head.frame, data: rd_data});
+        if (rd_data[0] !== (rd_data[6:1] != 6'd0) || int'(rd_data[6:1]) > BANK_SLOTS + 1)
+          fail($sformatf("frame %0d trailer %h: overrun %b with %0d zero-filled slots", head.frame, rd_data,
+                         rd_data[0], rd_data[6:1]));
+      end
       if (head.kind == WORD_TRAILER && frame_clean) begin
         verified_frames++;
         foreach (frame_first[i]) begin
@@ -862,6 +876,25 @@
                      completed, length, reject, header_drops));
   endfunction
 
+  // zero-filled slots of a frame, in the model and in the trailer taken at the port
+  function automatic void expect_zero_count(input int number, input int count);
+    int index;
+    int taken;
+    index = find_record(number);
+    if (index >= 0 && model.records[index].zero_count != count)
+      fail($sformatf("scenario: frame %0d has %0d zero-filled slots, planned %0d", number,
+                     model.records[index].zero_count, count));
+    taken = -1;
+    foreach (trailers[i]) begin
+      if (trailers[i].frame == number) taken = i;
+    end
+    if (taken < 0)
+      fail($sformatf("frame %0d: no trailer taken", number));
+    else if (trailers[taken].data[6:1] !== 6'(count))
+      fail($sformatf("frame %0d: trailer %h counts %0d zero-filled slots, expected %0d", number,
+                     trailers[taken].data, trailers[taken].data[6:1], count));
+  endfunction
+
   function automatic void expect_dropped(input int number);
     bit found;
     found = 0;
@@ -981,6 +1014,8 @@
     int intact_waits;
     int ixq_waits;
     int bank_waits;
+    int bank_wait_slot;
+    int bank_zero_slots;
     intact_waits = DEFAULT_LENGTH - LAGS;
     ixq_waits = DEFAULT_LENGTH - LAGS + 1;
     bank_waits = DEFAULT_LENGTH - LAGS + 2;
@@ -1014,6 +1049,7 @@
     wait_frame_done(3, PERIOD * 30);
     ready_policy = READY_GAPS;
     long_gap(5, bank_waits);
+    bank_wait_slot = model.frame_slot;
     wait_frame_done(5, PERIOD * 30);
     drain(600);
 
@@ -1040,7 +1076,20 @@
       if (bank_lost.waits != bank_waits || bank_lost.zero_slots == 0 || !bank_lost.overrun)
         fail($sformatf("scenario: frame 5 waited %0d times with %0d zero slots", bank_lost.waits,
                        bank_lost.zero_slots));
-    end
+
+      // every wait is taken at one slot, and a bank slot of round r decided after w waits is zero-filled
+      // when w + r > N, since bank b has then written word 0 of integration n + 2
+      bank_zero_slots = 0;
+      for (int slot = bank_wait_slot; slot < BANK_SLOTS; slot++) begin
+        if (bank_waits + slot / BANKS > DEFAULT_LENGTH) bank_zero_slots++;
+      end
+      if (bank_lost.zero_slots != bank_zero_slots || !bank_lost.ixq_zero)
+        fail($sformatf("scenario: frame 5 waited at slot %0d, %0d zero slots and IxQ zero %0d, planned %0d and 1",
+                       bank_wait_slot, bank_lost.zero_slots, bank_lost.ixq_zero, bank_zero_slots));
+    end
+    expect_zero_count(1, 0);
+    expect_zero_count(3, 1);
+    expect_zero_count(5, bank_zero_slots + 1);
     check_header_gaps();
   endtask
 
@@ -1267,11 +1316,13 @@
     expect_frame(0, 1, 8, 0, 0);
     if (model.records[find_record(0)].zero_slots != BANK_SLOTS - cut || !model.records[find_record(0)].overrun)
       fail($sformatf("scenario: frame 0 was not cut from slot %0d by the memory test", cut));
+    expect_zero_count(0, BANK_SLOTS + 1 - cut);
     expect_counted(1, 1, model.integration_cancel[1] + 3);
     expect_frame(2, 1, 8, 0, 1);
     expect_frame(3, 1, 8, 0, 0);
     if (model.records[find_record(3)].zero_slots != BANK_SLOTS - 1 || !model.records[find_record(3)].ixq_zero)
       fail("scenario: frame 3 was not cut after its first slot");
+    expect_zero_count(3, BANK_SLOTS);
     expect_frame(4, 1, 8, 0, 0);
     expect_waits(4, DEFAULT_LENGTH - LAGS, model.frame_start_edge(5));
     expect_counted(5, 0, model.frame_start_edge(5));
@@ -1284,6 +1335,7 @@
     expect_waits(9, 1, model.frame_start_edge(9) + PERIOD + 32 * BANK_SLOTS);
     if (model.records[find_record(9)].zero_slots != BANK_SLOTS - 1 || !model.records[find_record(9)].ixq_zero)
       fail("scenario: frame 9 was not cut after its header");
+    expect_zero_count(9, BANK_SLOTS);
     expect_counted(10, 1, model.frame_start_edge(9) + PERIOD + 1);
     expect_frame(11, 1, 8, 0, 1);
     foreach (model.records[i]) begin
@@ -1330,6 +1382,78 @@
       fail($sformatf("scenario: %0d marches completed and %0d stopped", marches_done, marches_aborted));
   endtask
 
+  // rd_ready held from slot 22 of the previous frame so that the credits stay one short of the 31 that slot 0
+  // of the frame of integration number needs, until that slot has waited waits times
+  task automatic starve_header(input int number, input int waits);
+    int start;
+    while (model.current < number - 1) @(drove);
+    start = model.frame_start_edge(number - 1);
+    ready_policy = READY_HIGH;
+    wait_T(start + 32 * (BANK_SLOTS - 2));
+    hold_credits = 30;
+    ready_policy = READY_HOLD;
+    while (!(model.frame_active && model.frame_number == number && model.frame_waits >= waits)) @(drove);
+    ready_policy = READY_HIGH;
+  endtask
+
+  // frames with every slot zero-filled: slot 0 of frame 1 waits until its half is reused, and slot 0 of
+  // frame 4 waits once and is then stopped by the memory test
+  task automatic run_zero_fill();
+    int reuse_waits;
+    int entry;
+    frame_record_t reused;
+    frame_record_t stopped;
+    valid_percent = 90;
+    ready_policy = READY_HIGH;
+    power_up(4);
+    wait_T(10);
+
+    // slot 0 decided after N + 1 waits, once bank 0 has written word 0 of integration 3
+    reuse_waits = DEFAULT_LENGTH + 1;
+    starve_header(1, reuse_waits);
+    wait_frame_done(1, PERIOD * 20);
+
+    // entry four edges before the second decision of slot 0
+    starve_header(4, 1);
+    entry = model.frame_start_edge(4) + PERIOD - 4;
+    $display("memory test entry at T %0d, before slot 0 of frame 4 is decided again", entry);
+    wait_T(entry - 1);
+    bist_level = 1;
+    wait_T(entry + $urandom_range(20, 200));
+    bist_level = 0;
+    wait_edges(2);
+    if (model.bist_entry_T != entry || model.current != 5 || !model.integration_cancel.exists(5))
+      fail($sformatf("scenario: the memory test did not enter at T %0d in integration 5", entry));
+    wait_frame_done(6, PERIOD * 20);
+    drain(400);
+
+    // both late headers carry the integration dropped or cancelled before they were taken
+    expect_frame(0, 1, 8, 0, 0);
+    expect_frame(1, 1, 8, 0, 1);
+    expect_waits(1, reuse_waits, model.frame_start_edge(1) + PERIOD * reuse_waits + 32 * BANK_SLOTS);
+    expect_dropped(2);
+    expect_frame(3, 1, 8, 0, 0);
+    expect_frame(4, 1, 8, 0, 1);
+    expect_waits(4, 1, model.frame_start_edge(4) + PERIOD + 32 * BANK_SLOTS);
+    expect_counted(5, 1, entry + 3);
+    expect_frame(6, 1, 8, 0, 0);
+    reused = model.records[find_record(1)];
+    stopped = model.records[find_record(4)];
+    if (reused.zero_slots != BANK_SLOTS || !reused.ixq_zero || reused.bist_zero)
+      fail($sformatf("scenario: frame 1 has %0d zero slots, IxQ zero %0d, memory test %0d", reused.zero_slots,
+                     reused.ixq_zero, reused.bist_zero));
+    if (stopped.zero_slots != BANK_SLOTS || !stopped.ixq_zero || !stopped.bist_zero)
+      fail($sformatf("scenario: frame 4 has %0d zero slots, IxQ zero %0d, memory test %0d", stopped.zero_slots,
+                     stopped.ixq_zero, stopped.bist_zero));
+    expect_zero_count(0, 0);
+    expect_zero_count(1, BANK_SLOTS + 1);
+    expect_zero_count(3, 0);
+    expect_zero_count(4, BANK_SLOTS + 1);
+    expect_zero_count(6, 0);
+    if (marches_done != 0 || marches_aborted != 1)
+      fail($sformatf("scenario: %0d marches completed and %0d stopped", marches_done, marches_aborted));
+  endtask
+
   // the map check must also reject corrupted copies
   task automatic check_map();
     int receiver [ENGINES][PORTS];
@@ -1448,6 +1572,7 @@
       "reset": edge_limit = 16000;
       "bist": edge_limit = 60000;
       "bist_cycles": edge_limit = 20000;
+      "zero_fill": edge_limit = 20000;
       default: edge_limit = 1000;
     endcase
 
@@ -1459,6 +1584,7 @@
       "reset": run_reset();
       "bist": run_bist();
       "bist_cycles": run_bist_cycles();
+      "zero_fill": run_zero_fill();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
