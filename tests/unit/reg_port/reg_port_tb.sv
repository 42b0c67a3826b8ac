// ===========================================================================
// reg_port_tb.sv: register port testbench with a core stand-in
// ===========================================================================

module reg_port_tb;

  localparam realtime REG_HALF_PERIOD  = 2.0;
  localparam realtime CORE_HALF_PERIOD = 0.3705;
  localparam realtime RESET_MINIMUM    = 24.0;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG     = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT      = 16'h0008;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h000C;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0010;
  localparam logic [15:0] ADDRESS_DONE_COUNT = 16'h0014;

  // -------------------------------------------------------------------------
  // Clocks, resets and the design
  // -------------------------------------------------------------------------

  logic        reg_clk;
  logic        clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic        link_arst_n;
  logic        reg_rst;
  logic        link_rst;
  logic        core_rst;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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

  logic [31:0] core_seed;
  logic        take_enable;
  int          take_delay_max;
  int          run_cycles_min;
  int          run_cycles_max;
  int          flag_mode;

  reset_sync u_reg_rst (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (1'b0),
    .rst       (reg_rst)
  );

  reset_sync u_link_rst (
    .clk       (reg_clk),
    .arst_n    (link_arst_n),
    .test_mode (1'b0),
    .rst       (link_rst)
  );

  reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n & reg_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  reg_port dut (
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

  core_stand_in u_core (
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
    .seed             (core_seed),
    .take_enable      (take_enable),
    .take_delay_max   (take_delay_max),
    .run_cycles_min   (run_cycles_min),
    .run_cycles_max   (run_cycles_max),
    .flag_mode        (flag_mode)
  );

  initial begin
    reg_clk = 1'b0;
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // The core clock starts at a seed-dependent phase.
  realtime core_phase;

  initial begin
    clk = 1'b0;
    #(core_phase);
    forever #(CORE_HALF_PERIOD) clk = ~clk;
  end

  // -------------------------------------------------------------------------
  // Random numbers and error count
  // -------------------------------------------------------------------------

  logic [31:0] random_state;
  int          errors;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] value;
    value = random32();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // -------------------------------------------------------------------------
  // Reference model of the register side
  // -------------------------------------------------------------------------

  function automatic logic [7:0] line_maximum(input logic [3:0] code);
    case (code)
      4'd0:    return 8'd160;
      4'd1:    return 8'd128;
      4'd2:    return 8'd106;
      4'd3:    return 8'd84;
      4'd4:    return 8'd80;
      4'd5:    return 8'd64;
      4'd6:    return 8'd52;
      4'd7:    return 8'd42;
      4'd8:    return 8'd40;
      default: return 8'd0;
    endcase
  endfunction

  bit          model_ready;
  logic        model_request_valid;
  logic        model_request_write;
  logic [15:0] model_request_address;
  logic [31:0] model_request_data;
  logic        model_reset_last;
  logic        model_ack;
  logic        model_ack_last;
  logic [31:0] model_rdata;
  logic [3:0]  model_length;
  logic        model_inverse;
  logic [7:0]  model_lines;
  logic [11:0] model_shift;
  logic        model_overflow;
  logic        model_frame_error;
  logic        model_aborted;
  logic        model_refused;
  logic [15:0] model_done_count;
  logic        model_toggle;
  logic [32:0] model_bus;
  logic        model_busy;
  logic [7:0]  model_done_seq;
  logic [1:0]  model_ack_pipe;
  logic [1:0]  model_done_pipe;
  logic        model_done_seen;

  // coverage of the cases the tests aim at
  int hit_accept;
  int hit_refuse_pending;
  int hit_refuse_in_reset;
  int hit_refuse_length;
  int hit_refuse_lines;
  int hit_race_overflow;
  int hit_race_frame_error;
  int hit_race_aborted;
  int hit_done_clears_busy;
  int hit_done_keeps_busy;
  int hit_held_through_reset;
  int hit_core_reset_pending;
  int hit_core_reset_busy;
  int hit_reg_reset_pending;
  int hit_reg_reset_busy;
  int hit_done_lost;
  int hit_start_after_reset;

  function automatic logic [31:0] model_read(input logic [15:0] address, input logic core_in_reset,
                                             input logic pending);
    logic [3:0] flags;
    logic [2:0] state;
    flags = {model_refused, model_aborted, model_frame_error, model_overflow};
    state = {core_in_reset, pending, model_busy};
    case (address)
      ADDRESS_ID:         return 32'h4646_5401;
      ADDRESS_CONFIG:     return {16'h0, model_lines, 3'b000, model_inverse, model_length};
      ADDRESS_SHIFT:      return {20'h0, model_shift};
      ADDRESS_STATUS:     return {model_done_seq, model_bus[32:25], 4'h0, flags, 5'h0, state};
      ADDRESS_DONE_COUNT: return {16'h0, model_done_count};
      default:            return 32'h0;
    endcase
  endfunction

  always @(posedge reg_clk) begin
    logic        pending;
    logic        access;
    logic        write_access;
    logic        start;
    logic        config_ok;
    logic        accept;
    logic        done_event;
    logic [3:0]  clear;
    logic [3:0]  set;
    logic [31:0] read_value;

    // outputs of the last cycle
    if (model_ready) begin
      if (reg_ack !== model_ack) fail($sformatf("reg_ack %b, model %b", reg_ack, model_ack));
      if (reg_rdata !== model_rdata) fail($sformatf("reg_rdata %h, model %h", reg_rdata, model_rdata));
      if (cfg_req_toggle !== model_toggle) fail($sformatf("cfg_req_toggle %b, model %b", cfg_req_toggle, model_toggle));
      if ({cfg_seq, cfg_shift, cfg_lines, cfg_inverse, cfg_length} !== model_bus) begin
        fail($sformatf("request bus %h, model %h", {cfg_seq, cfg_shift, cfg_lines, cfg_inverse, cfg_length},
                       model_bus));
      end
    end

    pending      = model_toggle != model_ack_pipe[1];
    access       = model_request_valid && !model_ack && !model_ack_last && !model_reset_last;
    write_access = access && model_request_write;
    start        = write_access && model_request_address == ADDRESS_CONTROL && model_request_data[0];
    config_ok    = model_lines >= 8'd1 && model_lines <= line_maximum(model_length);
    accept       = start && config_ok && !pending && !link_rst;
    done_event   = model_done_pipe[1] != model_done_seen && !link_rst;
    read_value   = model_read(model_request_address, link_rst, pending);
    clear        = write_access && model_request_address == ADDRESS_STATUS ? model_request_data[11:8] : 4'h0;
    set          = {start && !accept, link_rst && !model_reset_last,
                    done_event && done_frame_error, done_event && done_overflow};

    // coverage
    if (model_ready && !reg_rst) begin
      if (accept) hit_accept++;
      if (start && pending && !link_rst) hit_refuse_pending++;
      if (start && link_rst) hit_refuse_in_reset++;
      if (start && model_length > 4'd8) hit_refuse_length++;
      if (start && model_length <= 4'd8 && !config_ok) hit_refuse_lines++;
      if (set[0] && clear[0]) hit_race_overflow++;
      if (set[1] && clear[1]) hit_race_frame_error++;
      if (set[2] && clear[2]) hit_race_aborted++;
      if (done_event && !accept && done_seq == model_bus[32:25] && model_busy) hit_done_clears_busy++;
      if (done_event && done_seq != model_bus[32:25] && model_busy) hit_done_keeps_busy++;
    end

    // register file
    if (reg_rst) begin
      model_ack         <= 1'b0;
      model_ack_last    <= 1'b0;
      model_rdata       <= 32'h0;
      model_length      <= 4'd7;
      model_inverse     <= 1'b0;
      model_lines       <= 8'd42;
      model_shift       <= 12'h0;
      model_overflow    <= 1'b0;
      model_frame_error <= 1'b0;
      model_aborted     <= 1'b0;
      model_refused     <= 1'b0;
      model_done_count  <= 16'h0;
    end else begin
      model_ack      <= access;
      model_ack_last <= model_ack;
      model_rdata    <= access && !model_request_write ? read_value : 32'h0;
      if (write_access && model_request_address == ADDRESS_CONFIG) begin
        model_length  <= model_request_data[3:0];
        model_inverse <= model_request_data[4];
        model_lines   <= model_request_data[15:8];
      end
      if (write_access && model_request_address == ADDRESS_SHIFT) begin
        model_shift <= model_request_data[11:0];
      end
      model_overflow    <= set[0] || (model_overflow && !clear[0]);
      model_frame_error <= set[1] || (model_frame_error && !clear[1]);
      model_aborted     <= set[2] || (model_aborted && !clear[2]);
      model_refused     <= set[3] || (model_refused && !clear[3]);
      if (done_event) begin
        model_done_count <= model_done_count + 16'd1;
      end
    end

    // register side of the crossings
    if (link_rst) begin
      model_toggle    <= 1'b0;
      model_bus       <= 33'h0;
      model_busy      <= 1'b0;
      model_done_seq  <= 8'h0;
      model_ack_pipe  <= 2'b00;
      model_done_pipe <= 2'b00;
      model_done_seen <= 1'b0;
    end else begin
      model_ack_pipe  <= {model_ack_pipe[0], cfg_ack_toggle};
      model_done_pipe <= {model_done_pipe[0], done_toggle};
      model_done_seen <= model_done_pipe[1];
      if (accept) begin
        model_toggle <= ~model_toggle;
        model_bus    <= {model_bus[32:25] + 8'd1, model_shift, model_lines, model_inverse, model_length};
        model_busy   <= 1'b1;
      end else if (done_event && done_seq == model_bus[32:25]) begin
        model_busy <= 1'b0;
      end
      if (done_event) begin
        model_done_seq <= done_seq;
      end
    end

    // request registers
    model_request_valid   <= reg_req;
    model_request_write   <= reg_we;
    model_request_address <= reg_addr;
    model_request_data    <= {16'h0, reg_wdata[15:0]};
    model_reset_last      <= reg_rst;

    if (reg_rst && link_rst) begin
      model_ready <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Port protocol monitor
  // -------------------------------------------------------------------------

  logic    ack_before;
  logic    reset_before;
  int      acknowledges;
  int      reg_cycle;
  int      last_reg_rst_cycle;
  realtime last_ack_time;
  realtime reg_rst_end;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_rst) last_reg_rst_cycle = reg_cycle;
    if (model_ready) begin
      if (reg_ack && ack_before) fail("reg_ack longer than one cycle");
      if (reg_ack && reset_before) fail("reg_ack during a register reset");
      if (reg_ack && !reg_req) fail("reg_ack without a request");
      if (reg_ack) acknowledges++;
      if (reg_ack) last_ack_time = $realtime;
      if (reset_before && !reg_rst) reg_rst_end = $realtime;
    end
    ack_before   <= reg_ack;
    reset_before <= reg_rst;
  end

  // -------------------------------------------------------------------------
  // Requester
  // -------------------------------------------------------------------------

  int accesses;

  // Present one request now and wait for its acknowledge. The bench drives
  // and samples at the falling edge of reg_clk, clear of the design's edge.
  // A caller that calls again at once presents the next request in the
  // cycle after the one in which the acknowledge is sampled.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int start_cycle;
    int latency;
    bit in_reset;
    reg_req     = 1'b1;
    reg_we      = write;
    reg_addr    = address;
    reg_wdata   = data;
    start_cycle = reg_cycle;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        break;
      end
      if (reg_cycle - start_cycle > 100 && !reg_rst) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    latency   = reg_cycle - start_cycle;
    in_reset  = last_reg_rst_cycle > start_cycle;
    if (latency < 2) fail($sformatf("acknowledge %0d cycles after the request", latency));
    if (!in_reset && latency != 2) fail($sformatf("acknowledge %0d cycles after the request to an idle port", latency));
    if (in_reset) hit_held_through_reset++;
    if (write && read_data !== 32'h0) fail($sformatf("write answered with data %h", read_data));
    accesses = accesses + 1;

    // the requester samples the acknowledge at the next rising edge
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'h0;
    reg_wdata = 32'h0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  bit      reset_active;
  realtime reset_time;

  // The link synchronizer sees the same reset edges as the others, but its
  // release may resolve a cycle apart from theirs, so the bench moves it by
  // up to a cycle either way.
  task automatic reset_pulse(input bit core, input bit regs, input realtime length);
    realtime skew;
    reset_active = 1'b1;
    reset_time   = $realtime;
    skew         = random_range(-3000, 3000) * 0.001;
    if (core) rst_n = 1'b0;
    if (regs) reg_rst_n = 1'b0;
    link_arst_n  = 1'b0;
    if (skew < 0.0) begin
      #(length + skew);
      link_arst_n = 1'b1;
      #(-skew);
    end else begin
      #(length);
    end
    rst_n        = 1'b1;
    reg_rst_n    = 1'b1;
    if (skew >= 0.0) begin
      #(skew);
      link_arst_n = 1'b1;
    end
    reset_active = 1'b0;
  endtask

  task automatic reset_later(input int delay_cycles, input bit core, input bit regs, input realtime length);
    reset_active = 1'b1;
    fork
      begin
        cycles(delay_cycles);
        #(random_range(0, 3999) * 0.001);
        if (model_toggle != model_ack_pipe[1]) begin
          if (regs) hit_reg_reset_pending++;
          else hit_core_reset_pending++;
        end
        if (model_busy) begin
          if (regs) hit_reg_reset_busy++;
          else hit_core_reset_busy++;
        end
        reset_pulse(core, regs, length);
      end
    join_none
  endtask

  task automatic wait_reset_over();
    @(negedge reg_clk);
    while (reset_active || reg_rst || link_rst || core_rst) @(negedge reg_clk);
    cycles(2);
  endtask

  // wait until no start or done is in flight
  task automatic settle();
    int limit;
    limit = 0;
    while ((model_busy || u_core.queue_count != 0 || model_toggle != model_ack_pipe[1]
            || model_done_pipe[0] != model_done_pipe[1] || model_done_pipe[1] != model_done_seen) && limit < 4000) begin
      @(negedge reg_clk);
      limit = limit + 1;
    end
    if (limit >= 4000) fail("engine did not settle");
    cycles(8);
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic test_reset_values();
    read_check(ADDRESS_ID, 32'h4646_5401, '1, "ID");
    read_check(ADDRESS_CONFIG, 32'h0000_2A07, '1, "CONFIG reset");
    read_check(ADDRESS_SHIFT, 32'h0, '1, "SHIFT reset");
    read_check(ADDRESS_CONTROL, 32'h0, '1, "CONTROL reads 0");
    read_check(ADDRESS_STATUS, 32'h0, '1, "STATUS reset");
    read_check(ADDRESS_DONE_COUNT, 32'h0, '1, "DONE_COUNT reset");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] odd_address [0:11];
    odd_address = '{16'h0001, 16'h0005, 16'h0006, 16'h0009, 16'h000D, 16'h0011,
                    16'h0018, 16'h001C, 16'h0104, 16'h8004, 16'hFFFC, 16'h4010};

    // read-write registers keep only their fields
    repeat (20) begin
      value = random32();
      write(ADDRESS_CONFIG, value);
      read_check(ADDRESS_CONFIG, value & 32'h0000_FF1F, '1, "CONFIG");
      value = random32();
      write(ADDRESS_SHIFT, value);
      read_check(ADDRESS_SHIFT, value & 32'h0000_0FFF, '1, "SHIFT");
    end
    write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    read_check(ADDRESS_CONFIG, 32'h0000_FF1F, '1, "CONFIG all ones");
    write(ADDRESS_SHIFT, 32'hFFFF_FFFF);
    read_check(ADDRESS_SHIFT, 32'h0000_0FFF, '1, "SHIFT all ones");
    write(ADDRESS_CONFIG, 32'h0000_2A17);
    write(ADDRESS_SHIFT, 32'h0000_0A5C);

    // read-only registers ignore writes
    write(ADDRESS_ID, 32'h0);
    read_check(ADDRESS_ID, 32'h4646_5401, '1, "ID after write");
    write(ADDRESS_DONE_COUNT, 32'hFFFF_FFFF);
    read_check(ADDRESS_DONE_COUNT, 32'h0, '1, "DONE_COUNT after write");
    write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after write");
    write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDRESS_STATUS, 32'h0, '1, "CONTROL without bit 0");

    // unlisted and unaligned addresses
    foreach (odd_address[i]) begin
      write(odd_address[i], 32'hFFFF_FFFF);
      read_check(odd_address[i], 32'h0, '1, "unlisted address");
    end
    read_check(ADDRESS_CONFIG, 32'h0000_2A17, '1, "CONFIG after unlisted writes");
    read_check(ADDRESS_SHIFT, 32'h0000_0A5C, '1, "SHIFT after unlisted writes");
    read_check(ADDRESS_STATUS, 32'h0, '1, "STATUS after unlisted writes");
  endtask

  // One start; returns 1 when it was accepted.
  task automatic start_batch(input logic [31:0] config_value, input logic [31:0] shift_value, output bit accepted);
    logic [31:0] status_before;
    logic [31:0] status_after;
    bit          expected;
    write(ADDRESS_CONFIG, config_value);
    write(ADDRESS_SHIFT, shift_value);
    read(ADDRESS_STATUS, status_before);
    write(ADDRESS_CONTROL, 32'h1);
    read(ADDRESS_STATUS, status_after);
    expected = config_value[15:8] >= 1 && config_value[15:8] <= line_maximum(config_value[3:0])
               && !status_before[1] && !status_before[2];
    accepted = status_after[23:16] != status_before[23:16];
    if (accepted != expected) begin
      fail($sformatf("start with CONFIG %h and STATUS %h: accepted %b", config_value, status_before, accepted));
    end
    if (accepted) begin
      if (status_after[23:16] !== status_before[23:16] + 8'd1) fail("START_SEQ did not step by one");
      if (!status_after[0]) fail("BUSY not set by an accepted start");
      if (status_after[11]) fail("START_REFUSED set by an accepted start");
    end else begin
      if (!status_after[11]) fail("START_REFUSED not set by a refused start");
      if (status_after[0] !== status_before[0]) fail("a refused start changed BUSY");
      write(ADDRESS_STATUS, 32'h0000_0800);
    end
  endtask

  task automatic test_starts();
    bit          accepted;
    logic [7:0]  maximum;
    logic [7:0]  lines [0:4];
    logic [31:0] inverse;
    logic [31:0] config_value;
    logic [31:0] shift_value;
    logic [32:0] taken;
    int          taken_before;
    for (int code = 0; code < 16; code++) begin
      maximum = line_maximum(code[3:0]);
      lines   = '{8'd0, 8'd1, maximum, maximum + 8'd1, 8'd255};
      foreach (lines[i]) begin
        inverse      = random32();
        config_value = {16'h0, lines[i], 3'b000, inverse[0], code[3:0]};
        shift_value  = random32() & 32'h0000_0FFF;
        taken_before = u_core.taken_count;
        start_batch(config_value, shift_value, accepted);
        if (accepted) begin
          settle();
          if (u_core.taken_count != taken_before + 1) begin
            fail("core stand-in did not take the start");
          end else begin
            taken = u_core.taken_config[taken_before % 4096];
            if (taken[24:0] !== {shift_value[11:0], config_value[15:8], config_value[4], config_value[3:0]}) begin
              fail($sformatf("core took configuration %h for CONFIG %h SHIFT %h", taken, config_value, shift_value));
            end
          end
          read_check(ADDRESS_STATUS, {taken[32:25], taken[32:25], 16'h0}, 32'hFFFF_0007, "STATUS after a batch");
        end
      end
    end
  endtask

  task automatic test_pending();
    bit accepted;
    take_enable = 1'b0;
    start_batch(32'h0000_1003, 32'h0, accepted);
    if (!accepted) fail("first start refused");
    read_check(ADDRESS_STATUS, 32'h0000_0003, 32'h0000_0007, "PENDING held while the core waits");
    start_batch(32'h0000_1003, 32'h0, accepted);
    if (accepted) fail("start accepted while PENDING");
    take_enable = 1'b1;
    settle();
    read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0807, "STATUS after the pending start");
  endtask

  // Starts while a batch runs: BUSY stays set until the last one is done.
  task automatic test_overlap();
    bit accepted;
    take_delay_max = 2;
    run_cycles_min = 150;
    run_cycles_max = 200;
    repeat (4) begin
      start_batch(32'h0000_2A07, 32'h0, accepted);
      while (model_toggle != model_ack_pipe[1]) cycles(1);
    end
    settle();
    read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0007, "STATUS after overlapped batches");
    run_cycles_min = 20;
    run_cycles_max = 60;
  endtask

  task automatic test_back_to_back();
    logic [31:0] data;
    repeat (30) begin
      write(ADDRESS_SHIFT, 32'h0000_0123);
      read(ADDRESS_SHIFT, data);
      if (data !== 32'h0000_0123) fail("back-to-back SHIFT read");
      write(ADDRESS_SHIFT, 32'h0000_0ABC);
      read(ADDRESS_SHIFT, data);
      if (data !== 32'h0000_0ABC) fail("back-to-back SHIFT read");
      cycles(random_range(0, 2));
    end
  endtask

  // A W1C write that lands in the cycle in which the done event sets the
  // flag must leave it set; one that lands later clears it.
  task automatic race_done_flag(input int mode, input int offset);
    bit          accepted;
    int          limit;
    logic [31:0] status;
    logic [31:0] flag_bit;
    flag_bit  = mode == 1 ? 32'h0000_0100 : 32'h0000_0200;
    flag_mode = mode;
    start_batch(32'h0000_2A07, 32'h0, accepted);
    write(ADDRESS_STATUS, 32'h0000_0300);

    // the done toggle has just reached the first stage
    limit = 0;
    @(posedge reg_clk);
    #0.1;
    while (model_done_pipe[0] == model_done_pipe[1] && limit < 1000) begin
      @(posedge reg_clk);
      #0.1;
      limit = limit + 1;
    end
    if (limit >= 1000) fail("no done event for the race");
    repeat (offset) begin
      @(posedge reg_clk);
      #0.1;
    end
    write(ADDRESS_STATUS, flag_bit);
    read(ADDRESS_STATUS, status);
    if (offset == 0 && (status & flag_bit) == 0) begin
      fail($sformatf("flag %h cleared by a W1C write in the cycle that set it", flag_bit));
    end
    if (offset >= 1 && (status & flag_bit) != 0) begin
      fail($sformatf("flag %h not cleared by a W1C write after it was set", flag_bit));
    end
    settle();
    write(ADDRESS_STATUS, 32'h0000_0300);
    flag_mode = 0;
  endtask

  task automatic test_races();
    take_delay_max = 2;
    run_cycles_min = 120;
    run_cycles_max = 120;
    for (int offset = 0; offset < 3; offset++) begin
      race_done_flag(1, offset);
      race_done_flag(2, offset);
    end
    run_cycles_min = 20;
    run_cycles_max = 60;
  endtask

  // Core reset alone, from the start write across every cycle of the start,
  // the batch and its done event. A long reset also checks the port while
  // the core is in reset.
  task automatic core_reset_at(input int delay_cycles, input bit long_reset);
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          emitted_before;
    int          emitted;
    bit          accepted;
    flag_mode = 1;
    read(ADDRESS_STATUS, status_before);
    read(ADDRESS_DONE_COUNT, count_before);
    emitted_before = u_core.done_count;
    write(ADDRESS_STATUS, 32'h0000_0C00);
    write(ADDRESS_CONFIG, 32'h0000_2A07);
    write(ADDRESS_SHIFT, 32'h0000_0555);
    reset_later(delay_cycles, 1'b1, 1'b0, long_reset ? 150.0 : RESET_MINIMUM);
    write(ADDRESS_CONTROL, 32'h1);

    if (long_reset) begin
      while (!link_rst) cycles(1);
      read(ADDRESS_STATUS, status);
      if (status[2:0] !== 3'b100) fail($sformatf("STATUS %h during a core reset", status));
      if (status[31:16] !== 16'h0) fail("sequence numbers kept in a core reset");
      write(ADDRESS_CONTROL, 32'h1);
      read(ADDRESS_STATUS, status);
      if (!status[11]) fail("start in a core reset not refused");
      write(ADDRESS_STATUS, 32'h0000_0C00);
      read(ADDRESS_STATUS, status);
      if (status[11]) fail("START_REFUSED not cleared");
      if (!status[10] && link_rst) fail("ABORTED cleared while the core reset lasts");
    end
    wait_reset_over();

    read(ADDRESS_STATUS, status);
    if (status[7:0] !== 8'h00 || status[31:16] !== 16'h0) fail($sformatf("STATUS %h after a core reset", status));
    if (!status[10]) fail("ABORTED not set by a core reset");
    if (status_before[8] && !status[8]) fail("OVERFLOW lost in a core reset");
    read_check(ADDRESS_CONFIG, 32'h0000_2A07, '1, "CONFIG kept by a core reset");
    read_check(ADDRESS_SHIFT, 32'h0000_0555, '1, "SHIFT kept by a core reset");

    // done events are neither invented nor lost when well clear of the reset
    read(ADDRESS_DONE_COUNT, count_after);
    emitted = u_core.done_count - emitted_before;
    if (count_after - count_before > emitted) fail("DONE_COUNT counts a done event that was never sent");
    if (emitted > 0 && u_core.last_done_time < reset_time - 20.0 && count_after - count_before != emitted) begin
      fail("a done event sent well before the core reset was lost");
    end
    if (emitted > 0 && count_after == count_before) hit_done_lost++;

    // the next start is accepted at once
    start_batch(32'h0000_2A07, 32'h0000_0555, accepted);
    if (!accepted) fail("start after a core reset refused");
    settle();
    read_check(ADDRESS_STATUS, 32'h0101_0500, 32'hFFFF_0507, "STATUS after the first batch after a core reset");
  endtask

  // Register reset, alone or with the core reset, across the same cycles.
  task automatic register_reset_at(input int delay_cycles, input bit core_too);
    bit accepted;
    flag_mode = 1;
    write(ADDRESS_CONFIG, 32'h0000_2805);
    write(ADDRESS_SHIFT, 32'h0000_0AAA);
    reset_later(delay_cycles, core_too, 1'b1, RESET_MINIMUM + (core_too ? random_range(0, 8) : 0));
    write(ADDRESS_CONTROL, 32'h1);
    wait_reset_over();

    test_reset_values();
    start_batch(32'h0000_2A07, 32'h0, accepted);
    if (!accepted) fail("start after a register reset refused");
    settle();
    read_check(ADDRESS_STATUS, 32'h0101_0100, '1, "STATUS after the first batch after a register reset");
    read_check(ADDRESS_DONE_COUNT, 32'h1, '1, "DONE_COUNT after the first batch after a register reset");
  endtask

  // A write that is waiting when a register reset arrives.
  task automatic test_request_in_reset();
    logic [31:0] data;
    realtime     start_ack_time;
    for (int delay = 0; delay < 12; delay++) begin
      reset_active = 1'b1;
      fork
        reset_pulse(1'b0, 1'b1, RESET_MINIMUM);
      join_none
      #(delay * 1.0 + 0.3);
      write(ADDRESS_CONTROL, 32'h0000_0001);
      start_ack_time = last_ack_time;
      wait_reset_over();
      read(ADDRESS_STATUS, data);
      if (start_ack_time > reg_rst_end && data[23:16] != 8'd1) fail("start held through a register reset was lost");
      if (start_ack_time < reg_rst_end && data[23:16] != 8'd0) fail("start before a register reset was kept");
      if (start_ack_time > reg_rst_end) hit_start_after_reset++;
      settle();
    end
    for (int delay = 0; delay < 8; delay++) begin
      reset_active = 1'b1;
      fork
        begin
          #(delay * 1.5 + 0.3);
          reset_pulse(1'b0, 1'b1, RESET_MINIMUM);
        end
      join_none
      write(ADDRESS_CONFIG, 32'h0000_1004);
      wait_reset_over();
      read(ADDRESS_CONFIG, data);
      if (data !== 32'h0000_1004 && data !== 32'h0000_2A07) begin
        fail($sformatf("CONFIG %h after a write met a reset", data));
      end
    end
  endtask

  // random accesses, starts and resets, checked by the model
  task automatic test_random();
    logic [15:0] address;
    logic [31:0] data;
    int          choice;
    flag_mode = 0;
    repeat (600) begin
      choice = random_range(0, 99);
      if (choice < 30) begin
        address = 16'h0004 * random_range(0, 6);
        if (random_range(0, 9) == 0) address = random32();
        read(address, data);
      end else if (choice < 50) begin
        data       = random32();
        data[15:8] = random_range(0, 170);
        data[3:0]  = random_range(0, 9);
        write(ADDRESS_CONFIG, data);
      end else if (choice < 55) begin
        write(ADDRESS_SHIFT, random32());
      end else if (choice < 80) begin
        write(ADDRESS_CONTROL, random32() | 32'h1);
      end else if (choice < 92) begin
        write(ADDRESS_STATUS, random32());
      end else if (choice < 95) begin
        if (!reset_active) begin
          reset_later(0, random_range(0, 1), random_range(0, 1), RESET_MINIMUM + random_range(0, 40));
        end
      end else begin
        take_enable    = random_range(0, 3) != 0;
        take_delay_max = random_range(0, 30);
        run_cycles_min = random_range(0, 40);
        run_cycles_max = run_cycles_min + random_range(0, 200);
      end
      if (random_range(0, 3) == 0) cycles(random_range(1, 20));
    end
    take_enable = 1'b1;
    wait_reset_over();
    settle();
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int seed;

  initial begin
    errors         = 0;
    accesses       = 0;
    acknowledges   = 0;
    reg_cycle      = 0;
    last_reg_rst_cycle = 0;
    reset_active   = 1'b0;
    reset_time     = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state   = 32'h9E37_79B9 ^ seed;
    void'(random32());
    core_seed      = random32();
    core_phase     = random_range(1, 999) * 0.001;
    take_enable    = 1'b1;
    take_delay_max = 6;
    run_cycles_min = 20;
    run_cycles_max = 60;
    flag_mode      = 0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = 16'h0;
    reg_wdata      = 32'h0;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    link_arst_n    = 1'b0;
    #(2.0);
    reset_pulse(1'b1, 1'b1, RESET_MINIMUM);
    wait_reset_over();

    test_reset_values();
    test_registers();
    test_starts();
    test_pending();
    test_overlap();
    test_back_to_back();
    test_races();
    take_delay_max = 2;
    run_cycles_min = 30;
    run_cycles_max = 30;
    for (int delay = 0; delay < 22; delay++) core_reset_at(delay, 1'b0);
    for (int delay = 0; delay < 22; delay += 3) core_reset_at(delay, 1'b1);
    for (int delay = 0; delay < 22; delay++) register_reset_at(delay, 1'b0);
    for (int delay = 0; delay < 22; delay += 3) register_reset_at(delay, 1'b1);
    test_request_in_reset();
    test_random();
    cycles(20);

    // every aimed-at case was reached
    if (hit_accept == 0) fail("no start accepted");
    if (hit_refuse_pending == 0) fail("no start refused as pending");
    if (hit_refuse_in_reset == 0) fail("no start refused in a core reset");
    if (hit_refuse_length == 0) fail("no start refused for its length");
    if (hit_refuse_lines == 0) fail("no start refused for its lines");
    if (hit_race_overflow == 0) fail("no OVERFLOW set and cleared in one cycle");
    if (hit_race_frame_error == 0) fail("no FRAME_ERROR set and cleared in one cycle");
    if (hit_race_aborted == 0) fail("no ABORTED set and cleared in one cycle");
    if (hit_done_clears_busy == 0) fail("no done event cleared BUSY");
    if (hit_done_keeps_busy == 0) fail("no done event left BUSY set");
    if (hit_held_through_reset == 0) fail("no request held through a register reset");
    if (hit_start_after_reset == 0) fail("no start held through a register reset");
    if (hit_core_reset_pending == 0 || hit_core_reset_busy == 0) fail("core reset never met a transfer");
    if (hit_reg_reset_pending == 0 || hit_reg_reset_busy == 0) fail("register reset never met a transfer");
    if (acknowledges != accesses) fail($sformatf("%0d acknowledges for %0d accesses", acknowledges, accesses));

    $display("reg_port_tb seed %0d: %0d accesses, %0d batches taken, %0d done events, %0d errors",
             seed, accesses, u_core.taken_count, u_core.done_count, errors);
    $display("coverage: accepted %0d, refused as pending %0d, in reset %0d, for length %0d, for lines %0d",
             hit_accept, hit_refuse_pending, hit_refuse_in_reset, hit_refuse_length, hit_refuse_lines);
    $display("coverage: races on OVERFLOW %0d, FRAME_ERROR %0d, ABORTED %0d; held through reset %0d; done lost %0d",
             hit_race_overflow, hit_race_frame_error, hit_race_aborted, hit_held_through_reset, hit_done_lost);
    $display("coverage: core reset while pending %0d, busy %0d; register reset while pending %0d, busy %0d",
             hit_core_reset_pending, hit_core_reset_busy, hit_reg_reset_pending, hit_reg_reset_busy);
    if (errors != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
