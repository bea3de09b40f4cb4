`timescale 1ns/1ps

module bfsync_lane_tb;
  import bfsync_model::*;
  import bfsync_lane_model::*;

  localparam int CONTEXTS = bfsync_pkg::CARRIERS;
  localparam int LANE_SCAN = bfsync_pkg::LANE_SCAN;
  localparam int SYNC_MIN = 96;            // core cycles of the sync request
  localparam int TX_SYNC_REQUEST = 8;      // frames: five frames and nine octets, rounded up
  localparam int CORE_RESET_MIN = 32;
  localparam int RX_RESET_MIN = 4;
  localparam int ACK_DELAY = 4;
  localparam int EVENT_QUIET = 63;         // cycles in which events of the old data phase may leave
  localparam int CLEAR_GRACE = 24;         // cycles for a carrier clear to take effect and send its verdicts
  localparam int SLACK = 16;               // samples from a judgement to the end of a run
  localparam int HOLD_CYCLES = 28;         // core cycles from a realignment pulse to about the end of the hold-off
  localparam int RX_REFUSED = 1;
  localparam int RX_TAKEN = 3;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [7:0] K_K = 8'hBC;
  localparam logic [7:0] K_R = 8'h1C;
  localparam logic [7:0] K_A = 8'h7C;
  localparam logic [7:0] K_F = 8'hFC;
  localparam logic [7:0] K_Q = 8'h9C;

  localparam int EV_OVERFLOW = 0;
  localparam int EV_UNDERFLOW = 1;
  localparam int EV_ALIGN = 2;
  localparam int EV_CGS_LOST = 3;
  localparam int EV_RX_RESET = 4;

  // RUN CONTROL
  string test_name;
  int seed;
  int errors = 0;
  bit clocks_on = 0;
  bit armed = 0;
  real watchdog_us = 100.0;
  bit verbose = 0;
  bit free_edges = 0;
  bit calibrate = 0;

  function automatic void fail(string text);
    errors++;
    if (errors > 20) begin
      return;
    end
    $display("ERROR at %.1f ns: %s", $realtime, text);
    if (errors == 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // CLOCKS
  real core_period = 0.941;
  real rx_period = 4.069;
  real rx_phase = 1.0;
  real tx_phase = 0.3;
  logic core_clk = 0;
  logic rx_clk = 0;
  logic tx_clk = 0;
  int rx_pause = 0;
  int phy_drop = 0;
  int core_cycle = 0;

  initial begin
    real high;
    wait (clocks_on);
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) core_clk = 0;
      #(core_period - high) core_clk = 1;
    end
  end

  initial begin
    real high;
    wait (clocks_on);
    high = $floor(rx_period * 500.0 + 0.5) / 1000.0;
    #(tx_phase);
    forever begin
      tx_clk = 1;
      #(high) tx_clk = 0;
      #(rx_period - high);
    end
  end

  initial begin
    real high;
    wait (clocks_on);
    high = $floor(rx_period * 500.0 + 0.5) / 1000.0;
    #(rx_phase);
    forever begin
      if (rx_pause > 0) begin
        #(rx_period * rx_pause);
        phy_drop = 4 * rx_pause;
        rx_pause = 0;
      end
      rx_clk = 1;
      #(high) rx_clk = 0;
      #(rx_period - high);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // DESIGN
  logic rx_rst_n = 1;
  logic [31:0] rx_data = '0;
  logic [3:0] rx_ctrl = '0;
  logic core_rst_n = 1;
  logic eb_rd_en = 0;
  logic eb_realign = 0;
  logic eb_ready;
  logic eb_level_ok;
  logic eb_cgs;
  logic [4:0] eb_event;
  logic [5:0] eb_fill;
  logic smp_valid;
  logic [31:0] smp_data;
  logic [15:0] smp_index;
  logic sym_valid;
  logic [1:0] sym_kind;
  logic [15:0] sym_index;
  logic sym_long;
  logic sym_lock;
  logic sym_known;
  logic [1:0] sym_numerology;
  logic [5:0] sym_offset;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [LANE_SCAN-1:0] scan_out;

  bfsync_lane dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .rx_ctrl        (rx_ctrl),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .eb_rd_en       (eb_rd_en),
    .eb_realign     (eb_realign),
    .eb_ready       (eb_ready),
    .eb_level_ok    (eb_level_ok),
    .eb_cgs         (eb_cgs),
    .eb_event       (eb_event),
    .eb_fill        (eb_fill),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_index      (smp_index),
    .sym_valid      (sym_valid),
    .sym_kind       (sym_kind),
    .sym_index      (sym_index),
    .sym_long       (sym_long),
    .sym_lock       (sym_lock),
    .sym_known      (sym_known),
    .sym_numerology (sym_numerology),
    .sym_offset     (sym_offset),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // STIMULUS MODEL
  lane_signal signal;
  int tx_code [4];
  int phase_min = 8;
  int phase_max = 400;
  int first_symbol [4];
  int epoch_seed = 1;

  function automatic void new_timing(int c, int n0);
    int code;
    int k;
    int a;
    code = tx_code[c];
    epoch_seed++;
    if (fft_size(code) == 0) begin
      signal.lane.carrier[c].set_timing(n0, code, 0, epoch_seed);
      return;
    end
    a = random_range(phase_min, phase_max);
    k = first_symbol[c] >= 0 ? first_symbol[c] : random_range(1, symbols_per_half(code) - 3);
    signal.lane.carrier[c].set_timing(n0, code, carrier_model::h0_for(code, k, n0 + a), epoch_seed);
  endfunction

  // CONFIGURATION
  logic [8:0] cfg_value [4];
  logic [8:0] cfg_previous [4];
  int cfg_changed_cycle [4];

  function automatic void cfg_reset();
    for (int c = 0; c < 4; c++) begin
      cfg_value[c] = CFG_DEFAULT[8:0];
      cfg_previous[c] = CFG_DEFAULT[8:0];
      cfg_changed_cycle[c] = -NEVER;
    end
  endfunction

  function automatic bit carrier_on(int c);
    return cfg_value[c][8] && cfg_value[c][1:0] != 2'(NUM_OFF);
  endfunction

  // EPOCHS
  // An epoch runs from a restart of a carrier (data-phase start or clear) to the next disturbance.
  int epoch_start [4][$];
  int epoch_end [4][$];
  logic [8:0] epoch_cfg [4][$];

  function automatic void epoch_close(int c, int n);
    if (epoch_end[c].size() > 0 && epoch_end[c][$] == NEVER) begin
      epoch_end[c][$] = n;
    end
  endfunction

  function automatic void epoch_open(int c, int n);
    // A restart under the numerology that the test sends must fall inside that timing, or its
    // marks would go unchecked.
    if (signal != null && cfg_value[c][8] && int'(cfg_value[c][1:0]) == tx_code[c]
        && signal.lane.carrier[c].code_at(n) != tx_code[c]) begin
      fail($sformatf("bench: carrier %0d restarts at sample %0d before its numerology %0d is sent", c, n, tx_code[c]));
    end
    epoch_close(c, n);
    epoch_start[c].push_back(n);
    epoch_end[c].push_back(NEVER);
    epoch_cfg[c].push_back(cfg_value[c]);
  endfunction

  // TEST CONTROLS
  int stretch_shift [4];                   // samples added to the next prefix of a carrier
  bit stretch_epoch [4];                   // a plain shift, which the carrier must follow within three symbols
  int exempt_from [4][$];                  // samples whose marks may go either way
  int exempt_to [4][$];
  real k_sample_time = -1.0;               // rx_clk edge that samples a single word of four /K/
  real realign_seen_time = 0.0;
  int hold_cycles = HOLD_CYCLES;

  // TRANSMITTER
  typedef enum int {TX_CGS, TX_ILAS, TX_DATA} tx_state_t;
  tx_state_t tx_state = TX_CGS;
  int tx_frame = 0;
  int tx_ilas_frame = 0;
  int tx_data_start = NEVER;
  int tx_links = 0;
  int tx_sync_low = 0;
  logic [1:0] tx_sync_pipe = '0;
  logic [7:0] tx_last_octet = '0;
  int octet_lane = 0;
  logic [8:0] phy_buffer [1024];
  int phy_write = 0;
  int phy_read = 0;
  bit tx_quiet = 0;                        // send unflagged zeros whatever the link state
  int tx_inject_octet = 0;                 // octet + 1 of the next data frame that gets tx_inject_char
  logic [7:0] tx_inject_char = K_F;
  int tx_inject_frame = -1;                // multiframe position of that frame, -1 for any
  int tx_inject_q_octet = 0;               // octet + 1 of the same frame that gets a /Q/
  int corrupt_word = -1;                   // data-phase word that carries an injected character
  logic sync_n = 0;

  function automatic int sample_now();
    return tx_frame / 4;
  endfunction

  function automatic void phy_push(bit control, logic [7:0] octet);
    phy_buffer[phy_write % 1024] = {control, octet};
    phy_write++;
  endfunction

  function automatic void phy_prefill();
    phy_write = 0;
    phy_read = 0;
    for (int i = 0; i < 4 + octet_lane; i++) begin
      phy_push(1, K_K);
    end
  endfunction

  function automatic void phy_slip();
    phy_buffer[phy_write % 1024] = phy_buffer[(phy_write - 1) % 1024];
    phy_write++;
  endfunction

  function automatic void begin_data_phase(int n0);
    for (int c = 0; c < 4; c++) begin
      new_timing(c, n0);
      epoch_open(c, n0);
    end
  endfunction

  always @(posedge tx_clk) begin
    logic [31:0] sample;
    logic [7:0] octet [4];
    bit control [4];
    tx_sync_pipe = {tx_sync_pipe[0], sync_n === 1'b1};
    if (!tx_sync_pipe[1]) begin
      tx_sync_low++;
    end else begin
      tx_sync_low = 0;
    end
    if (tx_sync_low >= TX_SYNC_REQUEST) begin
      tx_state = TX_CGS;
    end
    if (tx_state == TX_CGS && tx_sync_pipe[1] && tx_frame % 32 == 0) begin
      tx_state = TX_ILAS;
      tx_ilas_frame = 0;
      tx_links++;
      tx_data_start = tx_frame + 128;
      begin_data_phase(tx_data_start / 4);
    end
    for (int o = 0; o < 4; o++) begin
      control[o] = 0;
    end
    if (tx_state == TX_DATA && stretch_shift[tx_frame % 4] != 0) begin
      stretch_prefix(tx_frame % 4, tx_frame / 4);
    end
    case (tx_state)
      TX_CGS: begin
        for (int o = 0; o < 4; o++) begin
          octet[o] = K_K;
          control[o] = 1;
        end
      end
      TX_ILAS: begin
        for (int o = 0; o < 4; o++) begin
          octet[o] = 8'(tx_ilas_frame * 4 + o);
        end
        if (tx_ilas_frame % 32 == 0) begin
          octet[0] = K_R;
          control[0] = 1;
        end
        if (tx_ilas_frame == 32) begin
          octet[1] = K_Q;
          control[1] = 1;
        end
        if (tx_ilas_frame % 32 == 31) begin
          octet[3] = K_A;
          control[3] = 1;
        end
      end
      default: begin
        sample = signal.tx_value(tx_frame % 4, tx_frame / 4);
        octet[0] = sample[31:24];
        octet[1] = sample[23:16];
        octet[2] = sample[15:8];
        octet[3] = sample[7:0];
        if (tx_frame > tx_data_start && octet[3] == tx_last_octet) begin
          control[3] = 1;
          octet[3] = tx_frame % 32 == 31 ? K_A : K_F;
        end else if (tx_frame % 32 == 31) begin
          fail("transmitter: no /A/ at the end of a multiframe");
        end
        tx_last_octet = sample[7:0];
      end
    endcase
    if (tx_state == TX_DATA && tx_inject_octet > 0 && tx_frame > tx_data_start + 4
        && (tx_inject_frame < 0 || tx_frame % 32 == tx_inject_frame)) begin
      octet[tx_inject_octet - 1] = tx_inject_char;
      control[tx_inject_octet - 1] = 1;
      if (tx_inject_q_octet > 0) begin
        octet[tx_inject_q_octet - 1] = K_Q;
        control[tx_inject_q_octet - 1] = 1;
      end
      tx_inject_octet = 0;
      tx_inject_q_octet = 0;
      corrupt_word = tx_frame - tx_data_start;
      mark_clear();
    end
    if (tx_quiet) begin
      for (int o = 0; o < 4; o++) begin
        octet[o] = 8'h00;
        control[o] = 0;
      end
    end
    for (int o = 0; o < 4; o++) begin
      phy_push(control[o], octet[o]);
    end
    if (tx_state == TX_ILAS) begin
      tx_ilas_frame++;
      if (tx_ilas_frame == 128) begin
        tx_state = TX_DATA;
      end
    end
    tx_frame++;
  end

  // PHY
  bit k_word_sent = 0;                     // a word of four /K/ since the last clear
  bit r_sent = 0;                          // an /R/ since the last clear

  always @(posedge rx_clk) begin
    logic [8:0] symbol [4];
    logic [31:0] word;
    logic [3:0] flags;
    if (phy_drop > 0) begin
      phy_read += phy_drop;
      phy_drop = 0;
    end
    for (int o = 0; o < 4; o++) begin
      if (phy_read < phy_write) begin
        symbol[o] = phy_buffer[phy_read % 1024];
        phy_read++;
      end else begin
        symbol[o] = {1'b1, K_K};
      end
    end
    word = {symbol[0][7:0], symbol[1][7:0], symbol[2][7:0], symbol[3][7:0]};
    flags = {symbol[0][8], symbol[1][8], symbol[2][8], symbol[3][8]};
    if (k_sample_time > 0.0) begin
      if ($realtime + rx_period > k_sample_time - 0.01 && $realtime + rx_period < k_sample_time + 0.01) begin
        flags = 4'hF;
        word = {4{K_K}};
      end else if (tx_quiet) begin
        flags = 4'h0;
        word = '0;
      end
    end
    if (flags == 4'hF && word == {4{K_K}}) begin
      k_word_sent = 1;
    end
    for (int o = 0; o < 4; o++) begin
      if (flags[3 - o] && word[31 - 8 * o -: 8] == K_R) begin
        r_sent = 1;
      end
    end
    rx_data <= word;
    rx_ctrl <= flags;
  end

  // LINK CONTROL
  // The bench stands in for the top's deskew: sync request, release and the common read enable,
  // and a realignment pulse two cycles after a lane event while the link is not in SYNC.
  typedef enum int {DS_SYNC, DS_WAIT, DS_RUN} ds_state_t;
  ds_state_t ds_state = DS_SYNC;
  int ds_sync_count = 0;
  bit ds_cgs_dropped = 0;
  logic [4:0] ds_event_q = '0;
  bit ds_ready_q = 0;
  bit ds_cgs_q = 0;
  bit hold_reads = 0;                      // another lane is short of words
  bit force_reads = 0;                     // reads whatever the fill
  bit realign_request = 0;                 // an event of another lane, or an enable change
  int pause_word = -1;                     // no read after the one of this data-phase word
  int reads_issued = 0;
  int realign_count = 0;

  always @(posedge core_clk) begin
    bit trigger;
    if (!core_rst_n) begin
      ds_state = DS_SYNC;
      ds_sync_count = 0;
      ds_cgs_dropped = 0;
      ds_event_q = '0;
      ds_ready_q = 0;
      ds_cgs_q = 0;
      realign_request = 0;
      eb_rd_en <= 0;
      eb_realign <= 0;
      sync_n <= 0;
    end else begin
      trigger = realign_request || (ds_state != DS_SYNC && ds_event_q != 0);
      realign_request = 0;
      if (force_reads || (ds_state == DS_RUN && !trigger && eb_level_ok === 1'b1 && !hold_reads
                          && !(pause_word >= 0 && reads_issued - 129 == pause_word))) begin
        eb_rd_en <= 1;
        reads_issued++;
      end else begin
        eb_rd_en <= 0;
      end
      eb_realign <= trigger;
      sync_n <= ds_state != DS_SYNC;
      if (trigger) begin
        ds_state = DS_SYNC;
        ds_sync_count = 0;
        ds_cgs_dropped = 0;
        realign_count++;
        on_realign();
      end else begin
        case (ds_state)
          DS_SYNC: begin
            if (ds_sync_count != SYNC_MIN) begin
              ds_sync_count++;
            end
            ds_cgs_dropped = ds_cgs_dropped || !ds_cgs_q;
            if (ds_sync_count == SYNC_MIN && ds_cgs_q && ds_cgs_dropped) begin
              ds_state = DS_WAIT;
            end
          end
          DS_WAIT: begin
            if (ds_ready_q) begin
              ds_state = DS_RUN;
              reads_issued = 0;
              on_release();
            end
          end
          default: begin
          end
        endcase
      end
      ds_event_q = eb_event;
      ds_ready_q = eb_ready === 1'b1;
      ds_cgs_q = eb_cgs === 1'b1;
    end
  end

  // READS AND SAMPLES
  // Each read taken by the lane is counted from the release. Reads 0 to 127 are the ILAS, and read
  // 128 + i returns data-phase word i.
  int reads_taken = 0;
  int link_start_sample = 0;
  int words_read = 0;
  int word_read_cycle [65536];
  int carrier_read_cycle [4];
  int carrier_read_word [4];
  int smp_expect_cycle [$];
  logic [47:0] smp_expect [$];
  bit smp_tail_optional = 0;
  bit smp_checks = 1;
  int smp_latency = -1;
  bit reads_on = 0;

  function automatic void on_release();
    reads_taken = 0;
    words_read = 0;
    reads_on = 1;
    smp_tail_optional = 0;
    corrupt_word = -1;
    link_start_sample = tx_data_start / 4;
    for (int c = 0; c < 4; c++) begin
      carrier_read_cycle[c] = -NEVER;
      carrier_read_word[c] = -1;
    end
  endfunction

  function automatic int word_sample(int i);
    return link_start_sample + i / 4;
  endfunction

  // TRACKER CHECK
  mark_t owed [4][$];
  int good_ps [4][$];
  int good_len [4][$];
  int last_mark_index [4];
  bit last_mark_long [4];
  int last_mark_code [4];
  int marks_emitted [4];
  bit locked_mark_seen [4];
  int sym_quiet_until = -NEVER;
  int clear_deadline [4];
  int verdicts_ok = 0;
  int verdicts_bad = 0;
  int marks_total = 0;
  int latency_min = NEVER;
  int latency_max = -1;
  int retro_latency_max = -1;

  function automatic void tracker_reset();
    for (int c = 0; c < 4; c++) begin
      owed[c].delete();
      last_mark_index[c] = -NEVER;
      locked_mark_seen[c] = 0;
      clear_deadline[c] = -NEVER;
    end
  endfunction

  function automatic void on_realign();
    int n;
    n = sample_now();
    mark_clear();
    for (int c = 0; c < 4; c++) begin
      epoch_close(c, n);
    end
    tracker_reset();
    sym_quiet_until = core_cycle + EVENT_QUIET;
    smp_tail_optional = 1;
    reads_on = 0;
    k_word_sent = 0;
    r_sent = 0;
  endfunction

  function automatic void carrier_cleared(int c);
    int n;
    n = carrier_read_word[c] >= 0 ? word_sample(carrier_read_word[c]) + 1 : sample_now();
    epoch_close(c, n);
    if (reads_on) begin
      epoch_open(c, n);
    end
    clear_deadline[c] = core_cycle + CLEAR_GRACE;
    last_mark_index[c] = -NEVER;
    locked_mark_seen[c] = 0;
  endfunction

  function automatic int unwrap_index(logic [15:0] index);
    int i;
    i = (words_read & ~32'hFFFF) | int'(index);
    if (i > words_read + 8) begin
      i -= 65536;
    end
    return i;
  endfunction

  function automatic void check_mark(int c, int i);
    mark_t m;
    int code;
    int latency;
    int continuation;
    carrier_model model;
    model = signal.lane.carrier[c];
    code = int'(sym_numerology);
    marks_total++;
    if (!carrier_on(c) && core_cycle > cfg_changed_cycle[c] + CLEAR_GRACE) begin
      fail($sformatf("carrier %0d: mark at word %0d while the carrier is off (CARRIER_CFG %h)", c, i, cfg_value[c]));
      return;
    end
    if ({sym_offset, sym_numerology} != cfg_value[c][7:0]
        && !({sym_offset, sym_numerology} == cfg_previous[c][7:0] && core_cycle <= cfg_changed_cycle[c] + CLEAR_GRACE)) begin
      fail($sformatf("carrier %0d: mark at word %0d carries numerology %0d offset %0d, CARRIER_CFG holds %h",
                     c, i, sym_numerology, sym_offset, cfg_value[c]));
    end

    // A mark that continues the carrier's count leaves on its own sample. Any other mark points at
    // samples already passed and leaves on a later sample of its carrier.
    continuation = last_mark_index[c] == -NEVER ? -1
                 : last_mark_index[c] + 4 * (prefix_length(last_mark_code[c], last_mark_long[c]) + fft_size(last_mark_code[c]));
    if (i == continuation) begin
      latency = core_cycle - word_read_cycle[i] - 1;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > MARK_SHARE) begin
        fail($sformatf("carrier %0d: mark of word %0d left %0d cycles after its read, over %0d", c, i, latency, MARK_SHARE));
      end
    end else begin
      latency = core_cycle - carrier_read_cycle[c] - 1;
      if (latency > retro_latency_max) begin
        retro_latency_max = latency;
      end
      if (latency > MARK_SHARE) begin
        fail($sformatf("carrier %0d: mark of word %0d left %0d cycles after the carrier's last read, over %0d", c, i, latency, MARK_SHARE));
      end
    end
    last_mark_index[c] = i;
    last_mark_long[c] = sym_long;
    last_mark_code[c] = code;

    m.index = i;
    m.long_prefix = sym_long;
    m.known = sym_known;
    m.numerology = code;
    m.offset = int'(sym_offset);
    m.placed = mark_placed(model, word_sample(i), sym_long, code);
    m.judge_word = judge_word(i, code, sym_long);
    m.cycle = core_cycle;
    if (verbose) begin
      $display("bench: cycle %0d carrier %0d mark word %0d sample %0d long %0d lock %0d known %0d placed %0d",
               core_cycle, c, i, word_sample(i), sym_long, sym_lock, sym_known, m.placed);
    end
    if (!sym_lock) begin
      return;
    end
    locked_mark_seen[c] = 1;
    if (sym_known) begin
      if (!m.placed && !exempt(c, word_sample(i))) begin
        fail($sformatf("carrier %0d: mark at sample %0d (long %0d) is sent as known but is misplaced", c, word_sample(i), sym_long));
      end else begin
        good_ps[c].push_back(word_sample(i));
        good_len[c].push_back(prefix_length(code, sym_long) + fft_size(code));
      end
    end else begin
      owed[c].push_back(m);
    end
  endfunction

  function automatic bit exempt(int c, int sample);
    for (int k = 0; k < exempt_from[c].size(); k++) begin
      if (sample >= exempt_from[c][k] && sample <= exempt_to[c][k]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_verdict(int c, int i, bit ok);
    int found;
    mark_t m;
    int judged;
    found = -1;
    for (int k = 0; k < owed[c].size(); k++) begin
      if (owed[c][k].index == i) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("carrier %0d: %s verdict for word %0d, which owes none", c, ok ? "ok" : "bad", i));
      return;
    end
    m = owed[c][found];
    owed[c].delete(found);
    if (verbose) begin
      $display("bench: cycle %0d carrier %0d %s verdict word %0d placed %0d", core_cycle, c, ok ? "ok" : "bad", i, m.placed);
    end
    if (!ok) begin
      verdicts_bad++;
      return;
    end
    verdicts_ok++;
    if (!m.placed && exempt(c, word_sample(i))) begin
      return;
    end
    if (!m.placed) begin
      fail($sformatf("carrier %0d: ok verdict for the mark at sample %0d (long %0d), which is misplaced", c, word_sample(i), m.long_prefix));
      return;
    end
    if (m.judge_word > words_read) begin
      fail($sformatf("carrier %0d: ok verdict for word %0d before its judgement word %0d was read", c, i, m.judge_word));
      return;
    end
    judged = core_cycle - word_read_cycle[m.judge_word] - 1;
    if (judged < 0 || judged > MARK_SHARE) begin
      fail($sformatf("carrier %0d: ok verdict for word %0d left %0d cycles after its judgement sample", c, i, judged));
    end
    good_ps[c].push_back(word_sample(i));
    good_len[c].push_back(prefix_length(m.numerology, m.long_prefix) + fft_size(m.numerology));
  endfunction

  function automatic void check_owed();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < owed[c].size(); k++) begin
        mark_t m;
        bit late;
        m = owed[c][k];
        late = m.judge_word <= words_read && core_cycle - word_read_cycle[m.judge_word] - 1 > MARK_SHARE;
        if (core_cycle > clear_deadline[c] && clear_deadline[c] >= core_cycle - 1) begin
          late = 1;
        end
        if (late) begin
          fail($sformatf("carrier %0d: no verdict for the mark at word %0d (judgement word %0d)", c, m.index, m.judge_word));
          owed[c].delete(k);
          k--;
        end
      end
    end
  endfunction

  // PORT CHECKS
  int rst_low_edges = 0;
  int zero_until = -NEVER;
  int cfg_pending_cycle [$];
  logic [40:0] cfg_pending [$];
  logic [31:0] cfg_last_rdata = '0;
  bit cfg_done = 0;
  logic [4:0] event_allowed = '0;
  int event_required_bit [$];
  int event_required_by [$];
  int event_pulses [5];
  int event_cycles = 0;
  logic [9:0] status_history [32];
  int event_history [32];
  int marks_history [32][4];
  int clear_cause_cycle = -NEVER;          // last cycle in which a clear was caused
  bit ready_before = 0;
  bit cgs_before = 0;
  logic level_before = 0;

  function automatic logic [9:0] port_status();
    return {eb_fill, eb_level_ok, eb_ready, eb_cgs};
  endfunction

  function automatic void mark_clear();
    clear_cause_cycle = core_cycle;
  endfunction

  always @(posedge core_clk) begin
    logic [9:0] status;

    // RESET
    if (core_rst_n === 1'b0) begin
      rst_low_edges++;
      if (rst_low_edges == 3) begin
        armed = 1;
        zero_until = NEVER;
      end
    end else begin
      if (rst_low_edges >= 3) begin
        zero_until = core_cycle + 1;
      end
      rst_low_edges = 0;
    end
    if (rst_low_edges == 1) begin
      on_core_reset();
    end

    if (armed && (rst_low_edges >= 3 || (rst_low_edges == 0 && core_cycle <= zero_until))) begin
      if (eb_event !== '0 || eb_ready !== 1'b0 || eb_cgs !== 1'b0 || eb_level_ok !== 1'b0 || eb_fill !== '0
          || smp_valid !== 1'b0 || sym_valid !== 1'b0 || cfg_ack !== 1'b0) begin
        fail($sformatf("outputs during core reset: event %b ready %b cgs %b level %b fill %0d smp %b sym %b ack %b",
                       eb_event, eb_ready, eb_cgs, eb_level_ok, eb_fill, smp_valid, sym_valid, cfg_ack));
      end
    end

    if (armed && rst_low_edges == 0 && core_cycle > zero_until) begin
      // ELASTIC BUFFER PORT
      if (eb_fill > 6'd32) begin
        fail($sformatf("eb_fill %0d over 32", eb_fill));
      end
      // The level flag leads the fill by one cycle, so the read enable can follow it in time.
      if (level_before !== (eb_fill >= 6'd4) && core_cycle > zero_until + 1) begin
        fail($sformatf("eb_level_ok was %b one cycle before eb_fill %0d", level_before, eb_fill));
      end
      if (eb_ready === 1'b1 && !ready_before && !r_sent) begin
        fail("eb_ready rose with no /R/ sent since the last clear");
      end
      if (eb_ready === 1'b0 && ready_before && core_cycle - clear_cause_cycle > 64) begin
        fail("eb_ready fell with no clear");
      end
      if (eb_cgs === 1'b1 && !cgs_before && !k_word_sent) begin
        fail("eb_cgs rose with no word of four /K/ since the last clear");
      end
      if (eb_cgs === 1'b0 && cgs_before && core_cycle - clear_cause_cycle > 64) begin
        fail("eb_cgs fell with no clear and no loss of sync");
      end

      // EVENTS
      if (eb_event !== '0) begin
        mark_clear();
        smp_tail_optional = 1;
        event_cycles = event_cycles == 16'hFFFF ? event_cycles : event_cycles + 1;
        for (int b = 0; b < 5; b++) begin
          if (eb_event[b]) begin
            event_pulses[b]++;
            if (!event_allowed[b]) begin
              fail($sformatf("unexpected event pulse eb_event[%0d]", b));
            end
            foreach (event_required_bit[k]) begin
              if (event_required_bit[k] == b) begin
                event_required_bit.delete(k);
                event_required_by.delete(k);
                break;
              end
            end
          end
        end
      end
      foreach (event_required_by[k]) begin
        if (core_cycle > event_required_by[k]) begin
          fail($sformatf("no pulse on eb_event[%0d]", event_required_bit[k]));
          event_required_bit.delete(k);
          event_required_by.delete(k);
          break;
        end
      end

      // SAMPLES
      if (smp_valid === 1'b1) begin
        if (smp_expect.size() == 0) begin
          if (smp_checks) begin
            fail($sformatf("smp_valid with no word read (index %0d)", smp_index));
          end
        end else begin
          logic [47:0] expected;
          int latency;
          expected = smp_expect.pop_front();
          latency = core_cycle - smp_expect_cycle.pop_front();
          if (smp_checks && {smp_index, smp_data} !== expected && int'(expected[47:32]) != corrupt_word) begin
            fail($sformatf("smp word %0d data %h, expected word %0d data %h", smp_index, smp_data, expected[47:32], expected[31:0]));
          end
          if (smp_latency < 0) begin
            smp_latency = latency;
            $display("bench: a sample leaves %0d cycles after its read", smp_latency - 1);
          end else if (smp_checks && latency != smp_latency) begin
            fail($sformatf("smp word %0d left %0d cycles after its read, others %0d", smp_index, latency - 1, smp_latency - 1));
          end
        end
      end
      if (smp_latency >= 0 && smp_expect.size() > 0 && core_cycle > smp_expect_cycle[0] + smp_latency) begin
        if (smp_checks && !smp_tail_optional) begin
          fail($sformatf("no smp word for index %0d", smp_expect[0][47:32]));
        end
        void'(smp_expect.pop_front());
        void'(smp_expect_cycle.pop_front());
      end

      // TRACKER EVENTS
      if (sym_valid === 1'b1) begin
        int c;
        int i;
        c = int'(sym_index[1:0]);
        if (sym_kind == 2'd0) begin
          marks_emitted[c] = (marks_emitted[c] + 1) & 32'hFFFF;
        end
        if (core_cycle > sym_quiet_until) begin
          i = unwrap_index(sym_index);
          if (c >= CONTEXTS) begin
            fail($sformatf("tracker event for slot %0d, which has no context", c));
          end else if (!reads_on || i < 0 || i > words_read) begin
            fail($sformatf("tracker event kind %0d for word %0d, not yet read (%0d words read)", sym_kind, sym_index, words_read));
          end else begin
            case (sym_kind)
              2'd0: check_mark(c, i);
              2'd1: check_verdict(c, i, 1);
              2'd2: check_verdict(c, i, 0);
              default: fail($sformatf("tracker event of kind %0d", sym_kind));
            endcase
          end
        end
      end
      if (core_cycle > sym_quiet_until) begin
        check_owed();
      end

      // REGISTER ACCESS
      cfg_done = 0;
      if (cfg_ack === 1'b1) begin
        if (cfg_pending.size() == 0 || cfg_pending_cycle[0] + ACK_DELAY != core_cycle) begin
          fail("cfg_ack with no request 4 cycles before");
        end else begin
          void'(cfg_pending_cycle.pop_front());
          check_access(cfg_pending.pop_front());
          cfg_last_rdata = cfg_rdata;
          cfg_done = 1;
        end
      end
      if (cfg_pending.size() > 0 && cfg_pending_cycle[0] + ACK_DELAY < core_cycle) begin
        fail($sformatf("no cfg_ack for the access to %h", cfg_pending[0][39:32]));
        void'(cfg_pending.pop_front());
        void'(cfg_pending_cycle.pop_front());
      end
    end

    // REQUESTS AND READS SEEN AT THE PINS
    if (cfg_req === 1'b1) begin
      if (rst_low_edges == 0 && core_cycle > zero_until - 1) begin
        cfg_pending.push_back({cfg_write, cfg_addr, cfg_wdata});
        cfg_pending_cycle.push_back(core_cycle);
      end
    end
    if (eb_rd_en === 1'b1 && rst_low_edges == 0 && reads_on) begin
      take_read();
    end

    status = port_status();
    status_history[core_cycle % 32] = status;
    event_history[core_cycle % 32] = event_cycles;
    for (int c = 0; c < 4; c++) begin
      marks_history[core_cycle % 32][c] = marks_emitted[c];
    end
    ready_before = eb_ready === 1'b1;
    cgs_before = eb_cgs === 1'b1;
    level_before = eb_level_ok;
  end

  function automatic void take_read();
    int i;
    int n;
    int c;
    if (reads_taken >= 128) begin
      i = reads_taken - 128;
      n = word_sample(i);
      c = i % 4;
      word_read_cycle[i % 65536] = core_cycle;
      carrier_read_cycle[c] = core_cycle;
      carrier_read_word[c] = i;
      words_read = i;
      smp_expect.push_back({16'(i), signal.tx_value(c, n)});
      smp_expect_cycle.push_back(core_cycle);
    end
    reads_taken++;
  endfunction

  function automatic void on_core_reset();
    int n;
    n = sample_now();
    for (int c = 0; c < 4; c++) begin
      epoch_close(c, n);
      marks_emitted[c] = 0;
    end
    cfg_reset();
    tracker_reset();
    sym_quiet_until = core_cycle + EVENT_QUIET + 8;
    smp_tail_optional = 1;
    reads_on = 0;
    k_word_sent = 0;
    r_sent = 0;
    event_cycles = 0;
    cfg_pending.delete();
    cfg_pending_cycle.delete();
    mark_clear();
  endfunction

  // REGISTER MODEL
  int lock_claims [$];                     // carriers whose status showed lock before a locked mark
  int lock_claim_by [$];

  function automatic bit in_window(int value, int history [32], int from_cycle, int to_cycle);
    for (int k = from_cycle; k <= to_cycle; k++) begin
      if (history[k % 32] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_access(logic [40:0] access);
    bit write;
    logic [7:0] address;
    logic [31:0] wdata;
    int c;
    reg_kind_t kind;
    logic [31:0] value;
    int request;
    {write, address, wdata} = access;
    request = core_cycle - ACK_DELAY;
    kind = reg_kind(address, c);
    if (write) begin
      if (kind == REG_CFG && wdata[8:0] != cfg_value[c]) begin
        cfg_previous[c] = cfg_value[c];
        cfg_value[c] = wdata[8:0];
        cfg_changed_cycle[c] = core_cycle;
        carrier_cleared(c);
        for (int k = 0; k < owed[c].size(); k++) begin
          owed[c][k].judge_word = NEVER;
        end
      end
      return;
    end
    value = cfg_rdata;
    case (kind)
      REG_ID: begin
        if (value != LANE_ID_VALUE) begin
          fail($sformatf("LANE_ID reads %h", value));
        end
      end
      REG_STATUS: begin
        bit found;
        found = 0;
        if ((value & ~STATUS_MASK) != 0) begin
          fail($sformatf("LANE_STATUS reads %h, unused bits set", value));
        end
        for (int k = request - 2; k <= core_cycle; k++) begin
          logic [9:0] s;
          s = status_history[k % 32];
          if ({value[13:8], value[2], value[1], value[0]} == s) begin
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("LANE_STATUS reads %h, the ports showed %h", value, {status_history[core_cycle % 32][9:4], 5'd0, status_history[core_cycle % 32][3:0]}));
        end
      end
      REG_EVENTS: begin
        if (value[31:16] != 0 || !in_window(int'(value[15:0]), event_history, request - 4, core_cycle)) begin
          fail($sformatf("EVENT_COUNT reads %h, the ports showed %0d cycles with events", value, event_cycles));
        end
      end
      REG_CFG: begin
        if (value != {23'd0, cfg_value[c]}) begin
          fail($sformatf("CARRIER_CFG %0d reads %h, expected %h", c, value, cfg_value[c]));
        end
      end
      REG_CARRIER: begin
        bit found;
        if ((value & ~CARRIER_STATUS_MASK) != 0) begin
          fail($sformatf("CARRIER_STATUS %0d reads %h, unused bits set", c, value));
        end
        found = 0;
        for (int k = request - 4; k <= core_cycle; k++) begin
          if (marks_history[k % 32][c] == int'(value[31:16])) begin
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("CARRIER_STATUS %0d counts %0d marks, the port showed %0d", c, value[31:16], marks_emitted[c]));
        end
        if (value[1] && !value[0]) begin
          fail($sformatf("CARRIER_STATUS %0d reads %h: index known while unlocked", c, value));
        end
        if (value[1] && reads_on && core_cycle > cfg_changed_cycle[c] + CLEAR_GRACE) begin
          check_symbol_number(c, int'(value[12:8]));
        end
        if (value[0] && reads_on && !locked_mark_seen[c]) begin
          lock_claims.push_back(c);
          lock_claim_by.push_back(core_cycle + MARK_SHARE + 4);
        end
      end
      default: begin
        if (value != 0) begin
          fail($sformatf("unmapped lane address %h reads %h", address, value));
        end
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (lock_claim_by.size() > 0 && core_cycle >= lock_claim_by[0]) begin
      if (reads_on && !locked_mark_seen[lock_claims[0]]) begin
        fail($sformatf("CARRIER_STATUS %0d showed lock with no locked mark", lock_claims[0]));
      end
      void'(lock_claims.pop_front());
      void'(lock_claim_by.pop_front());
    end
  end

  function automatic void check_symbol_number(int c, int number);
    carrier_model model;
    symbol_t s;
    bit found;
    int word;
    model = signal.lane.carrier[c];
    found = 0;
    for (int k = 0; k < 4; k++) begin
      word = carrier_read_word[c] - 4 * k;
      if (word >= 0) begin
        s = model.symbol_at(word_sample(word));
        if (s.k == number) begin
          found = 1;
        end
      end
    end
    if (!found && carrier_read_word[c] >= 0) begin
      s = model.symbol_at(word_sample(carrier_read_word[c]));
      fail($sformatf("CARRIER_STATUS %0d shows symbol %0d with the index known, the carrier sends symbol %0d", c, number, s.k));
    end
  endfunction

  // ACCESS TASKS
  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int limit;
    @(posedge core_clk);
    cfg_req <= 1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    @(posedge core_clk);
    cfg_req <= 0;
    cfg_write <= $urandom;
    cfg_addr <= $urandom;
    cfg_wdata <= $urandom;
    limit = core_cycle + 8;
    do begin
      @(posedge core_clk);
    end while (!cfg_done && core_cycle < limit);
    rdata = cfg_last_rdata;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    cfg_access(0, address, '0, value);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1, address, value, unused);
  endtask

  task automatic set_carrier(int c, int code, int offset, bit enable);
    reg_write(CARRIER_CFG + 8'(4 * c), {23'd0, enable, 6'(offset), 2'(code)});
  endtask

  task automatic read_all_status();
    logic [31:0] value;
    reg_read(LANE_STATUS, value);
    reg_read(EVENT_COUNT, value);
    for (int c = 0; c < 4; c++) begin
      reg_read(CARRIER_STATUS + 8'(4 * c), value);
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1;
  endtask

  task automatic rx_reset(int cycles);
    mark_clear();
    smp_tail_optional = 1;
    rx_rst_n = 0;
    repeat (cycles) @(posedge rx_clk);
    #(rx_period * 0.4);
    rx_rst_n = 1;
  endtask

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link(int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (!(ds_state == DS_RUN && reads_taken > 130) && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (ds_state != DS_RUN) begin
      fail("the link did not reach the data phase");
    end
  endtask

  // MUST-APPEAR CHECK
  // After each restart every symbol from the first one the tracker must catch needs a mark at its
  // prefix that is known or gets an ok verdict. The first long prefix met while the index is
  // unknown is exempt, and with free edges so is the first symbol.
  function automatic bit good_has(int c, int ps);
    for (int i = 0; i < good_ps[c].size(); i++) begin
      if (good_ps[c][i] == ps) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int check_must_marks(int deadline);
    int missing;
    int total;
    missing = 0;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      carrier_model model;
      model = signal.lane.carrier[c];
      for (int e = 0; e < epoch_start[c].size(); e++) begin
        int first;
        int first_long;
        int until_n;
        symbol_t s;
        logic [8:0] config_value;
        until_n = epoch_end[c][e] < deadline ? epoch_end[c][e] : deadline;
        config_value = epoch_cfg[c][e];
        if (fft_size(model.code_at(epoch_start[c][e])) == 0 || !config_value[8]
            || int'(config_value[1:0]) != model.code_at(epoch_start[c][e])) begin
          continue;
        end
        first = first_must_window(model, epoch_start[c][e], until_n, first_long);
        s = model.symbol_at(first);
        while (s.ps + s.lact + s.n + JUDGE_POSITION + SLACK <= until_n && s.segment == model.segment_of(epoch_start[c][e])) begin
          if (s.ps != first_long && !(free_edges && s.ps == first)) begin
            total++;
            if (verbose) begin
              $display("bench: carrier %0d must have a good mark at sample %0d", c, s.ps);
            end
            if (!good_has(c, s.ps)) begin
              missing++;
              fail($sformatf("carrier %0d: no good mark for the symbol whose prefix starts at sample %0d (restart at %0d)",
                             c, s.ps, epoch_start[c][e]));
            end
          end
          s = model.next_symbol(s);
        end
      end
    end
    $display("bench: %0d marks had to be good, %0d missing; %0d marks, %0d ok and %0d bad verdicts",
             total, missing, marks_total, verdicts_ok, verdicts_bad);
    return total;
  endfunction

  // Words of every symbol with a good mark, prefix included, over the samples from the first
  // such symbol's prefix to the last one's end. A carrier holds every fourth lane word, so this
  // is also the lane's words per rx_clk cycle over its span.
  function automatic real lane_rate();
    longint words;
    longint span;
    words = 0;
    span = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (good_ps[c].size() == 0) begin
        continue;
      end
      for (int i = 0; i < good_ps[c].size(); i++) begin
        words += good_len[c][i];
      end
      span += good_ps[c][$] + good_len[c][$] - good_ps[c][0];
    end
    return span == 0 ? 0.0 : 100.0 * real'(words) / real'(span);
  endfunction

  task automatic finish_test(int deadline = -1, bit need_marks = 1);
    int must;
    must = check_must_marks(deadline < 0 ? word_sample(words_read) : deadline);
    if (must == 0 && need_marks) begin
      fail("the run had no mark that had to be good");
    end
    if (latency_max >= 0) begin
      $display("bench: marks left %0d to %0d cycles after their sample's read-enable port flop (retroactive marks up to %0d)",
               latency_min, latency_max, retro_latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // SETUP
  task automatic setup(bit random_boundary);
    signal = new(0);
    for (int b = 0; b < 5; b++) begin
      event_pulses[b] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      status_history[k] = '0;
      event_history[k] = 0;
      for (int c = 0; c < 4; c++) begin
        marks_history[k][c] = 0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      stretch_shift[c] = 0;
      stretch_epoch[c] = 0;
      marks_emitted[c] = 0;
      carrier_read_cycle[c] = -NEVER;
      carrier_read_word[c] = -1;
      signal.lane.carrier[c].free_edges = free_edges;
      tx_code[c] = NUM_60K;
      first_symbol[c] = -1;
      signal.lane.carrier[c].set_timing(-NEVER, tx_code[c], -int'($urandom % 30000), 1);
    end
    rx_phase = real'($urandom % 4069) / 1000.0 + 0.05;
    tx_phase = real'($urandom % 4069) / 1000.0 + 0.05;
    octet_lane = random_boundary ? int'($urandom % 4) : 0;
    phy_prefill();
    cfg_reset();
    tracker_reset();
    $display("bench: test %s, frame boundary in byte lane %0d, rx phase %.3f ns, %0d carrier contexts",
             test_name, octet_lane, rx_phase, CONTEXTS);
  endtask

  task automatic power_up(int reset_ns = 60);
    core_rst_n = 0;
    rx_rst_n = 0;
    clocks_on = 1;
    #(reset_ns);
    @(posedge core_clk);
    core_rst_n <= 1;
    rx_rst_n = 1;
  endtask

  // EVENT EXPECTATIONS
  task automatic expect_event(int b, int limit_cycles);
    event_allowed[b] = 1;
    event_required_bit.push_back(b);
    event_required_by.push_back(core_cycle + limit_cycles);
  endtask

  task automatic wait_relink(int links_before, int limit_cycles, string what);
    int limit;
    limit = core_cycle + limit_cycles;
    while (!(tx_links > links_before && ds_state == DS_RUN && reads_taken > 130) && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (tx_links == links_before || ds_state != DS_RUN) begin
      fail($sformatf("%s: the link did not restart", what));
    end
  endtask

  task automatic expect_carrier_unlocked(int c, string what);
    logic [31:0] value;
    reg_read(CARRIER_STATUS + 8'(4 * c), value);
    if (value[1:0] != 0) begin
      fail($sformatf("%s: CARRIER_STATUS %0d reads %h, still locked", what, c, value));
    end
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: lane register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // Waits until every carrier in mask has sent a good mark since the call.
  task automatic wait_good(logic [3:0] mask, int limit_cycles, string what);
    int limit;
    int count [4];
    bit all;
    for (int c = 0; c < 4; c++) begin
      count[c] = good_ps[c].size();
    end
    limit = core_cycle + limit_cycles;
    do begin
      wait_cycles(100);
      all = 1;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (mask[c] && good_ps[c].size() == count[c]) begin
          all = 0;
        end
      end
    end while (!all && core_cycle < limit);
    if (!all) begin
      fail($sformatf("%s: carriers %b sent no good mark", what, mask));
    end
  endtask

  // Waits for the next mark of carrier c that owes a verdict.
  task automatic wait_owed(int c, int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (owed[c].size() == 0 && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (owed[c].size() == 0) begin
      fail($sformatf("carrier %0d sent no mark that owes a verdict", c));
    end
  endtask

  // Carrier c sends numerology code from the transmitter's next sample on.
  function automatic void retime(int c, int code);
    tx_code[c] = code;
    new_timing(c, sample_now() + 1);
  endfunction

  // Runs until every good mark that the epochs need has had its verdict.
  task automatic wait_epochs(int limit_cycles);
    int target;
    int limit;
    target = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      carrier_model model;
      int first;
      int first_long;
      symbol_t s;
      if (epoch_start[c].size() == 0 || epoch_end[c][$] != NEVER || !epoch_cfg[c][$][8]
          || fft_size(int'(epoch_cfg[c][$][1:0])) == 0) begin
        continue;
      end
      model = signal.lane.carrier[c];
      first = first_must_window(model, epoch_start[c][$], NEVER - 1, first_long);
      s = model.symbol_at(first);
      if (s.ps == first_long || free_edges) begin
        s = model.next_symbol(s);
      end
      if (s.ps + s.lact + s.n + JUDGE_POSITION + SLACK + 4 > target) begin
        target = s.ps + s.lact + s.n + JUDGE_POSITION + SLACK + 4;
      end
    end
    limit = core_cycle + limit_cycles;
    while (word_sample(words_read) < target && core_cycle < limit) begin
      wait_cycles(50);
    end
    if (word_sample(words_read) < target) begin
      fail($sformatf("the run ends before the marks that must be good (sample %0d of %0d)", word_sample(words_read), target));
    end
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    logic [31:0] value;
    setup(1);
    power_up();
    reg_read(LANE_ID, value);
    wait_link(5000);
    while (core_cycle < 150000) begin
      wait_cycles(5000);
      read_all_status();
    end
    rate = lane_rate();
    $display("FIGURE lane_rate_pct %.1f", rate);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (good_ps[c].size() == 0) begin
        fail($sformatf("carrier %0d had no good mark", c));
      end
    end
    if (realign_count != 0) begin
      fail($sformatf("%0d realignments in the workload", realign_count));
    end
    finish_test();
  endtask

  // 15 and 30 kHz carriers set before the link starts, then a numerology change with the
  // transmitter and a carrier turned off and on again.
  task automatic test_numerology();
    setup(1);
    phase_min = 8;
    phase_max = 60;
    signal.loud[0] = 1;
    tx_code[0] = NUM_15K;
    tx_code[1] = NUM_30K;
    core_rst_n = 0;
    rx_rst_n = 0;
    clocks_on = 1;
    #60;
    @(posedge core_clk);
    core_rst_n <= 1;
    wait_cycles(8);
    set_carrier(0, NUM_15K, 0, 1);
    set_carrier(1, NUM_30K, 0, 1);
    rx_rst_n = 1;
    wait_link(5000);
    wait_good(4'b1100, 60000, "60 kHz carriers");

    // carrier 3 to 30 kHz, carrier 2 off and on again at 15 kHz
    retime(3, NUM_30K);
    wait_cycles(200);
    set_carrier(3, NUM_30K, 0, 1);
    set_carrier(2, NUM_OFF, 0, 1);
    expect_carrier_unlocked(2, "numerology code 3");
    wait_cycles(3000);
    signal.alternate_from[2] = sample_now() + 1;
    retime(2, NUM_15K);
    wait_cycles(200);
    set_carrier(2, NUM_15K, 0, 1);
    wait_epochs(250000);
    read_all_status();
    finish_test();
  endtask

  // Offset, enable and same-value writes while marks owe verdicts.
  task automatic test_config();
    logic [31:0] value;
    setup(1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    wait_link(5000);
    wait_good(4'b1111, 60000, "first locks");

    // offset change while a verdict is owed: a bad verdict from the clear
    wait_owed(0, 30000);
    set_carrier(0, NUM_60K, 20, 1);
    expect_carrier_unlocked(0, "offset change");

    // the same value again, and upper bits that no field holds: no clear
    wait_owed(1, 30000);
    reg_write(CARRIER_CFG + 8'd4, 32'hFFFF_FE00 | CFG_DEFAULT);
    expect_reg(CARRIER_CFG + 8'd4, 32'hFFFF_FFFF, CFG_DEFAULT, "upper bits");
    reg_read(CARRIER_STATUS + 8'd4, value);
    if (!value[0]) begin
      fail("carrier 1 lost its lock on a write of the same value");
    end

    // disabled, then enabled with an offset
    set_carrier(2, NUM_60K, 0, 0);
    expect_carrier_unlocked(2, "disable");
    wait_cycles(2000);
    set_carrier(2, NUM_60K, 33, 1);
    set_carrier(3, NUM_60K, 63, 1);
    wait_epochs(120000);
    read_all_status();
    finish_test();
  endtask

  // Core reset in mid-traffic, with requests in its last cycle and in the first one after it.
  task automatic test_core_reset();
    logic [31:0] value;
    setup(1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    wait_link(5000);
    set_carrier(1, NUM_60K, 12, 1);
    wait_good(4'b1111, 60000, "before the core reset");
    wait_cycles(300);
    fork
      core_reset(100);
      begin
        wait_cycles(40);
        @(posedge core_clk);
        cfg_req <= 1;
        cfg_addr <= LANE_ID;
        cfg_write <= 0;
        @(posedge core_clk);
        cfg_req <= 0;
      end
    join

    // The pin rose after the last edge, so a request now is seen in the last cycle of the
    // partition's reset and dropped, and the next one is taken.
    cfg_req <= 1;
    cfg_write <= 0;
    cfg_addr <= CARRIER_CFG + 8'd4;
    @(posedge core_clk);
    cfg_addr <= LANE_ID;
    @(posedge core_clk);
    cfg_req <= 0;
    wait_cycles(8);
    expect_reg(CARRIER_CFG + 8'd4, 32'hFFFF_FFFF, CFG_DEFAULT, "after the core reset");
    expect_reg(EVENT_COUNT, 32'hFFFF_FFFF, 0, "after the core reset");
    read_all_status();
    wait_link(5000);
    wait_epochs(80000);
    finish_test();
  endtask

  // rx reset in mid-traffic with accesses during it, then at its minimum length in eight phases of
  // the core clock.
  task automatic test_rx_reset();
    logic [31:0] value;
    int links;
    setup(1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    wait_link(5000);
    wait_good(4'b1111, 60000, "before the rx reset");
    links = tx_links;
    expect_event(EV_RX_RESET, 400);
    fork
      rx_reset(40);
      begin
        wait_cycles(30);
        reg_read(LANE_ID, value);
        reg_read(CARRIER_CFG, value);
        read_all_status();
      end
    join
    wait_relink(links, 5000, "rx reset");
    if (event_pulses[EV_RX_RESET] != 1) begin
      fail($sformatf("%0d rx-reset pulses for one rx reset", event_pulses[EV_RX_RESET]));
    end
    for (int phase = 0; phase < 8; phase++) begin
      int pulses_before;
      wait_cycles(200);
      @(posedge core_clk);
      #(core_period * phase / 8.0);
      links = tx_links;
      pulses_before = event_pulses[EV_RX_RESET];
      expect_event(EV_RX_RESET, 400);
      rx_reset(RX_RESET_MIN);
      wait_relink(links, 5000, $sformatf("rx reset in phase %0d", phase));
      if (event_pulses[EV_RX_RESET] != pulses_before + 1) begin
        fail($sformatf("rx reset in phase %0d gave %0d pulses", phase, event_pulses[EV_RX_RESET] - pulses_before));
      end
    end
    expect_reg(EVENT_COUNT, 32'hFFFF_FFFF, 9, "rx resets");
    wait_epochs(80000);
    finish_test();
  endtask

  // Resets at their minimum length from a random start state, together and alone, with the core
  // reset begun in each core cycle of an rx word's crossing.
  task automatic test_reset_min();
    logic [31:0] value;
    int links;
    setup(1);
    phase_min = 8;
    phase_max = 60;
    clocks_on = 1;
    #20;
    @(posedge core_clk);
    fork
      core_reset(CORE_RESET_MIN);
      rx_reset(RX_RESET_MIN);
    join
    reg_read(LANE_ID, value);
    wait_link(5000);
    for (int k = 0; k < 5; k++) begin
      links = tx_links;
      @(posedge rx_clk);
      repeat (k) @(posedge core_clk);
      core_reset(CORE_RESET_MIN);
      reg_read(CARRIER_CFG + 8'(4 * (k % 4)), value);
      if (value != CFG_DEFAULT) begin
        fail($sformatf("core reset %0d: CARRIER_CFG reads %h", k, value));
      end
      wait_relink(links, 5000, $sformatf("core reset in cycle %0d of a crossing", k));
      wait_cycles(200);
    end
    for (int k = 0; k < 4; k++) begin
      links = tx_links;
      @(posedge core_clk);
      #(core_period * k / 4.0);
      expect_event(EV_RX_RESET, 400);
      rx_reset(RX_RESET_MIN);
      wait_relink(links, 5000, $sformatf("rx reset in phase %0d", k));
    end
    links = tx_links;
    fork
      core_reset(CORE_RESET_MIN);
      rx_reset(RX_RESET_MIN);
    join
    reg_read(LANE_ID, value);
    wait_link(5000);
    wait_epochs(80000);
    finish_test();
  endtask

  // Every realignment cause in turn, each followed by a new link.
  task automatic cause(string what, logic [4:0] allowed, int required);
    int links;
    int count;
    int limit;
    links = tx_links;
    count = realign_count;
    event_allowed = allowed;
    if (required >= 0) begin
      expect_event(required, 2000);
    end
    limit = core_cycle + 4000;
    while (realign_count == count && core_cycle < limit) begin
      @(posedge core_clk);
    end
    hold_reads = 0;
    force_reads = 0;
    wait_relink(links, 8000, what);
    wait_cycles(40);
    event_allowed = '0;
    smp_checks = 1;
    wait_cycles(600);
  endtask

  task automatic test_realign();
    setup(1);
    phase_min = 8;
    phase_max = 60;
    power_up();
    wait_link(5000);
    wait_good(4'b1111, 60000, "before the realignments");

    hold_reads = 1;
    cause("overflow", 5'b00001, EV_OVERFLOW);
    smp_checks = 0;
    force_reads = 1;
    cause("underflow", 5'b00010, EV_UNDERFLOW);
    for (int octet = 0; octet < 3; octet++) begin
      tx_inject_char = K_F;
      tx_inject_frame = -1;
      tx_inject_octet = octet + 1;
      cause($sformatf("/F/ in octet %0d", octet), 5'b00100, EV_ALIGN);
    end
    tx_inject_char = K_A;
    tx_inject_frame = 5;
    tx_inject_octet = 4;
    cause("/A/ in frame 5", 5'b00100, EV_ALIGN);
    tx_inject_char = K_R;
    tx_inject_frame = 0;
    tx_inject_octet = 1;
    cause("/R/ in the data phase", 5'b00100, EV_ALIGN);
    tx_inject_char = 8'h00;
    tx_inject_frame = -1;
    tx_inject_octet = 2;
    cause("flagged octet 0x00", 5'b01000, EV_CGS_LOST);
    for (int octet = 0; octet < 4; octet++) begin
      tx_inject_char = K_K;
      tx_inject_octet = octet + 1;
      cause($sformatf("/K/ in octet %0d of a frame", octet), 5'b01000, EV_CGS_LOST);
    end

    // a /Q/ later in the same frame must not hide the /K/
    for (int octet = 0; octet < 3; octet++) begin
      for (int later = octet + 1; later < 4; later++) begin
        tx_inject_char = K_K;
        tx_inject_octet = octet + 1;
        tx_inject_q_octet = later + 1;
        cause($sformatf("/K/ in octet %0d and /Q/ in octet %0d", octet, later), 5'b01000, EV_CGS_LOST);
      end
    end
    smp_checks = 0;
    phy_slip();
    cause("octet slip", 5'b01100, -1);
    smp_checks = 0;
    rx_pause = 20;
    cause("rx clock pause", 5'b01111, -1);
    realign_request = 1;
    cause("realignment from another lane", 5'b00000, -1);
    fork
      rx_reset(RX_RESET_MIN);
      cause("rx reset", 5'b10000, EV_RX_RESET);
    join
    tx_inject_octet = 0;
    wait_epochs(80000);
    read_all_status();
    finish_test();
  endtask

  // Every lane address read and written, unmapped ones included, with back-to-back requests.
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    setup(1);
    phase_min = 8;
    phase_max = 60;
    power_up();
    for (int a = 0; a < 256; a++) begin
      reg_read(8'(a), value);
    end
    wait_link(5000);
    for (int a = 0; a < 256; a++) begin
      pattern = $urandom;
      if (a >= 8'h10 && a < 8'h20 && a % 4 == 0) begin
        pattern[8:0] = CFG_DEFAULT[8:0];
      end
      reg_write(8'(a), pattern);
      reg_read(8'(a), value);
    end
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, $urandom % 3, $urandom % 64, 1);
      expect_carrier_unlocked(c, "register sweep");
      set_carrier(c, NUM_60K, 0, 1);
    end

    // back-to-back requests, each in the cycle after the last acknowledge
    for (int a = 0; a < 64; a++) begin
      @(posedge core_clk);
      cfg_req <= 1;
      cfg_write <= 0;
      cfg_addr <= 8'(4 * a);
      @(posedge core_clk);
      cfg_req <= 0;
      repeat (ACK_DELAY - 1) @(posedge core_clk);
    end
    wait_cycles(10);
    for (int a = 0; a < 256; a++) begin
      reg_read(8'(a), value);
    end
    wait_epochs(80000);
    finish_test();
  endtask

  // HOLD-OFF LATENCY
  // After a realignment pulse the core side holds the buffer cleared for about HOLD_CYCLES core
  // cycles, and the rx side sees the end of the hold through the two-flop synchronizer of the core
  // flag. The end of the hold depends on the rx phase by less than one rx_clk cycle, so a single
  // word of four /K/ sampled on the first rx_clk edge after core cycle HOLD_CYCLES must be refused,
  // and one sampled on the third must give code-group sync.

  always @(posedge core_clk) begin
    if (eb_realign === 1'b1) begin
      realign_seen_time = $realtime;
    end
  end

  // Time of the first rx_clk edge after t, from the free-running rx clock.
  function automatic real rx_edge_after(real t);
    real edge_time;
    edge_time = rx_phase + rx_period * $ceil((t - rx_phase) / rx_period + 1.0e-6);
    return edge_time;
  endfunction

  task automatic holdoff_trial(int position, output bit accepted, output int expected, output bit judged);
    real release_time;
    real edge_time;
    int count;
    count = realign_count;
    realign_request = 1;
    while (realign_count == count) begin
      @(posedge core_clk);
    end
    wait_cycles(3);
    release_time = realign_seen_time + hold_cycles * core_period;
    edge_time = rx_edge_after(release_time);

    // An rx edge within 50 ps of the release leaves the order of the two edges to the simulator.
    judged = edge_time - release_time > 0.05 && edge_time - release_time < rx_period - 0.05;
    edge_time += rx_period * (position - 1);
    k_sample_time = edge_time;
    expected = position >= RX_TAKEN;
    if (verbose) begin
      $display("bench: hold-off trial, release at %.3f ns, word sampled at %.3f ns (edge %0d)", release_time, edge_time, position);
    end
    wait_cycles(120);
    accepted = eb_cgs === 1'b1;
    k_sample_time = -1.0;
  endtask

  task automatic test_holdoff();
    bit accepted;
    int expected;
    bit judged;
    int trials;
    setup(1);
    power_up();
    wait_link(5000);
    smp_checks = 0;
    tx_quiet = 1;
    wait_cycles(200);
    trials = 0;
    for (int turn = 0; turn < 16; turn++) begin
      for (int position = calibrate ? -2 : RX_REFUSED; position <= (calibrate ? 5 : RX_TAKEN); position += calibrate ? 1 : RX_TAKEN - RX_REFUSED) begin
        holdoff_trial(position, accepted, expected, judged);
        trials += judged;
        if (calibrate) begin
          $display("bench: calibrate turn %0d position %0d accepted %0d", turn, position, accepted);
        end else if (judged && accepted != expected) begin
          fail($sformatf("hold-off: a word of four /K/ on rx edge %0d after core cycle %0d was %0s", position,
                         HOLD_CYCLES, accepted ? "taken" : "refused"));
        end
      end
      wait_cycles(int'($urandom % 5));
    end
    $display("bench: %0d hold-off trials", trials);
    tx_quiet = 0;
    smp_checks = 1;
    realign_request = 1;
    wait_cycles(10);
    wait_link(5000);
    wait_cycles(2000);
    finish_test(-1, 0);
  endtask

  // From the next prefix start of carrier c on, its symbol edges move by shift samples. Unless the
  // shift is a plain one, the added samples repeat the end of the following body, so that prefix
  // is shift samples longer than its numerology gives. The carrier's epoch ends there.

  function automatic void stretch_prefix(int c, int n);
    carrier_model model;
    symbol_t s;
    model = signal.lane.carrier[c];
    s = model.symbol_at(n);
    if (s.ps != n) begin
      return;
    end
    model.set_timing(n, model.seg_code[model.seg_code.size() - 1], model.seg_h0[model.seg_h0.size() - 1] + stretch_shift[c],
                     model.seg_seed[model.seg_seed.size() - 1]);
    if (stretch_shift[c] > 0 && !stretch_epoch[c]) begin
      signal.add_copy(c, n, n + stretch_shift[c] - 1, -s.n);
    end
    epoch_close(c, n);
    if (stretch_epoch[c]) begin
      epoch_open(c, n + 3 * (s.n + s.lact));
      stretch_epoch[c] = 0;

      // The symbol that starts at the shift has no single right place, so its marks are not judged.
      exempt_from[c].push_back(n - 2);
      exempt_to[c].push_back(n + 2);
    end
    if (verbose) begin
      $display("bench: carrier %0d prefix at sample %0d stretched by %0d samples", c, n, stretch_shift[c]);
    end
    stretch_shift[c] = 0;
  endfunction

  // Carriers 0 and 1 meet symbol 0 before their index is known and must identify its long prefix.
  // Carriers 2 and 3 lock with the index unknown, then their symbol edges jump by more than the
  // long prefix's 32 samples, which must not pass as a long prefix.
  task automatic test_long_prefix();
    logic [31:0] value;
    setup(1);
    phase_min = 8;
    phase_max = 40;
    first_symbol[0] = 27;
    first_symbol[1] = 26;
    power_up();
    wait_link(5000);
    wait_good(4'b1100, 60000, "carriers 2 and 3");
    wait_owed(2, 30000);
    stretch_shift[2] = 36;
    stretch_shift[3] = 40;
    repeat (30) begin
      wait_cycles(1500);
      read_all_status();
    end
    wait_epochs(100000);
    for (int c = 0; c < 2; c++) begin
      reg_read(CARRIER_STATUS + 8'(4 * c), value);
      if (!value[1]) begin
        fail($sformatf("carrier %0d: symbol index not known after its long prefix (CARRIER_STATUS %h)", c, value));
      end
    end

    // The next symbol 0 of carriers 0 and 1 comes from the count alone, one half subframe later,
    // and its mark must carry sym_long. Carriers 2 and 3 are off meanwhile.
    set_carrier(2, NUM_60K, 0, 0);
    set_carrier(3, NUM_60K, 0, 0);
    while (word_sample(words_read) < link_start_sample + HALF_SUBFRAME + 2 * (phase_max + 1200) && core_cycle < 700000) begin
      wait_cycles(20000);
      read_all_status();
    end
    finish_test();
  endtask

  // Carrier 2 is cleared while reads pause after one of its own words, and its samples from just
  // before the clear on are 1,024 times weaker. The threshold restarts from 0 at the clear, so the
  // first whole symbol after it, about 60 samples in, must give the lock.
  task automatic test_threshold();
    int target;
    int limit;
    setup(1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    wait_link(5000);
    wait_good(4'b0100, 60000, "carrier 2 before the clear");
    begin
      target = sample_now() + 3;
      signal.quiet_from[2] = target;
      tx_code[2] = NUM_60K;
      phase_min = 55;
      phase_max = 65;
      new_timing(2, target + 2);
      pause_word = 4 * (target + 1 - link_start_sample) + 2;
      limit = core_cycle + 2000;
      while (reads_taken - 129 < pause_word && core_cycle < limit) begin
        @(posedge core_clk);
      end
      if (reads_taken - 129 != pause_word) begin
        fail($sformatf("reads did not pause after word %0d", pause_word));
      end
      wait_cycles(8);
      set_carrier(2, NUM_60K, 1, 1);
      pause_word = -1;
      wait_epochs(60000);
    end
    read_all_status();
    finish_test();
  endtask

  // Symbol edges that move by one or two samples while the carriers are locked: the tracker
  // corrects its count, sends a bad verdict for the mark under the old count and sends that mark
  // again. Carriers 0 and 1 move before their first judgement, while the count is not yet
  // trusted, and carriers 2 and 3 after it.
  task automatic test_correction();
    int shift [4] = '{2, -2, 1, -1};
    setup(1);
    phase_min = 8;
    phase_max = 60;
    power_up();
    wait_link(5000);
    wait_owed(0, 40000);
    wait_owed(1, 4000);
    for (int c = 0; c < 2; c++) begin
      stretch_epoch[c] = 1;
      stretch_shift[c] = shift[c];
    end
    wait_good(4'b1100, 40000, "carriers 2 and 3");
    for (int c = 2; c < 4; c++) begin
      stretch_epoch[c] = 1;
      stretch_shift[c] = shift[c];
    end
    while (stretch_shift[2] != 0 || stretch_shift[3] != 0) begin
      wait_cycles(100);
    end
    wait_epochs(150000);
    read_all_status();
    finish_test();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        watchdog_us = 170.0;
        test_workload();
      end
      "numerology": begin
        watchdog_us = 300.0;
        test_numerology();
      end
      "config": begin
        watchdog_us = 180.0;
        test_config();
      end
      "core_reset": begin
        watchdog_us = 150.0;
        test_core_reset();
      end
      "rx_reset": begin
        watchdog_us = 150.0;
        test_rx_reset();
      end
      "reset_min": begin
        watchdog_us = 150.0;
        test_reset_min();
      end
      "realign": begin
        watchdog_us = 150.0;
        test_realign();
      end
      "holdoff": begin
        watchdog_us = 60.0;
        test_holdoff();
      end
      "long_prefix": begin
        watchdog_us = 680.0;
        test_long_prefix();
      end
      "threshold": begin
        watchdog_us = 150.0;
        test_threshold();
      end
      "correction": begin
        watchdog_us = 220.0;
        test_correction();
      end
      "registers": begin
        watchdog_us = 150.0;
        test_registers();
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    verbose = $test$plusargs("verbose");
    free_edges = $test$plusargs("free_edges");
    calibrate = $test$plusargs("calibrate");
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($urandom(seed));
    run_test();
  end

  initial begin
    wait (clocks_on);
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    $display("BENCH FAIL: watchdog after %.0f us in test %s", watchdog_us, test_name);
    $finish;
  end

endmodule
