// AXI4-Lite slave

module rce_axi_slave (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  logic        address_held;
  logic        data_held;
  logic        write_response_valid;
  logic [1:0]  write_response_code;
  logic        read_response_valid;
  logic        address_accept;
  logic        data_accept;
  logic        read_accept;
  logic        address_clock;
  logic        data_clock;
  logic        read_clock;

  // Drive ready and valid
  // The flops clear only at the first edge inside the reset, so rst_cfg also
  // masks the outputs to keep every channel closed from the first reset cycle.
  assign s_axi_awready = !(address_held || write_response_valid || rst_cfg);
  assign s_axi_wready = !(data_held || write_response_valid || rst_cfg);
  assign s_axi_bvalid = write_response_valid && !rst_cfg;
  assign s_axi_bresp = write_response_code;
  assign s_axi_arready = !(read_response_valid || rst_cfg);
  assign s_axi_rvalid = read_response_valid && !rst_cfg;

  // Detect handshakes
  assign address_accept = s_axi_awvalid && s_axi_awready;
  assign data_accept = s_axi_wvalid && s_axi_wready;
  assign read_accept = s_axi_arvalid && s_axi_arready;

  // Hold the write address
  rce_clock_gate u_gate_address (
    .clk         (clk_cfg),
    .enable      (address_accept || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (rst_cfg) begin
      write_address <= '0;
    end else begin
      write_address <= s_axi_awaddr[11:2];
    end
  end

  // Hold the write data
  rce_clock_gate u_gate_data (
    .clk         (clk_cfg),
    .enable      (data_accept || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (rst_cfg) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Write once both are held
  // A write still held when the reset asserts is dropped, so the registers
  // keep their old values for the core until the delayed clear.
  assign write_enable = address_held && data_held && !rst_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      address_held <= 1'b0;
    end else if (write_enable) begin
      address_held <= 1'b0;
    end else if (address_accept) begin
      address_held <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      data_held <= 1'b0;
    end else if (write_enable) begin
      data_held <= 1'b0;
    end else if (data_accept) begin
      data_held <= 1'b1;
    end
  end

  // Return the write response
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_response_valid <= 1'b0;
    end else if (write_enable) begin
      write_response_valid <= 1'b1;
    end else if (s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      write_response_code <= '0;
    end else if (write_enable) begin
      write_response_code <= write_response;
    end
  end

  // Sample read data at the handshake
  assign read_address = s_axi_araddr[11:2];

  rce_clock_gate u_gate_read (
    .clk         (clk_cfg),
    .enable      (read_accept || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst_cfg) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= '0;
    end else begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_response;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_response_valid <= 1'b0;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

endmodule
