// Miter of sincos and the mixer behind it, as u_nco feeds u_mixer, against the sincos mutant.
module sincos_mixer_equiv #(
    parameter RESET_EDGES = 3,
    parameter INVARIANTS = 1
) (
    input clk,
    input rst_n,
    input in_valid,
    input [17:0] in_phase,
    input [63:0] in_side
);

// COPIES
wire gold_angle_valid;
wire [15:0] gold_angle_sin;
wire [15:0] gold_angle_cos;
wire [63:0] gold_angle_side;
wire mutant_angle_valid;
wire [15:0] mutant_angle_sin;
wire [15:0] mutant_angle_cos;
wire [63:0] mutant_angle_side;
wire gold_valid;
wire [15:0] gold_i;
wire [15:0] gold_q;
wire [31:0] gold_time;
wire mutant_valid;
wire [15:0] mutant_i;
wire [15:0] mutant_q;
wire [31:0] mutant_time;

sincos #(.SIDE_WIDTH(64)) gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_phase(in_phase), .in_side(in_side),
    .out_valid(gold_angle_valid), .out_sin(gold_angle_sin), .out_cos(gold_angle_cos), .out_side(gold_angle_side)
);

sincos_mutant #(.SIDE_WIDTH(64)) mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_phase(in_phase), .in_side(in_side),
    .out_valid(mutant_angle_valid), .out_sin(mutant_angle_sin), .out_cos(mutant_angle_cos), .out_side(mutant_angle_side)
);

mixer #(.SIDE_WIDTH(32)) gold_mixer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(gold_angle_valid), .in_i(gold_angle_side[15:0]), .in_q(gold_angle_side[31:16]),
    .in_cos(gold_angle_cos), .in_sin(gold_angle_sin), .in_side(gold_angle_side[63:32]),
    .out_valid(gold_valid), .out_i(gold_i), .out_q(gold_q), .out_side(gold_time)
);

mixer #(.SIDE_WIDTH(32)) mutant_mixer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(mutant_angle_valid), .in_i(mutant_angle_side[15:0]), .in_q(mutant_angle_side[31:16]),
    .in_cos(mutant_angle_cos), .in_sin(mutant_angle_sin), .in_side(mutant_angle_side[63:32]),
    .out_valid(mutant_valid), .out_i(mutant_i), .out_q(mutant_q), .out_side(mutant_time)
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
        assume (gold_mixer.valid_coded == mutant_mixer.valid_coded);
        assume (gold_mixer.sample_i == mutant_mixer.sample_i);
        assume (gold_mixer.sample_q == mutant_mixer.sample_q);
        assume (gold_mixer.cos_code == mutant_mixer.cos_code);
        assume (gold_mixer.sin_code == mutant_mixer.sin_code);
        assume (gold_mixer.side_coded == mutant_mixer.side_coded);
        assume (gold_mixer.valid_early == mutant_mixer.valid_early);
        assume (gold_mixer.valid_sum == mutant_mixer.valid_sum);
        assume (gold_mixer.valid_result == mutant_mixer.valid_result);
        assume (gold_mixer.side_early == mutant_mixer.side_early);
        assume (gold_mixer.side_sum == mutant_mixer.side_sum);
        assume (gold_mixer.side_result == mutant_mixer.side_result);
        assume (gold_mixer.product[0].middle == mutant_mixer.product[0].middle);
        assume (gold_mixer.product[0].high_sum == mutant_mixer.product[0].high_sum);
        assume (gold_mixer.product[0].high_carry == mutant_mixer.product[0].high_carry);
        assume (gold_mixer.product[0].low_carry == mutant_mixer.product[0].low_carry);
        assume (gold_mixer.product[0].low_zero == mutant_mixer.product[0].low_zero);
        assume (gold_mixer.product[0].result == mutant_mixer.product[0].result);
        assume (gold_mixer.product[1].middle == mutant_mixer.product[1].middle);
        assume (gold_mixer.product[1].high_sum == mutant_mixer.product[1].high_sum);
        assume (gold_mixer.product[1].high_carry == mutant_mixer.product[1].high_carry);
        assume (gold_mixer.product[1].low_carry == mutant_mixer.product[1].low_carry);
        assume (gold_mixer.product[1].low_zero == mutant_mixer.product[1].low_zero);
        assume (gold_mixer.product[1].result == mutant_mixer.product[1].result);
    end

