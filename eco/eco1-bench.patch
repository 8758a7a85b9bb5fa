--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=cfg_reset",
       "+test=late_window",
       "+test=overrun",
-      "+test=time_jump"
+      "+test=time_jump",
+      "+test=ring_edge"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/glasseye_chn_model.sv
+++ b/tb/glasseye_chn_model.sv
@@ -10,6 +10,11 @@
   localparam int RELOCK = 192;                     // bus samples an event may leave the NCO unlocked
   localparam int LATE_AGE = 1792;                  // decimated samples
   localparam int HISTORY = 65536;                  // decimated samples kept by the model
+  localparam int SYMBOL_RING_WORDS = 1536;
+  localparam int RANGING_RING_WORDS = 512;
+  localparam int RING_WRITE_CYCLES = 40;           // clk cycles from taking the completing bus sample to the ring write
+  localparam int WORD_HISTORY = 16384;             // symbol ring writes kept by the model
+  localparam int NO_CYCLE = -(1 << 30);
 
   // REGISTER MAP
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -28,7 +33,7 @@
   localparam bit [11:0] ADDR_SCRATCH = 12'h00F;
   localparam bit [11:0] ADDR_CONTEXT = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h4745_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4745_4302;
   localparam bit [31:0] SYM_CONFIG_MASK = 32'h07FF_0001;
 
   // STATUS bits
@@ -49,7 +54,7 @@
   localparam int COUNT_WIN_DONE = 3;
   localparam int COUNT_WIN_ERRORS = 4;
 
-  // error expectations of a unit
+  // error expectations of a unit, where ERROR_EITHER leaves the outcome to the overwrite rule
   localparam int ERROR_NEVER = 0;
   localparam int ERROR_ALWAYS = 1;
   localparam int ERROR_EITHER = 2;
@@ -180,7 +185,11 @@
     bit [31:0] body[$];
     int first_centre, last_centre;
     bit [31:0] body_time;
-    int expect_error = ERROR_NEVER;
+    int first_word;                // symbol ring writes since reset before this symbol's first word
+    int drift_at_start;
+    int read_after[$];             // per beat, the cycles that bound the read of its word
+    int read_before[$];
+    int expect_error = ERROR_EITHER;
   endclass
 
   class window_unit;
@@ -195,9 +204,11 @@
     int accept_age;                // bus time units past the opening at acceptance
     bit late_certain;
     window_state_t state = WINDOW_PENDING;
-    int expect_error = ERROR_NEVER;
+    int expect_error = ERROR_EITHER;
     bit jump_error;
     int beats_seen;
+    int read_after[$];
+    int read_before[$];
   endclass
 
   // MODEL
@@ -238,6 +249,7 @@
     bit [31:0] history_iq[HISTORY];
     int history_centre[HISTORY];
     bit history_valid[HISTORY];
+    int history_cycle[HISTORY];    // cycle in which the completing bus sample was taken
     bit have_decimated;
     bit [31:0] newest;
 
@@ -255,6 +267,15 @@
     int symbols_dropped;
     bit head_sending;              // the front symbol's burst is on the port
 
+    // symbol ring writes
+    int sample_cycle;
+    int writer_words;
+    int writer_drift;              // words that may or may not have been written
+    int write_begin_words;
+    int word_cycle[WORD_HISTORY];
+    int open_units;                // the rule cannot order a read and its replacement
+    int either_units;              // nor can the test
+
     // ranging
     window_unit windows[$];
 
@@ -270,6 +291,7 @@
         history_time[k] = 0;
         history_iq[k] = 0;
         history_centre[k] = 0;
+        history_cycle[k] = NO_CYCLE;
       end
       for (int n = 0; n < 64; n++) begin
         context_table[n] = 0;
@@ -304,6 +326,8 @@
       open_symbol = null;
       pending_context = 0;
       head_sending = 0;
+      writer_words = 0;
+      writer_drift = 0;
     endfunction
 
     function void count(int which);
@@ -367,9 +391,10 @@
 
     // BUS
 
