// Sample scheduler

module rce_sampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  cfg_sample_period,
  input  logic        query_accept,
  output logic        query_probe,

  input  logic [15:0] valid,
  input  logic [3:0]  best,
  input  logic [3:0]  probe_slot,
  output logic [3:0]  next_probe
);

  // Step the LFSR
  logic [30:0] lfsr;
  logic        lfsr_clk;

  rce_clock_gate u_lfsr_gate (
    .clk         (clk),
    .enable      (query_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (rst) begin
      lfsr <= 31'h6A09_E667;
    end else begin
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end
  end

  // Decide the probe
  logic [14:0] period_mask;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      period_mask[i] = (4'(i) < cfg_sample_period);
    end
  end

  assign query_probe = (cfg_sample_period != 4'd0) & ((lfsr[14:0] & period_mask) == 15'd0);

  // Pick the next probe
  logic [15:0] candidates;
  logic [15:0] above;
  logic [3:0]  lowest_above;
  logic [3:0]  lowest_candidate;

  always_comb begin
    candidates = valid & ~(16'd1 << best);
    for (int i = 0; i < 16; i++) begin
      above[i] = candidates[i] & (4'(i) > probe_slot);
    end
    lowest_above = '0;
    lowest_candidate = '0;
    for (int i = 15; i >= 0; i--) begin
      if (above[i]) begin
        lowest_above = 4'(i);
      end
      if (candidates[i]) begin
        lowest_candidate = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_probe <= '0;
    end else if (above != 16'd0) begin
      next_probe <= lowest_above;
    end else if (candidates != 16'd0) begin
      next_probe <= lowest_candidate;
    end else begin
      next_probe <= best;
    end
  end

endmodule
