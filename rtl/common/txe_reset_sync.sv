// Reset synchronizer for a synchronous active-low reset
module txe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The raw reset is only sampled here, so assertion and release both take two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
