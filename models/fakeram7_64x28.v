module fakeram7_64x28 (
    output [27:0] rd_out,
    input  [5:0]  addr_in,
    input         we_in,
    input  [27:0] wd_in,
    input         clk,
    input         ce_in
);

    reg [27:0] memory [0:63];
    reg [27:0] read_word;
    reg        read_stale;

    // WRITE AND READ
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            read_word <= memory[addr_in];
        end
        read_stale <= !ce_in;
    end

    // The macro does not hold its output, so an idle cycle shows the last word inverted.
    assign rd_out = read_stale ? ~read_word : read_word;

endmodule
