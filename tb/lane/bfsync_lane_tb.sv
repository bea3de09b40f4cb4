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
  logic drive_rx_rst_n = 1;
  logic [31:0] drive_rx_data = '0;
  logic [3:0] drive_rx_ctrl = '0;
  logic drive_core_rst_n = 1;
  logic drive_eb_rd_en = 0;
  logic drive_eb_realign = 0;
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
  logic drive_cfg_req = 0;
  logic drive_cfg_write = 0;
  logic [7:0] drive_cfg_addr = '0;
  logic [31:0] drive_cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [LANE_SCAN-1:0] scan_out;

  // PORT DRIVE
  // The bench changes inputs on the clock edge. In a routed netlist the edge reaches
  // the flops through the clock tree, so every input reaches its pin, and the checks
  // that watch it, 50 ps later, as it would from a register of the top.
  localparam real PIN_DELAY = 0.05;
  wire rx_rst_n;
  wire [31:0] rx_data;
  wire [3:0] rx_ctrl;
  wire core_rst_n;
  wire eb_rd_en;
  wire eb_realign;
  wire cfg_req;
  wire cfg_write;
  wire [7:0] cfg_addr;
  wire [31:0] cfg_wdata;
  assign #(PIN_DELAY) rx_rst_n = drive_rx_rst_n;
  assign #(PIN_DELAY) rx_data = drive_rx_data;
  assign #(PIN_DELAY) rx_ctrl = drive_rx_ctrl;
  assign #(PIN_DELAY) core_rst_n = drive_core_rst_n;
  assign #(PIN_DELAY) eb_rd_en = drive_eb_rd_en;
  assign #(PIN_DELAY) eb_realign = drive_eb_realign;
  assign #(PIN_DELAY) cfg_req = drive_cfg_req;
  assign #(PIN_DELAY) cfg_write = drive_cfg_write;
  assign #(PIN_DELAY) cfg_addr = drive_cfg_addr;
  assign #(PIN_DELAY) cfg_wdata = drive_cfg_wdata;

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
  localparam real PREFIX_NOISE = 0.3;      // noise of a directed run, against GAUSS_SIGMA

  // Directed tests set single samples to chosen values and add noise to one run of samples per
  // carrier, or to every prefix sample of a carrier, after every rule of the lane model.
  class directed_signal extends lane_signal;
    logic [31:0] fixed_value [longint];    // by 4 n + carrier
    int noise_from [4];
    int noise_to [4];
    int noise_seed [4];
    real prefix_noise [4];                 // noise on every prefix sample, against GAUSS_SIGMA

    function new(int index);
      super.new(index);
      for (int c = 0; c < 4; c++) begin
        noise_from[c] = 32'h7FFF_FFFF;
        noise_to[c] = -1;
        noise_seed[c] = 0;
        prefix_noise[c] = 0.0;
      end
    endfunction

    function void set_sample(int c, int n, logic [31:0] value);
      fixed_value[4 * longint'(n) + longint'(c)] = value;
    endfunction

    function real noise_ratio(int c, int n);
      symbol_t s;
      if (n >= noise_from[c] && n <= noise_to[c]) begin
        return PREFIX_NOISE;
      end
      if (prefix_noise[c] == 0.0 || fft_size(lane.carrier[c].code_at(n)) == 0) begin
        return 0.0;
      end
      s = lane.carrier[c].symbol_at(n);
      return n - s.ps < s.lact ? prefix_noise[c] : 0.0;
    endfunction

    function logic [31:0] directed_value(int c, int n, logic [31:0] value);
      logic [31:0] bits;
      real ratio;
      real noise_i;
      real noise_q;
      if (fixed_value.exists(4 * longint'(n) + longint'(c))) begin
        return fixed_value[4 * longint'(n) + longint'(c)];
      end
      ratio = noise_ratio(c, n);
      if (ratio > 0.0) begin
        bits = mix({16'h0300 + 16'(noise_seed[c]), 8'(c), 32'(n)});
        normal_pair((real'(bits[31:16]) + 0.5) / 65536.0, (real'(bits[15:0]) + 0.5) / 65536.0, noise_i, noise_q);
        value = {clip(real'($signed(value[31:16])) + ratio * GAUSS_SIGMA * noise_i),
                 clip(real'($signed(value[15:0])) + ratio * GAUSS_SIGMA * noise_q)};
      end
      return value;
    endfunction

    // Octet 3 of slot 3 at sample 8m + 7 must still repeat that of slot 2, or no /A/ ends the
    // multiframe.
    function logic [31:0] tx_value(int c, int n);
      logic [31:0] value;
      logic [31:0] slot_2;
      value = directed_value(c, n, super.tx_value(c, n));
      if (c == 3 && (n & 7) == 7) begin
        slot_2 = directed_value(2, n, super.tx_value(2, n));
        value[7:0] = slot_2[7:0];
      end
      return value;
    endfunction
  endclass

  directed_signal signal;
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
  bit stretch_sole [4];                    // an earlier shift whose predicted body end stays the sole maximum
  int stretch_at [4];                      // prefix at which the last shift began
  int exempt_from [4][$];                  // samples whose marks may go either way
  int exempt_to [4][$];
  int quiet_first [4][$];                  // samples whose metric is quiet, so no body end there may pass
  int quiet_last [4][$];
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
    drive_rx_data <= word;
    drive_rx_ctrl <= flags;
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
      drive_eb_rd_en <= 0;
      drive_eb_realign <= 0;
      sync_n <= 0;
    end else begin
      trigger = realign_request || (ds_state != DS_SYNC && ds_event_q != 0);
      realign_request = 0;
      if (force_reads || (ds_state == DS_RUN && !trigger && eb_level_ok === 1'b1 && !hold_reads
                          && !(pause_word >= 0 && reads_issued - 129 == pause_word))) begin
        drive_eb_rd_en <= 1;
        reads_issued++;
      end else begin
        drive_eb_rd_en <= 0;
      end
      drive_eb_realign <= trigger;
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
  int carrier_ok [4];
  int carrier_bad [4];
  int misplaced_ok_sample [4][$];         // marks whose ok verdict failed the check
  bit misplaced_ok_long [4][$];
  bit misplaced_ok_lock [4][$];
  int carrier_ok_lock [4];                 // ok verdicts for marks sent on a lock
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
    int body_end;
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
      carrier_bad[c]++;
      return;
    end
    verdicts_ok++;
    carrier_ok[c]++;
    if (lock_mark[c].exists(i)) begin
      carrier_ok_lock[c]++;
    end
    body_end = word_sample(i) + prefix_length(m.numerology, m.long_prefix) + fft_size(m.numerology) - 1;
    for (int k = 0; k < quiet_first[c].size(); k++) begin
      if (body_end >= quiet_first[c][k] && body_end <= quiet_last[c][k]) begin
        fail($sformatf("carrier %0d: ok verdict for the mark at sample %0d, whose body end %0d is quiet", c, word_sample(i), body_end));
      end
    end
    if (!m.placed && exempt(c, word_sample(i))) begin
      return;
    end
    if (!m.placed) begin
      misplaced_ok_sample[c].push_back(word_sample(i));
      misplaced_ok_long[c].push_back(m.long_prefix);
      misplaced_ok_lock[c].push_back(lock_mark[c].exists(i));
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
    drive_cfg_req <= 1;
    drive_cfg_write <= write;
    drive_cfg_addr <= address;
    drive_cfg_wdata <= wdata;
    @(posedge core_clk);
    drive_cfg_req <= 0;
    drive_cfg_write <= $urandom;
    drive_cfg_addr <= $urandom;
    drive_cfg_wdata <= $urandom;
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
    drive_core_rst_n <= 0;
    repeat (cycles) @(posedge core_clk);
    drive_core_rst_n <= 1;
  endtask

  task automatic rx_reset(int cycles);
    mark_clear();
    smp_tail_optional = 1;
    drive_rx_rst_n = 0;
    repeat (cycles) @(posedge rx_clk);
    #(rx_period * 0.4);
    drive_rx_rst_n = 1;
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
          if (s.ps != first_long && !(free_edges && s.ps == first) && !model.edge_may_tie(s)) begin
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
      stretch_sole[c] = 0;
      stretch_at[c] = -NEVER;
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
    drive_core_rst_n = 0;
    drive_rx_rst_n = 0;
    clocks_on = 1;
    #(reset_ns);
    @(posedge core_clk);
    drive_core_rst_n <= 1;
    drive_rx_rst_n = 1;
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

  // QUIET SYMBOLS
  // The first symbol that carrier c must catch after its last restart gets QUIET_RUN zero samples
  // after the first sample of its prefix, and the same after their copies in the body, so the copy
  // stays exact. The metric is then quiet from the last body zero until QUIET_RUN samples after the
  // body end, over the whole tracking search, so the mark of that symbol must get a bad verdict and
  // the next symbol becomes the first that must be good. The first prefix sample and its copy are
  // left alone, because they keep the body end of the symbol before from tying.
  localparam int QUIET_RUN = 16;           // equal samples in a row that mark a constant input

  int quiet_prefix [4][$];

  function automatic void quiet_symbol(int c);
    carrier_model model;
    symbol_t s;
    int first_long;
    int normal;
    int body_end;
    model = signal.lane.carrier[c];
    s = model.symbol_at(first_must_window(model, epoch_start[c][$], NEVER - 1, first_long));
    normal = prefix_length(model.code_at(s.ps), 0);
    if (s.lact != normal || s.ps < sample_now()) begin
      fail($sformatf("bench: carrier %0d has no quiet symbol at sample %0d", c, s.ps));
      return;
    end
    body_end = s.ps + s.lact + s.n - 1;
    signal.add_alter(c, s.ps + 1, s.ps + QUIET_RUN, ALTER_ZERO);
    signal.add_alter(c, body_end - normal + 2, body_end - normal + 1 + QUIET_RUN, ALTER_ZERO);
    quiet_first[c].push_back(body_end - normal + 1 + QUIET_RUN);
    quiet_last[c].push_back(body_end + QUIET_RUN);
    quiet_prefix[c].push_back(s.ps);
    epoch_start[c][epoch_start[c].size() - 1] = body_end - (s.n + normal - 1 + DETECT_MARGIN);
  endfunction

  // Every quiet symbol must have had its mark judged, which check_verdict requires to be bad.
  function automatic void check_quiet_symbols();
    int k;
    string verdict;
    for (int c = 0; c < CONTEXTS; c++) begin
      foreach (quiet_prefix[c][q]) begin
        k = log_verdict_for(c, quiet_prefix[c][q]);
        if (k < 0) begin
          fail($sformatf("carrier %0d: no verdict for the mark of the quiet symbol at sample %0d", c, quiet_prefix[c][q]));
        end else begin
          verdict = log_verdict_ok[c][k] ? "ok" : "bad";
          $display("bench: carrier %0d: quiet symbol at sample %0d, %s verdict", c, quiet_prefix[c][q], verdict);
        end
      end
    end
  endfunction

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
  // transmitter and a carrier turned off and on again. After each restart the first symbol that a
  // carrier must catch is a quiet symbol.
  task automatic test_numerology();
    setup(1);
    phase_min = 8;
    phase_max = 60;
    signal.loud[0] = 1;
    tx_code[0] = NUM_15K;
    tx_code[1] = NUM_30K;
    drive_core_rst_n = 0;
    drive_rx_rst_n = 0;
    clocks_on = 1;
    #60;
    @(posedge core_clk);
    drive_core_rst_n <= 1;
    wait_cycles(8);
    set_carrier(0, NUM_15K, 0, 1);
    set_carrier(1, NUM_30K, 0, 1);
    drive_rx_rst_n = 1;
    wait_link(5000);
    for (int c = 0; c < CONTEXTS; c++) begin
      quiet_symbol(c);
    end
    wait_good(4'b1100, 80000, "60 kHz carriers");

    // carrier 3 to 30 kHz, carrier 2 off and on again at 15 kHz
    retime(3, NUM_30K);
    wait_cycles(200);
    set_carrier(3, NUM_30K, 0, 1);
    quiet_symbol(3);
    set_carrier(2, NUM_OFF, 0, 1);
    expect_carrier_unlocked(2, "numerology code 3");
    wait_cycles(3000);
    signal.alternate_from[2] = sample_now() + 1;
    retime(2, NUM_15K);
    wait_cycles(200);
    set_carrier(2, NUM_15K, 0, 1);
    quiet_symbol(2);
    wait_epochs(450000);
    read_all_status();
    check_quiet_symbols();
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
    // The latest first window end after the write (58,110 cycles), and with free edges a symbol
    // more (about 18,900 cycles at 60 kHz) for a lock on a tied peak and one for a tied body end.
    wait_good(4'b1111, 100000, "before the core reset");
    wait_cycles(300);
    fork
      core_reset(100);
      begin
        wait_cycles(40);
        @(posedge core_clk);
        drive_cfg_req <= 1;
        drive_cfg_addr <= LANE_ID;
        drive_cfg_write <= 0;
        @(posedge core_clk);
        drive_cfg_req <= 0;
      end
    join

    // The pin rose after the last edge, so a request now is seen in the last cycle of the
    // partition's reset and dropped, and the next one is taken.
    drive_cfg_req <= 1;
    drive_cfg_write <= 0;
    drive_cfg_addr <= CARRIER_CFG + 8'd4;
    @(posedge core_clk);
    drive_cfg_addr <= LANE_ID;
    @(posedge core_clk);
    drive_cfg_req <= 0;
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
  // reset begun in each core cycle of an rx word's crossing. After the last reset every carrier's
  // first whole symbol starts FLUSH_PHASE samples after the restart.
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
    phase_min = FLUSH_PHASE;
    phase_max = FLUSH_PHASE;
    fork
      core_reset(CORE_RESET_MIN);
      rx_reset(RX_RESET_MIN);
    join
    reg_read(LANE_ID, value);
    wait_link(5000);
    expect_late_locks("both resets");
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
      drive_cfg_req <= 1;
      drive_cfg_write <= 0;
      drive_cfg_addr <= 8'(4 * a);
      @(posedge core_clk);
      drive_cfg_req <= 0;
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
    if (stretch_sole[c]) begin
      arrange_early_step(c, n, stretch_shift[c]);
      check_early_step(c, tx_data_start / 4, n, stretch_shift[c]);
      stretch_sole[c] = 0;
    end
    stretch_at[c] = n;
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
  // Carrier 0 restarts just before it and locks on a tie, as in test_tied_lock_probe. Carriers 2
  // and 3 lock with the index unknown, then their symbol edges jump by more than the long
  // prefix's 32 samples, which must not pass as a long prefix.
  task automatic test_long_prefix();
    logic [31:0] value;
    int n0;
    setup(1);
    phase_min = 8;
    phase_max = 40;
    first_symbol[0] = 27;
    first_symbol[1] = 26;
    power_up();
    wait_data_phase(0, 5000);
    n0 = tx_data_start / 4;
    place_symbol(0, 0, TIED_PHASE);
    arrange_tied_lock(0, n0 + TIED_PHASE, 0);
    void'(tied_lock_data(0, n0, n0 + TIED_PHASE, 1));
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
    check_tied_lock(0, n0, n0 + TIED_PHASE);
    finish_test();
  endtask

  // Carrier 2 is cleared while reads pause after one of its own words, and its samples from just
  // before the clear on are 1,024 times weaker. The threshold restarts from 0 at the clear, so the
  // first whole symbol after it, about 60 samples in, must give the lock. Carriers 0, 1 and 3 start
  // with a quiet symbol.
  task automatic test_threshold();
    int target;
    int limit;
    setup(1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    wait_link(5000);
    quiet_symbol(0);
    quiet_symbol(1);
    quiet_symbol(3);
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

    // one symbol more, for the one that each quiet symbol took from carriers 0, 1 and 3
    wait_sample(word_sample(words_read) + fft_size(NUM_60K) + prefix_length(NUM_60K, 0), 30000);
    read_all_status();
    check_quiet_symbols();
    finish_test();
  endtask

  // Symbol edges that move by one or two samples while the carriers are locked: the tracker
  // corrects its count, sends a bad verdict for the mark under the old count and sends that mark
  // again. Carriers 0 and 1 move before their first judgement, while the count is not yet
  // trusted, and carriers 2 and 3 after it. The earlier steps (carriers 1 and 3) leave their
  // predicted body end the sole maximum with a term that is no copy, and the mark at the step
  // must still get a bad verdict.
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
      stretch_sole[c] = shift[c] < 0;
      stretch_shift[c] = shift[c];
    end
    wait_good(4'b1100, 40000, "carriers 2 and 3");
    for (int c = 2; c < 4; c++) begin
      stretch_epoch[c] = 1;
      stretch_sole[c] = shift[c] < 0;
      stretch_shift[c] = shift[c];
    end
    while (stretch_shift[2] != 0 || stretch_shift[3] != 0) begin
      wait_cycles(100);
    end
    wait_epochs(150000);
    read_all_status();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (shift[c] < 0) begin
        check_step_verdict(c, stretch_at[c], shift[c]);
      end
    end
    finish_test();
  endtask

  // TRACKER LOG
  // What the sym_ port showed for each carrier since the data phase of the link began, and
  // limits that some tests set on locked marks.
  localparam int FIRST_WINDOW_CYCLES = 58110; // latest first window end at 60 kHz and offset 0, in cycles from the read of word 0
  localparam int TRACK_SYMBOLS = 6;           // symbols after a timing step by which every mark must be good again
  localparam int IDLE_STRETCH = 6000;         // samples of idle input after lock, long enough for the lock to end in it
  localparam int FLUSH_PHASE = 7;             // first whole symbol after a realignment, in samples from the restart

  int log_lock [4];                           // prefix sample of the first locked mark
  int log_lock_read [4];                      // the carrier's last sample read when that mark left
  int log_good_cycle [4];                     // end of the first aligned window, in cycles from the read of word 0
  int log_mark_sample [4][$];                 // locked marks
  bit log_mark_long [4][$];
  bit log_mark_known [4][$];
  int log_known_end [4][$];                   // last word of each placed window sent as known
  int log_verdict_sample [4][$];
  bit log_verdict_ok [4][$];
  int log_verdict_read [4][$];                // the carrier's last sample read when the verdict left
  bit log_unlocked [4];                       // no locked mark since the carrier was last seen unlocked
  bit lock_mark [4][int];                     // word index of each mark sent on a lock
  int lock_barred_from [4][$];                // no lock may begin while the carrier reads these samples
  int lock_barred_to [4][$];
  bit log_reads_on = 0;

  function automatic void log_reset();
    for (int c = 0; c < 4; c++) begin
      log_lock[c] = NEVER;
      log_lock_read[c] = NEVER;
      log_good_cycle[c] = NEVER;
      log_unlocked[c] = 1;
      log_mark_sample[c].delete();
      log_mark_long[c].delete();
      log_mark_known[c].delete();
      log_known_end[c].delete();
      log_verdict_sample[c].delete();
      log_verdict_ok[c].delete();
      log_verdict_read[c].delete();
      lock_mark[c].delete();
    end
  endfunction

  function automatic void log_event(int c, int i);
    int n;
    int read;
    int code;
    carrier_model model;
    if (c >= CONTEXTS || i < 0) begin
      return;
    end
    model = signal.lane.carrier[c];
    n = word_sample(i);
    read = carrier_read_word[c] >= 0 ? word_sample(carrier_read_word[c]) : -NEVER;
    code = int'(sym_numerology);
    if (sym_kind == 2'd0 && !sym_lock) begin
      log_unlocked[c] = 1;
    end else if (sym_kind == 2'd0) begin
      if (log_lock[c] == NEVER) begin
        log_lock[c] = n;
        log_lock_read[c] = read;
      end
      log_mark_sample[c].push_back(n);
      log_mark_long[c].push_back(sym_long);
      log_mark_known[c].push_back(sym_known);
      if (log_unlocked[c]) begin
        for (int k = 0; k < lock_barred_from[c].size(); k++) begin
          if (read >= lock_barred_from[c][k] && read <= lock_barred_to[c][k]) begin
            fail($sformatf("carrier %0d: locked at sample %0d on idle input (mark at sample %0d), no lock before sample %0d",
                           c, read, n, lock_barred_to[c][k] + 1));
          end
        end
      end
      if (log_unlocked[c]) begin
        lock_mark[c][i] = 1;
      end
      log_unlocked[c] = 0;
      if (sym_known && mark_placed(model, n, sym_long, code)) begin
        log_known_end[c].push_back(i + 4 * (prefix_length(code, sym_long) + fft_size(code) - 1 - int'(sym_offset)));
      end
    end else if (sym_kind == 2'd1 || sym_kind == 2'd2) begin
      log_verdict_sample[c].push_back(n);
      log_verdict_ok[c].push_back(sym_kind == 2'd1);
      log_verdict_read[c].push_back(read);
      if (sym_kind == 2'd1 && log_good_cycle[c] == NEVER) begin
        log_good_cycle[c] = core_cycle - word_read_cycle[0];
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (reads_on && !log_reads_on) begin
      log_reset();
    end
    log_reads_on = reads_on;
    if (armed && reads_on && rst_low_edges == 0 && core_cycle > zero_until && core_cycle > sym_quiet_until
        && sym_valid === 1'b1) begin
      log_event(int'(sym_index[1:0]), unwrap_index(sym_index));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reads_on && log_good_cycle[c] == NEVER && log_known_end[c].size() > 0 && log_known_end[c][0] <= words_read) begin
        log_good_cycle[c] = core_cycle - word_read_cycle[0];
      end
    end
  end

  // Index of the verdict for the mark at sample n, or -1.
  function automatic int log_verdict_for(int c, int n);
    for (int k = 0; k < log_verdict_sample[c].size(); k++) begin
      if (log_verdict_sample[c][k] == n) begin
        return k;
      end
    end
    return -1;
  endfunction

  // STIMULUS CONTROL
  task automatic wait_data_phase(int links_before, int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (tx_links == links_before && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (tx_links == links_before) begin
      fail("the transmitter started no data phase");
    end
  endtask

  task automatic wait_sample(int n, int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (word_sample(words_read) < n && core_cycle < limit) begin
      wait_cycles(20);
    end
    if (word_sample(words_read) < n) begin
      fail($sformatf("the run ends before sample %0d (sample %0d read)", n, word_sample(words_read)));
    end
  endtask

  // Carrier c's symbol k starts a samples after the data phase begins. It must be called between
  // the start of the ILAS and the first data frame.
  function automatic void place_symbol(int c, int k, int a);
    carrier_model model;
    int n0;
    model = signal.lane.carrier[c];
    n0 = tx_data_start / 4;
    model.set_timing(n0, tx_code[c], carrier_model::h0_for(tx_code[c], k, n0 + a), model.seg_seed[model.seg_seed.size() - 1]);
  endfunction

  // First prefix of symbol 0 at or after sample n.
  function automatic int next_long_prefix(int c, int n);
    carrier_model model;
    symbol_t s;
    model = signal.lane.carrier[c];
    s = model.symbol_at(n);
    while (s.k != 0 || s.ps < n) begin
      s = model.next_symbol(s);
    end
    return s.ps;
  endfunction

  // From the prefix of carrier c that starts after sample n on, every symbol edge moves by shift
  // samples. With lengthen set the added samples repeat the end of the following body, so that
  // prefix is shift samples longer. Otherwise a later step sends the last body samples before it
  // again and an earlier one drops the first prefix samples. The epoch starts again so that the
  // mark of the TRACK_SYMBOLS-th symbol after the step must be good.
  function automatic int step_timing(int c, int n, int shift, bit lengthen);
    carrier_model model;
    symbol_t s;
    int code;
    int normal;
    int restart;
    model = signal.lane.carrier[c];
    code = model.code_at(n);
    normal = fft_size(code) + prefix_length(code, 0);
    s = model.next_symbol(model.symbol_at(n));
    model.set_timing(s.ps, code, model.seg_h0[model.seg_h0.size() - 1] + shift, model.seg_seed[model.seg_seed.size() - 1]);
    if (lengthen) begin
      signal.add_copy(c, s.ps, s.ps + shift - 1, -s.n);
    end
    epoch_close(c, s.ps);
    restart = s.ps + shift + (TRACK_SYMBOLS - 1) * normal - (normal - 1 + DETECT_MARGIN);
    epoch_open(c, restart);
    return s.ps;
  endfunction

  // Sends a realignment delay cycles after a read, with no read in between. With burst set the
  // read before that one is in the cycle before it, which needs a fill above the threshold.
  task automatic realign_during_reads(int delay, bit burst);
    logic [7:0] history;
    int count;
    int limit;
    history = '0;
    count = realign_count;
    if (burst) begin
      hold_reads = 1;
      wait_cycles(20);
      hold_reads = 0;
    end
    limit = core_cycle + 2000;
    while (core_cycle < limit) begin
      @(negedge core_clk);
      history = {history[6:0], drive_eb_rd_en === 1'b1};
      if (ds_state == DS_RUN && reads_taken > 128 && (history & 8'((1 << delay) - 1)) == 8'(1 << (delay - 1))
          && (!burst || history[delay])) begin
        break;
      end
    end
    realign_request = 1;
    while (realign_count == count && core_cycle < limit + 10) begin
      @(posedge core_clk);
    end
    if (realign_count == count) begin
      fail($sformatf("no realignment %0d cycles after a read", delay));
    end
  endtask

  // METRIC MODEL
  // The quantizer and the tracker's metric as the specification gives them, run over the samples
  // that the bench sends, so that a directed test can show that its data set up the case it names.
  // The restart is the first sample of the carrier that the quantizer and the sums take after a
  // reset, realignment or clear.
  localparam int HIGH_LEVEL = 30000;       // I or Q of a directed sample that quantizes to 3
  localparam int LOW_LEVEL = 2000;         // and to 1, both far from the threshold of uniform samples

  logic [3:0] model_sample [4][int];

  function automatic int magnitude16(logic [15:0] x);
    return x[15] ? -int'($signed(x)) : int'(x);
  endfunction

  function automatic void model_quantize(int c, int restart, int last);
    longint mean;
    int seen;
    int shift;
    int magnitude_i;
    int magnitude_q;
    longint threshold;
    logic [31:0] value;
    model_sample[c].delete();
    mean = 0;
    seen = 0;
    for (int n = restart; n <= last; n++) begin
      value = signal.tx_value(c, n);
      magnitude_i = magnitude16(value[31:16]);
      magnitude_q = magnitude16(value[15:0]);
      threshold = mean >> 6;
      model_sample[c][n] = {value[31], longint'(magnitude_i) > threshold, value[15], longint'(magnitude_q) > threshold};
      shift = seen >= 16 ? 5 : seen >= 8 ? 4 : seen >= 4 ? 3 : seen >= 2 ? 2 : seen;
      mean = mean + (longint'(magnitude_i + magnitude_q) << (5 - shift)) - ((mean + (longint'(1) << shift) - 1) >> shift);
      seen++;
    end
  endfunction

  function automatic int level_of(logic [1:0] x);
    return (x[0] ? 3 : 1) * (x[1] ? -1 : 1);
  endfunction

  function automatic logic [3:0] model_at(int c, int n);
    if (!model_sample[c].exists(n)) begin
      fail($sformatf("bench: the metric model of carrier %0d has no sample %0d", c, n));
      return '0;
    end
    return model_sample[c][n];
  endfunction

  // Term of sample n alone, |r(n) - r(n - N)|^2 of the quantized values.
  function automatic int model_term(int c, int n);
    logic [3:0] x;
    logic [3:0] y;
    int error_i;
    int error_q;
    x = model_at(c, n);
    y = model_at(c, n - fft_size(NUM_60K));
    error_i = level_of(x[3:2]) - level_of(y[3:2]);
    error_q = level_of(x[1:0]) - level_of(y[1:0]);
    return error_i * error_i + error_q * error_q;
  endfunction

  // Metric 2A - E at sample n of a 60 kHz carrier whose sums are full, with A from one's
  // complement magnitudes as the tracker forms it.
  function automatic int model_metric(int c, int n, output int energy);
    int sum_re;
    int sum_im;
    int abs_re;
    int abs_im;
    int larger;
    int smaller;
    logic [3:0] x;
    logic [3:0] y;
    sum_re = 0;
    sum_im = 0;
    energy = 0;
    for (int m = n - prefix_length(NUM_60K, 0) + 1; m <= n; m++) begin
      x = model_at(c, m);
      y = model_at(c, m - fft_size(NUM_60K));
      sum_re += level_of(x[3:2]) * level_of(y[3:2]) + level_of(x[1:0]) * level_of(y[1:0]);
      sum_im += level_of(x[1:0]) * level_of(y[3:2]) - level_of(x[3:2]) * level_of(y[1:0]);
      energy += level_of(x[3:2]) ** 2 + level_of(x[1:0]) ** 2 + level_of(y[3:2]) ** 2 + level_of(y[1:0]) ** 2;
    end
    abs_re = sum_re < 0 ? -sum_re - 1 : sum_re;
    abs_im = sum_im < 0 ? -sum_im - 1 : sum_im;
    larger = abs_re >= abs_im ? abs_re : abs_im;
    smaller = abs_re >= abs_im ? abs_im : abs_re;
    if ((smaller >> 1) >= (larger >> 3)) begin
      return 2 * larger - 2 * (larger >> 3) + 2 * (smaller >> 1) - energy;
    end
    return 2 * larger - energy;
  endfunction

  // Best metric over the tracking search of predicted body end p other than at p itself.
  function automatic int model_search_rival(int c, int p);
    int best;
    int value;
    int energy;
    best = -NEVER;
    for (int n = p - 4; n <= p + PEAK_CONFIRM; n++) begin
      value = model_metric(c, n, energy);
      if (n != p && value > best) begin
        best = value;
      end
    end
    return best;
  endfunction

  // Whether every probe sample after body end p lies within E/4 of peak. The probe covers
  // positions 29 to 33 of the next symbol and the tracker also takes position 28, so a probe that
  // must pass is checked from position 28 and one that must fail from position 29.
  function automatic bit model_probe(int c, int p, int peak, int first_position);
    int value;
    int energy;
    for (int position = first_position; position <= 33; position++) begin
      value = model_metric(c, p + 1 + position, energy);
      if (value + (energy >> 2) < peak) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // First lock of the acquisition search after the restart: the sample that confirms it, the body
  // end taken, the plateau and the maximum. Returns 0 when no search locks up to sample last.
  function automatic bit model_lock(int c, int restart, int last, output int confirm, output int body_end,
                                    output int plateau, output int peak);
    bit searching;
    bit passed;
    int age;
    int count;
    int place;
    int back;
    int value;
    int energy;
    searching = 0;
    passed = 0;
    age = 0;
    count = 0;
    place = 0;
    plateau = 0;
    peak = 0;
    for (int n = restart + fft_size(NUM_60K) + prefix_length(NUM_60K, 0) - 1; n <= last; n++) begin
      value = model_metric(c, n, energy);
      if (!searching) begin
        searching = 1;
        peak = value;
        age = 0;
        plateau = 0;
        count = 0;
        place = 0;
        passed = 4 * value + energy >= 0;
        continue;
      end
      if (count != 63) begin
        count++;
      end
      if (value > peak) begin
        peak = value;
        age = 0;
        plateau = 0;
        place = count;
        passed = 4 * value + energy >= 0;
      end else if (value == peak) begin
        plateau = plateau + age + 1 > 63 ? 63 : plateau + age + 1;
        age = 0;
        place = count;
        passed = 4 * value + energy >= 0;
      end else begin
        age++;
      end
      if (age == PEAK_CONFIRM) begin
        back = plateau < PLATEAU_LONG ? plateau : 0;
        if (passed && place >= PEAK_CONFIRM + back && (plateau <= 1 || (plateau >= PLATEAU_LONG && plateau <= 34))) begin
          confirm = n;
          body_end = n - PEAK_CONFIRM - back;
          return 1;
        end
        searching = 0;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] level_sample(bit i_negative, bit i_high, bit q_negative, bit q_high);
    int i_part;
    int q_part;
    i_part = i_high ? HIGH_LEVEL : LOW_LEVEL;
    q_part = q_high ? HIGH_LEVEL : LOW_LEVEL;
    return {16'(i_negative ? -i_part : i_part), 16'(q_negative ? -q_part : q_part)};
  endfunction

  // EARLY STEP
  // From the prefix at sample ps on, carrier c moves by shift (-1 or -2) samples, so that prefix
  // is 71 or 70 samples long. At the body end p that the old count predicts, the next symbol has
  // begun. Its prefix samples up to p are set to copy the first body samples of the stepped symbol
  // exactly, except at p, where Q is 1 against 3. The terms on either side miss by much: the one of
  // the sample before the stepped prefix and the one after p. With the other copies exact the
  // metric at p is -4 and the sole maximum of its search, although its own term is no copy.
  function automatic void arrange_early_step(int c, int ps, int shift);
    int p;
    int next_prefix;
    logic [31:0] value;
    p = ps + prefix_length(NUM_60K, 0) + fft_size(NUM_60K) - 1;
    next_prefix = p + 1 + shift;

    // next prefix and its originals in the next body
    for (int n = next_prefix; n <= p; n++) begin
      value = level_sample(0, 1, 0, n != p);
      signal.set_sample(c, n - fft_size(NUM_60K), level_sample(0, 1, 0, 1));
      signal.set_sample(c, n, value);
      signal.set_sample(c, n + fft_size(NUM_60K), value);
    end

    // terms after p and before the copies
    value = signal.tx_value(c, p + 1);
    signal.set_sample(c, p + 1 - fft_size(NUM_60K), level_sample(!value[31], 1, !value[15], 1));
    value = signal.tx_value(c, ps - 1);
    signal.set_sample(c, ps + fft_size(NUM_60K) - 1, level_sample(!value[31], 1, !value[15], 1));
  endfunction

  function automatic void check_early_step(int c, int restart, int ps, int shift);
    int p;
    int peak;
    int energy;
    int rival;
    int term;
    bit probe;
    symbol_t s;
    p = ps + prefix_length(NUM_60K, 0) + fft_size(NUM_60K) - 1;
    s = signal.lane.carrier[c].symbol_at(ps + 8);
    model_quantize(c, restart, p + 40);
    peak = model_metric(c, p, energy);
    rival = model_search_rival(c, p);
    term = model_term(c, p);
    probe = model_probe(c, p, peak, 29);
    $display("bench: carrier %0d: step of %0d at sample %0d, predicted body end %0d has metric %0d, its own term %0d, best other %0d",
             c, shift, ps, p, peak, term, rival);
    if (s.lact != prefix_length(NUM_60K, 0) || s.ps != ps + shift) begin
      fail($sformatf("bench: carrier %0d: the step at sample %0d does not shorten a normal prefix by %0d", c, ps, -shift));
    end
    if (4 * peak + energy < 0 || rival >= peak || probe) begin
      fail($sformatf("bench: carrier %0d: the predicted body end %0d is not the sole maximum of its search, or its probe passes", c, p));
    end
    if (8 * term <= -peak) begin
      fail($sformatf("bench: carrier %0d: the own term of the predicted body end %0d is within an eighth of its deficit", c, p));
    end
  endfunction

  // The mark sent under the old count at the stepped prefix must get a bad verdict.
  function automatic void check_step_verdict(int c, int ps, int shift);
    int k;
    k = log_verdict_for(c, ps);
    if (k < 0) begin
      fail($sformatf("carrier %0d: no verdict for the mark at sample %0d, sent before the prefix moved by %0d", c, ps, shift));
    end else if (log_verdict_ok[c][k]) begin
      fail($sformatf("carrier %0d: ok verdict for the mark at sample %0d, whose prefix moved by %0d", c, ps, shift));
    end else begin
      $display("bench: carrier %0d: bad verdict for the mark at sample %0d, whose prefix moved by %0d", c, ps, shift);
    end
  endfunction

  // TIED LOCK
  // Symbol 0 is the first whole symbol after the restart, and one sample of its long prefix, 73
  // in, differs from its body original. The metric is then an exact copy at the body end of a
  // normal prefix and the sample after it, and lower from there on, so the carrier locks on that
  // tie with the index unknown. The probe 32 samples later passes on the long prefix and marks
  // symbol 0, and the mark of symbol 1 follows.
  localparam int TIED_PHASE = 60;          // samples from the restart to the prefix of symbol 0
  localparam int TIED_SAMPLE = 73;         // prefix sample that differs

  function automatic void arrange_tied_lock(int c, int ps0, bit in_body);
    int n;
    n = ps0 + TIED_SAMPLE + (in_body ? fft_size(NUM_60K) : 0);
    signal.add_alter(c, n, n, ALTER_NEGATE);
  endfunction

  // Whether the data of carrier c give that sequence, by the metric model.
  function automatic bit tied_lock_data(int c, int restart, int ps0, bit report);
    int normal_end;
    int long_end;
    int p;
    int confirm;
    int body_end;
    int plateau;
    int peak;
    int energy;
    int rival;
    int term;
    bit locked;
    bit probe_long;
    bit probe_next;
    string result;
    normal_end = ps0 + prefix_length(NUM_60K, 0) + fft_size(NUM_60K) - 1;
    long_end = ps0 + prefix_length(NUM_60K, 1) + fft_size(NUM_60K) - 1;
    p = long_end + prefix_length(NUM_60K, 0) + fft_size(NUM_60K);
    model_quantize(c, restart, p + 40);
    locked = model_lock(c, restart, long_end + PEAK_CONFIRM, confirm, body_end, plateau, peak);
    probe_long = locked && model_probe(c, body_end, peak, 28);
    peak = model_metric(c, p, energy);
    rival = model_search_rival(c, p);
    term = model_term(c, p);
    probe_next = model_probe(c, p, peak, 29);
    if (!locked) begin
      result = $sformatf("no lock up to the body end of symbol 0 at sample %0d", long_end - restart);
    end else if (body_end != normal_end || plateau != 1) begin
      result = $sformatf("the first lock takes the body end at sample %0d with a plateau of %0d, not the tie at sample %0d",
                         body_end - restart, plateau, normal_end - restart);
    end else if (!probe_long) begin
      result = "the probe after the lock fails";
    end else if (4 * peak + energy < 0 || rival >= peak || 8 * term > -peak || probe_next) begin
      result = $sformatf("the body end of symbol 1 is not a sole maximum that may pass (metric %0d, best other %0d, own term %0d, probe %0d)",
                         peak, rival, term, probe_next);
    end else begin
      result = "";
    end
    if (report && result != "") begin
      fail($sformatf("bench: carrier %0d: %s", c, result));
    end else if (report) begin
      $display("bench: carrier %0d: by the model, lock on the tie at samples %0d and %0d confirmed at %0d, probe passes, symbol 1 body end %0d sole maximum",
               c, normal_end - restart, normal_end + 1 - restart, confirm - restart, p - restart);
    end
    return result == "";
  endfunction

  // Carriers with Gaussian samples get 30% noise on the long prefix of symbol 0, from the first
  // noise seed that gives the sequence.
  function automatic void choose_prefix_noise(int c, int restart, int ps0);
    signal.noise_from[c] = ps0;
    signal.noise_to[c] = ps0 + prefix_length(NUM_60K, 1) - 1;
    for (int key = 1; key <= 500; key++) begin
      signal.noise_seed[c] = key;
      if (tied_lock_data(c, restart, ps0, 0)) begin
        $display("bench: carrier %0d: prefix noise seed %0d", c, key);
        return;
      end
    end
    fail($sformatf("bench: carrier %0d: no prefix noise seed up to 500 gives a lock on a tie", c));
  endfunction

  // What the sym_ port showed: the first lock on the prefix after the tie, a bad verdict for it
  // from the probe, the mark of symbol 1 and an ok verdict for that mark.
  function automatic void check_tied_lock(int c, int restart, int ps0);
    int lock_prefix;
    int symbol_1;
    int k;
    bit marked;
    lock_prefix = ps0 + prefix_length(NUM_60K, 0) + fft_size(NUM_60K);
    symbol_1 = ps0 + prefix_length(NUM_60K, 1) + fft_size(NUM_60K);
    if (log_lock[c] != lock_prefix) begin
      fail($sformatf("carrier %0d: first lock on the prefix %0d samples after the restart, expected %0d",
                     c, log_lock[c] - restart, lock_prefix - restart));
      return;
    end
    k = log_verdict_for(c, lock_prefix);
    if (k < 0 || log_verdict_ok[c][k] || log_verdict_read[c][k] > lock_prefix + JUDGE_POSITION + PEAK_CONFIRM) begin
      fail($sformatf("carrier %0d: the mark of the lock at sample %0d got no bad verdict from the probe", c, lock_prefix - restart));
      return;
    end
    marked = 0;
    foreach (log_mark_sample[c][m]) begin
      if (log_mark_sample[c][m] == symbol_1 && !log_mark_long[c][m]) begin
        marked = 1;
      end
    end
    if (!marked) begin
      fail($sformatf("carrier %0d: no mark for symbol 1 at sample %0d after the probe", c, symbol_1 - restart));
      return;
    end
    $display("bench: carrier %0d: lock on the prefix at sample %0d, bad verdict at sample %0d, mark of symbol 1 at sample %0d",
             c, lock_prefix - restart, log_verdict_read[c][k] - restart, symbol_1 - restart);
    k = log_verdict_for(c, symbol_1);
    if (k < 0) begin
      fail($sformatf("carrier %0d: no verdict for the mark of symbol 1 at sample %0d", c, symbol_1 - restart));
    end else if (!log_verdict_ok[c][k]) begin
      fail($sformatf("carrier %0d: bad verdict for the mark of symbol 1 at sample %0d after a lock on a tie and the probe",
                     c, symbol_1 - restart));
    end else begin
      $display("bench: carrier %0d: ok verdict for the mark of symbol 1 at sample %0d", c, symbol_1 - restart);
    end
  endfunction

  // DIRECTED TRACKER TESTS
  // Symbol 0 comes while the index is unknown, and its long prefix is not a clean copy. Carriers 0
  // and 1 have one prefix sample negated (sample 72, the first that a normal prefix leaves out).
  // Carriers 2 and 3 send Gaussian samples with 10% noise on that prefix. Carriers 0 and 2 lock on
  // symbol 26, and 1 and 3 on symbol 27 with symbol 0 as the mark of the lock.
  task automatic test_long_prefix_noise();
    int zero_prefix [4];
    int last;
    int long_length;
    int normal;
    setup(1);
    phase_min = 8;
    phase_max = 40;
    first_symbol = '{26, 27, 26, 27};
    signal.gaussian[2] = 1;
    signal.gaussian[3] = 1;

    // This noise puts carrier 2's maximum at the body end of a normal prefix.
    signal.noise_key = 4;
    power_up();
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, NUM_60K, 15, 1);
    end
    wait_data_phase(0, 5000);
    long_length = prefix_length(NUM_60K, 1) + fft_size(NUM_60K);
    normal = prefix_length(NUM_60K, 0) + fft_size(NUM_60K);
    last = 0;
    for (int c = 0; c < 4; c++) begin
      zero_prefix[c] = next_long_prefix(c, tx_data_start / 4);
      if (c < 2) begin
        signal.add_alter(c, zero_prefix[c] + prefix_length(NUM_60K, 0), zero_prefix[c] + prefix_length(NUM_60K, 0), ALTER_NEGATE);
      end else begin
        signal.add_alter(c, zero_prefix[c], zero_prefix[c] + prefix_length(NUM_60K, 1) - 1, ALTER_NOISE);
      end
      if (zero_prefix[c] > last) begin
        last = zero_prefix[c];
      end

      // Symbol 1 is not judged, because what identifies a noisy long prefix is not stated.
      epoch_close(c, zero_prefix[c] + long_length);
    end
    wait_link(5000);

    // up to the judgement of symbol 1
    wait_sample(last + long_length + normal + JUDGE_POSITION + SLACK, 120000);
    for (int c = 0; c < CONTEXTS; c++) begin
      int k;
      for (int m = 0; m < log_mark_sample[c].size(); m++) begin
        if (log_mark_sample[c][m] != zero_prefix[c] || log_mark_long[c][m] || log_mark_known[c][m]) begin
          continue;
        end
        k = log_verdict_for(c, zero_prefix[c]);
        if (k < 0) begin
          fail($sformatf("carrier %0d: no verdict for the mark of symbol 0 at sample %0d, sent with a normal prefix", c, zero_prefix[c]));
        end else if (log_verdict_ok[c][k]) begin
          fail($sformatf("carrier %0d: the mark of symbol 0 at sample %0d, sent with a normal prefix, has an ok verdict", c, zero_prefix[c]));
        end
      end
      if (log_mark_sample[c].size() == 0) begin
        fail($sformatf("carrier %0d sent no locked mark", c));
      end
      $display("bench: carrier %0d: symbol 0 at sample %0d, %0d locked marks", c, zero_prefix[c], log_mark_sample[c].size());
    end
    finish_test();
  endtask

  // Idle input (samples at 0) from the restart until a few samples into a prefix 1,150 to 2,550
  // samples later. Carriers 2 and 3 send random samples over the first 400. Carrier 0 also idles for
  // IDLE_STRETCH samples after its lock. The epochs start where the signal starts.
  task automatic test_idle_input();
    int start [4] = '{1150, 2550, 2300, 1700};
    int into [4] = '{0, 3, 1, 2};
    int n0;
    int ps [4];
    int idle_from;
    int idle_to;
    logic [31:0] value;
    setup(1);
    power_up();
    wait_data_phase(0, 5000);
    n0 = tx_data_start / 4;
    for (int c = 0; c < 4; c++) begin
      place_symbol(c, random_range(1, 10), start[c]);
      ps[c] = n0 + start[c];
      if (c >= 2) begin
        signal.add_alter(c, n0, n0 + 399, ALTER_RANDOM);
        signal.add_alter(c, n0 + 400, ps[c] + into[c] - 1, ALTER_ZERO);
      end else begin
        signal.add_alter(c, n0, ps[c] + into[c] - 1, ALTER_ZERO);
      end
      epoch_start[c][epoch_start[c].size() - 1] = ps[c] + into[c];

      // The first lock that the signal allows is D samples after the body end of its first symbol.
      lock_barred_from[c].push_back(-NEVER);
      lock_barred_to[c].push_back(ps[c] + fft_size(NUM_60K) + prefix_length(NUM_60K, 0) - 2 + PEAK_CONFIRM);
    end
    idle_from = ps[0] + 3 * (fft_size(NUM_60K) + prefix_length(NUM_60K, 0)) + 500;
    idle_to = idle_from + IDLE_STRETCH - 1;
    signal.add_alter(0, idle_from, idle_to, ALTER_ZERO);
    lock_barred_from[0].push_back(idle_from);
    lock_barred_to[0].push_back(idle_to + fft_size(NUM_60K) + prefix_length(NUM_60K, 0) - 1 + PEAK_CONFIRM);
    epoch_close(0, idle_from);
    epoch_open(0, idle_to + 1);
    wait_link(5000);

    // Carrier 0's status is read in the idle stretch too, because its marks show a lock that ends
    // there only at its next prefix.
    for (int k = 1; k <= 3; k++) begin
      wait_sample(idle_from + k * (IDLE_STRETCH - 200) / 3, 150000);
      reg_read(CARRIER_STATUS, value);
      if (!value[0]) begin
        log_unlocked[0] = 1;
      end
    end
    wait_epochs(150000);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("bench: carrier %0d: signal from sample %0d, first lock on the prefix at sample %0d (left at sample %0d), restart at %0d",
               c, ps[c] + into[c], log_lock[c], log_lock_read[c], n0);
    end
    finish_test();
  endtask

  // Timing steps of locked carriers at offset 32, each after an aligned window. Carrier 0 has its
  // index unknown and 1 to 3 known from a lock on symbol 0. One prefix is 73 samples long (carriers
  // 0 and 3) or 71 (carrier 1), or two samples are sent twice before a prefix (carrier 2), and every
  // later edge moves with it.
  task automatic test_timing_step();
    int shift [4] = '{1, -1, 2, 1};
    bit lengthen [4] = '{1, 0, 0, 1};
    int step [4];
    setup(1);
    phase_min = 8;
    phase_max = 60;
    first_symbol = '{5, 0, 0, 0};
    power_up();
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, NUM_60K, 32, 1);
    end
    wait_link(5000);
    wait_good(4'b1111, 60000, "before the timing steps");

    // one more judgement under the trusted count, then the step at the next prefix
    wait_cycles(20000);
    for (int c = 0; c < CONTEXTS; c++) begin
      step[c] = step_timing(c, sample_now() + 100, shift[c], lengthen[c]);
      $display("bench: carrier %0d: timing moves by %0d at sample %0d", c, shift[c], step[c]);
    end
    wait_epochs(250000);
    finish_test();
  endtask

  // A clean carrier at offset 0 whose restart falls inside the long prefix of symbol 0, so that
  // the sums are first full on its plateau and the body ends 9, 12 or 14 samples after that
  // (carriers 0 to 2). Carrier 3 has its first body end 7 samples after it, tied with the next
  // sample. None of these peaks may give the lock, which must come one symbol later.
  //
  // The prefix samples after the restart and their copies are sent with I and Q at one magnitude,
  // at or below the threshold, because the threshold settles over the first samples and would
  // otherwise set their magnitude bits unlike those of the copies. The plateau then begins as soon
  // as the sums are full.
  task automatic test_early_peak();
    int body_end [4] = '{1104, 1107, 1109, 1102};
    int lock_prefix [4];
    int n0;
    int j0;
    int normal;
    setup(1);
    power_up();
    wait_data_phase(0, 5000);
    n0 = tx_data_start / 4;
    normal = fft_size(NUM_60K) + prefix_length(NUM_60K, 0);
    j0 = normal - 1;
    for (int c = 0; c < 4; c++) begin
      signal.add_alter(c, n0, n0 + body_end[c] + 1 - fft_size(NUM_60K), ALTER_LEVEL);
      signal.add_alter(c, n0 + fft_size(NUM_60K), n0 + body_end[c] + 1, ALTER_LEVEL);
    end
    for (int c = 0; c < 3; c++) begin
      place_symbol(c, 0, body_end[c] + 1 - fft_size(NUM_60K) - prefix_length(NUM_60K, 1));
      lock_prefix[c] = n0 + body_end[c] + 1 + normal;

      // The first window that must be good is that of symbol 2.
      epoch_start[c][epoch_start[c].size() - 1] = n0 + body_end[c] + 1 - j0 - DETECT_MARGIN;
    end
    place_symbol(3, random_range(1, 25), body_end[3] - j0);
    signal.add_copy(3, n0 + body_end[3] - j0 + prefix_length(NUM_60K, 0), n0 + body_end[3] - j0 + prefix_length(NUM_60K, 0),
                    -fft_size(NUM_60K));
    lock_prefix[3] = n0 + body_end[3] + 1 + normal;
    wait_link(5000);
    wait_sample(n0 + int'(FIRST_WINDOW_CYCLES * core_period / (4.0 * rx_period)) + 20, 80000);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("bench: carrier %0d: body end at j0 + %0d, first lock on the prefix %0d samples after the restart (left %0d after it)",
               c, body_end[c] - j0, log_lock[c] - n0, log_lock_read[c] - n0);
      if (log_good_cycle[c] != NEVER) begin
        $display("bench: carrier %0d: first aligned window ends %0d cycles after the restart", c, log_good_cycle[c]);
      end
      if (log_lock[c] != lock_prefix[c]) begin
        fail($sformatf("carrier %0d: first lock on the prefix %0d samples after the restart, expected %0d", c, log_lock[c] - n0, lock_prefix[c] - n0));
      end
      if (log_good_cycle[c] > FIRST_WINDOW_CYCLES) begin
        fail($sformatf("carrier %0d: no aligned window within %0d cycles of the restart", c, FIRST_WINDOW_CYCLES));
      end
    end
    finish_test();
  endtask

  // Realignments that stop reads while words are read, 1, 2 and 3 cycles after the last read and
  // after two reads in a row. In each next data phase every carrier's first whole symbol starts
  // FLUSH_PHASE samples after the restart, too early for a lock, so every carrier must lock one
  // symbol later.
  task automatic test_realign_flush();
    int delay [4] = '{1, 2, 3, 1};
    bit burst [4] = '{0, 0, 0, 1};
    int links;
    string what;
    setup(1);
    phase_min = 8;
    phase_max = 60;
    power_up();
    wait_link(5000);
    wait_cycles(3000);
    phase_min = FLUSH_PHASE;
    phase_max = FLUSH_PHASE;
    for (int v = 0; v < 4; v++) begin
      what = $sformatf("realignment %0d cycle%s after a read", delay[v], delay[v] == 1 ? "" : "s");
      if (burst[v]) begin
        what = {what, " and the one before"};
      end
      links = tx_links;
      realign_during_reads(delay[v], burst[v]);
      wait_relink(links, 8000, what);
      expect_late_locks(what);
    end
    wait_epochs(40000);
    finish_test();
  endtask

  // When every carrier's first whole symbol starts FLUSH_PHASE samples after the restart, its body
  // ends less than D samples after the sums are full and cannot give the lock. The first locked
  // mark of every carrier must then be that of the prefix two symbols later.
  task automatic expect_late_locks(string what);
    int lock_prefix;
    int n0;
    lock_prefix = FLUSH_PHASE + 2 * (fft_size(NUM_60K) + prefix_length(NUM_60K, 0));
    n0 = link_start_sample;
    wait_sample(n0 + lock_prefix + PEAK_CONFIRM + 40, 60000);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (verbose || log_lock[c] != n0 + lock_prefix) begin
        $display("bench: %s: carrier %0d first locked on the prefix %0d samples after the restart (left %0d after it)",
                 what, c, log_lock[c] - n0, log_lock_read[c] - n0);
      end
      if (log_lock[c] != n0 + lock_prefix) begin
        fail($sformatf("%s: carrier %0d first locked on the prefix %0d samples after the restart, expected %0d",
                       what, c, log_lock[c] - n0, lock_prefix));
      end
    end
  endtask

  // Early timing steps of locked carriers at offset 61 whose count is trusted. One prefix is 71
  // samples long (carriers 0 and 2) or 70 (carriers 1 and 3), and every later edge moves with it.
  // The data make the predicted body end the sole maximum of its search with a term that is no
  // copy, so the mark sent under the old count must get a bad verdict.
  task automatic test_timing_step_early();
    int shift [4] = '{-1, -2, -1, -2};
    int step [4];
    int k;
    setup(1);
    phase_min = 8;
    phase_max = 60;
    first_symbol = '{3, 4, 5, 6};
    power_up();
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, NUM_60K, 61, 1);
    end
    wait_link(5000);
    wait_good(4'b1111, 60000, "before the timing steps");

    // one more judgement under the trusted count, then the step at the next prefix
    wait_cycles(20000);
    for (int c = 0; c < CONTEXTS; c++) begin
      step[c] = step_timing(c, sample_now() + 100, shift[c], 0);
      arrange_early_step(c, step[c], shift[c]);
      check_early_step(c, link_start_sample, step[c], shift[c]);
    end
    wait_epochs(250000);

    // The count is trusted at the step when the symbol before it passed.
    for (int c = 0; c < CONTEXTS; c++) begin
      k = log_verdict_for(c, step[c] - prefix_length(NUM_60K, 0) - fft_size(NUM_60K));
      if (k < 0 || !log_verdict_ok[c][k]) begin
        fail($sformatf("bench: carrier %0d: the symbol before the step at sample %0d did not pass, so the count may not be trusted",
                       c, step[c]));
      end
      check_step_verdict(c, step[c], shift[c]);
    end
    finish_test();
  endtask

  // Every carrier restarts TIED_PHASE samples before the long prefix of symbol 0, locks on a tie
  // at the body end of a normal prefix and has symbol 0 marked by the probe. Carrier 0 has prefix
  // sample 73 negated, carrier 1 its body original, and carriers 2 and 3 send Gaussian samples
  // with noise on that prefix. Symbol 1 must pass.
  task automatic test_tied_lock_probe();
    int offset [4] = '{41, 20, 41, 41};
    int n0;
    int lock_confirm;
    logic [31:0] value;
    setup(1);
    signal.gaussian[2] = 1;
    signal.gaussian[3] = 1;
    power_up();
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, NUM_60K, offset[c], 1);
    end
    wait_data_phase(0, 5000);
    n0 = tx_data_start / 4;
    for (int c = 0; c < 4; c++) begin
      place_symbol(c, 0, TIED_PHASE);
    end
    arrange_tied_lock(0, n0 + TIED_PHASE, 0);
    arrange_tied_lock(1, n0 + TIED_PHASE, 1);
    choose_prefix_noise(2, n0, n0 + TIED_PHASE);
    choose_prefix_noise(3, n0, n0 + TIED_PHASE);
    for (int c = 0; c < CONTEXTS; c++) begin
      void'(tied_lock_data(c, n0, n0 + TIED_PHASE, 1));
    end
    wait_link(5000);

    // Between the lock and the probe every carrier is locked with the index unknown, and after
    // the probe the index is known.
    lock_confirm = n0 + TIED_PHASE + prefix_length(NUM_60K, 0) + fft_size(NUM_60K) - 1 + PEAK_CONFIRM + 1;
    wait_sample(lock_confirm + 6, 40000);
    for (int c = 0; c < CONTEXTS; c++) begin
      reg_read(CARRIER_STATUS + 8'(4 * c), value);
      if (value[1:0] != 2'b01) begin
        fail($sformatf("carrier %0d: CARRIER_STATUS %h after the lock, expected locked with the index unknown", c, value));
      end
    end
    if (word_sample(carrier_read_word[CONTEXTS - 1]) >= lock_confirm + 24) begin
      fail("bench: the status after the lock was read too late");
    end
    wait_sample(lock_confirm + 80, 4000);
    for (int c = 0; c < CONTEXTS; c++) begin
      reg_read(CARRIER_STATUS + 8'(4 * c), value);
      if (value[1:0] != 2'b11) begin
        fail($sformatf("carrier %0d: CARRIER_STATUS %h after the probe, expected the index known", c, value));
      end
    end
    wait_epochs(100000);

    // one symbol more, tracked from the count that the probe set
    wait_sample(word_sample(words_read) + fft_size(NUM_60K) + prefix_length(NUM_60K, 0), 30000);
    for (int c = 0; c < CONTEXTS; c++) begin
      check_tied_lock(c, n0, n0 + TIED_PHASE);
    end
    finish_test();
  endtask

  // NOISY COPIES
  // Every carrier sends Gaussian samples with boundary samples drawn like the others, and noise on
  // every prefix sample (10% on carriers 0 and 1, 30% on 2 and 3). The noise can leave the sample
  // after the body end the sole maximum, and the term that enters there can be a copy by chance,
  // so a lock or a correction may place the count one sample off. No window one sample off may
  // pass. +noise_seed selects the noise. The body samples are a hash of the carrier, the symbol,
  // the sample's place in it and a data seed that counts the carriers' timing changes, so without
  // +data_seed every +seed sends the same symbols and varies only their phases and the noise.
  // +data_seed draws other symbols.
  localparam int NOISY_SYMBOLS = 10;       // symbols per carrier after the restart

  task automatic test_noisy_copies();
    int offset [4] = '{41, 33, 41, 33};
    real noise [4] = '{0.1, 0.1, 0.3, 0.3};
    int noise_seed;
    int data_seed = -1;
    int n0;
    int p;
    int q;
    int peak;
    int late;
    int energy;
    symbol_t s;
    noise_seed = 1;
    void'($value$plusargs("noise_seed=%d", noise_seed));
    if ($value$plusargs("data_seed=%d", data_seed)) begin
      epoch_seed = 16 * data_seed;
    end
    free_edges = 1;
    setup(1);
    phase_min = 8;
    phase_max = 60;
    for (int c = 0; c < 4; c++) begin
      signal.gaussian[c] = 1;
      signal.prefix_noise[c] = noise[c];
      signal.noise_seed[c] = noise_seed;
    end
    power_up();
    for (int c = 0; c < 4; c++) begin
      set_carrier(c, NUM_60K, offset[c], 1);
    end
    wait_data_phase(0, 5000);
    n0 = tx_data_start / 4;

    // Windows of a noisy carrier may be lost, so none of its marks must be good. Every verdict is
    // still checked, and an ok verdict for a misplaced mark fails.
    for (int c = 0; c < 4; c++) begin
      epoch_close(c, n0);
    end
    wait_link(5000);
    wait_sample(n0 + phase_max + NOISY_SYMBOLS * (prefix_length(NUM_60K, 0) + fft_size(NUM_60K)), 250000);

    // verdicts per carrier, and the metric around each misplaced window that passed
    $display("bench: restart at sample %0d, noise seed %0d, data seed %0d", n0, noise_seed, data_seed);
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("bench: carrier %0d: offset %0d, noise %.0f%%, first lock on the prefix at sample %0d, %0d locked marks, %0d ok and %0d bad verdicts, %0d misplaced ok; marks sent on a lock: %0d, %0d ok verdicts, %0d misplaced ok",
               c, offset[c], 100.0 * noise[c], log_lock[c], log_mark_sample[c].size(), carrier_ok[c], carrier_bad[c],
               misplaced_ok_sample[c].size(), lock_mark[c].size(), carrier_ok_lock[c], misplaced_ok_lock[c].sum() with (int'(item)));
      if (misplaced_ok_sample[c].size() == 0) begin
        continue;
      end
      model_quantize(c, n0, word_sample(words_read));
      foreach (misplaced_ok_sample[c][k]) begin
        p = misplaced_ok_sample[c][k] + prefix_length(NUM_60K, misplaced_ok_long[c][k]) + fft_size(NUM_60K) - 1;
        s = signal.lane.carrier[c].symbol_at(p - prefix_length(NUM_60K, 0));
        q = s.ps + s.lact + s.n - 1;
        peak = model_metric(c, q, energy);
        late = model_metric(c, p, energy);
        $display("bench: carrier %0d: ok verdict for the %0s at sample %0d, predicted body end %0d, real %0d, metric %0d there and %0d at the prediction (own term %0d, best other %0d)",
                 c, misplaced_ok_lock[c][k] ? "lock's mark" : "mark", misplaced_ok_sample[c][k], p, q, peak, late,
                 model_term(c, p), model_search_rival(c, p));
      end
    end
    finish_test(-1, 0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        watchdog_us = 170.0;
        test_workload();
      end
      "numerology": begin
        watchdog_us = 500.0;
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
      "long_prefix_noise": begin
        watchdog_us = 120.0;
        test_long_prefix_noise();
      end
      "idle_input": begin
        watchdog_us = 300.0;
        test_idle_input();
      end
      "timing_step": begin
        watchdog_us = 250.0;
        test_timing_step();
      end
      "early_peak": begin
        watchdog_us = 90.0;
        test_early_peak();
      end
      "realign_flush": begin
        watchdog_us = 250.0;
        test_realign_flush();
      end
      "timing_step_early": begin
        watchdog_us = 250.0;
        test_timing_step_early();
      end
      "tied_lock_probe": begin
        watchdog_us = 100.0;
        test_tied_lock_probe();
      end
      "noisy_copies": begin
        watchdog_us = 230.0;
        test_noisy_copies();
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
