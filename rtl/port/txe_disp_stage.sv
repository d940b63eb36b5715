// Dispatch staging buffer and slot requests
//
// Flits leave the dispatch FIFO into an 8-flit staging buffer, and the core
// keeps its own framing from the header length. A header entering the buffer
// makes its slot request in the same cycle when a credit is free and no
// earlier header is still waiting for one; otherwise its key waits in a short
// queue. Four credits bound the requests that have no grant yet.
module txe_disp_stage (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          open,
  input  logic                          enable,

  input  logic                          fifo_valid,
  input  logic [txe_pkg::FLIT_W-1:0]    fifo_data,
  output logic                          fifo_pop,

  input  logic                          credit_return,
  output logic                          credits_full,
  output logic                          req_valid,
  output logic [txe_pkg::KEY_W-1:0]     req_key,

  input  logic                          take,
  output logic                          head_valid,
  output logic                          head_is_header,
  output logic [txe_pkg::FLIT_W-1:0]    head_data
);

  import txe_pkg::*;

  localparam int LEN_W = DH_LEN_HI - DH_LEN_LO + 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [LEN_W-1:0] remaining;
  logic             is_header;
  logic             stage_room;
  logic [$clog2(STAGE_DEPTH):0] stage_count;

  logic             key_valid;
  logic [KEY_W-1:0] key_head;
  logic [KEY_W-1:0] new_key;
  logic             new_header;
  logic             can_issue;
  logic             issue;
  logic             key_push;
  logic             key_pop;

  logic [CREDIT_W-1:0] credits;

  // FIFO read and core framing
  assign stage_room = (stage_count != ($clog2(STAGE_DEPTH) + 1)'(STAGE_DEPTH)) || take;
  assign fifo_pop = open && fifo_valid && stage_room;
  assign is_header = (remaining == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !open) begin
      remaining <= '0;
    end else if (fifo_pop) begin
      if (is_header) begin
        remaining <= fifo_data[DH_LEN_HI:DH_LEN_LO];
      end else begin
        remaining <= remaining - LEN_W'(1);
      end
    end
  end

  // staging buffer
  txe_disp_queue #(
    .WIDTH     (FLIT_W + 1),
    .DEPTH     (STAGE_DEPTH),
    .GATE_BITS (FLIT_W + 1)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (!open),
    .push        (fifo_pop),
    .push_ahead  (open && fifo_valid),
    .push_data   ({is_header, fifo_data}),
    .pop         (take),
    .head_valid  (head_valid),
    .head_data   ({head_is_header, head_data}),
    .count       (stage_count)
  );

  // slot requests
  assign new_header = fifo_pop && is_header;
  assign new_key = fifo_data[DH_KEY_HI:DH_KEY_LO];
  assign can_issue = open && enable && (credits != '0);
  assign issue = can_issue && (key_valid || new_header);
  assign key_pop = issue && key_valid;
  assign key_push = new_header && (key_valid || !can_issue);

  txe_disp_queue #(
    .WIDTH (KEY_W),
    .DEPTH (CREDITS)
  ) u_keys (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (!open),
    .push        (key_push),
    .push_ahead  (1'b0),
    .push_data   (new_key),
    .pop         (key_pop),
    .head_valid  (key_valid),
    .head_data   (key_head),
    .count       ()
  );

  // request port flops
  // The port flops store the complement and drive the ports from QN, because
  // ASAP7 flops only have QN. The key holds in key_held, so the port copy
  // loads every cycle and has no hold mux on its output.
  logic [KEY_W-1:0] key_held;
  logic [KEY_W-1:0] key_next;
  logic             valid_port_n;
  (* keep *) logic [KEY_W-1:0] key_port_n;

  assign key_next = issue ? (key_valid ? key_head : new_key) : key_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_held <= '0;
    end else begin
      key_held <= key_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port_n <= 1'b1;
      key_port_n <= '1;
    end else begin
      valid_port_n <= !issue;
      key_port_n <= ~key_next;
    end
  end

  assign req_valid = !valid_port_n;
  assign req_key = ~key_port_n;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(credit_return);
    end
  end

  assign credits_full = (credits == CREDIT_W'(CREDITS));

endmodule
