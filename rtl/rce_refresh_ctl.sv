// Refresh controller

module rce_refresh_ctl #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [1:0]                  phase,

  input  logic                        cfg_enable,
  input  logic [9:0]                  cfg_refresh_interval,
  input  logic [4:0]                  cfg_ewma_weight,
  input  logic [1023:0]               rate_table,

  input  logic                        cmd_req,
  input  logic [7:0]                  cmd_station,
  input  logic                        cmd_init,
  input  logic [1:0]                  cmd_flip,
  input  logic [79:0]                 cmd_map,
  input  logic [15:0]                 cmd_valid_mask,
  output logic                        cmd_ack,

  input  logic                        ms_tick,

  input  logic [127:0]                table_read_data,
  output logic [7:0]                  scan_address,
  output logic                        table_write_request,
  output logic [7:0]                  table_write_address,
  output logic [127:0]                table_write_data,

  input  logic [511:0]                stat_read_data,
  output logic                        stat_read_request,
  output logic [7:0]                  stat_read_address,
  output logic                        stat_write_request,
  output logic [7:0]                  stat_write_address,

  output logic [8*rce_pkg::delta_records(LANES)+7:0] refresh_station,
  output logic                        refresh_write,
  output logic                        refresh_load,
  output logic                        refresh_init,
  output logic [4:0]                  ewma_weight,
  output logic [12*LANES-1:0]         throughput_weight,

  output logic [15:0]                 rank_valid,
  input  logic [3:0]                  rank_best,
  input  logic [3:0]                  rank_second,
  input  logic [3:0]                  rank_reliable,
  output logic [15:0]                 sample_valid,
  output logic [3:0]                  sample_probe,
  input  logic [3:0]                  next_probe,

  input  logic                        query_parity_error,
  output logic [31:0]                 count_refresh,
  output logic [31:0]                 count_parity,
  output logic [639:0]                sta_data
);

  localparam int RECORDS = rce_pkg::delta_records(LANES);
  localparam int LAST = rce_pkg::last_stage(LANES);
  localparam int PASSES = rce_pkg::lane_passes(LANES);
  localparam int START = rce_pkg::lane_start(LANES);
  localparam int PAD = rce_pkg::lane_pad(LANES);
  localparam int STAGES = rce_pkg::LANE_STAGES;

  // Count milliseconds
  logic        tick;
  logic [10:0] ms_count;
  logic        ms_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 1'b0;
    end else begin
      tick <= ms_tick;
    end
  end

  rce_clock_gate u_ms_gate (
    .clk         (clk),
    .enable      (tick | rst),
    .test_enable (scan_en),
    .gated_clk   (ms_clk)
  );

  always_ff @(posedge ms_clk) begin
    if (rst) begin
      ms_count <= '0;
    end else begin
      ms_count <= ms_count + 11'd1;
    end
  end

  // Decide on the scanned station
  logic [63:0] word0;
  logic [63:0] word1;
  logic [7:0]  scan_station;
  logic        decide;
  logic        cmd_active;
  logic        cmd_start;
  logic        init_start;
  logic        parity_bad;
  logic [10:0] elapsed;
  logic        due;
  logic        refresh_parity;

  assign word0 = table_read_data[63:0];
  assign word1 = table_read_data[127:64];
  assign decide = (phase == 2'd2);
  assign cmd_start = decide & cfg_enable & cmd_req & !cmd_ack & !cmd_active & (cmd_station == scan_station);
  assign init_start = cmd_start & cmd_init;
  assign parity_bad = (^word0) | (^word1);
  assign elapsed = ms_count - word1[62:52];

  // Refresh alongside a read command, since only an init replaces the refresh
  assign due = decide & cfg_enable & !init_start & !parity_bad & (elapsed >= {1'b0, cfg_refresh_interval});
  assign refresh_parity = decide & cfg_enable & !init_start & parity_bad;

  // Shift refreshes by slot
  logic [7:0]  stage_station [0:LAST];
  logic        stage_due     [0:LAST];
  logic        stage_init    [0:LAST];
  logic        stage_read    [0:LAST];
  logic [10:0] stage_time    [0:LAST];
  logic [79:0] stage_map     [0:LAST];
  logic [15:0] stage_valid   [0:LAST];
  logic [3:0]  stage_probe   [0:LAST];
  logic [4:0]  stage_ewma;
  logic        stage_clk;

  rce_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (decide | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      scan_station <= '0;
      stage_ewma <= '0;
      for (int i = 0; i <= LAST; i++) begin
        stage_station[i] <= '0;
        stage_due[i] <= 1'b0;
        stage_init[i] <= 1'b0;
        stage_read[i] <= 1'b0;
        stage_time[i] <= '0;
        stage_map[i] <= '0;
        stage_valid[i] <= '0;
        stage_probe[i] <= '0;
      end
    end else begin
      scan_station <= scan_station + 8'd1;
      stage_ewma <= cfg_ewma_weight;
      stage_station[0] <= scan_station;
      stage_due[0] <= due;
      stage_init[0] <= init_start;
      stage_read[0] <= cmd_start & !cmd_init;
      stage_time[0] <= ms_count;
      stage_map[0] <= {word1[39:0], word0[39:0]};
      stage_valid[0] <= {word1[47:40], word0[47:40]};
      stage_probe[0] <= word1[51:48];
      for (int i = 1; i <= LAST; i++) begin
        stage_station[i] <= stage_station[i-1];
        stage_due[i] <= stage_due[i-1];
        stage_init[i] <= stage_init[i-1];
        stage_read[i] <= stage_read[i-1];
        stage_time[i] <= stage_time[i-1];
        stage_map[i] <= stage_map[i-1];
        stage_valid[i] <= stage_valid[i-1];
        stage_probe[i] <= stage_probe[i-1];
      end
    end
  end

  assign scan_address = scan_station;

  // Request statistics accesses
  assign stat_read_request = stage_due[0] | stage_init[0] | stage_read[0];
  assign stat_read_address = stage_station[0];
  assign stat_write_request = stage_due[RECORDS] | stage_init[RECORDS];
  assign stat_write_address = stage_station[RECORDS];

  // Export snoop tags
  always_comb begin
    for (int i = 0; i <= RECORDS; i++) begin
      refresh_station[8*i +: 8] = stage_station[i];
    end
  end

  assign refresh_write = stage_due[RECORDS] | stage_init[RECORDS];

  // Strobe the write load
  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_load <= 1'b0;
      refresh_init <= 1'b0;
    end else begin
      refresh_load <= (phase == 2'd0) & refresh_write;
      refresh_init <= stage_init[RECORDS];
    end
  end

  // Delay one sampled weight to the blend stage, so that every pass of a refresh uses the same value
  logic [4:0] ewma_window;
  logic [4:0] ewma_delay [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ewma_window <= '0;
      for (int i = 1; i < STAGES; i++) begin
        ewma_delay[i] <= '0;
      end
    end else begin
      if (phase == 2'(START % 4)) begin
        ewma_window <= stage_ewma;
      end
      ewma_delay[1] <= ewma_window;
      for (int i = 2; i < STAGES; i++) begin
        ewma_delay[i] <= ewma_delay[i-1];
      end
    end
  end

  assign ewma_weight = ewma_delay[STAGES-1];

  // Look up throughput weights
  localparam int LOOKUP = START + STAGES - 1 + PAD;

  for (genvar l = 0; l < LANES; l++) begin : g_weight
    logic [4:0] index;

    always_comb begin
      index = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (phase == 2'((1 + LOOKUP + p) % 4)) begin
          index = stage_map[(LOOKUP + p + 2) / 4][5*(PASSES*l + p) +: 5];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        throughput_weight[12*l +: 12] <= '0;
      end else begin
        throughput_weight[12*l +: 12] <= rate_table[32*index + 20 +: 12];
      end
    end
  end

  // Feed ranking and sampler
  assign rank_valid = stage_valid[RECORDS];
  assign sample_valid = stage_valid[LAST];
  assign sample_probe = stage_probe[LAST];

  logic [3:0] best_q;
  logic [3:0] second_q;
  logic [3:0] reliable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_q <= '0;
      second_q <= '0;
      reliable_q <= '0;
    end else begin
      best_q <= rank_best;
      second_q <= rank_second;
      reliable_q <= rank_reliable;
    end
  end

  // Build the station-table row
  logic [62:0] row0;
  logic [62:0] row1;
  logic [1:0]  flip;
  logic        table_clk;

  always_comb begin
    if (stage_init[LAST]) begin
      row0 = {3'b000, 12'd0, cmd_valid_mask[7:0], cmd_map[39:0]};
      row1 = {stage_time[LAST], 4'd0, cmd_valid_mask[15:8], cmd_map[79:40]};
      flip = cmd_flip;
    end else begin
      row0 = {3'b000, reliable_q, second_q, best_q, stage_valid[LAST][7:0], stage_map[LAST][39:0]};
      row1 = {stage_time[LAST], next_probe, stage_valid[LAST][15:8], stage_map[LAST][79:40]};
      flip = 2'b00;
    end
  end

  assign table_write_request = stage_due[LAST] | stage_init[LAST];
  assign table_write_address = stage_station[LAST];

  rce_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (((phase == 2'd1) & table_write_request) | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      table_write_data <= '0;
    end else begin
      table_write_data <= {(^row1) ^ flip[1], row1, (^row0) ^ flip[0], row0};
    end
  end

  // Acknowledge commands
  logic cmd_done;

  assign cmd_done = (phase == 2'd2) & (stage_init[LAST] | stage_read[LAST]);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_active <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      if (cmd_done) begin
        cmd_active <= 1'b0;
      end else if (cmd_start) begin
        cmd_active <= 1'b1;
      end
      cmd_ack <= cmd_req & (cmd_ack | cmd_done);
    end
  end

  // Capture read command rows
  logic [127:0] read_table_row;
  logic [511:0] read_stat_row;
  logic         table_data_clk;
  logic         stat_data_clk;

  rce_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      ((cmd_start & !cmd_init) | rst),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    if (rst) begin
      read_table_row <= '0;
    end else begin
      read_table_row <= table_read_data;
    end
  end

  rce_clock_gate u_stat_data_gate (
    .clk         (clk),
    .enable      ((decide & stage_read[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (stat_data_clk)
  );

  always_ff @(posedge stat_data_clk) begin
    if (rst) begin
      read_stat_row <= '0;
    end else begin
      read_stat_row <= stat_read_data;
    end
  end

  assign sta_data = {read_table_row, read_stat_row};

  // Count refreshes
  logic refresh_counted;
  logic refresh_count_clk;
  logic parity_count_clk;

  assign refresh_counted = (phase == 2'd2) & stage_due[RECORDS];

  rce_clock_gate u_refresh_count_gate (
    .clk         (clk),
    .enable      (refresh_counted | rst),
    .test_enable (scan_en),
    .gated_clk   (refresh_count_clk)
  );

  always_ff @(posedge refresh_count_clk) begin
    if (rst) begin
      count_refresh <= '0;
    end else begin
      count_refresh <= count_refresh + 32'd1;
    end
  end

  // Count a refresh parity error a cycle after the decision, because the check starts at the memory output
  logic refresh_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_parity_q <= 1'b0;
    end else begin
      refresh_parity_q <= refresh_parity;
    end
  end

  rce_clock_gate u_parity_count_gate (
    .clk         (clk),
    .enable      (refresh_parity_q | query_parity_error | rst),
    .test_enable (scan_en),
    .gated_clk   (parity_count_clk)
  );

  always_ff @(posedge parity_count_clk) begin
    if (rst) begin
      count_parity <= '0;
    end else begin
      count_parity <= count_parity + {30'd0, refresh_parity_q & query_parity_error, refresh_parity_q ^ query_parity_error};
    end
  end

endmodule
