# ----------------------------------------------------------------------
# ruo_top_eco.toml
# Engine top sign-off with the unsigned minimum ECO
# ----------------------------------------------------------------------

include  = ["signoff/ruo_top.limits.toml", "signoff/ruo_top_bumps.toml", "signoff/ruo_top_checks.toml"]
name     = "ruo_top-unsigned_min"
design   = "designs/ruo_top_eco.json"
patience = 3

# The top's own netlist and layout are release 1.1's, copied into the
# ECO's folder. Its GDS is merged again with the apply engine's ECO layout.
[files]
synth = "build/ruo_top/synth/ruo_top.v"
def   = "build/eco_unsigned_min/ruo_top/final/ruo_top.def"
gds   = "build/eco_unsigned_min/ruo_top/final/ruo_top.gds"

# ----------------------------------------------------------------------
# Hardened partitions and memories
# ----------------------------------------------------------------------

[[macro]]
name = "ruo_bank"
lef  = "build/ruo_bank/views/ruo_bank.lef"
gds  = "build/ruo_bank/final/ruo_bank.gds"
lib  = { slow = "build/ruo_bank/views/ruo_bank_slow.lib", fast = "build/ruo_bank/views/ruo_bank_fast.lib", typical = "build/ruo_bank/views/ruo_bank_typical.lib" }

[[macro]]
name   = "ruo_apply"
lef    = "build/eco_unsigned_min/ruo_apply/views/ruo_apply.lef"
gds    = "build/eco_unsigned_min/ruo_apply/final/ruo_apply.gds"
lib    = { slow = "build/eco_unsigned_min/ruo_apply/views/ruo_apply_slow.lib", fast = "build/eco_unsigned_min/ruo_apply/views/ruo_apply_fast.lib", typical = "build/eco_unsigned_min/ruo_apply/views/ruo_apply_typical.lib" }
report = "build/signoff/ruo_apply-unsigned_min/report.json"

# the kit's model has other pins than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Frozen scope
# ----------------------------------------------------------------------

# Against release 1.1's final layout of the top: only the partition's views
# change, so every cell, wire and pin of the top's own stays.
[frozen]
start  = "build/ruo_top/final/ruo_top.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the ECO changes the apply engine alone, whose abstract keeps its outline and pins"

# ----------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------

# from the ECO plan: nothing of the top's own changes
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
