// FFT scheduler: window placement, prefix stripping, carrier arbitration and credits.
module sched
  import bfsync_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic                          scan_en,
  input  logic                          realign,
  // marks from the lanes
  input  logic [LANES-1:0]              sym_valid,
  input  logic [LANES-1:0][1:0]         sym_kind,
  input  logic [LANES-1:0][IDX_W-1:0]   sym_index,
  input  logic [LANES-1:0]              sym_long,
  input  logic [LANES-1:0]              sym_lock,
  input  logic [LANES-1:0]              sym_known,
  input  logic [LANES-1:0][1:0]         sym_numerology,
  input  logic [LANES-1:0][OFFSET_W-1:0] sym_offset,
  // window buffer
  input  logic [LANES-1:0][PAIR_W-1:0]  committed,
  input  logic [2*LANES-1:0]            wr_urgent,
  output logic                          rd_valid,
  output logic [1:0]                    rd_lane,
  output logic [1:0]                    rd_slot,
  output logic [PAIR_W-1:0]             rd_pair,
  input  logic [63:0]                   rd_data,
  // FFT port
  input  logic                          fft_credit,
  output logic [63:0]                   fft_data,
  output logic [3:0]                    fft_carrier,
  output logic                          fft_sow,
  output logic                          fft_eow,
  output logic                          fft_abort,
  output logic                          fft_valid,
  // status
  output logic [LANES*SLOTS-1:0]        status_overrun,
  input  logic [LANES*SLOTS-1:0]        overrun_clear,
  output logic [15:0]                   status_skips,
  output logic [CREDIT_W-1:0]           status_credits
);

  localparam int CONTEXTS = LANES * SLOTS;
  localparam int REACH_W = 11;
  localparam logic [REACH_W-1:0] LOST_DISTANCE = REACH_W'(508);   // 512 pairs less a margin of 4
  localparam logic [5:0] GUARD_CYCLES = 6'd63;
  localparam logic [SLOTS-1:0] SLOT_PRESENT = SLOTS'((1 << CARRIERS) - 1);

  typedef struct packed {
    logic       send;
    logic       window_abort;
    logic       read;
    logic       odd;
    logic       first;
    logic       last;
    logic [3:0] carrier;
  } transfer_t;

  function automatic logic [CONTEXTS-1:0] lower_any(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest(input logic [CONTEXTS-1:0] bits);
    return bits & ~lower_any(bits);
  endfunction

  function automatic logic [PAIR_W-1:0] increment(input logic [PAIR_W-1:0] value);
    logic [PAIR_W-1:0] carry;
    carry[0] = 1'b1;
    for (int bit_index = 1; bit_index < PAIR_W; bit_index++) begin
      carry[bit_index] = &(value | ~(PAIR_W'((1 << bit_index) - 1)));
    end
    return value ^ carry;
  endfunction

  // INPUT REGISTERS
  logic                           realign_q;
  logic                           credit_q;
  logic [LANES-1:0]               event_valid;
  logic [LANES-1:0][1:0]          event_kind;
  logic [LANES-1:0][IDX_W-1:0]    event_index;
  logic [LANES-1:0]               event_long;
  logic [LANES-1:0]               event_lock;
  logic [LANES-1:0]               event_known;
  logic [LANES-1:0][1:0]          event_numerology;
  logic [LANES-1:0][OFFSET_W-1:0] event_offset;
  logic [LANES-1:0][PAIR_W-1:0]   committed_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      realign_q <= 1'b0;
      credit_q <= 1'b0;
      event_valid <= '0;
    end else begin
      realign_q <= realign;
      credit_q <= fft_credit;
      event_valid <= sym_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    event_kind <= sym_kind;
    event_index <= sym_index;
    event_long <= sym_long;
    event_lock <= sym_lock;
    event_known <= sym_known;
    event_numerology <= sym_numerology;
    event_offset <= sym_offset;
    committed_q <= committed;
  end

  // EVENT GUARD
  // Tracker events still in flight when a realignment starts carry indices of the old data
  // phase, so every event is dropped for 63 cycles after the realignment or a reset.
  logic [5:0] guard_count;
  logic       guard;

  assign guard = guard_count != '0;

  always_ff @(posedge core_clk) begin
    if (core_rst || realign_q) begin
      guard_count <= GUARD_CYCLES;
    end else if (guard) begin
      guard_count <= guard_count - 6'd1;
    end
  end

  // CARRIER STATE VIEWS
  logic [CONTEXTS-1:0]              window_open;
  logic [CONTEXTS-1:0]              window_started;
  logic [CONTEXTS-1:0]              window_odd;
  logic [CONTEXTS-1:0]              window_primed;
  logic [CONTEXTS-1:0]              abort_pending;
  logic [CONTEXTS-1:0]              window_at_last;
  logic [PAIR_W-1:0]                window_next [CONTEXTS];
  logic [SMP_W-1:0]                 window_tag [CONTEXTS];
  logic [CONTEXTS-1:0]              queued_valid;
  logic [SMP_W-1:0]                 queued_tag [CONTEXTS];
  logic [SMP_W-1:0]                 tail_sample [CONTEXTS];
  logic [CONTEXTS-1:0]              tail_live;
  logic [31:0]                      held_sample [CONTEXTS];
  logic [CONTEXTS-1:0]              event_busy;
  logic [CONTEXTS-1:0]              issue_abort;
  logic [CONTEXTS-1:0]              issue_read;
  logic [CONTEXTS-1:0]              urgent_hit;
  logic [CONTEXTS-1:0]              staged_q;          // read or abort in transfer_read
  logic                             replay_q;

  // EVENT PIPELINE
  logic [LANES-1:0]               stage1_valid;
  logic [LANES-1:0][1:0]          stage1_kind;
  logic [LANES-1:0][1:0]          stage1_slot;
  logic [LANES-1:0]               stage1_usable;
  logic [LANES-1:0]               stage1_known;
  logic [LANES-1:0][SMP_W-1:0]    stage1_tag;
  logic [LANES-1:0][8:0]          stage1_lead;
  logic [LANES-1:0][12:0]         stage1_reach;
  logic [LANES-1:0][SMP_W-1:0]    stage1_start;
  logic [LANES-1:0][PAIR_W-1:0]   stage1_last;
  logic [LANES-1:0][SMP_W-1:0]    stage1_tail;
  logic [LANES-1:0]               stage1_tail_valid;
  logic [LANES-1:0]               stage1_load;
  logic [LANES-1:0]               stage2_valid;
  logic [LANES-1:0][1:0]          stage2_kind;
  logic [LANES-1:0][1:0]          stage2_slot;
  logic [LANES-1:0]               stage2_accept;
  logic [LANES-1:0]               stage2_skip;
  logic [LANES-1:0]               stage2_match_window;
  logic [LANES-1:0]               stage2_match_queued;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_event
    logic [8:0]       prefix;
    logic [12:0]      span;
    logic [SMP_W-1:0] mark_sample;
    logic [3:0]       arriving;
    logic [3:0]       current;
    logic [SMP_W-1:0] room;
    logic             overlap;
    logic             usable;

    // window placement, start = mark + prefix - offset and last = start + N - 1
    assign mark_sample = event_index[lane][IDX_W-1:2];
    assign prefix = event_long[lane] ? num_l_long(event_numerology[lane]) : num_l(event_numerology[lane]);
    assign span = num_n(event_numerology[lane]) - 13'd1 + 13'(prefix);
    assign usable = event_kind[lane] == SYM_MARK && event_lock[lane] && event_numerology[lane] != NUM_OFF
                    && SLOT_PRESENT[event_index[lane][1:0]];

    assign arriving = {2'(lane), event_index[lane][1:0]};

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        stage1_valid[lane] <= 1'b0;
      end else begin
        stage1_valid[lane] <= event_valid[lane];
      end
    end

    always_ff @(posedge core_clk) begin
      stage1_kind[lane] <= event_kind[lane];
      stage1_slot[lane] <= event_index[lane][1:0];
      stage1_usable[lane] <= usable;
      stage1_known[lane] <= event_known[lane];
      stage1_tag[lane] <= mark_sample;
      stage1_lead[lane] <= prefix - 9'(event_offset[lane]);
      stage1_reach[lane] <= span - 13'(event_offset[lane]);
      stage1_tail[lane] <= tail_sample[arriving];
      stage1_tail_valid[lane] <= tail_live[arriving];
    end

    // overlap, verdict match and descriptor load
    assign current = {2'(lane), stage1_slot[lane]};
    assign stage1_start[lane] = stage1_tag[lane] + SMP_W'(stage1_lead[lane]);
    assign stage1_last[lane] = PAIR_W'((stage1_tag[lane] + SMP_W'(stage1_reach[lane])) >> 1);
    assign room = stage1_tail[lane] - stage1_tag[lane] - SMP_W'(stage1_lead[lane]);
    assign overlap = stage1_tail_valid[lane] && !room[SMP_W-1];
    assign stage1_load[lane] = stage1_valid[lane] && stage1_usable[lane] && !queued_valid[current]
                               && !(stage2_valid[lane] && stage2_kind[lane] == SYM_MARK
                                    && stage2_slot[lane] == stage1_slot[lane]);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        stage2_valid[lane] <= 1'b0;
      end else begin
        stage2_valid[lane] <= stage1_valid[lane];
      end
    end

    always_ff @(posedge core_clk) begin
      stage2_kind[lane] <= stage1_kind[lane];
      stage2_slot[lane] <= stage1_slot[lane];
      stage2_accept[lane] <= stage1_load[lane] && !overlap;
      stage2_skip[lane] <= stage1_usable[lane] && !(stage1_load[lane] && !overlap);
      stage2_match_window[lane] <= window_open[current] && stage1_tag[lane] == window_tag[current];
      stage2_match_queued[lane] <= queued_valid[current] && stage1_tag[lane] == queued_tag[current];
    end
  end

  // ARBITRATION
  logic [CONTEXTS-1:0]   request;
  logic [CONTEXTS-1:0]   request_prime;
  logic [CONTEXTS-1:0]   request_next;
  logic [CONTEXTS-1:0]   request_prime_next;
  logic [CONTEXTS-1:0]   eligible;
  logic [CONTEXTS-1:0]   ahead;
  logic [CONTEXTS-1:0]   grant;
  logic [CONTEXTS-1:0]   grant_q;
  logic [CONTEXTS-1:0]   rotate_mask;
  logic                  grant_any;
  logic                  grant_any_q;
  logic                  credit_ok;
  logic                  credits_two;
  logic                  credits_one;
  logic [CREDIT_W-1:0]   credits;

  // A grant of the previous cycle has not yet taken its credit, so one credit is kept back for it.
  // Nothing is picked during a replay, so that the next read of a carrier never overtakes the
  // replayed one at the holding register.
  assign credit_ok = credits_two || (credits_one && !grant_any_q);
  assign eligible = replay_q ? '0 : request & (request_prime | {CONTEXTS{credit_ok}});
  assign ahead = eligible & rotate_mask;
  assign grant = (ahead != '0) ? lowest(ahead) : lowest(eligible);
  assign grant_any = eligible != '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= '0;
      request_prime <= '0;
      grant_q <= '0;
      grant_any_q <= 1'b0;
      rotate_mask <= '0;
    end else begin
      request <= request_next;
      request_prime <= request_prime_next;
      grant_q <= grant;
      grant_any_q <= grant_any;
      if (grant_q != '0) begin
        rotate_mask <= lower_any(grant_q);
      end
    end
  end

  // PER CARRIER
  transfer_t   transfer_merge;
  logic        hold_write;

  assign hold_write = transfer_merge.read && transfer_merge.odd;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_carrier
    localparam int LANE = c / SLOTS;
    localparam int SLOT = c % SLOTS;
    localparam bit PRESENT = SLOT < CARRIERS;

    logic              present_event;
    logic              mark_seen;
    logic              ok_seen;
    logic              bad_seen;
    logic              create;
    logic              load;
    logic              drop_queued;
    logic              set_queued_ok;
    logic              set_window_ok;
    logic              kill;
    logic              kill_lost;
    logic              promote;
    logic              busy;
    logic              blocked;
    logic              issue_prime;
    logic              issue_pair;
    logic              finish;
    logic              hold_last;
    logic              want_read;
    logic [REACH_W-1:0] distance;

    logic              open_q;
    logic              primed_q;
    logic              started_q;
    logic              ok_q;
    logic              ready_q;
    logic              lost_q;
    logic              issued_q;
    logic              promoted_q;
    logic              abort_q;
    logic              overrun_q;
    logic [PAIR_W-1:0] next_q;
    logic [PAIR_W-1:0] last_q;
    logic              odd_q;
    logic              known_q;
    logic [SMP_W-1:0]  tag_q;

    logic              queued_q;
    logic              queued_ok_q;
    logic [PAIR_W-1:0] queued_first_q;
    logic [PAIR_W-1:0] queued_last_q;
    logic              queued_odd_q;
    logic              queued_known_q;
    logic [SMP_W-1:0]  queued_tag_q;

    logic              window_clock;
    logic              queued_clock;

    // events of this carrier
    assign present_event = PRESENT && stage2_valid[LANE] && stage2_slot[LANE] == 2'(SLOT) && !guard && !realign_q;
    assign mark_seen = present_event && stage2_kind[LANE] == SYM_MARK;
    assign ok_seen = present_event && stage2_kind[LANE] == SYM_OK;
    assign bad_seen = present_event && stage2_kind[LANE] == SYM_BAD;
    assign create = mark_seen && stage2_accept[LANE];
    assign load = PRESENT && stage1_load[LANE] && stage1_slot[LANE] == 2'(SLOT);
    assign event_busy[c] = (event_valid[LANE] && event_index[LANE][1:0] == 2'(SLOT))
                           || (stage1_valid[LANE] && stage1_slot[LANE] == 2'(SLOT))
                           || (stage2_valid[LANE] && stage2_slot[LANE] == 2'(SLOT));

    // verdicts
    assign set_window_ok = ok_seen && stage2_match_window[LANE] && open_q;
    assign set_queued_ok = ok_seen && stage2_match_queued[LANE] && queued_q;
    assign drop_queued = queued_q && (realign_q || (bad_seen && stage2_match_queued[LANE] && !queued_known_q));

    // A window that waits for a verdict which never comes is ended by the lost check.
    assign kill_lost = open_q && lost_q && !promoted_q && !issued_q;
    assign kill = open_q && (realign_q || (bad_seen && stage2_match_window[LANE] && !known_q) || kill_lost);

    // promotion waits while a read of the old window may still be granted
    assign busy = (!abort_q && (request[c] || grant_q[c])) || event_busy[c];
    assign promote = PRESENT && queued_q && !open_q && !busy && !realign_q;

    // A read issued in the cycle of a kill still goes out, so the abort then follows it.
    assign blocked = wr_urgent[{2'(LANE), next_q[0]}];
    assign issue_abort[c] = grant_q[c] && abort_q && !replay_q;
    assign issue_read[c] = grant_q[c] && !abort_q && open_q && !replay_q;
    assign urgent_hit[c] = issue_read[c] && blocked;
    assign issue_prime = issue_read[c] && !primed_q;
    assign issue_pair = issue_read[c] && primed_q;
    assign finish = issue_pair && window_at_last[c];

    // The next unread pair of an open window stays within about 520 pairs of the write position,
    // because the lost check runs every cycle, so an 11-bit difference tells future, ready and lost
    // pairs apart. The flags are stale for one cycle after a read or a promotion.
    assign distance = REACH_W'(committed_q[LANE]) - REACH_W'(next_q);

    always_ff @(posedge core_clk) begin
      ready_q <= distance != '0 && distance < LOST_DISTANCE;
      lost_q <= distance >= LOST_DISTANCE && !distance[REACH_W-1];
    end

    // request for the next cycle
    assign hold_last = window_at_last[c] && !known_q && !ok_q;
    assign want_read = open_q && ready_q && !promoted_q && !issued_q && !hold_last;
    // A read or abort granted in cycle t is issued in t + 1 and is in transfer_read from t + 2 to
    // a last cycle L, which is t + 2 unless a replay holds it longer, and reaches the port in
    // L + 3. The carrier's request is held low while its transfer is granted, issued or in
    // transfer_read, so its next grant comes in L + 2 or later and reaches the port in L + 7 or
    // later. Priming reads, which send nothing, are spaced the same way.
    assign request_next[c] = PRESENT && (abort_q || want_read) && !grant[c] && !grant_q[c]
                             && !staged_q[c];
    assign request_prime_next[c] = !abort_q && !primed_q;

    // window control
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        open_q <= 1'b0;
        primed_q <= 1'b0;
        started_q <= 1'b0;
        ok_q <= 1'b0;
        promoted_q <= 1'b0;
        issued_q <= 1'b0;
        abort_q <= 1'b0;
        overrun_q <= 1'b0;
      end else begin
        promoted_q <= promote;
        issued_q <= issue_read[c];
        if (promote) begin
          open_q <= 1'b1;
          primed_q <= !queued_odd_q;
          started_q <= 1'b0;
          ok_q <= queued_ok_q;
        end else begin
          if (kill || finish) begin
            open_q <= 1'b0;
          end
          if (issue_prime) begin
            primed_q <= 1'b1;
          end
          if (issue_pair) begin
            started_q <= 1'b1;
          end
          if (set_window_ok) begin
            ok_q <= 1'b1;
          end
        end
        if (kill && (started_q || issue_pair) && !finish) begin
          abort_q <= 1'b1;
        end else if (issue_abort[c]) begin
          abort_q <= 1'b0;
        end
        if (kill_lost) begin
          overrun_q <= 1'b1;
        end else if (overrun_clear[c]) begin
          overrun_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (promote) begin
        next_q <= queued_first_q;
      end else if (issue_read[c]) begin
        next_q <= increment(next_q);
      end
    end

    bfsync_clock_gate u_window_gate (
      .clk     (core_clk),
      .enable  (promote),
      .scan_en (scan_en),
      .gclk    (window_clock)
    );

    always_ff @(posedge window_clock) begin
      last_q <= queued_last_q;
      odd_q <= queued_odd_q;
      known_q <= queued_known_q;
      tag_q <= queued_tag_q;
    end

    // next descriptor
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        queued_q <= 1'b0;
        queued_ok_q <= 1'b0;
      end else begin
        if (drop_queued || promote) begin
          queued_q <= 1'b0;
        end else if (create) begin
          queued_q <= 1'b1;
        end
        if (create) begin
          queued_ok_q <= 1'b0;
        end else if (set_queued_ok) begin
          queued_ok_q <= 1'b1;
        end
      end
    end

    // The descriptor fields are loaded one cycle ahead of the decision, while the slot is free.
    bfsync_clock_gate u_queued_gate (
      .clk     (core_clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (queued_clock)
    );

    always_ff @(posedge queued_clock) begin
      queued_first_q <= stage1_start[LANE][SMP_W-1:1];
      queued_odd_q <= stage1_start[LANE][0];
      queued_last_q <= stage1_last[LANE];
      queued_known_q <= stage1_known[LANE];
      queued_tag_q <= stage1_tag[LANE];
    end

    // odd start holding register
    if (PRESENT) begin : g_hold
      logic hold_clock;
      logic [31:0] hold_q;

      bfsync_clock_gate u_hold_gate (
        .clk     (core_clk),
        .enable  (hold_write && transfer_merge.carrier == 4'(c)),
        .scan_en (scan_en),
        .gclk    (hold_clock)
      );

      always_ff @(posedge hold_clock) begin
        hold_q <= rd_data[63:32];
      end

      assign held_sample[c] = hold_q;
    end else begin : g_no_hold
      assign held_sample[c] = '0;
    end

    // views
    assign window_open[c] = open_q;
    assign window_started[c] = started_q;
    assign window_odd[c] = odd_q;
    assign window_primed[c] = primed_q;
    assign abort_pending[c] = abort_q;
    assign window_at_last[c] = next_q == last_q;
    assign window_next[c] = next_q;
    // end of the latest window, as its last sample
    assign tail_sample[c] = queued_q ? {queued_last_q, ~queued_odd_q} : {last_q, ~odd_q};
    assign tail_live[c] = queued_q || open_q;
    assign window_tag[c] = tag_q;
    assign queued_valid[c] = queued_q;
    assign queued_tag[c] = queued_tag_q;
    assign status_overrun[c] = overrun_q;
  end

  // ISSUE
  logic              issue_transfer;
  logic [PAIR_W-1:0] issue_address;
  logic [3:0]        issue_carrier;
  transfer_t         issue;
  transfer_t         transfer_read;
  transfer_t         transfer_wait;

  assign issue_transfer = (grant_q & (abort_pending | (window_open & window_primed))) != '0 && !replay_q;

  always_comb begin
    issue_address = '0;
    issue_carrier = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant_q[c]) begin
        issue_address = issue_address | window_next[c];
        issue_carrier = issue_carrier | 4'(c);
      end
    end
  end

  assign issue.send = issue_transfer;
  assign issue.window_abort = issue_abort != '0;
  assign issue.read = issue_read != '0;
  assign issue.odd = (grant_q & window_odd) != '0;
  assign issue.first = (grant_q & ~window_started) != '0;
  assign issue.last = (grant_q & window_at_last) != '0;
  assign issue.carrier = issue_carrier;

  // REPLAY
  // A read whose macro is reserved for a write in the next cycle is held in the request flops and
  // presented one cycle later, and the issue stage stalls for that cycle. This keeps wr_urgent out
  // of the carrier state updates.
  logic issue_blocked;
  logic held_blocked;

  assign issue_blocked = urgent_hit != '0;
  assign held_blocked = wr_urgent[{rd_lane, rd_pair[0]}];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_valid <= 1'b0;
      replay_q <= 1'b0;
      rd_lane <= '0;
      rd_slot <= '0;
      rd_pair <= '0;
      staged_q <= '0;
      transfer_read <= '0;
      transfer_wait <= '0;
      transfer_merge <= '0;
    end else begin
      if (replay_q) begin
        rd_valid <= !held_blocked;
        replay_q <= held_blocked;
        transfer_wait <= '0;
      end else begin
        rd_valid <= issue.read && !issue_blocked;
        replay_q <= issue_blocked;
        rd_lane <= issue_carrier[3:2];
        rd_slot <= issue_carrier[1:0];
        rd_pair <= issue_address;
        staged_q <= issue_read | issue_abort;
        transfer_read <= issue;
        transfer_wait <= transfer_read;
      end
      transfer_merge <= transfer_wait;
    end
  end

  // CREDITS
  logic                credits_gain;
  logic                credits_loss;
  logic [CREDIT_W-1:0] credits_up;
  logic [CREDIT_W-1:0] credits_down;

  assign credits_gain = credit_q && !issue_transfer;
  assign credits_loss = issue_transfer && !credit_q;
  assign credits_up = credits + CREDIT_W'(1);
  assign credits_down = credits - CREDIT_W'(1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credits <= CREDIT_W'(CREDITS);
      credits_two <= 1'b1;
      credits_one <= 1'b0;
    end else begin
      if (credits_gain) begin
        credits <= credits_up;
      end else if (credits_loss) begin
        credits <= credits_down;
      end
      credits_two <= credits > CREDIT_W'(2) || (credits == CREDIT_W'(2) && !credits_loss)
                     || (credits == CREDIT_W'(1) && credits_gain);
      credits_one <= (credits == CREDIT_W'(2) && credits_loss) || (credits == CREDIT_W'(1) && !credits_gain && !credits_loss)
                     || (credits == CREDIT_W'(0) && credits_gain);
    end
  end

  // HOLDING MERGE AND PORT
  logic [31:0] held_select;
  logic [63:0] merged;
  logic        port_clock;

  always_ff @(posedge core_clk) begin
    held_select <= held_sample[transfer_wait.carrier];
  end

  assign merged = transfer_merge.odd ? {rd_data[31:0], held_select} : rd_data;

  bfsync_clock_gate u_port_gate (
    .clk     (core_clk),
    .enable  (transfer_merge.send || core_rst),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (core_rst || transfer_merge.window_abort) begin
      fft_data <= '0;
    end else begin
      fft_data <= merged;
    end
    if (core_rst) begin
      fft_carrier <= '0;
    end else begin
      fft_carrier <= transfer_merge.carrier;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fft_valid <= 1'b0;
      fft_sow <= 1'b0;
      fft_eow <= 1'b0;
      fft_abort <= 1'b0;
    end else begin
      fft_valid <= transfer_merge.send;
      fft_sow <= transfer_merge.send && !transfer_merge.window_abort && transfer_merge.first;
      fft_eow <= transfer_merge.send && (transfer_merge.window_abort || transfer_merge.last);
      fft_abort <= transfer_merge.send && transfer_merge.window_abort;
    end
  end

  // STATUS
  logic [2:0]  skips_seen;
  logic [2:0]  skips_seen_q;

  always_comb begin
    skips_seen = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      skips_seen = skips_seen + 3'(stage2_valid[lane] && stage2_skip[lane] && !guard && !realign_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skips_seen_q <= '0;
      status_skips <= '0;
    end else begin
      skips_seen_q <= skips_seen;
      status_skips <= status_skips + 16'(skips_seen_q);
    end
  end

  assign status_credits = credits;

endmodule
