// Symbol timing, CP drop and packing of symbol bodies into the symbol ring.
module symbol_writer (
    input          clk,
    input          rst_n,
    input          dec_valid,
    input  signed [15:0] dec_i,
    input  signed [15:0] dec_q,
    input  [31:0]  dec_time,
    input          sym_en,
    input  [31:0]  sym_start,
    input          sym_size,
    input  [10:0]  sym_cp,
    output         wr_valid,
    output [10:0]  wr_word,
    output [127:0] wr_data,
    output         done_valid,
    output [10:0]  done_base,
    output         done_size,
    output [7:0]   done_tag,
    output [15:0]  done_first,
    output         sym_active,
    output         ev_late,
    output         ev_abandoned
);

    localparam IDLE  = 2'd0;
    localparam ARMED = 2'd1;
    localparam RUN   = 2'd2;

    reg          enable_seen;
    reg  [1:0]   state;
    reg  [10:0]  cp_left;
    reg  [11:0]  body;
    reg  [7:0]   symbol_number;
    wire         armed = state == ARMED;

    // SETTINGS

    reg  [28:0]  start_time;        // SYM_START bits 31:3
    reg          size;
    reg  [10:0]  cp_length;

    always @(posedge clk)
        if (sym_en && !enable_seen) begin
            start_time <= sym_start[31:3];
            size       <= sym_size;
            cp_length  <= sym_cp;
        end

    // INPUT STAGE

    // Decimated samples are at least eight cycles apart, so the time checks
    // and the position flags are registered here and acted on in the next
    // cycle, while the counters they were taken from cannot have moved. The
    // first sample of symbol 0 arrives in ARMED, where the counters still hold
    // the last run, so there they are read as the start of a symbol.
    reg  [28:0]  expected_time;
    reg          sample_valid;
    reg          sample_live;
    reg  [31:0]  sample;
    reg          sample_at_start;
    reg          sample_past_start;
    reg          sample_in_step;
    reg          sample_in_cp;
    reg  [10:0]  sample_cp_left;
    reg  [1:0]   sample_lane;
    reg          sample_body_first;
    reg          sample_body_last;
    wire [28:0]  start_distance = dec_time[31:3] - start_time;
    wire         at_start = dec_time[31:3] == start_time;
    wire [10:0]  position_cp = armed ? cp_length : cp_left;
    wire [11:0]  position_body = armed ? 12'd0 : body;

    always @(posedge clk)
        if (!rst_n)
            sample_valid <= 1'b0;
        else
            sample_valid <= dec_valid;

    always @(posedge clk)
        if (dec_valid) begin
            expected_time     <= dec_time[31:3] + 29'd1;
            sample_live       <= sym_en && enable_seen;
            sample            <= {dec_q, dec_i};
            sample_at_start   <= at_start;
            sample_past_start <= !start_distance[28] && !at_start;
            sample_in_step    <= dec_time[31:3] == expected_time;
            sample_in_cp      <= position_cp != 11'd0;
            sample_cp_left    <= position_cp - 11'd1;
            sample_lane       <= position_body[1:0];
            sample_body_first <= position_body == 12'd0;
            sample_body_last  <= position_body == {size, 11'h7FF};
        end

    // SAMPLE TIMING

    wire         live = sample_valid && sample_live && sym_en && enable_seen;
    wire         accept = live && ((armed && sample_at_start) || (state == RUN && sample_in_step));
    wire         late = live && armed && sample_past_start;
    wire         abandon = live && state == RUN && !sample_in_step;
    wire         body_sample = accept && !sample_in_cp;
    wire         word_full = body_sample && sample_lane == 2'd3;
    wire         symbol_end = body_sample && sample_body_last;

    always @(posedge clk)
        if (!rst_n) begin
            enable_seen <= 1'b0;
            state       <= IDLE;
        end else begin
            enable_seen <= sym_en;
            if (!sym_en)
                state <= IDLE;
            else if (!enable_seen)
                state <= ARMED;
            else if (late || abandon)
                state <= IDLE;
            else if (accept)
                state <= RUN;
        end

    // SYMBOL POSITION

    // CP countdown
    always @(posedge clk)
        if (accept) begin
            if (sample_in_cp)
                cp_left <= sample_cp_left;
            else if (symbol_end)
                cp_left <= cp_length;
            else
                cp_left <= 11'd0;
        end

    // body index and symbol number
    always @(posedge clk)
        if (!rst_n) begin
            body          <= 12'd0;
            symbol_number <= 8'd0;
        end else if (armed) begin
            body          <= body_sample ? 12'd1 : 12'd0;
            symbol_number <= 8'd0;
        end else if (body_sample) begin
            body          <= symbol_end ? 12'd0 : body + 12'd1;
            symbol_number <= symbol_number + {7'd0, symbol_end};
        end

    // WORD PACKING

    reg  [31:0]  lane0;
    reg  [31:0]  lane1;
    reg  [31:0]  lane2;
    reg  [31:0]  lane3;

    always @(posedge clk)
        if (body_sample)
            case (sample_lane)
                2'd0:    lane0 <= sample;
                2'd1:    lane1 <= sample;
                2'd2:    lane2 <= sample;
                default: lane3 <= sample;
            endcase

    // RING WRITES

    reg          write_valid;
    reg  [10:0]  write_word;
    reg  [10:0]  next_word;
    reg  [15:0]  write_number;
    reg  [10:0]  symbol_base;
    reg  [15:0]  symbol_first;
    reg          done;
    reg  [7:0]   done_number;

    always @(posedge clk)
        if (!rst_n) begin
            write_valid  <= 1'b0;
            done         <= 1'b0;
            next_word    <= 11'd0;
            write_number <= 16'd0;
        end else begin
            write_valid <= word_full;
            done        <= symbol_end;
            if (word_full) begin
                next_word    <= (next_word == 11'd1535) ? 11'd0 : next_word + 11'd1;
                write_number <= write_number + 16'd1;
            end
        end

    always @(posedge clk)
        if (word_full)
            write_word <= next_word;

    // symbol base and first write
    always @(posedge clk)
        if (body_sample && sample_body_first) begin
            symbol_base  <= next_word;
            symbol_first <= write_number;
        end

    always @(posedge clk)
        if (symbol_end)
            done_number <= symbol_number;

    // EVENTS

    reg          late_pulse;
    reg          abandon_pulse;

    always @(posedge clk)
        if (!rst_n) begin
            late_pulse    <= 1'b0;
            abandon_pulse <= 1'b0;
        end else begin
            late_pulse    <= late;
            abandon_pulse <= abandon;
        end

    assign wr_valid     = write_valid;
    assign wr_word      = write_word;
    assign wr_data      = {lane3, lane2, lane1, lane0};
    assign done_valid   = done;
    assign done_base    = symbol_base;
    assign done_size    = size;
    assign done_tag     = done_number;
    assign done_first   = symbol_first;
    assign sym_active   = state != IDLE;
    assign ev_late      = late_pulse;
    assign ev_abandoned = abandon_pulse;

endmodule
