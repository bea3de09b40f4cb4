// Symbol-plus-prefix delay line per carrier in five SRAMs, with taps at N, L and N+L.
module lane_delay
  import bfsync_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [IDX_W-1:0]    in_index,
  input  logic [3:0]          in_sample,
  input  logic [CARRIERS-1:0][1:0] numerology,
  input  logic [CARRIERS-1:0] carrier_clear,
  input  logic                realign_clear,
  output logic                out_valid,
  output logic [IDX_W-1:0]    out_index,
  output logic [3:0]          out_x0,
  output logic [3:0]          out_xn,
  output logic [3:0]          out_xl,
  output logic [3:0]          out_xnl
);

  localparam int MACROS = 5;
  localparam int ROWS = 256;
  localparam int RING_WORDS = 320;      // words per carrier
  localparam int RING_SAMPLES = 16 * RING_WORDS;
  localparam int TAPS = 3;              // 0 at N, 1 at L, 2 at N+L
  localparam int ADDR_W = 11;           // flat word address over all macros
  localparam int POS_W = 13;

  // RING GEOMETRY
  function automatic logic [ADDR_W-1:0] base_word(input int c);
    return ADDR_W'(c * RING_WORDS);
  endfunction

  function automatic int low_macro(input int c);
    return (c * RING_WORDS) / ROWS;
  endfunction

  function automatic int high_macro(input int c);
    return (c * RING_WORDS + RING_WORDS - 1) / ROWS;
  endfunction

  function automatic logic uses_macro(input int c, input int m);
    return (low_macro(c) == m) || (high_macro(c) == m);
  endfunction

  function automatic logic [ADDR_W-1:0] next_word(input int c, input logic [ADDR_W-1:0] word);
    if (word == base_word(c) + ADDR_W'(RING_WORDS - 1)) begin
      return base_word(c);
    end
    return word + 1'b1;
  endfunction

  function automatic logic [POS_W-1:0] tap_distance(input logic [1:0] code, input int tap);
    case (tap)
      0: return POS_W'(num_n(code));
      1: return POS_W'(num_l(code));
      default: return POS_W'(num_n(code)) + POS_W'(num_l(code));
    endcase
  endfunction

  // Ring position of the tap for the first sample after a restart.
  function automatic logic [POS_W-1:0] tap_start(input logic [1:0] code, input int tap);
    return POS_W'(RING_SAMPLES) - tap_distance(code, tap);
  endfunction

  // The word after the start word is the first one that the tap fetches.
  function automatic logic [ADDR_W-1:0] tap_start_fetch(input int c, input logic [1:0] code, input int tap);
    logic [ADDR_W-1:0] word;
    word = base_word(c) + ADDR_W'(tap_start(code, tap) >> 4);
    return next_word(c, word);
  endfunction

  // CARRIER SELECT
  logic [1:0]          slot;
  logic [CARRIERS-1:0] sample_en;
  logic [CARRIERS-1:0] restart;

  assign slot = in_index[1:0];
  assign restart = carrier_clear | {CARRIERS{realign_clear}};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_select
    assign sample_en[c] = in_valid && (int'(slot) == c);
  end

  // ARBITER INTERFACE
  logic [CARRIERS-1:0]                   write_req;
  logic [CARRIERS-1:0][ADDR_W-1:0]       write_addr;
  logic [CARRIERS-1:0]                   write_grant;
  logic [CARRIERS-1:0][63:0]             gather;
  logic [CARRIERS-1:0][TAPS-1:0]         read_req;
  logic [CARRIERS-1:0][TAPS-1:0][ADDR_W-1:0] read_addr;
  logic [CARRIERS-1:0][TAPS-1:0]         read_grant;
  logic [CARRIERS-1:0][TAPS-1:0]         read_return;
  logic [CARRIERS-1:0][TAPS-1:0][63:0]   return_data;
  logic [CARRIERS-1:0][TAPS-1:0][3:0]    tap_value;

  logic [MACROS-1:0][CARRIERS-1:0]           macro_write_grant;
  logic [MACROS-1:0][CARRIERS-1:0][TAPS-1:0] macro_read_grant;
  logic [MACROS-1:0][CARRIERS-1:0][TAPS-1:0] macro_return;
  logic [MACROS-1:0][63:0]                   macro_rdata;

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    read_return = '0;
    for (int m = 0; m < MACROS; m++) begin
      write_grant = write_grant | macro_write_grant[m];
      read_grant = read_grant | macro_read_grant[m];
      read_return = read_return | macro_return[m];
    end
  end

  // CARRIER STATE
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic              fresh;           // no sample since the restart
    logic [3:0]        write_nibble;
    logic              write_pending;
    logic [ADDR_W-1:0] write_word;
    logic [15:0][3:0]  gather_word;
    logic              gather_gclk;

    always_ff @(posedge core_clk) begin
      if (core_rst || restart[c]) begin
        fresh <= 1'b1;
        write_nibble <= '0;
        write_pending <= 1'b0;
        write_word <= base_word(c);
      end else begin
        if (sample_en[c]) begin
          fresh <= 1'b0;
          write_nibble <= write_nibble + 1'b1;
        end
        write_pending <= (write_pending && !write_grant[c]) || (sample_en[c] && write_nibble == 4'd15);
        if (write_grant[c]) begin
          write_word <= next_word(c, write_word);
        end
      end
    end

    assign write_req[c] = write_pending;
    assign write_addr[c] = write_word;

    // Write gather
    bfsync_clock_gate u_gather_gate (
      .clk     (core_clk),
      .enable  (sample_en[c] || core_rst),
      .scan_en (scan_en),
      .gclk    (gather_gclk)
    );

    always_ff @(posedge gather_gclk) begin
      if (sample_en[c]) begin
        gather_word[write_nibble] <= in_sample;
      end
    end

    assign gather[c] = gather_word;

    // Tap streams
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic [3:0]        nibble;        // position in the current word of the next tap sample
      logic [ADDR_W-1:0] fetch_addr;    // word after the current one
      logic              fetched;
      logic              busy;
      logic              word_end;
      logic [31:0]       lower;
      logic [31:0]       upper;
      logic [31:0]       next_upper;
      logic [15:0][3:0]  current;
      logic              fetch_gclk;
      logic              word_end_gclk;
      logic [3:0]        start_nibble;

      assign start_nibble = 4'(tap_start(numerology[c], t));

      // A restart loads the start position, and so does every idle cycle
      // until the first sample, to follow a numerology written with the clear.
      always_ff @(posedge core_clk) begin
        if (core_rst || restart[c] || (fresh && !sample_en[c])) begin
          nibble <= start_nibble;
          fetch_addr <= tap_start_fetch(c, numerology[c], t);
        end else if (sample_en[c]) begin
          nibble <= nibble + 1'b1;
          if (nibble == 4'd15) begin
            fetch_addr <= next_word(c, fetch_addr);
          end
        end
      end

      // A read in flight across a restart still loads its word. That word
      // only serves the first 16 taps, which every tap distance leaves invalid.
      always_ff @(posedge core_clk) begin
        if (core_rst || restart[c]) begin
          fetched <= 1'b0;
          busy <= 1'b0;
        end else begin
          if (read_grant[c][t]) begin
            busy <= 1'b1;
          end
          if (read_return[c][t]) begin
            busy <= 1'b0;
          end
          fetched <= (fetched && !word_end) || read_return[c][t];
        end
      end

      // The lower half of the next word is fetched once the current lower
      // half is used up, and the upper half waits in next_upper.
      assign read_req[c][t] = nibble[3] && !fetched && !busy && !fresh;
      assign read_addr[c][t] = fetch_addr;
      assign word_end = sample_en[c] && nibble == 4'd15;

      bfsync_clock_gate u_fetch_gate (
        .clk     (core_clk),
        .enable  (read_return[c][t] || core_rst),
        .scan_en (scan_en),
        .gclk    (fetch_gclk)
      );

      always_ff @(posedge fetch_gclk) begin
        lower <= return_data[c][t][31:0];
        next_upper <= return_data[c][t][63:32];
      end

      bfsync_clock_gate u_word_end_gate (
        .clk     (core_clk),
        .enable  (word_end || core_rst),
        .scan_en (scan_en),
        .gclk    (word_end_gclk)
      );

      always_ff @(posedge word_end_gclk) begin
        upper <= next_upper;
      end

      assign current = {upper, lower};
      assign tap_value[c][t] = current[nibble];

      // Read data of the two macros that hold this carrier
      always_comb begin
        return_data[c][t] = macro_rdata[low_macro(c)];
        if (macro_return[high_macro(c)][c][t]) begin
          return_data[c][t] = macro_rdata[high_macro(c)];
        end
      end
    end
  end

  // MACRO ARBITERS
  // Writes go first because the gather word must reach the macro before the
  // carrier's next sample, at least four cycles later, overwrites it. Reads
  // follow in fixed order, and each tap requests at most once per 16 samples,
  // so no read waits more than seven cycles.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [CARRIERS-1:0]           grant_write;
    logic [CARRIERS-1:0][TAPS-1:0] grant_read;
    logic                          grant_any;
    logic [7:0]                    grant_row;
    logic [1:0]                    grant_carrier;
    logic                          ram_ce;
    logic                          ram_we;
    logic [7:0]                    ram_addr;
    logic [1:0]                    ram_write_carrier;
    logic [63:0]                   ram_wdata;
    logic                          issue_valid;
    logic [1:0]                    issue_carrier;
    logic [1:0]                    issue_tap;
    logic                          return_valid;
    logic [1:0]                    return_carrier;
    logic [1:0]                    return_tap;

    always_comb begin
      grant_write = '0;
      grant_read = '0;
      grant_any = 1'b0;
      grant_row = '0;
      grant_carrier = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (uses_macro(c, m) && !grant_any && write_req[c]
            && int'(write_addr[c][ADDR_W-1:8]) == m) begin
          grant_write[c] = 1'b1;
          grant_any = 1'b1;
          grant_row = write_addr[c][7:0];
          grant_carrier = 2'(c);
        end
      end
      for (int c = 0; c < CARRIERS; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (uses_macro(c, m) && !grant_any && read_req[c][t]
              && int'(read_addr[c][t][ADDR_W-1:8]) == m) begin
            grant_read[c][t] = 1'b1;
            grant_any = 1'b1;
            grant_row = read_addr[c][t][7:0];
            grant_carrier = 2'(c);
          end
        end
      end
    end

    assign macro_write_grant[m] = grant_write;
    assign macro_read_grant[m] = grant_read;

    // Macro inputs from flops
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end else begin
        ram_ce <= grant_any;
        ram_we <= |grant_write;
      end
    end

    always_ff @(posedge core_clk) begin
      if (grant_any) begin
        ram_addr <= grant_row;
        ram_write_carrier <= grant_carrier;
      end
    end

    always_comb begin
      ram_wdata = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (uses_macro(c, m) && int'(ram_write_carrier) == c) begin
          ram_wdata = gather[c];
        end
      end
    end

    // The SRAM draws its clock energy at every edge, so it is clocked only for an access.
    logic                          ram_clk;

    bfsync_clock_gate u_ram_gate (
      .clk     (core_clk),
      .enable  (ram_ce || core_rst),
      .scan_en (scan_en),
      .gclk    (ram_clk)
    );

    bfsync_sram_256x64 u_ram (
      .clk   (ram_clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (macro_rdata[m])
    );

    // Read returns
    logic [1:0] grant_tap;

    always_comb begin
      grant_tap = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (grant_read[c][t]) begin
            grant_tap = 2'(t);
          end
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        issue_valid <= 1'b0;
        return_valid <= 1'b0;
      end else begin
        issue_valid <= |grant_read;
        return_valid <= issue_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      if (|grant_read) begin
        issue_carrier <= grant_carrier;
        issue_tap <= grant_tap;
      end
      if (issue_valid) begin
        return_carrier <= issue_carrier;
        return_tap <= issue_tap;
      end
    end

    always_comb begin
      macro_return[m] = '0;
      for (int c = 0; c < CARRIERS; c++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (uses_macro(c, m) && return_valid && int'(return_carrier) == c && int'(return_tap) == t) begin
            macro_return[m][c][t] = 1'b1;
          end
        end
      end
    end
  end

  // TAP OUTPUT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |(sample_en & ~restart);
    end
  end

  always_ff @(posedge core_clk) begin
    if (|sample_en) begin
      out_index <= in_index;
      out_x0 <= in_sample;
      for (int c = 0; c < CARRIERS; c++) begin
        if (sample_en[c]) begin
          out_xn <= tap_value[c][0];
          out_xl <= tap_value[c][1];
          out_xnl <= tap_value[c][2];
        end
      end
    end
  end

endmodule
