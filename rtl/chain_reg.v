// Chain bus register and the datapath input register behind it.
module chain_reg (
    input         clk,
    input         rst_n,
    input  [15:0] chain_in_i,
    input  [15:0] chain_in_q,
    input         chain_in_valid,
    input  [31:0] chain_in_time,
    output [15:0] chain_out_i,
    output [15:0] chain_out_q,
    output        chain_out_valid,
    output [31:0] chain_out_time,
    output        sample_valid,
    output [15:0] sample_i,
    output [15:0] sample_q,
    output [31:0] sample_time
);

    // CHAIN REGISTER
    // No reset here, so that a reset of this instance never breaks the row.
    reg [15:0] chain_i;
    reg [15:0] chain_q;
    reg        chain_valid;
    reg [31:0] chain_time;

    always @(posedge clk) begin
        chain_i <= chain_in_i;
        chain_q <= chain_in_q;
        chain_valid <= chain_in_valid;
        chain_time <= chain_in_time;
    end

    assign chain_out_i = chain_i;
    assign chain_out_q = chain_q;
    assign chain_out_valid = chain_valid;
    assign chain_out_time = chain_time;

    // DATAPATH INPUT REGISTER
    reg        input_valid;
    reg [15:0] input_i;
    reg [15:0] input_q;
    reg [31:0] input_time;

    always @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= chain_valid;
    end

    always @(posedge clk) begin
        input_i <= chain_i;
        input_q <= chain_q;
        input_time <= chain_time;
    end

    assign sample_valid = input_valid;
    assign sample_i = input_i;
    assign sample_q = input_q;
    assign sample_time = input_time;

endmodule
