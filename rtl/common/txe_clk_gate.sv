// Clock gate, the kit's integrated gate with scan enable
module txe_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // LVT like the tree's leaf buffers, which a gate replaces. ICGx4 into 16 flops is about as fast as BUFx8
  // into the 10 flops of a leaf.
  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
