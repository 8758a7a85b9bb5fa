diff -ruN a/rtl/drain.v b/rtl/drain.v
--- a/rtl/drain.v
+++ b/rtl/drain.v
@@ -158,6 +158,15 @@
         if (rng_wr_valid)
             latest_stamp <= rng_wr_stamp;
 
+    // The furthest stamp never moves back, so that a window flagged by a
+    // jump still finds the words written before a backward jump.
+    reg  [26:0]  furthest_stamp;
+    wire [26:0]  furthest_lead = rng_wr_stamp - furthest_stamp;
+
+    always @(posedge clk)
+        if (rng_wr_valid && (!stamp_valid || !furthest_lead[26]))
+            furthest_stamp <= rng_wr_stamp;
+
     // SYMBOL QUEUE
 
     reg  [2:0]   queue_macro [0:3];
@@ -186,8 +195,7 @@
     // waiting for more than 2^16 writes is still known to be overwritten.
     // The age counts the writes offered since the symbol's first word, that
     // word included. The word 1,536 words later overwrites it, so the first
-    // word is overwritten from an age of 1,537 (revision 2; revision 1 took
-    // 1,536, a ring's worth, which flagged a symbol that was still whole).
+    // word is overwritten from an age of 1,537.
     wire [15:0]  queue_age = symbol_write_count - queue_first[queue_check];
     reg          queue_overwritten;
     reg  [1:0]   queue_checked;
@@ -256,7 +264,7 @@
     reg          burst_bad;
     // The next word to read is overwritten once the word 1,536 words later
     // has been offered in an earlier cycle: an age of 1,537 or more. A write
-    // offered in the cycle of the read is held behind it (revision 2).
+    // offered in the cycle of the read is held behind it.
     wire [15:0]  burst_age = symbol_write_count - burst_number;
     wire         burst_overwritten = burst_age[15:11] != 5'd0 || (burst_age[10:9] == 2'b11 && burst_age[8:0] != 9'd0);
 
@@ -307,6 +315,7 @@
     wire         window_beat_first = window_index[10:2] == 9'd0;
     wire         window_read_needed = !window_have_word || window_time[1:0] == 2'd0;
     wire [26:0]  segment_wait = latest_stamp - segment_last[28:2];
+    wire [26:0]  segment_wait_furthest = furthest_stamp - segment_last[28:2];
 
     // Only the next unread ring word is checked, so that a word already
     // unpacked can be overwritten without harm. When the current word has
@@ -315,8 +324,7 @@
 
     // Once the current word has been read and holds the window's last
     // sample, no word of the window is left unread, and the word after it
-    // is not the window's (revision 2; revision 1 checked it while the last
-    // beat waited for room).
+    // is not the window's.
     wire [10:0]  window_left = window_last - window_index;
     wire [2:0]   window_last_lane = {1'b0, window_time[1:0]} + {1'b0, window_left[1:0]};
     wire         window_all_read = !window_read_needed && window_left[10:2] == 9'd0 && !window_last_lane[2];
@@ -364,8 +372,11 @@
         if (window_state == W_LAST || window_state == W_TAIL)
             segment_last <= window_time + {21'd0, segment_extent};
 
+    // A window taken after a backward jump waits for the newest write to
+    // reach its words again, so only a window flagged by a jump counts the
+    // words written before it.
     always @(posedge clk)
-        segment_ready <= stamp_valid && !segment_wait[26];
+        segment_ready <= stamp_valid && (!segment_wait[26] || (win_error && !segment_wait_furthest[26]));
 
     always @(posedge clk)
         window_overwritten <= stamp_valid && window_state != W_NONE && !window_issued && !window_all_read
diff -ruN a/rtl/glasseye_chn.v b/rtl/glasseye_chn.v
--- a/rtl/glasseye_chn.v
+++ b/rtl/glasseye_chn.v
@@ -253,6 +253,7 @@
         .dec_i        (dec_i),
         .dec_q        (dec_q),
         .dec_time     (dec_time),
+        .time_jump    (time_jump),
         .sym_en       (sym_en),
         .sym_start    (sym_start),
         .sym_size     (sym_size),
diff -ruN a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -55,8 +55,8 @@
     localparam [11:0] ADDRESS_SCRATCH = 12'h00F;
     localparam [5:0]  CONTEXT_PAGE = 6'b000100;      // 0x100 to 0x13F
 
-    // Bits 7:0 give the revision: 0x01 is release 1.0, 0x02 its ECO 1.
-    localparam [31:0] BLOCK_ID = 32'h47454302;
+    // Bits 7:0 give the revision.
+    localparam [31:0] BLOCK_ID = 32'h47454303;
 
     function [15:0] saturating_sum;
         input [15:0] count;
diff -ruN a/rtl/symbol_writer.v b/rtl/symbol_writer.v
--- a/rtl/symbol_writer.v
+++ b/rtl/symbol_writer.v
@@ -6,6 +6,7 @@
     input  signed [15:0] dec_i,
     input  signed [15:0] dec_q,
     input  [31:0]  dec_time,
+    input          time_jump,
     input          sym_en,
     input  [31:0]  sym_start,
     input          sym_size,
@@ -94,10 +95,24 @@
 
     // SAMPLE TIMING
 
+    // A counted jump is held until the next decimated sample, which then
+    // abandons a running symbol even when its time is still in step: the
+    // samples from before the jump may still be in the halfbands.
+    reg          jump_pending;
+
+    always @(posedge clk)
+        if (!rst_n)
+            jump_pending <= 1'b0;
+        else if (time_jump)
+            jump_pending <= 1'b1;
+        else if (sample_valid)
+            jump_pending <= 1'b0;
+
     wire         live = sample_valid && sample_live && sym_en && enable_seen;
-    wire         accept = live && ((armed && sample_at_start) || (state == RUN && sample_in_step));
+    wire         in_step = sample_in_step && !jump_pending;
+    wire         accept = live && ((armed && sample_at_start) || (state == RUN && in_step));
     wire         late = live && armed && sample_past_start;
-    wire         abandon = live && state == RUN && !sample_in_step;
+    wire         abandon = live && state == RUN && !in_step;
     wire         body_sample = accept && !sample_in_cp;
     wire         word_full = body_sample && sample_lane == 2'd3;
     wire         symbol_end = body_sample && sample_body_last;
