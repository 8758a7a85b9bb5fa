// Miter of nco against a copy with one register left out of reset.
module nco_equiv #(
    parameter RESET_EDGES = 3,
    parameter INVARIANTS = 1
) (
    input clk,
    input rst_n,
    input sample_valid,
    input [15:0] sample_i,
    input [15:0] sample_q,
    input [31:0] sample_time,
    input [31:0] freq,
    input [31:0] phase_offset,
    input reload
);

// COPIES
wire gold_valid;
wire [15:0] gold_i;
wire [15:0] gold_q;
wire [31:0] gold_time;
wire [15:0] gold_sin;
wire [15:0] gold_cos;
wire gold_jump;
wire gold_locked;
wire mutant_valid;
wire [15:0] mutant_i;
wire [15:0] mutant_q;
wire [31:0] mutant_time;
wire [15:0] mutant_sin;
wire [15:0] mutant_cos;
wire mutant_jump;
wire mutant_locked;

nco gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_time(sample_time),
    .freq(freq), .phase_offset(phase_offset), .reload(reload),
    .out_valid(gold_valid), .out_i(gold_i), .out_q(gold_q), .out_time(gold_time),
    .out_sin(gold_sin), .out_cos(gold_cos), .time_jump(gold_jump), .locked(gold_locked)
);

