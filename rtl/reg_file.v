// Register map of the channelizer, with the context table reached through ranging.
module reg_file (
    input         clk,
    input         rst_n,
    input         bus_req,
    input         bus_we,
    input  [11:0] bus_addr,
    input  [31:0] bus_wdata,
    output        bus_done,
    output [31:0] bus_rdata,
    output        sym_en,
    output        rng_en,
    output [31:0] nco_freq,
    output [31:0] nco_phase,
    output        nco_reload,
    output [31:0] sym_start,
    output        sym_size,
    output [10:0] sym_cp,
    input         ev_time_jump,
    input         ev_sym_late,
    input         ev_sym_abandoned,
    input         ev_sym_done,
    input         ev_sym_overrun,
    input         ev_sym_dropped,
    input         ev_win_late,
    input         ev_win_overrun,
    input         ev_win_done,
    input         sym_active,
    input         nco_locked,
    input  [2:0]  desc_level,
    input         sample_valid,
    input  [31:0] sample_time,
    output        ctx_req,
    output        ctx_we,
    output [5:0]  ctx_addr,
    output [27:0] ctx_wdata,
    input         ctx_ack,
    input  [27:0] ctx_rdata
);

    // ADDRESS MAP
    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_CTRL = 12'h001;
    localparam [11:0] ADDRESS_STATUS = 12'h002;
    localparam [11:0] ADDRESS_NCO_FREQ = 12'h003;
    localparam [11:0] ADDRESS_NCO_PHASE = 12'h004;
    localparam [11:0] ADDRESS_SYM_START = 12'h005;
    localparam [11:0] ADDRESS_SYM_CONFIG = 12'h006;
    localparam [11:0] ADDRESS_TIME_JUMPS = 12'h007;
    localparam [11:0] ADDRESS_SYM_DONE = 12'h008;
    localparam [11:0] ADDRESS_SYM_ERRORS = 12'h009;
    localparam [11:0] ADDRESS_WIN_DONE = 12'h00A;
    localparam [11:0] ADDRESS_WIN_ERRORS = 12'h00B;
    localparam [11:0] ADDRESS_TIME_NOW = 12'h00C;
    localparam [11:0] ADDRESS_SCRATCH = 12'h00F;
    localparam [5:0]  CONTEXT_PAGE = 6'b000100;      // 0x100 to 0x13F

    localparam [31:0] BLOCK_ID = 32'h47454301;

    function [15:0] saturating_sum;
        input [15:0] count;
        input [1:0]  increment;
        reg   [16:0] sum;
        begin
            sum = {1'b0, count} + {15'd0, increment};
            saturating_sum = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    // DECODE
    wire select_context = bus_addr[11:6] == CONTEXT_PAGE;
    wire register_write = bus_req && bus_we;

    wire write_ctrl = register_write && bus_addr == ADDRESS_CTRL;
    wire write_status = register_write && bus_addr == ADDRESS_STATUS;
    wire write_nco_freq = register_write && bus_addr == ADDRESS_NCO_FREQ;
    wire write_nco_phase = register_write && bus_addr == ADDRESS_NCO_PHASE;
    wire write_sym_start = register_write && bus_addr == ADDRESS_SYM_START;
    wire write_sym_config = register_write && bus_addr == ADDRESS_SYM_CONFIG;
    wire write_time_jumps = register_write && bus_addr == ADDRESS_TIME_JUMPS;
    wire write_sym_done = register_write && bus_addr == ADDRESS_SYM_DONE;
    wire write_sym_errors = register_write && bus_addr == ADDRESS_SYM_ERRORS;
    wire write_win_done = register_write && bus_addr == ADDRESS_WIN_DONE;
    wire write_win_errors = register_write && bus_addr == ADDRESS_WIN_ERRORS;
    wire write_scratch = register_write && bus_addr == ADDRESS_SCRATCH;

    // CONTROL REGISTERS
    reg [1:0]  control;
    reg [31:0] freq_value;
    reg [31:0] phase_value;
    reg [31:0] start_value;
    reg        size_value;
    reg [10:0] cp_value;
    reg [31:0] scratch_value;
    reg        reload_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            control <= 2'd0;
            freq_value <= 32'd0;
            phase_value <= 32'd0;
            start_value <= 32'd0;
            size_value <= 1'b0;
            cp_value <= 11'd0;
            scratch_value <= 32'd0;
            reload_pulse <= 1'b0;
        end else begin
            if (write_ctrl)
                control <= bus_wdata[1:0];

            if (write_nco_freq)
                freq_value <= bus_wdata;

            if (write_nco_phase)
                phase_value <= bus_wdata;

            if (write_sym_start)
                start_value <= bus_wdata;

            if (write_sym_config) begin
                size_value <= bus_wdata[0];
                cp_value <= bus_wdata[26:16];
            end

            if (write_scratch)
                scratch_value <= bus_wdata;

            reload_pulse <= write_nco_freq || write_nco_phase;
        end
    end

    assign sym_en = control[0];
    assign rng_en = control[1];
    assign nco_freq = freq_value;
    assign nco_phase = phase_value;
    assign nco_reload = reload_pulse;
    assign sym_start = start_value;
    assign sym_size = size_value;
    assign sym_cp = cp_value;

    // STATUS
    // A bit set again in the cycle of its clearing write stays set.
    reg  [6:0] sticky;
    wire [6:0] sticky_events = {ev_win_overrun, ev_win_late, ev_sym_dropped, ev_sym_overrun,
                                ev_sym_abandoned, ev_sym_late, ev_time_jump};
    wire [6:0] sticky_clear = write_status ? bus_wdata[6:0] : 7'd0;

    always @(posedge clk) begin
        if (!rst_n)
            sticky <= 7'd0;
        else
            sticky <= (sticky & ~sticky_clear) | sticky_events;
    end

    wire [31:0] status_word = {19'd0, desc_level, nco_locked, sym_active, 1'b0, sticky};

    // COUNTERS
    // A write clears the counter even when it counts in the same cycle.
    reg [15:0] time_jumps;
    reg [15:0] sym_done_count;
    reg [15:0] sym_errors;
    reg [15:0] win_done_count;
    reg [15:0] win_errors;

    wire [1:0] sym_error_events = {1'b0, ev_sym_overrun} + {1'b0, ev_sym_dropped};
    wire [1:0] win_error_events = {1'b0, ev_win_late} + {1'b0, ev_win_overrun};

    always @(posedge clk) begin
        if (!rst_n) begin
            time_jumps <= 16'd0;
            sym_done_count <= 16'd0;
            sym_errors <= 16'd0;
            win_done_count <= 16'd0;
            win_errors <= 16'd0;
        end else begin
            if (write_time_jumps)
                time_jumps <= 16'd0;
            else
                time_jumps <= saturating_sum(time_jumps, {1'b0, ev_time_jump});

            if (write_sym_done)
                sym_done_count <= 16'd0;
            else
                sym_done_count <= saturating_sum(sym_done_count, {1'b0, ev_sym_done});

            if (write_sym_errors)
                sym_errors <= 16'd0;
            else
                sym_errors <= saturating_sum(sym_errors, sym_error_events);

            if (write_win_done)
                win_done_count <= 16'd0;
            else
                win_done_count <= saturating_sum(win_done_count, {1'b0, ev_win_done});

            if (write_win_errors)
                win_errors <= 16'd0;
            else
                win_errors <= saturating_sum(win_errors, win_error_events);
        end
    end

    // TIME_NOW
    reg [31:0] time_now;

    always @(posedge clk) begin
        if (!rst_n)
            time_now <= 32'd0;
        else if (sample_valid)
            time_now <= sample_time;
    end

    // READ MULTIPLEXER
    reg [31:0] register_word;

    always @(*) begin
        case (bus_addr)
            ADDRESS_ID:         register_word = BLOCK_ID;
            ADDRESS_CTRL:       register_word = {30'd0, control};
            ADDRESS_STATUS:     register_word = status_word;
            ADDRESS_NCO_FREQ:   register_word = freq_value;
            ADDRESS_NCO_PHASE:  register_word = phase_value;
            ADDRESS_SYM_START:  register_word = start_value;
            ADDRESS_SYM_CONFIG: register_word = {5'd0, cp_value, 15'd0, size_value};
            ADDRESS_TIME_JUMPS: register_word = {16'd0, time_jumps};
            ADDRESS_SYM_DONE:   register_word = {16'd0, sym_done_count};
            ADDRESS_SYM_ERRORS: register_word = {16'd0, sym_errors};
            ADDRESS_WIN_DONE:   register_word = {16'd0, win_done_count};
            ADDRESS_WIN_ERRORS: register_word = {16'd0, win_errors};
            ADDRESS_TIME_NOW:   register_word = time_now;
            ADDRESS_SCRATCH:    register_word = scratch_value;
            default:            register_word = 32'd0;
        endcase
    end

    // CONTEXT ACCESS
    // Address, write enable and data come straight from the bus, which holds them until bus_done.
    reg context_request;
    reg context_wait;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_request <= 1'b0;
            context_wait <= 1'b0;
        end else begin
            context_request <= bus_req && select_context;

            if (bus_req && select_context)
                context_wait <= 1'b1;
            else if (ctx_ack)
                context_wait <= 1'b0;
        end
    end

    assign ctx_req = context_request;
    assign ctx_we = bus_we;
    assign ctx_addr = bus_addr[5:0];
    assign ctx_wdata = bus_wdata[27:0];

    // BUS RESPONSE
    reg        done_pulse;
    reg [31:0] read_data;

    wire register_done = bus_req && !select_context;
    wire context_done = context_wait && ctx_ack;

    always @(posedge clk) begin
        if (!rst_n)
            done_pulse <= 1'b0;
        else
            done_pulse <= register_done || context_done;
    end

    always @(posedge clk) begin
        if (context_done)
            read_data <= {4'd0, ctx_rdata};
        else if (register_done)
            read_data <= register_word;
    end

    assign bus_done = done_pulse;
    assign bus_rdata = read_data;

endmodule