-    function void bus_sample(bit [31:0] t, bit [15:0] i, bit [15:0] q, bit in_reset);
+    function void bus_sample(bit [31:0] t, bit [15:0] i, bit [15:0] q, bit in_reset, int taken_cycle);
       bit [31:0] mixed, y1, y2, y3, t1, t2, t3;
       bus_index++;
+      sample_cycle = taken_cycle;
       if (!in_reset) begin
         if (have_prev && t != prev_time + 1) jump();
         have_prev = 1;
@@ -393,7 +418,6 @@
         if (windows[k].beats - windows[k].beats_seen <= 8
             && signed_diff(newest, windows[k].opening + 32'(8 * (windows[k].length - 1))) >= 0)
           fail($sformatf("plan: window %0d is within eight beats of its end at a jump", windows[k].tag));
-        windows[k].expect_error = ERROR_ALWAYS;
         windows[k].jump_error = 1;
       end
     endfunction
@@ -405,6 +429,7 @@
       history_iq[slot] = iq;
       history_centre[slot] = centre;
       history_valid[slot] = 1;
+      history_cycle[slot] = sample_cycle;
       newest = t;
       have_decimated = 1;
       if (!in_reset) writer_sample(t, iq, centre);
@@ -432,6 +457,7 @@
       end else if (writer == WRITER_RUN && !continuous) begin
         writer = WRITER_STOPPED;
         sticky[STATUS_SYM_ABANDONED] = 1;
+        if (open_symbol != null && open_symbol.body.size() % 4 != 0) writer_drift++;
         open_symbol = null;
       end
       if (writer != WRITER_RUN) return;
@@ -445,9 +471,15 @@
         if (open_symbol.body.size() == 0) begin
           open_symbol.first_centre = centre;
           open_symbol.body_time = t;
+          open_symbol.first_word = writer_words;
+          open_symbol.drift_at_start = writer_drift;
         end
         open_symbol.body.push_back(iq);
         open_symbol.last_centre = centre;
+        if (open_symbol.body.size() % 4 == 0) begin
+          word_cycle[writer_words % WORD_HISTORY] = sample_cycle;
+          writer_words++;
+        end
       end
       sym_position++;
       if (sym_position == armed_size + armed_cp) begin
@@ -480,9 +512,15 @@
         fail($sformatf("plan: SYM_START %08h is too close to the stream (newest %08h) when SYM_EN rises", armed_start, newest));
     endfunction
 
+    // The writer stops somewhere between the request and the acknowledge, so
+    // the words completed in between, and a part word, may not be written.
     function void writer_disable();
       if (writer == WRITER_RUN && last_completion_index >= write_begin_index - 256)
         fail("plan: a symbol completes while SYM_EN is being cleared");
+      if (writer == WRITER_RUN) begin
+        writer_drift += writer_words - write_begin_words;
+        if (open_symbol != null && open_symbol.body.size() % 4 != 0) writer_drift++;
+      end
       writer = WRITER_IDLE;
       open_symbol = null;
     endfunction
@@ -501,6 +539,7 @@
     function void write_begin(bit [11:0] addr, bit [31:0] data);
       write_begin_index = bus_index;
       write_begin_newest = newest;
+      write_begin_words = writer_words;
       if (addr == ADDR_NCO_FREQ || addr == ADDR_NCO_PHASE) nco_range = add_dirty(bus_index, 32'h7fff_ffff);
       if (addr >= ADDR_CONTEXT && addr < ADDR_CONTEXT + 64) begin
         pending_context = 1;
@@ -677,11 +716,105 @@
       return s.body.size() == s.size && span_specified(s.first_centre, s.last_centre);
     endfunction
 
+    // OVERWRITES
+    // A unit's word is overwritten when its replacement, one ring later, is
+    // written before the word is read. Both are known only to a span of
+    // cycles, so the outcome is open where the spans overlap. A write that
+    // meets the read in the same cycle waits behind it.
+
+    function int order(int write_lo, int write_hi, int read_lo, int read_hi);
+      if (write_hi < read_lo) return ERROR_ALWAYS;
+      if (write_lo > read_hi) return ERROR_NEVER;
+      return ERROR_EITHER;
+    endfunction
+
+    function int symbol_rule(symbol_unit s);
+      int verdict, replacement, outcome, drift;
+      verdict = ERROR_NEVER;
+      drift = writer_drift - s.drift_at_start;
+      if (drift > 0 && writer_words > s.first_word + SYMBOL_RING_WORDS - drift)
+        fail($sformatf("plan: symbol %0d meets the ring's wrap after a SYM_EN change or abandoned part word left its position open", s.number));
+      foreach (s.read_after[k]) begin
+        replacement = s.first_word + k + SYMBOL_RING_WORDS;
+        if (replacement >= writer_words) break;
+        if (writer_words - replacement > WORD_HISTORY) begin
+          fail($sformatf("plan: symbol %0d is read more than %0d ring writes after its replacement", s.number, WORD_HISTORY));
+          break;
+        end
+        outcome = order(word_cycle[replacement % WORD_HISTORY], word_cycle[replacement % WORD_HISTORY] + RING_WRITE_CYCLES,
+                        s.read_after[k], s.read_before[k]);
+        if (outcome == ERROR_ALWAYS) return ERROR_ALWAYS;
+        if (outcome == ERROR_EITHER) verdict = ERROR_EITHER;
+      end
+      return verdict;
+    endfunction
+
+    // A window reads every ring word that holds one of its samples, first at the beat with the word's first sample.
+    function int window_rule(window_unit w);
+      bit [31:0] word_time, replacement;
+      bit [26:0] first_word, last_word;
+      int verdict, outcome, beat, slot, write_lo;
+      verdict = ERROR_NEVER;
+      first_word = w.opening[31:5];
+      last_word = 27'((w.opening + 32'(8 * (w.length - 1))) >> 5);
+      for (int j = 0; j <= int'(last_word - first_word); j++) begin
+        word_time = {first_word + 27'(j), 5'd0};
+        beat = j == 0 ? 0 : signed_diff(word_time, w.opening) / 32;
+        if (beat >= w.read_after.size()) break;
+        replacement = word_time + 32'(32 * RANGING_RING_WORDS + 24);
+        slot = int'(replacement[18:3]);
+        if (!history_valid[slot] || signed_diff(history_time[slot], replacement) < 0) continue;
+        // a later sample in the slot means the replacement came long before
+        write_lo = history_time[slot] == replacement ? history_cycle[slot] : NO_CYCLE;
+        outcome = order(write_lo, history_cycle[slot] + RING_WRITE_CYCLES, w.read_after[beat], w.read_before[beat]);
+        if (outcome == ERROR_ALWAYS) return ERROR_ALWAYS;
+        if (outcome == ERROR_EITHER) verdict = ERROR_EITHER;
+      end
+      return verdict;
+    endfunction
+
+    function string with_error(int expectation);
+      if (expectation == ERROR_ALWAYS) return "with";
+      return "without";
+    endfunction
+
+    // A test's own expectation narrows an open outcome and must agree with a certain one.
+    function int settle(string unit, int rule, int hand);
+      int result;
+      result = rule;
+      if (rule == ERROR_EITHER) result = hand;
+      else if (hand != ERROR_EITHER && hand != rule)
+        fail($sformatf("plan: the test expects %s %s fft_error, the overwrite rule %s", unit, with_error(hand), with_error(rule)));
+      if (rule == ERROR_EITHER) open_units++;
+      if (result == ERROR_EITHER) either_units++;
+      return result;
+    endfunction
+
+    function int symbol_expectation(symbol_unit s);
+      return settle($sformatf("symbol %0d", s.number), symbol_rule(s), s.expect_error);
+    endfunction
+
+    function int window_expectation(window_unit w);
+      if (w.jump_error) return ERROR_ALWAYS;
+      return settle($sformatf("window %0d", w.tag), window_rule(w), w.expect_error);
+    endfunction
+
     // PLANNING HELPERS
 
     function int windows_outstanding();
       return windows.size();
     endfunction
+
+    // Newest ranging ring word whose lane-3 sample is in, as time bits 31:5.
+    function bit [26:0] newest_ranging_word();
+      return newest[4:3] == 2'd3 ? newest[31:5] : newest[31:5] - 27'd1;
+    endfunction
+
+    function window_unit window_by_tag(bit [7:0] tag);
+      foreach (windows[k]) if (windows[k].tag == tag && windows[k].state != WINDOW_LATE) return windows[k];
+      fail($sformatf("plan: window %0d is not queued", tag));
+      return null;
+    endfunction
   endclass
 
 endpackage
--- a/tb/glasseye_chn_tb.sv
+++ b/tb/glasseye_chn_tb.sv
@@ -130,6 +130,7 @@
   int ready_pct = 50;
   int ready_run = 0;
   int ready_low_max = 200;
+  int ready_limit = -1;            // fft_ready falls once this many beats have been taken since reset
 
   // DESCRIPTOR DRIVER
   bit [63:0] desc_queue[$];
@@ -159,6 +160,8 @@
   int beats_seen = 0;
   int open_symbol_beats = 0;
   int bursts_gapless = 0;
+  int port_beats = 0;              // since reset
+  int accept_cycle[4];             // of the last four beats
 
   // register port state
   int rng_on_cycle = -1;
@@ -242,17 +245,22 @@
     return beat[32 * k +: 32];
   endfunction
 
+  // A beat's word is read after the beat four places ahead has been taken and before the beat itself is.
   function automatic void take_beat();
+    int read_after;
     beats_seen++;
     if (restart_pending) begin
       if (!fft_first) fail("the first beat after reset lacks fft_first");
       restart_pending = 1'b0;
     end
-    if (fft_kind == 1'b0) symbol_beat();
-    else window_beat();
+    read_after = port_beats >= 4 ? accept_cycle[port_beats % 4] : NO_CYCLE;
+    accept_cycle[port_beats % 4] = cycle;
+    port_beats++;
+    if (fft_kind == 1'b0) symbol_beat(read_after);
+    else window_beat(read_after);
   endfunction
 
-  function automatic void symbol_beat();
+  function automatic void symbol_beat(int read_after);
     if (win_open && (win_beats.size() % 64) != 0) fail($sformatf("symbol beat inside a segment of window %0d", win_expect.tag));
     if (fft_first) begin
       if (sym_open) fail("fft_first inside an open symbol burst");
@@ -275,6 +283,8 @@
       if (fft_tag !== sym_expect.tag) fail($sformatf("symbol tag changes to %0d within a burst", fft_tag));
     end
     sym_beats.push_back(fft_data);
+    sym_expect.read_after.push_back(read_after);
+    sym_expect.read_before.push_back(cycle);
     open_symbol_beats = sym_beats.size();
     if (fft_last) finish_symbol();
     else if (sym_beats.size() >= sym_expect.size / 4) fail($sformatf("symbol %0d has no fft_last on beat %0d", sym_expect.number, sym_beats.size()));
@@ -282,7 +292,7 @@
 
   function automatic void finish_symbol();
     symbol_unit s;
-    int beats;
+    int beats, expected;
     s = sym_expect;
     sym_open = 1'b0;
     beats = s.size / 4;
@@ -291,13 +301,14 @@
       fail($sformatf("symbol %0d took %0d cycles for %0d beats", s.number, cycle - sym_first_cycle + 1, sym_beats.size()));
     if (gapless_required && cycle - sym_first_cycle + 1 == sym_beats.size()) bursts_gapless++;
     if (model.symbols.size() == 0 || model.symbols[0] != s) return;
+    expected = model.symbol_expectation(s);
     if (fft_error) begin
       symbol_errors++;
-      if (s.expect_error == ERROR_NEVER) fail($sformatf("symbol %0d arrives with fft_error", s.number));
+      if (expected == ERROR_NEVER) fail($sformatf("symbol %0d arrives with fft_error", s.number));
       model.symbol_done(1'b1);
       return;
     end
-    if (s.expect_error == ERROR_ALWAYS) fail($sformatf("symbol %0d arrives without the expected fft_error", s.number));
+    if (expected == ERROR_ALWAYS) fail($sformatf("symbol %0d arrives without the expected fft_error", s.number));
     if (!model.symbol_specified(s)) fail($sformatf("plan: symbol %0d contains samples that are not specified", s.number));
     for (int b = 0; b < beats && b < sym_beats.size(); b++)
       for (int k = 0; k < 4; k++)
@@ -314,7 +325,7 @@
     model.symbol_done(1'b0);
   endfunction
 
-  function automatic void window_beat();
+  function automatic void window_beat(int read_after);
     if (sym_open) fail($sformatf("window beat inside the burst of symbol %0d", sym_expect.number));
     if (fft_first) begin
       if (win_open) fail($sformatf("window %0d opens inside window %0d", fft_tag, win_expect.tag));
@@ -337,6 +348,8 @@
     end
     win_beats.push_back(fft_data);
     win_expect.beats_seen = win_beats.size();
+    win_expect.read_after.push_back(read_after);
+    win_expect.read_before.push_back(cycle);
     if (fft_last) finish_window();
     else if (win_beats.size() >= win_expect.beats) fail($sformatf("window %0d has no fft_last on beat %0d", win_expect.tag, win_beats.size()));
   endfunction
@@ -346,17 +359,19 @@
     bit [31:0] value, got;
     bit matched, ok;
     string why;
+    int expected;
     w = win_expect;
     win_open = 1'b0;
     if (win_beats.size() != w.beats) fail($sformatf("window %0d has %0d beats, expected %0d", w.tag, win_beats.size(), w.beats));
     if (model.windows.size() == 0 || model.windows[0] != w) return;
+    expected = model.window_expectation(w);
     if (fft_error) begin
       window_errors++;
-      if (w.expect_error == ERROR_NEVER) fail($sformatf("window %0d arrives with fft_error", w.tag));
+      if (expected == ERROR_NEVER) fail($sformatf("window %0d arrives with fft_error", w.tag));
       model.window_done(w, 1'b1);
       return;
     end
-    if (w.expect_error == ERROR_ALWAYS) fail($sformatf("window %0d arrives without the expected fft_error", w.tag));
+    if (expected == ERROR_ALWAYS) fail($sformatf("window %0d arrives without the expected fft_error", w.tag));
     matched = 1'b0;
     why = "";
     for (int c = 0; c < w.entry.size() && !matched; c++) begin
@@ -425,6 +440,7 @@
       core_reset_since = $realtime;
       core_reset_cycle = cycle;
       restart_pending = 1'b1;
+      port_beats = 0;
       model.core_reset_enter();
       sym_open = 1'b0;
       win_open = 1'b0;
@@ -502,7 +518,7 @@
       next_time = bus_time;
       bus_time = bus_time + 32'(bus_step);
       make_sample(next_time, next_i, next_q);
-      model.bus_sample(next_time, next_i, next_q, core_reset);
+      model.bus_sample(next_time, next_i, next_q, core_reset, cycle + 1);
       bus_samples++;
       if (span_on) span_samples++;
       if (bus_budget > 0) begin
@@ -527,6 +543,7 @@
         ready_run--;
       end
     endcase
+    if (ready_limit >= 0 && port_beats >= ready_limit) next_ready = 1'b0;
 
     next_desc_valid = desc_queue.size() > 0;
     next_desc_data = next_desc_valid ? desc_queue[0] : {rand32(), rand32()};
@@ -783,6 +800,10 @@
     return t & ~32'd7;
   endfunction
 
+  function automatic bit [31:0] align32(bit [31:0] t);
+    return t & ~32'd31;
+  endfunction
+
   // First decimated time that the halfband rule skips when the bus goes from `jump_from` to jump_from + gap.
   function automatic bit [31:0] skipped_time(bit [31:0] jump_from, int gap);
     halfband stage[3];
@@ -826,6 +847,55 @@
     @(posedge clk);
   endtask
 
+  // Stop a steady bus once decimated sample t is complete and before the next
+  // one is, then give the ring writes time to land.
+  task automatic stop_bus_after(bit [31:0] t);
+    bit [31:0] last;
+    last = t + 32'(SETTLE);
+    if (!bus_on || fill_step != fill_period || fill_random_pct != 0 || bus_step != 1 || jump_pending || signed_diff(last, bus_time) < 0)
+      fail($sformatf("plan: the bus cannot stop after decimated sample %08h", t));
+    else begin
+      while (signed_diff(last, bus_time) > 64) @(posedge clk);
+      bus_budget = signed_diff(last, bus_time) + 1;
+      while (bus_on) @(posedge clk);
+    end
+    wait_cycles(RING_WRITE_CYCLES + 40);
+    if (model.newest != t) fail($sformatf("plan: the bus stopped with decimated sample %08h the newest, not %08h", model.newest, t));
+  endtask
+
+  // Raise fft_ready for exactly `count` more beats.
+  task automatic pass_beats(int count);
+    int target, start;
+    target = port_beats + count;
+    start = cycle;
+    ready_limit = target;
+    ready_mode = READY_HIGH;
+    while (port_beats < target && cycle < start + 4 * count + 2000) @(posedge clk);
+    if (port_beats != target) fail($sformatf("plan: %0d of %0d beats passed", count - (target - port_beats), count));
+    ready_mode = READY_LOW;
+    ready_limit = -1;
+  endtask
+
+  function automatic bit at_port(bit kind, bit [7:0] tag, bit first);
+    return fft_valid === 1'b1 && fft_kind === kind && fft_tag === tag && fft_first === first;
+  endfunction
+
+  task automatic wait_port(bit kind, bit [7:0] tag, int limit);
+    int start;
+    start = cycle;
+    do begin
+      @(posedge clk);
+      #0.1;
+    end while (!at_port(kind, tag, 1'b1) && cycle < start + limit);
+    if (!at_port(kind, tag, 1'b1)) fail($sformatf("plan: %s %0d does not reach the port", kind ? "window" : "symbol", tag));
+  endtask
+
+  task automatic wait_accepted(bit [7:0] tag);
+    while (desc_queue.size() > 0) @(posedge clk);
+    @(posedge clk);
+    void'(model.window_by_tag(tag));
+  endtask
+
   task automatic set_nco(bit [31:0] freq, bit [31:0] phase);
     reg_write(ADDR_NCO_FREQ, freq);
     reg_write(ADDR_NCO_PHASE, phase);
@@ -967,6 +1037,7 @@
     if (windows_checked < min_windows) fail($sformatf("only %0d windows were checked, the test needs %0d", windows_checked, min_windows));
     $display("%s: %0d symbols and %0d windows checked, %0d symbols and %0d windows with fft_error, %0d beats, %0d bus samples, %0d register accesses",
              test_name, symbols_checked, windows_checked, symbol_errors, window_errors, beats_seen, bus_samples, accesses);
+    $display("%s: the overwrite rule leaves %0d units open, %0d of them to either outcome", test_name, model.open_units, model.either_units);
     wait_cycles(10);
     if (fail_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
@@ -990,7 +1061,7 @@
     if (!(selected("workload") || selected("burst") || selected("ready_random") || selected("long_windows")
           || selected("advance") || selected("registers") || selected("core_reset") || selected("cfg_reset")
           || selected("late_window") || selected("overrun") || selected("time_jump") || selected("dropped")
-          || selected("ready_hold") || selected("jumps") || selected("reset_seed"))) begin
+          || selected("ready_hold") || selected("jumps") || selected("reset_seed") || selected("ring_edge"))) begin
       fail($sformatf("no test named %s", test_name));
       $finish;
     end
@@ -1011,6 +1082,7 @@
   initial if (selected("ready_hold")) test_ready_hold();
   initial if (selected("jumps")) test_jumps();
   initial if (selected("reset_seed")) test_reset_seed();
+  initial if (selected("ring_edge")) test_ring_edge();
 
   // The cycle watchdog needs a running clock; this one does not.
   initial begin
--- a/tb/glasseye_chn_tests.svh
+++ b/tb/glasseye_chn_tests.svh
@@ -542,17 +542,20 @@
   while (model.symbols_completed < 4) @(posedge clk);
   for (int k = 0; k < 3; k++) model.symbols[k].expect_error = ERROR_ALWAYS;
 
-  // Symbol 3 is read once a ring's worth of words has been written since its first word, so it may carry fft_error.
-  model.symbols[3].expect_error = ERROR_EITHER;
+  // The writer stops at symbol 3's first word + 1,535, a ring's worth that
+  // leaves every one of its words in place.
+  model.symbols[3].expect_error = ERROR_NEVER;
   while (model.symbols_completed < 6) @(posedge clk);
   wait_symbol_safe();
   set_ctrl(1'b0, 1'b0);
   if (model.symbols_dropped != 1 || model.symbols.size() != 5)
     fail($sformatf("plan: %0d symbols dropped and %0d waiting, expected 1 and 5", model.symbols_dropped, model.symbols.size()));
+  else if (model.writer_words != model.symbols[3].first_word + SYMBOL_RING_WORDS)
+    fail($sformatf("plan: the writer stops after %0d words, symbol 3 starts at word %0d", model.writer_words, model.symbols[3].first_word));
 
   ready_mode = READY_HIGH;
   wait_symbols_done(5000);
-  if (symbol_errors < 3 || symbol_errors > 4) fail($sformatf("%0d symbols arrived with fft_error, expected 3 or 4", symbol_errors));
+  if (symbol_errors != 3) fail($sformatf("%0d symbols arrived with fft_error, expected 3", symbol_errors));
   finish_test(1, 0);
 endtask
 
@@ -760,3 +763,114 @@
   check_after_reset(0);
   finish_test(0, 10);
 endtask
+
+// RING BOUNDARIES
+// fft_ready stays low while the bus stops on chosen ring words, and the units
+// behind the one on the port are read only once the bus has stopped, so each
+// lies exactly on one side of its ring's wrap.
+task automatic test_ring_edge();
+  bit [31:0] clean_from, start, opening;
+  bit [26:0] last_word;
+  bit [7:0] tag, clean_tag, flagged_tag;
+  window_unit w;
+  watchdog = 95000;
+  power_up();
+  set_nco(32'h2C4E_6A89, 32'h0F00_0000);
+  set_context(1, 2222, 0);
+  set_context(2, -3333, 0);
+  start_bus(32'h5A5A_0000, 1, 1);
+  wait_clean(clean_from);
+  start = align32(clean_from + 32'd256);
+  configure_symbols(start, 1'b0, 0);
+  ready_mode = READY_LOW;
+  set_ctrl(1'b1, 1'b1);
+
+  // SYMBOL 0 WHOLE
+  // A window holds the port, so symbols 0 to 2 wait in the symbol queue.
+  opening = start + 32'd8 * (2048 - 200);
+  tag = queue_window(opening, 16, 1);
+  wait_port(1'b1, tag, 20000);
+  if (model.symbols_completed > 0) fail($sformatf("plan: window %0d reaches the port after symbol 0 completes", tag));
+  // With fft_ready low the rule sees no bound on these reads, but the queue
+  // takes the window's four words within cycles, long before the ring wraps
+  // onto them.
+  if (signed_diff({opening[31:5] + 27'(RANGING_RING_WORDS), 5'd24}, model.newest) < 4000)
+    fail($sformatf("plan: window %0d reaches the port too close to the ring's wrap", tag));
+  w = model.window_by_tag(tag);
+  if (w != null) w.expect_error = ERROR_NEVER;
+  stop_bus_after(start + 32'd8 * (3 * 2048 - 1));
+  if (model.symbols.size() != 3 || model.head_sending || model.symbols[0].first_word != 0
+      || model.writer_words != SYMBOL_RING_WORDS)
+    fail($sformatf("plan: %0d symbols wait and the writer is at word %0d", model.symbols.size(), model.writer_words));
+  else model.symbols[0].expect_error = ERROR_NEVER;
+  if (!at_port(1'b1, tag, 1'b1)) fail($sformatf("plan: window %0d is not waiting on the port", tag));
+
+  // The first window and symbol 0 pass. A second window takes the port ahead
+  // of symbol 1 and fills the queue before the bus restarts. Its 17 samples
+  // start in lane 1, so the last beat needs no further word and waits for
+  // room while the ring wraps past the word after the window.
+  pass_beats(4 + 1);
+  opening = align32(model.newest) - 32'd8 * 32 + 32'd8;
+  last_word = 27'((opening + 32'd8 * 16) >> 5);
+  tag = queue_window(opening, 17, 2);
+  wait_accepted(tag);
+  pass_beats(511);
+  wait_port(1'b1, tag, 200);
+  w = model.window_by_tag(tag);
+  if (w != null) w.expect_error = ERROR_NEVER;
+  wait_cycles(100);
+
+  // SYMBOL 1 ONE WORD PAST THE RING
+  // Its first word goes, and symbol 2, 512 words later, stays whole.
+  bus_on = 1'b1;
+  stop_bus_after(start + 32'd8 * (4 * 2048 + 3));
+  if (model.symbols.size() != 3 || model.symbols[0].number != 1
+      || model.writer_words != model.symbols[0].first_word + SYMBOL_RING_WORDS + 1)
+    fail($sformatf("plan: symbol %0d is first of %0d and the writer is at word %0d", model.symbols.size() > 0 ? model.symbols[0].number : -1,
+                   model.symbols.size(), model.writer_words));
+  else begin
+    model.symbols[0].expect_error = ERROR_ALWAYS;
+    model.symbols[1].expect_error = ERROR_NEVER;
+  end
+  if (!at_port(1'b1, tag, 1'b1) || int'(model.newest_ranging_word() - last_word) < RANGING_RING_WORDS + 1)
+    fail($sformatf("plan: window %0d is not waiting on the port with the word after it overwritten", tag));
+
+  // RANGING WORD X + 511
+  // The window opens 1,600 samples back, short of late at the head, and waits
+  // behind symbol 2's burst.
+  pass_beats(5 + 512 + 1);
+  opening = align32(model.newest) - 32'd8 * 1600;
+  clean_tag = queue_window(opening, 16, 1);
+  wait_accepted(clean_tag);
+  pass_beats(99);
+  bus_on = 1'b1;
+  stop_bus_after(opening + 32'd8 * (4 * (RANGING_RING_WORDS - 1) + 3));
+  w = model.window_by_tag(clean_tag);
+  if (model.newest_ranging_word() != opening[31:5] + 27'(RANGING_RING_WORDS - 1) || w == null || w.beats_seen != 0
+      || !at_port(1'b0, 8'd2, 1'b0))
+    fail($sformatf("plan: window %0d is not unread behind symbol 2 with the ring one word short of its wrap", clean_tag));
+  else w.expect_error = ERROR_NEVER;
+
+  // RANGING WORD X + 512
+  pass_beats(412 + 4 + 1);
+  opening = align32(model.newest) - 32'd8 * 1600;
+  flagged_tag = queue_window(opening, 16, 2);
+  wait_accepted(flagged_tag);
+  bus_on = 1'b1;
+  stop_bus_after(opening + 32'd8 * (4 * RANGING_RING_WORDS + 3));
+  w = model.window_by_tag(flagged_tag);
+  if (model.newest_ranging_word() != opening[31:5] + 27'(RANGING_RING_WORDS) || w == null || w.beats_seen != 0
+      || !at_port(1'b0, 8'd3, 1'b0))
+    fail($sformatf("plan: window %0d is not unread behind symbol 3 with the ring at its first word's replacement", flagged_tag));
+  else w.expect_error = ERROR_ALWAYS;
+
+  ready_mode = READY_HIGH;
+  wait_windows_done(3000);
+  if (symbol_errors != 1 || window_errors != 1)
+    fail($sformatf("%0d symbols and %0d windows arrived with fft_error, expected symbol 1 and window %0d", symbol_errors,
+                   window_errors, flagged_tag));
+  if (model.open_units != 2)
+    fail($sformatf("plan: the overwrite rule leaves %0d units open, expected the two windows held on the port", model.open_units));
+  bus_on = 1'b1;
+  finish_test(3, 3);
+endtask
