// Four-phase register port from cfg_clk into the clk register bus.
module reg_port (
    input         cfg_clk,
    input         cfg_rst_n,
    input         cfg_req,
    input         cfg_we,
    input  [11:0] cfg_addr,
    input  [31:0] cfg_wdata,
    output        cfg_ack,
    output [31:0] cfg_rdata,
    input         clk,
    input         rst_n,
    output        bus_req,
    output        bus_we,
    output [11:0] bus_addr,
    output [31:0] bus_wdata,
    input         bus_done,
    input  [31:0] bus_rdata
);

    // CROSSINGS
    reg  request_level;
    reg  served_level;
    wire request_sync;
    wire served_sync;

    sync_bit u_request_sync (
        .clk (clk),
        .d   (request_level),
        .q   (request_sync)
    );

    sync_bit u_served_sync (
        .clk (cfg_clk),
        .d   (served_level),
        .q   (served_sync)
    );

    // CFG_CLK HANDSHAKE
    reg ack_level;

    wire cfg_idle = !request_level && !ack_level;
    wire cfg_start = cfg_req && cfg_idle && !served_sync;
    wire cfg_finish = request_level && served_sync && !ack_level;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            request_level <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            if (cfg_start)
                request_level <= 1'b1;
            else if (!cfg_req && ack_level)
                request_level <= 1'b0;

            if (cfg_finish)
                ack_level <= 1'b1;
            else if (!request_level && !served_sync)
                ack_level <= 1'b0;
        end
    end

    assign cfg_ack = ack_level && cfg_rst_n;

    // CFG_CLK HOLDING REGISTERS
    // No reset, so that cfg_rst_n in mid-access cannot change what clk is about to write.
    reg        hold_we;
    reg [11:0] hold_addr;
    reg [31:0] hold_wdata;

    always @(posedge cfg_clk) begin
        if (cfg_start) begin
            hold_we <= cfg_we;
            hold_addr <= cfg_addr;
            hold_wdata <= cfg_wdata;
        end
    end

    // CLK HANDSHAKE
    reg busy;
    reg request_kept;                    // request level stayed high since the access began
    reg request_pulse;

    wire bus_start = request_sync && !served_level && !busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            request_kept <= 1'b0;
            request_pulse <= 1'b0;
        end else begin
            request_pulse <= bus_start;

            if (bus_start)
                busy <= 1'b1;
            else if (bus_done)
                busy <= 1'b0;

            if (bus_start)
                request_kept <= 1'b1;
            else if (!request_sync)
                request_kept <= 1'b0;
        end
    end

    // served_level has no reset. An access already acknowledged when rst_n arrives must not be
    // performed again after release, and the flop clears itself once the request level is low.
    // An access whose request fell while it ran (cfg_rst_n) is not acknowledged, so that a new
    // request raised behind it cannot take its acknowledge.
    always @(posedge clk) begin
        if (!request_sync)
            served_level <= 1'b0;
        else if (rst_n && busy && bus_done && request_kept)
            served_level <= 1'b1;
    end

    assign bus_req = request_pulse;

    // CLK CAPTURE REGISTERS
    reg        capture_we;
    reg [11:0] capture_addr;
    reg [31:0] capture_wdata;
    reg [31:0] held_rdata;

    always @(posedge clk) begin
        if (bus_start) begin
            capture_we <= hold_we;
            capture_addr <= hold_addr;
            capture_wdata <= hold_wdata;
        end
    end

    always @(posedge clk) begin
        if (busy && bus_done)
            held_rdata <= bus_rdata;
    end

    assign bus_we = capture_we;
    assign bus_addr = capture_addr;
    assign bus_wdata = capture_wdata;

    // CFG_CLK READ DATA
    reg [31:0] read_data;

    always @(posedge cfg_clk) begin
        if (cfg_finish)
            read_data <= held_rdata;
    end

    assign cfg_rdata = read_data;

endmodule
