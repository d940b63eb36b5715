// Register port front end on cfg_clk: four-phase port in, toggle handshake out
module txe_cfg_front (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // held toward core_clk until the acknowledge toggle returns
  output logic        req_toggle,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,

  // from core_clk
  input  logic        ack_toggle,
  input  logic [31:0] core_rdata,
  input  logic        core_up
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    DONE = 2'd2
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   ack_late;
  logic   up_sync;

  txe_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  txe_sync u_up_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (core_up),
    .sync_out (up_sync)
  );

  // The acknowledge toggle and core_up fall on the same core reset edge.
  // One more stage on the toggle makes sure the loss of core_up is seen
  // first, so a toggle cleared by core reset never completes a request.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_late <= 1'b0;
    end else begin
      ack_late <= ack_sync;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && up_sync) begin
            req_toggle <= !req_toggle;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!up_sync) begin
            state <= IDLE;
          end else if (ack_late == req_toggle) begin
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      // The core side restarts with both toggles low after its reset.
      if (!up_sync) begin
        req_toggle <= 1'b0;
      end
    end
  end

  // held request
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && cfg_req && up_sync) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // read data, stable in core_clk once the toggle has come back
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (state == WAIT && up_sync && ack_late == req_toggle) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
