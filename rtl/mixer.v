// Complex mixer: multiplies a sample by exp(-j phase) given its cosine and sine.
module mixer #(
    parameter SIDE_WIDTH = 1
) (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input signed [15:0] in_i,
    input signed [15:0] in_q,
    input signed [15:0] in_cos,
    input signed [15:0] in_sin,
    input [SIDE_WIDTH-1:0] in_side,
    output out_valid,
    output signed [15:0] out_i,
    output signed [15:0] out_q,
    output [SIDE_WIDTH-1:0] out_side
);

localparam FRAC = 15;
localparam WIDTH = 33;
localparam DIGITS = 8;                  // Booth digits of a 16-bit multiplier
localparam ROWS = 2 * DIGITS + 3;

// CONSTANT FUNCTIONS
function integer tree_levels;
    input integer rows;
    integer count;
    integer level;
    begin
        count = rows;
        tree_levels = 0;
        for (level = 0; level < 32; level = level + 1) begin
            if (count > 2) begin
                count = count - count / 3;
                tree_levels = tree_levels + 1;
            end
        end
    end
endfunction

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

// Each Booth row carries its sign as an inverted top bit, and the rows'
// sign weights are gathered here with the rounding half.
function [WIDTH-1:0] row_offset;
    input integer digits;
    input integer sign_bit;
    integer digit;
    begin
        row_offset = {{(WIDTH - 1){1'b0}}, 1'b1} << (FRAC - 1);
        for (digit = 0; digit < digits; digit = digit + 1)
            row_offset = row_offset - ({{(WIDTH - 1){1'b0}}, 1'b1} << (2 * (digit % DIGITS) + sign_bit));
    end
endfunction

// BOOTH ROWS
function [WIDTH-1:0] booth_row;
    input [15:0] multiplicand;
    input [2:0] window;
    input invert;
    input integer digit;
    reg one;
    reg two;
    reg [16:0] chosen;
    reg [16:0] row;
    begin
        one = window[1] ^ window[0];
        two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
        chosen = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
        row = chosen ^ {17{window[2] ^ invert}};
        booth_row = {{(WIDTH - 17){1'b0}}, ~row[16], row[15:0]} << (2 * digit);
    end
endfunction

function [WIDTH-1:0] booth_negatives;
    input [16:0] multiplier;
    input invert;
    integer digit;
    begin
        booth_negatives = {WIDTH{1'b0}};
        for (digit = 0; digit < DIGITS; digit = digit + 1)
            booth_negatives[2 * digit] = multiplier[2 * digit + 2] ^ invert;
    end
endfunction

function signed [15:0] round_saturate;
    input [WIDTH-1:0] total;
    begin
        if (total[WIDTH-1:FRAC+15] != {(WIDTH - FRAC - 15){total[WIDTH-1]}})
            round_saturate = total[WIDTH-1] ? 16'sh8000 : 16'sh7fff;
        else
            round_saturate = {total[FRAC+15:FRAC+1], total[FRAC] & (|total[FRAC-1:0])};
    end
endfunction

localparam LEVELS = tree_levels(ROWS);
localparam [WIDTH-1:0] OFFSET = row_offset(2 * DIGITS, 16);

// PRODUCT TREES
// Rail 0 forms I cos + Q sin and rail 1 forms Q cos - I sin, the minus taken
// by negating the Booth digits of the sine.
wire [16:0] cos_bits = {in_cos, 1'b0};
wire [16:0] sin_bits = {in_sin, 1'b0};
wire [4*WIDTH-1:0] reduced;

genvar rail;
genvar digit;
genvar level;
genvar group;
generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : product
        wire [15:0] cos_operand = (rail == 0) ? in_i : in_q;
        wire [15:0] sin_operand = (rail == 0) ? in_q : in_i;
        wire sin_invert = (rail == 1);
        wire [WIDTH*ROWS-1:0] partial;

        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            assign partial[WIDTH*digit +: WIDTH] = booth_row(cos_operand, cos_bits[2*digit +: 3], 1'b0, digit);
            assign partial[WIDTH*(DIGITS+digit) +: WIDTH] = booth_row(sin_operand, sin_bits[2*digit +: 3], sin_invert, digit);
        end
        assign partial[WIDTH*(2*DIGITS) +: WIDTH] = booth_negatives(cos_bits, 1'b0);
        assign partial[WIDTH*(2*DIGITS+1) +: WIDTH] = booth_negatives(sin_bits, sin_invert);
        assign partial[WIDTH*(2*DIGITS+2) +: WIDTH] = OFFSET;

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

        assign reduced[2*WIDTH*rail +: 2*WIDTH] = reduce[LEVELS].rows;
    end
endgenerate

// CARRY-SAVE STAGE
reg valid_reduced;
reg [4*WIDTH-1:0] reduced_rows;
reg [SIDE_WIDTH-1:0] side_reduced;

wire reduced_clk;

clock_gate u_gate_reduced (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(reduced_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_reduced <= 1'b0;
    else
        valid_reduced <= in_valid;
end

always @(posedge reduced_clk) begin
    reduced_rows <= reduced;
    side_reduced <= in_side;
end

// ROUND AND SATURATE
reg valid_result;
reg signed [15:0] result_i;
reg signed [15:0] result_q;
reg [SIDE_WIDTH-1:0] side_result;

wire result_clk;

clock_gate u_gate_result (.clk(clk), .enable(valid_reduced), .test_enable(scan_en), .gated_clk(result_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_result <= 1'b0;
    else
        valid_result <= valid_reduced;
end

always @(posedge result_clk) begin
    result_i <= round_saturate(reduced_rows[0 +: WIDTH] + reduced_rows[WIDTH +: WIDTH]);
    result_q <= round_saturate(reduced_rows[2*WIDTH +: WIDTH] + reduced_rows[3*WIDTH +: WIDTH]);
    side_result <= side_reduced;
end

assign out_valid = valid_result;
assign out_i = result_i;
assign out_q = result_q;
assign out_side = side_result;

endmodule
