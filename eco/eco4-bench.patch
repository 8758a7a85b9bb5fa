diff -ruN a/tb/glasseye_chn_model.sv b/tb/glasseye_chn_model.sv
--- a/tb/glasseye_chn_model.sv
+++ b/tb/glasseye_chn_model.sv
@@ -14,6 +14,9 @@
   localparam int RANGING_RING_WORDS = 512;
   localparam int RING_WRITE_CYCLES = 40;           // clk cycles from taking the completing bus sample to the ring write
   localparam int WORD_HISTORY = 16384;             // symbol ring writes kept by the model
+  localparam int WRITER_LAG = 48;                  // bus samples by which the symbol writer may trail the model
+  localparam int JUMP_WORDS = 6;                   // symbol ring words a jump leaves open
+  localparam int RETREAT_CYCLES = 96;              // clk cycles the ranging stamp may trail a backward step
   localparam int NO_CYCLE = -(1 << 30);
 
   // REGISTER MAP
@@ -33,7 +36,7 @@
   localparam bit [11:0] ADDR_SCRATCH = 12'h00F;
   localparam bit [11:0] ADDR_CONTEXT = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h4745_4302;
+  localparam bit [31:0] ID_VALUE = 32'h4745_4303;
   localparam bit [31:0] SYM_CONFIG_MASK = 32'h07FF_0001;
 
   // STATUS bits
@@ -190,6 +193,7 @@
     int read_after[$];             // per beat, the cycles that bound the read of its word
     int read_before[$];
     int expect_error = ERROR_EITHER;
+    bit optional;                  // a jump may abandon it instead
   endclass
 
   class window_unit;
@@ -237,6 +241,7 @@
     bit have_prev;
     bit [31:0] prev_time;
     int jump_events;               // every jump since the start, never cleared
+    int jump_index;                // bus sample of the latest jump
     int dirty_lo[$];
     int dirty_hi[$];
     int max_checked_centre;
@@ -252,6 +257,9 @@
     int history_cycle[HISTORY];    // cycle in which the completing bus sample was taken
     bit have_decimated;
     bit [31:0] newest;
+    bit have_furthest;
+    bit [31:0] furthest;           // latest decimated time since the start
+    int retreat_cycle;             // when the decimated time last stepped back
 
     // symbol writer
     writer_state_t writer;
@@ -266,6 +274,8 @@
     int symbols_completed;
     int symbols_dropped;
     bit head_sending;              // the front symbol's burst is on the port
+    bit writer_grace;              // the open symbol may still complete after a jump
+    int uncertain_done;            // SYM_DONE counts of optional symbols
 
     // symbol ring writes
     int sample_cycle;
@@ -298,6 +308,8 @@
         context_known[n] = 0;
       end
       bus_index = 0;
+      jump_index = -(1 << 30);
+      retreat_cycle = NO_CYCLE;
       max_checked_centre = -(1 << 30);
       last_completion_index = -(1 << 30);
       reset_registers();
@@ -326,6 +338,8 @@
       open_symbol = null;
       pending_context = 0;
       head_sending = 0;
+      writer_grace = 0;
+      uncertain_done = 0;
       writer_words = 0;
       writer_drift = 0;
     endfunction
@@ -410,6 +424,7 @@
 
     function void jump();
       jump_events++;
+      jump_index = bus_index;
       count(COUNT_TIME_JUMPS);
       sticky[STATUS_TIME_JUMP] = 1;
       void'(add_dirty(bus_index, bus_index + RELOCK));
@@ -420,6 +435,7 @@
           fail($sformatf("plan: window %0d is within eight beats of its end at a jump", windows[k].tag));
         windows[k].jump_error = 1;
       end
+      if (writer == WRITER_RUN) writer_jump();
     endfunction
 
     function void decimated(bit [31:0] t, bit [31:0] iq, int centre, bit in_reset);
@@ -430,6 +446,9 @@
       history_centre[slot] = centre;
       history_valid[slot] = 1;
       history_cycle[slot] = sample_cycle;
+      if (have_decimated && signed_diff(t, newest) < 0) retreat_cycle = sample_cycle;
+      if (!have_furthest || signed_diff(t, furthest) > 0) furthest = t;
+      have_furthest = 1;
       newest = t;
       have_decimated = 1;
       if (!in_reset) writer_sample(t, iq, centre);
@@ -456,6 +475,7 @@
         end
       end else if (writer == WRITER_RUN && !continuous) begin
         writer = WRITER_STOPPED;
