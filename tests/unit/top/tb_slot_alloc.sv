// Unit bench for txe_slot_alloc against a behavioural slot table
module tb_slot_alloc;
  import txe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.444 clk = !clk;

  logic [3:0]         req_valid;
  logic [4*KEY_W-1:0] req_key;
  logic [3:0]         gnt_valid;
  logic [INDEX_W-1:0] gnt_index;
  logic [SEQ_W-1:0]   gnt_seq;
  logic [TAG_W-1:0]   gnt_tag;
  logic [KEY_W-1:0]   gnt_key;
  logic [1:0]         gnt_port;
  logic               gnt_any;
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

  txe_slot_alloc dut (.*);

  // reference table, updated in grant order
  logic [INDEX_W-1:0] ref_index [KEYS];
  logic [SEQ_W-1:0]   ref_seq [KEYS];
  logic [3:0]         ring_history [4];

  // per-port partition model
  int         credits [4];
  logic [6:0] expected_key [4][$];
  int         outstanding_tags;
  int         grants_seen;
  int         grants_per_port [4];
  int         errors;
  int         checks;
  int         stale_checks;
  int         forward_hits;

  // traffic knobs
  int  request_percent;
  logic [3:0] port_mask;
  bit  burst_pending;
  logic [6:0] burst_keys [4];
  int  release_percent;
  int  key_span;
  int  key_base;
  bit  tcmd_in_flight;
  bit  tcmd_was_write;
  logic [KEY_W-1:0] tcmd_key;
  logic [INDEX_W-1:0] tcmd_index;
  logic [SEQ_W-1:0] tcmd_seq;
  int  tcmd_done_count;

  function automatic logic [INDEX_W-1:0] mask_of(input logic [3:0] value);
    return INDEX_W'((13'd1 << value) - 13'd1);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Outputs of cycle t come from the grant step of cycle t-1, which used
  // the ring value of cycle t-2.
  always @(posedge clk) begin
    ring_history[2] <= ring_history[1];
    ring_history[1] <= ring_history[0];
    ring_history[0] <= ring;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // grant outputs
      if (gnt_any) begin
        logic [INDEX_W-1:0] mask;
        mask = mask_of(ring_history[1]);
        checks++;
        if ($countones(gnt_valid) != 1 || !gnt_valid[gnt_port]) begin
          fail($sformatf("gnt_valid %b does not match port %0d", gnt_valid, gnt_port));
        end
        if (expected_key[gnt_port].size() == 0) begin
          fail($sformatf("grant on port %0d without request", gnt_port));
        end else begin
          logic [6:0] key;
          key = expected_key[gnt_port].pop_front();
          if (key != gnt_key) begin
            fail($sformatf("port %0d granted key %0d, expected %0d", gnt_port, gnt_key, key));
          end
        end
        if (gnt_index != (ref_index[gnt_key] & mask) || gnt_seq != ref_seq[gnt_key]) begin
          fail($sformatf("key %0d got index %0d seq %0d, expected %0d %0d", gnt_key, gnt_index, gnt_seq,
                         ref_index[gnt_key] & mask, ref_seq[gnt_key]));
        end
        if (gnt_index > mask) begin
          fail($sformatf("index %0d outside ring of %0d", gnt_index, int'(mask) + 1));
        end
        if (gnt_tag != TAG_W'(grants_seen)) begin
          fail($sformatf("tag %0d, expected %0d", gnt_tag, grants_seen % 64));
        end
        ref_index[gnt_key] = ((ref_index[gnt_key] & mask) + 1) & mask;
        ref_seq[gnt_key] = ref_seq[gnt_key] + 1;
        grants_seen++;
        grants_per_port[gnt_port]++;
        outstanding_tags++;
        credits[gnt_port]++;
      end else if (gnt_valid != '0) begin
        fail("gnt_valid without gnt_any");
      end

      // register-port results
      if (table_done) begin
        checks++;
        tcmd_done_count++;
        if (!tcmd_in_flight) begin
          fail("table_done without a request");
        end
        if (tcmd_was_write) begin
          ref_index[tcmd_key] = tcmd_index;
          ref_seq[tcmd_key] = tcmd_seq;
        end else if (table_read_index != ref_index[tcmd_key] || table_read_seq != ref_seq[tcmd_key]) begin
          fail($sformatf("TCMD read of key %0d gave %0d %0d, expected %0d %0d", tcmd_key,
                         table_read_index, table_read_seq, ref_index[tcmd_key], ref_seq[tcmd_key]));
        end
        tcmd_in_flight = 1'b0;
      end

      // No stale read: the value the grant step starts from, and the table
      // data whenever that is taken, equal the reference for the key.
      if (dut.s2_valid && dut.s2_op != dut.OP_INIT) begin
        stale_checks++;
        if (dut.src_index != ref_index[dut.s2_key] || dut.src_seq != ref_seq[dut.s2_key]) begin
          fail($sformatf("grant step for key %0d starts from %0d %0d, reference %0d %0d", dut.s2_key,
                         dut.src_index, dut.src_seq, ref_index[dut.s2_key], ref_seq[dut.s2_key]));
        end
        if (dut.s2_take_table && (dut.s2_index != ref_index[dut.s2_key] || dut.s2_seq != ref_seq[dut.s2_key])) begin
          fail($sformatf("stale table data for key %0d", dut.s2_key));
        end
        if (!dut.s2_take_table) begin
          forward_hits++;
        end
      end
    end
  end

  // partition model and tag release
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      tag_release <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [6:0] key;
        key = 7'(key_base + $urandom_range(key_span - 1));
        if (burst_pending) begin
          req_valid[port] <= 1'b1;
          req_key[port*KEY_W +: KEY_W] <= burst_keys[port];
          expected_key[port].push_back(burst_keys[port]);
          credits[port]--;
        end else if (port_mask[port] && credits[port] > 0 && $urandom_range(99) < request_percent) begin
          req_valid[port] <= 1'b1;
          req_key[port*KEY_W +: KEY_W] <= key;
          expected_key[port].push_back(key);
          credits[port]--;
        end else begin
          req_valid[port] <= 1'b0;
        end
      end
      burst_pending <= 1'b0;
      if (outstanding_tags > 0 && $urandom_range(99) < release_percent) begin
        tag_release <= 1'b1;
        outstanding_tags--;
      end else begin
        tag_release <= 1'b0;
      end
    end
  end

  task automatic tcmd(input bit write, input logic [6:0] key, input logic [11:0] index, input logic [31:0] seq);
    @(negedge clk);
    tcmd_in_flight = 1'b1;
    tcmd_was_write = write;
    tcmd_key = key;
    tcmd_index = index;
    tcmd_seq = seq;
    table_write = write;
    table_key = key;
    table_index = index;
    table_seq = seq;
    table_start = 1'b1;
    @(negedge clk);
    table_start = 1'b0;
    // A pending register access wins the next arbitration, so it never waits on traffic.
    for (int cycle = 0; tcmd_in_flight; cycle++) begin
      @(negedge clk);
      if (cycle == 4) begin
        fail($sformatf("TCMD on key %0d not done after 5 cycles", key));
      end
    end
  endtask

  task automatic wait_drained();
    request_percent = 0;
    repeat (4) @(negedge clk);
    while (expected_key[0].size() + expected_key[1].size() + expected_key[2].size() + expected_key[3].size() != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic burst_at_once(input logic [6:0] k0, input logic [6:0] k1, input logic [6:0] k2, input logic [6:0] k3);
    @(negedge clk);
    burst_keys = '{k0, k1, k2, k3};
    burst_pending = 1'b1;
    @(negedge clk);
  endtask

  initial begin
    #200us;
    $display("FAIL tb_slot_alloc: timeout");
    $finish;
  end

  int init_cycles;
  int grants_before;
  int stalled_cycles;

  initial begin
    errors = 0;
    checks = 0;
    stale_checks = 0;
    forward_hits = 0;
    grants_seen = 0;
    outstanding_tags = 0;
    tcmd_done_count = 0;
    tcmd_in_flight = 1'b0;
    request_percent = 0;
    port_mask = 4'hF;
    burst_pending = 1'b0;
    release_percent = 100;
    key_span = 1;
    key_base = 0;
    ring = 4'd12;
    init_start = 1'b0;
    table_start = 1'b0;
    table_write = 1'b0;
    table_key = '0;
    table_index = '0;
    table_seq = '0;
    ring_history = '{default: 4'd12};
    for (int port = 0; port < 4; port++) begin
      credits[port] = CREDITS;
      grants_per_port[port] = 0;
    end
    for (int key = 0; key < KEYS; key++) begin
      ref_index[key] = $urandom();
      ref_seq[key] = $urandom();
    end

    // initialization after reset takes exactly 128 cycles
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    init_cycles = 0;
    while (init_busy) begin
      @(negedge clk);
      init_cycles++;
    end
    if (init_cycles != INIT_CYCLES) begin
      fail($sformatf("initialization took %0d cycles", init_cycles));
    end
    for (int key = 0; key < KEYS; key++) begin
      ref_index[key] = '0;
      ref_seq[key] = '0;
    end
    tcmd(1'b0, 7'd0, '0, '0);
    tcmd(1'b0, 7'd127, '0, '0);
    $display("init: %0d cycles", init_cycles);

    // same key back to back from one port, and from all ports at once
    key_base = 5;
    key_span = 1;
    request_percent = 100;
    port_mask = 4'b0001;
    repeat (200) @(negedge clk);
    wait_drained();
    port_mask = 4'hF;
    request_percent = 100;
    repeat (200) @(negedge clk);
    wait_drained();
    burst_at_once(7'd9, 7'd9, 7'd9, 7'd9);
    wait_drained();
    $display("same key back to back: %0d grants", grants_seen);

    // same key two apart and three apart
    burst_at_once(7'd20, 7'd21, 7'd20, 7'd21);
    wait_drained();
    burst_at_once(7'd30, 7'd31, 7'd32, 7'd30);
    wait_drained();
    burst_at_once(7'd40, 7'd40, 7'd41, 7'd40);
    wait_drained();
    $display("two and three apart: %0d grants", grants_seen);

    // all ports at once on a few keys
    key_base = 60;
    key_span = 3;
    request_percent = 80;
    repeat (3000) @(negedge clk);
    wait_drained();
    $display("all ports, 3 keys: %0d grants, %0d forwarded", grants_seen, forward_hits);

    // TCMD writes and reads under same-key traffic
    key_base = 70;
    key_span = 2;
    request_percent = 100;
    for (int round = 0; round < 200; round++) begin
      repeat ($urandom_range(3)) @(negedge clk);
      if (round % 3 == 2) begin
        tcmd(1'b0, 7'(70 + $urandom_range(1)), '0, '0);
      end else begin
        tcmd(1'b1, 7'(70 + $urandom_range(1)), 12'($urandom()), $urandom());
      end
    end
    wait_drained();
    $display("TCMD under traffic: %0d accesses", tcmd_done_count);

    // INIT under traffic
    key_base = 0;
    key_span = 128;
    request_percent = 70;
    repeat (300) @(negedge clk);
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    repeat (4) @(negedge clk);
    grants_before = grants_seen;
    while (init_busy) begin
      @(negedge clk);
      if (grants_seen != grants_before) begin
        fail("grant during initialization");
      end
    end
    for (int key = 0; key < KEYS; key++) begin
      ref_index[key] = '0;
      ref_seq[key] = '0;
    end
    repeat (500) @(negedge clk);
    wait_drained();
    $display("INIT under traffic: %0d grants", grants_seen);

    // ring shrink and growth under traffic
    key_base = 80;
    key_span = 4;
    request_percent = 90;
    for (int step = 0; step < 40; step++) begin
      ring = 4'($urandom_range(12));
      repeat ($urandom_range(1, 60)) @(negedge clk);
    end
    ring = 4'd12;
    wait_drained();
    $display("ring changes under traffic: %0d grants", grants_seen);

    // 64 outstanding tags stop granting
    release_percent = 0;
    key_base = 90;
    key_span = 8;
    request_percent = 100;
    repeat (400) @(negedge clk);
    if (outstanding_tags != TAGS) begin
      fail($sformatf("%0d tags outstanding, expected 64", outstanding_tags));
    end
    stalled_cycles = 0;
    grants_before = grants_seen;
    repeat (100) begin
      @(negedge clk);
      stalled_cycles++;
    end
    if (grants_seen != grants_before) begin
      fail("grant with 64 tags outstanding");
    end
    release_percent = 30;
    repeat (400) @(negedge clk);
    wait_drained();
    release_percent = 100;
    repeat (100) @(negedge clk);
    $display("64 outstanding: held for %0d cycles, %0d grants", stalled_cycles, grants_seen);

    // grants equal requests on every port
    for (int port = 0; port < 4; port++) begin
      if (credits[port] != CREDITS) begin
        fail($sformatf("port %0d holds %0d credits after drain", port, credits[port]));
      end
    end

    $display("grants per port: %0d %0d %0d %0d", grants_per_port[0], grants_per_port[1],
             grants_per_port[2], grants_per_port[3]);
    $display("checks %0d, step checks %0d, forwarded %0d", checks, stale_checks, forward_hits);
    if (errors == 0 && forward_hits > 0) begin
      $display("PASS tb_slot_alloc");
    end else begin
      $display("FAIL tb_slot_alloc: %0d errors", errors);
    end
    $finish;
  end

endmodule
