// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg cmp_valid = 1'b0;
  reg [71:0] cmp_data = 72'd0;
  reg qry_valid = 1'b0;
  reg [23:0] qry_data = 24'd0;
  reg ms_tick = 1'b0;
  reg s_axi_awvalid = 1'b0;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_bready = 1'b1;
  reg s_axi_arvalid = 1'b0;
  reg [11:0] s_axi_araddr = 12'd0;
  reg s_axi_rready = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire cmp_ready;
  wire cmp_done;
  wire [7:0] cmp_done_station;
  wire qry_ready;
  wire rsp_valid;
  wire [67:0] rsp_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  agave_rce dut (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .cmp_valid(cmp_valid), .cmp_data(cmp_data), .cmp_ready(cmp_ready),
    .cmp_done(cmp_done), .cmp_done_station(cmp_done_station),
    .qry_valid(qry_valid), .qry_data(qry_data), .qry_ready(qry_ready),
    .rsp_valid(rsp_valid), .rsp_data(rsp_data), .ms_tick(ms_tick),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  wire [10:0] control = {cmp_ready, cmp_done, qry_ready, rsp_valid, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp[1], s_axi_rresp[1]};

  integer cycle;
  integer unknown_cycles;
  integer skip_reset;

  always #0.625 clk_core = !clk_core;
  always #1.25 clk_cfg = !clk_cfg;

  initial begin
    skip_reset = $test$plusargs("no_reset");
    unknown_cycles = 0;
    if (skip_reset) begin
      $display("xcheck: reset left inactive (self-test of the check)");
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
    end

    // Hold both resets for their minimum lengths with margin
    repeat (40) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Check every control output for 400 core cycles after the release
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (cycle >= 4 && ^control === 1'bx) begin
        if (unknown_cycles < 5)
          $display("xcheck: unknown control output in cycle %0d: %b", cycle, control);
        unknown_cycles = unknown_cycles + 1;
      end
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $finish_and_return(1);
    end
    $display("xcheck: 400 cycles, every control output known");
    $display("XCHECK PASS");
    $finish;
  end

endmodule
