// Upstream OFDMA channelizer macro: chain tap, decimation, symbol and ranging capture, FFT port.
module glasseye_chn #(
    parameter HB3_TAPS = 43
) (
    input          clk,
    input          rst_n,
    input          cfg_clk,
    input          cfg_rst_n,

    // CHAIN BUS
    input  [15:0]  chain_in_i,
    input  [15:0]  chain_in_q,
    input          chain_in_valid,
    input  [31:0]  chain_in_time,
    output [15:0]  chain_out_i,
    output [15:0]  chain_out_q,
    output         chain_out_valid,
    output [31:0]  chain_out_time,

    // FFT PORT
    output [127:0] fft_data,
    output         fft_valid,
    input          fft_ready,
    output         fft_first,
    output         fft_last,
    output         fft_kind,
    output [7:0]   fft_tag,
    output         fft_error,
    output         fft_restart,

    // DESCRIPTOR PORT
    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_ready,

    // REGISTER PORT
    input          cfg_req,
    input          cfg_we,
    input  [11:0]  cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output [31:0]  cfg_rdata,

    // TEST
    input          scan_en,
    input          test_mode,
    input  [8:0]   scan_in,
    output [8:0]   scan_out
);

    // RESETS
    wire reset_n;
    wire cfg_reset_n;

    reset_sync u_reset_sync (
        .clk         (clk),
        .test_mode   (test_mode),
        .reset_pin_n (rst_n),
        .rst_n       (reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk         (cfg_clk),
        .test_mode   (test_mode),
        .reset_pin_n (cfg_rst_n),
        .rst_n       (cfg_reset_n)
    );

    // Chains are stitched by the flow.
    assign scan_out = 9'd0;

    // CHAIN REGISTER
    wire        sample_valid;
    wire [15:0] sample_i;
    wire [15:0] sample_q;
    wire [31:0] sample_time;

    chain_reg u_chain_reg (
        .clk             (clk),
        .rst_n           (reset_n),
        .chain_in_i      (chain_in_i),
        .chain_in_q      (chain_in_q),
        .chain_in_valid  (chain_in_valid),
        .chain_in_time   (chain_in_time),
        .chain_out_i     (chain_out_i),
        .chain_out_q     (chain_out_q),
        .chain_out_valid (chain_out_valid),
        .chain_out_time  (chain_out_time),
        .sample_valid    (sample_valid),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_time     (sample_time)
    );

    // REGISTER FILE OUTPUTS
    wire        sym_en;
    wire        rng_en;
    wire [31:0] nco_freq;
    wire [31:0] nco_phase;
    wire        nco_reload;
    wire [31:0] sym_start;
    wire        sym_size;
    wire [10:0] sym_cp;

    // NCO
    wire        nco_valid;
    wire [15:0] nco_i;
    wire [15:0] nco_q;
    wire [31:0] nco_time;
    wire [15:0] nco_sin;
    wire [15:0] nco_cos;
    wire        time_jump;
    wire        nco_locked;

    nco u_nco (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_time  (sample_time),
        .freq         (nco_freq),
        .phase_offset (nco_phase),
        .reload       (nco_reload),
        .out_valid    (nco_valid),
        .out_i        (nco_i),
        .out_q        (nco_q),
        .out_time     (nco_time),
        .out_sin      (nco_sin),
        .out_cos      (nco_cos),
        .time_jump    (time_jump),
        .locked       (nco_locked)
    );

    // MIXER
    wire        mix_valid;
    wire [15:0] mix_i;
    wire [15:0] mix_q;
    wire [31:0] mix_time;

    mixer #(
        .SIDE_WIDTH (32)
    ) u_mixer (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (nco_valid),
        .in_i      (nco_i),
        .in_q      (nco_q),
        .in_cos    (nco_cos),
        .in_sin    (nco_sin),
        .in_side   (nco_time),
        .out_valid (mix_valid),
        .out_i     (mix_i),
        .out_q     (mix_q),
        .out_side  (mix_time)
    );

    // HALFBAND 1
    wire        hb1_valid;
    wire [15:0] hb1_i;
    wire [15:0] hb1_q;
    wire [31:0] hb1_time;

    halfband_par #(
        .TAPS    (11),
        .FRAC    (15),
        .MODULUS (2),
        .RESIDUE (1),
        .DELAY   (5),
        .STAGE   (1)
    ) u_hb1 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (mix_valid),
        .in_i      (mix_i),
        .in_q      (mix_q),
        .in_time   (mix_time),
        .out_valid (hb1_valid),
        .out_i     (hb1_i),
        .out_q     (hb1_q),
        .out_time  (hb1_time)
    );

    // HALFBAND 2
    wire        hb2_valid;
    wire [15:0] hb2_i;
    wire [15:0] hb2_q;
    wire [31:0] hb2_time;

    halfband_par #(
        .TAPS    (23),
        .FRAC    (17),
        .MODULUS (4),
        .RESIDUE (2),
        .DELAY   (22),
        .STAGE   (2)
    ) u_hb2 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (hb1_valid),
        .in_i      (hb1_i),
        .in_q      (hb1_q),
        .in_time   (hb1_time),
        .out_valid (hb2_valid),
        .out_i     (hb2_i),
        .out_q     (hb2_q),
        .out_time  (hb2_time)
    );

    // HALFBAND 3
    wire        dec_valid;
    wire [15:0] dec_i;
    wire [15:0] dec_q;
    wire [31:0] dec_time;

    halfband_mac #(
        .TAPS (HB3_TAPS)
    ) u_hb3 (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .in_valid  (hb2_valid),
        .in_i      (hb2_i),
        .in_q      (hb2_q),
        .in_time   (hb2_time),
        .out_valid (dec_valid),
        .out_i     (dec_i),
        .out_q     (dec_q),
        .out_time  (dec_time)
    );

    // SYMBOL WRITER
    wire         sym_wr_valid;
    wire [10:0]  sym_wr_word;
    wire [127:0] sym_wr_data;
    wire         sym_done_valid;
    wire [10:0]  sym_done_base;
    wire         sym_done_size;
    wire [7:0]   sym_done_tag;
    wire [15:0]  sym_done_first;
    wire         sym_active;
    wire         sym_late;
    wire         sym_abandoned;

    symbol_writer u_symbol_writer (
        .clk          (clk),
        .rst_n        (reset_n),
        .dec_valid    (dec_valid),
        .dec_i        (dec_i),
        .dec_q        (dec_q),
        .dec_time     (dec_time),
        .sym_en       (sym_en),
        .sym_start    (sym_start),
        .sym_size     (sym_size),
        .sym_cp       (sym_cp),
        .wr_valid     (sym_wr_valid),
        .wr_word      (sym_wr_word),
        .wr_data      (sym_wr_data),
        .done_valid   (sym_done_valid),
        .done_base    (sym_done_base),
        .done_size    (sym_done_size),
        .done_tag     (sym_done_tag),
        .done_first   (sym_done_first),
        .sym_active   (sym_active),
        .ev_late      (sym_late),
        .ev_abandoned (sym_abandoned)
    );

    // RANGING
    wire         ctx_req;
    wire         ctx_we;
    wire [5:0]   ctx_addr;
    wire [27:0]  ctx_wdata;
    wire         ctx_ack;
    wire [27:0]  ctx_rdata;
    wire         rng_wr_valid;
    wire [8:0]   rng_wr_word;
    wire [127:0] rng_wr_data;
    wire [26:0]  rng_wr_stamp;
    wire         win_valid;
    wire [31:0]  win_open;
    wire [11:0]  win_length;
    wire [17:0]  win_offset;
    wire [7:0]   win_tag;
    wire         win_error;
    wire         win_pop;
    wire [2:0]   desc_level;
    wire         win_late;

    ranging u_ranging (
        .clk         (clk),
        .rst_n       (reset_n),
        .dec_valid   (dec_valid),
        .dec_i       (dec_i),
        .dec_q       (dec_q),
        .dec_time    (dec_time),
        .time_jump   (time_jump),
        .rng_en      (rng_en),
        .desc_valid  (desc_valid),
        .desc_data   (desc_data),
        .desc_ready  (desc_ready),
        .ctx_req     (ctx_req),
        .ctx_we      (ctx_we),
        .ctx_addr    (ctx_addr),
        .ctx_wdata   (ctx_wdata),
        .ctx_ack     (ctx_ack),
        .ctx_rdata   (ctx_rdata),
        .wr_valid    (rng_wr_valid),
        .wr_word     (rng_wr_word),
        .wr_data     (rng_wr_data),
        .wr_stamp    (rng_wr_stamp),
        .win_valid   (win_valid),
        .win_open    (win_open),
        .win_length  (win_length),
        .win_offset  (win_offset),
        .win_tag     (win_tag),
        .win_error   (win_error),
        .win_pop     (win_pop),
        .desc_level  (desc_level),
        .ev_late     (win_late)
    );

    // DRAIN
    wire sym_overrun;
    wire sym_dropped;
    wire win_overrun;
    wire win_done;

    drain u_drain (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .sym_wr_valid   (sym_wr_valid),
        .sym_wr_word    (sym_wr_word),
        .sym_wr_data    (sym_wr_data),
        .sym_done_valid (sym_done_valid),
        .sym_done_base  (sym_done_base),
        .sym_done_size  (sym_done_size),
        .sym_done_tag   (sym_done_tag),
        .sym_done_first (sym_done_first),
        .rng_wr_valid   (rng_wr_valid),
        .rng_wr_word    (rng_wr_word),
        .rng_wr_data    (rng_wr_data),
        .rng_wr_stamp   (rng_wr_stamp),
        .win_valid      (win_valid),
        .win_open       (win_open),
        .win_length     (win_length),
        .win_offset     (win_offset),
        .win_tag        (win_tag),
        .win_error      (win_error),
        .win_pop        (win_pop),
        .fft_data       (fft_data),
        .fft_valid      (fft_valid),
        .fft_first      (fft_first),
        .fft_last       (fft_last),
        .fft_kind       (fft_kind),
        .fft_tag        (fft_tag),
        .fft_error      (fft_error),
        .fft_restart    (fft_restart),
        .fft_ready      (fft_ready),
        .ev_sym_overrun (sym_overrun),
        .ev_sym_dropped (sym_dropped),
        .ev_win_overrun (win_overrun),
        .ev_win_done    (win_done)
    );

    // REGISTER PORT
    wire        bus_req;
    wire        bus_we;
    wire [11:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [31:0] bus_rdata;

    reg_port u_reg_port (
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_reset_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata),
        .clk       (clk),
        .rst_n     (reset_n),
        .bus_req   (bus_req),
        .bus_we    (bus_we),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_done  (bus_done),
        .bus_rdata (bus_rdata)
    );

    // REGISTER FILE
    reg_file u_reg_file (
        .clk              (clk),
        .rst_n            (reset_n),
        .bus_req          (bus_req),
        .bus_we           (bus_we),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_done         (bus_done),
        .bus_rdata        (bus_rdata),
        .sym_en           (sym_en),
        .rng_en           (rng_en),
        .nco_freq         (nco_freq),
        .nco_phase        (nco_phase),
        .nco_reload       (nco_reload),
        .sym_start        (sym_start),
        .sym_size         (sym_size),
        .sym_cp           (sym_cp),
        .ev_time_jump     (time_jump),
        .ev_sym_late      (sym_late),
        .ev_sym_abandoned (sym_abandoned),
        .ev_sym_done      (sym_done_valid),
        .ev_sym_overrun   (sym_overrun),
        .ev_sym_dropped   (sym_dropped),
        .ev_win_late      (win_late),
        .ev_win_overrun   (win_overrun),
        .ev_win_done      (win_done),
        .sym_active       (sym_active),
        .nco_locked       (nco_locked),
        .desc_level       (desc_level),
        .sample_valid     (sample_valid),
        .sample_time      (sample_time),
        .ctx_req          (ctx_req),
        .ctx_we           (ctx_we),
        .ctx_addr         (ctx_addr),
        .ctx_wdata        (ctx_wdata),
        .ctx_ack          (ctx_ack),
        .ctx_rdata        (ctx_rdata)
    );

endmodule
