// Window buffer: two 256x256 SRAMs per lane, write gather and read select.
module winbuf
  import bfsync_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         scan_en,
  input  logic                         realign,
  input  logic [LANES-1:0]             smp_valid,
  input  logic [LANES-1:0][31:0]       smp_data,
  input  logic [LANES-1:0][IDX_W-1:0]  smp_index,
  output logic [LANES-1:0][PAIR_W-1:0] committed,
  output logic [2*LANES-1:0]           wr_urgent,
  input  logic                         rd_valid,
  input  logic [1:0]                   rd_lane,
  input  logic [1:0]                   rd_slot,
  input  logic [PAIR_W-1:0]            rd_pair,
  output logic [63:0]                  rd_data
);

  localparam int MACROS = 2 * LANES;
  localparam logic [5:0] BLANK_CYCLES = 6'd32;
  localparam logic [4:0] URGENT_AGE = 5'd16;
  localparam logic [4:0] FORCE_AGE = 5'd17;

  // INPUT FLOPS
  logic [LANES-1:0] input_clk;
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0][31:0] in_data;
  logic [LANES-1:0][IDX_W-1:0] in_index;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    bfsync_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (smp_valid[lane] || core_rst),
      .scan_en (scan_en),
      .gclk    (input_clk[lane])
    );

    logic [31:0] data_q;
    logic [IDX_W-1:0] index_q;

    always_ff @(posedge input_clk[lane]) begin
      if (core_rst) begin
        data_q <= '0;
        index_q <= '0;
      end else begin
        data_q <= smp_data[lane];
        index_q <= smp_index[lane];
      end
    end

    assign in_data[lane] = data_q;
    assign in_index[lane] = index_q;
  end

  // BLANKING AFTER REALIGNMENT
  // Words that were read from the elastic buffers before the event are still in the lane
  // pipelines when realign arrives. They are dropped for 32 cycles, far less than the sync
  // request and ILAS that precede the next data phase.
  logic [5:0] blank_count;
  logic [LANES-1:0] accept;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blank_count <= '0;
    end else if (realign) begin
      blank_count <= BLANK_CYCLES;
    end else if (blank_count != 6'd0) begin
      blank_count <= blank_count - 6'd1;
    end
  end

  assign accept = in_valid & {LANES{blank_count == 6'd0}};

  // GATHER
  // Registers of the gather and pending-write banks have no reset term. Their clock gates are
  // open during core reset and their inputs come from the cleared input flops, so three reset
  // cycles clear them.
  logic [LANES-1:0][6:0] gather_clk;
  logic [LANES-1:0][6:0][31:0] gather;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gather
    for (genvar position = 0; position < 7; position++) begin : g_position
      bfsync_clock_gate u_gate (
        .clk     (core_clk),
        .enable  ((accept[lane] && in_index[lane][2:0] == position) || core_rst),
        .scan_en (scan_en),
        .gclk    (gather_clk[lane][position])
      );

      logic [31:0] word_q;

      always_ff @(posedge gather_clk[lane][position]) begin
        word_q <= in_data[lane];
      end

      assign gather[lane][position] = word_q;
    end
  end

  // PENDING WRITE
  logic [LANES-1:0] pending_clk;
  logic [LANES-1:0] pending_load;
  logic [LANES-1:0][255:0] pending_data;
  logic [LANES-1:0][PAIR_W-1:0] pending_pair;
  logic [LANES-1:0] pending_valid;
  logic [LANES-1:0][4:0] pending_age;
  logic [LANES-1:0] write_force;
  logic [LANES-1:0] write_now;
  logic [LANES-1:0] pending_blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    assign pending_load[lane] = accept[lane] && in_index[lane][2:0] == 3'd7;

    bfsync_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (pending_load[lane] || core_rst),
      .scan_en (scan_en),
      .gclk    (pending_clk[lane])
    );

    logic [255:0] data_q;
    logic [PAIR_W-1:0] pair_q;

    always_ff @(posedge pending_clk[lane]) begin
      data_q <= {in_data[lane], gather[lane][6], gather[lane][5], gather[lane][4],
                 gather[lane][3], gather[lane][2], gather[lane][1], gather[lane][0]};
      pair_q <= in_index[lane][IDX_W-1:3];
    end

    assign pending_data[lane] = data_q;
    assign pending_pair[lane] = pair_q;
  end

  // MACRO ACCESS
  // A read goes first. A pending write that has waited 16 cycles raises wr_urgent, and one
  // cycle later it is written even if a read asks for the same macro.
  logic [MACROS-1:0] read_hit;
  logic [MACROS-1:0] read_go;
  logic [MACROS-1:0] write_go;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0][7:0] macro_addr;
  logic [MACROS-1:0][255:0] macro_rdata;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_force[lane] = pending_valid[lane] && pending_age[lane] == FORCE_AGE;
      pending_blocked[lane] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        read_hit[2*lane+bank] = rd_valid && rd_lane == lane[1:0] && rd_pair[0] == bank[0];
        if (pending_valid[lane] && pending_pair[lane][0] == bank[0]) begin
          pending_blocked[lane] = read_hit[2*lane+bank] && !write_force[lane];
        end
      end
      write_now[lane] = pending_valid[lane] && !pending_blocked[lane];
      for (int bank = 0; bank < 2; bank++) begin
        write_go[2*lane+bank] = write_now[lane] && pending_pair[lane][0] == bank[0];
        read_go[2*lane+bank] = read_hit[2*lane+bank] && !write_go[2*lane+bank];
        macro_ce[2*lane+bank] = read_go[2*lane+bank] || write_go[2*lane+bank];
        if (write_go[2*lane+bank]) begin
          macro_addr[2*lane+bank] = pending_pair[lane][8:1];
        end else begin
          macro_addr[2*lane+bank] = rd_pair[8:1];
        end
      end
    end
  end

  // The SRAMs draw their clock energy at every edge, so each is clocked only for an access.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic sram_clk;

    bfsync_clock_gate u_sram_gate (
      .clk     (core_clk),
      .enable  (macro_ce[macro] || core_rst),
      .scan_en (scan_en),
      .gclk    (sram_clk)
    );

    bfsync_sram_256x256 u_sram (
      .clk   (sram_clk),
      .ce    (macro_ce[macro]),
      .we    (write_go[macro]),
      .addr  (macro_addr[macro]),
      .wdata (pending_data[macro/2]),
      .rdata (macro_rdata[macro])
    );
  end

  // PENDING STATE AND COMMITTED COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_rst || realign) begin
      pending_valid <= '0;
      pending_age <= '0;
      wr_urgent <= '0;
      committed <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_load[lane]) begin
          pending_valid[lane] <= 1'b1;
          pending_age[lane] <= '0;
        end else if (write_now[lane]) begin
          pending_valid[lane] <= 1'b0;
          pending_age[lane] <= '0;
        end else if (pending_valid[lane]) begin
          pending_age[lane] <= pending_age[lane] + 5'd1;
        end
        for (int bank = 0; bank < 2; bank++) begin
          wr_urgent[2*lane+bank] <= pending_valid[lane] && !write_now[lane] && !pending_load[lane]
                                 && pending_pair[lane][0] == bank[0]
                                 && pending_age[lane] >= URGENT_AGE - 5'd1;
        end
        if (write_now[lane]) begin
          committed[lane] <= pending_pair[lane] + 1'b1;
        end
      end
    end
  end

  // READ SELECT, FIRST STAGE
  // The slot and bank are selected beside each lane's two macros, so only 64 bits per lane
  // run along the macro columns to the lane select.
  logic [MACROS-1:0] read_select;
  logic [LANES-1:0] lane_read;
  logic [1:0] read_slot;
  logic [1:0] read_lane;
  logic [1:0] output_lane;
  logic [LANES-1:0] lane_word_clk;
  logic [LANES-1:0][63:0] lane_word;
  logic [LANES-1:0][7:0][31:0] bank_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_select <= '0;
      read_slot <= '0;
      read_lane <= '0;
      output_lane <= '0;
    end else begin
      read_select <= read_go;
      read_slot <= rd_slot;
      read_lane <= rd_lane;
      output_lane <= read_lane;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign lane_read[lane] = read_select[2*lane] || read_select[2*lane+1];
    assign bank_word[lane] = (macro_rdata[2*lane] & {256{read_select[2*lane]}})
                           | (macro_rdata[2*lane+1] & {256{read_select[2*lane+1]}});

    bfsync_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (lane_read[lane] || core_rst),
      .scan_en (scan_en),
      .gclk    (lane_word_clk[lane])
    );

    logic [63:0] word_q;

    always_ff @(posedge lane_word_clk[lane]) begin
      word_q <= {bank_word[lane][4 + read_slot], bank_word[lane][read_slot]};
    end

    assign lane_word[lane] = word_q;
  end

  // READ SELECT, SECOND STAGE
  assign rd_data = lane_word[output_lane];

endmodule
