// Reset synchronizer for assertion and release, bypassed in test mode.
module reset_sync (
    input  clk,
    input  test_mode,
    input  reset_pin_n,
    output rst_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_pin_n;
        second_stage <= first_stage;
    end

    assign rst_n = test_mode ? reset_pin_n : second_stage;

endmodule
