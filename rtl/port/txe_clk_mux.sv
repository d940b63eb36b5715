// Clock select between the functional and the test clock
module txe_clk_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // The functional SDC cuts the test leg by this net's name, so it is kept through synthesis.
  (* keep *) logic test_leg;

  // test_mode is static through each test phase, so the select needs no glitch-free handover.
  assign test_leg = test_clk && test_mode;
  assign clk_out = test_leg || (func_clk && !test_mode);

endmodule
