// Asynchronous FIFO with Gray pointers
//
// An 8-entry first-word-fall-through FIFO from wr_clk to rd_clk. Each side
// keeps a binary and a Gray pointer one bit wider than the address, and the
// Gray pointer crosses through a two-flop synchronizer. A side's pointer is
// cleared only by its clear input, never by its own reset, so that one side
// can be reset while the other runs without the far side ever seeing a pointer
// jump. The clear inputs come from the open/close handshake of the partition.
module txe_afifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       test_enable,
  input  logic                       wr_clear,
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic [$clog2(DEPTH):0]     wr_level,
  output logic                       wr_peer_zero,

  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_clear,
  input  logic                       rd_pop,
  output logic                       rd_valid,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_peer_zero
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam int GATE_BITS = 16;
  localparam int GATES = WIDTH / GATE_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_bin_sync;

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] wr_gray_sync;

  // write side
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // entry storage
  // Each entry loads at most once in eight writes, so it is clocked only on its own write, through one
  // gate for every 16 bits. A gate takes the place of a leaf buffer of the tree.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;

    assign load = wr_en && (wr_bin[ADDR_W-1:0] == ADDR_W'(entry));

    for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
      localparam int LOW = gate * GATE_BITS;
      localparam int HIGH = (gate == GATES - 1) ? WIDTH - 1 : LOW + GATE_BITS - 1;

      logic entry_clk;

      txe_clk_gate u_gate (
        .clk         (wr_clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[entry][HIGH:LOW] <= wr_data[HIGH:LOW];
      end
    end
  end

  // The pointer synchronizers take their own side's reset, not the clear, so
  // that the zero checks below see the far pointer while this side is closed.
  txe_sync #(
    .WIDTH (PTR_W)
  ) u_rd_ptr_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (rd_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_rd_bin
    assign rd_bin_sync[bit_index] = ^rd_gray_sync[PTR_W-1:bit_index];
  end

  assign wr_level = wr_bin - rd_bin_sync;
  assign wr_peer_zero = (rd_gray_sync == '0);

  // read side
  assign rd_bin_next = rd_bin + PTR_W'(1);

  txe_sync #(
    .WIDTH (PTR_W)
  ) u_wr_ptr_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (wr_gray_sync)
  );

  assign rd_valid = (wr_gray_sync != rd_gray);
  assign rd_data = storage[rd_bin[ADDR_W-1:0]];
  assign rd_peer_zero = (wr_gray_sync == '0);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
