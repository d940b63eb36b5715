// Unit testbench of the txe_port dispatch path, flush and resets
`timescale 1ps / 1ps

module tb_dispatch;

  import txe_pkg::*;

  localparam int CORE_HALF = 444;
  localparam int PORT_HALF = 500;
  localparam real CORE_PERIOD = 888.0;
  localparam int MAX_LATENCY = 14;

  // clocks
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #137;
    forever #(PORT_HALF) port_clk = !port_clk;
  end

  // DUT
  logic         port_rst_n;
  logic         core_rst_n;
  logic         p_disp_valid;
  logic         p_disp_ready;
  logic [127:0] p_disp_data;
  logic         p_ret_valid;
  logic         p_ret_ready;
  logic [127:0] p_ret_data;
  logic         x_disp_valid;
  logic         x_disp_ready;
  logic [127:0] x_disp_data;
  logic         x_disp_done;
  logic         x_ret_valid;
  logic         x_ret_ready;
  logic [127:0] x_ret_data;
  logic         slot_req_valid;
  logic [6:0]   slot_req_key;
  logic         slot_gnt_valid;
  logic [11:0]  slot_gnt_index;
  logic [31:0]  slot_gnt_seq;
  logic [5:0]   slot_gnt_tag;
  logic         flag_done_valid;
  logic [5:0]   flag_done_tag;
  logic         flag_done_error;
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [255:0] acc_wdata;
  logic [255:0] acc_rdata;
  logic         ctl_disp_enable;
  logic         ctl_comb_enable;
  logic         ctl_run;
  logic         evt_msg;
  logic         evt_flit;
  logic [1:0]   evt_elem;
  logic         evt_stall;
  logic         evt_range;
  logic         evt_flush;
  logic         evt_abort;
  logic [2:0]   scan_out;

  txe_port dut (
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .p_disp_valid    (p_disp_valid),
    .p_disp_ready    (p_disp_ready),
    .p_disp_data     (p_disp_data),
    .p_ret_valid     (p_ret_valid),
    .p_ret_ready     (p_ret_ready),
    .p_ret_data      (p_ret_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .x_disp_valid    (x_disp_valid),
    .x_disp_ready    (x_disp_ready),
    .x_disp_data     (x_disp_data),
    .x_disp_done     (x_disp_done),
    .x_ret_valid     (x_ret_valid),
    .x_ret_ready     (x_ret_ready),
    .x_ret_data      (x_ret_data),
    .slot_req_valid  (slot_req_valid),
    .slot_req_key    (slot_req_key),
    .slot_gnt_valid  (slot_gnt_valid),
    .slot_gnt_index  (slot_gnt_index),
    .slot_gnt_seq    (slot_gnt_seq),
    .slot_gnt_tag    (slot_gnt_tag),
    .flag_done_valid (flag_done_valid),
    .flag_done_tag   (flag_done_tag),
    .flag_done_error (flag_done_error),
    .acc_ce          (acc_ce),
    .acc_we          (acc_we),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .ctl_disp_enable (ctl_disp_enable),
    .ctl_comb_enable (ctl_comb_enable),
    .ctl_run         (ctl_run),
    .evt_msg         (evt_msg),
    .evt_flit        (evt_flit),
    .evt_elem        (evt_elem),
    .evt_stall       (evt_stall),
    .evt_range       (evt_range),
    .evt_flush       (evt_flush),
    .evt_abort       (evt_abort),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (3'b000),
    .scan_out        (scan_out)
  );


  // error reporting
  int errors = 0;
  int checks = 0;
  string scenario = "reset";

  function automatic void fail(input string text);
    errors++;
    if (errors < 40) begin
      $display("ERROR %0t [%s] %s", $time, scenario, text);
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Link layer: sends messages on p_disp
  // --------------------------------------------------------------------------

  // A message is a header and its data flits. The token field carries a serial
  // number, so every header seen on the crossbar names its message.
  logic [127:0] message_flits [int][$];
  int           message_length [int];
  longint       header_accept_time [int];
  int           header_accept_window [int];
  int           flits_accepted [int];
  int           next_serial = 1;

  int           send_queue [$];
  int           send_serial = 0;
  int           send_index = 0;
  bit           send_active = 0;
  int           gap_percent = 0;
  int           reset_windows = 0;
  bit           port_window = 0;
  bit           core_window = 0;
  longint       port_accepts = 0;

  function automatic logic [127:0] random_flit();
    logic [127:0] flit;
    flit = {$urandom, $urandom, $urandom, $urandom};
    flit[0] = 1'b1;
    return flit;
  endfunction

  function automatic int make_message(input int length);
    int serial;
    logic [127:0] header;
    serial = next_serial;
    next_serial++;
    header = random_flit();
    header[DH_LEN_HI:DH_LEN_LO] = length[3:0];
    header[DH_TOKEN_HI:DH_TOKEN_LO] = serial[15:0];
    message_flits[serial].push_back(header);
    for (int index = 0; index < length; index++) begin
      message_flits[serial].push_back(random_flit());
    end
    message_length[serial] = length;
    flits_accepted[serial] = 0;
    return serial;
  endfunction

  task automatic queue_messages(input int count, input int min_length, input int max_length,
                                input int zero_percent);
    int length;
    for (int index = 0; index < count; index++) begin
      length = min_length + ($urandom % (max_length - min_length + 1));
      if (($urandom % 100) < zero_percent) begin
        length = 0;
      end
      send_queue.push_back(make_message(length));
    end
  endtask

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      // The link layer is reset with the port and restarts at a header.
      p_disp_valid <= 1'b0;
      send_active = 0;
    end else begin
      if (p_disp_valid && p_disp_ready) begin
        port_accepts++;
        flits_accepted[send_serial]++;
        if (send_index == 0) begin
          header_accept_time[send_serial] = $time;
          header_accept_window[send_serial] = reset_windows;
        end
        send_index++;
        if (send_index > message_length[send_serial]) begin
          send_active = 0;
        end
      end
      if (!p_disp_valid || p_disp_ready) begin
        if (!send_active && send_queue.size() != 0) begin
          send_serial = send_queue.pop_front();
          send_index = 0;
          send_active = 1;
        end
        if (send_active && ($urandom % 100) >= gap_percent) begin
          p_disp_valid <= 1'b1;
          p_disp_data <= message_flits[send_serial][send_index];
        end else begin
          p_disp_valid <= 1'b0;
        end
      end
    end
  end

  // valid must hold with its data until the transfer
  logic         port_valid_last = 1'b0;
  logic         port_ready_last = 1'b0;
  logic [127:0] port_data_last;

  always @(posedge port_clk) begin
    if (port_rst_n && port_valid_last && !port_ready_last) begin
      if (!p_disp_valid || p_disp_data != port_data_last) begin
        fail("link model dropped valid");
      end
    end
    port_valid_last <= p_disp_valid;
    port_ready_last <= p_disp_ready;
    port_data_last <= p_disp_data;
  end

  // --------------------------------------------------------------------------
  // Slot allocator model
  // --------------------------------------------------------------------------

  int          grant_min_delay = 5;
  int          grant_max_delay = 5;
  longint      core_cycle = 0;
  longint      request_due [$];
  logic [6:0]  request_key [$];
  logic [11:0] key_index [128];
  logic [31:0] key_seq [128];
  int          grant_count = 0;
  int          request_count = 0;
  int          grant_serial_count = 0;

  // tag bookkeeping
  bit          tag_granted [64];
  logic [6:0]  tag_key [64];
  logic [11:0] tag_index [64];
  logic [31:0] tag_seq [64];
  int          tag_order [64];
  bit          tag_sent [64];
  int          tag_length [64];
  int          tag_done [64];
  bit          tag_fill [64];
  longint      tag_last_done [64];
  int          last_sent_order = -1;
  int          outstanding_tags = 0;
  int          reports_at_once = 0;
  int          reports_after_done = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic clear_allocator();
    request_due.delete();
    request_key.delete();
    for (int key = 0; key < 128; key++) begin
      key_index[key] = '0;
      key_seq[key] = '0;
    end
    for (int tag = 0; tag < 64; tag++) begin
      tag_granted[tag] = 0;
      tag_sent[tag] = 0;
    end
    grant_count = 0;
    request_count = 0;
    outstanding_tags = 0;
    last_sent_order = -1;
  endtask

  always @(posedge core_clk) begin
    int tag;
    slot_gnt_valid <= 1'b0;
    if (core_rst_n) begin
      if (slot_req_valid) begin
        request_count++;
        request_due.push_back(core_cycle + grant_min_delay +
                              ($urandom % (grant_max_delay - grant_min_delay + 1)));
        request_key.push_back(slot_req_key);
        check(request_count - grant_count <= CREDITS, "more than four requests without a grant");
      end
      if (request_due.size() != 0 && request_due[0] <= core_cycle && outstanding_tags < 64) begin
        void'(request_due.pop_front());
        tag = grant_serial_count % 64;
        if (tag_granted[tag]) begin
          fail("model ran out of tags");
        end
        tag_granted[tag] = 1;
        tag_sent[tag] = 0;
        tag_key[tag] = request_key[0];
        tag_index[tag] = key_index[request_key[0]];
        tag_seq[tag] = key_seq[request_key[0]];
        tag_order[tag] = grant_serial_count;
        tag_done[tag] = 0;
        tag_fill[tag] = 0;
        slot_gnt_valid <= 1'b1;
        slot_gnt_index <= key_index[request_key[0]];
        slot_gnt_seq <= key_seq[request_key[0]];
        slot_gnt_tag <= tag[5:0];
        key_index[request_key[0]] = key_index[request_key[0]] + 12'd1;
        key_seq[request_key[0]] = key_seq[request_key[0]] + 32'd1;
        void'(request_key.pop_front());
        grant_count++;
        grant_serial_count++;
        outstanding_tags++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar model
  // --------------------------------------------------------------------------

  int          ready_percent = 100;
  bit          ready_hold_low = 0;
  int          done_min_delay = 1;
  int          done_max_delay = 12;
  longint      done_due [$];
  int          done_tag [$];
  longint      last_done_cycle = 0;
  int          cross_tag = -1;
  int          cross_left = 0;
  int          cross_serial = 0;
  int          cross_index = 0;
  bit          cross_zero = 0;
  int          last_serial_seen = 0;
  int          serial_seen [int];
  longint      header_seen_time [int];
  int          fill_flits = 0;
  int          data_flits_seen = 0;

  logic         cross_valid_last = 1'b0;
  logic         cross_ready_last = 1'b0;
  logic [127:0] cross_data_last;
  logic         core_rst_last = 1'b0;
  bit           inject_done = 0;

  task automatic clear_crossbar();
    done_due.delete();
    done_tag.delete();
    cross_tag = -1;
    cross_left = 0;
  endtask

  always @(posedge core_clk) begin
    x_disp_ready <= !ready_hold_low && (($urandom % 100) < ready_percent);
  end

  task automatic take_header(input logic [127:0] flit);
    int serial;
    int tag;
    logic [127:0] expected;
    serial = int'(flit[DH_TOKEN_HI:DH_TOKEN_LO]);
    tag = int'(flit[DH_TAG_HI:DH_TAG_LO]);
    check(cross_left == 0, "header inside another message");
    check(message_flits.exists(serial), $sformatf("header with unknown serial %0d", serial));
    if (!message_flits.exists(serial)) begin
      return;
    end
    check(!serial_seen.exists(serial), $sformatf("message %0d sent twice", serial));
    check(serial > last_serial_seen, $sformatf("message %0d out of order after %0d", serial, last_serial_seen));
    serial_seen[serial] = 1;
    header_seen_time[serial] = $time;
    last_serial_seen = serial;
    expected = message_flits[serial][0];
    expected[DH_INDEX_HI:DH_INDEX_LO] = tag_index[tag];
    expected[DH_SEQ_HI:DH_SEQ_LO] = tag_seq[tag];
    expected[DH_TAG_HI:DH_TAG_LO] = tag[5:0];
    check(tag_granted[tag] && !tag_sent[tag], $sformatf("header %0d carries tag %0d that is not held", serial, tag));
    check(tag_key[tag] == flit[DH_KEY_HI:DH_KEY_LO], $sformatf("header %0d key does not match its grant", serial));
    check(flit == expected, $sformatf("header %0d fields differ", serial));
    check(tag_order[tag] > last_sent_order, $sformatf("header %0d sent out of grant order", serial));
    last_sent_order = tag_order[tag];
    tag_sent[tag] = 1;
    tag_length[tag] = message_length[serial];
    cross_tag = tag;
    cross_left = message_length[serial];
    cross_serial = serial;
    cross_index = 1;
    cross_zero = 0;
  endtask

  task automatic take_data(input logic [127:0] flit);
    check(cross_left > 0, "data flit outside a message");
    if (cross_left == 0) begin
      return;
    end
    data_flits_seen++;
    if (flit == '0) begin
      fill_flits++;
      cross_zero = 1;
      tag_fill[cross_tag] = 1;
      check(port_window, "zero fill outside a port reset");
    end else begin
      check(!cross_zero, "real data after zero fill");
      check(flit == message_flits[cross_serial][cross_index],
            $sformatf("data flit %0d of message %0d differs", cross_index, cross_serial));
    end
    done_due.push_back(core_cycle + done_min_delay + ($urandom % (done_max_delay - done_min_delay + 1)));
    done_tag.push_back(cross_tag);
    cross_index++;
    cross_left--;
  endtask

  always @(posedge core_clk) begin
    x_disp_done <= 1'b0;
    if (!core_rst_n) begin
      // Done pulses during a core reset must be ignored by the partition.
      x_disp_done <= inject_done && (($urandom % 3) == 0);
      if (!core_rst_last && x_disp_valid) begin
        fail("x_disp_valid high during core reset");
      end
    end else begin
      if (cross_valid_last && !cross_ready_last && core_rst_last) begin
        check(x_disp_valid && x_disp_data == cross_data_last, "x_disp valid or data changed before the transfer");
      end
      if (x_disp_valid && x_disp_ready) begin
        if (cross_left == 0) begin
          take_header(x_disp_data);
        end else begin
          take_data(x_disp_data);
        end
      end
      if (done_due.size() != 0 && done_due[0] <= core_cycle && last_done_cycle != core_cycle) begin
        int tag;
        void'(done_due.pop_front());
        tag = done_tag.pop_front();
        x_disp_done <= 1'b1;
        last_done_cycle = core_cycle;
        tag_done[tag]++;
        if (tag_done[tag] == tag_length[tag]) begin
          tag_last_done[tag] = core_cycle;
        end
      end
    end
    cross_valid_last <= x_disp_valid;
    cross_ready_last <= x_disp_ready;
    cross_data_last <= x_disp_data;
    core_rst_last <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Flag reports
  // --------------------------------------------------------------------------

  int reports = 0;

  always @(posedge core_clk) begin
    int tag;
    if (core_rst_n && flag_done_valid) begin
      tag = int'(flag_done_tag);
      reports++;
      check(tag_granted[tag], $sformatf("report of tag %0d that is not outstanding", tag));
      if (tag_granted[tag]) begin
        if (tag_sent[tag]) begin
          // The done pulse was driven at the edge of cycle tag_last_done and
          // is registered inside, so the report can be no earlier than two
          // cycles later.
          check(tag_done[tag] == tag_length[tag], $sformatf("tag %0d reported before its last done", tag));
          check(core_cycle >= tag_last_done[tag] + 2, $sformatf("tag %0d reported too early", tag));
          check(flag_done_error == tag_fill[tag], $sformatf("tag %0d error bit %0b, expected %0b", tag,
                                                            flag_done_error, tag_fill[tag]));
          reports_after_done++;
        end else begin
          check(flag_done_error, $sformatf("unsent tag %0d reported without error", tag));
          check(port_window, $sformatf("unsent tag %0d reported outside a port reset", tag));
          reports_at_once++;
        end
        tag_granted[tag] = 0;
        tag_sent[tag] = 0;
        outstanding_tags--;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Latency and request checks
  // --------------------------------------------------------------------------

  real    latency_max = 0.0;
  int     latency_samples = 0;
  bit     measure_latency = 0;
  int     enable_low_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && x_disp_valid && !cross_valid_last && measure_latency && cross_left == 0) begin
      int serial;
      real cycles;
      serial = int'(x_disp_data[DH_TOKEN_HI:DH_TOKEN_LO]);
      if (header_accept_time.exists(serial)) begin
        // x_disp_valid is seen one edge after the edge that registered it
        cycles = real'($time - header_accept_time[serial]) / CORE_PERIOD - 1.0;
        latency_samples++;
        if (cycles > latency_max) begin
          latency_max = cycles;
        end
        check(cycles <= real'(MAX_LATENCY), $sformatf("latency %0.2f cycles", cycles));
      end
    end
  end

  // With ctl_disp_enable low no new request may leave after the two register
  // stages that carry the control bit to the request flop.
  always @(posedge core_clk) begin
    if (!ctl_disp_enable) begin
      enable_low_cycles++;
    end else begin
      enable_low_cycles = 0;
    end
    if (enable_low_cycles > 2 && slot_req_valid) begin
      fail("slot request while ctl_disp_enable is low");
    end
  end

  // --------------------------------------------------------------------------
  // Ready after a port reset
  // --------------------------------------------------------------------------

  // When p_disp_ready first rises after a port reset, the flush must be over:
  // every grant reported, every done pulse delivered and no message open.
  bit waiting_ready = 0;
  bit ready_seen_low = 0;

  // Ready falls within three port cycles of the reset, two for the reset
  // synchronizer and one for the ready register.
  int port_reset_cycles = 0;

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_reset_cycles++;
      if (port_reset_cycles > 3) begin
        check(!p_disp_ready, "p_disp_ready during port reset");
      end
    end else begin
      port_reset_cycles = 0;
    end
    if (waiting_ready && !p_disp_ready) begin
      ready_seen_low = 1;
    end
    if (waiting_ready && ready_seen_low && port_rst_n && p_disp_ready) begin
      waiting_ready = 0;
      ready_seen_low = 0;
      if (port_window) begin
        check(outstanding_tags == 0, $sformatf("ready returned with %0d tags outstanding", outstanding_tags));
        check(done_due.size() == 0, "ready returned before the last done pulse");
        check(cross_left == 0, "ready returned with a message open on x_disp");
      end
      port_window = 0;
      core_window = 0;
      reset_windows++;
    end
  end

  // --------------------------------------------------------------------------
  // Return path: link model, accumulator banks and output check
  // --------------------------------------------------------------------------

  // Only messages with weight 1.0 are sent, so every output sum is the BF16
  // element widened to FP32 and the check needs no arithmetic model.
  logic [127:0] return_flits [int][$];
  int           return_length [int];
  int           return_accept_window [int];
  int           return_flits_accepted [int];
  int           return_seen [int];
  int           next_return = 1;
  int           return_queue [$];
  int           return_serial = 0;
  int           return_index = 0;
  bit           return_active = 0;
  int           return_ready_percent = 100;
  int           return_outputs = 0;
  int           return_out_serial = 0;
  int           return_out_index = 0;
  int           return_out_left = 0;
  bit           return_out_nan = 0;
  int           return_out_window = 0;

  function automatic logic [15:0] random_bf16();
    logic [15:0] value;
    value[15] = $urandom % 2;
    value[14:7] = 8'(100 + ($urandom % 50));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  task automatic queue_returns(input int count);
    int serial;
    int length;
    int base;
    logic [127:0] flit;
    for (int index = 0; index < count; index++) begin
      serial = next_return;
      next_return++;
      length = 1 + ($urandom % 15);
      base = $urandom % (257 - length);
      flit = '0;
      flit[RH_LEN_HI:RH_LEN_LO] = length[3:0];
      flit[RH_PHASE_HI:RH_PHASE_LO] = PHASE_ONLY;
      flit[RH_BASE_HI:RH_BASE_LO] = base[7:0];
      flit[RH_KEY_HI:RH_KEY_LO] = 7'($urandom);
      flit[RH_TOKEN_HI:RH_TOKEN_LO] = serial[15:0];
      flit[RH_WEIGHT_HI:RH_WEIGHT_LO] = 16'h3F80;
      return_flits[serial].push_back(flit);
      for (int data = 0; data < length; data++) begin
        for (int element = 0; element < 8; element++) begin
          flit[16 * element +: 16] = random_bf16();
        end
        return_flits[serial].push_back(flit);
      end
      return_length[serial] = length;
      return_flits_accepted[serial] = 0;
      return_queue.push_back(serial);
    end
  endtask

  always @(posedge port_clk) begin
    if (!port_rst_n) begin
      p_ret_valid <= 1'b0;
      return_active = 0;
    end else begin
      if (p_ret_valid && p_ret_ready) begin
        return_flits_accepted[return_serial]++;
        if (return_index == 0) begin
          return_accept_window[return_serial] = reset_windows;
        end
        return_index++;
        if (return_index > return_length[return_serial]) begin
          return_active = 0;
        end
      end
      if (!p_ret_valid || p_ret_ready) begin
        if (!return_active && return_queue.size() != 0) begin
          return_serial = return_queue.pop_front();
          return_index = 0;
          return_active = 1;
        end
        if (return_active) begin
          p_ret_valid <= 1'b1;
          p_ret_data <= return_flits[return_serial][return_index];
        end else begin
          p_ret_valid <= 1'b0;
        end
      end
    end
  end

  // Banks answer four cycles after the access leaves the partition.
  logic [63:0]  bank_words [4][256];
  logic [255:0] bank_read_stage1;
  logic [255:0] bank_read_stage2;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (acc_ce[bank]) begin
        if (acc_we[bank]) begin
          bank_words[bank][acc_addr[8 * bank +: 8]] = acc_wdata[64 * bank +: 64];
        end else begin
          bank_read_stage1[64 * bank +: 64] <= bank_words[bank][acc_addr[8 * bank +: 8]];
        end
      end
    end
    bank_read_stage2 <= bank_read_stage1;
    acc_rdata <= bank_read_stage2;
    x_ret_ready <= ($urandom % 100) < return_ready_percent;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && x_ret_valid && x_ret_ready) begin
      if (return_out_left == 0) begin
        return_out_serial = int'(x_ret_data[RH_TOKEN_HI:RH_TOKEN_LO]);
        check(return_flits.exists(return_out_serial), "return output with unknown header");
        if (return_flits.exists(return_out_serial)) begin
          check(x_ret_data == return_flits[return_out_serial][0], "return output header differs");
          return_out_left = 2 * return_length[return_out_serial];
          return_out_index = 0;
          return_out_nan = 0;
          return_out_window = reset_windows;
        end
      end else begin
        logic [127:0] expected;
        logic [127:0] flit;
        flit = return_flits[return_out_serial][1 + return_out_index / 2];
        for (int element = 0; element < 4; element++) begin
          expected[32 * element +: 32] = {flit[64 * (return_out_index % 2) + 16 * element +: 16], 16'h0000};
        end
        if (x_ret_data[31:0] == FP32_QNAN) begin
          return_out_nan = 1;
          // A cut output can still be leaving after the readies return, since
          // the flush waits only until it is complete inside the combine unit.
          check(port_window || return_out_window < reset_windows, "return sums cut outside a port reset");
        end else begin
          check(!return_out_nan && x_ret_data == expected,
                $sformatf("return %0d output flit %0d differs", return_out_serial, return_out_index));
        end
        return_out_index++;
        return_out_left--;
        if (return_out_left == 0) begin
          return_outputs++;
          return_seen[return_out_serial] = 1;
        end
      end
    end
  end

  task automatic check_returns(input int first_serial);
    int missing = 0;
    for (int serial = first_serial; serial < next_return; serial++) begin
      if (return_accept_window.exists(serial) && return_accept_window[serial] == reset_windows &&
          return_flits_accepted[serial] == return_length[serial] + 1 && !return_seen.exists(serial)) begin
        missing++;
      end
    end
    check(missing == 0, $sformatf("%0d return messages lost", missing));
  endtask

  // --------------------------------------------------------------------------
  // Scenario tasks
  // --------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int limit);
    int idle = 0;
    int cycles = 0;
    while (idle < 200 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
      if (send_active || send_queue.size() != 0 || outstanding_tags != 0 || done_due.size() != 0 ||
          request_due.size() != 0 || x_disp_valid || cross_left != 0 || waiting_ready) begin
        idle = 0;
      end else begin
        idle++;
      end
    end
    check(cycles < limit, "traffic did not drain");
  endtask

  // Every message whose header was accepted after the last reset window
  // closed must have reached the crossbar whole.
  task automatic check_delivery(input int first_serial);
    int missing = 0;
    for (int serial = first_serial; serial < next_serial; serial++) begin
      if (message_length[serial] == 0) begin
        check(!serial_seen.exists(serial), $sformatf("header %0d with length 0 was sent", serial));
      end else if (header_accept_window.exists(serial) &&
                   header_accept_window[serial] == reset_windows &&
                   flits_accepted[serial] == message_length[serial] + 1) begin
        if (!serial_seen.exists(serial)) begin
          missing++;
        end
      end
    end
    check(missing == 0, $sformatf("%0d messages lost", missing));
  endtask

  task automatic finish_scenario(input int first_serial, input int errors_before);
    wait_quiet(200000);
    check_delivery(first_serial);
    check(request_count == grant_count, "requests and grants differ");
    $display("scenario %-14s %s  checks %0d", scenario, (errors == errors_before) ? "pass" : "FAIL", checks);
  endtask

  task automatic pulse_port_reset(input int port_cycles);
    port_window = 1;
    waiting_ready = 1;
    #($urandom % 1000);
    port_rst_n = 1'b0;
    repeat (port_cycles) @(posedge port_clk);
    #($urandom % 1000);
    port_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    core_window = 1;
    waiting_ready = 1;
    core_rst_n <= 1'b0;
    ctl_run <= 1'b0;
    clear_crossbar();
    clear_allocator();
    inject_done = 1;
    repeat (cycles - 1) @(posedge core_clk);
    inject_done = 0;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (INIT_CYCLES + 4) @(posedge core_clk);
    ctl_run <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int first;
  int errors_before;
  real rate;
  longint accepts_before;
  longint port_time_before;

  task automatic record();
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    port_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ctl_run = 1'b0;
    ctl_disp_enable = 1'b1;
    ctl_comb_enable = 1'b1;
    p_disp_valid = 1'b0;
    p_disp_data = '0;
    p_ret_valid = 1'b0;
    p_ret_data = '0;
    clear_allocator();
    core_cycles(12);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    core_cycles(INIT_CYCLES + 4);
    ctl_run = 1'b1;
    core_cycles(40);

    // single messages through an idle engine
    scenario = "single";
    errors_before = errors;
    first = next_serial;
    measure_latency = 1;
    grant_min_delay = 2;
    grant_max_delay = 2;
    done_min_delay = 1;
    done_max_delay = 4;
    for (int trial = 0; trial < 40; trial++) begin
      queue_messages(1, 1, 15, 0);
      wait_quiet(5000);
      #($urandom % 1000);
    end
    measure_latency = 0;
    finish_scenario(first, errors_before);
    $display("  idle latency: max %0.2f core cycles over %0d headers (limit %0d)", latency_max,
             latency_samples, MAX_LATENCY);
    record();

    // back-to-back messages, random stalls, headers of length 0
    scenario = "back_to_back";
    errors_before = errors;
    first = next_serial;
    ready_percent = 70;
    grant_min_delay = 3;
    grant_max_delay = 12;
    done_min_delay = 1;
    done_max_delay = 20;
    queue_messages(400, 1, 15, 8);
    finish_scenario(first, errors_before);
    record();

    // short messages with late grants
    scenario = "late_grants";
    errors_before = errors;
    first = next_serial;
    ready_percent = 100;
    grant_min_delay = 30;
    grant_max_delay = 80;
    queue_messages(120, 1, 3, 0);
    finish_scenario(first, errors_before);
    record();

    // dispatch enable low in mid traffic
    scenario = "disp_enable";
    errors_before = errors;
    first = next_serial;
    grant_min_delay = 3;
    grant_max_delay = 8;
    ready_percent = 90;
    queue_messages(150, 1, 6, 0);
    core_cycles(300);
    ctl_disp_enable = 1'b0;
    core_cycles(400);
    ctl_disp_enable = 1'b1;
    finish_scenario(first, errors_before);
    record();

    // all ports at full rate: 8-flit messages, crossbar always ready
    scenario = "throughput";
    errors_before = errors;
    first = next_serial;
    ready_percent = 100;
    grant_min_delay = 6;
    grant_max_delay = 6;
    done_min_delay = 4;
    done_max_delay = 4;
    queue_messages(700, 7, 7, 0);
    core_cycles(500);
    accepts_before = port_accepts;
    port_time_before = $time;
    core_cycles(4000);
    rate = real'(port_accepts - accepts_before) * 1000.0 / real'($time - port_time_before);
    check(rate >= 0.98, $sformatf("dispatch rate %0.3f flits per port cycle", rate));
    finish_scenario(first, errors_before);
    $display("  dispatch rate: %0.3f flits per port cycle (goal 0.98)", rate);
    record();

    // port reset in mid traffic, with and without crossbar stalls
    scenario = "port_reset";
    errors_before = errors;
    ready_percent = 60;
    grant_min_delay = 3;
    grant_max_delay = 20;
    done_min_delay = 1;
    done_max_delay = 30;
    for (int trial = 0; trial < 40; trial++) begin
      first = next_serial;
      // every fourth trial keeps grants in flight across the whole flush
      grant_min_delay = (trial % 4 == 3) ? 40 : 3;
      grant_max_delay = (trial % 4 == 3) ? 90 : 20;
      queue_messages(30, 1, 15, 5);
      core_cycles(20 + ($urandom % 200));
      ready_hold_low = (trial % 3) == 1;
      pulse_port_reset(8 + ($urandom % 10));
      core_cycles($urandom % 40);
      ready_hold_low = 0;
      wait (!waiting_ready);
      send_queue.delete();
      wait_quiet(50000);
    end
    first = next_serial;
    queue_messages(60, 1, 15, 5);
    finish_scenario(first, errors_before);
    $display("  flush reports: %0d at once, %0d after done, %0d zero-fill flits", reports_at_once,
             reports_after_done, fill_flits);
    record();

    // core reset in mid traffic; the link layer carries on
    scenario = "core_reset";
    errors_before = errors;
    ready_percent = 80;
    grant_min_delay = 3;
    grant_max_delay = 12;
    done_min_delay = 1;
    done_max_delay = 12;
    for (int trial = 0; trial < 20; trial++) begin
      queue_messages(40, 1, 15, 5);
      core_cycles(30 + ($urandom % 200));
      pulse_core_reset(8 + ($urandom % 10));
      if (trial % 2 == 1) begin
        // a second core reset right after the FIFOs reopen
        wait (dut.u_flush_ctrl.open);
        core_cycles($urandom % 6);
        pulse_core_reset(8);
      end
      wait (!waiting_ready);
      core_cycles(200);
    end
    first = next_serial;
    queue_messages(60, 1, 15, 5);
    finish_scenario(first, errors_before);
    record();

    // both resets overlapping
    scenario = "both_resets";
    errors_before = errors;
    for (int trial = 0; trial < 10; trial++) begin
      queue_messages(30, 1, 15, 5);
      core_cycles(30 + ($urandom % 150));
      fork
        pulse_port_reset(8 + ($urandom % 10));
        begin
          core_cycles($urandom % 12);
          pulse_core_reset(8 + ($urandom % 10));
        end
      join
      wait (!waiting_ready);
      send_queue.delete();
      wait_quiet(50000);
    end
    first = next_serial;
    queue_messages(60, 1, 15, 5);
    finish_scenario(first, errors_before);
    record();

    // return messages through the FIFO to the combine unit, then a port reset
    scenario = "return";
    errors_before = errors;
    first = next_return;
    return_ready_percent = 80;
    queue_returns(40);
    wait (return_queue.size() == 0 && !return_active);
    core_cycles(2000);
    check_returns(first);
    queue_returns(40);
    core_cycles(100 + ($urandom % 100));
    pulse_port_reset(10);
    wait (!waiting_ready);
    return_queue.delete();
    core_cycles(2000);
    first = next_return;
    queue_returns(30);
    wait (return_queue.size() == 0 && !return_active);
    core_cycles(2000);
    check_returns(first);
    check(return_outputs > 60, $sformatf("only %0d return outputs", return_outputs));
    $display("scenario %-14s %s  checks %0d", scenario, (errors == errors_before) ? "pass" : "FAIL", checks);
    $display("  return outputs checked: %0d", return_outputs);
    record();

    $display("checks %0d, errors %0d", checks, errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
