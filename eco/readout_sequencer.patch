--- a/rtl/readout_sequencer.sv
+++ b/rtl/readout_sequencer.sv
@@ -48,6 +48,8 @@
   logic [6:0]              drop_count_q;
   logic [WORD_WIDTH-1:0]   header_q;
   logic                    trailer_overrun_q;
+  logic [5:0]              zero_count_q;
+  logic [5:0]              trailer_count_q;
   read_command_t           command_q;
   logic                    ixq_send_q;
   logic                    pend_valid_q;
@@ -92,6 +94,7 @@
   logic                    zero_word;
   logic                    trailer_word;
   logic [6:0]              credits;
+  logic [5:0]              zero_total;
 
   // decision edges, one per bank window
   always_ff @(posedge clk) begin
@@ -224,6 +227,25 @@
     end
   end
 
+  // zero-filled slots of the frame, the last slot's own included in the trailer
+  assign zero_total = zero_count_q + 6'(zero);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      zero_count_q <= '0;
+      trailer_count_q <= '0;
+    end else begin
+      if (frame_start) begin
+        zero_count_q <= '0;
+      end else if (taken) begin
+        zero_count_q <= zero_total;
+      end
+      if (taken && final_slot) begin
+        trailer_count_q <= zero_total;
+      end
+    end
+  end
+
   // credits for the words in flight and in the fifo
   // the word taken at an edge joins credits_q one edge later, but every decision reads the sum, so the
   // count is exact and word_sent, which comes from the rd_ready port, reaches a single flop
@@ -328,7 +350,7 @@
       if (header_word) begin
         insert_data_q <= header_q;
       end else if (trailer_word) begin
-        insert_data_q <= {3'b110, 28'd0, trailer_overrun_q};
+        insert_data_q <= {3'b110, 22'd0, trailer_count_q, trailer_overrun_q};
       end else begin
         insert_data_q <= '0;
       end
