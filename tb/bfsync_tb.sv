`timescale 1ns/1ps

module bfsync_tb;
  import bfsync_model::*;

  localparam int LANES = 4;
  localparam int CONTEXTS = bfsync_pkg::CARRIERS;
  localparam int SCAN_CHAINS = bfsync_pkg::SCAN_CHAINS;
  localparam int CREDITS = 32;
  localparam int SYNC_MIN = 96;            // core cycles of lane_sync_n low
  localparam int TX_SYNC_REQUEST = 8;      // frames: five frames and nine octets, rounded up
  localparam int CORE_RESET_MIN = 32;
  localparam int RX_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int RING_RESET_END = 3;
  localparam int RING_GAP = 24;
  localparam int SLACK = 64;               // samples from a window's last sample to its end at the port
  localparam int GAP_TOLERATED = 17400;    // core cycles, under the 17,570 of the specification
  localparam int GAP_BEYOND = 17800;
  localparam int NEVER = 32'h7FFF_FFFF;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0008;
  localparam logic [15:0] REG_REALIGN_CAUSE = 16'h000C;
  localparam logic [15:0] REG_REALIGN_COUNT = 16'h0010;
  localparam logic [15:0] REG_OVERRUN = 16'h0014;
  localparam logic [15:0] REG_SKIP_COUNT = 16'h0018;
  localparam logic [15:0] REG_CREDIT_COUNT = 16'h001C;
  localparam logic [7:0] LANE_ID = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] LANE_EVENT_COUNT = 8'h08;
  localparam logic [7:0] CARRIER_CFG = 8'h10;
  localparam logic [7:0] CARRIER_STATUS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'hBF5C_0001;
  localparam logic [31:0] CFG_DEFAULT = 32'h0000_0102;

  // K CHARACTERS
  localparam logic [7:0] K_K = 8'hBC;
  localparam logic [7:0] K_R = 8'h1C;
  localparam logic [7:0] K_A = 8'h7C;
  localparam logic [7:0] K_F = 8'hFC;
  localparam logic [7:0] K_Q = 8'h9C;

  function automatic logic [15:0] lane_reg(int lane, logic [7:0] offset);
    return 16'((lane + 1) << 12) | 16'(offset);
  endfunction

  // RUN CONTROL
  string test_name;
  int seed;
  int errors = 0;
  bit setup_ready = 0;
  bit armed = 0;
  real watchdog_us = 200.0;
  bit verbose = 0;
  bit free_edges = 0;                      // boundary samples random, first window may abort
  bit count_missing = 0;                   // windows that must appear are counted, not failed

  function automatic void fail(string text);
    errors++;
    if (errors > 20) begin
      return;
    end
    $display("ERROR at %0t ns: %s", $time, text);
    if (errors == 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // CLOCKS
  localparam longint RX_PERIOD_PS = 4069;
  localparam longint RING_PERIOD_PS = 10000;
  real core_period = 0.941;
  real rx_period = RX_PERIOD_PS / 1000.0;
  real ring_period = RING_PERIOD_PS / 1000.0;
  longint rx_phase_ps [LANES];
  longint ring_phase_ps = 1700;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic tx_clk = 0;
  logic [LANES-1:0] rx_clk = '0;
  int rx_pause [LANES];
  int phy_drop [LANES];
  int core_cycle = 0;
  int ring_cycle = 0;

  // Every distinct time step evaluates the whole design, so the falling edges of the slower
  // clocks are moved onto the next core_clk edge after about 45% of their period. The design
  // uses rising edges only, and the rising edges keep their exact periods and phases. The
  // generators count whole picoseconds from the start of the clocks themselves, because
  // $realtime scaled to picoseconds was seen to lose its fraction in Verilator.
  longint core_period_ps;
  longint core_high_ps;

  function automatic longint next_core_edge(longint after_ps);
    longint cycle_start;
    cycle_start = after_ps / core_period_ps * core_period_ps;
    if (cycle_start >= after_ps) begin
      return cycle_start;
    end
    if (cycle_start + core_high_ps >= after_ps) begin
      return cycle_start + core_high_ps;
    end
    return cycle_start + core_period_ps;
  endfunction

  task automatic slow_clock(int index, longint phase_ps, longint period_ps);
    longint now;
    longint fall;
    #(phase_ps / 1000.0);
    now = phase_ps;
    forever begin
      if (index < LANES && rx_pause[index] > 0) begin
        #(period_ps * rx_pause[index] / 1000.0);
        now += period_ps * rx_pause[index];
        phy_drop[index] = 4 * rx_pause[index];
        rx_pause[index] = 0;
      end
      set_slow_clock(index, 1);
      fall = next_core_edge(now + period_ps * 45 / 100);
      #((fall - now) / 1000.0);
      set_slow_clock(index, 0);
      #((now + period_ps - fall) / 1000.0);
      now += period_ps;
    end
  endtask

  function automatic void set_slow_clock(int index, logic value);
    case (index)
      LANES: tx_clk = value;
      LANES + 1: ring_clk = value;
      default: rx_clk[index] = value;
    endcase
  endfunction

  initial begin
    wait (setup_ready);
    core_period_ps = longint'(core_period * 1000.0);
    core_high_ps = (core_period_ps + 1) / 2;
    forever begin
      #(core_high_ps / 1000.0) core_clk = 0;
      #((core_period_ps - core_high_ps) / 1000.0) core_clk = 1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rx_clock
    initial begin
      wait (setup_ready);
      slow_clock(l, rx_phase_ps[l], RX_PERIOD_PS);
    end
  end

  // The transmitter's frame clock is in phase with lane 0's recovered clock, so the two
  // share their time steps.
  initial begin
    wait (setup_ready);
    slow_clock(LANES, rx_phase_ps[0], RX_PERIOD_PS);
  end

  initial begin
    wait (setup_ready);
    slow_clock(LANES + 1, ring_phase_ps, RING_PERIOD_PS);
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // DESIGN
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic [LANES-1:0] rx_rst_n = '1;
  logic [31:0] lane_data [LANES];
  logic [3:0] lane_ctrl [LANES];
  logic lane_sync_n;
  logic [63:0] fft_data;
  logic [3:0] fft_carrier;
  logic fft_sow;
  logic fft_eow;
  logic fft_abort;
  logic fft_valid;
  logic fft_credit = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  bfsync dut (
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .lane0_ctrl     (lane_ctrl[0]),
    .lane1_ctrl     (lane_ctrl[1]),
    .lane2_ctrl     (lane_ctrl[2]),
    .lane3_ctrl     (lane_ctrl[3]),
    .lane_sync_n    (lane_sync_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fft_data       (fft_data),
    .fft_carrier    (fft_carrier),
    .fft_sow        (fft_sow),
    .fft_eow        (fft_eow),
    .fft_abort      (fft_abort),
    .fft_valid      (fft_valid),
    .fft_credit     (fft_credit),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // STIMULUS MODEL
  lane_model lanes [LANES];
  int tx_code [16];                        // numerology that each carrier transmits
  bit rephase = 1;                         // new symbol timing at every data-phase start
  int phase_min = 8;
  int phase_max = 400;
  int first_symbol [16];                   // symbol number at the first prefix, -1 for random
  int start_parity [16];                   // window start sample odd (1) or even (0), -1 for random
  int epoch_seed = 1;

  function automatic int sample_now();
    return tx_frame / 4;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Timing of carrier c for the data phase that starts at sample n0: its first whole symbol
  // starts phase_min to phase_max samples later.
  function automatic void new_timing(int c, int n0);
    int code;
    int k;
    int a;
    code = tx_code[c];
    epoch_seed++;
    if (fft_size(code) == 0) begin
      lanes[c / 4].carrier[c % 4].set_timing(n0, code, 0, epoch_seed);
      return;
    end
    a = random_range(phase_min, phase_max);
    k = first_symbol[c] >= 0 ? first_symbol[c] : random_range(1, symbols_per_half(code) - 3);
    if (start_parity[c] >= 0 && ((n0 + a + prefix_length(code, k == 0) - cfg_offset[c][$]) & 1) != start_parity[c]) begin
      a += a < phase_max ? 1 : -1;
    end
    lanes[c / 4].carrier[c % 4].set_timing(n0, code, carrier_model::h0_for(code, k, n0 + a), epoch_seed);
  endfunction

  // EPOCHS
  // An epoch runs from a restart of a carrier (data-phase start or configuration clear) to the
  // next disturbance. Windows of a disturbed interval may end with an abort.
  int epoch_start [16][$];
  int epoch_end [16][$];
  int quiet_from [16][$];
  int quiet_to [16][$];

  function automatic void epoch_close(int c, int n);
    if (epoch_end[c].size() > 0 && epoch_end[c][$] == NEVER) begin
      epoch_end[c][$] = n;
    end
  endfunction

  function automatic void epoch_open(int c, int n);
    epoch_close(c, n);
    epoch_start[c].push_back(n);
    epoch_end[c].push_back(NEVER);
  endfunction

  function automatic void disturb_all(int n);
    for (int c = 0; c < 16; c++) begin
      epoch_close(c, n);
    end
  endfunction

  function automatic void quiet(int c, int from_n, int to_n);
    quiet_from[c].push_back(from_n);
    quiet_to[c].push_back(to_n);
  endfunction

  // CONFIGURATION IN FORCE
  // A window is taken under an entry if its prefix starts between the entry's write and the
  // completion of the next write.
  int cfg_code [16][$];
  int cfg_offset [16][$];
  bit cfg_enable [16][$];
  int cfg_from [16][$];
  int cfg_until [16][$];

  function automatic void cfg_push(int c, logic [31:0] value, int from_n, int until_previous);
    if (cfg_until[c].size() > 0) begin
      cfg_until[c][$] = until_previous;
    end
    cfg_code[c].push_back(int'(value[1:0]));
    cfg_offset[c].push_back(int'(value[7:2]));
    cfg_enable[c].push_back(value[8]);
    cfg_from[c].push_back(from_n);
    cfg_until[c].push_back(NEVER);
  endfunction

  function automatic logic [31:0] cfg_value(int c);
    return {23'd0, cfg_enable[c][$], 6'(cfg_offset[c][$]), 2'(cfg_code[c][$])};
  endfunction

  // TRANSMITTER
  // One transmitter serves all lanes from one frame clock. Each lane's channel is an octet buffer
  // whose fill sets the lane's skew in words and its frame boundary within the PHY word.
  typedef enum int {TX_CGS, TX_ILAS, TX_DATA} tx_state_t;
  tx_state_t tx_state = TX_CGS;
  int tx_frame = 0;
  int tx_ilas_frame = 0;
  int tx_data_start = NEVER;
  int tx_links = 0;
  int tx_sync_low = 0;
  int tx_sync_frames = TX_SYNC_REQUEST;    // request length that the transmitter acts on
  logic [1:0] tx_sync_pipe = '0;
  logic [7:0] tx_last_octet [LANES];
  int skew [LANES];
  int octet_lane [LANES];
  logic [8:0] phy_buffer [LANES][1024];
  int phy_write [LANES];
  int phy_read [LANES];
  bit tx_hold_k [LANES];                   // lane sends /K/ whatever the link state
  int tx_inject_f [LANES];                 // octet + 1 of the next data frame that gets a misplaced /F/
  int data_starts [$];

  function automatic void phy_push(int l, bit control, logic [7:0] octet);
    phy_buffer[l][phy_write[l] % 1024] = {control, octet};
    phy_write[l]++;
  endfunction

  function automatic void phy_prefill(int l);
    phy_write[l] = 0;
    phy_read[l] = 0;
    for (int i = 0; i < 4 * (skew[l] + 1) + octet_lane[l]; i++) begin
      phy_push(l, 1, K_K);
    end
  endfunction

  // Octet slip: the PHY delivers one octet twice.
  function automatic void phy_slip(int l);
    phy_buffer[l][phy_write[l] % 1024] = phy_buffer[l][(phy_write[l] - 1) % 1024];
    phy_write[l]++;
  endfunction

  // New frame boundary while the link sends /K/, as after a comma realignment in the PHY.
  function automatic void phy_move_boundary(int l, int position);
    int delta;
    delta = position - octet_lane[l];
    octet_lane[l] = position;
    if (delta > 0) begin
      for (int i = 0; i < delta; i++) begin
        phy_push(l, 1, K_K);
      end
    end else begin
      phy_write[l] += delta;
    end
  endfunction

  function automatic void begin_data_phase(int n0);
    data_starts.push_back(n0);
    for (int c = 0; c < 16; c++) begin
      if (rephase) begin
        new_timing(c, n0);
      end
      epoch_open(c, n0);
    end
  endfunction

  always @(posedge tx_clk) begin
    logic [31:0] sample;
    logic [7:0] octet [4];
    bit control [4];
    tx_sync_pipe = {tx_sync_pipe[0], lane_sync_n === 1'b1};
    if (!tx_sync_pipe[1]) begin
      tx_sync_low++;
    end else begin
      tx_sync_low = 0;
    end
    if (tx_sync_low >= tx_sync_frames) begin
      tx_state = TX_CGS;
    end
    if (tx_state == TX_CGS && tx_sync_pipe[1] && tx_frame % 32 == 0) begin
      tx_state = TX_ILAS;
      tx_ilas_frame = 0;
      tx_links++;
      tx_data_start = tx_frame + 128;
      begin_data_phase(tx_data_start / 4);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int o = 0; o < 4; o++) begin
        control[o] = 0;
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
            octet[o] = 8'(tx_ilas_frame * 4 + o + 16 * l);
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
          sample = lanes[l].tx_value(tx_frame % 4, tx_frame / 4);
          octet[0] = sample[31:24];
          octet[1] = sample[23:16];
          octet[2] = sample[15:8];
          octet[3] = sample[7:0];
          if (tx_frame > tx_data_start && octet[3] == tx_last_octet[l]) begin
            control[3] = 1;
            octet[3] = tx_frame % 32 == 31 ? K_A : K_F;
          end else if (tx_frame % 32 == 31) begin
            fail($sformatf("transmitter: no /A/ at the end of a multiframe in lane %0d", l));
          end
          tx_last_octet[l] = sample[7:0];
        end
      endcase
      if (tx_state == TX_DATA && tx_inject_f[l] > 0 && tx_frame > tx_data_start + 4) begin
        octet[tx_inject_f[l] - 1] = K_F;
        control[tx_inject_f[l] - 1] = 1;
        tx_inject_f[l] = 0;
      end
      if (tx_hold_k[l]) begin
        for (int o = 0; o < 4; o++) begin
          octet[o] = K_K;
          control[o] = 1;
        end
      end
      for (int o = 0; o < 4; o++) begin
        phy_push(l, control[o], octet[o]);
      end
    end
    if (tx_state == TX_ILAS) begin
      tx_ilas_frame++;
      if (tx_ilas_frame == 128) begin
        tx_state = TX_DATA;
      end
    end
    tx_frame++;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_phy
    always @(posedge rx_clk[l]) begin
      logic [8:0] symbol [4];
      if (phy_drop[l] > 0) begin
        phy_read[l] += phy_drop[l];
        phy_drop[l] = 0;
      end
      for (int o = 0; o < 4; o++) begin
        if (phy_read[l] < phy_write[l]) begin
          symbol[o] = phy_buffer[l][phy_read[l] % 1024];
          phy_read[l]++;
        end else begin
          symbol[o] = {1'b1, K_K};
        end
      end
      lane_data[l] <= {symbol[0][7:0], symbol[1][7:0], symbol[2][7:0], symbol[3][7:0]};
      lane_ctrl[l] <= {symbol[0][8], symbol[1][8], symbol[2][8], symbol[3][8]};
    end
  end

  // SYNC REQUEST CHECK
  int sync_low_cycles = 0;
  int core_reset_cycles = 0;
  logic sync_before = 0;
  logic sync_low_seen = 0;      // the low period began after the bench armed its checks

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
    end
    if (armed && core_reset_cycles >= 8) begin
      assert (lane_sync_n == 1'b0)
        else fail("lane_sync_n is high during core reset");
    end
    // Before a reset has acted a netlist's flops hold any value, so only low periods
    // watched from their start, or covering a core reset, are judged.
    if (lane_sync_n == 1'b0) begin
      sync_low_cycles <= sync_low_cycles + 1;
      sync_low_seen <= armed && (sync_low_seen || sync_before == 1'b1 || core_reset_cycles >= 8);
    end else begin
      sync_low_seen <= 1'b0;
      if (armed && sync_before == 1'b0 && sync_low_seen) begin
        assert (sync_low_cycles >= SYNC_MIN)
          else fail($sformatf("lane_sync_n was low for %0d core cycles, under %0d", sync_low_cycles, SYNC_MIN));
      end
      sync_low_cycles <= 0;
    end
    sync_before <= lane_sync_n;
  end

  // FFT ENGINE
  // The engine's port for this block follows core_rst_n, as the integration rule asks.
  int outstanding = 0;
  int credit_due [$];
  bit credit_hold = 0;
  int credit_delay_max = 4;
  int abort_count = 0;

  // WINDOW CHECK
  bit win_open [16];
  logic [31:0] win_samples [16][$];
  window_t accepted [16][$];
  int carrier_aborts [16];
  int carrier_misplaced [16];
  int closed_count [16];
  int windows_checked = 0;
  int misplaced_count = 0;
  int aborted_misplaced = 0;

  property no_valid_in_reset;
    @(posedge core_clk) (core_reset_cycles >= 8) |-> !fft_valid;
  endproperty
  assert property (no_valid_in_reset)
    else fail("fft_valid during core reset");

  property abort_ends_window;
    @(posedge core_clk) disable iff (!core_rst_n) (fft_valid && fft_abort) |-> fft_eow;
  endproperty
  assert property (abort_ends_window)
    else fail("fft_abort without fft_eow");

  function automatic void verify_window(int c);
    carrier_model model;
    symbol_t s;
    window_t w;
    window_t best;
    int count;
    int n_now;
    int found;
    int mismatch;
    logic [31:0] first;
    int slot;
    slot = c % 4;
    model = lanes[c / 4].carrier[slot];
    count = win_samples[c].size();
    first = win_samples[c][0];
    n_now = sample_now();
    found = 0;
    windows_checked++;
    for (int e = cfg_code[c].size() - 1; e >= 0 && !found; e--) begin
      if (!cfg_enable[c][e] || fft_size(cfg_code[c][e]) == 0) begin
        continue;
      end
      s = model.symbol_at(n_now);
      while (s.ps > n_now - 3 * s.n - 4096 && !found) begin
        if (s.n == fft_size(cfg_code[c][e])) begin
          w = window_of(s, cfg_offset[c][e]);
          if (w.ws + w.n - 1 <= n_now && w.ws >= model.seg_from[s.segment] && w.ws + w.n - 1 <= model.segment_end(s.segment)
              && lanes[c / 4].tx_value(slot, w.ws) == first && count == w.n) begin
            mismatch = -1;
            for (int i = 0; i < count; i++) begin
              if (win_samples[c][i] != lanes[c / 4].tx_value(slot, w.ws + i)) begin
                mismatch = i;
                break;
              end
            end
            if (mismatch >= 0) begin
              fail($sformatf("carrier %0d: window at sample %0d differs from sample %0d on (got %h, sent %h)",
                             c, w.ws, mismatch, win_samples[c][mismatch], lanes[c / 4].tx_value(slot, w.ws + mismatch)));
              found = 2;
            end else if (w.ps < cfg_from[c][e] || w.ps > cfg_until[c][e]) begin
              fail($sformatf("carrier %0d: window of the prefix at %0d follows a configuration that was not in force", c, w.ps));
              found = 2;
            end else begin
              found = 1;
              best = w;
            end
          end
        end
        s = model.symbol_at(s.ps - 1);
      end
    end
    if (found != 1) begin
      carrier_misplaced[c]++;
    end
    if (found == 0) begin
      int near;
      near = NEVER;
      for (int n = n_now; n > n_now - 12000 && n > 0; n--) begin
        if (lanes[c / 4].tx_value(slot, n) == first) begin
          near = n;
          break;
        end
      end
      s = model.symbol_at(near == NEVER ? n_now : near);
      if (near != NEVER && near - s.ps >= s.n) begin
        near -= s.n;
      end
      misplaced_count++;
      fail($sformatf("carrier %0d: window of %0d samples matches no aligned window (its first sample was sent as sample %0d, in the symbol whose prefix starts at %0d with length %0d, whose window starts at %0d)",
                     c, count, near, s.ps, s.lact, s.ps + s.lact - cfg_offset[c][$]));
      return;
    end
    if (found == 1) begin
      if (accepted[c].size() > 0) begin
        window_t last;
        last = accepted[c][$];
        assert (best.ws >= last.ws + last.n)
          else fail($sformatf("carrier %0d: window at %0d overlaps the window at %0d", c, best.ws, last.ws));
      end
      accepted[c].push_back(best);
      if (verbose) begin
        $display("bench: carrier %0d window at sample %0d (prefix %0d, symbol %0d) at cycle %0d", c, best.ws, best.ps, best.k, core_cycle);
      end
    end
  endfunction

  // An aborted window is traced to its symbol by its first sample to count the misplaced ones.
  function automatic void note_abort(int c);
    carrier_model model;
    symbol_t s;
    int slot;
    slot = c % 4;
    model = lanes[c / 4].carrier[slot];
    for (int n = sample_now(); n > sample_now() - 12000 && n > 0; n--) begin
      if (lanes[c / 4].tx_value(slot, n) == win_samples[c][0]) begin
        s = model.symbol_at(n);
        if (n != window_of(s, cfg_offset[c][$]).ws) begin
          aborted_misplaced++;
        end
        return;
      end
    end
  endfunction

  function automatic void take_transfer();
    int c;
    c = int'(fft_carrier);
    assert (outstanding < CREDITS)
      else fail($sformatf("transfer on carrier %0d without a credit", c));
    outstanding++;
    credit_due.push_back(core_cycle + random_range(1, credit_delay_max));
    if (c % 4 >= CONTEXTS) begin
      fail($sformatf("transfer on carrier %0d, which has no context", c));
    end
    if (fft_sow) begin
      assert (!win_open[c])
        else fail($sformatf("carrier %0d: a window starts while its last one is open", c));
      win_open[c] = 1;
      win_samples[c].delete();
    end else if (!win_open[c]) begin
      fail($sformatf("carrier %0d: transfer outside a window", c));
      return;
    end
    if (fft_abort) begin
      if (verbose) begin
        $display("bench: carrier %0d abort after %0d samples at cycle %0d", c, win_samples[c].size(), core_cycle);
      end
      win_open[c] = 0;
      carrier_aborts[c]++;
      abort_count++;
      note_abort(c);
      closed_count[c]++;
      return;
    end
    win_samples[c].push_back(fft_data[31:0]);
    win_samples[c].push_back(fft_data[63:32]);
    if (fft_eow) begin
      win_open[c] = 0;
      closed_count[c]++;
      verify_window(c);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding = 0;
      credit_due.delete();
      fft_credit <= 0;
      for (int c = 0; c < 16; c++) begin
        win_open[c] = 0;
      end
    end else if (armed) begin
      if (fft_valid) begin
        take_transfer();
      end
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
        void'(credit_due.pop_front());
        outstanding--;
        fft_credit <= 1;
      end else begin
        fft_credit <= 0;
      end
    end
  end

  // PICK SPACING
  localparam int PICK_GAP = 4;             // core cycles between two picks of one carrier
  int last_transfer [16] = '{default: -1000};
  int last_spacing [16] = '{default: 1000};
  string last_kind [16];

  function automatic string transfer_kind();
    if (fft_abort) begin
      return "abort";
    end
    return fft_sow ? "first pair" : fft_eow ? "last pair" : "pair";
  endfunction

  always @(posedge core_clk) begin
    int c;
    c = int'(fft_carrier);
    if (armed && core_rst_n && fft_valid) begin
      if (core_cycle - last_transfer[c] < PICK_GAP) begin
        fail($sformatf("carrier %0d: %s in cycle %0d, %0d cycles after its %s", c, transfer_kind(), core_cycle,
                       core_cycle - last_transfer[c], last_kind[c]));
      end
      last_spacing[c] <= core_cycle - last_transfer[c];
      last_transfer[c] <= core_cycle;
      last_kind[c] <= transfer_kind();
    end
  end

  // Credit gap: returns stop until the block has spent every credit, then stay off for the gap.
  task automatic credit_gap(int cycles, output int started_n, output int ended_n);
    int limit;
    credit_hold = 1;
    limit = core_cycle + 20000;
    while (outstanding < CREDITS && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (outstanding < CREDITS) begin
      fail("credit gap: the block did not spend its credits");
    end
    started_n = sample_now();
    repeat (cycles) @(posedge core_clk);
    ended_n = sample_now();
    credit_hold = 0;
  endtask

  // RING MASTER
  typedef logic [7:0] ring_frame_t [7];
  logic [55:0] ring_frames [$];
  logic [55:0] ring_partial;
  int ring_bytes = 0;
  int ring_last_start = -1000;
  int ring_gap = RING_GAP;                 // ring cycles from one frame start to the next
  real ring_release_time = 0.0;

  bit ring_cut = 0;

  // A frame cut by a ring reset is expected; any other short frame is an error.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_cut = 1;
    end
    if (ring_out_frame === 1'b1) begin
      if (ring_bytes == 0) begin
        ring_cut = !ring_rst_n;
      end
      ring_partial = {ring_partial[47:0], ring_out_data};
      ring_bytes++;
      if (ring_bytes == 7) begin
        ring_frames.push_back(ring_partial);
        ring_bytes = 0;
      end
    end else if (ring_bytes != 0) begin
      if (armed && !ring_cut) begin
        fail($sformatf("ring frame of %0d bytes", ring_bytes));
      end
      ring_bytes = 0;
    end
  end

  // The frame is driven from a clocked process, so that the design samples each byte one edge
  // after it is driven. A frame starts RING_GAP cycles after the last one, and its first byte is
  // sampled no earlier than RING_RESET_END edges after ring_rst_n rose.
  ring_frame_t ring_tx_bytes;
  bit ring_tx_request = 0;
  int ring_tx_index = 0;
  event ring_frame_started;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_frame <= 0;
      ring_in_data <= '0;
      ring_tx_index = 0;
      ring_tx_request = 0;
    end else if (ring_tx_index > 0) begin
      if (ring_tx_index < 7) begin
        ring_in_data <= ring_tx_bytes[ring_tx_index];
        ring_tx_index++;
      end else begin
        ring_in_frame <= 0;
        ring_in_data <= '0;
        ring_tx_index = 0;
        ring_tx_request = 0;
      end
    end else if (ring_tx_request && ring_cycle - ring_last_start >= ring_gap
                 && $realtime - ring_release_time >= ring_period * (RING_RESET_END - 2)) begin
      ring_last_start = ring_cycle;
      ring_in_data <= ring_tx_bytes[0];
      ring_in_frame <= 1;
      ring_tx_index = 1;
      -> ring_frame_started;
    end
  end

  task automatic ring_send(ring_frame_t bytes);
    ring_tx_bytes = bytes;
    ring_tx_request = 1;
    wait (ring_tx_request == 0);
  endtask

  // Status: 0 served, 1 answered with the error bit, 2 no answer.
  function automatic ring_frame_t ring_bytes_of(bit write, logic [15:0] address, logic [31:0] wdata,
                                              logic [4:0] hop = 5'd0, bit done = 0);
    ring_frame_t bytes;
    bytes[0] = {write, done, 1'b0, hop};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = wdata[31:24];
    bytes[4] = wdata[23:16];
    bytes[5] = wdata[15:8];
    bytes[6] = wdata[7:0];
    return bytes;
  endfunction

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output int status,
                             input logic [4:0] hop = 5'd0, input bit done = 0, input int timeout = 200);
    ring_frame_t bytes;
    logic [7:0] answer [7];
    logic [55:0] packed_answer;
    int limit;
    bytes = ring_bytes_of(write, address, wdata, hop, done);
    ring_frames.delete();
    ring_send(bytes);
    limit = ring_cycle + timeout;
    while (ring_frames.size() == 0 && ring_cycle < limit) begin
      @(posedge ring_clk);
    end
    rdata = '0;
    if (ring_frames.size() == 0) begin
      status = 2;
      return;
    end
    packed_answer = ring_frames.pop_front();
    for (int i = 0; i < 7; i++) begin
      answer[i] = packed_answer[55 - 8 * i -: 8];
    end
    if (hop != 0 || done) begin
      if (answer[0] != {write, done, 1'b0, done ? hop : hop - 5'd1} || answer[1] != bytes[1] || answer[2] != bytes[2]
          || {answer[3], answer[4], answer[5], answer[6]} != wdata) begin
        fail($sformatf("ring: forwarded frame %h %h %h changed", answer[0], answer[1], answer[2]));
      end
      status = 0;
      return;
    end
    if (answer[0][7] != write || answer[0][6] != 1'b1 || answer[1] != bytes[1] || answer[2] != bytes[2]) begin
      fail($sformatf("ring: answer %h %h %h to the access at %h", answer[0], answer[1], answer[2], address));
    end
    status = answer[0][5] ? 1 : 0;
    rdata = {answer[3], answer[4], answer[5], answer[6]};
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(0, address, '0, value, status);
    if (status != 0) begin
      fail($sformatf("ring: read of %h ended with status %0d", address, status));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    int status;
    ring_access(1, address, value, unused, status);
    if (status != 0) begin
      fail($sformatf("ring: write of %h ended with status %0d", address, status));
    end
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] read;
    reg_read(address, read);
    if ((read & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, read, value, mask));
    end
  endtask

  // Configuration write with its effect on the windows that may and must appear.
  task automatic set_carrier(int c, int code, int offset, bit enable);
    logic [31:0] value;
    int n_request;
    bit changed;
    value = {23'd0, enable, 6'(offset), 2'(code)};
    changed = value != cfg_value(c);
    n_request = sample_now();
    reg_write(lane_reg(c / 4, CARRIER_CFG + 8'(4 * (c % 4))), value);
    if (changed) begin
      cfg_push(c, value, n_request, sample_now());
      epoch_close(c, n_request);
      epoch_open(c, sample_now());
    end
  endtask

  // REGISTER SWEEP
  // Value of an address under a mask, for a run with all lanes enabled and in RUN. Live fields
  // are left out of the mask. The write goes to the address before it is read: RW registers get
  // their current value with the unused bits set, RW1C registers only unused bits, and every
  // other address a value that would disable lanes or carriers if it reached a register.
  function automatic void sweep_entry(logic [15:0] address, int realigns, int events [LANES],
                                      output logic [31:0] mask, output logic [31:0] value, output logic [31:0] written);
    int l;
    int c;
    logic [7:0] offset;
    mask = 32'hFFFF_FFFF;
    value = '0;
    if (address < 16'h1000) begin
      written = 32'hA5A5_A5A0;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_LANE_ENABLE: begin
          value = 32'hF;
          written = 32'hFFFF_FFFF;
        end
        REG_LINK_STATUS: value = 32'hFF6;
        REG_REALIGN_CAUSE: written = 32'hFFF0_0000;
        REG_REALIGN_COUNT: value = realigns;
        REG_OVERRUN: written = 32'hFFFF_0000;
        REG_SKIP_COUNT: mask = 32'hFFFF_0000;
        REG_CREDIT_COUNT: mask = 32'hFFFF_FFC0;
        default: ;
      endcase
      return;
    end
    written = 32'h5A5A_5C03;
    l = int'(address[15:12]) - 1;
    offset = address[7:0];
    if (l >= LANES || address[11:8] != 0) begin
      return;
    end
    c = 4 * l + int'(offset[3:2]);
    case (offset)
      LANE_ID: value = {16'd0, 8'hB5, 4'h0, 4'(CONTEXTS)};
      LANE_STATUS: begin
        mask = 32'hFFFF_C0FB;
        value = 32'h3;
      end
      LANE_EVENT_COUNT: value = events[l];
      8'h10, 8'h14, 8'h18, 8'h1C: begin
        value = cfg_value(c);
        written = 32'hFFFF_FE00 | cfg_value(c);
      end
      8'h20, 8'h24, 8'h28, 8'h2C: mask = 32'h0000_E0FC;
      default: ;
    endcase
  endfunction

  // Frame for another node: done set, or a hop count to pass on.
  task automatic ring_forward();
    logic [31:0] value;
    int status;
    bit done;
    done = $urandom % 4 == 0;
    ring_access($urandom % 2 == 1, 16'($urandom), $urandom, value, status, 5'(1 + $urandom % 31), done);
  endtask

  // Every word address of the top's register block and of lane 0, the registers and some unmapped
  // addresses of lanes 1 to 3, and addresses outside the map. The partitions are four copies of
  // one module, so lane 0 stands for the lane decode and the others for the top's lane select. A
  // frame for another node follows every address, and each frame starts as soon as the last one
  // has come back, when the node has just left its busy state.
  task automatic register_sweep(int realigns);
    logic [15:0] addresses [$];
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] written;
    int events [LANES];
    int status;
    for (int a = 0; a < 32; a += 4) begin
      addresses.push_back(16'(a));
    end
    addresses.push_back(16'h0020);
    addresses.push_back(16'h0040);
    addresses.push_back(16'h0100);
    addresses.push_back(16'h0FFC);
    addresses.push_back(16'h5000);
    addresses.push_back(16'h8000);
    addresses.push_back(16'hFFFC);
    for (int a = 0; a < 256; a += 4) begin
      addresses.push_back(lane_reg(0, 8'(a)));
    end
    addresses.push_back(lane_reg(0, 8'h01));
    addresses.push_back(lane_reg(0, 8'h12));
    addresses.push_back(lane_reg(0, 8'h13));
    for (int l = 1; l < LANES; l++) begin
      for (int a = 0; a < 48; a += 4) begin
        addresses.push_back(lane_reg(l, 8'(a)));
      end
      addresses.push_back(lane_reg(l, 8'hFC));
      addresses.push_back(lane_reg(l, 8'h11));
      addresses.push_back(lane_reg(l, 8'h00) | 16'h0100);
    end
    for (int l = 0; l < LANES; l++) begin
      reg_read(lane_reg(l, LANE_EVENT_COUNT), value);
      events[l] = int'(value[15:0]);
    end
    ring_gap = 0;

    foreach (addresses[i]) begin
      sweep_entry(addresses[i], realigns, events, mask, expected, written);
      ring_access(1, addresses[i], written, value, status);
      if (status != 0) begin
        fail($sformatf("register sweep: write of %h ended with status %0d", addresses[i], status));
      end
      ring_forward();
    end
    foreach (addresses[i]) begin
      sweep_entry(addresses[i], realigns, events, mask, expected, written);
      reg_read(addresses[i], value);
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("register sweep: %h reads %h, expected %h under mask %h", addresses[i], value, expected, mask));
      end
      if (addresses[i] == REG_CREDIT_COUNT && value[5:0] > CREDITS || addresses[i][7:0] == LANE_STATUS && addresses[i] >= 16'h1000
          && addresses[i][11:8] == 0 && value[13:8] > 32) begin
        fail($sformatf("register sweep: %h reads %h, beyond its range", addresses[i], value));
      end
    end

    // A frame that starts while the node is busy is dropped without an answer.
    fork
      ring_access(0, REG_ID, '0, value, status);
      begin
        wait (ring_tx_index > 0);
        wait (ring_tx_request == 0);
        repeat (2) @(posedge ring_clk);
        ring_send(ring_bytes_of(1, REG_LANE_ENABLE, 32'h3));
      end
    join
    repeat (40) @(posedge ring_clk);
    if (status != 0 || value != ID_VALUE || ring_frames.size() != 0) begin
      fail($sformatf("ring: frame into a busy node: first access status %0d, ID %h, %0d frames after it", status, value, ring_frames.size()));
    end
    ring_gap = RING_GAP;
    expect_reg(REG_LANE_ENABLE, 32'hFFFF_FFFF, 32'hF, "frame into a busy node");
    $display("bench: register sweep over %0d addresses, each followed by a forwarded frame", addresses.size());
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    int n;
    n = sample_now();
    disturb_all(n);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    for (int c = 0; c < 16; c++) begin
      cfg_push(c, CFG_DEFAULT, n, n);
    end
  endtask

  task automatic rx_reset(int l, int cycles);
    disturb_all(sample_now());
    rx_rst_n[l] = 0;
    repeat (cycles) @(posedge rx_clk[l]);
    #(rx_period * 0.4);
    rx_rst_n[l] = 1;
  endtask

  task automatic ring_reset(int cycles);
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1;
    ring_release_time = $realtime;
    ring_last_start = -1000;
  endtask

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_link(int limit_cycles);
    int limit;
    limit = core_cycle + limit_cycles;
    while (!(tx_state == TX_DATA && lane_sync_n === 1'b1) && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (tx_state != TX_DATA) begin
      fail("the link did not reach the data phase");
    end
  endtask

  task automatic wait_sample(int n);
    while (sample_now() < n) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until every carrier in mask has a window open, or the limit passes.
  task automatic wait_windows_open(logic [15:0] mask, int limit_cycles);
    int limit;
    bit all;
    limit = core_cycle + limit_cycles;
    do begin
      @(posedge core_clk);
      all = 1;
      for (int c = 0; c < 16; c++) begin
        if (mask[c] && !win_open[c]) begin
          all = 0;
        end
      end
    end while (!all && core_cycle < limit);
    if (!all) begin
      fail($sformatf("windows of carriers %h did not open", mask));
    end
  endtask

  function automatic logic [15:0] active_mask();
    logic [15:0] mask;
    mask = '0;
    for (int c = 0; c < 16; c++) begin
      mask[c] = c % 4 < CONTEXTS && fft_size(tx_code[c]) != 0 && cfg_enable[c][$] && cfg_code[c][$] == tx_code[c];
    end
    return mask;
  endfunction

  // MUST-APPEAR CHECK
  function automatic bit accepted_has(int c, int ps);
    foreach (accepted[c][i]) begin
      if (accepted[c][i].ps == ps) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit config_steady(int c, int from_n, int to_n, output int offset);
    for (int e = cfg_code[c].size() - 1; e >= 0; e--) begin
      if (cfg_from[c][e] <= from_n) begin
        offset = cfg_offset[c][e];
        return cfg_until[c][e] >= to_n && cfg_enable[c][e] && cfg_code[c][e] == tx_code[c] && fft_size(tx_code[c]) != 0;
      end
    end
    return 0;
  endfunction

  // With free_edges the lock peak can be tied, or moved by the threshold still settling after a
  // restart, so the first window of an epoch may end with an abort. A later window may end with
  // an abort only where its body end can tie. The specification allows more to be lost with free
  // edges (a count that one peak has confirmed wrongly needs three votes to correct), so seed
  // sweeps and their cases run with count_missing and fail only when no window arrived.
  function automatic int check_must_windows(int deadline);
    int missing;
    int total;
    int delivered;
    missing = 0;
    total = 0;
    for (int c = 0; c < 16; c++) begin
      carrier_model model;
      if (c % 4 >= CONTEXTS) begin
        continue;
      end
      model = lanes[c / 4].carrier[c % 4];
      foreach (epoch_start[c][e]) begin
        int first;
        int first_long;
        int until_n;
        int offset;
        symbol_t s;
        window_t w;
        until_n = epoch_end[c][e] < deadline ? epoch_end[c][e] : deadline;
        if (fft_size(model.code_at(epoch_start[c][e])) == 0) begin
          continue;
        end
        first = first_must_window(model, epoch_start[c][e], until_n, first_long);
        s = model.symbol_at(first);
        while (1) begin
          bit quiet_hit;
          if (!config_steady(c, epoch_start[c][e], s.ps + s.lact + s.n, offset)) begin
            break;
          end
          w = window_of(s, offset);
          if (w.ws + w.n - 1 > until_n - SLACK) begin
            break;
          end
          quiet_hit = 0;
          foreach (quiet_from[c][q]) begin
            if (w.ws + w.n - 1 >= quiet_from[c][q] && w.ws <= quiet_to[c][q]) begin
              quiet_hit = 1;
            end
          end
          if (s.ps != first_long && !(free_edges && s.ps == first) && !quiet_hit && !model.edge_may_tie(s)) begin
            total++;
            if (!accepted_has(c, s.ps)) begin
              missing++;
              if (!count_missing) begin
                fail($sformatf("carrier %0d: no aligned window for the symbol whose prefix starts at sample %0d (window %0d to %0d, restart at %0d)",
                               c, s.ps, w.ws, w.ws + w.n - 1, epoch_start[c][e]));
              end
            end
          end
          s = model.next_symbol(s);
        end
      end
    end
    if (count_missing && total > 0 && missing == total) begin
      fail("none of the windows that had to appear arrived");
    end
    $display("bench: %0d windows had to appear, %0d missing; %0d windows checked, %0d aborts", total, missing, windows_checked, abort_count);
    delivered = 0;
    foreach (accepted[c]) begin
      delivered += accepted[c].size();
    end
    $display("bench: windows %0d delivered aligned, %0d misplaced, %0d aborted (%0d of them misplaced)",
             delivered, misplaced_count, abort_count, aborted_misplaced);
    return total;
  endfunction

  // LANE RATE
  // Words of every symbol whose window reached the engine, prefix included, over the samples from
  // the first such symbol's prefix to the last one's end. A carrier holds every fourth lane word,
  // so this is also the lane's words per rx_clk cycle over its span.
  function automatic real lane_rate(int l);
    longint words;
    longint span;
    words = 0;
    span = 0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      int c;
      c = 4 * l + slot;
      if (accepted[c].size() == 0) begin
        continue;
      end
      foreach (accepted[c][i]) begin
        words += accepted[c][i].lact + accepted[c][i].n;
      end
      span += accepted[c][$].ps + accepted[c][$].lact + accepted[c][$].n - accepted[c][0].ps;
    end
    return span == 0 ? 0.0 : 100.0 * real'(words) / real'(span);
  endfunction

  // SETUP
  task automatic setup(int skew_spread, bit random_boundary);
    int zero_lane;
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = new(l);
      for (int c = 0; c < 4; c++) begin
        lanes[l].carrier[c].free_edges = free_edges;
      end
      rx_phase_ps[l] = longint'($urandom % 4069) + 50;
      octet_lane[l] = random_boundary ? int'($urandom % 4) : l;
      skew[l] = int'($urandom % (skew_spread + 1));
    end
    skew[0] = skew_spread;
    zero_lane = 1 + int'($urandom % 3);
    skew[zero_lane] = 0;

    // The transmitter takes lane 0's phase, but its draw is kept, so that the later draws of
    // each run, and with them its start phases and tied peaks, stay as they were.
    void'($urandom);
    ring_phase_ps = longint'($urandom % 10000) + 50;
    for (int c = 0; c < 16; c++) begin
      tx_code[c] = NUM_60K;
      first_symbol[c] = -1;
      start_parity[c] = -1;
      cfg_push(c, CFG_DEFAULT, -NEVER, -NEVER);
    end
    for (int l = 0; l < LANES; l++) begin
      phy_prefill(l);
      for (int c = 0; c < 4; c++) begin
        lanes[l].carrier[c].set_timing(-NEVER, tx_code[4 * l + c], -int'($urandom % 30000), 1);
      end
    end
    $display("bench: test %s, skew %0d %0d %0d %0d words, frame boundary in byte lanes %0d %0d %0d %0d, %0d carrier contexts",
             test_name, skew[0], skew[1], skew[2], skew[3], octet_lane[0], octet_lane[1], octet_lane[2], octet_lane[3], CONTEXTS);
  endtask

  // Carriers transmit tx_code from the first data phase on, with the timing of new_timing.
  task automatic power_up(int reset_ns = 100);
    core_rst_n = 0;
    ring_rst_n = 0;
    rx_rst_n = '0;
    setup_ready = 1;
    armed = 1;
    #(reset_ns);
    core_rst_n = 1;
    ring_rst_n = 1;
    rx_rst_n = '1;
    ring_release_time = $realtime;
  endtask

  task automatic check_identity();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    for (int l = 0; l < LANES; l++) begin
      reg_read(lane_reg(l, LANE_ID), value);
      if (value[15:0] != {8'hB5, 4'h0, 4'(CONTEXTS)}) begin
        fail($sformatf("LANE_ID of lane %0d reads %h", l, value));
      end
    end
  endtask

  task automatic finish_test(int deadline = -1, bit need_windows = 1);
    int must;
    must = check_must_windows(deadline < 0 ? sample_now() : deadline);
    if (must == 0 && need_windows) begin
      fail("the run had no window that must appear");
    end

    // Every verdict arrived and no credit gap is open, so no window may have overrun.
    expect_reg(REG_OVERRUN, 32'hFFFF, 0, "end of run");
    for (int c = 0; c < 16; c++) begin
      if (win_open[c] && closed_count[c] == 0) begin
        $display("bench: carrier %0d has its first window still open", c);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // TEST STEPS
  // Last sample of the count-th window that must appear, over the carriers in mask.
  function automatic int must_window_end(logic [15:0] mask, int count);
    int latest;
    latest = 0;
    for (int c = 0; c < 16; c++) begin
      carrier_model model;
      int first;
      int first_long;
      symbol_t s;
      int offset;
      int seen;
      if (!mask[c] || epoch_start[c].size() == 0) begin
        continue;
      end
      model = lanes[c / 4].carrier[c % 4];
      first = first_must_window(model, epoch_start[c][$], NEVER - 1, first_long);
      if (first == NEVER) begin
        continue;
      end
      s = model.symbol_at(first);
      seen = 0;
      offset = cfg_offset[c][$];
      while (1) begin
        if (s.ps != first_long && !(free_edges && s.ps == first)) begin
          seen++;
        end
        if (seen >= count) begin
          break;
        end
        s = model.next_symbol(s);
      end
      if (window_of(s, offset).ws + s.n - 1 > latest) begin
        latest = window_of(s, offset).ws + s.n - 1;
      end
    end
    return latest;
  endfunction

  task automatic wait_must_windows(logic [15:0] mask, int count, int limit_cycles);
    int target;
    int limit;
    target = must_window_end(mask, count) + SLACK + 4;
    limit = core_cycle + limit_cycles;
    while (sample_now() < target && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (sample_now() < target) begin
      fail($sformatf("the run ends before the windows that must appear (sample %0d of %0d)", sample_now(), target));
    end
  endtask

  task automatic power_up_holding_rx();
    core_rst_n = 0;
    ring_rst_n = 0;
    rx_rst_n = '0;
    setup_ready = 1;
    armed = 1;
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    ring_release_time = $realtime;
  endtask

  // The window of carrier c whose samples are being sent now, under the configuration in force.
  function automatic int open_window_prefix(int c);
    symbol_t s;
    window_t w;
    s = lanes[c / 4].carrier[c % 4].symbol_at(sample_now());
    w = window_of(s, cfg_offset[c][$]);
    if (w.ws > sample_now()) begin
      s = lanes[c / 4].carrier[c % 4].symbol_at(s.ps - 1);
    end
    return s.ps;
  endfunction

  // A window waits for its verdict until the sample at JUDGE_POSITION of the next symbol. A write
  // that clears the carrier before then may end the window with an abort.
  function automatic bit awaits_verdict(int c, int ps);
    symbol_t s;
    s = lanes[c / 4].carrier[c % 4].symbol_at(ps);
    return sample_now() <= s.ps + s.lact + s.n + JUDGE_POSITION;
  endfunction

  task automatic expect_cause(logic [19:0] allowed, logic [19:0] required, string what);
    logic [31:0] value;
    reg_read(REG_REALIGN_CAUSE, value);
    if ((value[19:0] & ~allowed) != 0 || (value[19:0] & required) != required) begin
      fail($sformatf("%s: REALIGN_CAUSE reads %h, allowed %h, required %h", what, value[19:0], allowed, required));
    end
    reg_write(REG_REALIGN_CAUSE, 32'hF_FFFF);
    reg_read(REG_REALIGN_CAUSE, value);
    if (value[19:0] != 0) begin
      fail($sformatf("%s: REALIGN_CAUSE reads %h after it was cleared", what, value[19:0]));
    end
  endtask

  function automatic logic [15:0] lane_mask(int l);
    return 16'hF << (4 * l);
  endfunction

  // TESTS
  // The hand-off run: 50,000 core cycles of 60 kHz carriers from random start phases, with
  // unrelated lane phases and 16 words of skew. Fill and events are read through the ring
  // while the run goes on, so the highest fill is the highest one sampled.
  task automatic test_workload();
    real lowest;
    int start_cycle;
    int fill_highest [LANES] = '{default: 0};
    int events_before [LANES] = '{default: 0};
    int events_after [LANES];
    bit baseline = 0;
    int delivered_least;
    int aborted_total;
    int misplaced_total;
    int fill_top;
    int events_total;
    logic [31:0] value;
    logic [31:0] cause;
    setup(16, 1);
    phase_min = 8;
    phase_max = 400;
    power_up();
    start_cycle = core_cycle;
    check_identity();

    // fill polling
    for (int poll = 0; core_cycle - start_cycle < 49700; poll++) begin
      reg_read(lane_reg(poll % LANES, LANE_STATUS), value);
      if (int'(value[13:8]) > fill_highest[poll % LANES]) begin
        fill_highest[poll % LANES] = int'(value[13:8]);
      end
      if (!baseline && tx_state == TX_DATA && lane_sync_n === 1'b1) begin
        for (int l = 0; l < LANES; l++) begin
          reg_read(lane_reg(l, LANE_EVENT_COUNT), value);
          events_before[l] = int'(value[15:0]);
        end
        baseline = 1;
      end
    end
    wait_cycles(50000 - (core_cycle - start_cycle));

    reg_read(REG_REALIGN_CAUSE, cause);
    for (int l = 0; l < LANES; l++) begin
      reg_read(lane_reg(l, LANE_EVENT_COUNT), value);
      events_after[l] = int'(value[15:0]);
    end

    // figures per carrier and lane
    $display("bench: carrier  delivered  aborted  misplaced");
    delivered_least = NEVER;
    aborted_total = 0;
    misplaced_total = 0;
    for (int c = 0; c < 16; c++) begin
      if (c % 4 >= CONTEXTS) begin
        continue;
      end
      $display("bench: %7d  %9d  %7d  %9d", c, accepted[c].size(), carrier_aborts[c], carrier_misplaced[c]);
      if (accepted[c].size() < delivered_least) begin
        delivered_least = accepted[c].size();
      end
      aborted_total += carrier_aborts[c];
      misplaced_total += carrier_misplaced[c];
    end
    $display("bench: lane  highest fill  events after link-up  overflow cause");
    fill_top = 0;
    events_total = 0;
    for (int l = 0; l < LANES; l++) begin
      $display("bench: %4d  %9d/32  %20d  %14d", l, fill_highest[l], events_after[l] - events_before[l], cause[5 * l]);
      if (fill_highest[l] > fill_top) begin
        fill_top = fill_highest[l];
      end
      events_total += events_after[l] - events_before[l];
    end
    lowest = 1000.0;
    for (int l = 0; l < LANES; l++) begin
      real rate;
      rate = lane_rate(l);
      $display("bench: lane %0d rate %.1f%%", l, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE lane_rate_pct %.1f", lowest);
    $display("FIGURE windows_delivered_least %0d", delivered_least);
    $display("FIGURE windows_aborted %0d", aborted_total);
    $display("FIGURE windows_misplaced %0d", misplaced_total);
    $display("FIGURE eb_fill_highest %0d", fill_top);
    $display("FIGURE eb_events_after_link %0d", events_total);

    // An overflow is an event of its lane, so no event after the link came up means no overflow.
    if (!baseline) begin
      fail("the link did not reach the data phase");
    end
    for (int l = 0; l < LANES; l++) begin
      if (events_after[l] != events_before[l] || cause[5 * l]) begin
        fail($sformatf("lane %0d: %0d events after the link came up, overflow cause %0d", l, events_after[l] - events_before[l], cause[5 * l]));
      end
    end
    if (cause[19:0] != 0) begin
      fail($sformatf("workload: REALIGN_CAUSE reads %h", cause[19:0]));
    end
    if (misplaced_total != 0) begin
      fail($sformatf("%0d misplaced windows", misplaced_total));
    end
    for (int c = 0; c < 16; c++) begin
      if (c % 4 < CONTEXTS && accepted[c].size() == 0) begin
        fail($sformatf("carrier %0d delivered no aligned window", c));
      end
    end
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "workload");
    expect_reg(REG_OVERRUN, 32'hFFFF, 0, "workload");
    if (tx_links != 1) begin
      fail($sformatf("the link started %0d times", tx_links));
    end
    finish_test();
  endtask

  // Symbol index known after a restart at start, as CARRIER_STATUS shows it at sample now: 1 for a
  // lock on the long prefix, 0 while no long prefix has begun since the lock body, else -1 (not
  // judged). A normal prefix after the lock body must fail the probe, because its metric has
  // decayed for 30 to 34 samples there and the 15 kHz margin of E/16 allows about 16.
  function automatic int expected_index_known(carrier_model model, int start, int now);
    symbol_t s;
    s = lock_symbol(model, start);
    if (s.k == 0) begin
      return 1;
    end
    s = model.next_symbol(s);
    while (s.ps <= now) begin
      if (s.k == 0) begin
        return -1;
      end
      s = model.next_symbol(s);
    end
    return 0;
  endfunction

  // 15 kHz lanes lock and mark, 30 and 60 kHz lanes deliver windows.
  task automatic test_numerology();
    int codes [16] = '{NUM_15K, NUM_15K, NUM_15K, NUM_15K, NUM_30K, NUM_30K, NUM_30K, NUM_30K,
                       NUM_15K, NUM_30K, NUM_60K, NUM_60K, NUM_60K, NUM_60K, NUM_60K, NUM_60K};
    logic [31:0] value;
    int lock_by;
    setup(12, 1);
    phase_min = 8;
    phase_max = 60;
    power_up_holding_rx();
    check_identity();
    for (int c = 0; c < 16; c++) begin
      tx_code[c] = codes[c];
      if (codes[c] != NUM_60K && c % 4 < CONTEXTS) begin
        set_carrier(c, codes[c], 0, 1);
      end
    end
    rx_rst_n = '1;
    wait_link(5000);
    lock_by = 0;
    for (int c = 0; c < 16; c++) begin
      if (codes[c] == NUM_15K && lock_deadline(lanes[c / 4].carrier[c % 4], data_starts[$]) > lock_by) begin
        lock_by = lock_deadline(lanes[c / 4].carrier[c % 4], data_starts[$]);
      end
    end

    // The register sweep runs while the 15 kHz carriers acquire, and must disturb none of them.
    fork
      register_sweep(0);
      wait_sample(lock_by + SLACK);
    join
    wait_must_windows(active_mask() & 16'hFEF0, 1, 120000);
    for (int c = 0; c < 16; c++) begin
      if (codes[c] == NUM_15K && c % 4 < CONTEXTS) begin
        int index_known;
        reg_read(lane_reg(c / 4, CARRIER_STATUS + 8'(4 * (c % 4))), value);
        if (!value[0] || value[31:16] == 0) begin
          fail($sformatf("15 kHz carrier %0d: CARRIER_STATUS %h shows no lock or no marks", c, value));
        end
        index_known = expected_index_known(lanes[c / 4].carrier[c % 4], data_starts[$], sample_now());
        if (index_known >= 0 && value[1] != index_known[0]) begin
          fail($sformatf("15 kHz carrier %0d: CARRIER_STATUS %h, symbol index known is %0d, expected %0d",
                         c, value, value[1], index_known));
        end
      end
    end
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "numerology");
    finish_test();
  endtask

  // Core reset in mid-window, with an access around its end, then credits and windows resume.
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] written;
    int status;
    int n_request;
    setup(16, 1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    check_identity();
    set_carrier(15, NUM_60K, 5, 1);
    wait_link(5000);

    // The write restarts carrier 15 inside the data phase, so it may lock one symbol after the
    // others and open its first window up to about 42,000 cycles after the link starts.
    wait_windows_open(active_mask(), 60000);
    wait_cycles(300);
    written = {23'd0, 1'b1, 6'd9, 2'(NUM_60K)};
    n_request = sample_now();
    fork
      core_reset(100);
      begin
        wait_cycles(40);
        ring_access(1, lane_reg(3, CARRIER_CFG + 8'd12), written, value, status);
      end
    join
    if (status == 2) begin
      fail("ring: no answer to the write around the end of the core reset");
    end
    reg_read(lane_reg(3, CARRIER_CFG + 8'd12), value);
    if (status == 0 && value != written || status == 1 && value != CFG_DEFAULT) begin
      fail($sformatf("write around the end of the core reset: status %0d, CARRIER_CFG reads %h", status, value));
    end
    if (value != CFG_DEFAULT && value != written) begin
      fail($sformatf("CARRIER_CFG reads %h after a core reset", value));
    end
    if (value != cfg_value(15)) begin
      cfg_push(15, value, n_request, sample_now());
    end
    for (int c = 0; c < 15; c += 5) begin
      expect_reg(lane_reg(c / 4, CARRIER_CFG + 8'(4 * (c % 4))), 32'h1FF, CFG_DEFAULT, "core reset");
    end
    expect_reg(REG_CREDIT_COUNT, 32'h3F, CREDITS, "core reset");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "core reset");
    wait_link(10000);
    wait_must_windows(active_mask(), 1, 70000);
    finish_test();
  endtask

  // rx reset in mid-window, then in each phase of the core clock at its minimum length.
  task automatic test_rx_reset();
    logic [15:0] open_mask;
    logic [31:0] value;
    int count;
    int closed [16];
    setup(16, 1);
    phase_min = 8;
    phase_max = 100;

    power_up();
    check_identity();
    wait_link(5000);
    wait_windows_open(active_mask(), 40000);
    wait_cycles(300);
    for (int c = 0; c < 16; c++) begin
      open_mask[c] = win_open[c];
      closed[c] = closed_count[c];
    end
    rx_reset(2, 40);
    wait_cycles(3000);
    for (int c = 0; c < 16; c++) begin
      if (open_mask[c] && closed_count[c] == closed[c]) begin
        fail($sformatf("carrier %0d: its open window was not aborted after the rx reset", c));
      end
    end
    wait_link(20000);
    expect_cause(20'h1F << 10, 20'h10 << 10, "rx reset of lane 2");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 1, "rx reset of lane 2");
    count = 1;
    for (int phase = 0; phase < 8; phase++) begin
      int l;
      l = phase % 4;
      wait_cycles(100);
      @(posedge core_clk);
      #(core_period * phase / 8.0);
      rx_reset(l, RX_RESET_MIN);
      wait_link(20000);
      wait_cycles(60);
      reg_read(REG_REALIGN_CAUSE, value);
      if ((value[19:0] & ~(20'h18 << (5 * l))) != 0 || !value[5 * l + 4]) begin
        fail($sformatf("rx reset of lane %0d in phase %0d: REALIGN_CAUSE reads %h", l, phase, value[19:0]));
      end
      reg_write(REG_REALIGN_CAUSE, 32'hF_FFFF);
      count++;
    end
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, count, "rx resets");
    wait_must_windows(active_mask(), 1, 70000);
    finish_test();
  endtask

  // Ring resets in mid-frame and in mid-access, each followed by an access in the first cycle.
  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] kept;
    int status;
    setup(16, 1);
    phase_min = 8;
    phase_max = 100;
    power_up();
    check_identity();
    set_carrier(14, NUM_60K, 7, 1);
    kept = cfg_value(14);
    wait_link(5000);
    wait_sample(data_starts[$] + 1300);

    // reset while the frame is received
    fork
      ring_send(ring_bytes_of(0, lane_reg(0, LANE_ID), '0));
      begin
        @(ring_frame_started);
        repeat (3) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_reset(10);
        ring_access(0, REG_ID, '0, value, status);
        if (status != 0 || value != ID_VALUE) begin
          fail($sformatf("ring: access in the first cycle after a ring reset: status %0d, ID %h", status, value));
        end
      end
    join

    // reset while the access is in flight
    fork
      ring_access(1, lane_reg(3, CARRIER_CFG + 8'd8), {23'd0, 1'b1, 6'd11, 2'(NUM_60K)}, value, status);
      begin
        @(ring_frame_started);
        repeat (8) @(posedge ring_clk);
        #(ring_period * 0.3);
        ring_reset(RING_RESET_MIN);
      end
    join
    ring_access(0, lane_reg(3, CARRIER_CFG + 8'd8), '0, value, status);
    if (status != 0) begin
      fail($sformatf("ring: access after a ring reset in mid-access: status %0d", status));
    end
    if (value != kept && value != {23'd0, 1'b1, 6'd11, 2'(NUM_60K)}) begin
      fail($sformatf("CARRIER_CFG reads %h after a ring reset in mid-access", value));
    end
    if (value != kept) begin
      set_carrier(14, NUM_60K, 11, 1);
    end

    // register file kept, frames for other nodes forwarded
    expect_reg(lane_reg(3, CARRIER_CFG + 8'd8), 32'h1FF, cfg_value(14), "ring reset");
    ring_access(0, lane_reg(0, LANE_ID), 32'h1234_5678, value, status, 5'd2, 0);
    ring_access(1, REG_LANE_ENABLE, 32'h0000_0000, value, status, 5'd0, 1);
    expect_reg(REG_LANE_ENABLE, 32'hF, 32'hF, "forwarded frames");
    ring_reset(RING_RESET_MIN);
    ring_access(1, REG_OVERRUN, 32'hFFFF, value, status);
    if (status != 0) begin
      fail($sformatf("ring: write in the first cycle after a ring reset: status %0d", status));
    end
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "ring reset");
    wait_must_windows(active_mask() & ~16'h4000, 1, 60000);
    finish_test();
  endtask

  // One register write with a reset of the given kind (0 ring, 1 core, 2 both) at ring cycle k of
  // the access, then a read-back.
  task automatic reset_sweep_step(int k, int kind, inout logic [31:0] previous);
    logic [31:0] value;
    logic [31:0] written;
    int status;
    int n_request;
    written = {23'd0, 1'b1, 6'(3 * k + kind + 1), 2'(NUM_60K)};
    n_request = sample_now();
    fork
      ring_access(1, lane_reg(3, CARRIER_CFG + 8'd4), written, value, status, 5'd0, 0, 40);
      begin
        @(ring_frame_started);
        repeat (k) @(posedge ring_clk);
        #(ring_period * 0.3);
        fork
          if (kind != 0) begin
            core_reset(CORE_RESET_MIN);
          end
          if (kind != 1) begin
            ring_reset(RING_RESET_MIN);
          end
        join
      end
    join
    ring_access(0, lane_reg(3, CARRIER_CFG + 8'd4), '0, value, status);
    if (status == 1) begin
      wait_cycles(100);
      ring_access(0, lane_reg(3, CARRIER_CFG + 8'd4), '0, value, status);
    end
    if (status != 0) begin
      fail($sformatf("reset sweep %0d/%0d: read-back status %0d", k, kind, status));
    end else if (!(value == written || kind == 0 && value == previous || kind != 0 && value == CFG_DEFAULT)) begin
      fail($sformatf("reset sweep %0d/%0d: CARRIER_CFG reads %h, written %h, before %h", k, kind, value, written, previous));
    end
    if (value != cfg_value(13)) begin
      cfg_push(13, value, n_request, sample_now());
      epoch_close(13, n_request);
      epoch_open(13, sample_now());
    end
    previous = value;
  endtask

  // Resets at their minimum length from a random start state, together, alone, and in each ring
  // cycle of a register access.
  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    int status;
    int n_request;
    setup(8, 1);
    phase_min = 8;
    phase_max = 60;
    setup_ready = 1;
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
      rx_reset(0, RX_RESET_MIN);
      rx_reset(1, RX_RESET_MIN);
      rx_reset(2, RX_RESET_MIN);
      rx_reset(3, RX_RESET_MIN);
    join
    armed = 1;
    repeat (RING_RESET_END) @(posedge ring_clk);
    check_identity();
    wait_link(5000);

    core_reset(CORE_RESET_MIN);
    wait_link(5000);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "core reset at its minimum");
    for (int l = 0; l < LANES; l++) begin
      rx_reset(l, RX_RESET_MIN);
      wait_link(5000);
    end
    ring_reset(RING_RESET_MIN);
    ring_access(0, REG_ID, '0, value, status);
    if (status != 0 || value != ID_VALUE) begin
      fail($sformatf("ring: access in the first cycle after a ring reset at its minimum: status %0d, ID %h", status, value));
    end

    reg_read(lane_reg(3, CARRIER_CFG + 8'd4), previous);
    for (int k = 0; k < 18; k++) begin
      for (int kind = 1; kind < 3; kind++) begin
        if (kind == 2 && k % 3 != 0) begin
          continue;
        end
        reset_sweep_step(k, kind, previous);
      end
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after the reset sweep");
    wait_link(10000);
    for (int k = 0; k < 18; k++) begin
      reset_sweep_step(k, 0, previous);
    end
    wait_must_windows(active_mask() & ~16'h2000, 1, 70000);
    finish_test();
  endtask

  // Credit gap beyond the limit (aborts, overrun bits), pauses of 100 cycles with back-to-back
  // reads of one lane, and a gap at the limit with no abort. Slots 1 and 2 of lane 0 start their
  // windows on odd samples, so two holding registers are in use while their reads interleave.
  task automatic test_credit_gap();
    int gap_start;
    int gap_end;
    int aborts_before [16];
    logic [31:0] value;
    setup(16, 1);
    phase_min = 8;
    phase_max = 36;
    for (int c = 0; c < 4; c++) begin
      start_parity[c] = c == 1 || c == 2;
    end
    power_up();
    check_identity();
    for (int c = 4; c < 16; c++) begin
      if (c % 4 < CONTEXTS) begin
        set_carrier(c, NUM_60K, 0, 0);
      end
    end
    wait_link(5000);
    wait_windows_open(active_mask(), 40000);
    foreach (aborts_before[c]) begin
      aborts_before[c] = carrier_aborts[c];
    end
    fork
      credit_gap(GAP_BEYOND, gap_start, gap_end);
      begin
        while (outstanding < CREDITS) begin
          @(posedge core_clk);
        end
        wait_cycles(2000);
        expect_reg(REG_CREDIT_COUNT, 32'h3F, 0, "credit gap");
      end
    join
    for (int c = 0; c < 16; c++) begin
      quiet(c, gap_start, gap_end + 8);
    end
    wait_cycles(4000);
    reg_read(REG_OVERRUN, value);
    for (int c = 0; c < 4; c++) begin
      if (c < CONTEXTS && carrier_aborts[c] == aborts_before[c]) begin
        fail($sformatf("carrier %0d: no abort after a credit gap of %0d cycles", c, GAP_BEYOND));
      end
      if (c < CONTEXTS && !value[c]) begin
        fail($sformatf("carrier %0d: overrun bit clear after a credit gap of %0d cycles (OVERRUN %h)", c, GAP_BEYOND, value));
      end
    end
    if (value[15:4] != 0) begin
      fail($sformatf("OVERRUN %h names disabled carriers", value));
    end
    reg_write(REG_OVERRUN, 32'hFFFF);
    expect_reg(REG_OVERRUN, 32'hFFFF, 0, "overrun cleared");

    for (int pause = 0; pause < 8; pause++) begin
      int unused_start;
      int unused_end;
      credit_gap(100, unused_start, unused_end);
      wait_cycles(150);
    end
    wait_cycles(500);
    foreach (aborts_before[c]) begin
      aborts_before[c] = carrier_aborts[c];
    end
    fork
      credit_gap(GAP_TOLERATED, gap_start, gap_end);
      begin
        while (outstanding < CREDITS) begin
          @(posedge core_clk);
        end
        wait_cycles(2000);
        expect_reg(REG_CREDIT_COUNT, 32'h3F, 0, "credit gap after aborts");
      end
    join
    wait_cycles(6000);
    for (int c = 0; c < 16; c++) begin
      if (carrier_aborts[c] != aborts_before[c]) begin
        fail($sformatf("carrier %0d: abort after a credit gap of %0d cycles", c, GAP_TOLERATED));
      end
    end
    expect_reg(REG_OVERRUN, 32'hFFFF, 0, "tolerated credit gap");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "credit gaps");
    for (int c = 0; c < 4; c++) begin
      int odd;
      odd = 0;
      foreach (accepted[c][i]) begin
        odd += accepted[c][i].ws & 1;
      end
      if (odd != (start_parity[c] == 1 ? accepted[c].size() : 0) || c < CONTEXTS && start_parity[c] == 1 && odd == 0) begin
        fail($sformatf("carrier %0d: %0d of its %0d aligned windows start on an odd sample, parity %0d", c, odd, accepted[c].size(), start_parity[c]));
      end
    end
    finish_test();
  endtask

  // Frame boundary in each byte lane, a long prefix met before the symbol number is known, and
  // restarts with the boundaries moved.
  task automatic test_octets();
    int deadline;
    logic [31:0] value;
    setup(6, 0);
    phase_min = 8;
    phase_max = 40;
    first_symbol[1] = 27;
    first_symbol[5] = 27;
    first_symbol[10] = 26;
    power_up();
    check_identity();
    wait_link(5000);
    wait_must_windows(active_mask(), 1, 80000);
    deadline = sample_now();
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 0, "octets");
    for (int turn = 1; turn < 4; turn++) begin
      int count;
      rx_reset(turn, RX_RESET_MIN);
      while (tx_state != TX_CGS) begin
        @(posedge core_clk);
      end
      repeat (40) @(posedge tx_clk);
      for (int l = 0; l < LANES; l++) begin
        phy_move_boundary(l, (l + turn) % 4);
      end
      wait_link(10000);
      reg_read(REG_REALIGN_COUNT, value);
      count = int'(value[15:0]);
      wait_cycles(2000);
      expect_reg(REG_REALIGN_COUNT, 32'hFFFF, count, $sformatf("frame boundaries moved by %0d", turn));
      expect_reg(REG_LINK_STATUS, 32'hF0, 32'hF0, $sformatf("frame boundaries moved by %0d", turn));
    end
    finish_test(deadline);
  endtask

  // Octet slip and rx clock pause, each followed by resync and aligned windows. Before the slip the
  // carriers know their symbol numbers, so stale timing would stream misplaced windows.
  task automatic test_realign();
    setup(10, 1);
    phase_min = 8;
    phase_max = 24;
    for (int c = 0; c < 16; c++) begin
      first_symbol[c] = 27;
    end
    power_up();
    check_identity();
    wait_link(5000);
    wait_sample(data_starts[$] + 24 + 2224 + 16);
    wait_windows_open(active_mask() & ~lane_mask(1), 4000);
    for (int c = 0; c < 16; c++) begin
      first_symbol[c] = -1;
    end
    disturb_all(sample_now());
    phy_slip(1);
    wait_link(20000);
    expect_cause(20'h1F << 5, 20'h0, "octet slip");
    wait_must_windows(active_mask(), 1, 70000);
    wait_cycles(500);
    disturb_all(sample_now());
    rx_pause[1] = 20;
    wait_link(20000);
    expect_cause(20'h1F << 5 | 20'h3 << 0 | 20'h3 << 10 | 20'h3 << 15, 20'h0, "rx clock pause");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 2, "slip and pause");
    wait_must_windows(active_mask(), 1, 70000);
    finish_test();
  endtask

  // Numerology, offset and enable writes while windows are open.
  task automatic test_config();
    int open_prefix [16];
    bit may_abort [16];
    logic [31:0] value;
    logic [15:0] mask;
    setup(10, 1);
    phase_min = 8;
    phase_max = 60;
    power_up();
    check_identity();
    wait_link(5000);
    mask = 16'h8421 & active_mask();
    wait_windows_open(mask, 40000);
    wait_cycles(200);
    for (int c = 0; c < 16; c++) begin
      open_prefix[c] = open_window_prefix(c);
    end
    may_abort[0] = awaits_verdict(0, open_prefix[0]);
    set_carrier(0, NUM_60K, 20, 1);
    may_abort[5] = awaits_verdict(5, open_prefix[5]);
    set_carrier(5, NUM_30K, 0, 1);
    set_carrier(5, NUM_60K, 0, 1);
    may_abort[10] = awaits_verdict(10, open_prefix[10]);
    set_carrier(10, NUM_60K, 0, 0);
    set_carrier(10, NUM_60K, 0, 1);
    may_abort[15] = awaits_verdict(15, open_prefix[15]);
    set_carrier(15, NUM_60K, 33, 1);
    reg_read(lane_reg(0, CARRIER_STATUS), value);
    if (value[0]) begin
      fail("carrier 0 is still locked after its offset changed");
    end
    wait_cycles(22000);
    for (int c = 0; c < 16; c++) begin
      if (mask[c] && !may_abort[c] && !accepted_has(c, open_prefix[c])) begin
        fail($sformatf("carrier %0d: the window open at the write (prefix at %0d) did not complete", c, open_prefix[c]));
      end
    end
    wait_must_windows(active_mask(), 1, 70000);
    finish_test();
  endtask

  // PICK GAP RUN
  localparam int PAIR_CYCLES = 35;         // core cycles per pair of one 60 kHz carrier, rounded up
  int pick_streaming_abort [16] = '{default: -1000};   // cycle of the last abort at the full pick rate
  int pick_opens_after_abort = 0;

  task automatic watch_picks(logic [15:0] mask);
    forever begin
      @(posedge core_clk);
      if (armed && core_rst_n && fft_valid && mask[fft_carrier]) begin
        int c;
        int spacing;
        c = int'(fft_carrier);
        spacing = core_cycle - last_transfer[c];
        if (fft_abort && last_kind[c] != "abort" && last_spacing[c] <= PICK_GAP && spacing <= 2 * PICK_GAP) begin
          pick_streaming_abort[c] = core_cycle;
          $display("bench: carrier %0d abort in cycle %0d, %0d cycles after its %s, after %0d pairs of the window",
                   c, core_cycle, spacing, last_kind[c], win_samples[c].size() / 2);
        end
        if (fft_sow && last_kind[c] == "abort" && spacing <= 2 * PICK_GAP) begin
          pick_opens_after_abort++;
          $display("bench: carrier %0d first pair in cycle %0d, %0d cycles after its abort", c, core_cycle, spacing);
        end
      end
    end
  endtask

  function automatic logic [15:0] open_windows(logic [15:0] mask);
    logic [15:0] open;
    for (int c = 0; c < 16; c++) begin
      open[c] = mask[c] && win_open[c];
    end
    return open;
  endfunction

  function automatic bit catching_up(int c);
    return win_open[c] && last_spacing[c] <= PICK_GAP && core_cycle - last_transfer[c] <= PICK_GAP;
  endfunction

  // Pairs of carrier c's open window that are in the buffer and not yet sent, and those not yet
  // sent at all.
  function automatic void window_backlog(int c, output int behind, output int unsent);
    symbol_t s;
    window_t w;
    int ready;
    s = lanes[c / 4].carrier[c % 4].symbol_at(sample_now());
    w = window_of(s, cfg_offset[c][$]);
    if (w.ws > sample_now()) begin
      s = lanes[c / 4].carrier[c % 4].symbol_at(s.ps - 1);
      w = window_of(s, cfg_offset[c][$]);
    end
    ready = sample_now() - w.ws < w.n ? sample_now() - w.ws : w.n;
    behind = ready / 2 - win_samples[c].size() / 2;
    unsent = w.n / 2 - win_samples[c].size() / 2;
  endfunction

  // An open window of the carriers in mask that waits for its verdict and will still be arriving
  // after the given number of pairs.
  function automatic bit window_ahead(logic [15:0] mask, int pairs);
    for (int c = 0; c < 16; c++) begin
      int behind;
      int unsent;
      if (mask[c] && win_open[c] && win_samples[c].size() > 0 && awaits_verdict(c, open_window_prefix(c))) begin
        window_backlog(c, behind, unsent);
        if (unsent - behind >= pairs) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Both clocks start at time 0, so the core cycle in which a ring_clk edge falls, and how far into
  // that cycle, follow from the two periods. With centred set the edge lies in the fifth eighth of
  // its core cycle. The write then crosses into core_clk after the same number of cycles every
  // time, which a wider range was seen to break.
  function automatic int write_edge(int phase, int earliest, int latest, bit centred);
    for (int e = earliest; e <= latest; e++) begin
      longint t;
      t = ring_phase_ps + longint'(e - 1) * RING_PERIOD_PS;
      if ((!centred || (t % core_period_ps) * 8 / core_period_ps == 4) && int'(t / core_period_ps % 4) == phase) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Four carriers catch up after credit stops of 4,500 to 6,000 cycles, so that each is
  // picked every 4 cycles, and an offset write clears one of them while its window waits for its
  // verdict. The rest of the window becomes an abort, which must keep 4 cycles from the carrier's
  // last pair. The write's ring frame is placed so that the clear meets each of the 4 cycles of the
  // carrier's pick period in turn, for a carrier whose preceding pick slot is free, because a
  // carrier picked there would take that cycle first. A last gap beyond the tolerated one ends a
  // window by overrun while its next window opens, whose first pair must also keep 4 cycles.
  task automatic test_pick_gap();
    int stops [6] = '{5000, 6000, 4500, 5500, 6000, 5000};
    int gap_start;
    int gap_end;
    int controlled;
    int phase_hits [4] = '{default: 0};
    logic [15:0] mask;
    logic [31:0] value;
    setup(16, 1);
    phase_min = 8;
    phase_max = 60;
    mask = '0;
    for (int c = 0; c < 16; c++) begin
      if (c % 4 < CONTEXTS && $countones(mask) < 4) begin
        mask[c] = 1;
        first_symbol[c] = 1;
        start_parity[c] = 0;
      end
    end
    power_up();
    check_identity();
    for (int c = 0; c < 16; c++) begin
      if (c % 4 < CONTEXTS && !mask[c]) begin
        set_carrier(c, NUM_60K, 0, 0);
      end
    end
    wait_link(5000);
    wait_windows_open(mask, 40000);
    fork
      watch_picks(mask);
    join_none

    // offset writes during catch-up
    controlled = 0;
    for (int trial = 0; trial < 16 && controlled < 8; trial++) begin
      int target;
      int most;
      int behind;
      int unsent;
      int frame_edge;
      int phase;
      int limit;
      int resumed;
      bit free_slot;
      string note;
      limit = core_cycle + 45000;
      while (core_cycle < limit && !window_ahead(mask, stops[trial % 6] / PAIR_CYCLES + 40)) begin
        @(posedge core_clk);
      end
      credit_gap(stops[trial % 6], gap_start, gap_end);
      resumed = core_cycle;
      wait_cycles(40);

      // target: most pairs behind, a free slot before it preferred
      target = -1;
      most = 0;
      free_slot = 0;
      for (int c = 0; c < 16; c++) begin
        bit free;
        if (!mask[c] || !catching_up(c) || !awaits_verdict(c, open_window_prefix(c))) begin
          continue;
        end
        window_backlog(c, behind, unsent);
        free = 1;
        for (int other = 0; other < 16; other++) begin
          if (other != c && mask[other] && catching_up(other) && (last_transfer[c] - last_transfer[other]) % 4 inside {1, -3}) begin
            free = 0;
          end
        end
        if (behind > 40 && unsent > behind && (free > free_slot || free == free_slot && behind > most)) begin
          target = c;
          most = behind;
          free_slot = free;
        end
      end
      if (target < 0) begin
        $display("bench: stop %0d of %0d cycles ended in cycle %0d with no carrier to clear", trial, stops[trial % 6], resumed);
        continue;
      end

      // ring frame in the chosen cycle of the target's pick period
      phase = (last_transfer[target] + controlled) % 4;
      frame_edge = write_edge(phase, ring_cycle + 2, ring_cycle + 2 + (4 * most - 150) / 11, 1);
      if (frame_edge < 0) begin
        free_slot = 0;
        frame_edge = write_edge(phase, ring_cycle + 2, ring_cycle + 40, 0);
      end
      wait (ring_cycle == frame_edge - 1);
      if (core_cycle != int'((ring_phase_ps + longint'(frame_edge - 2) * RING_PERIOD_PS) / core_period_ps)) begin
        free_slot = 0;
      end
      #(ring_period / 2);
      set_carrier(target, NUM_60K, (cfg_offset[target][$] + 2 * trial + 2) % 64, 1);
      if (ring_last_start != frame_edge - 1) begin
        free_slot = 0;
      end
      note = free_slot ? "" : " (not counted)";
      $display("bench: stop %0d of %0d cycles, carrier %0d cleared %0d pairs behind, write in phase %0d of its picks%s",
               trial, stops[trial % 6], target, most, controlled % 4, note);
      if (free_slot && pick_streaming_abort[target] > resumed) begin
        phase_hits[controlled % 4]++;
        controlled++;
      end
      wait_cycles(300);
    end
    foreach (phase_hits[j]) begin
      if (phase_hits[j] == 0) begin
        fail($sformatf("pick gap: no clear in phase %0d of a carrier picked every %0d cycles", j, PICK_GAP));
      end
    end

    // window opened behind an overrun abort
    // The other carriers are disabled first, so that none of them takes the slot after the abort.
    begin
      int target;
      int limit;
      limit = core_cycle + 45000;
      while (open_windows(mask) == 0 && core_cycle < limit) begin
        @(posedge core_clk);
      end
      target = -1;
      for (int c = 0; c < 16; c++) begin
        if (mask[c] && win_open[c] && target < 0) begin
          target = c;
        end
      end
      for (int c = 0; c < 16; c++) begin
        if (mask[c] && c != target) begin
          set_carrier(c, NUM_60K, cfg_offset[c][$], 0);
        end
      end
      while (target >= 0 && !(win_open[target] && win_samples[target].size() >= 120 && win_samples[target].size() <= 600)
             && core_cycle < limit) begin
        @(posedge core_clk);
      end
      credit_gap(GAP_BEYOND, gap_start, gap_end);
      for (int c = 0; c < 16; c++) begin
        quiet(c, gap_start, gap_end + 8);
      end
      wait_cycles(2000);
      reg_read(REG_OVERRUN, value);
      if (target < 0 || !value[target]) begin
        fail($sformatf("pick gap: carrier %0d has no overrun after a gap of %0d cycles (OVERRUN %h)", target, GAP_BEYOND, value));
      end
      reg_write(REG_OVERRUN, 32'hFFFF);
      if (pick_opens_after_abort == 0) begin
        fail("pick gap: no window opened behind its carrier's overrun abort");
      end
    end
    finish_test();
  endtask

  // Waits for the data phase of a link started after links_before.
  task automatic wait_relink(int links_before, int limit_cycles, string what);
    int limit;
    limit = core_cycle + limit_cycles;
    while (!(tx_links > links_before && tx_state == TX_DATA && lane_sync_n === 1'b1) && core_cycle < limit) begin
      @(posedge core_clk);
    end
    if (tx_links == links_before) begin
      fail($sformatf("%s: the link did not restart", what));
    end
  endtask

  // Lanes disabled through LANE_ENABLE: deskew waits for and reads only the enabled lanes, a
  // disabled lane keeps filling its buffer up to 32 words, and a /F/ outside octet 3 is an /A/
  // error of its lane.
  task automatic test_lanes();
    logic [31:0] value;
    int count;
    int links;
    setup(8, 1);

    // The transmitter answers a request at once, so the low time of lane_sync_n after each event
    // is set by deskew alone, and the check at the port holds it to 96 cycles.
    tx_sync_frames = 1;
    power_up();
    check_identity();
    wait_link(5000);

    // Only lane 3 is enabled and sends /K/ alone, so deskew waits while lanes 0 to 2 fill up.
    // A lane changes its stream only while it is disabled, because a /K/ inside a frame of an
    // enabled lane is a realignment event, and an enabled lane that misses the /R/ is never ready.
    disturb_all(sample_now());
    reg_write(REG_LANE_ENABLE, 32'h0);
    tx_hold_k[3] = 1;
    links = tx_links;
    reg_write(REG_LANE_ENABLE, 32'h8);
    wait_relink(links, 5000, "lane 3 alone");
    wait_cycles(600);
    expect_reg(REG_LINK_STATUS, 32'hFF7, 32'h7F5, "lane 3 alone, sending /K/");
    for (int l = 0; l < 3; l++) begin
      expect_reg(lane_reg(l, LANE_STATUS), 32'h3F07, 32'h2007, $sformatf("disabled lane %0d while deskew waits", l));
    end
    expect_reg(lane_reg(3, LANE_STATUS), 32'h3F07, 32'h0001, "lane 3 sending /K/");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 2, "lane 3 alone");
    expect_reg(REG_REALIGN_CAUSE, 32'hF_FFFF, 0, "lane 3 alone");

    // lane 2 disabled and sending /K/ alone, the others run
    disturb_all(sample_now());
    tx_hold_k[2] = 1;
    reg_write(REG_LANE_ENABLE, 32'h0);
    tx_hold_k[3] = 0;
    links = tx_links;
    reg_write(REG_LANE_ENABLE, 32'hB);
    wait_relink(links, 5000, "lane 2 disabled");
    wait_cycles(1000);
    expect_reg(REG_LINK_STATUS, 32'h3, 32'h2, "lane 2 disabled");
    expect_reg(lane_reg(2, LANE_STATUS), 32'h3F07, 32'h0001, "disabled lane 2 sending /K/");
    expect_reg(REG_LINK_STATUS, 32'h3, 32'h2, "lane 2 disabled");
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, 4, "lane 2 disabled");
    expect_reg(REG_REALIGN_CAUSE, 32'hF_FFFF, 0, "lane 2 disabled");

    // /F/ in octets 0 to 2 of lanes 3 and 0
    disturb_all(sample_now());
    tx_hold_k[2] = 0;
    links = tx_links;
    reg_write(REG_LANE_ENABLE, 32'hF);
    wait_relink(links, 5000, "all lanes enabled");
    count = 5;
    for (int turn = 0; turn < 6; turn++) begin
      int l;
      int octet;
      l = turn < 3 ? 3 : 0;
      octet = turn % 3;
      wait_cycles(100);
      disturb_all(sample_now());
      links = tx_links;
      tx_inject_f[l] = octet + 1;
      wait_relink(links, 5000, $sformatf("/F/ in octet %0d of lane %0d", octet, l));
      expect_cause(20'h4 << (5 * l), 20'h4 << (5 * l), $sformatf("/F/ in octet %0d of lane %0d", octet, l));
      count++;
    end
    expect_reg(REG_REALIGN_COUNT, 32'hFFFF, count, "/F/ outside octet 3");
    finish_test(-1, 0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin
        watchdog_us = 60.0;
        test_workload();
      end
      "numerology": begin
        watchdog_us = 110.0;
        test_numerology();
      end
      "core_reset": begin
        watchdog_us = 100.0;
        test_core_reset();
      end
      "rx_reset": begin
        watchdog_us = 120.0;
        test_rx_reset();
      end
      "ring_reset": begin
        watchdog_us = 100.0;
        test_ring_reset();
      end
      "reset_min": begin
        watchdog_us = 140.0;
        test_reset_min();
      end
      "credit_gap": begin
        watchdog_us = 100.0;
        test_credit_gap();
      end
      "octets": begin
        watchdog_us = 110.0;
        test_octets();
      end
      "realign": begin
        watchdog_us = 150.0;
        test_realign();
      end
      "config": begin
        watchdog_us = 120.0;
        test_config();
      end
      "lanes": begin
        watchdog_us = 60.0;
        test_lanes();
      end
      "pick_gap": begin
        watchdog_us = 170.0;
        test_pick_gap();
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
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    verbose = $test$plusargs("verbose");
    free_edges = $test$plusargs("free_edges");
    count_missing = $test$plusargs("count_missing");
    void'($urandom(seed));
    run_test();
  end

  // +watchdog_us lets a free-edge run of a test wait for the windows of a later lock.
  initial begin
    wait (setup_ready);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    $display("BENCH FAIL: watchdog after %.0f us in test %s", watchdog_us, test_name);
    $finish;
  end

endmodule
