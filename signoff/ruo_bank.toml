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