+        writer_grace = 0;
         sticky[STATUS_SYM_ABANDONED] = 1;
         if (open_symbol != null && open_symbol.body.size() % 4 != 0) writer_drift++;
         open_symbol = null;
@@ -492,12 +512,45 @@
           count(COUNT_SYM_ERRORS);
           sticky[STATUS_SYM_DROPPED] = 1;
           symbols_dropped++;
-        end else symbols.push_back(open_symbol);
+        end else begin
+          if (writer_grace) begin
+            open_symbol.optional = 1;
+            uncertain_done++;
+          end
+          symbols.push_back(open_symbol);
+        end
         symbols_completed++;
         open_symbol = null;
         sym_number++;
         sym_position = 0;
+        if (writer_grace) begin
+          writer = WRITER_STOPPED;
+          writer_grace = 0;
+        end
+      end
+    endfunction
+
+    // A jump abandons the symbol being written. The writer trails the model by
+    // up to the halfbands' latency, so a symbol that ends that close before the
+    // jump may be sent or abandoned, and the words it leaves are open.
+    function void writer_jump();
+      symbol_unit last;
+      sticky[STATUS_SYM_ABANDONED] = 1;
+      writer_drift += JUMP_WORDS;
+      if (symbols.size() > 0) begin
+        last = symbols[symbols.size() - 1];
+        if (last.number == sym_number - 1 && !last.optional && bus_index - last_completion_index <= WRITER_LAG) begin
+          last.optional = 1;
+          uncertain_done++;
+        end
+      end
+      if (open_symbol != null && 8 * symbol_samples_left() <= SETTLE + 16) begin
+        writer_grace = 1;
+        return;
       end
+      writer = WRITER_STOPPED;
+      writer_grace = 0;
+      open_symbol = null;
     endfunction
 
     function void writer_enable();
@@ -522,6 +575,7 @@
         if (open_symbol != null && open_symbol.body.size() % 4 != 0) writer_drift++;
       end
       writer = WRITER_IDLE;
+      writer_grace = 0;
       open_symbol = null;
     endfunction
 
@@ -567,7 +621,10 @@
         end
         ADDR_SYM_START: sym_start = data;
         ADDR_SYM_CONFIG: sym_config = data & SYM_CONFIG_MASK;
-        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: counter[addr - ADDR_TIME_JUMPS] = 0;
+        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: begin
+          counter[addr - ADDR_TIME_JUMPS] = 0;
+          if (addr == ADDR_SYM_DONE) uncertain_done = 0;
+        end
         ADDR_SCRATCH: scratch = data;
         default:
           if (addr >= ADDR_CONTEXT && addr < ADDR_CONTEXT + 64) begin
@@ -591,7 +648,10 @@
         ADDR_NCO_PHASE: return nco_phase;
         ADDR_SYM_START: return sym_start;
         ADDR_SYM_CONFIG: return sym_config;
-        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: return 32'(counter[addr - ADDR_TIME_JUMPS]);
+        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: begin
+          if (addr == ADDR_SYM_DONE && uncertain_done > 0) mask = 0;
+          return 32'(counter[addr - ADDR_TIME_JUMPS]);
+        end
         ADDR_TIME_NOW: return time_now;
         ADDR_SCRATCH: return scratch;
         default: begin
@@ -685,6 +745,7 @@
     endfunction
 
     function void symbol_done(bit error);
+      if (symbols[0].optional && uncertain_done > 0) uncertain_done--;
       void'(symbols.pop_front());
       head_sending = 0;
       if (error) begin
@@ -693,6 +754,16 @@
       end
     endfunction
 
+    // An optional symbol that the design abandoned leaves the queue and its count.
+    function void symbol_vanished();
+      void'(symbols.pop_front());
+      head_sending = 0;
+      if (uncertain_done > 0) begin
+        uncertain_done--;
+        if (counter[COUNT_SYM_DONE] > 0 && counter[COUNT_SYM_DONE] < 65535) counter[COUNT_SYM_DONE]--;
+      end
+    endfunction
+
     // EXPECTED DATA
 
     function bit window_sample(window_unit w, int candidate, int n, output bit [31:0] value);
@@ -701,7 +772,7 @@
       t = w.opening + 32'(8 * n);
       slot = int'(t[18:3]);
       value = 0;
-      if (!history_valid[slot] || history_time[slot] != t) return 0;
+      if (!history_valid[slot] || history_time[slot] != t || history_centre[slot] < jump_index) return 0;
       value = rotate(history_iq[slot], window_phase(n, w.entry[candidate][17:0]));
       return specified(history_centre[slot]);
     endfunction
