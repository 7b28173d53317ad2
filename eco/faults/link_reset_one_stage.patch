Deliberate test bug: the reset synchronizers release on the first clock edge.

--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -15,7 +15,7 @@
       stage2 <= 1'b0;
     end else begin
       stage1 <= 1'b1;
-      stage2 <= stage1;
+      stage2 <= 1'b1;
     end
   end
 
