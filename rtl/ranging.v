// Ranging ring writes, descriptor queue and context table.
module ranging (
    input          clk,
    input          rst_n,
    input          dec_valid,
    input  signed [15:0] dec_i,
    input  signed [15:0] dec_q,
    input  [31:0]  dec_time,
    input          time_jump,
    input          rng_en,
    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_ready,
    input          ctx_req,
    input          ctx_we,
    input  [5:0]   ctx_addr,
    input  [27:0]  ctx_wdata,
    output         ctx_ack,
    output [27:0]  ctx_rdata,
    output         wr_valid,
    output [8:0]   wr_word,
    output [127:0] wr_data,
    output [26:0]  wr_stamp,
    output         win_valid,
    output [31:0]  win_open,
    output [11:0]  win_length,
    output [17:0]  win_offset,
    output [7:0]   win_tag,
    output         win_error,
    input          win_pop,
    output [2:0]   desc_level,
    output         ev_late
);

    // RING PACKING

    reg  [31:0]  lane0;
    reg  [31:0]  lane1;
    reg  [31:0]  lane2;
    reg  [31:0]  lane3;
    reg          write_valid;
    reg  [8:0]   write_word;
    reg  [26:0]  write_stamp;

    always @(posedge clk)
        if (dec_valid)
            case (dec_time[4:3])
                2'd0:    lane0 <= {dec_q, dec_i};
                2'd1:    lane1 <= {dec_q, dec_i};
                2'd2:    lane2 <= {dec_q, dec_i};
                default: lane3 <= {dec_q, dec_i};
            endcase

    always @(posedge clk)
        if (dec_valid && dec_time[4:3] == 2'd3) begin
            write_word  <= dec_time[13:5];
            write_stamp <= dec_time[31:5];
        end

    always @(posedge clk)
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= dec_valid && dec_time[4:3] == 2'd3;

    // NEWEST SAMPLE

    reg  [28:0]  newest_time;       // bits 31:3
    reg          have_time;

    always @(posedge clk)
        if (dec_valid)
            newest_time <= dec_time[31:3];

    always @(posedge clk)
        if (!rst_n)
            have_time <= 1'b0;
        else if (dec_valid)
            have_time <= 1'b1;

    // DESCRIPTOR QUEUE

    reg  [28:0]  slot_start [0:3];  // bits 31:3
    reg  [9:0]   slot_advance [0:3];
    reg  [10:0]  slot_length [0:3]; // length less one
    reg  [7:0]   slot_tag [0:3];
    reg  [17:0]  slot_offset [0:3];
    reg  [3:0]   slot_fetched;
    reg  [3:0]   slot_error;
    reg  [1:0]   write_slot;
    reg  [1:0]   head_slot;
    reg  [2:0]   count;
    reg          ready;
    wire         take = desc_valid & desc_ready;
    wire         pop;

    always @(posedge clk)
        if (!rst_n) begin
            write_slot <= 2'd0;
            head_slot  <= 2'd0;
            count      <= 3'd0;
        end else begin
            write_slot <= write_slot + {1'b0, take};
            head_slot  <= head_slot + {1'b0, pop};
            count      <= count + {2'd0, take} - {2'd0, pop};
        end

    // room for the next cycle
    wire [2:0]   count_after_pop = count - {2'd0, pop};
    wire         room_after_take = count_after_pop < 3'd3;
    wire         room_without_take = count_after_pop < 3'd4;

    always @(posedge clk)
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= rng_en & (take ? room_after_take : room_without_take);

    assign desc_ready = ready & rst_n;
    assign desc_level = count;

    // CONTEXT FETCH

    // The table's output is registered before use, so the context reaches
    // its slot three cycles after the take.
    reg          fetch_valid;
    reg  [1:0]   fetch_slot;
    reg  [5:0]   fetch_context;
    reg          read_valid;
    reg  [1:0]   read_slot;
    reg          apply_valid;
    reg  [1:0]   apply_slot;
    reg  [27:0]  context_word;
    wire [27:0]  context_data;

    always @(posedge clk)
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            read_valid  <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            fetch_valid <= take;
            read_valid  <= fetch_valid;
            apply_valid <= read_valid;
        end

    always @(posedge clk) begin
        fetch_slot    <= write_slot;
        fetch_context <= desc_data[48:43];
        read_slot     <= fetch_slot;
        apply_slot    <= read_slot;
        context_word  <= context_data;
    end

    // The free slot under the write pointer is loaded whenever the queue is
    // open, so desc_valid only reaches the pointer, count and flag flops.
    always @(posedge clk) begin
        if (ready) begin
            slot_start[write_slot]  <= desc_data[31:3];
            slot_length[write_slot] <= desc_data[42:32];
            slot_tag[write_slot]    <= desc_data[56:49];
        end
        if (apply_valid) begin
            slot_advance[apply_slot] <= context_word[27:18];
            slot_offset[apply_slot]  <= context_word[17:0];
        end
    end

    always @(posedge clk)
        if (!rst_n)
            slot_fetched <= 4'd0;
        else begin
            if (apply_valid)
                slot_fetched[apply_slot] <= 1'b1;
            if (pop)
                slot_fetched[head_slot] <= 1'b0;
        end

    // A jump marks every queued window, and a window taken in the same cycle.
    always @(posedge clk)
        if (!rst_n)
            slot_error <= 4'd0;
        else if (time_jump)
            slot_error <= 4'hF;
        else if (take)
            slot_error[write_slot] <= 1'b0;

    // REGISTER ACCESS

    // A register access that meets a fetch is parked and goes in the next
    // cycle without a fetch.
    reg          access_parked;
    reg          access_we;
    reg  [5:0]   access_address;
    reg  [27:0]  access_data;
    reg          access_read;
    reg          access_done;
    wire         access_go = !fetch_valid && (access_parked || ctx_req);
    wire         access_write = access_parked ? access_we : ctx_we;
    wire [5:0]   access_slot = access_parked ? access_address : ctx_addr;
    wire [27:0]  access_value = access_parked ? access_data : ctx_wdata;

    // access held from its request
    always @(posedge clk)
        if (ctx_req) begin
            access_we      <= ctx_we;
            access_address <= ctx_addr;
            access_data    <= ctx_wdata;
        end

    always @(posedge clk)
        if (!rst_n) begin
            access_parked <= 1'b0;
            access_read   <= 1'b0;
            access_done   <= 1'b0;
        end else begin
            access_parked <= !access_go && (access_parked || ctx_req);
            access_read   <= access_go;
            access_done   <= access_read;
        end

    // context table
    sram_64x28 u_context_table (
        .clk(clk),
        .enable(fetch_valid | access_go),
        .write(!fetch_valid & access_go & access_write),
        .address(fetch_valid ? fetch_context : access_slot),
        .write_data(access_value),
        .read_data(context_data));

    assign ctx_ack   = access_done;
    assign ctx_rdata = context_word;

    // HEAD WINDOW

    localparam HEAD_NONE  = 2'd0;
    localparam HEAD_LOAD  = 2'd1;
    localparam HEAD_CHECK = 2'd2;
    localparam HEAD_SHOWN = 2'd3;

    reg  [1:0]   head_state;
    reg  [28:0]  head_open;
    reg          head_late;
    wire         head_present = count != 3'd0 && slot_fetched[head_slot];
    wire [28:0]  head_age = newest_time - head_open;
    wire         discard = head_state == HEAD_CHECK && head_late;

    // opening time of the head
    always @(posedge clk)
        head_open <= slot_start[head_slot] - {19'd0, slot_advance[head_slot]};

    // Late at 1792 decimated samples past the opening.
    always @(posedge clk)
        head_late <= have_time && !head_age[28] && (head_age[27:11] != 17'd0 || head_age[10:8] == 3'b111);

    // discard, or show until popped
    assign pop = discard || (head_state == HEAD_SHOWN && win_pop);

    always @(posedge clk)
        if (!rst_n)
            head_state <= HEAD_NONE;
        else
            case (head_state)
                HEAD_NONE:  if (head_present) head_state <= HEAD_LOAD;
                HEAD_LOAD:  head_state <= HEAD_CHECK;
                HEAD_CHECK: head_state <= head_late ? HEAD_NONE : HEAD_SHOWN;
                default:    if (win_pop) head_state <= HEAD_NONE;
            endcase

    assign win_valid  = head_state == HEAD_SHOWN;
    assign win_open   = {head_open, 3'b000};
    assign win_length = {1'b0, slot_length[head_slot]} + 12'd1;
    assign win_offset = slot_offset[head_slot];
    assign win_tag    = slot_tag[head_slot];
    assign win_error  = slot_error[head_slot];
    assign ev_late    = discard;

    // RING OUTPUT

    assign wr_valid = write_valid;
    assign wr_word  = write_word;
    assign wr_data  = {lane3, lane2, lane1, lane0};
    assign wr_stamp = write_stamp;

endmodule
