// ===========================================================================
// reg_port.sv: register file and request port
// ===========================================================================

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        link_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [3:0]  cfg_length,
  output logic        cfg_inverse,
  output logic [7:0]  cfg_lines,
  output logic [11:0] cfg_shift,
  output logic [7:0]  cfg_seq,
  output logic        cfg_req_toggle,
  input  logic        cfg_ack_toggle,

  input  logic        done_toggle,
  input  logic [7:0]  done_seq,
  input  logic        done_overflow,
  input  logic        done_frame_error
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG     = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT      = 16'h0008;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0010;
  localparam logic [15:0] ADDRESS_DONE_COUNT = 16'h0014;

  localparam logic [31:0] BLOCK_ID           = 32'h4646_5401;
  localparam logic [3:0]  RESET_LENGTH       = 4'd7;
  localparam logic [7:0]  RESET_LINES        = 8'd42;

  // STATUS flag bits 11:8
  localparam int FLAG_OVERFLOW      = 0;
  localparam int FLAG_FRAME_ERROR   = 1;
  localparam int FLAG_ABORTED       = 2;
  localparam int FLAG_START_REFUSED = 3;

  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        ack_last;
  logic        reg_rst_last;

  logic        access;
  logic        write_access;
  logic [31:0] read_value;

  logic [3:0]  config_length;
  logic        config_inverse;
  logic [7:0]  config_lines;
  logic [11:0] pass_shift;
  logic [7:0]  line_limit;
  logic        config_valid;

  logic        start_request;
  logic        start_accept;
  logic        start_refuse;
  logic        busy;
  logic        pending;
  logic        ack_synced;

  logic        done_synced;
  logic        done_seen;
  logic        done_accept;
  logic [7:0]  done_sequence;
  logic [15:0] done_count;

  logic [3:0]  status_flags;
  logic [3:0]  flag_set;
  logic [3:0]  flag_clear;

  // -------------------------------------------------------------------------
  // Request capture
  // -------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    request_valid   <= reg_req;
    request_write   <= reg_we;
    request_address <= reg_addr;
    request_data    <= reg_wdata[15:0];
    reg_rst_last    <= reg_rst;
  end

  // The two cycles after an acknowledge still hold the answered request.
  // The cycle after a register reset is skipped as well, because the link
  // reset comes from a second synchronizer and can end one cycle later.
  assign access       = request_valid & ~reg_ack & ~ack_last & ~reg_rst_last;
  assign write_access = access & request_write;

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      config_length  <= RESET_LENGTH;
      config_inverse <= 1'b0;
      config_lines   <= RESET_LINES;
      pass_shift     <= '0;
    end else begin
      if (write_access && request_address == ADDRESS_CONFIG) begin
        config_length  <= request_data[3:0];
        config_inverse <= request_data[4];
        config_lines   <= request_data[15:8];
      end
      if (write_access && request_address == ADDRESS_SHIFT) begin
        pass_shift <= request_data[11:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Start check
  // -------------------------------------------------------------------------

  // most lines a set holds, by length code
  always_comb begin
    case (config_length)
      4'd0:    line_limit = 8'd160;
      4'd1:    line_limit = 8'd128;
      4'd2:    line_limit = 8'd106;
      4'd3:    line_limit = 8'd84;
      4'd4:    line_limit = 8'd80;
      4'd5:    line_limit = 8'd64;
      4'd6:    line_limit = 8'd52;
      4'd7:    line_limit = 8'd42;
      4'd8:    line_limit = 8'd40;
      default: line_limit = 8'd0;
    endcase
  end

  assign config_valid  = config_lines != 8'd0 && config_lines <= line_limit;
  assign pending       = cfg_req_toggle ^ ack_synced;
  assign start_request = write_access && request_address == ADDRESS_CONTROL && request_data[0];
  assign start_accept  = start_request & config_valid & ~pending & ~link_rst;
  assign start_refuse  = start_request & ~start_accept;

  // -------------------------------------------------------------------------
  // Request to the core
  // -------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .rst (link_rst),
    .d   (cfg_ack_toggle),
    .q   (ack_synced)
  );

  // The bus changes only on an accepted start, so it is held while pending.
  always_ff @(posedge reg_clk) begin
    if (link_rst) begin
      cfg_req_toggle <= 1'b0;
      cfg_length     <= '0;
      cfg_inverse    <= 1'b0;
      cfg_lines      <= '0;
      cfg_shift      <= '0;
      cfg_seq        <= '0;
    end else if (start_accept) begin
      cfg_req_toggle <= ~cfg_req_toggle;
      cfg_length     <= config_length;
      cfg_inverse    <= config_inverse;
      cfg_lines      <= config_lines;
      cfg_shift      <= pass_shift;
      cfg_seq        <= cfg_seq + 8'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Done events
  // -------------------------------------------------------------------------

  sync_2ff u_done_sync (
    .clk (reg_clk),
    .rst (link_rst),
    .d   (done_toggle),
    .q   (done_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (link_rst) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_synced;
    end
  end

  // The done bus has been stable since before its toggle was synchronized.
  assign done_accept = (done_synced ^ done_seen) & ~link_rst;

  always_ff @(posedge reg_clk) begin
    if (link_rst) begin
      done_sequence <= '0;
    end else if (done_accept) begin
      done_sequence <= done_seq;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      done_count <= '0;
    end else if (done_accept) begin
      done_count <= done_count + 16'd1;
    end
  end

  // A start in the same cycle keeps busy set for the new batch.
  always_ff @(posedge reg_clk) begin
    if (link_rst) begin
      busy <= 1'b0;
    end else if (start_accept) begin
      busy <= 1'b1;
    end else if (done_accept && done_seq == cfg_seq) begin
      busy <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Sticky flags
  // -------------------------------------------------------------------------

  // ABORTED waits one cycle after a register reset for the same reason as
  // the request port.
  assign flag_set[FLAG_OVERFLOW]      = done_accept & done_overflow;
  assign flag_set[FLAG_FRAME_ERROR]   = done_accept & done_frame_error;
  assign flag_set[FLAG_ABORTED]       = link_rst & ~reg_rst_last;
  assign flag_set[FLAG_START_REFUSED] = start_refuse;

  assign flag_clear = write_access && request_address == ADDRESS_STATUS ? request_data[11:8] : 4'b0;

  // set wins over clear
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      status_flags <= '0;
    end else begin
      status_flags <= flag_set | (status_flags & ~flag_clear);
    end
  end

  // -------------------------------------------------------------------------
  // Read data and acknowledge
  // -------------------------------------------------------------------------

  always_comb begin
    case (request_address)
      ADDRESS_ID:         read_value = BLOCK_ID;
      ADDRESS_CONFIG:     read_value = {16'b0, config_lines, 3'b0, config_inverse, config_length};
      ADDRESS_SHIFT:      read_value = {20'b0, pass_shift};
      ADDRESS_STATUS:     read_value = {done_sequence, cfg_seq, 4'b0, status_flags, 5'b0, link_rst, pending, busy};
      ADDRESS_DONE_COUNT: read_value = {16'b0, done_count};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack   <= 1'b0;
      ack_last  <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= access;
      ack_last  <= reg_ack;
      reg_rdata <= access && !request_write ? read_value : '0;
    end
  end

endmodule
