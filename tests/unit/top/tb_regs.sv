// Unit bench for txe_regs: handshake, register map, counters and resets
module tb_regs;
  import txe_pkg::*;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.444 clk = !clk;
  always #5 cfg_clk = !cfg_clk;

  logic               cfg_req;
  logic               cfg_write;
  logic [11:0]        cfg_addr;
  logic [31:0]        cfg_wdata;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic [3:0]         evt_msg;
  logic [3:0]         evt_flit;
  logic [7:0]         evt_elem;
  logic [3:0]         evt_stall;
  logic [3:0]         evt_range;
  logic [3:0]         evt_flush;
  logic [3:0]         evt_abort;
  logic               init_busy;
  logic               init_start;
  logic [3:0]         ring;
  logic               table_start;
  logic               table_write;
  logic [KEY_W-1:0]   table_key;
  logic [INDEX_W-1:0] table_index;
  logic [SEQ_W-1:0]   table_seq;
  logic               table_done;
  logic [INDEX_W-1:0] table_read_index;
  logic [SEQ_W-1:0]   table_read_seq;
  logic [TAG_W:0]     outstanding;
  logic               ctl_disp_enable;
  logic               ctl_comb_enable;
  logic               ctl_run;

  txe_regs dut (.*);

  int errors;
  int accesses;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // slot allocator model: 128 cycles of initialization, table access in 4 cycles
  int               init_left;
  int               table_left;
  int               table_starts;
  int               init_starts;
  logic [11:0]      model_index [KEYS];
  logic [31:0]      model_seq [KEYS];
  int               done_cycle;
  int               core_cycle;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    table_done <= 1'b0;
    if (!rst_n) begin
      init_left <= INIT_CYCLES;
      table_left <= 0;
    end else begin
      if (init_start) begin
        init_starts++;
        init_left <= INIT_CYCLES;
      end else if (init_left > 0) begin
        init_left <= init_left - 1;
      end
      if (table_start) begin
        table_starts++;
        if (table_left != 0) begin
          fail("table access started while one is running");
        end
        table_left <= 4 + (init_left > 0 ? init_left : 0);
      end else if (table_left > 1) begin
        table_left <= table_left - 1;
      end else if (table_left == 1) begin
        table_left <= 0;
        table_done <= 1'b1;
        done_cycle <= core_cycle;
        if (table_write) begin
          model_index[table_key] <= table_index;
          model_seq[table_key] <= table_seq;
        end else begin
          table_read_index <= model_index[table_key];
          table_read_seq <= model_seq[table_key];
        end
      end
    end
  end

  assign init_busy = init_left > 0;

  // events and their expected counts
  bit  events_on;
  int  expected_msg [4];
  int  expected_flit [4];
  int  expected_elem [4];
  int  expected_stall [4];
  logic [11:0] expected_status;

  always @(posedge clk) begin
    if (!rst_n || !events_on) begin
      evt_msg <= '0;
      evt_flit <= '0;
      evt_elem <= '0;
      evt_stall <= '0;
      evt_range <= '0;
      evt_flush <= '0;
      evt_abort <= '0;
    end else begin
      evt_msg <= 4'($urandom());
      evt_flit <= 4'($urandom());
      evt_elem <= {2'($urandom_range(2)), 2'($urandom_range(2)), 2'($urandom_range(2)), 2'($urandom_range(2))};
      evt_stall <= 4'($urandom());
      evt_range <= $urandom_range(20) == 0 ? 4'($urandom()) : 4'd0;
      evt_flush <= $urandom_range(20) == 0 ? 4'($urandom()) : 4'd0;
      evt_abort <= $urandom_range(20) == 0 ? 4'($urandom()) : 4'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        expected_msg[port] = 0;
        expected_flit[port] = 0;
        expected_elem[port] = 0;
        expected_stall[port] = 0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        expected_msg[port] += int'(evt_msg[port]);
        expected_flit[port] += int'(evt_flit[port]);
        expected_elem[port] += int'(evt_elem[2*port +: 2]);
        expected_stall[port] += int'(evt_stall[port]);
      end
      expected_status |= {evt_abort, evt_flush, evt_range};
    end
  end

  // four-phase requester on cfg_clk
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    for (int cycle = 0; !cfg_ack; cycle++) begin
      @(negedge cfg_clk);
      if (cycle == 400) begin
        fail($sformatf("no acknowledge for address %h", addr));
        break;
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'hFFF;
    cfg_wdata = 32'hDEAD_BEEF;
    while (cfg_ack) begin
      @(negedge cfg_clk);
    end
    accesses++;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  // cfg_ack and cfg_rdata never carry X once out of reset
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && ($isunknown(cfg_ack) || $isunknown(cfg_rdata))) begin
      fail("unknown value on the register port");
    end
  end

  initial begin
    #400us;
    $display("FAIL tb_regs: timeout");
    $finish;
  end

  logic [31:0] value;
  int          start_cycle;
  int          ack_time;
  int          cut_writes;
  int          cut_starts;

  initial begin
    errors = 0;
    accesses = 0;
    table_starts = 0;
    init_starts = 0;
    core_cycle = 0;
    events_on = 1'b0;
    expected_status = '0;
    outstanding = 7'd0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int key = 0; key < KEYS; key++) begin
      model_index[key] = 12'($urandom());
      model_seq[key] = $urandom();
    end

    // a request made during initialization is served after it
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start_cycle = core_cycle;
    check_reg(REG_CTRL, 32'h3, "CTRL after reset");
    if (core_cycle - start_cycle < INIT_CYCLES) begin
      fail("acknowledge during initialization");
    end
    if (!ctl_run || !ctl_disp_enable || !ctl_comb_enable) begin
      fail("control outputs after initialization");
    end
    $display("first access acknowledged after %0d core cycles", core_cycle - start_cycle);

    // reset values
    check_reg(REG_RING, 32'd12, "RING reset");
    check_reg(REG_INIT, 32'd0, "INIT reset");
    check_reg(REG_TADDR, 32'd0, "TADDR reset");
    check_reg(REG_TINDEX, 32'd0, "TINDEX reset");
    check_reg(REG_TSEQ, 32'd0, "TSEQ reset");
    check_reg(REG_TCMD, 32'd0, "TCMD reset");
    check_reg(REG_STATUS, 32'd0, "STATUS reset");
    check_reg(REG_OUTSTANDING, 32'd0, "OUTSTANDING reset");
    for (int port = 0; port < 4; port++) begin
      for (int counter = 0; counter < 4; counter++) begin
        check_reg(12'(REG_COUNTER_BASE + 16 * port + 4 * counter), 32'd0, "counter reset");
      end
    end

    // CTRL
    write_reg(REG_CTRL, 32'hFFFF_FFFE);
    check_reg(REG_CTRL, 32'h2, "CTRL");
    if (ctl_disp_enable || !ctl_comb_enable) begin
      fail("CTRL outputs");
    end
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_CTRL, 32'h1, "CTRL");
    write_reg(REG_CTRL, 32'h3);

    // RING, values above 12 are stored as 12
    write_reg(REG_RING, 32'd5);
    check_reg(REG_RING, 32'd5, "RING 5");
    if (ring != 4'd5) begin
      fail("ring output");
    end
    write_reg(REG_RING, 32'd13);
    check_reg(REG_RING, 32'd12, "RING 13");
    write_reg(REG_RING, 32'd0);
    check_reg(REG_RING, 32'd0, "RING 0");
    write_reg(REG_RING, 32'd16);
    check_reg(REG_RING, 32'd12, "RING 16");

    // table access registers and TCMD
    write_reg(REG_TADDR, 32'hFFFF_FF85);
    check_reg(REG_TADDR, 32'h05, "TADDR");
    write_reg(REG_TINDEX, 32'hFFFF_FABC);
    check_reg(REG_TINDEX, 32'hABC, "TINDEX");
    write_reg(REG_TSEQ, 32'h1234_5678);
    check_reg(REG_TSEQ, 32'h1234_5678, "TSEQ");
    write_reg(REG_TCMD, 32'd2);
    if (model_index[5] != 12'hABC || model_seq[5] != 32'h1234_5678) begin
      fail("TCMD write did not reach the table before its acknowledge");
    end
    model_index[6] = 12'h321;
    model_seq[6] = 32'hCAFE_0006;
    write_reg(REG_TADDR, 32'd6);
    write_reg(REG_TCMD, 32'd1);
    check_reg(REG_TINDEX, 32'h321, "TINDEX after TCMD read");
    check_reg(REG_TSEQ, 32'hCAFE_0006, "TSEQ after TCMD read");
    check_reg(REG_TCMD, 32'd0, "TCMD reads 0");
    value = table_starts;
    write_reg(REG_TCMD, 32'd3);
    write_reg(REG_TCMD, 32'd0);
    if (table_starts != value) begin
      fail("TCMD 0 or 3 started a table access");
    end

    // INIT and busy
    value = init_starts;
    write_reg(REG_INIT, 32'd1);
    if (init_starts != value + 1) begin
      fail("INIT write gave no initialization");
    end
    check_reg(REG_STATUS, 32'h1_0000, "STATUS busy");
    // A TCMD issued during initialization waits for it.
    write_reg(REG_TCMD, 32'd1);
    check_reg(REG_INIT, 32'd0, "INIT done");
    write_reg(REG_INIT, 32'd0);
    if (init_starts != value + 1) begin
      fail("INIT write of 0 started an initialization");
    end
    write_reg(REG_INIT, 32'd1);
    check_reg(REG_INIT, 32'd1, "INIT busy");
    check_reg(REG_INIT, 32'd0, "INIT done");

    // OUTSTANDING
    outstanding = 7'd64;
    check_reg(REG_OUTSTANDING, 32'd64, "OUTSTANDING");
    outstanding = 7'd17;
    check_reg(REG_OUTSTANDING, 32'd17, "OUTSTANDING");

    // unmapped and read-only addresses
    check_reg(12'h01C, 32'd0, "unmapped");
    check_reg(12'h102, 32'd0, "unaligned counter");
    check_reg(12'h800, 32'd0, "unmapped high");
    write_reg(REG_OUTSTANDING, 32'hFFFF_FFFF);
    write_reg(12'h100, 32'hFFFF_FFFF);
    check_reg(12'h100, 32'd0, "MSG0 read only");

    // counters and status under events
    events_on = 1'b1;
    repeat (3000) @(negedge clk);
    events_on = 1'b0;
    repeat (4) @(negedge clk);
    for (int port = 0; port < 4; port++) begin
      check_reg(12'(REG_COUNTER_BASE + 16 * port), 32'(expected_msg[port]), $sformatf("MSG%0d", port));
      check_reg(12'(REG_COUNTER_BASE + 16 * port + 4), 32'(expected_flit[port]), $sformatf("FLIT%0d", port));
      check_reg(12'(REG_COUNTER_BASE + 16 * port + 8), 32'(expected_elem[port]), $sformatf("ELEM%0d", port));
      check_reg(12'(REG_COUNTER_BASE + 16 * port + 12), 32'(expected_stall[port]), $sformatf("STALL%0d", port));
    end
    check_reg(REG_STATUS, 32'(expected_status), "STATUS after events");
    write_reg(REG_STATUS, 32'h0000_0F0F);
    expected_status &= ~12'hF0F;
    check_reg(REG_STATUS, 32'(expected_status), "STATUS after W1C");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_STATUS, 32'd0, "STATUS cleared");
    $display("register map: %0d accesses", accesses);

    // cfg reset in every phase of a write; the write lands or not, never twice
    cut_writes = 0;
    write_reg(REG_TSEQ, 32'd0);
    for (int delay = 0; delay < 60; delay++) begin
      check_reg(REG_TSEQ, 32'(cut_writes), "TSEQ before cut write");
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = REG_TSEQ;
      cfg_wdata = 32'(cut_writes + 1);
      repeat (delay / 4) @(negedge cfg_clk);
      #(real'(delay % 4) * 2.1);
      cfg_rst_n = 1'b0;
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      repeat (4) @(negedge cfg_clk);
      if (cfg_ack) begin
        fail("cfg_ack high in cfg reset");
      end
      cfg_rst_n = 1'b1;
      @(negedge cfg_clk);
      cfg_access(1'b0, REG_TSEQ, '0, value);
      if (value == 32'(cut_writes + 1)) begin
        cut_writes++;
      end else if (value != 32'(cut_writes)) begin
        fail($sformatf("TSEQ %h after cut write", value));
      end
      write_reg(REG_TSEQ, 32'(cut_writes));
    end
    $display("cfg reset in a write: %0d of 60 cut writes landed", cut_writes);

    // cfg reset in a TCMD read never starts the table access twice
    cut_starts = 0;
    for (int delay = 0; delay < 40; delay++) begin
      value = table_starts;
      write_reg(REG_TADDR, 32'(delay));
      value = table_starts;
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = REG_TCMD;
      cfg_wdata = 32'd1;
      repeat (delay / 4) @(negedge cfg_clk);
      #(real'(delay % 4) * 2.1);
      cfg_rst_n = 1'b0;
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (20) @(negedge cfg_clk);
      if (table_starts > value + 1) begin
        fail("table access started twice across a cfg reset");
      end
      cut_starts += table_starts - value;
      check_reg(REG_TADDR, 32'(delay), "TADDR after cut TCMD");
    end
    $display("cfg reset in a TCMD: %0d of 40 reached the table", cut_starts);

    // core reset during a request holds cfg_ack low until initialization ends
    write_reg(REG_CTRL, 32'h0);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_RING;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    start_cycle = core_cycle;
    while (!cfg_ack) begin
      @(negedge clk);
    end
    if (core_cycle - start_cycle < INIT_CYCLES) begin
      fail("acknowledge before the end of initialization");
    end
    if (cfg_rdata != 32'd12) begin
      fail($sformatf("read across core reset gave %h", cfg_rdata));
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
    end
    check_reg(REG_CTRL, 32'h3, "CTRL after core reset");
    write_reg(REG_TSEQ, 32'h55);
    check_reg(REG_TSEQ, 32'h55, "TSEQ after core reset");
    $display("core reset in a request: acknowledged %0d core cycles after release", core_cycle - start_cycle);

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
