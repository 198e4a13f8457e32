// Slot schedule

module rce_schedule (
  input  logic       clk,
  input  logic       rst,
  output logic [1:0] phase,

  input  logic       cmp_read_request,
  input  logic [7:0] cmp_read_address,
  input  logic       refresh_read_request,
  input  logic [7:0] refresh_read_address,
  input  logic       refresh_write_request,
  input  logic [7:0] refresh_write_address,
  input  logic       cmp_write_request,
  input  logic [7:0] cmp_write_address,
  output logic       stat_enable,
  output logic       stat_write,
  output logic [7:0] stat_address,

  input  logic       query_read_request,
  input  logic [7:0] query_read_address,
  input  logic [7:0] scan_address,
  input  logic       table_write_request,
  input  logic [7:0] table_write_address,
  output logic       table_enable,
  output logic       table_write,
  output logic [7:0] table_address
);

  logic [1:0] next_phase;

  assign next_phase = phase + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

  // Register next accesses
  logic       stat_enable_q;
  logic       stat_write_q;
  logic       table_enable_q;
  logic       table_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_enable_q <= 1'b0;
      stat_write_q <= 1'b0;
      stat_address <= '0;
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
      table_address <= '0;
    end else begin
      case (next_phase)
        2'd0: begin
          stat_enable_q <= cmp_read_request;
          stat_write_q <= 1'b0;
          stat_address <= cmp_read_address;
          table_enable_q <= query_read_request;
          table_write_q <= 1'b0;
          table_address <= query_read_address;
        end
        2'd1: begin
          stat_enable_q <= refresh_read_request;
          stat_write_q <= 1'b0;
          stat_address <= refresh_read_address;
          table_enable_q <= 1'b1;
          table_write_q <= 1'b0;
          table_address <= scan_address;
        end
        2'd2: begin
          stat_enable_q <= refresh_write_request;
          stat_write_q <= refresh_write_request;
          stat_address <= refresh_write_address;
          table_enable_q <= table_write_request;
          table_write_q <= table_write_request;
          table_address <= table_write_address;
        end
        default: begin
          stat_enable_q <= cmp_write_request;
          stat_write_q <= cmp_write_request;
          stat_address <= cmp_write_address;
          table_enable_q <= query_read_request;
          table_write_q <= 1'b0;
          table_address <= query_read_address;
        end
      endcase
    end
  end

  // Drop an access registered just before reset asserts
  assign stat_enable = stat_enable_q & !rst;
  assign stat_write = stat_write_q & !rst;
  assign table_enable = table_enable_q & !rst;
  assign table_write = table_write_q & !rst;

endmodule
