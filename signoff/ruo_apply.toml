# ----------------------------------------------------------------------
# ruo_apply.toml
# Apply engine partition sign-off
# ----------------------------------------------------------------------

include = "signoff/ruo_apply.limits.toml"
design  = "designs/ruo_apply.json"

[files]
synth = "build/ruo_apply/synth/ruo_apply.v"
def   = "build/ruo_apply/final/ruo_apply.def"
gds   = "build/ruo_apply/final/ruo_apply.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ruo_apply_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ruo_apply_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruo_apply_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every output leaves a flop and every input enters one behind a short
# decode, so each side of a partition boundary keeps 40% of the period and
# the top's wiring between them the rest (specification, section 10).

# the reset fans out to every register here
[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.32]

# egress leaves the engine at the top's ports, against the top's 533 ps
[[timing.port]]
name      = ["mem0_*", "mem1_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.573]
output_ns = [0.0, 0.573]

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the level has no test mux of its own; the port keeps one test interface on every level"

[[allow]]
what   = "constant_output"
names  = [
  "mem0_data[104]", "mem0_data[105]", "mem0_data[106]", "mem0_data[107]", "mem0_data[108]", "mem0_data[109]",
  "mem0_data[110]", "mem0_data[111]", "mem0_data[112]", "mem0_data[113]", "mem0_data[114]", "mem0_data[115]",
  "mem0_data[116]", "mem0_data[117]", "mem0_data[118]", "mem0_data[119]", "mem0_data[120]", "mem0_data[121]",
  "mem0_data[122]", "mem0_data[123]", "mem0_data[124]", "mem0_data[125]", "mem0_data[126]", "mem0_data[127]",
  "mem1_data[104]", "mem1_data[105]", "mem1_data[106]", "mem1_data[107]", "mem1_data[108]", "mem1_data[109]",
  "mem1_data[110]", "mem1_data[111]", "mem1_data[112]", "mem1_data[113]", "mem1_data[114]", "mem1_data[115]",
  "mem1_data[116]", "mem1_data[117]", "mem1_data[118]", "mem1_data[119]", "mem1_data[120]", "mem1_data[121]",
  "mem1_data[122]", "mem1_data[123]", "mem1_data[124]", "mem1_data[125]", "mem1_data[126]", "mem1_data[127]"
]
reason = "the egress word holds zeros above bit 103"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
