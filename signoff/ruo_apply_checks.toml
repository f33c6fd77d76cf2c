# ----------------------------------------------------------------------
# ruo_apply_checks.toml
# Apply engine partition checks, shared by the release and the ECO
# ----------------------------------------------------------------------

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

# Port budgets of the specification (section 10), one entry a port group
# and mode: the SDC's -min is at most the first figure and its -max at
# least the second. Shift gives every port 3 ns of the 5 ns period.

[[timing.port]]
name      = ["drn0_data*", "drn1_data*", "drn2_data*", "drn3_data*"]
modes     = ["func", "mbist"]
input_ns  = [0.025, 0.78]

[[timing.port]]
name      = ["drn0_data*", "drn1_data*", "drn2_data*", "drn3_data*"]
modes     = ["shift"]
input_ns  = [0.025, 3]

[[timing.port]]
name      = ["drn0_valid", "drn1_valid", "drn2_valid", "drn3_valid"]
modes     = ["func", "mbist"]
input_ns  = [0.06, 0.66]

[[timing.port]]
name      = ["drn0_valid", "drn1_valid", "drn2_valid", "drn3_valid"]
modes     = ["shift"]
input_ns  = [0.06, 3]

[[timing.port]]
name      = ["drn0_last", "drn1_last", "drn2_last", "drn3_last"]
modes     = ["func", "mbist"]
input_ns  = [0.02, 0.68]

[[timing.port]]
name      = ["drn0_last", "drn1_last", "drn2_last", "drn3_last"]
modes     = ["shift"]
input_ns  = [0.02, 3]

[[timing.port]]
name      = ["drn0_credit", "drn1_credit", "drn2_credit", "drn3_credit"]
modes     = ["func", "mbist"]
output_ns = [0.025, 0.775]

[[timing.port]]
name      = ["drn0_credit", "drn1_credit", "drn2_credit", "drn3_credit"]
modes     = ["shift"]
output_ns = [0.025, 3]

[[timing.port]]
name      = ["mem0_data*", "mem1_data*"]
modes     = ["func", "mbist"]
output_ns = [-0.01, 0.76]

[[timing.port]]
name      = ["mem0_data*", "mem1_data*"]
modes     = ["shift"]
output_ns = [-0.01, 3]

[[timing.port]]
name      = ["mem0_valid", "mem1_valid"]
modes     = ["func", "mbist"]
output_ns = [0.005, 0.76]

[[timing.port]]
name      = ["mem0_valid", "mem1_valid"]
modes     = ["shift"]
output_ns = [0.005, 3]

[[timing.port]]
name      = ["mem0_ready", "mem1_ready"]
modes     = ["func", "mbist"]
input_ns  = [-0.03, 0.6]

[[timing.port]]
name      = ["mem0_ready", "mem1_ready"]
modes     = ["shift"]
input_ns  = [-0.03, 3]

[[timing.port]]
name      = ["kdt_data*"]
modes     = ["func", "mbist"]
input_ns  = [0.01, 0.43]

[[timing.port]]
name      = ["kdt_data*"]
modes     = ["shift"]
input_ns  = [0.01, 3]

[[timing.port]]
name      = ["kdt_index*"]
modes     = ["func", "mbist"]
input_ns  = [0.01, 0.4]

[[timing.port]]
name      = ["kdt_index*"]
modes     = ["shift"]
input_ns  = [0.01, 3]

[[timing.port]]
name      = ["kdt_we"]
modes     = ["func", "mbist"]
input_ns  = [0.01, 0.4]

[[timing.port]]
name      = ["kdt_we"]
modes     = ["shift"]
input_ns  = [0.01, 3]

[[timing.port]]
name      = ["stat_combined*"]
modes     = ["func", "mbist"]
output_ns = [0.08, 0.655]

[[timing.port]]
name      = ["stat_combined*"]
modes     = ["shift"]
output_ns = [0.08, 3]

[[timing.port]]
name      = ["stat_idle"]
modes     = ["func", "mbist"]
output_ns = [0.045, 0.615]

[[timing.port]]
name      = ["stat_idle"]
modes     = ["shift"]
output_ns = [0.045, 3]

[[timing.port]]
name      = ["stat_sent*"]
modes     = ["func", "mbist"]
output_ns = [0.03, 0.615]

[[timing.port]]
name      = ["stat_sent*"]
modes     = ["shift"]
output_ns = [0.03, 3]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.14, 0.605]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.14, 3]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func", "mbist"]
input_ns  = [0.065, 0.59]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.065, 3]

[[timing.port]]
name      = ["scan_mode"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.59]

[[timing.port]]
name      = ["scan_mode"]
modes     = ["shift"]
input_ns  = [0, 3]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "mbist"]
input_ns  = [-0.02, 0.59]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [-0.02, 3]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0, 0.55]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0, 3]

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
