package bfsync_model;

  // NUMEROLOGY
  localparam int NUM_15K = 0;
  localparam int NUM_30K = 1;
  localparam int NUM_60K = 2;
  localparam int NUM_OFF = 3;
  localparam int HALF_SUBFRAME = 30720;
  localparam int PEAK_CONFIRM = 8;       // D, samples after the body end
  localparam int DETECT_MARGIN = 8;      // samples beyond the first full correlation sum
  localparam int PLATEAU_LONG = 16;      // shortest plateau taken as a long prefix
  localparam int JUDGE_POSITION = 33;    // position in the next symbol of the sample that sends a verdict
  localparam int OVERRUN_PAIRS = 508;
  localparam int THRESHOLD_SPAN = 256;   // samples that set the quantizer threshold's estimate
  localparam real THRESHOLD_MARGIN = 256.0;

  function automatic int fft_size(int code);
    case (code)
      NUM_15K: return 4096;
      NUM_30K: return 2048;
      NUM_60K: return 1024;
      default: return 0;
    endcase
  endfunction

  function automatic int prefix_length(int code, bit long_prefix);
    case (code)
      NUM_15K: return long_prefix ? 320 : 288;
      NUM_30K: return long_prefix ? 176 : 144;
      NUM_60K: return long_prefix ? 104 : 72;
      default: return 0;
    endcase
  endfunction

  function automatic int symbols_per_half(int code);
    case (code)
      NUM_15K: return 7;
      NUM_30K: return 14;
      NUM_60K: return 28;
      default: return 0;
    endcase
  endfunction

  function automatic int floor_div(int a, int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) begin
      q = q - 1;
    end
    return q;
  endfunction

  // SAMPLE VALUES
  // Body samples come from a hash of their position, so any sample can be recomputed at any time.
  function automatic logic [31:0] mix(logic [63:0] key);
    logic [63:0] z;
    z = key + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  typedef struct {
    int ps;        // first sample of the prefix
    int k;         // symbol number in its half subframe
    int half;      // half subframe number
    int lact;      // prefix length of this symbol
    int n;         // FFT size
    int segment;
  } symbol_t;

  typedef struct {
    int ps;
    int ws;        // first window sample
    int n;
    int lact;
    int k;
  } window_t;

  // CARRIER
  // The timing of a carrier is a list of segments, each from its first sample on. A new segment
  // starts where the testbench restarts the carrier's symbol timing at a data-phase start.
  class carrier_model;
    int lane;
    int slot;
    int seg_from[$];
    int seg_code[$];
    int seg_h0[$];
    int seg_seed[$];
    bit free_edges = 0;            // boundary samples drawn at random like the others

    function new(int lane, int slot);
      this.lane = lane;
      this.slot = slot;
    endfunction

    function void set_timing(int from_n, int code, int h0, int seed);
      while (seg_from.size() > 0 && seg_from[$] >= from_n) begin
        void'(seg_from.pop_back());
        void'(seg_code.pop_back());
        void'(seg_h0.pop_back());
        void'(seg_seed.pop_back());
      end
      seg_from.push_back(from_n);
      seg_code.push_back(code);
      seg_h0.push_back(h0);
      seg_seed.push_back(seed);
    endfunction

    // Half subframe start that puts the start of symbol k at sample ps.
    static function int h0_for(int code, int k, int ps);
      int n;
      int l;
      int l_long;
      n = fft_size(code);
      l = prefix_length(code, 0);
      l_long = prefix_length(code, 1);
      if (k == 0) begin
        return ps;
      end
      return ps - (l_long + n) - (k - 1) * (n + l);
    endfunction

    function int segment_of(int n);
      for (int i = seg_from.size() - 1; i > 0; i--) begin
        if (n >= seg_from[i]) begin
          return i;
        end
      end
      return 0;
    endfunction

    function int code_at(int n);
      return seg_code[segment_of(n)];
    endfunction

    function int segment_end(int segment);
      if (segment + 1 < seg_from.size()) begin
        return seg_from[segment + 1] - 1;
      end
      return 32'h7FFF_FFFF;
    endfunction

    function symbol_t symbol_in(int segment, int n);
      symbol_t s;
      int code;
      int l;
      int l_long;
      int position;
      int q;
      code = seg_code[segment];
      s.segment = segment;
      s.n = fft_size(code);
      l = prefix_length(code, 0);
      l_long = prefix_length(code, 1);
      s.half = floor_div(n - seg_h0[segment], HALF_SUBFRAME);
      position = n - seg_h0[segment] - s.half * HALF_SUBFRAME;
      if (position < l_long + s.n) begin
        s.k = 0;
        s.ps = seg_h0[segment] + s.half * HALF_SUBFRAME;
        s.lact = l_long;
      end else begin
        q = (position - l_long - s.n) / (s.n + l);
        s.k = q + 1;
        s.ps = seg_h0[segment] + s.half * HALF_SUBFRAME + l_long + s.n + q * (s.n + l);
        s.lact = l;
      end
      return s;
    endfunction

    function symbol_t symbol_at(int n);
      return symbol_in(segment_of(n), n);
    endfunction

    // Symbol that starts right after s, within the same segment.
    function symbol_t next_symbol(symbol_t s);
      return symbol_in(s.segment, s.ps + s.lact + s.n);
    endfunction

    // Running mean of (abs(I) + abs(Q)) / 2 before sample n, as the quantizer forms its threshold.
    function real threshold_at(int n);
      logic [31:0] value;
      real level;
      real mean;
      mean = -1.0;
      for (int i = n - THRESHOLD_SPAN; i < n; i++) begin
        value = raw_value(i);
        level = ($signed(value[31:16]) < 0 ? -real'($signed(value[31:16])) : real'($signed(value[31:16])))
              + ($signed(value[15:0]) < 0 ? -real'($signed(value[15:0])) : real'($signed(value[15:0])));
        mean = mean < 0.0 ? level : mean + (level - mean) / 32.0;
      end
      return mean / 2.0;
    endfunction

    function bit between(logic [15:0] x, real low, real high);
      real magnitude;
      magnitude = $signed(x) < 0 ? -real'($signed(x)) : real'($signed(x));
      return magnitude >= low - THRESHOLD_MARGIN && magnitude <= high + THRESHOLD_MARGIN;
    endfunction

    // With free_edges the body end of s can tie with a neighbour, and a tie never gets an ok
    // verdict. A tie needs a term next to the body end whose two samples quantize alike, so both
    // their I and Q signs must agree: the sample L before the body end against its N-delayed
    // partner, or the sample after it against its own. The verdict also needs the body end's own
    // sample to quantize like its copy at the end of the prefix, which fails where a magnitude lies
    // between the thresholds at the two times.
    function bit edge_may_tie(symbol_t s);
      int body_end;
      int normal;
      logic [31:0] first;
      logic [31:0] first_partner;
      logic [31:0] last;
      logic [31:0] last_partner;
      logic [31:0] end_value;
      real threshold_end;
      real threshold_copy;
      real low;
      real high;
      if (!free_edges) begin
        return 0;
      end
      body_end = s.ps + s.lact + s.n - 1;
      normal = prefix_length(seg_code[s.segment], 0);
      first = raw_value(body_end - normal);
      first_partner = raw_value(body_end - normal - s.n);
      last = raw_value(body_end + 1);
      last_partner = raw_value(body_end + 1 - s.n);
      end_value = raw_value(body_end);
      threshold_end = threshold_at(body_end);
      threshold_copy = threshold_at(body_end - s.n);
      low = threshold_end < threshold_copy ? threshold_end : threshold_copy;
      high = threshold_end < threshold_copy ? threshold_copy : threshold_end;
      return (first[31] == first_partner[31] && first[15] == first_partner[15])
          || (last[31] == last_partner[31] && last[15] == last_partner[15])
          || between(end_value[31:16], low, high) || between(end_value[15:0], low, high);
    endfunction

    function logic [31:0] body_hash(int segment, symbol_t s, int j);
      return mix({seg_seed[segment][15:0], lane[3:0], slot[3:0], s.half[7:0], s.k[4:0], j[18:0]});
    endfunction

    // Body sample j of symbol s. With 2-bit samples a sample next to a copy boundary equals its
    // N-delayed partner in about 1 of 16 symbols, which ties the correlation peak and leaves the
    // lock one sample off. Unless free_edges is set, the two samples that meet a boundary (body
    // samples N - L - 1 and N - L against the previous symbol's last and first body samples) are
    // therefore sent with both signs opposite to their partner and a magnitude far above the
    // quantizer threshold. The last body sample, whose copy ends the prefix, keeps its signs and
    // is also sent far above the threshold, because the verdict needs both to quantize alike and
    // the threshold moves between the two.
    function logic [31:0] body_value(int segment, symbol_t s, int j);
      logic [31:0] value;
      logic [31:0] partner;
      symbol_t previous;
      value = body_hash(segment, s, j);
      if (!free_edges && j == s.n - 1) begin
        value[31:16] = value[31] ? 16'(-24576 - int'(value[28:16])) : 16'(24576 + int'(value[28:16]));
        value[15:0] = value[15] ? 16'(-24576 - int'(value[12:0])) : 16'(24576 + int'(value[12:0]));
        return value;
      end
      if (free_edges || (j != s.n - s.lact - 1 && j != s.n - s.lact)) begin
        return value;
      end
      previous = symbol_in(segment, s.ps - 1);
      partner = body_hash(segment, previous, j == s.n - s.lact ? 0 : previous.n - 1);
      value[31:16] = partner[31] ? 16'(24576 + int'(value[28:16])) : 16'(-24576 - int'(value[28:16]));
      value[15:0] = partner[15] ? 16'(24576 + int'(value[12:0])) : 16'(-24576 - int'(value[12:0]));
      return value;
    endfunction

    // Sample as generated, before the transmitter forces octet 3 at multiframe ends.
    function logic [31:0] raw_value(int n);
      int segment;
      symbol_t s;
      int position;
      int j;
      segment = segment_of(n);
      if (fft_size(seg_code[segment]) == 0) begin
        return mix({seg_seed[segment][15:0], lane[3:0], slot[3:0], 8'hEE, n});
      end
      s = symbol_in(segment, n);
      position = n - s.ps;
      if (position < s.lact) begin
        j = s.n - s.lact + position;
      end else begin
        j = position - s.lact;
      end
      return body_value(segment, s, j);
    endfunction
  endclass

  // LANE
  class lane_model;
    int lane;
    carrier_model carrier[4];

    function new(int lane);
      this.lane = lane;
      for (int c = 0; c < 4; c++) begin
        carrier[c] = new(lane, c);
      end
    endfunction

    // Sample n of slot c as sent. Frame 32m + 31 is slot 3, sample 8m + 7, and the transmitter
    // repeats octet 3 of the frame before it (slot 2, same sample) there, so /A/ ends every multiframe.
    function logic [31:0] tx_value(int c, int n);
      logic [31:0] value;
      value = carrier[c].raw_value(n);
      if (c == 3 && (n & 7) == 7) begin
        value[7:0] = carrier[2].raw_value(n) & 32'hFF;
      end
      return value;
    endfunction
  endclass

  // EXPECTED WINDOWS
  function automatic window_t window_of(symbol_t s, int offset);
    window_t w;
    w.ps = s.ps;
    w.ws = s.ps + s.lact - offset;
    w.n = s.n;
    w.lact = s.lact;
    w.k = s.k;
    return w;
  endfunction

  // Body that gives the lock after a restart at sample start: the first that ends at least
  // N + L - 1 + DETECT_MARGIN samples after start. A long prefix that ends less than PLATEAU_LONG
  // samples after the first full sum shows only part of its plateau, whose first sample is taken
  // as the body end and lies too early, so the lock comes one symbol later.
  function automatic symbol_t lock_symbol(carrier_model carrier, int start);
    symbol_t s;
    int code;
    int first_full;
    code = carrier.code_at(start);
    first_full = start + fft_size(code) + prefix_length(code, 0) - 1;
    s = carrier.symbol_at(first_full + DETECT_MARGIN);
    if (s.lact == prefix_length(code, 1) && s.ps + s.lact + s.n - 1 < first_full + PLATEAU_LONG) begin
      s = carrier.next_symbol(s);
    end
    return s;
  endfunction

  // Prefix start of the first symbol whose window must appear after a restart at sample start:
  // the symbol after the lock body. While the symbol number is unknown the first symbol 0 after
  // that may end with an abort, so first_long returns its prefix start (or -1 when the run ends
  // before it).
  function automatic int first_must_window(carrier_model carrier, int start, int until_n, output int first_long);
    symbol_t s;
    symbol_t t;
    int code;
    code = carrier.code_at(start);
    first_long = -1;
    if (fft_size(code) == 0) begin
      return 32'h7FFF_FFFF;
    end
    s = carrier.next_symbol(lock_symbol(carrier, start));
    t = s;
    while (t.ps <= until_n) begin
      if (t.k == 0) begin
        first_long = t.ps;
        break;
      end
      t = carrier.next_symbol(t);
    end
    return s.ps;
  endfunction

  // Sample by which the tracker must be locked after a restart at start.
  function automatic int lock_deadline(carrier_model carrier, int start);
    symbol_t s;
    s = lock_symbol(carrier, start);
    return s.ps + s.lact + s.n - 1 + PEAK_CONFIRM + 1;
  endfunction

endpackage
