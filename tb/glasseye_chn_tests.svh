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
