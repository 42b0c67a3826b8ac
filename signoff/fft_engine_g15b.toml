# =============================================================================
# fft_engine_g15b.toml: sign-off configuration of revision B of the grade
# =============================================================================

include = "signoff/fft_engine_g15b.limits.toml"
design  = "g15b/design.json"

# -----------------------------------------------------------------------------
# Files of the implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/g15b/synth/fft_engine.v"
def   = "build/g15b/pnr/final.def"
gds   = "build/g15b/pnr/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["g15/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["g15/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's behavioural model ORs a write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# -----------------------------------------------------------------------------

# Functional ports keep their budgets in scan shift
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan and test ports: a fifth of the clock period outside, in both modes
[[timing.port]]
name       = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
input_pct  = [0, 20]
output_pct = [0, 20]

# Drivers and loads
[[timing.port]]
name   = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
stages = 4
reason = "asserted asynchronously, released through two asynchronous and two plain flops of each reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cfg_req_toggle", "u_sequencer.cfg_ack_toggle", "u_sequencer.done_toggle"]
reason = "request, acknowledge and done toggles, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.cfg_length", "u_reg_port.cfg_inverse", "u_reg_port.cfg_lines", "u_reg_port.cfg_shift", "u_reg_port.cfg_seq"]
to     = ["u_sequencer.front_length", "u_sequencer.front_inverse", "u_sequencer.front_lines", "u_sequencer.front_shift", "u_sequencer.front_seq"]
reason = "request bus held while PENDING; captured on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.done_seq", "u_sequencer.done_frame_error"]
to     = ["u_reg_port.busy", "u_reg_port.done_sequence", "u_reg_port.status_flags"]
reason = "done bus held from its toggle's change to the next done event, at least 32 clk cycles; captured on the synchronized done toggle"

# The per-pass flags reach the registers only through pass_sample_n, which
# follows the bus while no event is taken and holds in the cycle that takes
# one. In this layout it is an ordinary register of the RTL. done_overflow
# does not cross, since nothing in reg_clk reads it.
[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.done_pass_overflow"]
to     = ["u_reg_port.pass_sample_n"]
reason = "per-pass flags of the done bus, held at least 32 clk cycles from the done toggle's change; the sample register loads them while the synchronized done toggle shows no event and holds in the cycle that takes one, so the sample of an event is taken one reg_clk cycle after the toggle was synchronized"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 crosses from reg_clk to clk flops"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has writable bits above bit 15"

# -----------------------------------------------------------------------------
# Start database
# -----------------------------------------------------------------------------

# Revision B takes the slot of 1.3: its outline, pins and their order are
# those of the routed 1.3 layout, and everything inside is laid out anew
[frozen]
start  = "build/eco3/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is the grade laid out anew in the die, core, rows, pins and keep-out of 1.3, so that the chip takes it in the slot of 1.3 unchanged (specification, section 18)"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/g15b/fft_engine.lef"
built     = "build/g15b/handoff/fft_engine.lef"

[[rebuilt]]
committed = "views/g15b/fft_engine_*.lib"
built     = "build/g15b/handoff/fft_engine_*.lib"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# The layout timed with the released 1.35 GHz clocks in place of the grade's
[[fault]]
name  = "released_clock_period"
build = "cp constraints/clocks_func.sdc g15/constraints/clocks_func.sdc"
fails = "sdc:period/func"

# The VDD straps on M7 taken out over the middle third of the core, which is
# then fed from the M7 straps on either side through M6 alone
[[fault]]
name  = "vdd_m7_straps_removed"
build = "python3 tests/faults/g15_drop_straps.py build/g15b/pnr/final.def"
fails = "ir:drop/VDD"
needs = ["build/g15b/pnr/final.def"]

# The grade's routed database, with its 6,785 hold cells, in place of
# revision B's: the bound check of the hold cells must fail
[[fault]]
name    = "grade_hold_cells"
build   = "cp build/g15/pnr/11_eco.odb build/g15b/pnr/11_eco.odb"
command = "make --no-print-directory g15b-hold-bounds"
says    = "classes over their bounds"
needs   = ["build/g15/pnr/11_eco.odb", "build/g15b/pnr/11_eco.odb"]
