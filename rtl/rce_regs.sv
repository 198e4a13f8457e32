// Register file

module rce_regs (
  input  logic          clk_cfg,
  input  logic          rst_cfg,
  input  logic          scan_en,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic          cfg_enable,
  output logic [9:0]    cfg_refresh_interval,
  output logic [4:0]    cfg_ewma_weight,
  output logic [3:0]    cfg_sample_period,
  output logic [2:0]    cfg_retry_limit,
  output logic [1023:0] rate_table,

  output logic          cmd_req,
  output logic [7:0]    cmd_station,
  output logic          cmd_init,
  output logic [1:0]    cmd_flip,
  output logic [79:0]   cmd_map,
  output logic [15:0]   cmd_valid_mask,
  input  logic          cmd_ack,

  input  logic          core_in_reset,
  input  logic [31:0]   count_cmp,
  input  logic [31:0]   count_qry,
  input  logic [31:0]   count_refresh,
  input  logic [31:0]   count_parity,
  input  logic [639:0]  sta_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h5243_4501;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_REFRESH_INTERVAL = 12'h010;
  localparam logic [11:0] ADDRESS_EWMA_WEIGHT = 12'h014;
  localparam logic [11:0] ADDRESS_SAMPLE_PERIOD = 12'h018;
  localparam logic [11:0] ADDRESS_RETRY_LIMIT = 12'h01C;
  localparam logic [11:0] ADDRESS_CMP_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_QRY_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_REFRESH_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_PARITY_COUNT = 12'h02C;
  localparam logic [11:0] ADDRESS_STA_CMD = 12'h040;
  localparam logic [11:0] ADDRESS_STA_MAP0 = 12'h050;
  localparam logic [11:0] ADDRESS_STA_MAP1 = 12'h054;
  localparam logic [11:0] ADDRESS_STA_MAP2 = 12'h058;
  localparam logic [11:0] ADDRESS_STA_VALID = 12'h05C;
  localparam logic [11:0] ADDRESS_STA_DATA = 12'h080;
  localparam logic [11:0] ADDRESS_RATE = 12'h100;

  localparam logic [4:0] STATION_WORDS = 5'd20;
  localparam int RATE_ENTRIES = 32;

  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic [11:0] write_byte_address;
  logic [4:0]  write_page;
  logic [4:0]  write_index;
  logic [11:0] read_byte_address;
  logic [4:0]  read_page;
  logic [4:0]  read_index;
  logic [6:0]  read_offset;
  logic        read_counter;
  logic [31:0] write_mask;
  logic        busy;
  logic [11:0] reset_age;
  logic        late_clear;

  logic        control_write;
  logic        refresh_interval_write;
  logic        ewma_weight_write;
  logic        sample_period_write;
  logic        retry_limit_write;
  logic        command_write;
  logic        map0_write;
  logic        map1_write;
  logic        map2_write;
  logic        valid_write;
  logic [RATE_ENTRIES-1:0] rate_write;

  logic [4:0]  ewma_weight_value;
  logic [2:0]  retry_limit_value;

  logic        refresh_interval_clock;
  logic        command_clock;
  logic        map0_clock;
  logic        map1_clock;
  logic        map2_clock;
  logic        valid_clock;

  logic [29:0] station_map0;
  logic [29:0] station_map1;
  logic [19:0] station_map2;

  logic [31:0] station_word [32];
  logic [31:0] station_read_word;
  logic [31:0] rate_read_word;
  logic [31:0] register_word;
  logic [1:0]  register_response;

  // Connect the AXI4-Lite slave
  rce_axi_slave u_axi (
    .clk_cfg        (clk_cfg),
    .rst_cfg        (rst_cfg),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_response  (read_response)
  );

  assign write_byte_address = {write_address, 2'b00};
  assign write_page = write_byte_address[11:7];
  assign write_index = write_address[4:0];
  assign read_byte_address = {read_address, 2'b00};
  assign read_page = read_byte_address[11:7];
  assign read_index = read_address[4:0];
  assign read_offset = read_byte_address[6:0];
  assign busy = cmd_req || cmd_ack;

  // Count reset cycles
  // Everything but CONTROL.ENABLE and the command request is cleared only in
  // the 13th cycle of internal reset. Core work started before the reset reads
  // the configuration, rate table and command for up to 24 core cycles, and it
  // must finish with the old values. A shift register is used instead of a
  // counter because a counter that starts unknown stays unknown in reset.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[10:0], 1'b1};
    end
  end

  assign late_clear = rst_cfg && reset_age[11];

  // Decode the write address
  always_comb begin
    write_response = RESPONSE_OKAY;
    control_write = 1'b0;
    refresh_interval_write = 1'b0;
    ewma_weight_write = 1'b0;
    sample_period_write = 1'b0;
    retry_limit_write = 1'b0;
    command_write = 1'b0;
    map0_write = 1'b0;
    map1_write = 1'b0;
    map2_write = 1'b0;
    valid_write = 1'b0;
    rate_write = '0;
    case (write_byte_address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_CMP_COUNT,
      ADDRESS_QRY_COUNT,
      ADDRESS_REFRESH_COUNT,
      ADDRESS_PARITY_COUNT: begin
        // Ignore writes to read-only registers
      end
      ADDRESS_CONTROL: begin
        control_write = write_enable;
      end
      ADDRESS_REFRESH_INTERVAL: begin
        refresh_interval_write = write_enable;
      end
      ADDRESS_EWMA_WEIGHT: begin
        ewma_weight_write = write_enable;
      end
      ADDRESS_SAMPLE_PERIOD: begin
        sample_period_write = write_enable;
      end
      ADDRESS_RETRY_LIMIT: begin
        retry_limit_write = write_enable;
      end
      ADDRESS_STA_CMD: begin
        if (core_in_reset || busy) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          command_write = write_enable;
        end
      end
      ADDRESS_STA_MAP0: begin
        if (busy) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          map0_write = write_enable;
        end
      end
      ADDRESS_STA_MAP1: begin
        if (busy) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          map1_write = write_enable;
        end
      end
      ADDRESS_STA_MAP2: begin
        if (busy) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          map2_write = write_enable;
        end
      end
      ADDRESS_STA_VALID: begin
        if (busy) begin
          write_response = RESPONSE_SLVERR;
        end else begin
          valid_write = write_enable;
        end
      end
      default: begin
        if (write_page == ADDRESS_RATE[11:7]) begin
          rate_write[write_index] = write_enable;
        end else if (write_page != ADDRESS_STA_DATA[11:7] || write_index >= STATION_WORDS) begin
          write_response = RESPONSE_DECERR;
        end
      end
    endcase
  end

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Write CONTROL
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_enable <= 1'b0;
    end else if (control_write && write_strobe[0]) begin
      cfg_enable <= write_data[0];
    end
  end

  // Write REFRESH_INTERVAL
  rce_clock_gate u_gate_refresh_interval (
    .clk         (clk_cfg),
    .enable      (refresh_interval_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (refresh_interval_clock)
  );

  always_ff @(posedge refresh_interval_clock) begin
    if (late_clear) begin
      cfg_refresh_interval <= 10'd100;
    end else begin
      cfg_refresh_interval <= (cfg_refresh_interval & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
    end
  end

  // Write EWMA_WEIGHT, limited to 16
  assign ewma_weight_value = (write_data[4:0] > 5'd16) ? 5'd16 : write_data[4:0];

  always_ff @(posedge clk_cfg) begin
    if (late_clear) begin
      cfg_ewma_weight <= 5'd4;
    end else if (ewma_weight_write && write_strobe[0]) begin
      cfg_ewma_weight <= ewma_weight_value;
    end
  end

  // Write SAMPLE_PERIOD
  always_ff @(posedge clk_cfg) begin
    if (late_clear) begin
      cfg_sample_period <= 4'd4;
    end else if (sample_period_write && write_strobe[0]) begin
      cfg_sample_period <= write_data[3:0];
    end
  end

  // Write RETRY_LIMIT, raising 0 to 1
  assign retry_limit_value = (write_data[2:0] == 3'd0) ? 3'd1 : write_data[2:0];

  always_ff @(posedge clk_cfg) begin
    if (late_clear) begin
      cfg_retry_limit <= 3'd4;
    end else if (retry_limit_write && write_strobe[0]) begin
      cfg_retry_limit <= retry_limit_value;
    end
  end

  // Write STA_CMD, ignoring the strobes
  rce_clock_gate u_gate_command (
    .clk         (clk_cfg),
    .enable      (command_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (late_clear) begin
      {cmd_flip, cmd_init, cmd_station} <= '0;
    end else begin
      {cmd_flip, cmd_init, cmd_station} <= write_data[10:0];
    end
  end

  // Raise the request until acknowledged
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cmd_req <= 1'b0;
    end else if (command_write) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack) begin
      cmd_req <= 1'b0;
    end
  end

  // Write STA_MAP0 to STA_MAP2
  rce_clock_gate u_gate_map0 (
    .clk         (clk_cfg),
    .enable      (map0_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (map0_clock)
  );

  always_ff @(posedge map0_clock) begin
    if (late_clear) begin
      station_map0 <= '0;
    end else begin
      station_map0 <= (station_map0 & ~write_mask[29:0]) | (write_data[29:0] & write_mask[29:0]);
    end
  end

  rce_clock_gate u_gate_map1 (
    .clk         (clk_cfg),
    .enable      (map1_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (map1_clock)
  );

  always_ff @(posedge map1_clock) begin
    if (late_clear) begin
      station_map1 <= '0;
    end else begin
      station_map1 <= (station_map1 & ~write_mask[29:0]) | (write_data[29:0] & write_mask[29:0]);
    end
  end

  rce_clock_gate u_gate_map2 (
    .clk         (clk_cfg),
    .enable      (map2_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (map2_clock)
  );

  always_ff @(posedge map2_clock) begin
    if (late_clear) begin
      station_map2 <= '0;
    end else begin
      station_map2 <= (station_map2 & ~write_mask[19:0]) | (write_data[19:0] & write_mask[19:0]);
    end
  end

  assign cmd_map = {station_map2, station_map1, station_map0};

  // Write STA_VALID
  rce_clock_gate u_gate_valid (
    .clk         (clk_cfg),
    .enable      (valid_write || late_clear),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (late_clear) begin
      cmd_valid_mask <= '0;
    end else begin
      cmd_valid_mask <= (cmd_valid_mask & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
    end
  end

  // Write the rate table, one gate per entry
  for (genvar entry = 0; entry < RATE_ENTRIES; entry++) begin : g_rate
    logic        entry_clock;
    logic [31:0] entry_value;

    rce_clock_gate u_gate (
      .clk         (clk_cfg),
      .enable      (rate_write[entry] || late_clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (late_clear) begin
        entry_value <= '0;
      end else begin
        entry_value <= (entry_value & ~write_mask) | (write_data & write_mask);
      end
    end

    assign rate_table[32*entry +: 32] = entry_value;
  end

  // Split STA_DATA into words
  for (genvar word = 0; word < 32; word++) begin : g_station_word
    if (word < STATION_WORDS) begin : g_used
      assign station_word[word] = sta_data[32*word +: 32];
    end else begin : g_unused
      assign station_word[word] = '0;
    end
  end

  // Read the single registers
  always_comb begin
    register_word = '0;
    register_response = RESPONSE_OKAY;
    case (read_offset)
      ADDRESS_ID[6:0]: begin
        register_word = BLOCK_ID;
      end
      ADDRESS_CONTROL[6:0]: begin
        register_word[0] = cfg_enable;
      end
      ADDRESS_STATUS[6:0]: begin
        register_word[1:0] = {busy, core_in_reset};
      end
      ADDRESS_REFRESH_INTERVAL[6:0]: begin
        register_word[9:0] = cfg_refresh_interval;
      end
      ADDRESS_EWMA_WEIGHT[6:0]: begin
        register_word[4:0] = cfg_ewma_weight;
      end
      ADDRESS_SAMPLE_PERIOD[6:0]: begin
        register_word[3:0] = cfg_sample_period;
      end
      ADDRESS_RETRY_LIMIT[6:0]: begin
        register_word[2:0] = cfg_retry_limit;
      end
      ADDRESS_CMP_COUNT[6:0]: begin
        register_word = count_cmp;
      end
      ADDRESS_QRY_COUNT[6:0]: begin
        register_word = count_qry;
      end
      ADDRESS_REFRESH_COUNT[6:0]: begin
        register_word = count_refresh;
      end
      ADDRESS_PARITY_COUNT[6:0]: begin
        register_word = count_parity;
      end
      ADDRESS_STA_CMD[6:0]: begin
        register_word = {busy, 20'd0, cmd_flip, cmd_init, cmd_station};
      end
      ADDRESS_STA_MAP0[6:0]: begin
        register_word[29:0] = station_map0;
      end
      ADDRESS_STA_MAP1[6:0]: begin
        register_word[29:0] = station_map1;
      end
      ADDRESS_STA_MAP2[6:0]: begin
        register_word[19:0] = station_map2;
      end
      ADDRESS_STA_VALID[6:0]: begin
        register_word[15:0] = cmd_valid_mask;
      end
      default: begin
        register_response = RESPONSE_DECERR;
      end
    endcase
  end

  // Select the read data
  // The rate table and STA_DATA each take one 32-way mux on the low address
  // bits ahead of a short select on the page, because the address and the
  // clk_core counters arrive half a cycle late.
  assign station_read_word = station_word[read_index];
  assign rate_read_word = rate_table[32*read_index +: 32];
  assign read_counter = read_offset[6:4] == ADDRESS_CMP_COUNT[6:4];

  always_comb begin
    read_data = '0;
    read_response = RESPONSE_OKAY;
    case (read_page)
      ADDRESS_ID[11:7]: begin
        if (register_response != RESPONSE_OKAY) begin
          read_response = register_response;
        end else if (core_in_reset && read_counter) begin
          read_response = RESPONSE_SLVERR;
        end else begin
          read_data = register_word;
        end
      end
      ADDRESS_STA_DATA[11:7]: begin
        if (read_index >= STATION_WORDS) begin
          read_response = RESPONSE_DECERR;
        end else if (core_in_reset) begin
          read_response = RESPONSE_SLVERR;
        end else begin
          read_data = station_read_word;
        end
      end
      ADDRESS_RATE[11:7]: begin
        read_data = rate_read_word;
      end
      default: begin
        read_response = RESPONSE_DECERR;
      end
    endcase
  end

endmodule
