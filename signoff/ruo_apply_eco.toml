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

# ----------------------------------------------------------------------
# Frozen scope
# ----------------------------------------------------------------------

# Against release 1.1's final layout of the level: the ECO adds cells in
# free sites and changes no port, pin, outline, clock tree or placed cell.
[frozen]
start  = "build/ruo_apply/final/ruo_apply.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed database of release 1.1"

# ----------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------

# From the ECO plan (ECO of the Unsigned Minimum, section 2): 26 cells in
# the two lanes, with room for four repair buffers; 55 nets whose pins
# change, with room for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 30

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 80
