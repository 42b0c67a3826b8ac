# =============================================================================
# fft_engine_eco2.toml: sign-off configuration of release 1.2
# =============================================================================

include = "signoff/fft_engine.limits.toml"
design  = "eco/eco1/design.json"

# -----------------------------------------------------------------------------
# Files of the implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/eco1/synth/fft_engine.v"
def   = "build/eco2/pnr/final.def"
gds   = "build/eco2/pnr/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
from   = ["u_sequencer.done_seq", "u_sequencer.done_overflow", "u_sequencer.done_pass_overflow", "u_sequencer.done_frame_error"]
to     = ["u_reg_port.busy", "u_reg_port.done_sequence", "u_reg_port.status_flags", "u_reg_port.overflow_pass"]
reason = "done bus held from its toggle's change to the next done event, at least 32 clk cycles; captured on the synchronized done toggle"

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

# The spare ECO starts from the routed 1.1 layout. Spares and their tie
# cells are the only new cells. Each spare flop is clocked from the leaf net
# of its nearest scan flop, so the clock tree gains those sinks and nothing
# else; the flops join no scan chain.
[frozen]
start  = "build/eco1/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare gates, spare flops and their tie cells, all named spare_, are added in planned clusters with every input tied low and every output open; each of the 48 spare flops hangs on the clock leaf net of its nearest scan flop, with data, scan data and scan enable tied low, and joins no scan chain; the clock tree's buffers, gates and places are unchanged"

# -----------------------------------------------------------------------------
# Size of the ECO
# -----------------------------------------------------------------------------

# Bounds from the estimate of the specification, section 15
[[goal]]
figure = "cells_added"
max    = 617

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 330

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco2/fft_engine.lef"
built     = "build/eco2/handoff/fft_engine.lef"

[[rebuilt]]
committed = "views/eco2/fft_engine_*.lib"
built     = "build/eco2/handoff/fft_engine_*.lib"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# A spare input taken off its tie onto a net of its own with no driver
[[fault]]
name  = "spare_input_floating"
build = "python3 tests/faults/eco2_float_input.py build/eco2/pnr/final.def"
fails = "structure"

# A spare cell moved into the keep-out
[[fault]]
name  = "spare_in_keepout"
build = "python3 tests/faults/eco2_move_spare.py build/eco2/pnr/final.def"
fails = "placement"

# A spare cell moved out of its cluster's window, which only the
# project's floorplan check knows
[[fault]]
name    = "spare_out_of_cluster"
build   = "python3 tests/faults/eco2_move_spare.py --to aside build/eco2/pnr/final.def"
command = "make check-floorplan-routed PNR_DIR=build/eco2/pnr ROUTED_STAGE=21_fill CHECK_CHAINS=build/eco2/pnr/scan_chains.txt CHECK_SPARES=eco/eco2/spares.tcl -o build/eco2/pnr/21_fill.odb"
says    = "FAIL  spare_clusters"
needs   = ["build/eco2/pnr/final.def", "build/eco2/pnr/scan_chains.txt"]

# A spare NAND2 driving a functional register's data input
[[fault]]
name  = "spare_wired_into_function"
build = "python3 tests/faults/eco2_wire_spare.py build/eco2/pnr/final.def build/eco2/pnr/final.v"
fails = "frozen"
needs = ["build/eco2/pnr/final.def", "build/eco2/pnr/final.v"]
