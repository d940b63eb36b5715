// Shift bench for txe_top, on its layout netlist with the partition's own netlist in each copy
module scan_top_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // 200 MHz test clock on core_clk and cfg_clk
  // The partitions' port trees run from core_clk in shift, so the port clock pins are held low and the
  // chains 3i + 2 shift only through the clock muxes' test legs.
  always #2500 clk = ~clk;

  txe_top dut (
    .core_clk    (clk),
    .port_clk0   (1'b0),
    .port_clk1   (1'b0),
    .port_clk2   (1'b0),
    .port_clk3   (1'b0),
    .cfg_clk     (clk),
    .core_rst_n  (1'b1),
    .port_rst_n0 (1'b1),
    .port_rst_n1 (1'b1),
    .port_rst_n2 (1'b1),
    .port_rst_n3 (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_check #(.CHAINS(16)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
