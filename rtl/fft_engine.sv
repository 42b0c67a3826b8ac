// ===========================================================================
// fft_engine.sv: FFT engine top level
// ===========================================================================

module fft_engine
  import fft_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [191:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [191:0] out_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SOURCES = HALVES / LANES * BANKS;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic core_reset_n;
  logic core_rst;
  logic reg_rst;
  logic link_rst;

  assign core_reset_n = rst_n & reg_rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (core_reset_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_reg_rst (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  reset_sync u_link_rst (
    .clk       (reg_clk),
    .arst_n    (core_reset_n),
    .test_mode (test_mode),
    .rst       (link_rst)
  );

  // -------------------------------------------------------------------------
  // Register port and sequencer
  // -------------------------------------------------------------------------

  logic [3:0]  cfg_length;
  logic        cfg_inverse;
  logic [7:0]  cfg_lines;
  logic [11:0] cfg_shift;
  logic [7:0]  cfg_seq;
  logic        cfg_req_toggle;
  logic        cfg_ack_toggle;
  logic        done_toggle;
  logic [7:0]  done_seq;
  logic        done_overflow;
  logic        done_frame_error;

  reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .link_rst         (link_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_length       (cfg_length),
    .cfg_inverse      (cfg_inverse),
    .cfg_lines        (cfg_lines),
    .cfg_shift        (cfg_shift),
    .cfg_seq          (cfg_seq),
    .cfg_req_toggle   (cfg_req_toggle),
    .cfg_ack_toggle   (cfg_ack_toggle),
    .done_toggle      (done_toggle),
    .done_seq         (done_seq),
    .done_overflow    (done_overflow),
    .done_frame_error (done_frame_error)
  );

  logic            load_start;
  logic [3:0]      front_length;
  logic            front_inverse;
  logic [7:0]      front_lines;
  logic [11:0]     front_samples;
  logic            load_done;
  logic            frame_error;
  logic            line_in_busy;
  logic            pass_start;
  logic [2:0]      pass_radix;
  logic [2:0]      pass_stage;
  logic [1:0]      pass_shift;
  logic            pass_read_set;
  logic            pass_reads_done;
  logic            addr_gen_busy;
  logic            unload_start;
  logic [3:0]      back_length;
  logic            back_inverse;
  logic [11:0]     back_samples;
  logic            back_set;
  logic            reads_done;
  logic            sent_last;
  logic            line_out_busy;
  logic [SETS-1:0] load_select;
  logic [SETS-1:0] unload_select;
  logic            line_in_active;
  logic            addr_gen_active;
  logic            line_out_active;
  logic [SETS-1:0] set_active;
  logic [LANES-1:0] lane_overflow;

  sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .cfg_length       (cfg_length),
    .cfg_inverse      (cfg_inverse),
    .cfg_lines        (cfg_lines),
    .cfg_shift        (cfg_shift),
    .cfg_seq          (cfg_seq),
    .cfg_req_toggle   (cfg_req_toggle),
    .cfg_ack_toggle   (cfg_ack_toggle),
    .done_toggle      (done_toggle),
    .done_seq         (done_seq),
    .done_overflow    (done_overflow),
    .done_frame_error (done_frame_error),
    .load_start       (load_start),
    .front_length     (front_length),
    .front_inverse    (front_inverse),
    .front_lines      (front_lines),
    .front_samples    (front_samples),
    .load_done        (load_done),
    .frame_error      (frame_error),
    .line_in_busy     (line_in_busy),
    .pass_start       (pass_start),
    .pass_radix       (pass_radix),
    .pass_stage       (pass_stage),
    .pass_shift       (pass_shift),
    .pass_read_set    (pass_read_set),
    .pass_reads_done       (pass_reads_done),
    .addr_gen_busy    (addr_gen_busy),
    .lane_overflow    (|lane_overflow),
    .unload_start     (unload_start),
    .back_length      (back_length),
    .back_inverse     (back_inverse),
    .back_samples     (back_samples),
    .back_set         (back_set),
    .reads_done       (reads_done),
    .sent_last        (sent_last),
    .line_out_busy    (line_out_busy),
    .load_select      (load_select),
    .unload_select    (unload_select),
    .line_in_active   (line_in_active),
    .addr_gen_active  (addr_gen_active),
    .line_out_active  (line_out_active),
    .set_active       (set_active)
  );

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  // Every gate opens in reset, so that the registers behind it see the reset.
  logic line_in_clk;
  logic line_out_clk;
  logic addr_gen_clk;

  clock_gate u_line_in_gate (
    .clk         (clk),
    .enable      (line_in_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (line_in_clk)
  );

  clock_gate u_line_out_gate (
    .clk         (clk),
    .enable      (line_out_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (line_out_clk)
  );

  clock_gate u_addr_gen_gate (
    .clk         (clk),
    .enable      (addr_gen_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (addr_gen_clk)
  );

  // -------------------------------------------------------------------------
  // Load, passes and unload
  // -------------------------------------------------------------------------

  logic [HALVES-1:0][BANKS-1:0]                             load_enable;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]               load_row;
  logic [HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0]            load_data;
  logic [SETS-1:0][HALVES-1:0][BANKS-1:0]                   read_enable;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]               read_row;
  logic [SETS-1:0][HALVES-1:0][BANKS-1:0]                   write_enable;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]               write_row;
  logic [HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0]            write_data;
  logic [HALVES-1:0][BANKS-1:0]                             unload_enable;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]               unload_row;
  logic [SETS-1:0][HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0]  bank_data;

  logic [LANES-1:0]                                         lane_set;
  logic [LANES-1:0][RADIX_MAX-1:0][SOURCES-1:0]             lane_read_select;
  logic [LANES-1:0][BANKS-1:0][RADIX_MAX-1:0]               lane_write_select;
  logic [LANES-1:0]                                         lane_v2;
  logic [LANES-1:0]                                         lane_v3;
  logic [LANES-1:0]                                         lane_v5;
  logic [LANES-1:0][4:0]                                    lane_twiddle;
  logic [LANES-1:0][1:0]                                    lane_shift;
  logic [LANES-1:0]                                         lane_flag_enable;
  logic [LANES-1:0][BANKS-1:0][SAMPLE_BITS-1:0]             lane_write_data;

  line_in u_line_in (
    .clk          (line_in_clk),
    .rst          (core_rst),
    .start        (load_start),
    .length       (front_length),
    .inverse      (front_inverse),
    .samples      (front_samples),
    .load_done    (load_done),
    .frame_error  (frame_error),
    .busy         (line_in_busy),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_first     (in_first),
    .in_data      (in_data),
    .write_enable (load_enable),
    .write_row    (load_row),
    .write_data   (load_data)
  );

  addr_gen #(
    .LANES (LANES)
  ) u_addr_gen (
    .clk               (addr_gen_clk),
    .rst               (core_rst),
    .start             (pass_start),
    .radix             (pass_radix),
    .stage             (pass_stage),
    .shift             (pass_shift),
    .read_set          (pass_read_set),
    .length            (front_length),
    .lines             (front_lines),
    .pass_reads_done   (pass_reads_done),
    .busy              (addr_gen_busy),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .lane_set          (lane_set),
    .lane_read_select  (lane_read_select),
    .lane_write_select (lane_write_select),
    .lane_v2           (lane_v2),
    .lane_v3           (lane_v3),
    .lane_v5           (lane_v5),
    .lane_twiddle      (lane_twiddle),
    .lane_shift        (lane_shift),
    .lane_flag_enable  (lane_flag_enable)
  );

  line_out u_line_out (
    .clk         (line_out_clk),
    .rst         (core_rst),
    .start       (unload_start),
    .length      (back_length),
    .inverse     (back_inverse),
    .samples     (back_samples),
    .set         (back_set),
    .reads_done  (reads_done),
    .sent_last   (sent_last),
    .busy        (line_out_busy),
    .read_enable (unload_enable),
    .read_row    (unload_row),
    .bank_data   (bank_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_first   (out_first),
    .out_data    (out_data)
  );

  // -------------------------------------------------------------------------
  // Lanes and crossbars
  // -------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SETS-1:0][SOURCES-1:0][SAMPLE_BITS-1:0] source_data;
    logic [RADIX_MAX-1:0][SAMPLE_BITS-1:0]         lane_in;
    logic [RADIX_MAX-1:0][SAMPLE_BITS-1:0]         lane_out;

    // Lane k reads the banks of half k; a single lane reads both halves.
    for (genvar s = 0; s < SETS; s++) begin : g_source
      assign source_data[s] = bank_data[s][k*(HALVES/LANES) +: HALVES/LANES];
    end

    xbar_rd #(
      .SOURCES (SOURCES)
    ) u_xbar_rd (
      .bank_data   (source_data),
      .set_select  (lane_set[k]),
      .bank_select (lane_read_select[k]),
      .lane_data   (lane_in)
    );

    fft_lane u_lane (
      .clk       (clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .v2        (lane_v2[k]),
      .v3        (lane_v3[k]),
      .v5        (lane_v5[k]),
      .twiddle   (lane_twiddle[k]),
      .shift     (lane_shift[k]),
      .flag_en   (lane_flag_enable[k]),
      .x0        (lane_in[0]),
      .x1        (lane_in[1]),
      .x2        (lane_in[2]),
      .x3        (lane_in[3]),
      .x4        (lane_in[4]),
      .y0        (lane_out[0]),
      .y1        (lane_out[1]),
      .y2        (lane_out[2]),
      .y3        (lane_out[3]),
      .y4        (lane_out[4]),
      .out_valid (),
      .overflow  (lane_overflow[k])
    );

    xbar_wr u_xbar_wr (
      .lane_data   (lane_out),
      .lane_select (lane_write_select[k]),
      .bank_data   (lane_write_data[k])
    );
  end

  // A single lane writes both halves; the write enables pick the half.
  for (genvar h = 0; h < HALVES; h++) begin : g_write_data
    assign write_data[h] = lane_write_data[h * LANES / HALVES];
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic set_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_active[s] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    for (genvar h = 0; h < HALVES; h++) begin : g_half
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        sram_bank u_bank (
          .clk           (set_clk),
          .rst           (core_rst),
          .load_select   (load_select[s]),
          .unload_select (unload_select[s]),
          .load_enable   (load_enable[h][b]),
          .load_row      (load_row[h][b]),
          .load_data     (load_data[h][b]),
          .read_enable   (read_enable[s][h][b]),
          .read_row      (read_row[h][b]),
          .write_enable  (write_enable[s][h][b]),
          .write_row     (write_row[h][b]),
          .write_data    (write_data[h][b]),
          .unload_enable (unload_enable[h][b]),
          .unload_row    (unload_row[h][b]),
          .read_data     (bank_data[s][h][b])
        );
      end
    end
  end

endmodule