@@ -810,6 +881,23 @@
       return newest[4:3] == 2'd3 ? newest[31:5] : newest[31:5] - 27'd1;
     endfunction
 
+    // A segment leaves once the ring word with its last sample is written. A
+    // window flagged by a jump also counts words written before a backward
+    // step, and so may any window just after one, while the design's stamp trails.
+    function bit segment_written(window_unit w, int segment, int cycle);
+      bit [31:0] t, reference;
+      bit [26:0] word, gap;
+      int last;
+      if (!have_furthest) return 1;
+      last = 256 * segment + 255;
+      if (last > w.length - 1) last = w.length - 1;
+      t = w.opening + 32'(8 * last);
+      reference = w.jump_error || cycle < retreat_cycle + RETREAT_CYCLES ? furthest : newest;
+      word = reference[4:3] == 2'd3 ? reference[31:5] : reference[31:5] - 27'd1;
+      gap = t[31:5] - word;
+      return gap == 0 || gap[26];
+    endfunction
+
     function window_unit window_by_tag(bit [7:0] tag);
       foreach (windows[k]) if (windows[k].tag == tag && windows[k].state != WINDOW_LATE) return windows[k];
       fail($sformatf("plan: window %0d is not queued", tag));
diff -ruN a/tb/glasseye_chn_tb.sv b/tb/glasseye_chn_tb.sv
--- a/tb/glasseye_chn_tb.sv
+++ b/tb/glasseye_chn_tb.sv
@@ -162,6 +162,8 @@
   int bursts_gapless = 0;
   int port_beats = 0;              // since reset
   int accept_cycle[4];             // of the last four beats
+  bit [7:0] last_window_tag = '0;
+  int last_window_cycle = 0;       // of the last window's last beat
 
   // register port state
   int rng_on_cycle = -1;
@@ -267,6 +269,7 @@
       sym_open = 1'b1;
       sym_beats.delete();
       sym_first_cycle = cycle;
+      while (model.symbols.size() > 0 && model.symbols[0].optional && fft_tag !== model.symbols[0].tag) model.symbol_vanished();
       if (model.symbols.size() == 0) begin
         fail($sformatf("symbol with tag %0d arrives, none is expected", fft_tag));
         sym_expect = new();
@@ -309,6 +312,12 @@
       return;
     end
     if (expected == ERROR_ALWAYS) fail($sformatf("symbol %0d arrives without the expected fft_error", s.number));
+    // A symbol that a jump may abandon ends within the halfbands' latency of it, so its samples are not specified.
+    if (s.optional) begin
+      $display("%s: symbol %0d, which a jump may abandon, is sent", test_name, s.number);
+      model.symbol_done(1'b0);
+      return;
+    end
     if (!model.symbol_specified(s)) fail($sformatf("plan: symbol %0d contains samples that are not specified", s.number));
     for (int b = 0; b < beats && b < sym_beats.size(); b++)
       for (int k = 0; k < 4; k++)
@@ -346,6 +355,10 @@
       end
       if (fft_tag !== win_expect.tag) fail($sformatf("window tag changes from %0d to %0d", win_expect.tag, fft_tag));
     end
+    if (win_beats.size() % 64 == 0 && model.windows.size() > 0 && model.windows[0] == win_expect
+        && !model.segment_written(win_expect, win_beats.size() / 64, cycle))
+      fail($sformatf("window %0d segment %0d leaves before the ring word with its last sample is written", win_expect.tag,
+                     win_beats.size() / 64));
     win_beats.push_back(fft_data);
     win_expect.beats_seen = win_beats.size();
     win_expect.read_after.push_back(read_after);
@@ -362,6 +375,8 @@
     int expected;
     w = win_expect;
     win_open = 1'b0;
+    last_window_tag = w.tag;
+    last_window_cycle = cycle;
     if (win_beats.size() != w.beats) fail($sformatf("window %0d has %0d beats, expected %0d", w.tag, win_beats.size(), w.beats));
     if (model.windows.size() == 0 || model.windows[0] != w) return;
     expected = model.window_expectation(w);
@@ -951,10 +966,19 @@
                      model.windows.size() > 0 ? model.windows[0].tag : 8'd0));
   endtask
 
+  // An optional symbol is taken as abandoned once the port has idled 600 cycles with fft_ready high.
   task automatic wait_symbols_done(int limit);
-    int start;
+    int start, idle;
     start = cycle;
-    while (model.symbols.size() > 0 && cycle < start + limit) @(posedge clk);
+    idle = 0;
+    while (model.symbols.size() > 0 && cycle < start + limit) begin
+      @(posedge clk);
+      idle = fft_ready === 1'b1 && fft_valid !== 1'b1 && !sym_open && !win_open ? idle + 1 : 0;
+      if (idle > 600 && model.symbols.size() > 0 && model.symbols[0].optional) begin
+        $display("%s: symbol %0d, which a jump may abandon, is not sent", test_name, model.symbols[0].number);
+        model.symbol_vanished();
+      end
+    end
     if (model.symbols.size() > 0) fail($sformatf("symbol %0d never arrives", model.symbols[0].number));
   endtask
 
@@ -1061,7 +1085,8 @@
     if (!(selected("workload") || selected("burst") || selected("ready_random") || selected("long_windows")
           || selected("advance") || selected("registers") || selected("core_reset") || selected("cfg_reset")
           || selected("late_window") || selected("overrun") || selected("time_jump") || selected("dropped")
-          || selected("ready_hold") || selected("jumps") || selected("reset_seed") || selected("ring_edge"))) begin
+          || selected("ready_hold") || selected("jumps") || selected("reset_seed") || selected("ring_edge")
+          || selected("jump_hold") || selected("jump_symbol"))) begin
       fail($sformatf("no test named %s", test_name));
       $finish;
     end
