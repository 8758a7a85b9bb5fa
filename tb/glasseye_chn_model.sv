package glasseye_chn_model_pkg;

  `include "glasseye_tables.svh"

  // DESIGN CONSTANTS
  localparam int HB3_TAPS = 43;
  localparam int HB3_DELAY = 4 * (HB3_TAPS - 1) / 2;
  localparam int SETTLE = HB3_DELAY + 22 + 5;      // bus samples from T until T is complete
  localparam int MARGIN = 512;                     // bus samples either side of a specified sample
  localparam int RELOCK = 192;                     // bus samples an event may leave the NCO unlocked
  localparam int LATE_AGE = 1792;                  // decimated samples
  localparam int HISTORY = 65536;                  // decimated samples kept by the model

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_NCO_FREQ = 12'h003;
  localparam bit [11:0] ADDR_NCO_PHASE = 12'h004;
  localparam bit [11:0] ADDR_SYM_START = 12'h005;
  localparam bit [11:0] ADDR_SYM_CONFIG = 12'h006;
  localparam bit [11:0] ADDR_TIME_JUMPS = 12'h007;
  localparam bit [11:0] ADDR_SYM_DONE = 12'h008;
  localparam bit [11:0] ADDR_SYM_ERRORS = 12'h009;
  localparam bit [11:0] ADDR_WIN_DONE = 12'h00A;
  localparam bit [11:0] ADDR_WIN_ERRORS = 12'h00B;
  localparam bit [11:0] ADDR_TIME_NOW = 12'h00C;
  localparam bit [11:0] ADDR_SCRATCH = 12'h00F;
  localparam bit [11:0] ADDR_CONTEXT = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4745_4301;
  localparam bit [31:0] SYM_CONFIG_MASK = 32'h07FF_0001;

  // STATUS bits
  localparam int STATUS_TIME_JUMP = 0;
  localparam int STATUS_SYM_LATE = 1;
  localparam int STATUS_SYM_ABANDONED = 2;
  localparam int STATUS_SYM_OVERRUN = 3;
  localparam int STATUS_SYM_DROPPED = 4;
  localparam int STATUS_WIN_LATE = 5;
  localparam int STATUS_WIN_OVERRUN = 6;
  localparam int STATUS_SYM_ACTIVE = 8;
  localparam int STATUS_NCO_LOCKED = 9;

  // counter indices
  localparam int COUNT_TIME_JUMPS = 0;
  localparam int COUNT_SYM_DONE = 1;
  localparam int COUNT_SYM_ERRORS = 2;
  localparam int COUNT_WIN_DONE = 3;
  localparam int COUNT_WIN_ERRORS = 4;

  // error expectations of a unit
  localparam int ERROR_NEVER = 0;
  localparam int ERROR_ALWAYS = 1;
  localparam int ERROR_EITHER = 2;

  typedef enum int {WRITER_IDLE, WRITER_WAIT, WRITER_RUN, WRITER_STOPPED} writer_state_t;
  typedef enum int {WINDOW_PENDING, WINDOW_SERVED, WINDOW_LATE} window_state_t;

  // ARITHMETIC

  function automatic int round_sat(longint value, int frac);
    longint q, r, half;
    q = value >>> frac;
    r = value - (q <<< frac);
    half = 64'sd1 <<< (frac - 1);
    if (r > half || (r == half && q[0])) q = q + 1;
    if (q > 32767) q = 32767;
    else if (q < -32768) q = -32768;
    return int'(q);
  endfunction

  function automatic void sincos(bit [31:0] phase, output int s, output int c);
    int segment, fine, sq, cq;
    segment = int'(phase[29:23]);
    fine = int'(phase[22:14]) - 256;
    sq = SINE_MID[segment] + ((COSINE_SLOPE[segment] * fine) >>> 10);
    cq = COSINE_MID[segment] - ((SINE_SLOPE[segment] * fine) >>> 10);
    case (phase[31:30])
      2'd0: begin s = sq; c = cq; end
      2'd1: begin s = cq; c = -sq; end
      2'd2: begin s = -sq; c = -cq; end
      default: begin s = -cq; c = sq; end
    endcase
  endfunction

  // Multiply by exp(-j phase), as the mixer and the window rotator do.
  function automatic bit [31:0] rotate(bit [31:0] sample, bit [31:0] phase);
    longint i, q;
    int s, c, ri, rq;
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    sincos(phase, s, c);
    ri = round_sat(i * c + q * s, 15);
    rq = round_sat(q * c - i * s, 15);
    return {rq[15:0], ri[15:0]};
  endfunction

  function automatic bit [31:0] window_phase(int n, bit [17:0] offset);
    bit [17:0] turn;
    turn = 18'(n * int'($signed(offset)));
    return {turn, 14'd0};
  endfunction

  function automatic int hb3_pair(int j);
    case (HB3_TAPS)
      43: return HB3_PAIRS_43[j];
      47: return HB3_PAIRS_47[j];
      51: return HB3_PAIRS_51[j];
      59: return HB3_PAIRS_59[j];
      63: return HB3_PAIRS_63[j];
      default: return HB3_PAIRS_55[j];
    endcase
  endfunction

  function automatic int signed_diff(bit [31:0] a, bit [31:0] b);
    return int'($signed(a - b));
  endfunction

  // HALFBAND

  class halfband;
    int taps, frac, modulus, residue, delay, centre;
    int pair[$];
    int line_i[64];
    int line_q[64];
    int head;
    bit produced;

    function new(int taps, int frac, int modulus, int residue, int delay);
      this.taps = taps;
      this.frac = frac;
      this.modulus = modulus;
      this.residue = residue;
      this.delay = delay;
      centre = (taps - 1) / 2;
      head = 0;
      produced = 0;
      for (int k = 0; k < 64; k++) begin
        line_i[k] = 0;
        line_q[k] = 0;
      end
    endfunction

    function bit push(bit [31:0] sample, bit [31:0] time_in, output bit [31:0] result, output bit [31:0] time_out);
      longint acc_i, acc_q;
      int near, far, yi, yq;
      head = (head + 1) & 63;
      line_i[head] = int'($signed(sample[15:0]));
      line_q[head] = int'($signed(sample[31:16]));
      result = 0;
      time_out = 0;
      if ((int'(time_in[2:0]) & (modulus - 1)) != residue || produced) begin
        produced = 0;
        return 0;
      end
      produced = 1;
      acc_i = longint'(line_i[(head - centre) & 63]) <<< (frac - 1);
      acc_q = longint'(line_q[(head - centre) & 63]) <<< (frac - 1);
      for (int j = 0; j < pair.size(); j++) begin
        near = (head - (centre - 2 * j - 1)) & 63;
        far = (head - (centre + 2 * j + 1)) & 63;
        acc_i += longint'(pair[j]) * longint'(line_i[near] + line_i[far]);
        acc_q += longint'(pair[j]) * longint'(line_q[near] + line_q[far]);
      end
      yi = round_sat(acc_i, frac);
      yq = round_sat(acc_q, frac);
      result = {yq[15:0], yi[15:0]};
      time_out = time_in - 32'(delay);
      return 1;
    endfunction
  endclass

  // UNITS

  class symbol_unit;
    int number;
    bit [7:0] tag;
    int size;
    bit [31:0] body[$];
    int first_centre, last_centre;
    bit [31:0] body_time;
    int expect_error = ERROR_NEVER;
  endclass

  class window_unit;
    bit [7:0] tag;
    bit [31:0] start, opening;
    int length;
    int beats;
    int context_number;
    bit [27:0] entry[$];
    int accept_cycle;
    int front_cycle = -1;
    int accept_age;                // bus time units past the opening at acceptance
    bit late_certain;
    window_state_t state = WINDOW_PENDING;
    int expect_error = ERROR_NEVER;
    bit jump_error;
    int beats_seen;
  endclass

  // MODEL

  class chn_model;
    string failures[$];

    // registers
    bit [1:0] ctrl;
    bit [31:0] nco_freq, nco_phase, sym_start, sym_config, scratch;
    bit [6:0] sticky;
    int counter[5];
    bit [31:0] time_now;
    bit [27:0] context_table[64];
    bit context_known[64];

    // register write in flight
    bit pending_context;
    int pending_context_number;
    bit [27:0] pending_context_value;
    int write_begin_index;
    bit [31:0] write_begin_newest;

    // bus
    int bus_index;
    bit have_prev;
    bit [31:0] prev_time;
    int jump_events;               // every jump since the start, never cleared
    int dirty_lo[$];
    int dirty_hi[$];
    int max_checked_centre;
    int reset_range;
    int nco_range;

    // datapath
    halfband hb1, hb2, hb3;
    bit [31:0] history_time[HISTORY];
    bit [31:0] history_iq[HISTORY];
    int history_centre[HISTORY];
    bit history_valid[HISTORY];
    bit have_decimated;
    bit [31:0] newest;

    // symbol writer
    writer_state_t writer;
    bit [31:0] armed_start;
    int armed_size, armed_cp;
    bit have_prev_decimated;
    bit [31:0] prev_decimated;
    int sym_number, sym_position;
    symbol_unit open_symbol;
    int last_completion_index;
    symbol_unit symbols[$];
    int symbols_completed;
    int symbols_dropped;
    bit head_sending;              // the front symbol's burst is on the port

    // ranging
    window_unit windows[$];

    function new();
      hb1 = new(11, HB1_FRAC, 2, 1, 5);
      hb2 = new(23, HB2_FRAC, 4, 2, 22);
      hb3 = new(HB3_TAPS, HB3_FRAC, 8, 4, HB3_DELAY);
      foreach (HB1_PAIRS[j]) hb1.pair.push_back(HB1_PAIRS[j]);
      foreach (HB2_PAIRS[j]) hb2.pair.push_back(HB2_PAIRS[j]);
      for (int j = 0; j < (HB3_TAPS + 1) / 4; j++) hb3.pair.push_back(hb3_pair(j));
      for (int k = 0; k < HISTORY; k++) begin
        history_valid[k] = 0;
        history_time[k] = 0;
        history_iq[k] = 0;
        history_centre[k] = 0;
      end
      for (int n = 0; n < 64; n++) begin
        context_table[n] = 0;
        context_known[n] = 0;
      end
      bus_index = 0;
      max_checked_centre = -(1 << 30);
      last_completion_index = -(1 << 30);
      reset_registers();
      reset_range = -1;
      nco_range = -1;
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    function void reset_registers();
      ctrl = 0;
      nco_freq = 0;
      nco_phase = 0;
      sym_start = 0;
      sym_config = 0;
      scratch = 0;
      sticky = 0;
      foreach (counter[k]) counter[k] = 0;
      time_now = 0;
      have_prev = 0;
      have_decimated = 0;
      have_prev_decimated = 0;
      writer = WRITER_IDLE;
      open_symbol = null;
      pending_context = 0;
      head_sending = 0;
    endfunction

    function void count(int which);
      if (counter[which] < 65535) counter[which]++;
    endfunction

    // SPECIFIED SAMPLES

    function int add_dirty(int lo, int hi);
      if (lo - MARGIN <= max_checked_centre)
        fail($sformatf("plan: an event at bus sample %0d falls within %0d samples of a unit already checked (up to %0d)",
                       lo, MARGIN, max_checked_centre));
      if (dirty_lo.size() > 0 && dirty_hi[dirty_hi.size() - 1] >= lo - 1 && dirty_lo[dirty_lo.size() - 1] <= lo) begin
        if (hi > dirty_hi[dirty_hi.size() - 1]) dirty_hi[dirty_hi.size() - 1] = hi;
        return dirty_lo.size() - 1;
      end
      dirty_lo.push_back(lo);
      dirty_hi.push_back(hi);
      return dirty_lo.size() - 1;
    endfunction

    // An open range ends RELOCK samples from now, unless something later keeps it open.
    function void close_dirty(int range);
      if (range == dirty_lo.size() - 1 && (reset_range == range) + (nco_range == range) > 1) return;
      dirty_hi[range] = bus_index + RELOCK;
    endfunction

    function bit specified(int centre);
      foreach (dirty_lo[k])
        if (centre + MARGIN >= dirty_lo[k] && centre - MARGIN <= dirty_hi[k]) return 0;
      return 1;
    endfunction

    function bit span_specified(int first, int last);
      foreach (dirty_lo[k])
        if (last + MARGIN >= dirty_lo[k] && first - MARGIN <= dirty_hi[k]) return 0;
      return 1;
    endfunction

    function void note_checked(int centre);
      if (centre > max_checked_centre) max_checked_centre = centre;
    endfunction

    // RESETS

    function void core_reset_begin();
      reset_range = add_dirty(bus_index, 32'h7fff_ffff);
    endfunction

    // Everything in clk returns to its reset value once the domain is in reset.
    function void core_reset_enter();
      reset_registers();
      symbols.delete();
      windows.delete();
    endfunction

    function void core_reset_end();
      if (reset_range >= 0) close_dirty(reset_range);
      reset_range = -1;
    endfunction

    // BUS

    function void bus_sample(bit [31:0] t, bit [15:0] i, bit [15:0] q, bit in_reset);
      bit [31:0] mixed, y1, y2, y3, t1, t2, t3;
      bus_index++;
      if (!in_reset) begin
        if (have_prev && t != prev_time + 1) jump();
        have_prev = 1;
        prev_time = t;
        time_now = t;
      end
      mixed = rotate({q, i}, nco_phase + nco_freq * t);
      if (hb1.push(mixed, t, y1, t1))
        if (hb2.push(y1, t1, y2, t2))
          if (hb3.push(y2, t2, y3, t3))
            decimated(t3, y3, bus_index - SETTLE, in_reset);
    endfunction

    function void jump();
      jump_events++;
      count(COUNT_TIME_JUMPS);
      sticky[STATUS_TIME_JUMP] = 1;
      void'(add_dirty(bus_index, bus_index + RELOCK));
      foreach (windows[k]) begin
        if (windows[k].state == WINDOW_LATE) continue;
        if (windows[k].beats - windows[k].beats_seen <= 8
            && signed_diff(newest, windows[k].opening + 32'(8 * (windows[k].length - 1))) >= 0)
          fail($sformatf("plan: window %0d is within eight beats of its end at a jump", windows[k].tag));
        windows[k].expect_error = ERROR_ALWAYS;
        windows[k].jump_error = 1;
      end
    endfunction

    function void decimated(bit [31:0] t, bit [31:0] iq, int centre, bit in_reset);
      int slot;
      slot = int'(t[18:3]);
      history_time[slot] = t;
      history_iq[slot] = iq;
      history_centre[slot] = centre;
      history_valid[slot] = 1;
      newest = t;
      have_decimated = 1;
      if (!in_reset) writer_sample(t, iq, centre);
    endfunction

    // SYMBOL WRITER

    function void writer_sample(bit [31:0] t, bit [31:0] iq, int centre);
      bit continuous;
      int diff;
      continuous = have_prev_decimated && t == prev_decimated + 8;
      have_prev_decimated = 1;
      prev_decimated = t;
      if (writer == WRITER_WAIT) begin
        diff = signed_diff(t, armed_start);
        if (diff == 0) begin
          writer = WRITER_RUN;
          sym_number = 0;
          sym_position = 0;
          open_symbol = null;
        end else if (diff > 0) begin
          writer = WRITER_STOPPED;
          sticky[STATUS_SYM_LATE] = 1;
        end
      end else if (writer == WRITER_RUN && !continuous) begin
        writer = WRITER_STOPPED;
        sticky[STATUS_SYM_ABANDONED] = 1;
        open_symbol = null;
      end
      if (writer != WRITER_RUN) return;
      if (open_symbol == null) begin
        open_symbol = new();
        open_symbol.number = sym_number;
        open_symbol.tag = 8'(sym_number);
        open_symbol.size = armed_size;
      end
      if (sym_position >= armed_cp) begin
        if (open_symbol.body.size() == 0) begin
          open_symbol.first_centre = centre;
          open_symbol.body_time = t;
        end
        open_symbol.body.push_back(iq);
        open_symbol.last_centre = centre;
      end
      sym_position++;
      if (sym_position == armed_size + armed_cp) begin
        count(COUNT_SYM_DONE);
        last_completion_index = bus_index;
        // The queue holds four symbols besides the one on the port.
        if (symbols.size() == 4 && !head_sending)
          fail($sformatf("plan: symbol %0d completes with four symbols outstanding and none on the port", sym_number));
        if (symbols.size() >= 5 || (symbols.size() == 4 && !head_sending)) begin
          count(COUNT_SYM_ERRORS);
          sticky[STATUS_SYM_DROPPED] = 1;
          symbols_dropped++;
        end else symbols.push_back(open_symbol);
        symbols_completed++;
        open_symbol = null;
        sym_number++;
        sym_position = 0;
      end
    endfunction

    function void writer_enable();
      int ahead;
      armed_start = sym_start & ~32'd7;
      armed_size = sym_config[0] ? 4096 : 2048;
      armed_cp = int'(sym_config[26:16]);
      writer = WRITER_WAIT;
      // The writer arms somewhere between the request and the acknowledge.
      ahead = signed_diff(armed_start, write_begin_newest);
      if (have_decimated && ahead > -16 * 8 && signed_diff(armed_start, newest) <= 0)
        fail($sformatf("plan: SYM_START %08h is too close to the stream (newest %08h) when SYM_EN rises", armed_start, newest));
    endfunction

    function void writer_disable();
      if (writer == WRITER_RUN && last_completion_index >= write_begin_index - 256)
        fail("plan: a symbol completes while SYM_EN is being cleared");
      writer = WRITER_IDLE;
      open_symbol = null;
    endfunction

    function bit armed_or_writing();
      return writer == WRITER_WAIT || writer == WRITER_RUN;
    endfunction

    function int symbol_samples_left();
      if (writer != WRITER_RUN) return -1;
      return armed_size + armed_cp - sym_position;
    endfunction

    // REGISTERS

    function void write_begin(bit [11:0] addr, bit [31:0] data);
      write_begin_index = bus_index;
      write_begin_newest = newest;
      if (addr == ADDR_NCO_FREQ || addr == ADDR_NCO_PHASE) nco_range = add_dirty(bus_index, 32'h7fff_ffff);
      if (addr >= ADDR_CONTEXT && addr < ADDR_CONTEXT + 64) begin
        pending_context = 1;
        pending_context_number = int'(addr - ADDR_CONTEXT);
        pending_context_value = data[27:0];
      end
    endfunction

    function void write_end(bit [11:0] addr, bit [31:0] data);
      bit [1:0] old;
      pending_context = 0;
      case (addr)
        ADDR_CTRL: begin
          old = ctrl;
          ctrl = data[1:0];
          if (!old[0] && data[0]) writer_enable();
          if (old[0] && !data[0]) writer_disable();
        end
        ADDR_STATUS: sticky &= ~data[6:0];
        ADDR_NCO_FREQ, ADDR_NCO_PHASE: begin
          if (addr == ADDR_NCO_FREQ) nco_freq = data;
          else nco_phase = data;
          if (nco_range >= 0) close_dirty(nco_range);
          nco_range = -1;
        end
        ADDR_SYM_START: sym_start = data;
        ADDR_SYM_CONFIG: sym_config = data & SYM_CONFIG_MASK;
        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: counter[addr - ADDR_TIME_JUMPS] = 0;
        ADDR_SCRATCH: scratch = data;
        default:
          if (addr >= ADDR_CONTEXT && addr < ADDR_CONTEXT + 64) begin
            context_table[addr - ADDR_CONTEXT] = data[27:0];
            context_known[addr - ADDR_CONTEXT] = 1;
          end
      endcase
    endfunction

    // Expected read value, and the bits that are fixed at this moment.
    function bit [31:0] read_expect(bit [11:0] addr, output bit [31:0] mask);
      mask = 32'hffff_ffff;
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return {30'd0, ctrl};
        ADDR_STATUS: begin
          mask = 32'hffff_e0ff;
          return {25'd0, sticky};
        end
        ADDR_NCO_FREQ: return nco_freq;
        ADDR_NCO_PHASE: return nco_phase;
        ADDR_SYM_START: return sym_start;
        ADDR_SYM_CONFIG: return sym_config;
        ADDR_TIME_JUMPS, ADDR_SYM_DONE, ADDR_SYM_ERRORS, ADDR_WIN_DONE, ADDR_WIN_ERRORS: return 32'(counter[addr - ADDR_TIME_JUMPS]);
        ADDR_TIME_NOW: return time_now;
        ADDR_SCRATCH: return scratch;
        default: begin
          if (addr >= ADDR_CONTEXT && addr < ADDR_CONTEXT + 64) begin
            if (!context_known[addr - ADDR_CONTEXT]) mask = 32'hf000_0000;
            return {4'd0, context_table[addr - ADDR_CONTEXT]};
          end
          return 0;
        end
      endcase
    endfunction

    // DESCRIPTORS

    function void accept_descriptor(bit [63:0] desc, int cycle);
      window_unit w;
      int number;
      bit [9:0] advance;
      w = new();
      w.start = desc[31:0];
      w.length = int'(desc[42:32]) + 1;
      w.beats = (w.length + 3) / 4;
      number = int'(desc[48:43]);
      w.context_number = number;
      w.tag = desc[56:49];
      if (!context_known[number]) fail($sformatf("plan: window %0d uses context %0d, which was never written", w.tag, number));
      w.entry.push_back(context_table[number]);
      // A write that meets the fetch may land on either side of it.
      if (pending_context && pending_context_number == number) w.entry.push_back(pending_context_value);
      advance = context_table[number][27:18];
      w.opening = (w.start & ~32'd7) - 32'd8 * 32'(advance);
      if (w.entry.size() > 1 && w.entry[1][27:18] != advance)
        fail("plan: a context write that meets a fetch changes the advance");
      w.accept_cycle = cycle;
      w.accept_age = have_decimated ? signed_diff(newest, w.opening) : -(1 << 30);
      w.late_certain = w.accept_age >= LATE_AGE * 8 + MARGIN;
      foreach (windows[k])
        if (windows[k].tag == w.tag && windows[k].state != WINDOW_LATE)
          fail($sformatf("plan: tag %0d is already open", w.tag));
      windows.push_back(w);
    endfunction

    // A window at the front is judged late or served once the design must have decided.
    function void tick(int cycle);
      window_unit w;
      int age;
      if (windows.size() == 0) return;
      w = windows[0];
      if (w.state != WINDOW_PENDING) return;
      if (w.front_cycle < 0) w.front_cycle = cycle;
      if (w.late_certain) begin
        if (cycle >= w.front_cycle + 64 && cycle >= w.accept_cycle + 64) discard_late();
        return;
      end
      if (cycle < w.front_cycle + 1100 || cycle < w.accept_cycle + 1100) return;
      age = have_decimated ? signed_diff(newest, w.opening) : 0;
      if (age < LATE_AGE * 8) w.state = WINDOW_SERVED;
      else fail($sformatf("plan: window %0d is neither clearly late nor clearly in time (age %0d)", w.tag, age / 8));
    endfunction

    function void discard_late();
      window_unit w;
      w = windows.pop_front();
      w.state = WINDOW_LATE;
      sticky[STATUS_WIN_LATE] = 1;
      count(COUNT_WIN_ERRORS);
      if (windows.size() > 0) windows[0].front_cycle = -1;
    endfunction

    // The window that the next fft_first of kind 1 must open, after dropping late ones.
    function window_unit front_window();
      while (windows.size() > 0 && windows[0].late_certain && windows[0].state == WINDOW_PENDING) discard_late();
      if (windows.size() == 0) return null;
      windows[0].state = WINDOW_SERVED;
      return windows[0];
    endfunction

    function void window_done(window_unit w, bit error);
      void'(windows.pop_front());
      if (windows.size() > 0) begin
        windows[0].front_cycle = -1;
        // The design cannot finish w before its last sample is in, so the next window is at least this old at the head.
        if (!w.jump_error && !windows[0].jump_error
            && signed_diff(w.opening + 32'(8 * (w.length - 1)), windows[0].opening) >= LATE_AGE * 8 + MARGIN)
          windows[0].late_certain = 1;
      end
      if (error) begin
        count(COUNT_WIN_ERRORS);
        sticky[STATUS_WIN_OVERRUN] = 1;
      end else count(COUNT_WIN_DONE);
    endfunction

    function void symbol_done(bit error);
      void'(symbols.pop_front());
      head_sending = 0;
      if (error) begin
        count(COUNT_SYM_ERRORS);
        sticky[STATUS_SYM_OVERRUN] = 1;
      end
    endfunction

    // EXPECTED DATA

    function bit window_sample(window_unit w, int candidate, int n, output bit [31:0] value);
      bit [31:0] t;
      int slot;
      t = w.opening + 32'(8 * n);
      slot = int'(t[18:3]);
      value = 0;
      if (!history_valid[slot] || history_time[slot] != t) return 0;
      value = rotate(history_iq[slot], window_phase(n, w.entry[candidate][17:0]));
      return specified(history_centre[slot]);
    endfunction

    function int window_centre(window_unit w, int n);
      bit [31:0] t;
      t = w.opening + 32'(8 * n);
      return history_centre[int'(t[18:3])];
    endfunction

    function bit symbol_specified(symbol_unit s);
      return s.body.size() == s.size && span_specified(s.first_centre, s.last_centre);
    endfunction

    // PLANNING HELPERS

    function int windows_outstanding();
      return windows.size();
    endfunction
  endclass

endpackage
