// Unit testbench of txe_combine against an FP reference and a model of the accumulator banks

module tb_combine;

  import "DPI-C" function int unsigned ref_mul(input int unsigned element, input int unsigned weight);
  import "DPI-C" function int unsigned ref_add(input int unsigned a, input int unsigned b);

  localparam int LANES = txe_pkg::LANES;
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         flush = 1'b0;
  logic         enable = 1'b1;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_pop;
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [255:0] acc_wdata;
  logic [255:0] acc_rdata;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [1:0]   evt_elem;
  logic         evt_range;
  logic         evt_abort;
  logic         busy;

  always #0.444 clk = ~clk;

  txe_combine dut (.*);

  // Accumulator banks with a register stage on each side

  logic [63:0]  bank_mem [4][256];
  logic [3:0]   top_ce;
  logic [3:0]   top_we;
  logic [31:0]  top_addr;
  logic [255:0] top_wdata;
  logic [255:0] bank_dout;
  logic [255:0] top_rdata;
  longint       bank_reads;
  longint       bank_writes;

  always @(posedge clk) begin
    top_ce <= acc_ce;
    top_we <= acc_we;
    top_addr <= acc_addr;
    top_wdata <= acc_wdata;
    for (int bank = 0; bank < 4; bank++) begin
      if (top_ce[bank] && top_we[bank]) begin
        bank_mem[bank][top_addr[8 * bank +: 8]] <= top_wdata[64 * bank +: 64];
        bank_writes++;
      end else if (top_ce[bank]) begin
        bank_dout[64 * bank +: 64] <= bank_mem[bank][top_addr[8 * bank +: 8]];
        bank_reads++;
      end
    end
    top_rdata <= bank_dout;
  end

  assign acc_rdata = top_rdata;

  // Checks that hold in every cycle

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // One access per bank and cycle: a wanted read never lands on a bank being written
  always @(posedge clk) begin
    if (rst_n && ((dut.bank_read & dut.write_mask) != 4'd0)) begin
      fail($sformatf("bank read %b and write %b in one cycle", dut.bank_read, dut.write_mask));
    end
    if (rst_n && in_pop && !in_valid) begin
      fail("in_pop without in_valid");
    end
    if (rst_n && busy && in_pop && !flush) begin
      fail("flit taken while busy");
    end
  end

  // Return FIFO model, first-word fall-through with programmable gaps

  logic [127:0] fifo_q [$];
  int           gap_min = 0;
  int           gap_max = 0;
  int           gap_left = 0;
  longint       first_pop_cycle = -1;
  longint       cycle = 0;

  always @(posedge clk) begin
    cycle++;
    // The partition empties its return FIFO during a flush
    if (flush) begin
      fifo_q.delete();
      gap_left = 0;
    end else if (in_valid && in_pop) begin
      void'(fifo_q.pop_front());
      gap_left = (gap_max > gap_min) ? gap_min + int'($urandom_range(gap_max - gap_min)) : gap_min;
    end else if (gap_left > 0) begin
      gap_left--;
    end
    in_valid <= (fifo_q.size() != 0) && (gap_left == 0) && !flush;
    in_data <= (fifo_q.size() != 0) ? fifo_q[0] : 128'd0;
  end

  // Reference model

  typedef struct {
    logic [127:0] flit;
    int           message;
    bit           header;
  } expect_t;

  logic [31:0] ref_acc [2048];
  bit          ref_known [2048];
  expect_t     expect_q [$];
  int          message_count = 0;
  longint      expect_elems = 0;
  longint      expect_writes = 0;
  longint      expect_reads_max = 0;
  int          expect_range = 0;

  function automatic logic [31:0] acc_value(input int element);
    logic [63:0] word;
    word = bank_mem[(element / 2) % 4][element / 8];
    return (element % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  task automatic sync_reference();
    for (int element = 0; element < 2048; element++) begin
      ref_acc[element] = acc_value(element);
      ref_known[element] = 1'b1;
    end
  endtask

  // Send one message and apply it to the reference in acceptance order
  task automatic send(input logic [1:0] phase, input int base, input int length,
                      input logic [15:0] weight, input logic [15:0] elems [], input bit push_only = 0);
    logic [127:0] header;
    logic [127:0] flit;
    bit           output_message;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[3:0] = 4'(length);
    header[5:4] = phase;
    header[15:8] = 8'(base);
    header[63:48] = weight;
    fifo_q.push_back(header);
    for (int k = 0; k < length; k++) begin
      for (int j = 0; j < 8; j++) begin
        flit[16 * j +: 16] = elems[8 * k + j];
      end
      fifo_q.push_back(flit);
    end
    if (push_only) begin
      return;
    end
    if (base + length > 256) begin
      expect_range++;
      return;
    end
    output_message = (phase == 2'd2) || (phase == 2'd3);
    for (int k = 0; k < length; k++) begin
      for (int j = 0; j < 8; j++) begin
        int element;
        logic [31:0] product;
        element = 8 * (base + k) + j;
        product = ref_mul(32'(elems[8 * k + j]), 32'(weight));
        if ((phase == 2'd0) || (phase == 2'd3)) begin
          ref_acc[element] = product;
          ref_known[element] = 1'b1;
        end else begin
          ref_acc[element] = ref_add(ref_acc[element], product);
        end
      end
    end
    expect_elems += 8 * length;
    expect_writes += 4 * length;
    if ((phase == 2'd1) || (phase == 2'd2)) begin
      expect_reads_max += 4 * length;
    end
    if (output_message) begin
      expect_q.push_back('{flit: header, message: message_count, header: 1'b1});
      for (int m = 0; m < 2 * length; m++) begin
        for (int i = 0; i < 4; i++) begin
          flit[32 * i +: 32] = ref_acc[8 * base + 4 * m + i];
        end
        expect_q.push_back('{flit: flit, message: message_count, header: 1'b0});
      end
    end
    message_count++;
  endtask

  // Output monitor

  logic [127:0] last_data;
  logic         last_stall = 1'b0;
  bit           nan_fill = 0;
  int           nan_exact_left = 0;
  longint       seen_elems = 0;
  int           seen_range = 0;
  int           seen_abort = 0;
  longint       last_elem_cycle = 0;
  longint       first_elem_cycle = -1;
  longint       elem_cycles = 0;
  int           ready_percent = 100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_stall && (!out_valid || (out_data != last_data))) begin
        fail("output changed while stalled");
      end
      last_stall <= out_valid && !out_ready;
      last_data <= out_data;
      if (out_valid && out_ready) begin
        if (expect_q.size() == 0) begin
          fail($sformatf("unexpected output flit %h", out_data));
        end else begin
          expect_t want;
          want = expect_q.pop_front();
          if (nan_fill && !want.header) begin
            if (nan_exact_left > 0) begin
              nan_exact_left--;
            end else begin
              want.flit = {4{QNAN}};
            end
          end
          if (out_data != want.flit) begin
            fail($sformatf("message %0d %s flit %h, expected %h", want.message,
                           want.header ? "header" : "data", out_data, want.flit));
          end
          if ((expect_q.size() == 0) || expect_q[0].header) begin
            nan_fill = 0;
          end
        end
      end
      seen_elems += longint'(evt_elem);
      if (evt_elem != 2'd0) begin
        if (first_elem_cycle < 0) begin
          first_elem_cycle = cycle;
        end
        last_elem_cycle = cycle;
        elem_cycles++;
      end
      seen_range += int'(evt_range);
      seen_abort += int'(evt_abort);
    end
  end

  always @(posedge clk) begin
    out_ready <= (ready_percent >= 100) || (int'($urandom_range(99)) < ready_percent);
  end

  // Stimulus helpers

  function automatic logic [15:0] random_bf16();
    logic [15:0] value;
    value[15] = 1'($urandom);
    value[14:7] = 8'(112 + $urandom_range(30));
    value[6:0] = 7'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] special_bf16();
    case ($urandom_range(11))
      0: return 16'h7FC0;
      1: return 16'hFF81;
      2: return 16'h7F80;
      3: return 16'hFF80;
      4: return 16'h0001;
      5: return 16'h807F;
      6: return 16'h0000;
      7: return 16'h8000;
      8: return 16'h7F7F;
      9: return 16'h0080;
      10: return 16'h8080;
      default: return random_bf16();
    endcase
  endfunction

  task automatic random_elems(input int length, output logic [15:0] elems [], input int special_percent = 0);
    elems = new[8 * length];
    for (int index = 0; index < 8 * length; index++) begin
      elems[index] = (int'($urandom_range(99)) < special_percent) ? special_bf16() : random_bf16();
    end
  endtask

  task automatic wait_idle(input int limit = 20000);
    int quiet;
    quiet = 0;
    for (int step = 0; step < limit; step++) begin
      @(posedge clk);
      if ((fifo_q.size() == 0) && (expect_q.size() == 0) && !in_valid && (acc_ce == 4'd0) && !busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet >= 24) begin
        return;
      end
    end
    fail("unit did not go idle");
  endtask

  task automatic check_banks(input string name);
    int bad;
    bad = 0;
    for (int element = 0; element < 2048; element++) begin
      if (ref_known[element] && (acc_value(element) != ref_acc[element])) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("%s: element %0d holds %h, expected %h", name, element, acc_value(element), ref_acc[element]));
        end
      end
    end
    if (bad > 4) begin
      fail($sformatf("%s: %0d elements wrong in total", name, bad));
    end
  endtask

  task automatic check_counts(input string name, input bit exact_reads = 0);
    if (seen_elems != expect_elems) begin
      fail($sformatf("%s: evt_elem total %0d, expected %0d", name, seen_elems, expect_elems));
    end
    if (bank_writes != expect_writes) begin
      fail($sformatf("%s: %0d bank writes, expected %0d", name, bank_writes, expect_writes));
    end
    if (bank_reads > expect_reads_max || (exact_reads && bank_reads != expect_reads_max)) begin
      fail($sformatf("%s: %0d bank reads, expected %s%0d", name, bank_reads, exact_reads ? "" : "at most ",
                     expect_reads_max));
    end
    if (seen_range != expect_range) begin
      fail($sformatf("%s: evt_range %0d, expected %0d", name, seen_range, expect_range));
    end
  endtask

  task automatic clear_counts();
    seen_elems = 0;
    expect_elems = 0;
    bank_writes = 0;
    bank_reads = 0;
    expect_writes = 0;
    expect_reads_max = 0;
    seen_range = 0;
    expect_range = 0;
    first_elem_cycle = -1;
    elem_cycles = 0;
  endtask

  // Windows of whole flits, disjoint within one call
  int window_base [8];
  int window_length [8];

  task automatic pick_windows(input int count, input int max_length);
    int next;
    next = int'($urandom_range(15));
    for (int window = 0; window < count; window++) begin
      window_length[window] = 1 + int'($urandom_range(max_length - 1));
      if (next + window_length[window] > 256) begin
        next = 0;
      end
      window_base[window] = next;
      next = next + window_length[window] + int'($urandom_range(3));
    end
  endtask

  // Tests

  int passed = 0;
  int failed = 0;

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Rate over the cycles between the first and last combined element
  function automatic real measured_rate();
    return real'(seen_elems) / real'(last_elem_cycle - first_elem_cycle + 1);
  endfunction

  task automatic test_streaming();
    int start_errors;
    logic [15:0] elems [];
    real rate;
    start_errors = errors;
    clear_counts();
    gap_min = 0;
    gap_max = 0;
    ready_percent = 100;
    // Middle messages on disjoint windows keep every word a bank read
    for (int round = 0; round < 40; round++) begin
      pick_windows(4, 15);
      for (int window = 0; window < 4; window++) begin
        random_elems(window_length[window], elems);
        send(2'd1, window_base[window], window_length[window], random_bf16(), elems);
      end
    end
    wait_idle();
    rate = measured_rate();
    $display("streaming: %0d elements in %0d cycles, %.3f per cycle", seen_elems,
             last_elem_cycle - first_elem_cycle + 1, rate);
    if (rate < 0.99 * real'(LANES)) begin
      fail($sformatf("streaming rate %.3f below %0d", rate, LANES));
    end
    check_counts("streaming", 1);
    check_banks("streaming");

    // Only messages, bounded by the output at 2L + 1 flits for 8L elements
    for (int length = 1; length <= 3; length++) begin
      real want;
      clear_counts();
      for (int round = 0; round < 30; round++) begin
        for (int window = 0; window < 4; window++) begin
          random_elems(length, elems);
          send(2'd3, 16 * window + 4 * (round % 4), length, random_bf16(), elems);
        end
      end
      wait_idle();
      rate = measured_rate();
      want = 8.0 * real'(length) / real'(2 * length + 1);
      if (want > real'(LANES)) begin
        want = real'(LANES);
      end
      $display("only messages, length %0d: %.3f elements per cycle", length, rate);
      if (rate < 0.98 * want) begin
        fail($sformatf("only-message rate %.3f for length %0d, expected %.3f", rate, length, want));
      end
      check_counts("only messages");
      check_banks("only messages");
    end
    finish_test("streaming", start_errors);
  endtask

  task automatic test_gaps();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    ready_percent = 100;
    for (int gap = 0; gap < 8; gap++) begin
      gap_min = gap;
      gap_max = gap;
      // Short and odd lengths walk the read-to-write distance through every bank offset
      for (int round = 0; round < 12; round++) begin
        pick_windows(6, 4);
        for (int window = 0; window < 6; window++) begin
          random_elems(window_length[window], elems);
          send(2'($urandom_range(3)), window_base[window], window_length[window], random_bf16(), elems);
        end
      end
      wait_idle();
    end
    gap_min = 0;
    gap_max = 7;
    for (int round = 0; round < 30; round++) begin
      pick_windows(3, 6);
      for (int window = 0; window < 3; window++) begin
        random_elems(window_length[window], elems);
        send(2'($urandom_range(3)), window_base[window], window_length[window], random_bf16(), elems);
      end
    end
    wait_idle();
    gap_min = 0;
    gap_max = 0;
    check_counts("gaps");
    check_banks("gaps");
    finish_test("gaps", start_errors);
  endtask

  // Contributions to one window back to back, as from the top-k experts of one token
  task automatic test_same_window();
    int start_errors;
    logic [15:0] elems [];
    real rate;
    real want;
    start_errors = errors;
    ready_percent = 100;
    gap_min = 0;
    gap_max = 0;
    for (int length = 1; length <= 4; length++) begin
      int base;
      clear_counts();
      base = int'($urandom_range(255 - length));
      for (int round = 0; round < 8; round++) begin
        for (int expert = 0; expert < 8; expert++) begin
          random_elems(length, elems);
          send((expert == 0) ? 2'd0 : (expert == 7) ? 2'd2 : 2'd1, base, length, random_bf16(), elems);
        end
      end
      wait_idle();
      rate = measured_rate();
      want = (2 * length < LANES) ? real'(2 * length) : real'(LANES);
      $display("same window, length %0d: %.3f elements per cycle", length, rate);
      if (rate < 0.95 * want) begin
        fail($sformatf("same-window rate %.3f for length %0d, expected about %.2f", rate, length, want));
      end
      check_counts("same window");
      check_banks("same window");
    end
    // Overlapping windows with shifted bases
    clear_counts();
    for (int round = 0; round < 200; round++) begin
      int base;
      int length;
      length = 1 + int'($urandom_range(5));
      base = 100 + int'($urandom_range(6));
      random_elems(length, elems);
      send(2'($urandom_range(1, 2)), base, length, random_bf16(), elems);
      gap_max = int'($urandom_range(2));
    end
    wait_idle();
    gap_max = 0;
    check_counts("overlapping windows");
    check_banks("overlapping windows");
    finish_test("same_window", start_errors);
  endtask

  task automatic test_product_range();
    int start_errors;
    logic [15:0] elems [];
    logic [15:0] weights [6];
    logic [15:0] edges [8];
    start_errors = errors;
    clear_counts();
    // 2^127, 1.99 x 2^127, 2^-126, 1.99 x 2^-126 and 2^-125 against 2, 1, 1.0078 and 0.5
    weights = '{16'h4000, 16'h3F80, 16'h3F81, 16'h3F00, 16'hBFFF, 16'h3FFF};
    edges = '{16'h7F00, 16'h7F7F, 16'h0080, 16'h00FF, 16'h0100, 16'h8080, 16'hFF00, 16'h0081};
    elems = new[8];
    for (int index = 0; index < 8; index++) begin
      elems[index] = edges[index];
    end
    for (int weight = 0; weight < 6; weight++) begin
      send(2'd3, 10 + weight, 1, weights[weight], elems);
    end
    // Exponent sums near both edges
    for (int round = 0; round < 200; round++) begin
      elems = new[8];
      for (int index = 0; index < 8; index++) begin
        elems[index] = {1'($urandom), ($urandom_range(1) == 1) ? 8'(240 + $urandom_range(14)) : 8'(1 + $urandom_range(14)),
                        7'($urandom)};
      end
      send(2'd3, 20 + (round % 8), 1, {1'($urandom), ($urandom_range(1) == 1) ? 8'(125 + $urandom_range(6)) :
                                        8'(120 + $urandom_range(14)), 7'($urandom)}, elems);
    end
    wait_idle();
    check_counts("product range");
    check_banks("product range");
    finish_test("product_range", start_errors);
  endtask

  task automatic test_specials();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    // Bank contents with NaN, infinity, denormal and zero patterns under middle messages
    for (int element = 0; element < 256; element++) begin
      logic [31:0] value;
      case (element % 8)
        0: value = 32'h7F80_0000;
        1: value = 32'hFF80_0000;
        2: value = 32'h7FC0_1234;
        3: value = 32'h0000_0001;
        4: value = 32'h8000_0000;
        5: value = 32'h0000_0000;
        6: value = 32'h807F_FFFF;
        default: value = {1'($urandom), 8'(120 + $urandom_range(10)), 23'($urandom)};
      endcase
      if (element % 2 == 1) begin
        bank_mem[(element / 2) % 4][element / 8][63:32] = value;
      end else begin
        bank_mem[(element / 2) % 4][element / 8][31:0] = value;
      end
      ref_acc[element] = value;
    end
    for (int round = 0; round < 60; round++) begin
      int length;
      length = 1 + int'($urandom_range(3));
      random_elems(length, elems, 40);
      send(2'($urandom_range(3)), int'($urandom_range(28)), length,
           ($urandom_range(3) == 0) ? special_bf16() : random_bf16(), elems);
    end
    // Exact cancellation gives +0, -0 products stay -0 in a first message
    elems = new[8];
    for (int index = 0; index < 8; index++) begin
      elems[index] = random_bf16();
    end
    send(2'd0, 40, 1, 16'h3F80, elems);
    for (int index = 0; index < 8; index++) begin
      elems[index][15] = !elems[index][15];
    end
    send(2'd2, 40, 1, 16'h3F80, elems);
    for (int index = 0; index < 8; index++) begin
      elems[index] = (index % 2 == 0) ? 16'h8000 : ((index == 3) ? 16'h0001 : 16'h0000);
    end
    send(2'd0, 41, 1, 16'h3F80, elems);
    send(2'd2, 41, 1, 16'h8000, elems);
    wait_idle();
    check_counts("specials");
    check_banks("specials");
    finish_test("specials", start_errors);
  endtask

  task automatic test_range_edges();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    random_elems(1, elems);
    send(2'd3, 255, 1, random_bf16(), elems);
    random_elems(2, elems);
    send(2'd3, 255, 2, random_bf16(), elems);
    random_elems(15, elems);
    send(2'd3, 241, 15, random_bf16(), elems);
    random_elems(15, elems);
    send(2'd1, 242, 15, random_bf16(), elems);
    random_elems(3, elems);
    send(2'd3, 0, 3, random_bf16(), elems);
    random_elems(15, elems);
    send(2'd2, 250, 15, random_bf16(), elems);
    random_elems(1, elems);
    send(2'd1, 255, 1, random_bf16(), elems);
    wait_idle();
    check_counts("range edges");
    check_banks("range edges");
    finish_test("range_edges", start_errors);
  endtask

  task automatic test_backpressure();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    for (int percent = 10; percent <= 90; percent += 40) begin
      ready_percent = percent;
      for (int round = 0; round < 20; round++) begin
        pick_windows(4, 8);
        for (int window = 0; window < 4; window++) begin
          random_elems(window_length[window], elems);
          send(2'($urandom_range(3)), window_base[window], window_length[window], random_bf16(), elems);
        end
        random_elems(2, elems);
        send(2'd2, window_base[0], 2 > window_length[0] ? window_length[0] : 2, random_bf16(), elems);
      end
      wait_idle();
    end
    ready_percent = 100;
    check_counts("backpressure");
    check_banks("backpressure");
    finish_test("backpressure", start_errors);
  endtask

  task automatic test_enable();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    enable <= 1'b0;
    random_elems(2, elems);
    send(2'd3, 60, 2, random_bf16(), elems);
    repeat (40) @(posedge clk);
    if (seen_elems != 0 || fifo_q.size() != 3) begin
      fail("combining went on with enable low");
    end
    enable <= 1'b1;
    wait_idle();
    check_counts("enable");
    check_banks("enable");
    finish_test("enable", start_errors);
  endtask

  // Flush at many points of a last message, with the output stalled part of the time
  task automatic test_flush();
    int start_errors;
    int cut_trials = 0;
    logic [15:0] elems [];
    start_errors = errors;
    for (int trial = 0; trial < 40; trial++) begin
      int delay;
      bit mid_message;
      bit started;
      int cut;
      clear_counts();
      ready_percent = (trial % 2 == 0) ? 100 : 30;
      random_elems(15, elems);
      send(2'd1, 100, 15, random_bf16(), elems);
      random_elems(15, elems);
      send(2'd2, 100, 15, random_bf16(), elems);
      random_elems(4, elems);
      send(2'd3, 130, 4, random_bf16(), elems);
      delay = 10 + 4 * trial;
      repeat (delay) @(posedge clk);

      // Message state as the flush reaches the unit
      @(negedge clk);
      mid_message = (expect_q.size() != 0) && !expect_q[0].header;
      started = mid_message || (out_valid && (expect_q.size() != 0) && expect_q[0].header);
      cut = 0;
      if (started) begin
        int index;
        index = 0;
        if (expect_q[0].header) begin
          index = 1;
        end
        while ((index < expect_q.size()) && !expect_q[index].header) begin
          index++;
        end
        while (expect_q.size() > index) begin
          void'(expect_q.pop_back());
        end
        nan_fill = 1;
        nan_exact_left = (out_valid && !expect_q[0].header) ? 1 : 0;
        // A message whose last flit already sits in the output register is not cut
        cut = (expect_q[0].header || (expect_q.size() > nan_exact_left)) ? 1 : 0;
      end else begin
        expect_q.delete();
      end
      if ($test$plusargs("trace")) begin
        $display("flush trial %0d at %0t: started %0d mid %0d out_valid %0d expect %0d sending %0d", trial, $time,
                 started, mid_message, out_valid, expect_q.size(), dut.u_out.sending);
      end
      flush <= 1'b1;
      seen_abort = 0;
      repeat (17) @(posedge clk);
      flush <= 1'b0;
      repeat (2) @(posedge clk);
      wait_idle();
      cut_trials += cut;
      if (seen_abort != cut) begin
        fail($sformatf("flush trial %0d: evt_abort %0d, expected %0d", trial, seen_abort, cut));
      end
      if (busy) begin
        fail("busy still high after the flush");
      end
      nan_fill = 0;
      sync_reference();

      // The unit is idle and takes a header next
      clear_counts();
      ready_percent = 100;
      random_elems(2, elems);
      send(2'd2, 100, 2, random_bf16(), elems);
      wait_idle();
      check_counts("after flush", 1);
      check_banks("after flush");
    end
    $display("flush: %0d of 40 trials cut an output message", cut_trials);
    if (cut_trials == 0) begin
      fail("no flush trial cut an output message");
    end
    finish_test("flush", start_errors);
  endtask

  // A flush while a message is only partly received
  task automatic test_flush_input();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    for (int trial = 0; trial < 8; trial++) begin
      clear_counts();
      gap_min = 3;
      gap_max = 3;
      random_elems(15, elems);
      send(2'd1, 50, 15, random_bf16(), elems, 1);
      repeat (8 + 6 * trial) @(posedge clk);
      flush <= 1'b1;
      repeat (13) @(posedge clk);
      flush <= 1'b0;
      gap_min = 0;
      gap_max = 0;
      wait_idle();
      sync_reference();
      clear_counts();
      random_elems(1, elems);
      send(2'd3, 50, 1, random_bf16(), elems);
      wait_idle();
      check_counts("after input flush", 1);
      check_banks("after input flush");
    end
    finish_test("flush_input", start_errors);
  endtask

  task automatic test_random();
    int start_errors;
    logic [15:0] elems [];
    start_errors = errors;
    clear_counts();
    for (int round = 0; round < 600; round++) begin
      int length;
      length = 1 + int'($urandom_range(14));
      gap_max = int'($urandom_range(2));
      ready_percent = 60 + int'($urandom_range(40));
      random_elems(length, elems, 5);
      send(2'($urandom_range(3)), int'($urandom_range(200)), length, random_bf16(), elems);
    end
    wait_idle(200000);
    ready_percent = 100;
    gap_max = 0;
    check_counts("random");
    check_banks("random");
    finish_test("random", start_errors);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        bank_mem[bank][row] = {1'b0, 8'(120 + $urandom_range(10)), 23'($urandom),
                               1'b1, 8'(120 + $urandom_range(10)), 23'($urandom)};
      end
    end
    sync_reference();
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    test_streaming();
    test_gaps();
    test_same_window();
    test_product_range();
    test_specials();
    test_range_edges();
    test_backpressure();
    test_enable();
    test_flush();
    test_flush_input();
    test_random();

    $display("LANES=%0d seed=%0d", LANES, seed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
