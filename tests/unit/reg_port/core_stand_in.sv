// ===========================================================================
// core_stand_in.sv: core side of the register crossings
// ===========================================================================

module core_stand_in (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  cfg_length,
  input  logic        cfg_inverse,
  input  logic [7:0]  cfg_lines,
  input  logic [11:0] cfg_shift,
  input  logic [7:0]  cfg_seq,
  input  logic        cfg_req_toggle,
  output logic        cfg_ack_toggle,

  output logic        done_toggle,
  output logic [7:0]  done_seq,
  output logic        done_overflow,
  output logic        done_frame_error,

  input  logic [31:0] seed,
  input  logic        take_enable,
  input  int          take_delay_max,
  input  int          run_cycles_min,
  input  int          run_cycles_max,
  input  int          flag_mode
);

  // Done events must stay apart for the register side to see each one and
  // to capture its held bus: four reg_clk periods are 22 clk cycles.
  localparam int DONE_SPACING = 32;

  // -------------------------------------------------------------------------
  // Records read by the testbench
  // -------------------------------------------------------------------------

  int          taken_count;
  logic [32:0] taken_config [0:4095];
  int          done_count;
  realtime     last_done_time;

  // -------------------------------------------------------------------------
  // Local state
  // -------------------------------------------------------------------------

  logic [31:0] random_state;
  logic        seeded;
  logic        request_meta;
  logic        request_synced;
  logic        request_seen;
  int          take_wait;
  int          queue_count;
  logic [7:0]  queue_seq [0:1];
  int          run_left;
  int          spacing_left;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int pick(input logic [31:0] value, input int low, input int high);
    return low + int'(value % (high - low + 1));
  endfunction

  initial begin
    taken_count    = 0;
    done_count     = 0;
    last_done_time = 0.0;
    seeded         = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Start requests and done events
  // -------------------------------------------------------------------------

  // The done bus keeps its value through a reset, so that a toggle cleared
  // by the reset would carry stale data into the register file.
  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed | 32'h1;
      seeded       = 1'b1;
    end
    random_state = next_random(random_state);

    if (rst) begin
      request_meta   <= 1'b0;
      request_synced <= 1'b0;
      request_seen   = 1'b0;
      cfg_ack_toggle <= 1'b0;
      done_toggle    <= 1'b0;
      take_wait      = -1;
      queue_count    = 0;
      run_left       = 0;
      spacing_left   = 0;
    end else begin
      request_meta   <= cfg_req_toggle;
      request_synced <= request_meta;

      // take a start
      if (request_synced != request_seen && queue_count < 2 && take_enable) begin
        if (take_wait < 0) begin
          take_wait = pick(random_state, 0, take_delay_max);
        end else if (take_wait > 0) begin
          take_wait = take_wait - 1;
        end
        if (take_wait == 0) begin
          taken_config[taken_count % 4096] = {cfg_seq, cfg_shift, cfg_lines, cfg_inverse, cfg_length};
          taken_count = taken_count + 1;
          queue_seq[queue_count] = cfg_seq;
          if (queue_count == 0) begin
            run_left = pick(next_random(random_state), run_cycles_min, run_cycles_max);
          end
          queue_count = queue_count + 1;
          request_seen = ~request_seen;
          cfg_ack_toggle <= ~cfg_ack_toggle;
          take_wait = -1;
        end
      end

      // finish the oldest batch
      if (spacing_left > 0) begin
        spacing_left = spacing_left - 1;
      end
      if (queue_count > 0) begin
        if (run_left > 0) begin
          run_left = run_left - 1;
        end else if (spacing_left == 0) begin
          done_seq         <= queue_seq[0];
          done_overflow    <= flag_mode == 1 || (flag_mode == 0 && random_state[20]);
          done_frame_error <= flag_mode == 2 || (flag_mode == 0 && random_state[21] && random_state[22]);
          done_toggle      <= ~done_toggle;
          done_count     = done_count + 1;
          last_done_time = $realtime;
          queue_seq[0]   = queue_seq[1];
          queue_count    = queue_count - 1;
          spacing_left   = DONE_SPACING;
          run_left       = pick(next_random(random_state ^ 32'h5a5a_0f0f), run_cycles_min, run_cycles_max);
        end
      end
    end
  end

endmodule
