// Elastic buffer of 32 frames between rx_clk and core_clk with Gray pointers.
module lane_eb
  import bfsync_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  // write side
  input  logic        wr_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] wr_data,        // flags 3 and 1 are not needed on the read side
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rx_clear,
  input  logic        align_error,    // rx pulses carried into core_clk
  input  logic        cgs_lost,
  input  logic        cgs,
  // read side
  input  logic        realign,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [IDX_W-1:0] rd_index,
  output logic        ready,
  output logic        level_ok,
  output logic [5:0]  fill,
  output logic        cgs_core,
  output logic [EV_W-1:0] event_pulse
);

  // Hold-off lengths in cycles of the own clock. A pointer clears only after its flag has been
  // up for longer than two cycles of the other clock, and each flag stays up long enough for the
  // other side to clear its pointer and for that pointer to come back synchronized.
  localparam int RX_HOLD_CYCLES = 8;
  localparam int CORE_HOLD_CYCLES = 32;
  localparam int CORE_CLEAR_AGE = 12;

  function automatic logic [EB_PTR_W-1:0] to_gray(input logic [EB_PTR_W-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [EB_PTR_W-1:0] from_gray(input logic [EB_PTR_W-1:0] gray);
    from_gray[EB_PTR_W-1] = gray[EB_PTR_W-1];
    for (int i = EB_PTR_W - 2; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  // CROSSING SOURCES
  logic                rx_hold;
  logic                core_hold;
  logic [EB_PTR_W-1:0] write_gray;
  logic [EB_PTR_W-1:0] read_gray;

  // RX HOLD-OFF
  logic [$clog2(RX_HOLD_CYCLES)-1:0] rx_age;
  logic                              core_hold_rx;    // core flag in rx_clk
  logic                              rx_reset_clear;
  logic                              write_hold;
  logic                              write_clear;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_hold <= 1'b1;
      rx_age <= '0;
    end else if (rx_hold) begin
      rx_age <= rx_age + 1'b1;
      if (rx_age == ($clog2(RX_HOLD_CYCLES))'(RX_HOLD_CYCLES - 1)) begin
        rx_hold <= 1'b0;
      end
    end
  end

  bfsync_sync #(.WIDTH(1), .STAGES(2)) u_core_hold_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .in  (core_hold),
    .out (core_hold_rx)
  );

  assign rx_reset_clear = rx_hold && (rx_age != '0);
  assign write_hold = rx_hold || core_hold_rx;
  assign write_clear = rx_reset_clear || core_hold_rx;
  assign rx_clear = write_hold;

  // WRITE POINTER
  logic [EB_PTR_W-1:0] write_ptr;
  logic [EB_PTR_W-1:0] read_gray_rx;
  logic [EB_PTR_W-1:0] write_fill;
  logic                write_accept;
  logic                overflow_now;

  bfsync_sync #(.WIDTH(EB_PTR_W), .STAGES(2)) u_read_gray_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .in  (read_gray),
    .out (read_gray_rx)
  );

  assign write_fill = write_ptr - from_gray(read_gray_rx);
  assign write_accept = wr_en && !write_hold && !write_fill[EB_PTR_W-1];
  assign overflow_now = wr_en && !write_hold && write_fill[EB_PTR_W-1];

  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_ptr <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // ENTRIES
  // An entry changes only when written or when the buffer is cleared under hold-off, never at the
  // edge where rx_rst rises: the read side may still be reading it then.
  logic [31:0] entry_frame [EB_DEPTH];
  logic        entry_start [EB_DEPTH];     // ILAS start
  logic        entry_data [EB_DEPTH];      // data phase

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] frame;
    logic        start;
    logic        data;

    bfsync_clock_gate u_gate (
      .clk     (rx_clk),
      .enable  ((write_accept && write_ptr[EB_PTR_W-2:0] == i) || write_clear),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      frame <= wr_data[31:0];
      start <= wr_data[32] && !write_clear;
      data <= wr_data[34] && !write_clear;
    end

    assign entry_frame[i] = frame;
    assign entry_start[i] = start;
    assign entry_data[i] = data;
  end

  // RX EVENTS
  logic overflow_toggle;
  logic align_toggle;
  logic cgs_lost_toggle;

  always_ff @(posedge rx_clk) begin
    if (rx_reset_clear) begin
      overflow_toggle <= 1'b0;
      align_toggle <= 1'b0;
      cgs_lost_toggle <= 1'b0;
    end else begin
      overflow_toggle <= overflow_toggle ^ overflow_now;
      align_toggle <= align_toggle ^ (align_error && !write_hold);
      cgs_lost_toggle <= cgs_lost_toggle ^ (cgs_lost && !write_hold);
    end
  end

  // CORE HOLD-OFF
  logic [$clog2(CORE_HOLD_CYCLES)-1:0] core_age;
  logic                                rx_hold_core;    // rx flag in core_clk
  logic                                rx_hold_seen;
  logic                                read_hold;
  logic                                read_clear;

  always_ff @(posedge core_clk) begin
    if (core_rst || realign) begin
      core_hold <= 1'b1;
      core_age <= '0;
    end else if (core_hold) begin
      core_age <= core_age + 1'b1;
      if (core_age == ($clog2(CORE_HOLD_CYCLES))'(CORE_HOLD_CYCLES - 1)) begin
        core_hold <= 1'b0;
      end
    end
  end

  bfsync_sync #(.WIDTH(1), .STAGES(3)) u_rx_hold_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  (rx_hold),
    .out (rx_hold_core)
  );

  assign read_hold = core_hold || rx_hold_core;
  assign read_clear = (core_hold && core_age >= ($clog2(CORE_HOLD_CYCLES))'(CORE_CLEAR_AGE)) || rx_hold_core;

  // READ POINTER
  logic [EB_PTR_W-1:0] write_gray_core;
  logic [EB_PTR_W-1:0] write_ptr_core;
  logic [EB_PTR_W-1:0] read_ptr;
  logic [EB_PTR_W-1:0] read_fill;
  logic                available;
  logic                read_now;
  logic                underflow_now;

  bfsync_sync #(.WIDTH(EB_PTR_W), .STAGES(3)) u_write_gray_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  (write_gray),
    .out (write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_ptr_core <= '0;
    end else begin
      write_ptr_core <= from_gray(write_gray_core);
    end
  end

  assign read_fill = write_ptr_core - read_ptr;
  assign available = (write_ptr_core != read_ptr);
  assign read_now = rd_en && available && !read_hold;
  assign underflow_now = rd_en && !available && !read_hold;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_now) begin
      read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  // STATUS
  // Entries are read only below the synchronized write pointer, so the head entry is stable
  // whenever it is used.
  logic head_start;

  assign head_start = entry_start[read_ptr[EB_PTR_W-2:0]];

  always_ff @(posedge core_clk) begin
    if (core_rst || read_hold) begin
      ready <= 1'b0;
      level_ok <= 1'b0;
      fill <= '0;
    end else begin
      ready <= ready || (available && head_start);
      level_ok <= (read_fill >= EB_PTR_W'(EB_THRESHOLD));
      fill <= read_fill;
    end
  end

  // READ DATA
  logic                      read_go;
  logic [EB_PTR_W-2:0]       read_slot;
  logic                      read_data_word;
  logic [IDX_W-1:0]          data_index;
  logic                      data_clk;
  logic                      index_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_go <= 1'b0;
      read_slot <= '0;
    end else begin
      read_go <= read_now;
      read_slot <= read_ptr[EB_PTR_W-2:0];
    end
  end

  assign read_data_word = read_go && entry_data[read_slot];

  // A read enabled in the cycle before realign is dropped here, because read_hold rises one
  // cycle after realign and that word would otherwise enter the next data phase.
  always_ff @(posedge core_clk) begin
    if (core_rst || read_hold || realign) begin
      rd_valid <= 1'b0;
      data_index <= '0;
    end else begin
      rd_valid <= read_data_word;
      if (read_data_word) begin
        data_index <= data_index + 1'b1;
      end
    end
  end

  // The data register takes an entry only on a qualified read, never during core reset.
  bfsync_clock_gate u_data_gate (
    .clk     (core_clk),
    .enable  (read_go),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= entry_frame[read_slot];
  end

  bfsync_clock_gate u_index_gate (
    .clk     (core_clk),
    .enable  (read_go || core_rst),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (core_rst) begin
      rd_index <= '0;
    end else begin
      rd_index <= data_index;
    end
  end

  // CORE EVENTS
  logic [2:0] event_toggle_core;
  logic [2:0] event_toggle_seen;
  logic [2:0] event_change;

  bfsync_sync #(.WIDTH(3), .STAGES(3)) u_event_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  ({cgs_lost_toggle, align_toggle, overflow_toggle}),
    .out (event_toggle_core)
  );

  assign event_change = event_toggle_core ^ event_toggle_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_toggle_seen <= '0;
      rx_hold_seen <= 1'b0;
      event_pulse <= '0;
    end else begin
      event_toggle_seen <= event_toggle_core;
      rx_hold_seen <= rx_hold_core;
      event_pulse[EV_OVERFLOW] <= event_change[0] && !read_hold;
      event_pulse[EV_UNDERFLOW] <= underflow_now;
      event_pulse[EV_ALIGN] <= event_change[1] && !read_hold;
      event_pulse[EV_CGS_LOST] <= event_change[2] && !read_hold;
      event_pulse[EV_RX_RESET] <= rx_hold_core && !rx_hold_seen && !core_hold;
    end
  end

  // CODE-GROUP SYNC
  logic cgs_sync;

  bfsync_sync #(.WIDTH(1), .STAGES(3)) u_cgs_sync (
    .clk (core_clk),
    .rst (core_rst),
    .in  (cgs),
    .out (cgs_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cgs_core <= 1'b0;
    end else begin
      cgs_core <= cgs_sync && !read_hold;
    end
  end

endmodule
