// Miter of clock_gate on the kit's gate model against a clock-enable register.
module clock_gate_equiv #(
    parameter USE_ENABLE = 1
) (
    input clk,
    input enable,
    input [3:0] data
);

// GATED REGISTER
wire gated_clk;
reg [3:0] gated;

clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(1'b0), .gated_clk(gated_clk));

always @(posedge gated_clk)
    gated <= data;

// ENABLE REGISTER
reg [3:0] enabled;

always @(posedge clk)
    if (enable || !USE_ENABLE)
        enabled <= data;

// CHECK
reg first = 1'b1;

always @(posedge clk)
    first <= 1'b0;

always @* begin
    if (first)
        assume (gated == enabled);
    registers_agree: assert (gated == enabled);
end

endmodule
