module glasseye_chn_tb;
  import glasseye_chn_model_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [15:0] chain_in_i = '0;
  logic [15:0] chain_in_q = '0;
  logic chain_in_valid = 1'b0;
  logic [31:0] chain_in_time = '0;
  wire [15:0] chain_out_i, chain_out_q;
  wire chain_out_valid;
  wire [31:0] chain_out_time;
  wire [127:0] fft_data;
  wire fft_valid, fft_first, fft_last, fft_kind, fft_error, fft_restart;
  wire [7:0] fft_tag;
  logic fft_ready = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire desc_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  glasseye_chn dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .chain_in_i(chain_in_i), .chain_in_q(chain_in_q), .chain_in_valid(chain_in_valid), .chain_in_time(chain_in_time),
    .chain_out_i(chain_out_i), .chain_out_q(chain_out_q), .chain_out_valid(chain_out_valid), .chain_out_time(chain_out_time),
    .fft_data(fft_data), .fft_valid(fft_valid), .fft_ready(fft_ready), .fft_first(fft_first), .fft_last(fft_last),
    .fft_kind(fft_kind), .fft_tag(fft_tag), .fft_error(fft_error), .fft_restart(fft_restart),
    .desc_valid(desc_valid), .desc_data(desc_data), .desc_ready(desc_ready),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH STATE
  chn_model model = new();
  string test_name = "workload";
  real period_ns = 0.889;
  int cycle = 0;
  int fail_count = 0;
  int fail_cycle = 0;
  bit [31:0] rng = 32'h2545_f491;

  localparam real CFG_PERIOD = 4.0;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;

  // CLOCKS
  initial begin
    real high, low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // cfg_clk starts at an odd offset so that its edges drift across those of clk.
  initial begin
    #1.313;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // FAILURES
  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) fail_cycle = cycle;
    if (fail_count <= 6) $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
  endfunction

  function automatic bit [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % 32'(hi - lo + 1));
  endfunction

  // RESET TRACKING
  // A domain is in reset from the second edge that samples its pin low to the second that samples it high.
  bit core_reset = 1'b0;
  bit core_judging = 1'b0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_release_cycle = -1000;
  int core_reset_cycle = 0;
  real core_reset_since = 0.0;
  bit cfg_in_reset = 1'b0;
  bit cfg_judging = 1'b0;
  int cfg_low_run = 0;
  int cfg_high_run = 0;

  // BUS DRIVER
  bit bus_on = 1'b0;
  int fill_step = 1;
  int fill_period = 1;
  int fill_acc = 0;
  int fill_random_pct = 0;
  bit [31:0] bus_time = 32'h0;
  int bus_step = 1;
  bit jump_pending = 1'b0;
  bit [31:0] jump_to = 32'h0;
  int jump_cycle = 0;
  int bus_samples = 0;
  int bus_budget = 0;

  // FFT READY DRIVER
  int ready_mode = READY_HIGH;
  int ready_pct = 50;
  int ready_run = 0;
  int ready_low_max = 200;

  // DESCRIPTOR DRIVER
  bit [63:0] desc_queue[$];
  bit [7:0] next_tag = 8'd1;
  int descriptors_taken = 0;

  // PORT MONITOR
  bit [64:0] chain_seen = '0;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  bit [142:0] prev_bundle = '0;
  bit restart_pending = 1'b0;
  bit sym_open = 1'b0;
  symbol_unit sym_expect;
  bit [127:0] sym_beats[$];
  int sym_first_cycle = 0;
  bit win_open = 1'b0;
  window_unit win_expect;
  bit [127:0] win_beats[$];
  int segment_idle = 0;
  int ready_high_run = 0;
  bit gapless_required = 1'b0;
  int symbols_checked = 0;
  int windows_checked = 0;
  int symbol_errors = 0;
  int window_errors = 0;
  int beats_seen = 0;
  int open_symbol_beats = 0;
  int bursts_gapless = 0;

  // register port state
  int rng_on_cycle = -1;
  int rng_off_cycle = 0;
  bit ctrl_pending = 1'b0;
  int outstanding_last = 0;
  int outstanding_since = 0;
  bit cfg_busy = 1'b0;
  bit cfg_prev_ack = 1'b0;
  bit cfg_prev_req = 1'b0;
  bit [31:0] cfg_prev_rdata = '0;
  int access_begin_cycle = 0;
  int active_change_cycle = 0;
  bit active_last = 1'b0;
  int accesses = 0;
  int jumps_at_request = 0;
  int jumps_at_ack = 0;
  int request_cycle = 0;           // clk edge that first samples cfg_req high
  bit request_seen = 1'b0;
  bit reader_stop = 1'b0;
  int clean_cycle = 1 << 30;

  // MEASUREMENT
  int span_request = 0;
  int span_left = 0;
  int span_samples = 0;
  bit span_on = 1'b0;
  bit span_done = 1'b0;
  real span_begin = 0.0;
  real span_end = 0.0;
  int watchdog = 400000;

  // CHAIN CHECK
  function automatic void check_chain();
    bit [64:0] now_out;
    now_out = {chain_out_valid, chain_out_time, chain_out_q, chain_out_i};
    if (cycle > 2 && now_out !== chain_seen)
      fail($sformatf("chain_out %h is not chain_in %h of the cycle before", now_out, chain_seen));
    chain_seen = {chain_in_valid, chain_in_time, chain_in_q, chain_in_i};
  endfunction

  // FFT PORT CHECK
  function automatic bit [142:0] fft_bundle();
    return {fft_data, fft_valid, fft_first, fft_last, fft_kind, fft_tag, fft_error, fft_restart};
  endfunction

  function automatic void check_port(bit was_reset);
    bit [142:0] bundle;
    bundle = fft_bundle();
    if (!core_judging) return;
    if (was_reset) begin
      if (fft_valid !== 1'b0) fail("fft_valid is high in a cycle in reset");
      if (desc_ready !== 1'b0) fail("desc_ready is high in a cycle in reset");
      // the flop takes the reset at the end of the first cycle in reset
      if (cycle > core_reset_cycle + 1 && fft_restart !== 1'b1) fail("fft_restart is low in reset");
      prev_valid = 1'b0;
      prev_ready = fft_ready;
      return;
    end
    if (prev_valid && !prev_ready && bundle !== prev_bundle)
      fail($sformatf("fft outputs changed while fft_valid was high and fft_ready low (%h to %h)", prev_bundle, bundle));
    if (cycle > core_release_cycle && fft_restart !== restart_pending)
      fail($sformatf("fft_restart is %b, expected %b", fft_restart, restart_pending));
    if (fft_error && fft_valid && !fft_last) fail($sformatf("fft_error is high on a beat without fft_last (kind %b, tag %0d)", fft_kind, fft_tag));
    if (fft_valid && fft_first && !fft_kind && !sym_open && model.symbols.size() > 0 && fft_tag == model.symbols[0].tag)
      model.head_sending = 1'b1;
    if (fft_valid && fft_ready) take_beat();
    else if (sym_open && fft_ready && !fft_valid) fail($sformatf("symbol %0d burst has a gap while fft_ready is high", sym_expect.number));
    // The pace of a segment is judged once fft_ready has been high long enough to refill the queue after a hold.
    if (win_open && (win_beats.size() % 64) != 0 && fft_ready && !fft_valid && ready_high_run > 16) begin
      segment_idle++;
      if (segment_idle > 3) fail($sformatf("window %0d segment idles %0d cycles with fft_ready high", win_expect.tag, segment_idle));
    end else segment_idle = 0;
    ready_high_run = fft_ready ? ready_high_run + 1 : 0;
    prev_valid = fft_valid;
    prev_ready = fft_ready;
    prev_bundle = bundle;
  endfunction

  function automatic bit [31:0] lane(bit [127:0] beat, int k);
    return beat[32 * k +: 32];
  endfunction

  function automatic void take_beat();
    beats_seen++;
    if (restart_pending) begin
      if (!fft_first) fail("the first beat after reset lacks fft_first");
      restart_pending = 1'b0;
    end
    if (fft_kind == 1'b0) symbol_beat();
    else window_beat();
  endfunction

  function automatic void symbol_beat();
    if (win_open && (win_beats.size() % 64) != 0) fail($sformatf("symbol beat inside a segment of window %0d", win_expect.tag));
    if (fft_first) begin
      if (sym_open) fail("fft_first inside an open symbol burst");
      sym_open = 1'b1;
      sym_beats.delete();
      sym_first_cycle = cycle;
      if (model.symbols.size() == 0) begin
        fail($sformatf("symbol with tag %0d arrives, none is expected", fft_tag));
        sym_expect = new();
        sym_expect.size = 4096;
      end else begin
        sym_expect = model.symbols[0];
        if (fft_tag !== sym_expect.tag) fail($sformatf("symbol tag %0d, expected %0d", fft_tag, sym_expect.tag));
      end
    end else begin
      if (!sym_open) begin
        fail("symbol beat without fft_first and no burst open");
        return;
      end
      if (fft_tag !== sym_expect.tag) fail($sformatf("symbol tag changes to %0d within a burst", fft_tag));
    end
    sym_beats.push_back(fft_data);
    open_symbol_beats = sym_beats.size();
    if (fft_last) finish_symbol();
    else if (sym_beats.size() >= sym_expect.size / 4) fail($sformatf("symbol %0d has no fft_last on beat %0d", sym_expect.number, sym_beats.size()));
  endfunction

  function automatic void finish_symbol();
    symbol_unit s;
    int beats;
    s = sym_expect;
    sym_open = 1'b0;
    beats = s.size / 4;
    if (sym_beats.size() != beats) fail($sformatf("symbol %0d has %0d beats, expected %0d", s.number, sym_beats.size(), beats));
    if (gapless_required && !fft_error && cycle - sym_first_cycle + 1 != sym_beats.size())
      fail($sformatf("symbol %0d took %0d cycles for %0d beats", s.number, cycle - sym_first_cycle + 1, sym_beats.size()));
    if (gapless_required && cycle - sym_first_cycle + 1 == sym_beats.size()) bursts_gapless++;
    if (model.symbols.size() == 0 || model.symbols[0] != s) return;
    if (fft_error) begin
      symbol_errors++;
      if (s.expect_error == ERROR_NEVER) fail($sformatf("symbol %0d arrives with fft_error", s.number));
      model.symbol_done(1'b1);
      return;
    end
    if (s.expect_error == ERROR_ALWAYS) fail($sformatf("symbol %0d arrives without the expected fft_error", s.number));
    if (!model.symbol_specified(s)) fail($sformatf("plan: symbol %0d contains samples that are not specified", s.number));
    for (int b = 0; b < beats && b < sym_beats.size(); b++)
      for (int k = 0; k < 4; k++)
        if (lane(sym_beats[b], k) !== s.body[4 * b + k]) begin
          fail($sformatf("symbol %0d (tag %0d) body sample %0d, time %08h: got I %0d Q %0d, expected I %0d Q %0d",
                         s.number, s.tag, 4 * b + k, s.body_time + 32'(8 * (4 * b + k)),
                         $signed(lane(sym_beats[b], k)[15:0]), $signed(lane(sym_beats[b], k)[31:16]),
                         $signed(s.body[4 * b + k][15:0]), $signed(s.body[4 * b + k][31:16])));
          b = beats;
          break;
        end
    model.note_checked(s.last_centre);
    symbols_checked++;
    model.symbol_done(1'b0);
  endfunction

  function automatic void window_beat();
    if (sym_open) fail($sformatf("window beat inside the burst of symbol %0d", sym_expect.number));
    if (fft_first) begin
      if (win_open) fail($sformatf("window %0d opens inside window %0d", fft_tag, win_expect.tag));
      win_open = 1'b1;
      win_beats.delete();
      win_expect = model.front_window();
      if (win_expect == null) begin
        fail($sformatf("window with tag %0d arrives, none is expected", fft_tag));
        win_expect = new();
        win_expect.beats = 512;
        win_expect.tag = fft_tag;
      end else if (fft_tag !== win_expect.tag)
        fail($sformatf("window tag %0d, expected %0d", fft_tag, win_expect.tag));
    end else begin
      if (!win_open) begin
        fail("window beat without fft_first and no window open");
        return;
      end
      if (fft_tag !== win_expect.tag) fail($sformatf("window tag changes from %0d to %0d", win_expect.tag, fft_tag));
    end
    win_beats.push_back(fft_data);
    win_expect.beats_seen = win_beats.size();
    if (fft_last) finish_window();
    else if (win_beats.size() >= win_expect.beats) fail($sformatf("window %0d has no fft_last on beat %0d", win_expect.tag, win_beats.size()));
  endfunction

  function automatic void finish_window();
    window_unit w;
    bit [31:0] value, got;
    bit matched, ok;
    string why;
    w = win_expect;
    win_open = 1'b0;
    if (win_beats.size() != w.beats) fail($sformatf("window %0d has %0d beats, expected %0d", w.tag, win_beats.size(), w.beats));
    if (model.windows.size() == 0 || model.windows[0] != w) return;
    if (fft_error) begin
      window_errors++;
      if (w.expect_error == ERROR_NEVER) fail($sformatf("window %0d arrives with fft_error", w.tag));
      model.window_done(w, 1'b1);
      return;
    end
    if (w.expect_error == ERROR_ALWAYS) fail($sformatf("window %0d arrives without the expected fft_error", w.tag));
    matched = 1'b0;
    why = "";
    for (int c = 0; c < w.entry.size() && !matched; c++) begin
      ok = 1'b1;
      for (int n = 0; n < 4 * w.beats && ok; n++) begin
        got = lane(win_beats[n / 4], n % 4);
        if (n >= w.length) begin
          if (got !== 32'd0) begin
            ok = 1'b0;
            if (c == 0) why = $sformatf("window %0d lane %0d past its end is %h, not zero", w.tag, n, got);
          end
          continue;
        end
        if (!model.window_sample(w, c, n, value)) begin
          fail($sformatf("plan: window %0d sample %0d (time %08h) is not specified", w.tag, n, w.opening + 32'(8 * n)));
          return;
        end
        if (got !== value) begin
          ok = 1'b0;
          if (c == 0)
            why = $sformatf("window %0d (opening %08h, context %0d) sample %0d, time %08h: got I %0d Q %0d, expected I %0d Q %0d",
                            w.tag, w.opening, w.context_number, n, w.opening + 32'(8 * n), $signed(got[15:0]), $signed(got[31:16]),
                            $signed(value[15:0]), $signed(value[31:16]));
        end
      end
      matched = ok;
    end
    if (!matched) fail(why);
    for (int n = 0; n < w.length; n++) model.note_checked(model.window_centre(w, n));
    windows_checked++;
    model.window_done(w, 1'b0);
  endfunction

  // DESCRIPTORS
  function automatic void take_descriptor(bit was_reset);
    if (!core_judging || was_reset) return;
    if (desc_valid && desc_ready) begin
      model.accept_descriptor(desc_data, cycle);
      descriptors_taken++;
      if (desc_queue.size() > 0) void'(desc_queue.pop_front());
    end
    if (model.windows_outstanding() != outstanding_last) begin
      outstanding_last = model.windows_outstanding();
      outstanding_since = cycle;
    end
    if (ctrl_pending) return;
    if (rng_on_cycle >= 0 && cycle > rng_on_cycle + 4 && cycle > core_release_cycle + 4 && outstanding_last <= 3
        && cycle > outstanding_since + 3 && desc_ready !== 1'b1)
      fail($sformatf("desc_ready is low with RNG_EN set and %0d windows outstanding", outstanding_last));
    if (rng_on_cycle < 0 && cycle > rng_off_cycle + 4 && cycle > core_release_cycle + 1 && desc_ready !== 1'b0)
      fail("desc_ready is high with RNG_EN clear");
  endfunction

  // RESET TRANSITIONS
  function automatic void track_core_reset();
    if (rst_n === 1'b0) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
    if (core_low_run == 2 && !core_reset) begin
      core_reset = 1'b1;
      core_judging = 1'b1;
      core_reset_since = $realtime;
      core_reset_cycle = cycle;
      restart_pending = 1'b1;
      model.core_reset_enter();
      sym_open = 1'b0;
      win_open = 1'b0;
      sym_beats.delete();
      win_beats.delete();
      rng_on_cycle = -1;
    end
    if (core_high_run == 2 && core_reset) begin
      core_reset = 1'b0;
      core_release_cycle = cycle;
      rng_off_cycle = cycle;
      model.core_reset_end();
    end
  endfunction

  // INPUT PLANNING
  bit next_valid;
  bit [31:0] next_time;
  bit [15:0] next_i, next_q;
  bit next_ready;
  bit next_desc_valid;
  bit [63:0] next_desc_data;

  function automatic void make_sample(bit [31:0] t, output bit [15:0] i, output bit [15:0] q);
    bit [31:0] r;
    int s, c, block, sign;
    r = rand32();
    block = int'(t[31:9] * 32'h9e37_79b9 >> 28);
    if (block < 8) begin
      i = r[15:0];
      q = r[31:16];
    end else if (block < 11) begin
      i = 16'($signed(r[15:0]) >>> 5);
      q = 16'($signed(r[31:16]) >>> 5);
    end else begin
      // a full-scale tone on the channel with phase flips drives every stage into saturation
      sincos(model.nco_phase + model.nco_freq * t, s, c);
      sign = t[8] ? -1 : 1;
      i = 16'(sign * c);
      q = 16'(sign * s);
    end
  endfunction

  function automatic void plan_inputs();
    bit take;
    take = 1'b0;
    if (span_request > 0 && !span_on && !span_done && fill_acc == 0) begin
      span_on = 1'b1;
      span_left = span_request;
      span_begin = $realtime;
    end
    if (span_on && span_left == 0) begin
      span_on = 1'b0;
      span_done = 1'b1;
      span_end = $realtime;
    end
    if (span_on) span_left--;
    if (bus_on) begin
      if (fill_random_pct > 0) take = int'(rand32() % 100) < fill_random_pct;
      else begin
        fill_acc += fill_step;
        if (fill_acc >= fill_period) begin
          fill_acc -= fill_period;
          take = 1'b1;
        end
      end
    end
    next_valid = take;
    if (take) begin
      if (jump_pending) begin
        bus_time = jump_to;
        jump_pending = 1'b0;
        jump_cycle = cycle;
      end
      next_time = bus_time;
      bus_time = bus_time + 32'(bus_step);
      make_sample(next_time, next_i, next_q);
      model.bus_sample(next_time, next_i, next_q, core_reset);
      bus_samples++;
      if (span_on) span_samples++;
      if (bus_budget > 0) begin
        bus_budget--;
        if (bus_budget == 0) bus_on = 1'b0;
      end
    end else begin
      next_time = rand32();
      next_i = 16'(rand32());
      next_q = 16'(rand32());
    end

    case (ready_mode)
      READY_HIGH: next_ready = 1'b1;
      READY_LOW: next_ready = 1'b0;
      READY_RANDOM: next_ready = int'(rand32() % 100) < ready_pct;
      default: begin
        if (ready_run == 0) begin
          next_ready = !next_ready;
          ready_run = next_ready ? rand_range(1, 3 * ready_low_max) : rand_range(1, ready_low_max);
        end
        ready_run--;
      end
    endcase

    next_desc_valid = desc_queue.size() > 0;
    next_desc_data = next_desc_valid ? desc_queue[0] : {rand32(), rand32()};
  endfunction

  // MAIN CYCLE
  always @(posedge clk) begin
    bit was_reset;
    cycle++;
    if (cfg_req && !request_seen) request_cycle = cycle;
    request_seen = cfg_req;
    was_reset = core_reset;
    check_chain();
    check_port(was_reset);
    take_descriptor(was_reset);
    track_core_reset();
    model.tick(cycle);
    while (model.failures.size() > 0) fail(model.failures.pop_front());
    if (model.armed_or_writing() != active_last) begin
      active_last = model.armed_or_writing();
      active_change_cycle = cycle;
    end
    plan_inputs();
    chain_in_valid <= next_valid;
    chain_in_time <= next_time;
    chain_in_i <= next_i;
    chain_in_q <= next_q;
    fft_ready <= next_ready;
    desc_valid <= next_desc_valid;
    desc_data <= next_desc_data;
    if (cycle > watchdog) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
    if (fail_count > 0 && cycle > fail_cycle + 300) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  end

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    bit was_reset;
    was_reset = cfg_in_reset;
    if (cfg_judging) begin
      if (was_reset && cfg_ack !== 1'b0) fail("cfg_ack is high in a cfg_clk cycle in reset");
      // the requester drops its request as its own reset falls, so the handshake is not judged then
      if (!was_reset && cfg_rst_n !== 1'b0) begin
        // an edge of cfg_ack answers the request level sampled at that same edge
        if (cfg_ack && !cfg_prev_ack && !cfg_prev_req) fail("cfg_ack rises with no request");
        if (!cfg_ack && cfg_prev_ack && cfg_prev_req) fail("cfg_ack falls while cfg_req is high");
        if (cfg_ack && !cfg_prev_ack && core_reset && $realtime - core_reset_since > 3.5 * CFG_PERIOD)
          fail("cfg_ack rises while clk is in reset");
        if (cfg_ack && cfg_prev_ack && cfg_rdata !== cfg_prev_rdata) fail("cfg_rdata changes while cfg_ack is high");
      end
    end
    cfg_prev_ack = cfg_ack;
    cfg_prev_req = cfg_req;
    cfg_prev_rdata = cfg_rdata;
    if (cfg_rst_n === 1'b0) begin
      cfg_low_run++;
      cfg_high_run = 0;
    end else begin
      cfg_high_run++;
      cfg_low_run = 0;
    end
    if (cfg_low_run == 2 && !cfg_in_reset) begin
      cfg_in_reset = 1'b1;
      cfg_judging = 1'b1;
    end
    if (cfg_high_run == 2 && cfg_in_reset) begin
      cfg_in_reset = 1'b0;
    end
  end

  // REGISTER ACCESS
  bit [31:0] access_time_req;
  int access_count_req[5];

  // Signals of the register port change and are judged just after a cfg_clk edge, never at one.
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.2;
  endtask

  task automatic cfg_wait_ack(bit level, string what);
    int guard;
    guard = 0;
    while (cfg_ack !== level) begin
      cfg_edge();
      guard++;
      if (guard > 2000) begin
        fail(what);
        break;
      end
    end
  endtask

  task automatic cfg_access(input bit we, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    while (cfg_busy) @(posedge cfg_clk);
    cfg_busy = 1'b1;
    cfg_edge();
    while (cfg_in_reset) cfg_edge();
    cfg_wait_ack(1'b0, "cfg_ack stays high");
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    access_begin(we, addr, wdata);
    cfg_edge();
    cfg_wait_ack(1'b1, $sformatf("no cfg_ack for the access to %03h", addr));
    jumps_at_ack = model.jump_events;
    rdata = cfg_rdata;
    if (we) access_end_write(addr, wdata);
    cfg_req = 1'b0;
    cfg_we = 1'(rand32());
    cfg_addr = 12'(rand32());
    cfg_wdata = rand32();
    cfg_edge();
    cfg_wait_ack(1'b0, "cfg_ack does not fall");
    accesses++;
    cfg_busy = 1'b0;
  endtask

  function automatic void access_begin(bit we, bit [11:0] addr, bit [31:0] wdata);
    access_begin_cycle = cycle;
    jumps_at_request = model.jump_events;
    access_time_req = model.time_now;
    foreach (access_count_req[k]) access_count_req[k] = model.counter[k];
    if (we) model.write_begin(addr, wdata);
    if (we && addr == ADDR_CTRL) ctrl_pending = 1'b1;
  endfunction

  function automatic void access_end_write(bit [11:0] addr, bit [31:0] wdata);
    bit old_rng;
    old_rng = model.ctrl[1];
    model.write_end(addr, wdata);
    if (addr == ADDR_CTRL) begin
      ctrl_pending = 1'b0;
      if (wdata[1] && !old_rng) rng_on_cycle = cycle;
      if (!wdata[1]) begin
        rng_on_cycle = -1;
        rng_off_cycle = cycle;
      end
    end
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    cfg_access(1'b0, addr, 32'(rand32()), data);
  endtask

  // fixed bits against the model
  task automatic reg_check(bit [11:0] addr);
    bit [31:0] data, expect_value, mask;
    reg_read(addr, data);
    expect_value = model.read_expect(addr, mask);
    if ((data & mask) !== (expect_value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expect_value, mask));
  endtask

  // SYM_ACTIVE is judged only once the writer has kept its state for a while, since the design follows it late.
  function automatic void judge_active(bit [31:0] data);
    if (active_change_cycle < access_begin_cycle - 400 && data[STATUS_SYM_ACTIVE] !== active_last)
      fail($sformatf("STATUS.SYM_ACTIVE is %b with the writer %s", data[STATUS_SYM_ACTIVE], model.writer.name()));
  endfunction

  // locked is 0, 1, or -1 for not judged; level is -1 for not judged.
  task automatic status_check(int locked, int level);
    bit [31:0] data, expect_value, mask;
    reg_read(ADDR_STATUS, data);
    expect_value = model.read_expect(ADDR_STATUS, mask);
    if (locked >= 0) begin
      mask[STATUS_NCO_LOCKED] = 1'b1;
      expect_value[STATUS_NCO_LOCKED] = 1'(locked);
    end
    if (level >= 0) begin
      mask[12:10] = 3'b111;
      expect_value[12:10] = 3'(level);
    end
    if ((data & mask) !== (expect_value & mask))
      fail($sformatf("STATUS reads %08h, expected %08h (mask %08h)", data, expect_value, mask));
    judge_active(data);
  endtask

  // Volatile registers are checked against what the model held around the access.
  task automatic reg_check_live(bit [11:0] addr);
    bit [31:0] data, expect_value, mask;
    int lo, hi;
    reg_read(addr, data);
    expect_value = model.read_expect(addr, mask);
    case (addr)
      ADDR_TIME_NOW: begin
        if (signed_diff(data, access_time_req) < -2 || signed_diff(model.time_now, data) < 0)
          fail($sformatf("TIME_NOW reads %08h, outside %08h to %08h", data, access_time_req, model.time_now));
      end
      ADDR_SYM_DONE: begin
        lo = access_count_req[COUNT_SYM_DONE] - 1;
        hi = model.counter[COUNT_SYM_DONE];
        if (int'(data) < lo || int'(data) > hi) fail($sformatf("SYM_DONE reads %0d, outside %0d to %0d", data, lo, hi));
      end
      ADDR_WIN_DONE: begin
        lo = access_count_req[COUNT_WIN_DONE];
        hi = model.counter[COUNT_WIN_DONE] + 4;
        if (int'(data) < lo || int'(data) > hi) fail($sformatf("WIN_DONE reads %0d, outside %0d to %0d", data, lo, hi));
      end
      ADDR_STATUS: begin
        if (data[12:10] > 3'd4) fail($sformatf("STATUS shows a descriptor queue level of %0d", data[12:10]));
        if ((data & mask) !== (expect_value & mask))
          fail($sformatf("STATUS reads %08h, expected %08h (mask %08h)", data, expect_value, mask));
        judge_active(data);
        if (cycle > clean_cycle && data[STATUS_NCO_LOCKED] !== 1'b1) fail("STATUS.NCO_LOCKED is clear in a steady stream");
      end
      default:
        if ((data & mask) !== (expect_value & mask))
          fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expect_value, mask));
    endcase
  endtask

  task automatic register_reader();
    bit [11:0] list[] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_NCO_FREQ, ADDR_NCO_PHASE, ADDR_SYM_START, ADDR_SYM_CONFIG, ADDR_TIME_JUMPS,
                          ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS, ADDR_TIME_NOW, ADDR_SCRATCH, 12'h00D, 12'h1C0};
    int k;
    k = 0;
    while (!reader_stop) begin
      if (k % 4 == 3) reg_check_live(ADDR_CONTEXT + 12'(rand_range(0, 15)));
      else reg_check_live(list[rand_range(0, list.size() - 1)]);
      if (k % 16 == 5) reg_write(ADDR_SCRATCH, rand32());
      k++;
    end
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_samples(int n);
    int target;
    target = bus_samples + n;
    while (bus_samples < target) @(posedge clk);
  endtask

  // Wait until the model holds decimated sample t.
  task automatic wait_decimated(bit [31:0] t);
    while (!model.have_decimated || signed_diff(model.newest, t) < 0) @(posedge clk);
  endtask

  function automatic bit [31:0] align8(bit [31:0] t);
    return t & ~32'd7;
  endfunction

  // First decimated time that the halfband rule skips when the bus goes from `jump_from` to jump_from + gap.
  function automatic bit [31:0] skipped_time(bit [31:0] jump_from, int gap);
    halfband stage[3];
    bit [31:0] value, t, t1, t2, t3, last;
    stage[0] = new(11, HB1_FRAC, 2, 1, 5);
    stage[1] = new(23, HB2_FRAC, 4, 2, 22);
    stage[2] = new(HB3_TAPS, HB3_FRAC, 8, 4, HB3_DELAY);
    last = '0;
    for (int k = -800; k < 400; k++) begin
      t = k <= 0 ? jump_from + 32'(k) : jump_from + 32'(gap + k - 1);
      if (stage[0].push('0, t, value, t1) && stage[1].push('0, t1, value, t2) && stage[2].push('0, t2, value, t3)) begin
        if (k > 0 && t3 != last + 32'd8) return last + 32'd8;
        last = t3;
      end
    end
    fail($sformatf("plan: a gap of %0d after %08h skips no decimated time", gap, jump_from));
    return last;
  endfunction

  task automatic power_up();
    model.core_reset_begin();
    repeat (5) @(posedge clk);
    #0.31 cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    while (core_reset || core_high_run < 3) @(posedge clk);
    while (cfg_in_reset) @(posedge cfg_clk);
    @(posedge cfg_clk);
  endtask

  task automatic start_bus(bit [31:0] first_time, int num, int den);
    bus_time = first_time;
    fill_step = num;
    fill_period = den;
    fill_acc = 0;
    bus_on = 1'b1;
  endtask

  task automatic stop_bus();
    bus_on = 1'b0;
    @(posedge clk);
  endtask

  task automatic set_nco(bit [31:0] freq, bit [31:0] phase);
    reg_write(ADDR_NCO_FREQ, freq);
    reg_write(ADDR_NCO_PHASE, phase);
  endtask

  task automatic set_context(int n, int offset, int advance);
    reg_write(ADDR_CONTEXT + 12'(n), {4'(rand32()), 10'(advance), 18'(offset)});
  endtask

  task automatic random_contexts(int count, int max_advance);
    for (int n = 0; n < count; n++) set_context(n, int'(rand32() % 32'h40000) - 32'h20000, rand_range(0, max_advance));
  endtask

  // First time whose decimated samples are specified, with the bus running now.
  task automatic wait_clean(output bit [31:0] clean_from);
    wait_samples(MARGIN + RELOCK + 96);
    clean_from = align8(bus_time) + 32'd8;
    clean_cycle = cycle + 400;
  endtask

  task automatic set_ctrl(bit sym_en, bit rng_en);
    reg_write(ADDR_CTRL, {30'(rand32()) << 2, rng_en, sym_en});
  endtask

  task automatic configure_symbols(bit [31:0] start, bit size4k, int cp);
    reg_write(ADDR_SYM_START, start | (rand32() & 32'd7));
    reg_write(ADDR_SYM_CONFIG, {5'(rand32()), 11'(cp), 15'(rand32()), size4k});
  endtask

  function automatic int context_advance(int n);
    return int'(model.context_table[n][27:18]);
  endfunction

  function automatic bit [63:0] descriptor(bit [31:0] start, int length, int number, bit [7:0] tag);
    return {7'(rand32()), tag, 6'(number), 11'(length - 1), start | (rand32() & 32'd7)};
  endfunction

  // Queue a window by its opening; the start is the opening plus the context's advance.
  function automatic bit [7:0] queue_window(bit [31:0] opening, int length, int number);
    bit [7:0] tag;
    tag = next_tag;
    next_tag = next_tag + 8'd1;
    desc_queue.push_back(descriptor(opening + 32'(8 * context_advance(number)), length, number, tag));
    return tag;
  endfunction

  task automatic wait_windows_done(int limit);
    int start;
    start = cycle;
    while ((model.windows.size() > 0 || desc_queue.size() > 0) && cycle < start + limit) @(posedge clk);
    if (model.windows.size() > 0 || desc_queue.size() > 0)
      fail($sformatf("%0d windows still outstanding, the first with tag %0d", model.windows.size() + desc_queue.size(),
                     model.windows.size() > 0 ? model.windows[0].tag : 8'd0));
  endtask

  task automatic wait_symbols_done(int limit);
    int start;
    start = cycle;
    while (model.symbols.size() > 0 && cycle < start + limit) @(posedge clk);
    if (model.symbols.size() > 0) fail($sformatf("symbol %0d never arrives", model.symbols[0].number));
  endtask

  task automatic wait_symbol_left(int samples);
    while (!(model.writer == WRITER_RUN && model.symbol_samples_left() <= samples)) @(posedge clk);
  endtask

  // Wait until the open symbol is clear of its boundaries, so that SYM_EN can be cleared without a race.
  task automatic wait_symbol_safe();
    int left;
    forever begin
      left = model.symbol_samples_left();
      if (left < 0 || (left > 48 && left < model.armed_size + model.armed_cp - 48)) break;
      @(posedge clk);
    end
  endtask

  // WINDOW STREAM
  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;

  task automatic window_stream(bit [31:0] clean_from, int min_length, int max_length, int contexts, int past_pct, int depth);
    bit [31:0] next_open, opening;
    int length, number, back;
    stream_running = 1'b1;
    next_open = clean_from;
    while (!stream_stop) begin
      if (model.windows_outstanding() + desc_queue.size() >= depth) begin
        @(posedge clk);
        continue;
      end
      length = rand_range(min_length, max_length);
      number = rand_range(0, contexts - 1);
      // a window into the past goes only to an empty queue, so that it cannot age into lateness behind others
      if (int'(rand32() % 100) < past_pct && model.windows_outstanding() + desc_queue.size() == 0) begin
        back = rand_range(8, 600);
        opening = model.newest - 32'(8 * back);
        if (signed_diff(opening, clean_from) < 0) opening = clean_from;
      end else begin
        opening = next_open;
        if (signed_diff(opening, model.newest + 32'd128) < 0) opening = align8(model.newest + 32'd128);
        next_open = opening + 32'(8 * (rand32() % 2 == 0 ? length / 2 : length + rand_range(0, 40)));
      end
      void'(queue_window(opening, length, number));
      @(posedge clk);
    end
    stream_running = 1'b0;
  endtask

  // The stream may not have started yet when it is stopped, so wait a cycle before looking.
  task automatic stop_stream();
    stream_stop = 1'b1;
    @(posedge clk);
    while (stream_running) @(posedge clk);
    stream_stop = 1'b0;
  endtask

  // END OF TEST
  task automatic finish_test(int min_symbols, int min_windows);
    if (stream_running) stop_stream();
    reader_stop = 1'b1;
    while (cfg_busy) @(posedge cfg_clk);
    if (model.ctrl[0]) begin
      wait_symbol_safe();
      set_ctrl(1'b0, model.ctrl[1]);
    end
    wait_windows_done(200000);
    wait_symbols_done(200000);
    if (bus_on) wait_samples(MARGIN + 100);
    stop_bus();
    ready_mode = READY_HIGH;
    wait_cycles(400);
    if (sym_open || win_open) fail("a unit is still open after the drain");
    if (model.symbols.size() > 0 || model.windows.size() > 0) fail("units are still expected after the drain");
    status_check(1, 0);
    for (int k = 0; k < 5; k++) reg_check(ADDR_TIME_JUMPS + 12'(k));
    reg_check(ADDR_TIME_NOW);
    reg_check(ADDR_CTRL);
    if (symbols_checked < min_symbols) fail($sformatf("only %0d symbols were checked, the test needs %0d", symbols_checked, min_symbols));
    if (windows_checked < min_windows) fail($sformatf("only %0d windows were checked, the test needs %0d", windows_checked, min_windows));
    $display("%s: %0d symbols and %0d windows checked, %0d symbols and %0d windows with fft_error, %0d beats, %0d bus samples, %0d register accesses",
             test_name, symbols_checked, windows_checked, symbol_errors, window_errors, beats_seen, bus_samples, accesses);
    wait_cycles(10);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  `include "glasseye_chn_tests.svh"

  // RUN SELECTION
  // Each run has a process of its own, so that the compiler splits the runs apart.
  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    return chosen == name;
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) rng = 32'(seed) * 32'h9e37_79b9 + 32'd1;
    if (!(selected("workload") || selected("burst") || selected("ready_random") || selected("long_windows")
          || selected("advance") || selected("registers") || selected("core_reset") || selected("cfg_reset")
          || selected("late_window") || selected("overrun") || selected("time_jump") || selected("dropped")
          || selected("ready_hold") || selected("jumps") || selected("reset_seed"))) begin
      fail($sformatf("no test named %s", test_name));
      $finish;
    end
  end

  initial if (selected("workload")) test_workload();
  initial if (selected("burst")) test_burst();
  initial if (selected("ready_random")) test_ready_random();
  initial if (selected("long_windows")) test_long_windows();
  initial if (selected("advance")) test_advance();
  initial if (selected("registers")) test_registers();
  initial if (selected("core_reset")) test_core_reset();
  initial if (selected("cfg_reset")) test_cfg_reset();
  initial if (selected("late_window")) test_late_window();
  initial if (selected("overrun")) test_overrun();
  initial if (selected("time_jump")) test_time_jump();
  initial if (selected("dropped")) test_dropped();
  initial if (selected("ready_hold")) test_ready_hold();
  initial if (selected("jumps")) test_jumps();
  initial if (selected("reset_seed")) test_reset_seed();

  // The cycle watchdog needs a running clock; this one does not.
  initial begin
    #1000000.0;
    $display("BENCH FAIL %s: watchdog at 1 ms of simulated time", test_name);
    $finish;
  end

endmodule
