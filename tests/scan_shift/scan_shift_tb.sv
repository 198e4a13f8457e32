// Scan shift testbench
`timescale 1ns / 10ps
`include "chains.vh"

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int LONGEST = 4096;
  localparam int CYCLES_MAX = LONGEST + 256;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic inverted [CHAINS];
  logic history [CHAINS][CYCLES_MAX];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int seed;
  int failed;
  string polarity;

  // Device in shift mode with every functional input idle
  agave_rce dut (
    .clk_core(clock),
    .clk_cfg(clock),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmp_valid(1'b0),
    .cmp_data(72'd0),
    .qry_valid(1'b0),
    .qry_data(24'd0),
    .ms_tick(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_rready(1'b0)
  );

  // Both clocks at 10 ns
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // Next pattern bit of a chain
  function automatic logic next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    length = '{`CHAIN0_LENGTH, `CHAIN1_LENGTH, `CHAIN2_LENGTH, `CHAIN3_LENGTH,
               `CHAIN4_LENGTH, `CHAIN5_LENGTH, `CHAIN6_LENGTH, `CHAIN7_LENGTH};
    inverted = '{`CHAIN0_INVERTED, `CHAIN1_INVERTED, `CHAIN2_INVERTED, `CHAIN3_INVERTED,
                 `CHAIN4_INVERTED, `CHAIN5_INVERTED, `CHAIN6_INVERTED, `CHAIN7_INVERTED};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Shift long enough to fill the longest chain and compare 256 bits more
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > cycles) begin
        cycles = length[chain];
      end
    end
    cycles = cycles + 256;
    if (cycles > CYCLES_MAX) begin
      $display("scan_shift: FAIL a chain is longer than the testbench's %0d flops", LONGEST);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles on %0d chains, seed %0d", cycles, CHAINS, seed);

    // Seed each chain's pattern apart from the others
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h2545f491);
      if (lfsr[chain] == 0) begin
        lfsr[chain] = 1;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      history[chain][0] = next_bit(chain);
      scan_in[chain] = history[chain][0];
    end

    // Compare at each falling edge, then present the next bit
    // After n rising edges a chain of length L shows the bit that went in at
    // cycle n - L, inverted where the chain has an odd number of inversions.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
        if (cycle < cycles) begin
          history[chain][cycle] = next_bit(chain);
          scan_in[chain] = history[chain][cycle];
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = inverted[chain] ? "inverted" : "not inverted";
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits compared, %0d mismatches", chain, length[chain],
               polarity, compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 256) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end
endmodule
