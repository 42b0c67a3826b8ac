// ===========================================================================
// sequencer.sv: batch slots, pass sequence and done events
// ===========================================================================

module sequencer
  import fft_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      cfg_length,
  input  logic            cfg_inverse,
  input  logic [7:0]      cfg_lines,
  input  logic [11:0]     cfg_shift,
  input  logic [7:0]      cfg_seq,
  input  logic            cfg_req_toggle,
  output logic            cfg_ack_toggle,

  output logic            done_toggle,
  output logic [7:0]      done_seq,
  output logic            done_overflow,
  output logic            done_frame_error,

  output logic            load_start,
  output logic [3:0]      front_length,
  output logic            front_inverse,
  output logic [7:0]      front_lines,
  output logic [11:0]     front_samples,
  input  logic            load_done,
  input  logic            frame_error,
  input  logic            line_in_busy,

  output logic            pass_start,
  output logic [2:0]      pass_radix,
  output logic [2:0]      pass_stage,
  output logic [1:0]      pass_shift,
  output logic            pass_read_set,
  input  logic            pass_reads_done,
  input  logic            addr_gen_busy,
  input  logic            lane_overflow,

  output logic            unload_start,
  output logic [3:0]      back_length,
  output logic            back_inverse,
  output logic [11:0]     back_samples,
  output logic            back_set,
  input  logic            reads_done,
  input  logic            sent_last,
  input  logic            line_out_busy,

  output logic [SETS-1:0] load_select,
  output logic [SETS-1:0] unload_select,
  output logic            line_in_active,
  output logic            addr_gen_active,
  output logic            line_out_active,
  output logic [SETS-1:0] set_active
);

  // A pass or an unload may start this many cycles after the last read
  // address of a pass was sent: its first read then reaches the macro
  // after the last write.
  localparam logic [3:0] PASS_GAP     = 4'(PASS_LATENCY - 3);

  // The register side needs about four reg_clk cycles to take a done event
  // and its held bus, so done events are kept at least this far apart.
  localparam logic [5:0] DONE_SPACING = 6'd32;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_TAKEN,
    FRONT_SETUP,
    FRONT_LOAD,
    FRONT_WAIT,
    FRONT_RUN,
    FRONT_FINISH,
    FRONT_ERROR
  } front_state_t;

  // -------------------------------------------------------------------------
  // Request crossing
  // -------------------------------------------------------------------------

  logic request_toggle;
  logic request_pending;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req_toggle),
    .q   (request_toggle)
  );

  assign request_pending = request_toggle ^ cfg_ack_toggle;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  front_state_t front_state;
  front_state_t front_next;
  logic [11:0]  front_shift;
  logic [7:0]   front_seq;
  logic         front_set;
  logic         front_overflow;
  logic [2:0]   pass_index;
  logic [3:0]   gap_q;

  logic         back_valid;
  logic         back_reading;
  logic         back_sent;
  logic [7:0]   back_seq;
  logic         back_overflow;
  logic [5:0]   spacing_q;

  logic [2:0]   pass_count;
  logic [2:0]   log2p;
  logic         has_three;
  logic         has_five;
  logic         last_pass;
  logic         write_set;
  logic         write_set_free;
  logic         take;
  logic         move;
  logic         back_done;
  logic         error_done;
  logic         in_pass;

  assign pass_count     = passes_of(front_length);
  assign log2p          = log2p_of(front_length);
  assign has_three      = has_three_of(front_length);
  assign has_five       = has_five_of(front_length);
  assign last_pass      = pass_index == pass_count - 3'd1;
  assign write_set      = ~(front_set ^ pass_index[0]);
  assign write_set_free = ~(back_valid & back_reading & (back_set == write_set));
  assign in_pass        = front_state == FRONT_WAIT || front_state == FRONT_RUN || front_state == FRONT_FINISH;

  assign take       = front_state == FRONT_IDLE && request_pending;
  assign move       = front_state == FRONT_FINISH && gap_q == 4'd0 && !back_valid;
  assign back_done  = back_valid & back_sent & (spacing_q == 6'd0);
  assign error_done = front_state == FRONT_ERROR && !back_valid && spacing_q == 6'd0;

  // -------------------------------------------------------------------------
  // Front slot: load and passes
  // -------------------------------------------------------------------------

  always_comb begin
    front_next = front_state;
    case (front_state)
      FRONT_IDLE: begin
        if (request_pending) begin
          front_next = FRONT_TAKEN;
        end
      end
      FRONT_TAKEN: begin
        front_next = FRONT_SETUP;
      end
      FRONT_SETUP: begin
        front_next = FRONT_LOAD;
      end
      FRONT_LOAD: begin
        if (frame_error) begin
          front_next = FRONT_ERROR;
        end else if (load_done) begin
          front_next = FRONT_WAIT;
        end
      end
      FRONT_WAIT: begin
        if (gap_q == 4'd0 && write_set_free) begin
          front_next = FRONT_RUN;
        end
      end
      FRONT_RUN: begin
        if (pass_reads_done) begin
          front_next = last_pass ? FRONT_FINISH : FRONT_WAIT;
        end
      end
      FRONT_FINISH: begin
        if (move) begin
          front_next = FRONT_IDLE;
        end
      end
      FRONT_ERROR: begin
        if (error_done) begin
          front_next = FRONT_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
    end else begin
      front_state <= front_next;
    end
  end

  // configuration taken with the start
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_toggle <= 1'b0;
    end else if (take) begin
      cfg_ack_toggle <= request_toggle;
    end
  end

  // The bus has been held since before its toggle, which took two cycles
  // to arrive, so it is stable here.
  always_ff @(posedge clk) begin
    if (take) begin
      front_length  <= cfg_length;
      front_inverse <= cfg_inverse;
      front_lines   <= cfg_lines;
      front_shift   <= cfg_shift;
      front_seq     <= cfg_seq;
      front_set     <= back_valid ? ~back_set : 1'b0;
    end
  end

  // samples = lines x Q3 x Q5 x P, over two cycles
  logic [9:0]  lines_three;
  logic [11:0] lines_five;
  logic [11:0] lines_scaled;

  assign lines_three = has_three ? 10'(front_lines) + 10'({front_lines, 1'b0}) : 10'(front_lines);
  assign lines_five  = has_five ? 12'(lines_three) + 12'({lines_three, 2'b0}) : 12'(lines_three);

  always_ff @(posedge clk) begin
    if (front_state == FRONT_TAKEN) begin
      lines_scaled <= lines_five;
    end
    if (front_state == FRONT_SETUP) begin
      front_samples <= lines_scaled << log2p;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
    end else begin
      load_start <= front_state == FRONT_SETUP;
    end
  end

  logic [1:0] shift_field;

  always_comb begin
    case (pass_index)
      3'd0:    shift_field = front_shift[1:0];
      3'd1:    shift_field = front_shift[3:2];
      3'd2:    shift_field = front_shift[5:4];
      3'd3:    shift_field = front_shift[7:6];
      3'd4:    shift_field = front_shift[9:8];
      3'd5:    shift_field = front_shift[11:10];
      default: shift_field = 2'd0;
    endcase
  end

  // pass sequence: radix 2, then 3, then 5
  always_ff @(posedge clk) begin
    if (front_state == FRONT_SETUP) begin
      pass_index <= '0;
    end else if (front_state == FRONT_RUN && pass_reads_done) begin
      pass_index <= pass_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_q <= '0;
    end else if (front_state == FRONT_RUN && pass_reads_done) begin
      gap_q <= PASS_GAP;
    end else if (gap_q != 4'd0) begin
      gap_q <= gap_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= front_state == FRONT_WAIT && front_next == FRONT_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (front_state == FRONT_WAIT) begin
      pass_stage    <= pass_index;
      pass_shift    <= shift_field;
      pass_read_set <= front_set ^ pass_index[0];
      if (pass_index < log2p) begin
        pass_radix <= 3'b001;
      end else if (pass_index == log2p && has_three) begin
        pass_radix <= 3'b010;
      end else begin
        pass_radix <= 3'b100;
      end
    end
  end

  // A saturation belongs to the batch in its passes, and after the move to
  // the back slot to that batch while its last butterflies drain.
  always_ff @(posedge clk) begin
    if (take) begin
      front_overflow <= 1'b0;
    end else if (in_pass && lane_overflow) begin
      front_overflow <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Back slot: unload
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid   <= 1'b0;
      back_reading <= 1'b0;
      back_sent    <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      unload_start <= move;
      if (move) begin
        back_valid   <= 1'b1;
        back_reading <= 1'b1;
        back_sent    <= 1'b0;
      end else begin
        if (back_done) begin
          back_valid <= 1'b0;
        end
        if (reads_done) begin
          back_reading <= 1'b0;
        end
        if (sent_last) begin
          back_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      back_length   <= front_length;
      back_inverse  <= front_inverse;
      back_samples  <= front_samples;
      back_seq      <= front_seq;
      back_set      <= front_set ^ pass_count[0];
      back_overflow <= front_overflow | lane_overflow;
    end else if (!in_pass && lane_overflow) begin
      back_overflow <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Done events
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      done_toggle      <= 1'b0;
      done_seq         <= '0;
      done_overflow    <= 1'b0;
      done_frame_error <= 1'b0;
      spacing_q        <= '0;
    end else if (back_done) begin
      done_toggle      <= ~done_toggle;
      done_seq         <= back_seq;
      done_overflow    <= back_overflow;
      done_frame_error <= 1'b0;
      spacing_q        <= DONE_SPACING;
    end else if (error_done) begin
      done_toggle      <= ~done_toggle;
      done_seq         <= front_seq;
      done_overflow    <= 1'b0;
      done_frame_error <= 1'b1;
      spacing_q        <= DONE_SPACING;
    end else if (spacing_q != 6'd0) begin
      spacing_q <= spacing_q - 6'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Set selects and clock gate enables
  // -------------------------------------------------------------------------

  logic line_in_next;
  logic addr_gen_next;
  logic line_out_next;
  logic back_next;
  logic front_set_next;
  logic back_set_next;

  assign front_set_next = take ? (back_valid ? ~back_set : 1'b0) : front_set;
  assign back_set_next  = move ? front_set ^ pass_count[0] : back_set;
  assign back_next      = move | (back_valid & ~back_done);
  assign line_in_next   = front_next == FRONT_LOAD || line_in_busy;
  assign addr_gen_next  = front_next == FRONT_RUN || addr_gen_busy;
  assign line_out_next  = move | (back_valid & ~back_sent) | line_out_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_select     <= '0;
      unload_select   <= '0;
      line_in_active  <= 1'b0;
      addr_gen_active <= 1'b0;
      line_out_active <= 1'b0;
      set_active      <= '0;
    end else begin
      line_in_active  <= line_in_next;
      addr_gen_active <= addr_gen_next;
      line_out_active <= line_out_next;
      for (int s = 0; s < SETS; s++) begin
        load_select[s]   <= front_next == FRONT_LOAD && front_set_next == s[0];
        unload_select[s] <= back_next && back_set_next == s[0];
        set_active[s]    <= (line_in_next && front_set_next == s[0])
                          || addr_gen_next
                          || (line_out_next && back_set_next == s[0]);
      end
    end
  end

endmodule
