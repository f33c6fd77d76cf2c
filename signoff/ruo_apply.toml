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
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