`MUTANT mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q), .sample_time(sample_time),
    .freq(freq), .phase_offset(phase_offset), .reload(reload),
    .out_valid(mutant_valid), .out_i(mutant_i), .out_q(mutant_q), .out_time(mutant_time),
    .out_sin(mutant_sin), .out_cos(mutant_cos), .time_jump(mutant_jump), .locked(mutant_locked)
);

// RESET RULE
wire first;
wire applied;

reset_rule #(.RESET_EDGES(RESET_EDGES)) u_reset_rule (.clk(clk), .rst_n(rst_n), .first(first), .applied(applied));

// SHARED START STATE
always @*
    if (first) begin
        assume (gold.restart == mutant.restart);
        assume (gold.seeding == mutant.seeding);
        assume (gold.armed == mutant.armed);
        assume (gold.count == mutant.count);
        assume (gold.reference == mutant.reference);
        assume (gold.multiplicand == mutant.multiplicand);
        assume (gold.addend == mutant.addend);
        assume (gold.seed == mutant.seed);
        assume (gold.seen == mutant.seen);
        assume (gold.next_time == mutant.next_time);
        assume (gold.jump_pulse == mutant.jump_pulse);
        assume (gold.valid_sample == mutant.valid_sample);
        assume (gold.i_sample == mutant.i_sample);
        assume (gold.q_sample == mutant.q_sample);
        assume (gold.time_sample == mutant.time_sample);
        assume (gold.lock_flag == mutant.lock_flag);
        assume (gold.accumulator == mutant.accumulator);
        assume (gold.u_sincos.valid_table == mutant.u_sincos.valid_table);
        assume (gold.u_sincos.base_sin == mutant.u_sincos.base_sin);
        assume (gold.u_sincos.base_cos == mutant.u_sincos.base_cos);
        assume (gold.u_sincos.slope_for_sin == mutant.u_sincos.slope_for_sin);
        assume (gold.u_sincos.slope_for_cos == mutant.u_sincos.slope_for_cos);
        assume (gold.u_sincos.step_sin == mutant.u_sincos.step_sin);
        assume (gold.u_sincos.step_cos == mutant.u_sincos.step_cos);
        assume (gold.u_sincos.negate_sin == mutant.u_sincos.negate_sin);
        assume (gold.u_sincos.negate_cos == mutant.u_sincos.negate_cos);
        assume (gold.u_sincos.adjust_sin == mutant.u_sincos.adjust_sin);
        assume (gold.u_sincos.adjust_cos == mutant.u_sincos.adjust_cos);
        assume (gold.u_sincos.side_table == mutant.u_sincos.side_table);
        assume (gold.u_sincos.valid_partial == mutant.u_sincos.valid_partial);
        assume (gold.u_sincos.partial_rows == mutant.u_sincos.partial_rows);
        assume (gold.u_sincos.side_partial == mutant.u_sincos.side_partial);
        assume (gold.u_sincos.valid_result == mutant.u_sincos.valid_result);
        assume (gold.u_sincos.result_sin == mutant.u_sincos.result_sin);
        assume (gold.u_sincos.result_cos == mutant.u_sincos.result_cos);
        assume (gold.u_sincos.side_result == mutant.u_sincos.side_result);
    end

// INVARIANTS
// The copies differ only in the seed generator: after a reset edge the
// mutant's restart may hold a trigger, and its seeding may run while seen is
// low. A sample with seen low is itself a trigger, so match stays low in both,
// and the restart it causes reloads the seed generator in both. Asserted with
// the outputs, these relations make the check inductive at depth 1.
wire seeding_start = gold.seeding && gold.count == 6'd0;

generate
    if (INVARIANTS) begin : relations
        always @* begin
            seen_shared: assert (gold.seen == mutant.seen);
            next_time_shared: assert (gold.next_time == mutant.next_time);
            jump_pulse_shared: assert (gold.jump_pulse == mutant.jump_pulse);
            valid_sample_shared: assert (gold.valid_sample == mutant.valid_sample);
            i_sample_shared: assert (gold.i_sample == mutant.i_sample);
            q_sample_shared: assert (gold.q_sample == mutant.q_sample);
            time_sample_shared: assert (gold.time_sample == mutant.time_sample);
            lock_flag_shared: assert (gold.lock_flag == mutant.lock_flag);
            accumulator_shared: assert (gold.accumulator == mutant.accumulator);
            sincos_shared: assert (gold.u_sincos.valid_table == mutant.u_sincos.valid_table
                && gold.u_sincos.base_sin == mutant.u_sincos.base_sin
                && gold.u_sincos.base_cos == mutant.u_sincos.base_cos
                && gold.u_sincos.slope_for_sin == mutant.u_sincos.slope_for_sin
                && gold.u_sincos.slope_for_cos == mutant.u_sincos.slope_for_cos
                && gold.u_sincos.step_sin == mutant.u_sincos.step_sin
                && gold.u_sincos.step_cos == mutant.u_sincos.step_cos
                && gold.u_sincos.negate_sin == mutant.u_sincos.negate_sin
                && gold.u_sincos.negate_cos == mutant.u_sincos.negate_cos
                && gold.u_sincos.adjust_sin == mutant.u_sincos.adjust_sin
                && gold.u_sincos.adjust_cos == mutant.u_sincos.adjust_cos
                && gold.u_sincos.side_table == mutant.u_sincos.side_table
                && gold.u_sincos.valid_partial == mutant.u_sincos.valid_partial
                && gold.u_sincos.partial_rows == mutant.u_sincos.partial_rows
                && gold.u_sincos.side_partial == mutant.u_sincos.side_partial
                && gold.u_sincos.valid_result == mutant.u_sincos.valid_result
                && gold.u_sincos.result_sin == mutant.u_sincos.result_sin
                && gold.u_sincos.result_cos == mutant.u_sincos.result_cos
                && gold.u_sincos.side_result == mutant.u_sincos.side_result);

            if (gold.restart != mutant.restart)
                restart_after_reset: assert (!gold.seen && !gold.restart);

            if (gold.seen)
                armed_shared: assert (gold.armed == mutant.armed);

            if (gold.seen && gold.armed)
                armed_seed_shared: assert (gold.reference == mutant.reference && gold.seed == mutant.seed);

            if (gold.seen && !gold.restart) begin
                seeding_shared: assert (gold.seeding == mutant.seeding && gold.count == mutant.count
                    && gold.reference == mutant.reference);
                if (!seeding_start)
                    seed_shared: assert (gold.multiplicand == mutant.multiplicand
                        && gold.addend == mutant.addend && gold.seed == mutant.seed);
            end
        end
    end
endgenerate

// COVER
// The mutation must be live inside the checked span, or the proof says nothing.
always @* begin
    seeding_parts: cover (applied && gold.seeding != mutant.seeding);
    armed_parts: cover (applied && gold.armed != mutant.armed);
end

// OUTPUTS
always @*
    if (applied) begin
        valid_agrees: assert (gold_valid == mutant_valid);
        i_agrees: assert (gold_i == mutant_i);
        q_agrees: assert (gold_q == mutant_q);
        time_agrees: assert (gold_time == mutant_time);
        sin_agrees: assert (gold_sin == mutant_sin);
        cos_agrees: assert (gold_cos == mutant_cos);
        jump_agrees: assert (gold_jump == mutant_jump);
        locked_agrees: assert (gold_locked == mutant_locked);
    end

endmodule
