// Agave-RCE reference model

module rce_model #(
  parameter int W      = 9,
  // A second model beside the bench's own does not judge the stimulus
  parameter bit SHADOW = 1'b0
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         cmp_valid,
  input  logic [71:0]  cmp_data,
  input  logic         qry_valid,
  input  logic [23:0]  qry_data,
  input  logic         ms_tick,
  input  logic         s_axi_awvalid,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_rready,
  output logic         known,
  output logic         cmp_ready,
  output logic         cmp_done,
  output logic [7:0]   cmp_done_station,
  output logic         qry_ready,
  output logic         rsp_valid,
  output logic [67:0]  rsp_data,
  output logic         rsp_known,
  output logic         s_axi_awready,
  output logic         s_axi_wready,
  output logic         s_axi_bvalid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_arready,
  output logic         s_axi_rvalid,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  s_axi_rdata,
  output logic [31:0]  rdata_mask,
  output logic [63:0]  rdata_low,
  output logic [63:0]  rdata_high
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Busy must clear within this many cycles of a command's last pipeline cycle. The spec
  // gives no exact cycle, since the level handshake crosses clk_cfg edges both ways.
  localparam longint ACK_WINDOW = 24;

  localparam int CMP_COUNT     = 0;
  localparam int QRY_COUNT     = 1;
  localparam int REFRESH_COUNT = 2;
  localparam int PARITY_COUNT  = 3;

  typedef enum logic [2:0] {NONE, REFRESH, INIT, MAYBE} kind_t;
  typedef enum logic [2:0] {IDLE, PENDING, RUNNING, DONE, UNSURE} command_t;

  // Time and reset synchronizers
  longint      cycle = 0;
  logic        cfg_edge_next = 1'b1;
  logic        core_sync1 = 1'b0;
  logic        core_sync2 = 1'b0;
  logic        cfg_sync1 = 1'b0;
  logic        cfg_sync2 = 1'b0;
  int          core_edges = 0;
  int          cfg_edges = 0;
  logic        core_reset = 1'b1;
  logic        cfg_reset = 1'b1;
  int          cfg_reset_cycles = 0;
  int          reset_generation = 0;

  // Configuration registers
  logic        enable = 1'b0;
  logic [9:0]  refresh_interval = 10'd100;
  logic [4:0]  ewma_weight = 5'd4;
  logic [3:0]  sample_period = 4'd4;
  logic [2:0]  retry_limit = 3'd4;
  logic [10:0] sta_cmd = '0;
  logic [29:0] sta_map0 = '0;
  logic [29:0] sta_map1 = '0;
  logic [19:0] sta_map2 = '0;
  logic [15:0] sta_valid = '0;
  logic [31:0] rate_table [32];

  // Station command handshake
  command_t    command_state = IDLE;
  int          command_generation = 0;
  longint      command_deadline = 0;

  // AXI slave
  logic        aw_held = 1'b0;
  logic [11:0] aw_addr = '0;
  logic        w_held = 1'b0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strb = '0;
  logic        bvalid = 1'b0;
  logic [1:0]  bresp = OKAY;
  logic        rvalid = 1'b0;
  logic [1:0]  rresp = OKAY;
  logic [31:0] rdata = '0;
  logic [31:0] rmask = '0;
  longint      rlow = 0;
  longint      rhigh = 0;
  int          read_counter = -1;
  int          read_generation = 0;
  longint      read_low = 0;
  longint      read_high = 0;
  logic        read_busy_bit = 1'b0;
  int          read_busy_position = 0;
  int          read_command_generation = 0;

  // Edge-local AXI decisions, taken before and applied after the core step
  logic        write_now;
  logic [1:0]  write_response;
  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;

  // Core state
  logic [1:0]  phase = 2'd0;
  logic [7:0]  scan = 8'd0;
  longint      slot_number = 0;
  logic        tick_q = 1'b0;
  logic [10:0] ms_count = '0;
  logic [30:0] lfsr = 31'h6A09_E667;
  longint      count_low [4];
  longint      count_high [4];
  logic        event_valid [16];
  int          event_counter [16];
  longint      event_at [16];
  logic        event_definite [16];
  logic [31:0] sta_data [20];
  logic        sta_data_stat_known = 1'b1;
  logic        sta_data_row_known = 1'b1;

  // Memories as the block holds them
  logic [511:0] stat_mem [256];
  logic [127:0] row_mem [256];
  logic         stat_known [256];
  logic         row_known [256];

  // Conservation ledger of attempts and successes per station and slot
  longint      ledger_in_a [256][16];
  longint      ledger_out_a [256][16];
  longint      ledger_in_s [256][16];
  longint      ledger_out_s [256][16];
  logic        ledger_valid [256][16];

  // Completion ingest
  logic        cmp_waiting = 1'b0;
  logic [71:0] cmp_record = '0;
  logic         cp_valid [4];
  logic [7:0]   cp_station [4];
  logic [159:0] cp_inc_a [4];
  logic [159:0] cp_inc_s [4];
  longint       cp_read [4];
  logic [511:0] cp_row [4];
  logic         cp_known [4];

  // Query pipeline
  logic        qry_waiting = 1'b0;
  logic [7:0]  qw_station = '0;
  logic [15:0] qw_budget = '0;
  logic        qw_probe = 1'b0;
  logic [2:0]  qw_limit = '0;
  logic         qp_valid [4];
  logic [15:0]  qp_budget [4];
  logic         qp_probe [4];
  logic [2:0]   qp_limit [4];
  longint       qp_read [4];
  logic [127:0] qp_row [4];
  logic         qp_known [4];
  logic [67:0]  qp_response [4];

  // Refresh pipeline, one entry per slot in flight
  logic         rf_valid [8];
  logic [7:0]   rf_station [8];
  longint       rf_t [8];
  kind_t        rf_kind [8];
  logic         rf_read [8];
  logic         rf_maybe_read [8];
  logic [127:0] rf_row [8];
  logic         rf_row_known [8];
  logic [10:0]  rf_ms [8];
  logic [4:0]   rf_weight [8];
  logic [511:0] rf_stat [8];
  logic         rf_stat_known [8];
  logic [159:0] rf_delta_a [8];
  logic [159:0] rf_delta_s [8];
  logic [511:0] rf_wdata [8];
  logic         rf_wknown [8];
  logic [127:0] rf_new_row [8];
  int           rf_generation [8];

  // Forwarding cases met, for the bench's coverage check
  longint      snoop_hits [2][16];
  longint      bypass_hits [2];

  initial begin
    for (int i = 0; i < 32; i++) rate_table[i] = '0;
    for (int i = 0; i < 4; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      cp_valid[i] = 1'b0;
      qp_valid[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) event_valid[i] = 1'b0;
    for (int i = 0; i < 20; i++) sta_data[i] = '0;
    for (int i = 0; i < 8; i++) rf_valid[i] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      snoop_hits[0][i] = 0;
      snoop_hits[1][i] = 0;
    end
    bypass_hits[0] = 0;
    bypass_hits[1] = 0;
    for (int s = 0; s < 256; s++) begin
      stat_mem[s] = '0;
      row_mem[s] = '0;
      stat_known[s] = 1'b0;
      row_known[s] = 1'b0;
      for (int i = 0; i < 16; i++) ledger_valid[s][i] = 1'b0;
    end
    known = 1'b0;
    cmp_ready = 1'b0;
    cmp_done = 1'b0;
    cmp_done_station = '0;
    qry_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_known = 1'b0;
    s_axi_awready = 1'b0;
    s_axi_wready = 1'b0;
    s_axi_bvalid = 1'b0;
    s_axi_bresp = OKAY;
    s_axi_arready = 1'b0;
    s_axi_rvalid = 1'b0;
    s_axi_rresp = OKAY;
    s_axi_rdata = '0;
    rdata_mask = '0;
    rdata_low = '0;
    rdata_high = '0;
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL model%0d cycle %0d: %s", W, cycle, reason);
    $fatal(1, "model check failed");
  endfunction

  // Field access

  function automatic logic parity_bad(input logic [127:0] row);
    return (^row[63:0]) | (^row[127:64]);
  endfunction

  function automatic logic [4:0] rate_index(input logic [127:0] row, input int slot);
    if (slot < 8) return row[5 * slot +: 5];
    return row[64 + 5 * (slot - 8) +: 5];
  endfunction

  function automatic logic slot_valid(input logic [127:0] row, input int slot);
    if (slot < 8) return row[40 + slot];
    return row[64 + 40 + slot - 8];
  endfunction

  function automatic logic [9:0] airtime(input logic [127:0] row, input logic [3:0] slot);
    return rate_table[rate_index(row, int'(slot))][19:10];
  endfunction

  function automatic logic [2:0] retries(input logic [9:0] air, input logic [15:0] budget, input logic [2:0] limit);
    int quarter;
    int count;
    quarter = int'(budget) >> 2;
    count = 1;
    for (int n = 1; n <= int'(limit); n++) begin
      if (n * int'(air) <= quarter) count = n;
    end
    return 3'(count);
  endfunction

  function automatic logic [16:0] entry(input logic [3:0] slot, input logic [2:0] count, input logic [9:0] code);
    return {code, count, slot};
  endfunction

  // Retry chain of one query
  function automatic logic [67:0] chain(input logic [127:0] row, input logic probe, input logic [15:0] budget, input logic [2:0] limit);
    logic [3:0]  slots [4];
    logic [16:0] entries [4];
    int          probe_entry;
    logic [3:0]  best;
    logic [3:0]  probe_slot;
    logic [4:0]  index;
    if (parity_bad(row)) begin
      for (int e = 0; e < 4; e++) begin
        entries[e] = entry(4'd0, retries(rate_table[0][19:10], budget, limit), rate_table[0][9:0]);
      end
      return {entries[3], entries[2], entries[1], entries[0]};
    end
    best = row[51:48];
    probe_slot = row[115:112];
    probe_entry = -1;
    slots[2] = row[59:56];
    slots[3] = 4'd0;
    if (probe && airtime(row, probe_slot) < airtime(row, best)) begin
      slots[0] = probe_slot;
      slots[1] = best;
      probe_entry = 0;
    end else if (probe) begin
      slots[0] = best;
      slots[1] = probe_slot;
      probe_entry = 1;
    end else begin
      slots[0] = best;
      slots[1] = row[55:52];
    end
    for (int e = 0; e < 4; e++) begin
      index = rate_index(row, int'(slots[e]));
      entries[e] = entry(slots[e], (e == probe_entry) ? 3'd1 : retries(rate_table[index][19:10], budget, limit), rate_table[index][9:0]);
    end
    return {entries[3], entries[2], entries[1], entries[0]};
  endfunction

  // Summed increments of a completion record, ten bits per slot
  function automatic logic [159:0] increments(input logic [71:0] record, input bit successes);
    int          total [16];
    logic [15:0] field;
    int          attempts;
    int          successful;
    logic [159:0] packed_total;
    for (int i = 0; i < 16; i++) total[i] = 0;
    for (int e = 0; e < 4; e++) begin
      field = record[8 + 16 * e +: 16];
      attempts = int'(field[9:4]);
      successful = int'(field[15:10]);
      if (successful > attempts) successful = attempts;
      if (attempts != 0) total[field[3:0]] += successes ? successful : attempts;
    end
    for (int i = 0; i < 16; i++) packed_total[10 * i +: 10] = 10'(total[i]);
    return packed_total;
  endfunction

  // Apply increments to a statistics row, with the halving and saturation rules
  function automatic logic [511:0] apply_record(input logic [511:0] row, input logic [159:0] inc_a, input logic [159:0] inc_s);
    logic [511:0] result;
    int count_a;
    int count_s;
    result = row;
    for (int i = 0; i < 16; i++) begin
      count_a = int'(row[32 * i + 12 +: 10]);
      count_s = int'(row[32 * i + 22 +: 10]);
      if (count_a + int'(inc_a[10 * i +: 10]) > 1023) begin
        count_a = count_a >> 1;
        count_s = count_s >> 1;
      end
      count_a += int'(inc_a[10 * i +: 10]);
      count_s += int'(inc_s[10 * i +: 10]);
      if (count_a > 1023) count_a = 1023;
      if (count_s > 1023) count_s = 1023;
      result[32 * i + 12 +: 10] = 10'(count_a);
      result[32 * i + 22 +: 10] = 10'(count_s);
    end
    return result;
  endfunction

  // New probability of one slot
  function automatic logic [11:0] lane(input logic [11:0] p, input logic [9:0] a, input logic [9:0] s, input logic [4:0] w);
    int ratio;
    int step;
    if (a == 0) return p;
    ratio = (s >= a) ? 4095 : (int'(s) * 4096) / int'(a);
    step = ((ratio - int'(p)) * int'(w)) >>> 4;
    return 12'(int'(p) + step);
  endfunction

  function automatic logic [127:0] with_parity(input logic [127:0] row, input logic invert0, input logic invert1);
    logic [127:0] result;
    result = row;
    result[63] = (^row[62:0]) ^ invert0;
    result[127] = (^row[126:64]) ^ invert1;
    return result;
  endfunction

  // Counter bookkeeping

  // Count an event at the end of cycle at; an event that may or may not happen raises only the upper bound
  function automatic void add_event(input int counter, input longint at, input logic definite);
    if (at <= cycle) begin
      count_high[counter]++;
      if (definite) count_low[counter]++;
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (!event_valid[i]) begin
        event_valid[i] = 1'b1;
        event_counter[i] = counter;
        event_at[i] = at;
        event_definite[i] = definite;
        return;
      end
    end
    fail("counter event list full");
  endfunction

  // Ledger check after every statistics write of a station
  function automatic void ledger_check(input logic [7:0] station);
    longint expect_a;
    longint expect_s;
    if (!stat_known[station]) return;
    for (int i = 0; i < 16; i++) begin
      if (ledger_valid[station][i]) begin
        expect_a = ledger_in_a[station][i] - ledger_out_a[station][i];
        expect_s = ledger_in_s[station][i] - ledger_out_s[station][i];
        if (expect_a != longint'(stat_mem[station][32 * i + 12 +: 10]) || expect_s != longint'(stat_mem[station][32 * i + 22 +: 10])) begin
          fail($sformatf("station %0d slot %0d holds counts %0d/%0d, increments less consumed give %0d/%0d", station, i,
                         stat_mem[station][32 * i + 22 +: 10], stat_mem[station][32 * i + 12 +: 10], expect_s, expect_a));
        end
      end
    end
  endfunction

  function automatic logic busy_definite();
    return command_state == PENDING || command_state == RUNNING;
  endfunction

  function automatic logic busy_unsure();
    return command_state == DONE || command_state == UNSURE;
  endfunction

  // Register read at the handshake edge, from the state of the ending cycle
  function automatic void register_read(input logic [11:0] address);
    int index;
    index = int'(address[11:2]);
    rresp = OKAY;
    rdata = '0;
    rmask = 32'hFFFF_FFFF;
    rlow = 0;
    rhigh = 64'h0000_0000_FFFF_FFFF;
    read_counter = -1;
    read_busy_bit = 1'b0;
    case (index)
      'h000: rdata = 32'h5243_4501;
      'h001: rdata = {31'd0, enable};
      'h002: begin
        rdata = {30'd0, busy_definite(), core_reset};
        if (busy_unsure()) begin
          rmask[1] = 1'b0;
          read_busy_bit = 1'b1;
          read_busy_position = 1;
        end
      end
      'h004: rdata = {22'd0, refresh_interval};
      'h005: rdata = {27'd0, ewma_weight};
      'h006: rdata = {28'd0, sample_period};
      'h007: rdata = {29'd0, retry_limit};
      'h008, 'h009, 'h00A, 'h00B: begin
        if (core_reset) begin
          rresp = SLVERR;
        end else begin
          read_counter = index - 'h008;
          read_generation = reset_generation;
          read_low = count_low[read_counter];
          read_high = count_high[read_counter];
          rlow = read_low;
          rhigh = read_high;
          rdata = 32'(read_low);
          if (read_low != read_high) rmask = '0;
        end
      end
      'h010: begin
        rdata = {busy_definite(), 20'd0, sta_cmd};
        if (busy_unsure()) begin
          rmask[31] = 1'b0;
          read_busy_bit = 1'b1;
          read_busy_position = 31;
        end
      end
      'h014: rdata = {2'd0, sta_map0};
      'h015: rdata = {2'd0, sta_map1};
      'h016: rdata = {12'd0, sta_map2};
      'h017: rdata = {16'd0, sta_valid};
      default: begin
        if (index >= 'h020 && index < 'h034) begin
          if (core_reset) begin
            rresp = SLVERR;
          end else begin
            rdata = sta_data[index - 'h020];
            if (index < 'h030 && !sta_data_stat_known) rmask = '0;
            if (index >= 'h030 && !sta_data_row_known) rmask = '0;
          end
        end else if (index >= 'h040 && index < 'h060) begin
          rdata = rate_table[index - 'h040];
        end else begin
          rresp = DECERR;
        end
      end
    endcase
    read_command_generation = command_generation;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) result[8 * b +: 8] = data[8 * b +: 8];
    end
    return result;
  endfunction

  // Response of a write, from the state of the ending cycle
  function automatic logic [1:0] write_decision(input logic [11:0] address);
    int index;
    index = int'(address[11:2]);
    if (index <= 'h002 || (index >= 'h004 && index <= 'h00B) || (index >= 'h020 && index < 'h034) || (index >= 'h040 && index < 'h060)) begin
      return OKAY;
    end
    if (index == 'h010 || (index >= 'h014 && index <= 'h017)) begin
      if (index == 'h010 && core_reset) return SLVERR;
      if (busy_definite()) return SLVERR;
      if (busy_unsure()) begin
        if (!SHADOW) fail("bench wrote a station register while busy was not yet settled");
        return OKAY;
      end
      return OKAY;
    end
    return DECERR;
  endfunction

  // Register write effects, applied after the core step
  function automatic void register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    logic [31:0] value;
    index = int'(address[11:2]);
    case (index)
      'h001: if (strobe[0]) enable = data[0];
      'h004: begin
        value = merge({22'd0, refresh_interval}, data, strobe);
        refresh_interval = value[9:0];
      end
      'h005: if (strobe[0]) ewma_weight = (data[4:0] > 5'd16) ? 5'd16 : data[4:0];
      'h006: if (strobe[0]) sample_period = data[3:0];
      'h007: if (strobe[0]) retry_limit = (data[2:0] == 3'd0) ? 3'd1 : data[2:0];
      'h010: begin
        sta_cmd = data[10:0];
        command_state = PENDING;
        command_generation++;
      end
      'h014: begin
        value = merge({2'd0, sta_map0}, data, strobe);
        sta_map0 = value[29:0];
      end
      'h015: begin
        value = merge({2'd0, sta_map1}, data, strobe);
        sta_map1 = value[29:0];
      end
      'h016: begin
        value = merge({12'd0, sta_map2}, data, strobe);
        sta_map2 = value[19:0];
      end
      'h017: begin
        value = merge({16'd0, sta_valid}, data, strobe);
        sta_valid = value[15:0];
      end
      default: begin
        if (index >= 'h040 && index < 'h060) rate_table[index - 'h040] = merge(rate_table[index - 'h040], data, strobe);
      end
    endcase
  endfunction

  // AXI handshakes of a clk_cfg edge, before the core step
  function automatic void cfg_sample();
    write_now = 1'b0;
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    b_handshake = 1'b0;
    ar_handshake = 1'b0;
    r_handshake = 1'b0;
    if (cfg_reset) return;
    if (aw_held && w_held) begin
      write_now = 1'b1;
      write_response = write_decision(aw_addr);
    end
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = bvalid && s_axi_bready;
    r_handshake = rvalid && s_axi_rready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    if (ar_handshake) register_read(s_axi_araddr);
  endfunction

  // Register updates and the clk_cfg reset, after the core step
  function automatic void cfg_commit();
    logic entering;
    if (!cfg_reset) begin
      if (write_now) begin
        if (write_response == OKAY) register_write(aw_addr, w_data, w_strb);
        bvalid = 1'b1;
        bresp = write_response;
        aw_held = 1'b0;
        w_held = 1'b0;
      end
      if (aw_handshake) begin
        aw_held = 1'b1;
        aw_addr = s_axi_awaddr;
      end
      if (w_handshake) begin
        w_held = 1'b1;
        w_data = s_axi_wdata;
        w_strb = s_axi_wstrb;
      end
      if (b_handshake) bvalid = 1'b0;
      if (r_handshake) rvalid = 1'b0;
      if (ar_handshake) rvalid = 1'b1;
    end else begin
      cfg_reset_cycles++;
      if (cfg_reset_cycles == 1) begin
        enable = 1'b0;
        command_state = IDLE;
        command_generation++;
      end
      if (cfg_reset_cycles == 13) begin
        refresh_interval = 10'd100;
        ewma_weight = 5'd4;
        sample_period = 4'd4;
        retry_limit = 3'd4;
        sta_cmd = '0;
        sta_map0 = '0;
        sta_map1 = '0;
        sta_map2 = '0;
        sta_valid = '0;
        for (int i = 0; i < 32; i++) rate_table[i] = '0;
      end
    end
    cfg_sync2 = cfg_sync1;
    cfg_sync1 = rst_cfg_n;
    cfg_edges++;
    entering = !cfg_sync2 && !cfg_reset;
    cfg_reset = !cfg_sync2;
    if (entering) begin
      aw_held = 1'b0;
      w_held = 1'b0;
      bvalid = 1'b0;
      rvalid = 1'b0;
      cfg_reset_cycles = 0;
    end
  endfunction

  function automatic logic enabled();
    return enable;
  endfunction

  // Refresh decision in cycle t+1
  function automatic void decide(input int e);
    logic       match;
    logic       bad;
    logic       elapsed;
    logic [7:0] station;
    logic [127:0] fresh;
    logic [4:0] index;
    station = rf_station[e];
    bad = parity_bad(rf_row[e]);
    elapsed = (refresh_interval == 10'd0) || (11'(ms_count - rf_row[e][126:116]) >= {1'b0, refresh_interval});
    match = enabled() && (command_state == PENDING || command_state == UNSURE) && sta_cmd[7:0] == station;
    rf_kind[e] = NONE;
    rf_ms[e] = ms_count;
    rf_weight[e] = ewma_weight;
    rf_delta_a[e] = '0;
    rf_delta_s[e] = '0;
    rf_read[e] = 1'b0;
    rf_maybe_read[e] = 1'b0;

    // Carry out an init in place of the refresh
    if (match && command_state == PENDING && sta_cmd[8]) begin
      rf_kind[e] = INIT;
      rf_generation[e] = command_generation;
      command_state = RUNNING;
      fresh = '0;
      for (int i = 0; i < 16; i++) begin
        if (i < 6) index = sta_map0[5 * i +: 5];
        else if (i < 12) index = sta_map1[5 * (i - 6) +: 5];
        else index = sta_map2[5 * (i - 12) +: 5];
        if (i < 8) fresh[5 * i +: 5] = index;
        else fresh[64 + 5 * (i - 8) +: 5] = index;
      end
      fresh[47:40] = sta_valid[7:0];
      fresh[111:104] = sta_valid[15:8];
      fresh[126:116] = ms_count;
      rf_new_row[e] = with_parity(fresh, sta_cmd[9], sta_cmd[10]);
      return;
    end
    if (match && sta_cmd[8]) begin
      rf_kind[e] = MAYBE;
      command_state = DONE;
      command_deadline = cycle + W + 7 + ACK_WINDOW;
      row_known[station] = 1'b0;
      stat_known[station] = 1'b0;
      add_event(PARITY_COUNT, rf_t[e] + 2, 1'b0);
      return;
    end

    // Capture the rows for a read, which leaves the refresh to the due test
    if (match && command_state == PENDING) begin
      rf_read[e] = 1'b1;
      rf_generation[e] = command_generation;
      command_state = RUNNING;
    end else if (match) begin

      // The block may carry the read out again after its reset, so STA_DATA is left unknown. The refresh is the same
      // either way.
      rf_maybe_read[e] = 1'b1;
      command_state = DONE;
      command_deadline = cycle + W + 7 + ACK_WINDOW;
    end

    // Apply the due test and the parity rule
    if (!enabled()) begin
      rf_kind[e] = NONE;
    end else if (!rf_row_known[e]) begin
      rf_kind[e] = MAYBE;
      add_event(PARITY_COUNT, rf_t[e] + 2, 1'b0);
    end else if (bad) begin
      add_event(PARITY_COUNT, rf_t[e] + 2, 1'b1);
    end else if (elapsed) begin
      rf_kind[e] = REFRESH;
    end
  endfunction

  // Statistics write of a refresh or init in cycle m+W
  function automatic void refresh_write(input int e);
    logic [7:0]  station;
    logic [11:0] probability [16];
    logic [15:0] throughput [16];
    logic [11:0] weight;
    logic [3:0]  best;
    logic [3:0]  second;
    logic [3:0]  reliable;
    logic [3:0]  probe;
    logic [3:0]  current_probe;
    logic        have;
    logic        have_second;
    logic        have_probe;
    logic [127:0] fresh;
    station = rf_station[e];
    case (rf_kind[e])
      REFRESH: begin
        for (int i = 0; i < 16; i++) begin
          probability[i] = lane(rf_stat[e][32 * i +: 12], rf_stat[e][32 * i + 12 +: 10], rf_stat[e][32 * i + 22 +: 10], rf_weight[e]);
          weight = rate_table[rate_index(rf_row[e], i)][31:20];
          throughput[i] = 16'((24'(probability[i]) * 24'(weight)) >> 8);
          rf_wdata[e][32 * i +: 32] = {rf_delta_s[e][10 * i +: 10], rf_delta_a[e][10 * i +: 10], probability[i]};
        end
        best = 4'd0;
        have = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (slot_valid(rf_row[e], i) && (!have || throughput[i] > throughput[best])) begin
            best = 4'(i);
            have = 1'b1;
          end
        end
        second = best;
        have_second = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (slot_valid(rf_row[e], i) && i != int'(best) && (!have_second || throughput[i] > throughput[second])) begin
            second = 4'(i);
            have_second = 1'b1;
          end
        end
        reliable = 4'd0;
        have = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (slot_valid(rf_row[e], i) && (!have || probability[i] > probability[reliable])) begin
            reliable = 4'(i);
            have = 1'b1;
          end
        end
        current_probe = rf_row[e][115:112];
        probe = best;
        have_probe = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (!have_probe && slot_valid(rf_row[e], i) && i != int'(best) && i > int'(current_probe)) begin
            probe = 4'(i);
            have_probe = 1'b1;
          end
        end
        for (int i = 0; i < 16; i++) begin
          if (!have_probe && slot_valid(rf_row[e], i) && i != int'(best)) begin
            probe = 4'(i);
            have_probe = 1'b1;
          end
        end
        fresh = rf_row[e];
        fresh[51:48] = best;
        fresh[55:52] = second;
        fresh[59:56] = reliable;
        fresh[62:60] = 3'd0;
        fresh[115:112] = probe;
        fresh[126:116] = rf_ms[e];
        rf_new_row[e] = with_parity(fresh, 1'b0, 1'b0);
        rf_wknown[e] = rf_stat_known[e] && rf_row_known[e];
        stat_mem[station] = rf_wdata[e];
        if (rf_stat_known[e]) begin
          for (int i = 0; i < 16; i++) begin
            ledger_out_a[station][i] += longint'(rf_stat[e][32 * i + 12 +: 10]);
            ledger_out_s[station][i] += longint'(rf_stat[e][32 * i + 22 +: 10]);
          end
        end
        stat_known[station] = rf_wknown[e];
        if (rf_wknown[e]) ledger_check(station);
        add_event(REFRESH_COUNT, cycle, 1'b1);
      end
      INIT: begin
        for (int i = 0; i < 16; i++) begin
          rf_wdata[e][32 * i +: 32] = {rf_delta_s[e][10 * i +: 10], rf_delta_a[e][10 * i +: 10], 12'd0};
        end
        rf_wknown[e] = 1'b1;
        stat_mem[station] = rf_wdata[e];
        stat_known[station] = 1'b1;

        // Keep the ledger where it holds, and restart it on a slot that it lost
        for (int i = 0; i < 16; i++) begin
          if (rf_stat_known[e] && ledger_valid[station][i]) begin
            ledger_out_a[station][i] += longint'(rf_stat[e][32 * i + 12 +: 10]);
            ledger_out_s[station][i] += longint'(rf_stat[e][32 * i + 22 +: 10]);
          end else begin
            ledger_valid[station][i] = 1'b1;
            ledger_in_a[station][i] = longint'(rf_delta_a[e][10 * i +: 10]);
            ledger_in_s[station][i] = longint'(rf_delta_s[e][10 * i +: 10]);
            ledger_out_a[station][i] = 0;
            ledger_out_s[station][i] = 0;
          end
        end
        ledger_check(station);
      end
      MAYBE: begin
        rf_wknown[e] = 1'b0;
        stat_known[station] = 1'b0;
        add_event(REFRESH_COUNT, cycle, 1'b0);
      end
      default: ;
    endcase
  endfunction

  // Station-table write in cycle m+W+4
  function automatic void row_write(input int e);
    logic [7:0] station;
    station = rf_station[e];
    case (rf_kind[e])
      REFRESH: begin
        row_mem[station] = rf_new_row[e];
        row_known[station] = rf_wknown[e];
      end
      INIT: begin
        row_mem[station] = rf_new_row[e];
        row_known[station] = 1'b1;
        if (command_state == RUNNING && rf_generation[e] == command_generation) begin
          command_state = DONE;
          command_deadline = rf_t[e] + W + 8 + ACK_WINDOW;
        end
      end
      MAYBE: row_known[station] = 1'b0;
      default: ;
    endcase
  endfunction

  // Everything that happens in the ending clk_core cycle
  function automatic void core_step();
    int e;
    logic [511:0] base;
    logic [7:0] station;
    longint m;
    if (core_reset) return;

    if (command_state == DONE && cycle > command_deadline) command_state = IDLE;

    // Count the events due in this cycle
    for (int i = 0; i < 16; i++) begin
      if (event_valid[i] && event_at[i] <= cycle) begin
        count_high[event_counter[i]]++;
        if (event_definite[i]) count_low[event_counter[i]]++;
        event_valid[i] = 1'b0;
      end
    end

    // Read the row of a waiting record in phase 0
    if (phase == 2'd0 && cmp_waiting) begin
      for (int i = 0; i < 4; i++) begin
        if (!cp_valid[i]) begin
          station = cmp_record[7:0];
          cp_valid[i] = 1'b1;
          cp_station[i] = station;
          cp_inc_a[i] = increments(cmp_record, 1'b0);
          cp_inc_s[i] = increments(cmp_record, 1'b1);
          cp_read[i] = cycle;
          cp_row[i] = stat_mem[station];
          cp_known[i] = stat_known[station];
          break;
        end
      end
      cmp_waiting = 1'b0;
    end

    // Read the station table for a waiting query in phase 3 or 0
    if ((phase == 2'd3 || phase == 2'd0) && qry_waiting) begin
      for (int i = 0; i < 4; i++) begin
        if (!qp_valid[i]) begin
          qp_valid[i] = 1'b1;
          qp_budget[i] = qw_budget;
          qp_probe[i] = qw_probe;
          qp_limit[i] = qw_limit;
          qp_read[i] = cycle;
          qp_row[i] = row_mem[qw_station];
          qp_known[i] = row_known[qw_station];
          if (!row_known[qw_station]) add_event(PARITY_COUNT, cycle + 2, 1'b0);
          else if (parity_bad(row_mem[qw_station])) add_event(PARITY_COUNT, cycle + 2, 1'b1);
          break;
        end
      end
      qry_waiting = 1'b0;
    end

    // Accept a record and a query
    if (cmp_valid && cmp_ready) begin
      cmp_waiting = 1'b1;
      cmp_record = cmp_data;
      add_event(CMP_COUNT, cycle, 1'b1);
    end
    if (qry_valid && qry_ready) begin
      qry_waiting = 1'b1;
      qw_station = qry_data[7:0];
      qw_budget = qry_data[23:8];
      qw_probe = (sample_period != 4'd0) && ((lfsr & ((31'd1 << sample_period) - 31'd1)) == 31'd0);
      qw_limit = retry_limit;
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      add_event(QRY_COUNT, cycle, 1'b1);
    end

    // Step the refresh pipeline
    if (phase == 2'd1) begin
      for (int i = 0; i < 8; i++) begin
        if (rf_valid[i] && rf_t[i] + 4 == cycle && (rf_kind[i] != NONE || rf_read[i] || rf_maybe_read[i])) begin
          rf_stat[i] = stat_mem[rf_station[i]];
          rf_stat_known[i] = stat_known[rf_station[i]];
          if (rf_read[i]) begin
            for (int w = 0; w < 16; w++) sta_data[w] = rf_stat[i][32 * w +: 32];
            for (int w = 0; w < 4; w++) sta_data[16 + w] = rf_row[i][32 * w +: 32];
            sta_data_stat_known = rf_stat_known[i];
            sta_data_row_known = rf_row_known[i];
            if (command_state == RUNNING && rf_generation[i] == command_generation) begin
              command_state = DONE;
              command_deadline = rf_t[i] + W + 8 + ACK_WINDOW;
            end
          end
          if (rf_maybe_read[i]) begin
            sta_data_stat_known = 1'b0;
            sta_data_row_known = 1'b0;
          end
        end
      end
      e = int'(slot_number % 8);
      rf_valid[e] = 1'b1;
      rf_station[e] = scan;
      rf_t[e] = cycle;
      rf_kind[e] = NONE;
      rf_row[e] = row_mem[scan];
      rf_row_known[e] = row_known[scan];
    end
    if (phase == 2'd2) begin
      for (int i = 0; i < 8; i++) begin
        if (rf_valid[i] && rf_t[i] + 1 == cycle) decide(i);
      end
      for (int i = 0; i < 8; i++) begin
        if (rf_valid[i] && rf_t[i] + 4 + W == cycle) refresh_write(i);
      end
      for (int i = 0; i < 8; i++) begin
        if (rf_valid[i] && rf_t[i] + 8 + W == cycle) begin
          row_write(i);
          rf_valid[i] = 1'b0;
        end
      end
    end

    // Update the record's row in r+2, on the refresh write data when the bypass applies
    for (int i = 0; i < 4; i++) begin
      if (cp_valid[i] && cp_read[i] + 2 == cycle) begin
        base = cp_row[i];
        for (int j = 0; j < 8; j++) begin
          if (rf_valid[j] && rf_t[j] + 4 + W == cycle && rf_station[j] == cp_station[i] && rf_kind[j] inside {REFRESH, INIT, MAYBE}) begin
            base = rf_wdata[j];
            cp_known[i] = rf_wknown[j];
            bypass_hits[rf_kind[j] == INIT]++;
          end
        end
        cp_row[i] = apply_record(base, cp_inc_a[i], cp_inc_s[i]);
        if (cp_known[i]) begin
          for (int k = 0; k < 16; k++) begin
            if (int'(base[32 * k + 12 +: 10]) + int'(cp_inc_a[i][10 * k +: 10]) > 1023) ledger_valid[cp_station[i]][k] = 1'b0;
          end
        end
      end
    end

    // Write the record's row in r+3 and add it to the deltas of refreshes in flight
    for (int i = 0; i < 4; i++) begin
      if (cp_valid[i] && cp_read[i] + 3 == cycle) begin
        station = cp_station[i];
        stat_mem[station] = cp_row[i];
        stat_known[station] = cp_known[i];
        for (int k = 0; k < 16; k++) begin
          ledger_in_a[station][k] += longint'(cp_inc_a[i][10 * k +: 10]);
          ledger_in_s[station][k] += longint'(cp_inc_s[i][10 * k +: 10]);
        end
        ledger_check(station);
        for (int j = 0; j < 8; j++) begin
          m = rf_t[j] + 4;
          if (rf_valid[j] && rf_station[j] == station && rf_kind[j] inside {REFRESH, INIT, MAYBE} && m < cycle && cycle < m + W) begin
            snoop_hits[rf_kind[j] == INIT][4'(cycle - m)]++;
            for (int k = 0; k < 16; k++) begin
              rf_delta_a[j][10 * k +: 10] = rf_delta_a[j][10 * k +: 10] + cp_inc_a[i][10 * k +: 10];
              rf_delta_s[j][10 * k +: 10] = rf_delta_s[j][10 * k +: 10] + cp_inc_s[i][10 * k +: 10];
            end
          end
        end
        cp_valid[i] = 1'b0;
      end
    end

    // Form responses in r+3 for r+4
    for (int i = 0; i < 4; i++) begin
      if (qp_valid[i] && qp_read[i] + 3 == cycle) begin
        qp_response[i] = chain(qp_row[i], qp_probe[i], qp_budget[i], qp_limit[i]);
      end
      if (qp_valid[i] && qp_read[i] + 4 == cycle) qp_valid[i] = 1'b0;
    end

    // Count milliseconds
    ms_count = ms_count + {10'd0, tick_q};
    tick_q = ms_tick;

    // Advance the slot schedule
    if (phase == 2'd3) begin
      scan = scan + 8'd1;
      slot_number++;
    end
    phase = phase + 2'd1;
  endfunction

  // Core reset synchronizer and the state it clears
  function automatic void core_sync_step();
    logic entering;
    core_sync2 = core_sync1;
    core_sync1 = rst_core_n;
    core_edges++;
    entering = !core_sync2 && !core_reset;
    core_reset = !core_sync2;
    if (!core_reset) return;
    if (entering) begin
      reset_generation++;
      if (command_state == RUNNING) command_state = PENDING;
      if (command_state == DONE) command_state = UNSURE;
    end
    phase = 2'd0;
    scan = 8'd0;
    slot_number = 0;
    tick_q = 1'b0;
    ms_count = '0;
    lfsr = 31'h6A09_E667;
    for (int i = 0; i < 4; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      cp_valid[i] = 1'b0;
      qp_valid[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) event_valid[i] = 1'b0;
    for (int i = 0; i < 20; i++) sta_data[i] = '0;
    sta_data_stat_known = 1'b1;
    sta_data_row_known = 1'b1;
    for (int i = 0; i < 8; i++) rf_valid[i] = 1'b0;
    cmp_waiting = 1'b0;
    qry_waiting = 1'b0;
  endfunction

  // Expected outputs of the new cycle
  function automatic void update_outputs();
    known = (core_edges >= 3) && (cfg_edges >= 3);
    cmp_ready = !core_reset && phase != 2'd0 && !cmp_waiting;
    qry_ready = !core_reset && enabled() && !(qry_waiting && phase != 2'd3 && phase != 2'd0);
    cmp_done = 1'b0;
    cmp_done_station = '0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_known = 1'b1;
    if (!core_reset) begin
      for (int i = 0; i < 4; i++) begin
        if (cp_valid[i] && cp_read[i] + 3 == cycle) begin
          cmp_done = 1'b1;
          cmp_done_station = cp_station[i];
        end
        if (qp_valid[i] && qp_read[i] + 4 == cycle) begin
          rsp_valid = 1'b1;
          rsp_data = qp_response[i];
          rsp_known = qp_known[i];
        end
      end
    end
    s_axi_awready = !cfg_reset && !aw_held && !bvalid;
    s_axi_wready = !cfg_reset && !w_held && !bvalid;
    s_axi_bvalid = !cfg_reset && bvalid;
    s_axi_bresp = bresp;
    s_axi_arready = !cfg_reset && !rvalid;
    s_axi_rvalid = !cfg_reset && rvalid;
    s_axi_rresp = rresp;
    s_axi_rdata = rdata;
    rdata_mask = rmask;
    rdata_low = 64'(rlow);
    rdata_high = 64'(rhigh);
  endfunction

  always @(negedge clk_core) cfg_edge_next <= !clk_cfg;

  always @(posedge clk_core) begin
    logic cfg_edge;
    cfg_edge = cfg_edge_next;
    if (cfg_edge) cfg_sample();
    core_step();
    if (cfg_edge) cfg_commit();
    core_sync_step();
    cycle++;
    update_outputs();
  end

  // Bench hooks

  // Settle a counter or the busy bit from the value that the block returned
  function automatic void observe_read(input logic [31:0] value);
    longint seen;
    seen = longint'(value);
    if (read_counter >= 0 && read_generation == reset_generation && seen >= read_low && seen <= read_high) begin
      count_low[read_counter] += seen - read_low;
      count_high[read_counter] += seen - read_high;
    end
    if (read_busy_bit && !value[read_busy_position] && read_command_generation == command_generation && busy_unsure()) begin
      command_state = IDLE;
    end
    read_counter = -1;
    read_busy_bit = 1'b0;
  endfunction

  // Cycle of the next decision on a station, t+1, at or after the current cycle
  function automatic longint next_decision(input logic [7:0] station);
    longint slot_start;
    longint t;
    slot_start = cycle - longint'(phase);
    t = slot_start + 4 * longint'(8'(station - scan)) + 1;
    if (t + 1 < cycle) t += 1024;
    return t + 1;
  endfunction

  function automatic logic command_pending();
    return command_state == PENDING;
  endfunction

endmodule
