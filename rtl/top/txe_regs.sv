// Register port. The cfg_clk front end hands each request across as a
// toggle with its address and data held, and the core side takes it once
// the toggle differs from the last one seen, executes it and returns its
// own toggle. Table commands run through the slot allocator, and the
// acknowledge waits for them.
module txe_regs
  import txe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,

  // register port pins
  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  // events, straight from the partition output registers
  input  logic [3:0]         evt_msg,
  input  logic [3:0]         evt_flit,
  input  logic [7:0]         evt_elem,
  input  logic [3:0]         evt_stall,
  input  logic [3:0]         evt_range,
  input  logic [3:0]         evt_flush,
  input  logic [3:0]         evt_abort,

  // slot allocator and flag sequencer
  input  logic               init_busy,
  output logic               init_start,
  output logic [3:0]         ring,
  output logic               table_start,
  output logic               table_write,
  output logic [KEY_W-1:0]   table_key,
  output logic [INDEX_W-1:0] table_index,
  output logic [SEQ_W-1:0]   table_seq,
  input  logic               table_done,
  input  logic [INDEX_W-1:0] table_read_index,
  input  logic [SEQ_W-1:0]   table_read_seq,
  input  logic [TAG_W:0]     outstanding,

  // control
  output logic               ctl_disp_enable,
  output logic               ctl_comb_enable,
  output logic               ctl_run
);

  // core state seen by the register port
  logic core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      ctl_run <= 1'b0;
    end else begin
      ctl_run <= !init_busy;
      if (!init_busy) begin
        core_up <= 1'b1;
      end
    end
  end

  // cfg_clk front end
  logic        req_toggle;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] core_rdata;

  txe_cfg_front u_front (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_toggle (req_toggle),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_toggle (ack_toggle),
    .core_rdata (core_rdata),
    .core_up    (core_up)
  );

  // crossing into core_clk
  logic req_sync;
  logic front_up;

  txe_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  txe_sync u_front_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_rst_n),
    .sync_out (front_up)
  );

  // request intake
  logic        req_seen;
  logic        busy;
  logic        accept;
  logic        op_valid;
  logic        op_write;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_table;
  logic        finish;

  assign accept = core_up && front_up && !busy && req_sync != req_seen;

  // A cfg reset clears the front end, so both toggles restart from 0.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_up || !front_up) begin
      req_seen <= 1'b0;
    end else if (accept) begin
      req_seen <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // The held bus has been stable since before the toggle was synchronized.
  always_ff @(posedge clk) begin
    if (accept) begin
      op_write <= held_write;
      op_addr <= held_addr;
      op_wdata <= held_wdata;
    end
  end

  // write decode
  logic write_ctrl;
  logic write_ring;
  logic write_init;
  logic write_taddr;
  logic write_tindex;
  logic write_tseq;
  logic write_tcmd;
  logic write_status;

  assign write_ctrl = op_valid && op_write && op_addr == REG_CTRL;
  assign write_ring = op_valid && op_write && op_addr == REG_RING;
  assign write_init = op_valid && op_write && op_addr == REG_INIT;
  assign write_taddr = op_valid && op_write && op_addr == REG_TADDR;
  assign write_tindex = op_valid && op_write && op_addr == REG_TINDEX;
  assign write_tseq = op_valid && op_write && op_addr == REG_TSEQ;
  assign write_tcmd = op_valid && op_write && op_addr == REG_TCMD;
  assign write_status = op_valid && op_write && op_addr == REG_STATUS;

  assign op_table = write_tcmd && (op_wdata[1:0] == TCMD_READ || op_wdata[1:0] == TCMD_WRITE);

  // control registers
  logic [1:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      ring <= 4'd12;
      table_key <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl <= op_wdata[1:0];
      end
      if (write_ring) begin
        ring <= op_wdata > 32'd12 ? 4'd12 : op_wdata[3:0];
      end
      if (write_taddr) begin
        table_key <= op_wdata[KEY_W-1:0];
      end
    end
  end

  assign ctl_disp_enable = ctrl[0];
  assign ctl_comb_enable = ctrl[1];

  // table access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
      table_seq <= '0;
    end else if (table_done && !table_write) begin
      table_index <= table_read_index;
      table_seq <= table_read_seq;
    end else begin
      if (write_tindex) begin
        table_index <= op_wdata[INDEX_W-1:0];
      end
      if (write_tseq) begin
        table_seq <= op_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_start <= 1'b0;
      table_start <= 1'b0;
      table_write <= 1'b0;
    end else begin
      init_start <= write_init && op_wdata[0];
      table_start <= op_table;
      if (op_table) begin
        table_write <= op_wdata[1:0] == TCMD_WRITE;
      end
    end
  end

  // status, a new event wins over a clear in the same cycle
  logic [11:0] status;
  logic [11:0] status_set;
  logic [3:0]  range_q;
  logic [3:0]  flush_q;
  logic [3:0]  abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_q <= '0;
      flush_q <= '0;
      abort_q <= '0;
    end else begin
      range_q <= evt_range;
      flush_q <= evt_flush;
      abort_q <= evt_abort;
    end
  end

  assign status_set = {abort_q, flush_q, range_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write_status) begin
      status <= (status & ~op_wdata[11:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // per-port counters
  logic [3:0]  msg_q;
  logic [3:0]  flit_q;
  logic [7:0]  elem_q;
  logic [3:0]  stall_q;
  logic [31:0] count_msg [4];
  logic [31:0] count_flit [4];
  logic [31:0] count_elem [4];
  logic [31:0] count_stall [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_q <= '0;
      flit_q <= '0;
      elem_q <= '0;
      stall_q <= '0;
    end else begin
      msg_q <= evt_msg;
      flit_q <= evt_flit;
      elem_q <= evt_elem;
      stall_q <= evt_stall;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        count_msg[port] <= '0;
        count_flit[port] <= '0;
        count_elem[port] <= '0;
        count_stall[port] <= '0;
      end else begin
        count_msg[port] <= count_msg[port] + 32'(msg_q[port]);
        count_flit[port] <= count_flit[port] + 32'(flit_q[port]);
        count_elem[port] <= count_elem[port] + 32'(elem_q[2*port +: 2]);
        count_stall[port] <= count_stall[port] + 32'(stall_q[port]);
      end
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (op_addr)
      REG_CTRL: read_value = {30'd0, ctrl};
      REG_RING: read_value = {28'd0, ring};
      REG_INIT: read_value = {31'd0, init_busy};
      REG_TADDR: read_value = {{(32-KEY_W){1'b0}}, table_key};
      REG_TINDEX: read_value = {{(32-INDEX_W){1'b0}}, table_index};
      REG_TSEQ: read_value = table_seq;
      REG_STATUS: read_value = {15'd0, init_busy, 4'd0, status};
      REG_OUTSTANDING: read_value = {{(31-TAG_W){1'b0}}, outstanding};
      default: begin
        if (op_addr[11:6] == REG_COUNTER_BASE[11:6] && op_addr[1:0] == 2'b00) begin
          case (op_addr[3:2])
            2'd0: read_value = count_msg[op_addr[5:4]];
            2'd1: read_value = count_flit[op_addr[5:4]];
            2'd2: read_value = count_elem[op_addr[5:4]];
            default: read_value = count_stall[op_addr[5:4]];
          endcase
        end
      end
    endcase
  end

  // finish and acknowledge
  logic table_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (op_table) begin
      table_wait <= 1'b1;
    end else if (table_done) begin
      table_wait <= 1'b0;
    end
  end

  assign finish = (op_valid && !op_table) || (table_wait && table_done);

  // The front end may still capture this word up to two cfg_clk edges after a core reset has
  // reached the core, so it has no reset and keeps the old core's answer through one.
  always_ff @(posedge clk) begin
    if (op_valid && !op_write) begin
      core_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_up || !front_up) begin
      ack_toggle <= 1'b0;
    end else if (finish) begin
      ack_toggle <= req_seen;
    end
  end

endmodule
