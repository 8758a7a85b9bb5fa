// Miter of sincos against its copy with valid_partial left out of reset.
module sincos_equiv #(
    parameter RESET_EDGES = 3,
    parameter STRICT = 0
) (
    input clk,
    input rst_n,
    input in_valid,
    input [17:0] in_phase,
    input [63:0] in_side
);

// COPIES
wire gold_valid;
wire [15:0] gold_sin;
wire [15:0] gold_cos;
wire [63:0] gold_side;
wire mutant_valid;
wire [15:0] mutant_sin;
wire [15:0] mutant_cos;
wire [63:0] mutant_side;

sincos #(.SIDE_WIDTH(64)) gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_phase(in_phase), .in_side(in_side),
    .out_valid(gold_valid), .out_sin(gold_sin), .out_cos(gold_cos), .out_side(gold_side)
);

sincos_mutant #(.SIDE_WIDTH(64)) mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_phase(in_phase), .in_side(in_side),
    .out_valid(mutant_valid), .out_sin(mutant_sin), .out_cos(mutant_cos), .out_side(mutant_side)
);

// RESET RULE
wire first;
wire applied;

reset_rule #(.RESET_EDGES(RESET_EDGES)) u_reset_rule (.clk(clk), .rst_n(rst_n), .first(first), .applied(applied));

// SHARED START STATE
always @*
    if (first) begin
        assume (gold.valid_table == mutant.valid_table);
        assume (gold.base_sin == mutant.base_sin);
        assume (gold.base_cos == mutant.base_cos);
        assume (gold.slope_for_sin == mutant.slope_for_sin);
        assume (gold.slope_for_cos == mutant.slope_for_cos);
        assume (gold.step_sin == mutant.step_sin);
        assume (gold.step_cos == mutant.step_cos);
        assume (gold.negate_sin == mutant.negate_sin);
        assume (gold.negate_cos == mutant.negate_cos);
        assume (gold.adjust_sin == mutant.adjust_sin);
        assume (gold.adjust_cos == mutant.adjust_cos);
        assume (gold.side_table == mutant.side_table);
        assume (gold.valid_partial == mutant.valid_partial);
        assume (gold.partial_rows == mutant.partial_rows);
        assume (gold.side_partial == mutant.side_partial);
        assume (gold.valid_result == mutant.valid_result);
        assume (gold.result_sin == mutant.result_sin);
        assume (gold.result_cos == mutant.result_cos);
        assume (gold.side_result == mutant.side_result);
    end

// COVER
// The mutation must be live inside the checked span, or the proof says nothing.
always @* begin
    partial_parts: cover (applied && gold.valid_partial != mutant.valid_partial);
    result_parts: cover (applied && gold.result_sin != mutant.result_sin);
end

// OUTPUTS
// Without STRICT the data outputs are compared only under out_valid, which is
// all the mixer behind u_nco takes: its input registers are gated by in_valid.
always @*
    if (applied) begin
        valid_agrees: assert (gold_valid == mutant_valid);
        if (STRICT || gold_valid) begin
            sin_agrees: assert (gold_sin == mutant_sin);
            cos_agrees: assert (gold_cos == mutant_cos);
            side_agrees: assert (gold_side == mutant_side);
        end
    end

endmodule
