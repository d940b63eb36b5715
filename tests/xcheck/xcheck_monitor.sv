// Samples a bundle of control outputs on every falling edge once started, and fails on any X or Z
`timescale 1ps/1ps
module xcheck_monitor #(
  parameter int WIDTH = 1,
  parameter int CYCLES = 400
) (
  input logic             clk,
  input logic [WIDTH-1:0] controls
);

  int unknown = 0;

  task automatic start();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown < 10) begin
          $display("cycle %0d after reset: controls %b", cycle, controls);
        end
        unknown++;
      end
    end
    if (unknown != 0) begin
      $display("xcheck: FAIL %0d of %0d cycles with an unknown control output", unknown, CYCLES);
      $fatal(1);
    end
    $display("xcheck: %0d control bits known for %0d cycles after reset", WIDTH, CYCLES);
  endtask

endmodule
