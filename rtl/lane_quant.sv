// Two-bit quantizer of I and Q with a threshold per carrier.
module lane_quant
  import bfsync_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [31:0]         in_data,
  input  logic [IDX_W-1:0]    in_index,
  input  logic [CARRIERS-1:0] carrier_clear,
  input  logic                realign_clear,
  output logic                out_valid,
  output logic [IDX_W-1:0]    out_index,
  output logic [3:0]          out_sample
);

  localparam int MEAN_W = 22;           // 16 integer and 6 fraction bits
  localparam int SUM_W = 17;

  // CARRIER SELECT
  logic [1:0]          slot;
  logic                slot_active;
  logic [CARRIERS-1:0] clear;
  logic [CARRIERS-1:0][MEAN_W-1:0] mean;

  assign slot = in_index[1:0];
  assign slot_active = in_valid && (int'(slot) < CARRIERS);
  assign clear = carrier_clear | {CARRIERS{realign_clear}};

  // THRESHOLD COMPARE
  // A negative x exceeds the threshold when ~x >= threshold, because |x| = ~x + 1.
  logic [MEAN_W-1:0] mean_sel;
  logic [15:0]       threshold;
  logic              i_sign;
  logic              q_sign;
  logic              i_mag;
  logic              q_mag;

  always_comb begin
    mean_sel = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (int'(slot) == c) begin
        mean_sel = mean[c];
      end
    end
  end

  assign threshold = mean_sel[MEAN_W-1:6];
  assign i_sign = in_data[31];
  assign q_sign = in_data[15];
  assign i_mag = i_sign ? (~in_data[31:16] >= threshold) : (in_data[31:16] > threshold);
  assign q_mag = q_sign ? (~in_data[15:0] >= threshold) : (in_data[15:0] > threshold);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_active) begin
      out_index <= in_index;
      out_sample <= {i_sign, i_mag, q_sign, q_mag};
    end
  end

  // MEAN UPDATE PIPELINE
  // The update of a sample is dropped when its carrier is cleared before the
  // write, so the mean restarts from the first sample after the clear.
  logic              sum_valid;
  logic [1:0]        sum_slot;
  logic [31:0]       sum_data;
  logic [MEAN_W-1:0] sum_mean;
  logic              step_valid;
  logic [1:0]        step_slot;
  logic [SUM_W-1:0]  step_sum;
  logic [SUM_W-1:0]  step_ceil;
  logic [MEAN_W-1:0] step_mean;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sum_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      sum_valid <= slot_active && !clear[slot];
      step_valid <= sum_valid && !clear[sum_slot];
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_active) begin
      sum_slot <= slot;
      sum_data <= in_data;
      sum_mean <= mean_sel;
    end
  end

  // |I| + |Q| with the two's complement increments as carry terms
  logic [SUM_W-1:0] magnitude_sum;
  logic [SUM_W-1:0] mean_ceil;

  assign magnitude_sum = SUM_W'(sum_data[31:16] ^ {16{sum_data[31]}})
                       + SUM_W'(sum_data[15:0] ^ {16{sum_data[15]}})
                       + SUM_W'(sum_data[31])
                       + SUM_W'(sum_data[15]);
  assign mean_ceil = SUM_W'((sum_mean + MEAN_W'(31)) >> 5);

  always_ff @(posedge core_clk) begin
    if (sum_valid) begin
      step_slot <= sum_slot;
      step_sum <= magnitude_sum;
      step_ceil <= mean_ceil;
      step_mean <= sum_mean;
    end
  end

  // m + ((32 * sum - m) >>> 5) written as m + sum - ceil(m / 32)
  logic [MEAN_W-1:0] mean_next;

  assign mean_next = step_mean + MEAN_W'(step_sum) - MEAN_W'(step_ceil);

  // MEAN REGISTERS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_mean
    logic              write;
    logic              gclk;
    logic [MEAN_W-1:0] value;

    assign write = step_valid && (int'(step_slot) == c);

    bfsync_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (write || clear[c] || core_rst),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst || clear[c]) begin
        value <= '0;
      end else begin
        value <= mean_next;
      end
    end

    assign mean[c] = value;
  end

endmodule
