// Netlist that still holds the withdrawn SRAM shape

module agave_rce_withdrawn (clk);
  input clk;

  fakeram_256x128 u_macro (.clk(clk));
endmodule
