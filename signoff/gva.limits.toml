# ==============================================================================
# gva.limits.toml: Bearberry-GVA specification limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the 32,000-instance estimate

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power, taken at peak power

[routing]
top_layer        = "TopMetal1"     # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["clk_axil"]
modes          = ["func", "mbist"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.24]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["rx*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["pay_*", "desc_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["axil_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Performance
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_lost_frames"
max    = 0

[[goal]]
figure = "bench_header_interval_cycles"
max    = 8.0

[[goal]]
figure = "bench_header_latency_cycles"
max    = 13

[[goal]]
figure = "bench_payload_bytes_per_cycle"
min    = 8.0
