# ---------------------------------------------------------------------------
# cte.limits.toml : specification limits of the CAPWAP tunnel engine
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling, twice the planned 52,000 cells
cells = 104000

# 3% per rail at 1.25 times full-load power, which is 2.4% at full load
[limits]
ir_drop_pct = 2.4

# Crossings between clk and pclk, and asynchronous resets
[timing]
max_delay_ns = 0.909

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "mbist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["encap_*", "decap_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------------------
# Throughput and latency
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_encap_beats_per_kcycle"
min    = 990

[[goal]]
figure = "bench_decap_beats_per_kcycle"
min    = 990

[[goal]]
figure = "bench_encap_latency_cycles"
max    = 11

# One beat per cycle also with whole frames and fragments interleaved
[[goal]]
figure = "bench_decap_mixed_beats_per_kcycle"
min    = 990

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze: die 345.006 x 176.580 um
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 60920
max    = 60922
