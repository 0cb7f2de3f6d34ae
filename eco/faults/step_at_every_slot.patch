deliberate test bug: the counter steps at every slot taken, zero-filled or not
--- a/eco/readout_sequencer.patch
+++ b/eco/readout_sequencer.patch
@@ -22,7 +22,7 @@
    end
  
 +  // zero-filled slots of the frame, the last slot's own included in the trailer
-+  assign zero_total = zero_count_q + 6'(zero);
++  assign zero_total = zero_count_q + 6'd1;
 +
 +  always_ff @(posedge clk) begin
 +    if (!rst_n) begin
