// Four-state check of txe_top on its RTL: after reset no control output may be X or Z
`timescale 1ps/1ps
module xcheck_top_tb;

  logic core_clk = 1'b0;
  logic [3:0] port_clk = 4'd0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] port_rst_n = 4'd0;
  logic cfg_rst_n = 1'b0;

  logic [3:0]   disp_ready;
  logic [3:0]   ret_ready;
  logic [3:0]   disp_valid;
  logic [3:0]   ret_valid;
  logic [127:0] disp_data [4];
  logic [127:0] ret_data [4];
  logic         xf_valid;
  logic [63:0]  xf_data;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  always #444 core_clk = ~core_clk;
  always #500 port_clk[0] = ~port_clk[0];
  always #510 port_clk[1] = ~port_clk[1];
  always #490 port_clk[2] = ~port_clk[2];
  always #505 port_clk[3] = ~port_clk[3];
  always #5000 cfg_clk = ~cfg_clk;

  // Idle inputs, with the crossbar and the flag bus ready
  txe_top dut (
    .p0_disp_valid (1'b0),
    .p0_disp_ready (disp_ready[0]),
    .p0_disp_data  (128'd0),
    .p0_ret_valid  (1'b0),
    .p0_ret_ready  (ret_ready[0]),
    .p0_ret_data   (128'd0),
    .p1_disp_valid (1'b0),
    .p1_disp_ready (disp_ready[1]),
    .p1_disp_data  (128'd0),
    .p1_ret_valid  (1'b0),
    .p1_ret_ready  (ret_ready[1]),
    .p1_ret_data   (128'd0),
    .p2_disp_valid (1'b0),
    .p2_disp_ready (disp_ready[2]),
    .p2_disp_data  (128'd0),
    .p2_ret_valid  (1'b0),
    .p2_ret_ready  (ret_ready[2]),
    .p2_ret_data   (128'd0),
    .p3_disp_valid (1'b0),
    .p3_disp_ready (disp_ready[3]),
    .p3_disp_data  (128'd0),
    .p3_ret_valid  (1'b0),
    .p3_ret_ready  (ret_ready[3]),
    .p3_ret_data   (128'd0),
    .x0_disp_valid (disp_valid[0]),
    .x0_disp_ready (1'b1),
    .x0_disp_data  (disp_data[0]),
    .x0_disp_done  (1'b0),
    .x0_ret_valid  (ret_valid[0]),
    .x0_ret_ready  (1'b1),
    .x0_ret_data   (ret_data[0]),
    .x1_disp_valid (disp_valid[1]),
    .x1_disp_ready (1'b1),
    .x1_disp_data  (disp_data[1]),
    .x1_disp_done  (1'b0),
    .x1_ret_valid  (ret_valid[1]),
    .x1_ret_ready  (1'b1),
    .x1_ret_data   (ret_data[1]),
    .x2_disp_valid (disp_valid[2]),
    .x2_disp_ready (1'b1),
    .x2_disp_data  (disp_data[2]),
    .x2_disp_done  (1'b0),
    .x2_ret_valid  (ret_valid[2]),
    .x2_ret_ready  (1'b1),
    .x2_ret_data   (ret_data[2]),
    .x3_disp_valid (disp_valid[3]),
    .x3_disp_ready (1'b1),
    .x3_disp_data  (disp_data[3]),
    .x3_disp_done  (1'b0),
    .x3_ret_valid  (ret_valid[3]),
    .x3_ret_ready  (1'b1),
    .x3_ret_data   (ret_data[3]),
    .xf_valid      (xf_valid),
    .xf_ready      (1'b1),
    .xf_data       (xf_data),
    .cfg_req       (cfg_req),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .core_clk      (core_clk),
    .port_clk0     (port_clk[0]),
    .port_clk1     (port_clk[1]),
    .port_clk2     (port_clk[2]),
    .port_clk3     (port_clk[3]),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .port_rst_n0   (port_rst_n[0]),
    .port_rst_n1   (port_rst_n[1]),
    .port_rst_n2   (port_rst_n[2]),
    .port_rst_n3   (port_rst_n[3]),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  logic [29:0] controls;
  assign controls = {disp_ready, ret_ready, disp_valid, ret_valid, xf_valid, cfg_ack, scan_out};

  xcheck_monitor #(.WIDTH(30), .CYCLES(600)) u_monitor (
    .clk      (core_clk),
    .controls (controls)
  );

  // Every reset at its minimum: 10 cycles of core_clk, 8 of each port clock, 4 of cfg_clk
  initial begin
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  for (genvar port = 0; port < 4; port++) begin : g_port_reset
    initial begin
      repeat (8) @(posedge port_clk[port]);
      port_rst_n[port] = 1'b1;
    end
  end

  initial begin
    repeat (4) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  bit answered = 0;

  initial begin
    wait (core_rst_n && cfg_rst_n && (&port_rst_n));
    u_monitor.start();
    if (!answered) begin
      $display("xcheck: FAIL the register read was not acknowledged");
      $fatal(1);
    end
    $display("xcheck: pass, register read acknowledged with data %h", cfg_rdata);
    $finish;
  end

  // Test spoil: an X forced on xf_valid for five cycles
  initial begin
    if ($test$plusargs("spoil")) begin
      wait (core_rst_n && cfg_rst_n && (&port_rst_n));
      repeat (20) @(posedge core_clk);
      force dut.xf_valid = 1'bx;
      repeat (5) @(posedge core_clk);
      release dut.xf_valid;
    end
  end

  // One register read through the handshake while the monitor runs
  initial begin
    wait (core_rst_n && cfg_rst_n && (&port_rst_n));
    repeat (20) @(posedge cfg_clk);
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    answered = 1;
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
  end

endmodule
