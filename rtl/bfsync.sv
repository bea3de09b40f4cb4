// Four-lane uplink OFDM symbol synchronizer: lane partitions, deskew, window buffer and FFT scheduler.
module bfsync
  import bfsync_pkg::*;
(
  // WEST: lanes
  input  logic                   rx_clk0,
  input  logic                   rx_clk1,
  input  logic                   rx_clk2,
  input  logic                   rx_clk3,
  input  logic                   rx_rst_n0,
  input  logic                   rx_rst_n1,
  input  logic                   rx_rst_n2,
  input  logic                   rx_rst_n3,
  input  logic [31:0]            lane0_data,
  input  logic [31:0]            lane1_data,
  input  logic [31:0]            lane2_data,
  input  logic [31:0]            lane3_data,
  input  logic [3:0]             lane0_ctrl,
  input  logic [3:0]             lane1_ctrl,
  input  logic [3:0]             lane2_ctrl,
  input  logic [3:0]             lane3_ctrl,
  output logic                   lane_sync_n,

  // EAST: core clock and FFT port
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic [63:0]            fft_data,
  output logic [3:0]             fft_carrier,
  output logic                   fft_sow,
  output logic                   fft_eow,
  output logic                   fft_abort,
  output logic                   fft_valid,
  input  logic                   fft_credit,

  // NORTH: register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_frame,

  // SOUTH: scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;
  logic lane_core_rst_n;

  bfsync_sync #(.WIDTH(1), .STAGES(3)) u_core_reset (
    .clk (core_clk),
    .rst (1'b0),
    .in  (core_rst_n),
    .out (core_rst_n_sync)
  );

  bfsync_sync #(.WIDTH(1), .STAGES(2)) u_ring_reset (
    .clk (ring_clk),
    .rst (1'b0),
    .in  (ring_rst_n),
    .out (ring_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // One flop drives the core reset of all four partitions, so they leave reset in one cycle.
  always_ff @(posedge core_clk) begin
    lane_core_rst_n <= core_rst_n_sync;
  end

  // LANE PARTITIONS
  logic [LANES-1:0]               rx_clk;
  logic [LANES-1:0]               rx_rst_n;
  logic [LANES-1:0][31:0]         lane_data;
  logic [LANES-1:0][3:0]          lane_ctrl;

  logic                           eb_rd_en;
  logic                           eb_realign;
  logic [LANES-1:0]               eb_ready;
  logic [LANES-1:0]               eb_level_ok;
  logic [LANES-1:0]               eb_cgs;
  logic [LANES-1:0][EV_W-1:0]     eb_event;
  logic [LANES-1:0][5:0]          eb_fill;

  logic [LANES-1:0]               smp_valid;
  logic [LANES-1:0][31:0]         smp_data;
  logic [LANES-1:0][IDX_W-1:0]    smp_index;

  logic [LANES-1:0]               sym_valid;
  logic [LANES-1:0][1:0]          sym_kind;
  logic [LANES-1:0][IDX_W-1:0]    sym_index;
  logic [LANES-1:0]               sym_long;
  logic [LANES-1:0]               sym_lock;
  logic [LANES-1:0]               sym_known;
  logic [LANES-1:0][1:0]          sym_numerology;
  logic [LANES-1:0][OFFSET_W-1:0] sym_offset;

  logic [LANES-1:0]               cfg_req;
  logic                           cfg_write;
  logic [7:0]                     cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic [LANES-1:0]               cfg_ack;
  logic [LANES-1:0][31:0]         cfg_rdata;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_ctrl = {lane3_ctrl, lane2_ctrl, lane1_ctrl, lane0_ctrl};

  bfsync_lane u_lane0 (
    .rx_clk         (rx_clk[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .rx_data        (lane_data[0]),
    .rx_ctrl        (lane_ctrl[0]),
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n),
    .eb_rd_en       (eb_rd_en),
    .eb_realign     (eb_realign),
    .eb_ready       (eb_ready[0]),
    .eb_level_ok    (eb_level_ok[0]),
    .eb_cgs         (eb_cgs[0]),
    .eb_event       (eb_event[0]),
    .eb_fill        (eb_fill[0]),
    .smp_valid      (smp_valid[0]),
    .smp_data       (smp_data[0]),
    .smp_index      (smp_index[0]),
    .sym_valid      (sym_valid[0]),
    .sym_kind       (sym_kind[0]),
    .sym_index      (sym_index[0]),
    .sym_long       (sym_long[0]),
    .sym_lock       (sym_lock[0]),
    .sym_known      (sym_known[0]),
    .sym_numerology (sym_numerology[0]),
    .sym_offset     (sym_offset[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*LANE_SCAN +: LANE_SCAN]),
    .scan_out       (scan_out[0*LANE_SCAN +: LANE_SCAN])
  );

  bfsync_lane u_lane1 (
    .rx_clk         (rx_clk[1]),
    .rx_rst_n       (rx_rst_n[1]),
    .rx_data        (lane_data[1]),
    .rx_ctrl        (lane_ctrl[1]),
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n),
    .eb_rd_en       (eb_rd_en),
    .eb_realign     (eb_realign),
    .eb_ready       (eb_ready[1]),
    .eb_level_ok    (eb_level_ok[1]),
    .eb_cgs         (eb_cgs[1]),
    .eb_event       (eb_event[1]),
    .eb_fill        (eb_fill[1]),
    .smp_valid      (smp_valid[1]),
    .smp_data       (smp_data[1]),
    .smp_index      (smp_index[1]),
    .sym_valid      (sym_valid[1]),
    .sym_kind       (sym_kind[1]),
    .sym_index      (sym_index[1]),
    .sym_long       (sym_long[1]),
    .sym_lock       (sym_lock[1]),
    .sym_known      (sym_known[1]),
    .sym_numerology (sym_numerology[1]),
    .sym_offset     (sym_offset[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*LANE_SCAN +: LANE_SCAN]),
    .scan_out       (scan_out[1*LANE_SCAN +: LANE_SCAN])
  );

  bfsync_lane u_lane2 (
    .rx_clk         (rx_clk[2]),
    .rx_rst_n       (rx_rst_n[2]),
    .rx_data        (lane_data[2]),
    .rx_ctrl        (lane_ctrl[2]),
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n),
    .eb_rd_en       (eb_rd_en),
    .eb_realign     (eb_realign),
    .eb_ready       (eb_ready[2]),
    .eb_level_ok    (eb_level_ok[2]),
    .eb_cgs         (eb_cgs[2]),
    .eb_event       (eb_event[2]),
    .eb_fill        (eb_fill[2]),
    .smp_valid      (smp_valid[2]),
    .smp_data       (smp_data[2]),
    .smp_index      (smp_index[2]),
    .sym_valid      (sym_valid[2]),
    .sym_kind       (sym_kind[2]),
    .sym_index      (sym_index[2]),
    .sym_long       (sym_long[2]),
    .sym_lock       (sym_lock[2]),
    .sym_known      (sym_known[2]),
    .sym_numerology (sym_numerology[2]),
    .sym_offset     (sym_offset[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_SCAN +: LANE_SCAN]),
    .scan_out       (scan_out[2*LANE_SCAN +: LANE_SCAN])
  );

  bfsync_lane u_lane3 (
    .rx_clk         (rx_clk[3]),
    .rx_rst_n       (rx_rst_n[3]),
    .rx_data        (lane_data[3]),
    .rx_ctrl        (lane_ctrl[3]),
    .core_clk       (core_clk),
    .core_rst_n     (lane_core_rst_n),
    .eb_rd_en       (eb_rd_en),
    .eb_realign     (eb_realign),
    .eb_ready       (eb_ready[3]),
    .eb_level_ok    (eb_level_ok[3]),
    .eb_cgs         (eb_cgs[3]),
    .eb_event       (eb_event[3]),
    .eb_fill        (eb_fill[3]),
    .smp_valid      (smp_valid[3]),
    .smp_data       (smp_data[3]),
    .smp_index      (smp_index[3]),
    .sym_valid      (sym_valid[3]),
    .sym_kind       (sym_kind[3]),
    .sym_index      (sym_index[3]),
    .sym_long       (sym_long[3]),
    .sym_lock       (sym_lock[3]),
    .sym_known      (sym_known[3]),
    .sym_numerology (sym_numerology[3]),
    .sym_offset     (sym_offset[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_SCAN +: LANE_SCAN]),
    .scan_out       (scan_out[3*LANE_SCAN +: LANE_SCAN])
  );

  // DESKEW
  logic [LANES-1:0]           lane_enable;
  logic                       realign;
  logic [1:0]                 status_state;
  logic [LANES-1:0][EV_W-1:0] status_cause;
  logic [LANES-1:0][EV_W-1:0] cause_clear;
  logic [15:0]                status_count;

  deskew u_deskew (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .lane_enable  (lane_enable),
    .eb_ready     (eb_ready),
    .eb_level_ok  (eb_level_ok),
    .eb_cgs       (eb_cgs),
    .eb_event     (eb_event),
    .eb_rd_en     (eb_rd_en),
    .eb_realign   (eb_realign),
    .lane_sync_n  (lane_sync_n),
    .realign      (realign),
    .status_state (status_state),
    .status_cause (status_cause),
    .cause_clear  (cause_clear),
    .status_count (status_count)
  );

  // WINDOW BUFFER
  logic [LANES-1:0][PAIR_W-1:0] committed;
  logic [2*LANES-1:0]           wr_urgent;
  logic                         rd_valid;
  logic [1:0]                   rd_lane;
  logic [1:0]                   rd_slot;
  logic [PAIR_W-1:0]            rd_pair;
  logic [63:0]                  rd_data;

  winbuf u_winbuf (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .realign   (realign),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_index (smp_index),
    .committed (committed),
    .wr_urgent (wr_urgent),
    .rd_valid  (rd_valid),
    .rd_lane   (rd_lane),
    .rd_slot   (rd_slot),
    .rd_pair   (rd_pair),
    .rd_data   (rd_data)
  );

  // SCHEDULER
  logic [LANES*SLOTS-1:0] status_overrun;
  logic [LANES*SLOTS-1:0] overrun_clear;
  logic [15:0]            status_skips;
  logic [CREDIT_W-1:0]    status_credits;

  sched u_sched (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .realign        (realign),
    .sym_valid      (sym_valid),
    .sym_kind       (sym_kind),
    .sym_index      (sym_index),
    .sym_long       (sym_long),
    .sym_lock       (sym_lock),
    .sym_known      (sym_known),
    .sym_numerology (sym_numerology),
    .sym_offset     (sym_offset),
    .committed      (committed),
    .wr_urgent      (wr_urgent),
    .rd_valid       (rd_valid),
    .rd_lane        (rd_lane),
    .rd_slot        (rd_slot),
    .rd_pair        (rd_pair),
    .rd_data        (rd_data),
    .fft_credit     (fft_credit),
    .fft_data       (fft_data),
    .fft_carrier    (fft_carrier),
    .fft_sow        (fft_sow),
    .fft_eow        (fft_eow),
    .fft_abort      (fft_abort),
    .fft_valid      (fft_valid),
    .status_overrun (status_overrun),
    .overrun_clear  (overrun_clear),
    .status_skips   (status_skips),
    .status_credits (status_credits)
  );

  // REGISTER RING
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_ack;
  logic [31:0] ring_ack_rdata;
  logic        core_in_reset;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ring_ack_rdata),
    .core_in_reset  (core_in_reset)
  );

  regs u_regs (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ring_ack_rdata),
    .core_in_reset  (core_in_reset),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .lane_enable    (lane_enable),
    .status_state   (status_state),
    .status_sync_n  (lane_sync_n),
    .status_cgs     (eb_cgs),
    .status_ready   (eb_ready),
    .status_cause   (status_cause),
    .cause_clear    (cause_clear),
    .status_count   (status_count),
    .status_overrun (status_overrun),
    .overrun_clear  (overrun_clear),
    .status_skips   (status_skips),
    .status_credits (status_credits)
  );

  // Top chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN] = '0;

  // MARK LATENCY
  // A mark must be placed at most 16 core cycles after the partition's port flop took its
  // sample's read enable. A data word reaches the smp_ port 4 cycles after the read enable at
  // the lane pins, and its mark must reach the scheduler's ports within 9 more cycles, which
  // leaves the scheduler's input flop and its 3 cycles of placement. Marks sent on lock, for a
  // long prefix or after a counter correction point 28 words or more back and are not timed.
  // The checks are off while core_rst_n is low at the port, which covers the cycles before a
  // reset has passed the synchronizer and the flops still hold their start values.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mark_latency
    assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                     smp_valid[lane] |-> $past(eb_rd_en, 4))
      else $error("lane %0d: word %0d at the smp_ port without its read 4 cycles before", lane, smp_index[lane]);

    assert property (@(posedge core_clk) disable iff (core_rst || !core_rst_n)
                     sym_valid[lane] && sym_kind[lane] == SYM_MARK && IDX_W'(smp_index[lane] - sym_index[lane]) < IDX_W'(28)
                     |->
                         ($past(smp_valid[lane], 1) && $past(smp_index[lane], 1) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 2) && $past(smp_index[lane], 2) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 3) && $past(smp_index[lane], 3) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 4) && $past(smp_index[lane], 4) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 5) && $past(smp_index[lane], 5) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 6) && $past(smp_index[lane], 6) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 7) && $past(smp_index[lane], 7) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 8) && $past(smp_index[lane], 8) == sym_index[lane]) ||
                         ($past(smp_valid[lane], 9) && $past(smp_index[lane], 9) == sym_index[lane]))
      else $error("lane %0d: mark for word %0d reached the scheduler more than 12 cycles after its read", lane, sym_index[lane]);
  end

endmodule
