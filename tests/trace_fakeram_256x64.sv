// The delay-line SRAM for tests/sram_idle_trace.sh. It behaves as the bench's model:
// a write on an edge with ce_in and we_in, read data on an edge with ce_in alone, and
// random read data on every other edge, so that a design that uses it is caught. The
// random data come from a generator of its own (xorshift64), not from $urandom, so
// that a change in how often an SRAM is clocked does not move the bench's stimulus,
// which draws from $urandom.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_noise(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= noise;
      noise <= next_noise(noise);
    end
  end

endmodule
