// Prints every output of the lane partition at each core clock edge, bound into
// bfsync_lane, so that two builds of the partition's bench can be compared cycle by
// cycle (tests/sram_idle_trace.sh).
module lane_trace
  import bfsync_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 eb_ready,
  input logic                 eb_level_ok,
  input logic                 eb_cgs,
  input logic [EV_W-1:0]      eb_event,
  input logic [5:0]           eb_fill,
  input logic                 smp_valid,
  input logic [31:0]          smp_data,
  input logic [IDX_W-1:0]     smp_index,
  input logic                 sym_valid,
  input logic [1:0]           sym_kind,
  input logic [IDX_W-1:0]     sym_index,
  input logic                 sym_long,
  input logic                 sym_lock,
  input logic                 sym_known,
  input logic [1:0]           sym_numerology,
  input logic [OFFSET_W-1:0]  sym_offset,
  input logic                 cfg_ack,
  input logic [31:0]          cfg_rdata,
  input logic [LANE_SCAN-1:0] scan_out
);

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    $display("TRACE %0d %b %b%b%b %h %h %b %h %h %b %h %h %b%b%b %h %h %b %h %h", cycle, core_rst_n,
             eb_ready, eb_level_ok, eb_cgs, eb_event, eb_fill, smp_valid, smp_data, smp_index,
             sym_valid, sym_kind, sym_index, sym_long, sym_lock, sym_known, sym_numerology,
             sym_offset, cfg_ack, cfg_rdata, scan_out);
  end

endmodule

bind bfsync_lane lane_trace u_lane_trace (.*);
