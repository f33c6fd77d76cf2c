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

# Every output leaves a flop and every input enters one behind a short
# decode, so each side of a partition boundary keeps 40% of the period and
# the top's wiring between them the rest (specification, section 10).

# the reset fans out to every register here
[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.32]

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
