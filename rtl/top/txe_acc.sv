// Accumulator banks of one port, with a register stage on both sides of every bank
module txe_acc
  import txe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BANKS-1:0]              acc_ce,
  input  logic [BANKS-1:0]              acc_we,
  input  logic [BANKS*BANK_ADDR_W-1:0]  acc_addr,
  input  logic [BANKS*WORD_W-1:0]       acc_wdata,
  output logic [BANKS*WORD_W-1:0]       acc_rdata
);

  // The checks start at the first reset, because the state before it is arbitrary.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic                   ce_q;
    logic                   we_q;
    logic [BANK_ADDR_W-1:0] addr_q;
    logic [WORD_W-1:0]      wdata_q;
    logic [WORD_W-1:0]      rdata;
    logic [WORD_W-1:0]      rdata_q;

    // input stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= acc_ce[bank];
        we_q <= acc_we[bank];
      end
    end

    always_ff @(posedge clk) begin
      addr_q <= acc_addr[bank*BANK_ADDR_W +: BANK_ADDR_W];
      wdata_q <= acc_wdata[bank*WORD_W +: WORD_W];
    end

    txe_ram_sp256x64 u_bank (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );

    // The macro holds rd_out between reads, so the output stage needs no enable.
    always_ff @(posedge clk) begin
      rdata_q <= rdata;
    end

    assign acc_rdata[bank*WORD_W +: WORD_W] = rdata_q;

    // A write with ce low would be dropped by the macro, and a single
    // ce/we pair cannot carry a read and a write, so this is the whole check.
    always_ff @(posedge clk) begin
      if (rst_n && check_armed) begin
        assert (!(acc_we[bank] && !acc_ce[bank]))
          else $error("bank %0d write without access enable", bank);
      end
    end

  end

endmodule
