// Refresh lane

module rce_refresh_lane #(
  parameter int PAD = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] slot_word,
  input  logic [4:0]  ewma_weight,
  input  logic [11:0] throughput_weight,
  output logic [11:0] probability,
  output logic [15:0] throughput
);

  // Find two quotient bits
  function automatic logic [11:0] radix4_step(logic [9:0] remainder, logic [9:0] divisor, logic [11:0] divisor3);
    logic [11:0] shifted;
    logic [12:0] minus1;
    logic [12:0] minus2;
    logic [12:0] minus3;
    shifted = {remainder, 2'b00};
    minus1 = {1'b0, shifted} - {3'b000, divisor};
    minus2 = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    minus3 = {1'b0, shifted} - {1'b0, divisor3};
    if (!minus3[12]) begin
      return {minus3[9:0], 2'd3};
    end else if (!minus2[12]) begin
      return {minus2[9:0], 2'd2};
    end else if (!minus1[12]) begin
      return {minus1[9:0], 2'd1};
    end else begin
      return {shifted[9:0], 2'd0};
    end
  endfunction

  // Find one quotient bit
  function automatic logic [10:0] radix2_step(logic [9:0] remainder, logic [9:0] divisor);
    logic [10:0] shifted;
    logic [11:0] minus;
    shifted = {remainder, 1'b0};
    minus = {1'b0, shifted} - {2'b00, divisor};
    if (!minus[11]) begin
      return {minus[9:0], 1'b1};
    end else begin
      return {shifted[9:0], 1'b0};
    end
  endfunction

  logic [11:0] stage_prob      [1:5];
  logic [9:0]  stage_divisor   [1:4];
  logic [11:0] stage_divisor3  [1:4];
  logic [9:0]  stage_remainder [1:4];
  logic [9:0]  stage_quotient  [1:4];
  logic        stage_zero      [1:5];
  logic        stage_full      [1:4];
  logic [12:0] difference;

  logic [9:0]  attempts;
  logic [9:0]  successes;
  logic [10:0] first_step;

  assign attempts = slot_word[21:12];
  assign successes = slot_word[31:22];
  assign first_step = radix2_step(successes, attempts);

  // Prepare the division
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_prob[1] <= '0;
      stage_divisor[1] <= '0;
      stage_divisor3[1] <= '0;
      stage_remainder[1] <= '0;
      stage_quotient[1] <= '0;
      stage_zero[1] <= 1'b0;
      stage_full[1] <= 1'b0;
    end else begin
      stage_prob[1] <= slot_word[11:0];
      stage_divisor[1] <= attempts;
      stage_divisor3[1] <= {2'b00, attempts} + {1'b0, attempts, 1'b0};
      stage_remainder[1] <= first_step[10:1];
      stage_quotient[1] <= {9'd0, first_step[0]};
      stage_zero[1] <= (attempts == 10'd0);
      stage_full[1] <= (successes >= attempts);
    end
  end

  // Divide three bits per stage
  for (genvar s = 1; s <= 3; s++) begin : g_divide
    logic [11:0] high;
    logic [10:0] low;

    assign high = radix4_step(stage_remainder[s], stage_divisor[s], stage_divisor3[s]);
    assign low = radix2_step(high[11:2], stage_divisor[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_prob[s+1] <= '0;
        stage_divisor[s+1] <= '0;
        stage_divisor3[s+1] <= '0;
        stage_remainder[s+1] <= '0;
        stage_quotient[s+1] <= '0;
        stage_zero[s+1] <= 1'b0;
        stage_full[s+1] <= 1'b0;
      end else begin
        stage_prob[s+1] <= stage_prob[s];
        stage_divisor[s+1] <= stage_divisor[s];
        stage_divisor3[s+1] <= stage_divisor3[s];
        stage_remainder[s+1] <= low[10:1];
        stage_quotient[s+1] <= {stage_quotient[s][6:0], high[1:0], low[0]};
        stage_zero[s+1] <= stage_zero[s];
        stage_full[s+1] <= stage_full[s];
      end
    end
  end

  // Finish the ratio
  logic [11:0] last_step;
  logic [11:0] ratio;

  assign last_step = radix4_step(stage_remainder[4], stage_divisor[4], stage_divisor3[4]);
  assign ratio = stage_full[4] ? 12'd4095 : {stage_quotient[4], last_step[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_prob[5] <= '0;
      stage_zero[5] <= 1'b0;
      difference <= '0;
    end else begin
      stage_prob[5] <= stage_prob[4];
      stage_zero[5] <= stage_zero[4];
      difference <= {1'b0, ratio} - {1'b0, stage_prob[4]};
    end
  end

  // Blend in the ratio
  logic signed [17:0] scaled;
  logic [17:0]        blended;
  logic [11:0]        updated;

  assign scaled = $signed(difference) * $signed({1'b0, ewma_weight});
  assign blended = {2'b00, stage_prob[5], 4'b0000} + $unsigned(scaled);
  assign updated = stage_zero[5] ? stage_prob[5] : blended[15:4];

  logic [11:0] result [0:PAD];

  always_ff @(posedge clk) begin
    if (rst) begin
      result[0] <= '0;
    end else begin
      result[0] <= updated;
    end
  end

  // Align with the write slot
  for (genvar d = 1; d <= PAD; d++) begin : g_pad
    always_ff @(posedge clk) begin
      if (rst) begin
        result[d] <= '0;
      end else begin
        result[d] <= result[d-1];
      end
    end
  end

  assign probability = result[PAD];

  // Scale by throughput weight
  logic [23:0] product;

  assign product = probability * throughput_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      throughput <= '0;
    end else begin
      throughput <= product[23:8];
    end
  end

endmodule
