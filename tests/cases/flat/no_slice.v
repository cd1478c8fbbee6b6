// Slice netlist whose module has another name, so the top's slices stay unlinked
module pfb_slice_base (clk);
  input clk;
endmodule
