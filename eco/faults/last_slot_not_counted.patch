deliberate test bug: the trailer field takes the counter without the last slot's own zero fill
--- a/eco/readout_sequencer.patch
+++ b/eco/readout_sequencer.patch
@@ -35,7 +35,7 @@
 +        zero_count_q <= zero_total;
 +      end
 +      if (taken && final_slot) begin
-+        trailer_count_q <= zero_total;
++        trailer_count_q <= zero_count_q;
 +      end
 +    end
 +  end
