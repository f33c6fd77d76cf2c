# ----------------------------------------------------------------------
# ruo_top_reset_guard.toml
# Engine top sign-off with both guard ECOs
# ----------------------------------------------------------------------

include  = ["signoff/ruo_top.limits.toml", "signoff/ruo_top_bumps.toml", "signoff/ruo_top_checks.toml"]
name     = "ruo_top-reset_guard"
design   = "designs/ruo_top_reset_guard.json"
patience = 3

# The reference is the RTL with both ECOs' patches, synthesized again. The
# layout is release 1.4's top with the reset guard's metal changes.
[files]
synth = "build/eco_reset_guard/ruo_top/synth/ruo_top.v"
def   = "build/eco_reset_guard/ruo_top/final/ruo_top.def"
gds   = "build/eco_reset_guard/ruo_top/final/ruo_top.gds"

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

# ----------------------------------------------------------------------
# Frozen scope
# ----------------------------------------------------------------------

# Against release 1.4's final layout of the top: the ECO connects spare
# cells that are already placed, so every cell, the clock tree, the pins
# and the outline stay, and the metal of V7, M8, V8 and M9 with them. M1
# changes only by the landing pads of the V1 cuts on the changed nets' pins.
[frozen]
start  = "build/eco_config_guard/ruo_top/final/ruo_top.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO reroutes the changed nets on M2 to M7 through V1 to V6 and moves no cell"

# ----------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------

# from the ECO plan: no cell is added, removed, moved or resized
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
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------
# Planted faults of both guards and the scan exit window
# ----------------------------------------------------------------------

# Hand mutants of the configuration guard (release 1.4) and the reset
# guard (release 1.5), one or more on each changed register. Each is
# planted in the patched RTL and must fail the named bench run with the
# error that its check prints.

[[fault]]
name    = "guard_ingress_open"
build   = "make fault-plant FAULT=guard_ingress_open"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "CTRL.drain_all set at edge"

[[fault]]
name    = "guard_without_idle"
build   = "make fault-plant FAULT=guard_without_idle"
command = "make check-fault-run FAULT_RUN=resets"
says    = "write to 0x008 answered 00, expected 10 (configuration write performed"

[[fault]]
name    = "guard_without_drain_all"
build   = "make fault-plant FAULT=guard_without_drain_all"
command = "make check-fault-run FAULT_RUN=resets"
says    = "write to 0x008 answered 00, expected 10 (configuration write performed"

[[fault]]
name    = "guard_idle_inverted"
build   = "make fault-plant FAULT=guard_idle_inverted"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "answered 10, expected 00 (configuration write performed"

[[fault]]
name    = "guard_range_shift_unlisted"
build   = "make fault-plant FAULT=guard_range_shift_unlisted"
command = "make check-fault-run FAULT_RUN=resets"
says    = "write to 0x008 answered 00, expected 10"

[[fault]]
name    = "guard_kdt_unlisted"
build   = "make fault-plant FAULT=guard_kdt_unlisted"
command = "make check-fault-run FAULT_RUN=resets"
says    = "answered 00, expected 10 (configuration write performed"

[[fault]]
name    = "guard_strobe_ignored"
build   = "make fault-plant FAULT=guard_strobe_ignored"
command = "make check-fault-run FAULT_RUN=errors"
says    = "write to 0x008 answered 10, expected 00"

[[fault]]
name    = "guard_no_slverr"
build   = "make fault-plant FAULT=guard_no_slverr"
command = "make check-fault-run FAULT_RUN=resets"
says    = "write to 0x008 answered 00, expected 10"

[[fault]]
name    = "guard_range_shift_loads"
build   = "make fault-plant FAULT=guard_range_shift_loads"
command = "make check-fault-run FAULT_RUN=resets"
says    = "read of 0x008 returned"

[[fault]]
name    = "guard_commit_unguarded"
build   = "make fault-plant FAULT=guard_commit_unguarded"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "matches no accepted update"

[[fault]]
name    = "reset_no_slverr"
build   = "make fault-plant FAULT=reset_no_slverr"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "performed at core edge 3 of the reset, answered 00, expected SLVERR"

[[fault]]
name    = "reset_kdt_unlisted"
build   = "make fault-plant FAULT=reset_kdt_unlisted"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "reset_guard_core: core reset, KDT_CONFIG"

[[fault]]
name    = "reset_start_unlisted"
build   = "make fault-plant FAULT=reset_start_unlisted"
command = "make check-fault-run FAULT_RUN=mbist"
says    = "reset_guard_mbist: core reset, MBIST start"

[[fault]]
name    = "reset_start_any_data"
build   = "make fault-plant FAULT=reset_start_any_data"
command = "make check-fault-run FAULT_RUN=mbist"
says    = "MBIST_CTRL write of 0, edge 0 off an axi_clk_out edge"

[[fault]]
name    = "reset_late_window"
build   = "make fault-plant FAULT=reset_late_window"
command = "make check-fault-run FAULT_RUN=core_reset"
says    = "performed at core edge 3 of the reset, answered 00, expected SLVERR"

# The window after a scan test: the closing check in force again as soon
# as scan_mode falls must fire in the scan exit passes of axi_reset.
[[fault]]
name    = "scan_exit_check_early"
build   = "make fault-plant FAULT=scan_exit_check_early"
command = "make check-fault-run FAULT_RUN=axi_reset"
says    = "axi_port_open closed while axi_rst_n was high"
