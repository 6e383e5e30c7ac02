module clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_test : clk_functional;

endmodule
