# ----------------------------------------------------------------------
# ruo_top_checks.toml
# Engine top level checks, shared by the release and the ECO
# ----------------------------------------------------------------------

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
reason = "registers are decoded on address bits 11:2, every RW field lies in byte 0, and the W registers ignore the strobes"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
