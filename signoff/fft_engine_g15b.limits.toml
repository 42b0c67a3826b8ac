# =============================================================================
# fft_engine_g15b.limits.toml: limits of the 1.5 GHz grade in the 1.3 outline
# =============================================================================

kind = "block"
kit  = "asap7"

# Ceiling at twice the estimate; the planned size is 80,000 standard cells
cells = 160000

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock of the grade, 1.5 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6666
uncertainty_ns = [0.008, 0.022]

# Register-port clock, 250 MHz, asynchronous to clk; the core's uncertainty is
# applied to it as a floor, since the statement of work gives none
[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.022]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# -----------------------------------------------------------------------------
# Port budgets, functional mode
# -----------------------------------------------------------------------------

# Input stream, west edge; its handshake takes the same budget
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Output stream, east edge; the network router sits farther off this side
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Register port, north edge, on reg_clk
[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Power grid and routing
# -----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2

# Signal routing on M1 to M7
[routing]
top_layer = "M7"

# -----------------------------------------------------------------------------
# Throughput with two lanes, load and unload included
# -----------------------------------------------------------------------------

# One batch of 42 lines of 60 points
[[goal]]
figure = "bench_batch60_cycles"
max    = 3300

# One batch of 40 lines of 64 points
[[goal]]
figure = "bench_batch64_cycles"
max    = 5300

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die of 1.0 to 1.3 (267.84 x 167.40 um), so that the grade takes the
# chip's slot of 1.3 with the keep-out over the monitor's fixed place
[[goal]]
figure = "die_area_um2"
max    = 44837
