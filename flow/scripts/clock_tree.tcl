# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock wire model before the tree is built
# ----------------------------------------------------------------------------

# The platform's clock wire value (51 ohm/um) is that of the lower layers.
# The tree runs on M5, which has about 19 ohm/um.
set_wire_rc -clock -layer M5
