// Register-ring node: frame receive, decode, access handshake and forward.
module ring_node
  import bfsync_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  // handshake with regs (4-phase; req, write, addr and wdata held while req is 1)
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,            // core_clk level, synchronized here
  input  logic [31:0] ack_rdata,      // stable while ack is 1
  input  logic        core_in_reset   // core_clk level, synchronized here
);

  localparam logic [2:0] LAST_BYTE = 3'd6;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    ARM     = 2'd1,
    REQUEST = 2'd2,
    SEND    = 2'd3
  } state_t;

  // PORT FLOPS
  logic [7:0] in_data;
  logic in_frame;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_data <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // CORE SIDE LEVELS
  logic ack_sync;
  logic core_reset_sync;

  bfsync_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .in  ({ack, core_in_reset}),
    .out ({ack_sync, core_reset_sync})
  );

  // RECEIVE
  // After a reset the receiver waits for a gap, so a frame already under way is not taken
  // for a new one. A frame cut short is dropped, and so is a frame that starts while the
  // node is still busy with the previous one.
  state_t state;
  logic rx_armed;
  logic rx_take;
  logic [2:0] rx_count;
  logic [47:0] rx_shift;
  logic rx_clk_gated;
  logic rx_done;

  assign rx_done = in_frame && rx_armed && rx_count == LAST_BYTE;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rx_armed <= 1'b0;
      rx_take <= 1'b0;
      rx_count <= '0;
    end else if (!in_frame) begin
      rx_armed <= 1'b1;
      rx_count <= '0;
    end else if (rx_armed) begin
      if (rx_count == 3'd0) begin
        rx_take <= state == IDLE;
      end
      if (rx_count == LAST_BYTE) begin
        rx_count <= '0;
      end else begin
        rx_count <= rx_count + 3'd1;
      end
    end
  end

  bfsync_clock_gate u_rx_gate (
    .clk     (ring_clk),
    .enable  ((in_frame && rx_armed) || ring_rst),
    .scan_en (scan_en),
    .gclk    (rx_clk_gated)
  );

  always_ff @(posedge rx_clk_gated) begin
    if (ring_rst) begin
      rx_shift <= '0;
    end else begin
      rx_shift <= {rx_shift[39:0], in_data};
    end
  end

  // FRAME DECODE
  logic rx_write;
  logic rx_is_done;
  logic rx_error;
  logic [4:0] rx_hop;
  logic rx_serve;

  assign rx_write = rx_shift[47];
  assign rx_is_done = rx_shift[46];
  assign rx_error = rx_shift[45];
  assign rx_hop = rx_shift[44:40];
  assign rx_serve = !rx_is_done && rx_hop == 5'd0;

  // FRAME REGISTER
  logic [2:0] tx_count;
  logic frame_write;
  logic frame_done;
  logic frame_error;
  logic [4:0] frame_hop;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic frame_load;
  logic answer_load;
  logic frame_clk;

  assign frame_load = rx_done && rx_take && state == IDLE;
  assign answer_load = state == REQUEST && ack_sync && !core_reset_sync && !frame_write;

  bfsync_clock_gate u_frame_gate (
    .clk     (ring_clk),
    .enable  (frame_load || answer_load || ring_rst),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (ring_rst) begin
      frame_addr <= '0;
      frame_data <= '0;
    end else if (frame_load) begin
      frame_addr <= rx_shift[39:24];
      frame_data <= {rx_shift[23:0], in_data};
    end else begin
      frame_data <= ack_rdata;
    end
  end

  // NODE CONTROL
  // A request that meets a core reset, as seen here, is withdrawn and answered with error.
  // regs takes no request for a while after its reset, so it never serves a withdrawn one.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      tx_count <= '0;
      req <= 1'b0;
      frame_write <= 1'b0;
      frame_done <= 1'b0;
      frame_error <= 1'b0;
      frame_hop <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_load) begin
            frame_write <= rx_write;
            frame_done <= rx_is_done;
            frame_error <= rx_error;
            if (rx_serve) begin
              frame_hop <= rx_hop;
              state <= ARM;
            end else begin
              if (rx_is_done) begin
                frame_hop <= rx_hop;
              end else begin
                frame_hop <= rx_hop - 5'd1;
              end
              state <= SEND;
            end
          end
        end
        ARM: begin
          if (!ack_sync) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_reset_sync) begin
            req <= 1'b0;
            frame_done <= 1'b1;
            frame_error <= 1'b1;
            state <= SEND;
          end else if (ack_sync) begin
            req <= 1'b0;
            frame_done <= 1'b1;
            frame_error <= 1'b0;
            state <= SEND;
          end
        end
        default: begin
          if (tx_count == LAST_BYTE) begin
            tx_count <= '0;
            state <= IDLE;
          end else begin
            tx_count <= tx_count + 3'd1;
          end
        end
      endcase
    end
  end

  assign req_write = frame_write;
  assign req_addr = frame_addr;
  assign req_wdata = frame_data;

  // TRANSMIT
  logic [7:0] tx_byte;

  always_comb begin
    case (tx_count)
      3'd0: tx_byte = {frame_write, frame_done, frame_error, frame_hop};
      3'd1: tx_byte = frame_addr[15:8];
      3'd2: tx_byte = frame_addr[7:0];
      3'd3: tx_byte = frame_data[31:24];
      3'd4: tx_byte = frame_data[23:16];
      3'd5: tx_byte = frame_data[15:8];
      default: tx_byte = frame_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || state != SEND) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= tx_byte;
      ring_out_frame <= 1'b1;
    end
  end

endmodule
