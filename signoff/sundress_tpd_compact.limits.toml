# ----------------------------------------------------------------------------
# sundress_tpd_compact.limits.toml
# Sign-off limits of the compact derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 67000

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 50 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# LLR input, west edge
[[timing.port]]
name      = "llr_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# hard-decision output, east edge
[[timing.port]]
name      = "hd_out_*"
modes     = ["func"]
output_ns = [0.0, 4.2]
load_ff   = 20

# register ring, north edge
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 20.0]
load_ff   = 10

[[timing.port]]
name      = "*clk"
modes     = ["func"]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pair_cycles"
max    = 6400

[[goal]]
figure = "bench_pair_latency_cycles"
max    = 6600

[[goal]]
figure = "bench_pair_latency_spread_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# die from the 48% rule with the single-port frame RAMs, about 2,163 by 1,325 um
[[goal]]
figure = "die_area_um2"
min    = 2820000
max    = 2890000

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# workload power at the typical corner, as for releases 1.3 and 1.4
[[goal]]
figure = "power_mw"
max    = 103.0
