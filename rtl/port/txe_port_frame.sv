// Port-edge input register and message framing
//
// Flits are captured in an input register at the port edge and written into
// the FIFO on the next edge. The framing counter is loaded from each header's
// length field and runs across a core reset, so a message that was cut when
// the FIFO closed can have its remaining flits dropped after it reopens. A
// header with length 0 is dropped on its own.
module txe_port_frame #(
  parameter int LEN_LO = txe_pkg::DH_LEN_LO,
  parameter int LEN_HI = txe_pkg::DH_LEN_HI,
  parameter int DEPTH = txe_pkg::FIFO_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          open,
  input  logic                          run,

  input  logic                          link_valid,
  output logic                          link_ready,
  input  logic [txe_pkg::FLIT_W-1:0]    link_data,

  input  logic [$clog2(DEPTH):0]        fifo_level,
  output logic                          fifo_write,
  output logic [txe_pkg::FLIT_W-1:0]    fifo_data
);

  localparam int LEN_W = LEN_HI - LEN_LO + 1;
  localparam int LEVEL_W = $clog2(DEPTH) + 1;
  localparam int SUM_W = LEVEL_W + 2;

  logic                       capture_valid;
  logic [txe_pkg::FLIT_W-1:0] capture_data;
  logic                       accept;
  logic [SUM_W-1:0]           committed;
  logic                       room;

  logic [LEN_W-1:0] remaining;
  logic [LEN_W-1:0] remaining_next;
  logic             cut;
  logic             cut_next;
  logic             is_header;
  logic [LEN_W-1:0] length;
  logic             ready_held;

  // input register
  assign accept = link_valid && ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // The data register loads every cycle, so link_valid drives a single flop.
  // Its contents are only used while capture_valid is high.
  always_ff @(posedge clk) begin
    capture_data <= link_data;
  end

  // Ready looks two flits ahead, the one in the input register and the one
  // accepted at this edge, so a flit accepted with ready high always has room.
  assign committed = SUM_W'(fifo_level) + SUM_W'(capture_valid) + SUM_W'(accept);
  assign room = (committed < SUM_W'(DEPTH));

  // link_ready has its own flop apart from the one that accept reads. Both
  // carry keep because synthesis would otherwise merge them.

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= open && run && room;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= open && run && room;
    end
  end

  // framing
  assign is_header = (remaining == '0);
  assign length = capture_data[LEN_HI:LEN_LO];

  always_comb begin
    remaining_next = remaining;
    if (capture_valid) begin
      if (is_header) begin
        remaining_next = length;
      end else begin
        remaining_next = remaining - LEN_W'(1);
      end
    end
  end

  // A message still open when the FIFO closes is cut, and the rest of it is
  // dropped here. The next header always starts clean.
  assign cut_next = (remaining_next != '0) && (!open || (cut && !(capture_valid && is_header)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      cut <= 1'b0;
    end else begin
      remaining <= remaining_next;
      cut <= cut_next;
    end
  end

  // FIFO write
  assign fifo_write = capture_valid && (is_header ? (length != '0) : !cut);
  assign fifo_data = capture_data;

endmodule
