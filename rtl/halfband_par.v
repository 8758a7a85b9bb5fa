// Parallel halfband decimator with its pair coefficients as shift-add digits.
module halfband_par #(
    parameter TAPS = 11,
    parameter FRAC = 15,
    parameter MODULUS = 2,
    parameter RESIDUE = 1,
    parameter DELAY = 5,
    parameter STAGE = 1
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input signed [15:0] in_i,
    input signed [15:0] in_q,
    input [31:0] in_time,
    output out_valid,
    output signed [15:0] out_i,
    output signed [15:0] out_q,
    output [31:0] out_time
);

`include "glasseye_tables.vh"

localparam CENTRE = (TAPS - 1) / 2;
localparam PAIRS = (TAPS + 1) / 4;
localparam WIDTH = FRAC + 18;
localparam SPAN = 20;                   // digit positions searched per coefficient

// CONSTANT FUNCTIONS
function integer rows_at;
    input integer rows;
    input integer depth;
    integer level;
    begin
        rows_at = rows;
        for (level = 0; level < depth; level = level + 1)
            rows_at = rows_at - rows_at / 3;
    end
endfunction

function integer levels_to;
    input integer rows;
    input integer target;
    integer level;
    begin
        levels_to = 0;
        for (level = 0; level < 32; level = level + 1)
            if (rows_at(rows, level) > target)
                levels_to = level + 1;
    end
endfunction

function integer coefficient;
    input integer pair;
    reg [17:0] value;
    begin
        value = (STAGE == 1) ? hb1_pair_coefficient(pair) : hb2_pair_coefficient(pair);
        coefficient = {{14{value[17]}}, value};
    end
endfunction

// Canonical signed digit of a coefficient at one position: -1, 0 or 1.
function integer csd_digit;
    input integer value;
    input integer position;
    integer rest;
    integer index;
    integer digit;
    begin
        rest = value;
        csd_digit = 0;
        for (index = 0; index <= position; index = index + 1) begin
            digit = (rest % 2 != 0) ? 2 - (rest & 3) : 0;
            if (index == position)
                csd_digit = digit;
            rest = (rest - digit) / 2;
        end
    end
endfunction

function integer rows_before;
    input integer pair;
    input integer position;
    integer j;
    integer k;
    begin
        rows_before = 0;
        for (j = 0; j < PAIRS; j = j + 1)
            for (k = 0; k < SPAN; k = k + 1)
                if (j * SPAN + k < pair * SPAN + position && csd_digit(coefficient(j), k) != 0)
                    rows_before = rows_before + 1;
    end
endfunction

// Every row carries its sign as an inverted top bit. The sign weights, the
// ones that complete the negative digits and the rounding half are gathered
// into one constant row.
function [WIDTH-1:0] row_offset;
    input integer unused;
    integer j;
    integer k;
    begin
        row_offset = ({{(WIDTH - 1){1'b0}}, 1'b1} << (FRAC - 1)) - ({{(WIDTH - 1){1'b0}}, 1'b1} << (FRAC + 14));
        for (j = 0; j < PAIRS; j = j + 1)
            for (k = 0; k < SPAN; k = k + 1)
                if (csd_digit(coefficient(j), k) != 0) begin
                    row_offset = row_offset - ({{(WIDTH - 1){1'b0}}, 1'b1} << (k + 16));
                    if (csd_digit(coefficient(j), k) < 0)
                        row_offset = row_offset + ({{(WIDTH - 1){1'b0}}, 1'b1} << k);
                end
    end
endfunction

localparam DIGIT_ROWS = rows_before(PAIRS, 0);
localparam ROWS = DIGIT_ROWS + 2;
localparam EARLY_LEVELS = levels_to(ROWS, 3);
localparam MIDDLE = rows_at(ROWS, EARLY_LEVELS);
localparam LATE_LEVELS = levels_to(MIDDLE, 2);
localparam [WIDTH-1:0] OFFSET = row_offset(0);

// No partial row or carry reaches the top FIXED bits of the first middle row,
// so they always equal OFFSET's and are not registered. A new coefficient table
// must be checked for this again.
localparam FIXED = 2;

// DECIMATION CONTROL
reg emitted;

wire fire = in_valid & ((in_time & (MODULUS - 1)) == RESIDUE) & ~emitted;

always @(posedge clk) begin
    if (!rst_n)
        emitted <= 1'b0;
    else if (in_valid)
        emitted <= fire;
end

// DELAY LINE
// The line holds the inputs before the current one, so the current input is
// x[0] and line entry k-1 is x[k].
reg [32*(TAPS-1)-1:0] line;

wire line_clk;
wire [32*TAPS-1:0] taps = {line, in_q, in_i};

clock_gate u_gate_line (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(line_clk));

always @(posedge line_clk)
    line <= taps[32*(TAPS-1)-1:0];

// PRE-ADD STAGE
// The I pairs go straight to the tree's operand register and the Q pairs wait
// a cycle in a holding register, so the tree reads its operands with no mux.
reg valid_presum;
reg [17*PAIRS-1:0] operand;
reg [17*PAIRS-1:0] held;
reg [15:0] centre;
reg [15:0] centre_held;
reg [31:0] time_presum;

wire operand_clk;
wire held_clk;
wire [17*PAIRS-1:0] presum_i;
wire [17*PAIRS-1:0] presum_q;

clock_gate u_gate_operand (.clk(clk), .enable(fire | valid_presum), .test_enable(scan_en), .gated_clk(operand_clk));
clock_gate u_gate_held (.clk(clk), .enable(fire), .test_enable(scan_en), .gated_clk(held_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_presum <= 1'b0;
    else
        valid_presum <= fire;
end

genvar pair;
generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : preadd
        wire [31:0] near = taps[32*(CENTRE-2*pair-1) +: 32];
        wire [31:0] far = taps[32*(CENTRE+2*pair+1) +: 32];

        assign presum_i[17*pair +: 17] = {near[15], near[15:0]} + {far[15], far[15:0]};
        assign presum_q[17*pair +: 17] = {near[31], near[31:16]} + {far[31], far[31:16]};
    end
endgenerate

always @(posedge operand_clk) begin
    operand <= fire ? presum_i : held;
    centre <= fire ? taps[32*CENTRE +: 16] : centre_held;
end

always @(posedge held_clk) begin
    held <= presum_q;
    centre_held <= taps[32*CENTRE+16 +: 16];
    time_presum <= in_time;
end

// COEFFICIENT TREE
// Outputs are at least two cycles apart, so one tree serves both rails, I in
// the cycle after the pre-add and Q in the next. The tree is cut after the
// level that leaves three rows, and the last level shares a cycle with the
// carry add.
reg q_pass;
reg valid_middle;
reg valid_sum;
reg valid_result;
reg rail_middle;
reg rail_sum;
reg [31:0] time_middle;
reg [31:0] time_sum;
reg [31:0] time_result;
reg [WIDTH*MIDDLE-FIXED-1:0] middle;      // the first row without its top FIXED bits
reg [WIDTH-1:0] sum;
reg [15:0] result_i;
reg [15:0] result_q;

wire middle_clk;
wire sum_clk;
wire result_clk;

clock_gate u_gate_middle (.clk(clk), .enable(valid_presum | q_pass), .test_enable(scan_en), .gated_clk(middle_clk));
clock_gate u_gate_sum (.clk(clk), .enable(valid_middle), .test_enable(scan_en), .gated_clk(sum_clk));
clock_gate u_gate_result (.clk(clk), .enable(valid_sum), .test_enable(scan_en), .gated_clk(result_clk));

always @(posedge clk) begin
    if (!rst_n) begin
        q_pass <= 1'b0;
        valid_middle <= 1'b0;
        valid_sum <= 1'b0;
        valid_result <= 1'b0;
    end else begin
        q_pass <= valid_presum;
        valid_middle <= valid_presum | q_pass;
        valid_sum <= valid_middle;
        valid_result <= valid_sum & rail_sum;
    end
end

wire [WIDTH*ROWS-1:0] partial;

genvar position;
genvar level;
genvar group;
generate
    // DIGIT ROWS
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : coefficient_rows
        wire [16:0] value = operand[17*pair +: 17];
        for (position = 0; position < SPAN; position = position + 1) begin : digit
            if (csd_digit(coefficient(pair), position) > 0) begin : plus
                assign partial[WIDTH*rows_before(pair, position) +: WIDTH] = {{(WIDTH - 17){1'b0}}, ~value[16], value[15:0]} << position;
            end else if (csd_digit(coefficient(pair), position) < 0) begin : minus
                assign partial[WIDTH*rows_before(pair, position) +: WIDTH] = {{(WIDTH - 17){1'b0}}, value[16], ~value[15:0]} << position;
            end
        end
    end
    assign partial[WIDTH*DIGIT_ROWS +: WIDTH] = {{(WIDTH - 16){1'b0}}, ~centre[15], centre[14:0]} << (FRAC - 1);
    assign partial[WIDTH*(DIGIT_ROWS+1) +: WIDTH] = OFFSET;

    // EARLY LEVELS
    for (level = 0; level <= EARLY_LEVELS; level = level + 1) begin : early
        localparam COUNT = rows_at(ROWS, level);
        wire [WIDTH*COUNT-1:0] rows;
        if (level == 0) begin : start
            assign rows = partial;
        end else begin : compress
            localparam ABOVE = rows_at(ROWS, level - 1);
            localparam GROUPS = ABOVE / 3;
            wire [WIDTH*ABOVE-1:0] above = early[level-1].rows;
            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] first = above[WIDTH*(3*group) +: WIDTH];
                wire [WIDTH-1:0] second = above[WIDTH*(3*group+1) +: WIDTH];
                wire [WIDTH-1:0] third = above[WIDTH*(3*group+2) +: WIDTH];
                wire [WIDTH-2:0] carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
                assign rows[WIDTH*(2*group) +: WIDTH] = first ^ second ^ third;
                assign rows[WIDTH*(2*group+1) +: WIDTH] = {carry, 1'b0};
            end
            for (group = 3 * GROUPS; group < ABOVE; group = group + 1) begin : pass
                assign rows[WIDTH*(group-GROUPS) +: WIDTH] = above[WIDTH*group +: WIDTH];
            end
        end
    end

    // LATE LEVELS
    for (level = 0; level <= LATE_LEVELS; level = level + 1) begin : late
        localparam COUNT = rows_at(MIDDLE, level);
        wire [WIDTH*COUNT-1:0] rows;
        if (level == 0) begin : start
            assign rows = {middle[WIDTH*MIDDLE-FIXED-1:WIDTH-FIXED], OFFSET[WIDTH-1 -: FIXED], middle[WIDTH-FIXED-1:0]};
        end else begin : compress
            localparam ABOVE = rows_at(MIDDLE, level - 1);
            localparam GROUPS = ABOVE / 3;
            wire [WIDTH*ABOVE-1:0] above = late[level-1].rows;
            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] first = above[WIDTH*(3*group) +: WIDTH];
                wire [WIDTH-1:0] second = above[WIDTH*(3*group+1) +: WIDTH];
                wire [WIDTH-1:0] third = above[WIDTH*(3*group+2) +: WIDTH];
                wire [WIDTH-2:0] carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
                assign rows[WIDTH*(2*group) +: WIDTH] = first ^ second ^ third;
                assign rows[WIDTH*(2*group+1) +: WIDTH] = {carry, 1'b0};
            end
            for (group = 3 * GROUPS; group < ABOVE; group = group + 1) begin : pass
                assign rows[WIDTH*(group-GROUPS) +: WIDTH] = above[WIDTH*group +: WIDTH];
            end
        end
    end
endgenerate

// PIPELINE
always @(posedge middle_clk) begin
    middle <= {early[EARLY_LEVELS].rows[WIDTH*MIDDLE-1:WIDTH], early[EARLY_LEVELS].rows[WIDTH-FIXED-1:0]};
    rail_middle <= q_pass;
    if (q_pass)
        time_middle <= time_presum;
end

always @(posedge sum_clk) begin
    sum <= late[LATE_LEVELS].rows[0 +: WIDTH] + late[LATE_LEVELS].rows[WIDTH +: WIDTH];
    rail_sum <= rail_middle;
    time_sum <= time_middle - DELAY;
end

// ROUND AND SATURATE
wire overflow = sum[WIDTH-1:FRAC+15] != {(WIDTH - FRAC - 15){sum[WIDTH-1]}};
wire [15:0] limit = sum[WIDTH-1] ? 16'h8000 : 16'h7fff;
wire [15:0] rounded = {sum[FRAC+15:FRAC+1], sum[FRAC] & (|sum[FRAC-1:0])};
wire [15:0] result = overflow ? limit : rounded;

always @(posedge result_clk) begin
    if (rail_sum) begin
        result_q <= result;
        time_result <= time_sum;
    end else begin
        result_i <= result;
    end
end

assign out_valid = valid_result;
assign out_i = result_i;
assign out_q = result_q;
assign out_time = time_result;

endmodule
