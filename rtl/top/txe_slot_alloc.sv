// Slot allocator. Each core cycle it picks one access for the slot table:
// a pending initialization or register-port access first, else the next
// port in round-robin order from the per-port request queues. The access
// reads its entry, and two cycles later the grant step takes the newer of
// the last two results with the same key in place of the table data,
// masks and increments, writes the entry back and registers the grant.
module txe_slot_alloc
  import txe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // requests, straight from the partition output registers
  input  logic [3:0]           req_valid,
  input  logic [4*KEY_W-1:0]   req_key,

  // grants, one data set for all ports with a valid per port
  output logic [3:0]           gnt_valid,
  output logic [INDEX_W-1:0]   gnt_index,
  output logic [SEQ_W-1:0]     gnt_seq,
  output logic [TAG_W-1:0]     gnt_tag,
  output logic [KEY_W-1:0]     gnt_key,
  output logic [1:0]           gnt_port,
  output logic                 gnt_any,

  // one pulse for each flag released on the flag bus
  input  logic                 tag_release,

  // configuration and register-port table access
  input  logic [3:0]           ring,
  input  logic                 init_start,
  output logic                 init_busy,
  input  logic                 table_start,
  input  logic                 table_write,
  input  logic [KEY_W-1:0]     table_key,
  input  logic [INDEX_W-1:0]   table_index,
  input  logic [SEQ_W-1:0]     table_seq,
  output logic                 table_done,
  output logic [INDEX_W-1:0]   table_read_index,
  output logic [SEQ_W-1:0]     table_read_seq
);

  localparam int ENTRY_W = INDEX_W + SEQ_W;
  localparam int QUEUE_DEPTH = CREDITS;

  typedef enum logic [1:0] {
    OP_GRANT = 2'd0,
    OP_READ  = 2'd1,
    OP_WRITE = 2'd2,
    OP_INIT  = 2'd3
  } op_t;

  // input registers
  logic [3:0]       in_valid;
  logic [KEY_W-1:0] in_key [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      in_key[port] <= req_key[port*KEY_W +: KEY_W];
    end
  end

  // request queues, head in entry 0
  logic [KEY_W-1:0] queue_key [4][QUEUE_DEPTH];
  logic [2:0]       queue_count [4];
  logic [3:0]       cand_valid;
  logic [KEY_W-1:0] cand_key [4];
  logic [3:0]       pop;
  logic [3:0]       push;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (queue_count[port] != 3'd0) begin
        cand_valid[port] = 1'b1;
        cand_key[port] = queue_key[port][0];
      end else begin
        cand_valid[port] = in_valid[port];
        cand_key[port] = in_key[port];
      end
    end
  end

  // A request taken straight from the input register bypasses the empty queue.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      push[port] = in_valid[port] && !(pop[port] && queue_count[port] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        queue_count[port] <= 3'd0;
      end else begin
        queue_count[port] <= queue_count[port] + 3'(push[port]) - 3'(pop[port] && queue_count[port] != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (pop[port] && queue_count[port] != 3'd0) begin
          if (push[port] && 3'(slot) == queue_count[port] - 3'd1) begin
            queue_key[port][slot] <= in_key[port];
          end else if (slot < QUEUE_DEPTH - 1) begin
            queue_key[port][slot] <= queue_key[port][slot+1];
          end
        end else if (push[port] && 3'(slot) == queue_count[port]) begin
          queue_key[port][slot] <= in_key[port];
        end
      end
    end
  end

  // tag accounting
  logic [TAG_W-1:0] tag_next;
  logic [TAG_W:0]   tags_used;
  logic             tags_full;
  logic             claim;

  logic [TAG_W:0]   tags_hold;
  logic [TAG_W:0]   tags_freed;

  assign tags_full = tags_used[TAG_W];

  // tag_release comes from xf_ready late in the cycle, so it only selects
  assign tags_hold = tags_used + (TAG_W+1)'(claim);
  assign tags_freed = tags_hold - (TAG_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_next <= '0;
      tags_used <= '0;
    end else begin
      tag_next <= tag_next + TAG_W'(claim);
      tags_used <= tag_release ? tags_freed : tags_hold;
    end
  end

  // initialization sequencer
  logic [KEY_W-1:0] init_key;
  logic             init_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_key <= '0;
    end else if (init_issue) begin
      init_key <= init_key + KEY_W'(1);
      if (init_key == KEY_W'(KEYS - 1)) begin
        init_busy <= 1'b0;
      end
    end else if (init_start) begin
      init_busy <= 1'b1;
      init_key <= '0;
    end
  end

  // register-port access waiting for the pipeline
  logic table_pending;
  logic table_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_start) begin
      table_pending <= 1'b1;
    end else if (table_issue) begin
      table_pending <= 1'b0;
    end
  end

  // arbitration
  logic [1:0]       rr_first;
  logic             port_pick;
  logic [1:0]       port_winner;
  logic             issue_valid;
  op_t              issue_op;
  logic [KEY_W-1:0] issue_key;

  always_comb begin
    port_pick = 1'b0;
    port_winner = rr_first;
    for (int offset = 3; offset >= 0; offset--) begin
      if (cand_valid[rr_first + 2'(offset)]) begin
        port_pick = 1'b1;
        port_winner = rr_first + 2'(offset);
      end
    end
  end

  assign init_issue = init_busy;
  assign table_issue = table_pending && !init_busy;
  assign claim = port_pick && !init_busy && !table_pending && !tags_full;

  always_comb begin
    pop = '0;
    if (claim) begin
      pop[port_winner] = 1'b1;
    end
  end

  always_comb begin
    issue_valid = init_issue || table_issue || claim;
    if (init_issue) begin
      issue_op = OP_INIT;
      issue_key = init_key;
    end else if (table_issue) begin
      if (table_write) begin
        issue_op = OP_WRITE;
      end else begin
        issue_op = OP_READ;
      end
      issue_key = table_key;
    end else begin
      issue_op = OP_GRANT;
      issue_key = cand_key[port_winner];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_first <= 2'd0;
    end else if (claim) begin
      rr_first <= port_winner + 2'd1;
    end
  end

  // slot table
  logic               table_write_enable;
  logic [KEY_W-1:0]   table_write_key;
  logic [63:0]        table_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  txe_rf_128x64 u_table (
    .clk          (clk),
    .read_enable  (issue_valid),
    .read_addr    (issue_key),
    .read_data    (table_read_data),
    .write_enable (table_write_enable),
    .write_addr   (table_write_key),
    .write_data   (table_write_data)
  );

  // stage 1, table read
  logic             s1_valid;
  op_t              s1_op;
  logic [KEY_W-1:0] s1_key;
  logic [1:0]       s1_port;
  logic [TAG_W-1:0] s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= issue_op;
    s1_key <= issue_key;
    s1_port <= port_winner;
    s1_tag <= tag_next;
  end

  // forward registers, newest in fwd1
  logic               fwd1_valid;
  logic [KEY_W-1:0]   fwd1_key;
  logic [INDEX_W-1:0] fwd1_index;
  logic [SEQ_W-1:0]   fwd1_seq;
  logic [INDEX_W-1:0] fwd2_index;
  logic [SEQ_W-1:0]   fwd2_seq;
  logic [INDEX_W-1:0] fwd2_index_inc;
  logic [SEQ_W-1:0]   fwd2_seq_inc;
  logic [INDEX_W-1:0] fwd1_index_inc;
  logic [SEQ_W-1:0]   fwd1_seq_inc;

  assign fwd1_index_inc = fwd1_index + INDEX_W'(1);
  assign fwd1_seq_inc = fwd1_seq + SEQ_W'(1);

  // stage 2, registered table data
  logic               s2_valid;
  op_t                s2_op;
  logic [KEY_W-1:0]   s2_key;
  logic [1:0]         s2_port;
  logic [TAG_W-1:0]   s2_tag;
  logic [INDEX_W-1:0] s2_index;
  logic [SEQ_W-1:0]   s2_seq;
  logic [INDEX_W-1:0] s2_index_inc;
  logic [SEQ_W-1:0]   s2_seq_inc;
  logic               s2_take_fwd1;
  logic               s2_take_fwd2;
  logic               s2_take_table;

  logic               hit1;
  logic               hit2;

  assign hit1 = s2_valid && s2_key == s1_key;
  assign hit2 = fwd1_valid && fwd1_key == s1_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The key compares are made here against the two accesses ahead, which
  // are the forward registers of the next cycle, and the table data is
  // incremented on its way in. The grant step then starts from flops only.
  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_key <= s1_key;
    s2_port <= s1_port;
    s2_tag <= s1_tag;
    s2_index <= table_read_data[SEQ_W +: INDEX_W];
    s2_seq <= table_read_data[SEQ_W-1:0];
    s2_index_inc <= table_read_data[SEQ_W +: INDEX_W] + INDEX_W'(1);
    s2_seq_inc <= table_read_data[SEQ_W-1:0] + SEQ_W'(1);
    s2_take_fwd1 <= hit1;
    s2_take_fwd2 <= !hit1 && hit2;
    s2_take_table <= !hit1 && !hit2;
  end

  // ring mask, registered off the grant step
  logic [INDEX_W-1:0] ring_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_mask <= '1;
    end else begin
      ring_mask <= INDEX_W'((13'd1 << ring) - 13'd1);
    end
  end

  // grant step, the newer matching result replaces the table data
  logic [INDEX_W-1:0] src_index;
  logic [SEQ_W-1:0]   src_seq;
  logic [INDEX_W-1:0] src_index_inc;
  logic [SEQ_W-1:0]   src_seq_inc;
  logic [INDEX_W-1:0] new_index;
  logic [SEQ_W-1:0]   new_seq;

  // one-hot selects from flops to keep the mux shallow
  always_comb begin
    src_index = ({INDEX_W{s2_take_fwd1}} & fwd1_index)
              | ({INDEX_W{s2_take_fwd2}} & fwd2_index)
              | ({INDEX_W{s2_take_table}} & s2_index);
    src_seq = ({SEQ_W{s2_take_fwd1}} & fwd1_seq)
            | ({SEQ_W{s2_take_fwd2}} & fwd2_seq)
            | ({SEQ_W{s2_take_table}} & s2_seq);
    src_index_inc = ({INDEX_W{s2_take_fwd1}} & fwd1_index_inc)
                  | ({INDEX_W{s2_take_fwd2}} & fwd2_index_inc)
                  | ({INDEX_W{s2_take_table}} & s2_index_inc);
    src_seq_inc = ({SEQ_W{s2_take_fwd1}} & fwd1_seq_inc)
                | ({SEQ_W{s2_take_fwd2}} & fwd2_seq_inc)
                | ({SEQ_W{s2_take_table}} & s2_seq_inc);
  end

  always_comb begin
    case (s2_op)
      OP_GRANT: begin
        new_index = src_index_inc & ring_mask;
        new_seq = src_seq_inc;
      end
      OP_READ: begin
        new_index = src_index;
        new_seq = src_seq;
      end
      OP_WRITE: begin
        new_index = table_index;
        new_seq = table_seq;
      end
      default: begin
        new_index = '0;
        new_seq = '0;
      end
    endcase
  end

  // write back, two edges after the read address was sampled
  assign table_write_enable = s2_valid && s2_op != OP_READ;
  assign table_write_key = s2_key;
  assign table_write_data = {{(64-ENTRY_W){1'b0}}, new_index, new_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd1_valid <= 1'b0;
    end else begin
      fwd1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    fwd1_key <= s2_key;
    fwd1_index <= new_index;
    fwd1_seq <= new_seq;
    fwd2_index <= fwd1_index;
    fwd2_seq <= fwd1_seq;
    fwd2_index_inc <= fwd1_index_inc;
    fwd2_seq_inc <= fwd1_seq_inc;
  end

  // grant and register-port result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_any <= 1'b0;
      table_done <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        gnt_valid[port] <= s2_valid && s2_op == OP_GRANT && s2_port == 2'(port);
      end
      gnt_any <= s2_valid && s2_op == OP_GRANT;
      table_done <= s2_valid && (s2_op == OP_READ || s2_op == OP_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    gnt_index <= src_index & ring_mask;
    gnt_seq <= src_seq;
    gnt_tag <= s2_tag;
    gnt_key <= s2_key;
    gnt_port <= s2_port;
    table_read_index <= src_index;
    table_read_seq <= src_seq;
  end

  // The checks start at the first reset, because the state before it is arbitrary.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && check_armed) begin
      for (int port = 0; port < 4; port++) begin
        assert (!(push[port] && !pop[port] && queue_count[port] == 3'(QUEUE_DEPTH)))
          else $error("slot request queue %0d overflow", port);
      end
      assert (!(tag_release && tags_used == '0 && !claim))
        else $error("tag released with none outstanding");
    end
  end

endmodule
