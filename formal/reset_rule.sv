// Reset rule as a module behind the reset synchroniser sees it.
module reset_rule #(
    parameter RESET_EDGES = 3
) (
    input clk,
    input rst_n,
    output reg first = 1'b1,
    output reg applied = 1'b0
);

localparam WIDTH = $clog2(RESET_EDGES + 1);

reg [WIDTH-1:0] low_edges = '0;

always @(posedge clk) begin
    first <= 1'b0;
    if (rst_n)
        low_edges <= '0;
    else if (low_edges < RESET_EDGES)
        low_edges <= low_edges + 1'b1;
    if (!rst_n && low_edges >= RESET_EDGES - 1)
        applied <= 1'b1;
end

// reset_sync delays assertion and release alike by two edges, so a pin pulse
// over three edges reaches the module as three consecutive low edges; its test
// mode bypass is left out, since test_mode is low in operation. A low run that
// ends must have covered RESET_EDGES edges, and one still open at the end of a
// trace is left free, since it may yet reach full length.
always @*
    if (rst_n)
        reset_length: assume (low_edges == '0 || low_edges >= RESET_EDGES);

endmodule
