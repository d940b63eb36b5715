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

  logic load_slot;
  logic abort_now;
  logic load_abort;
  logic load_hdr;
  logic load_data;
  logic abort_done;

  assign load_slot = !out_valid || out_ready;
  assign abort_now = aborting || (flush && sending);
  assign load_abort = load_slot && abort_now;
  assign load_hdr = load_slot && !abort_now && !flush && !sending && (hdr_count != '0);
  assign load_data = load_slot && !abort_now && !flush && sending && (data_count != '0);
  assign abort_done = load_abort && (flits_left == 5'd1);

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
      if (load_hdr) begin
        hdr_rd <= (hdr_rd == HDR_PTR_W'(HDR_DEPTH - 1)) ? '0 : hdr_rd + 1'b1;
      end
      hdr_count <= hdr_count + HDR_COUNT_W'(hdr_push) - HDR_COUNT_W'(load_hdr);
      if (data_push) begin
        data_wr <= (data_wr == DATA_PTR_W'(DATA_DEPTH - 1)) ? '0 : data_wr + 1'b1;
      end
      if (load_data) begin
        data_rd <= (data_rd == DATA_PTR_W'(DATA_DEPTH - 1)) ? '0 : data_rd + 1'b1;
      end
      data_count <= data_count + DATA_COUNT_W'(data_push) - DATA_COUNT_W'(load_data);
      reserved <= reserved + DATA_COUNT_W'(reserve) - DATA_COUNT_W'(load_data);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_slot) begin
      out_valid <= load_abort || load_hdr || load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      out_data <= {4{txe_pkg::FP32_QNAN}};
    end else if (load_hdr) begin
      out_data <= hdr_mem[hdr_rd];
    end else if (load_data) begin
      out_data <= data_mem[data_rd];
    end
  end

  // Message framing on the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      flits_left <= 5'd0;
    end else if (load_hdr) begin
      sending <= 1'b1;
      flits_left <= {hdr_mem[hdr_rd][3:0], 1'b0};
    end else if (load_data || load_abort) begin
      sending <= flits_left != 5'd1;
      flits_left <= flits_left - 5'd1;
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
      aborting <= abort_now && !abort_done;
      if (abort_done) begin
        abort_tail <= 1'b1;
      end else if (out_ready) begin
        abort_tail <= 1'b0;
      end
      abort_pulse <= flush && sending && !aborting;
      busy <= (abort_now && !abort_done) || abort_done || (abort_tail && !out_ready);
    end
  end

endmodule
