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
reason = "asserted asynchronously, released through the reset synchronizers"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"
