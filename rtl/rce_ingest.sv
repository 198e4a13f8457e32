// Completion ingest

module rce_ingest #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  phase,

  input  logic        cmp_valid,
  input  logic [71:0] cmp_data,
  output logic        cmp_ready,
  output logic        cmp_done,
  output logic [7:0]  cmp_done_station,

  output logic        read_request,
  output logic [7:0]  read_address,
  output logic        write_request,
  output logic [7:0]  write_address,

  output logic [63:0] entries,
  output logic        update,
  output logic        bypass,
  output logic [rce_pkg::delta_records(LANES)-1:0] snoop,

  input  logic [8*rce_pkg::delta_records(LANES)+7:0] refresh_station,
  input  logic        refresh_write,

  output logic [31:0] count
);

  localparam int RECORDS = rce_pkg::delta_records(LANES);

  logic [1:0] next_phase;
  logic       accept;
  logic       pending;
  logic       pending_next;
  logic       ready_state;

  assign next_phase = rst ? 2'd0 : phase + 2'd1;

  // Accept one record per slot
  assign cmp_ready = ready_state & !rst;
  assign accept = cmp_valid & cmp_ready;
  assign pending_next = !rst & (accept | (pending & (phase != 2'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      ready_state <= 1'b0;
    end else begin
      pending <= pending_next;
      ready_state <= (next_phase != 2'd0) & !pending_next;
    end
  end

  // Hold the record
  logic [71:0] record;
  logic        record_clk;

  rce_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record <= '0;
    end else begin
      record <= cmp_data;
    end
  end

  assign read_request = pending_next & (next_phase == 2'd0);
  assign read_address = accept ? cmp_data[7:0] : record[7:0];

  // Clamp successes to attempts
  logic [63:0] clamped;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      clamped[16*e +: 10] = record[8+16*e +: 10];
      if (record[8+16*e+10 +: 6] > record[8+16*e+4 +: 6]) begin
        clamped[16*e+10 +: 6] = record[8+16*e+4 +: 6];
      end else begin
        clamped[16*e+10 +: 6] = record[8+16*e+10 +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entries <= '0;
    end else begin
      entries <= clamped;
    end
  end

  // Track read to write
  logic       capture_valid;
  logic [7:0] capture_station;
  logic       update_valid;
  logic [7:0] update_station;
  logic       done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_station <= '0;
      update_valid <= 1'b0;
      update_station <= '0;
      done_valid <= 1'b0;
      cmp_done_station <= '0;
    end else begin
      capture_valid <= pending & (phase == 2'd0);
      capture_station <= record[7:0];
      update_valid <= capture_valid;
      update_station <= capture_station;
      done_valid <= update_valid;
      cmp_done_station <= update_station;
    end
  end

  assign update = update_valid;
  assign write_request = update_valid;
  assign write_address = update_station;
  assign cmp_done = done_valid & !rst;

  // Match refreshes in flight
  logic [RECORDS-1:0] snoop_match;

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      snoop_match[i] = capture_valid & (capture_station == refresh_station[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop <= '0;
      bypass <= 1'b0;
    end else begin
      snoop <= snoop_match;
      bypass <= capture_valid & refresh_write & (capture_station == refresh_station[8*RECORDS +: 8]);
    end
  end

  // Count accepted records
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