// INVARIANTS
// The mutant's valid_partial can differ only after the first edge of a reset,
// and the reset rule then forces a second one, so valid_result never differs.
// The stale result reaches result_sin, result_cos and side_result only while
// out_valid is low, which the mixer does not sample. Asserted with the
// outputs, these relations make the check inductive at depth 1.
generate
    if (INVARIANTS) begin : relations
        always @* begin
            table_shared: assert (gold.valid_table == mutant.valid_table
                && gold.base_sin == mutant.base_sin && gold.base_cos == mutant.base_cos
                && gold.slope_for_sin == mutant.slope_for_sin && gold.slope_for_cos == mutant.slope_for_cos
                && gold.step_sin == mutant.step_sin && gold.step_cos == mutant.step_cos
                && gold.negate_sin == mutant.negate_sin && gold.negate_cos == mutant.negate_cos
                && gold.adjust_sin == mutant.adjust_sin && gold.adjust_cos == mutant.adjust_cos
                && gold.side_table == mutant.side_table);
            partial_shared: assert (gold.partial_rows == mutant.partial_rows && gold.side_partial == mutant.side_partial);
            valid_result_shared: assert (gold.valid_result == mutant.valid_result);

            if (u_reset_rule.low_edges != 0)
                table_in_reset: assert (!gold.valid_table);

            if (gold.valid_partial != mutant.valid_partial)
                partial_after_reset: assert (!gold.valid_partial && u_reset_rule.low_edges == 1);

            if (gold.valid_result)
                result_shared: assert (gold.result_sin == mutant.result_sin && gold.result_cos == mutant.result_cos
                    && gold.side_result == mutant.side_result);

            mixer_shared: assert (gold_mixer.valid_coded == mutant_mixer.valid_coded
                && gold_mixer.sample_i == mutant_mixer.sample_i && gold_mixer.sample_q == mutant_mixer.sample_q
                && gold_mixer.cos_code == mutant_mixer.cos_code && gold_mixer.sin_code == mutant_mixer.sin_code
                && gold_mixer.side_coded == mutant_mixer.side_coded
                && gold_mixer.valid_early == mutant_mixer.valid_early && gold_mixer.valid_sum == mutant_mixer.valid_sum
                && gold_mixer.valid_result == mutant_mixer.valid_result
                && gold_mixer.side_early == mutant_mixer.side_early && gold_mixer.side_sum == mutant_mixer.side_sum
                && gold_mixer.side_result == mutant_mixer.side_result
                && gold_mixer.product[0].middle == mutant_mixer.product[0].middle
                && gold_mixer.product[0].high_sum == mutant_mixer.product[0].high_sum
                && gold_mixer.product[0].high_carry == mutant_mixer.product[0].high_carry
                && gold_mixer.product[0].low_carry == mutant_mixer.product[0].low_carry
                && gold_mixer.product[0].low_zero == mutant_mixer.product[0].low_zero
                && gold_mixer.product[0].result == mutant_mixer.product[0].result
                && gold_mixer.product[1].middle == mutant_mixer.product[1].middle
                && gold_mixer.product[1].high_sum == mutant_mixer.product[1].high_sum
                && gold_mixer.product[1].high_carry == mutant_mixer.product[1].high_carry
                && gold_mixer.product[1].low_carry == mutant_mixer.product[1].low_carry
                && gold_mixer.product[1].low_zero == mutant_mixer.product[1].low_zero
                && gold_mixer.product[1].result == mutant_mixer.product[1].result);
        end
    end
endgenerate

// OUTPUTS
always @*
    if (applied) begin
        valid_agrees: assert (gold_valid == mutant_valid);
        i_agrees: assert (gold_i == mutant_i);
        q_agrees: assert (gold_q == mutant_q);
        time_agrees: assert (gold_time == mutant_time);
    end

endmodule
