// Lane configuration and status registers behind the cfg_ port.
module lane_regs
  import bfsync_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,
  input  logic                req,
  input  logic                write,
  input  logic [7:0]          addr,
  input  logic [31:0]         wdata,
  output logic                ack,
  output logic [31:0]         rdata,
  output logic [CARRIERS-1:0][1:0] numerology,
  output logic [CARRIERS-1:0][OFFSET_W-1:0] offset,
  output logic [CARRIERS-1:0] enable,
  output logic [CARRIERS-1:0] carrier_clear,
  input  logic                status_cgs,
  input  logic                status_ready,
  input  logic                status_level_ok,
  input  logic [5:0]          status_fill,
  input  logic                status_event,
  input  logic [CARRIERS-1:0] status_lock,
  input  logic [CARRIERS-1:0] status_known,
  input logic [CARRIERS-1:0][4:0] status_symbol,
  input logic [CARRIERS-1:0][15:0] status_marks
);

  localparam logic [7:0] LANE_MAGIC = 8'hB5;

  // REQUEST STAGE
  logic access_valid;
  logic access_clk;
  logic access_write;
  logic [7:0] access_addr;
  logic [OFFSET_W+2:0] access_wdata;   // only CARRIER_CFG is writable

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req;
    end
  end

  bfsync_clock_gate u_access_gate (
    .clk     (core_clk),
    .enable  (req || core_rst),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_rst) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= write;
      access_addr <= addr;
      access_wdata <= wdata[OFFSET_W+2:0];
    end
  end

  // DECODE
  logic [CARRIERS-1:0] config_hit;
  logic [CARRIERS-1:0] status_hit;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      config_hit[carrier] = access_addr == 8'h10 + 8'(4 * carrier);
      status_hit[carrier] = access_addr == 8'h20 + 8'(4 * carrier);
    end
  end

  // CARRIER CONFIGURATION
  // A write that changes numerology, offset or enable clears the carrier's timing state in the
  // same cycle as the new values appear. A write of the same values changes nothing.
  logic [OFFSET_W+2:0] config_new;
  logic [CARRIERS-1:0][OFFSET_W+2:0] config_old;

  assign config_new = access_wdata;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        numerology[carrier] <= NUM_60K;
        offset[carrier] <= '0;
        enable[carrier] <= 1'b1;
      end
      carrier_clear <= '0;
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (access_valid && access_write && config_hit[carrier]) begin
          numerology[carrier] <= config_new[1:0];
          offset[carrier] <= config_new[OFFSET_W+1:2];
          enable[carrier] <= config_new[OFFSET_W+2];
          carrier_clear[carrier] <= config_new != config_old[carrier];
        end else begin
          carrier_clear[carrier] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      config_old[carrier] = {enable[carrier], offset[carrier], numerology[carrier]};
    end
  end

  // EVENT COUNT
  logic [15:0] event_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_count <= '0;
    end else if (status_event && event_count != 16'hFFFF) begin
      event_count <= event_count + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      8'h00: begin
        read_value[3:0] = 4'(CARRIERS);
        read_value[15:8] = LANE_MAGIC;
      end
      8'h04: begin
        read_value[0] = status_cgs;
        read_value[1] = status_ready;
        read_value[2] = status_level_ok;
        read_value[13:8] = status_fill;
      end
      8'h08: begin
        read_value[15:0] = event_count;
      end
      default: begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          if (config_hit[carrier]) begin
            read_value[OFFSET_W+2:0] = config_old[carrier];
          end
          if (status_hit[carrier]) begin
            read_value[0] = status_lock[carrier];
            read_value[1] = status_known[carrier];
            read_value[12:8] = status_symbol[carrier];
            read_value[31:16] = status_marks[carrier];
          end
        end
      end
    endcase
  end

  // ANSWER
  logic rdata_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= access_valid;
    end
  end

  bfsync_clock_gate u_rdata_gate (
    .clk     (core_clk),
    .enable  (access_valid || core_rst),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (core_rst) begin
      rdata <= '0;
    end else begin
      rdata <= read_value;
    end
  end

endmodule
