deliberate test bug: the counter is not cleared when a frame starts
--- a/eco/readout_sequencer.patch
+++ b/eco/readout_sequencer.patch
@@ -17,7 +17,7 @@
  
    // decision edges, one per bank window
    always_ff @(posedge clk) begin
-@@ -224,6 +227,25 @@
+@@ -224,6 +227,23 @@
      end
    end
  
@@ -29,9 +29,7 @@
 +      zero_count_q <= '0;
 +      trailer_count_q <= '0;
 +    end else begin
-+      if (frame_start) begin
-+        zero_count_q <= '0;
-+      end else if (taken) begin
++      if (taken) begin
 +        zero_count_q <= zero_total;
 +      end
 +      if (taken && final_slot) begin
@@ -43,7 +41,7 @@
    // credits for the words in flight and in the fifo
    // the word taken at an edge joins credits_q one edge later, but every decision reads the sum, so the
    // count is exact and word_sent, which comes from the rd_ready port, reaches a single flop
-@@ -328,7 +350,7 @@
+@@ -328,7 +348,7 @@
        if (header_word) begin
          insert_data_q <= header_q;
        end else if (trailer_word) begin
