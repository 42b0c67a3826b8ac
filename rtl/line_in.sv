// ===========================================================================
// line_in.sv: input stream, input index map and load writes
// ===========================================================================

module line_in
  import fft_pkg::*;
  import fft_bank_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,

  input  logic                                         start,
  input  logic [3:0]                                   length,
  input  logic                                         inverse,
  input  logic [11:0]                                  samples,
  output logic                                         load_done,
  output logic                                         frame_error,
  output logic                                         busy,

  input  logic                                         in_valid,
  output logic                                         in_ready,
  input  logic                                         in_first,
  input  logic [BEAT_SAMPLES*SAMPLE_BITS-1:0]          in_data,

  output logic [HALVES-1:0][BANKS-1:0]                  write_enable,
  output logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]    write_row,
  output logic [HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0] write_data
);

  localparam int J = BEAT_SAMPLES;

  // -------------------------------------------------------------------------
  // Batch constants
  // -------------------------------------------------------------------------

  logic [6:0] points;
  logic [2:0] log2p;
  logic [5:0] power_mask;
  logic       has_three;
  logic       has_five;
  logic       swap;
  logic [9:0] beats_total;
  logic       short_last;

  // Taken at the start, so the counters see no decode of the length.
  always_ff @(posedge clk) begin
    if (start) begin
      points      <= points_of(length);
      log2p       <= log2p_of(length);
      power_mask  <= power_mask_of(length);
      has_three   <= has_three_of(length);
      has_five    <= has_five_of(length);
      swap        <= inverse;
      beats_total <= 10'((samples + 12'd3) >> 2);
      short_last  <= samples[1];
    end
  end

  // -------------------------------------------------------------------------
  // Framing
  // -------------------------------------------------------------------------

  logic       ready_q;
  logic       begun_q;
  logic       last_q;
  logic [9:0] remaining_q;
  logic       transfer;
  logic       first_beat;
  logic       data_beat;
  logic       error_beat;
  logic       final_beat;

  assign transfer   = in_valid & ready_q;
  assign first_beat = transfer & ~begun_q & in_first;
  assign data_beat  = transfer & begun_q & ~in_first;
  assign error_beat = transfer & begun_q & in_first;
  assign final_beat = data_beat & last_q;
  assign in_ready   = ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      begun_q <= 1'b0;
    end else if (start) begin
      ready_q <= 1'b1;
      begun_q <= 1'b0;
    end else if (error_beat || final_beat) begin
      ready_q <= 1'b0;
      begun_q <= 1'b0;
    end else if (first_beat) begin
      begun_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      remaining_q <= beats_total - 10'd1;
      last_q      <= beats_total == 10'd2;
    end else if (data_beat) begin
      remaining_q <= remaining_q - 10'd1;
      last_q      <= remaining_q == 10'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= error_beat;
    end
  end

  // -------------------------------------------------------------------------
  // Landing register
  // -------------------------------------------------------------------------

  logic                                beat_valid_q;
  logic                                beat_last_q;
  logic [J*SAMPLE_BITS-1:0]            beat_data_q;

  // An unexpected first beat also drops the beats still in the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_last_q  <= 1'b0;
    end else begin
      beat_valid_q <= first_beat | data_beat;
      beat_last_q  <= final_beat;
    end
  end

  // Data lands whenever the port is ready, so in_valid reaches only the
  // control registers. The valid bit marks a beat.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_data_q <= in_data;
    end
  end

  // -------------------------------------------------------------------------
  // Input index counters
  // -------------------------------------------------------------------------

  logic [J-1:0][5:0] n1_q;
  logic [J-1:0][1:0] n2_q;
  logic [J-1:0][2:0] n3_q;
  logic [5:0]        offset_q;
  logic              odd_q;
  logic [2:0]        rotation_q;
  logic              started_q;
  logic [6:0]        offset_step;
  logic              line_wrap;

  assign offset_step = 7'(offset_q) + 7'd4;
  assign line_wrap   = offset_step >= points;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < J; j++) begin
        n1_q[j] <= 6'(j) & power_mask_of(length);
        n2_q[j] <= has_three_of(length) ? mod3(5'(j)) : 2'd0;
        n3_q[j] <= has_five_of(length) ? 3'(j) : 3'd0;
      end
      offset_q   <= '0;
      odd_q      <= 1'b0;
      rotation_q <= '0;
      started_q  <= 1'b0;
    end else if (beat_valid_q) begin
      for (int j = 0; j < J; j++) begin
        n1_q[j] <= (n1_q[j] + 6'd4) & power_mask;
        n2_q[j] <= !has_three ? 2'd0 : n2_q[j] == 2'd2 ? 2'd0 : n2_q[j] + 2'd1;
        n3_q[j] <= !has_five ? 3'd0 : n3_q[j] == 3'd0 ? 3'd4 : n3_q[j] - 3'd1;
      end
      offset_q  <= line_wrap ? 6'(offset_step - points) : 6'(offset_step);
      started_q <= 1'b1;
      if (line_wrap) begin
        odd_q <= ~odd_q;
      end
      if (line_wrap && odd_q) begin
        rotation_q <= rotation_q == 3'd4 ? 3'd0 : rotation_q + 3'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: storage positions
  // -------------------------------------------------------------------------

  logic [J-1:0]                  s1_valid;
  logic [J-1:0][5:0]             s1_position;
  logic [J-1:0]                  s1_odd;
  logic [2:0]                    s1_rotation;
  logic                          s1_advance;
  logic                          s1_last;
  logic [J-1:0][SAMPLE_BITS-1:0] s1_data;
  logic [J-1:0][3:0]             upper_digits;
  logic [J-1:0]                  sample_valid;

  always_comb begin
    for (int j = 0; j < J; j++) begin
      upper_digits[j] = (has_three ? 4'(n3_q[j]) * 4'd3 : 4'(n3_q[j])) + 4'(n2_q[j]);
      sample_valid[j] = beat_valid_q & ~(beat_last_q & short_last & (j >= 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= '0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= error_beat ? '0 : sample_valid;
      s1_last  <= beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      for (int j = 0; j < J; j++) begin
        s1_position[j] <= 6'(10'(upper_digits[j]) << log2p) | n1_q[j];
        s1_odd[j]      <= odd_q ^ (7'(offset_q) + 7'(j) >= points);
        s1_data[j]     <= swap ? {beat_data_q[j*SAMPLE_BITS +: 24], beat_data_q[j*SAMPLE_BITS + 24 +: 24]}
                                  : beat_data_q[j*SAMPLE_BITS +: SAMPLE_BITS];
      end
      s1_rotation <= rotation_q;
      s1_advance  <= started_q & (offset_q == 6'd0) & ~odd_q;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: bank table
  // -------------------------------------------------------------------------

  logic [J-1:0]                  s2_valid;
  logic [J-1:0][2:0]             s2_entry;
  logic [J-1:0][3:0]             s2_rank;
  logic [J-1:0]                  s2_odd;
  logic [2:0]                    s2_rotation;
  logic                          s2_last;
  logic [J-1:0][SAMPLE_BITS-1:0] s2_data;
  logic [BANKS-1:0][ROW_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= '0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= error_beat ? '0 : s1_valid;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (|s1_valid) begin
      for (int j = 0; j < J; j++) begin
        s2_entry[j] <= bank_of(length, s1_position[j]);
        s2_rank[j]  <= rank_of(length, s1_position[j]);
        s2_odd[j]   <= s1_odd[j];
        s2_data[j]  <= s1_data[j];
      end
      s2_rotation <= s1_rotation;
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
    end else if (|s1_valid && s1_advance) begin
      for (int g = 0; g < BANKS; g++) begin
        base_q[g] <= base_q[(g + 1) % BANKS] + 8'(entry_count[(g + 1) % BANKS]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: bank writes
  // -------------------------------------------------------------------------

  logic [J-1:0][2:0]                              bank;
  logic [J-1:0][ROW_BITS-1:0]                     row;
  logic [HALVES-1:0][BANKS-1:0][J-1:0]            hit;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]     hit_row;
  logic [HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0]  hit_data;

  // The table puts the samples of a beat in different banks, so at most
  // one sample hits each bank.
  always_comb begin
    for (int j = 0; j < J; j++) begin
      bank[j] = add5(s2_entry[j], s2_rotation);
      row[j]  = base_select(base_q, s2_entry[j]) + 8'(s2_rank[j]);
    end
    for (int h = 0; h < HALVES; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        hit_row[h][b]  = '0;
        hit_data[h][b] = '0;
        for (int j = 0; j < J; j++) begin
          hit[h][b][j]   = s2_valid[j] & (s2_odd[j] == h[0]) & (bank[j] == 3'(b));
          hit_row[h][b]  = hit_row[h][b] | ({ROW_BITS{hit[h][b][j]}} & row[j]);
          hit_data[h][b] = hit_data[h][b] | ({SAMPLE_BITS{hit[h][b][j]}} & s2_data[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
      load_done    <= 1'b0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        for (int b = 0; b < BANKS; b++) begin
          write_enable[h][b] <= |hit[h][b] & ~error_beat;
        end
      end
      load_done <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (|hit[h][b]) begin
          write_row[h][b]  <= hit_row[h][b];
          write_data[h][b] <= hit_data[h][b];
        end
      end
    end
  end

  assign busy = ready_q | beat_valid_q | (|s1_valid) | (|s2_valid) | (|write_enable) | load_done | frame_error;

endmodule
