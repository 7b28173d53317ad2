Deliberate test bug: the idle word is 0x00000001, so bit 31 is clear but the code is not the idle word's.

--- a/rtl/link_reader.sv
+++ b/rtl/link_reader.sv
@@ -16,7 +16,7 @@
 );
 
   localparam int DEPTH = 4;
-  localparam logic [31:0] IDLE_WORD = 32'h00000000;   // bit 31 clear, unlike every payload word
+  localparam logic [31:0] IDLE_WORD = 32'h00000001;   // bit 31 clear, unlike every payload word
 
   // READ POINTER
   // Consecutive link words sit in consecutive macros, so the four capture registers form the
