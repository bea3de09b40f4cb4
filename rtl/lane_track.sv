// Symbol timing tracker per carrier: metric, peak search, lock and symbol counter.
module lane_track
  import bfsync_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [IDX_W-1:0]    in_index,
  input  logic signed [15:0]  in_p_re,
  input  logic signed [15:0]  in_p_im,
  input  logic [15:0]         in_e,
  input  logic                in_full,
  input  logic                in_quiet,
  input  logic [6:0]          in_deficit,
  input  logic [CARRIERS-1:0][1:0] numerology,
  input logic [CARRIERS-1:0][OFFSET_W-1:0] offset,
  input  logic [CARRIERS-1:0] enable,
  input  logic [CARRIERS-1:0] carrier_clear,
  input  logic                realign_clear,
  output logic                sym_valid,
  output logic [1:0]          sym_kind,
  output logic [IDX_W-1:0]    sym_index,
  output logic                sym_long,
  output logic                sym_lock,
  output logic [1:0]          sym_numerology,
  output logic [OFFSET_W-1:0] sym_offset,
  output logic [CARRIERS-1:0] status_lock,
  output logic [CARRIERS-1:0] status_known,
  output logic [CARRIERS-1:0][4:0] status_symbol,
  output logic [CARRIERS-1:0][15:0] status_marks
);

  // TRACKING CONSTANTS
  localparam int CONFIRM = 8;           // samples below the maximum that confirm a peak
  localparam int LEAD = 4;              // search starts this many samples before the predicted body end
  localparam int TOLERANCE = 2;
  localparam int LONG_EXTRA = 32;       // long minus normal prefix, at every numerology
  localparam int PLATEAU_LONG = 16;
  localparam int PLATEAU_MAX = LONG_EXTRA + TOLERANCE;
  localparam int VOTES = 3;
  localparam int MISS_LIMIT = 4;
  localparam int METRIC_W = 18;
  localparam int POS_W = 13;
  localparam int COUNT_W = 6;

  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;
  localparam logic [POS_W-1:0] POS_RESUME = POS_W'(CONFIRM - 1);
  localparam logic [IDX_W-1:0] RESUME_WORDS = IDX_W'(4 * (CONFIRM - 1));
  localparam logic [COUNT_W-1:0] PLACE_BEFORE = COUNT_W'(LEAD - 1);
  localparam logic [COUNT_W-1:0] PLACE_LOW = COUNT_W'(LEAD - TOLERANCE);
  localparam logic [COUNT_W-1:0] PLACE_HIGH = COUNT_W'(LEAD + TOLERANCE);
  localparam logic [COUNT_W-1:0] LONG_LOW = COUNT_W'(LEAD + LONG_EXTRA - TOLERANCE);
  localparam logic [COUNT_W-1:0] LONG_HIGH = COUNT_W'(LEAD + LONG_EXTRA + TOLERANCE);
  localparam logic [POS_W-1:0] POS_DECIDE = POS_W'(CONFIRM);

  // The probe takes the predicted body end and positions 28 to 33 of the next symbol, 29 to 34
  // samples after it. The first must pass the threshold, the others must stay within E/4, E/8 or
  // E/16 (about 16 samples of decay at 60, 30 and 15 kHz) of the peak.
  // A long prefix passes, a normal prefix or a moved body end does not. Verdicts wait for it.
  localparam logic [POS_W-1:0] POS_PROBE = POS_W'(LONG_EXTRA - TOLERANCE - 3);
  localparam logic [POS_W-1:0] POS_PROBE_LAST = POS_W'(LONG_EXTRA + TOLERANCE - 3);
  localparam logic [POS_W-1:0] POS_VERDICT = POS_W'(LONG_EXTRA + TOLERANCE - 2);
  localparam logic [POS_W-1:0] POS_LONG_FOUND = POS_W'(TOLERANCE - 1);
  localparam logic [POS_W-1:0] POS_REMARK = POS_W'(CONFIRM - 2);
  localparam logic signed [METRIC_W-1:0] METRIC_QUIET = {1'b1, {(METRIC_W-1){1'b0}}};

  // NUMEROLOGY TABLES
  function automatic logic [POS_W-1:0] symbol_last(input logic [1:0] code, input logic long_prefix);
    case (code)
      NUM_15K: symbol_last = long_prefix ? 13'd4415 : 13'd4383;
      NUM_30K: symbol_last = long_prefix ? 13'd2223 : 13'd2191;
      default: symbol_last = long_prefix ? 13'd1127 : 13'd1095;
    endcase
  endfunction

  // Last position before the search window, LEAD + 1 samples before the body end.
  function automatic logic [POS_W-1:0] search_before(input logic [1:0] code, input logic long_prefix);
    case (code)
      NUM_15K: search_before = long_prefix ? 13'd4410 : 13'd4378;
      NUM_30K: search_before = long_prefix ? 13'd2218 : 13'd2186;
      default: search_before = long_prefix ? 13'd1122 : 13'd1090;
    endcase
  endfunction

  // CARRIER STATE
  typedef struct packed {
    logic                       run;
    logic                       lock;
    logic                       known;
    logic [POS_W-1:0]           position;      // last sample's place in its symbol
    logic [4:0]                 symbol;
    logic                       decided;
    logic                       search;
    logic signed [METRIC_W-1:0] peak;
    logic [3:0]                 age;           // samples since the last maximum
    logic [COUNT_W-1:0]         plateau;       // first to last sample at the maximum
    logic [COUNT_W-1:0]         count;         // samples since the search start
    logic [COUNT_W-1:0]         place;         // last maximum, from the search start
    logic                       passed;
    logic                       aligned;       // predicted body end is at the maximum
    logic                       alone;         // and no other sample reaches it, or no later one for a long prefix
    logic                       copy;          // and its own term is at most 1/8 of the deficit
    logic                       close;         // another sample lies within 1/8 of the deficit of the maximum
    logic                       fresh;         // no sole maximum at the prediction since the lock
    logic                       found;
    logic                       judging;
    logic                       long_wait;     // long prefix suspected, decided by the probe
    logic                       probe;         // probe samples so far pass the threshold
    logic                       kill;
    logic                       remark;        // resend the current mark after a correction
    logic                       tied;          // judged mark placed by a tied or close peak alone
    logic                       owed_judge;
    logic                       owed_current;
    logic [2:0]                 misses;
    logic                       vote_late;
    logic [1:0]                 votes;
    logic [IDX_W-1:0]           judge_index;
    logic [IDX_W-1:0]           current_index;
    logic [15:0]                marks;
  } track_state_t;

  track_state_t        state [CARRIERS];
  track_state_t        state_next [CARRIERS];
  logic [CARRIERS-1:0] state_enable;
  logic [CARRIERS-1:0] state_clock;
  logic [CARRIERS-1:0] active;
  logic [CARRIERS-1:0] clear;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      active[c] = enable[c] && (numerology[c] != NUM_OFF);
      clear[c] = carrier_clear[c] || realign_clear || !active[c];
    end
  end

  // METRIC STAGE 1
  // The magnitudes use the one's complement, which reads one low for negative parts.
  logic [1:0]        in_slot;
  logic              in_take;
  logic [14:0]       abs_re;
  logic [14:0]       abs_im;
  logic              re_larger;
  logic              shape_re;
  logic              shape_im;

  assign in_slot = in_index[1:0];
  assign in_take = in_valid && (int'(in_slot) < CARRIERS) && !clear[in_slot];
  assign abs_re = in_p_re[15] ? ~in_p_re[14:0] : in_p_re[14:0];
  assign abs_im = in_p_im[15] ? ~in_p_im[14:0] : in_p_im[14:0];
  assign re_larger = abs_re >= abs_im;
  assign shape_re = {1'b0, abs_im[14:1]} >= {3'b000, abs_re[14:3]};
  assign shape_im = {1'b0, abs_re[14:1]} >= {3'b000, abs_im[14:3]};

  logic              s1_valid;
  logic [IDX_W-1:0]  s1_index;
  logic              s1_full;
  logic              s1_quiet;
  logic [14:0]       s1_max;
  logic [13:0]       s1_half_min;
  logic              s1_blend;
  logic [15:0]       s1_energy;
  logic [6:0]        s1_deficit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_take;
    end
    s1_index <= in_index;
    s1_full <= in_full;
    s1_quiet <= in_quiet;
    s1_max <= re_larger ? abs_re : abs_im;
    s1_half_min <= re_larger ? abs_im[14:1] : abs_re[14:1];
    s1_blend <= re_larger ? shape_re : shape_im;
    s1_energy <= in_e;
    s1_deficit <= in_deficit;
  end

  // METRIC STAGE 2
  // The magnitude is max - max/8 + min/2 when min/2 >= max/8, else max.
  logic [1:0]                 s1_slot;
  logic                       s2_valid;
  logic [IDX_W-1:0]           s2_index;
  logic                       s2_full;
  logic                       s2_quiet;
  logic                       s2_blend;
  logic [15:0]                s2_energy;
  logic [6:0]                 s2_deficit;
  logic signed [METRIC_W-1:0] s2_body;
  logic signed [METRIC_W-1:0] s2_side;
  logic signed [METRIC_W-1:0] s2_plain;

  assign s1_slot = s1_index[1:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !clear[s1_slot];
    end
    s2_index <= s1_index;
    s2_full <= s1_full;
    s2_quiet <= s1_quiet;
    s2_blend <= s1_blend;
    s2_energy <= s1_energy;
    s2_deficit <= s1_deficit;
    s2_body <= METRIC_W'({s1_max, 1'b0}) - METRIC_W'({s1_max[14:3], 1'b0});
    s2_side <= METRIC_W'({s1_half_min, 1'b0}) - METRIC_W'(s1_energy);
    s2_plain <= METRIC_W'({s1_max, 1'b0}) - METRIC_W'(s1_energy);
  end

  // METRIC STAGE 3
  // The metric is 2|P| - E, zero for an exact copy and negative otherwise. A quiet sample gets
  // the lowest value, which fails the threshold and is never a maximum.
  logic [1:0]                 s2_slot;
  logic                       s3_valid;
  logic [IDX_W-1:0]           s3_index;
  logic                       s3_full;
  logic                       s3_quiet;
  logic [15:0]                s3_energy;
  logic [6:0]                 s3_deficit;
  logic signed [METRIC_W-1:0] s3_metric;

  assign s2_slot = s2_index[1:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !clear[s2_slot];
    end
    s3_index <= s2_index;
    s3_full <= s2_full;
    s3_quiet <= s2_quiet;
    s3_energy <= s2_energy;
    s3_deficit <= s2_deficit;
    if (s2_quiet) begin
      s3_metric <= METRIC_QUIET;
    end else begin
      s3_metric <= s2_blend ? s2_body + s2_side : s2_plain;
    end
  end

  // STATE READ AND COMPARE
  // |P| >= (3/4)(E/2) is 8|P| >= 3E, which is 4(2|P| - E) + E >= 0.
  logic [1:0]          s3_slot;
  logic                       read_run;
  logic                       read_known;
  logic [POS_W-1:0]           read_position;
  logic [4:0]                 read_symbol;
  logic signed [METRIC_W-1:0] read_peak;
  logic [COUNT_W-1:0]         read_plateau;
  logic [COUNT_W-1:0]         read_place;
  logic [3:0]                 read_back;
  logic                       read_long;
  logic [1:0]                 read_code;
  logic [METRIC_W+2:0]        strength;
  logic [15:0]                energy_part;
  logic signed [METRIC_W:0]   near_sum;
  logic signed [METRIC_W:0]   copy_sum;
  logic signed [METRIC_W+3:0] metric_x8;
  logic signed [METRIC_W+3:0] metric_x9;
  logic signed [METRIC_W+3:0] peak_x8;
  logic signed [METRIC_W+3:0] peak_x9;

  assign s3_slot = s3_index[1:0];
  assign read_run = state[s3_slot].run;
  assign read_known = state[s3_slot].known;
  assign read_position = state[s3_slot].position;
  assign read_symbol = state[s3_slot].symbol;
  assign read_peak = state[s3_slot].peak;
  assign read_plateau = state[s3_slot].plateau;
  assign read_place = state[s3_slot].place;
  assign read_code = numerology[s3_slot];
  assign read_long = read_known && (read_symbol == 5'd0);
  assign strength = {s3_metric[METRIC_W-1], s3_metric, 2'b00} + {5'b00000, s3_energy};

  always_comb begin
    case (read_code)
      NUM_15K: energy_part = {4'b0000, s3_energy[15:4]};
      NUM_30K: energy_part = {3'b000, s3_energy[15:3]};
      default: energy_part = {2'b00, s3_energy[15:2]};
    endcase
  end

  assign near_sum = (METRIC_W+1)'(s3_metric) + signed'((METRIC_W+1)'(energy_part));

  // The newest term is a copy when 8 times its deficit stays within the window's deficit -V,
  // which for a clean signal means an exact copy.
  assign copy_sum = (METRIC_W+1)'(s3_metric) + signed'((METRIC_W+1)'({s3_deficit, 3'b000}));

  // Another sample is close to the maximum V when 8 (V - V2) <= -V, that is 8 V2 >= 9 V: it
  // differs from the maximum by no more than one term that passes the own-term test.
  assign metric_x8 = {{1{s3_metric[METRIC_W-1]}}, s3_metric, 3'b000};
  assign metric_x9 = metric_x8 + (METRIC_W+4)'(s3_metric);
  assign peak_x8 = {{1{read_peak[METRIC_W-1]}}, read_peak, 3'b000};
  assign peak_x9 = peak_x8 + (METRIC_W+4)'(read_peak);

  // A short plateau at the maximum takes its first sample as the lock peak, a long one (long
  // prefix) its last.
  assign read_back = (!state[s3_slot].lock && read_plateau < COUNT_W'(PLATEAU_LONG)) ? read_plateau[3:0] : 4'd0;

  logic                       r_valid;
  logic [1:0]                 r_slot;
  logic [IDX_W-1:0]           r_index;
  logic [IDX_W-1:0]           r_resume_index;
  logic [POS_W-1:0]           r_resume_position;
  logic [IDX_W-1:0]           r_start_index;
  logic                       r_full;
  logic signed [METRIC_W-1:0] r_metric;
  logic                       r_strong;
  logic                       r_greater;
  logic                       r_equal;
  logic                       r_wrap;
  logic                       r_long_end;
  logic [POS_W-1:0]           r_position;
  logic                       r_at_search;
  logic                       r_at_decide;
  logic                       r_probe_step;
  logic                       r_at_verdict;
  logic                       r_near;
  logic                       r_copy;
  logic                       r_peak_close;
  logic                       r_close;
  logic                       r_remark_ready;
  logic                       r_lock_place;
  logic                       r_lock_plateau;
  logic [4:0]                 r_symbol;
  logic                       r_long;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= s3_valid && !clear[s3_slot];
    end
    r_slot <= s3_slot;
    r_index <= s3_index;
    r_resume_index <= s3_index - RESUME_WORDS - {10'd0, read_back, 2'b00};
    r_resume_position <= POS_RESUME + POS_W'(read_back);
    r_start_index <= s3_index + ~{1'b0, read_position, 2'b11};
    r_full <= s3_full;
    r_metric <= s3_metric;
    r_strong <= !strength[METRIC_W+2];
    r_greater <= s3_metric > read_peak;
    r_equal <= (s3_metric == read_peak) && !s3_quiet;
    r_wrap <= read_run && (read_position == symbol_last(read_code, read_long));
    r_long_end <= read_long;
    r_position <= read_position + 13'd1;
    r_at_search <= read_position == search_before(read_code, read_long);
    r_at_decide <= read_position == POS_DECIDE;
    r_probe_step <= (read_position >= POS_PROBE) && (read_position <= POS_PROBE_LAST);
    r_at_verdict <= read_position == POS_VERDICT;
    r_near <= near_sum >= (METRIC_W+1)'(read_peak);
    r_copy <= copy_sum <= 0;
    r_peak_close <= peak_x8 >= metric_x9;
    r_close <= (metric_x8 >= peak_x9) && !s3_quiet;
    r_remark_ready <= read_position >= POS_REMARK;
    r_lock_place <= read_place >= COUNT_W'(CONFIRM) + {2'b00, read_back};
    r_lock_plateau <= (read_plateau <= COUNT_W'(1))
                      || ((read_plateau >= COUNT_W'(PLATEAU_LONG)) && (read_plateau <= COUNT_W'(PLATEAU_MAX)));
    if (read_symbol == num_symbols(read_code) - 5'd1) begin
      r_symbol <= 5'd0;
      r_long <= read_known;
    end else begin
      r_symbol <= read_symbol + 5'd1;
      r_long <= 1'b0;
    end
  end

  // STATE UPDATE
  track_state_t     current;
  track_state_t     update;
  logic             write;
  logic             search_start;
  logic             search_step;
  logic             confirm;
  logic             peak_good;
  logic             long_good;
  logic             pass;
  logic             long_seen;
  logic             lost;
  logic             lock_gain;
  logic             long_gain;
  logic             long_probe;
  logic             verdict_valid;
  logic             verdict_ok;
  logic             kill_valid;
  logic             remark_valid;
  logic             found_now;
  logic [COUNT_W:0] plateau_sum;
  logic signed [2:0] error;
  logic             event_valid;
  logic [1:0]       event_kind;
  logic [IDX_W-1:0] event_index;
  logic             event_long;
  logic             event_lock;

  assign current = state[r_slot];
  assign write = r_valid && !clear[r_slot];

  always_comb begin
    update = current;
    update.kill = 1'b0;
    update.remark = 1'b0;
    plateau_sum = '0;
    pass = 1'b0;
    long_seen = 1'b0;
    lost = 1'b0;
    lock_gain = 1'b0;
    long_gain = 1'b0;
    long_probe = 1'b0;
    verdict_valid = 1'b0;
    verdict_ok = 1'b0;
    found_now = 1'b0;
    error = '0;

    // symbol counter
    if (current.run) begin
      update.position = r_wrap ? '0 : r_position;
      if (r_wrap) begin
        update.decided = 1'b0;
        if (current.known) begin
          update.symbol = r_symbol;
        end
        update.current_index = r_index;
        update.owed_current = current.lock;
        update.marks = current.marks + 16'd1;
      end
    end

    // peak search
    if (current.lock) begin
      search_start = r_at_search && !r_wrap && !current.long_wait;
      search_step = search_start || current.search;
    end else begin
      search_start = !current.search;
      search_step = r_full;
    end

    if (search_step) begin
      update.search = 1'b1;
      if (search_start) begin
        update.peak = r_metric;
        update.age = '0;
        update.plateau = '0;
        update.count = '0;
        update.place = '0;
        update.passed = r_strong;
        update.aligned = 1'b0;
        update.alone = 1'b0;
        update.copy = 1'b0;
        update.close = 1'b0;
        if (current.lock) begin
          update.judging = 1'b1;
          update.found = 1'b0;
        end
      end else begin
        if (current.count != COUNT_MAX) begin
          update.count = current.count + 1'b1;
        end
        if (current.count == PLACE_BEFORE) begin
          update.aligned = r_greater || r_equal;
          update.alone = r_greater || (r_equal && r_long_end);
          update.copy = r_copy;
          update.probe = r_strong;
        end else if (r_greater || r_equal) begin
          update.aligned = update.aligned && !r_greater;
          update.alone = 1'b0;
        end
        if (r_greater) begin
          update.peak = r_metric;
          update.age = '0;
          update.plateau = '0;
          update.place = update.count;
          update.passed = r_strong;
          update.close = r_peak_close;
        end else if (r_equal) begin
          update.age = '0;
          plateau_sum = {1'b0, current.plateau} + {3'b000, current.age} + 7'd1;
          update.plateau = plateau_sum[COUNT_W] ? COUNT_MAX : plateau_sum[COUNT_W-1:0];
          update.place = update.count;
          update.passed = r_strong;
        end else begin
          update.age = current.age + 1'b1;
          update.close = current.close || r_close;
        end
      end
    end else if (!current.lock) begin
      update.search = 1'b0;
    end

    confirm = search_step && (update.age == 4'(CONFIRM));
    peak_good = update.passed && (update.place >= PLACE_LOW) && (update.place <= PLACE_HIGH);
    long_good = update.passed && (update.place >= LONG_LOW) && (update.place <= LONG_HIGH);

    // long prefix probe
    if (r_probe_step) begin
      update.probe = current.probe && r_near;
    end

    // acquisition
    // The body end as taken must lie at least CONFIRM samples after the search start, which
    // rejects a search that began on a falling edge. A plateau of 2 to 15 is a long prefix whose
    // start the restart or the settling quantizer threshold cut off, and one longer than a long
    // prefix gives is no prefix, so neither locks.
    if (!current.lock) begin
      if (confirm) begin
        update.search = 1'b0;
        if (update.passed && r_lock_place && r_lock_plateau) begin
          lock_gain = 1'b1;
        end
      end

    // tracking
    end else begin
      if (confirm) begin
        update.search = 1'b0;
        update.found = 1'b1;
      end

      if (current.long_wait) begin
        if (confirm && long_good) begin
          long_gain = 1'b1;
        end else if (confirm || (update.count == COUNT_MAX)) begin
          update.long_wait = 1'b0;
          update.search = 1'b0;
          lost = 1'b1;
        end

      end else if (r_at_decide && !r_wrap && !current.decided) begin
        // The judged mark waits in the current slot for the probe when its peak passes here.
        update.decided = 1'b1;
        update.judge_index = current.current_index;
        update.owed_judge = current.owed_current;
        update.current_index = current.judge_index;
        update.owed_current = 1'b0;
        update.tied = 1'b0;
        if (current.judging) begin
          found_now = update.found;
          update.judging = 1'b0;
          update.found = 1'b0;

          // Only a sole maximum at the predicted body end passes, or for a predicted long prefix
          // the last sample of its plateau, and only if that sample's own term is a copy. After a
          // step to an earlier sample the old prediction can still be the sole maximum, since it
          // differs from the real body end only in terms of other data, one of which is its own.
          // The mark of a lock on a tied or close peak never passes, because one later peak that
          // agrees does not show which of the samples at or close to the maximum was the body end,
          // and nor does the mark sent again after such a peak corrected an untrusted count.
          if (found_now && update.passed && (update.aligned || peak_good)) begin
            pass = update.alone && update.copy && !current.tied;
            update.misses = '0;
            if (update.alone) begin
              update.votes = '0;
              update.fresh = 1'b0;
            end else if (!update.aligned) begin
              error = 3'(signed'({1'b0, update.place} - {1'b0, COUNT_W'(LEAD)}));
              if ((current.votes != 2'd0) && (current.vote_late == !error[2])) begin
                update.votes = current.votes + 2'd1;
              end else begin
                update.votes = 2'd1;
                update.vote_late = !error[2];
              end

              // Correct only after VOTES agreeing symbols, because data that repeats across a
              // symbol edge moves a single peak by a sample. The first peak after a lock is
              // trusted at once, because the lock peak is often moved by the threshold settling
              // after a restart.
              // The mark of this symbol left under the old count, so it gets a bad verdict and
              // is sent again from the corrected count.
              // A peak with another sample close to it places the count no better than a tie, so
              // the count stays untrusted after it. Where such a peak corrects an untrusted count
              // at once, it is all that places the count, as on a lock, so the mark sent again
              // never passes.
              if (current.fresh || (update.votes == 2'(VOTES))) begin
                update.votes = '0;
                update.fresh = (update.plateau != '0) || update.close;
                update.tied = current.fresh && ((update.plateau != '0) || update.close);
                update.position = r_position - POS_W'(signed'(error));
                update.kill = current.owed_current;
                update.remark = current.owed_current;
              end
            end
          end else if (!current.known && update.search && update.passed && (update.place > PLACE_HIGH)) begin
            update.long_wait = 1'b1;
            update.kill = 1'b1;
          end else begin
            lost = 1'b1;
          end
        end
        if (pass) begin
          update.owed_current = current.owed_judge;
        end else begin
          verdict_valid = current.owed_judge;
        end
      end

      // A probe that passes throughout shows a long prefix also where noise ended the search
      // at the predicted body end.
      if (r_at_verdict) begin
        long_seen = current.probe && r_near;
        update.owed_current = 1'b0;
        verdict_valid = current.owed_current;
        verdict_ok = !long_seen;
        long_probe = long_seen && !current.known && !current.long_wait;
      end
    end

    // missed peaks
    if (lost) begin
      update.votes = '0;
      if (current.misses == 3'(MISS_LIMIT - 1)) begin
        update.lock = 1'b0;
        update.known = 1'b0;
        update.search = 1'b0;
        update.judging = 1'b0;
        update.found = 1'b0;
        update.long_wait = 1'b0;
        update.misses = '0;
        update.kill = 1'b1;
      end else begin
        update.misses = current.misses + 3'd1;
      end
    end

    // lock and long prefix found
    // Both resume the counter in the symbol that follows the peak, CONFIRM - 1 samples in, or
    // later after a tie. The mark goes straight to the judge slot, since a resume past
    // POS_DECIDE would skip the decision that moves it there.
    if (lock_gain || long_gain) begin
      update.run = 1'b1;
      update.lock = 1'b1;
      update.known = long_gain || (update.plateau >= COUNT_W'(PLATEAU_LONG));
      update.symbol = update.known ? 5'd1 : 5'd0;
      update.position = r_resume_position;
      update.decided = 1'b1;
      update.search = 1'b0;
      update.judging = 1'b0;
      update.found = 1'b0;
      update.long_wait = 1'b0;
      update.misses = '0;
      update.votes = '0;
      update.fresh = !long_gain || (update.plateau != COUNT_W'(LONG_EXTRA));
      update.probe = 1'b1;
      update.judge_index = r_resume_index;
      update.owed_judge = 1'b1;
      update.owed_current = 1'b0;
      update.tied = !update.known && ((update.plateau != '0) || update.close);
      update.marks = current.marks + 16'd1;
    end

    // long prefix from the probe
    // Its body end is taken LONG_EXTRA samples after the predicted one, so this sample is in
    // symbol 1. The mark sent 32 samples early gets a bad verdict, and the mark of symbol 1
    // follows from the new count at position CONFIRM - 1, as far back as a mark on lock.
    if (long_probe) begin
      update.known = 1'b1;
      update.symbol = 5'd1;
      update.position = POS_LONG_FOUND;
      update.decided = 1'b1;
      update.search = 1'b0;
      update.judging = 1'b0;
      update.found = 1'b0;
      update.misses = '0;
      update.votes = '0;
      update.fresh = 1'b1;
      update.tied = 1'b0;
      update.kill = current.owed_judge;
      update.remark = 1'b1;
    end

    // pending kill and mark
    kill_valid = current.kill && current.owed_judge;
    remark_valid = current.remark && !current.kill && current.lock && !lock_gain && !long_gain && !r_wrap && r_remark_ready;
    if (current.remark && !remark_valid && update.lock && !lock_gain && !long_gain && !r_wrap) begin
      update.remark = 1'b1;
    end
    if (kill_valid) begin
      update.owed_judge = 1'b0;
    end
    if (remark_valid) begin
      update.judge_index = r_start_index;
      update.owed_judge = 1'b1;
      update.marks = current.marks + 16'd1;
    end
  end

  // EVENT SELECT
  always_comb begin
    event_valid = write;
    event_kind = SYM_MARK;
    event_index = r_index;
    event_long = 1'b0;
    event_lock = update.lock;
    if (kill_valid) begin
      event_kind = SYM_BAD;
      event_index = current.judge_index;
    end else if (lock_gain || long_gain) begin
      event_index = r_resume_index;
    end else if (remark_valid) begin
      event_index = r_start_index;
      event_lock = current.lock;
    end else if (current.run && r_wrap) begin
      event_long = r_long && current.known;
      event_lock = current.lock;
    end else if (verdict_valid) begin
      event_kind = verdict_ok ? SYM_OK : SYM_BAD;
      event_index = r_at_verdict ? current.current_index : current.judge_index;
    end else begin
      event_valid = 1'b0;
    end
  end

  // STATE BANKS
  // Each carrier's bank is clocked only when one of its samples, a clear or the reset is present.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    always_comb begin
      state_enable[c] = core_rst || clear[c] || (write && (int'(r_slot) == c));
      state_next[c] = update;
      if (core_rst) begin
        state_next[c] = '0;
      end else if (clear[c]) begin
        state_next[c] = '0;
        state_next[c].judge_index = state[c].judge_index;
        state_next[c].current_index = state[c].current_index;
        state_next[c].marks = state[c].marks;
      end
    end

    bfsync_clock_gate u_state_gate (
      .clk     (core_clk),
      .enable  (state_enable[c]),
      .scan_en (scan_en),
      .gclk    (state_clock[c])
    );

    track_state_t bank;

    always_ff @(posedge state_clock[c]) begin
      bank <= state_next[c];
    end

    assign state[c] = bank;

    assign status_lock[c] = state[c].lock;
    assign status_known[c] = state[c].known;
    assign status_symbol[c] = state[c].symbol;
    assign status_marks[c] = state[c].marks;
  end

  // VERDICTS ON CLEAR
  // A clear ends the carrier's open verdicts as bad, so that no window waits for them.
  logic [CARRIERS-1:0] flush_judge;
  logic [CARRIERS-1:0] flush_current;
  logic                flush_valid;
  logic [1:0]          flush_slot;
  logic                flush_from_judge;

  always_comb begin
    flush_valid = 1'b0;
    flush_slot = '0;
    flush_from_judge = 1'b0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (flush_judge[c] || flush_current[c]) begin
        flush_valid = 1'b1;
        flush_slot = 2'(c);
        flush_from_judge = flush_judge[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (core_rst || realign_clear) begin
        flush_judge[c] <= 1'b0;
        flush_current[c] <= 1'b0;
      end else begin
        if (clear[c] && state[c].owed_judge) begin
          flush_judge[c] <= 1'b1;
        end
        if (clear[c] && state[c].owed_current) begin
          flush_current[c] <= 1'b1;
        end
        if (!write && flush_valid && (int'(flush_slot) == c)) begin
          if (flush_from_judge) begin
            flush_judge[c] <= 1'b0;
          end else begin
            flush_current[c] <= 1'b0;
          end
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The fields load with every sample in the last stage, so that their enable does not wait
  // for the event decision. Verdicts from a clear go out in cycles without such a sample.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sym_valid <= 1'b0;
      sym_kind <= SYM_MARK;
      sym_index <= '0;
      sym_long <= 1'b0;
      sym_lock <= 1'b0;
      sym_numerology <= '0;
      sym_offset <= '0;
    end else begin
      sym_valid <= event_valid || (flush_valid && !write);
      if (write) begin
        sym_kind <= event_kind;
        sym_index <= event_index;
        sym_long <= event_long;
        sym_lock <= event_lock;
        sym_numerology <= numerology[r_slot];
        sym_offset <= offset[r_slot];
      end else if (flush_valid) begin
        sym_kind <= SYM_BAD;
        sym_index <= flush_from_judge ? state[flush_slot].judge_index : state[flush_slot].current_index;
        sym_long <= 1'b0;
        sym_lock <= 1'b0;
        sym_numerology <= numerology[flush_slot];
        sym_offset <= offset[flush_slot];
      end
    end
  end

endmodule
