// Sine and cosine from the top 18 bits of a phase, by segment table and slope.
module sincos #(
    parameter SIDE_WIDTH = 1
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input [17:0] in_phase,
    input [SIDE_WIDTH-1:0] in_side,
    output out_valid,
    output signed [15:0] out_sin,
    output signed [15:0] out_cos,
    output [SIDE_WIDTH-1:0] out_side
);

`include "glasseye_tables.vh"

localparam WIDTH = 26;                  // the result fits 16 bits, so the sum fits 26
localparam DIGITS = 5;                  // Booth digits of the 10-bit offset
localparam ROWS = DIGITS + 3;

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

function integer tree_levels;
    input integer rows;
    integer level;
    begin
        tree_levels = 0;
        for (level = 0; level < 32; level = level + 1)
            if (rows_at(rows, level) > 2)
                tree_levels = level + 1;
    end
endfunction

function [WIDTH-1:0] sign_offset;
    input integer digits;
    input integer sign_bit;
    integer digit;
    begin
        sign_offset = {WIDTH{1'b0}};
        for (digit = 0; digit < digits; digit = digit + 1)
            sign_offset = sign_offset - ({{(WIDTH - 1){1'b0}}, 1'b1} << (2 * digit + sign_bit));
    end
endfunction

function [128*54-1:0] segment_table;
    input integer first;
    integer index;
    begin
        segment_table = {(128 * 54){1'b0}};
        for (index = first; index < 128; index = index + 1)
            segment_table = segment_table | ({{(127 * 54){1'b0}}, sine_segment(index[6:0])} << (54 * index));
    end
endfunction

// Only bits 25:10 of the sum are kept, and the low bits give just their carry.
function [15:0] shifted_sum;
    input [WIDTH-1:0] sum;
    input [WIDTH-1:0] carry;
    begin
        shifted_sum = sum[25:10] + carry[25:10] + {15'd0, sum[9:0] > ~carry[9:0]};
    end
endfunction

localparam LEVELS = tree_levels(ROWS);
localparam [128*54-1:0] TABLE = segment_table(0);
localparam [WIDTH-1:0] SIGN_OFFSET = sign_offset(DIGITS, 12);

// TABLE STAGE
wire [1:0] quadrant = in_phase[17:16];
wire [53:0] segment;

// Read the table through an explicit mux tree. As a case statement it becomes
// a 128-entry ROM, which ORFS synthesis refuses above 4,096 bits.
genvar stage;
genvar node;
generate
    for (stage = 0; stage <= 7; stage = stage + 1) begin : lookup
        wire [54*(128>>stage)-1:0] entries;
        if (stage == 0) begin : full
            assign entries = TABLE;
        end else begin : halve
            for (node = 0; node < (128 >> stage); node = node + 1) begin : choose
                assign entries[54*node +: 54] = in_phase[8+stage] ? lookup[stage-1].entries[54*(2*node+1) +: 54] : lookup[stage-1].entries[54*(2*node) +: 54];
            end
        end
    end
endgenerate

assign segment = lookup[7].entries;
wire [15:0] segment_sin = segment[53:38];
wire [15:0] segment_cos = segment[37:22];
wire [10:0] slope_sin = segment[21:11];   // SF
wire [10:0] slope_cos = segment[10:0];    // CF
wire [9:0] offset = {{2{~in_phase[8]}}, in_phase[7:0]};
wire [9:0] offset_negated = ~offset + 10'd1;

// Each output is sin_q or cos_q, possibly negated, as one floor division by
// 1024. cos_q and -sin_q subtract a floor, so 1023 is added before dividing.
wire sin_negate = quadrant[1];
wire cos_negate = quadrant[1] ^ quadrant[0];
wire sin_adjust = quadrant[1] ^ quadrant[0];
wire cos_adjust = ~quadrant[1];

reg valid_table;
reg [15:0] base_sin;
reg [15:0] base_cos;
reg [10:0] slope_for_sin;
reg [10:0] slope_for_cos;
reg [9:0] step_sin;
reg [9:0] step_cos;
reg negate_sin;
reg negate_cos;
reg adjust_sin;
reg adjust_cos;
reg [SIDE_WIDTH-1:0] side_table;

wire table_clk;

clock_gate u_gate_table (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(table_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_table <= 1'b0;
    else
        valid_table <= in_valid;
end

always @(posedge table_clk) begin
    base_sin <= (quadrant[0] ? segment_cos : segment_sin) ^ {16{sin_negate}};
    base_cos <= (quadrant[0] ? segment_sin : segment_cos) ^ {16{cos_negate}};
    slope_for_sin <= quadrant[0] ? slope_sin : slope_cos;
    slope_for_cos <= quadrant[0] ? slope_cos : slope_sin;
    step_sin <= (quadrant[0] ^ quadrant[1]) ? offset_negated : offset;
    step_cos <= quadrant[1] ? offset : offset_negated;
    negate_sin <= sin_negate;
    negate_cos <= cos_negate;
    adjust_sin <= sin_adjust;
    adjust_cos <= cos_adjust;
    side_table <= in_side;
end

// SLOPE PRODUCT
reg valid_partial;
reg [4*WIDTH-1:0] partial_rows;         // sum and carry, sine then cosine
reg [SIDE_WIDTH-1:0] side_partial;

wire partial_clk;

clock_gate u_gate_partial (.clk(clk), .enable(valid_table), .test_enable(scan_en), .gated_clk(partial_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_partial <= 1'b0;
    else
        valid_partial <= valid_table;
end

genvar path;
genvar digit;
genvar level;
genvar group;
generate
    for (path = 0; path < 2; path = path + 1) begin : product
        wire [15:0] base = (path == 0) ? base_sin : base_cos;
        wire [11:0] slope = {1'b0, (path == 0) ? slope_for_sin : slope_for_cos};
        wire [10:0] multiplier = {(path == 0) ? step_sin : step_cos, 1'b0};
        wire negate = (path == 0) ? negate_sin : negate_cos;
        wire adjust = (path == 0) ? adjust_sin : adjust_cos;
        wire [DIGITS-1:0] negative;
        wire [WIDTH*ROWS-1:0] partial;

        // BOOTH ROWS
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] window = multiplier[2*digit +: 3];
            wire one = window[1] ^ window[0];
            wire two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            wire [12:0] chosen = one ? {slope[11], slope} : (two ? {slope, 1'b0} : 13'd0);
            wire [12:0] row = chosen ^ {13{window[2]}};
            assign negative[digit] = window[2];
            assign partial[WIDTH*digit +: WIDTH] = {{(WIDTH - 13){1'b0}}, ~row[12], row[11:0]} << (2 * digit);
        end
        assign partial[WIDTH*DIGITS +: WIDTH] = {base, {10{adjust}}};
        assign partial[WIDTH*(DIGITS+1) +: WIDTH] = {{(WIDTH - 11){1'b0}}, negate, 1'b0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
        assign partial[WIDTH*(DIGITS+2) +: WIDTH] = SIGN_OFFSET;

        // CARRY-SAVE TREE
        for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at(ROWS, level);
            wire [WIDTH*COUNT-1:0] rows;
            if (level == 0) begin : start
                assign rows = partial;
            end else begin : compress
                localparam ABOVE = rows_at(ROWS, level - 1);
                localparam GROUPS = ABOVE / 3;
                wire [WIDTH*ABOVE-1:0] above = reduce[level-1].rows;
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

        always @(posedge partial_clk)
            partial_rows[2*WIDTH*path +: 2*WIDTH] <= reduce[LEVELS].rows;
    end
endgenerate

always @(posedge partial_clk)
    side_partial <= side_table;

// CARRY ADD
reg valid_result;
reg [15:0] result_sin;
reg [15:0] result_cos;
reg [SIDE_WIDTH-1:0] side_result;

wire result_clk;

clock_gate u_gate_result (.clk(clk), .enable(valid_partial), .test_enable(scan_en), .gated_clk(result_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_result <= 1'b0;
    else
        valid_result <= valid_partial;
end

always @(posedge result_clk) begin
    result_sin <= shifted_sum(partial_rows[0 +: WIDTH], partial_rows[WIDTH +: WIDTH]);
    result_cos <= shifted_sum(partial_rows[2*WIDTH +: WIDTH], partial_rows[3*WIDTH +: WIDTH]);
    side_result <= side_partial;
end

assign out_valid = valid_result;
assign out_sin = result_sin;
assign out_cos = result_cos;
assign out_side = side_result;

endmodule
