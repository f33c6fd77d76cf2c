# ----------------------------------------------------------------------
# ruo_apply_eco.toml
# Apply engine sign-off with the unsigned minimum ECO
# ----------------------------------------------------------------------

include = ["signoff/ruo_apply.limits.toml", "signoff/ruo_apply_checks.toml"]
name    = "ruo_apply-unsigned_min"
design  = "designs/ruo_apply_eco.json"

# The synthesis is that of the patched RTL, and the layout is release 1.1's
# routed database with the ECO applied.
[files]
synth = "build/eco_unsigned_min/ruo_apply/synth/ruo_apply.v"
def   = "build/eco_unsigned_min/ruo_apply/final/ruo_apply.def"
gds   = "build/eco_unsigned_min/ruo_apply/final/ruo_apply.gds"
