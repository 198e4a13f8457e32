// Agave-RCE testbench
`timescale 1ns/1ps

module agave_rce_tb;

  // Refresh write offset of the block's default LANES (4)
  localparam int W = 13;

  // Register offsets
  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] REFRESH_INTERVAL = 12'h010;
  localparam logic [11:0] EWMA_WEIGHT      = 12'h014;
  localparam logic [11:0] SAMPLE_PERIOD    = 12'h018;
  localparam logic [11:0] RETRY_LIMIT      = 12'h01C;
  localparam logic [11:0] CMP_COUNT        = 12'h020;
  localparam logic [11:0] QRY_COUNT        = 12'h024;
  localparam logic [11:0] REFRESH_COUNT    = 12'h028;
  localparam logic [11:0] PARITY_COUNT     = 12'h02C;
  localparam logic [11:0] STA_CMD          = 12'h040;
  localparam logic [11:0] STA_MAP0         = 12'h050;
  localparam logic [11:0] STA_MAP1         = 12'h054;
  localparam logic [11:0] STA_MAP2         = 12'h058;
  localparam logic [11:0] STA_VALID        = 12'h05C;
  localparam logic [11:0] STA_DATA         = 12'h080;
  localparam logic [11:0] RATE             = 12'h100;

  // Run settings
  real         period_ns = 1.25;
  string       test = "workload";
  int          seed = 1;
  longint      cycle_limit = 120000;
  logic [31:0] random_state = 32'h1234_5678;

  // Block ports
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cmp_valid = 1'b0;
  logic [71:0] cmp_data = '0;
  logic        cmp_ready;
  logic        cmp_done;
  logic [7:0]  cmp_done_station;
  logic        qry_valid = 1'b0;
  logic [23:0] qry_data = '0;
  logic        qry_ready;
  logic        rsp_valid;
  logic [67:0] rsp_data;
  logic        ms_tick = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Expected ports
  logic        m_known;
  logic        m_cmp_ready;
  logic        m_cmp_done;
  logic [7:0]  m_cmp_done_station;
  logic        m_qry_ready;
  logic        m_rsp_valid;
  logic [67:0] m_rsp_data;
  logic        m_rsp_known;
  logic        m_awready;
  logic        m_wready;
  logic        m_bvalid;
  logic [1:0]  m_bresp;
  logic        m_arready;
  logic        m_rvalid;
  logic [1:0]  m_rresp;
  logic [31:0] m_rdata;
  logic [31:0] m_rdata_mask;
  logic [63:0] m_rdata_low;
  logic [63:0] m_rdata_high;

  agave_rce dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .cmp_ready        (cmp_ready),
    .cmp_done         (cmp_done),
    .cmp_done_station (cmp_done_station),
    .qry_valid        (qry_valid),
    .qry_data         (qry_data),
    .qry_ready        (qry_ready),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .ms_tick          (ms_tick),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  rce_model #(.W(W)) model (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .qry_valid        (qry_valid),
    .qry_data         (qry_data),
    .ms_tick          (ms_tick),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rready     (s_axi_rready),
    .known            (m_known),
    .cmp_ready        (m_cmp_ready),
    .cmp_done         (m_cmp_done),
    .cmp_done_station (m_cmp_done_station),
    .qry_ready        (m_qry_ready),
    .rsp_valid        (m_rsp_valid),
    .rsp_data         (m_rsp_data),
    .rsp_known        (m_rsp_known),
    .s_axi_awready    (m_awready),
    .s_axi_wready     (m_wready),
    .s_axi_bvalid     (m_bvalid),
    .s_axi_bresp      (m_bresp),
    .s_axi_arready    (m_arready),
    .s_axi_rvalid     (m_rvalid),
    .s_axi_rresp      (m_rresp),
    .s_axi_rdata      (m_rdata),
    .rdata_mask       (m_rdata_mask),
    .rdata_low        (m_rdata_low),
    .rdata_high       (m_rdata_high)
  );

  // The same model at W = 9 (LANES 8 and 16) runs on the same stimulus for its own conservation checks
  rce_model #(.W(9), .SHADOW(1'b1)) shadow (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .qry_valid        (qry_valid),
    .qry_data         (qry_data),
    .ms_tick          (ms_tick),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rready     (s_axi_rready),
    .known            (),
    .cmp_ready        (),
    .cmp_done         (),
    .cmp_done_station (),
    .qry_ready        (),
    .rsp_valid        (),
    .rsp_data         (),
    .rsp_known        (),
    .s_axi_awready    (),
    .s_axi_wready     (),
    .s_axi_bvalid     (),
    .s_axi_bresp      (),
    .s_axi_arready    (),
    .s_axi_rvalid     (),
    .s_axi_rresp      (),
    .s_axi_rdata      (),
    .rdata_mask       (),
    .rdata_low        (),
    .rdata_high       ()
  );

  // Clocks with aligned rising edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk_cfg = !clk_cfg;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Basic services

  // Stop at the first failure unless +max_fails asks to see more
  int failures = 0;
  int max_fails = 1;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s cycle %0d: %s", test, model.cycle, reason);
    failures++;
    if (failures >= max_fails) $fatal(1, "bench check failed");
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic longint now();
    return model.cycle;
  endfunction

  // Advance to just after the next clk_core or clk_cfg rising edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end
  endtask

  task automatic cfg_step(input int count = 1);
    repeat (count) begin
      @(posedge clk_cfg);
      #(period_ns / 4.0);
    end
  endtask

  // Watchdog
  always @(posedge clk_core) begin
    if (model.cycle > cycle_limit) fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
  end

  // Output checks and bookkeeping

  longint checked_done = 0;
  longint checked_responses = 0;
  longint checked_axi = 0;
  logic   cmp_fire = 1'b0;
  logic   qry_fire = 1'b0;
  logic   aw_fire = 1'b0;
  logic   w_fire = 1'b0;
  logic   b_fire = 1'b0;
  logic   ar_fire = 1'b0;
  logic   r_fire = 1'b0;
  logic [1:0]  b_seen = '0;
  logic [31:0] r_seen = '0;
  logic [1:0]  r_resp_seen = '0;

  // Latency and throughput figures
  longint cmp_accept_times [$];
  longint qry_first_times [$];
  logic   qry_at_once_flags [$];
  longint qry_first = 0;
  logic   qry_at_once = 1'b0;
  int     cmp_hold = 0;
  longint cmp_latency_max = 0;
  longint qry_latency_max = 0;
  longint cmp_accepted = 0;
  longint qry_accepted = 0;
  longint cmp_first_accept = -1;
  longint cmp_last_accept = 0;
  longint qry_first_accept = -1;
  longint qry_last_accept = 0;
  int     expect_qry_latency = 0;

  // Record and query cases met, for the coverage checks
  longint records_over = 0;
  longint records_equal = 0;
  longint records_zero = 0;
  longint records_shared_slot = 0;
  longint queries_at_once [4] = '{0, 0, 0, 0};
  longint queries_waited = 0;

  function automatic void count_record_cases(input logic [71:0] record);
    logic [15:0] field;
    logic [15:0] used;
    used = '0;
    for (int e = 0; e < 4; e++) begin
      field = record[8 + 16 * e +: 16];
      if (field[9:4] != 6'd0) begin
        if (field[15:10] > field[9:4]) records_over++;
        if (field[15:10] == field[9:4]) records_equal++;
        if (field[15:10] == 6'd0) records_zero++;
        if (used[field[3:0]]) records_shared_slot++;
        used[field[3:0]] = 1'b1;
      end
    end
  endfunction

  function automatic string describe_chain(input logic [67:0] chain);
    string text;
    text = "";
    for (int e = 0; e < 4; e++) begin
      text = {text, $sformatf(" [slot %0d x%0d code %0d]", chain[17 * e +: 4], chain[17 * e + 4 +: 3], chain[17 * e + 7 +: 10])};
    end
    return text;
  endfunction

  // Product bits of the retry rule that have decided a count, per entry and multiple. A bit counts below when it is set in
  // n x airtime and the quarter budget lies less than its weight under the product, and at when it is clear and the quarter
  // lies less than its weight over the product, with n the answer. Either way a stuck bit would change the count.
  logic [12:0] retry_below [4][8];
  logic [12:0] retry_at [4][8];
  logic [12:0] reachable_below [8];
  logic [12:0] reachable_at [8];

  initial begin
    int product;
    for (int n = 0; n < 8; n++) begin
      reachable_below[n] = '0;
      reachable_at[n] = '0;
      for (int e = 0; e < 4; e++) begin
        retry_below[e][n] = '0;
        retry_at[e][n] = '0;
      end
    end
    for (int n = 1; n <= 7; n++) begin
      for (int air = 1; air < 1024; air++) begin
        product = n * air;
        reachable_below[n] = reachable_below[n] | 13'(product);
        if (n >= 2) reachable_at[n] = reachable_at[n] | ~13'(product);
      end
    end
  end

  // Count the bits that one entry decides, and record them if asked
  function automatic int retry_bits(input int entry, input int air, input int quarter, input int limit, input bit record);
    int product;
    int fresh;
    fresh = 0;
    for (int n = 1; n <= limit && air > 0; n++) begin
      product = n * air;
      for (int b = 0; b < 13; b++) begin
        if (product[b] && quarter < product && quarter >= product - (1 << b) && !retry_below[entry][n][b]) begin
          fresh++;
          if (record) retry_below[entry][n][b] = 1'b1;
        end
        if (!product[b] && n >= 2 && quarter >= product && quarter < product + (1 << b) && (n == limit || quarter < product + air) &&
            !retry_at[entry][n][b]) begin
          fresh++;
          if (record) retry_at[entry][n][b] = 1'b1;
        end
      end
    end
    return fresh;
  endfunction

  // New bits that an airtime would give with quarters one below and at each of its multiples
  function automatic int retry_gain(input int entry, input int air);
    int gain;
    gain = 0;
    for (int n = 1; n <= 7; n++) gain += retry_bits(entry, air, n * air - 1, 7, 1'b0) + retry_bits(entry, air, n * air, 7, 1'b0);
    return gain;
  endfunction

  function automatic int richest_airtime(input int entry, input int bound);
    int best;
    int candidate;
    best = between(1, bound);
    for (int i = 0; i < 16; i++) begin
      candidate = between(1, bound);
      if (retry_gain(entry, candidate) > retry_gain(entry, best)) best = candidate;
    end
    return best;
  endfunction

  function automatic int retry_bits_left();
    int left;
    left = 0;
    for (int e = 0; e < 4; e++) begin
      for (int n = 1; n <= 7; n++) left += $countones(reachable_below[n] & ~retry_below[e][n]) + $countones(reachable_at[n] & ~retry_at[e][n]);
    end
    return left;
  endfunction

  function automatic logic retry_bits_covered();
    return retry_bits_left() == 0;
  endfunction

  // Airtime of an entry of a station's chain without a probe: best, second, reliable and slot 0
  function automatic int entry_airtime(input int station, input int entry);
    logic [127:0] row;
    logic [3:0] slot;
    row = model.row_mem[station];
    case (entry)
      0: slot = row[51:48];
      1: slot = row[55:52];
      2: slot = row[59:56];
      default: slot = 4'd0;
    endcase
    return int'(model.airtime(row, slot));
  endfunction

  // Record the product bits that a checked response decided
  function automatic void count_retry_bits();
    logic [127:0] row;
    int air;
    logic probe_entry;
    for (int i = 0; i < 4; i++) begin
      if (model.qp_valid[i] && model.qp_read[i] + 4 == model.cycle) begin
        row = model.qp_row[i];
        for (int e = 0; e < 4; e++) begin
          if (model.parity_bad(row)) air = int'(model.rate_table[0][19:10]);
          else air = int'(model.airtime(row, m_rsp_data[17 * e +: 4]));
          // Skip entries 0 and 1 of a probe query, since one of them has a fixed count
          probe_entry = model.qp_probe[i] && !model.parity_bad(row) && e < 2;
          if (!probe_entry) void'(retry_bits(e, air, int'(model.qp_budget[i]) >> 2, int'(model.qp_limit[i]), 1'b1));
        end
      end
    end
  endfunction

  // Count checked responses whose row has one valid slot and a ranking that names it, split by the probe decision. A probe
  // then equals best, so the slot must lead the chain twice with the probe's count of 1 in entry 1.
  longint single_slot_probes = 0;
  longint single_slot_plain = 0;

  function automatic void count_single_slot();
    logic [127:0] row;
    logic [15:0] valid;
    for (int i = 0; i < 4; i++) begin
      if (model.qp_valid[i] && model.qp_read[i] + 4 == model.cycle) begin
        row = model.qp_row[i];
        valid = {row[111:104], row[47:40]};
        if (!model.parity_bad(row) && $countones(valid) == 1 && valid[row[51:48]] && row[115:112] == row[51:48]) begin
          if (model.qp_probe[i]) begin
            single_slot_probes++;
            if (rsp_data[3:0] != row[51:48] || rsp_data[20:17] != row[51:48] || rsp_data[23:21] != 3'd1) begin
              fail($sformatf("probe of a station whose one valid slot is %0d answered%s", row[51:48], describe_chain(rsp_data)));
            end
          end else begin
            single_slot_plain++;
          end
        end
      end
    end
  endfunction

  function automatic void compare_outputs();
    longint value;
    if (cmp_ready !== m_cmp_ready) fail($sformatf("cmp_ready is %b, expected %b (phase %0d)", cmp_ready, m_cmp_ready, model.phase));
    if (qry_ready !== m_qry_ready) fail($sformatf("qry_ready is %b, expected %b (phase %0d)", qry_ready, m_qry_ready, model.phase));
    if (cmp_done !== m_cmp_done) fail($sformatf("cmp_done is %b, expected %b", cmp_done, m_cmp_done));
    if (m_cmp_done) begin
      if (cmp_done_station !== m_cmp_done_station) fail($sformatf("cmp_done_station is %0d, expected %0d", cmp_done_station, m_cmp_done_station));
      checked_done++;
    end
    if (rsp_valid !== m_rsp_valid) fail($sformatf("rsp_valid is %b, expected %b", rsp_valid, m_rsp_valid));
    if (m_rsp_valid && m_rsp_known) begin
      if (rsp_data !== m_rsp_data) fail($sformatf("rsp_data is%s, expected%s", describe_chain(rsp_data), describe_chain(m_rsp_data)));
      checked_responses++;
      count_retry_bits();
      count_single_slot();
    end
    if (s_axi_awready !== m_awready) fail($sformatf("s_axi_awready is %b, expected %b", s_axi_awready, m_awready));
    if (s_axi_wready !== m_wready) fail($sformatf("s_axi_wready is %b, expected %b", s_axi_wready, m_wready));
    if (s_axi_arready !== m_arready) fail($sformatf("s_axi_arready is %b, expected %b", s_axi_arready, m_arready));
    if (s_axi_bvalid !== m_bvalid) fail($sformatf("s_axi_bvalid is %b, expected %b", s_axi_bvalid, m_bvalid));
    if (m_bvalid && s_axi_bresp !== m_bresp) fail($sformatf("s_axi_bresp is %0d, expected %0d", s_axi_bresp, m_bresp));
    if (s_axi_rvalid !== m_rvalid) fail($sformatf("s_axi_rvalid is %b, expected %b", s_axi_rvalid, m_rvalid));
    if (m_rvalid) begin
      value = longint'(s_axi_rdata);
      if (s_axi_rresp !== m_rresp) fail($sformatf("s_axi_rresp is %0d, expected %0d (read of 0x%03h)", s_axi_rresp, m_rresp, s_axi_araddr));
      if (((s_axi_rdata ^ m_rdata) & m_rdata_mask) != 32'd0) begin
        fail($sformatf("s_axi_rdata is 0x%08h, expected 0x%08h under mask 0x%08h", s_axi_rdata, m_rdata, m_rdata_mask));
      end
      if (value < longint'(m_rdata_low) || value > longint'(m_rdata_high)) begin
        fail($sformatf("s_axi_rdata is %0d, expected %0d to %0d", value, m_rdata_low, m_rdata_high));
      end
    end
  endfunction

  // Write channels met waiting on each other, for the coverage check of the channel test
  longint data_waits_on_address = 0;
  longint address_waits_on_data = 0;
  longint data_waits_on_response = 0;
  longint address_waits_on_response = 0;
  longint channels_together = 0;

  function automatic void count_write_waits();
    if (s_axi_wvalid && !s_axi_wready && model.w_held && !model.aw_held) data_waits_on_address++;
    if (s_axi_awvalid && !s_axi_awready && model.aw_held && !model.w_held) address_waits_on_data++;
    if (s_axi_wvalid && !s_axi_wready && model.bvalid && !model.w_held) data_waits_on_response++;
    if (s_axi_awvalid && !s_axi_awready && model.bvalid && !model.aw_held) address_waits_on_response++;
    if (aw_fire && w_fire) channels_together++;
  endfunction

  function automatic void bookkeeping();
    longint latency;
    cmp_fire = cmp_valid && cmp_ready;
    qry_fire = qry_valid && qry_ready;

    // AXI handshakes of the coming clk_cfg edge
    if (!clk_cfg) begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;
      if (b_fire) b_seen = s_axi_bresp;
      if (r_fire) begin
        r_seen = s_axi_rdata;
        r_resp_seen = s_axi_rresp;
        model.observe_read(s_axi_rdata);
        checked_axi++;
      end
      if (b_fire) checked_axi++;
      if (!model.cfg_reset) count_write_waits();
    end

    if (model.core_reset) begin
      cmp_accept_times.delete();
      qry_first_times.delete();
      qry_at_once_flags.delete();
      cmp_hold = 0;
      return;
    end

    // Completion acceptance and write
    if (cmp_fire) begin
      count_record_cases(cmp_data);
      cmp_accept_times.push_back(model.cycle);
      cmp_accepted++;
      if (cmp_first_accept < 0) cmp_first_accept = model.cycle;
      cmp_last_accept = model.cycle;
      cmp_hold = 0;
    end else if (cmp_valid) begin
      cmp_hold++;
      if (cmp_hold >= 4) fail("a record held valid was not accepted within four cycles");
    end
    if (cmp_done) begin
      if (cmp_accept_times.size() == 0) fail("cmp_done with no record accepted");
      latency = model.cycle - cmp_accept_times.pop_front();
      if (latency < 4 || latency > 6) fail($sformatf("completion written %0d cycles after acceptance", latency));
      if (latency > cmp_latency_max) cmp_latency_max = latency;
    end

    // Query acceptance and response
    if (qry_fire) begin
      qry_first_times.push_back(qry_first);
      qry_at_once_flags.push_back(qry_at_once && qry_first == model.cycle);
      if (qry_at_once && qry_first == model.cycle) queries_at_once[model.phase]++;
      else queries_waited++;
      qry_accepted++;
      if (qry_first_accept < 0) qry_first_accept = model.cycle;
      qry_last_accept = model.cycle;
    end
    if (rsp_valid) begin
      if (qry_first_times.size() == 0) fail("rsp_valid with no query accepted");
      latency = model.cycle - qry_first_times.pop_front();
      if (qry_at_once_flags.pop_front()) begin
        if (latency < 5 || latency > 7) fail($sformatf("query answered %0d cycles after it was presented", latency));
        if (expect_qry_latency != 0 && latency != longint'(expect_qry_latency)) begin
          fail($sformatf("query answered after %0d cycles, the read schedule gives %0d", latency, expect_qry_latency));
        end
        if (latency > qry_latency_max) qry_latency_max = latency;
      end
    end
  endfunction

  // Print the ports from +trace_from to +trace_to, to look into a failure
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void trace();
    $display("trace %0d phase %0d reset %b/%b: cmp %b%b%b/%b%b qry %b%b%b/%b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b %08h/%08h", model.cycle, model.phase,
             model.core_reset, model.cfg_reset, cmp_valid, cmp_ready, cmp_done, m_cmp_ready, m_cmp_done, qry_valid, qry_ready, rsp_valid, m_qry_ready,
             m_rsp_valid, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
             s_axi_rvalid, s_axi_rready, s_axi_rdata, m_rdata);
  endfunction

  always @(negedge clk_core) begin
    if (model.cycle >= trace_from && model.cycle <= trace_to) trace();
    if (m_known) compare_outputs();
    bookkeeping();
  end

  // Stimulus plan

  logic [31:0] rate_word [32];
  logic [79:0] group_map [4];
  logic [15:0] group_valid [4];
  logic [255:0] avoid = '0;

  function automatic logic [79:0] map_of(input int station);
    return group_map[station % 4];
  endfunction

  function automatic logic [15:0] valid_of(input int station);
    return group_valid[station % 4];
  endfunction

  // Make entry 0 the slowest and most robust rate, with airtime falling and weight rising along the table
  function automatic void plan_rates();
    int air;
    int weight;
    for (int i = 0; i < 32; i++) begin
      air = 1000 - 30 * i + between(0, 25);
      if (i == 31) air = 0;
      weight = 200 + 120 * i + between(0, 60);
      if (weight > 4095) weight = 4095;
      rate_word[i] = {12'(weight), 10'(air), 10'(random32())};
    end
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 16; i++) group_map[g][5 * i +: 5] = (i == 0) ? 5'd0 : 5'(between(1, 31));
      group_valid[g] = 16'(random32()) | 16'h0001;
    end
    group_valid[3] = 16'hFFFF;
  endfunction

  // Chance of success of a rate index, in percent
  function automatic int quality(input int station, input int slot);
    int index;
    index = int'(map_of(station)[5 * slot +: 5]);
    return 98 - 3 * index + ((station * 7 + slot * 13) % 9);
  endfunction

  function automatic int random_slot(input int station);
    int slot;
    for (int tries = 0; tries < 6; tries++) begin
      slot = below(16);
      if (valid_of(station)[slot]) return slot;
    end
    return slot;
  endfunction

  function automatic logic [71:0] random_record(input int station);
    logic [71:0] record;
    int slot;
    int attempts;
    int successes;
    record = '0;
    record[7:0] = 8'(station);
    slot = random_slot(station);
    for (int e = 0; e < 4; e++) begin
      if (e > 0 && below(4) != 0) slot = random_slot(station);
      attempts = (below(6) == 0) ? 0 : between(1, 63);
      successes = (attempts * quality(station, slot) + below(100)) / 100;
      case (below(16))
        0: successes = attempts + between(1, 9);
        1: successes = attempts;
        2: successes = 0;
        default: ;
      endcase
      if (successes > 63) successes = 63;
      if (attempts == 0) successes = below(64);
      record[8 + 16 * e +: 16] = {6'(successes), 6'(attempts), 4'(slot)};
    end
    return record;
  endfunction

  function automatic logic [9:0] station_airtime(input int station, input logic [3:0] slot);
    return rate_word[map_of(station)[5 * slot +: 5]][19:10];
  endfunction

  function automatic logic [23:0] random_query(input int station);
    int budget;
    int air;
    case (below(4))
      0: budget = below(65536);
      1: budget = below(2500);
      default: begin
        air = int'(station_airtime(station, model.row_mem[station][51:48]));
        budget = 4 * between(1, 8) * air + between(-2, 5);
      end
    endcase
    if (budget < 0) budget = 0;
    if (budget > 65535) budget = 65535;
    return {16'(budget), 8'(station)};
  endfunction

  function automatic int pick_station();
    int station;
    for (int tries = 0; tries < 16; tries++) begin
      station = below(256);
      if (!avoid[station] && model.stat_known[station] && model.row_known[station]) return station;
    end
    for (station = 0; station < 256; station++) begin
      if (!avoid[station] && model.stat_known[station] && model.row_known[station]) return station;
    end
    fail("no initialized station to send traffic to");
    return 0;
  endfunction

  // Completion driver, with planned records at their cycles and background traffic otherwise
  typedef struct packed {
    logic [71:0] record;
    logic [63:0] at;
  } planned_record_t;

  planned_record_t cmp_plan [$];
  logic   cmp_random = 1'b0;
  int     cmp_percent = 100;
  int     ratio_count = 0;
  int     ratio_station [4];
  int     ratio_permille [4][2];

  function automatic logic [71:0] ratio_record();
    logic [71:0] record;
    int which;
    int total;
    int good;
    int shift;
    which = below(ratio_count);
    record = '0;
    record[7:0] = 8'(ratio_station[which]);
    for (int e = 0; e < 2; e++) begin
      total = between(64, 4000);
      good = (total * ratio_permille[which][e] + 500) / 1000;
      shift = 0;
      while ((total >> shift) > 63) shift++;
      record[8 + 16 * e +: 16] = {6'(good >> shift), 6'(total >> shift), 4'(e + 1)};
    end
    return record;
  endfunction

  initial begin : completion_driver
    forever begin
      step();
      if (cmp_valid && cmp_fire) cmp_valid = 1'b0;
      if (!cmp_valid) begin
        if (cmp_plan.size() > 0 && longint'(cmp_plan[0].at) <= now()) begin
          cmp_data = cmp_plan[0].record;
          cmp_valid = 1'b1;
          void'(cmp_plan.pop_front());
        end else if (cmp_random && !model.core_reset && (cmp_plan.size() == 0 || longint'(cmp_plan[0].at) > now() + 8) && below(100) < cmp_percent) begin
          if (ratio_count > 0 && below(2) == 0) begin
            cmp_data = ratio_record();
            cmp_valid = 1'b1;
          end else begin
            cmp_data = random_record(pick_station());
            cmp_valid = 1'b1;
          end
        end
      end
    end
  end

  // Query driver, with planned queries at their cycles and one of several traffic shapes otherwise
  typedef struct packed {
    logic [23:0] query;
    logic [63:0] at;
  } planned_query_t;

  planned_query_t qry_plan [$];
  int     qry_mode = 0;
  int     qry_percent = 50;
  int     qry_slot_phase = 0;
  int     round_robin = 0;
  longint probes_of [16];
  longint queries_of [16];
  longint probe_ahead = 0;
  longint probe_behind = 0;

  function automatic void present_query(input logic [23:0] query);
    qry_data = query;
    qry_valid = 1'b1;
    qry_first = now();
    qry_at_once = m_qry_ready;
  endfunction

  initial begin : query_driver
    int station;
    logic [127:0] row;
    for (int i = 0; i < 16; i++) begin
      probes_of[i] = 0;
      queries_of[i] = 0;
    end
    forever begin
      step();

      // Count probe decisions of the query accepted at the edge just passed
      if (qry_valid && qry_fire) begin
        qry_valid = 1'b0;
        if (qry_mode == 4) begin
          queries_of[qry_data[3:0]]++;
          if (model.qw_probe) probes_of[qry_data[3:0]]++;
        end
        if (model.qw_probe) begin
          row = model.row_mem[qry_data[7:0]];
          if (!model.parity_bad(row)) begin
            if (model.airtime(row, row[115:112]) < model.airtime(row, row[51:48])) probe_ahead++;
            else probe_behind++;
          end
        end
      end
      if (model.phase == 2'd0) qry_slot_phase = below(4);

      if (!qry_valid) begin
        if (qry_plan.size() > 0 && longint'(qry_plan[0].at) <= now()) begin
          present_query(qry_plan[0].query);
          void'(qry_plan.pop_front());
        end else if (qry_mode != 0 && !model.core_reset && (qry_plan.size() == 0 || longint'(qry_plan[0].at) > now() + 8)) begin
          station = -1;
          case (qry_mode)
            1: if (int'(model.phase) == qry_slot_phase) station = pick_station();
            2: if (below(100) < qry_percent) station = pick_station();
            3: station = pick_station();
            4: begin
              station = round_robin;
              round_robin = (round_robin + 1) % 16;
            end
            default: ;
          endcase
          if (station >= 0) present_query(random_query(station));
        end
      end
    end
  end

  // Millisecond tick driver
  int tick_period = 0;

  initial begin : tick_driver
    forever begin
      step();
      ms_tick = 1'b0;
      if (tick_period > 0 && !model.core_reset && rst_core_n && below(tick_period) == 0) ms_tick = 1'b1;
    end
  end

  // AXI4-Lite master

  logic   axi_abort = 1'b0;
  longint last_read_edge = 0;
  logic   edge_was_cfg = 1'b0;

  always @(posedge clk_core) edge_was_cfg <= clk_cfg;

  // Wait for just after a clk_cfg edge unless the last clk_core edge was one
  task automatic cfg_align();
    if (!edge_was_cfg) cfg_step();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response,
                           input int aw_lag = 0, input int w_lag = 0, input int b_lag = 0);
    longint start;
    cfg_align();
    start = now();
    fork
      begin
        repeat (aw_lag) cfg_step();
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        do begin
          cfg_step();
          if (now() - start > 4000) fail("write address never accepted");
        end while (!aw_fire && !axi_abort);
        s_axi_awvalid = 1'b0;
      end
      begin
        repeat (w_lag) cfg_step();
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
        do begin
          cfg_step();
          if (now() - start > 4000) fail("write data never accepted");
        end while (!w_fire && !axi_abort);
        s_axi_wvalid = 1'b0;
      end
    join
    repeat (b_lag) cfg_step();
    s_axi_bready = 1'b1;
    while (!axi_abort) begin
      cfg_step();
      if (b_fire) break;
      if (now() - start > 4000) fail("write response never came");
    end
    s_axi_bready = 1'b0;
    response = axi_abort ? 2'bxx : b_seen;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input int r_lag = 0);
    longint start;
    cfg_align();
    start = now();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      cfg_step();
      if (now() - start > 4000) fail("read address never accepted");
    end while (!ar_fire && !axi_abort);
    last_read_edge = now() - 1;
    s_axi_arvalid = 1'b0;
    repeat (r_lag) cfg_step();
    s_axi_rready = 1'b1;
    while (!axi_abort) begin
      cfg_step();
      if (r_fire) break;
      if (now() - start > 4000) fail("read data never came");
    end
    s_axi_rready = 1'b0;
    data = r_seen;
    response = axi_abort ? 2'bxx : r_resp_seen;
  endtask

  // Writes in a stream, each channel driven on its own. A gap is the count of clk_cfg edges that its channel waits before the write's
  // transfer, counted from the previous transfer on that channel.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  aw_gap;
    logic [7:0]  w_gap;
    logic [7:0]  b_gap;
  } stream_write_t;

  task automatic axi_write_stream(input stream_write_t writes [$], output logic [1:0] responses [$]);
    longint start;
    cfg_align();
    start = now();
    responses.delete();
    fork

      // Address channel
      begin
        foreach (writes[i]) begin
          repeat (int'(writes[i].aw_gap)) cfg_step();
          s_axi_awaddr = writes[i].address;
          s_axi_awvalid = 1'b1;
          do begin
            cfg_step();
            if (now() - start > 8000) fail($sformatf("address of stream write %0d never accepted", i));
          end while (!aw_fire);
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = 12'(random32());
        end
      end

      // Data channel
      begin
        foreach (writes[i]) begin
          repeat (int'(writes[i].w_gap)) cfg_step();
          s_axi_wdata = writes[i].data;
          s_axi_wstrb = writes[i].strobe;
          s_axi_wvalid = 1'b1;
          do begin
            cfg_step();
            if (now() - start > 8000) fail($sformatf("data of stream write %0d never accepted", i));
          end while (!w_fire);
          s_axi_wvalid = 1'b0;
          s_axi_wdata = random32();
          s_axi_wstrb = 4'(random32());
        end
      end

      // Response channel
      begin
        foreach (writes[i]) begin
          s_axi_bready = 1'b0;
          repeat (int'(writes[i].b_gap)) cfg_step();
          s_axi_bready = 1'b1;
          do begin
            cfg_step();
            if (now() - start > 8000) fail($sformatf("response of stream write %0d never came", i));
          end while (!b_fire);
          responses.push_back(b_seen);
        end
        s_axi_bready = 1'b0;
      end
    join
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  // Configuration

  logic [79:0] loaded_map = '0;
  logic [15:0] loaded_valid = '0;

  task automatic load_rate_table();
    for (int i = 0; i < 32; i++) write_reg(RATE + 12'(4 * i), rate_word[i]);
  endtask

  task automatic configure(input int interval, input int weight, input int period, input int limit);
    write_reg(REFRESH_INTERVAL, 32'(interval));
    write_reg(EWMA_WEIGHT, 32'(weight));
    write_reg(SAMPLE_PERIOD, 32'(period));
    write_reg(RETRY_LIMIT, 32'(limit));
  endtask

  // Change the configuration with the core idle, so that no refresh or query sees a mix
  task automatic reconfigure(input int interval, input int weight, input int period, input int limit);
    write_reg(CONTROL, 32'd0);
    step(40);
    configure(interval, weight, period, limit);
    step(32);
    write_reg(CONTROL, 32'd1);
  endtask

  // Give the rate table random airtimes from 1 to bound with the core idle, or the planned ones for a bound of 0. Entry 0
  // takes the airtime first, since every station maps slot 0 to it.
  task automatic load_airtimes(input int bound, input int first);
    logic [31:0] word;
    write_reg(CONTROL, 32'd0);
    step(40);
    for (int i = 0; i < 32; i++) begin
      word = rate_word[i];
      if (bound > 0) word[19:10] = 10'((i == 0) ? first : between(1, bound));
      write_reg(RATE + 12'(4 * i), word);
    end
    step(32);
    write_reg(CONTROL, 32'd1);
  endtask

  task automatic load_map(input logic [79:0] map, input logic [15:0] valid);
    if (map[29:0] != loaded_map[29:0]) write_reg(STA_MAP0, {2'd0, map[29:0]});
    if (map[59:30] != loaded_map[59:30]) write_reg(STA_MAP1, {2'd0, map[59:30]});
    if (map[79:60] != loaded_map[79:60]) write_reg(STA_MAP2, {12'd0, map[79:60]});
    if (valid != loaded_valid) write_reg(STA_VALID, {16'd0, valid});
    loaded_map = map;
    loaded_valid = valid;
  endtask

  // Station commands

  task automatic issue_command(input int station, input logic init, input logic invert0 = 1'b0, input logic invert1 = 1'b0);
    write_reg(STA_CMD, {21'd0, invert1, invert0, init, 8'(station)}, 4'(random32()));
  endtask

  task automatic wait_idle(input int limit = 4000);
    logic [31:0] value;
    longint start;
    start = now();
    do begin
      read_reg(STATUS, value);
      if (now() - start > longint'(limit)) fail("station command still busy");
    end while (value[1]);
  endtask

  // First station of a set that the scan reaches at least lead slots from now
  function automatic int next_in_scan(input logic [255:0] set, input int lead, input int span, input int group);
    int station;
    for (int d = lead; d < lead + span; d++) begin
      station = (int'(model.scan) + d) % 256;
      if (set[station] && (group < 0 || station % 4 == group)) return station;
    end
    return -1;
  endfunction

  // Traffic starts once this many stations are initialized, -1 for none
  int traffic_after = -1;

  task automatic init_stations(input logic [255:0] set);
    logic [255:0] pending;
    int station;
    int group;
    int done;
    pending = set;
    group = -1;
    done = 0;
    while (pending != '0) begin
      station = (group < 0) ? -1 : next_in_scan(pending, 3, 16, group);
      if (station < 0) begin
        station = next_in_scan(pending, 9, 256, -1);
        group = station % 4;
      end
      load_map(map_of(station), valid_of(station));
      issue_command(station, 1'b1);
      wait_idle();
      pending[station] = 1'b0;
      done++;
      if (done == traffic_after) begin
        cmp_random = 1'b1;
        qry_mode = 1;
      end
      if (done % 64 == 0) $display("test %s: %0d stations initialized", test, done);
    end
  endtask

  task automatic init_station(input int station, input logic invert0 = 1'b0, input logic invert1 = 1'b0);
    load_map(map_of(station), valid_of(station));
    issue_command(station, 1'b1, invert0, invert1);
    wait_idle();
  endtask

  logic [31:0] station_data [20];

  task automatic read_station(input int station);
    issue_command(station, 1'b0);
    wait_idle();
    for (int i = 0; i < 20; i++) read_reg(STA_DATA + 12'(4 * i), station_data[i]);
  endtask

  // Read a set of stations in scan order
  task automatic read_stations(input logic [255:0] set);
    logic [255:0] pending;
    int station;
    pending = set;
    while (pending != '0) begin
      station = next_in_scan(pending, 3, 256, -1);
      read_station(station);
      pending[station] = 1'b0;
    end
  endtask

  task automatic read_counters();
    logic [31:0] value;
    read_reg(CMP_COUNT, value);
    read_reg(QRY_COUNT, value);
    read_reg(REFRESH_COUNT, value);
    read_reg(PARITY_COUNT, value);
  endtask

  task automatic traffic_off();
    cmp_random = 1'b0;
    qry_mode = 0;
    while (cmp_valid || qry_valid || cmp_plan.size() > 0 || qry_plan.size() > 0) step();
    step(12);
  endtask

  // First cycle from now, at least two ahead, in a given phase
  function automatic longint cycle_in_phase(input int phase);
    return now() + 2 + longint'((phase - int'(model.phase) - 2) & 3);
  endfunction

  // Hold both resets from time zero, then release them together
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_step(20);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_step(3);
    loaded_map = '0;
    loaded_valid = '0;
  endtask

  task automatic setup(input int interval, input int weight, input int period, input int limit);
    power_up();
    load_rate_table();
    configure(interval, weight, period, limit);
    step(32);
    write_reg(CONTROL, 32'd1);
    init_stations('1);
    step(40);
    read_counters();
    $display("test %s: setup done at cycle %0d", test, now());
  endtask

  function automatic void report(input string part);
    $display("test %s: %s, %0d completions, %0d responses, %0d AXI responses checked", test, part, checked_done, checked_responses, checked_axi);
  endfunction

  // Sustained workload

  task automatic test_workload();
    logic [31:0] refresh_start;
    logic [31:0] refresh_end;
    longint edge_start;
    longint edge_end;
    longint cmp_count;
    longint qry_count;
    real completion_interval;
    real query_interval;
    real refresh_interval;
    cycle_limit = 90000;
    tick_period = 300;
    cmp_percent = 100;
    traffic_after = 16;
    setup(0, 4, 4, 4);
    step(200);
    cmp_accepted = 0;
    qry_accepted = 0;
    cmp_first_accept = -1;
    qry_first_accept = -1;
    cmp_latency_max = 0;
    qry_latency_max = 0;
    read_reg(REFRESH_COUNT, refresh_start);
    edge_start = last_read_edge;
    for (int round = 0; round < 14; round++) begin
      step(2000);
      read_counters();
      if (round % 4 == 3) read_station(pick_station());
      report($sformatf("workload round %0d", round));
    end
    read_reg(REFRESH_COUNT, refresh_end);
    edge_end = last_read_edge;
    cmp_count = cmp_accepted;
    qry_count = qry_accepted;
    completion_interval = real'(cmp_last_accept - cmp_first_accept) / real'(cmp_count - 1);
    query_interval = real'(qry_last_accept - qry_first_accept) / real'(qry_count - 1);
    refresh_interval = real'(edge_end - edge_start) / real'(refresh_end - refresh_start);
    traffic_off();
    tick_period = 0;
    read_counters();
    $display("FIGURE completion_interval %0.3f", completion_interval);
    $display("FIGURE query_interval %0.3f", query_interval);
    $display("FIGURE refresh_interval %0.3f", refresh_interval);
    $display("FIGURE completion_latency %0d", cmp_latency_max);
    $display("FIGURE query_latency %0d", qry_latency_max);
  endtask

  // Completion and refresh hazards

  // Back-to-back records to one station whose writes land from m-14 to m+18 around its next statistics read m
  task automatic plan_burst(input int station, output longint finish);
    longint m;
    longint slot_start;
    m = model.next_decision(8'(station)) + 3;
    for (int i = -4; i <= 4; i++) begin
      slot_start = m - 5 + 4 * i;
      cmp_plan.push_back('{record: random_record(station), at: 64'(slot_start + between(0, 3))});
    end
    finish = m + 36;
  endtask

  // Give a record at least one used entry, so that its write changes the row
  function automatic logic [71:0] used_record(input int station);
    logic [71:0] record;
    record = random_record(station);
    if (record[12 +: 6] == 6'd0 && record[28 +: 6] == 6'd0 && record[44 +: 6] == 6'd0 && record[60 +: 6] == 6'd0) record[12 +: 6] = 6'd1;
    return record;
  endfunction

  // Back-to-back records to one station presented from m+offset-16 to m+offset+16 around its next statistics read m
  task automatic plan_offset_burst(input int station, input int offset, output longint m, output longint finish);
    m = model.next_decision(8'(station)) + 3;
    for (int i = -4; i <= 4; i++) begin
      cmp_plan.push_back('{record: used_record(station), at: 64'(m + offset + 4 * i)});
    end
    finish = m + offset + 40;
  endtask

  // Count the records of a read burst's station written at m-2, the last write before the read, and at m+2, the first after
  int     read_burst_station = -1;
  longint read_burst_m = 0;
  int     read_writes_before = 0;
  int     read_writes_after = 0;

  always @(negedge clk_core) begin
    if (cmp_done && read_burst_station >= 0 && cmp_done_station == 8'(read_burst_station)) begin
      if (now() == read_burst_m - 2) read_writes_before++;
      if (now() == read_burst_m + 2) read_writes_after++;
    end
  end

  task automatic test_hazards();
    longint finish;
    int station;
    logic [255:0] touched;
    logic [71:0] record;
    int value;
    int attempts;
    int halving_steps [6];
    cycle_limit = 110000;
    halving_steps = '{252, 252, 252, 244, 23, 1};
    setup(0, 8, 4, 4);

    // Stations that carry scaled aggregates of known ratios
    ratio_count = 4;
    for (int i = 0; i < 4; i++) begin
      ratio_station[i] = 200 + i;
      avoid[200 + i] = 1'b1;
      ratio_permille[i][0] = between(50, 950);
      ratio_permille[i][1] = between(50, 950);
    end
    ratio_permille[0][0] = 1000;
    ratio_permille[1][1] = 0;
    cmp_random = 1'b1;
    cmp_percent = 40;
    tick_period = 250;
    qry_mode = 2;
    qry_percent = 30;
    touched = '0;

    // Bursts around refreshes
    for (int burst = 0; burst < 24; burst++) begin
      station = (int'(model.scan) + 14) % 256;
      while (avoid[station]) station = (station + 1) % 256;
      plan_burst(station, finish);
      touched[station] = 1'b1;
      while (now() < finish) step();
    end
    report("bursts around refreshes");

    // Bursts around init commands
    for (int burst = 0; burst < 8; burst++) begin
      station = (int'(model.scan) + 26) % 256;
      while (avoid[station]) station = (station + 1) % 256;
      load_map(map_of(station + 1), valid_of(station + 1));
      issue_command(station, 1'b1);
      if (!model.command_pending() || model.next_decision(8'(station)) < now() + 24) fail("init command missed its slot");
      plan_burst(station, finish);
      touched[station] = 1'b1;
      while (now() < finish) step();
      wait_idle();
    end
    report("bursts around init commands");

    // Bursts around read commands, one for each cycle from m-13 to m+2, with a record presented in that cycle and others
    // every four cycles on both sides. STA_DATA must hold the row as read at m, so the record written at m-2 is in it and
    // the one written at m+2 is not. The read does not take the refresh's place, so the station is read again at its next
    // visit, where the row shows what that refresh wrote.
    for (int offset = -13; offset <= 2; offset++) begin
      station = (int'(model.scan) + 16) % 256;
      while (avoid[station]) station = (station + 1) % 256;
      issue_command(station, 1'b0);
      if (!model.command_pending() || model.next_decision(8'(station)) < now() + 32) fail("read command missed its slot");
      read_writes_before = 0;
      read_writes_after = 0;
      plan_offset_burst(station, offset, read_burst_m, finish);
      read_burst_station = station;
      $display("test %s: read of station %0d with m at cycle %0d, a record presented at %s", test, station, read_burst_m,
               (offset < 0) ? $sformatf("m%0d", offset) : $sformatf("m+%0d", offset));
      while (now() < finish) step();
      wait_idle();
      read_burst_station = -1;
      if (read_writes_before != 1 || read_writes_after != 1) begin
        fail($sformatf("read burst of station %0d wrote %0d records at m-2 and %0d at m+2, expected one each", station, read_writes_before, read_writes_after));
      end
      for (int i = 0; i < 20; i++) read_reg(STA_DATA + 12'(4 * i), station_data[i]);
      read_counters();
      read_station(station);
    end
    report("bursts around read commands, each station read again at its next visit");

    read_stations(touched);
    report("rows of the burst stations read back");

    // Halving at the count bound, with refreshes held off
    cmp_random = 1'b0;
    qry_mode = 0;
    tick_period = 0;
    traffic_off();
    reconfigure(1000, 8, 4, 4);
    station = 77;
    avoid[station] = 1'b1;
    init_station(station);
    for (int i = 0; i < 6; i++) begin
      record = '0;
      record[7:0] = 8'(station);
      value = halving_steps[i];
      for (int e = 0; e < 4 && value > 0; e++) begin
        attempts = (value > 63) ? 63 : value;
        value -= attempts;
        record[8 + 16 * e +: 16] = {6'(attempts / 2), 6'(attempts), 4'd3};
      end
      cmp_plan.push_back('{record: record, at: 64'(now() + 1)});
      step(12);
      if (i == 4) begin
        read_station(station);
        if (station_data[3][21:12] != 10'd1023) fail($sformatf("slot 3 holds %0d attempts, expected 1023", station_data[3][21:12]));
      end
    end
    read_station(station);
    if (station_data[3][21:12] != 10'd512) fail($sformatf("slot 3 holds %0d attempts after halving, expected 512", station_data[3][21:12]));
    report("halving at 1023");
    reconfigure(0, 8, 4, 4);

    // Send scaled aggregates. The probability must follow the true ratio within 3%, the error that the MAC's shift can add.
    cmp_random = 1'b1;
    cmp_percent = 100;
    step(9000);
    for (int i = 0; i < 4; i++) begin
      read_station(ratio_station[i]);
      for (int e = 0; e < 2; e++) begin
        value = int'(station_data[e + 1][11:0]) - (ratio_permille[i][e] * 4096 + 500) / 1000;
        if (value < -123 || value > 123) begin
          fail($sformatf("station %0d slot %0d has probability %0d for a ratio of %0d/1000", ratio_station[i], e + 1, station_data[e + 1][11:0], ratio_permille[i][e]));
        end
      end
    end
    report("scaled aggregates");
    traffic_off();
    read_counters();

    // Every record case and forwarding case was met, in both models
    $display("test %s: entries with successes above attempts %0d, equal %0d, zero %0d, entries sharing a slot %0d", test,
             records_over, records_equal, records_zero, records_shared_slot);
    if (records_over == 0 || records_equal == 0 || records_zero == 0 || records_shared_slot == 0) fail("a record case was never sent");
    $display("test %s: W = %0d snoops at m+2 %0d, m+6 %0d, m+10 %0d, bypasses %0d (refresh); %0d, %0d, %0d, %0d (init)", test, W,
             model.snoop_hits[0][2], model.snoop_hits[0][6], model.snoop_hits[0][10], model.bypass_hits[0],
             model.snoop_hits[1][2], model.snoop_hits[1][6], model.snoop_hits[1][10], model.bypass_hits[1]);
    $display("test %s: W = 9 model snoops at m+2 %0d, m+6 %0d, bypasses %0d (refresh); %0d, %0d, %0d (init)", test,
             shadow.snoop_hits[0][2], shadow.snoop_hits[0][6], shadow.bypass_hits[0], shadow.snoop_hits[1][2], shadow.snoop_hits[1][6], shadow.bypass_hits[1]);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 2; offset < W; offset += 4) begin
        if (model.snoop_hits[kind][offset] == 0) fail($sformatf("no completion was snooped at m+%0d", offset));
      end
      if (model.bypass_hits[kind] == 0) fail("no completion took the bypass");
      if (shadow.snoop_hits[kind][2] == 0 || shadow.snoop_hits[kind][6] == 0 || shadow.bypass_hits[kind] == 0) begin
        fail("a snoop or bypass case of the W = 9 model was never hit");
      end
    end
  endtask

  // Query timing, probes and retry counts

  // Give a record a used entry on a chosen slot
  function automatic logic [71:0] slot_record(input int station, input int slot);
    logic [71:0] record;
    record = random_record(station);
    record[8 +: 4] = 4'(slot);
    if (record[12 +: 6] == 6'd0) record[12 +: 6] = 6'(between(1, 63));
    return record;
  endfunction

  task automatic test_queries();
    longint start;
    int station;
    int air;
    logic [127:0] row;
    int periods [4];
    int bounds [4];
    int limit;
    int budget;
    int loads;
    int candidate;
    int single_station [4];
    int single_slot [4];
    logic [15:0] mask;
    logic [255:0] pending;
    logic [3:0] ranked [4];
    int index;
    cycle_limit = 80000;
    setup(0, 4, 2, 4);
    cmp_random = 1'b1;
    tick_period = 300;
    step(3200);

    // Queries presented in each phase of an idle block
    traffic_off();
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < 4; k++) begin
        expect_qry_latency = (phase == 0) ? 7 : (phase == 1) ? 6 : 5;
        qry_plan.push_back('{query: random_query(pick_station()), at: 64'(cycle_in_phase(phase))});
        step(12);
        expect_qry_latency = 0;
      end
    end
    report("queries in each phase, idle");

    // Queries under load, back to back and at random
    cmp_random = 1'b1;
    qry_mode = 3;
    step(1500);
    qry_mode = 2;
    qry_percent = 40;
    step(1500);
    $display("test %s: queries taken at once in phase 0 to 3: %0d %0d %0d %0d, after waiting: %0d", test,
             queries_at_once[0], queries_at_once[1], queries_at_once[2], queries_at_once[3], queries_waited);
    if (queries_at_once[0] == 0 || queries_at_once[1] == 0 || queries_at_once[2] == 0 || queries_at_once[3] == 0 || queries_waited == 0) begin
      fail("queries were not taken in every phase, or none had to wait");
    end
    report("queries under load");

    // A record held valid from each phase
    traffic_off();
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < 3; k++) begin
        start = cycle_in_phase(phase);
        cmp_plan.push_back('{record: random_record(pick_station()), at: 64'(start)});
        while (now() <= start + 8) step();
        if (cmp_last_accept != start + ((phase == 0) ? 1 : 0)) fail($sformatf("a record presented in phase %0d was accepted after %0d cycles", phase, cmp_last_accept - start));
      end
    end
    cmp_accepted = 0;
    cmp_random = 1'b1;
    cmp_percent = 100;
    step(64);
    cmp_random = 1'b0;
    step(8);
    if (cmp_accepted < 15 || cmp_accepted > 17) fail($sformatf("%0d records accepted in 64 cycles of a held stream", cmp_accepted));
    report("records held through every phase");

    // Every retry limit, with budgets at the edges of each count
    for (int limit = 0; limit < 8; limit++) begin
      write_reg(RETRY_LIMIT, 32'(limit));
      step(40);
      for (int k = 0; k < 12; k++) begin
        station = pick_station();
        row = model.row_mem[station];
        air = int'(model.airtime(row, (k % 3 == 0) ? row[59:56] : row[51:48]));
        for (int n = 1; n <= 8; n++) begin
          qry_plan.push_back('{query: {16'(4 * n * air - 1), 8'(station)}, at: 64'(now() + 2 * n)});
          step(2);
        end
        qry_plan.push_back('{query: {16'(4 * (k % 8 + 1) * air), 8'(station)}, at: 64'(now())});
        qry_plan.push_back('{query: {16'(4 * (k % 8 + 1) * air + 3), 8'(station)}, at: 64'(now() + 2)});
        qry_plan.push_back('{query: {16'(4 * (k % 8 + 1) * air + 4), 8'(station)}, at: 64'(now() + 4)});
        qry_plan.push_back('{query: {(k % 2 == 0) ? 16'hFFFF : 16'h0000, 8'(station)}, at: 64'(now() + 6)});
        step(16);
      end
    end
    write_reg(RETRY_LIMIT, 32'd4);
    report("retry limits and budget edges");

    // Small airtimes, with quarter budgets one below and at each multiple of an entry's airtime, until every bit of every
    // product has decided a retry count in each entry. Probing is off, so that all four entries take the retry rule.
    write_reg(SAMPLE_PERIOD, 32'd0);
    bounds = '{63, 15, 1023, 255};
    loads = 0;
    $display("test %s: %0d product bits of the retry rule left before the airtime sweep", test, retry_bits_left());
    while (!retry_bits_covered() && loads < 48) begin
      load_airtimes(bounds[loads % 4], richest_airtime(3, bounds[loads % 4]));
      limit = (loads % 2 == 0) ? 7 : between(0, 6);
      write_reg(RETRY_LIMIT, 32'(limit));
      step(40);
      for (int k = 0; k < 8; k++) begin
        station = pick_station();
        for (int tries = 0; tries < 8; tries++) begin
          candidate = pick_station();
          if (retry_gain(k % 4, entry_airtime(candidate, k % 4)) > retry_gain(k % 4, entry_airtime(station, k % 4))) station = candidate;
        end
        air = entry_airtime(station, k % 4);
        for (int n = 1; n <= 7; n++) begin
          for (int side = -1; side <= 0; side++) begin
            budget = 4 * (n * air + side) + below(4);
            if (budget < 0) budget = 0;
            if (budget > 65535) budget = 65535;
            qry_plan.push_back('{query: {16'(budget), 8'(station)}, at: 64'(now())});
            step(2);
          end
        end
      end
      traffic_off();
      loads++;
      $display("test %s: airtimes up to %0d at RETRY_LIMIT %0d, %0d product bits left", test, bounds[(loads - 1) % 4], limit, retry_bits_left());
    end
    if (!retry_bits_covered()) fail($sformatf("%0d product bits never decided a retry count", retry_bits_left()));
    load_airtimes(0, 0);
    write_reg(RETRY_LIMIT, 32'd4);
    write_reg(SAMPLE_PERIOD, 32'd2);
    report($sformatf("every product bit of the retry rule, in %0d rate tables", loads));

    // Probe insertion at several sample periods
    periods = '{1, 0, 3, 2};
    cmp_random = 1'b1;
    cmp_percent = 60;
    for (int i = 0; i < 4; i++) begin
      qry_mode = 0;
      step(12);
      write_reg(SAMPLE_PERIOD, 32'(periods[i]));
      step(40);
      qry_mode = 3;
      step(1200);
    end
    traffic_off();
    $display("test %s: probes placed ahead of best %0d, behind best %0d", test, probe_ahead, probe_behind);
    if (probe_ahead == 0 || probe_behind == 0) fail("probe insertion was not seen on both sides of best");
    report("probe insertion");

    // Stations with one valid slot: slot 0, slot 15 and two between. +extra_valid_slot adds a second valid slot to each
    // mask, so that the ranking check below must fail.
    single_slot[0] = 0;
    single_slot[1] = 15;
    single_slot[2] = between(1, 7);
    single_slot[3] = between(8, 14);
    write_reg(SAMPLE_PERIOD, 32'd1);
    step(40);
    pending = '0;
    for (int i = 0; i < 4; i++) begin
      mask = 16'd1 << single_slot[i];
      if ($test$plusargs("extra_valid_slot")) mask = mask | (16'd1 << ((single_slot[i] + 5) % 16));
      station = (int'(model.scan) + 16) % 256;
      while (pending[station]) station = (station + 1) % 256;
      load_map(map_of(station), mask);
      issue_command(station, 1'b1);
      wait_idle();
      single_station[i] = station;
      pending[station] = 1'b1;
      $display("test %s: station %0d initialized with valid mask 0x%04h", test, station, mask);
    end

    // Send records and queries through two scans, so that every station is refreshed and ranked twice
    cmp_random = 1'b1;
    cmp_percent = 30;
    for (int k = 0; k < 300; k++) begin
      qry_plan.push_back('{query: random_query(single_station[k % 4]), at: 64'(now())});
      if (k % 8 == 0) begin
        index = (k / 8) % 4;
        cmp_plan.push_back('{record: slot_record(single_station[index], single_slot[index]), at: 64'(now())});
      end
      step(8);
    end
    traffic_off();
    report("queries to stations with one valid slot");

    // Read the ranking back in scan order: best, second, reliable and the probe slot must all name the valid slot
    while (pending != '0) begin
      station = next_in_scan(pending, 3, 256, -1);
      read_station(station);
      pending[station] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (single_station[i] == station) index = i;
      end
      ranked = '{station_data[17][19:16], station_data[17][23:20], station_data[17][27:24], station_data[19][19:16]};
      $display("test %s: station %0d ranks best %0d, second %0d, reliable %0d, probe %0d", test, station, ranked[0], ranked[1], ranked[2], ranked[3]);
      foreach (ranked[j]) begin
        if (int'(ranked[j]) != single_slot[index]) begin
          fail($sformatf("station %0d with slot %0d alone valid ranks best %0d, second %0d, reliable %0d, probe %0d", station, single_slot[index],
                         ranked[0], ranked[1], ranked[2], ranked[3]));
          break;
        end
      end
    end
    $display("test %s: responses checked from rows with one valid slot: %0d probe queries, %0d others", test, single_slot_probes, single_slot_plain);
    if (single_slot_probes == 0 || single_slot_plain == 0) fail("no probe query, or no other query, was answered from a row with one valid slot");
    report("stations with one valid slot");
    read_counters();
  endtask

  // Round-robin probing of 16 stations

  task automatic test_sampling();
    cycle_limit = 60000;
    setup(0, 4, 4, 4);
    cmp_random = 1'b1;
    cmp_percent = 70;
    tick_period = 300;
    qry_mode = 4;
    while (queries_of[15] < 256) step();
    traffic_off();

    // Every response already checks the probe rule. Here each station must be probed at between half and twice the nominal 1 in 16.
    for (int i = 0; i < 16; i++) begin
      $display("test %s: station %0d probed %0d times in %0d queries", test, i, probes_of[i], queries_of[i]);
      if (probes_of[i] * 32 < queries_of[i] || probes_of[i] * 8 > queries_of[i]) fail($sformatf("station %0d probed %0d times in %0d queries", i, probes_of[i], queries_of[i]));
    end
    report("round-robin probing");
    read_counters();
  endtask

  // Resets

  // Cycle in which the core leaves reset for a release in the current cycle
  function automatic longint core_release_first_cycle();
    return now() + 2;
  endfunction

  task automatic first_cycle_access_core(input longint first);
    logic [31:0] value;
    cmp_plan.push_front('{record: random_record(pick_station()), at: 64'(first)});
    qry_plan.push_front('{query: random_query(pick_station()), at: 64'(first)});
    while (now() < first - 1) step();
    read_reg(CMP_COUNT, value);
  endtask

  task automatic core_reset_run(input int length, input bit release_on_cfg_edge);
    longint first;
    rst_core_n = 1'b0;
    step(length);
    while ((clk_cfg == 1'b1) != release_on_cfg_edge) step();
    rst_core_n = 1'b1;
    first = core_release_first_cycle();
    first_cycle_access_core(first);
  endtask

  task automatic restore_configuration(input int interval, input int weight, input int period, input int limit);
    loaded_map = '0;
    loaded_valid = '0;
    load_rate_table();
    configure(interval, weight, period, limit);
    step(32);
    write_reg(CONTROL, 32'd1);
  endtask

  task automatic cfg_reset_run(input int length);
    logic [31:0] value;
    cfg_align();
    rst_cfg_n = 1'b0;
    cfg_step(length);
    rst_cfg_n = 1'b1;
    while (model.cfg_reset) cfg_step();
    read_reg(ID, value);
  endtask

  task automatic test_resets();
    int length;
    cycle_limit = 70000;
    setup(0, 4, 4, 4);
    cmp_random = 1'b1;
    qry_mode = 2;
    qry_percent = 60;
    tick_period = 200;

    // Core reset alone in mid-traffic, released on both edge parities
    for (int i = 0; i < 4; i++) begin
      step(between(300, 900));
      length = between(8, 24);
      core_reset_run(length, i % 2 == 0);
      step(between(200, 600));
      read_counters();
      report($sformatf("core reset of %0d cycles", length));
    end

    // clk_cfg reset alone in mid-traffic
    qry_mode = 3;
    for (int i = 0; i < 3; i++) begin
      step(between(300, 900));
      length = between(16, 24);
      cfg_reset_run(length);
      restore_configuration(0, 4, 4, 4);
      step(between(200, 600));
      read_counters();
      report($sformatf("clk_cfg reset of %0d cycles", length));
    end

    // Both resets at their minimum length, alone and together, in each release order and parity
    qry_mode = 2;
    for (int kind = 0; kind < 8; kind++) begin
      step(between(150, 400));
      cfg_align();
      if (kind % 2 == 1) step();
      case (kind)
        0, 1: core_reset_run(8, kind == 0);
        2, 3: begin
          cfg_reset_run(16);
          restore_configuration(0, 4, 4, 4);
        end
        default: begin
          fork
            begin
              if (kind >= 6) core_reset_run(32 + (kind - 6), 1'b0);
              else core_reset_run(8, kind == 4);
            end
            begin
              rst_cfg_n = 1'b0;
              cfg_step(16);
              rst_cfg_n = 1'b1;
            end
          join
          while (model.cfg_reset) cfg_step();
          restore_configuration(0, 4, 4, 4);
        end
      endcase
      step(between(200, 500));
      read_counters();
      report($sformatf("minimum-length reset case %0d", kind));
    end
    traffic_off();
    read_counters();
  endtask

  // A reset in each cycle of a station-command handshake

  task automatic test_command_resets();
    int station;
    int group;
    longint write_edge;
    logic [255:0] verify;
    logic [255:0] unknown;
    logic op;
    int state;
    longint states_hit [2][5];
    longint op_states_hit [2][2][5];
    cycle_limit = 140000;
    setup(0, 4, 4, 4);
    verify = '0;
    for (int domain = 0; domain < 2; domain++) begin
      for (int k = 0; k < 5; k++) begin
        states_hit[domain][k] = 0;
        op_states_hit[domain][0][k] = 0;
        op_states_hit[domain][1][k] = 0;
      end
      for (int offset = 0; offset < 56; offset++) begin
        for (int pass = 0; pass < 2; pass++) begin

          // Load another group's map first, so that the command reaches its station in the next slots
          op = (pass == 1);
          group = offset % 4;
          if (op) load_map(group_map[group], group_valid[group]);
          station = (int'(model.scan) + 3) % 256;
          if (station % 4 == group) station = (station + 1) % 256;
          verify[station] = 1'b1;
          $display("test %s: %s reset %0d cycles after the write of %s command to station %0d", test, (domain == 0) ? "core" : "clk_cfg",
                   offset, op ? "an init" : "a read", station);
          fork
            begin
              issue_command(station, op);
            end
            begin
              do cfg_step(); while (!(aw_fire && w_fire));
              write_edge = now() + 1;
              while (now() < write_edge + longint'(offset)) step();
              state = int'(model.command_state);
              states_hit[domain][state]++;
              op_states_hit[domain][op][state]++;
              if (domain == 0) begin
                rst_core_n = 1'b0;
                step(8);
                rst_core_n = 1'b1;
              end else begin
                axi_abort = 1'b1;
                cfg_align();
                rst_cfg_n = 1'b0;
                cfg_step(16);
                rst_cfg_n = 1'b1;
              end
            end
          join
          axi_abort = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          while (model.core_reset || model.cfg_reset) step();
          if (domain == 1) begin
            loaded_map = '0;
            loaded_valid = '0;
            configure(0, 4, 4, 4);
            step(32);
            write_reg(CONTROL, 32'd1);
          end
          wait_idle();
        end
      end
      $display("test %s: resets met the command waiting %0d, running %0d, done %0d times, and the block idle %0d times", test,
               states_hit[domain][1], states_hit[domain][2], states_hit[domain][3], states_hit[domain][0]);
      if (states_hit[domain][1] == 0 || states_hit[domain][2] == 0 || states_hit[domain][3] == 0 || states_hit[domain][0] == 0) begin
        fail("the resets did not meet every stage of a command");
      end

      // Both operations met every stage
      for (int kind = 0; kind < 2; kind++) begin
        $display("test %s: %s commands met waiting %0d, running %0d, done %0d times, and the block idle %0d times", test, (kind == 1) ? "init" : "read",
                 op_states_hit[domain][kind][1], op_states_hit[domain][kind][2], op_states_hit[domain][kind][3], op_states_hit[domain][kind][0]);
        if (op_states_hit[domain][kind][1] == 0 || op_states_hit[domain][kind][2] == 0 || op_states_hit[domain][kind][3] == 0 || op_states_hit[domain][kind][0] == 0) begin
          fail($sformatf("the resets did not meet every stage of %s command", (kind == 1) ? "an init" : "a read"));
        end
      end
      report(domain == 0 ? "core reset in each cycle of a command" : "clk_cfg reset in each cycle of a command");
    end

    // Restore the rate table with the core idle, then check every commanded station
    write_reg(CONTROL, 32'd0);
    step(40);
    load_rate_table();
    step(32);
    write_reg(CONTROL, 32'd1);
    unknown = '0;
    for (int s = 0; s < 256; s++) begin
      if (!model.row_known[s] || !model.stat_known[s]) unknown[s] = 1'b1;
    end
    init_stations(unknown);
    read_stations(verify);
    report("commanded stations read back");
    read_counters();
  endtask

  // Registers and the AXI4-Lite slave

  // Register value after a write with byte strobes
  function automatic logic [31:0] with_strobe(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] address;
    logic [11:0] rw [$];
    logic [31:0] image [32];
    stream_write_t writes [$];
    stream_write_t write;
    logic [1:0] responses [$];
    logic [1:0] expected [$];
    logic [31:0] touched;
    int count;
    int entry;
    cycle_limit = 60000;
    power_up();

    // Reset values of every register
    for (int a = 0; a < 'h180; a += 4) read_reg(12'(a), value);
    report("reset values");

    // Addresses outside the map, and low address bits ignored
    for (int a = 0; a < 'h200; a += 4) begin
      if ((a >= 'h00C && a < 'h010) || (a >= 'h030 && a < 'h040) || (a >= 'h044 && a < 'h050) || (a >= 'h060 && a < 'h080) ||
          (a >= 'h0D0 && a < 'h100) || a >= 'h180) begin
        axi_write(12'(a), random32(), 4'hF, response);
        read_reg(12'(a), value);
      end
    end
    for (int k = 0; k < 16; k++) begin
      axi_write(12'(between('h200, 'hFFF)), random32(), 4'(random32()), response);
      read_reg(12'(between('h200, 'hFFF)), value);
      read_reg(12'(4 * between(0, 'h5F) + between(1, 3)), value);
    end
    report("addresses outside the map");

    // Read-write registers with random data and strobes, read-only registers ignore writes
    rw = '{REFRESH_INTERVAL, EWMA_WEIGHT, SAMPLE_PERIOD, RETRY_LIMIT, STA_MAP0, STA_MAP1, STA_MAP2, STA_VALID};
    for (int i = 0; i < 32; i++) rw.push_back(RATE + 12'(4 * i));
    for (int pass = 0; pass < 4; pass++) begin
      foreach (rw[i]) begin
        case (pass)
          0: write_reg(rw[i], 32'hFFFF_FFFF);
          1: write_reg(rw[i], 32'h0000_0000);
          default: write_reg(rw[i], random32(), 4'(random32()));
        endcase
        read_reg(rw[i], value);
      end
    end
    for (int v = 0; v < 32; v++) begin
      write_reg(EWMA_WEIGHT, 32'(v));
      read_reg(EWMA_WEIGHT, value);
      if (v < 8) begin
        write_reg(RETRY_LIMIT, 32'(v));
        read_reg(RETRY_LIMIT, value);
      end
    end
    rw = '{ID, STATUS, CMP_COUNT, QRY_COUNT, REFRESH_COUNT, PARITY_COUNT};
    foreach (rw[i]) begin
      write_reg(rw[i], random32());
      read_reg(rw[i], value);
    end
    write_reg(STA_DATA + 12'(4 * between(0, 19)), random32());
    read_reg(STA_DATA, value);
    report("register access types and strobes");

    // A command waits while ENABLE is 0, and station registers refuse writes while it is busy
    issue_command(5, 1'b0);
    for (int i = 0; i < 4; i++) begin
      write_reg(STA_MAP0 + 12'(4 * i), random32());
      read_reg(STA_MAP0 + 12'(4 * i), value);
    end
    issue_command(6, 1'b1);
    read_reg(STA_CMD, value);
    read_reg(STATUS, value);
    step(1100);
    read_reg(STATUS, value);
    write_reg(CONTROL, 32'd1);
    wait_idle();
    report("busy refusals");

    // Core-side registers refuse access while the core is in reset
    rst_core_n = 1'b0;
    step(4);
    for (int i = 0; i < 4; i++) read_reg(CMP_COUNT + 12'(4 * i), value);
    read_reg(STA_DATA, value);
    read_reg(STA_DATA + 12'h4C, value);
    read_reg(STATUS, value);
    issue_command(9, 1'b0);
    read_reg(STA_CMD, value);
    write_reg(REFRESH_INTERVAL, 32'd7);
    cfg_align();
    rst_core_n = 1'b1;
    read_reg(CMP_COUNT, value);
    read_reg(STATUS, value);
    read_reg(CMP_COUNT, value);
    report("SLVERR while the core is in reset");

    // A write and a read of one register in the same cycles
    for (int lag = 0; lag < 6; lag++) begin
      for (int k = 0; k < 3; k++) begin
        address = (k == 0) ? REFRESH_INTERVAL : (k == 1) ? RATE + 12'(4 * between(0, 31)) : SAMPLE_PERIOD;
        fork
          begin
            cfg_align();
            axi_write(address, random32(), 4'hF, response, between(0, 2), between(0, 2), between(0, 2));
          end
          begin
            cfg_align();
            cfg_step(lag);
            axi_read(address, value, response, between(0, 2));
          end
        join
      end
    end
    report("write and read of one register together");
    write_reg(CONTROL, 32'd0);
    step(40);

    // Write streams in five orders: data ahead of its address, address ahead of its data, both together, both held behind a
    // response that waits for bready, and random gaps. Each stream ends with a read-back of the entries that it wrote.
    for (int i = 0; i < 32; i++) begin
      image[i] = random32();
      write_reg(RATE + 12'(4 * i), image[i]);
    end
    for (int round = 0; round < 40; round++) begin
      writes.delete();
      expected.delete();
      touched = '0;
      count = between(2, 5);
      for (int i = 0; i < count; i++) begin
        entry = below(32);
        write.address = RATE + 12'(4 * entry);
        write.data = random32();
        write.strobe = (below(3) == 0) ? 4'(random32()) : 4'hF;
        write.aw_gap = 8'd0;
        write.w_gap = 8'd0;
        write.b_gap = 8'd0;
        case (round % 5)
          0: write.aw_gap = 8'(between(1, 4));
          1: write.w_gap = 8'(between(1, 4));
          3: write.b_gap = 8'(between(1, 6));
          4: begin
            write.aw_gap = 8'(below(4));
            write.w_gap = 8'(below(4));
            write.b_gap = 8'(below(4));
          end
          default: ;
        endcase

        // Send one write in eight outside the map, for a DECERR among the responses
        if (below(8) == 0) begin
          write.address = 12'(between('h200, 'hFFF));
          expected.push_back(2'b11);
        end else begin
          image[entry] = with_strobe(image[entry], write.data, write.strobe);
          touched[entry] = 1'b1;
          expected.push_back(2'b00);
        end
        writes.push_back(write);
      end
      axi_write_stream(writes, responses);
      if (responses.size() != writes.size()) fail($sformatf("%0d write responses for a stream of %0d writes", responses.size(), writes.size()));
      foreach (responses[i]) begin
        if (responses[i] !== expected[i]) fail($sformatf("write %0d of a stream answered %0d, expected %0d", i, responses[i], expected[i]));
      end
      for (int i = 0; i < 32; i++) begin
        if (touched[i]) begin
          read_reg(RATE + 12'(4 * i), value);
          if (value !== image[i]) fail($sformatf("RATE%0d reads 0x%08h after a write stream, expected 0x%08h", i, value, image[i]));
        end
      end
    end
    $display("test %s: data waited on its address %0d times, address on its data %0d, data on a response %0d, address on a response %0d, both taken together %0d",
             test, data_waits_on_address, address_waits_on_data, data_waits_on_response, address_waits_on_response, channels_together);
    if (data_waits_on_address == 0 || address_waits_on_data == 0 || data_waits_on_response == 0 || address_waits_on_response == 0 || channels_together == 0) begin
      fail("a write channel order was never met");
    end
    report("write channels out of step");
    read_counters();
  endtask

  // ENABLE and parity

  task automatic test_enable_parity();
    logic [31:0] value;
    int bad [3];
    cycle_limit = 70000;
    setup(0, 4, 4, 4);
    cmp_random = 1'b1;
    qry_mode = 3;
    tick_period = 300;
    step(800);

    // ENABLE 0 holds queries, refreshes and commands while completions go on
    write_reg(CONTROL, 32'd0);
    issue_command(77, 1'b0);
    for (int i = 0; i < 6; i++) begin
      step(250);
      read_reg(STATUS, value);
      read_reg(REFRESH_COUNT, value);
    end
    write_reg(CONTROL, 32'd1);
    wait_idle();
    for (int i = 0; i < 20; i++) read_reg(STA_DATA + 12'(4 * i), value);
    report("ENABLE 0 held queries and commands");

    // Parity errors injected by init, then repaired by a clean init
    bad = '{30, 31, 32};
    init_station(bad[0], 1'b1, 1'b0);
    init_station(bad[1], 1'b0, 1'b1);
    init_station(bad[2], 1'b1, 1'b1);
    for (int k = 0; k < 40; k++) begin
      qry_plan.push_back('{query: random_query(bad[k % 3]), at: 64'(now() + 20 + 12 * k)});
      cmp_plan.push_back('{record: random_record(bad[k % 3]), at: 64'(now() + 22 + 12 * k)});
    end
    step(2300);
    read_counters();
    read_station(bad[0]);
    read_station(bad[2]);
    step(40);
    read_counters();
    report("parity errors");
    for (int i = 0; i < 3; i++) init_station(bad[i]);
    for (int k = 0; k < 30; k++) qry_plan.push_back('{query: random_query(bad[k % 3]), at: 64'(now() + 20 + 12 * k)});
    step(1200);
    traffic_off();
    read_counters();
    report("parity repaired");
  endtask

  // Run selection

  initial begin : main
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_fails=%d", max_fails)) max_fails = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = (trace_from < 0) ? -1 : trace_from + 40;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 32'd0) random_state = 32'd1;
    plan_rates();
    $display("test %s: seed %0d, clk_core period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "hazards": test_hazards();
      "queries": test_queries();
      "sampling": test_sampling();
      "resets": test_resets();
      "command_resets": test_command_resets();
      "registers": test_registers();
      "enable_parity": test_enable_parity();
      default: fail($sformatf("no test named %s", test));
    endcase
    step(20);
    $display("test %s: finished at cycle %0d, %0d completions, %0d responses, %0d AXI responses checked", test, now(), checked_done, checked_responses, checked_axi);
    if (failures > 0) $fatal(1, "bench check failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
