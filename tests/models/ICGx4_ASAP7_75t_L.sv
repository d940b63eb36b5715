// Simulation model of the kit's ICGx4 for the project's own benches
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // Transparent while the clock is low, so the enable is taken at the rising edge
  always_latch begin
    if (!CLK) begin
      open_q <= ENA || SE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
