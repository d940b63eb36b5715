// Dezful-TXE top level: four port partitions, the slot allocator, the flag
// sequencer, the accumulator banks and the register port
module txe_top
  import txe_pkg::*;
(
  input  logic         p0_disp_valid,
  output logic         p0_disp_ready,
  input  logic [127:0] p0_disp_data,
  input  logic         p0_ret_valid,
  output logic         p0_ret_ready,
  input  logic [127:0] p0_ret_data,
  input  logic         p1_disp_valid,
  output logic         p1_disp_ready,
  input  logic [127:0] p1_disp_data,
  input  logic         p1_ret_valid,
  output logic         p1_ret_ready,
  input  logic [127:0] p1_ret_data,
  input  logic         p2_disp_valid,
  output logic         p2_disp_ready,
  input  logic [127:0] p2_disp_data,
  input  logic         p2_ret_valid,
  output logic         p2_ret_ready,
  input  logic [127:0] p2_ret_data,
  input  logic         p3_disp_valid,
  output logic         p3_disp_ready,
  input  logic [127:0] p3_disp_data,
  input  logic         p3_ret_valid,
  output logic         p3_ret_ready,
  input  logic [127:0] p3_ret_data,
  output logic         x0_disp_valid,
  input  logic         x0_disp_ready,
  output logic [127:0] x0_disp_data,
  input  logic         x0_disp_done,
  output logic         x0_ret_valid,
  input  logic         x0_ret_ready,
  output logic [127:0] x0_ret_data,
  output logic         x1_disp_valid,
  input  logic         x1_disp_ready,
  output logic [127:0] x1_disp_data,
  input  logic         x1_disp_done,
  output logic         x1_ret_valid,
  input  logic         x1_ret_ready,
  output logic [127:0] x1_ret_data,
  output logic         x2_disp_valid,
  input  logic         x2_disp_ready,
  output logic [127:0] x2_disp_data,
  input  logic         x2_disp_done,
  output logic         x2_ret_valid,
  input  logic         x2_ret_ready,
  output logic [127:0] x2_ret_data,
  output logic         x3_disp_valid,
  input  logic         x3_disp_ready,
  output logic [127:0] x3_disp_data,
  input  logic         x3_disp_done,
  output logic         x3_ret_valid,
  input  logic         x3_ret_ready,
  output logic [127:0] x3_ret_data,
  output logic         xf_valid,
  input  logic         xf_ready,
  output logic [63:0]  xf_data,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         core_clk,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n0,
  input  logic         port_rst_n1,
  input  logic         port_rst_n2,
  input  logic         port_rst_n3,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // scan_in[15:12] feed the top chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  txe_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  txe_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // Registered core reset, one copy per partition and one for the units,
  // so every core flop at both levels leaves reset on the same edge.
  logic [3:0] port_core_rst_n;
  logic       unit_rst_n;

  always_ff @(posedge core_clk) begin
    port_core_rst_n <= {4{core_rst_sync_n}};
    unit_rst_n <= core_rst_sync_n;
  end

  // partition-side nets
  logic [3:0]         slot_req_valid;
  logic [4*KEY_W-1:0] slot_req_key;
  logic [3:0]         slot_gnt_valid;
  logic [INDEX_W-1:0] slot_gnt_index;
  logic [SEQ_W-1:0]   slot_gnt_seq;
  logic [TAG_W-1:0]   slot_gnt_tag;
  logic [3:0]         flag_done_valid;
  logic [4*TAG_W-1:0] flag_done_tag;
  logic [3:0]         flag_done_error;
  logic [3:0]         acc_ce [4];
  logic [3:0]         acc_we [4];
  logic [31:0]        acc_addr [4];
  logic [255:0]       acc_wdata [4];
  logic [255:0]       acc_rdata [4];
  logic [3:0]         evt_msg;
  logic [3:0]         evt_flit;
  logic [7:0]         evt_elem;
  logic [3:0]         evt_stall;
  logic [3:0]         evt_range;
  logic [3:0]         evt_flush;
  logic [3:0]         evt_abort;

  // control to the partitions, one register per partition
  logic ctl_disp_enable;
  logic ctl_comb_enable;
  logic ctl_run;
  logic [3:0] port_disp_enable;
  logic [3:0] port_comb_enable;
  logic [3:0] port_run;

  always_ff @(posedge core_clk) begin
    if (!unit_rst_n) begin
      port_disp_enable <= '1;
      port_comb_enable <= '1;
      port_run <= '0;
    end else begin
      port_disp_enable <= {4{ctl_disp_enable}};
      port_comb_enable <= {4{ctl_comb_enable}};
      port_run <= {4{ctl_run}};
    end
  end

  // top chains are stitched in the layout
  assign scan_out[15:12] = 4'd0;

  // port 0
  txe_port u_port0 (
    .port_clk        (port_clk0),
    .port_rst_n      (port_rst_n0),
    .p_disp_valid    (p0_disp_valid),
    .p_disp_ready    (p0_disp_ready),
    .p_disp_data     (p0_disp_data),
    .p_ret_valid     (p0_ret_valid),
    .p_ret_ready     (p0_ret_ready),
    .p_ret_data      (p0_ret_data),
    .core_clk        (core_clk),
    .core_rst_n      (port_core_rst_n[0]),
    .x_disp_valid    (x0_disp_valid),
    .x_disp_ready    (x0_disp_ready),
    .x_disp_data     (x0_disp_data),
    .x_disp_done     (x0_disp_done),
    .x_ret_valid     (x0_ret_valid),
    .x_ret_ready     (x0_ret_ready),
    .x_ret_data      (x0_ret_data),
    .slot_req_valid  (slot_req_valid[0]),
    .slot_req_key    (slot_req_key[6:0]),
    .slot_gnt_valid  (slot_gnt_valid[0]),
    .slot_gnt_index  (slot_gnt_index),
    .slot_gnt_seq    (slot_gnt_seq),
    .slot_gnt_tag    (slot_gnt_tag),
    .flag_done_valid (flag_done_valid[0]),
    .flag_done_tag   (flag_done_tag[5:0]),
    .flag_done_error (flag_done_error[0]),
    .acc_ce          (acc_ce[0]),
    .acc_we          (acc_we[0]),
    .acc_addr        (acc_addr[0]),
    .acc_wdata       (acc_wdata[0]),
    .acc_rdata       (acc_rdata[0]),
    .ctl_disp_enable (port_disp_enable[0]),
    .ctl_comb_enable (port_comb_enable[0]),
    .ctl_run         (port_run[0]),
    .evt_msg         (evt_msg[0]),
    .evt_flit        (evt_flit[0]),
    .evt_elem        (evt_elem[1:0]),
    .evt_stall       (evt_stall[0]),
    .evt_range       (evt_range[0]),
    .evt_flush       (evt_flush[0]),
    .evt_abort       (evt_abort[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2:0]),
    .scan_out        (scan_out[2:0])
  );

  txe_acc u_acc0 (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .acc_ce    (acc_ce[0]),
    .acc_we    (acc_we[0]),
    .acc_addr  (acc_addr[0]),
    .acc_wdata (acc_wdata[0]),
    .acc_rdata (acc_rdata[0])
  );

  // port 1
  txe_port u_port1 (
    .port_clk        (port_clk1),
    .port_rst_n      (port_rst_n1),
    .p_disp_valid    (p1_disp_valid),
    .p_disp_ready    (p1_disp_ready),
    .p_disp_data     (p1_disp_data),
    .p_ret_valid     (p1_ret_valid),
    .p_ret_ready     (p1_ret_ready),
    .p_ret_data      (p1_ret_data),
    .core_clk        (core_clk),
    .core_rst_n      (port_core_rst_n[1]),
    .x_disp_valid    (x1_disp_valid),
    .x_disp_ready    (x1_disp_ready),
    .x_disp_data     (x1_disp_data),
    .x_disp_done     (x1_disp_done),
    .x_ret_valid     (x1_ret_valid),
    .x_ret_ready     (x1_ret_ready),
    .x_ret_data      (x1_ret_data),
    .slot_req_valid  (slot_req_valid[1]),
    .slot_req_key    (slot_req_key[13:7]),
    .slot_gnt_valid  (slot_gnt_valid[1]),
    .slot_gnt_index  (slot_gnt_index),
    .slot_gnt_seq    (slot_gnt_seq),
    .slot_gnt_tag    (slot_gnt_tag),
    .flag_done_valid (flag_done_valid[1]),
    .flag_done_tag   (flag_done_tag[11:6]),
    .flag_done_error (flag_done_error[1]),
    .acc_ce          (acc_ce[1]),
    .acc_we          (acc_we[1]),
    .acc_addr        (acc_addr[1]),
    .acc_wdata       (acc_wdata[1]),
    .acc_rdata       (acc_rdata[1]),
    .ctl_disp_enable (port_disp_enable[1]),
    .ctl_comb_enable (port_comb_enable[1]),
    .ctl_run         (port_run[1]),
    .evt_msg         (evt_msg[1]),
    .evt_flit        (evt_flit[1]),
    .evt_elem        (evt_elem[3:2]),
    .evt_stall       (evt_stall[1]),
    .evt_range       (evt_range[1]),
    .evt_flush       (evt_flush[1]),
    .evt_abort       (evt_abort[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:3]),
    .scan_out        (scan_out[5:3])
  );

  txe_acc u_acc1 (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .acc_ce    (acc_ce[1]),
    .acc_we    (acc_we[1]),
    .acc_addr  (acc_addr[1]),
    .acc_wdata (acc_wdata[1]),
    .acc_rdata (acc_rdata[1])
  );

  // port 2
  txe_port u_port2 (
    .port_clk        (port_clk2),
    .port_rst_n      (port_rst_n2),
    .p_disp_valid    (p2_disp_valid),
    .p_disp_ready    (p2_disp_ready),
    .p_disp_data     (p2_disp_data),
    .p_ret_valid     (p2_ret_valid),
    .p_ret_ready     (p2_ret_ready),
    .p_ret_data      (p2_ret_data),
    .core_clk        (core_clk),
    .core_rst_n      (port_core_rst_n[2]),
    .x_disp_valid    (x2_disp_valid),
    .x_disp_ready    (x2_disp_ready),
    .x_disp_data     (x2_disp_data),
    .x_disp_done     (x2_disp_done),
    .x_ret_valid     (x2_ret_valid),
    .x_ret_ready     (x2_ret_ready),
    .x_ret_data      (x2_ret_data),
    .slot_req_valid  (slot_req_valid[2]),
    .slot_req_key    (slot_req_key[20:14]),
    .slot_gnt_valid  (slot_gnt_valid[2]),
    .slot_gnt_index  (slot_gnt_index),
    .slot_gnt_seq    (slot_gnt_seq),
    .slot_gnt_tag    (slot_gnt_tag),
    .flag_done_valid (flag_done_valid[2]),
    .flag_done_tag   (flag_done_tag[17:12]),
    .flag_done_error (flag_done_error[2]),
    .acc_ce          (acc_ce[2]),
    .acc_we          (acc_we[2]),
    .acc_addr        (acc_addr[2]),
    .acc_wdata       (acc_wdata[2]),
    .acc_rdata       (acc_rdata[2]),
    .ctl_disp_enable (port_disp_enable[2]),
    .ctl_comb_enable (port_comb_enable[2]),
    .ctl_run         (port_run[2]),
    .evt_msg         (evt_msg[2]),
    .evt_flit        (evt_flit[2]),
    .evt_elem        (evt_elem[5:4]),
    .evt_stall       (evt_stall[2]),
    .evt_range       (evt_range[2]),
    .evt_flush       (evt_flush[2]),
    .evt_abort       (evt_abort[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[8:6]),
    .scan_out        (scan_out[8:6])
  );

  txe_acc u_acc2 (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .acc_ce    (acc_ce[2]),
    .acc_we    (acc_we[2]),
    .acc_addr  (acc_addr[2]),
    .acc_wdata (acc_wdata[2]),
    .acc_rdata (acc_rdata[2])
  );

  // port 3
  txe_port u_port3 (
    .port_clk        (port_clk3),
    .port_rst_n      (port_rst_n3),
    .p_disp_valid    (p3_disp_valid),
    .p_disp_ready    (p3_disp_ready),
    .p_disp_data     (p3_disp_data),
    .p_ret_valid     (p3_ret_valid),
    .p_ret_ready     (p3_ret_ready),
    .p_ret_data      (p3_ret_data),
    .core_clk        (core_clk),
    .core_rst_n      (port_core_rst_n[3]),
    .x_disp_valid    (x3_disp_valid),
    .x_disp_ready    (x3_disp_ready),
    .x_disp_data     (x3_disp_data),
    .x_disp_done     (x3_disp_done),
    .x_ret_valid     (x3_ret_valid),
    .x_ret_ready     (x3_ret_ready),
    .x_ret_data      (x3_ret_data),
    .slot_req_valid  (slot_req_valid[3]),
    .slot_req_key    (slot_req_key[27:21]),
    .slot_gnt_valid  (slot_gnt_valid[3]),
    .slot_gnt_index  (slot_gnt_index),
    .slot_gnt_seq    (slot_gnt_seq),
    .slot_gnt_tag    (slot_gnt_tag),
    .flag_done_valid (flag_done_valid[3]),
    .flag_done_tag   (flag_done_tag[23:18]),
    .flag_done_error (flag_done_error[3]),
    .acc_ce          (acc_ce[3]),
    .acc_we          (acc_we[3]),
    .acc_addr        (acc_addr[3]),
    .acc_wdata       (acc_wdata[3]),
    .acc_rdata       (acc_rdata[3]),
    .ctl_disp_enable (port_disp_enable[3]),
    .ctl_comb_enable (port_comb_enable[3]),
    .ctl_run         (port_run[3]),
    .evt_msg         (evt_msg[3]),
    .evt_flit        (evt_flit[3]),
    .evt_elem        (evt_elem[7:6]),
    .evt_stall       (evt_stall[3]),
    .evt_range       (evt_range[3]),
    .evt_flush       (evt_flush[3]),
    .evt_abort       (evt_abort[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:9]),
    .scan_out        (scan_out[11:9])
  );

  txe_acc u_acc3 (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .acc_ce    (acc_ce[3]),
    .acc_we    (acc_we[3]),
    .acc_addr  (acc_addr[3]),
    .acc_wdata (acc_wdata[3]),
    .acc_rdata (acc_rdata[3])
  );

  // slot allocator
  logic               gnt_any;
  logic [KEY_W-1:0]   gnt_key;
  logic [1:0]         gnt_port;
  logic               tag_release;
  logic [3:0]         ring;
  logic               init_start;
  logic               init_busy;
  logic               table_start;
  logic               table_write;
  logic [KEY_W-1:0]   table_key;
  logic [INDEX_W-1:0] table_index;
  logic [SEQ_W-1:0]   table_seq;
  logic               table_done;
  logic [INDEX_W-1:0] table_read_index;
  logic [SEQ_W-1:0]   table_read_seq;
  logic [TAG_W:0]     outstanding;

  txe_slot_alloc u_slot (
    .clk              (core_clk),
    .rst_n            (unit_rst_n),
    .req_valid        (slot_req_valid),
    .req_key          (slot_req_key),
    .gnt_valid        (slot_gnt_valid),
    .gnt_index        (slot_gnt_index),
    .gnt_seq          (slot_gnt_seq),
    .gnt_tag          (slot_gnt_tag),
    .gnt_key          (gnt_key),
    .gnt_port         (gnt_port),
    .gnt_any          (gnt_any),
    .tag_release      (tag_release),
    .ring             (ring),
    .init_start       (init_start),
    .init_busy        (init_busy),
    .table_start      (table_start),
    .table_write      (table_write),
    .table_key        (table_key),
    .table_index      (table_index),
    .table_seq        (table_seq),
    .table_done       (table_done),
    .table_read_index (table_read_index),
    .table_read_seq   (table_read_seq)
  );

  // flag sequencer
  logic              flag_valid;
  logic              flag_ready;
  logic [FLAG_W-1:0] flag_data;
  logic              flag_sent;

  txe_flag_seq u_flag (
    .clk         (core_clk),
    .rst_n       (unit_rst_n),
    .gnt_any     (gnt_any),
    .gnt_tag     (slot_gnt_tag),
    .gnt_key     (gnt_key),
    .gnt_index   (slot_gnt_index),
    .gnt_seq     (slot_gnt_seq),
    .gnt_port    (gnt_port),
    .done_valid  (flag_done_valid),
    .done_tag    (flag_done_tag),
    .done_error  (flag_done_error),
    .xf_valid    (flag_valid),
    .xf_ready    (flag_ready),
    .xf_data     (flag_data),
    .flag_sent   (flag_sent),
    .tag_release (tag_release),
    .outstanding (outstanding)
  );

  // flag bus slice at the pins
  txe_flag_slice #(
    .WIDTH (FLAG_W)
  ) u_flag_slice (
    .clk       (core_clk),
    .rst_n     (unit_rst_n),
    .in_valid  (flag_valid),
    .in_ready  (flag_ready),
    .in_data   (flag_data),
    .out_valid (xf_valid),
    .out_ready (xf_ready),
    .out_data  (xf_data),
    .sent      (flag_sent)
  );

  // register port
  txe_regs u_regs (
    .clk              (core_clk),
    .rst_n            (unit_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_sync_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .evt_msg          (evt_msg),
    .evt_flit         (evt_flit),
    .evt_elem         (evt_elem),
    .evt_stall        (evt_stall),
    .evt_range        (evt_range),
    .evt_flush        (evt_flush),
    .evt_abort        (evt_abort),
    .init_busy        (init_busy),
    .init_start       (init_start),
    .ring             (ring),
    .table_start      (table_start),
    .table_write      (table_write),
    .table_key        (table_key),
    .table_index      (table_index),
    .table_seq        (table_seq),
    .table_done       (table_done),
    .table_read_index (table_read_index),
    .table_read_seq   (table_read_seq),
    .outstanding      (outstanding),
    .ctl_disp_enable  (ctl_disp_enable),
    .ctl_comb_enable  (ctl_comb_enable),
    .ctl_run          (ctl_run)
  );

endmodule
