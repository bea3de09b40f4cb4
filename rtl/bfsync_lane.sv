// Lane partition: receiver, elastic buffer, quantizer, delay line, correlator and tracker of one lane.
module bfsync_lane
  import bfsync_pkg::*;
(
  // rx_clk domain
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [31:0]         rx_data,
  input  logic [3:0]          rx_ctrl,

  // core_clk domain
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                eb_rd_en,
  input  logic                eb_realign,
  output logic                eb_ready,
  output logic                eb_level_ok,
  output logic                eb_cgs,
  output logic [EV_W-1:0]     eb_event,
  output logic [5:0]          eb_fill,

  output logic                smp_valid,
  output logic [31:0]         smp_data,
  output logic [IDX_W-1:0]    smp_index,

  output logic                sym_valid,
  output logic [1:0]          sym_kind,
  output logic [IDX_W-1:0]    sym_index,
  output logic                sym_long,
  output logic                sym_lock,
  output logic                sym_known,
  output logic [1:0]          sym_numerology,
  output logic [OFFSET_W-1:0] sym_offset,

  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // scan, stitched after placement
  input  logic                scan_en,
  input  logic [LANE_SCAN-1:0] scan_in,
  output logic [LANE_SCAN-1:0] scan_out
);

  // RESETS
  logic rx_rst_n_sync;
  logic rx_rst;
  logic core_rst;

  bfsync_sync #(.WIDTH(1), .STAGES(2)) u_rx_reset (
    .clk (rx_clk),
    .rst (1'b0),
    .in  (rx_rst_n),
    .out (rx_rst_n_sync)
  );

  assign rx_rst = ~rx_rst_n_sync;

  // The top drives core_rst_n from its own reset synchronizer, so one port flop is enough here.
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  // CORE INPUT PORT FLOPS
  logic        rd_en_q;
  logic        realign_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_en_q <= 1'b0;
      realign_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      rd_en_q <= eb_rd_en;
      realign_q <= eb_realign;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // RECEIVER
  logic        rx_clear;
  logic        wr_en;
  logic [35:0] wr_data;
  logic        cgs;
  logic        align_error;
  logic        cgs_lost;

  lane_rx u_rx (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .scan_en     (scan_en),
    .rx_data     (rx_data),
    .rx_ctrl     (rx_ctrl),
    .clear       (rx_clear),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .cgs         (cgs),
    .align_error (align_error),
    .cgs_lost    (cgs_lost)
  );

  // ELASTIC BUFFER
  logic             eb_rd_valid;
  logic [31:0]      eb_rd_data;
  logic [IDX_W-1:0] eb_rd_index;
  logic             ready;
  logic [5:0]       fill;
  logic             cgs_core;
  logic [EV_W-1:0]  event_pulse;

  // level_ok leaves the partition straight from its flop in the buffer: the loop through the
  // top's read-enable flop and back is what the read threshold covers.
  lane_eb u_eb (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .rx_clear    (rx_clear),
    .align_error (align_error),
    .cgs_lost    (cgs_lost),
    .cgs         (cgs),
    .realign     (realign_q),
    .rd_en       (rd_en_q),
    .rd_valid    (eb_rd_valid),
    .rd_data     (eb_rd_data),
    .rd_index    (eb_rd_index),
    .ready       (ready),
    .level_ok    (eb_level_ok),
    .fill        (fill),
    .cgs_core    (cgs_core),
    .event_pulse (event_pulse)
  );

  // REGISTERS
  logic [CARRIERS-1:0][1:0]          numerology;
  logic [CARRIERS-1:0][OFFSET_W-1:0] offset;
  logic [CARRIERS-1:0]               enable;
  logic [CARRIERS-1:0]               carrier_clear;
  logic [CARRIERS-1:0]               status_lock;
  logic [CARRIERS-1:0]               status_known;
  logic [CARRIERS-1:0][4:0]          status_symbol;
  logic [CARRIERS-1:0][15:0]         status_marks;
  logic                              regs_ack;
  logic [31:0]                       regs_rdata;

  lane_regs u_regs (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .req             (cfg_req_q),
    .write           (cfg_write_q),
    .addr            (cfg_addr_q),
    .wdata           (cfg_wdata_q),
    .ack             (regs_ack),
    .rdata           (regs_rdata),
    .numerology      (numerology),
    .offset          (offset),
    .enable          (enable),
    .carrier_clear   (carrier_clear),
    .status_cgs      (cgs_core),
    .status_ready    (ready),
    .status_level_ok (eb_level_ok),
    .status_fill     (fill),
    .status_event    (|event_pulse),
    .status_lock     (status_lock),
    .status_known    (status_known),
    .status_symbol   (status_symbol),
    .status_marks    (status_marks)
  );

  // QUANTIZER
  logic             quant_valid;
  logic [IDX_W-1:0] quant_index;
  logic [3:0]       quant_sample;

  lane_quant u_quant (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .in_valid      (eb_rd_valid),
    .in_data       (eb_rd_data),
    .in_index      (eb_rd_index),
    .carrier_clear (carrier_clear),
    .realign_clear (realign_q),
    .out_valid     (quant_valid),
    .out_index     (quant_index),
    .out_sample    (quant_sample)
  );

  // DELAY LINE
  logic             delay_valid;
  logic [IDX_W-1:0] delay_index;
  logic [3:0]       delay_x0;
  logic [3:0]       delay_xn;
  logic [3:0]       delay_xl;
  logic [3:0]       delay_xnl;

  lane_delay u_delay (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .in_valid      (quant_valid),
    .in_index      (quant_index),
    .in_sample     (quant_sample),
    .numerology    (numerology),
    .carrier_clear (carrier_clear),
    .realign_clear (realign_q),
    .out_valid     (delay_valid),
    .out_index     (delay_index),
    .out_x0        (delay_x0),
    .out_xn        (delay_xn),
    .out_xl        (delay_xl),
    .out_xnl       (delay_xnl)
  );

  // CORRELATOR
  logic               corr_valid;
  logic [IDX_W-1:0]   corr_index;
  logic signed [15:0] corr_p_re;
  logic signed [15:0] corr_p_im;
  logic [15:0]        corr_e;
  logic               corr_full;
  logic               corr_quiet;
  logic [6:0]         corr_deficit;

  lane_corr u_corr (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .in_valid      (delay_valid),
    .in_index      (delay_index),
    .in_x0         (delay_x0),
    .in_xn         (delay_xn),
    .in_xl         (delay_xl),
    .in_xnl        (delay_xnl),
    .numerology    (numerology),
    .carrier_clear (carrier_clear),
    .realign_clear (realign_q),
    .out_valid     (corr_valid),
    .out_index     (corr_index),
    .out_p_re      (corr_p_re),
    .out_p_im      (corr_p_im),
    .out_e         (corr_e),
    .out_full      (corr_full),
    .out_quiet     (corr_quiet),
    .out_deficit   (corr_deficit)
  );

  // TRACKER
  logic                track_valid;
  logic [1:0]          track_kind;
  logic [IDX_W-1:0]    track_index;
  logic                track_long;
  logic                track_lock;
  logic [1:0]          track_numerology;
  logic [OFFSET_W-1:0] track_offset;

  lane_track u_track (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .in_valid       (corr_valid),
    .in_index       (corr_index),
    .in_p_re        (corr_p_re),
    .in_p_im        (corr_p_im),
    .in_e           (corr_e),
    .in_full        (corr_full),
    .in_quiet       (corr_quiet),
    .in_deficit     (corr_deficit),
    .numerology     (numerology),
    .offset         (offset),
    .enable         (enable),
    .carrier_clear  (carrier_clear),
    .realign_clear  (realign_q),
    .sym_valid      (track_valid),
    .sym_kind       (track_kind),
    .sym_index      (track_index),
    .sym_long       (track_long),
    .sym_lock       (track_lock),
    .sym_numerology (track_numerology),
    .sym_offset     (track_offset),
    .status_lock    (status_lock),
    .status_known   (status_known),
    .status_symbol  (status_symbol),
    .status_marks   (status_marks)
  );

  // OUTPUT PORT FLOPS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      eb_ready <= 1'b0;
      eb_cgs <= 1'b0;
      eb_event <= '0;
      eb_fill <= '0;
      smp_valid <= 1'b0;
      sym_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      eb_ready <= ready;
      eb_cgs <= cgs_core;
      eb_event <= event_pulse;
      eb_fill <= fill;
      smp_valid <= eb_rd_valid;
      sym_valid <= track_valid;
      cfg_ack <= regs_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_data <= eb_rd_data;
    smp_index <= eb_rd_index;
    sym_kind <= track_kind;
    sym_index <= track_index;
    sym_long <= track_long;
    sym_lock <= track_lock;
    sym_known <= 1'b0;                  // every mark owes a verdict
    sym_numerology <= track_numerology;
    sym_offset <= track_offset;
    cfg_rdata <= regs_rdata;
  end

  assign scan_out = '0;

endmodule
