// Chain builder

module rce_chain (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1:0]    phase,

  input  logic          cfg_enable,
  input  logic [2:0]    cfg_retry_limit,
  input  logic [1023:0] rate_table,

  input  logic          qry_valid,
  input  logic [23:0]   qry_data,
  output logic          qry_ready,
  output logic          rsp_valid,
  output logic [67:0]   rsp_data,

  output logic          query_accept,
  input  logic          query_probe,

  output logic          read_request,
  output logic [7:0]    read_address,
  input  logic [127:0]  read_data,

  output logic          parity_error,
  output logic [31:0]   count
);

  logic [1:0] next_phase;
  logic       accept;
  logic       pending;
  logic       pending_next;
  logic       ready_state;
  logic       read_now;

  assign next_phase = rst ? 2'd0 : phase + 2'd1;

  // Accept while none waits
  assign qry_ready = cfg_enable & ready_state & !rst;
  assign accept = qry_valid & qry_ready;
  assign read_now = pending & (phase == 2'd3 || phase == 2'd0);
  assign pending_next = !rst & (accept | (pending & !read_now));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      ready_state <= 1'b1;
    end else begin
      pending <= pending_next;
      ready_state <= !(pending_next & (next_phase == 2'd1 || next_phase == 2'd2));
    end
  end

  assign query_accept = accept;

  // Hold the query
  logic [7:0]  query_station;
  logic [13:0] query_quarter;
  logic        query_probe_flag;
  logic [2:0]  query_limit;
  logic        query_clk;

  rce_clock_gate u_query_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  always_ff @(posedge query_clk) begin
    if (rst) begin
      query_station <= '0;
      query_quarter <= '0;
      query_probe_flag <= 1'b0;
      query_limit <= '0;
    end else begin
      query_station <= qry_data[7:0];
      query_quarter <= qry_data[23:10];
      query_probe_flag <= query_probe;
      query_limit <= cfg_retry_limit;
    end
  end

  assign read_request = pending_next & (next_phase == 2'd3 || next_phase == 2'd0);
  assign read_address = accept ? qry_data[7:0] : query_station;

  // Carry through the read
  logic        read_valid;
  logic [13:0] read_quarter;
  logic        read_probe;
  logic [2:0]  read_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_quarter <= '0;
      read_probe <= 1'b0;
      read_limit <= '0;
    end else begin
      read_valid <= read_now;
      read_quarter <= query_quarter;
      read_probe <= query_probe_flag;
      read_limit <= query_limit;
    end
  end

  // Look up rate indices
  logic [63:0] word0;
  logic [63:0] word1;
  logic [79:0] rate_map;
  logic [3:0]  best_slot;
  logic [3:0]  second_slot;
  logic [3:0]  reliable_slot;
  logic [3:0]  probe_slot;

  assign word0 = read_data[63:0];
  assign word1 = read_data[127:64];
  assign rate_map = {word1[39:0], word0[39:0]};
  assign best_slot = word0[51:48];
  assign second_slot = word0[55:52];
  assign reliable_slot = word0[59:56];
  assign probe_slot = word1[51:48];

  logic        lookup_valid;
  logic        lookup_parity;
  logic        lookup_probe;
  logic [2:0]  lookup_limit;
  logic [13:0] lookup_quarter;
  logic [3:0]  lookup_best;
  logic [3:0]  lookup_second;
  logic [3:0]  lookup_reliable;
  logic [3:0]  lookup_probe_slot;
  logic [4:0]  lookup_index [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_parity <= 1'b0;
      lookup_probe <= 1'b0;
      lookup_limit <= '0;
      lookup_quarter <= '0;
      lookup_best <= '0;
      lookup_second <= '0;
      lookup_reliable <= '0;
      lookup_probe_slot <= '0;
      lookup_index[0] <= '0;
      lookup_index[1] <= '0;
      lookup_index[2] <= '0;
      lookup_index[3] <= '0;
    end else begin
      lookup_valid <= read_valid;
      lookup_parity <= (^word0) | (^word1);
      lookup_probe <= read_probe;
      lookup_limit <= read_limit;
      lookup_quarter <= read_quarter;
      lookup_best <= best_slot;
      lookup_second <= second_slot;
      lookup_reliable <= reliable_slot;
      lookup_probe_slot <= probe_slot;
      lookup_index[0] <= rate_map[5*best_slot +: 5];
      lookup_index[1] <= read_probe ? rate_map[5*probe_slot +: 5] : rate_map[5*second_slot +: 5];
      lookup_index[2] <= rate_map[5*reliable_slot +: 5];
      lookup_index[3] <= rate_map[4:0];
    end
  end

  assign parity_error = lookup_valid & lookup_parity;

  // Compare airtime multiples
  logic [4:0]  index [4];
  logic [31:0] rate [4];
  logic [9:0]  code [4];
  logic [9:0]  airtime [4];
  logic [5:0]  fits [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      index[port] = lookup_parity ? 5'd0 : lookup_index[port];
      rate[port] = rate_table[32*index[port] +: 32];
      code[port] = rate[port][9:0];
      airtime[port] = rate[port][19:10];
      for (int n = 2; n <= 7; n++) begin
        fits[port][n-2] = (13'(n) * {3'b000, airtime[port]}) <= {1'b0, lookup_quarter};
      end
    end
  end

  logic       chain_valid;
  logic       chain_probe;
  logic       chain_probe_first;
  logic       chain_parity;
  logic [2:0] chain_limit;
  logic [3:0] chain_best;
  logic [3:0] chain_second;
  logic [3:0] chain_reliable;
  logic [3:0] chain_probe_slot;
  logic [9:0] chain_code [4];
  logic [5:0] chain_fits [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
      chain_probe <= 1'b0;
      chain_probe_first <= 1'b0;
      chain_parity <= 1'b0;
      chain_limit <= '0;
      chain_best <= '0;
      chain_second <= '0;
      chain_reliable <= '0;
      chain_probe_slot <= '0;
      for (int port = 0; port < 4; port++) begin
        chain_code[port] <= '0;
        chain_fits[port] <= '0;
      end
    end else begin
      chain_valid <= lookup_valid;
      chain_probe <= lookup_probe & !lookup_parity;
      chain_probe_first <= airtime[1] < airtime[0];
      chain_parity <= lookup_parity;
      chain_limit <= lookup_limit;
      chain_best <= lookup_best;
      chain_second <= lookup_second;
      chain_reliable <= lookup_reliable;
      chain_probe_slot <= lookup_probe_slot;
      for (int port = 0; port < 4; port++) begin
        chain_code[port] <= code[port];
        chain_fits[port] <= fits[port];
      end
    end
  end

  // Pick the retry count
  function automatic logic [2:0] retry_count(logic [5:0] fit, logic [2:0] limit);
    logic [2:0] result;
    result = 3'd1;
    for (int n = 2; n <= 7; n++) begin
      if (fit[n-2] && 3'(n) <= limit) begin
        result = 3'(n);
      end
    end
    return result;
  endfunction

  // Order the entries
  logic [2:0]  retry [4];
  logic [16:0] entry_best;
  logic [16:0] entry_second;
  logic [16:0] entry_probe;
  logic [16:0] entry_reliable;
  logic [16:0] entry_fallback;
  logic [67:0] response;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      retry[port] = retry_count(chain_fits[port], chain_limit);
    end
  end

  assign entry_best = {chain_code[0], retry[0], chain_parity ? 4'd0 : chain_best};
  assign entry_second = {chain_code[1], retry[1], chain_parity ? 4'd0 : chain_second};
  assign entry_probe = {chain_code[1], 3'd1, chain_probe_slot};
  assign entry_reliable = {chain_code[2], retry[2], chain_parity ? 4'd0 : chain_reliable};
  assign entry_fallback = {chain_code[3], retry[3], 4'd0};

  always_comb begin
    if (!chain_probe) begin
      response = {entry_fallback, entry_reliable, entry_second, entry_best};
    end else if (chain_probe_first) begin
      response = {entry_fallback, entry_reliable, entry_best, entry_probe};
    end else begin
      response = {entry_fallback, entry_reliable, entry_probe, entry_best};
    end
  end

  logic response_valid;
  logic response_clk;

  rce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (chain_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= chain_valid;
    end
  end

  assign rsp_valid = response_valid & !rst;

  // Count accepted queries
  logic count_clk;

  rce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
