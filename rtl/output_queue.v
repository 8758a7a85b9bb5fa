// Four-beat output queue whose head is the FFT port register.
module output_queue (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          reserve,        // one beat promised, counted until it leaves
    output         room,
    input          push_valid,
    input  [127:0] push_data,
    input          push_first,
    input          push_last,
    input          push_kind,
    input  [7:0]   push_tag,
    input          push_error,
    output [127:0] fft_data,
    output         fft_valid,
    output         fft_first,
    output         fft_last,
    output         fft_kind,
    output [7:0]   fft_tag,
    output         fft_error,
    output         fft_restart,
    input          fft_ready
);

    localparam WIDTH = 140;

    reg              head_valid;
    reg  [WIDTH-1:0] head;
    reg              restart;

    // CREDIT COUNT

    // Beats promised by the read side plus beats held, registered. A read or
    // window beat is only started while this is below four, so a push always
    // finds a free slot and the read side never looks at fft_ready.
    reg  [2:0] used;

    assign room = !used[2];

    always @(posedge clk)
        if (!rst_n)
            used <= 3'd0;
        else if (fft_ready)
            used <= used + {2'b00, reserve} - {2'b00, head_valid};
        else
            used <= used + {2'b00, reserve};

    // SIDE SLOTS

    // Every push is written to the slot under the write pointer, including a
    // push that goes straight on to the head, so the slot write enables stay
    // independent of fft_ready. The read pointer skips the bypassed slot.
    wire [WIDTH-1:0] push_word = {push_error, push_tag, push_kind, push_last, push_first, push_data};

    reg  [2:0]       write_pointer;   // one-hot
    reg  [2:0]       read_pointer;    // one-hot
    reg  [1:0]       stored;
    reg  [WIDTH-1:0] slot0;
    reg  [WIDTH-1:0] slot1;
    reg  [WIDTH-1:0] slot2;
    wire             slot0_clk;
    wire             slot1_clk;
    wire             slot2_clk;

    clock_gate u_slot0_gate (.clk(clk), .enable(push_valid & write_pointer[0]), .test_enable(scan_en), .gated_clk(slot0_clk));
    clock_gate u_slot1_gate (.clk(clk), .enable(push_valid & write_pointer[1]), .test_enable(scan_en), .gated_clk(slot1_clk));
    clock_gate u_slot2_gate (.clk(clk), .enable(push_valid & write_pointer[2]), .test_enable(scan_en), .gated_clk(slot2_clk));

    always @(posedge slot0_clk)
        slot0 <= push_word;

    always @(posedge slot1_clk)
        slot1 <= push_word;

    always @(posedge slot2_clk)
        slot2 <= push_word;

    // write pointer
    always @(posedge clk)
        if (!rst_n)
            write_pointer <= 3'b001;
        else if (push_valid)
            write_pointer <= {write_pointer[1:0], write_pointer[2]};

    // HEAD CANDIDATE

    wire             stored_any = stored != 2'd0;
    wire             available  = stored_any | push_valid;
    wire [WIDTH-1:0] slot_word  = ({WIDTH{read_pointer[0]}} & slot0)
                                | ({WIDTH{read_pointer[1]}} & slot1)
                                | ({WIDTH{read_pointer[2]}} & slot2);
    wire [WIDTH-1:0] candidate  = stored_any ? slot_word : push_word;
    wire             load_held  = !head_valid & available;
    wire [2:0]       read_next  = {read_pointer[1:0], read_pointer[2]};

    // OCCUPANCY

    // Each flop below takes fft_ready only as the select of its last mux.
    always @(posedge clk)
        if (!rst_n) begin
            read_pointer <= 3'b001;
            stored       <= 2'd0;
        end else if (fft_ready) begin
            read_pointer <= available ? read_next : read_pointer;
            stored       <= stored + {1'b0, push_valid} - {1'b0, available};
        end else begin
            read_pointer <= load_held ? read_next : read_pointer;
            stored       <= stored + {1'b0, push_valid} - {1'b0, load_held};
        end

    // HEAD REGISTER

    wire [WIDTH-1:0] head_held = head_valid ? head : candidate;

    always @(posedge clk)
        if (!rst_n)
            head_valid <= 1'b0;
        else if (fft_ready)
            head_valid <= available;
        else
            head_valid <= head_valid | available;

    always @(posedge clk)
        if (fft_ready)
            head <= candidate;
        else
            head <= head_held;

    // restart until the first transfer
    always @(posedge clk)
        if (!rst_n)
            restart <= 1'b1;
        else if (fft_ready)
            restart <= restart & !head_valid;

    // FFT PORT

    assign fft_valid   = head_valid & rst_n;
    assign fft_data    = head[127:0];
    assign fft_first   = head[128];
    assign fft_last    = head[129];
    assign fft_kind    = head[130];
    assign fft_tag     = head[138:131];
    assign fft_error   = head[139];
    assign fft_restart = restart;

endmodule
