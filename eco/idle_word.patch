--- a/rtl/link_reader.sv
+++ b/rtl/link_reader.sv
@@ -16,6 +16,7 @@
 );
 
   localparam int DEPTH = 4;
+  localparam logic [31:0] IDLE_WORD = 32'h00000000;   // bit 31 clear, unlike every payload word
 
   // READ POINTER
   // Consecutive link words sit in consecutive macros, so the four capture registers form the
@@ -77,6 +78,7 @@
   // OUTPUT REGISTER
   // link_ready arrives late in the cycle. Every register that it affects has its next state
   // computed both ways from registers alone, and the output register's load only picks one.
+  // A load with no word waiting takes the idle word, so link_valid stays high outside a flush.
   logic [2:0]       occupancy_count;
   logic [1:0]       head;
   logic             waiting;
@@ -115,7 +117,10 @@
     end else begin
       occupancy <= occupancy_hold;
       landed <= landed_hold;
-      link_valid <= !load && !flush;
+      link_valid <= !flush;
+      if (load) begin
+        link_data <= IDLE_WORD;
+      end
     end
   end
 
