// Phase accumulator locked to the sample timestamp, with its sine generator.
module nco (
    input clk,
    input rst_n,
    input scan_en,
    input sample_valid,
    input signed [15:0] sample_i,
    input signed [15:0] sample_q,
    input [31:0] sample_time,
    input [31:0] freq,
    input [31:0] phase_offset,
    input reload,
    output out_valid,
    output signed [15:0] out_i,
    output signed [15:0] out_q,
    output [31:0] out_time,
    output signed [15:0] out_sin,
    output signed [15:0] out_cos,
    output time_jump,
    output locked
);

localparam LEAD = 64;                   // samples from the event to the loaded one
localparam LAST_STEP = 32;              // setup, then 32 product bits

// TIME CHECK
reg seen;
reg [31:0] next_time;

wire jump = sample_valid & seen & (sample_time != next_time);
wire trigger = (sample_valid & ~seen) | jump | (reload & (seen | sample_valid));

// SEEDING
// An event disarms the seed at once and restarts seeding a cycle later, when
// next_time holds the latest valid time plus one with or without a sample.
// t_ref rotates right once per product bit, so it is back in place for the
// compare when the seed is armed.
reg restart;
reg seeding;
reg armed;
reg [5:0] count;
reg [31:0] reference;
reg [30:0] multiplicand;
reg [31:0] addend;
reg [31:0] seed;

wire match = armed & sample_valid & (sample_time == reference) & ~trigger;
wire [31:0] seed_sum = seed + addend;
wire [31:0] multiplicand_next = (count == 6'd0) ? freq : {multiplicand, 1'b0};
wire seed_clk;

clock_gate u_gate_seed (.clk(clk), .enable(restart | seeding), .test_enable(scan_en), .gated_clk(seed_clk));

always @(posedge clk) begin
    if (!rst_n) begin
        restart <= 1'b0;
        seeding <= 1'b0;
        armed <= 1'b0;
        count <= 6'd0;
    end else begin
        restart <= trigger;
        if (restart) begin
            seeding <= 1'b1;
            count <= 6'd0;
        end else if (seeding) begin
            count <= count + 6'd1;
            if (count == LAST_STEP[5:0]) begin
                seeding <= 1'b0;
                armed <= 1'b1;
            end
        end
        if (trigger | match)
            armed <= 1'b0;
    end
end

always @(posedge seed_clk) begin
    if (restart) begin
        reference <= next_time + (LEAD - 1);
    end else begin
        if (count < 6'd32) begin
            reference <= {reference[0], reference[31:1]};
            multiplicand <= multiplicand_next[30:0];
            addend <= reference[0] ? multiplicand_next : 32'd0;
        end
        seed <= (count == 6'd0) ? phase_offset : seed_sum;
    end
end

// SAMPLE STAGE
reg jump_pulse;
reg valid_sample;
reg [15:0] i_sample;
reg [15:0] q_sample;
reg [31:0] time_sample;
reg lock_flag;

wire sample_clk;

clock_gate u_gate_sample (.clk(clk), .enable(sample_valid), .test_enable(scan_en), .gated_clk(sample_clk));

always @(posedge clk) begin
    if (!rst_n) begin
        seen <= 1'b0;
        jump_pulse <= 1'b0;
        valid_sample <= 1'b0;
        lock_flag <= 1'b0;
    end else begin
        if (sample_valid)
            seen <= 1'b1;
        jump_pulse <= jump;
        valid_sample <= sample_valid;
        if (trigger)
            lock_flag <= 1'b0;
        else if (match)
            lock_flag <= 1'b1;
    end
end

always @(posedge sample_clk) begin
    next_time <= sample_time + 32'd1;
    i_sample <= sample_i;
    q_sample <= sample_q;
    time_sample <= sample_time;
end

// PHASE ACCUMULATOR
// The accumulator holds the phase of the latest valid sample and steps by freq
// on each one. The sample at t_ref takes the seed instead.
reg [31:0] accumulator;

always @(posedge sample_clk)
    accumulator <= match ? seed : accumulator + freq;

// SINE AND COSINE
wire [63:0] side;

sincos #(.SIDE_WIDTH(64)) u_sincos (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid_sample),
    .in_phase(accumulator[31:14]),
    .in_side({time_sample, q_sample, i_sample}),
    .out_valid(out_valid),
    .out_sin(out_sin),
    .out_cos(out_cos),
    .out_side(side)
);

assign out_i = side[15:0];
assign out_q = side[31:16];
assign out_time = side[63:32];
assign time_jump = jump_pulse;
assign locked = lock_flag;

endmodule
