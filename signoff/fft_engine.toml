# =============================================================================
# fft_engine.toml: sign-off configuration of fft_engine
# =============================================================================

include = "signoff/fft_engine.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Files of the implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/synth/fft_engine.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
from   = ["u_sequencer.done_seq", "u_sequencer.done_overflow", "u_sequencer.done_frame_error"]
to     = ["u_reg_port.busy", "u_reg_port.done_sequence", "u_reg_port.status_flags"]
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
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fft_engine.lef"
built     = "build/handoff/fft_engine.lef"

[[rebuilt]]
committed = "views/fft_engine_*.lib"
built     = "build/handoff/fft_engine_*.lib"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

# Bank table entry that puts both inputs of a radix-2 butterfly on one bank
[[fault]]
name    = "bank_map_shared_bank"
patch   = "tests/faults/bank_map_shared_bank.patch"
command = "make model-check"
says    = "share a bank"

[[fault]]
name  = "bank_map_shared_bank_bench"
patch = "tests/faults/bank_map_shared_bank.patch"
fails = "bench"

# Exact halves rounded toward minus infinity
[[fault]]
patch = "tests/faults/round_ties_down.patch"
fails = "bench"

# Reset synchronizer with one asynchronous stage; the build removes the
# second stage from the routed DEF, as synthesis of the patch would
[[fault]]
patch = "tests/faults/reset_sync_one_stage.patch"
build = "python3 tests/faults/cut_reset_stage.py build/pnr/final.def"
fails = "crossings"

# Set busy flag ignored, so a short batch's first pass overwrites the unload
# of the long batch before it
[[fault]]
patch = "tests/faults/set_busy_ignored.patch"
fails = "bench"

# Test enable of the address generator's clock gate tied low, in the final
# netlist too; the scan shift runs afresh in a folder of its own, since make
# would take an earlier log as up to date
[[fault]]
patch   = "tests/faults/gate_test_enable_low.patch"
build   = "sed -i \"/u_addr_gen_gate\\.u_cell /,/;/s/\\.SE([^)]*)/.SE(1'b0)/\" build/pnr/final.v && grep -q \"SE(1'b0)\" build/pnr/final.v"
command = "rm -rf build/faults/scan && make scan-shift -o build/pnr/final.v SCAN_DIR=build/faults/scan"
says    = "SCAN SHIFT FAIL"
needs   = ["build/pnr/final.v", "build/pnr/scan_chains.txt"]

# Keep-out left without its routing obstruction on M1 to M5, in the placed
# DEF too
[[fault]]
patch   = "tests/faults/keepout_routing_dropped.patch"
build   = "sh tests/faults/drop_obstructions.sh build/pnr/7_placed.def"
command = "make check-floorplan -o build/pnr/7_placed.odb"
says    = "FAIL  keepout_routing"
needs   = ["build/pnr/7_placed.def", "build/pnr/scan_chains.txt"]
