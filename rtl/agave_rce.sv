// Agave-RCE rate control engine

module agave_rce #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        cmp_valid,
  input  logic [71:0] cmp_data,
  output logic        cmp_ready,
  output logic        cmp_done,
  output logic [7:0]  cmp_done_station,

  input  logic        qry_valid,
  input  logic [23:0] qry_data,
  output logic        qry_ready,
  output logic        rsp_valid,
  output logic [67:0] rsp_data,

  input  logic        ms_tick,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int RECORDS = rce_pkg::delta_records(LANES);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic rst_cfg;

  rce_reset_sync u_rst_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  rce_reset_sync u_rst_cfg_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  // Register file
  logic          cfg_enable;
  logic [9:0]    cfg_refresh_interval;
  logic [4:0]    cfg_ewma_weight;
  logic [3:0]    cfg_sample_period;
  logic [2:0]    cfg_retry_limit;
  logic [1023:0] rate_table;
  logic          cmd_req;
  logic [7:0]    cmd_station;
  logic          cmd_init;
  logic [1:0]    cmd_flip;
  logic [79:0]   cmd_map;
  logic [15:0]   cmd_valid_mask;
  logic          cmd_ack;
  logic [31:0]   count_cmp;
  logic [31:0]   count_qry;
  logic [31:0]   count_refresh;
  logic [31:0]   count_parity;
  logic [639:0]  sta_data;

  rce_regs u_regs (
    .clk_cfg              (clk_cfg),
    .rst_cfg              (rst_cfg),
    .scan_en              (scan_en),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .cfg_enable           (cfg_enable),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_ewma_weight      (cfg_ewma_weight),
    .cfg_sample_period    (cfg_sample_period),
    .cfg_retry_limit      (cfg_retry_limit),
    .rate_table           (rate_table),
    .cmd_req              (cmd_req),
    .cmd_station          (cmd_station),
    .cmd_init             (cmd_init),
    .cmd_flip             (cmd_flip),
    .cmd_map              (cmd_map),
    .cmd_valid_mask       (cmd_valid_mask),
    .cmd_ack              (cmd_ack),
    .core_in_reset        (rst_core),
    .count_cmp            (count_cmp),
    .count_qry            (count_qry),
    .count_refresh        (count_refresh),
    .count_parity         (count_parity),
    .sta_data             (sta_data)
  );

  // Slot schedule and memory ports
  logic [1:0]   phase;
  logic         cmp_read_request;
  logic [7:0]   cmp_read_address;
  logic         cmp_write_request;
  logic [7:0]   cmp_write_address;
  logic         refresh_read_request;
  logic [7:0]   refresh_read_address;
  logic         refresh_write_request;
  logic [7:0]   refresh_write_address;
  logic         stat_enable;
  logic         stat_write;
  logic [7:0]   stat_address;
  logic         query_read_request;
  logic [7:0]   query_read_address;
  logic [7:0]   scan_address;
  logic         table_write_request;
  logic [7:0]   table_write_address;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data;

  rce_schedule u_schedule (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .phase                 (phase),
    .cmp_read_request      (cmp_read_request),
    .cmp_read_address      (cmp_read_address),
    .refresh_read_request  (refresh_read_request),
    .refresh_read_address  (refresh_read_address),
    .refresh_write_request (refresh_write_request),
    .refresh_write_address (refresh_write_address),
    .cmp_write_request     (cmp_write_request),
    .cmp_write_address     (cmp_write_address),
    .stat_enable           (stat_enable),
    .stat_write            (stat_write),
    .stat_address          (stat_address),
    .query_read_request    (query_read_request),
    .query_read_address    (query_read_address),
    .scan_address          (scan_address),
    .table_write_request   (table_write_request),
    .table_write_address   (table_write_address),
    .table_enable          (table_enable),
    .table_write           (table_write),
    .table_address         (table_address)
  );

  // Station table
  for (genvar i = 0; i < 2; i++) begin : g_sta
    rce_sram_256x64 u_bank (
      .clk        (clk_core),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (table_write_data[64*i +: 64]),
      .read_data  (table_read_data[64*i +: 64])
    );
  end

  // Completion ingest
  logic [63:0]         cmp_entries;
  logic                cmp_update;
  logic                cmp_bypass;
  logic [RECORDS-1:0]  cmp_snoop;
  logic [8*RECORDS+7:0] refresh_station;
  logic                refresh_write;

  rce_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .phase            (phase),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .cmp_ready        (cmp_ready),
    .cmp_done         (cmp_done),
    .cmp_done_station (cmp_done_station),
    .read_request     (cmp_read_request),
    .read_address     (cmp_read_address),
    .write_request    (cmp_write_request),
    .write_address    (cmp_write_address),
    .entries          (cmp_entries),
    .update           (cmp_update),
    .bypass           (cmp_bypass),
    .snoop            (cmp_snoop),
    .refresh_station  (refresh_station),
    .refresh_write    (refresh_write),
    .count            (count_cmp)
  );

  // Refresh controller
  logic                refresh_load;
  logic                refresh_init;
  logic [4:0]          ewma_weight;
  logic [12*LANES-1:0] throughput_weight;
  logic [15:0]         rank_valid;
  logic [3:0]          rank_best;
  logic [3:0]          rank_second;
  logic [3:0]          rank_reliable;
  logic [15:0]         sample_valid;
  logic [3:0]          sample_probe;
  logic [3:0]          next_probe;
  logic                query_parity_error;
  logic [511:0]        stat_read_data;

  rce_refresh_ctl #(
    .LANES (LANES)
  ) u_refresh_ctl (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .phase                (phase),
    .cfg_enable           (cfg_enable),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_ewma_weight      (cfg_ewma_weight),
    .rate_table           (rate_table),
    .cmd_req              (cmd_req),
    .cmd_station          (cmd_station),
    .cmd_init             (cmd_init),
    .cmd_flip             (cmd_flip),
    .cmd_map              (cmd_map),
    .cmd_valid_mask       (cmd_valid_mask),
    .cmd_ack              (cmd_ack),
    .ms_tick              (ms_tick),
    .table_read_data      (table_read_data),
    .scan_address         (scan_address),
    .table_write_request  (table_write_request),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .stat_read_data       (stat_read_data),
    .stat_read_request    (refresh_read_request),
    .stat_read_address    (refresh_read_address),
    .stat_write_request   (refresh_write_request),
    .stat_write_address   (refresh_write_address),
    .refresh_station      (refresh_station),
    .refresh_write        (refresh_write),
    .refresh_load         (refresh_load),
    .refresh_init         (refresh_init),
    .ewma_weight          (ewma_weight),
    .throughput_weight    (throughput_weight),
    .rank_valid           (rank_valid),
    .rank_best            (rank_best),
    .rank_second          (rank_second),
    .rank_reliable        (rank_reliable),
    .sample_valid         (sample_valid),
    .sample_probe         (sample_probe),
    .next_probe           (next_probe),
    .query_parity_error   (query_parity_error),
    .count_refresh        (count_refresh),
    .count_parity         (count_parity),
    .sta_data             (sta_data)
  );

  // Statistics tiles
  logic [63:0] tile_row_hold             [8];
  logic [23:0] tile_partner_probability  [8];
  logic [31:0] tile_partner_throughput   [8];
  logic [255:0] slot_throughput;
  logic [191:0] slot_probability;

  for (genvar b = 0; b < 8; b++) begin : g_tile
    logic [23:0] lane_weight;

    if (LANES == 16) begin : g_two
      assign lane_weight = throughput_weight[24*b +: 24];
    end else if (LANES == 8) begin : g_one
      assign lane_weight = {12'd0, throughput_weight[12*b +: 12]};
    end else if (b % 2 == 0) begin : g_shared
      assign lane_weight = {12'd0, throughput_weight[12*(b/2) +: 12]};
    end else begin : g_none
      assign lane_weight = '0;
    end

    rce_stat_tile #(
      .LANES (LANES),
      .BANK  (b)
    ) u_tile (
      .clk                   (clk_core),
      .rst                   (rst_core),
      .scan_en               (scan_en),
      .phase                 (phase),
      .bank_enable           (stat_enable),
      .bank_write            (stat_write),
      .bank_address          (stat_address),
      .read_data             (stat_read_data[64*b +: 64]),
      .cmp_entries           (cmp_entries),
      .cmp_update            (cmp_update),
      .cmp_bypass            (cmp_bypass),
      .cmp_snoop             (cmp_snoop),
      .refresh_load          (refresh_load),
      .refresh_init          (refresh_init),
      .ewma_weight           (ewma_weight),
      .throughput_weight     (lane_weight),
      .row_hold              (tile_row_hold[b]),
      .neighbour_row         (tile_row_hold[b ^ 1]),
      .partner_probability   (tile_partner_probability[b]),
      .partner_throughput    (tile_partner_throughput[b]),
      .neighbour_probability (tile_partner_probability[b ^ 1]),
      .neighbour_throughput  (tile_partner_throughput[b ^ 1]),
      .slot_probability      (slot_probability[24*b +: 24]),
      .slot_throughput       (slot_throughput[32*b +: 32])
    );
  end

  // Ranking and next probe
  rce_rank_tree u_rank_tree (
    .clk         (clk_core),
    .rst         (rst_core),
    .valid       (rank_valid),
    .throughput  (slot_throughput),
    .probability (slot_probability),
    .best        (rank_best),
    .second      (rank_second),
    .reliable    (rank_reliable)
  );

  logic query_accept;
  logic query_probe;

  rce_sampler u_sampler (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .cfg_sample_period (cfg_sample_period),
    .query_accept      (query_accept),
    .query_probe       (query_probe),
    .valid             (sample_valid),
    .best              (rank_best),
    .probe_slot        (sample_probe),
    .next_probe        (next_probe)
  );

  // Query path
  rce_chain u_chain (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .phase           (phase),
    .cfg_enable      (cfg_enable),
    .cfg_retry_limit (cfg_retry_limit),
    .rate_table      (rate_table),
    .qry_valid       (qry_valid),
    .qry_data        (qry_data),
    .qry_ready       (qry_ready),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .query_accept    (query_accept),
    .query_probe     (query_probe),
    .read_request    (query_read_request),
    .read_address    (query_read_address),
    .read_data       (table_read_data),
    .parity_error    (query_parity_error),
    .count           (count_qry)
  );

endmodule
