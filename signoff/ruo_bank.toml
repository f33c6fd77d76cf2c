# ----------------------------------------------------------------------
# ruo_bank.toml
# Bucket bank partition sign-off
# ----------------------------------------------------------------------

include = "signoff/ruo_bank.limits.toml"
design  = "designs/ruo_bank.json"

[files]
synth = "build/ruo_bank/synth/ruo_bank.v"
def   = "build/ruo_bank/final/ruo_bank.def"
gds   = "build/ruo_bank/final/ruo_bank.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ruo_bank_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ruo_bank_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruo_bank_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Port budgets of the specification (section 10), one entry a port group
# and mode: the SDC's -min is at most the first figure and its -max at
# least the second. Shift gives every port 3 ns of the 5 ns period.

[[timing.port]]
name      = ["enq_bucket*"]
modes     = ["func", "mbist"]
input_ns  = [-0.005, 0.6]

[[timing.port]]
name      = ["enq_bucket*"]
modes     = ["shift"]
input_ns  = [-0.005, 3]

[[timing.port]]
name      = ["enq_valid*"]
modes     = ["func", "mbist"]
input_ns  = [0.005, 0.58]

[[timing.port]]
name      = ["enq_valid*"]
modes     = ["shift"]
input_ns  = [0.005, 3]

[[timing.port]]
name      = ["enq_data*"]
modes     = ["func", "mbist"]
input_ns  = [-0.01, 0.545]

[[timing.port]]
name      = ["enq_data*"]
modes     = ["shift"]
input_ns  = [-0.01, 3]

[[timing.port]]
name      = ["enq_credit*"]
modes     = ["func", "mbist"]
output_ns = [-0.01, 0.485]

[[timing.port]]
name      = ["enq_credit*"]
modes     = ["shift"]
output_ns = [-0.01, 3]

[[timing.port]]
name      = ["drn_data*"]
modes     = ["func", "mbist"]
output_ns = [-0.02, 0.725]

[[timing.port]]
name      = ["drn_data*"]
modes     = ["shift"]
output_ns = [-0.02, 3]

[[timing.port]]
name      = ["drn_valid"]
modes     = ["func", "mbist"]
output_ns = [0.02, 0.745]

[[timing.port]]
name      = ["drn_valid"]
modes     = ["shift"]
output_ns = [0.02, 3]

[[timing.port]]
name      = ["drn_last"]
modes     = ["func", "mbist"]
output_ns = [-0.01, 0.775]

[[timing.port]]
name      = ["drn_last"]
modes     = ["shift"]
output_ns = [-0.01, 3]

[[timing.port]]
name      = ["drn_credit"]
modes     = ["func", "mbist"]
input_ns  = [0.005, 0.52]

[[timing.port]]
name      = ["drn_credit"]
modes     = ["shift"]
input_ns  = [0.005, 3]

[[timing.port]]
name      = ["cfg_age_limit*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.625]

[[timing.port]]
name      = ["cfg_age_limit*"]
modes     = ["shift"]
input_ns  = [0, 3]

[[timing.port]]
name      = ["cfg_drain_all"]
modes     = ["func", "mbist"]
input_ns  = [0.02, 0.605]

[[timing.port]]
name      = ["cfg_drain_all"]
modes     = ["shift"]
input_ns  = [0.02, 3]

[[timing.port]]
name      = ["cfg_low_water*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.635]

[[timing.port]]
name      = ["cfg_low_water*"]
modes     = ["shift"]
input_ns  = [0, 3]

[[timing.port]]
name      = ["bist_sel"]
modes     = ["func", "mbist"]
input_ns  = [0.015, 0.565]

[[timing.port]]
name      = ["bist_sel"]
modes     = ["shift"]
input_ns  = [0.015, 3]

[[timing.port]]
name      = ["bist_start"]
modes     = ["func", "mbist"]
input_ns  = [-0.005, 0.555]

[[timing.port]]
name      = ["bist_start"]
modes     = ["shift"]
input_ns  = [-0.005, 3]

[[timing.port]]
name      = ["bist_clear"]
modes     = ["func", "mbist"]
input_ns  = [-0.005, 0.59]

[[timing.port]]
name      = ["bist_clear"]
modes     = ["shift"]
input_ns  = [-0.005, 3]

[[timing.port]]
name      = ["bist_done"]
modes     = ["func", "mbist"]
output_ns = [-0.005, 0.505]

[[timing.port]]
name      = ["bist_done"]
modes     = ["shift"]
output_ns = [-0.005, 3]

[[timing.port]]
name      = ["bist_fail*"]
modes     = ["func", "mbist"]
output_ns = [-0.01, 0.51]

[[timing.port]]
name      = ["bist_fail*"]
modes     = ["shift"]
output_ns = [-0.01, 3]

[[timing.port]]
name      = ["stat_idle"]
modes     = ["func", "mbist"]
output_ns = [-0.005, 0.5]

[[timing.port]]
name      = ["stat_idle"]
modes     = ["shift"]
output_ns = [-0.005, 3]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.055, 0.415]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.055, 3]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func", "mbist"]
input_ns  = [0.025, 0.595]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.025, 3]

[[timing.port]]
name      = ["scan_mode"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.595]

[[timing.port]]
name      = ["scan_mode"]
modes     = ["shift"]
input_ns  = [0, 3]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "mbist"]
input_ns  = [0, 0.73]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0, 3]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.03, 0.655]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.03, 3]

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

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# the kit's model has other pins than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