@@ -1083,6 +1108,8 @@
   initial if (selected("jumps")) test_jumps();
   initial if (selected("reset_seed")) test_reset_seed();
   initial if (selected("ring_edge")) test_ring_edge();
+  initial if (selected("jump_hold")) test_jump_hold();
+  initial if (selected("jump_symbol")) test_jump_symbol();
 
   // The cycle watchdog needs a running clock; this one does not.
   initial begin
diff -ruN a/tb/glasseye_chn_tests.svh b/tb/glasseye_chn_tests.svh
--- a/tb/glasseye_chn_tests.svh
+++ b/tb/glasseye_chn_tests.svh
@@ -516,6 +516,7 @@
 // DROPPED SYMBOL
 task automatic test_dropped();
   bit [31:0] clean_from, start;
+  int words, completed;
   watchdog = 125000;
   power_up();
   set_nco(32'h1C71_C71C, 32'h2000_0000);
@@ -524,11 +525,23 @@
 
   // Three words of an abandoned symbol move the ring's write position to word 3,
   // so symbols 1 and 4 below end on macro 0 and symbol 2 wraps the ring.
+  // The bus pauses before the jump until the symbol's twelve samples have left
+  // the halfbands and been written. A jump may drop samples still in the
+  // halfbands, which would leave the ring at another word.
   configure_symbols(align8(clean_from + 32'd256), 1'b0, 0);
   set_ctrl(1'b1, 1'b0);
   while (!(model.writer == WRITER_RUN && model.sym_position == 12)) @(posedge clk);
+  stop_bus();
+  wait_cycles(RING_WRITE_CYCLES);
+  words = model.writer_words;
+  completed = model.history_cycle[int'(model.newest[18:3])];
   jump_to = bus_time + 32'd7001;
   jump_pending = 1'b1;
+  bus_on = 1'b1;
+  while (jump_pending) @(posedge clk);
+  if (words != 3 || jump_cycle + 1 - completed <= RING_WRITE_CYCLES)
+    fail($sformatf("plan: the jump arrives %0d cycles after the symbol's last sample and %0d words in, expected over %0d and 3",
+                   jump_cycle + 1 - completed, words, RING_WRITE_CYCLES));
   wait_clean(clean_from);
   if (model.writer != WRITER_STOPPED) fail("plan: the first symbol was not abandoned");
   set_ctrl(1'b0, 1'b0);
@@ -552,6 +565,9 @@
     fail($sformatf("plan: %0d symbols dropped and %0d waiting, expected 1 and 5", model.symbols_dropped, model.symbols.size()));
   else if (model.writer_words != model.symbols[3].first_word + SYMBOL_RING_WORDS)
     fail($sformatf("plan: the writer stops after %0d words, symbol 3 starts at word %0d", model.writer_words, model.symbols[3].first_word));
+  else if ((model.symbols[1].first_word + 511) % 6 != 0 || (model.symbols[4].first_word + 511) % 6 != 0)
+    fail($sformatf("plan: symbols 1 and 4 start at ring words %0d and %0d and do not end on macro 0", model.symbols[1].first_word,
+                   model.symbols[4].first_word));
 
   ready_mode = READY_HIGH;
   wait_symbols_done(5000);
@@ -874,3 +890,166 @@
   bus_on = 1'b1;
   finish_test(3, 3);
 endtask
+
+// BACKWARD JUMP UNDER HELD WINDOWS
+// Windows whose words were all written before a backward jump go at once after
+// it, with fft_error, and a window taken after the jump waits for its samples.
+task automatic jump_back(output int jump_at);
+  int back;
+  back = rand_range(1000000, 2000000);
+  jump_to = bus_time - 32'(back);
+  jump_pending = 1'b1;
+  while (jump_pending) @(posedge clk);
+  jump_at = cycle;
+  $display("jump_hold: the bus jumps back by %0d samples to %08h", back, jump_to);
+endtask
+
+task automatic wait_window_end(bit [7:0] tag, int from, int limit, string what);
+  while (last_window_tag != tag && cycle <= from + limit) @(posedge clk);
+  if (last_window_tag != tag || last_window_cycle - from > limit) fail($sformatf("window %0d is not sent within %0d cycles", tag, limit));
+  else $display("jump_hold: window %0d %s %0d cycles", tag, what, last_window_cycle - from);
+endtask
+
+task automatic ready_rises(output int rise);
+  ready_mode = READY_HIGH;
+  while (fft_ready !== 1'b1) @(posedge clk);
+  rise = cycle;
+endtask
+
+task automatic test_jump_hold();
+  bit [31:0] opening, after_time;
+  bit [26:0] last_word;
+  bit [7:0] ahead_tag, held_tag, behind_tag, after_tag;
+  int forward_samples, jump_at, rise;
+  watchdog = 50000;
+  power_up();
+  set_nco(32'h0D15_EA5E, 32'h2222_0000);
+  set_context(5, 4321, 0);
+  set_context(6, int'(rand32() % 32'h40000) - 32'h20000, 0);
+  set_ctrl(1'b0, 1'b1);
+  start_bus(32'h7100_0000, 1, 1);
+
+  // FORWARD JUMP
+  // The window's words lie beyond the jump's landing, so it waits for them.
+  wait_samples(MARGIN + RELOCK);
+  ahead_tag = queue_window(align8(model.newest + 32'd8 * 400), 64, 5);
+  wait_accepted(ahead_tag);
+  jump_to = bus_time + 32'd800;
+  jump_pending = 1'b1;
+  while (jump_pending) @(posedge clk);
+  forward_samples = bus_samples;
+  wait_windows_done(5000);
+  if (window_errors != 1) fail($sformatf("window %0d, queued at a forward jump, arrives without fft_error", ahead_tag));
+
+  // ONE WINDOW HELD
+  // The ring is full, and the window opens 1,300 samples back, so all its words are written.
+  wait_samples(17000 - (bus_samples - forward_samples));
+  ready_mode = READY_LOW;
+  wait_cycles(2);
+  held_tag = queue_window(model.newest - 32'd8 * 1300, 1024, 6);
+  wait_port(1'b1, held_tag, 2000);
+  wait_cycles(100);
+  jump_back(jump_at);
+  wait_cycles(200);
+  ready_rises(rise);
+  wait_window_end(held_tag, rise, 1200, "sends its 256 beats after fft_ready rises, in");
+
+  // TWO WINDOWS HELD
+  // A third window, taken after the jump, opens 400 samples past it and waits at the head.
+  wait_decimated(jump_to + 32'd8 * 1340);
+  ready_mode = READY_LOW;
+  wait_cycles(2);
+  opening = model.newest - 32'd8 * 1300;
+  held_tag = queue_window(opening, 1024, 6);
+  behind_tag = queue_window(opening + 32'd8 * 200, 1024, 6);
+  wait_port(1'b1, held_tag, 2000);
+  wait_accepted(behind_tag);
+  wait_cycles(100);
+  jump_back(jump_at);
+  after_time = align8(jump_to + 32'd8 * 400);
+  while (signed_diff(model.newest, after_time) >= 0) @(posedge clk);
+  after_tag = queue_window(after_time, 64, 5);
+  wait_accepted(after_tag);
+  wait_cycles(200 - (cycle - jump_at));
+  ready_rises(rise);
+  wait_window_end(held_tag, rise, 1200, "sends its 256 beats after fft_ready rises, in");
+  wait_window_end(behind_tag, last_window_cycle, 1200, "follows the first, in");
+  if (last_window_tag == behind_tag)
+    $display("jump_hold: both windows are sent %0d cycles after fft_ready rises", last_window_cycle - rise);
+  if (window_errors != 4) fail($sformatf("%0d windows arrived with fft_error, expected the four queued at jumps", window_errors));
+
+  // The last window goes within 400 cycles of its last word's sample.
+  last_word = 27'((after_time + 32'd8 * 63) >> 5);
+  if (!(last_window_tag == behind_tag && model.windows.size() == 1 && model.newest_ranging_word() != last_word))
+    fail($sformatf("plan: window %0d is not waiting for its samples at the head", after_tag));
+  while (model.newest_ranging_word() != last_word) @(posedge clk);
+  wait_window_end(after_tag, cycle, 400, "is sent after its last sample, in");
+  finish_test(0, 1);
+endtask
+
+// STEPS THAT KEEP THE DECIMATED TIME
+// A repeated or slightly earlier bus time abandons symbol 0 although every
+// decimated time still steps by eight.
+task automatic symbol_status(bit active, bit abandoned, string when);
+  bit [31:0] data, expect_value, mask;
+  reg_read(ADDR_STATUS, data);
+  expect_value = model.read_expect(ADDR_STATUS, mask);
+  if ((data & mask) !== (expect_value & mask))
+    fail($sformatf("STATUS reads %08h %s, expected %08h (mask %08h)", data, when, expect_value, mask));
+  judge_active(data);
+  if (data[STATUS_SYM_ACTIVE] !== active || data[STATUS_SYM_ABANDONED] !== abandoned || data[STATUS_TIME_JUMP] !== abandoned)
+    fail($sformatf("STATUS reads %08h %s, expected SYM_ACTIVE %b and SYM_ABANDONED and TIME_JUMP %b", data, when, active,
+                   abandoned));
+endtask
+
+task automatic rearm_symbols(output bit [31:0] start);
+  reg_write(ADDR_STATUS, 32'h7F);
+  reg_write(ADDR_TIME_JUMPS, rand32());
+  set_ctrl(1'b0, 1'b0);
+  start = align8(bus_time + 32'd8 * 200);
+  configure_symbols(start, 1'b0, 0);
+  set_ctrl(1'b1, 1'b0);
+endtask
+
+task automatic test_jump_symbol();
+  bit [31:0] start, data;
+  int offset;
+  watchdog = 75000;
+  power_up();
+  set_nco(32'h1D2C_3B4A, 32'h0F0F_0000);
+  start_bus(32'h2468_0000, 1, 1);
+  wait_samples(MARGIN);
+
+  for (int step = 0; step >= -6; step--) begin
+    rearm_symbols(start);
+    symbol_status(1'b1, 1'b0, "after SYM_EN rises");
+
+    // about 3,000 cycles into symbol 0
+    while (!(model.writer == WRITER_RUN && model.sym_position >= 375)) @(posedge clk);
+    jump_to = bus_time + 32'(step - 1);
+    jump_pending = 1'b1;
+    while (jump_pending) @(posedge clk);
+    wait_cycles(400);
+    symbol_status(1'b0, 1'b1, $sformatf("400 cycles after a step of %0d", step));
+    reg_read(ADDR_TIME_JUMPS, data);
+    if (data != 32'd1 || model.counter[COUNT_TIME_JUMPS] != 1) fail($sformatf("TIME_JUMPS reads %0d after one jump", data));
+    reg_check(ADDR_SYM_DONE);
+    symbol_status(1'b0, 1'b1, $sformatf("after a step of %0d, with the writer idle", step));
+  end
+  if (beats_seen != 0) fail($sformatf("%0d beats were sent with every symbol abandoned", beats_seen));
+
+  // JUMP AT THE END OF A SYMBOL
+  // Symbol 0's last sample lies within the halfbands' latency before the jump.
+  rearm_symbols(start);
+  offset = rand_range(16, SETTLE + 32);
+  while (signed_diff(bus_time, start + 32'(8 * 2047 + offset)) < 0) @(posedge clk);
+  jump_to = bus_time - 32'd4;
+  jump_pending = 1'b1;
+  while (jump_pending) @(posedge clk);
+  $display("jump_symbol: a jump %0d bus samples after symbol 0's last sample", offset);
+  wait_cycles(400);
+  symbol_status(1'b0, 1'b1, "after a jump at the end of symbol 0");
+  wait_symbols_done(3000);
+  reg_check(ADDR_SYM_DONE);
+  finish_test(0, 0);
+endtask
