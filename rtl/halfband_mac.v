// Halfband 3 decimator with two multiply-accumulate units per rail.
module halfband_mac #(
    parameter TAPS = 55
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

localparam FRAC = 17;
localparam MODULUS = 8;
localparam RESIDUE = 4;
localparam DELAY = 4 * (TAPS - 1) / 2;
localparam PAIRS = (TAPS + 1) / 4;
localparam STEPS = (PAIRS + 1) / 2;     // pairs per unit, at most 8
localparam WIDTH = FRAC + 18;           // product and accumulator
localparam DIGITS = 9;                  // Booth digits of an 18-bit coefficient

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

// A Booth digit is coded as {negative, two, one}, and a step holds the
// digits of one coefficient.
function [3*DIGITS-1:0] booth_code;
    input [17:0] coefficient;
    integer digit;
    reg [18:0] bits;
    reg [2:0] window;
    begin
        bits = {coefficient, 1'b0};
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin
            window = bits[2 * digit +: 3];
            booth_code[3 * digit] = window[1] ^ window[0];
            booth_code[3 * digit + 1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            booth_code[3 * digit + 2] = window[2];
        end
    end
endfunction

function [17:0] step_coefficient;
    input integer unit;
    input integer step;
    integer pair;
    begin
        pair = unit * STEPS + step;
        step_coefficient = (step < STEPS && pair < PAIRS) ? hb3_pair_coefficient(TAPS, pair) : 18'd0;
    end
endfunction

function [8*3*DIGITS-1:0] unit_codes;
    input integer unit;
    integer step;
    begin
        unit_codes = {(8 * 3 * DIGITS){1'b0}};
        for (step = 0; step < 8; step = step + 1)
            unit_codes = unit_codes | ({{(7 * 3 * DIGITS){1'b0}}, booth_code(step_coefficient(unit, step))} << (3 * DIGITS * step));
    end
endfunction

// The trees add neither the ones that complete the negative digits nor the
// sign weights of the rows. Both are constants of the coefficient, so their
// sum over a unit's steps is added once, in the accumulator's preset.
function [WIDTH-1:0] unit_offset;
    input integer unit;
    integer step;
    integer digit;
    reg [3*DIGITS-1:0] code;
    begin
        unit_offset = {WIDTH{1'b0}};
        for (step = 0; step < STEPS; step = step + 1) begin
            code = booth_code(step_coefficient(unit, step));
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin
                if (code[3 * digit + 2])
                    unit_offset = unit_offset + ({{(WIDTH - 1){1'b0}}, 1'b1} << (2 * digit));
                unit_offset = unit_offset - ({{(WIDTH - 1){1'b0}}, 1'b1} << (2 * digit + 17));
            end
        end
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

localparam LEVELS = tree_levels(DIGITS);
localparam LAST_STEP = STEPS - 1;
localparam [8*3*DIGITS-1:0] CODES_0 = unit_codes(0);
localparam [8*3*DIGITS-1:0] CODES_1 = unit_codes(1);
localparam [WIDTH-1:0] OFFSET = unit_offset(0) + unit_offset(1) + ({{(WIDTH - 1){1'b0}}, 1'b1} << (FRAC - 1));

// DECIMATION CONTROL
reg emitted;
reg run;
reg [2:0] step;

wire fire = in_valid & ((in_time & (MODULUS - 1)) == RESIDUE) & ~emitted;
wire last_step = (step == LAST_STEP[2:0]);

always @(posedge clk) begin
    if (!rst_n) begin
        emitted <= 1'b0;
        run <= 1'b0;
        step <= 3'd0;
    end else begin
        if (in_valid)
            emitted <= fire;
        if (fire) begin
            run <= 1'b1;
            step <= 3'd0;
        end else if (run) begin
            run <= ~last_step;
            step <= step + 3'd1;
        end
    end
end

// DELAY LINES
// The inputs that decimate fill the pair line and the others the centre line,
// so the pair line holds still for a whole slot of at least eight cycles. This
// equals the full delay line only while outputs fall on every second input,
// which holds wherever the output is specified.
reg [64*PAIRS-1:0] pair_line;
reg [32*PAIRS-1:0] centre_line;
reg [WIDTH-1:FRAC-1] preset_i;
reg [WIDTH-1:FRAC-1] preset_q;
reg [31:0] time_slot;

wire pair_clk;
wire centre_clk;
wire [31:0] centre = centre_line[32*PAIRS-1 -: 32];

clock_gate u_gate_pair (.clk(clk), .enable(fire), .test_enable(scan_en), .gated_clk(pair_clk));
clock_gate u_gate_centre (.clk(clk), .enable(in_valid & ~fire), .test_enable(scan_en), .gated_clk(centre_clk));

always @(posedge pair_clk) begin
    pair_line <= {pair_line[64*PAIRS-33:0], in_q, in_i};
    preset_i <= {{(WIDTH - FRAC - 15){centre[15]}}, centre[15:0]} + OFFSET[WIDTH-1:FRAC-1];
    preset_q <= {{(WIDTH - FRAC - 15){centre[31]}}, centre[31:16]} + OFFSET[WIDTH-1:FRAC-1];
    time_slot <= in_time;
end

always @(posedge centre_clk)
    centre_line <= {centre_line[32*PAIRS-33:0], in_q, in_i};

// OPERAND SELECTION
// Unit 0 takes pairs 0 to STEPS-1 and unit 1 the rest. A step past the last
// pair has a zero coefficient.
wire [32*8-1:0] near_0;
wire [32*8-1:0] far_0;
wire [32*8-1:0] near_1;
wire [32*8-1:0] far_1;

genvar index;
generate
    for (index = 0; index < 8; index = index + 1) begin : choice
        if (index < STEPS) begin : first_unit
            assign near_0[32*index +: 32] = pair_line[32*(PAIRS-1-index) +: 32];
            assign far_0[32*index +: 32] = pair_line[32*(PAIRS+index) +: 32];
        end else begin : first_unit_idle
            assign near_0[32*index +: 32] = 32'd0;
            assign far_0[32*index +: 32] = 32'd0;
        end
        if (index < PAIRS - STEPS) begin : second_unit
            assign near_1[32*index +: 32] = pair_line[32*(PAIRS-1-STEPS-index) +: 32];
            assign far_1[32*index +: 32] = pair_line[32*(PAIRS+STEPS+index) +: 32];
        end else begin : second_unit_idle
            assign near_1[32*index +: 32] = 32'd0;
            assign far_1[32*index +: 32] = 32'd0;
        end
    end
endgenerate

// SELECT STAGE
reg valid_select;
reg first_select;
reg last_select;
reg [2:0] step_select;
reg [31:0] near_0_chosen;
reg [31:0] far_0_chosen;
reg [31:0] near_1_chosen;
reg [31:0] far_1_chosen;
reg [31:0] time_last;

wire select_clk;

clock_gate u_gate_select (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(select_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_select <= 1'b0;
    else
        valid_select <= run;
end

always @(posedge select_clk) begin
    first_select <= (step == 3'd0);
    last_select <= last_step;
    step_select <= step;
    near_0_chosen <= near_0[32*step +: 32];
    far_0_chosen <= far_0[32*step +: 32];
    near_1_chosen <= near_1[32*step +: 32];
    far_1_chosen <= far_1[32*step +: 32];
    if (last_step)
        time_last <= time_slot;
end

// PRE-ADD STAGE
reg valid_read;
reg first_read;
reg last_read;
reg [4*17-1:0] presum;                  // lanes: I unit 0, I unit 1, Q unit 0, Q unit 1
reg [3*DIGITS-1:0] code_0;
reg [3*DIGITS-1:0] code_1;

wire read_clk;

clock_gate u_gate_read (.clk(clk), .enable(valid_select), .test_enable(scan_en), .gated_clk(read_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_read <= 1'b0;
    else
        valid_read <= valid_select;
end

always @(posedge read_clk) begin
    first_read <= first_select;
    last_read <= last_select;
    presum[0 +: 17] <= {near_0_chosen[15], near_0_chosen[15:0]} + {far_0_chosen[15], far_0_chosen[15:0]};
    presum[17 +: 17] <= {near_1_chosen[15], near_1_chosen[15:0]} + {far_1_chosen[15], far_1_chosen[15:0]};
    presum[34 +: 17] <= {near_0_chosen[31], near_0_chosen[31:16]} + {far_0_chosen[31], far_0_chosen[31:16]};
    presum[51 +: 17] <= {near_1_chosen[31], near_1_chosen[31:16]} + {far_1_chosen[31], far_1_chosen[31:16]};
    code_0 <= CODES_0[3*DIGITS*step_select +: 3*DIGITS];
    code_1 <= CODES_1[3*DIGITS*step_select +: 3*DIGITS];
end

// MULTIPLY
reg valid_partial;
reg first_partial;
reg last_partial;
reg done;

wire partial_clk;

clock_gate u_gate_partial (.clk(clk), .enable(valid_read), .test_enable(scan_en), .gated_clk(partial_clk));

always @(posedge clk) begin
    if (!rst_n) begin
        valid_partial <= 1'b0;
        done <= 1'b0;
    end else begin
        valid_partial <= valid_read;
        done <= valid_partial & last_partial;
    end
end

always @(posedge partial_clk) begin
    first_partial <= first_read;
    last_partial <= last_read;
end

wire [8*WIDTH-1:0] products;            // sum and carry rows, lanes as in presum

genvar lane;
genvar digit;
genvar level;
genvar group;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : mac
        wire [16:0] operand = presum[17*lane +: 17];
        wire [3*DIGITS-1:0] code = (lane % 2 == 1) ? code_1 : code_0;
        wire [WIDTH*DIGITS-1:0] partial;
        reg [2*WIDTH-1:0] product;

        // BOOTH ROWS
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] digit_code = code[3*digit +: 3];
            wire [17:0] chosen = digit_code[0] ? {operand[16], operand} : (digit_code[1] ? {operand, 1'b0} : 18'd0);
            wire [17:0] row = chosen ^ {18{digit_code[2]}};
            assign partial[WIDTH*digit +: WIDTH] = {{(WIDTH - 18){1'b0}}, ~row[17], row[16:0]} << (2 * digit);
        end

        // CARRY-SAVE TREE
        for (level = 0; level <= LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at(DIGITS, level);
            wire [WIDTH*COUNT-1:0] rows;
            if (level == 0) begin : start
                assign rows = partial;
            end else begin : compress
                localparam ABOVE = rows_at(DIGITS, level - 1);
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
            product <= reduce[LEVELS].rows;

        assign products[2*WIDTH*lane +: 2*WIDTH] = product;
    end
endgenerate

// ACCUMULATE
// Each rail keeps its sum in carry-save form and takes both units' products
// every cycle, so no carry chain sits in the loop. The preset restarts the
// sum on a slot's first product, in the same cycle as the total reads the last.
reg valid_total;
reg [WIDTH-1:0] total_i;
reg [WIDTH-1:0] total_q;
reg [31:0] time_total;

wire accumulate_clk;
wire total_clk;
wire [2*WIDTH-1:0] totals;

clock_gate u_gate_accumulate (.clk(clk), .enable(valid_partial), .test_enable(scan_en), .gated_clk(accumulate_clk));
clock_gate u_gate_total (.clk(clk), .enable(done), .test_enable(scan_en), .gated_clk(total_clk));

genvar rail;
generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : accumulate
        wire [WIDTH-1:0] preset = {(rail == 0) ? preset_i : preset_q, OFFSET[FRAC-2:0]};
        reg [2*WIDTH-1:0] accumulator;
        wire [2*WIDTH-1:0] base = first_partial ? {{WIDTH{1'b0}}, preset} : accumulator;

        for (level = 0; level <= 3; level = level + 1) begin : reduce
            localparam COUNT = rows_at(6, level);
            wire [WIDTH*COUNT-1:0] rows;
            if (level == 0) begin : start
                assign rows = {products[4*WIDTH*rail +: 4*WIDTH], base};
            end else begin : compress
                localparam ABOVE = rows_at(6, level - 1);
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

        always @(posedge accumulate_clk)
            accumulator <= reduce[3].rows;

        assign totals[WIDTH*rail +: WIDTH] = accumulator[0 +: WIDTH] + accumulator[WIDTH +: WIDTH];
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        valid_total <= 1'b0;
    else
        valid_total <= done;
end

always @(posedge total_clk) begin
    total_i <= totals[0 +: WIDTH];
    total_q <= totals[WIDTH +: WIDTH];
    time_total <= time_last - DELAY;
end

// ROUND AND SATURATE
reg valid_output;
reg signed [15:0] result_i;
reg signed [15:0] result_q;
reg [31:0] result_time;

wire output_clk;

clock_gate u_gate_output (.clk(clk), .enable(valid_total), .test_enable(scan_en), .gated_clk(output_clk));

always @(posedge clk) begin
    if (!rst_n)
        valid_output <= 1'b0;
    else
        valid_output <= valid_total;
end

always @(posedge output_clk) begin
    result_i <= round_saturate(total_i);
    result_q <= round_saturate(total_q);
    result_time <= time_total;
end

assign out_valid = valid_output;
assign out_i = result_i;
assign out_q = result_q;
assign out_time = result_time;

endmodule
