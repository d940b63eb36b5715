// Small synchronous first-word-fall-through queue
module txe_disp_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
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

  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[wr_addr] <= push_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = storage[rd_addr];

endmodule
