// Port-side half of the open/close handshake
//
// The port writes only while the core side holds core_open high, and it clears
// its write pointers while it sees the core closed. After a port reset it
// reports itself live only once it has seen the core closed, so the core
// always sees the reset before the pointers move.
module txe_flush_port (
  input  logic port_clk,
  input  logic port_rst_n,
  input  logic core_open,
  input  logic core_run,
  input  logic rd_zero,
  output logic rst_n,
  output logic live,
  output logic wr_clear,
  output logic open,
  output logic run
);

  logic open_sync;
  logic need_close;

  txe_reset_sync u_rst_sync (
    .clk       (port_clk),
    .rst_in_n  (port_rst_n),
    .rst_out_n (rst_n)
  );

  // This synchronizer is never reset. A port reset that forced it to "closed"
  // would clear the write pointers while the core may still be reading.
  txe_sync u_open_sync (
    .clk      (port_clk),
    .rst_n    (1'b1),
    .async_in (core_open),
    .sync_out (open_sync)
  );

  txe_sync u_run_sync (
    .clk      (port_clk),
    .rst_n    (rst_n),
    .async_in (core_run),
    .sync_out (run)
  );

  assign wr_clear = !open_sync;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      need_close <= 1'b1;
    end else if (!open_sync) begin
      need_close <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= !need_close;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= open_sync && live && (open || rd_zero);
    end
  end

endmodule
