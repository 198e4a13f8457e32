// Statistics tile

module rce_stat_tile #(
  parameter int LANES = 8,
  parameter int BANK  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic        bank_enable,
  input  logic        bank_write,
  input  logic [7:0]  bank_address,
  output logic [63:0] read_data,

  input  logic [63:0] cmp_entries,
  input  logic        cmp_update,
  input  logic        cmp_bypass,
  input  logic [rce_pkg::delta_records(LANES)-1:0] cmp_snoop,

  input  logic        refresh_load,
  input  logic        refresh_init,
  input  logic [4:0]  ewma_weight,
  input  logic [23:0] throughput_weight,

  output logic [63:0] row_hold,
  input  logic [63:0] neighbour_row,
  output logic [23:0] partner_probability,
  output logic [31:0] partner_throughput,
  input  logic [23:0] neighbour_probability,
  input  logic [31:0] neighbour_throughput,

  output logic [23:0] slot_probability,
  output logic [31:0] slot_throughput
);

  localparam int RECORDS = rce_pkg::delta_records(LANES);
  localparam int PASSES = rce_pkg::lane_passes(LANES);
  localparam int START = rce_pkg::lane_start(LANES);
  localparam int PAD = rce_pkg::lane_pad(LANES);
  localparam logic [3:0] FIRST_SLOT = 4'(2 * BANK);

  logic [63:0] write_data;

  rce_sram_256x64 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Delay the read row
  logic [63:0] row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_q <= '0;
    end else begin
      row_q <= read_data;
    end
  end

  // Sum entries per slot
  logic [31:0] increment;
  logic [7:0]  attempt_sum [2];
  logic [7:0]  success_sum [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      attempt_sum[j] = '0;
      success_sum[j] = '0;
      for (int e = 0; e < 4; e++) begin
        if (cmp_entries[16*e +: 4] == FIRST_SLOT + 4'(j)) begin
          attempt_sum[j] = attempt_sum[j] + 8'(cmp_entries[16*e+4 +: 6]);
          success_sum[j] = success_sum[j] + 8'(cmp_entries[16*e+10 +: 6]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= {success_sum[1], attempt_sum[1], success_sum[0], attempt_sum[0]};
    end
  end

  // Add one completion to a slot
  function automatic logic [31:0] add_counts(logic [31:0] word, logic [7:0] attempts, logic [7:0] successes);
    logic [10:0] attempt_full;
    logic [10:0] attempt_half;
    logic [10:0] success_full;
    logic [10:0] success_half;
    logic [10:0] attempt_new;
    logic [10:0] success_new;
    attempt_full = {1'b0, word[21:12]} + {3'b000, attempts};
    attempt_half = {2'b00, word[21:13]} + {3'b000, attempts};
    success_full = {1'b0, word[31:22]} + {3'b000, successes};
    success_half = {2'b00, word[31:23]} + {3'b000, successes};
    attempt_new = attempt_full[10] ? attempt_half : attempt_full;
    success_new = attempt_full[10] ? success_half : success_full;
    // Only successes can pass 1023, since the halving keeps attempts in range
    if (success_new[10]) begin
      success_new = 11'd1023;
    end
    return {success_new[9:0], attempt_new[9:0], word[11:0]};
  endfunction

  // Build on the refresh write of this cycle when bypassed, because the row was read before that write
  logic [63:0] update_base;
  logic [63:0] update_row;

  assign update_base = cmp_bypass ? write_data : row_q;
  assign update_row[31:0] = add_counts(update_base[31:0], increment[7:0], increment[15:8]);
  assign update_row[63:32] = add_counts(update_base[63:32], increment[23:16], increment[31:24]);

  // Collect snooped increments
  logic [39:0] delta [1:RECORDS];
  logic [39:0] delta_increment;
  logic        delta_clk;

  assign delta_increment = {2'b00, increment[31:24], 2'b00, increment[23:16], 2'b00, increment[15:8], 2'b00, increment[7:0]};

  rce_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      ((phase == 2'd2) | rst),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (rst) begin
      delta[1] <= '0;
    end else if (cmp_snoop[0]) begin
      delta[1] <= delta_increment;
    end else begin
      delta[1] <= '0;
    end
  end

  for (genvar i = 2; i <= RECORDS; i++) begin : g_delta
    logic [39:0] sum;

    // No field carries into the next, because at most three completions of 252 land in one window
    assign sum = delta[i-1] + delta_increment;

    always_ff @(posedge delta_clk) begin
      if (rst) begin
        delta[i] <= '0;
      end else if (cmp_snoop[i-1]) begin
        delta[i] <= sum;
      end else begin
        delta[i] <= delta[i-1];
      end
    end
  end

  // Refresh lanes
  logic [23:0] own_probability;
  logic [31:0] own_throughput;

  if (LANES == 16) begin : g_two_lanes
    for (genvar j = 0; j < 2; j++) begin : g_lane
      rce_refresh_lane #(
        .PAD (PAD)
      ) u_lane (
        .clk               (clk),
        .rst               (rst),
        .slot_word         (row_q[32*j +: 32]),
        .ewma_weight       (ewma_weight),
        .throughput_weight (throughput_weight[12*j +: 12]),
        .probability       (own_probability[12*j +: 12]),
        .throughput        (own_throughput[16*j +: 16])
      );
    end

    assign row_hold = '0;
    assign partner_probability = '0;
    assign partner_throughput = '0;
  end else if (LANES == 8 || BANK % 2 == 0) begin : g_lane
    logic [31:0] slot_word;
    logic [1:0]  pass;
    logic [11:0] lane_probability;
    logic [15:0] lane_throughput;
    logic [11:0] probability_chain [PASSES];
    logic [15:0] throughput_chain [PASSES];

    assign pass = phase - 2'(1 + START);

    if (LANES == 8) begin : g_direct
      assign slot_word = pass[0] ? row_q[63:32] : read_data[31:0];
      assign row_hold = '0;
    end else begin : g_held
      logic hold_clk;

      rce_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((phase == 2'd2) | rst),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      // Hold the row for four passes
      always_ff @(posedge hold_clk) begin
        if (rst) begin
          row_hold <= '0;
        end else begin
          row_hold <= read_data;
        end
      end

      always_comb begin
        case (pass)
          2'd0: slot_word = row_hold[31:0];
          2'd1: slot_word = row_hold[63:32];
          2'd2: slot_word = neighbour_row[31:0];
          default: slot_word = neighbour_row[63:32];
        endcase
      end
    end

    rce_refresh_lane #(
      .PAD (PAD)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .slot_word         (slot_word),
      .ewma_weight       (ewma_weight),
      .throughput_weight (throughput_weight[11:0]),
      .probability       (lane_probability),
      .throughput        (lane_throughput)
    );

    assign probability_chain[0] = lane_probability;
    assign throughput_chain[0] = lane_throughput;

    // Shift results into the chain
    for (genvar p = 1; p < PASSES; p++) begin : g_chain
      always_ff @(posedge clk) begin
        if (rst) begin
          probability_chain[p] <= '0;
          throughput_chain[p] <= '0;
        end else begin
          probability_chain[p] <= probability_chain[p-1];
          throughput_chain[p] <= throughput_chain[p-1];
        end
      end
    end

    assign own_probability = {probability_chain[PASSES-2], probability_chain[PASSES-1]};
    assign own_throughput = {throughput_chain[PASSES-2], throughput_chain[PASSES-1]};

    if (LANES == 4) begin : g_partner
      assign partner_probability = {probability_chain[0], probability_chain[1]};
      assign partner_throughput = {throughput_chain[0], throughput_chain[1]};
    end else begin : g_no_partner
      assign partner_probability = '0;
      assign partner_throughput = '0;
    end
  end else begin : g_no_lane
    logic hold_clk;

    rce_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((phase == 2'd2) | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // Hold the row for the neighbour
    always_ff @(posedge hold_clk) begin
      if (rst) begin
        row_hold <= '0;
      end else begin
        row_hold <= read_data;
      end
    end

    assign own_probability = neighbour_probability;
    assign own_throughput = neighbour_throughput;
    assign partner_probability = '0;
    assign partner_throughput = '0;
  end

  // Load refresh or completion write
  logic [63:0] refresh_row;
  logic [23:0] refresh_probability;
  logic        write_clk;

  assign refresh_probability = refresh_init ? 24'd0 : own_probability;
  assign refresh_row = {delta[RECORDS][39:20], refresh_probability[23:12], delta[RECORDS][19:0], refresh_probability[11:0]};

  rce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (refresh_load | cmp_update | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_data <= '0;
    end else if (refresh_load) begin
      write_data <= refresh_row;
    end else begin
      write_data <= update_row;
    end
  end

  assign slot_probability = {write_data[43:32], write_data[11:0]};
  assign slot_throughput = own_throughput;

endmodule
