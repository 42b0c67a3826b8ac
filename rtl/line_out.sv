// ===========================================================================
// line_out.sv: unload reads, output index map and output stream
// ===========================================================================

module line_out
  import fft_pkg::*;
  import fft_bank_pkg::*;
(
  input  logic                                                    clk,
  input  logic                                                    rst,

  input  logic                                                    start,
  input  logic [3:0]                                              length,
  input  logic                                                    inverse,
  input  logic [11:0]                                             samples,
  input  logic                                                    set,
  output logic                                                    reads_done,
  output logic                                                    sent_last,
  output logic                                                    busy,

  output logic [HALVES-1:0][BANKS-1:0]                            read_enable,
  output logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]              read_row,
  input  logic [SETS-1:0][HALVES-1:0][BANKS-1:0][SAMPLE_BITS-1:0] bank_data,

  output logic                                                    out_valid,
  input  logic                                                    out_ready,
  output logic                                                    out_first,
  output logic [BEAT_SAMPLES*SAMPLE_BITS-1:0]                     out_data
);

  localparam int J       = BEAT_SAMPLES;
  localparam int SOURCES = HALVES * BANKS;

  // The FIFO covers the read pipeline from the counters to its own input,
  // so the reads can run at one beat a cycle while out_ready stays high.
  localparam int DEPTH   = 8;

  // -------------------------------------------------------------------------
  // Batch constants
  // -------------------------------------------------------------------------

  logic [6:0] points;
  logic [2:0] log2p;
  logic [5:0] power_mask;
  logic       has_three;
  logic       swap;
  logic [5:0] k1_step;
  logic [1:0] k2_step;
  logic [2:0] k3_step;
  logic       short_last;
  logic [5:0] u1;
  logic [1:0] u3;
  logic [2:0] u5;

  assign u1 = u1_of(length);
  assign u3 = u3_of(length);
  assign u5 = u5_of(length);

  // Taken at the start, so the counters see no decode of the length. A
  // beat advances every residue by four output steps.
  always_ff @(posedge clk) begin
    if (start) begin
      points     <= points_of(length);
      log2p      <= log2p_of(length);
      power_mask <= power_mask_of(length);
      has_three  <= has_three_of(length);
      swap       <= inverse;
      k1_step    <= 6'(u1 << 2) & power_mask_of(length);
      k2_step    <= u3;
      k3_step    <= u5 == 3'd0 ? 3'd0 : 3'd5 - u5;
      short_last <= samples[1];
    end
  end

  // -------------------------------------------------------------------------
  // Read requests and credits
  // -------------------------------------------------------------------------

  logic       reading_q;
  logic [9:0] remaining_q;
  logic [3:0] credit_q;
  logic       read_now;
  logic       read_last;
  logic       pop;

  assign read_now      = reading_q & (credit_q != 4'd0);
  assign read_last = read_now & (remaining_q == 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
    end else if (start) begin
      reading_q <= 1'b1;
    end else if (read_last) begin
      reading_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining_q <= 10'((samples + 12'd3) >> 2);
    end else if (read_now) begin
      remaining_q <= remaining_q - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 4'(DEPTH);
    end else begin
      credit_q <= credit_q - 4'(read_now) + 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= read_last;
    end
  end

  // -------------------------------------------------------------------------
  // Output index counters
  // -------------------------------------------------------------------------

  logic [J-1:0][5:0] k1_q;
  logic [J-1:0][1:0] k2_q;
  logic [J-1:0][2:0] k3_q;
  logic [5:0]        offset_q;
  logic              odd_q;
  logic [2:0]        rotation_q;
  logic              started_q;
  logic [6:0]        offset_step;
  logic              line_wrap;
  logic [J-1:0][2:0] k2_sum;
  logic [J-1:0][3:0] k3_sum;

  assign offset_step = 7'(offset_q) + 7'd4;
  assign line_wrap   = offset_step >= points;

  always_comb begin
    for (int j = 0; j < J; j++) begin
      k2_sum[j] = 3'(k2_q[j]) + 3'(k2_step);
      k3_sum[j] = 4'(k3_q[j]) + 4'(k3_step);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < J; j++) begin
        k1_q[j] <= 6'(6'(j) * u1) & power_mask_of(length);
        k2_q[j] <= mod3(5'(5'(j) * 5'(u3)));
        k3_q[j] <= mod5(6'(6'(j) * 6'(u5)));
      end
      offset_q   <= '0;
      odd_q      <= 1'b0;
      rotation_q <= '0;
      started_q  <= 1'b0;
    end else if (read_now) begin
      for (int j = 0; j < J; j++) begin
        k1_q[j] <= (k1_q[j] + k1_step) & power_mask;
        k2_q[j] <= k2_sum[j] >= 3'd3 ? 2'(k2_sum[j] - 3'd3) : 2'(k2_sum[j]);
        k3_q[j] <= k3_sum[j] >= 4'd5 ? 3'(k3_sum[j] - 4'd5) : 3'(k3_sum[j]);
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

  logic [J-1:0]      u1_valid;
  logic [J-1:0][5:0] u1_position;
  logic [J-1:0]      u1_odd;
  logic [2:0]        u1_rotation;
  logic              u1_advance;
  logic              u1_beat;
  logic              u1_first;
  logic              u1_last;
  logic [J-1:0][3:0] upper_digits;

  // Bin k sits at n1 = bitrev(k1), n2 = k2, n3 = k3.
  always_comb begin
    for (int j = 0; j < J; j++) begin
      upper_digits[j] = (has_three ? 4'(k3_q[j]) * 4'd3 : 4'(k3_q[j])) + 4'(k2_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_beat <= 1'b0;
    end else begin
      u1_beat <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      for (int j = 0; j < J; j++) begin
        u1_valid[j]    <= ~(read_last & short_last & (j >= 2));
        u1_position[j] <= 6'(10'(upper_digits[j]) << log2p) | bit_reverse(k1_q[j], log2p);
        u1_odd[j]      <= odd_q ^ (7'(offset_q) + 7'(j) >= points);
      end
      u1_rotation <= rotation_q;
      u1_advance  <= started_q & (offset_q == 6'd0) & ~odd_q;
      u1_first    <= ~started_q;
      u1_last     <= read_last;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: bank table
  // -------------------------------------------------------------------------

  logic                           u2_beat;
  logic [J-1:0]                   u2_valid;
  logic [J-1:0][2:0]              u2_entry;
  logic [J-1:0][3:0]              u2_rank;
  logic [J-1:0]                   u2_odd;
  logic [2:0]                     u2_rotation;
  logic                           u2_first;
  logic                           u2_last;
  logic [BANKS-1:0][ROW_BITS-1:0] base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      u2_beat <= 1'b0;
    end else begin
      u2_beat <= u1_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (u1_beat) begin
      for (int j = 0; j < J; j++) begin
        u2_entry[j] <= bank_of(length, u1_position[j]);
        u2_rank[j]  <= rank_of(length, u1_position[j]);
      end
      u2_valid    <= u1_valid;
      u2_odd      <= u1_odd;
      u2_rotation <= u1_rotation;
      u2_first    <= u1_first;
      u2_last     <= u1_last;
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
    end else if (u1_beat && u1_advance) begin
      for (int g = 0; g < BANKS; g++) begin
        base_q[g] <= base_q[(g + 1) % BANKS] + 8'(entry_count[(g + 1) % BANKS]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: read addresses
  // -------------------------------------------------------------------------

  logic [J-1:0][2:0]                           bank;
  logic [J-1:0][ROW_BITS-1:0]                  row;
  logic [J-1:0][SOURCES-1:0]                   source;
  logic [HALVES-1:0][BANKS-1:0]                hit_any;
  logic [HALVES-1:0][BANKS-1:0][ROW_BITS-1:0]  hit_row;

  // The table puts the samples of a beat in different banks, so at most
  // one sample hits each bank.
  always_comb begin
    for (int j = 0; j < J; j++) begin
      bank[j] = add5(u2_entry[j], u2_rotation);
      row[j]  = base_select(base_q, u2_entry[j]) + 8'(u2_rank[j]);
      for (int h = 0; h < HALVES; h++) begin
        for (int b = 0; b < BANKS; b++) begin
          source[j][h*BANKS+b] = u2_valid[j] & (u2_odd[j] == h[0]) & (bank[j] == 3'(b));
        end
      end
    end
    for (int h = 0; h < HALVES; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        hit_any[h][b] = 1'b0;
        hit_row[h][b] = '0;
        for (int j = 0; j < J; j++) begin
          hit_any[h][b] = hit_any[h][b] | source[j][h*BANKS+b];
          hit_row[h][b] = hit_row[h][b] | ({ROW_BITS{source[j][h*BANKS+b]}} & row[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= u2_beat ? hit_any : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (u2_beat && hit_any[h][b]) begin
          read_row[h][b] <= hit_row[h][b];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Delay line to the read data
  // -------------------------------------------------------------------------

  // Stage k holds a beat k cycles after its read addresses. The bank
  // output registers take the data one cycle after the macro reads it.
  localparam int G = READ_LATENCY + 1;

  logic [G:0]                      line_beat;
  logic [G:0][J-1:0][SOURCES-1:0]  line_source;
  logic [G:0]                      line_first;
  logic [G:0]                      line_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_beat <= '0;
    end else begin
      line_beat <= {line_beat[G-1:0], u2_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (u2_beat) begin
      line_source[0] <= source;
      line_first[0]  <= u2_first;
      line_last[0]   <= u2_last;
    end
    for (int k = 1; k <= G; k++) begin
      if (line_beat[k-1]) begin
        line_source[k] <= line_source[k-1];
        line_first[k]  <= line_first[k-1];
        line_last[k]   <= line_last[k-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Gather
  // -------------------------------------------------------------------------

  logic [SOURCES-1:0][SAMPLE_BITS-1:0]  set_data;
  logic [J-1:0][SAMPLE_BITS-1:0]        gathered;
  logic [J*SAMPLE_BITS-1:0]             beat_data;

  // An unused sample of the last beat has no source and reads zero.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int b = 0; b < BANKS; b++) begin
        set_data[h*BANKS+b] = set ? bank_data[1][h][b] : bank_data[0][h][b];
      end
    end
    for (int j = 0; j < J; j++) begin
      gathered[j] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        gathered[j] = gathered[j] | ({SAMPLE_BITS{line_source[G][j][s]}} & set_data[s]);
      end
      beat_data[j*SAMPLE_BITS +: SAMPLE_BITS] = swap ? {gathered[j][23:0], gathered[j][47:24]} : gathered[j];
    end
  end

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------

  logic [DEPTH-1:0][J*SAMPLE_BITS-1:0] fifo_data;
  logic [DEPTH-1:0]                    fifo_first;
  logic [DEPTH-1:0]                    fifo_last;
  logic [2:0]                          write_pointer;
  logic [2:0]                          read_pointer;
  logic [3:0]                          count_q;
  logic                                push;
  logic                                not_empty;

  assign push      = line_beat[G];
  assign not_empty = count_q != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer  <= read_pointer + 3'(pop);
      count_q       <= count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer]  <= beat_data;
      fifo_first[write_pointer] <= line_first[G];
      fifo_last[write_pointer]  <= line_last[G];
    end
  end

  // -------------------------------------------------------------------------
  // Output register and skid register
  // -------------------------------------------------------------------------

  // The FIFO pops only into an empty skid register, so out_ready reaches
  // nothing but the load of these two registers.
  logic                     skid_valid;
  logic                     skid_first;
  logic                     skid_last;
  logic [J*SAMPLE_BITS-1:0] skid_data;
  logic                     out_last_q;
  logic                     load;
  logic                     next_valid;
  logic                     next_first;
  logic                     next_last;
  logic [J*SAMPLE_BITS-1:0] next_data;

  assign pop        = ~skid_valid & not_empty;
  assign load       = ~out_valid | out_ready;
  assign next_valid = skid_valid | pop;
  assign next_first = skid_valid ? skid_first : pop & fifo_first[read_pointer];
  assign next_last  = skid_valid ? skid_last : pop & fifo_last[read_pointer];
  assign next_data  = skid_valid ? skid_data : pop ? fifo_data[read_pointer] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= next_valid & ~load;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data  <= fifo_data[read_pointer];
      skid_first <= fifo_first[read_pointer];
      skid_last  <= fifo_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last_q <= 1'b0;
    end else if (load) begin
      out_valid  <= next_valid;
      out_first  <= next_first;
      out_last_q <= next_last;
    end
  end

  // Data reads zero while no beat is valid, so a reset clears it with out_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (load) begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_last <= 1'b0;
    end else begin
      sent_last <= out_valid & out_ready & out_last_q;
    end
  end

  assign busy = reading_q | u1_beat | u2_beat | (|read_enable) | (|line_beat) | not_empty | skid_valid | out_valid
              | reads_done | sent_last;

endmodule
