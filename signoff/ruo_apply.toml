# ----------------------------------------------------------------------
# ruo_apply.toml
# Apply engine partition sign-off
# ----------------------------------------------------------------------

# The second file holds the modes, budgets and structure that the ECO's
# configuration shares.
include = ["signoff/ruo_apply.limits.toml", "signoff/ruo_apply_checks.toml"]
design  = "designs/ruo_apply.json"

[files]
synth = "build/ruo_apply/synth/ruo_apply.v"
def   = "build/ruo_apply/final/ruo_apply.def"
gds   = "build/ruo_apply/final/ruo_apply.gds"

