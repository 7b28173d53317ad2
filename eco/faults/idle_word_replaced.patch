Deliberate test bug: a word that arrives behind a held idle word replaces it before link_ready takes it.

--- a/rtl/link_reader.sv
+++ b/rtl/link_reader.sv
@@ -109,7 +109,7 @@
       landed <= '0;
       link_valid <= 1'b0;
       link_data <= '0;
-    end else if (load && waiting) begin
+    end else if ((load || link_data == IDLE_WORD) && waiting) begin
       occupancy <= occupancy_pop;
       landed <= landed_pop;
       link_valid <= !flush;
