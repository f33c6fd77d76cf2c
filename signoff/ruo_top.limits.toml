# ----------------------------------------------------------------------
# ruo_top.limits.toml
# Engine top level limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
# ceiling on synthesized cells, twice the specification's estimate of 10,000
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["axi_clk", "axi_clk_out"]
modes          = ["func", "mbist"]
period_ns      = 2.1333
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.032]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# ingress
[[timing.port]]
name      = ["rx_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

# egress
[[timing.port]]
name      = ["mem0_*", "mem1_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

# register interface, against the forwarded clock
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.85]

# scan ports in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the tester applies every other port with the scan timing
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# sustained rate, from the workload run
[[goal]]
figure = "bench_updates_per_cycle"
min    = 2.0

# full MBIST of all 32 SRAMs, in core cycles
[[goal]]
figure = "bench_mbist_cycles"
max    = 4999

# 2:1 outline around the partitions, channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max    = 55000
