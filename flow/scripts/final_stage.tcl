# ----------------------------------------------------------------------------
# final_stage.tcl
# Slack and area of the routed level
# ----------------------------------------------------------------------------

set ::report_stage final
source $::env(SCRIPTS)/report_stage.tcl
