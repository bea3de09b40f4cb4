`timescale 1ps/100fs
module reset_top;
  import bfsync_pkg::*;

  localparam real CORE_HALF = 470.5;
  localparam real RX_HALF = 2034.5;
  localparam real RING_HALF = 5000.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;

  logic lane_sync_n;
  logic [3:0] fft_carrier;
  logic fft_sow;
  logic fft_eow;
  logic fft_abort;
  logic fft_valid;
  logic ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  bfsync dut (
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .lane0_data     (32'hBCBC_BCBC),
    .lane1_data     (32'hBCBC_BCBC),
    .lane2_data     (32'hBCBC_BCBC),
    .lane3_data     (32'hBCBC_BCBC),
    .lane0_ctrl     (4'hF),
    .lane1_ctrl     (4'hF),
    .lane2_ctrl     (4'hF),
    .lane3_ctrl     (4'hF),
    .lane_sync_n    (lane_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fft_data       (),
    .fft_carrier    (fft_carrier),
    .fft_sow        (fft_sow),
    .fft_eow        (fft_eow),
    .fft_abort      (fft_abort),
    .fft_valid      (fft_valid),
    .fft_credit     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Each rx clock starts at a phase of its own.
  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx
    initial begin
      #(700 + 911 * lane);
      forever #RX_HALF rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // RESETS
  // Every reset is low from the start, when every register is unknown.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #200 core_rst_n = 1'b1;
  end
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #300 ring_rst_n = 1'b1;
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_reset
    initial begin
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[lane]);
      #300 rx_rst_n[lane] = 1'b1;
    end
  end

  // PARTITION OUTPUTS
  logic [LANES-1:0] lane_unknown;
  assign lane_unknown[0] = $isunknown({dut.u_lane0.eb_ready, dut.u_lane0.eb_level_ok, dut.u_lane0.eb_cgs, dut.u_lane0.eb_event,
                                       dut.u_lane0.eb_fill, dut.u_lane0.smp_valid, dut.u_lane0.sym_valid, dut.u_lane0.cfg_ack});
  assign lane_unknown[1] = $isunknown({dut.u_lane1.eb_ready, dut.u_lane1.eb_level_ok, dut.u_lane1.eb_cgs, dut.u_lane1.eb_event,
                                       dut.u_lane1.eb_fill, dut.u_lane1.smp_valid, dut.u_lane1.sym_valid, dut.u_lane1.cfg_ack});
  assign lane_unknown[2] = $isunknown({dut.u_lane2.eb_ready, dut.u_lane2.eb_level_ok, dut.u_lane2.eb_cgs, dut.u_lane2.eb_event,
                                       dut.u_lane2.eb_fill, dut.u_lane2.smp_valid, dut.u_lane2.sym_valid, dut.u_lane2.cfg_ack});
  assign lane_unknown[3] = $isunknown({dut.u_lane3.eb_ready, dut.u_lane3.eb_level_ok, dut.u_lane3.eb_cgs, dut.u_lane3.eb_event,
                                       dut.u_lane3.eb_fill, dut.u_lane3.smp_valid, dut.u_lane3.sym_valid, dut.u_lane3.cfg_ack});

  // CHECK
  int unknown = 0;
  int ring_unknown = 0;

  initial begin
    wait (core_rst_n && ring_rst_n && &rx_rst_n);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown({lane_sync_n, fft_valid, fft_sow, fft_eow, fft_abort, fft_carrier}) || lane_unknown != '0) begin
        if (unknown < 10) begin
          $display("%t: lane_sync_n %b fft_valid %b fft_sow %b fft_eow %b fft_abort %b fft_carrier %b, lanes unknown %b",
                   $realtime, lane_sync_n, fft_valid, fft_sow, fft_eow, fft_abort, fft_carrier, lane_unknown);
        end
        unknown++;
      end
    end
    if (unknown > 0 || ring_unknown > 0) begin
      $error("RESET FAIL: a control output unknown in %0d core cycles and ring_out_frame in %0d ring cycles",
             unknown, ring_unknown);
    end else begin
      $display("RESET PASS: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

  initial begin
    wait (core_rst_n && ring_rst_n && &rx_rst_n);
    forever begin
      @(negedge ring_clk);
      if ($isunknown(ring_out_frame)) begin
        if (ring_unknown == 0) begin
          $display("%t: ring_out_frame %b", $realtime, ring_out_frame);
        end
        ring_unknown++;
      end
    end
  end
endmodule
