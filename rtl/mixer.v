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
function integer levels_to;
    input integer rows;
    input integer target;
    integer count;
    integer level;
    begin
        count = rows;
        levels_to = 0;
        for (level = 0; level < 32; level = level + 1) begin
            if (count > target) begin
                count = count - count / 3;
                levels_to = levels_to + 1;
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

// BOOTH DIGITS
// A digit is coded as {negative, two, one}.
function [3*DIGITS-1:0] booth_encode;
    input [15:0] multiplier;
    integer digit;
    reg [16:0] bits;
    reg [2:0] window;
    begin
        bits = {multiplier, 1'b0};
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin
            window = bits[2 * digit +: 3];
            booth_encode[3 * digit] = window[1] ^ window[0];
            booth_encode[3 * digit + 1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            booth_encode[3 * digit + 2] = window[2];
        end
    end
endfunction

localparam EARLY_LEVELS = levels_to(ROWS, 3);
localparam MIDDLE = rows_at(ROWS, EARLY_LEVELS);
localparam LATE_LEVELS = levels_to(MIDDLE, 2);
localparam [WIDTH-1:0] OFFSET = row_offset(2 * DIGITS, 16);

// No partial row or carry reaches the top bit of the first middle row, so it
// always equals OFFSET's and is not registered.
localparam FIXED = 1;

// DIGIT STAGE
// The Booth digits are coded and registered ahead of the trees, so that the
// trees start from local flops.
reg valid_coded;
reg [15:0] sample_i;
reg [15:0] sample_q;
reg [3*DIGITS-1:0] cos_code;
reg [3*DIGITS-1:0] sin_code;
reg [SIDE_WIDTH-1:0] side_coded;

wire coded_clk;

clock_gate u_gate_coded (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(coded_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_coded <= 1'b0;
    else
        valid_coded <= in_valid;
end

always @(posedge coded_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    cos_code <= booth_encode(in_cos);
    sin_code <= booth_encode(in_sin);
    side_coded <= in_side;
end

// PRODUCT TREES
// Rail 0 forms I cos + Q sin and rail 1 forms Q cos - I sin, the minus taken
// by negating the Booth digits of the sine. The tree is cut after the level
// that leaves three rows, and the last level shares a cycle with the carry add.
reg valid_early;
reg valid_sum;
reg valid_result;
reg [SIDE_WIDTH-1:0] side_early;
reg [SIDE_WIDTH-1:0] side_sum;
reg [SIDE_WIDTH-1:0] side_result;

wire early_clk;
wire sum_clk;
wire result_clk;

clock_gate u_gate_early (.clk(clk), .enable(valid_coded), .test_enable(scan_en), .gated_clk(early_clk));
clock_gate u_gate_sum (.clk(clk), .enable(valid_early), .test_enable(scan_en), .gated_clk(sum_clk));
clock_gate u_gate_result (.clk(clk), .enable(valid_sum), .test_enable(scan_en), .gated_clk(result_clk));

always @(posedge clk) begin
    if (!rst_n) begin
        valid_early <= 1'b0;
        valid_sum <= 1'b0;
        valid_result <= 1'b0;
    end else begin
        valid_early <= valid_coded;
        valid_sum <= valid_early;
        valid_result <= valid_sum;
    end
end

always @(posedge early_clk)
    side_early <= side_coded;

always @(posedge sum_clk)
    side_sum <= side_early;

always @(posedge result_clk)
    side_result <= side_sum;

wire [31:0] results;

genvar rail;
genvar digit;
genvar level;
genvar group;
generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : product
        wire [15:0] cos_operand = (rail == 0) ? sample_i : sample_q;
        wire [15:0] sin_operand = (rail == 0) ? sample_q : sample_i;
        wire sin_invert = (rail == 1);
        wire [WIDTH*ROWS-1:0] partial;
        reg [WIDTH*MIDDLE-FIXED-1:0] middle;
        reg [WIDTH-FRAC-1:0] high_sum;
        reg [WIDTH-FRAC-1:0] high_carry;
        reg low_carry;
        reg low_zero;
        reg [15:0] result;

        wire [WIDTH-1:0] cos_negatives;
        wire [WIDTH-1:0] sin_negatives;

        // BOOTH ROWS
        // The ones that complete the negative digits go in a row per product.
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] cos_digit = cos_code[3*digit +: 3];
            wire [2:0] sin_digit = sin_code[3*digit +: 3];
            wire [16:0] cos_chosen = cos_digit[0] ? {cos_operand[15], cos_operand} : (cos_digit[1] ? {cos_operand, 1'b0} : 17'd0);
            wire [16:0] sin_chosen = sin_digit[0] ? {sin_operand[15], sin_operand} : (sin_digit[1] ? {sin_operand, 1'b0} : 17'd0);
            wire [16:0] cos_row = cos_chosen ^ {17{cos_digit[2]}};
            wire [16:0] sin_row = sin_chosen ^ {17{sin_digit[2] ^ sin_invert}};
            assign partial[WIDTH*digit +: WIDTH] = {{(WIDTH - 17){1'b0}}, ~cos_row[16], cos_row[15:0]} << (2 * digit);
            assign partial[WIDTH*(DIGITS+digit) +: WIDTH] = {{(WIDTH - 17){1'b0}}, ~sin_row[16], sin_row[15:0]} << (2 * digit);
            assign cos_negatives[2*digit +: 2] = {1'b0, cos_digit[2]};
            assign sin_negatives[2*digit +: 2] = {1'b0, sin_digit[2] ^ sin_invert};
        end
        assign cos_negatives[WIDTH-1:2*DIGITS] = {(WIDTH - 2 * DIGITS){1'b0}};
        assign sin_negatives[WIDTH-1:2*DIGITS] = {(WIDTH - 2 * DIGITS){1'b0}};
        assign partial[WIDTH*(2*DIGITS) +: WIDTH] = cos_negatives;
        assign partial[WIDTH*(2*DIGITS+1) +: WIDTH] = sin_negatives;
        assign partial[WIDTH*(2*DIGITS+2) +: WIDTH] = OFFSET;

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

        always @(posedge early_clk)
            middle <= {early[EARLY_LEVELS].rows[WIDTH*MIDDLE-1:WIDTH], early[EARLY_LEVELS].rows[WIDTH-FIXED-1:0]};

        // LATE LEVELS AND CARRY ADD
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

        // CARRY ADD
        // The add is split at the rounding point. The low bits leave only their
        // carry and a zero flag, and the high bits are added with that carry in
        // the rounding cycle.
        wire [WIDTH-1:0] sum_row = late[LATE_LEVELS].rows[0 +: WIDTH];
        wire [WIDTH-1:0] carry_row = late[LATE_LEVELS].rows[WIDTH +: WIDTH];
        wire [FRAC:0] low = {1'b0, sum_row[FRAC-1:0]} + {1'b0, carry_row[FRAC-1:0]};

        always @(posedge sum_clk) begin
            high_sum <= sum_row[WIDTH-1:FRAC];
            high_carry <= carry_row[WIDTH-1:FRAC];
            low_carry <= low[FRAC];
            low_zero <= (low[FRAC-1:0] == {FRAC{1'b0}});
        end

        // ROUND AND SATURATE
        // Written out here rather than as a function, because a function called
        // from each pass of a generate loop shares its variables in some readers.
        wire [WIDTH-FRAC-1:0] high = high_sum + high_carry + {{(WIDTH - FRAC - 1){1'b0}}, low_carry};
        wire overflow = high[WIDTH-FRAC-1:15] != {(WIDTH - FRAC - 15){high[WIDTH-FRAC-1]}};
        wire [15:0] limit = high[WIDTH-FRAC-1] ? 16'h8000 : 16'h7fff;
        wire [15:0] rounded = {high[15:1], high[0] & ~low_zero};

        always @(posedge result_clk)
            result <= overflow ? limit : rounded;

        assign results[16*rail +: 16] = result;
    end
endgenerate

assign out_valid = valid_result;
assign out_i = results[15:0];
assign out_q = results[31:16];
assign out_side = side_result;

endmodule
