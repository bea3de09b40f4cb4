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
  logic [CARRIERS-1:0][4:0]        seen;

  assign slot = in_index[1:0];
  assign slot_active = in_valid && (int'(slot) < CARRIERS);
  assign clear = carrier_clear | {CARRIERS{realign_clear}};

  // THRESHOLD COMPARE
  // A negative x exceeds the threshold when ~x >= threshold, because |x| = ~x + 1.
  logic [MEAN_W-1:0] mean_sel;
  logic [4:0]        seen_sel;
  logic [15:0]       threshold;
  logic              i_sign;
  logic              q_sign;
  logic              i_mag;
  logic              q_mag;

  always_comb begin
    mean_sel = '0;
    seen_sel = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (int'(slot) == c) begin
        mean_sel = mean[c];
        seen_sel = seen[c];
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
      out_valid <= slot_active && !clear[slot];
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_active) begin
      out_index <= in_index;
      out_sample <= {i_sign, i_mag, q_sign, q_mag};
    end
  end

  // The weight of a new sample is 1, 1/2, 1/4, 1/8 and 1/16 over the first 1, 1, 2, 4 and 8
  // samples after a restart and 1/32 after that, so the threshold starts near the signal's
  // mean magnitude instead of at 0.
  function automatic logic [2:0] weight_shift(input logic [4:0] count);
    if (count[4]) begin
      weight_shift = 3'd5;
    end else if (count[3]) begin
      weight_shift = 3'd4;
    end else if (count[2]) begin
      weight_shift = 3'd3;
    end else if (count[1]) begin
      weight_shift = 3'd2;
    end else begin
      weight_shift = {2'b00, count[0]};
    end
  endfunction

  // MEAN UPDATE PIPELINE
  // The update of a sample is dropped when its carrier is cleared before the
  // write, so the mean restarts from the first sample after the clear.
  logic              sum_valid;
  logic [1:0]        sum_slot;
  logic [31:0]       sum_data;
  logic [MEAN_W-1:0] sum_mean;
  logic [2:0]        sum_shift;
  logic              step_valid;
  logic [1:0]        step_slot;
  logic [SUM_W-1:0]  step_sum;
  logic [MEAN_W-1:0] step_ceil;
  logic [MEAN_W-1:0] step_mean;
  logic [2:0]        step_shift;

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
      sum_shift <= weight_shift(seen_sel);
    end
  end

  // |I| + |Q| with the two's complement increments as carry terms
  logic [SUM_W-1:0] magnitude_sum;
  logic [MEAN_W-1:0] mean_ceil;

  assign magnitude_sum = SUM_W'(sum_data[31:16] ^ {16{sum_data[31]}})
                       + SUM_W'(sum_data[15:0] ^ {16{sum_data[15]}})
                       + SUM_W'(sum_data[31])
                       + SUM_W'(sum_data[15]);
  assign mean_ceil = (sum_mean + ((MEAN_W'(1) << sum_shift) - MEAN_W'(1))) >> sum_shift;

  always_ff @(posedge core_clk) begin
    if (sum_valid) begin
      step_slot <= sum_slot;
      step_sum <= magnitude_sum;
      step_ceil <= mean_ceil;
      step_mean <= sum_mean;
      step_shift <= sum_shift;
    end
  end

  // m + ((32 * sum - m) >>> s) written as m + (sum << (5 - s)) - ceil(m / 2^s)
  logic [MEAN_W-1:0] mean_next;

  assign mean_next = step_mean + (MEAN_W'(step_sum) << (3'd5 - step_shift)) - step_ceil;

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

    logic [4:0]        count;

    always_ff @(posedge gclk) begin
      if (core_rst || clear[c]) begin
        value <= '0;
        count <= '0;
      end else begin
        value <= mean_next;
        if (!count[4]) begin
          count <= count + 5'd1;
        end
      end
    end

    assign mean[c] = value;
    assign seen[c] = count;
  end

endmodule
