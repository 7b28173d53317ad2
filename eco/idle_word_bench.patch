--- a/tb/lyddite_enc_tb.sv
+++ b/tb/lyddite_enc_tb.sv
@@ -3,10 +3,13 @@
 module lyddite_enc_tb;
 
   localparam logic [31:0] HEADER_SYNC = 32'h4C594431;
+  localparam logic [31:0] IDLE_WORD = 32'h00000000;
   localparam int RESET_EDGES = 16;
   localparam int STATUS_DELAY = 2;
   localparam int STATUS_LATENCY = 4;
   localparam int CORE_STOP_LINK_CYCLES = 8;
+  localparam int IDLE_START_LINK_CYCLES = 8;   // after both resets are high
+  localparam int LINK_RESET_IDLE_EDGE = 3;     // link_clk edge after link_rst_n rises
   localparam int OVERFLOW_CLEAR_CYCLES = 8;
   localparam int STALL_LIMIT = 20000;
   localparam int IDLE_LINK_CYCLES = 512;
@@ -441,6 +444,31 @@
   longint      last_word_cycle = 0;
   longint      last_word_vs_rise = 0;
 
+  // IDLE WORDS
+  // Idle words are dropped by their code. Those taken since the last link word are counted as
+  // inside a frame when a word of the same frame follows, and as between frames otherwise.
+  longint      idle_words = 0;
+  int          idle_active = 0;
+  int          idle_blank = 0;
+  int          idle_inside_frame = 0;
+  int          idle_before_frame_end = 0;
+  int          idle_between_frames = 0;
+  int          idle_held = 0;
+  int          idle_held_before_data = 0;
+  int          idle_after_link_reset = 0;
+  int          idle_after_core_reset = 0;
+  bit          idle_taken_held = 1'b0;
+  int          link_quiet = 0;
+  int          link_release_edges = 0;
+  int          core_release_link_cycles = 0;
+  bit          core_restart = 1'b0;
+
+  task automatic close_idle();
+    idle_between_frames += idle_active + idle_blank;
+    idle_active = 0;
+    idle_blank = 0;
+  endtask
+
   function automatic bit frame_agrees(input int index, input bit whole);
     if (frame_words.size() > frame_length[index]) return 1'b0;
     if (whole && frame_words.size() != frame_length[index]) return 1'b0;
@@ -519,17 +547,29 @@
   endtask
 
   task automatic receive(input logic [31:0] word);
+    if (word == IDLE_WORD) begin
+      idle_words++;
+      if (vid_vs) idle_blank++;
+      else idle_active++;
+      return;
+    end
     words_received++;
     if (word == HEADER_SYNC) begin
+      close_idle();
       close_frame();
       reset_seen = 1'b0;
       header_cycle = clk_cycle;
     end else if (!word[31]) begin
-      fail($sformatf("link word %08h has bit 31 clear", word));
+      fail($sformatf("link word %08h is neither a payload word, a header nor the idle word", word));
     end else if (reset_seen) begin
       fail($sformatf("word %08h after a reset before any frame header", word));
     end else if (frame_words.size() == 0) begin
       fail($sformatf("word %08h before the first frame header", word));
+    end else begin
+      idle_inside_frame += idle_active;
+      idle_before_frame_end += idle_blank;
+      idle_active = 0;
+      idle_blank = 0;
     end
     frame_words.push_back(word);
     last_word_cycle = clk_cycle;
@@ -550,11 +590,43 @@
       if (core_reset_cycles >= CORE_STOP_LINK_CYCLES && link_valid)
         fail("link_valid still high late in the core reset");
       if (!link_rst_n || core_reset_cycles == CORE_STOP_LINK_CYCLES) begin
+        close_idle();
         close_frame();
         reset_seen = 1'b1;
       end
+
+      // link_valid stays high once the link side runs
+      link_quiet = rst_n && link_rst_n ? link_quiet + 1 : 0;
+      link_release_edges = link_rst_n ? link_release_edges + 1 : 0;
+      core_release_link_cycles = rst_n ? core_release_link_cycles + 1 : 0;
+      if (link_quiet > IDLE_START_LINK_CYCLES && !link_valid)
+        fail("link_valid low while the link side runs");
+      if (core_release_link_cycles > IDLE_START_LINK_CYCLES + LINK_RESET_IDLE_EDGE) begin
+        if (link_release_edges == LINK_RESET_IDLE_EDGE && link_valid)
+          fail("link_valid high before the first cycle after the link reset");
+        if (link_release_edges == LINK_RESET_IDLE_EDGE + 1) begin
+          if (!link_valid || link_data !== IDLE_WORD)
+            fail("no idle word in the first cycle after the link reset");
+          idle_after_link_reset++;
+        end
+      end
+      if (!rst_n) core_restart = link_rst_n;
+      if (core_restart && rst_n && link_valid) begin
+        if (link_data !== IDLE_WORD) fail("first word after the core reset is not the idle word");
+        idle_after_core_reset++;
+        core_restart = 1'b0;
+      end
+
+      // an idle word held against link_ready, and whether data was waiting behind it
+      if (idle_taken_held && link_valid && link_data !== IDLE_WORD) idle_held_before_data++;
+      idle_taken_held = 1'b0;
+      if (hold_valid && link_valid && link_ready && link_data === IDLE_WORD) begin
+        idle_held++;
+        idle_taken_held = 1'b1;
+      end
+
       if (link_valid && link_ready) receive(link_data);
-      idle_cycles = link_valid ? 0 : idle_cycles + 1;
+      idle_cycles = link_valid && link_data !== IDLE_WORD ? 0 : idle_cycles + 1;
       hold_valid = link_valid && !link_ready && rst_n && link_rst_n;
       hold_data = link_data;
     end
@@ -664,6 +736,18 @@
     end
     $display("%s: %0d frames matched, %0d link words, %0d active video cycles", test_name,
              frames_matched, words_received, active_cycles);
+    close_idle();
+    $display("%s: %0d idle words, %0d inside frames, %0d before a frame end, %0d between frames",
+             test_name, idle_words, idle_inside_frame, idle_before_frame_end, idle_between_frames);
+    $display("%s: %0d idle words held against link_ready, %0d of them with data behind", test_name,
+             idle_held, idle_held_before_data);
+    $display("%s: the idle word came first after %0d link resets and %0d core resets", test_name,
+             idle_after_link_reset, idle_after_core_reset);
+    if (test_name == "idle" && (idle_inside_frame == 0 || idle_before_frame_end == 0
+                                || idle_between_frames == 0 || idle_held_before_data == 0))
+      fail("the idle run missed a case");
+    if (test_name == "idle_reset" && (idle_after_link_reset < 2 || idle_after_core_reset < 2))
+      fail("the reset run checked too few resets");
     if (test_name == "workload")
       $display("FIGURE pixels_per_cycle %0.4f", real'(exact_pixels) / real'(active_cycles));
     if (!failed) $display("BENCH PASS");
