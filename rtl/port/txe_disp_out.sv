// Dispatch output stage to the crossbar
//
// A header leaves the staging buffer only together with a grant, which fills
// in its slot, seq and tag, and its data flits follow in order. The output
// register drives x_disp directly and a skid register behind it takes the
// next flit, so x_disp_ready only steers the final register muxes. During a
// flush the message already started here is completed with zero data flits.
module txe_disp_out (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,

  input  logic                          stage_valid,
  input  logic                          stage_is_header,
  input  logic [txe_pkg::FLIT_W-1:0]    stage_data,
  output logic                          stage_take,

  input  logic                          grant_avail,
  input  logic [txe_pkg::INDEX_W-1:0]   grant_index,
  input  logic [txe_pkg::SEQ_W-1:0]     grant_seq,
  input  logic [txe_pkg::TAG_W-1:0]     grant_tag,
  output logic                          grant_take,

  input  logic                          track_full,
  output logic                          alloc,
  output logic [txe_pkg::TAG_W-1:0]     alloc_tag,
  output logic [txe_pkg::DH_LEN_HI-txe_pkg::DH_LEN_LO:0] alloc_length,
  output logic                          fill,

  output logic                          x_disp_valid,
  input  logic                          x_disp_ready,
  output logic [txe_pkg::FLIT_W-1:0]    x_disp_data,

  output logic                          evt_msg,
  output logic                          evt_flit,
  output logic                          evt_stall,
  output logic                          idle
);

  import txe_pkg::*;

  localparam int LEN_W = DH_LEN_HI - DH_LEN_LO + 1;

  logic [LEN_W-1:0]  remaining;
  logic              header_ok;
  logic              data_ok;
  logic              fill_ok;
  logic              push;
  logic              new_is_header;
  logic [FLIT_W-1:0] new_data;
  logic [FLIT_W-1:0] header_data;

  logic              out_valid;
  logic              out_is_header;
  logic [FLIT_W-1:0] out_data;
  logic              skid_valid;
  logic              skid_full;
  logic              skid_is_header;
  logic [FLIT_W-1:0] skid_data;
  logic              transfer;
  logic              load_out;

  // next flit
  assign header_ok = !flush && stage_valid && stage_is_header && grant_avail && !track_full;
  assign data_ok = !flush && stage_valid && !stage_is_header;
  assign fill_ok = flush && (remaining != '0);
  assign push = (header_ok || data_ok || fill_ok) && !skid_full;

  assign stage_take = push && !flush;
  assign grant_take = push && header_ok;
  assign alloc = grant_take;
  assign alloc_tag = grant_tag;
  assign alloc_length = stage_data[DH_LEN_HI:DH_LEN_LO];
  assign fill = push && fill_ok;

  always_comb begin
    header_data = stage_data;
    header_data[DH_INDEX_HI:DH_INDEX_LO] = grant_index;
    header_data[DH_SEQ_HI:DH_SEQ_LO] = grant_seq;
    header_data[DH_TAG_HI:DH_TAG_LO] = grant_tag;
  end

  assign new_is_header = header_ok;
  assign new_data = fill_ok ? '0 : (header_ok ? header_data : stage_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (push) begin
      if (header_ok) begin
        remaining <= stage_data[DH_LEN_HI:DH_LEN_LO];
      end else begin
        remaining <= remaining - LEN_W'(1);
      end
    end
  end

  // output and skid registers
  assign transfer = out_valid && x_disp_ready;
  assign load_out = !out_valid || transfer;

  // x_disp_valid has its own flop apart from out_valid, which the stage
  // logic reads. Both carry keep because synthesis would otherwise merge them.
  logic              valid_next;
  logic              valid_port;

  assign valid_next = load_out ? (skid_valid || push) : out_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
    end else begin
      valid_port <= valid_next;
    end
  end

  // skid_full is a copy of skid_valid for the push decision only, because
  // skid_valid also selects the 258 register muxes and so has a slow edge.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !load_out && (skid_valid || push);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= !load_out && (skid_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_is_header <= skid_valid ? skid_is_header : new_is_header;
      out_data <= skid_valid ? skid_data : new_data;
    end
  end

  // An empty skid register follows the next flit every cycle, so its load
  // does not wait for x_disp_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_is_header <= new_is_header;
      skid_data <= new_data;
    end
  end

  assign x_disp_valid = valid_port;
  assign x_disp_data = out_data;

  // events
  // The event flops store the complement and drive the ports from QN,
  // because ASAP7 flops only have QN.
  logic msg_port_n;
  logic flit_port_n;
  logic stall_port_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_port_n <= 1'b1;
      flit_port_n <= 1'b1;
      stall_port_n <= 1'b1;
    end else begin
      msg_port_n <= !(transfer && out_is_header);
      flit_port_n <= !(transfer && !out_is_header);
      stall_port_n <= !(out_valid && !x_disp_ready);
    end
  end

  assign evt_msg = !msg_port_n;
  assign evt_flit = !flit_port_n;
  assign evt_stall = !stall_port_n;

  assign idle = !out_valid && !skid_valid && (remaining == '0);

endmodule
