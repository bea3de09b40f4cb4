// Top register file, ring handshake and cfg_ access to the lanes.
module regs
  import bfsync_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       scan_en,
  // ring node handshake (ring_clk levels, synchronized here)
  input  logic                       req,
  input  logic                       req_write,
  input  logic [15:0]                req_addr,
  input  logic [31:0]                req_wdata,
  output logic                       ack,
  output logic [31:0]                ack_rdata,
  output logic                       core_in_reset,
  // lane register access
  output logic [LANES-1:0]           cfg_req,
  output logic                       cfg_write,
  output logic [7:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [LANES-1:0]           cfg_ack,
  input  logic [LANES-1:0][31:0]     cfg_rdata,
  // control and status
  output logic [LANES-1:0]           lane_enable,
  input  logic [1:0]                 status_state,
  input  logic                       status_sync_n,
  input  logic [LANES-1:0]           status_cgs,
  input  logic [LANES-1:0]           status_ready,
  input  logic [LANES-1:0][EV_W-1:0] status_cause,
  output logic [LANES-1:0][EV_W-1:0] cause_clear,
  input  logic [15:0]                status_count,
  input  logic [LANES*SLOTS-1:0]     status_overrun,
  output logic [LANES*SLOTS-1:0]     overrun_clear,
  input  logic [15:0]                status_skips,
  input  logic [CREDIT_W-1:0]        status_credits
);

  localparam logic [31:0] BLOCK_ID = 32'hBF5C_0001;

  // A request is taken no earlier than 48 cycles (45 ns) after a core reset. By then the ring
  // node has seen the reset end and withdrawn any request that it answered with error.
  localparam logic [5:0] SETTLE_CYCLES = 6'd48;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    DECODE = 2'd1,
    LANE   = 2'd2,
    DONE   = 2'd3
  } state_t;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_LANE_ENABLE = 3'd1;
  localparam logic [2:0] REG_LINK_STATUS = 3'd2;
  localparam logic [2:0] REG_REALIGN_CAUSE = 3'd3;
  localparam logic [2:0] REG_REALIGN_COUNT = 3'd4;
  localparam logic [2:0] REG_OVERRUN = 3'd5;
  localparam logic [2:0] REG_SKIP_COUNT = 3'd6;
  localparam logic [2:0] REG_CREDIT_COUNT = 3'd7;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  bfsync_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  (req),
    .out (req_sync)
  );

  // REQUEST CAPTURE
  // The ring node holds write, address and data stable while req is 1, so they are taken
  // without synchronizers once the synchronized req is seen.
  state_t state;
  logic [5:0] settle_count;
  logic capture;
  logic capture_clk;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  assign capture = state == IDLE && req_sync && settle_count == 6'd0;

  bfsync_clock_gate u_capture_gate (
    .clk     (core_clk),
    .enable  (capture || core_rst),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_rst) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr = access_addr[7:0];
  assign cfg_wdata = access_wdata;

  // ADDRESS DECODE
  logic top_space;
  logic lane_space;
  logic [1:0] lane_select;
  logic [2:0] top_index;

  assign top_space = access_addr[15:12] == 4'd0 && access_addr[11:5] == 7'd0;
  assign lane_space = access_addr[15:12] >= 4'd1 && access_addr[15:12] <= 4'd4 && access_addr[11:8] == 4'd0;
  assign lane_select = 2'(access_addr[15:12] - 4'd1);
  assign top_index = access_addr[4:2];

  // TOP READ DATA
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    case (top_index)
      REG_ID: begin
        top_rdata = BLOCK_ID;
      end
      REG_LANE_ENABLE: begin
        top_rdata[LANES-1:0] = lane_enable;
      end
      REG_LINK_STATUS: begin
        top_rdata[1:0] = status_state;
        top_rdata[2] = status_sync_n;
        top_rdata[7:4] = status_cgs;
        top_rdata[11:8] = status_ready;
      end
      REG_REALIGN_CAUSE: begin
        top_rdata[LANES*EV_W-1:0] = status_cause;
      end
      REG_REALIGN_COUNT: begin
        top_rdata[15:0] = status_count;
      end
      REG_OVERRUN: begin
        top_rdata[LANES*SLOTS-1:0] = status_overrun;
      end
      REG_SKIP_COUNT: begin
        top_rdata[15:0] = status_skips;
      end
      REG_CREDIT_COUNT: begin
        top_rdata[CREDIT_W-1:0] = status_credits;
      end
    endcase
  end

  // ACCESS CONTROL
  // An access that the ring node withdraws (ring reset) is still completed here, and its ack
  // falls as soon as the withdrawal is seen.
  logic answer;
  logic [31:0] answer_data;
  logic rdata_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      settle_count <= SETTLE_CYCLES;
      ack <= 1'b0;
      cfg_req <= '0;
      lane_enable <= {LANES{1'b1}};
      cause_clear <= '0;
      overrun_clear <= '0;
    end else begin
      cfg_req <= '0;
      cause_clear <= '0;
      overrun_clear <= '0;
      if (settle_count != 6'd0) begin
        settle_count <= settle_count - 6'd1;
      end
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (lane_space) begin
            cfg_req[lane_select] <= 1'b1;
            state <= LANE;
          end else begin
            if (top_space && access_write) begin
              case (top_index)
                REG_LANE_ENABLE: begin
                  lane_enable <= access_wdata[LANES-1:0];
                end
                REG_REALIGN_CAUSE: begin
                  cause_clear <= access_wdata[LANES*EV_W-1:0];
                end
                REG_OVERRUN: begin
                  overrun_clear <= access_wdata[LANES*SLOTS-1:0];
                end
                default: begin
                end
              endcase
            end
            ack <= 1'b1;
            state <= DONE;
          end
        end
        LANE: begin
          if (cfg_ack[lane_select]) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  // ack_rdata has no reset, so that a read answered just before a core reset still returns
  // its data at the ring side, where ack is seen two ring cycles late.
  assign answer = (state == DECODE && !lane_space) || (state == LANE && cfg_ack[lane_select]);

  always_comb begin
    if (state == LANE) begin
      answer_data = cfg_rdata[lane_select];
    end else if (top_space) begin
      answer_data = top_rdata;
    end else begin
      answer_data = '0;
    end
  end

  bfsync_clock_gate u_rdata_gate (
    .clk     (core_clk),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= answer_data;
  end

  // RESET STATUS
  always_ff @(posedge core_clk) begin
    core_in_reset <= core_rst;
  end

endmodule
