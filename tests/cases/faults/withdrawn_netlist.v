module shimmy_csi (clk);
  input clk;
  fakeram7_256x256 u_macro (.clk(clk));
endmodule
