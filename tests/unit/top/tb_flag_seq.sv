// Unit bench for txe_flag_seq: release order, done reports and flag bus stalls
module tb_flag_seq;
  import txe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.444 clk = !clk;

  logic               gnt_any;
  logic [TAG_W-1:0]   gnt_tag;
  logic [KEY_W-1:0]   gnt_key;
  logic [INDEX_W-1:0] gnt_index;
  logic [SEQ_W-1:0]   gnt_seq;
  logic [1:0]         gnt_port;
  logic [3:0]         done_valid;
  logic [4*TAG_W-1:0] done_tag;
  logic [3:0]         done_error;
  logic               xf_valid;
  logic               xf_ready;
  logic [FLAG_W-1:0]  xf_data;
  logic               tag_release;
  logic [TAG_W:0]     outstanding;

  txe_flag_seq dut (.*);

  // what each outstanding tag must release
  logic [FLAG_W-1:0] expected_flag [TAGS];
  bit                reported [TAGS];
  int                report_cycle [TAGS];
  int                due_cycle [TAGS];
  int                cycle;
  int                next_grant_tag;
  int                next_release_tag;
  int                in_use;
  int                released;
  int                errors;
  int                four_at_once;
  int                out_of_order;
  int                stall_cycles;
  int                back_to_back;
  int                longest_run;
  int                run;

  // knobs
  int grant_percent;
  int ready_percent;
  int max_delay;
  bit reverse_batch;

  logic              last_valid;
  logic [FLAG_W-1:0] last_data;
  logic              last_ready;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // grants, done reports and the crossbar
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      gnt_any <= 1'b0;
      done_valid <= '0;
      xf_ready <= 1'b0;
    end else begin
      // grant
      if (in_use < TAGS && $urandom_range(99) < grant_percent) begin
        logic [FLAG_W-1:0] flag;
        logic [1:0] port;
        logic [6:0] key;
        logic [11:0] index;
        logic [31:0] seq;
        port = 2'($urandom());
        key = 7'($urandom());
        index = 12'($urandom());
        seq = $urandom();
        flag = '0;
        flag[FL_SEQ_HI:FL_SEQ_LO] = seq;
        flag[FL_INDEX_HI:FL_INDEX_LO] = index;
        flag[FL_KEY_HI:FL_KEY_LO] = key;
        flag[FL_PORT_HI:FL_PORT_LO] = port;
        expected_flag[next_grant_tag] = flag;
        reported[next_grant_tag] = 1'b0;
        due_cycle[next_grant_tag] = cycle + 2 + (reverse_batch ? 200 - in_use * 3 : $urandom_range(max_delay));
        gnt_any <= 1'b1;
        gnt_tag <= TAG_W'(next_grant_tag);
        gnt_key <= key;
        gnt_index <= index;
        gnt_seq <= seq;
        gnt_port <= port;
        next_grant_tag = (next_grant_tag + 1) % TAGS;
        in_use++;
      end else begin
        gnt_any <= 1'b0;
      end

      // one report per port per cycle, for the port's own tags
      begin
        logic [3:0] valid;
        int taken_tag [4];
        int taken;
        valid = '0;
        taken = 0;
        for (int offset = 0; offset < TAGS; offset++) begin
          int tag;
          tag = (next_release_tag + offset) % TAGS;
          if (offset < in_use && !reported[tag] && due_cycle[tag] <= cycle) begin
            int port;
            port = int'(expected_flag[tag][FL_PORT_HI:FL_PORT_LO]);
            if (!valid[port]) begin
              valid[port] = 1'b1;
              taken_tag[port] = tag;
              taken++;
            end
          end
        end
        for (int port = 0; port < 4; port++) begin
          if (valid[port]) begin
            bit error;
            error = $urandom_range(9) == 0;
            reported[taken_tag[port]] = 1'b1;
            report_cycle[taken_tag[port]] = cycle;
            expected_flag[taken_tag[port]][FL_ERROR] = error;
            done_tag[port*TAG_W +: TAG_W] <= TAG_W'(taken_tag[port]);
            done_error[port] <= error;
            if (taken_tag[port] != next_release_tag) begin
              out_of_order++;
            end
          end
        end
        if (taken == 4) begin
          four_at_once++;
        end
        done_valid <= valid;
      end

      xf_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // flag bus checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (last_valid && !last_ready && (!xf_valid || xf_data != last_data)) begin
        fail("flag bus changed while stalled");
      end
      if (xf_valid && !xf_ready) begin
        stall_cycles++;
      end
      if (xf_valid && xf_ready) begin
        if (in_use == 0) begin
          fail("flag with no tag outstanding");
        end else begin
          if (!reported[next_release_tag] || report_cycle[next_release_tag] >= cycle) begin
            fail($sformatf("flag of tag %0d before its done report", next_release_tag));
          end
          if (xf_data != expected_flag[next_release_tag]) begin
            fail($sformatf("tag %0d flag %h, expected %h", next_release_tag, xf_data, expected_flag[next_release_tag]));
          end
        end
        next_release_tag = (next_release_tag + 1) % TAGS;
        in_use--;
        released++;
        run++;
        if (run > longest_run) begin
          longest_run = run;
        end
      end else begin
        run = 0;
      end
      if (tag_release != (xf_valid && xf_ready)) begin
        fail("tag_release does not follow the flag bus");
      end
    end
    last_valid <= xf_valid;
    last_data <= xf_data;
    last_ready <= xf_ready;
  end

  // OUTSTANDING counts the grants the unit has taken, not the one on the bus now
  always @(negedge clk) begin
    if (rst_n && int'(outstanding) != in_use - int'(gnt_any)) begin
      fail($sformatf("outstanding %0d, bench %0d", outstanding, in_use - int'(gnt_any)));
    end
  end

  task automatic drain();
    grant_percent = 0;
    ready_percent = 100;
    while (in_use != 0) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
  endtask

  initial begin
    #300us;
    $display("FAIL tb_flag_seq: timeout");
    $finish;
  end

  initial begin
    cycle = 0;
    errors = 0;
    next_grant_tag = 0;
    next_release_tag = 0;
    in_use = 0;
    released = 0;
    four_at_once = 0;
    out_of_order = 0;
    stall_cycles = 0;
    longest_run = 0;
    run = 0;
    grant_percent = 0;
    ready_percent = 100;
    max_delay = 40;
    reverse_batch = 1'b0;
    last_valid = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // done reports in reverse grant order
    reverse_batch = 1'b1;
    grant_percent = 100;
    repeat (70) @(negedge clk);
    grant_percent = 0;
    repeat (300) @(negedge clk);
    drain();
    reverse_batch = 1'b0;
    $display("reverse order: %0d released", released);

    // random delays, with four reports at once
    grant_percent = 100;
    max_delay = 8;
    repeat (3000) @(negedge clk);
    drain();
    $display("random order: %0d released, %0d reported out of order, %0d cycles with four reports",
             released, out_of_order, four_at_once);

    // flag bus stalls
    grant_percent = 90;
    ready_percent = 40;
    max_delay = 30;
    repeat (5000) @(negedge clk);
    drain();
    $display("stalls: %0d released, %0d stalled cycles", released, stall_cycles);

    // back to back release of a full table
    grant_percent = 100;
    max_delay = 0;
    ready_percent = 0;
    repeat (200) @(negedge clk);
    longest_run = 0;
    grant_percent = 0;
    ready_percent = 100;
    drain();
    if (longest_run < TAGS) begin
      fail($sformatf("longest back-to-back run %0d, expected 64", longest_run));
    end
    $display("back to back: run of %0d flags", longest_run);

    if (four_at_once == 0 || out_of_order == 0 || stall_cycles == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("PASS tb_flag_seq");
    end else begin
      $display("FAIL tb_flag_seq: %0d errors", errors);
    end
    $finish;
  end

endmodule
