// Simulation model of the fakeregfile_64x64 two-port macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // write port, a mask bit of 1 writes that bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // A read in the same cycle as a write to its entry returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
