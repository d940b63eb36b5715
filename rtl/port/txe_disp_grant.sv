// Slot grant input register and grant queue
module txe_disp_grant (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          gnt_valid,
  input  logic [txe_pkg::INDEX_W-1:0]   gnt_index,
  input  logic [txe_pkg::SEQ_W-1:0]     gnt_seq,
  input  logic [txe_pkg::TAG_W-1:0]     gnt_tag,

  input  logic                          take,
  output logic                          avail,
  output logic [txe_pkg::INDEX_W-1:0]   head_index,
  output logic [txe_pkg::SEQ_W-1:0]     head_seq,
  output logic [txe_pkg::TAG_W-1:0]     head_tag,
  output logic                          credit_return,
  output logic                          empty
);

  import txe_pkg::*;

  localparam int GRANT_W = INDEX_W + SEQ_W + TAG_W;
  localparam int ADDR_W = $clog2(CREDITS);

  logic               input_valid;
  logic [GRANT_W-1:0] input_grant;
  logic [GRANT_W-1:0] storage [CREDITS];
  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W-1:0] rd_addr;
  logic [ADDR_W:0]   count;
  logic               queue_valid;

  // partition edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= gnt_valid;
    end
  end

  // The grant fields load every cycle so that slot_gnt_valid, which arrives
  // late, drives a single flop. They are only read while input_valid is high.
  always_ff @(posedge clk) begin
    input_grant <= {gnt_index, gnt_seq, gnt_tag};
  end

  assign credit_return = input_valid;

  // grant queue
  // Every grant is written into the queue, and one that finds the queue empty
  // can also be taken from the input register in the same cycle, which saves
  // a cycle of latency. The write then does not depend on the take.
  always_ff @(posedge clk) begin
    if (input_valid) begin
      storage[wr_addr] <= input_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
      rd_addr <= '0;
      count <= '0;
    end else begin
      if (input_valid) begin
        wr_addr <= wr_addr + ADDR_W'(1);
      end
      if (take) begin
        rd_addr <= rd_addr + ADDR_W'(1);
      end
      count <= count + (ADDR_W + 1)'(input_valid) - (ADDR_W + 1)'(take);
    end
  end

  assign queue_valid = (count != '0);
  assign avail = queue_valid || input_valid;
  assign {head_index, head_seq, head_tag} = queue_valid ? storage[rd_addr] : input_grant;
  assign empty = !avail;

endmodule
