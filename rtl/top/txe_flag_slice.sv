// Flag bus register slice at the south pins
//
// Two entries with registered ready on both sides, so xf_ready reaches only
// the slice's own flops next to the pins and the flag sequencer in the north
// strip sees a registered ready. A flag is delayed by one cycle.
module txe_flag_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             sent
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             send;

  assign take = in_valid && in_ready;
  assign send = out_valid && out_ready;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (send || !out_valid) begin
        out_valid <= spare_valid || take;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !spare_valid;
      end
    end
  end

  // Registered, so that xf_ready reaches nothing beyond the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= send;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (send || !out_valid) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
