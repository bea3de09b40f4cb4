// Lane receiver: port registers, code-group sync, octet alignment, markers and replacement.
module lane_rx
  import bfsync_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        scan_en,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_ctrl,
  input  logic        clear,          // buffer cleared from either side: drop sync and alignment
  output logic        wr_en,
  output logic [35:0] wr_data,        // {flags, frame}
  output logic        cgs,
  output logic        align_error,    // pulse
  output logic        cgs_lost        // pulse
);

  // PORT REGISTERS
  logic [31:0] port_data;
  logic [3:0]  port_ctrl;
  logic [31:0] word_data;             // previous PHY word
  logic [3:0]  word_ctrl;

  always_ff @(posedge rx_clk) begin
    port_data <= rx_data;
    word_data <= port_data;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      port_ctrl <= '0;
      word_ctrl <= '0;
    end else begin
      port_ctrl <= rx_ctrl;
      word_ctrl <= port_ctrl;
    end
  end

  // WORD CHECKS
  logic       word_all_k;
  logic       word_bad;
  logic       word_has_r;
  logic [1:0] word_r_lane;

  always_comb begin
    word_all_k = (word_ctrl == 4'hF) && (word_data == {4{K_K}});
    word_bad = 1'b0;
    word_has_r = 1'b0;
    word_r_lane = 2'd0;
    for (int octet = 0; octet < 4; octet++) begin
      if (word_ctrl[3-octet]) begin
        case (word_data[31-8*octet -: 8])
          K_K, K_A, K_F, K_Q: begin
          end
          K_R: begin
            if (!word_has_r) begin
              word_r_lane = 2'(octet);
            end
            word_has_r = 1'b1;
          end
          default: begin
            word_bad = 1'b1;
          end
        endcase
      end
    end
  end

  // FRAME ASSEMBLY
  logic        cgs_q;
  logic        aligned;
  logic [1:0]  align_lane;
  logic [1:0]  frame_lane;
  logic [31:0] frame_next;
  logic [3:0]  frame_ctrl_next;

  assign frame_lane = aligned ? align_lane : word_r_lane;

  always_comb begin
    case (frame_lane)
      2'd0: begin
        frame_next = word_data;
        frame_ctrl_next = word_ctrl;
      end
      2'd1: begin
        frame_next = {word_data[23:0], port_data[31:24]};
        frame_ctrl_next = {word_ctrl[2:0], port_ctrl[3]};
      end
      2'd2: begin
        frame_next = {word_data[15:0], port_data[31:16]};
        frame_ctrl_next = {word_ctrl[1:0], port_ctrl[3:2]};
      end
      default: begin
        frame_next = {word_data[7:0], port_data[31:8]};
        frame_ctrl_next = {word_ctrl[0], port_ctrl[3:1]};
      end
    endcase
  end

  // FRAME CHECKS
  logic        frame_valid;
  logic [31:0] frame_data;
  logic [3:0]  frame_ctrl;
  logic [6:0]  frame_count;           // frame number from the /R/ frame, mod 128
  logic        frame_first;
  logic        frame_data_phase;
  logic        frame_has_k;
  logic        frame_misplaced;
  logic        lose_sync;
  logic        start_align;

  always_comb begin
    frame_has_k = 1'b0;
    frame_misplaced = 1'b0;
    for (int octet = 0; octet < 4; octet++) begin
      if (frame_ctrl[3-octet]) begin
        case (frame_data[31-8*octet -: 8])
          K_K: begin
            frame_has_k = 1'b1;
          end
          K_R: begin
            if (octet != 0 || frame_count[4:0] != 5'd0 || frame_data_phase) begin
              frame_misplaced = 1'b1;
            end
          end
          K_A: begin
            if (octet != 3 || frame_count[4:0] != 5'd31) begin
              frame_misplaced = 1'b1;
            end
          end
          K_F: begin
            if (octet != 3) begin
              frame_misplaced = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // A /K/ inside a frame means the transmitter restarted, so it ends sync like an invalid character.
  assign lose_sync = cgs_q && (word_bad || (frame_valid && frame_has_k));
  assign start_align = cgs_q && !aligned && word_has_r && !lose_sync;

  // SYNC AND ALIGNMENT
  always_ff @(posedge rx_clk) begin
    if (rx_rst || clear) begin
      cgs_q <= 1'b0;
      aligned <= 1'b0;
      align_lane <= 2'd0;
      frame_valid <= 1'b0;
      frame_ctrl <= '0;
      frame_count <= '0;
      frame_first <= 1'b0;
      frame_data_phase <= 1'b0;
    end else begin
      if (!cgs_q) begin
        cgs_q <= word_all_k;
      end else if (lose_sync) begin
        cgs_q <= 1'b0;
      end

      if (lose_sync) begin
        aligned <= 1'b0;
      end else if (start_align) begin
        aligned <= 1'b1;
        align_lane <= word_r_lane;
      end

      frame_valid <= (aligned || start_align) && !lose_sync;
      frame_ctrl <= frame_ctrl_next;
      frame_first <= start_align;
      if (start_align) begin
        frame_count <= '0;
        frame_data_phase <= 1'b0;
      end else if (frame_valid) begin
        frame_count <= frame_count + 7'd1;
        if (frame_count == 7'(ILAS_WORDS - 1)) begin
          frame_data_phase <= 1'b1;
        end
      end
    end
  end

  // CHARACTER REPLACEMENT
  logic       replace;
  logic [7:0] last_octet;             // octet 3 of the previous frame, restored
  logic [7:0] octet_restored;

  assign replace = frame_data_phase
                && frame_ctrl[0]
                && ((frame_data[7:0] == K_F) || (frame_data[7:0] == K_A && frame_count[4:0] == 5'd31));
  assign octet_restored = replace ? last_octet : frame_data[7:0];

  // FRAME DATA PATH
  // The frame registers only matter while code-group sync is held, so their clock stops without it.
  logic        frame_clk;
  logic [31:0] write_frame;
  logic [3:0]  write_flags;

  bfsync_clock_gate u_frame_gate (
    .clk     (rx_clk),
    .enable  (cgs_q || rx_rst),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_data <= frame_next;
    last_octet <= octet_restored;
    write_frame <= {frame_data[31:8], octet_restored};
  end

  // WRITE AND EVENTS
  always_ff @(posedge rx_clk) begin
    if (rx_rst || clear) begin
      wr_en <= 1'b0;
      write_flags <= '0;
      align_error <= 1'b0;
      cgs_lost <= 1'b0;
    end else begin
      wr_en <= frame_valid && !lose_sync;
      write_flags <= {1'b0, frame_data_phase, frame_count[4:0] == 5'd0, frame_first};
      align_error <= frame_valid && frame_misplaced && !lose_sync;
      cgs_lost <= lose_sync;
    end
  end

  assign wr_data = {write_flags, write_frame};
  assign cgs = cgs_q;

endmodule
