// Shared sizes, codes and numerology of the symbol synchronizer.
package bfsync_pkg;

  // SIZES
  localparam int CARRIERS = 4;          // carrier contexts per lane
  localparam int LANES = 4;
  localparam int SLOTS = 4;             // interleaved carrier slots per lane word stream
  localparam int IDX_W = 16;            // lane word index
  localparam int SMP_W = 14;            // carrier sample index
  localparam int PAIR_W = 13;           // carrier sample pair index
  localparam int EB_DEPTH = 32;
  localparam int EB_PTR_W = 6;
  localparam int EB_THRESHOLD = 4;
  localparam int ILAS_WORDS = 128;
  localparam int CREDITS = 32;
  localparam int CREDIT_W = 6;
  localparam int OFFSET_W = 6;
  localparam int LANE_SCAN = 8;         // chains 0..1 rx_clk, 2..7 core_clk
  localparam int TOP_SCAN = 7;          // chains 0..5 core_clk, 6 ring_clk
  localparam int SCAN_CHAINS = LANES * LANE_SCAN + TOP_SCAN;

  // NUMEROLOGY
  localparam logic [1:0] NUM_15K = 2'd0;
  localparam logic [1:0] NUM_30K = 2'd1;
  localparam logic [1:0] NUM_60K = 2'd2;
  localparam logic [1:0] NUM_OFF = 2'd3;

  function automatic logic [12:0] num_n(input logic [1:0] code);
    case (code)
      NUM_15K: num_n = 13'd4096;
      NUM_30K: num_n = 13'd2048;
      default: num_n = 13'd1024;
    endcase
  endfunction

  function automatic logic [8:0] num_l(input logic [1:0] code);
    case (code)
      NUM_15K: num_l = 9'd288;
      NUM_30K: num_l = 9'd144;
      default: num_l = 9'd72;
    endcase
  endfunction

  function automatic logic [8:0] num_l_long(input logic [1:0] code);
    case (code)
      NUM_15K: num_l_long = 9'd320;
      NUM_30K: num_l_long = 9'd176;
      default: num_l_long = 9'd104;
    endcase
  endfunction

  function automatic logic [4:0] num_symbols(input logic [1:0] code);
    case (code)
      NUM_15K: num_symbols = 5'd7;
      NUM_30K: num_symbols = 5'd14;
      default: num_symbols = 5'd28;
    endcase
  endfunction

  // CONTROL CHARACTERS
  localparam logic [7:0] K_K = 8'hBC;
  localparam logic [7:0] K_R = 8'h1C;
  localparam logic [7:0] K_A = 8'h7C;
  localparam logic [7:0] K_F = 8'hFC;
  localparam logic [7:0] K_Q = 8'h9C;

  // TRACKER EVENTS
  localparam logic [1:0] SYM_MARK = 2'd0;
  localparam logic [1:0] SYM_OK = 2'd1;
  localparam logic [1:0] SYM_BAD = 2'd2;

  // ELASTIC BUFFER EVENTS
  localparam int EV_OVERFLOW = 0;
  localparam int EV_UNDERFLOW = 1;
  localparam int EV_ALIGN = 2;
  localparam int EV_CGS_LOST = 3;
  localparam int EV_RX_RESET = 4;
  localparam int EV_W = 5;

endpackage
