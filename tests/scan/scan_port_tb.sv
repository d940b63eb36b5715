// Shift bench for txe_port, on its layout netlist
module scan_port_tb;

  logic       clk = 1'b0;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  // 200 MHz test clock on both clock pins
  always #2500 clk = ~clk;

  txe_port dut (
    .core_clk   (clk),
    .port_clk   (clk),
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
