// Core-side half of the open/close handshake and the port-reset flush
//
// The FIFOs are open while core_open is high. A port reset, seen as port_live
// falling, closes them at once and starts a flush, which ends when the
// dispatch and combine logic report idle. The FIFOs reopen once the port is
// live again, both write pointers are seen at zero, and they have been closed
// for at least REOPEN_CYCLES cycles.
module txe_flush_ctrl #(
  parameter int REOPEN_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_live,
  input  logic wr_zero,
  input  logic idle,
  output logic open,
  output logic flush,
  output logic flush_start
);

  localparam int TIMER_W = $clog2(REOPEN_CYCLES + 1);

  logic live_sync;
  logic seen_live;
  logic [TIMER_W-1:0] closed_cycles;
  logic timer_done;

  txe_sync u_live_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_live),
    .sync_out (live_sync)
  );

  // flush start
  // A port that is still coming out of reset when the core reset ends has
  // nothing to flush, so only a live port going away counts.
  assign flush_start = seen_live && !live_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_live <= 1'b0;
    end else begin
      seen_live <= live_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (flush_start) begin
      flush <= 1'b1;
    end else if (idle) begin
      flush <= 1'b0;
    end
  end

  // Reopen guard. The core may close again right after it opened, for example
  // by a core reset, and the port may not have seen the short open. Staying
  // closed this long lets the port see the close and its cleared write pointer
  // get back here before the FIFOs reopen.
  assign timer_done = (closed_cycles == TIMER_W'(REOPEN_CYCLES));

  always_ff @(posedge clk) begin
    if (!rst_n || open) begin
      closed_cycles <= '0;
    end else if (!timer_done) begin
      closed_cycles <= closed_cycles + TIMER_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (open) begin
      open <= live_sync;
    end else begin
      open <= live_sync && seen_live && !flush && wr_zero && timer_done;
    end
  end

endmodule
