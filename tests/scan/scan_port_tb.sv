// Shift bench for txe_port, on its layout netlist
module scan_port_tb;

  logic       clk = 1'b0;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  // 200 MHz test clock
  // In shift the port tree runs from core_clk through the clock mux, so port_clk is held low and chain 2
  // shifts only through the mux's test leg.
  always #2500 clk = ~clk;

  txe_port dut (
    .core_clk   (clk),
    .port_clk   (1'b0),
    .core_rst_n (1'b1),
    .port_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_check #(.CHAINS(3)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
