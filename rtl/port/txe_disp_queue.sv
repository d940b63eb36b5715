// Small synchronous first-word-fall-through queue
module txe_disp_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int GATE_BITS = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic                   push,
  input  logic                   push_ahead,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W-1:0] rd_addr;
  logic do_push;
  logic do_pop;

  assign do_pop = pop && head_valid;
  assign do_push = push && (count != (ADDR_W + 1)'(DEPTH) || do_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wr_addr <= '0;
      rd_addr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        wr_addr <= wr_addr + ADDR_W'(1);
      end
      if (do_pop) begin
        rd_addr <= rd_addr + ADDR_W'(1);
      end
      count <= count + (ADDR_W + 1)'(do_push) - (ADDR_W + 1)'(do_pop);
    end
  end

  // entry storage
  // With GATE_BITS set, an entry is clocked through one gate for every GATE_BITS bits, and only while a push may come.
  // The gates open on push_ahead, a superset of push from registered state, because push itself can depend on the
  // pop of the same cycle, which comes too late for a gate's enable. The entry still loads only on the push.
  if (GATE_BITS > 0) begin : g_gated
    localparam int GATES = WIDTH / GATE_BITS;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic load;

      assign load = push_ahead && (wr_addr == ADDR_W'(entry));

      for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
        localparam int LOW = gate * GATE_BITS;
        localparam int HIGH = (gate == GATES - 1) ? WIDTH - 1 : LOW + GATE_BITS - 1;

        logic entry_clk;

        txe_clk_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        // The entry's own write select, as without the gate. A shared do_push reached all 1,032 staging flops
        // through one buffer tree and missed setup by 52 ps in the first gated build.
        always_ff @(posedge entry_clk) begin
          if (do_push && (wr_addr == ADDR_W'(entry))) begin
            storage[entry][HIGH:LOW] <= push_data[HIGH:LOW];
          end
        end
      end
    end

    // A push without its gate open would be lost.
    always_ff @(posedge clk) begin
      if (rst_n && push) begin
        push_inside_ahead: assert (push_ahead);
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (do_push) begin
        storage[wr_addr] <= push_data;
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_data = storage[rd_addr];

endmodule
