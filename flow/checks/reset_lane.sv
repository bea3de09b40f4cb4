`timescale 1ps/100fs
module reset_lane;
  import bfsync_pkg::*;

  localparam real CORE_HALF = 470.5;
  localparam real RX_HALF = 2034.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  logic                 eb_ready;
  logic                 eb_level_ok;
  logic                 eb_cgs;
  logic [EV_W-1:0]      eb_event;
  logic [5:0]           eb_fill;
  logic                 smp_valid;
  logic                 sym_valid;
  logic                 cfg_ack;
  logic [LANE_SCAN-1:0] scan_out;

  bfsync_lane dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (32'hBCBC_BCBC),
    .rx_ctrl        (4'hF),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .eb_rd_en       (1'b0),
    .eb_realign     (1'b0),
    .eb_ready       (eb_ready),
    .eb_level_ok    (eb_level_ok),
    .eb_cgs         (eb_cgs),
    .eb_event       (eb_event),
    .eb_fill        (eb_fill),
    .smp_valid      (smp_valid),
    .smp_data       (),
    .smp_index      (),
    .sym_valid      (sym_valid),
    .sym_kind       (),
    .sym_index      (),
    .sym_long       (),
    .sym_lock       (),
    .sym_known      (),
    .sym_numerology (),
    .sym_offset     (),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (8'h00),
    .cfg_wdata      (32'h0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The rx clock starts at an unrelated phase.
  always #CORE_HALF core_clk = ~core_clk;
  initial begin
    #1234;
    forever #RX_HALF rx_clk = ~rx_clk;
  end

  // RESETS
  // Both resets are low from the start, when every register is unknown. The core
  // reset comes from a top flop, so it changes away from the core clock's edge.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #200 core_rst_n = 1'b1;
  end
  initial begin
    repeat (RX_RESET_CYCLES) @(posedge rx_clk);
    #300 rx_rst_n = 1'b1;
  end

  // CHECK
  initial begin
    int unknown;
    unknown = 0;
    wait (core_rst_n && rx_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown({eb_ready, eb_level_ok, eb_cgs, eb_event, eb_fill, smp_valid, sym_valid, cfg_ack})) begin
        if (unknown < 10) begin
          $display("%t: eb_ready %b eb_level_ok %b eb_cgs %b eb_event %b eb_fill %b smp_valid %b sym_valid %b cfg_ack %b",
                   $realtime, eb_ready, eb_level_ok, eb_cgs, eb_event, eb_fill, smp_valid, sym_valid, cfg_ack);
        end
        unknown++;
      end
    end
    if (unknown > 0) begin
      $error("RESET FAIL: a control output unknown in %0d of %0d core cycles", unknown, CHECK_CYCLES);
    end else begin
      $display("RESET PASS: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end
endmodule
