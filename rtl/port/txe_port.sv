// Port partition
//
// Dispatch and return flits are framed at the port edge and cross to the core
// clock through two asynchronous FIFOs. On the core side, dispatch flits wait
// in a staging buffer for their slot grants and leave for the crossbar with
// slot, seq and tag filled in, while return flits go to the combine unit. A
// port reset closes both FIFOs and flushes the core side, and the FIFOs reopen
// through a handshake between the two clocks.
module txe_port (
  // port side
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic         p_disp_valid,
  output logic         p_disp_ready,
  input  logic [127:0] p_disp_data,
  input  logic         p_ret_valid,
  output logic         p_ret_ready,
  input  logic [127:0] p_ret_data,

  // core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // crossbar
  output logic         x_disp_valid,
  input  logic         x_disp_ready,
  output logic [127:0] x_disp_data,
  input  logic         x_disp_done,
  output logic         x_ret_valid,
  input  logic         x_ret_ready,
  output logic [127:0] x_ret_data,

  // slot allocator
  output logic         slot_req_valid,
  output logic [6:0]   slot_req_key,
  input  logic         slot_gnt_valid,
  input  logic [11:0]  slot_gnt_index,
  input  logic [31:0]  slot_gnt_seq,
  input  logic [5:0]   slot_gnt_tag,

  // flag sequencer
  output logic         flag_done_valid,
  output logic [5:0]   flag_done_tag,
  output logic         flag_done_error,

  // accumulator banks
  output logic [3:0]   acc_ce,
  output logic [3:0]   acc_we,
  output logic [31:0]  acc_addr,
  output logic [255:0] acc_wdata,
  input  logic [255:0] acc_rdata,

  // control and events
  input  logic         ctl_disp_enable,
  input  logic         ctl_comb_enable,
  input  logic         ctl_run,
  output logic         evt_msg,
  output logic         evt_flit,
  output logic [1:0]   evt_elem,
  output logic         evt_stall,
  output logic         evt_range,
  output logic         evt_flush,
  output logic         evt_abort,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  import txe_pkg::*;

  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;
  localparam int LEN_W = DH_LEN_HI - DH_LEN_LO + 1;

  // port clock domain
  logic               port_tree_clk;
  logic               port_sync_rst_n;
  logic               port_live;
  logic               port_wr_clear;
  logic               port_open;
  logic               port_run;
  logic               disp_rd_zero;
  logic               ret_rd_zero;
  logic [LEVEL_W-1:0] disp_wr_level;
  logic [LEVEL_W-1:0] ret_wr_level;
  logic               disp_wr_en;
  logic [FLIT_W-1:0]  disp_wr_data;
  logic               ret_wr_en;
  logic [FLIT_W-1:0]  ret_wr_data;

  // core clock domain
  logic               core_open;
  logic               flush;
  logic               flush_start;
  logic               flush_idle;
  logic               disp_wr_zero;
  logic               ret_wr_zero;
  logic               disp_rd_valid;
  logic [FLIT_W-1:0]  disp_rd_data;
  logic               disp_rd_pop;
  logic               ret_rd_valid;
  logic [FLIT_W-1:0]  ret_rd_data;
  logic               ret_rd_pop;
  logic               comb_in_valid;
  logic [FLIT_W-1:0]  comb_in_data;
  logic [1:0]         ret_buffer_count;
  logic               comb_in_pop;
  logic               comb_busy;

  logic               disp_enable;
  logic               comb_enable;
  logic               core_run;

  logic               credit_return;
  logic               credits_full;
  logic               stage_valid;
  logic               stage_is_header;
  logic [FLIT_W-1:0]  stage_data;
  logic               stage_take;
  logic               grant_avail;
  logic [INDEX_W-1:0] grant_index;
  logic [SEQ_W-1:0]   grant_seq;
  logic [TAG_W-1:0]   grant_tag;
  logic               grant_take;
  logic               grant_empty;
  logic               drain_take;
  logic               track_full;
  logic               track_empty;
  logic               alloc;
  logic [TAG_W-1:0]   alloc_tag;
  logic [LEN_W-1:0]   alloc_length;
  logic               fill;
  logic               out_idle;

  logic [1:0]         comb_evt_elem;
  logic               comb_evt_range;
  logic               comb_evt_abort;

  // port clock tree root
  // In scan shift the port-side tree runs from core_clk, so that both trees start at one pin
  // and the FIFO and flush crossings become paths of one clock at every level.
  txe_clk_mux u_port_clk_mux (
    .func_clk  (port_clk),
    .test_clk  (core_clk),
    .test_mode (scan_mode),
    .clk_out   (port_tree_clk)
  );

  // control inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      disp_enable <= 1'b0;
      comb_enable <= 1'b0;
      core_run <= 1'b0;
    end else begin
      disp_enable <= ctl_disp_enable;
      comb_enable <= ctl_comb_enable;
      core_run <= ctl_run;
    end
  end

  // open and flush handshake
  txe_flush_port u_flush_port (
    .port_clk   (port_tree_clk),
    .port_rst_n (port_rst_n),
    .core_open  (core_open),
    .core_run   (core_run),
    .rd_zero    (disp_rd_zero && ret_rd_zero),
    .rst_n      (port_sync_rst_n),
    .live       (port_live),
    .wr_clear   (port_wr_clear),
    .open       (port_open),
    .run        (port_run)
  );

  assign flush_idle = credits_full && grant_empty && track_empty && out_idle && !comb_busy;

  txe_flush_ctrl u_flush_ctrl (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .port_live   (port_live),
    .wr_zero     (disp_wr_zero && ret_wr_zero),
    .idle        (flush_idle),
    .open        (core_open),
    .flush       (flush),
    .flush_start (flush_start)
  );

  // port edge
  txe_port_frame #(
    .LEN_LO (DH_LEN_LO),
    .LEN_HI (DH_LEN_HI)
  ) u_disp_frame (
    .clk        (port_tree_clk),
    .rst_n      (port_sync_rst_n),
    .open       (port_open),
    .run        (port_run),
    .link_valid (p_disp_valid),
    .link_ready (p_disp_ready),
    .link_data  (p_disp_data),
    .fifo_level (disp_wr_level),
    .fifo_write (disp_wr_en),
    .fifo_data  (disp_wr_data)
  );

  txe_port_frame #(
    .LEN_LO (RH_LEN_LO),
    .LEN_HI (RH_LEN_HI)
  ) u_ret_frame (
    .clk        (port_tree_clk),
    .rst_n      (port_sync_rst_n),
    .open       (port_open),
    .run        (port_run),
    .link_valid (p_ret_valid),
    .link_ready (p_ret_ready),
    .link_data  (p_ret_data),
    .fifo_level (ret_wr_level),
    .fifo_write (ret_wr_en),
    .fifo_data  (ret_wr_data)
  );

  // clock crossing
  txe_afifo #(
    .WIDTH (FLIT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_disp_fifo (
    .wr_clk       (port_tree_clk),
    .wr_rst_n     (port_sync_rst_n),
    .test_enable  (scan_en),
    .wr_clear     (port_wr_clear),
    .wr_en        (disp_wr_en),
    .wr_data      (disp_wr_data),
    .wr_level     (disp_wr_level),
    .wr_peer_zero (disp_rd_zero),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_clear     (!core_open),
    .rd_pop       (disp_rd_pop),
    .rd_valid     (disp_rd_valid),
    .rd_data      (disp_rd_data),
    .rd_peer_zero (disp_wr_zero)
  );

  txe_afifo #(
    .WIDTH (FLIT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_ret_fifo (
    .wr_clk       (port_tree_clk),
    .wr_rst_n     (port_sync_rst_n),
    .test_enable  (scan_en),
    .wr_clear     (port_wr_clear),
    .wr_en        (ret_wr_en),
    .wr_data      (ret_wr_data),
    .wr_level     (ret_wr_level),
    .wr_peer_zero (ret_rd_zero),
    .rd_clk       (core_clk),
    .rd_rst_n     (core_rst_n),
    .rd_clear     (!core_open),
    .rd_pop       (ret_rd_pop),
    .rd_valid     (ret_rd_valid),
    .rd_data      (ret_rd_data),
    .rd_peer_zero (ret_wr_zero)
  );

  // dispatch staging and requests
  txe_disp_stage u_stage (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .open           (core_open),
    .enable         (disp_enable),
    .fifo_valid     (disp_rd_valid),
    .fifo_data      (disp_rd_data),
    .fifo_pop       (disp_rd_pop),
    .credit_return  (credit_return),
    .credits_full   (credits_full),
    .req_valid      (slot_req_valid),
    .req_key        (slot_req_key),
    .take           (stage_take),
    .head_valid     (stage_valid),
    .head_is_header (stage_is_header),
    .head_data      (stage_data)
  );

  // grants
  txe_disp_grant u_grant (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .gnt_valid     (slot_gnt_valid),
    .gnt_index     (slot_gnt_index),
    .gnt_seq       (slot_gnt_seq),
    .gnt_tag       (slot_gnt_tag),
    .take          (grant_take || drain_take),
    .avail         (grant_avail),
    .head_index    (grant_index),
    .head_seq      (grant_seq),
    .head_tag      (grant_tag),
    .credit_return (credit_return),
    .empty         (grant_empty)
  );

  // crossbar output
  txe_disp_out u_out (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .flush           (flush),
    .stage_valid     (stage_valid),
    .stage_is_header (stage_is_header),
    .stage_data      (stage_data),
    .stage_take      (stage_take),
    .grant_avail     (grant_avail),
    .grant_index     (grant_index),
    .grant_seq       (grant_seq),
    .grant_tag       (grant_tag),
    .grant_take      (grant_take),
    .track_full      (track_full),
    .alloc           (alloc),
    .alloc_tag       (alloc_tag),
    .alloc_length    (alloc_length),
    .fill            (fill),
    .x_disp_valid    (x_disp_valid),
    .x_disp_ready    (x_disp_ready),
    .x_disp_data     (x_disp_data),
    .evt_msg         (evt_msg),
    .evt_flit        (evt_flit),
    .evt_stall       (evt_stall),
    .idle            (out_idle)
  );

  // completion tracking
  txe_disp_track u_track (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .alloc           (alloc),
    .alloc_tag       (alloc_tag),
    .alloc_length    (alloc_length),
    .fill            (fill),
    .full            (track_full),
    .empty           (track_empty),
    .x_disp_done     (x_disp_done),
    .drain_valid     (flush && grant_avail),
    .drain_tag       (grant_tag),
    .drain_take      (drain_take),
    .flag_done_valid (flag_done_valid),
    .flag_done_tag   (flag_done_tag),
    .flag_done_error (flag_done_error)
  );

  // return read buffer
  // Two registers between the return FIFO and the combine unit, so that the
  // FIFO read depends only on registered state and not on the combine unit's
  // decode of the flit it is looking at.
  assign ret_rd_pop = core_open && ret_rd_valid && (ret_buffer_count != 2'd2);

  txe_disp_queue #(
    .WIDTH     (FLIT_W),
    .DEPTH     (2),
    .GATE_BITS (FLIT_W)
  ) u_ret_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .clear       (!core_open),
    .push        (ret_rd_pop),
    .push_ahead  (ret_rd_pop),
    .push_data   (ret_rd_data),
    .pop         (comb_in_pop),
    .head_valid  (comb_in_valid),
    .head_data   (comb_in_data),
    .count       (ret_buffer_count)
  );

  // combine

  txe_combine u_combine (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (flush),
    .enable    (comb_enable),
    .in_valid  (comb_in_valid),
    .in_data   (comb_in_data),
    .in_pop    (comb_in_pop),
    .acc_ce    (acc_ce),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata),
    .out_valid (x_ret_valid),
    .out_ready (x_ret_ready),
    .out_data  (x_ret_data),
    .evt_elem  (comb_evt_elem),
    .evt_range (comb_evt_range),
    .evt_abort (comb_evt_abort),
    .busy      (comb_busy)
  );

  // event outputs
  // These flops store the complement and drive the ports from QN, because
  // ASAP7 flops only have QN.
  logic       flush_port_n;
  logic [1:0] elem_port_n;
  logic       range_port_n;
  logic       abort_port_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_port_n <= 1'b1;
      elem_port_n <= '1;
      range_port_n <= 1'b1;
      abort_port_n <= 1'b1;
    end else begin
      flush_port_n <= !flush_start;
      elem_port_n <= ~comb_evt_elem;
      range_port_n <= !comb_evt_range;
      abort_port_n <= !comb_evt_abort;
    end
  end

  assign evt_flush = !flush_port_n;
  assign evt_elem = ~elem_port_n;
  assign evt_range = !range_port_n;
  assign evt_abort = !abort_port_n;

  // Scan chains are stitched in the layout, so scan_in drives nothing here and the
  // outputs are tied low. scan_en reaches only the clock gates' test enables in the RTL.
  assign scan_out = '0;

endmodule
