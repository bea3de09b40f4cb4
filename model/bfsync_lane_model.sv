package bfsync_lane_model;
  import bfsync_model::*;

  // LANE REGISTERS
  localparam logic [7:0] LANE_ID = 8'h00;
  localparam logic [7:0] LANE_STATUS = 8'h04;
  localparam logic [7:0] EVENT_COUNT = 8'h08;
  localparam logic [7:0] CARRIER_CFG = 8'h10;
  localparam logic [7:0] CARRIER_STATUS = 8'h20;
  localparam logic [31:0] LANE_ID_VALUE = 32'h0000_B504;
  localparam logic [31:0] CFG_DEFAULT = 32'h0000_0102;
  localparam logic [31:0] STATUS_MASK = 32'h0000_3F07;
  localparam logic [31:0] CARRIER_STATUS_MASK = 32'hFFFF_1F03;

  typedef enum int {REG_ID, REG_STATUS, REG_EVENTS, REG_CFG, REG_CARRIER, REG_NONE} reg_kind_t;

  function automatic reg_kind_t reg_kind(logic [7:0] address, output int carrier);
    carrier = int'(address[3:2]);
    if (address[1:0] != 2'b00) begin
      return REG_NONE;
    end
    case (address[7:4])
      4'h0: begin
        case (address[3:2])
          2'd0: return REG_ID;
          2'd1: return REG_STATUS;
          2'd2: return REG_EVENTS;
          default: return REG_NONE;
        endcase
      end
      4'h1: return REG_CFG;
      4'h2: return REG_CARRIER;
      default: return REG_NONE;
    endcase
  endfunction

  // TRACKER EVENTS
  localparam int MARK_SHARE = 12;        // cycles from the read-enable port flop to the sym_ port

  typedef struct {
    int index;                 // unwrapped data-phase word index
    bit long_prefix;
    bit known;
    int numerology;
    int offset;
    bit placed;                // prefix start and length as sent
    int judge_word;            // word whose read triggers the verdict
    int cycle;
  } mark_t;

  // Placement of a mark against the carrier's timing. A mark is placed right when its word is the
  // first sample of a prefix and its length flag matches that prefix.
  function automatic bit mark_placed(carrier_model carrier, int sample, bit long_prefix, int code);
    symbol_t s;
    if (fft_size(code) == 0 || fft_size(carrier.code_at(sample)) != fft_size(code)) begin
      return 0;
    end
    s = carrier.symbol_at(sample);
    return s.ps == sample && (s.lact == prefix_length(code, 1)) == long_prefix;
  endfunction

  // Word of the sample that gives the mark at word index its verdict: position JUDGE_POSITION of
  // the symbol that follows under the mark's own prefix length.
  function automatic int judge_word(int index, int code, bit long_prefix);
    return index + 4 * (prefix_length(code, long_prefix) + fft_size(code) + JUDGE_POSITION);
  endfunction

  // SAMPLE CHANGES
  typedef enum int {ALTER_ZERO, ALTER_RANDOM, ALTER_NEGATE, ALTER_NOISE, ALTER_LEVEL} alter_t;

  localparam real GAUSS_SIGMA = 6000.0;  // per component, so the largest sample stays below 32,767
  localparam real NOISE_RATIO = 0.1;     // noise added by ALTER_NOISE, against GAUSS_SIGMA
  localparam int LEVEL = 4096;           // magnitude of I and Q set by ALTER_LEVEL

  // STIMULUS
  // The lane's samples as sent. A copy replaces a run of a carrier's samples by the samples at a
  // given distance, so that a prefix can be made longer than its numerology gives.
  class lane_signal;
    lane_model lane;
    int copy_carrier [$];
    int copy_from [$];
    int copy_to [$];
    int copy_distance [$];

    bit loud [4];              // large samples with a few small ones, some prefix samples turned by 90 degrees

    int quiet_from [4];        // from this sample on the carrier is sent 1,024 times weaker
    int alternate_from [4];    // from this sample on I takes the sign of its symbol's parity
    bit gaussian [4];          // Gaussian I and Q instead of uniform ones

    int alter_carrier [$];     // runs of samples sent changed, after every other rule
    int alter_from [$];
    int alter_to [$];
    alter_t alter_kind [$];
    int noise_key = 0;         // selects the noise of ALTER_NOISE

    function new(int index);
      lane = new(index);
      for (int c = 0; c < 4; c++) begin
        quiet_from[c] = 32'h7FFF_FFFF;
        loud[c] = 0;
        alternate_from[c] = 32'h7FFF_FFFF;
        gaussian[c] = 0;
      end
    endfunction

    function void add_copy(int c, int from_n, int to_n, int distance);
      copy_carrier.push_back(c);
      copy_from.push_back(from_n);
      copy_to.push_back(to_n);
      copy_distance.push_back(distance);
    endfunction

    function void add_alter(int c, int from_n, int to_n, alter_t kind);
      alter_carrier.push_back(c);
      alter_from.push_back(from_n);
      alter_to.push_back(to_n);
      alter_kind.push_back(kind);
    endfunction

    function logic [31:0] raw_value(int c, int n);
      logic [31:0] value;
      bit moved;
      int sent;
      sent = n;
      do begin
        moved = 0;
        foreach (copy_carrier[i]) begin
          if (copy_carrier[i] == c && n >= copy_from[i] && n <= copy_to[i]) begin
            n -= copy_distance[i];
            moved = 1;
            break;
          end
        end
      end while (moved);
      if (loud[c]) begin
        value = loud_value(c, n);
      end else begin
        value = lane.carrier[c].raw_value(n);
      end
      if (gaussian[c]) begin
        value = gaussian_value(c, n, value);
      end
      if (n >= alternate_from[c]) begin
        value = alternate_value(c, n, value);
      end
      if (n >= quiet_from[c]) begin
        value = {16'($signed(value[31:16]) >>> 10), 16'($signed(value[15:0]) >>> 10)};
      end
      return altered_value(c, sent, value);
    endfunction

    function logic [31:0] altered_value(int c, int n, logic [31:0] value);
      real noise_i;
      real noise_q;
      logic [31:0] bits;
      foreach (alter_carrier[i]) begin
        if (alter_carrier[i] != c || n < alter_from[i] || n > alter_to[i]) begin
          continue;
        end
        case (alter_kind[i])
          ALTER_ZERO: value = '0;
          ALTER_RANDOM: value = mix({16'hD00D, c[7:0], n});
          ALTER_NEGATE: value = {-value[31:16], -value[15:0]};
          ALTER_LEVEL: value = {value[31] ? 16'(-LEVEL) : 16'(LEVEL), value[15] ? 16'(-LEVEL) : 16'(LEVEL)};
          default: begin
            bits = mix({16'h0015 + 16'(noise_key), c[7:0], n});
            normal_pair((real'(bits[31:16]) + 0.5) / 65536.0, (real'(bits[15:0]) + 0.5) / 65536.0, noise_i, noise_q);
            value = {clip(real'($signed(value[31:16])) + NOISE_RATIO * GAUSS_SIGMA * noise_i),
                     clip(real'($signed(value[15:0])) + NOISE_RATIO * GAUSS_SIGMA * noise_q)};
          end
        endcase
      end
      return value;
    endfunction

    // Two independent standard normal values from two uniform ones in (0, 1) (Box-Muller).
    static function void normal_pair(real u, real v, output real x, output real y);
      real radius;
      real angle;
      radius = $sqrt(-2.0 * $ln(u));
      angle = 6.283185307179586 * v;
      x = radius * $cos(angle);
      y = radius * $sin(angle);
    endfunction

    static function logic [15:0] clip(real x);
      if (x > 32767.0) begin
        return 16'h7FFF;
      end
      if (x < -32767.0) begin
        return 16'h8001;
      end
      return 16'($rtoi(x < 0.0 ? x - 0.5 : x + 0.5));
    endfunction

    // Gaussian samples keep the sign bits of the hashed ones and take their magnitudes from the
    // other bits. The boundary samples and the last body sample, which the carrier model sends far
    // above the threshold, are left as they are.
    function logic [31:0] gaussian_value(int c, int n, logic [31:0] value);
      symbol_t s;
      int position;
      int j;
      real x;
      real y;
      if (fft_size(lane.carrier[c].code_at(n)) == 0) begin
        return value;
      end
      s = lane.carrier[c].symbol_at(n);
      position = n - s.ps;
      j = position < s.lact ? s.n - s.lact + position : position - s.lact;
      if (!lane.carrier[c].free_edges && (j == s.n - s.lact - 1 || j == s.n - s.lact || j == s.n - 1)) begin
        return value;
      end
      normal_pair((real'(value[30:16]) + 0.5) / 32768.0, (real'(value[14:0]) + 0.5) / 32768.0, x, y);
      x = GAUSS_SIGMA * (x < 0.0 ? -x : x);
      y = GAUSS_SIGMA * (y < 0.0 ? -y : y);
      return {clip(value[31] ? -x : x), clip(value[15] ? -y : y)};
    endfunction

    // Nearly every sample far above the mean magnitude, so that both quantized components are +-3
    // and the prefix correlation of a 15 kHz carrier comes to just above 4,096. One prefix sample
    // in 7 is turned by 90 degrees, which moves part of P into its imaginary part.
    function logic [31:0] loud_value(int c, int n);
      logic [31:0] value;
      symbol_t s;
      int position;
      int j;
      value = lane.carrier[c].raw_value(n);
      s = lane.carrier[c].symbol_at(n);
      position = n - s.ps;
      j = position < s.lact ? s.n - s.lact + position : position - s.lact;
      if (j == s.n - s.lact - 1 || j == s.n - s.lact) begin
        return value;
      end
      value = {shape(value[31:16], j % 20 == 7), shape(value[15:0], j % 20 == 13)};
      if (position < s.lact && position % 7 == 3) begin
        value = {-value[15:0], value[31:16]};
      end
      return value;
    endfunction

    // I is positive in even symbols and negative in odd ones, so a sample and the one N before it
    // have I of opposite signs everywhere except in the prefix copies. The boundary samples keep
    // their opposite signs against their partners.
    function logic [31:0] alternate_value(int c, int n, logic [31:0] value);
      symbol_t s;
      logic [15:0] magnitude;
      s = lane.carrier[c].symbol_at(n);
      magnitude = value[31] ? 16'(-$signed(value[31:16])) : value[31:16];
      if (magnitude[15]) begin
        magnitude = 16'h7FFF;
      end
      value[31:16] = (s.k + s.half * symbols_per_half(lane.carrier[c].code_at(n))) % 2 == 0 ? magnitude : -magnitude;
      return value;
    endfunction

    static function logic [15:0] shape(logic [15:0] x, bit quiet);
      int magnitude;
      magnitude = (quiet ? 1000 : 20000) + int'(x[5:0]);
      return x[15] ? 16'(-magnitude) : 16'(magnitude);
    endfunction

    // Frame 32m + 31 is slot 3, sample 8m + 7, and repeats octet 3 of slot 2 so that /A/ ends
    // every multiframe.
    function logic [31:0] tx_value(int c, int n);
      logic [31:0] value;
      value = raw_value(c, n);
      if (c == 3 && (n & 7) == 7) begin
        value[7:0] = raw_value(2, n) & 32'hFF;
      end
      return value;
    endfunction
  endclass

endpackage
