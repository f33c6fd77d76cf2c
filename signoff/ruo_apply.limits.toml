# ----------------------------------------------------------------------
# ruo_apply.limits.toml
# Apply engine partition limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# ceiling on synthesized cells, twice the specification's estimate of 23,000
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.032]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# outline at the starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max    = 6850
