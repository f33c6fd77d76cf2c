# ----------------------------------------------------------------------
# ruo_top.toml
# Engine top level sign-off
# ----------------------------------------------------------------------

# The second file holds the supply feed points under the chip's bumps,
# written from the top's layout by make bumps, and the third the modes,
# crossings, budgets and structure that the ECO's configuration shares.
include = ["signoff/ruo_top.limits.toml", "signoff/ruo_top_bumps.toml", "signoff/ruo_top_checks.toml"]
design  = "designs/ruo_top.json"
patience = 3

[files]
synth = "build/ruo_top/synth/ruo_top.v"
def   = "build/ruo_top/final/ruo_top.def"
gds   = "build/ruo_top/final/ruo_top.gds"

# ----------------------------------------------------------------------
# Hardened partitions and memories
# ----------------------------------------------------------------------

[[macro]]
name = "ruo_bank"
lef  = "build/ruo_bank/views/ruo_bank.lef"
gds  = "build/ruo_bank/final/ruo_bank.gds"
lib  = { slow = "build/ruo_bank/views/ruo_bank_slow.lib", fast = "build/ruo_bank/views/ruo_bank_fast.lib", typical = "build/ruo_bank/views/ruo_bank_typical.lib" }

[[macro]]
name = "ruo_apply"
lef  = "build/ruo_apply/views/ruo_apply.lef"
gds  = "build/ruo_apply/final/ruo_apply.gds"
lib  = { slow = "build/ruo_apply/views/ruo_apply_slow.lib", fast = "build/ruo_apply/views/ruo_apply_fast.lib", typical = "build/ruo_apply/views/ruo_apply_typical.lib" }

# the kit's model has other pins than its LEF and Liberty
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
