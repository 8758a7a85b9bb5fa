`timescale 1ns / 1ps

module scan_shift_tb;

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [15:0] chain_in_i = '0;
  logic [15:0] chain_in_q = '0;
  logic chain_in_valid = 1'b0;
  logic [31:0] chain_in_time = '0;
  wire [15:0] chain_out_i, chain_out_q;
  wire chain_out_valid;
  wire [31:0] chain_out_time;
  wire [127:0] fft_data;
  wire fft_valid, fft_first, fft_last, fft_kind, fft_error, fft_restart;
  wire [7:0] fft_tag;
  logic fft_ready = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire desc_ready;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // CHAIN SETTINGS
  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 200;       // bits checked beyond the longest chain

  int length[CHAINS];
  int cycles = 0;

  // SHIFT RECORD
  bit pattern[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];
  int mismatches[CHAINS];
  int unknowns[CHAINS];
  int first_bad[CHAINS];
  bit [31:0] lfsr[CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  // The shortest delay that explains a broken chain's output. The loop variables are declared
  // up front because vvp crashes on declarations inside these loops.
  function automatic int apparent_length(int chain);
    int delay, cycle;
    bit match;
    for (delay = 1; delay <= cycles - 64; delay++) begin
      match = 1'b1;
      for (cycle = delay; cycle < cycles && match; cycle++)
        if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ delay[0])) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  // SHIFT
  // Test mode is set before the clocks start. Both resets are held released, and since the
  // synchronizers are bypassed in test mode nothing in the core is in reset while shifting.
  initial begin
    int longest, failed, delay, flops, given;
    string key, explained;

    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      given = 0;
      void'($value$plusargs(key, given));
      length[chain] = given;
      if (given < 1) begin
        $display("FAIL chain %0d: no length given to the bench", chain);
        $display("scan shift: FAIL, bench not set up");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL bench: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
      $display("scan shift: FAIL, bench not set up");
      $finish;
    end

    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = next_bit(chain);
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0])) mismatches[chain]++;
          if (first_bad[chain] < 0 && (unknowns[chain] + mismatches[chain]) > 0) first_bad[chain] = cycle;
        end
      end
      #1;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out of scan_out[%0d] as shifted in", chain, length[chain],
                 cycles - length[chain], chain);
      end else begin
        failed++;
        delay = apparent_length(chain);
        if (delay > 0) explained = $sformatf("the output matches a chain of %0d stages", delay);
        else explained = "the output matches no chain length";
        $display("FAIL chain %0d: %0d flops, %0d wrong and %0d X of %0d bits out, first at shift %0d; %s", chain,
                 length[chain], mismatches[chain], unknowns[chain], cycles - length[chain], first_bad[chain], explained);
      end
    end
    if (failed == 0) $display("scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
