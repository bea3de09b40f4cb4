// SRAM models for tests/sram_stale_read.sh, one for each of the design's SRAMs. Each
// behaves as the bench's model (a write on an edge with ce_in and we_in, read data on
// an edge with ce_in alone, random read data on every other edge) and, in addition,
// turns the read data random half a core clock period after the next core clock edge
// if its own clock has had no edge since the read. Read data are then valid only in
// the core clock cycle after the read, as the bench's model intends, also where the
// SRAM's clock is gated between accesses. The core clock period comes from the
// plusarg period_ns, which every bench run is given. The random data come from a
// generator of the model's own (xorshift64), not from $urandom, so that the bench's
// stimulus does not move.
module stale_sram #(
  parameter int BITS = 64
) (
  output logic [BITS-1:0] rd_out,
  input  logic [7:0]      addr_in,
  input  logic            we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic            clk,
  input  logic            ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [BITS-1:0] memory [256];
  logic [63:0]     noise = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned edges = 0;
  real             period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "stale SRAM model: no +period_ns");
    end
  end

  function automatic logic [BITS-1:0] draw();
    logic [BITS-1:0] value = '0;
    for (int word = 0; word < (BITS + 63) / 64; word++) begin
      noise ^= noise << 13;
      noise ^= noise >> 7;
      noise ^= noise << 17;
      value = (value << 64) | BITS'(noise);
    end
    return value;
  endfunction

  task automatic expire(longint unsigned read_edge);
    fork
      begin
        #(1.5 * period_ns);
        if (edges == read_edge) begin
          rd_out = draw();
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    edges = edges + 1;
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      expire(edges);
    end else begin
      rd_out <= draw();
    end
  end

endmodule

// The delay-line SRAM of the partition
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  stale_sram #(.BITS(64)) u_model (.*);

endmodule

// The window buffer's SRAM of the top
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  stale_sram #(.BITS(256)) u_model (.*);

endmodule
