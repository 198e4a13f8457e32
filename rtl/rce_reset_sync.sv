// Reset synchronizer

module rce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Two plain flops, so assertion and release both follow the clock
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst = !stage2_n;

endmodule
