// Flag sequencer. Every grant writes its flag message into the order table
// at its tag, and the partitions report tags done in any order. A read
// pointer walks the tags in grant order, reads each entry once its done bit
// is set, and the result goes through a three-entry queue to the flag bus,
// which keeps one flag per cycle flowing across the table's read latency.
module txe_flag_seq
  import txe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // grant from the slot allocator
  input  logic               gnt_any,
  input  logic [TAG_W-1:0]   gnt_tag,
  input  logic [KEY_W-1:0]   gnt_key,
  input  logic [INDEX_W-1:0] gnt_index,
  input  logic [SEQ_W-1:0]   gnt_seq,
  input  logic [1:0]         gnt_port,

  // done reports, straight from the partition output registers
  input  logic [3:0]         done_valid,
  input  logic [4*TAG_W-1:0] done_tag,
  input  logic [3:0]         done_error,

  // flag bus
  output logic               xf_valid,
  input  logic               xf_ready,
  output logic [FLAG_W-1:0]  xf_data,

  // a flag left the engine at the pins, one cycle ago
  input  logic               flag_sent,

  output logic               tag_release,
  output logic [TAG_W:0]     outstanding
);

  localparam int QUEUE_DEPTH = 3;

  // done report registers
  logic [3:0]       report_valid;
  logic [TAG_W-1:0] report_tag [4];
  logic [3:0]       report_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_error <= done_error;
    for (int port = 0; port < 4; port++) begin
      report_tag[port] <= done_tag[port*TAG_W +: TAG_W];
    end
  end

  // order table
  logic               read_issue;
  logic [TAG_W-1:0]   read_tag;
  // The upper bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]        table_write_data;

  assign table_write_data = {{(64-FL_PORT_LO){1'b0}}, gnt_key, gnt_index, gnt_seq};

  txe_rf_64x64 u_table (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_tag),
    .read_data    (table_read_data),
    .write_enable (gnt_any),
    .write_addr   (gnt_tag),
    .write_data   (table_write_data)
  );

  // done, error and port bits
  logic [TAGS-1:0] done_bits;
  logic [TAGS-1:0] error_bits;
  logic [1:0]      port_bits [TAGS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_bits <= '0;
      error_bits <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (read_issue && read_tag == TAG_W'(tag)) begin
          done_bits[tag] <= 1'b0;
          error_bits[tag] <= 1'b0;
        end
        for (int port = 0; port < 4; port++) begin
          if (report_valid[port] && report_tag[port] == TAG_W'(tag)) begin
            done_bits[tag] <= 1'b1;
            if (report_error[port]) begin
              error_bits[tag] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gnt_any) begin
      port_bits[gnt_tag] <= gnt_port;
    end
  end

  // release in tag order
  logic             read_pending;
  logic [1:0]       read_port;
  logic             read_error;
  logic [2:0]       queue_count;
  logic             queue_room;

  // Room is counted with the read in flight and without this cycle's pop,
  // so xf_ready never reaches the table read enable.
  assign queue_room = queue_count + 3'(read_pending) < 3'(QUEUE_DEPTH);
  assign read_issue = done_bits[read_tag] && queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag <= '0;
      read_pending <= 1'b0;
    end else begin
      read_tag <= read_tag + TAG_W'(read_issue);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= port_bits[read_tag];
    read_error <= error_bits[read_tag];
  end

  // output queue, head in entry 0 drives the flag bus
  logic [FLAG_W-1:0] queue_data [QUEUE_DEPTH];
  logic [FLAG_W-1:0] arriving;
  logic              pop;

  assign arriving = {{(FLAG_W-FL_ERROR-1){1'b0}}, read_error, read_port, table_read_data[FL_KEY_HI:0]};
  assign pop = xf_valid && xf_ready;

  // Every next value is formed both ways, with and without a pop, and
  // xf_ready only selects between them at the flops, to keep the input
  // budget of the flag bus.
  logic [2:0]        count_hold;
  logic [2:0]        count_pop;
  logic [FLAG_W-1:0] data_hold [QUEUE_DEPTH];
  logic [FLAG_W-1:0] data_shift [QUEUE_DEPTH];

  assign count_hold = queue_count + 3'(read_pending);
  assign count_pop = count_hold - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      xf_valid <= 1'b0;
    end else if (pop) begin
      queue_count <= count_pop;
      xf_valid <= count_pop != 3'd0;
    end else begin
      queue_count <= count_hold;
      xf_valid <= count_hold != 3'd0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_pending && 3'(slot) == queue_count) begin
        data_hold[slot] = arriving;
      end else begin
        data_hold[slot] = queue_data[slot];
      end

      if (read_pending && 3'(slot) == queue_count - 3'd1) begin
        data_shift[slot] = arriving;
      end else if (slot < QUEUE_DEPTH - 1) begin
        data_shift[slot] = queue_data[slot+1];
      end else begin
        data_shift[slot] = queue_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (pop) begin
        queue_data[slot] <= data_shift[slot];
      end else begin
        queue_data[slot] <= data_hold[slot];
      end
    end
  end

  assign xf_data = queue_data[0];

  // A tag stays taken until its flag has left the engine, so flags held in the
  // pin slice behind a low xf_ready still count.
  assign tag_release = flag_sent;

  // outstanding count, granted and not yet on the flag bus
  logic [TAG_W:0] outstanding_hold;
  logic [TAG_W:0] outstanding_pop;

  assign outstanding_hold = outstanding + (TAG_W+1)'(gnt_any);
  assign outstanding_pop = outstanding_hold - (TAG_W+1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= flag_sent ? outstanding_pop : outstanding_hold;
    end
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
        assert (!(report_valid[port] && done_bits[report_tag[port]]))
          else $error("tag %0d reported done twice", report_tag[port]);
      end
      assert (!(gnt_any && outstanding == (TAG_W+1)'(TAGS)))
        else $error("grant with 64 tags outstanding");
    end
  end

endmodule
