Deliberate test bug: the idle word waits for the link side's stop to fall, one cycle after the flush.

--- a/rtl/link_reader.sv
+++ b/rtl/link_reader.sv
@@ -117,7 +117,7 @@
     end else begin
       occupancy <= occupancy_hold;
       landed <= landed_hold;
-      link_valid <= !flush;
+      link_valid <= !flush && !stop;
       if (load) begin
         link_data <= IDLE_WORD;
       end
