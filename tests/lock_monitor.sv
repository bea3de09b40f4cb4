// Lock counter per tracker, bound into lane_track for the seed sweep.
module lock_monitor
  import bfsync_pkg::*;
(
  input logic                core_clk,
  input logic                core_rst,
  input logic [CARRIERS-1:0] status_lock
);

  logic [CARRIERS-1:0] previous = '0;
  int                  locks = 0;

  always @(posedge core_clk) begin
    previous <= status_lock;
    if (!core_rst) begin
      locks <= locks + $countones(status_lock & ~previous);
    end
  end

  final begin
    $display("SWEEP locks %0d in %m", locks);
  end

endmodule

bind lane_track lock_monitor u_lock_monitor (.*);
