// Four-state check of txe_port on its RTL: after reset no control output may be X or Z
`timescale 1ps/1ps
module xcheck_port_tb;

  logic port_clk = 1'b0;
  logic core_clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  logic         p_disp_ready;
  logic         p_ret_ready;
  logic         x_disp_valid;
  logic [127:0] x_disp_data;
  logic         x_ret_valid;
  logic [127:0] x_ret_data;
  logic         slot_req_valid;
  logic [6:0]   slot_req_key;
  logic         flag_done_valid;
  logic [5:0]   flag_done_tag;
  logic         flag_done_error;
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [255:0] acc_wdata;
  logic         evt_msg;
  logic         evt_flit;
  logic [1:0]   evt_elem;
  logic         evt_stall;
  logic         evt_range;
  logic         evt_flush;
  logic         evt_abort;
  logic [2:0]   scan_out;

  always #500 port_clk = ~port_clk;
  always #444 core_clk = ~core_clk;

  // Idle inputs, the crossbar ready and the unit enabled
  txe_port dut (
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .p_disp_valid    (1'b0),
    .p_disp_ready    (p_disp_ready),
    .p_disp_data     (128'd0),
    .p_ret_valid     (1'b0),
    .p_ret_ready     (p_ret_ready),
    .p_ret_data      (128'd0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .x_disp_valid    (x_disp_valid),
    .x_disp_ready    (1'b1),
    .x_disp_data     (x_disp_data),
    .x_disp_done     (1'b0),
    .x_ret_valid     (x_ret_valid),
    .x_ret_ready     (1'b1),
    .x_ret_data      (x_ret_data),
    .slot_req_valid  (slot_req_valid),
    .slot_req_key    (slot_req_key),
    .slot_gnt_valid  (1'b0),
    .slot_gnt_index  (12'd0),
    .slot_gnt_seq    (32'd0),
    .slot_gnt_tag    (6'd0),
    .flag_done_valid (flag_done_valid),
    .flag_done_tag   (flag_done_tag),
    .flag_done_error (flag_done_error),
    .acc_ce          (acc_ce),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (256'd0),
    .ctl_disp_enable (1'b1),
    .ctl_comb_enable (1'b1),
    .ctl_run         (1'b1),
    .evt_msg         (evt_msg),
    .evt_flit        (evt_flit),
    .evt_elem        (evt_elem),
    .evt_stall       (evt_stall),
    .evt_range       (evt_range),
    .evt_flush       (evt_flush),
    .evt_abort       (evt_abort),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (3'd0),
    .scan_out        (scan_out)
  );

  logic [22:0] controls;
  assign controls = {p_disp_ready, p_ret_ready, x_disp_valid, x_ret_valid, slot_req_valid, flag_done_valid,
                     acc_ce, acc_we, evt_msg, evt_flit, evt_elem, evt_stall, evt_range, evt_flush, evt_abort, scan_out};

  xcheck_monitor #(.WIDTH(23), .CYCLES(400)) u_monitor (
    .clk      (core_clk),
    .controls (controls)
  );

  // Both resets at their minimum of 8 cycles of their own clock
  initial begin
    repeat (8) @(posedge port_clk);
    port_rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    wait (port_rst_n && core_rst_n);
    u_monitor.start();
    $display("xcheck: pass");
    $finish;
  end

  // Test spoil: an X forced on x_disp_valid for five cycles
  initial begin
    if ($test$plusargs("spoil")) begin
      wait (port_rst_n && core_rst_n);
      repeat (20) @(posedge core_clk);
      force dut.x_disp_valid = 1'bx;
      repeat (5) @(posedge core_clk);
      release dut.x_disp_valid;
    end
  end

endmodule
