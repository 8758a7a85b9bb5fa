--- a/rtl/drain.v
+++ b/rtl/drain.v
@@ -184,12 +184,16 @@
 
     // A queued symbol is checked once in four cycles, so that a symbol left
     // waiting for more than 2^16 writes is still known to be overwritten.
+    // The age counts the writes offered since the symbol's first word, that
+    // word included. The word 1,536 words later overwrites it, so the first
+    // word is overwritten from an age of 1,537 (revision 2; revision 1 took
+    // 1,536, a ring's worth, which flagged a symbol that was still whole).
     wire [15:0]  queue_age = symbol_write_count - queue_first[queue_check];
     reg          queue_overwritten;
     reg  [1:0]   queue_checked;
 
     always @(posedge clk) begin
-        queue_overwritten <= (queue_age[15:11] != 5'd0 || queue_age[10:9] == 2'b11)
+        queue_overwritten <= (queue_age[15:11] != 5'd0 || (queue_age[10:9] == 2'b11 && queue_age[8:0] != 9'd0))
                            && !(queue_push && queue_write == queue_check);
         queue_checked     <= queue_check;
     end
@@ -250,8 +254,11 @@
     reg  [7:0]   burst_tag;
     reg  [15:0]  burst_number;
     reg          burst_bad;
+    // The next word to read is overwritten once the word 1,536 words later
+    // has been offered in an earlier cycle: an age of 1,537 or more. A write
+    // offered in the cycle of the read is held behind it (revision 2).
     wire [15:0]  burst_age = symbol_write_count - burst_number;
-    wire         burst_overwritten = burst_age[15:11] != 5'd0 || burst_age[10:9] == 2'b11;
+    wire         burst_overwritten = burst_age[15:11] != 5'd0 || (burst_age[10:9] == 2'b11 && burst_age[8:0] != 9'd0);
 
     assign burst_issue = send == SEND_SYMBOL && room;
     assign burst_end = burst_beat == {burst_size, 9'h1FF};
@@ -306,6 +313,14 @@
     // been read the next one is a stamp later, hence the borrow.
     wire [26:0]  window_age = latest_stamp + ~window_time[28:2] + {26'd0, window_read_needed};
 
+    // Once the current word has been read and holds the window's last
+    // sample, no word of the window is left unread, and the word after it
+    // is not the window's (revision 2; revision 1 checked it while the last
+    // beat waited for room).
+    wire [10:0]  window_left = window_last - window_index;
+    wire [2:0]   window_last_lane = {1'b0, window_time[1:0]} + {1'b0, window_left[1:0]};
+    wire         window_all_read = !window_read_needed && window_left[10:2] == 9'd0 && !window_last_lane[2];
+
     assign window_issue = window_state == W_ISSUE && (window_index[1:0] != 2'd0 || room);
     assign window_read = window_issue && window_read_needed;
 
@@ -353,7 +368,7 @@
         segment_ready <= stamp_valid && !segment_wait[26];
 
     always @(posedge clk)
-        window_overwritten <= stamp_valid && window_state != W_NONE && !window_issued
+        window_overwritten <= stamp_valid && window_state != W_NONE && !window_issued && !window_all_read
                            && !window_age[26] && window_age[25:9] != 17'd0;
 
     // word and overwrite flags
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -55,7 +55,8 @@
     localparam [11:0] ADDRESS_SCRATCH = 12'h00F;
     localparam [5:0]  CONTEXT_PAGE = 6'b000100;      // 0x100 to 0x13F
 
-    localparam [31:0] BLOCK_ID = 32'h47454301;
+    // Bits 7:0 give the revision: 0x01 is release 1.0, 0x02 its ECO 1.
+    localparam [31:0] BLOCK_ID = 32'h47454302;
 
     function [15:0] saturating_sum;
         input [15:0] count;
