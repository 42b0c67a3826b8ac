# =============================================================================
# fft_engine_eco3.toml: sign-off configuration of release 1.3
# =============================================================================

include = "signoff/fft_engine.limits.toml"
design  = "eco/eco3/design.json"

# -----------------------------------------------------------------------------
# Files of the implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/eco3/synth/fft_engine.v"
def   = "build/eco3/pnr/final.def"
gds   = "build/eco3/pnr/final.gds"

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
from   = ["u_sequencer.done_seq", "u_sequencer.done_frame_error"]
to     = ["u_reg_port.busy", "u_reg_port.done_sequence", "u_reg_port.status_flags"]
reason = "done bus held from its toggle's change to the next done event, at least 32 clk cycles; captured on the synchronized done toggle"

# The per-pass flags reach the registers only through the sample flops, the
# spares of clusters k36 and k38, which follow the bus while no event is
# taken and hold in the cycle that takes one. done_overflow no longer
# crosses: nothing in reg_clk reads it.
[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.done_pass_overflow"]
to     = ["spare_k36_sdf_0", "spare_k36_sdf_1", "spare_k36_sdf_2", "spare_k38_sdf_0", "spare_k38_sdf_1", "spare_k38_sdf_2"]
reason = "per-pass flags of the done bus, held at least 32 clk cycles from the done toggle's change; the sample flops load them while the synchronized done toggle shows no event and hold in the cycle that takes one, so the sample of an event is taken one reg_clk cycle after the toggle was synchronized"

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

# The fix is made on the routed 1.2 layout in the metal layers alone. The six
# sample flops are spare flops whose clock pins move from the leaf nets of
# their nearest scan flops to reg_clk leaf nets, so the clock tree changes
# in those sinks alone.
[frozen]
start  = "build/eco2/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_k36_sdf_0", "spare_k36_sdf_1", "spare_k36_sdf_2", "spare_k38_sdf_0", "spare_k38_sdf_1", "spare_k38_sdf_2"]
reason = "the six spare flops that sample the per-pass flags of the done bus are moved from the clock leaf nets of their nearest scan flops, on which 1.2 left them, to reg_clk leaf nets; no clock cell is added, moved or resized"

# -----------------------------------------------------------------------------
# Size of the ECO and margins
# -----------------------------------------------------------------------------

# A metal-only change: no cell is added, removed, resized or moved. The
# bound on rerouted nets comes from the estimate of the specification.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 110

# Margins of release 1.2
[[goal]]
figure = "setup_slack_ns"
min    = 0.0185

[[goal]]
figure = "hold_slack_ns"
min    = 0.0050

[[goal]]
figure = "ir_drop_pct"
max    = 1.97

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco3/fft_engine.lef"
built     = "build/eco3/handoff/fft_engine.lef"

[[rebuilt]]
committed = "views/eco3/fft_engine_*.lib"
built     = "build/eco3/handoff/fft_engine_*.lib"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# An inverter added to the layout beside the fix
[[fault]]
name  = "cell_added"
build = "python3 tests/faults/eco3_add_cell.py build/eco3/pnr/final.def"
fails = "frozen"
needs = ["build/eco3/pnr/final.def"]

# A spare input taken off its tie and left floating
[[fault]]
name  = "freed_input_floating"
build = "python3 tests/faults/eco3_float_input.py build/eco3/pnr/final.def build/eco3/pnr/final.v"
fails = "structure"
needs = ["build/eco3/pnr/final.def", "build/eco3/pnr/final.v"]

# STATUS.OVERFLOW wired back to the done bus's overflow bit, as 1.2 takes it
[[fault]]
name    = "overflow_from_bus"
build   = "python3 tests/faults/eco3_flag_from_bus.py build/eco3/pnr/final.v"
command = "make race-test RACE_NETLIST=build/eco3/pnr/final.v RACE_LABEL=1.3 RACE_DIR=build/eco3/race_fault"
says    = "RULE BROKEN"
needs   = ["build/eco3/pnr/final.v"]
