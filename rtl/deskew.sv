// Lane deskew: sync request, release flop, common read enable and realignment events.
module deskew
  import bfsync_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0]       eb_ready,
  input  logic [LANES-1:0]       eb_level_ok,
  input  logic [LANES-1:0]       eb_cgs,
  input  logic [LANES-1:0][EV_W-1:0] eb_event,
  output logic                   eb_rd_en,       // the release flop, one driver for all lanes
  output logic                   eb_realign,
  output logic                   lane_sync_n,
  output logic                   realign,        // abort and clear at the top
  output logic [1:0]             status_state,
  output logic [LANES-1:0][EV_W-1:0] status_cause,
  input  logic [LANES-1:0][EV_W-1:0] cause_clear,
  output logic [15:0]            status_count
);

  // Longer than the JESD204B request of five frames and nine octets (about 29 ns).
  localparam logic [6:0] SYNC_MIN = 7'd96;

  typedef enum logic [1:0] {
    SYNC = 2'd0,
    WAIT = 2'd1,
    RUN  = 2'd2
  } state_t;

  state_t state;
  logic [6:0] sync_count;
  logic [LANES-1:0] enable_q;
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] cgs_q;
  logic [LANES-1:0] cgs_dropped;   // code-group sync seen low since the event
  logic [LANES-1:0][EV_W-1:0] event_q;
  logic [LANES-1:0] lane_event;
  logic enable_change;
  logic trigger;
  logic sync_done;
  logic all_ready;
  logic all_level_ok;

  // INPUT FLOPS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_q <= {LANES{1'b1}};
      ready_q <= '0;
      cgs_q <= '0;
      event_q <= '0;
    end else begin
      enable_q <= lane_enable;
      ready_q <= eb_ready;
      cgs_q <= eb_cgs;
      event_q <= eb_event;
    end
  end

  // REALIGNMENT EVENTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_event[lane] = enable_q[lane] && (|event_q[lane]);
    end
  end

  assign enable_change = (lane_enable != enable_q);
  assign trigger = enable_change || ((state != SYNC) && (|lane_event));

  // LANE CONDITIONS
  // A lane leaves the request only with code-group sync gained after the event, so a stale
  // sync from before the buffer clear cannot end the request early.
  assign sync_done = (sync_count == SYNC_MIN)
                  && (|enable_q)
                  && (&((cgs_dropped & cgs_q) | ~enable_q));
  assign all_ready = &(ready_q | ~enable_q);
  assign all_level_ok = &(eb_level_ok | ~enable_q);

  // STATE
  always_ff @(posedge core_clk) begin
    if (core_rst || trigger) begin
      state <= SYNC;
      sync_count <= '0;
      cgs_dropped <= '0;
    end else begin
      case (state)
        SYNC: begin
          if (sync_count != SYNC_MIN) begin
            sync_count <= sync_count + 7'd1;
          end
          cgs_dropped <= cgs_dropped | ~cgs_q;
          if (sync_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (all_ready) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // RELEASE AND SYNC REQUEST
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      eb_rd_en <= 1'b0;
      lane_sync_n <= 1'b0;
      eb_realign <= 1'b0;
      realign <= 1'b0;
    end else begin
      eb_rd_en <= (state == RUN) && !trigger && all_level_ok;
      lane_sync_n <= (state != SYNC);
      eb_realign <= trigger;
      realign <= trigger;
    end
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_cause <= '0;
      status_count <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (state != SYNC && enable_q[lane]) begin
          status_cause[lane] <= (status_cause[lane] & ~cause_clear[lane]) | event_q[lane];
        end else begin
          status_cause[lane] <= status_cause[lane] & ~cause_clear[lane];
        end
      end
      if (trigger && status_count != 16'hFFFF) begin
        status_count <= status_count + 16'd1;
      end
    end
  end

  assign status_state = state;

endmodule
