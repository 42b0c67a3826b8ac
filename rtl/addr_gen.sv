// ===========================================================================
// addr_gen.sv: pass counters, bank map and lane controls
// ===========================================================================

module addr_gen
  import fft_pkg::*;
  import fft_bank_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                                  clk,
  input  logic                                                  rst,

  input  logic                                                  start,
  input  logic [2:0]                                            radix,
  input  logic [2:0]                                            stage,
  input  logic [1:0]                                            shift,
  input  logic                                                  read_set,
  input  logic [3:0]                                            length,
  input  logic [7:0]                                            lines,
  output logic                                                  pass_reads_done,
  output logic                                                  busy,

  output logic [SETS-1:0][HALVES-1:0][BANKS-1:0]                read_enable,
  output logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]            read_row,
  output logic [SETS-1:0][HALVES-1:0][BANKS-1:0]                write_enable,
  output logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]            write_row,

  output logic [LANES-1:0]                                      lane_set,
  output logic [LANES-1:0][RADIX_MAX-1:0][HALVES/LANES*BANKS-1:0] lane_read_select,
  output logic [LANES-1:0][BANKS-1:0][RADIX_MAX-1:0]            lane_write_select,
  output logic [LANES-1:0]                                      lane_v2,
  output logic [LANES-1:0]                                      lane_v3,
  output logic [LANES-1:0]                                      lane_v5,
  output logic [LANES-1:0][4:0]                                 lane_twiddle,
  output logic [LANES-1:0][1:0]                                 lane_shift,
  output logic [LANES-1:0]                                      lane_flag_enable
);

  // Counted from the register of the read addresses. The lane controls
  // leave with the read data, the write addresses a pass latency later.
  localparam int CONTROL_STAGE = READ_LATENCY + 1;
  localparam int WRITE_STAGE   = PASS_LATENCY;

  // radix bits
  localparam int R2 = 0;
  localparam int R3 = 1;
  localparam int R5 = 2;

  // -------------------------------------------------------------------------
  // Pass constants
  // -------------------------------------------------------------------------

  logic [2:0]           pass_radix;
  logic [1:0]           pass_shift;
  logic                 pass_set;
  logic [5:0]           low_mask;
  logic [5:0]           span_bit;
  logic [4:0]           twiddle_step;
  logic [5:0]           last_butterfly;
  logic [6:0]           last_pair;
  logic [RADIX_MAX-1:0] input_used;
  logic [2:0]           log2p;
  logic [5:0]           power_mask;
  logic                 has_three;
  logic                 odd_lines;
  logic [2:0]           span_log;
  logic [6:0]           points;
  logic [6:0]           butterflies;

  assign points   = points_of(length);
  assign span_log = log2p_of(length) - 3'd1 - stage;

  always_comb begin
    case (1'b1)
      radix[R3]: butterflies = 7'(thirds_of(length));
      radix[R5]: butterflies = 7'(fifths_of(length));
      default:   butterflies = points >> 1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      log2p          <= log2p_of(length);
      power_mask     <= power_mask_of(length);
      has_three      <= has_three_of(length);
      odd_lines      <= lines[0];
      pass_radix     <= radix;
      pass_shift     <= shift;
      pass_set       <= read_set;
      low_mask       <= 6'((7'd1 << span_log) - 7'd1);
      span_bit       <= 6'(7'd1 << span_log);
      twiddle_step   <= 5'(6'd32 >> span_log);
      last_butterfly <= 6'(butterflies - 7'd1);
      last_pair      <= 7'((lines - 8'd1) >> 1);
      input_used     <= radix[R5] ? 5'b11111 : radix[R3] ? 5'b00111 : 5'b00011;
    end
  end

  // -------------------------------------------------------------------------
  // Butterfly counters
  // -------------------------------------------------------------------------

  logic       running_q;
  logic [5:0] butterfly_q;
  logic [6:0] pair_q;
  logic [2:0] rotation_q;
  logic [4:0] twiddle_q;
  logic       half_q;
  logic       item_end;
  logic       butterfly_end;
  logic       pair_end;
  logic       pass_end;

  // Two lanes take both lines of a pair at once. One lane takes them in
  // turn, half 0 first.
  if (LANES == 1) begin : g_alternate
    always_ff @(posedge clk) begin
      if (start) begin
        half_q <= 1'b0;
      end else if (running_q) begin
        half_q <= ~half_q;
      end
    end

    assign item_end = half_q;
  end else begin : g_paired
    assign half_q   = 1'b0;
    assign item_end = 1'b1;
  end

  assign butterfly_end = butterfly_q == last_butterfly;
  assign pair_end      = pair_q == last_pair;
  assign pass_end      = running_q & item_end & butterfly_end & pair_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (pass_end) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      butterfly_q <= '0;
      pair_q      <= '0;
      rotation_q  <= '0;
      twiddle_q   <= '0;
    end else if (running_q) begin
      if (item_end && butterfly_end) begin
        butterfly_q <= '0;
        twiddle_q   <= '0;
        pair_q      <= pair_q + 7'd1;
        rotation_q  <= rotation_q == 3'd4 ? 3'd0 : rotation_q + 3'd1;
      end else if (item_end) begin
        butterfly_q <= butterfly_q + 6'd1;
        twiddle_q   <= twiddle_q + twiddle_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_reads_done <= 1'b0;
    end else begin
      pass_reads_done <= pass_end;
    end
  end

  // -------------------------------------------------------------------------
  // Storage positions of the butterfly
  // -------------------------------------------------------------------------

  logic [RADIX_MAX-1:0][5:0] position;
  logic [RADIX_MAX-1:0][3:0] upper_digits;
  logic [5:0]                pair_low;
  logic [5:0]                digit_low;
  logic [3:0]                digit_high;
  logic [3:0]                digit_stride;

  // Radix 2 inserts a zero at the span bit. Radix 3 steps n2 and radix 5
  // steps n3, both above the a bits of n1.
  assign pair_low     = ((butterfly_q & ~low_mask) << 1) | (butterfly_q & low_mask);
  assign digit_low    = butterfly_q & power_mask;
  assign digit_high   = 4'(butterfly_q >> log2p);
  assign digit_stride = has_three ? 4'd3 : 4'd1;

  always_comb begin
    for (int i = 0; i < RADIX_MAX; i++) begin
      upper_digits[i] = pass_radix[R3] ? digit_high * 4'd3 + 4'(i) : digit_high + 4'(i) * digit_stride;
      position[i]     = '0;
    end
    case (1'b1)
      pass_radix[R3]: begin
        for (int i = 0; i < 3; i++) begin
          position[i] = 6'(10'(upper_digits[i]) << log2p) | digit_low;
        end
      end
      pass_radix[R5]: begin
        for (int i = 0; i < RADIX_MAX; i++) begin
          position[i] = 6'(10'(upper_digits[i]) << log2p) | digit_low;
        end
      end
      default: begin
        position[0] = pair_low;
        position[1] = pair_low | span_bit;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Stage A1: positions
  // -------------------------------------------------------------------------

  logic                      a1_valid;
  logic [RADIX_MAX-1:0][5:0] a1_position;
  logic [2:0]                a1_rotation;
  logic [4:0]                a1_twiddle;
  logic                      a1_advance;
  logic                      a1_missing;
  logic                      a1_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= running_q;
    end
  end

  always_ff @(posedge clk) begin
    if (running_q) begin
      a1_position <= position;
      a1_rotation <= rotation_q;
      a1_twiddle  <= twiddle_q;
      a1_advance  <= butterfly_q == 6'd0 && pair_q != 7'd0 && !half_q;
      a1_missing  <= odd_lines & pair_end;
      a1_half     <= half_q;
    end
  end

  // -------------------------------------------------------------------------
  // Stage A2: bank table
  // -------------------------------------------------------------------------

  logic                      a2_valid;
  logic [RADIX_MAX-1:0][2:0] a2_entry;
  logic [RADIX_MAX-1:0][3:0] a2_rank;
  logic [2:0]                a2_rotation;
  logic [4:0]                a2_twiddle;
  logic                      a2_missing;
  logic                      a2_half;
  logic [BANKS-1:0][ROW_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_valid) begin
      for (int i = 0; i < RADIX_MAX; i++) begin
        a2_entry[i] <= bank_of(length, a1_position[i]);
        a2_rank[i]  <= rank_of(length, a1_position[i]);
      end
      a2_rotation <= a1_rotation;
      a2_twiddle  <= a1_twiddle;
      a2_missing  <= a1_missing;
      a2_half     <= a1_half;
    end
  end

  // Row bases follow the entry, not the bank, so a new pair rotates them.
  logic [BANKS-1:0][3:0] entry_count;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int g = 0; g < BANKS; g++) begin
        entry_count[g] <= count_of(length, 3'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_q <= '0;
    end else if (a1_valid && a1_advance) begin
      for (int g = 0; g < BANKS; g++) begin
        base_q[g] <= base_q[(g + 1) % BANKS] + 8'(entry_count[(g + 1) % BANKS]);
      end
    end
  end

  // halves served by the item in stage A2
  logic [HALVES-1:0] a2_served;

  if (LANES == 1) begin : g_read_half
    assign a2_served = {a2_half, ~a2_half};
  end else begin : g_read_halves
    assign a2_served = '1;
  end

  // -------------------------------------------------------------------------
  // Read addresses
  // -------------------------------------------------------------------------

  logic [RADIX_MAX-1:0][2:0]            bank;
  logic [RADIX_MAX-1:0][ROW_BITS-1:0]   row;
  logic [BANKS-1:0][RADIX_MAX-1:0]      hit;
  logic [BANKS-1:0]                     bank_active;
  logic [BANKS-1:0][ROW_BITS-1:0]       bank_row;
  logic [HALVES-1:0]                    half_read;

  // The table puts the inputs of a butterfly in different banks, so each
  // bank serves at most one input.
  always_comb begin
    for (int i = 0; i < RADIX_MAX; i++) begin
      bank[i] = add5(a2_entry[i], a2_rotation);
      row[i]  = base_select(base_q, a2_entry[i]) + 8'(a2_rank[i]);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] = '0;
      for (int i = 0; i < RADIX_MAX; i++) begin
        hit[b][i]   = input_used[i] & (bank[i] == 3'(b));
        bank_row[b] = bank_row[b] | ({ROW_BITS{hit[b][i]}} & row[i]);
      end
      bank_active[b] = |hit[b];
    end
    for (int h = 0; h < HALVES; h++) begin
      half_read[h] = a2_valid & (h == 0 || !a2_missing) & a2_served[h];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int h = 0; h < HALVES; h++) begin
          read_enable[s][h] <= {BANKS{half_read[h] & (pass_set == s[0])}} & bank_active;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (half_read[h]) begin
        read_row[h] <= bank_row;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Delay line to the lane controls and the write addresses
  // -------------------------------------------------------------------------

  logic [WRITE_STAGE-1:0]                                  line_valid;
  logic [WRITE_STAGE-1:0][BANKS-1:0][RADIX_MAX-1:0]        line_hit;
  logic [WRITE_STAGE-1:0][BANKS-1:0][ROW_BITS-1:0]         line_row;
  logic [WRITE_STAGE-1:0]                                  line_missing;
  logic [WRITE_STAGE-1:0]                                  line_half;
  logic [WRITE_STAGE-1:0]                                  line_set;
  logic [CONTROL_STAGE-1:0][2:0]                           line_radix;
  logic [CONTROL_STAGE-1:0][1:0]                           line_shift;
  logic [CONTROL_STAGE-1:0][4:0]                           line_twiddle;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[WRITE_STAGE-2:0], a2_valid};
    end
  end

  // Entries move only when valid, so an idle pass leaves the line still.
  always_ff @(posedge clk) begin
    if (a2_valid) begin
      line_hit[0]     <= hit;
      line_row[0]     <= bank_row;
      line_missing[0] <= a2_missing;
      line_half[0]    <= a2_half;
      line_set[0]     <= pass_set;
      line_radix[0]   <= pass_radix;
      line_shift[0]   <= pass_shift;
      line_twiddle[0] <= a2_twiddle;
    end
    for (int k = 1; k < WRITE_STAGE; k++) begin
      if (line_valid[k-1]) begin
        line_hit[k]     <= line_hit[k-1];
        line_row[k]     <= line_row[k-1];
        line_missing[k] <= line_missing[k-1];
        line_half[k]    <= line_half[k-1];
        line_set[k]     <= line_set[k-1];
      end
    end
    for (int k = 1; k < CONTROL_STAGE; k++) begin
      if (line_valid[k-1]) begin
        line_radix[k]   <= line_radix[k-1];
        line_shift[k]   <= line_shift[k-1];
        line_twiddle[k] <= line_twiddle[k-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Halves served
  // -------------------------------------------------------------------------

  localparam int C = CONTROL_STAGE - 1;
  localparam int W = WRITE_STAGE - 1;

  logic [HALVES-1:0] control_served;
  logic [HALVES-1:0] write_served;
  logic [LANES-1:0]  control_odd;

  if (LANES == 1) begin : g_one_half
    assign control_served = {line_half[C], ~line_half[C]};
    assign write_served   = {line_half[W], ~line_half[W]};
    assign control_odd    = line_half[C];
  end else begin : g_both_halves
    assign control_served = '1;
    assign write_served   = '1;
    assign control_odd    = 2'b10;
  end

  // -------------------------------------------------------------------------
  // Lane controls and read selects, one copy per lane
  // -------------------------------------------------------------------------

  logic control_valid;

  assign control_valid = line_valid[C];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_v2          <= '0;
      lane_v3          <= '0;
      lane_v5          <= '0;
      lane_flag_enable <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_v2[k]          <= control_valid & line_radix[C][R2];
        lane_v3[k]          <= control_valid & line_radix[C][R3];
        lane_v5[k]          <= control_valid & line_radix[C][R5];
        lane_flag_enable[k] <= control_valid & ~(line_missing[C] & control_odd[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      for (int k = 0; k < LANES; k++) begin
        lane_set[k]     <= line_set[C];
        lane_twiddle[k] <= line_twiddle[C];
        lane_shift[k]   <= line_shift[C];
      end
    end
  end

  // Read selects fall to zero between passes, so the radix-3 and radix-5
  // inputs keep still through later radix-2 work.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < RADIX_MAX; i++) begin
        for (int h = 0; h < HALVES / LANES; h++) begin
          for (int b = 0; b < BANKS; b++) begin
            lane_read_select[k][i][h*BANKS+b] <= control_valid & line_hit[C][b][i] & control_served[h];
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Write addresses and write selects
  // -------------------------------------------------------------------------

  logic [HALVES-1:0] half_write;

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      half_write[h] = line_valid[W] & (h == 0 || !line_missing[W]) & write_served[h];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int h = 0; h < HALVES; h++) begin
          for (int b = 0; b < BANKS; b++) begin
            write_enable[s][h][b] <= half_write[h] & (line_set[W] != s[0]) & (|line_hit[W][b]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (half_write[h]) begin
        write_row[h] <= line_row[W];
      end
    end
    if (line_valid[W]) begin
      for (int k = 0; k < LANES; k++) begin
        lane_write_select[k] <= line_hit[W];
      end
    end
  end

  assign busy = running_q | a1_valid | a2_valid | (|line_valid) | (|read_enable) | (|write_enable)
              | (|lane_v2) | (|lane_v3) | (|lane_v5) | pass_reads_done;

endmodule
