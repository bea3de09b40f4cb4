// Cyclic-prefix correlation and energy moving sums per carrier.
module lane_corr
  import bfsync_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [IDX_W-1:0]    in_index,
  input  logic [3:0]          in_x0,
  input  logic [3:0]          in_xn,
  input  logic [3:0]          in_xl,
  input  logic [3:0]          in_xnl,
  input  logic [CARRIERS-1:0][1:0] numerology,
  input  logic [CARRIERS-1:0] carrier_clear,
  input  logic                realign_clear,
  output logic                out_valid,
  output logic [IDX_W-1:0]    out_index,
  output logic signed [15:0]  out_p_re,
  output logic signed [15:0]  out_p_im,
  output logic [15:0]         out_e,
  output logic                out_full,
  output logic                out_quiet,
  output logic [6:0]          out_deficit
);

  localparam int DELAY_LATENCY = 1;     // lane_delay input to output, in cycles
  localparam int SUM_W = 14;            // |P| <= 18 L and E <= 36 L
  localparam int COUNT_W = 13;
  localparam int TERM_W = 6;
  localparam int QUIET_RUN = 16;        // equal samples in a row that mark a constant input
  localparam int HOLD_W = 9;

  // SAMPLE VALUES
  // Sign 0 is positive, and magnitude 1 stands for 3 and 0 for 1.
  function automatic logic signed [4:0] product(input logic [1:0] x, input logic [1:0] y);
    logic signed [4:0] magnitude;
    if (x[0] && y[0]) begin
      magnitude = 5'sd9;
    end else if (x[0] || y[0]) begin
      magnitude = 5'sd3;
    end else begin
      magnitude = 5'sd1;
    end
    return (x[1] ^ y[1]) ? -magnitude : magnitude;
  endfunction

  // r(n) conj(r(n-N)) with r = I + jQ
  function automatic logic signed [TERM_W-1:0] term_re(input logic [3:0] now, input logic [3:0] past);
    return TERM_W'(product(now[3:2], past[3:2])) + TERM_W'(product(now[1:0], past[1:0]));
  endfunction

  function automatic logic signed [TERM_W-1:0] term_im(input logic [3:0] now, input logic [3:0] past);
    return TERM_W'(product(now[1:0], past[3:2])) - TERM_W'(product(now[3:2], past[1:0]));
  endfunction

  // |r(n)|^2 + |r(n-N)|^2 from the four magnitude bits
  function automatic logic [TERM_W-1:0] term_e(input logic [1:0] now, input logic [1:0] past);
    logic [2:0] threes;
    threes = 3'(now[1]) + 3'(now[0]) + 3'(past[1]) + 3'(past[0]);
    return TERM_W'(4) + TERM_W'({threes, 3'b000});
  endfunction

  // CLEAR ALIGNMENT
  // The delay line restarts its own stream on the clear, and its samples
  // arrive here DELAY_LATENCY cycles later, so the count restarts that much later.
  logic [CARRIERS-1:0] clear;
  logic [CARRIERS-1:0] clear_stage [DELAY_LATENCY];
  logic [CARRIERS-1:0] restart;
  logic [CARRIERS-1:0] pending;

  assign clear = carrier_clear | {CARRIERS{realign_clear}};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < DELAY_LATENCY; i++) begin
        clear_stage[i] <= '0;
      end
    end else begin
      clear_stage[0] <= clear;
      for (int i = 1; i < DELAY_LATENCY; i++) begin
        clear_stage[i] <= clear_stage[i-1];
      end
    end
  end

  always_comb begin
    pending = clear;
    for (int i = 0; i < DELAY_LATENCY; i++) begin
      pending = pending | clear_stage[i];
    end
  end

  assign restart = clear_stage[DELAY_LATENCY-1];

  // VALIDITY COUNT
  // A term enters the sums once its N-delayed sample was written since the
  // restart, and leaves L samples later only if it entered.
  logic [1:0]          slot;
  logic [CARRIERS-1:0] sample_en;
  logic [CARRIERS-1:0] add_flag;
  logic [CARRIERS-1:0] sub_flag;
  logic [CARRIERS-1:0] full_flag;

  assign slot = in_index[1:0];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_count
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] length_n;
    logic [COUNT_W-1:0] length_nl;

    assign sample_en[c] = in_valid && (int'(slot) == c);
    assign length_n = COUNT_W'(num_n(numerology[c]));
    assign length_nl = COUNT_W'(num_n(numerology[c])) + COUNT_W'(num_l(numerology[c]));
    assign add_flag[c] = count >= length_n;
    assign sub_flag[c] = count >= length_nl;
    assign full_flag[c] = count >= length_nl - 1'b1;

    always_ff @(posedge core_clk) begin
      if (core_rst || restart[c]) begin
        count <= '0;
      end else if (sample_en[c] && !sub_flag[c]) begin
        count <= count + 1'b1;
      end
    end
  end

  // CONSTANT INPUT
  // A constant input (an idling converter) is an exact copy at every distance, so after
  // QUIET_RUN equal samples in a row the carrier's metric is marked quiet until the last of
  // them has left the L-sample sums.
  logic [CARRIERS-1:0] quiet_flag;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_quiet
    logic [3:0]        last_sample;
    logic [3:0]        run;
    logic [HOLD_W-1:0] hold;
    logic              same;
    logic              constant;

    assign same = in_x0 == last_sample;
    assign constant = same && (run >= 4'(QUIET_RUN - 2));
    assign quiet_flag[c] = constant || (hold != '0);

    always_ff @(posedge core_clk) begin
      if (core_rst || restart[c]) begin
        last_sample <= '0;
        run <= '0;
        hold <= '0;
      end else if (sample_en[c]) begin
        last_sample <= in_x0;
        if (!same) begin
          run <= '0;
        end else if (!constant) begin
          run <= run + 1'b1;
        end
        if (constant) begin
          hold <= HOLD_W'(num_l(numerology[c]) - 1);
        end else if (hold != '0) begin
          hold <= hold - 1'b1;
        end
      end
    end
  end

  // TERM STAGE
  logic                     term_valid;
  logic [IDX_W-1:0]         term_index;
  logic [1:0]               term_slot;
  logic                     term_update;
  logic                     term_full;
  logic                     term_quiet;
  logic signed [TERM_W-1:0] add_re;
  logic signed [TERM_W-1:0] add_im;
  logic [TERM_W-1:0]        add_e;
  logic signed [TERM_W-1:0] sub_re;
  logic signed [TERM_W-1:0] sub_im;
  logic [TERM_W-1:0]        sub_e;

  logic in_active;
  logic in_add;
  logic in_sub;
  logic in_full;
  logic in_restart;
  logic in_pending;
  logic in_clear;
  logic in_quiet;

  always_comb begin
    in_active = 1'b0;
    in_add = 1'b0;
    in_sub = 1'b0;
    in_full = 1'b0;
    in_restart = 1'b0;
    in_pending = 1'b0;
    in_clear = 1'b0;
    in_quiet = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (sample_en[c]) begin
        in_active = 1'b1;
        in_add = add_flag[c];
        in_sub = sub_flag[c];
        in_full = full_flag[c];
        in_restart = restart[c];
        in_pending = pending[c];
        in_clear = clear[c];
        in_quiet = quiet_flag[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      term_valid <= 1'b0;
      term_update <= 1'b0;
      term_full <= 1'b0;
    end else begin
      term_valid <= in_active && !in_clear;
      term_update <= in_active && !in_restart;
      term_full <= in_active && in_full && !in_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_active) begin
      term_index <= in_index;
      term_slot <= slot;
      term_quiet <= in_quiet;
      add_re <= in_add ? term_re(in_x0, in_xn) : '0;
      add_im <= in_add ? term_im(in_x0, in_xn) : '0;
      add_e <= in_add ? term_e({in_x0[2], in_x0[0]}, {in_xn[2], in_xn[0]}) : '0;
      sub_re <= in_sub ? term_re(in_xl, in_xnl) : '0;
      sub_im <= in_sub ? term_im(in_xl, in_xnl) : '0;
      sub_e <= in_sub ? term_e({in_xl[2], in_xl[0]}, {in_xnl[2], in_xnl[0]}) : '0;
    end
  end

  // SUM STAGE
  logic [CARRIERS-1:0][SUM_W-1:0] sum_re;
  logic [CARRIERS-1:0][SUM_W-1:0] sum_im;
  logic [CARRIERS-1:0][SUM_W-1:0] sum_e;
  logic [SUM_W-1:0] select_re;
  logic [SUM_W-1:0] select_im;
  logic [SUM_W-1:0] select_e;
  logic [SUM_W-1:0] next_re;
  logic [SUM_W-1:0] next_im;
  logic [SUM_W-1:0] next_e;
  logic             term_restart;
  logic             term_clear;

  always_comb begin
    select_re = '0;
    select_im = '0;
    select_e = '0;
    term_restart = 1'b0;
    term_clear = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (int'(term_slot) == c) begin
        select_re = sum_re[c];
        select_im = sum_im[c];
        select_e = sum_e[c];
        term_restart = restart[c];
        term_clear = clear[c];
      end
    end
  end

  assign next_re = select_re + SUM_W'(add_re) - SUM_W'(sub_re);
  assign next_im = select_im + SUM_W'(add_im) - SUM_W'(sub_im);
  assign next_e = select_e + SUM_W'(add_e) - SUM_W'(sub_e);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_sum
    logic             write;
    logic             gclk;
    logic [SUM_W-1:0] value_re;
    logic [SUM_W-1:0] value_im;
    logic [SUM_W-1:0] value_e;

    assign write = term_update && !term_restart && int'(term_slot) == c;

    bfsync_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (write || restart[c] || core_rst),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (core_rst || restart[c]) begin
        value_re <= '0;
        value_im <= '0;
        value_e <= '0;
      end else begin
        value_re <= next_re;
        value_im <= next_im;
        value_e <= next_e;
      end
    end

    assign sum_re[c] = value_re;
    assign sum_im[c] = value_im;
    assign sum_e[c] = value_e;
  end

  // NEWEST TERM
  // |r(n) - r(n-N)|^2 = |r(n)|^2 + |r(n-N)|^2 - 2 Re(r(n) r*(n-N)), from 0 for a copy to 72
  logic signed [TERM_W+1:0] deficit_sum;
  logic [6:0]               deficit;

  assign deficit_sum = signed'({2'b00, add_e}) - signed'({add_re[TERM_W-1], add_re, 1'b0});
  assign deficit = deficit_sum[6:0];

  // OUTPUT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out_full <= 1'b0;
    end else begin
      out_valid <= term_valid && !term_clear;
      out_full <= term_valid && term_full && !term_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (term_valid) begin
      out_index <= term_index;
      out_p_re <= 16'(signed'(next_re));
      out_p_im <= 16'(signed'(next_im));
      out_e <= 16'(next_e);
      out_quiet <= term_quiet;
      out_deficit <= deficit;
    end
  end

endmodule
