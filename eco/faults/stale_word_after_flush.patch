Deliberate test bug: after a flush the output register offers its last word again instead of the idle word.

--- a/rtl/link_reader.sv
+++ b/rtl/link_reader.sv
@@ -118,7 +118,7 @@
       occupancy <= occupancy_hold;
       landed <= landed_hold;
       link_valid <= !flush;
-      if (load) begin
+      if (load && link_valid) begin
         link_data <= IDLE_WORD;
       end
     end
