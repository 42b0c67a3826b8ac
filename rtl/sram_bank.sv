// ===========================================================================
// sram_bank.sv: SRAM macro with its input and output registers
// ===========================================================================

module sram_bank
  import fft_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load_select,
  input  logic                   unload_select,

  input  logic                   load_enable,
  input  logic [ROW_BITS-1:0]    load_row,
  input  logic [SAMPLE_BITS-1:0] load_data,
  input  logic                   read_enable,
  input  logic [ROW_BITS-1:0]    read_row,
  input  logic                   write_enable,
  input  logic [ROW_BITS-1:0]    write_row,
  input  logic [SAMPLE_BITS-1:0] write_data,
  input  logic                   unload_enable,
  input  logic [ROW_BITS-1:0]    unload_row,

  output logic [SAMPLE_BITS-1:0] read_data
);

  localparam int WORD_BITS = 64;

  // -------------------------------------------------------------------------
  // Access select
  // -------------------------------------------------------------------------

  logic                   load_hit;
  logic                   unload_hit;
  logic                   access;
  logic                   store;
  logic [ROW_BITS-1:0]    address;
  logic [SAMPLE_BITS-1:0] data;

  // The sequencer gives a set to one user at a time, so at most one of the
  // four requests is active.
  assign load_hit   = load_select & load_enable;
  assign unload_hit = unload_select & unload_enable;
  assign access     = load_hit | read_enable | write_enable | unload_hit;
  assign store      = load_hit | write_enable;
  assign address    = ({ROW_BITS{load_hit}} & load_row)
                    | ({ROW_BITS{read_enable}} & read_row)
                    | ({ROW_BITS{write_enable}} & write_row)
                    | ({ROW_BITS{unload_hit}} & unload_row);
  assign data       = ({SAMPLE_BITS{load_hit}} & load_data)
                    | ({SAMPLE_BITS{write_enable}} & write_data);

  // -------------------------------------------------------------------------
  // Input register
  // -------------------------------------------------------------------------

  logic                   enable_q;
  logic                   store_q;
  logic [ROW_BITS-1:0]    address_q;
  logic [SAMPLE_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      store_q   <= store;
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      data_q <= data;
    end
  end

  // -------------------------------------------------------------------------
  // Macro
  // -------------------------------------------------------------------------

  logic [WORD_BITS-1:0] ram_data;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (store_q),
    .addr_in (address_q),
    .wd_in   ({{(WORD_BITS - SAMPLE_BITS){1'b0}}, data_q}),
    .rd_out  (ram_data)
  );

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  logic reading_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading_q <= 1'b0;
    end else begin
      reading_q <= enable_q & ~store_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reading_q) begin
      read_data <= ram_data[SAMPLE_BITS-1:0];
    end
  end

endmodule
