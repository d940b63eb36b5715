// Combined-output queues, output register and flush completion
module txe_comb_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         hdr_push,
  input  logic [127:0] hdr_flit,
  output logic         hdr_room,
  input  logic         reserve,
  output logic         data_room,
  input  logic         data_push,
  input  logic [127:0] data_flit,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         abort_pulse,
  output logic         busy
);

  localparam int HDR_DEPTH = txe_pkg::LANES + 1;
  localparam int DATA_DEPTH = (3 * txe_pkg::LANES + 1) / 2;
  localparam int HDR_PTR_W = $clog2(HDR_DEPTH);
  localparam int DATA_PTR_W = $clog2(DATA_DEPTH);
  localparam int HDR_COUNT_W = $clog2(HDR_DEPTH + 1);
  localparam int DATA_COUNT_W = $clog2(DATA_DEPTH + 1);

  // Header queue
  logic [127:0]            hdr_mem [HDR_DEPTH];
  logic [HDR_PTR_W-1:0]    hdr_wr;
  logic [HDR_PTR_W-1:0]    hdr_rd;
  logic [HDR_COUNT_W-1:0]  hdr_count;

  // Data queue
  logic [127:0]            data_mem [DATA_DEPTH];
  logic [DATA_PTR_W-1:0]   data_wr;
  logic [DATA_PTR_W-1:0]   data_rd;
  logic [DATA_COUNT_W-1:0] data_count;
  logic [DATA_COUNT_W-1:0] reserved;

  // Output sequencing
  logic       sending;
  logic [4:0] flits_left;
  logic       aborting;
  logic       abort_tail;

  // out_ready is an input port with most of the cycle spent outside, so every
  // register below gets its next value for both outcomes of the output slot,
  // and out_ready only picks one of the two at the flop.
  logic         load_slot;
  logic         abort_now;
  logic         want_hdr;
  logic         want_data;
  logic         want_any;
  logic         abort_last;
  logic         load_any;
  logic [127:0] next_flit;

  logic [HDR_COUNT_W-1:0]  hdr_count_keep;
  logic [HDR_COUNT_W-1:0]  hdr_count_take;
  logic [DATA_COUNT_W-1:0] data_count_keep;
  logic [DATA_COUNT_W-1:0] data_count_take;
  logic [DATA_COUNT_W-1:0] reserved_keep;
  logic [DATA_COUNT_W-1:0] reserved_take;
  logic [4:0]              flits_next;
  logic                    sending_next;
  logic                    valid_next;
  logic                    slot_valid;

  assign abort_now = aborting || (flush && sending);
  assign want_hdr = !abort_now && !flush && !sending && (hdr_count != '0);
  assign want_data = !abort_now && !flush && sending && (data_count != '0);
  assign want_any = abort_now || want_hdr || want_data;
  assign abort_last = abort_now && (flits_left == 5'd1);

  assign load_slot = !slot_valid || out_ready;
  assign load_any = load_slot && want_any;

  assign hdr_room = hdr_count < HDR_COUNT_W'(HDR_DEPTH);
  assign data_room = reserved < DATA_COUNT_W'(DATA_DEPTH);

  // Queue storage
  always_ff @(posedge clk) begin
    if (hdr_push) begin
      hdr_mem[hdr_wr] <= hdr_flit;
    end
    if (data_push) begin
      data_mem[data_wr] <= data_flit;
    end
  end

  // Queue pointers and credits
  assign hdr_count_keep = hdr_count + HDR_COUNT_W'(hdr_push);
  assign hdr_count_take = hdr_count_keep - HDR_COUNT_W'(want_hdr);
  assign data_count_keep = data_count + DATA_COUNT_W'(data_push);
  assign data_count_take = data_count_keep - DATA_COUNT_W'(want_data);
  assign reserved_keep = reserved + DATA_COUNT_W'(reserve);
  assign reserved_take = reserved_keep - DATA_COUNT_W'(want_data);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hdr_wr <= '0;
      hdr_rd <= '0;
      hdr_count <= '0;
      data_wr <= '0;
      data_rd <= '0;
      data_count <= '0;
      reserved <= '0;
    end else begin
      if (hdr_push) begin
        hdr_wr <= (hdr_wr == HDR_PTR_W'(HDR_DEPTH - 1)) ? '0 : hdr_wr + 1'b1;
      end
      if (load_slot && want_hdr) begin
        hdr_rd <= (hdr_rd == HDR_PTR_W'(HDR_DEPTH - 1)) ? '0 : hdr_rd + 1'b1;
      end
      hdr_count <= load_slot ? hdr_count_take : hdr_count_keep;
      if (data_push) begin
        data_wr <= (data_wr == DATA_PTR_W'(DATA_DEPTH - 1)) ? '0 : data_wr + 1'b1;
      end
      if (load_slot && want_data) begin
        data_rd <= (data_rd == DATA_PTR_W'(DATA_DEPTH - 1)) ? '0 : data_rd + 1'b1;
      end
      data_count <= load_slot ? data_count_take : data_count_keep;
      reserved <= load_slot ? reserved_take : reserved_keep;
    end
  end

  // Output register
  // The port has its own valid flop, apart from the one that the slot logic
  // reads. Both carry keep because synthesis would otherwise merge them.
  assign valid_next = load_slot ? want_any : slot_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  always_comb begin
    if (abort_now) begin
      next_flit = {4{txe_pkg::FP32_QNAN}};
    end else if (want_hdr) begin
      next_flit = hdr_mem[hdr_rd];
    end else begin
      next_flit = data_mem[data_rd];
    end
  end

  always_ff @(posedge clk) begin
    if (load_any) begin
      out_data <= next_flit;
    end
  end

  // Message framing on the output
  assign flits_next = want_hdr ? {hdr_mem[hdr_rd][3:0], 1'b0} : flits_left - 5'd1;
  assign sending_next = want_hdr || (flits_left != 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      flits_left <= 5'd0;
    end else if (load_any) begin
      sending <= sending_next;
      flits_left <= flits_next;
    end
  end

  // Flush completion of a cut message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborting <= 1'b0;
      abort_tail <= 1'b0;
      abort_pulse <= 1'b0;
      busy <= 1'b0;
    end else begin
      aborting <= abort_now && !(load_slot && abort_last);
      if (load_slot && abort_last) begin
        abort_tail <= 1'b1;
      end else if (out_ready) begin
        abort_tail <= 1'b0;
      end
      abort_pulse <= flush && sending && !aborting;
      busy <= abort_now || (abort_tail && !out_ready);
    end
  end

endmodule
