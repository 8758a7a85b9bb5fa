// Drain of the symbol and ranging rings to the FFT port, with the window rotator.
module drain (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          sym_wr_valid,
    input  [10:0]  sym_wr_word,
    input  [127:0] sym_wr_data,
    input          sym_done_valid,
    input  [10:0]  sym_done_base,
    input          sym_done_size,
    input  [7:0]   sym_done_tag,
    input  [15:0]  sym_done_first,
    input          rng_wr_valid,
    input  [8:0]   rng_wr_word,
    input  [127:0] rng_wr_data,
    input  [26:0]  rng_wr_stamp,
    input          win_valid,
    input  [31:0]  win_open,
    input  [11:0]  win_length,
    input  [17:0]  win_offset,
    input  [7:0]   win_tag,
    input          win_error,
    output         win_pop,
    output [127:0] fft_data,
    output         fft_valid,
    output         fft_first,
    output         fft_last,
    output         fft_kind,
    output [7:0]   fft_tag,
    output         fft_error,
    output         fft_restart,
    input          fft_ready,
    output         ev_sym_overrun,
    output         ev_sym_dropped,
    output         ev_win_overrun,
    output         ev_win_done
);

    localparam IDLE        = 2'd0;
    localparam SEND_SYMBOL = 2'd1;
    localparam SEND_WINDOW = 2'd2;

    localparam W_NONE   = 3'd0;
    localparam W_PREP   = 3'd1;
    localparam W_LAST   = 3'd2;
    localparam W_SETTLE = 3'd3;
    localparam W_WAIT   = 3'd4;
    localparam W_ISSUE  = 3'd5;
    localparam W_TAIL   = 3'd6;

    reg  [1:0]   send;
    reg  [2:0]   window_state;
    wire         room;
    wire         burst_issue;
    wire         window_issue;
    wire         window_read;
    reg  [2:0]   burst_macro;
    reg  [7:0]   burst_address;
    reg  [28:0]  window_time;       // time bits 31:3 of the next window sample
    reg          pack_valid;
    reg          pack_last;
    reg          pack_segment_end;

    // SYMBOL RING WRITES

    // The writer's words are consecutive modulo 1536 from reset, so macro and
    // address are kept as counters beside it instead of dividing its word.
    reg  [2:0]   symbol_write_macro;     // word mod 6
    reg  [7:0]   symbol_write_address;   // word div 6
    reg  [15:0]  symbol_write_count;
    reg          symbol_hold_valid;
    reg  [2:0]   symbol_hold_macro;
    reg  [7:0]   symbol_hold_address;
    reg  [127:0] symbol_hold_data;
    wire         symbol_hold_clk;
    wire [5:0]   symbol_read = {6{burst_issue}} & (6'b000001 << burst_macro);
    wire         symbol_write_blocked = symbol_read[symbol_write_macro];
    wire         symbol_hold_blocked = symbol_read[symbol_hold_macro];
    wire [5:0]   symbol_write_direct = {6{sym_wr_valid & !symbol_write_blocked}} & (6'b000001 << symbol_write_macro);
    wire [5:0]   symbol_write_held = {6{symbol_hold_valid & !symbol_hold_blocked}} & (6'b000001 << symbol_hold_macro);
    wire [5:0]   symbol_write = symbol_write_direct | symbol_write_held;

    // Writes come at most once in 32 cycles and a held write goes out in the
    // next cycle, so a direct and a held write never meet on the shared bus.
    wire [7:0]   symbol_write_bus_address = symbol_hold_valid ? symbol_hold_address : symbol_write_address;
    wire [127:0] symbol_write_bus_data = symbol_hold_valid ? symbol_hold_data : sym_wr_data;

    clock_gate u_symbol_hold_gate (.clk(clk), .enable(sym_wr_valid), .test_enable(scan_en), .gated_clk(symbol_hold_clk));

    always @(posedge symbol_hold_clk) begin
        symbol_hold_macro   <= symbol_write_macro;
        symbol_hold_address <= symbol_write_address;
        symbol_hold_data    <= sym_wr_data;
    end

    always @(posedge clk)
        if (!rst_n)
            symbol_hold_valid <= 1'b0;
        else if (sym_wr_valid)
            symbol_hold_valid <= symbol_write_blocked;
        else if (symbol_write_held != 6'd0)
            symbol_hold_valid <= 1'b0;

    // write position
    always @(posedge clk)
        if (!rst_n) begin
            symbol_write_macro   <= 3'd0;
            symbol_write_address <= 8'd0;
            symbol_write_count   <= 16'd0;
        end else if (sym_wr_valid) begin
            symbol_write_macro   <= (symbol_write_macro == 3'd5) ? 3'd0 : symbol_write_macro + 3'd1;
            symbol_write_address <= symbol_write_address + {7'd0, symbol_write_macro == 3'd5};
            symbol_write_count   <= symbol_write_count + 16'd1;
        end

    // RANGING RING WRITES

    reg          ranging_hold_valid;
    reg  [8:0]   ranging_hold_word;
    reg  [127:0] ranging_hold_data;
    reg  [26:0]  latest_stamp;
    reg          stamp_valid;
    wire         ranging_hold_clk;
    wire [1:0]   ranging_read = {2{window_read}} & (window_time[2] ? 2'b10 : 2'b01);
    wire         ranging_write_blocked = ranging_read[rng_wr_word[0]];
    wire         ranging_hold_blocked = ranging_read[ranging_hold_word[0]];
    wire [1:0]   ranging_write_direct = {2{rng_wr_valid & !ranging_write_blocked}} & (rng_wr_word[0] ? 2'b10 : 2'b01);
    wire [1:0]   ranging_write_held = {2{ranging_hold_valid & !ranging_hold_blocked}} & (ranging_hold_word[0] ? 2'b10 : 2'b01);
    wire [1:0]   ranging_write = ranging_write_direct | ranging_write_held;
    wire [7:0]   ranging_write_bus_address = ranging_hold_valid ? ranging_hold_word[8:1] : rng_wr_word[8:1];
    wire [127:0] ranging_write_bus_data = ranging_hold_valid ? ranging_hold_data : rng_wr_data;

    clock_gate u_ranging_hold_gate (.clk(clk), .enable(rng_wr_valid), .test_enable(scan_en), .gated_clk(ranging_hold_clk));

    always @(posedge ranging_hold_clk) begin
        ranging_hold_word <= rng_wr_word;
        ranging_hold_data <= rng_wr_data;
    end

    always @(posedge clk)
        if (!rst_n)
            ranging_hold_valid <= 1'b0;
        else if (rng_wr_valid)
            ranging_hold_valid <= ranging_write_blocked;
        else if (ranging_write_held != 2'd0)
            ranging_hold_valid <= 1'b0;

    // The stamp is taken when the write is offered, one cycle ahead of a held
    // write, which only makes the overwrite check more cautious.
    always @(posedge clk)
        if (!rst_n)
            stamp_valid <= 1'b0;
        else if (rng_wr_valid)
            stamp_valid <= 1'b1;

    always @(posedge clk)
        if (rng_wr_valid)
            latest_stamp <= rng_wr_stamp;

    // SYMBOL QUEUE

    reg  [2:0]   queue_macro [0:3];
    reg  [7:0]   queue_address [0:3];
    reg  [7:0]   queue_tag [0:3];
    reg  [15:0]  queue_first [0:3];
    reg  [3:0]   queue_size;
    reg  [3:0]   queue_bad;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    reg  [2:0]   queue_count;
    reg  [1:0]   queue_check;
    wire         queue_full = queue_count[2];
    wire         queue_push = sym_done_valid & !queue_full;
    wire         symbol_go;

    // Base of the finished symbol, counted back from its last word, which is
    // written in this cycle: 511 words are 85 rows and 1 macro, 1023 are 170 and 3.
    wire [2:0]   base_macro_step = sym_done_size ? 3'd3 : 3'd1;
    wire [7:0]   base_address_step = sym_done_size ? 8'd170 : 8'd85;
    wire         base_borrow = symbol_write_macro < base_macro_step;
    wire [2:0]   base_macro = symbol_write_macro - base_macro_step + (base_borrow ? 3'd6 : 3'd0);
    wire [7:0]   base_address = symbol_write_address - base_address_step - {7'd0, base_borrow};

    // A queued symbol is checked once in four cycles, so that a symbol left
    // waiting for more than 2^16 writes is still known to be overwritten.
    wire [15:0]  queue_age = symbol_write_count - queue_first[queue_check];
    reg          queue_overwritten;
    reg  [1:0]   queue_checked;

    always @(posedge clk) begin
        queue_overwritten <= (queue_age[15:11] != 5'd0 || queue_age[10:9] == 2'b11)
                           && !(queue_push && queue_write == queue_check);
        queue_checked     <= queue_check;
    end

    // queue entries
    always @(posedge clk)
        if (queue_push) begin
            queue_macro[queue_write]   <= base_macro;
            queue_address[queue_write] <= base_address;
            queue_tag[queue_write]     <= sym_done_tag;
            queue_first[queue_write]   <= sym_done_first;
            queue_size[queue_write]    <= sym_done_size;
        end

    always @(posedge clk)
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            queue_check <= 2'd0;
            queue_bad   <= 4'd0;
        end else begin
            queue_write <= queue_write + {1'b0, queue_push};
            queue_read  <= queue_read + {1'b0, symbol_go};
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, symbol_go};
            queue_check <= queue_check + 2'd1;
            if (queue_overwritten)
                queue_bad[queue_checked] <= 1'b1;
            if (queue_push)
                queue_bad[queue_write] <= 1'b0;
        end

    // SCHEDULER

    reg          segment_ready;
    wire         window_go = send == IDLE && window_state == W_WAIT && segment_ready;
    wire         segment_pushed = pack_valid & pack_segment_end;
    wire         burst_end;

    assign symbol_go = send == IDLE && !window_go && queue_count != 3'd0;

    always @(posedge clk)
        if (!rst_n)
            send <= IDLE;
        else if (window_go)
            send <= SEND_WINDOW;
        else if (symbol_go)
            send <= SEND_SYMBOL;
        else if (burst_issue && burst_end)
            send <= IDLE;
        else if (send == SEND_WINDOW && segment_pushed)
            send <= IDLE;

    // SYMBOL BURST

    reg  [9:0]   burst_beat;
    reg          burst_size;
    reg  [7:0]   burst_tag;
    reg  [15:0]  burst_number;
    reg          burst_bad;
    wire [15:0]  burst_age = symbol_write_count - burst_number;
    wire         burst_overwritten = burst_age[15:11] != 5'd0 || burst_age[10:9] == 2'b11;

    assign burst_issue = send == SEND_SYMBOL && room;
    assign burst_end = burst_beat == {burst_size, 9'h1FF};

    // read position
    always @(posedge clk)
        if (symbol_go) begin
            burst_macro   <= queue_macro[queue_read];
            burst_address <= queue_address[queue_read];
            burst_size    <= queue_size[queue_read];
            burst_tag     <= queue_tag[queue_read];
            burst_number  <= queue_first[queue_read];
        end else if (burst_issue) begin
            burst_macro   <= (burst_macro == 3'd5) ? 3'd0 : burst_macro + 3'd1;
            burst_address <= burst_address + {7'd0, burst_macro == 3'd5};
            burst_number  <= burst_number + 16'd1;
        end

    always @(posedge clk)
        if (!rst_n) begin
            burst_beat <= 10'd0;
            burst_bad  <= 1'b0;
        end else if (symbol_go) begin
            burst_beat <= 10'd0;
            burst_bad  <= queue_bad[queue_read];
        end else if (send == SEND_SYMBOL) begin
            burst_beat <= burst_beat + {9'd0, burst_issue};
            burst_bad  <= burst_bad | burst_overwritten;
        end

    // WINDOW SEQUENCER

    reg  [10:0]  window_index;      // next window sample
    reg  [10:0]  window_last;       // window length less one
    reg  [17:0]  window_offset;
    reg  [17:0]  window_phase;
    reg  [7:0]   segment_extent;
    reg  [28:0]  segment_last;      // time bits 31:3 of the segment's last sample
    reg          window_have_word;
    reg          window_issued;
    reg          window_overwritten;
    reg          window_bad;
    wire         window_end = window_index == window_last;
    wire         window_segment_end = window_index[7:0] == 8'hFF || window_end;
    wire         window_beat_end = window_index[1:0] == 2'd3 || window_end;
    wire         window_beat_first = window_index[10:2] == 9'd0;
    wire         window_read_needed = !window_have_word || window_time[1:0] == 2'd0;
    wire [26:0]  segment_wait = latest_stamp - segment_last[28:2];

    // Only the next unread ring word is checked, so that a word already
    // unpacked can be overwritten without harm. When the current word has
    // been read the next one is a stamp later, hence the borrow.
    wire [26:0]  window_age = latest_stamp + ~window_time[28:2] + {26'd0, window_read_needed};

    assign window_issue = window_state == W_ISSUE && (window_index[1:0] != 2'd0 || room);
    assign window_read = window_issue && window_read_needed;

    always @(posedge clk)
        if (!rst_n)
            window_state <= W_NONE;
        else
            case (window_state)
                W_NONE:   if (win_valid) window_state <= W_PREP;
                W_PREP:   window_state <= W_LAST;
                W_LAST:   window_state <= W_SETTLE;
                W_SETTLE: window_state <= W_WAIT;
                W_WAIT:   if (window_go) window_state <= W_ISSUE;
                W_ISSUE:  if (window_issue && window_segment_end) window_state <= W_TAIL;
                W_TAIL:   if (segment_pushed) window_state <= pack_last ? W_NONE : W_WAIT;
                default:  window_state <= W_NONE;
            endcase

    // sample position and phase
    always @(posedge clk)
        if (window_state == W_NONE) begin
            window_time   <= win_open[31:3];
            window_index  <= 11'd0;
            window_last   <= win_length[10:0] - 11'd1;
            window_offset <= win_offset;
            window_phase  <= 18'd0;
        end else if (window_issue) begin
            window_time   <= window_time + 29'd1;
            window_index  <= window_index + 11'd1;
            window_phase  <= window_phase + window_offset;
        end

    // Segment bounds follow the sequencer with a cycle for the extent, one
    // for the last time and one for the ready flag. A tail is never shorter
    // than that, and a new window spends the same three cycles in PREP, LAST
    // and SETTLE, so a waiting window always sees a current flag.
    always @(posedge clk)
        segment_extent <= (window_last[10:8] == window_index[10:8]) ? window_last[7:0] : 8'hFF;

    always @(posedge clk)
        if (window_state == W_LAST || window_state == W_TAIL)
            segment_last <= window_time + {21'd0, segment_extent};

    always @(posedge clk)
        segment_ready <= stamp_valid && !segment_wait[26];

    always @(posedge clk)
        window_overwritten <= stamp_valid && window_state != W_NONE && !window_issued
                           && !window_age[26] && window_age[25:9] != 17'd0;

    // word and overwrite flags
    always @(posedge clk)
        if (!rst_n) begin
            window_have_word <= 1'b0;
            window_issued    <= 1'b0;
            window_bad       <= 1'b0;
        end else if (window_state == W_NONE) begin
            window_have_word <= 1'b0;
            window_issued    <= 1'b0;
            window_bad       <= 1'b0;
        end else begin
            if (window_issue)
                window_have_word <= !window_segment_end;
            if (window_issue && window_end)
                window_issued <= 1'b1;
            window_bad <= window_bad | window_overwritten;
        end

    // RING MACROS

    wire [127:0] symbol_data0;
    wire [127:0] symbol_data1;
    wire [127:0] symbol_data2;
    wire [127:0] symbol_data3;
    wire [127:0] symbol_data4;
    wire [127:0] symbol_data5;
    wire [127:0] ranging_data0;
    wire [127:0] ranging_data1;

    sram_256x128 u_symbol_ram0 (
        .clk(clk), .enable(symbol_read[0] | symbol_write[0]), .write(symbol_write[0]),
        .address(symbol_write[0] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data0));

    sram_256x128 u_symbol_ram1 (
        .clk(clk), .enable(symbol_read[1] | symbol_write[1]), .write(symbol_write[1]),
        .address(symbol_write[1] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data1));

    sram_256x128 u_symbol_ram2 (
        .clk(clk), .enable(symbol_read[2] | symbol_write[2]), .write(symbol_write[2]),
        .address(symbol_write[2] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data2));

    sram_256x128 u_symbol_ram3 (
        .clk(clk), .enable(symbol_read[3] | symbol_write[3]), .write(symbol_write[3]),
        .address(symbol_write[3] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data3));

    sram_256x128 u_symbol_ram4 (
        .clk(clk), .enable(symbol_read[4] | symbol_write[4]), .write(symbol_write[4]),
        .address(symbol_write[4] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data4));

    sram_256x128 u_symbol_ram5 (
        .clk(clk), .enable(symbol_read[5] | symbol_write[5]), .write(symbol_write[5]),
        .address(symbol_write[5] ? symbol_write_bus_address : burst_address),
        .write_data(symbol_write_bus_data), .read_data(symbol_data5));

    sram_256x128 u_ranging_ram0 (
        .clk(clk), .enable(ranging_read[0] | ranging_write[0]), .write(ranging_write[0]),
        .address(ranging_write[0] ? ranging_write_bus_address : window_time[10:3]),
        .write_data(ranging_write_bus_data), .read_data(ranging_data0));

    sram_256x128 u_ranging_ram1 (
        .clk(clk), .enable(ranging_read[1] | ranging_write[1]), .write(ranging_write[1]),
        .address(ranging_write[1] ? ranging_write_bus_address : window_time[10:3]),
        .write_data(ranging_write_bus_data), .read_data(ranging_data1));

    // SRAM STAGE

    reg          sram_symbol;
    reg          sram_window;
    reg          sram_read;
    reg  [2:0]   sram_macro;        // 0 to 5 symbol ring, 6 and 7 ranging ring
    reg          sram_first;
    reg          sram_last;
    reg  [7:0]   sram_tag;
    reg          sram_error;
    reg  [1:0]   sram_lane;
    reg  [17:0]  sram_phase;
    reg  [1:0]   sram_beat_lane;
    reg          sram_beat_end;
    reg          sram_segment_end;

    always @(posedge clk)
        if (!rst_n) begin
            sram_symbol <= 1'b0;
            sram_window <= 1'b0;
            sram_read   <= 1'b0;
        end else begin
            sram_symbol <= burst_issue;
            sram_window <= window_issue;
            sram_read   <= burst_issue | window_read;
        end

    always @(posedge clk)
        if (burst_issue) begin
            sram_macro <= burst_macro;
            sram_first <= burst_beat == 10'd0;
            sram_last  <= burst_end;
            sram_tag   <= burst_tag;
            sram_error <= burst_end & (burst_bad | burst_overwritten);
        end else begin
            sram_macro       <= {2'b11, window_time[2]};
            sram_first       <= window_beat_first;
            sram_last        <= window_end;
            sram_lane        <= window_time[1:0];
            sram_phase       <= window_phase;
            sram_beat_lane   <= window_index[1:0];
            sram_beat_end    <= window_beat_end;
            sram_segment_end <= window_segment_end;
        end

    // READ STAGE

    reg          read_symbol;
    reg          read_window;
    reg  [127:0] read_word;
    reg          read_first;
    reg          read_last;
    reg  [7:0]   read_tag;
    reg          read_error;
    reg  [1:0]   read_lane;
    reg  [17:0]  read_phase;
    reg  [1:0]   read_beat_lane;
    reg          read_beat_end;
    reg          read_segment_end;
    reg  [127:0] sram_word;
    wire         read_word_clk;

    // ring output select
    always @(*)
        case (sram_macro)
            3'd0:    sram_word = symbol_data0;
            3'd1:    sram_word = symbol_data1;
            3'd2:    sram_word = symbol_data2;
            3'd3:    sram_word = symbol_data3;
            3'd4:    sram_word = symbol_data4;
            3'd5:    sram_word = symbol_data5;
            3'd6:    sram_word = ranging_data0;
            default: sram_word = ranging_data1;
        endcase

    clock_gate u_read_word_gate (.clk(clk), .enable(sram_read), .test_enable(scan_en), .gated_clk(read_word_clk));

    always @(posedge read_word_clk)
        read_word <= sram_word;

    always @(posedge clk)
        if (!rst_n) begin
            read_symbol <= 1'b0;
            read_window <= 1'b0;
        end else begin
            read_symbol <= sram_symbol;
            read_window <= sram_window;
        end

    always @(posedge clk) begin
        read_first       <= sram_first;
        read_last        <= sram_last;
        read_tag         <= sram_tag;
        read_error       <= sram_error;
        read_lane        <= sram_lane;
        read_phase       <= sram_phase;
        read_beat_lane   <= sram_beat_lane;
        read_beat_end    <= sram_beat_end;
        read_segment_end <= sram_segment_end;
    end

    // ROTATOR

    localparam SIDE_WIDTH = 38;

    reg  [31:0]           read_sample;
    wire                  angle_valid;
    wire signed [15:0]    angle_sin;
    wire signed [15:0]    angle_cos;
    wire [SIDE_WIDTH-1:0] angle_side;
    wire                  rotated_valid;
    wire signed [15:0]    rotated_i;
    wire signed [15:0]    rotated_q;
    wire [5:0]            rotated_side;

    // ring lane select
    always @(*)
        case (read_lane)
            2'd0:    read_sample = read_word[31:0];
            2'd1:    read_sample = read_word[63:32];
            2'd2:    read_sample = read_word[95:64];
            default: read_sample = read_word[127:96];
        endcase

    sincos #(.SIDE_WIDTH(SIDE_WIDTH)) u_sincos (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .in_valid(read_window), .in_phase(read_phase),
        .in_side({read_sample, read_beat_lane, read_beat_end, read_first, read_last, read_segment_end}),
        .out_valid(angle_valid), .out_sin(angle_sin), .out_cos(angle_cos), .out_side(angle_side));

    mixer #(.SIDE_WIDTH(6)) u_mixer (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .in_valid(angle_valid), .in_i(angle_side[21:6]), .in_q(angle_side[37:22]),
        .in_cos(angle_cos), .in_sin(angle_sin), .in_side(angle_side[5:0]),
        .out_valid(rotated_valid), .out_i(rotated_i), .out_q(rotated_q), .out_side(rotated_side));

    // BEAT PACKER

    // Lane 0 clears the lanes above it, which leaves zeros past a window's end.
    wire [1:0]   rotated_lane = rotated_side[5:4];
    wire [31:0]  rotated_sample = {rotated_q, rotated_i};
    wire         rotated_lane0 = rotated_lane == 2'd0;
    reg  [31:0]  pack_lane0;
    reg  [31:0]  pack_lane1;
    reg  [31:0]  pack_lane2;
    reg  [31:0]  pack_lane3;
    reg          pack_first;
    wire [3:0]   pack_clk;

    clock_gate u_pack0_gate (.clk(clk), .enable(rotated_valid & rotated_lane0), .test_enable(scan_en), .gated_clk(pack_clk[0]));
    clock_gate u_pack1_gate (.clk(clk), .enable(rotated_valid & (rotated_lane0 | rotated_lane == 2'd1)), .test_enable(scan_en), .gated_clk(pack_clk[1]));
    clock_gate u_pack2_gate (.clk(clk), .enable(rotated_valid & (rotated_lane0 | rotated_lane == 2'd2)), .test_enable(scan_en), .gated_clk(pack_clk[2]));
    clock_gate u_pack3_gate (.clk(clk), .enable(rotated_valid & (rotated_lane0 | rotated_lane == 2'd3)), .test_enable(scan_en), .gated_clk(pack_clk[3]));

    always @(posedge pack_clk[0])
        pack_lane0 <= rotated_sample;

    always @(posedge pack_clk[1])
        pack_lane1 <= rotated_lane0 ? 32'd0 : rotated_sample;

    always @(posedge pack_clk[2])
        pack_lane2 <= rotated_lane0 ? 32'd0 : rotated_sample;

    always @(posedge pack_clk[3])
        pack_lane3 <= rotated_lane0 ? 32'd0 : rotated_sample;

    always @(posedge clk)
        if (!rst_n)
            pack_valid <= 1'b0;
        else
            pack_valid <= rotated_valid & rotated_side[3];

    always @(posedge clk) begin
        pack_first       <= rotated_side[2];
        pack_last        <= rotated_side[1];
        pack_segment_end <= rotated_side[0];
    end

    // OUTPUT QUEUE

    wire         window_error = window_bad | win_error;
    wire         window_finish = pack_valid & pack_last;

    output_queue u_output_queue (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .reserve(burst_issue | (window_issue && window_index[1:0] == 2'd0)), .room(room),
        .push_valid(pack_valid | read_symbol),
        .push_data(pack_valid ? {pack_lane3, pack_lane2, pack_lane1, pack_lane0} : read_word),
        .push_first(pack_valid ? pack_first : read_first),
        .push_last(pack_valid ? pack_last : read_last),
        .push_kind(pack_valid),
        .push_tag(pack_valid ? win_tag : read_tag),
        .push_error(pack_valid ? window_finish & window_error : read_error),
        .fft_data(fft_data), .fft_valid(fft_valid), .fft_first(fft_first), .fft_last(fft_last),
        .fft_kind(fft_kind), .fft_tag(fft_tag), .fft_error(fft_error), .fft_restart(fft_restart),
        .fft_ready(fft_ready));

    // EVENTS

    assign win_pop        = window_finish;
    assign ev_win_overrun = window_finish & window_error;
    assign ev_win_done    = window_finish & !window_error;
    assign ev_sym_overrun = read_symbol & read_last & read_error;
    assign ev_sym_dropped = sym_done_valid & queue_full;

endmodule
