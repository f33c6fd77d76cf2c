# ----------------------------------------------------------------------
# ruo_top.toml
# Engine top level sign-off
# ----------------------------------------------------------------------

include = "signoff/ruo_top.limits.toml"
design  = "designs/ruo_top.json"
patience = 3

[files]
synth = "build/ruo_top/synth/ruo_top.v"
def   = "build/ruo_top/final/ruo_top.def"
gds   = "build/ruo_top/final/ruo_top.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ruo_top_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ruo_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ruo_top_shift.sdc"]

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
# Resets and crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "mbist"]
reason = "both resets are asynchronous at the pins and pass a synchronizer on core_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "scan_mode holds the synchronized resets inactive in shift"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The scan ports still carry paths in func and mbist, where scan_en holds
# them idle. The SDC times them there within a fifth of the core period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.2133]
output_ns = [0.0, 0.2133]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]"
]
reason = "registers are decoded on address bits 11:2, and every writable field lies in byte 0"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The feed points are the bumps over the block, VDD at (25 + 50i, 25 + 50j)
# um and VSS 25 um further on in x and y, with 16 um pads. Every pad covers
# two or three M9 straps of its own rail, each fed at three points 6 um
# apart. The VDD bumps of the top row keep only the points that fall on
# their straps.
[power]
sources.VDD = [
  ["M9", 28.000, 19.00], ["M9", 28.000, 25.00], ["M9", 28.000, 31.00], ["M9", 21.750, 19.00],
  ["M9", 21.750, 25.00], ["M9", 21.750, 31.00], ["M9", 28.000, 69.00], ["M9", 28.000, 75.00],
  ["M9", 28.000, 81.00], ["M9", 21.750, 69.00], ["M9", 21.750, 75.00], ["M9", 21.750, 81.00],
  ["M9", 28.000, 119.00], ["M9", 28.000, 125.00], ["M9", 28.000, 131.00], ["M9", 21.750, 119.00],
  ["M9", 21.750, 125.00], ["M9", 21.750, 131.00], ["M9", 28.000, 169.00], ["M9", 28.000, 175.00],
  ["M9", 21.750, 169.00], ["M9", 21.750, 175.00], ["M9", 78.000, 19.00], ["M9", 78.000, 25.00],
  ["M9", 78.000, 31.00], ["M9", 71.750, 19.00], ["M9", 71.750, 25.00], ["M9", 71.750, 31.00],
  ["M9", 78.000, 69.00], ["M9", 78.000, 75.00], ["M9", 78.000, 81.00], ["M9", 71.750, 69.00],
  ["M9", 71.750, 75.00], ["M9", 71.750, 81.00], ["M9", 78.000, 119.00], ["M9", 78.000, 125.00],
  ["M9", 78.000, 131.00], ["M9", 71.750, 119.00], ["M9", 71.750, 125.00], ["M9", 71.750, 131.00],
  ["M9", 78.000, 169.00], ["M9", 78.000, 175.00], ["M9", 71.750, 169.00], ["M9", 71.750, 175.00],
  ["M9", 128.000, 19.00], ["M9", 128.000, 25.00], ["M9", 128.000, 31.00], ["M9", 121.750, 19.00],
  ["M9", 121.750, 25.00], ["M9", 121.750, 31.00], ["M9", 128.000, 69.00], ["M9", 128.000, 75.00],
  ["M9", 128.000, 81.00], ["M9", 121.750, 69.00], ["M9", 121.750, 75.00], ["M9", 121.750, 81.00],
  ["M9", 128.000, 119.00], ["M9", 128.000, 125.00], ["M9", 128.000, 131.00], ["M9", 121.750, 119.00],
  ["M9", 121.750, 125.00], ["M9", 121.750, 131.00], ["M9", 128.000, 169.00], ["M9", 128.000, 175.00],
  ["M9", 121.750, 169.00], ["M9", 121.750, 175.00], ["M9", 178.000, 19.00], ["M9", 178.000, 25.00],
  ["M9", 178.000, 31.00], ["M9", 171.750, 19.00], ["M9", 171.750, 25.00], ["M9", 171.750, 31.00],
  ["M9", 178.000, 69.00], ["M9", 178.000, 75.00], ["M9", 178.000, 81.00], ["M9", 171.750, 69.00],
  ["M9", 171.750, 75.00], ["M9", 171.750, 81.00], ["M9", 178.000, 119.00], ["M9", 178.000, 125.00],
  ["M9", 178.000, 131.00], ["M9", 171.750, 119.00], ["M9", 171.750, 125.00], ["M9", 171.750, 131.00],
  ["M9", 178.000, 169.00], ["M9", 178.000, 175.00], ["M9", 171.750, 169.00], ["M9", 171.750, 175.00],
  ["M9", 228.000, 19.00], ["M9", 228.000, 25.00], ["M9", 228.000, 31.00], ["M9", 221.750, 19.00],
  ["M9", 221.750, 25.00], ["M9", 221.750, 31.00], ["M9", 228.000, 69.00], ["M9", 228.000, 75.00],
  ["M9", 228.000, 81.00], ["M9", 221.750, 69.00], ["M9", 221.750, 75.00], ["M9", 221.750, 81.00],
  ["M9", 228.000, 119.00], ["M9", 228.000, 125.00], ["M9", 228.000, 131.00], ["M9", 221.750, 119.00],
  ["M9", 221.750, 125.00], ["M9", 221.750, 131.00], ["M9", 228.000, 169.00], ["M9", 228.000, 175.00],
  ["M9", 221.750, 169.00], ["M9", 221.750, 175.00], ["M9", 278.000, 19.00], ["M9", 278.000, 25.00],
  ["M9", 278.000, 31.00], ["M9", 271.750, 19.00], ["M9", 271.750, 25.00], ["M9", 271.750, 31.00],
  ["M9", 278.000, 69.00], ["M9", 278.000, 75.00], ["M9", 278.000, 81.00], ["M9", 271.750, 69.00],
  ["M9", 271.750, 75.00], ["M9", 271.750, 81.00], ["M9", 278.000, 119.00], ["M9", 278.000, 125.00],
  ["M9", 278.000, 131.00], ["M9", 271.750, 119.00], ["M9", 271.750, 125.00], ["M9", 271.750, 131.00],
  ["M9", 278.000, 169.00], ["M9", 278.000, 175.00], ["M9", 271.750, 169.00], ["M9", 271.750, 175.00],
  ["M9", 328.000, 19.00], ["M9", 328.000, 25.00], ["M9", 328.000, 31.00], ["M9", 321.750, 19.00],
  ["M9", 321.750, 25.00], ["M9", 321.750, 31.00], ["M9", 328.000, 69.00], ["M9", 328.000, 75.00],
  ["M9", 328.000, 81.00], ["M9", 321.750, 69.00], ["M9", 321.750, 75.00], ["M9", 321.750, 81.00],
  ["M9", 328.000, 119.00], ["M9", 328.000, 125.00], ["M9", 328.000, 131.00], ["M9", 321.750, 119.00],
  ["M9", 321.750, 125.00], ["M9", 321.750, 131.00], ["M9", 328.000, 169.00], ["M9", 328.000, 175.00],
  ["M9", 321.750, 169.00], ["M9", 321.750, 175.00],
]
sources.VSS = [
  ["M9", 56.250, 44.00], ["M9", 56.250, 50.00], ["M9", 56.250, 56.00], ["M9", 50.000, 44.00],
  ["M9", 50.000, 50.00], ["M9", 50.000, 56.00], ["M9", 43.750, 44.00], ["M9", 43.750, 50.00],
  ["M9", 43.750, 56.00], ["M9", 56.250, 94.00], ["M9", 56.250, 100.00], ["M9", 56.250, 106.00],
  ["M9", 50.000, 94.00], ["M9", 50.000, 100.00], ["M9", 50.000, 106.00], ["M9", 43.750, 94.00],
  ["M9", 43.750, 100.00], ["M9", 43.750, 106.00], ["M9", 56.250, 144.00], ["M9", 56.250, 150.00],
  ["M9", 56.250, 156.00], ["M9", 50.000, 144.00], ["M9", 50.000, 150.00], ["M9", 50.000, 156.00],
  ["M9", 43.750, 144.00], ["M9", 43.750, 150.00], ["M9", 43.750, 156.00], ["M9", 106.250, 44.00],
  ["M9", 106.250, 50.00], ["M9", 106.250, 56.00], ["M9", 100.000, 44.00], ["M9", 100.000, 50.00],
  ["M9", 100.000, 56.00], ["M9", 93.750, 44.00], ["M9", 93.750, 50.00], ["M9", 93.750, 56.00],
  ["M9", 106.250, 94.00], ["M9", 106.250, 100.00], ["M9", 106.250, 106.00], ["M9", 100.000, 94.00],
  ["M9", 100.000, 100.00], ["M9", 100.000, 106.00], ["M9", 93.750, 94.00], ["M9", 93.750, 100.00],
  ["M9", 93.750, 106.00], ["M9", 106.250, 144.00], ["M9", 106.250, 150.00], ["M9", 106.250, 156.00],
  ["M9", 100.000, 144.00], ["M9", 100.000, 150.00], ["M9", 100.000, 156.00], ["M9", 93.750, 144.00],
  ["M9", 93.750, 150.00], ["M9", 93.750, 156.00], ["M9", 156.250, 44.00], ["M9", 156.250, 50.00],
  ["M9", 156.250, 56.00], ["M9", 150.000, 44.00], ["M9", 150.000, 50.00], ["M9", 150.000, 56.00],
  ["M9", 143.750, 44.00], ["M9", 143.750, 50.00], ["M9", 143.750, 56.00], ["M9", 156.250, 94.00],
  ["M9", 156.250, 100.00], ["M9", 156.250, 106.00], ["M9", 150.000, 94.00], ["M9", 150.000, 100.00],
  ["M9", 150.000, 106.00], ["M9", 143.750, 94.00], ["M9", 143.750, 100.00], ["M9", 143.750, 106.00],
  ["M9", 156.250, 144.00], ["M9", 156.250, 150.00], ["M9", 156.250, 156.00], ["M9", 150.000, 144.00],
  ["M9", 150.000, 150.00], ["M9", 150.000, 156.00], ["M9", 143.750, 144.00], ["M9", 143.750, 150.00],
  ["M9", 143.750, 156.00], ["M9", 206.250, 44.00], ["M9", 206.250, 50.00], ["M9", 206.250, 56.00],
  ["M9", 200.000, 44.00], ["M9", 200.000, 50.00], ["M9", 200.000, 56.00], ["M9", 193.750, 44.00],
  ["M9", 193.750, 50.00], ["M9", 193.750, 56.00], ["M9", 206.250, 94.00], ["M9", 206.250, 100.00],
  ["M9", 206.250, 106.00], ["M9", 200.000, 94.00], ["M9", 200.000, 100.00], ["M9", 200.000, 106.00],
  ["M9", 193.750, 94.00], ["M9", 193.750, 100.00], ["M9", 193.750, 106.00], ["M9", 206.250, 144.00],
  ["M9", 206.250, 150.00], ["M9", 206.250, 156.00], ["M9", 200.000, 144.00], ["M9", 200.000, 150.00],
  ["M9", 200.000, 156.00], ["M9", 193.750, 144.00], ["M9", 193.750, 150.00], ["M9", 193.750, 156.00],
  ["M9", 256.250, 44.00], ["M9", 256.250, 50.00], ["M9", 256.250, 56.00], ["M9", 250.000, 44.00],
  ["M9", 250.000, 50.00], ["M9", 250.000, 56.00], ["M9", 243.750, 44.00], ["M9", 243.750, 50.00],
  ["M9", 243.750, 56.00], ["M9", 256.250, 94.00], ["M9", 256.250, 100.00], ["M9", 256.250, 106.00],
  ["M9", 250.000, 94.00], ["M9", 250.000, 100.00], ["M9", 250.000, 106.00], ["M9", 243.750, 94.00],
  ["M9", 243.750, 100.00], ["M9", 243.750, 106.00], ["M9", 256.250, 144.00], ["M9", 256.250, 150.00],
  ["M9", 256.250, 156.00], ["M9", 250.000, 144.00], ["M9", 250.000, 150.00], ["M9", 250.000, 156.00],
  ["M9", 243.750, 144.00], ["M9", 243.750, 150.00], ["M9", 243.750, 156.00], ["M9", 306.250, 44.00],
  ["M9", 306.250, 50.00], ["M9", 306.250, 56.00], ["M9", 300.000, 44.00], ["M9", 300.000, 50.00],
  ["M9", 300.000, 56.00], ["M9", 293.750, 44.00], ["M9", 293.750, 50.00], ["M9", 293.750, 56.00],
  ["M9", 306.250, 94.00], ["M9", 306.250, 100.00], ["M9", 306.250, 106.00], ["M9", 300.000, 94.00],
  ["M9", 300.000, 100.00], ["M9", 300.000, 106.00], ["M9", 293.750, 94.00], ["M9", 293.750, 100.00],
  ["M9", 293.750, 106.00], ["M9", 306.250, 144.00], ["M9", 306.250, 150.00], ["M9", 306.250, 156.00],
  ["M9", 300.000, 144.00], ["M9", 300.000, 150.00], ["M9", 300.000, 156.00], ["M9", 293.750, 144.00],
  ["M9", 293.750, 150.00], ["M9", 293.750, 156.00], ["M9", 350.000, 44.00], ["M9", 350.000, 50.00],
  ["M9", 350.000, 56.00], ["M9", 343.750, 44.00], ["M9", 343.750, 50.00], ["M9", 343.750, 56.00],
  ["M9", 350.000, 94.00], ["M9", 350.000, 100.00], ["M9", 350.000, 106.00], ["M9", 343.750, 94.00],
  ["M9", 343.750, 100.00], ["M9", 343.750, 106.00], ["M9", 350.000, 144.00], ["M9", 350.000, 150.00],
  ["M9", 350.000, 156.00], ["M9", 343.750, 144.00], ["M9", 343.750, 150.00], ["M9", 343.750, 156.00],
]
