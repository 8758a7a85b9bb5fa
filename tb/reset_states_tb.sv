`timescale 1ns / 1ps

module reset_states_tb;

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [15:0] chain_in_i = 'x;
  logic [15:0] chain_in_q = 'x;
  logic chain_in_valid = 1'b0;
  logic [31:0] chain_in_time = 'x;
  wire [15:0] chain_out_i, chain_out_q;
  wire chain_out_valid;
  wire [31:0] chain_out_time;
  wire [127:0] fft_data;
  wire fft_valid, fft_first, fft_last, fft_kind, fft_error, fft_restart;
  wire [7:0] fft_tag;
  logic fft_ready = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = 'x;
  wire desc_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'bx;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  glasseye_chn dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .chain_in_i(chain_in_i), .chain_in_q(chain_in_q), .chain_in_valid(chain_in_valid), .chain_in_time(chain_in_time),
    .chain_out_i(chain_out_i), .chain_out_q(chain_out_q), .chain_out_valid(chain_out_valid), .chain_out_time(chain_out_time),
    .fft_data(fft_data), .fft_valid(fft_valid), .fft_ready(fft_ready), .fft_first(fft_first), .fft_last(fft_last),
    .fft_kind(fft_kind), .fft_tag(fft_tag), .fft_error(fft_error), .fft_restart(fft_restart),
    .desc_valid(desc_valid), .desc_data(desc_data), .desc_ready(desc_ready),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  // cfg_clk starts at an odd offset so that its edges drift across those of clk.
  initial begin
    #1.313;
    forever begin
      cfg_clk = 1'b1;
      #2.0 cfg_clk = 1'b0;
      #2.0;
    end
  end

  // RANDOM
  bit [31:0] rng = 32'h1d87_2b41;

  function automatic bit [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // RESET TRACKING
  // A domain is in reset from the second edge that samples its pin low. Gated outputs are
  // defined in the first cycle in reset, flop outputs from the second, and both stay defined.
  int core_low_run = 0;
  int core_defined = 0;
  int cfg_low_run = 0;
  int cfg_defined = 0;
  int cycle = 0;

  // OUTPUT CHECKS
  localparam int OUTPUTS = 14;
  string output_name[OUTPUTS];
  string output_rule[OUTPUTS];
  int checked[OUTPUTS];
  int unknown[OUTPUTS];
  real first_unknown[OUTPUTS];
  int beats = 0;
  int side_band_unknown = 0;
  int failures = 0;
  bit reading = 1'b0;

  initial begin
    output_name[0] = "fft_valid";       output_rule[0] = "from the first clk cycle in reset";
    output_name[1] = "desc_ready";      output_rule[1] = "from the first clk cycle in reset";
    output_name[2] = "fft_restart";     output_rule[2] = "from the second clk cycle in reset";
    output_name[3] = "chain_out_valid"; output_rule[3] = "on every clk edge";
    output_name[4] = "scan_out";        output_rule[4] = "on every clk edge";
    output_name[5] = "cfg_ack";         output_rule[5] = "from the first cfg_clk cycle in reset";
    output_name[6] = "fft_first";       output_rule[6] = "while fft_valid is high";
    output_name[7] = "fft_last";        output_rule[7] = "while fft_valid is high";
    output_name[8] = "fft_kind";        output_rule[8] = "while fft_valid is high";
    output_name[9] = "fft_error";       output_rule[9] = "while fft_valid is high";
    output_name[10] = "fft_tag";        output_rule[10] = "while fft_valid is high";
    output_name[11] = "fft_data";       output_rule[11] = "while fft_valid is high";
    output_name[12] = "chain_out_data"; output_rule[12] = "while chain_out_valid is high";
    output_name[13] = "cfg_rdata";      output_rule[13] = "while cfg_ack is high for a read";
    foreach (checked[k]) begin
      checked[k] = 0;
      unknown[k] = 0;
    end
  end

  function automatic void judge(int index, bit is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(posedge clk) begin
    if (core_defined >= 1) begin
      judge(0, $isunknown(fft_valid));
      judge(1, $isunknown(desc_ready));
    end
    if (core_defined >= 2) begin
      judge(2, $isunknown(fft_restart));
      if (fft_valid === 1'b1) begin
        beats++;
        judge(6, $isunknown(fft_first));
        judge(7, $isunknown(fft_last));
        judge(8, $isunknown(fft_kind));
        judge(9, $isunknown(fft_error));
        judge(10, $isunknown(fft_tag));
        judge(11, $isunknown(fft_data));
      end else if ($isunknown({fft_first, fft_last, fft_kind, fft_error})) begin
        side_band_unknown++;
      end
    end
    if (cycle >= 2) begin
      judge(3, $isunknown(chain_out_valid));
      judge(4, $isunknown(scan_out));
      if (chain_out_valid === 1'b1) judge(12, $isunknown({chain_out_i, chain_out_q, chain_out_time}));
    end

    if (core_defined > 0) core_defined++;
    core_low_run = rst_n ? 0 : core_low_run + 1;
    if (core_low_run == 2 && core_defined == 0) core_defined = 1;
    cycle++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_defined >= 1) begin
      judge(5, $isunknown(cfg_ack));
      if (cfg_ack === 1'b1 && reading) judge(13, $isunknown(cfg_rdata));
    end

    if (cfg_defined > 0) cfg_defined++;
    cfg_low_run = cfg_rst_n ? 0 : cfg_low_run + 1;
    if (cfg_low_run == 2 && cfg_defined == 0) cfg_defined = 1;
  end

  // BUS AND READY DRIVERS
  // Data inputs are X whenever their valid is low, so that X reaching a control flop shows.
  bit bus_on = 1'b0;
  bit ready_on = 1'b0;
  bit [31:0] bus_time = 32'h0001_0000;

  always @(negedge clk) begin
    chain_in_valid = bus_on && rand32() % 4 != 0;
    if (chain_in_valid) begin
      chain_in_i = 16'(rand32());
      chain_in_q = 16'(rand32());
      chain_in_time = bus_time;
      bus_time++;
    end else begin
      chain_in_i = 'x;
      chain_in_q = 'x;
      chain_in_time = 'x;
    end
    fft_ready = ready_on && rand32() % 3 != 0;
  end

  // RESET PULSES
  // Each pin is low for exactly three rising edges of its clock, the shortest legal pulse.
  task automatic pulse_rst_n();
    @(negedge clk) rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  endtask

  // The requester sits in the cfg_clk domain, so its request falls with the reset.
  task automatic pulse_cfg_rst_n();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
  endtask

  // REGISTER PORT
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h001;
  localparam bit [11:0] ADDR_STATUS = 12'h002;
  localparam bit [11:0] ADDR_TIME_NOW = 12'h00c;
  localparam bit [11:0] ADDR_CONTEXT = 12'h100;

  // An access cut short by cfg_rst_n is given up without an acknowledge.
  task automatic wait_ack(bit level);
    int guard;
    guard = 0;
    while (cfg_ack !== level && guard < 200 && cfg_rst_n) begin
      @(negedge cfg_clk);
      guard++;
    end
    if (cfg_ack !== level && cfg_rst_n) begin
      $display("FAIL cfg_ack: stays %b for 200 cfg_clk cycles of an access at %0.1f ns", cfg_ack, $realtime);
      failures++;
    end
  endtask

  task automatic access(bit write, bit [11:0] address, bit [31:0] data);
    @(negedge cfg_clk);
    wait_ack(1'b0);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    reading = !write;
    wait_ack(1'b1);
    cfg_req = 1'b0;
    cfg_we = 'x;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    wait_ack(1'b0);
    reading = 1'b0;
  endtask

  // DESCRIPTORS
  // A window of 16 samples that opens a little ahead of the bus time, in context 0.
  task automatic offer_window(bit [7:0] tag);
    int guard;
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = {7'd0, tag, 6'd0, 11'd15, bus_time + 32'd256};
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (desc_ready !== 1'b1 && guard < 100);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    wait_cycles(8);

    // Power-up, from an unknown state. The register port side goes first, because a clk side
    // released before it can take a request from the unreset request level.
    pulse_cfg_rst_n();
    repeat (2) @(posedge cfg_clk);
    pulse_rst_n();
    wait_cycles(40);

    bus_on = 1'b1;
    ready_on = 1'b1;
    access(1'b1, ADDR_CONTEXT, 32'd0);
    access(1'b1, ADDR_CTRL, 32'd3);
    access(1'b0, ADDR_STATUS, 32'd0);
    offer_window(8'd1);
    offer_window(8'd2);
    wait_cycles(900);
    access(1'b0, ADDR_TIME_NOW, 32'd0);

    // rst_n alone, with traffic and a register access in flight
    fork
      access(1'b1, ADDR_CTRL, 32'd2);
      begin
        wait_cycles(4);
        pulse_rst_n();
      end
    join
    wait_cycles(200);
    access(1'b1, ADDR_CTRL, 32'd2);
    offer_window(8'd3);
    wait_cycles(900);

    // cfg_rst_n alone, in the middle of an access
    fork
      access(1'b0, ADDR_STATUS, 32'd0);
      begin
        repeat (3) @(posedge cfg_clk);
        pulse_cfg_rst_n();
      end
    join
    repeat (60) @(posedge cfg_clk);
    access(1'b0, ADDR_ID, 32'd0);
    wait_cycles(100);

    report();
    $finish;
  end

  // REPORT
  task automatic report();
    for (int k = 0; k < OUTPUTS; k++) begin
      if (checked[k] == 0) begin
        $display("FAIL %s: never checked (%s)", output_name[k], output_rule[k]);
        failures++;
      end else if (unknown[k] != 0) begin
        $display("FAIL %s: X or Z at %0d of %0d edges checked %s, first at %0.3f ns",
                 output_name[k], unknown[k], checked[k], output_rule[k], first_unknown[k]);
        failures++;
      end else begin
        $display("PASS %s: known at %0d edges checked %s", output_name[k], checked[k], output_rule[k]);
      end
    end
    $display("note: %0d FFT beats seen; the side band was X at %0d edges with fft_valid low, which the interface allows",
             beats, side_band_unknown);
    $display("note: fft_data, fft_tag, cfg_rdata and the chain data may be X while their valid is low, and are not checked then");
    if (failures == 0) $display("reset states: PASS, %0d outputs known after each reset", OUTPUTS);
    else $display("reset states: FAIL, %0d failures", failures);
  endtask

  initial begin
    #200000;
    $display("FAIL timeout: the sequence did not finish in 200 us");
    $display("reset states: FAIL, timeout");
    $finish;
  end

endmodule
