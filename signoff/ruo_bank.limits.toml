# ----------------------------------------------------------------------
# ruo_bank.limits.toml
# Bucket bank partition limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# ceiling on synthesized cells, twice the specification's estimate of 20,000
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# each SRAM draws 1.5 mW beyond its Liberty power, as in MBIST
[power]
macro_mw.fakeregfile_128x64 = 1.5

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

# outline at the starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max    = 8700
