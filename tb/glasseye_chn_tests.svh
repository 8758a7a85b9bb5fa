// WORKLOAD
task automatic test_workload();
  bit [31:0] clean_from;
  watchdog = 40000;
  power_up();
  set_nco(32'h0C49_BA5E, 32'h1357_9BDF);
  random_contexts(8, 300);
  start_bus(32'h6A00_0000, 8192, 11250);
  wait_clean(clean_from);
  configure_symbols(clean_from + 32'd256, 1'b0, 32);
  set_ctrl(1'b1, 1'b1);
  fork
    window_stream(clean_from, 16, 400, 8, 35, 3);
    register_reader();
  join_none

  // Measure over whole fill periods, so that the sample count is exact.
  span_request = 2 * 11250;
  while (!span_done) @(posedge clk);
  $display("FIGURE input_msps %0.2f", real'(span_samples) / ((span_end - span_begin) / 1000.0));
  while (model.symbols_completed < 1) @(posedge clk);
  finish_test(1, 15);
endtask

// BURST
task automatic test_burst();
  bit [31:0] clean_from;
  watchdog = 50000;
  power_up();
  set_nco(32'hF3B6_4C1D, 32'h0000_8000);
  random_contexts(8, 100);
  start_bus(32'h0123_4560, 1, 1);
  wait_clean(clean_from);
  configure_symbols(clean_from + 32'd256, 1'b1, 32);
  set_ctrl(1'b1, 1'b1);
  gapless_required = 1'b1;
  fork
    window_stream(clean_from, 32, 400, 8, 30, 2);
  join_none
  while (model.symbols_completed < 1) @(posedge clk);
  wait_symbols_done(5000);
  if (bursts_gapless < 1) fail("no symbol burst ran without a gap");
  finish_test(1, 10);
endtask

// READY PATTERNS
task automatic test_ready_random();
  bit [31:0] clean_from;
  watchdog = 40000;
  power_up();
  set_nco(32'h2F00_0001, 32'hC000_0000);
  random_contexts(16, 500);
  start_bus(32'h0000_1000, 1, 1);
  fill_random_pct = 95;
  wait_clean(clean_from);
  configure_symbols(clean_from + 32'd256, 1'b0, 0);
  set_ctrl(1'b1, 1'b1);
  ready_pct = 50;
  ready_mode = READY_RANDOM;
  fork
    window_stream(clean_from, 8, 300, 16, 40, 3);
    register_reader();
  join_none
  wait_cycles(5000);
  ready_low_max = 400;
  ready_mode = READY_BURSTY;
  wait_cycles(5000);

  // 12,000-cycle hold
  ready_mode = READY_RANDOM;
  stop_stream();
  wait_windows_done(10000);
  wait_symbol_left(1000);
  void'(queue_window(model.newest + 32'd512, 512, 3));
  ready_mode = READY_LOW;
  wait_cycles(12000);
  ready_pct = 80;
  ready_mode = READY_RANDOM;
  wait_windows_done(10000);
  wait_symbols_done(10000);
  finish_test(1, 10);
endtask

// LONG WINDOWS
task automatic test_long_windows();
  bit [31:0] clean_from, start, symbol_end;
  watchdog = 65000;
  power_up();
  set_nco(32'h7654_3210, 32'h0000_0000);
  set_context(1, 32'h00D00, 24);
  set_context(2, -32'sd3072, 0);
  start_bus(32'hA000_0000, 1, 1);
  wait_clean(clean_from);
  start = align8(clean_from + 32'd256);
  symbol_end = start + 32'd8 * 4096;
  configure_symbols(start, 1'b1, 0);
  set_ctrl(1'b1, 1'b1);

  // A ends with the symbol, B follows
  void'(queue_window(symbol_end - 32'd8 * 2048, 2048, 1));
  void'(queue_window(symbol_end, 2048, 2));
  while (model.symbols_completed < 1) @(posedge clk);
  ready_mode = READY_LOW;
  wait_cycles(6000);
  ready_mode = READY_HIGH;
  wait_windows_done(25000);
  finish_test(1, 2);
endtask

// TIMING ADVANCE
task automatic test_advance();
  bit [31:0] clean_from, base, start;
  watchdog = 30000;
  power_up();
  set_nco(32'h1111_1111, 32'h8000_0000);
  set_context(1, 3000, 40);
  set_context(2, -5000, 8);
  set_context(3, 700, 0);
  set_context(4, -20000, 0);
  set_context(5, 12345, 12);
  set_context(6, 32'h1FFFF, 1023);
  set_context(7, 32'h20000, 0);
  start_bus(32'h3333_0000, 1, 1);
  wait_clean(clean_from);
  set_ctrl(1'b0, 1'b1);

  // advances 40 then 8, 8 then 40
  base = align8(model.newest + 32'd8 * 64);
  start = base + 32'd8 * 40;
  desc_queue.push_back(descriptor(start, 256, 1, next_tag++));
  desc_queue.push_back(descriptor(start + 32'd8 * 256, 256, 2, next_tag++));
  start = start + 32'd8 * 520;
  desc_queue.push_back(descriptor(start, 256, 2, next_tag++));
  desc_queue.push_back(descriptor(start + 32'd8 * 256, 256, 1, next_tag++));

  // A, B and C, with C inside B
  base = start + 32'd8 * 400;
  desc_queue.push_back(descriptor(base + 32'd8 * 100, 8, 3, next_tag++));
  desc_queue.push_back(descriptor(base + 32'd8 * 108, 8, 4, next_tag++));
  desc_queue.push_back(descriptor(base + 32'd8 * 116, 8, 5, next_tag++));

  // reversed openings, half turn, largest advance
  desc_queue.push_back(descriptor(base + 32'd8 * 300, 40, 3, next_tag++));
  desc_queue.push_back(descriptor(base + 32'd8 * 200, 61, 7, next_tag++));
  desc_queue.push_back(descriptor(base + 32'd8 * 150, 1, 4, next_tag++));
  desc_queue.push_back(descriptor(base + 32'd8 * 800, 1100, 6, next_tag++));
  wait_windows_done(20000);
  finish_test(0, 11);
endtask

// REGISTERS
task automatic test_registers();
  bit [11:0] unmapped[] = '{12'h00D, 12'h00E, 12'h010, 12'h011, 12'h0FF, 12'h140, 12'h141, 12'h17F, 12'h1C0, 12'h200,
                            12'h401, 12'h80F, 12'h90C, 12'hFFF};
  bit [31:0] patterns[] = '{32'hFFFF_FFFF, 32'hA5C3_5A3C, 32'h0000_0000};
  bit [31:0] clean_from;
  bit [9:0] advance[8];
  int number;
  watchdog = 40000;
  power_up();

  // reset values
  for (int a = 0; a < 16; a++) if (a != ADDR_STATUS) reg_check(12'(a));
  status_check(0, 0);
  foreach (unmapped[k]) reg_check(unmapped[k]);

  // access types
  foreach (patterns[p]) begin
    for (int a = 0; a < 16; a++) reg_write(12'(a), patterns[p] ^ 32'(a));
    foreach (unmapped[k]) reg_write(unmapped[k], patterns[p]);
    for (int a = 0; a < 16; a++) if (a != ADDR_STATUS) reg_check(12'(a));
    status_check(0, 0);
    foreach (unmapped[k]) reg_check(unmapped[k]);
  end
  reg_write(ADDR_CTRL, 32'd0);

  // context table
  for (int n = 0; n < 64; n++) reg_write(ADDR_CONTEXT + 12'(n), rand32());
  for (int n = 0; n < 64; n++) reg_check(ADDR_CONTEXT + 12'(n));
  reg_write(ADDR_SCRATCH, 32'h1357_2468);
  foreach (unmapped[k]) reg_write(unmapped[k], ~32'(unmapped[k]));
  reg_check(ADDR_SCRATCH);
  reg_check(ADDR_CTRL);
  reg_check(ADDR_CONTEXT);
  reg_check(ADDR_CONTEXT + 12'd63);
  foreach (unmapped[k]) reg_check(unmapped[k]);

  // NCO lock
  set_nco(32'h0ABC_DEF1, 32'h1234_5678);
  start_bus(32'h7FFF_0000, 1, 1);
  wait_samples(400);
  status_check(1, 0);
  reg_check_live(ADDR_TIME_NOW);
  stop_bus();
  wait_cycles(300);
  reg_check(ADDR_TIME_NOW);
  reg_write(ADDR_NCO_FREQ, 32'h0ABC_DEF3);
  status_check(0, 0);
  bus_on = 1'b1;
  wait_samples(300);
  status_check(1, 0);

  // jump with the bus paused
  stop_bus();
  jump_pending = 1'b1;
  jump_to = bus_time + 32'd5003;
  bus_budget = 1;
  bus_on = 1'b1;
  while (bus_on) @(posedge clk);
  wait_cycles(300);
  status_check(0, 0);
  reg_check(ADDR_TIME_JUMPS);
  reg_check(ADDR_TIME_NOW);
  bus_on = 1'b1;
  wait_clean(clean_from);

  // SYM_LATE
  configure_symbols(model.newest - 32'd800, 1'b0, 32);
  reg_check(ADDR_SYM_START);
  set_ctrl(1'b1, 1'b1);
  wait_cycles(500);
  status_check(1, 0);
  set_ctrl(1'b0, 1'b1);
  wait_samples(8 * 420);

  // fetches meet context accesses
  for (int n = 0; n < 8; n++) begin
    advance[n] = 10'(rand_range(0, 30));
    set_context(n, int'(rand32() % 32'h40000), advance[n]);
  end
  fork
    begin
      for (int k = 0; k < 120; k++) begin
        while (desc_queue.size() >= 2) @(posedge clk);
        void'(queue_window(model.newest - 32'(8 * rand_range(40, 400)), rand_range(1, 12), rand_range(0, 7)));
      end
    end
  join_none
  for (int k = 0; k < 40; k++) begin
    number = rand_range(0, 7);
    reg_write(ADDR_CONTEXT + 12'(number), {4'(rand32()), advance[number], 18'(rand32())});
    reg_check(ADDR_CONTEXT + 12'(rand_range(0, 7)));
  end
  while (desc_queue.size() > 0) @(posedge clk);
  wait_windows_done(20000);

  // full queue
  for (int k = 0; k < 5; k++) void'(queue_window(align8(model.newest + 32'(8 * (300 + 16 * k))), 8, 0));
  wait_cycles(100);
  if (model.windows_outstanding() != 4 || desc_queue.size() != 1)
    fail($sformatf("the queue took %0d descriptors, expected 4", model.windows_outstanding()));
  if (desc_ready !== 1'b0) fail("desc_ready is high with four windows waiting");
  status_check(1, 4);
  wait_windows_done(20000);

  // late window
  void'(queue_window(model.newest - 32'd8 * 1900, 32, 1));
  wait_windows_done(3000);

  // counters and sticky bits
  stop_bus();
  wait_cycles(1000);
  for (int k = 0; k < 5; k++) reg_check(ADDR_TIME_JUMPS + 12'(k));
  status_check(1, 0);
  reg_write(ADDR_STATUS, 32'h0000_FF80);
  status_check(1, 0);
  reg_write(ADDR_STATUS, 32'd1 << STATUS_SYM_LATE);
  status_check(1, 0);
  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
  status_check(1, 0);
  for (int k = 0; k < 5; k++) begin
    reg_write(ADDR_TIME_JUMPS + 12'(k), rand32());
    for (int j = 0; j < 5; j++) reg_check(ADDR_TIME_JUMPS + 12'(j));
  end

  bus_on = 1'b1;
  finish_test(0, 100);
endtask

// CORE RESET
task automatic test_core_reset();
  bit [31:0] clean_from;
  int taken;
  watchdog = 55000;
  power_up();
  set_nco(32'h0F0F_0F0F, 32'h0);
  random_contexts(4, 60);
  start_bus(32'h5555_0000, 1, 1);
  wait_clean(clean_from);
  configure_symbols(clean_from + 32'd256, 1'b1, 0);
  set_ctrl(1'b1, 1'b1);
  fork
    window_stream(clean_from, 16, 200, 4, 30, 2);
  join_none
  wait_symbol_left(1600);
  stop_stream();
  wait_windows_done(10000);

  // reset at beat 300, during a transfer
  void'(queue_window(align8(model.newest + 32'd8 * 1500), 24, 0));
  void'(queue_window(align8(model.newest + 32'd8 * 1540), 24, 1));
  do begin
    @(posedge clk);
    #0.1;
  end while (!(sym_open && open_symbol_beats >= 298));
  void'(queue_window(align8(model.newest + 32'd8 * 1600), 24, 2));
  do begin
    @(posedge clk);
    #0.1;
  end while (!(desc_valid && desc_ready));
  #0.2;
  model.core_reset_begin();
  rst_n = 1'b0;
  fork
    begin
      while (!core_reset) @(posedge clk);
      reg_write(ADDR_SCRATCH, 32'h5A5A_C3C3);
    end
  join_none
  repeat (5) @(posedge clk);
  #0.3 rst_n = 1'b1;
  reg_check(ADDR_ID);

  // state after release
  while (core_reset) @(posedge clk);
  while (cfg_busy) @(posedge cfg_clk);
  reg_check(ADDR_SCRATCH);
  for (int a = 1; a < 12; a++) if (a != ADDR_STATUS) reg_check(12'(a));
  status_check(-1, 0);
  for (int n = 0; n < 4; n++) reg_check(ADDR_CONTEXT + 12'(n));

  // first descriptor and first unit
  void'(queue_window(align8(model.newest + 32'd8 * 700), 100, 2));
  taken = descriptors_taken;
  fork
    begin
      do begin
        @(posedge clk);
        #0.1;
      end while (desc_ready !== 1'b1);
      @(posedge clk);
      #0.1;
      if (descriptors_taken != taken + 1) fail("the descriptor on offer is not taken in the first cycle desc_ready is high");
    end
  join_none
  set_ctrl(1'b0, 1'b1);
  wait_windows_done(10000);
  finish_test(0, 4);
endtask

// REGISTER PORT RESET
task automatic test_cfg_reset();
  bit [31:0] clean_from, old_value, new_value, data, mask;
  bit [11:0] target, decoy;
  watchdog = 20000;
  power_up();
  set_nco(32'h4000_0001, 32'h0000_1111);
  random_contexts(8, 100);
  for (int n = 56; n < 64; n++) set_context(n, int'(rand32() % 32'h40000), rand_range(0, 1023));
  start_bus(32'hC000_0000, 1, 1);
  wait_clean(clean_from);
  set_ctrl(1'b0, 1'b1);
  fork
    window_stream(clean_from, 16, 200, 8, 30, 2);
  join_none

  for (int k = 0; k < 14; k++) begin
    target = k % 2 == 0 ? ADDR_SCRATCH : ADDR_CONTEXT + 12'(60 + k % 4);
    decoy = k % 2 == 0 ? ADDR_CONTEXT + 12'd59 : ADDR_SCRATCH;
    old_value = model.read_expect(target, mask);
    new_value = ~old_value & (target == ADDR_SCRATCH ? 32'hFFFF_FFFF : 32'h0FFF_FFFF);
    while (cfg_busy) @(posedge cfg_clk);
    cfg_busy = 1'b1;
    cfg_edge();
    cfg_we = 1'b1;
    cfg_addr = target;
    cfg_wdata = new_value;
    cfg_req = 1'b1;

    // reset later in each access
    #(0.45 + 3.1 * k);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_addr = decoy;
    cfg_wdata = rand32();
    repeat (4) @(posedge cfg_clk);
    #1.1 cfg_rst_n = 1'b1;

    // read in the first cycle
    @(posedge cfg_clk);
    cfg_edge();
    cfg_we = 1'b0;
    cfg_addr = target;
    cfg_req = 1'b1;
    cfg_edge();
    cfg_wait_ack(1'b1, "the first request after cfg_rst_n is never acknowledged");
    data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_edge();
    cfg_wait_ack(1'b0, "cfg_ack does not fall");
    cfg_busy = 1'b0;
    if (target != ADDR_SCRATCH) data &= 32'h0FFF_FFFF;
    if (data !== old_value && data !== new_value)
      fail($sformatf("register %03h holds %08h after cfg_rst_n, neither the old %08h nor the new %08h", target, data, old_value, new_value));
    if (data === new_value) begin
      model.write_begin(target, new_value);
      model.write_end(target, new_value);
    end
    reg_check(decoy);
    reg_check(ADDR_NCO_FREQ);
  end
  wait_cycles(3000);
  finish_test(0, 5);
endtask

// LATE WINDOWS
task automatic test_late_window();
  bit [31:0] clean_from;
  watchdog = 45000;
  power_up();
  set_nco(32'hEDCB_A987, 32'h0BAD_F00D);
  set_context(0, 1234, 0);
  set_context(1, -999, 400);
  set_context(2, 777, 0);
  start_bus(32'h0000_0000, 1, 1);
  wait_clean(clean_from);
  set_ctrl(1'b0, 1'b1);
  wait_decimated(clean_from + 32'd8 * 1050);

  // late by 1,900 samples
  void'(queue_window(model.newest - 32'd8 * 1900, 64, 1));
  void'(queue_window(model.newest - 32'd8 * 100, 64, 0));
  void'(queue_window(model.newest - 32'd8 * 300, 512, 2));
  void'(queue_window(model.newest - 32'd8 * 600, 100, 0));
  wait_windows_done(10000);

  // late on reaching the head
  void'(queue_window(model.newest + 32'd8 * 50, 256, 2));
  void'(queue_window(model.newest - 32'd8 * 1700, 64, 0));
  void'(queue_window(model.newest + 32'd8 * 400, 32, 1));
  wait_windows_done(10000);

  // old but in time
  void'(queue_window(model.newest - 32'd8 * 1000, 16, 2));
  wait_windows_done(5000);
  finish_test(0, 6);
endtask

// OVERRUN
task automatic test_overrun();
  bit [31:0] clean_from, start;
  watchdog = 62000;
  power_up();
  set_nco(32'h0123_4567, 32'h89AB_CDEF);
  random_contexts(4, 0);
  start_bus(32'h1357_0000, 1, 1);
  wait_clean(clean_from);
  start = align8(clean_from + 32'd256);
  configure_symbols(start, 1'b0, 0);
  ready_mode = READY_LOW;
  set_ctrl(1'b1, 1'b1);
  void'(queue_window(clean_from + 32'd128, 128, 1));
  while (model.windows_outstanding() == 0) @(posedge clk);
  model.windows[0].expect_error = ERROR_ALWAYS;
  while (model.symbols_completed < 1) @(posedge clk);
  model.symbols[0].expect_error = ERROR_ALWAYS;

  // symbol 3 overwrites symbol 0
  while (!(model.sym_number == 3 && model.sym_position >= 100)) @(posedge clk);
  ready_mode = READY_HIGH;
  wait_windows_done(5000);
  wait_symbols_done(5000);
  if (symbol_errors != 1 || window_errors != 1)
    fail($sformatf("%0d symbols and %0d windows arrived with fft_error, expected one of each", symbol_errors, window_errors));
  finish_test(2, 0);
endtask

// TIMESTAMP JUMP AND WRAP
task automatic test_time_jump();
  bit [31:0] clean_from, start, opening_a, opening_b;
  watchdog = 45000;
  power_up();
  set_nco(32'h0345_6789, 32'h4444_4444);
  random_contexts(4, 20);
  start_bus(32'hFFFF_A000, 1, 1);
  wait_clean(clean_from);
  start = align8(clean_from + 32'd256);
  configure_symbols(start, 1'b0, 0);
  set_ctrl(1'b1, 1'b1);

  // jump inside window A and symbol 0
  opening_a = start + 32'd8 * 80;
  opening_b = opening_a + 32'd8 * 1024;
  void'(queue_window(opening_a, 1024, 1));
  void'(queue_window(opening_b, 64, 2));
  while (signed_diff(bus_time, opening_a + 32'd8 * 600) < 0) @(posedge clk);
  jump_to = opening_b + 32'd2403;
  jump_pending = 1'b1;
  wait_windows_done(10000);
  if (window_errors != 2) fail($sformatf("%0d windows arrived with fft_error after the jump, expected 2", window_errors));

  // symbols across the wrap
  wait_clean(clean_from);
  set_ctrl(1'b0, 1'b1);
  start = align8(clean_from + 32'd256);
  if (signed_diff(start, 32'd0 - 32'd8 * 1000) < 0) start = 32'd0 - 32'd8 * 1000;
  configure_symbols(start, 1'b0, 0);
  set_ctrl(1'b1, 1'b1);
  void'(queue_window(32'd0 - 32'd8 * 100, 300, 3));
  void'(queue_window(32'd8 * 900, 40, 0));
  while (model.symbols_completed < 1) @(posedge clk);
  wait_symbols_done(5000);
  finish_test(1, 2);
endtask

// DROPPED SYMBOL
task automatic test_dropped();
  bit [31:0] clean_from, start;
  watchdog = 125000;
  power_up();
  set_nco(32'h1C71_C71C, 32'h2000_0000);
  start_bus(32'h0246_8000, 1, 1);
  wait_clean(clean_from);

  // Three words of an abandoned symbol move the ring's write position to word 3,
  // so symbols 1 and 4 below end on macro 0 and symbol 2 wraps the ring.
  configure_symbols(align8(clean_from + 32'd256), 1'b0, 0);
  set_ctrl(1'b1, 1'b0);
  while (!(model.writer == WRITER_RUN && model.sym_position == 12)) @(posedge clk);
  jump_to = bus_time + 32'd7001;
  jump_pending = 1'b1;
  wait_clean(clean_from);
  if (model.writer != WRITER_STOPPED) fail("plan: the first symbol was not abandoned");
  set_ctrl(1'b0, 1'b0);

  // six symbols while the engine waits
  // The CP gives time to clear SYM_EN after symbol 5 before symbol 6 writes a word.
  start = align8(clean_from + 32'd256);
  configure_symbols(start, 1'b0, 96);
  ready_mode = READY_LOW;
  set_ctrl(1'b1, 1'b0);
  while (model.symbols_completed < 4) @(posedge clk);
  for (int k = 0; k < 3; k++) model.symbols[k].expect_error = ERROR_ALWAYS;

  // Symbol 3 is read once a ring's worth of words has been written since its first word, so it may carry fft_error.
  model.symbols[3].expect_error = ERROR_EITHER;
  while (model.symbols_completed < 6) @(posedge clk);
  wait_symbol_safe();
  set_ctrl(1'b0, 1'b0);
  if (model.symbols_dropped != 1 || model.symbols.size() != 5)
    fail($sformatf("plan: %0d symbols dropped and %0d waiting, expected 1 and 5", model.symbols_dropped, model.symbols.size()));

  ready_mode = READY_HIGH;
  wait_symbols_done(5000);
  if (symbol_errors < 3 || symbol_errors > 4) fail($sformatf("%0d symbols arrived with fft_error, expected 3 or 4", symbol_errors));
  finish_test(1, 0);
endtask

// BINDING READY HOLD
task automatic test_ready_hold();
  bit [31:0] clean_from, start, window_end;
  int hold_start, segment_ready;
  watchdog = 60000;
  power_up();
  set_nco(32'h3A5F_0C21, 32'h7000_0000);
  set_context(1, -2345, 0);
  start_bus(32'h8765_4320, 1, 1);
  wait_clean(clean_from);
  start = align8(clean_from + 32'd256);
  configure_symbols(start, 1'b1, 0);
  set_ctrl(1'b1, 1'b1);
  gapless_required = 1'b1;

  // one full segment, ending in the ranging ring word after the one with the symbol's last sample
  window_end = ((((start + 32'd8 * 4095) >> 5) + 32'd1) << 5) + 32'd24;
  void'(queue_window(window_end - 32'd8 * 255, 256, 1));

  // 12,000 cycles low from the symbol's completion
  while (model.symbols_completed < 1) @(posedge clk);
  ready_mode = READY_LOW;
  hold_start = cycle;
  wait_decimated(window_end);
  segment_ready = cycle;
  wait_cycles(12000 - (segment_ready - hold_start));
  if (!(fft_valid === 1'b1 && fft_first === 1'b1 && fft_kind === 1'b0))
    fail("plan: the symbol burst is not waiting at the end of the hold");
  if (model.windows.size() != 1) fail("plan: the window is not waiting behind the symbol");
  $display("ready_hold: fft_ready low for 12000 cycles, the segment ready %0d cycles after the hold began",
           segment_ready - hold_start);

  ready_mode = READY_HIGH;
  wait_symbols_done(3000);
  wait_windows_done(3000);
  if (bursts_gapless < 1) fail("the symbol burst did not run without a gap after the hold");
  finish_test(1, 1);
endtask

// JUMPS, SATURATION AND RACES
// One write, to TIME_JUMPS or a clear of STATUS.TIME_JUMP, with a single jump `lead` cycles after the call.
task automatic race_trial(bit [11:0] addr, int lead, output int offset, output bit [31:0] data);
  fork
    reg_write(addr, addr == ADDR_STATUS ? 32'd1 << STATUS_TIME_JUMP : rand32());
  join_none
  wait_cycles(lead);
  jump_to = bus_time + 32'd2;
  jump_pending = 1'b1;
  @(posedge cfg_clk);
  while (cfg_busy || jump_pending) @(posedge clk);
  offset = jump_cycle - request_cycle;
  reg_read(addr, data);
  wait_cycles(40);
endtask

task automatic test_jumps();
  bit [31:0] clean_from, jump_from, skipped, data;
  int offset, write_request, write_ack;
  int count_zero, count_one, flag_zero, flag_one;
  watchdog = 85000;
  power_up();
  set_nco(32'h0B0B_0B0B, 32'h0);
  start_bus(32'h4000_0000, 1, 1);
  wait_clean(clean_from);

  // The writer is armed for a decimated time that a one-sample gap removes, so
  // the first sample it sees after the gap is past SYM_START.
  jump_from = align8(bus_time + 32'd1200);
  skipped = skipped_time(jump_from, 2);
  configure_symbols(skipped, 1'b0, 0);
  set_ctrl(1'b1, 1'b0);
  while (bus_time != jump_from + 32'd1) @(posedge clk);
  jump_to = jump_from + 32'd2;
  jump_pending = 1'b1;
  wait_samples(700);
  if (model.writer != WRITER_STOPPED) fail("plan: the writer did not see the skipped time as late");
  status_check(-1, 0);
  set_ctrl(1'b0, 1'b0);

  // Single jumps swept across a write. A count in the write's own cycle is
  // lost and a flag set in it survives, so the flag keeps the jump from one
  // offset earlier than the count does.
  count_zero = -1000;
  count_one = 1000;
  flag_zero = -1000;
  flag_one = 1000;
  for (int round = 0; round < 4 && !(count_one == count_zero + 1 && flag_one == flag_zero + 1); round++)
    for (int lead = 0; lead <= 10; lead++) begin
      race_trial(ADDR_TIME_JUMPS, lead, offset, data);
      if (data > 32'd1) fail($sformatf("TIME_JUMPS reads %0d after a write and one jump", data));
      if (data != 0 && offset < count_one) count_one = offset;
      if (data == 0 && offset > count_zero) count_zero = offset;
      race_trial(ADDR_STATUS, lead, offset, data);
      if (data[STATUS_TIME_JUMP] && offset < flag_one) flag_one = offset;
      if (!data[STATUS_TIME_JUMP] && offset > flag_zero) flag_zero = offset;
    end
  $display("jumps: a jump at offset %0d or later survives a write of TIME_JUMPS, one at %0d or later a clear of TIME_JUMP",
           count_one, flag_one);
  if (count_one != count_zero + 1 || flag_one != flag_zero + 1)
    fail($sformatf("the outcome does not step once with the offset (count %0d/%0d, flag %0d/%0d)",
                   count_zero, count_one, flag_zero, flag_one));
  else if (flag_one != count_one - 1)
    fail($sformatf("a clear of TIME_JUMP loses jumps up to offset %0d, a write of TIME_JUMPS up to %0d; the flag must keep one more",
                   flag_zero, count_zero));

  // every sample a jump, until TIME_JUMPS has stopped at 65,535
  bus_step = 2;
  while (model.counter[COUNT_TIME_JUMPS] < 65535) @(posedge clk);
  wait_samples(100);
  reg_check(ADDR_TIME_JUMPS);
  status_check(0, 0);

  // A write meets a count in every cycle; the count restarts from zero.
  reg_write(ADDR_TIME_JUMPS, rand32());
  write_request = jumps_at_request;
  write_ack = jumps_at_ack;
  reg_read(ADDR_TIME_JUMPS, data);
  if (int'(data) < jumps_at_request - write_ack || int'(data) > jumps_at_ack - write_request)
    fail($sformatf("TIME_JUMPS reads %0d after a write, outside %0d to %0d", data, jumps_at_request - write_ack,
                   jumps_at_ack - write_request));

  // A clear of TIME_JUMP meets a set in every cycle; the bit stays set.
  reg_write(ADDR_STATUS, 32'd1 << STATUS_TIME_JUMP);
  status_check(0, 0);

  // steady bus again
  bus_step = 1;
  wait_samples(300);
  reg_write(ADDR_STATUS, 32'd1 << STATUS_TIME_JUMP);
  reg_write(ADDR_TIME_JUMPS, rand32());
  status_check(1, 0);
  reg_check(ADDR_TIME_JUMPS);
  finish_test(0, 0);
endtask

// RESETS MEETING NCO TRIGGERS
// A window after each reset checks the NCO's phase.
task automatic check_after_reset(int number);
  bit [31:0] clean_from;
  while (core_reset) @(posedge clk);
  while (cfg_busy) @(posedge cfg_clk);
  set_ctrl(1'b0, 1'b1);
  wait_clean(clean_from);
  status_check(1, 0);
  reg_check(ADDR_TIME_JUMPS);
  void'(queue_window(align8(model.newest + 32'd8 * 40), 24, number));
  wait_windows_done(3000);
  wait_samples(MARGIN + 16);
endtask

// Edges count from the one after which rst_n falls. A jump or the first sample after a pause is first sampled at the edge given.
task automatic reset_pulse(int jump_edge, int restart_edge, bit [31:0] restart_time);
  for (int edge_number = -2; edge_number <= 8; edge_number++) begin
    @(posedge clk);
    #0.2;
    if (edge_number == jump_edge - 2) begin
      jump_to = bus_time + 32'd3001;
      jump_pending = 1'b1;
    end
    if (edge_number == restart_edge - 2) start_bus(restart_time, 1, 1);
    if (edge_number == 0) begin
      model.core_reset_begin();
      rst_n = 1'b0;
    end
    if (edge_number == 5) rst_n = 1'b1;
  end
endtask

task automatic test_reset_seed();
  bit [31:0] clean_from;
  watchdog = 40000;
  power_up();
  set_nco(32'h2AAA_AAAB, 32'h1234_0000);
  set_context(0, 4321, 0);
  set_context(1, -777, 0);
  start_bus(32'h9000_0000, 1, 1);
  set_ctrl(1'b0, 1'b1);
  wait_clean(clean_from);

  // jump at the start of the reset
  for (int edge_number = 0; edge_number <= 4; edge_number++) begin
    reset_pulse(edge_number, 100, 0);
    check_after_reset(edge_number % 2);
  end

  // first sample, after a pause, at the release
  for (int edge_number = 5; edge_number <= 8; edge_number++) begin
    stop_bus();
    reset_pulse(100, edge_number, bus_time + 32'd100_000);
    check_after_reset(edge_number % 2);
  end

  // NCO write held over the reset, served at the release
  model.core_reset_begin();
  rst_n = 1'b0;
  while (!core_reset) @(posedge clk);
  fork
    set_nco(32'h2AAA_AAAB, 32'h5555_0000);
  join_none
  wait_cycles(8);
  #0.2 rst_n = 1'b1;
  check_after_reset(0);
  finish_test(0, 10);
endtask
