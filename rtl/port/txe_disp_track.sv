// Completion tracking and done reports
//
// Every message pushed to the output stage gets an entry with its tag and
// length, in crossbar order. x_disp_done pulses count against the oldest
// entry, and its tag is reported once its last data flit is done. During a
// flush, grants whose header was never sent are reported with the error bit
// in cycles that have no completion to report.
module txe_disp_track #(
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          alloc,
  input  logic [txe_pkg::TAG_W-1:0]     alloc_tag,
  input  logic [txe_pkg::DH_LEN_HI-txe_pkg::DH_LEN_LO:0] alloc_length,
  input  logic                          fill,
  output logic                          full,
  output logic                          empty,

  input  logic                          x_disp_done,

  input  logic                          drain_valid,
  input  logic [txe_pkg::TAG_W-1:0]     drain_tag,
  output logic                          drain_take,

  output logic                          flag_done_valid,
  output logic [txe_pkg::TAG_W-1:0]     flag_done_tag,
  output logic                          flag_done_error
);

  import txe_pkg::*;

  localparam int LEN_W = DH_LEN_HI - DH_LEN_LO + 1;
  localparam int ADDR_W = $clog2(DEPTH);

  logic [TAG_W-1:0] entry_tag [DEPTH];
  logic [LEN_W-1:0] entry_length [DEPTH];
  logic [DEPTH-1:0] entry_cut;

  logic [ADDR_W-1:0] wr_addr;
  logic [ADDR_W-1:0] rd_addr;
  logic [ADDR_W-1:0] tail_addr;
  logic [ADDR_W:0]   count;
  logic [LEN_W-1:0]  head_done;
  logic              done_seen;
  logic              complete;

  // The crossbar side is reset with the core, so a done pulse is only taken
  // while the core is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= x_disp_done;
    end
  end

  // entries
  assign full = (count == (ADDR_W + 1)'(DEPTH));
  assign empty = (count == '0);
  assign tail_addr = wr_addr - ADDR_W'(1);
  assign complete = done_seen && !empty && (head_done + LEN_W'(1) == entry_length[rd_addr]);

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_tag[wr_addr] <= alloc_tag;
      entry_length[wr_addr] <= alloc_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_cut <= '0;
    end else if (alloc) begin
      entry_cut[wr_addr] <= 1'b0;
    end else if (fill) begin
      entry_cut[tail_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_addr <= '0;
      rd_addr <= '0;
      count <= '0;
    end else begin
      if (alloc) begin
        wr_addr <= wr_addr + ADDR_W'(1);
      end
      if (complete) begin
        rd_addr <= rd_addr + ADDR_W'(1);
      end
      count <= count + (ADDR_W + 1)'(alloc) - (ADDR_W + 1)'(complete);
    end
  end

  // done count of the oldest entry
  always_ff @(posedge clk) begin
    if (!rst_n || complete) begin
      head_done <= '0;
    end else if (done_seen && !empty) begin
      head_done <= head_done + LEN_W'(1);
    end
  end

  // reports
  // ASAP7 flops only have QN, so each port flop stores the complement and
  // drives its port from QN with no inverter. The tag and error bits hold
  // between reports in their own flops, and the port copies load every cycle,
  // so that the hold mux does not load the port flops either.
  logic [TAG_W-1:0] tag_held;
  logic             error_held;
  logic [TAG_W-1:0] tag_next;
  logic             error_next;
  logic             valid_port_n;
  (* keep *) logic [TAG_W-1:0] tag_port_n;
  (* keep *) logic             error_port_n;

  assign drain_take = drain_valid && !complete;

  always_comb begin
    tag_next = tag_held;
    error_next = error_held;
    if (complete) begin
      tag_next = entry_tag[rd_addr];
      error_next = entry_cut[rd_addr];
    end else if (drain_valid) begin
      tag_next = drain_tag;
      error_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_held <= '0;
      error_held <= 1'b0;
    end else begin
      tag_held <= tag_next;
      error_held <= error_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port_n <= 1'b1;
      tag_port_n <= '1;
      error_port_n <= 1'b1;
    end else begin
      valid_port_n <= !(complete || drain_valid);
      tag_port_n <= ~tag_next;
      error_port_n <= !error_next;
    end
  end

  assign flag_done_valid = !valid_port_n;
  assign flag_done_tag = ~tag_port_n;
  assign flag_done_error = !error_port_n;

endmodule
